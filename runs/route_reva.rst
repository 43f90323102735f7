Revision A to GDS and revision B's global route
===============================================

Revision A was carried from placement to GDS with the floorplan of ``first_route.rst`` (core
for 30% utilization, placement density 0.40, no placement clusters), and revision B was laid
out from revision A's stitched netlist in A's outline less 4% of the die height.

Flow
----

=====================  ==================================================================
Stage                  What it does
=====================  ==================================================================
Tree                   Tree with a 0.25 ns skew limit over the gated lane and tap-word
                       branches and the free-running one, which clocks the SRAMs. The
                       constraints are read again with the tree built, then setup and hold
                       repair at both corners (hold margin 0.15 ns).
Global route           met1 to met4, capacity kept back 0.45, 0.35, 0.15 and 0.15 (B: 0.20,
                       0.15, 0.05, 0.05), repair of slew, setup and hold on the routes.
Detailed route         Antenna repair with diodes after the route, then filler cells.
ECO                    Up to three rounds on extracted parasitics: slew and load repair,
                       setup and hold repair (sizes and buffers only), legalization with
                       the other cells locked, the touched nets routed again. The best
                       round is kept.
Final                  Final database, DEF, netlist and extraction.
GDS                    Stock merge, then the top cell's pin shapes copied from datatype 16
                       to the drawing datatype.
=====================  ==================================================================

Revision A
----------

===============================  ========================  ===================
Figure                           Own extraction            Sign-off
===============================  ========================  ===================
Die                              4,155.18 x 1,419.84 um
Global route                     1 gcell edge short
                                 of tracks
WNS after global route           -2.26 ns
Router markers                   0 (1 min 46 s)            routing passes
Antenna violations               0                         antenna passes
WNS / TNS after detailed route   -1.50 / -66.87 ns
Hold after detailed route        +0.11 ns
WNS / TNS after the ECO          -0.39 / -6.02 ns          -1.031 / -71.32 ns
Hold after the ECO               +0.13 ns                  passes
Utilization, band density        37.2%, 41.9%
Cells (no fill, taps, diodes)    99,805
Register skew (late arrivals)    0.581 ns, insertion
                                 2.87 ns (limit 0.30)
===============================  ========================  ===================

The skew row came from the clock check before it read the extracted wires back (commit
b372879), so it leaves out wire delay.

The ECO's first round took the worst slack from -1.50 to -0.39 ns. Its second and third
rounds routed 3,087 and 198 nets again and ended at -1.24 and -1.29 ns, since rerouted
nets went round the crowded band, so the script keeps the best round.

Sign-off (``build/signoff/combiner``, 36 minutes for drc alone) ended in
``SIGNOFF FAIL combiner (not signed off): 26 passed; failed: slack, clocks, electrical,
record``. Power was 278.8 mW and worst hold slack +0.120 ns. The failing items:

::

  FAIL  electrical   11 of 19 items passed
        fail slew/func/ss_100C_1v60: 62 pins over; worst load_slew47040/A 3.579 ns (at most 1)
        fail capacitance/func/ss_100C_1v60: 12 pins over; worst load_slew47038/X 502 fF (at most 353.4)
  FAIL  slack        43 of 45 items passed
        fail recovery/func/ss_100C_1v60: -0.02145 ns (at least 0), u_reset_sync.stage_second$_DFF_PN0_/Q
             to u_lane[5].u_lane.u_lane_acc.bank_write_enable$_DFF_PP0_/RESET_B
        fail setup/func/ss_100C_1v60: -1.0306 ns (at least 0), u_sweep_ctrl.xbar_bank$_DFF_P_/Q
             to u_shift_xbar.g_bit[4].slice_out[4]$_DFF_P_/D; 322 of 25651 endpoints miss, by 71.32 ns in all
  FAIL  clocks       8 of 10 items passed
        fail slew/func/tt_025C_1v80: 274.3 ps (at most 150), u_tap_file.g_word[55].word1[22]$_DFF_P_/CLK;
             18 of 12477 pins over

lock, design, size, bench, structure, grid, coverage, crossings, antenna, equiv, placement,
macros, parasitics, corners, exceptions, constrained, sdc, power, gatesim, routing, ir,
mutants, rtl, lvs, drc and goals passed. ``record`` has no row in ``runs/signoff.csv`` yet.
Each miss has a row in ``signoff/pending``.

Sign-off reads 0.64 ns more setup loss than the flow's own extraction: its parasitics come
from the kit's rules, and the slow paths are long nets of the crossbar select across the
band, where the difference in wire capacitance counts most.

Revision B
----------

Revision B's outline is 4,155.18 x 1,363.05 um (north edge 56.79 um lower), its north row
edge 1.1 um above a 6.9 um line, and its band 467.1 um. West, east and south pins are
revision A's (``make check-pins``: 106 signal pins alike in place and order). The tree met
setup by +0.02 ns, at 38.6% utilization and 40.9% band density.

Its global route failed with 2,876 gcell edges short of free tracks, up to 290% of what detailed
routing can fill near (2856.6, 924.6) um. By the router's count 2,915 nets must cross the edge of
the band from (1276.5, 441.6) to (2159.7, 917.7) um, across which it finds 2,456 tracks (messages
in ``tools/log_excerpts.rst``).

=================================================  =======================
Revision B run                                     Gcell edges short
=================================================  =======================
A's capacity settings                              6,036
met1 0.30, met2 0.25                               2,865
met1 to met4 0.20, 0.15, 0.05, 0.05, grid rule     2,876
same, without the grid rule on the north edge      3,676
=================================================  =======================

The hot spots are the channel mouths of the north row, where the wires to the north
macros' port 0 pins wrap round, and the band west of centre. Revision B was therefore not
routed in detail.
