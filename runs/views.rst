Hand-off views
==============

``make views`` writes each revision's hand-off views from its final database (``README.md``,
section Hand-off views), and ``make check-views`` holds them to the layout. They were built
from the signed-off layouts of both revisions, each corner in a session of its own at 4
threads.

=============================  ===================  ===================
View                           Revision A           Revision B
=============================  ===================  ===================
``combiner.lef``               75,574 bytes         70,974 bytes
``combiner_slow.lib``          256,543 bytes        262,986 bytes
``combiner_typ.lib``           269,932 bytes        272,829 bytes
``combiner_fast.lib``          277,815 bytes        279,546 bytes
Sessions, slow, typ, fast (s)  14.6, 11.9, 13.2     14.3, 12.9, 14.2
=============================  ===================  ===================

The check on both revisions::

  PASS views: 108 pins at their DEF places in the LEF, die 4155.18 x 1455.2 um, 3 Liberty views with
    every port, clk to m_axis_tvalid rise largest slow 8.200, typ 3.455, fast 2.572 ns; first point
    slow 4.420, typ 2.355, fast 1.537 ns
  PASS views: 108 pins at their DEF places in the LEF, die 4155.18 x 1396.99 um, 3 Liberty views with
    every port, clk to m_axis_tvalid rise largest slow 8.667, typ 3.740, fast 2.757 ns; first point
    slow 4.851, typ 2.615, fast 1.713 ns

On a copy with a pin taken out of the LEF and the slow model standing in for the fast one
(``make test-check-views``, also run in CI), it fails with::

  FAIL views: DEF pin s_axis_tvalid is not in the LEF
  FAIL views: clk to m_axis_tvalid rise delay is not slow > typ > fast (largest slow 8.200, typ 3.455,
    fast 8.200 ns)

Notes:

* With two corners loaded in one session, the fast model took the slow corner's load range
  (its largest clock-to-output entry rose to 3.164 ns), which is why each corner has its own
  session.
* The SRAMs have typical Liberty only, so the slow and fast models' arcs through the SRAMs are
  estimates: they carry the typical SRAM delays with the constraints' 10% derate.
* The constraints' derates reach the models' setup, hold, pulse-width and period tables, but
  not their clock-to-output delays.
* The models were not compared with flat timing of a parent, since the block has no parent in
  this project.
