Register clock skew
===================

The project holds the spread of the registers' late clock arrivals at the slow corner to
0.30 ns (``make check-clock``, ``scripts/clock_report.tcl``, routed wires extracted with the
platform's rules). The layouts first signed off (flow of commit 2313d76) missed it: 0.620 ns
in revision A and 0.506 ns in revision B, against sign-off's own reading of 0.648 and 0.512 ns,
though sign-off's clock checks passed and timing was met. These are the runs that looked for
the cause, and the balance on the routed layout that closed it.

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

None of these six came near 0.30 ns. Copying the clock gates (t6) gained 60 ps and put an SRAM
clock pin outside its own limit, so it was not taken.

Why the routed tree differs from the built one
----------------------------------------------

Right after the tree is built the timer reads 0.289 ns (arrivals 3.61 to 3.90 ns on placement
estimates). Routed and extracted, the same tree reads 0.620 ns, and the two readings of each
register correlate by only 0.58. Against the estimate, routing brings the free-running leaves
0.315 ns earlier on average (sweep control 0.38, ingest 0.42, staging buffer 0.40 ns), the
lane-gated leaves 0.25 ns and the tap-word leaves only 0.09 ns. The estimate prices every
clock wire at 0.214 fF/um, while the extracted trunks carry 0.165 fF/um in the free-running
branch, 0.174 in the lanes and 0.207 in the tap-word subtrees, which cross the crowded
crossbar. The tap-word path is long (gate clock at 2.4 to 2.7 ns, the gate about 0.31 ns and
0.64 to 1.18 ns of inverters below it), so the tree builder pads the free-running branches with
about 14 slow stages of 0.2 to 0.5 ns, and a 15 to 20% drop in their load takes 20 to 90 ps off
each.

This also rules out two of the untried ideas. Leaf wires add at most 16 ps (median 1.2 ps) and
the tap-word trunks are already 97% on met3 and met4, so keeping leaves off met1 and met2
cannot move the spread. Each word gate drives a single inverter, so an x1 gate (0.308 ns) is
faster than an x4 (0.370 ns), and keeping the gates at x4 would make the latest sinks later.
The third idea was run: a clkbuf_8 ahead of the 186 leaves of sweep control, ingest and the
staging buffer after the tree (run t7) gained 17 ps, because on the estimate those leaves are
not early (mean 3.708 ns against 3.711 ns for all registers).

Balance on the routed layout
----------------------------

Since the spread appears only with the routed wires, the ECO stage now balances the tree on
the routed layout before its repair rounds (``flow/clock_balance.tcl``, sourced by
``flow/eco.tcl``). It extracts with the clock check's rules, maps the tree above every register
and SRAM clock pin, and fixes a window of 0.22 ns (``ECO_CLOCK_WINDOW``) below the latest
arrival. Top-down, each subtree whose earliest pin is below the window gets a delay cell ahead
of its top cell (clkbuf_16, clkbuf_4 or clkdlybuf4s15, 25 or 50), chosen and checked by the
timer, and a subtree that cannot take a whole cell has its top cell made weaker one size at a
time. No change may take the slew at the changed cell's loads over 0.20 ns at the slow corner
(``ECO_CLOCK_SLEW_MAX``). The changed nets are routed again incrementally, and a second pass
takes back, one step at a time, the changes that rerouting pushed over the top. Timing repair
then follows as before.

=====  ==========================================  =========  ============  ===========  ==============
Run    Change                                      Skew (ns)  Insertion     SRAM offset  Setup / hold
                                                               (ns)          (ns)         at ECO end (ns)
=====  ==========================================  =========  ============  ===========  ==============
t0     signed-off flow (revision A)                0.620      3.853         0.271        +0.022 / +0.116
t7     delay buffer ahead of early units at the    0.603      3.840         0.292        +0.047 / +0.082
       tree
t8     balance, delay cells only, kit max rules,   0.317      3.868         0.142        +0.023 / +0.110
       window 0.24 ns
t9     balance on the check's rules, weaker top    0.276      3.877         0.156        +0.042 / +0.112
       cells, window 0.22 ns
t10    t9 with a second pass that takes back       0.259      3.860         0.157        +0.021 / +0.112
       what rerouting pushed over the top
t10b   t10, revision B                             0.264      4.085         0.121        +0.030 / +0.117
t11    t10 with the slew bound (committed)         0.280      3.859         0.127        +0.021 / +0.112
t11b   t11, revision B                             0.264      4.087         0.120        +0.030 / +0.116
=====  ==========================================  =========  ============  ===========  ==============

Every run ended with no router marker. Read with the kit's max extraction rules in place of the
check's, the spread of t10 is 0.322 ns in revision A and 0.292 ns in revision B (0.665 ns
before). The balance serves the project's check and its rules, and the two extractions price
the branches differently, so a spread read with other rules can lie over 0.30 ns.

The whole sign-off of t10's revision A failed one check, and only that one::

  fail slew/func/tt_025C_1v80: 163.75 ps (at most 150), u_lane[1].u_lane.u_rotator.q_high_sin[17]$_DFF_P_/CLK; 24 of 13159 pins over

The balance had made that net's leaf driver weaker (inv_16 to inv_6) while it still drove 24
flops. Its slew there was 0.26 ns at the slow corner. The bound on the loads' slew came in with
t11. In t11 revision A keeps 147 delay cells (135 of them clkbuf_16) and revision B 164. Its
clock pins read at most 150 ps at tt_025C_1v80 on the flops, by the project's own reading with
the kit's nominal rules. Two SRAM clock pins read 157 and 155 ps there (``clk0`` of lane 0's
bank and of the staging buffer), as they did before the balance. Sign-off's clock-pin check
covers the 13,159 flops only.

The clock check read the wrong layout after ``make eco``: with no final layout yet it took the
detailed route's DEF, from before the ECO stage, since the ECO's ``5_route.def`` was not in
its list. It now reads the ECO's layout when there is no final one.

Outcome
-------

Both revisions' layouts of t11 end SIGNOFF PASS (``signoff.rst``, runs ``reva-v9`` and
``revb-v9``). The project's check reads 0.280 ns in revision A and 0.264 ns in revision B, within
its 0.30 ns. Sign-off's own reading is 0.314 ns in revision A (0.648 ns before) and 0.276 ns in
revision B (0.512 ns before). The port-register skew at the slow corner fell from 0.317 to
0.095 ns in revision A and from 0.198 to 0.157 ns in revision B. Setup at sign-off stayed at
+0.100 ns in revision A and fell from +0.173 to +0.090 ns in revision B, and the mean clock
arrival at the slow corner rose by 0.25 ns and 0.19 ns, by the delay cells.

Balance on the open extractor's reading
---------------------------------------

Sign-off's reading of revision A (0.314 ns) stood over the project's 0.30 ns while the check
read 0.280 ns, since the check extracted with the platform's rules. The check now extracts as
sign-off does at the slow corner, with the kit's max rules and the kit's resistance per cut
(``flow/cut_resistance.tcl``), and so the balance had to aim at that reading too.

=====  ==========================================================  ==================================
Run    Change                                                      Register skew by the check (ns)
=====  ==========================================================  ==================================
t12    balance on the layout tool's extraction with the kit's      0.313 (A); the layout tool's own
       max rules                                                   extraction read 0.256 on that DEF
t13    balance on the open extractor's parasitics of a DEF         0.257 (A)
       (``flow/extract_routed.tcl``), two passes
t14    t13 with up to four passes (committed)                      0.257 (A), 0.257 (B)
=====  ==========================================================  ==================================

Run t12 showed that the layout tool's extraction and the open extractor differ, not the
rules: on revision A's DEF of t12 the same check script read 0.256 ns with the layout tool's
extraction and 0.304 ns with the open extractor (0.313 ns with the kit's cut resistances),
and each timer gave the same arrivals as the other from either SPEF. The layout tool's
extraction puts less coupling on the clock nets (a lane-0 SRAM leaf net: 0.020 pF of coupling
against 0.057 pF) and reads the tree's latest register 0.12 ns earlier. Setting the kit's cut
resistances on the technology layers changed nothing in it.

In t13 the ECO writes a DEF before each pass, the open extractor extracts it and the timer
reads that SPEF at the slow corner. Per-register listings of each pass (made for this record,
not kept) showed what a second pass alone leaves. Rerouting after the first pass moved the
registers 17 ps later on average than the balance predicted (spread 15 ps, at most 53 ps),
which the restore step of the next pass takes back. Where the restore step takes a subtree's
last delay cell out, though, the timer reads that subtree too late until its nets are routed
and extracted again: sweep control's DOPPLER registers were predicted at 4.148 ns and came out
at 3.773 ns. With up to four passes (t14) the third pass mends those subtrees, and the last
reading in the ECO matched the check's reading of the same DEF within 1.3 ps at every one of
the 13,181 clock pins. The two extra extractions cost about two minutes a revision.

The first pass of t14 put 177 delay cells into revision A's tree and 161 into revision B's;
the final layouts keep 225 and 202. Both whole sign-off runs of t14 (``signoff.rst``, runs
``reva-v10`` and ``revb-v10``) end SIGNOFF PASS:

==============================  ===============  ===============  ===============  ===============
Figure                          A, t11 (v9)      A, t14 (v10)     B, t11 (v9)      B, t14 (v10)
==============================  ===============  ===============  ===============  ===============
Clock skew, sign-off (ns)       0.314            0.245            0.276            0.245
Register skew, the check (ns)   0.320            0.257            0.287            0.257
Port-register skew, ss (ns)     0.095            0.109            0.157            0.101
Clock-pin slew, tt (ps)         126.4            125.7            118.5            116.7
Mean clock arrival, ss (ns)     3.741            3.770            3.952            3.964
Setup, ss (ns)                  +0.100           +0.100           +0.090           +0.066
Hold, ff (ns)                   +0.105           +0.099           +0.110           +0.112
==============================  ===============  ===============  ===============  ===============

The check's figures for t11 are its reading of those layouts with the kit's max rules, before
the kit's cut resistances came in (0.280 and 0.264 ns with the platform's rules, as recorded
above). Sign-off's reading is now the lower of
the two in both revisions, by 12 ps.

Run t15: the tree at 50% utilization
------------------------------------

The first layouts at the specification's 50% utilization (``utilization_50.rst``, seventh
attempt) gave revision B a tree of a different kind: the builder kept it to the clkbuf family
alone, which it reported as adding 22% to the tree's latency, 4.6 to 4.8 ns deep (messages in
``tools/log_excerpts.rst``).

Revision A's tree, from the same netlist, mixed buffers and inverters of both families and was
2.9 to 3.0 ns deep. Revision B's routed registers then sat at 5.2 to 5.6 ns, over the check's
5.0 ns insertion limit, and its ECO ended at -0.30 ns of setup through the deeper tree's
derates. The tree's arguments now name the cells of both families (``tools/flow.mk``), and
revision B's tree is 2.7 to 2.9 ns deep.

With that tree revision B's register skew read 0.303 ns by the check, over 0.30 ns, with
0.256 ns between all but one register. The last one, ``u_first_path.high_low[1][15]``, had a
clock buffer of its own (``clkbuf_own13618``) that the global route's repair had added in its
last gasp to lend the register's setup path some skew (``tools/log_excerpts.rst``). The ECO's balance delays
early subtrees only, so it cannot bring a late register back. Repair now skips its last gasp
in every stage (``SKIP_LAST_GASP`` in ``flow/config.mk``, ``-skip_last_gasp`` in
``flow/eco.tcl``), so only the builder and the balance set clock arrivals.

==============================  ===============  ===============
Figure                          A, t15 (v11)     B, t15 (v11)
==============================  ===============  ===============
Clock skew, sign-off (ns)       0.211            0.216
Register skew, the check (ns)   0.221            0.226
Insertion, the check (ns)       3.27             3.16
Port-register skew, ss (ns)     0.090            0.112
Clock-pin slew, tt (ps)         124.0            139.0
Mean clock arrival, ss (ns)     3.012            2.886
==============================  ===============  ===============
