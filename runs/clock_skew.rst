Register clock skew
===================

The project holds the spread of the registers' late clock arrivals at the slow corner to
0.30 ns (``make check-clock``, ``scripts/clock_report.tcl``, routed wires extracted with the
platform's rules). The signed-off layouts miss it: 0.620 ns in revision A and 0.506 ns in
revision B, against sign-off's own reading of 0.648 and 0.512 ns. Sign-off's clock checks pass,
and timing is met with this skew. These are the runs that looked for the cause and tried to
close it.

While looking, the check itself was found to time the tree without wire delay: it extracted
the wires but never read them back, so it reported 0.597 and 0.464 ns with insertion delays
a third short. Since commit b372879 it writes the extraction to a SPEF and reads it back.

Where the spread comes from
---------------------------

Revision A's final layout, every register's late arrival read with the corrected check's
extraction (a per-register listing made for this record, not kept):

==================================  ============
Figure                              Value (ns)
==================================  ============
earliest register                   3.233
1st percentile                      3.261
median                              3.480
99th percentile                     3.757
latest register                     3.853
==================================  ============

* The earliest registers are sweep control's configuration registers (``drift_active``,
  ``drift_shadow``) on a free-running leaf; 110 of the earliest 1% belong to sweep control.
* The latest are lane 4's registers behind its clock gate (``bank_write_enable`` at 3.853 ns)
  and the tap-file words behind their word clock gates (123 of the latest 1%). The word gates
  are x4 cells in the RTL; after repair 27 of the 128 are still x4, 29 are x2 and 72 are x1.
* Between the 1st and 99th percentiles the registers spread over 0.50 ns, so both tails and
  the body would have to move.

The tree builder balanced the tree to 163.8 ps by its own estimate, with latencies of 3.17 to
3.33 ns, and warned that by the timer the registers lie 488.7 ps apart, derates included. Once
routed, the tool itself reads 625 ps (run t3 below). The routed tree has 325 mm of trunk wire,
98% of it on met3 and met4, and 210 mm of leaf wire, 86% of it on met1 and met2, whose
resistance per micron is 5.7 times met3's. The tool's messages are in ``tools/log_excerpts.rst``.

Attempts
--------

=====  ==========================================================  ===============================
Run    Change                                                      Result
=====  ==========================================================  ===============================
t1     tree built with a skew limit of 0.25 ns (committed)         0.620 ns at sign-off layout
t2     the layout tool's tree repair after the tree, before        round 1 undone (161 ps estimated,
       timing repair, limit 0.15 ns, up to 4 rounds                setup worse), tree unchanged
t3     the same repair on revision A's routed database, kit        625 ps routed by the tool's
       extraction rules (max), judged by worst slack               reading; round 1 reached 525 ps
                                                                   and was undone (1 router fault,
                                                                   1 open connection)
t4     as t3, judged by skew alone                                 round 1 reached 414 ps and was
                                                                   undone (5 faults, 5 opens)
t5     clock wire estimate set to met2 ahead of the tree           no change: the tree builder
                                                                   prices clock wires by the layers
                                                                   they will be routed on and
                                                                   ignores that estimate
t6     tree builder allowed to copy clock gates (161               0.560 ns, insertion 4.03 ns;
       copies), revision A through the ECO                         an SRAM clock pin 0.304 ns from
                                                                   the registers' mean (limit 0.30)
=====  ==========================================================  ===============================

None of these came near 0.30 ns. Copying the clock gates (t6) gained 60 ps and put an SRAM
clock pin outside its own limit, so it was not taken, and the signed-off layouts stay as they
are. The target stays open in the README with the signed-off figures (0.620 ns in revision A,
0.506 ns in revision B).

Not tried: keeping leaf wires off met1 and met2, and moving sweep control's configuration
registers, the earliest sinks, further down the tree.
