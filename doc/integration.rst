Combiner integration notes
==========================

The combiner is delivered as one hardened block, ``combiner``, in two outlines from one netlist.
Revision A fits the current floorplan of the anchor chip. Revision B is for the next stepping, where the
north neighbour has grown: its north edge is 4% of the die height lower, and every signal pin keeps its
coordinates and order. The chip uses one of the two, and both have the same ports, timing arcs and
function. The ports, packet formats, registers and reset behaviour are specified in ``interface.rst``.

Outline and pins
----------------

==========================  ======================  ======================
Figure                      Revision A              Revision B
==========================  ======================  ======================
Die (um)                    4,155.18 x 1,455.20     4,155.18 x 1,396.99
Die area (mm2)              6.047                   5.805
West and east pins (y, um)  581.74 to 812.94        same
South pins (x, um)          529.69 to 4,108.03      same
North pins                  none                    none
==========================  ======================  ======================

All coordinates are pin centres from the die's lower left corner.

* West edge: the 35 ``s_axis_*`` pins on met3 at 6.80 um pitch, ``s_axis_tvalid`` at the top and
  ``s_axis_tdata[0]`` at the bottom.
* East edge: the 35 ``m_axis_*`` pins in the same order and at the same heights as their west partners.
* South edge: ``clk``, ``rst_n``, ``scan_en`` and ``test_mode`` on met2 between x = 1,968.11 and
  1,983.75 um, in the mouth of the central channel between the south SRAMs. The 32 scan pins are on
  met2, 27 of them between x = 3,419.41 and 4,108.03 um below the free south-east bay and one or two
  in each channel mouth.
* The abstract (``combiner.lef``) blocks every layer up to met5 over the whole block. The parent routes
  no wire over it and joins its power only at the feed pins.

``make check-pins`` compares the pins of the two revisions (106 signal pins alike).

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, which also feeds the SRAMs' ``vccd1`` and ``vssd1``.
Its grid ends in met5 straps 1.6 um wide, running from the west edge to the east edge over the whole
height, the straps of each net at 27.2 um pitch and the two nets interleaved. Each strap has a 1.6 um pin at both ends. The parent
must connect every strap at both edges, since the block's drop was computed with those points as the only
sources.

=============================  ==============  ==============
Figure                         Revision A      Revision B
=============================  ==============  ==============
Static drop per rail           1.14%           1.18%
Power, workload, typical       266.8 mW        270.6 mW
=============================  ==============  ==============

The drop is the block's own share. The chip grid's drop up to the feed points adds to it, and the sum
must stay within the 3% per rail of the specification.

Clock and timing
----------------

``clk`` is the only clock: 9.09 ns (110 MHz) in functional mode and 40 ns in scan shift. The tree's
insertion delay from the ``clk`` pin at the slow corner is:

=============================  ==============  ==============
Registers' clock arrival (ns)  Revision A      Revision B
=============================  ==============  ==============
Earliest                       1.891           2.118
Mean                           2.147           2.394
Latest                         2.489           2.582
=============================  ==============  ==============

The stream ports were closed against neighbours that abut the block. Every input has 4.1 ns of external
delay and every output 3.6 ns, ``tready`` included, counted from the mean clock arrival at the block's
registers. The neighbours' paths to these ports must therefore be timed with this block's registers
clocked the mean insertion delay above after the edge at the ``clk`` pin. Inputs are registered at the port and outputs come from flops. The block was timed with a
``sky130_fd_sc_hd__buf_4`` driving each input and 10 fF on each output.

``rst_n`` asserts asynchronously and is released inside the block through two-stage synchronizers. It
must stay low for at least 4 clock edges. It is timed from the pin with a maximum delay of one period and
has no hold requirement.

Test
----

The block has full scan with 16 chains from ``scan_in[i]`` to ``scan_out[i]``, each of 822 or 823 flops.
Shift with ``scan_en`` at 1 and ``test_mode`` at 1. ``test_mode`` bypasses the reset synchronizers, so
that ``rst_n`` controls every register directly, and the clock gates pass the clock while ``scan_en``
is 1. In functional mode both must be held at 0.

Views
-----

``make views`` builds the hand-off views of one revision (``README.md``, section Hand-off views). Points
that matter to the parent:

* There is one timing model for each of the slow, typical and fast corners, each written with only its
  own corner loaded. Use the fast model for hold at the fast corner.
* The SRAM macros have typical Liberty only. The slow and fast models' arcs through the SRAMs carry the
  typical delays with a 10% derate, so they are estimates.
* The constraints' 5% derate (10% on the SRAMs) is already in the models' setup, hold, pulse-width and
  period tables, but not in their clock-to-output delays. A parent that derates the block's arcs again
  counts the derate twice on those tables.
* The constraint copies (``combiner_func.sdc``, ``combiner_shift.sdc``) set the port delays from the mean
  clock arrival at the registers with a helper of the sign-off command. A parent without that command must
  give the port delays from the mean arrival above instead.
* SPEF is given for each corner, extracted with the kit's maximum, nominal and minimum rules.
