First synthesis and the lane count
==================================

The first synthesis of the full RTL ran at the planned ``LANES=12`` on the slow Liberty, with
registers kept by name and number and the functional constraints. The same RTL was then
synthesized at the other lane counts that the specification accepts, to set ``LANES`` to the
count nearest 80,000 cells.

Results
-------

Cells are the synthesized netlist's, macros and clock gates included, before scan. Area
includes the 14 or fewer SRAM macros. Every build met the 9.09 ns clock by the synthesis
estimate.

=====  =======  =========  ============  =================
Lanes  Cells    Registers  Area (um2)    Off 80,000 cells
=====  =======  =========  ============  =================
7      61,534   10,839     2,968,225     -18,466
8      68,940   11,656     3,310,787     -11,060
9      76,568   12,477     3,657,601     -3,432
10     84,853   13,294     4,012,939     +4,853
11     91,804   14,112     4,354,713     +11,804
12     98,822   14,929     4,696,527     +18,822
13     105,998  15,748     5,041,648     +25,998
=====  =======  =========  ============  =================

Each lane adds about 7,400 cells and 818 registers, and the rest of the design is about
9,700 cells. At 12 lanes the count is 20% over the plan's 82,500, all of it in the lanes
(about 7,400 cells each against 5,400 planned), and the registers are 14,929 against about
11,900. Standard-cell area at 12 lanes is 0.90 mm2 before scan and 0.99 mm2 with scan flops,
against the plan's 0.85 and 0.92 mm2.

Choice
------

We choose ``LANES=9``, which at 76,568 cells is the count nearest 80,000 (10 lanes are
4,853 over). The choice has a floorplan consequence that the plan did not foresee:

- The north row holds five banks and the result buffer, and the south row the staging
  buffer and four banks, so the die is 4.16 mm wide and the south-east corner has a free
  683 um bay.
- The band is 274 um in revision A, and the band that both revisions share is 225 um. The
  35 west pins then need 6.12 um pitch (nine met3 tracks) in place of 6.8 um. The pin step
  lowers the pitch by whole tracks where the planned one does not fit, and the floorplan
  check accepts down to 85% of the planned pitch.

The RTL's default stays at 12 until the choice is taken into the RTL, since sign-off
elaborates the RTL with its default parameters. The flow takes ``LANES`` from the make
command line until then.

Not checked
-----------

Equivalence of these netlists to the RTL was not run, and no layout was made at 7, 8, 10,
11 or 13 lanes.
