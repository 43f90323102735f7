Hand-off views
==============

``make views`` writes each revision's hand-off views from its final database (``README.md``,
section Hand-off views), and ``make check-views`` holds them to the layout. The views below were built
with the views step of commit e6c200e from the release 1.0 layouts, those of the clean ``make signoff``
run of commit a8dd135 (``reva-v12`` and ``revb-v12``, ``runs/signoff.rst``). Since later commits change
the RTL, make was given the final DEF and GDS as old files (``-o``), so that the layout stages did not
run again. Each corner ran in sessions of its own, at 4 threads, in about 4 minutes for each revision,
nearly all of it in the open extractor's sessions (about 80 s a corner). The LEF and both netlists are
byte for byte those of the clean run (SHA-256 of ``combiner.lef``, ``combiner.v`` and ``combiner_pg.v``
of both revisions).

=============================  ===================  ===================
View                           Revision A           Revision B
=============================  ===================  ===================
``combiner.lef``               67,187 bytes         70,953 bytes
``combiner_slow.lib``          258,136 bytes        258,305 bytes
``combiner_typ.lib``           297,829 bytes        290,030 bytes
``combiner_fast.lib``          299,759 bytes        297,850 bytes
=============================  ===================  ===================

Parasitics
----------

Each corner's SPEF is extracted by the open extractor from the final DEF, with the corner's rules and
the kit's resistance per cut (``flow/views_parasitics.tcl``), as sign-off extracts it. All six SPEF
files are byte for byte sign-off's of the same corner, but for the ``*DATE`` line. Before, the layout
tool extracted them in the view sessions themselves, and its extraction read the routed trees 40 to
107 ps faster than sign-off's at the registers' mean. The kit's cut resistance in the layout tool's
extractor did not close that gap. On the layout tool's SPEF, with or without it, revision A's slow
corner read by the static timer with sign-off's effective constraints still differed from sign-off by up
to 0.19 ns of port slack (``scan_in`` setup), and by 31 to 57 ps on the ``rst_n`` paths, which carry no
port budget.

Delivered constraints
---------------------

The block's own constraints take the port budgets from the sign-off command's procedure, which counts
them from the register nearest the mean clock arrival, at that register's derated late arrival for
``-max`` and its early arrival for ``-min``. The delivered copies state the budgets as numbers, one file
for each mode and corner (``combiner_func_slow.sdc`` to ``combiner_shift_fast.sdc``), written by
``scripts/delivered_sdc.py``. The numbers come from the parasitics session, which reads the block's own
constraints on the new SPEF and records the reference register and its two arrivals. An input delay is
the budget plus the arrival, an output delay the budget less it. Revision A at the slow corner::

  # The register clock pin nearest the mean clock arrival at ss_100C_1v60 in this layout is
  # u_lane[2].u_lane.u_lane_peak.q_low_square[7]$_DFF_P_/CLK.
  # The clock reaches it at 4.0956 ns late and 3.7055 ns early, with the derates. Every
  # -max port delay below counts from the late arrival and every -min delay from the early one.
  set_input_delay -clock clk -max 8.1956 $correlator_in
  set_input_delay -clock clk -min 3.7055 $correlator_in
  set_output_delay -clock clk -max -0.4956 [get_ports s_axis_tready]
  set_output_delay -clock clk -min -3.7055 [get_ports s_axis_tready]

The reference register of every corner is the one that sign-off chose, in both modes.

=========  ============  ==============================================================  ======  ======
Revision   Corner        Reference register                                              Late    Early
=========  ============  ==============================================================  ======  ======
A          ss_100C_1v60  ``u_lane[2].u_lane.u_lane_peak.q_low_square[7]$_DFF_P_``        4.0956  3.7055
A          tt_025C_1v80  ``u_sweep_ctrl.job4_product[1]$_DFF_P_``                        2.2830  2.0655
A          ff_n40C_1v95  ``u_stage_buffer.load_overflow$_DFFE_PP_``                      1.5237  1.3786
B          ss_100C_1v60  ``u_sweep_ctrl.doppler_shadow[8][13]$_DFFE_PP0P_``              3.3863  3.0638
B          tt_025C_1v80  ``u_lane[8].u_lane.u_phase_gen.cosine[3]$_DFFE_PP_``            1.8851  1.7055
B          ff_n40C_1v95  ``u_lane[8].u_lane.u_lane_acc.bank_write_data[10]$_DFF_P_``     1.2515  1.1323
=========  ============  ==============================================================  ======  ======

Arrivals are in ns at the register's clock pin. The registers' mean arrivals in the same sessions are
those of sign-off (revision A 3.901, 2.174 and 1.451 ns, revision B 3.225, 1.795 and 1.192 ns).

``make check-views`` reads each corner's netlist view, cell and SRAM Liberty and both modes' delivered
constraints in the static timer alone, with every ``source`` refused, and fails on any warning or
error. All twelve files read clean. On a copy that still sources the sign-off command's helper and one
that names a missing port it fails (``make test-check-views``)::

  FAIL sdc: combiner_func_slow.sdc: Error: combiner_func_slow.sdc, 17 sources /opt/signoff/sdc.tcl
  FAIL sdc: combiner_shift_typ.sdc: Warning 366: combiner_shift_typ.sdc line 24, port 's_axis_tlost' not found.

Port slack against sign-off
---------------------------

``make check-port-slack`` reads, for each mode and corner, the power netlist, the cell and SRAM
Liberty, the delivered SPEF and the delivered SDC in the static timer alone, and times again every path
that sign-off recorded at a port (``scripts/port_slack.py``). Sign-off records the worst path to each
endpoint with its start, in ``timing/MODE/CORNER/sta.tsv`` of its run folder. Every output port is timed
to the port, and every recorded path from an input port from that port to the same endpoint. Each path
must lie within 10 ps of sign-off's slack. The run folder is ``build/signoff/combiner`` or
``combiner_revb`` (make variable ``SIGNOFF_RUN``). The check fails when the folder is missing, when it
is a run of the other configuration, when the final DEF or either mode's constraints differ from the
files that the run read, when a mode's or corner's record is missing or unfinished, when an output port
has no setup or hold slack there, and when a recorded path finds no timed path.

We ran it on both revisions against the clean run's sign-off folders. Every path was within 0.05 ps,
which is the rounding of the delivered numbers to 0.1 ps, in 6,211 paths of revision A and 6,209 of
revision B. The release 1.0 files, read the same way, were up to 0.39 ns apart, optimistic on the
inputs and pessimistic on the outputs.

=============  ===================  ===================  ===================  ===================
Mode, corner   A, release 1.0 (ns)  A, now (ps)          B, release 1.0 (ns)  B, now (ps)
=============  ===================  ===================  ===================  ===================
func, ss       0.392                0.03                 0.304                0.04
func, tt       0.235                0.04                 0.181                0.05
func, ff       0.150                0.03                 0.115                0.04
shift, ss      0.392                0.03                 0.304                0.04
shift, tt      0.235                0.05                 0.181                0.05
shift, ff      0.150                0.03                 0.115                0.04
=============  ===================  ===================  ===================  ===================

Each entry is the widest difference over input setup and hold and output setup and hold of every port.
The widest release 1.0 differences were on ``scan_in`` setup, and on ``s_axis_tdata`` hold in revision
B at ss. Lines from revision A's check::

  mode   corner check           ports          paths  sign-off delivered apart ps
  func   slow  input setup     m_axis_tready    174    0.2089    0.2088    -0.02
  func   slow  input hold      s_axis_tdata      32    0.4585    0.4585    -0.03
  func   slow  output setup    s_axis_tready      1    1.1826    1.1826    +0.02
  func   fast  output hold     m_axis_tdata      32    0.3081    0.3081    +0.01
  shift  slow  output setup    scan_out          16   27.4456   27.4456    +0.02
  PASS port slack: 6211 paths in 6 sessions within 10 ps of sign-off's, the widest 0.05 ps apart

The netlist without taps, fillers and diodes (``combiner.v``) leaves out the antenna diodes' pin
capacitance, which sign-off counts, so the comparison reads the power netlist. Read with ``combiner.v``,
the paths through the few ports whose nets carry diodes moved by up to 14.5 ps in revision A
(``scan_in[8]`` hold at ss) and 16.2 ps in revision B (``scan_in[0]`` setup at ss), and revision B's
``scan_out`` setup by 8.6 ps. Four paths of revision A and six of revision B were then over 10 ps, all
from ``scan_in`` at ss. Every other port stayed within 0.05 ps.

Sign-off records no hold path from ``s_axis_tvalid`` in revision A, since every one of its endpoints has
a worse hold path from elsewhere, and none from ``rst_n``, which has no hold check. The check lists them
and compares nothing for them. ``make test-port-slack`` sees the check fail on four faults::

  FAIL port slack: func slow input setup s_axis_tvalid to u_ingest.port_valid$_DFF_PP0_/D: 1.0035 ns with the delivered files, 1.0235 ns by sign-off, 0.0200 ns apart, over the 0.010 ns allowed
  FAIL port slack: build/signoff/combiner_revb is a run of configuration combiner_revb, not combiner
  FAIL port slack: build/flow/results/sky130hd/combiner/reva/6_final.def is not the file that build/tests/port_slack/moved read
  FAIL port slack: build/tests/port_slack/cut/timing/shift/ff_n40C_1v95/sta.tsv: no output hold slack for m_axis_tdata[0], m_axis_tdata[10], m_axis_tdata[11], m_axis_tdata[12] and 47 more

The first has the correlator inputs' ``-max`` delay 20 ps late at the slow corner, the second the other
revision's run, the third a run that recorded another final DEF, and the fourth a run without the output
hold slack of its shift-mode fast corner. ``make test-check-views``, which CI runs, also sees it fail
without a run folder::

  FAIL port slack: no sign-off run folder build/tests/no_signoff_run

``make signoff`` runs the comparison and its faults for each revision after both sign-offs
(``port-slack-A``, ``port-slack-B``). CI builds revision A's views with no sign-off run, so it runs the
views check and its faults but not the comparison.

Models against the layout
-------------------------

Each view session also times the model's interface arcs on the layout, with one input slew (0.1 ns) on
every input and one load (0.010 pF) on every output, from ``clk``'s edge at the port, and writes them
next to the model (``combiner_<corner>_layout.txt``). ``make check-views`` interpolates the model's
tables at the same slew and load and holds each arc to 2% or 20 ps, whichever is larger: setup and hold
of every ``s_axis_tdata`` bit, ``s_axis_tvalid`` and ``m_axis_tready``, recovery of ``rst_n``, and clock
to ``m_axis_tdata``, ``m_axis_tvalid`` and ``s_axis_tready``, latest and earliest, rise and fall. The
setup, hold and recovery figures keep the derates, and the clock-to-output figures are timed without,
as the model states them. An arc through an SRAM would be marked as an estimate; none of the compared
arcs passes through one. Every arc passed at all three corners in both revisions. The widest gaps were
7 ps in revision A (slow, clock to ``m_axis_tdata[4]``, latest, rise) and 12 ps in revision B (slow,
``s_axis_tdata[15]`` setup, fall, -0.612 ns in the model against -0.600 ns on the layout). Lines from
revision A's check::

  slow   s_axis_tdata[20] setup           rise    -0.676   -0.673  -0.004  0.020
  slow   rst_n recovery                   rise     5.031    5.032  -0.000  0.101
  slow   clk to m_axis_tvalid late        rise     5.393    5.387   0.006  0.108
  typ    clk to s_axis_tready late        fall     3.900    3.900  -0.000  0.078
  fast   s_axis_tvalid hold               rise     0.701    0.701  -0.000  0.020

With the typical model's ``m_axis_tvalid`` tables 3% slow it fails (revision A)::

  FAIL views: typ m_axis_tvalid late rise: model 3.076 ns, layout 2.986 ns, 0.090 ns apart, over the 0.060 ns allowed

The check compares the model with the layout tool's timing of the layout on the delivered SPEF, not with
sign-off's timing, and at one point of each table only.

What the constraints put into the models
----------------------------------------

On an earlier layout (flow of commit 2313d76), revision A's slow model was written twice more, once from the constraints without their
derates and once without the clock uncertainty, and compared with the delivered one, timing
group by timing group (212 groups):

==================================  ==============  ==============  ==============
Arc (first entry, ns)               Delivered       No derates      No uncertainty
==================================  ==============  ==============  ==============
clk to m_axis_tvalid                4.420           4.420           4.420
s_axis_tvalid setup                 -2.011          -2.193          -2.011
s_axis_tvalid hold                  2.469           2.287           2.469
rst_n setup                         5.475           4.879           5.475
clk minimum pulse width             1.475           1.134           1.475
clk tree path, min and max          2.980, 3.656    2.980, 3.656    2.980, 3.656
minimum period                      9.068           8.594           8.798
==================================  ==============  ==============  ==============

Without derates 109 groups change: every setup and hold table, the minimum pulse width and the
minimum period, but none of the 102 clock-to-output groups and neither clock tree path. Without
uncertainty only the minimum period changes. The parent therefore adds its own uncertainty, and does not
derate the block's check tables again.

Notes:

* The SRAMs have typical Liberty only, so the slow and fast models' arcs through the SRAMs are
  estimates: they carry the typical SRAM delays with the constraints' 10% derate.
* The models were not compared with flat timing of a parent, since the block has no parent in
  this project.

Release 1.1
-----------

The clean ``make signoff`` run of commit 781ba5b built the views of both revisions' release 1.1 layouts,
checked them with their planted faults, and held their port slack to its sign-off runs: 6,214 paths in
revision A and 6,212 in revision B, in six sessions each, all within 0.05 ps of sign-off's
(``make check-port-slack``, ``signoff.rst``)::

  PASS port slack: 6214 paths in 6 sessions within 10 ps of sign-off's, the widest 0.05 ps apart

Revision B's comparison first stopped on a fault of the check, which read the configuration's
``[files]`` from ``combiner_revb.toml`` alone, where they now stand in the file it includes; it passed
after the fix on the same build. The three corners' extractions now run side by side in each views step.
