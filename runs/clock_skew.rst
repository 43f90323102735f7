Register clock skew
===================

The project holds the spread of the registers' late clock arrivals at the slow corner to
0.30 ns (``make check-clock``, ``scripts/clock_report.tcl``, routed wires extracted with the
platform's rules). The signed-off layouts miss it: 0.597 ns in revision A and 0.464 ns in
revision B. Sign-off's own clock checks pass, and timing is met with this skew. These are
the runs that looked for the cause and tried to close it.

Where the spread comes from
---------------------------

Revision A's final layout, every register's late arrival read with the same extraction:

==================================  ============
Figure                              Value (ns)
==================================  ============
earliest register                   1.891
1st percentile                      1.991
median                              2.145
99th percentile                     2.339
latest register                     2.489
==================================  ============

* The latest 1% (132 registers) are all tap-file word registers behind the x4 word clock
  gates, for example ``u_tap_file.g_word[56].word0[*]`` at 2.489 ns. The gates themselves
  are reached between 0.78 and 1.71 ns.
* The earliest are lane 4's bank address registers (1.89 to 1.91 ns), on a short branch near
  the north-east end of the band.
* Even without both tails the registers spread over 0.35 ns.

The tree builder balanced the tree to 163.8 ps by its own estimate, with latencies of 3.17 to
3.33 ns (CTS-0901), and warned that by the timer the registers lie 488.7 ps apart, derates
included (CTS-0928). Once routed, the tool itself reads 625 ps (run t3 below). The routed tree
has 325 mm of trunk wire, 98% of it on met3 and met4, and 210 mm of leaf wire, 86% of it on
met1 and met2, whose resistance per micron is 5.7 times met3's.

Attempts
--------

=====  ==========================================================  ===============================
Run    Change                                                      Result
=====  ==========================================================  ===============================
t1     tree built with a skew limit of 0.25 ns (committed)         0.597 ns at sign-off layout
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
                                                                   ignores that estimate (EST-0326)
=====  ==========================================================  ===============================

None of the rounds came near 0.30 ns, and none that the tool kept changed the layout, so the
signed-off layouts stay as they are. The target stays open in the README with its best figure
(0.597 ns in revision A, 0.464 ns in revision B).

Not tried: cloning each word clock gate per group of bit slices, so that the gated branches
become short and can be balanced with the free-running ones, and keeping leaf wires off met1
and met2.
