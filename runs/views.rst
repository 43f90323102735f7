Hand-off views
==============

``make views`` writes each revision's hand-off views from its final database (``README.md``,
section Hand-off views), and ``make check-views`` holds them to the layout. The views below
were built from the signed-off layouts of both revisions at 50% utilization (runs ``reva-v11``
and ``revb-v11``), each corner in a session of its own, at 4 threads. An earlier slow session
at 4 threads wrote the same model as one at 8, byte for byte.

=============================  ===================  ===================
View                           Revision A           Revision B
=============================  ===================  ===================
``combiner.lef``               75,892 bytes         72,791 bytes
``combiner_slow.lib``          258,538 bytes        258,076 bytes
``combiner_typ.lib``           288,278 bytes        296,227 bytes
``combiner_fast.lib``          301,131 bytes        299,679 bytes
=============================  ===================  ===================

Each session takes 10 to 15 s, and CI's step that builds revision A's GDS and views and runs
the check and its planted faults took 75 s in the fresh-clone run of commit a0befbb.

The check on both revisions::

  PASS views: 108 pins at their DEF places in the LEF, die 3951.86 x 1262.08 um, 3 Liberty views with
    every port, clk to m_axis_tvalid rise largest slow 8.308, typ 3.567, fast 2.635 ns; first point
    slow 4.461, typ 2.403, fast 1.577 ns
  PASS views: 108 pins at their DEF places in the LEF, die 3951.86 x 1211.6 um, 3 Liberty views with
    every port, clk to m_axis_tvalid rise largest slow 7.939, typ 3.356, fast 2.488 ns; first point
    slow 4.066, typ 2.174, fast 1.424 ns

The clock-to-output delays are 0.1 to 0.9 ns shorter than those of the layouts at the 30% core,
since the smaller die has a shallower clock tree (3.0 ns in place of 3.8 ns at the slow corner).

On a copy with a pin taken out of the LEF and the slow model standing in for the fast one
(``make test-check-views``, also run in CI), it fails with (views of the earlier layout)::

  FAIL views: DEF pin s_axis_tvalid is not in the LEF
  FAIL views: combiner_fast.lib names library combiner_slow, not combiner_fast
  FAIL views: clk to m_axis_tvalid rise delay is not slow > typ > fast (largest slow 8.200, typ 3.455,
    fast 8.200 ns)
  FAIL views: clk to m_axis_tvalid rise delay is not slow > typ > fast (first point slow 4.420,
    typ 2.355, fast 4.420 ns)

What the constraints put into the models
----------------------------------------

On the earlier layout (flow of commit 2313d76), revision A's slow model was written twice more, once from the constraints without their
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
