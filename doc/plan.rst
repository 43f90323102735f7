Combiner design plan
====================

The combiner is the delay-Doppler fragment combiner of a UWB tracking anchor. A ranging exchange brings up to
32 fragments of a channel impulse response, each 64 taps at 1 ns. For each hypothesis, a range rate paired
with a carrier drift, the combiner shifts the fragment by the rate's tap offset, rotates it by the drift's
phase and adds it coherently into that hypothesis's accumulator. After the final fragment it finds the best
hypothesis and its first path and sends a report. It is one flat hardened level, ``combiner``, in sky130hd at
110 MHz, with ``LANES`` = 9 range-rate lanes and 11 SRAM macros, and it is delivered in two outlines from one
netlist.

The port-level behaviour, formats and arithmetic are in ``interface.rst``. This note derives the structure,
the floorplan and the clocking from them. Measured figures name the run record in ``runs/`` that holds them,
and figures derived from the layout scripts name the script in ``flow/``.

Units
-----

=================== ================= ==========================================================================
Unit                Module            Function
=================== ================= ==========================================================================
ingest              ``ingest``        AXI4-Stream slave, header tags, packet errors, configuration decode and
                                      the write stall, block-exponent alignment
staging buffer      ``stage_buffer``  four-fragment FIFO of aligned taps in one 256x32 SRAM, headers in
                                      registers, cut-through when empty
tap file            ``tap_file``      two banks of 64 x 24-bit registers, one loading by shifting while the
                                      other is swept, a clock gate per bank and bit slice, a copy of the bank
                                      select in each of the 24 bit slices
shift crossbar      ``shift_xbar``    per lane a registered 64-way 24-bit select of tap j - off(l, k), built
                                      as 24 bit slices, with the lane selects registered once for each group
                                      of six slices
sweep control       ``sweep_ctrl``    sweep counter, exchange state, shadow and active configuration, bank
                                      swap, clock-gate enables, report reservation and report fields
range-rate lane     ``lane``          ``phase_gen`` (iterative CORDIC), ``rotator``, ``lane_acc`` (saturating
                                      read-modify-write of its bank), ``lane_peak`` (energy, lane best, drift
                                      order)
peak search         ``peak_search``   registered chain through the lanes, one compare a stage, ties to the
                                      lower lane
read-back chain     ``combiner``      request and data chain through the lanes in the peak search's order
first path          ``first_path``    read-back of the best hypothesis, threshold, short float, report words
result buffer       ``result_buffer`` three report slots in one 256x32 SRAM, AXI4-Stream master
wrappers            ``sram_512x32``,  kit SRAMs, the kit's scan clock gate, two-stage reset synchronizer
                    ``sram_256x32``,
                    ``clock_gate``,
                    ``reset_sync``
=================== ================= ==========================================================================

Data flow
---------

A fragment enters as one header beat and 64 tap beats. Ingest aligns each tap and writes it to the staging
buffer. When the buffer is empty and a tap-file bank is free, the fragment is passed on as it arrives, so the
last tap is written into the loading bank five cycles after it was accepted.

A sweep visits the 512 (drift, tap) elements of every lane once, one element per lane per cycle: 64 taps of
one drift, then the next drift. Sweeps run back to back, so one fragment takes 512 cycles and all lanes work
in lockstep on the same tap index. Each lane takes its tap through the crossbar, rotates it by the cosine and
sine of its current drift, and adds it into its bank word (drift x 64 + tap). The read is on port 1 and the
write on port 0, so each bank does one element per cycle. A word is written once per sweep and read again in
the next sweep at least 60 cycles later, so there is no bypass. In the bench's runs the smallest distance is 80
cycles (``make sram-gaps``, ``runs/sram_gaps.rst``).

Each lane's phase generator computes the next drift's cosine and sine during the current drift's 64 cycles.
When the first seven drifts of a sweep have been counted, the lane fixes the next sweep's drift order with its
best drift so far and its current drift last. The best hypothesis of a final sweep is therefore written no
earlier than 384 cycles into the next sweep, while the read-back of its 64 words ends about 95 cycles in.
The first sweep of an exchange reads nothing, so port 1 of the best bank is free for the read-back, and
exchanges follow each other with no bubble.

After the final sweep each lane holds its best energy, drift and tap. The peak search is a registered chain
through the lanes in the order 0, 5, 1, 6, 2, 7, 3, 8, 4. Lanes 0 to 4 have their banks in the north row and
lanes 5 to 8 in the south row, each row from west to east, so the chain crosses the band once a step and only
one 45-bit entry crosses any point along it. Each stage keeps the larger energy, or the lower lane on an equal
energy, and the search takes ``LANES`` cycles. The lane results stay stable from one final sweep's report to
the next, so the stages need no enable.

The read-back request runs along the same chain, one position a cycle. The requested lane reads its bank on
port 1, and its word joins a data chain three cycles after the request passed it. Every word therefore
reaches ``first_path`` ``READ_DELAY`` = ``LANES`` + 4 = 13 cycles after its request, wherever its lane lies.

Configuration lands in shadow registers at once. It is copied to the active set in the cycle after a
first-marked fragment starts its sweep, which gives the copy enable a whole cycle to reach the active
registers at the west end of the band. The sweep's first parameter job reads the active set two cycles
later. A write beat waits while a first-marked fragment is between acceptance and its sweep, so an
exchange sees exactly one configuration.

Memories
--------

======================== ===================================== ================ ===== ==============================
Instance                 Macro                                 Size (um)        Count Use
======================== ===================================== ================ ===== ==============================
``u_lane[l].u_bank``     ``sky130_sram_2kbyte_1rw1r_32x512_8`` 683.10 x 416.54  9     accumulators, 8 drifts x 64
                                                                                      taps
``u_stage_ram``          ``sky130_sram_1kbyte_1rw1r_32x256_8`` 479.78 x 397.50  1     staging FIFO, 4 x 64 taps
``u_result_ram``         ``sky130_sram_1kbyte_1rw1r_32x256_8`` 479.78 x 397.50  1     three reports of 67 words
======================== ===================================== ================ ===== ==============================

The kit has typical Liberty only for these macros, so they carry a 10% derate at every corner and the
figures that depend on them are estimates. Read data follows the falling clock edge. Every read is captured
in a flop at the next rising edge with no logic in between, and that flop is placed at the pins. Output
pins are limited to 27.6 fF, which is why port 1 faces the logic band. Address and mask pins carry a 0.04 ns
slew limit that no cell of the library meets. Those pins are listed with their reason in the sign-off
configuration and held to the SDC's transition limit instead.

Pipeline and latency
--------------------

The bound is 640 cycles from the last tap of a final fragment to the first report beat, with the output
ready and no contention. The table counts the edges from the one at which the last tap is transferred to the
one at which report beat 0 is transferred, through the registers of the RTL as built.

================================================================================== ====== ==============================
Step                                                                               Cycles RTL
================================================================================== ====== ==============================
last tap in the port register, two alignment stages, output register               3      ``ingest``
cut-through register, tap word written and bank marked loaded                      2      ``stage_buffer``, ``tap_file``
sweep start to the first issue                                                     1      ``sweep_ctrl``
issues 1 to 511                                                                    511    ``sweep_ctrl``
crossbar select and output 2, transport 1, rotator 3, add and write register 1     7      ``shift_xbar``, ``lane``
energy 2, lane best 1, lane result 1                                               4      ``lane_peak``
cross-lane search, a chain of ``LANES`` stages                                     9      ``peak_search``
read-back request 1, first word at ``first_path`` 13, the other 63 words 63        77     ``first_path``, ``combiner``
energy and threshold of the last word 3, report word 0 written 1                   4      ``first_path``
write, read request, macro read, capture, output register, beat 0 transferred      6      ``result_buffer``
total                                                                              624    against 640
================================================================================== ====== ==============================

The bank read of each element runs beside the rotator and adds no row. The rows add up to 624 cycles,
and the bench's workload run measures the same figure as its worst ``latency_cycles`` after the latest RTL
changes (``runs/rtl_changes.rst``). The last four rows take 96 cycles from the lane results being settled
to report beat 0. About 16 cycles remain, and any stage added later is charged against this table.

Sizing
------

``LANES`` sets the size, 7 to 13, one bank per lane. It is set to the count whose first synthesis comes
nearest 80,000 cells, which is 9 (``runs/first_synthesis.rst``).

=====  =======  =========  =================
Lanes  Cells    Registers  Off 80,000 cells
=====  =======  =========  =================
7      61,534   10,839     -18,466
8      68,940   11,656     -11,060
9      76,568   12,477     -3,432
10     84,853   13,294     +4,853
11     91,804   14,112     +11,804
12     98,822   14,929     +18,822
13     105,998  15,748     +25,998
=====  =======  =========  =================

Cells are those of the synthesized netlist before scan, macros and clock gates included. Each lane adds
about 7,400 cells and 818 registers, and the rest of the design is about 9,700 cells. After the last RTL
changes before the freeze (chains, select copies, reset synchronizers, ``runs/rtl_changes.rst``) synthesis
gave 79,140 cells and 13,159 registers at ``LANES = 9`` (commit 83357c4, the RTL freeze). With the tap
file loaded by shifting, the peak index registered in each lane and wire priced in synthesis, it gives
76,212 cells and 13,252 registers.

The size is therefore set by ``LANES`` and the first synthesis, not by a ceiling. The limits' ``cells =
160000`` bounds the synthesized count at twice the estimate, since synthesis settings alone can move the
count by up to half, and the design stays far below it.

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

``rst_n`` asserts asynchronously and is released through ``reset_sync``: twelve two-stage synchronizers on
the free-running clock, one for each lane and one each for the input side, the sweep control and the output
side, so that no reset net spans the die. Each lane also registers the end of reset (``reset_done``) for its
clock-gate enable. ``rst_n`` is timed by a maximum delay of one period to every reset pin, since it comes
from outside without a known phase. In test mode the synchronizers are bypassed so that scan controls the
reset.

Each of the 9 lanes has one clock gate, the kit's x4 scan clock gate, and each bank of the tap file has one
in each of the 24 bit slices, the x1 gate, 57 gates in all. A bank's gates clock its 64 flops of one slice,
so no gated clock leaves its slice. Sweep control enables a lane only while it sweeps, drains its pipeline,
computes phases or captures a read-back, and a tap-file bank only in the cycles that shift a tap into it.
The gates pass the clock while ``scan_en`` is 1. SRAM clock pins stay on the free-running clock and are
idled by chip select. Each SRAM clock pin has a leaf buffer of its own, which is moved beside the pin once
the tree is built and sized to ``buf_16``, with three times the spacing on its net. This holds the pins to
the registers' 150 ps at the typical corner. Every ``clk0`` faces a channel, since the margin has no rows
for a driver: reached round the macro's corner, a ``clk0`` on the margin read 0.12 to 0.17 ns
(``runs/sram_clock.rst``). The tree is built for a skew of 0.25 ns over the gated and free-running branches from
named buffers and inverters of both families (``tools/flow.mk``). Routing then speeds some branches up more
than others, so the ECO stage balances the routed tree again, timed on the open extractor's parasitics as
sign-off reads them. Early subtrees get delay cells until every register and SRAM clock pin lies within
0.22 ns below the latest arrival, which leaves room for rerouting under the project's 0.30 ns. Timing
repair leaves the tree alone (no last gasp), so the balance is the only step that moves clock arrivals
after the tree is built (``runs/clock_skew.rst``).

Full scan has 16 chains. The flop swap follows the floorplan and the chains are stitched by location after
the first global placement of revision A. Revision B starts from revision A's stitched netlist and is not
stitched again. The scan ports are declared in the RTL with ``scan_out`` tied low, so RTL, netlist and views
agree. With 13,252 flops the chains hold 828 or 829 flops each; each reset
synchronizer's first stage is stitched just ahead of its second stage, so that no chain ends on a first
stage.

Port budgets
------------

Both AXI4-Stream interfaces abut their neighbours. Every input has 4.1 ns of external delay and every output
3.6 ns, ``tready`` included, counted from the mean clock arrival at the registers. Every input except
``m_axis_tready`` is registered at the port before any logic, and every output is driven from a flop, so
those port paths are a single wire and buffer chain of at most about 4 ns at the slow corner.
``m_axis_tready`` passes a few gates to the output register's load enable in the same cycle.

Floorplan
---------

The outline follows the data flow from west to east. ``flow/outline.tcl`` sizes it from the macros and the
synthesized netlist, ``flow/macros.tcl`` places the macros and ``flow/pins.tcl`` the pins. The figures below
are those of the recorded layouts (``runs/signoff.rst``).

* Rows: macros sit with 40.02 um channels, the planned 40 um rounded up to whole 0.46 um sites. The south
  row holds lanes 5 and 6, the staging buffer, lanes 7 and 8 and the result buffer,
  4 x (683.10 + 40.02) + 2 x (479.78 + 40.02) - 40.02 = 3,892.06 um, which is the core width. The north
  row holds lanes 0 to 4, 5 x 683.10 + 4 x 40.02 = 3,575.58 um, with lanes 0 and 1 at the west end and
  lanes 2 to 4 at the east end, so a bay 356.50 um wide opens between lanes 1 and 2.
* The tap file and crossbar spread north from the band into the bay, and the staging buffer stands in the
  south row under it, so that the tap file lies between the buffer that loads it and the bay. The result
  buffer is at the south-east corner, beside the east pins. The north row is flipped (FS) so that port 1
  faces south, and the south row is in orientation N so that port 1 faces north. The west macro of each
  row (lanes 0 and 5) is mirrored east to west as well (R180 and MY), so that its ``clk0`` faces the
  channel beside it rather than the die margin. Rows sit flush with the core's north and south edges.
* Macro area is 9 x 284,538 + 2 x 190,713 = 2.942 mm2.
* Core height: the core is sized so that cell area with every flop at its scan twin's area, over core area
  less macros, is 50% at the floorplan. The height is rounded to whole 2.72 um rows, with the core's north
  edge within 0.5 um of 0.8 um above a line of the 6.9 um SRAM edge grid. With 854,598 um2 of cells with
  scan flops this gives 440 rows, a core of 3,892.06 x 1,196.80 um (4.658 mm2, 1.716 mm2 of it free of
  macros, 49.8%) and a band of 1,196.80 - 2 x 416.54 = 363.72 um between the rows.
* Die: margins of 65 sites (29.90 um) on the west and east and 12 rows (32.64 um) on the south and north
  carry the wiring that wraps round the macros to the port 0 inputs on their outer edges. The south margin
  also puts the south row's top edges 0.68 um above a grid line. The die of revision A is
  3,951.86 x 1,262.08 um (4.988 mm2).
* Macro surroundings: each macro has a hard keep-out of 4 um, and rows and tap cells (every 14 um) stop at
  it. Soft blockages over the whole of every channel keep global placement out of them, so that their
  tracks are left to the port 0 wires round the macros and to the band's wires that turn into the channels.
  Repair cells may still go there.
* Band: lanes, crossbar and control are placed by timing- and routability-driven global placement at a
  density of 0.60, without clusters or fences. The bit slices of the tap file and crossbar stay in the RTL,
  and each slice has its own bank-select copy, its own two load gates and each group of six slices its own
  lane selects, so those nets stay local wherever a slice lands.
* Pins: the 35 west pins (``s_axis_*``) and 35 east pins (``m_axis_*``) are on met3 at 6.80 um pitch (ten
  met3 tracks), a column of 231.2 um centred in the pin band. The pin band runs from the south row's top edge
  (449.18 um) to 761.22 um, below revision B's north row, so that both revisions keep it. The 36 south pins
  are on met2. ``clk``, ``rst_n``, ``scan_en`` and ``test_mode`` stand in the mouth of the south channel
  nearest the middle of the die (1,971.33 to 1,980.53 um), beside the staging buffer, so that the clock
  tree's root and the reset synchronizers sit half the band from its ends; the 32 scan pins are divided
  over the channel mouths of the south row by width. The north edge has none.
* Revision B moves the north edge south by 4% of the die height (50.48 um), taking the north row with it.
  The core's north edge is set on whole rows that meet the grid rule. The die is 3,951.86 x 1,211.60 um,
  the core 3,892.06 x 1,147.84 um and the band 314.76 um. West, east and south pins keep their coordinates
  and order (``make check-pins``).

``flow/outline.tcl`` sizes the core from the netlist that it reads, so a netlist with more cells gives a
taller core. Revision B takes revision A's outline from A's floorplan, less the cut, rather than sizing its
own.

Utilization and band density (``make check-utilization`` at placement, ``make check-density`` on the
final layouts of ``runs/signoff.rst``):

============  ==============  ==============  ==============  ==============
Revision      Placement       Band, placed    Final           Band, final
============  ==============  ==============  ==============  ==============
A             52.9%           59.3%           55.6%           62.1%
B             58.9%           66.7%           62.3%           70.5%
============  ==============  ==============  ==============  ==============

Both global routes end with no gcell edge short of tracks, and both detailed routes with no router
marker. The band's density is reported, not limited. It stood for room to route, and at 50% the tree and
repair take revision B's band over the 68% first chosen as its limit (``runs/band_headroom.rst``), so the
check measures the room itself.

Routing headroom in the band (``make check-headroom``) counts, at each gcell edge, the wires that cross it
in each direction against the free tracks of that direction's layers, after global and after detailed
routing. The limit comes from what a metal-only ECO needs. Such an ECO reconnects a few gates, each with
about three nets of up to 100 um, which cross up to 15 gcell edges each way. A net needs one free track at
each edge that it crosses, or a step of one gcell aside. An edge with two free tracks or fewer (over 90%
of its 22 to 27 tracks) counts as busy. With at most 2% of the band's edges busy in each direction, a
15-edge route meets 0.3 busy edges on average, and the edge beside a busy one is free with 98% odds, so a
one-gcell detour is nearly always there. Global route, from which an ECO starts, must leave no edge over
its tracks.

Power
-----

The grid has met1 rails (0.48 um), met4 vertical straps of 1.6 um at 27.14 um pitch in the band and the
channels, and met5 horizontal straps of 1.6 um at 27.2 um pitch over the whole die. The met4 straps stop at
every macro and its keep-out, and the met5 straps cross the macros' own met4 supply bars and connect to them
by vias (``flow/pdn.tcl``). Signals stay on met1 to met4. The grid is fed at both ends of each met5 strap,
where the chip grid joins at the block edge, through block pins at the strap ends (``flow/feeds.tcl``). Static drop is
held to 3% per rail with 6 mW per 512x32 and 3 mW per 256x32, at the typical corner and with the workload's
activity. The sign-off runs measured 1.23% in revision A and 1.28% in revision B (``runs/signoff.rst``).

Sign-off
--------

Revision A is ``signoff/combiner.toml``. Revision B is ``signoff/combiner_revb.toml`` with the same limits,
a frozen table against revision A (logic, pins, pin order) and its own outline goal. Both revisions'
settings stand in ``signoff/revb_common.toml`` for B, so that ``signoff/combiner_revb_eco.toml`` can
compare revision B with its release 1.0 layout, as ``signoff/combiner.toml`` does for revision A. The bench's workload
run prints ``FIGURE cycles_per_fragment`` and ``FIGURE latency_cycles``, which the limits hold to 512 and
640. After the latest RTL changes the bench gives 512.0 and 624 (``runs/rtl_changes.rst``).

Revision A's first whole sign-off run ended SIGNOFF FAIL on slack, clocks, electrical and record, with setup
at -1.031 ns, recovery at -0.021 ns, 62 slew and 12 capacitance misses and 274.3 ps of clock-pin slew at
tt_025C_1v80 (``runs/route_reva.rst``). The RTL changes of ``runs/rtl_changes.rst`` and the flow changes of
``runs/second_pass.rst`` answer those reports. At the specification's 50% utilization, in the clean
``make signoff`` run of commit a8dd135, revision A has setup +0.209 ns and hold +0.107 ns, and revision B
setup +0.313 ns and hold +0.107 ns, with no change of logic, pins or pin order against revision A; both
end SIGNOFF PASS (``runs/signoff.rst``).

Functional ECO
--------------

Releases 1.1 and 1.2 took their RTL changes into the routed layouts of the release before by a functional
ECO. The flow below runs at commit 6b02adf and is outside the build since release 1.3. Releases 1.3 and
1.4 are each laid out again from their RTL with the spare cells of the next section.

Release 1.1 changes the direct-path decision of the staging buffer and the bank pointers after a discard
(``runs/rtl_changes.rst``). The change reaches the layouts of both revisions as a functional ECO on the
routed databases of release 1.0, so that every cell and wire that the change does not need stays as it
was signed off.

* Release 1.0 is built in ``build/release-1.0`` from its own RTL, which is release 1.1's RTL with the
  changes of ``rtl/release_1.1.diff`` taken back out. That file holds the RTL changes from commit a8dd135
  to 781ba5b. The rebuild of its GDS and LEF is held to ``runs/release_checksums.txt``.
* The patch is derived by script (``flow/functional_patch.py``) from the routed database and the
  synthesized new RTL, both read as netlists. Both netlists are simulated on the same 8,192 random
  patterns, with every register, clock-gate and SRAM output and every input port as a free input, and
  ``scan_en`` and ``test_mode`` at 0. Every register, clock-gate and SRAM input whose values differ
  between the two is an endpoint of the patch.
* For each endpoint the script copies the new netlist's cone into the layout, gate by gate, until it
  reaches a register, a port or a net whose values the layout already has. A net is matched that way only
  where at least 256 patterns give 0 and 256 give 1, since two rare functions can agree on every pattern.
  A wrong match could not pass the equivalence proofs below. Existing nets are named by the cell that
  drives them, behind the buffers and inverter pairs that repair added, so the patch reads alike on both
  revisions. Cells that then drive nothing are removed. A register that the new RTL adds keeps its name
  and takes its clock from the leaf of a register of its unit that feeds it (release 1.1 adds one,
  ``u_sweep_ctrl.doomed``). It is the scan twin of the synthesized flop and joins that register's scan
  chain just ahead of it, so every flop stays in a chain.
* The stage (``flow/functional_eco.tcl``) applies the patch to a copy of the routed database. New cells
  start at the mean place of their connections and are legalized with every other cell locked. Every net
  that gained or lost a pin loses its wires and is routed again incrementally, antennas are repaired, and
  the timing ECO's repair rounds follow while setup is short of 0.06 ns, hold is short or a limit is
  broken. Timing repair may change only the nets and cells that the patch touched and what it adds to
  them, so the rest of the layout stays as release 1.0 signed it off. Design-rule repair may mend any net,
  since the patch's new wires also load their neighbours. The final steps and the GDS then run as for
  release 1.0.
* Revision B derives its patch from its own 1.0 layout, and ``make check-patches`` holds both patches to
  the same new cells wired to the same logic.
* The patched layout netlists are proved equal to the new RTL by the equivalence checker (``make
  equiv-layouts``) and by sign-off's ``equiv`` and ``rtl`` checks, with ``files.synth`` the new RTL's
  synthesis. Sign-off's ``frozen`` check compares each revision with its own 1.0 layout and counts what
  the ECO changed, and revision B's comparison with revision A stays (``runs/functional_eco.rst``).

Spare cells
-----------

From release 1.2 on, a late change goes into the layouts in metal and via layers alone, onto spare cells
that the base layers already hold. In release 1.2 the spares went into release 1.1's routed databases of
both revisions, and the layout that resulted was the spare base. From release 1.3 on, the same stage puts
the same groups into the routed layouts of the base layout (``build/layout``), which is laid out from the
RTL, and the result is the release.

Mix. A group of 20 cells covers what late changes have needed so far: inverters, gates to steer and combine
a few control signals, parity or compare bits, buffers to drive a long or loaded net, a delay cell against
a hold miss, and a register. A patch is mapped onto these masters again before it is placed on them, so the
mix only has to cover functions, not the cells that synthesis chose.

==================================================  ======  =====================================
Master (``sky130_fd_sc_hd__``)                      Count   Use
==================================================  ======  =====================================
``inv_2``                                           2       inversion, small buffering
``nand2_2``, ``nor2_2``                             2, 2    any logic, in two levels
``a21oi_2``, ``o21ai_2``, ``a22oi_2``, ``o22ai_2``  1 each  and-or and or-and terms
``mux2_2``                                          1       selects, enables of a register
``xor2_2``, ``xnor2_2``                             1 each  compares and parity
``buf_4``, ``buf_8``                                2, 1    long or heavily loaded nets
``dlygate4sd3_1``                                   1       hold
``sdfxtp_1``, ``sdfrtp_1``                          1 each  a new register, with or without reset
``conb_1``                                          1       the group's tie cell
==================================================  ======  =====================================

Count. Release 1.1's change, one new register and the decision logic round it, took 338 cells and about
390 repair buffers after it, about 730 cells or 0.9% of the layout, while the logic of the change itself was
a few dozen gates (``runs/functional_eco.rst``). Most of that count came from copying resynthesized cones,
which a remap onto the spares does not need. We plan for a change of that kind, or two smaller ones, with
room for the buffers that its longer wires need: 68 groups, 1,360 cells and 14,974 um2, about 1.5% of the
cells and 1.6% of the cell area. That adds about one point to the utilization of both revisions.

Spread. Groups stand on a regular pitch, so that any net of the band has a group within a short reach, and
more stand where changes have landed and where datapath logic lies:

* a grid of 12 x 3 groups over the band, one every 324 um along it;
* three groups in the bay, one above the other;
* three groups each at the register centre of the sweep control, the staging buffer and the ingest, and two
  at that of the result buffer, the units where release 1.1's change and the reviews' findings lay;
* two groups at the register centre of each lane.

The centres are taken from each revision's own layout, and groups of one unit stand 30 um apart. Both
revisions have the same groups, instance names and masters, so that revision B keeps revision A's logic.

Insertion (``flow/spares.tcl``). The stage reads the base layout's routed database, takes out the fillers,
creates each group's cells round its point and legalizes them with every cell of the base locked. Every
input of a group is tied to its tie cell's low output, and outputs stay open. The spare flops have clock,
data, scan data, scan enable and reset tied low and are in no chain. The tie nets are routed
incrementally, fillers go back in, and the stage fails if any cell of the base has moved, changed
master or gone. The tie cell's high output stays free for a patch that needs a constant 1.

Checks. The project's checks that count flops or cells know an unused spare by its name and its
connections: an instance named ``spare_*`` whose every input is on a net driven only by a tie cell and whose
outputs drive nothing but unused spares. The scan trace and the floorplan check leave unused spare flops
out of the chains and say how many they left out, and fail on a spare flop in use that is in no chain.
The clock check leaves unused spare flops, whose clocks are tied, out of its registers, and fails on a
spare flop in use that sees no clock.
Utilization is reported with the spares and without the unused ones, and fails on a spare with an open
input. The equivalence checker takes the unused spare flops as registers with no counterpart and proves
the layouts equal without a setting. ``make check-base-cells`` holds the release to the base layout's cells
(none moved, resized or gone, every new cell a spare). In release 1.2, sign-off's ``frozen`` check of each
revision's spare base against its release 1.1 layout also held ports, pins, pin order, outline, placement
and the clock tree.

Metal-only ECO
--------------

Release 1.2 takes its RTL change into the spare base of both revisions in metal and via layers alone
(``flow/metal_eco.tcl``).

* The patch is derived as for release 1.1 (``flow/functional_patch.py``), from the spare base's routed
  database and the new RTL's synthesis, with the unused spares left out of the comparison.
* The patch's gates form a cone between nets that the layout already has and the register inputs that
  change. The cone is written as a module and mapped again by synthesis onto the spare masters alone. The
  mapping is timed: every input of the cone arrives at the latest time that either revision's spare base
  gives its net, and every output is required at the earliest time of the register inputs that it drives,
  less 0.4 ns for the wires to and between the spares.
* Each mapped cell takes a free spare of its master. A first choice takes the spare nearest the mean place
  of the cell's connections, and swaps between spares of one master then shorten the wire that the cells
  need, in both revisions at once, until no swap gains. A cell on a net of the layout counts the distance
  to that net's nearest pin, and a net of the patch its half perimeter. Both revisions therefore take the
  same spares, wired to the same logic.
* The stage rewires the spares' pins from their tie nets to the patch's nets, routes every net that
  gained or lost a pin again incrementally, and mends antennas with metal bridges alone. It fails if any
  cell of the base is new, gone, moved or resized, fill included. Cells whose loads the patch takes away
  stay where they are, with their inputs as they were.
* A new register would take a spare scan flop of its kind, clocked from the leaf of a register that feeds
  it and stitched into that register's chain. Release 1.2's change adds none.

Release 1.2's change fit the spares by count but missed setup by 4.13 ns in the best of three metal-only
trials, since the staging buffer's three groups hold too few cells for its cone and the rest came from
groups up to 450 um away (``runs/metal_eco.rst``). ``make metal-trial`` of commit 6b02adf builds the best trial, and
the result is listed as not met. The change therefore goes in as a functional ECO on the spare base, as
release 1.1's did, with two differences. The unused spares are left out of the comparison and stay where
they are. The cone copied from synthesis left ``stage_ready`` 0.88 ns short after repair, because the
occupancy adder now sits behind the late header-only decision, so the stage maps the cone again by
synthesis for the layout's own arrival and required times, the same timing that the metal-only trials
used, with 1.5 ns kept for wires. The random patterns also missed a change of the delivery start that
shows only when a dozen inputs line up, and the nets matched by value hid it, so every data input of the
staging buffer takes its cone from the new synthesis whole, with no net matched (``--exact``), and the
equivalence proofs check the result. New cells and nets take the prefix ``eco12_``, since the spare base
already holds release 1.1's ``feco_`` names, and the patch derivation refuses a name that the layout has.

Deviations from the first plan
------------------------------

The design as built differs from the first plan in these places.

* Lanes. ``LANES`` is 9, not 12. The first synthesis gave 98,822 cells at 12 lanes, 20% over the planned
  82,500, because each lane takes about 7,400 cells against 5,400 estimated. Nine lanes, at 76,568 cells,
  come nearest 80,000 (``runs/first_synthesis.rst``).
* Macros. There are 11 macros, not 14, with nine banks. The north row holds five banks with a bay between
  lanes 1 and 2, and the south row lanes 5 and 6, the staging buffer under the bay, lanes 7 and 8 and the
  result buffer at the south-east corner, where the plan had the staging buffer at the south-west corner
  and the result buffer at the north-east corner. With the plan's arrangement neither revision routes at
  50% (``runs/utilization_50.rst``, run c7).
* Cell area. At 12 lanes the cells took 0.99 mm2 with scan flops against the planned 0.92 mm2
  (``runs/first_placement.rst``).
* Utilization. The core is sized for 50% at the floorplan, as planned, after six attempts that missed
  (``runs/first_route.rst``, ``runs/fence_route.rst``, ``runs/utilization_50.rst``) and a seventh that
  took wire out of the netlist: the tap file loads by shifting, synthesis prices wire against area, and
  soft blockages cover the whole channels.
* Band density. The plan's 68% limit on the routed band gave way to a limit on routing headroom, since
  revision B's band reaches 70% at 50% utilization and attempts to hold it at 68% gave up setup margin
  (``runs/band_headroom.rst``).
* Outline. The die is 3,951.86 x 1,262.08 um in revision A and 3,951.86 x 1,211.60 um in revision B, in
  place of about 4,878 x 1,230 um, since nine lanes make the rows shorter. The band is 363.7 um and 314.8 um
  in place of 337 and 287 um, because the bay leaves room in the north row; revision B's cut is 50.48 um in
  place of about 49 um, and revision B is at 58.9% at placement in place of about 57%.
* Placement. Placement runs at a density of 0.60 without clusters, since lane and bit-slice clusters, fan-in
  cone clusters, crossbar fences and lane regions all raised the overflow (``runs/first_route.rst``,
  ``runs/fence_route.rst``, ``runs/utilization_50.rst``). The plan placed the tap file and crossbar as bit
  slices at the band's centre. Setup repair after detailed placement was added, since placement alone
  missed the clock by 2.8 ns (``runs/first_placement.rst``).
* Pins. The clock, reset and test pins stand in the mouth of the south channel nearest the middle of the
  die, and the scan pins are shared over the channel mouths by width (``flow/pins.tcl``). West and east
  pins keep the 6.8 um pitch.
* Bank and lane selects. The bank select of the swept taps is registered once in each bit slice, and the lane
  selects once for each group of six slices, in place of one register each. The single bank-select register
  missed setup by 1.031 ns at sign-off (``runs/route_reva.rst``), and copies per tap word left -4.97 ns at a
  trial global route (``runs/rtl_changes.rst``).
* Peak search and read-back. Both are registered chains along the band in the order 0, 5, 1, 6, 2, 7, 3, 8,
  4, in place of a compare tree and a read-back multiplexer at the east end, to cut the nets that crossed the
  band. The search takes 9 cycles in place of the planned 3 (4 in the tree as first built), and each read-back
  word arrives 13 cycles after its request in place of 4. The bench's latency rises from 610 to 624 cycles,
  against the first plan's budget of 618 and the bound of 640 (``runs/rtl_changes.rst``).
* Tap file. The plan had a clock gate per tap word and loaded each word by its address. The tap file now
  loads by shifting, with a gate per bank and bit slice, since the 128 word clocks crossed the whole
  crossbar and were a fifth of the nets in its crowded gcells at 50% utilization (``runs/rtl_changes.rst``).
  Before that change the word gates had become x4, after 274.3 ps of clock-pin slew at tt_025C_1v80
  (``runs/route_reva.rst``).
* Peak index. Each lane registers the sweep control's peak index, which leaves the sweep control one stage
  earlier, after lane 0's best-key update missed setup by 0.067 ns in revision B at 50%
  (``runs/rtl_changes.rst``).
* Configuration copy. The active set takes the shadow set one cycle after a first-marked sweep starts, not
  in the same cycle, after a setup miss of 0.84 ns on the copy enable (``runs/rtl_changes.rst``).
* Antenna repair. Diodes are inserted after the detailed route only, since diodes at global route cost up to
  4 ns of setup on the crossbar's select nets (``runs/first_route.rst``).
* Revision B. Before the chains its global route left 2,876 gcell edges short of tracks; with them it has
  none, and it routes with no router marker (``runs/second_pass.rst``).
* Reset. Twelve two-stage synchronizers, one per lane and per side, in place of one, and a register per
  lane for the clock-gate enable in reset: the single reset net ran through about 40 buffers in series and
  missed recovery and the gates' enables (``runs/rtl_changes.rst``).
* Configuration stall and reset release are unchanged at the ports; the bench's figures are 512.0 cycles per
  fragment and 624 cycles of latency.
