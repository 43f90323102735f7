Hand-off views
==============

``make views`` writes each revision's hand-off views from its final database (``README.md``,
section Hand-off views), and ``make check-views`` holds them to the layout. The views below were built
by the clean ``make signoff`` run of commit a8dd135 (``runs/signoff.rst``), each corner in a session of
its own, at 8 threads, in 40 s for each revision.

=============================  ===================  ===================
View                           Revision A           Revision B
=============================  ===================  ===================
``combiner.lef``               67,187 bytes         70,953 bytes
``combiner_slow.lib``          253,950 bytes        257,958 bytes
``combiner_typ.lib``           287,804 bytes        288,428 bytes
``combiner_fast.lib``          298,405 bytes        304,609 bytes
=============================  ===================  ===================

Delivered constraints
---------------------

The block's own constraints take the port budgets from the sign-off command's procedure, which counts
them from the register nearest the mean clock arrival. The delivered copies state them as numbers
instead, one file for each mode and corner (``combiner_func_slow.sdc`` to ``combiner_shift_fast.sdc``),
written by ``scripts/delivered_sdc.py`` from ``constraints/`` and the mean arrival that each corner's
view session reads on the final layout. An input delay is the budget plus the mean arrival, an output
delay the budget less it. Revision A at the slow corner, for example::

  # The mean clock arrival at the registers is 3.793 ns at ss_100C_1v60 in this layout, and
  # every port delay below is counted from it.
  set_input_delay -clock clk -max 7.893 $correlator_in
  set_output_delay -clock clk -max -0.193 [get_ports s_axis_tready]

=============  ==========================  ==========================
Corner         Revision A, mean (ns)       Revision B, mean (ns)
=============  ==========================  ==========================
ss_100C_1v60   3.794                       3.166
tt_025C_1v80   2.080                       1.736
ff_n40C_1v95   1.385                       1.152
=============  ==========================  ==========================

``make check-views`` reads each corner's netlist view, cell and SRAM Liberty and both modes' delivered
constraints in the static timer alone, with every ``source`` refused, and fails on any warning or
error. All twelve files read clean. On a copy that still sources the sign-off command's helper and one
that names a missing port it fails (``make test-check-views``)::

  FAIL sdc: combiner_func_slow.sdc: Error: combiner_func_slow.sdc, 17 sources /opt/signoff/sdc.tcl
  FAIL sdc: combiner_shift_typ.sdc: Warning 366: combiner_shift_typ.sdc line 22, port 's_axis_tlost' not found.

The mean in these files is taken midway between early and late arrival, without derate. Sign-off takes
the reference register's derated late arrival for ``-max`` and its early arrival for ``-min``, so port
slack read with the delivered files differs from sign-off's by about 0.15 ns. On revision A's slow views
of run v11, worst input setup read 0.51 ns with the numbers against 0.36 ns with the reference register,
input hold 0.69 against 0.54, output setup 1.15 against 1.30 and output hold 0.77 against 0.92. The
views step's own extraction also read the v11 layouts' mean arrivals 32 to 54 ps below sign-off's.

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
6 ps in revision A and 12 ps in revision B (slow, ``s_axis_tdata[15]`` setup, fall, -0.588 ns in the
model against -0.577 ns on the layout). Lines from revision A's check::

  slow   s_axis_tdata[20] setup           rise    -0.479   -0.475  -0.004  0.020
  slow   rst_n recovery                   rise     5.237    5.237  -0.000  0.105
  slow   clk to m_axis_tvalid late        rise     5.334    5.329   0.005  0.107
  typ    clk to s_axis_tready late        rise     4.073    4.071   0.002  0.081
  fast   s_axis_tvalid hold               fall     0.559    0.559  -0.000  0.020

With the typical model's ``m_axis_tvalid`` tables 3% slow it fails (revision B)::

  FAIL views: typ m_axis_tvalid late rise: model 2.417 ns, layout 2.346 ns, 0.071 ns apart, over the 0.047 ns allowed

The check compares the model with the same tool's timing of the layout, not with sign-off's, and at one
point of each table only.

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
