Combiner integration notes
==========================

The combiner is the delay-Doppler fragment combiner of the anchor chip. It is one flat hardened block,
``combiner``, in sky130hd at 110 MHz. Fragments from the correlator enter on the west edge and reports
leave for the location processor on the east edge, both on 32-bit AXI4-Stream ports that abut their
neighbours. Ports, packet formats, registers and reset behaviour are specified in ``interface.rst``.

We deliver the block in two outlines laid out from one stitched netlist. Both revisions have the same
ports, pin coordinates, logic and scan chains. Their layouts, layout netlists and timing figures are their
own, so the views of one revision are never mixed with those of the other.

Release 1.4 is laid out again from its RTL, by the same flow and floorplan as release 1.3. Its layouts
are those of the sign-off runs ``reva-v16`` and ``revb-v16`` (runs v16), and its figures are read from
those runs, from the views built from those layouts or from the project's checks on them. A figure that
names an older run was not measured again on release 1.4.

Release 1.4 keeps the 68 groups of spare cells (1,360 cells), put into the new routed layouts. Its one
change is in the staging buffer: a stored fragment that is dropped in the cycle at which its bank frees
no longer starts a delivery, so nothing is loaded for it. Release 1.3 loaded such a fragment and then
reported wrong data. A stored fragment that is combined is delivered into the tap file while it still
arrives, reading each word of its SRAM from the cycle after the word's write. Such a fragment, when final,
reports 627 or 628 cycles after its earliest start where its last tap comes at or after that start, and
every other final fragment 624. The west macro of each row (lanes 0 and 5) is mirrored east to west, R180
in the north row and MY in the south row, so that its ``clk0`` faces the channel. The die, core, pins,
power grid and ports are those of release 1.0.

The views in ``build/views/`` are those of release 1.4. Release 1.3 is rebuilt at commit 52db119, and
releases 1.0 to 1.2 at commit 6b02adf (``release.rst``).

Choosing a revision
-------------------

The chip takes the revision that fits its north neighbour. Revision A fits the current floorplan.
Revision B is for the next stepping, where the north neighbour has grown, and its north edge is 50.48 um
(4% of revision A's die height) lower. The west, east and south edges, and every pin on them, are the same
in both.

=============================  ==========================  ==========================
Figure                         Revision A                  Revision B
=============================  ==========================  ==========================
North neighbour                current outline             grown outline
Die (um)                       3,951.86 x 1,262.08         3,951.86 x 1,211.60
Die area (mm2)                 4.988                       4.788
Views                          ``build/views/reva/``       ``build/views/revb/``
Sign-off configuration         ``signoff/combiner.toml``   ``signoff/combiner_revb.toml``
=============================  ==========================  ==========================

Revision B lays out revision A's stitched netlist. Sign-off's ``frozen`` check finds 0 changes of logic,
pins and pin order against revision A (run ``revb-v16``), the pin comparison finds the 106 signal pins of
both revisions alike in place and order (``make check-pins``), and revision B's layout netlist is proved
equal to the RTL (``make equiv-layout-b``).

Outline and pins
----------------

The outline and every pin shape are read from the abstract, ``combiner.lef`` (``CLASS BLOCK``, origin at
the die's lower left corner). ``make check-views`` holds each LEF pin to the final layout's pin (direction,
layer and shape) and the LEF size to the die. Coordinates below are pin centres from the die's lower left
corner, read from the LEF views of both revisions, which agree exactly (``make check-pins``, 106 signal
pins alike).

=======  ======  ===========  =====================================================================
Edge     Layer   Shape (um)   Pins, in order
=======  ======  ===========  =====================================================================
West     met3    0.80 x 0.30  ``s_axis_tvalid`` at y = 721.14, ``s_axis_tlast``, ``s_axis_tready``,
                              ``s_axis_tdata[31]`` down to ``s_axis_tdata[0]`` at y = 489.94, at
                              6.80 um pitch
East     met3    0.80 x 0.30  ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``,
                              ``m_axis_tdata[31]`` down to ``m_axis_tdata[0]``, each at the height
                              of its west partner
South    met2    0.14 x 0.49  ``clk`` at x = 1,971.33, ``rst_n`` at 1,974.55, ``scan_en`` at
                              1,977.31, ``test_mode`` at 1,980.53
South    met2    0.14 x 0.49  the 32 scan pins, in the table below
North    none                 no pins
=======  ======  ===========  =====================================================================

The scan pins stand in the mouths of the south row's channels, from west to east.

=======================  ==============================================================================
x (um)                   Pins
=======================  ==============================================================================
719.67 to 746.35         ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]``, ``scan_out[1]``, ``scan_in[2]``,
                         ``scan_out[2]``
1,442.33 to 1,469.93     ``scan_in[3]``, ``scan_out[3]`` up to ``scan_in[5]``, ``scan_out[5]``, then
                         ``scan_in[6]``
1,961.67 to 1,968.11     ``scan_out[6]``, ``scan_in[7]``, ``scan_out[7]``
1,983.75 to 1,990.19     ``scan_in[8]``, ``scan_out[8]``, ``scan_in[9]``
2,685.25 to 2,712.85     ``scan_out[9]``, then ``scan_in[10]``, ``scan_out[10]`` up to ``scan_in[12]``,
                         ``scan_out[12]``
3,408.83 to 3,435.51     ``scan_in[13]``, ``scan_out[13]`` up to ``scan_in[15]``, ``scan_out[15]``
=======================  ==============================================================================

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, which also feeds the SRAMs' ``vccd1`` and ``vssd1``.
The grid has met1 rails, met4 straps in the logic band and the channels, and met5 horizontal straps
1.6 um wide across the whole die. The straps of each net repeat at 27.2 um, the lowest ``VSS`` strap
centred at y = 46.24 um and the lowest ``VDD`` strap at y = 59.84 um. Revision A has 44 straps of each
net and revision B 42. Every strap ends in met5 pin shapes at the west and east edges.

The parent connects every strap at both ends, on met5, where the chip grid meets the block edge. The
block's drop was computed with those pin shapes as ideal sources, so a strap left open at either end
makes the figure below invalid.

=============================  ================  ================
Figure (runs v16)              Revision A        Revision B
=============================  ================  ================
Static drop, ``VDD``           1.22% (22.0 mV)   1.31% (23.5 mV)
Static drop, ``VSS``           1.19% (21.4 mV)   1.26% (22.6 mV)
Power, workload, typical       258.4 mW          259.6 mW
Left for the chip grid         1.77%             1.69%
=============================  ================  ================

Both drops are at the typical corner with the activity of the bench's workload run, taking 6 mW for
each 512x32 SRAM and 3 mW for each 256x32 SRAM. The specification allows 3% per rail, and the drops of
the chip grid and the block add. The locked limits hold the block alone to the whole 3%
(``ir_drop_pct = 3``), so the block's share is its measured drop on the worse rail, and the chip grid
must keep its own drop up to the strap ends within the last row of the table (32.0 mV and 30.5 mV of
1.80 V).

Keep-outs and routing over the block
------------------------------------

The block routes its signals on met1 to met4 and its supply on met4 and met5, and its met5 straps run
the full width of the die. The LEF's obstructions cover the whole outline on every layer from li1 to
met5, and the wells as well. The parent therefore places no cell inside the outline and routes no wire
over it on any layer. Pins are reached from outside the outline: the west and east met3 pins from the
abutting neighbours, the south met2 pins from below. The margins between the macros and the die edge
are inside the outline and carry the block's own wiring round its SRAMs, so the block needs no halo
beyond its outline.

Clock
-----

``clk`` is the only clock: 9.09 ns (110 MHz) in functional mode and 40 ns (25 MHz) in scan shift. The
tree's root is the ``clk`` pin on the south edge. Insertion is read at the block's 13,264 registers,
midway between each register's early and late arrival, and counted from the ``clk`` pin.

==========  ============  =========  ==================================
Revision    Corner        Mean (ns)  Port registers, furthest off mean
==========  ============  =========  ==================================
A           ss_100C_1v60  3.315      0.095
A           tt_025C_1v80  1.857      0.083
A           ff_n40C_1v95  1.247      0.061
B           ss_100C_1v60  3.127      0.116
B           tt_025C_1v80  1.736      0.079
B           ff_n40C_1v95  1.154      0.061
==========  ============  =========  ==================================

The means are sign-off's (runs v16), and the views' sessions read the same on the delivered parasitics
(``make check-views``). Sign-off reads the spread between the earliest and latest register as 0.204 ns in
revision A and 0.221 ns in revision B at the slow corner. The project's clock
check reads 0.214 and 0.232 ns at the slow corner, against its limit of 0.30 ns, and 0.158 and 0.179 ns
at the typical corner (v16 layouts, ``make check-clock``). A chip tree that balances the block with its
own sinks counts the mean insertion from the ``clk`` pin. The models also carry the block's tree as
minimum and maximum clock tree paths. Revision B's tree is 0.19 ns shallower than revision A's at the
slow corner, so the parent balances each revision on its own figures.

The parent adds its own clock uncertainty to the block's arcs. The block was closed with 0.27 ns for
setup and 0.05 ns for hold, and the models carry it only in their minimum period.

The parent must not derate the models' check tables a second time. The constraints' derates (5% early
and late on cells and nets, 10% on the SRAMs) are already in the models' setup, hold, pulse-width and
period tables. On the v12 layouts, writing a model without them changed 109 of its 212 timing groups
(``s_axis_tvalid`` setup, first entry, -2.011 ns delivered against -2.193 ns without derates,
``runs/views.rst``). That comparison was not repeated for releases 1.3 and 1.4. The models'
clock-to-output delays and clock tree paths carry no derate. The parent may derate the block's delay
arcs as it derates its own cells, but keeps the block out of any check derate
(``set_timing_derate -cell_check``).

Reset
-----

``rst_n`` is active low. It asserts asynchronously and is released inside the block through twelve
two-stage synchronizers on ``clk``, one for each lane and one each for the input side, the sweep control
and the output side. It must stay low for at least 4 rising edges of ``clk``. Counting the first edge at
which ``rst_n`` is sampled high as edge 1, ``s_axis_tready`` and ``m_axis_tvalid`` stay 0 up to and
including edge 3, and the first beat can be transferred at edge 4. Where the release falls in a
register's setup and hold window, the input side may leave reset a cycle late and take its first beat at
edge 5.

``rst_n`` has no input delay and no hold relation to ``clk``. Its path to every synchronizer is bounded
to one period, which the models state as a recovery arc of ``rst_n`` against ``clk``: 4.114 ns in
revision A and 5.141 ns in revision B at the slow corner, with 0.1 ns of slew (views of the v16 layouts,
``make check-views``).

With ``test_mode`` at 1 the synchronizers are bypassed and ``rst_n`` acts directly on every register, so
the tester controls reset. The tester holds ``rst_n`` steady while the chains shift.

Spare cells
-----------

From release 1.2 on, both revisions carry 68 groups of spare cells, 1,360 cells and 14,974 um2 in all
(``plan.rst``, Spare cells). Every input of an unused spare is tied low through its group's tie cell
(``spare_*_tie``) and every output is open, so the spares draw only leakage and need nothing from the
chip. They are in the layout netlists and the GDS, and a later change can rewire them in metal alone.

Scan
----

The block has full scan with 16 chains from ``scan_in[i]`` to ``scan_out[i]``, each of 829 flops
(13,264 in all by the scan trace of both v16 layouts). From release 1.2 on, the layout also holds 136
unused spare flops (``spare_*_sdfxtp_1_0`` and ``spare_*_sdfrtp_1_0``), whose clock, data, scan and reset
inputs are tied low and which are in no chain. The chains were stitched by location on revision A, and
revision B lays out the same stitched netlist, so the chains and their order are the same in both. Shift
through all 16 chains is simulated on each revision's layout netlist (``make scan-shift`` and
``make scan-shift-b``), and passes on both v16 layouts.

======  =================  =========  ===========
Mode    ``clk``            scan_en    test_mode
======  =================  =========  ===========
func    9.09 ns, 110 MHz   0          0
shift   40 ns, 25 MHz      1          1
======  =================  =========  ===========

The clock gates pass the clock while ``scan_en`` is 1. No scan definition or test protocol file is
delivered, and chain membership and order are read from the netlist view.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers (table in Clock), as the
neighbours count theirs. The limits give the functional budgets of both AXI4-Stream interfaces. The
sign-off configurations add the same budgets in shift mode and the scan ports' budgets in both modes.

=============================================  =====  ===========================  ===========================
Ports                                          Dir    func, max / min              shift, max / min
=============================================  =====  ===========================  ===========================
``s_axis_tdata``, ``s_axis_tvalid``,           in     4.1 / 0.0 ns                 4.1 / 0.0 ns
``s_axis_tlast``, ``m_axis_tready``
``s_axis_tready``, ``m_axis_tdata``,           out    3.6 / 0.0 ns                 3.6 / 0.0 ns
``m_axis_tvalid``, ``m_axis_tlast``
``scan_in``                                    in     4.1 / 0.0 ns                 10.0 / 0.0 ns
``scan_out``                                   out    3.6 / 0.0 ns                 10.0 / 0.0 ns
``rst_n``                                      in     one period to every reset    same
                                                      pin, no hold check
``scan_en``, ``test_mode``                     in     held at 0, no budget         held at 1, no budget
=============================================  =====  ===========================  ===========================

Every input was closed with a ``sky130_fd_sc_hd__buf_4`` driving it and every output with 10 fF of
load. Every output comes from a flop, and every input except ``m_axis_tready`` is registered at the port.
``m_axis_tready`` enables the output register in the same cycle through a few gates.

Views
-----

``make views REVISION=A`` (or ``B``) writes one revision's views into ``build/views/reva/`` (or
``revb/``) from its final database, DEF and GDS, and ``make check-views`` checks them. Both bring the
final layout and GDS up to date first, by the same content stamps as the layout stages. ``make signoff``
builds and checks the views of both revisions. The checks' output on the release 1.0 layouts is in
``runs/views.rst``.

======================================  =============================================  ==========================
File                                    Contents                                       Made by
======================================  =============================================  ==========================
``combiner.gds``                        layout, pin shapes on the drawing datatype     copy of the final GDS
``combiner.lef``                        abstract: size, pins, supply pins at the       slow session
                                        strap ends, obstructions on every layer
``combiner.v``                          layout netlist without taps, fillers and       slow session
                                        diodes
``combiner_pg.v``                       layout netlist with every cell and the         slow session
                                        supply connections
``combiner_slow.lib``, ``_typ.lib``,    timing model of the functional mode at         one session a corner
``_fast.lib``                           ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
``combiner_slow.spef``, ``_typ.spef``,  parasitics, extracted with the kit's           open extractor, one
``_fast.spef``                          maximum, nominal and minimum rules and its     session a corner
                                        resistance per cut
``combiner_slow_layout.txt``,           the model's arcs timed on the layout, and      one session a corner
``_typ_layout.txt``,                    the mean clock arrival at the registers
``_fast_layout.txt``
``combiner_func_slow.sdc`` to           the block's constraints for one mode and       ``scripts/delivered_sdc.py``
``combiner_shift_fast.sdc``             corner, with the port budgets as numbers
(six files)
======================================  =============================================  ==========================

The layout tool's sessions run ``flow/views.tcl`` on the final database. The parasitics come first, from
the open extractor on the final DEF in a session of their own (``flow/views_parasitics.tcl``), as
sign-off extracts them, and the SPEF files are sign-off's byte for byte but for the date line.

Each timing model is written in a session that has only its own corner loaded, because with several
corners loaded a model can take another corner's delays, and a fast model with slow clock-to-output
would hide hold misses at the parent. The parent uses the fast model for hold at the fast corner. The
models are written from the functional constraints without ``set_driving_cell`` and with the test
controls free, so ``scan_en`` and ``test_mode`` keep their arcs. Scan shift is timed with
``combiner_shift_<corner>.sdc`` on the power netlist and the corner's SPEF.

The delivered constraints, ``combiner_<mode>_<corner>.sdc``, are generated by
``scripts/delivered_sdc.py`` from ``constraints/func.sdc`` or ``constraints/shift.sdc`` and the
parasitics session's reading of the final layout at that corner. The block's own constraints call the
sign-off command's procedure, which counts every port budget from the register nearest the mean clock
arrival, at its derated late arrival for ``-max`` and its early arrival for ``-min``. The delivered
files state the same budgets as numbers, from that register's two arrivals, and name it in a comment. An
input delay is the budget plus the arrival, and an output delay is the budget less the arrival. In
revision A at the slow corner, for example, the AXI4-Stream inputs get 7.5809 ns maximum and 3.1494 ns
minimum, the outputs 0.1191 ns and -3.1494 ns. Everything else is kept as the block was closed: the
clock and its uncertainty, the test controls, the drive and load, the ``rst_n`` bound and the derates.
The files set no propagated clock, so the parent calls ``set_propagated_clock [all_clocks]`` after
reading one with the netlist and SPEF.

=============  ==========================  ==========================
Corner         Revision A, late / early    Revision B, late / early
=============  ==========================  ==========================
ss_100C_1v60   3.4809 / 3.1494 ns          3.2832 / 2.9706 ns
tt_025C_1v80   1.9497 / 1.7640 ns          1.8232 / 1.6496 ns
ff_n40C_1v95   1.3095 / 1.1848 ns          1.2113 / 1.0959 ns
=============  ==========================  ==========================

These are the reference registers' clock arrivals on the v16 layouts, read in the views' parasitics
sessions (``build/views/work/``). Each register is the one nearest the mean clock arrival by sign-off's
own procedure, and serves both modes. Sign-off's runs v16 name the same registers in both modes.

Port slack read with the delivered files is sign-off's. The static timer alone, with the power netlist,
the cell and SRAM Liberty, the delivered SPEF and the delivered SDC, read every port path that sign-off
recorded within 0.05 ps of sign-off's slack, at every corner in both modes and both revisions, on 6,221
and 6,225 paths (runs v16, ``make port-slack-A`` and ``port-slack-B``). Read with ``combiner.v`` instead, a few ``scan_in``
and ``scan_out`` paths moved by up to 16 ps on the v12 layouts (``runs/views.rst``), since that netlist
leaves out the antenna diodes, whose pin capacitance sign-off counts. The parent therefore times the
block's own netlist with ``combiner_pg.v``.

``make check-views`` (``scripts/check_views.py``) checks that:

* every view is present and not empty, and no other constraint file is in the folder
* every DEF pin is in the LEF with its direction, layer and shape, and the LEF size is the die
* every model has every port, with ``clk`` as its clock, and the clock to ``m_axis_tvalid`` delay falls
  from slow to typical to fast
* every model arc lies within 2% or 20 ps of the same arc timed on the layout, at each corner
* the static timer alone, with each corner's netlist view and cell and SRAM Liberty, reads both
  delivered constraint files of that corner without a warning or an error, and without the sign-off
  command

``make check-port-slack`` (``scripts/port_slack.py``) checks that the port slack read with the delivered
files, path by path, lies within 10 ps of the slack in the sign-off run folder of the same revision
(``build/signoff/combiner`` or ``combiner_revb``, make variable ``SIGNOFF_RUN``). It fails when the folder is missing, is a run of the
other configuration, or read another final DEF or other constraints, and when a mode's or corner's
record lacks a section. ``make signoff`` runs it after both sign-offs. CI builds revision A's views
without a sign-off run, so it runs ``make check-views`` and its faults but not the comparison.

On the views of the v16 layouts every compared arc was within 13 ps (revision A 13 ps, revision B 12
ps, each on a ``s_axis_tdata`` setup arc at the slow corner), and all six constraint files of each revision read alone. ``make test-check-views`` shows the
check failing on a LEF without a pin, a slow model standing in for the fast one, a typical model 3% slow
on ``m_axis_tvalid``, constraints that still call the sign-off command and constraints that name a
missing port, and the port slack comparison failing without a sign-off run. ``make test-port-slack``
shows the comparison failing on inputs 20 ps late, on the other revision's run, on a run of another
final DEF and on a run without output hold slack.

Known weaknesses
----------------

* The delivered constraints hold each corner's reference arrivals as numbers, so they stand for the
  layout they were written from and are written again with every views build. The numbers come from the
  functional constraints and serve shift mode too. In runs v16 sign-off chose the same register in both
  modes, and the port slack comparison held shift mode as well.
* The port slack comparison can only compare paths that sign-off records, the worst one to each
  endpoint. In revision A no hold path from ``s_axis_tvalid`` is recorded, since every endpoint of that
  port has a worse hold path from elsewhere, so its hold slack is not compared there. It needs a sign-off
  run of the same layout, so CI, which has none, does not run it.
* ``combiner.v`` leaves out the antenna diodes. On the v12 layouts, port slack read with it moved by up
  to 14.5 ps in revision A and 16.2 ps in revision B on the ``scan_in`` and ``scan_out`` paths whose nets
  carry diodes, against at most 0.05 ps with ``combiner_pg.v``. This was not measured again for releases
  1.3 and 1.4.
* The models are compared with the layout at one input slew (0.1 ns) and one output load (0.010 pF) only,
  and with the layout tool's own timing on the delivered parasitics, not with sign-off's timing. No model
  was compared with flat timing of a parent, since the block has none in this project.
* The SRAMs have typical Liberty only. Slow and fast timing through an SRAM carries the typical delays with
  the 10% derate and is an estimate. None of the arcs that the views check compares passes through an
  SRAM, but the block's internal slack at the slow and fast corners rests on these estimates.
* A stored final fragment whose last tap comes at or after its earliest start reports 627 or 628 cycles
  after that start, because its delivery ends four cycles after its last tap where a fragment that goes
  straight in ends one cycle after it. Every other final fragment reports 624. The bench holds every
  final fragment to 640 cycles, and ``make test-latency-bounds`` fails the bench one cycle below each
  figure (``runs/rtl_changes.rst``). Releases 1.0 to 1.2 delivered a stored fragment only once complete
  and reported such a fragment up to 691 cycles after its earliest start.
* SRAM clock pins. Sign-off's clock-pin check covers the flops only, so the project's clock check holds
  every SRAM clock pin to 150 ps at tt_025C_1v80. On the v16 layouts the worst reads 54 ps in revision A
  (lane 3's ``clk1``) and 72 ps in revision B (lane 7's ``clk0`` and the staging SRAM's ``clk1``), and the
  ``clk0`` pins of lanes 0 and 5 read 43 ps in revision A and 42 ps in revision B (``make check-clock``).
  Before lanes 0 and 5 were mirrored, lane 0's ``clk0`` faced the die margin and read between 135 and
  161 ps in three runs of the same flow
  (``runs/sram_clock.rst``).
* Revision B's band holds 70.9% of cells on the routed layout. The project checks the routing headroom
  in the band in its place, and revision B has 0.23% of its gcell edges across and 0.14% upright over 90%
  of their tracks after detailed routing on the v16 layout, against the limit of 2%
  (``make check-headroom``, ``runs/band_headroom.rst``).
* The proof of the staging SRAM's clock-phase mutant holds under the bench's macro model, and the property
  that the staging buffer never reads a word in the cycle it writes it stayed undecided
  (``runs/mutant_proofs.rst``). Since release 1.3 the staging buffer may read a word in the cycle after
  its write, and the smallest write-to-read distance of the staging SRAM in the bench's runs is 1 cycle.
  ``make sram-gaps`` passes on it and fails on a read at the write's own edge (distance 0), but the
  margin to the unproved case is now one cycle, not 64.
* A reset release skewed by one edge between the synchronizers is simulated on the RTL only, for 30 of the
  4,096 masks (``runs/reset_skew.rst``).
