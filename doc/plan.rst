Combiner design plan
====================

The combiner is the delay-Doppler fragment combiner of a UWB tracking anchor. A ranging exchange brings up to
32 fragments of a channel impulse response, each 64 taps at 1 ns. For each hypothesis, a range rate paired
with a carrier drift, the combiner shifts the fragment by the rate's tap offset, rotates it by the drift's
phase and adds it coherently into that hypothesis's accumulator. After the final fragment it finds the best
hypothesis and its first path and sends a report. It is one flat hardened level, ``combiner``, in sky130hd at
110 MHz, with 14 SRAM macros, and it is delivered in two outlines from one netlist.

The port-level behaviour, formats and arithmetic are in ``interface.rst``. This note derives the structure,
the floorplan and the clocking from them.

Units
-----

=================== =============== ============================================================================
Unit                Module          Function
=================== =============== ============================================================================
ingest              ``ingest``      AXI4-Stream slave, header tags, packet errors, configuration decode and
                                    the write stall, block-exponent alignment
staging buffer      ``stage_buffer`` four-fragment FIFO of aligned taps in one 256x32 SRAM, headers in registers,
                                    cut-through when empty
tap file            ``tap_file``    two banks of 64 x 24-bit registers, one loading while the other is swept,
                                    a clock gate per tap word
shift crossbar      ``shift_xbar``  per lane a registered 64-way 24-bit select of tap j - off(l, k), built as 24
                                    bit slices
sweep control       ``sweep_ctrl``  sweep counter, exchange state, shadow and active configuration, bank swap,
                                    clock-gate enables, report reservation and report fields
range-rate lane     ``lane``        ``phase_gen`` (iterative CORDIC), ``rotator``, ``lane_acc`` (saturating
                                    read-modify-write of its bank), ``lane_peak`` (energy, lane best, drift
                                    order)
peak search         ``peak_search`` pipelined cross-lane maximum with index tie-break
first path          ``first_path``  read-back of the best hypothesis, threshold, short float, report words
result buffer       ``result_buffer`` three report slots in one 256x32 SRAM, AXI4-Stream master
wrappers            ``sram_512x32``, ``sram_256x32``, ``clock_gate``, ``reset_sync``
=================== =============== ============================================================================

Data flow
---------

A fragment enters as one header beat and 64 tap beats. Ingest aligns each tap and writes it to the staging
buffer. When the buffer is empty and a tap-file bank is free, the fragment is passed on as it arrives, so the
last tap reaches the loading bank a few cycles after it was accepted.

A sweep visits the 512 (drift, tap) elements of every lane once, one element per lane per cycle: 64 taps of
one drift, then the next drift. Sweeps run back to back, so one fragment takes 512 cycles and all lanes work
in lockstep on the same tap index. Each lane takes its tap through the crossbar, rotates it by the cosine and
sine of its current drift, and adds it into its bank word (drift x 64 + tap). The read is on port 1 and the
write on port 0, so each bank does one element per cycle. A word is written once per sweep and read again in
the next sweep at least 60 cycles later, so there is no bypass.

Each lane's phase generator computes the next drift's cosine and sine during the current drift's 64 cycles.
When the first seven drifts of a sweep have been counted, the lane fixes the next sweep's drift order with its
best drift so far and its current drift last. The best hypothesis of a final sweep is therefore written no
earlier than 384 cycles into the next sweep, while the read-back of its 64 words ends about 90 cycles in.
The first sweep of an exchange reads nothing, so port 1 of the best bank is free for the read-back, and
exchanges follow each other with no bubble.

Configuration lands in shadow registers at once and is copied to the active set when a first-marked fragment
starts its sweep. A write beat waits while a first-marked fragment is between acceptance and its sweep, so an
exchange sees exactly one configuration.

Memories
--------

======================== ==================================== ================ ======= ==============================
Instance                 Macro                                Size (um)        Count   Use
======================== ==================================== ================ ======= ==============================
``u_lane[l].u_bank``     ``sky130_sram_2kbyte_1rw1r_32x512_8`` 683.10 x 416.54  12      accumulators, 8 drifts x 64 taps
``u_stage_ram``          ``sky130_sram_1kbyte_1rw1r_32x256_8`` 479.78 x 397.50  1       staging FIFO, 4 x 64 taps
``u_result_ram``         ``sky130_sram_1kbyte_1rw1r_32x256_8`` 479.78 x 397.50  1       three reports of 67 words
======================== ==================================== ================ ======= ==============================

The kit has typical Liberty only for these macros, so they carry a 10% derate at every corner and the
figures that depend on them are estimates. Read data follows the falling clock edge. Every read is captured
in a flop at the next rising edge with no logic in between, and that flop is placed at the pins. Output
pins are limited to 27.6 fF, which is why port 1 faces the logic band. Address and mask pins carry a 0.04 ns
slew limit that no cell of the library meets; those pins are listed with their reason in the sign-off
configuration and held to the SDC's transition limit instead.

Pipeline and latency
--------------------

The bound is 640 cycles from the last tap of a final fragment to the first report beat, with the output
ready and no contention. The budget is split at the unit boundaries.

================================================================ ========== =====
Step                                                             Budget     Note
================================================================ ========== =====
last tap accepted, aligned, cut through to the loading bank      6
load complete to first sweep issue                               2
sweep issues                                                     511        first to last issue
crossbar, transport, rotator, bank read and add, write           8
energy and lane best                                             6
cross-lane search                                                3
read-back of 64 words, energy, threshold, short float            70
report header to ``m_axis``                                      12
total                                                            618        against 640
================================================================ ========== =====

The last three rows share one budget of 85 cycles from the lane bests being settled to report beat 0.
About 22 cycles remain, and any stage added later is charged against this table. The measured figure is
the bench's ``latency_cycles``.

Sizing
------

``LANES`` sets the size: 7 to 13, default 12, one bank per lane. The plan's estimate is about 82,500 cells
at 12 lanes.

================================================================ ============ ====== ========
Unit                                                             Cells each   Count  Total
================================================================ ============ ====== ========
lane (rotator 2,000, phase 900, read-modify-write 400, energy      5,400        12     64,800
and best 1,300, control and shadow registers 800)
tap file and crossbar                                            11,500       1      11,500
ingest and staging control                                       1,700        1      1,700
peak search, first path, sweep control, egress                   4,500        1      4,500
total                                                                                82,500
================================================================ ============ ====== ========

The count at the first synthesis and the choice of ``LANES`` are recorded in the run records.

Clocks, resets and modes
------------------------

There is one clock, ``clk``, and one clock domain.

====== ======== ========= =========== ==================================
Mode   Period   scan_en   test_mode   Use
====== ======== ========= =========== ==================================
func   9.09 ns  0         0           operation, 110 MHz
shift  40 ns    1         1           scan shift, 25 MHz
====== ======== ========= =========== ==================================

Setup uncertainty is 0.27 ns and hold uncertainty 0.05 ns in both modes. Derates are 5% early and late on
cells and nets, and 10% on the SRAMs. Setup is signed off at ss_100C_1v60 and hold at ss_100C_1v60 and
ff_n40C_1v95, with tt_025C_1v80 for power.

``rst_n`` asserts asynchronously and is released through ``reset_sync``, two flops on the free-running
clock. It is timed by a maximum delay of one period to every reset pin, since it comes from outside without
a known phase. In test mode the synchronizer is bypassed so that scan controls the reset.

Each lane has one clock gate and each tap word of the tap file has one (128). Sweep control enables a lane
only while it sweeps, drains its pipeline, computes phases or captures a read-back, and a tap word only in
the cycle it is loaded. The gates pass the clock while ``scan_en`` is 1. SRAM clock pins stay on the
free-running clock and are idled by chip select.

Full scan has 16 chains. The flop swap follows the floorplan and the chains are stitched by location after
the first global placement of revision A. Revision B starts from revision A's stitched netlist and is not
stitched again. The scan ports are declared in the RTL with ``scan_out`` tied low, so RTL, netlist and views
agree.

Port budgets
------------

Both AXI4-Stream interfaces abut their neighbours. Every input has 4.1 ns of external delay and every output
3.6 ns, ``tready`` included, counted from the mean clock arrival at the registers. Every input is registered
at the port before any logic, and every output is driven from a flop, so each port path is a single wire and
buffer chain of at most about 4 ns at the slow corner.

Floorplan
---------

The outline follows the data flow from west to east, and its sizes follow from the macros and the
utilization target.

* Rows: each row holds six banks and one 256x32 macro with 40 um channels between macros, so both rows are
  6 x 683.10 + 479.78 + 6 x 40 = 4,818.4 um long. That is the core width.
* North row: six banks, then the result buffer at the north-east corner, all flipped (FS) so that port 1
  faces south. South row: the staging buffer at the south-west corner, then six banks, all in orientation
  N so that port 1 faces north. Rows sit flush with the core's north and south edges.
* Macro area is 12 x 284,539 + 2 x 190,713 = 3.796 mm2.
* Core height: the core is sized so that cell area with scan flops, over core area less macros, is 50% at
  placement. With the plan's 0.92 mm2 of cells the free area is 1.84 mm2, so the core is 4,818.4 x 1,169.7
  um (5.64 mm2) and the band between the rows is 1,169.7 - 2 x 416.54 = 336.6 um. The figures are updated
  from the first synthesis.
* Die: a 30 um margin outside the core on every side carries the wiring that wraps round the macros to the
  port 0 inputs on their outer edges, so the die is about 4,878 x 1,230 um.
* Band: each lane lies along its own bank's port 1 edge, and its write stage goes in the channel beside it.
  The tap file and crossbar sit at the band's centre as 24 bit slices about 60 um wide, each holding one bit
  of all 128 tap registers and the lanes' trees for that bit. Ingest sits at the west end, peak search and
  first path east of centre, egress at the east end.
* Pins: west pins (``s_axis_*``) and east pins (``m_axis_*``) at about 7 um pitch within the part of the
  band that both revisions share, south pins (clock, reset, scan) in the channel mouths of the south row,
  none on the north.
* Revision B moves the north edge south by 4% of the die height (about 49 um), taking the north row with it.
  The band narrows to about 287 um and utilization rises to about 57%. West, east and south pins keep their
  coordinates and order.

Band density is measured at every placement, since routing on met1 to met4 has been seen clean at 68% and
failing at 74% on this kit.

Power
-----

The grid has met1 rails, met4 vertical straps in the band and the channels (stopping short of every macro
and its pins), and met5 horizontal straps over the whole core, which cross the macros' met4 supply bars.
Signals stay on met1 to met4. The grid is fed at both ends of each met5 strap, where the chip grid joins at
the block edge. Static drop is held to 3% per rail with 6 mW per 512x32 and 3 mW per 256x32, at the typical
corner and with the workload's activity.

Sign-off
--------

Revision A is ``signoff/combiner.toml``. Revision B will be ``signoff/combiner_revb.toml`` with the same
limits, a frozen table against revision A (logic, pins, pin order) and its own outline goal. The bench's
workload run prints ``FIGURE cycles_per_fragment`` and ``FIGURE latency_cycles``, which the limits hold to
512 and 640.
