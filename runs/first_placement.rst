First placement at 12 lanes
===========================

The first netlist (``LANES=12``, 98,822 cells) was carried through the floorplan and
placement of revision A, and the placed DEF was timed in functional mode at
ss_100C_1v60 with placement parasitics and ideal clocks (``make timing-place``). The same
steps then ran at ``LANES=9``.

Floorplan
---------

============================  ===========================================
Item                          Revision A, 12 lanes
============================  ===========================================
Cell area with scan flops     994,091 um2
Macro area                    3,795,887 um2
Core                          4818.50 x 1196.80 um
Die                           4878.30 x 1262.08 um
Band                          363.7 um (plan: 337 um)
Utilization at the floorplan  50.4%
Shared pin band               y 449.18 to 761.22 um, pins at 6.8 um pitch
Scan chains                   16 chains of 933 or 934 flops (14,929)
============================  ===========================================

The band is taller than planned because the cells are 8% larger than planned.

Setup repair at placement
-------------------------

The stock flow repairs only electrical rules at placement, and its first run missed the
clock by 2.8 ns:

============================  ==============  ==============
Figure                        Without repair  With repair
============================  ==============  ==============
WNS, func, slow (ns)          -2.776          0.000
TNS (ns)                      -272.461        0.000
Worst setup slack (ns)        -2.776          +0.348
Worst hold slack (ns)         +0.251          +0.251
Utilization                   --              58.2%
Band density                  --              62.1%
============================  ==============  ==============

The worst path before repair ran from ``u_lane[3].u_lane.tap[8]`` to
``u_lane[3].u_lane.u_rotator.q_high_sin[19]``, 26 cells in 11.07 ns. Its gates were
minimum size on long wires (an ``xnor2_1`` on 31 fF with 1.1 ns of slew), since lane 3's bank
lies over the centre of the band, where the crossbar's bit slices sit too, and the
rotator's cells were spread out. The same rotator paths of lanes 7, 11 and 4 followed.

We added a setup repair after detailed placement (``flow/place_repair.tcl``, margin 0.05 ns,
all violating endpoints). It resized 49,668 cells (39,063 up) and replaced 8,641 buffers by
8,499, and raised utilization from 50.4% to 58.2%. The worst paths after it are still the
lane rotators' products, with about 0.35 ns to spare:

::

  u_lane[3].u_lane.u_rotator.i_low_sin[12]$_DFF_P_/D    8.33    7.98    0.35 (MET)
  u_lane[3].u_lane.u_rotator.q_low_cos[12]$_DFF_P_/D    8.31    7.95    0.36 (MET)
  u_lane[3].u_lane.u_rotator.i_low_sin[20]$_DFF_P_/D    8.31    7.95    0.36 (MET)
  u_lane[7].u_lane.u_rotator.q_high_cos[19]$_DFF_P_/D   8.45    8.07    0.38 (MET)
  u_lane[11].u_lane.u_rotator.q_low_cos[19]$_DFF_P_/D   8.51    8.11    0.40 (MET)

The reset from ``u_reset_sync.stage_second`` reaches the far registers of the result
buffer through 24 buffers in 7.8 ns, with 1.3 ns of recovery slack.

At nine lanes the placement met the clock with 0.27 ns to spare (worst paths again in the
rotators and the lane peak energy), at 57.1% utilization and 60.1% band density.

Checks
------

- ``make check-floorplan`` passes at 12 and at 9 lanes, and ``make test-checks`` sees it and
  the utilization check fail on a copy with a turned macro, a pin on the north edge, a cut
  chain and an unplaced cell.
- ``signoff run --early`` on the placed DEF passed lock, sdc, constrained, exceptions and
  the tap rule (SIGNOFF PARTIAL).

Not checked
-----------

These slacks rest on ideal clocks, placement parasitics and the SRAMs' typical-only views,
so they are estimates. Hold, clock skew and the shift mode were not judged at this stage,
and revision B was not placed.
