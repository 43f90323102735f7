Sign-off
========

Clean run of commit 781ba5b (release 1.1)
------------------------------------------

``make signoff`` ran in a fresh clone of commit 781ba5b with an empty ``build/``, at 8 threads (runs
``reva-v13`` and ``revb-v13``, signoff 1.6d), beside a test-command run for part of the time. It rebuilt
release 1.0 of both revisions and held its GDS and LEF to their checksums, took both revisions to release
1.1 by the functional ECO and on to GDS, built and checked both revisions' views, ran the sign-off command
on each with the release bars, compared revision B with its release 1.0 layout, held the delivered
constraints' port slack to each run, and then ran every check of the project's own. It ended ``27 passed, 2 failed`` in 1 h 43 min. Both failures were faults of the project's own
record scripts, not of the design: ``port-slack-B`` read revision B's ``[files]`` from its configuration
alone, which now takes them from ``revb_common.toml``, and ``worst-paths`` found two final layouts of
revision A among the inputs of a run that also compares with release 1.0. Each was fixed (commits 4d3f690
and the one after it) and passed when run again on the same build.

=======================  ========  ==================================================================================================
Step                     Time (s)  Result
=======================  ========  ==================================================================================================
``test-model``                 28  pass, reference model and generated cases
``test-latency-bounds``        61  pass, bench fails at 623 and passes at 624
``release-1.0``               592  pass, release 1.0 of both revisions to GDS and views, checksums match
``layouts``                   168  pass, functional ECO and GDS of both revisions
``check-patches``               5  pass, both revisions take the same patch (338 cells)
``test-patches``               10  pass, its planted fault
``views-A``                   121  pass, views, their check and planted faults
``views-B``                   131  pass, views, their check and planted faults
``signoff-A``                1875  pass, SIGNOFF PASS with the release bars, 31 checks
``signoff-B``                1776  pass, SIGNOFF PASS with the release bars, 31 checks
``signoff-B-eco``             119  pass, frozen against revision B of release 1.0
``port-slack-A``              143  pass, 6,214 port paths within 0.05 ps of sign-off, planted faults
``port-slack-B``               19  fail, stopped: the check did not read revision B's included [files]; passed on rerun after 4d3f690
``check-floorplan``            14  pass, floorplan and scan check
``test-checks``                60  pass, planted faults of the layout checks
``route-checks``              207  pass, routed check of both revisions
``layout-checks``             352  pass, clock, utilization, headroom and pins of both
``test-headroom``              16  pass, planted faults of the headroom check
``equiv-layouts``             213  pass, layout netlists of both equal to the RTL
``scan-shift``                 14  pass, 16 chains of revision A shift
``scan-shift-b``               19  pass, 16 chains of revision B shift
``reset-x``                     5  pass, four-state reset simulation
``reset-skew``                 76  pass, reset release skewed by one edge
``test-reset-skew``             5  pass, its planted fault
``prove-mutants``              23  pass, unit proofs of the surviving mutants
``test-prove-mutants``         35  pass, their planted faults
``sram-gaps``                  73  pass, SRAM read-after-write distance
``test-sram-gaps``              8  pass, its planted fault
``worst-paths``                 5  fail, stopped: the record read two layouts of the variant; passed on rerun after the fix
=======================  ========  ==================================================================================================

The verdicts::

  SIGNOFF PASS combiner: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS combiner_revb: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PARTIAL combiner_revb_eco: frozen 6 of 6 items passed (--only frozen)

==============================  =========  =========
Figure                          A, v13     B, v13
==============================  =========  =========
Setup, ss_100C_1v60 (ns)        +0.206     +0.203
Setup, shift, ss (ns)           +0.437     +0.599
Hold, ff_n40C_1v95 (ns)         +0.107     +0.107
Recovery, ss (ns)               +0.657     +0.546
Clock skew, sign-off (ns)       0.242      0.267
Port-register skew, ss (ns)     0.107      0.106
Clock-pin slew, tt (ps)         114.1      138.1
Mean clock arrival, ss (ns)     3.903      3.229
IR drop, VDD (%)                1.249      1.311
Power, workload, tt (mW)        261.5      260.3
Wire (m)                        4.52       4.42
Die (mm2)                       4.988      4.788
==============================  =========  =========

Both runs carry ``"release": true``; with the release bars an open item would have failed them, and
none was open. Sign-off's frozen check held each revision's ports, pins, pin order, outline and clock tree
against its release 1.0 layout (the new register excepted) and revision B's logic, pins and pin order
against revision A (``functional_eco.rst``).

The project's own checks on the same layouts (``make layout-checks``)::

  clock_skew_ns 0.254 insertion_ns 4.234 sram_clock_slew_ns 0.209     (A, ss)
  clock_skew_ns 0.179 insertion_ns 2.375 sram_clock_slew_ns 0.139     (A, tt)
  clock_skew_ns 0.280 insertion_ns 3.514 sram_clock_slew_ns 0.202     (B, ss)
  clock_skew_ns 0.189 insertion_ns 1.972 sram_clock_slew_ns 0.135     (B, tt)
  utilization_pct 55.8, band_density_pct 62.3 (A); utilization_pct 62.5, band_density_pct 70.8 (B)
  band_headroom A routed horizontal 0.04% of 29070 edges over 90%, vertical 0.42% of 28550
  band_headroom B routed horizontal 0.08% of 25080 edges over 90%, vertical 0.13% of 24553
  PIN COMPARISON PASSED: 106 signal pins alike in place and order (west 35, east 35, south 36)

A first clean run, of commit b03dc6f, failed revision A's sign-off on one item of ``electrical``: lane 7's
SRAM output ``dout1[6]``, beside the staging buffer, drove 28.17 fF against its limit of 27.56 fF at
ss_100C_1v60 and tt_025C_1v80. Its net was not in the patch, but the patch's new wires ran beside it, and
the ECO's repair was then held to the patch altogether. The ECO's design-rule repair now may mend any
net (commit 6fbcf11). A second clean run, of that commit, was stopped when the test command's scan trace
found the new register outside every chain; it is now a scan flop in its neighbour's chain (commit
4e7d284). A third ran out of disk space in its layout step and was started again from a fresh clone as
the run above.

The figures that the functional ECO moved (cell area, wire, setup, the new register's endpoints) were
written to ``signoff.csv`` by ``signoff run --record`` on layouts of the same flow before the run, and
the record check passed against them.

Release 1.0
===========

Clean run of commit a8dd135
---------------------------

``make signoff`` ran in a fresh clone of commit a8dd135 with an empty ``build/``, at 8 threads (runs
``reva-v12`` and ``revb-v12``, signoff 1.6d). It synthesized the RTL, laid out both revisions to GDS with
the ECO stage, built and checked both revisions' views, ran the sign-off command on each, one after the
other, and then every check of the project's own. All 23 steps passed, in 1 h 43 min (``23 passed, 0 failed``).

==========================  =========  =====================================================================
Step                        Time (s)   Result
==========================  =========  =====================================================================
``test-model``                     29  pass, reference model and generated cases
``test-latency-bounds``            35  pass, bench fails with each latency limit lowered
``layouts``                       411  pass, synthesis, both revisions to GDS with the ECO stage
``views-A``                        40  pass, views, their check and planted faults
``views-B``                        41  pass, views, their check and planted faults
``signoff-A``                    1708  pass, SIGNOFF PASS, 30 checks
``signoff-B``                    1753  pass, SIGNOFF PASS, 31 checks
``check-floorplan``                13  pass, floorplan and scan check
``test-checks``                    66  pass, planted faults of the layout checks
``route-checks``                  217  pass, routed check of both revisions
``layout-checks``                1133  pass, clock, utilization, headroom and pins of both
``test-headroom``                 230  pass, planted faults of the headroom check
``equiv-layouts``                 212  pass, layout netlists of both equal to the RTL
``scan-shift``                     12  pass, 16 chains of revision A shift
``scan-shift-b``                   16  pass, 16 chains of revision B shift
``reset-x``                         5  pass, four-state reset simulation
``reset-skew``                     40  pass, reset release skewed by one edge
``test-reset-skew``                 4  pass, its planted fault
``prove-mutants``                  23  pass, unit proofs of the surviving mutants
``test-prove-mutants``             32  pass, their planted faults
``sram-gaps``                      36  pass, SRAM read-after-write distance
``test-sram-gaps``                  8  pass, its planted fault
``worst-paths``                   104  pass, worst-paths record
==========================  =========  =====================================================================

The verdicts::

  SIGNOFF PASS combiner: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS combiner_revb: 31 passed; not applicable: rebuilt, levels, faults

==============================  =========  =========
Figure                          A, v12     B, v12
==============================  =========  =========
Setup, ss_100C_1v60 (ns)        +0.209     +0.313
Setup, shift, ss (ns)           +0.466     +0.892
Hold, ff_n40C_1v95 (ns)         +0.107     +0.107
Recovery, ss (ns)               +0.662     +0.549
Clock skew, sign-off (ns)       0.242      0.237
Port-register skew, ss (ns)     0.089      0.114
Clock-pin slew, tt (ps)         114.1      124.9
Mean clock arrival, ss (ns)     3.901      3.225
IR drop, VDD (%)                1.247      1.308
Power, workload, tt (mW)        261.3      260.0
Wire (m)                        4.43       4.32
Die (mm2)                       4.988      4.788
==============================  =========  =========

The project's own checks on the same layouts (``make layout-checks``)::

  clock_skew_ns 0.254 insertion_ns 4.233 sram_clock_slew_ns 0.209     (A, ss)
  clock_skew_ns 0.164 insertion_ns 2.360 sram_clock_slew_ns 0.139     (A, tt)
  clock_skew_ns 0.248 insertion_ns 3.482 sram_clock_slew_ns 0.202     (B, ss)
  clock_skew_ns 0.172 insertion_ns 1.956 sram_clock_slew_ns 0.135     (B, tt)
  band_headroom B routed horizontal 0.07% of 25080 edges over 90%, worst 104.2% (25 of 24 tracks at 1152.3 483.0 um)
  band_headroom B routed vertical 0.11% of 24553 edges over 90%, worst 104.5% (23 of 22 tracks at 1311.0 545.1 um)
  PIN COMPARISON PASSED: 106 signal pins alike in place and order (west 35, east 35, south 36)

The layouts are those of run s9d (``sram_clock.rst``), whose figures ``--record`` had written to
``signoff.csv`` at commit db2fcc4, and the record check passed against them. A first clean run of commit
db2fcc4 built the same GDS of both revisions byte for byte, but its views step did nothing,
because the pattern targets ``views-A`` and ``views-B`` stood on ``.PHONY``, where make looks for no rule;
it was stopped after the layouts and the run above started again from a fresh clone of the fixed commit.

Release runs
------------

After ``make signoff``, ``signoff run signoff/NAME.toml --release`` ran on both configurations in the same
clone, each into a folder of its own (``-j 8``, 30 and 31 minutes, the release runs beside the start of a
test-command run). Both found nothing open and repeated the verdicts, with the same figures and the same
notes as the runs above::

  SIGNOFF PASS combiner: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS combiner_revb: 31 passed; not applicable: rebuilt, levels, faults

Their reports record ``"release": true``, verdict PASS and no check left unrun. Among the notes that both
runs print, two bear on this block: the router's checker held the SRAM clock nets to the LEF's spacing,
not to their rule's three times, and the design's 75,695 cells are read against the limits' ``cells =
160000`` as the cells planned.

The test command ran beside them in a fresh clone of commit 5309c54 with an empty HOME, as CI runs it:
20 passed, 0 failed, in 43 minutes. It rebuilt revision A's GDS and LEF to the checksums of
``release_checksums.txt`` and both revisions' ECO layouts byte for byte.

Sign-off at 50% utilization
===========================

Both revisions were laid out at commit 2d44ab9: the RTL with the tap file loaded by
shifting and the peak index registered in each lane (``rtl_changes.rst``), synthesis with
wire priced against area, and the core sized for the specification's 50% utilization with
the bay floorplan (``utilization_50.rst``, seventh attempt), at 8 threads (runs ``reva-v11``
and ``revb-v11``). They were signed off with ``signoff run signoff/NAME.toml --record``
(signoff 1.6d, ``-j 8``), which wrote their figures to ``signoff.csv``.

==============================  =========  =========
Figure                          A, v11     B, v11
==============================  =========  =========
Verdict                         PASS       PASS
Setup, ss_100C_1v60 (ns)        +0.333     +0.067
Hold, ff_n40C_1v95 (ns)         +0.119     +0.089
Recovery, ss (ns)               +1.081     +0.893
Clock skew, sign-off (ns)       0.211      0.216
Port-register skew, ss (ns)     0.090      0.112
Clock-pin slew, tt (ps)         124.0      139.0
Mean clock arrival, ss (ns)     3.012      2.886
IR drop, VDD (%)                1.226      1.283
Power, workload, tt (mW)        259.0      256.8
Wire (m)                        4.32       4.30
Die (mm2)                       4.988      4.788
==============================  =========  =========

The first layout of revision B at 50% missed setup by 0.067 ns (``--only slack``), on lane 0's
best-key update, which led to the peak index copies of ``rtl_changes.rst``.

Revision A, v11: SIGNOFF PASS
-----------------------------

``signoff run signoff/combiner.toml --record`` (35 minutes). Check lines of the run:

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 18 s
  PASS  bench        13 of 13 items passed, 57 s
  PASS  structure    6 of 6 items passed, 58 s
  PASS  grid         7 of 7 items passed, 100 s
  PASS  antenna      1 of 1 items passed, 131 s
  PASS  crossings    4 of 4 items passed, 147 s
  PASS  placement    4 of 4 items passed, 173 s
  PASS  macros       11 of 11 items passed, 195 s
  PASS  equiv        6 of 6 items passed, 195 s
  PASS  parasitics   3 of 3 items passed, 204 s
  PASS  electrical   19 of 19 items passed, 204 s
  PASS  slack        45 of 45 items passed, 210 s
  PASS  corners      12 of 12 items passed, 211 s
  PASS  coverage     3 of 3 items passed, 353 s
  PASS  exceptions   3 of 3 items passed, 433 s
  PASS  constrained  19 of 19 items passed, 433 s
  PASS  clocks       10 of 10 items passed, 434 s
  PASS  sdc          22 of 22 items passed, 434 s
  PASS  routing      6 of 6 items passed, 689 s
  PASS  power        3 of 3 items passed, 752 s
  PASS  ir           2 of 2 items passed, 855 s
  PASS  rtl          7 of 7 items passed, 1123 s
  PASS  lvs          11 of 11 items passed, 1130 s
  PASS  gatesim      20 of 20 items passed, 1152 s
  PASS  mutants      2 of 2 items passed, 1311 s
  PASS  drc          3 of 3 items passed, 1881 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared

::

  figures: bench_cycles_per_fragment=512 bench_latency_cycles=624 synth_cells=76201
    die_area_um2=4.9876e+06 core_area_um2=4.658e+06 cell_area_um2=9.4156e+05
    wire_length_um=4.3245e+06 power_mw=259.04 period_ns=9.09 setup_slack_ns=0.33253
    hold_slack_ns=0.11878
  SIGNOFF PASS combiner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  recovery/func/ss_100C_1v60 1.0813 ns (at least 0), u_reset_sync.stage_second[5]$_DFF_PN0_/Q
    to u_lane[5].u_lane.local_peak_valid$_DFF_PP0_/RESET_B
  capacitance/func/ss_100C_1v60 0 pins over; worst u_lane[7].u_lane.u_bank.u_macro/dout1[6]
    26.29 fF (at most 27.56)
  mutants all: 90 % (at least 85), 27 of 30 caught; control: 80 % (at least 70), 16 of 20 caught

Revision B, v11: SIGNOFF PASS
-----------------------------

``signoff run signoff/combiner_revb.toml --record`` (35 minutes). Check lines of the run:

::

  PASS  lock         1 of 1 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 5 s
  PASS  size         2 of 2 items passed, 24 s
  PASS  grid         7 of 7 items passed, 78 s
  PASS  structure    6 of 6 items passed, 83 s
  PASS  bench        13 of 13 items passed, 96 s
  PASS  crossings    4 of 4 items passed, 195 s
  PASS  antenna      1 of 1 items passed, 218 s
  PASS  macros       11 of 11 items passed, 228 s
  PASS  placement    4 of 4 items passed, 262 s
  PASS  equiv        6 of 6 items passed, 299 s
  PASS  parasitics   3 of 3 items passed, 306 s
  PASS  electrical   19 of 19 items passed, 307 s
  PASS  slack        45 of 45 items passed, 314 s
  PASS  corners      12 of 12 items passed, 320 s
  PASS  constrained  19 of 19 items passed, 476 s
  PASS  exceptions   3 of 3 items passed, 476 s
  PASS  clocks       10 of 10 items passed, 476 s
  PASS  sdc          22 of 22 items passed, 477 s
  PASS  frozen       3 of 3 items passed, 501 s
  PASS  coverage     3 of 3 items passed, 501 s
  PASS  power        3 of 3 items passed, 1058 s
  PASS  routing      6 of 6 items passed, 1086 s
  PASS  rtl          7 of 7 items passed, 1097 s
  PASS  ir           2 of 2 items passed, 1233 s
  PASS  lvs          11 of 11 items passed, 1291 s
  PASS  gatesim      20 of 20 items passed, 1423 s
  PASS  mutants      2 of 2 items passed, 1475 s
  PASS  drc          3 of 3 items passed, 2077 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared

::

  figures: bench_cycles_per_fragment=512 bench_latency_cycles=624 synth_cells=76201
    die_area_um2=4.7881e+06 core_area_um2=4.4675e+06 cell_area_um2=9.382e+05
    wire_length_um=4.2975e+06 power_mw=256.82 period_ns=9.09 setup_slack_ns=0.067204
    hold_slack_ns=0.089147
  SIGNOFF PASS combiner_revb: 30 passed; not applicable: rebuilt, levels, faults, record
  frozen: 0 changes (logic), 0 changes (pins), 0 changes (pin order)
  goals: 512 (at most 512), 624 (at most 640), 4.7881e+06 (at most 4.789e+06)

Sign-offs at the 30% core
=========================

The sections below are the sign-offs of the layouts with the core sized for 30%, before the
seventh utilization attempt.

Sign-off of the frozen design
-----------------------------

Both revisions were laid out from the RTL of commit 83357c4 (the RTL freeze) with the flow
of commit f2354dd, whose ECO stage balances the routed clock tree on the open extractor's
reading (``clock_skew.rst``, run t14), at 8 threads (runs ``reva-v10`` and ``revb-v10``), and
signed off with ``signoff run signoff/NAME.toml`` (signoff 1.6d, ``-j 8``). The bench is that
of commit 75e6a4e, with the peak-chain cases of ``mutants.rst``. The main figures lie within
2% of those recorded in ``signoff.csv`` from the v9 runs, so the ``record`` check passes and
the file was not written again.

The layouts signed off before, with the flows of commits 56d08d2 (runs ``reva-v9`` and
``revb-v9``) and 2313d76 (runs ``reva-v8`` and ``revb-v8``), are in the second half of this
record. A layout of the balance without its slew bound (``clock_skew.rst``, run t10) failed one
check and is not kept.

==============================  =========  =========  =========  =========  =========  =========
Figure                          A, v8      A, v9      A, v10     B, v8      B, v9      B, v10
==============================  =========  =========  =========  =========  =========  =========
Verdict                         PASS       PASS       PASS       PASS       PASS       PASS
Setup, ss_100C_1v60 (ns)        +0.101     +0.100     +0.100     +0.173     +0.090     +0.066
Hold, ff_n40C_1v95 (ns)         +0.097     +0.105     +0.099     +0.115     +0.110     +0.112
Recovery, ss (ns)               +1.924     +1.741     +1.745     +1.075     +0.915     +0.896
Clock skew, sign-off (ns)       0.648      0.314      0.245      0.512      0.276      0.245
Port-register skew, ss (ns)     0.317      0.095      0.109      0.198      0.157      0.101
Clock-pin slew, tt (ps)         107.7      126.4      125.7      113.9      118.5      116.7
Mean clock arrival, ss (ns)     3.495      3.741      3.770      3.766      3.952      3.964
IR drop, VDD (%)                1.142      1.148      1.156      1.181      1.188      1.194
Power, workload, tt (mW)        266.8      267.5      268.5      270.6      271.9      272.6
==============================  =========  =========  =========  =========  =========  =========

The v10 runs count 30 and 31 checks where the v9 runs counted 29 and 30, since ``record`` is
compared in a run that does not record.

Revision A, v10: SIGNOFF PASS
-----------------------------

``signoff run signoff/combiner.toml`` (35 minutes, DRC most of it). Check lines of the run:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  size         2 of 2 items passed, 21 s
  PASS  bench        13 of 13 items passed, 48 s
  PASS  structure    6 of 6 items passed, 55 s
  PASS  crossings    4 of 4 items passed, 132 s
  PASS  grid         7 of 7 items passed, 195 s
  PASS  antenna      1 of 1 items passed, 204 s
  PASS  equiv        6 of 6 items passed, 211 s
  PASS  coverage     3 of 3 items passed, 234 s
  PASS  placement    4 of 4 items passed, 235 s
  PASS  macros       11 of 11 items passed, 329 s
  PASS  parasitics   3 of 3 items passed, 373 s
  PASS  electrical   19 of 19 items passed, 374 s
  PASS  slack        45 of 45 items passed, 377 s
  PASS  corners      12 of 12 items passed, 378 s
  PASS  exceptions   3 of 3 items passed, 635 s
  PASS  constrained  19 of 19 items passed, 636 s
  PASS  clocks       10 of 10 items passed, 636 s
  PASS  sdc          22 of 22 items passed, 637 s
  PASS  power        3 of 3 items passed, 725 s
  PASS  routing      6 of 6 items passed, 1074 s
  PASS  rtl          7 of 7 items passed, 1096 s
  PASS  ir           2 of 2 items passed, 1229 s
  PASS  gatesim      20 of 20 items passed, 1306 s
  PASS  mutants      2 of 2 items passed, 1396 s
  PASS  lvs          11 of 11 items passed, 1608 s
  PASS  drc          3 of 3 items passed, 2065 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_cycles_per_fragment=512 bench_latency_cycles=624 synth_cells=79129 die_area_um2=6.0466e+06 core_area_um2=5.6923e+06 cell_area_um2=9.7085e+05 wire_length_um=5.9672e+06 power_mw=268.48 period_ns=9.09 setup_slack_ns=0.099742 hold_slack_ns=0.099004 timed_endpoints=56614 exceptions=8 excepted_endpoints=2592 max_delays_ns=9.09
  SIGNOFF PASS combiner: 30 passed; not applicable: frozen, rebuilt, levels, faults

Items behind the main figures:

::

  slack      setup/func/ss_100C_1v60 0.099742 ns, u_lane[3].u_lane.u_lane_acc.bank_write_data[9]
             to u_lane[3].u_lane.u_lane_peak.q_high_square[13]
  slack      hold/func/ff_n40C_1v95 0.099004 ns, m_axis_tready to u_result_buffer.ready_seen
  slack      recovery/func/ss_100C_1v60 1.7454 ns, u_reset_sync.stage_second[10] to
             u_sweep_ctrl.restart_count[2]/RESET_B
  electrical slew/func/ss_100C_1v60 0 pins over; worst u_result_buffer SRAM addr1[2] 0.8355 ns (at most 1)
  electrical capacitance/func/tt_025C_1v80 0 pins over; worst u_lane[8] bank dout1[4] 21.85 fF (at most 27.56)
  clocks     slew/func/tt_025C_1v80 125.69 ps (at most 150), u_tap_file.g_word[45].word0[22]/CLK
  clocks     port_skew/func/ss_100C_1v60 0.10881 ns (at most 0.5), mean arrival 3.770 ns
  ir         drop/VDD 1.1558 %, drop/VSS 1.1211 % (at most 3)
  power      268.5 mW on test=workload, mode func, tt_025C_1v80
  routing    0 of 104192 signal nets open, 0 violations, 0 shorts, 0 nets above met4
  lvs        compared 395864 instances, 104366 nets and 108 ports; 0 opens, 0 shorts
  drc        236 KLayout rules run, no marker
  mutants    27 of 30 caught (all), 16 of 20 (control, 1 set aside)
  coverage   861 of 863 lines, 333 of 334 branches

Revision B, v10: SIGNOFF PASS
-----------------------------

``signoff run signoff/combiner_revb.toml`` (32 minutes). Check lines of the run:

::

  PASS  lock         1 of 1 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 4 s
  PASS  size         2 of 2 items passed, 18 s
  PASS  bench        13 of 13 items passed, 55 s
  PASS  structure    6 of 6 items passed, 66 s
  PASS  crossings    4 of 4 items passed, 161 s
  PASS  grid         7 of 7 items passed, 205 s
  PASS  coverage     3 of 3 items passed, 240 s
  PASS  equiv        6 of 6 items passed, 249 s
  PASS  placement    4 of 4 items passed, 263 s
  PASS  parasitics   3 of 3 items passed, 272 s
  PASS  electrical   19 of 19 items passed, 273 s
  PASS  slack        45 of 45 items passed, 278 s
  PASS  corners      12 of 12 items passed, 279 s
  PASS  macros       11 of 11 items passed, 282 s
  PASS  antenna      1 of 1 items passed, 322 s
  PASS  exceptions   3 of 3 items passed, 384 s
  PASS  constrained  19 of 19 items passed, 385 s
  PASS  clocks       10 of 10 items passed, 385 s
  PASS  sdc          22 of 22 items passed, 386 s
  PASS  frozen       3 of 3 items passed, 436 s
  PASS  routing      6 of 6 items passed, 649 s
  PASS  power        3 of 3 items passed, 668 s
  PASS  ir           2 of 2 items passed, 923 s
  PASS  gatesim      20 of 20 items passed, 1107 s
  PASS  rtl          7 of 7 items passed, 1118 s
  PASS  mutants      2 of 2 items passed, 1152 s
  PASS  lvs          11 of 11 items passed, 1263 s
  PASS  drc          3 of 3 items passed, 1918 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_cycles_per_fragment=512 bench_latency_cycles=624 synth_cells=79129 die_area_um2=5.8047e+06 core_area_um2=5.436e+06 cell_area_um2=9.7627e+05 wire_length_um=6.0399e+06 power_mw=272.62 period_ns=9.09 setup_slack_ns=0.066328 hold_slack_ns=0.11177 timed_endpoints=56614 exceptions=8 excepted_endpoints=2592 max_delays_ns=9.09
  SIGNOFF PASS combiner_revb: 31 passed; not applicable: rebuilt, levels, faults

Items behind the main figures:

::

  frozen     logic 0 changes; pins 0 changes; pin_order 0 changes (against revision A's final DEF)
  goals      die_area_um2 5.8047e+06 (at most 5.805e+06)
  slack      setup/func/ss_100C_1v60 0.066328 ns, u_sweep_ctrl.batch_count[0] to
             u_lane[8].u_lane.u_phase_gen.z[9]
  slack      hold/func/ff_n40C_1v95 0.11177 ns, u_tap_file.g_word[60].word0[17] to
             u_tap_file.g_word[60].word1[12]/SCD
  slack      recovery/func/ss_100C_1v60 0.89592 ns, u_reset_sync.stage_second[4] to
             u_lane[4].u_lane.u_lane_acc.bank_read_enable/RESET_B
  electrical slew/func/ss_100C_1v60 0 pins over; worst u_lane[8] bank addr1[6] 0.8442 ns (at most 1)
  electrical capacitance/func/tt_025C_1v80 0 pins over; worst u_lane[7] bank dout1[4] 18.24 fF (at most 27.56)
  clocks     slew/func/tt_025C_1v80 116.7 ps (at most 150), u_sweep_ctrl.fragment_count[7]/CLK
  clocks     port_skew/func/ss_100C_1v60 0.10106 ns (at most 0.5), mean arrival 3.964 ns
  ir         drop/VDD 1.1941 %, drop/VSS 1.1929 % (at most 3)
  power      272.6 mW on test=workload, mode func, tt_025C_1v80
  routing    0 of 105315 signal nets open, 0 violations, 0 shorts
  lvs        compared 363257 instances, 105508 nets and 108 ports; 0 opens, 0 shorts
  drc        236 KLayout rules run, no marker

Own layout checks
-----------------

The project's checks on the v10 layouts (``make check-clock``, ``make check-density`` and
``make check-pins``):

==============================  ======================  ======================
Check                           Revision A              Revision B
==============================  ======================  ======================
Utilization, band density       35.3%, 39.5%            39.1%, 42.4%
Register clock skew (limit      0.257 ns, pass          0.257 ns, pass
0.30 ns), insertion             4.08 ns                 4.29 ns
Pin comparison                  106 signal pins alike in place and order
==============================  ==============================================

The clock check now extracts with the kit's max rules and cut resistances, as sign-off does
at the slow corner, and reads 12 ps above sign-off's figure in both revisions. Its insertion
is the latest register's arrival, where sign-off gives the mean.

Earlier sign-off, flow of commit 56d08d2
----------------------------------------

Revision A, v9: SIGNOFF PASS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/combiner.toml --record`` (35 minutes, DRC most of it), verdict
``SIGNOFF PASS combiner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``.
Check lines of the run:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 17 s
  PASS  structure    6 of 6 items passed, 44 s
  PASS  bench        13 of 13 items passed, 63 s
  PASS  crossings    4 of 4 items passed, 164 s
  PASS  coverage     3 of 3 items passed, 183 s
  PASS  equiv        6 of 6 items passed, 210 s
  PASS  grid         7 of 7 items passed, 229 s
  PASS  antenna      1 of 1 items passed, 261 s
  PASS  parasitics   3 of 3 items passed, 301 s
  PASS  electrical   19 of 19 items passed, 302 s
  PASS  placement    4 of 4 items passed, 304 s
  PASS  slack        45 of 45 items passed, 306 s
  PASS  corners      12 of 12 items passed, 308 s
  PASS  macros       11 of 11 items passed, 369 s
  PASS  exceptions   3 of 3 items passed, 499 s
  PASS  constrained  19 of 19 items passed, 500 s
  PASS  clocks       10 of 10 items passed, 503 s
  PASS  sdc          22 of 22 items passed, 503 s
  PASS  power        3 of 3 items passed, 702 s
  PASS  ir           2 of 2 items passed, 868 s
  PASS  routing      6 of 6 items passed, 950 s
  PASS  rtl          7 of 7 items passed, 1036 s
  PASS  gatesim      20 of 20 items passed, 1191 s
  PASS  mutants      2 of 2 items passed, 1276 s
  PASS  lvs          11 of 11 items passed, 1276 s
  PASS  drc          3 of 3 items passed, 2108 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_cycles_per_fragment=512 bench_latency_cycles=624 synth_cells=79129 die_area_um2=6.0466e+06 core_area_um2=5.6923e+06 cell_area_um2=9.6734e+05 wire_length_um=5.9643e+06 power_mw=267.51 period_ns=9.09 setup_slack_ns=0.099833 hold_slack_ns=0.10483 timed_endpoints=56614 exceptions=8 excepted_endpoints=2592 max_delays_ns=9.09
  SIGNOFF PASS combiner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Items behind the main figures:

::

  slack      setup/func/ss_100C_1v60 0.099833 ns, u_lane[3].u_lane.u_lane_acc.bank_write_data[9]
             to u_lane[3].u_lane.u_lane_peak.q_high_square[13]
  slack      hold/func/ff_n40C_1v95 0.10483 ns, u_tap_file.g_word[30].word1[2] to
             u_tap_file.g_word[30].word0[2]/SCD
  slack      recovery/func/ss_100C_1v60 1.7412 ns, u_reset_sync.stage_second[10] to
             u_sweep_ctrl.restart_count[2]/RESET_B
  electrical slew/func/ss_100C_1v60 0 pins over; worst u_result_buffer SRAM addr1[2] 0.8355 ns (at most 1)
  electrical capacitance/func/tt_025C_1v80 0 pins over; worst u_lane[8] bank dout1[4] 21.85 fF (at most 27.56)
  clocks     slew/func/tt_025C_1v80 126.4 ps (at most 150), u_lane[1].u_lane.u_lane_peak.q_cross[11]/CLK
  clocks     port_skew/func/ss_100C_1v60 0.095008 ns (at most 0.5), mean arrival 3.741 ns
  ir         drop/VDD 1.1476 %, drop/VSS 1.1129 % (at most 3)
  power      267.5 mW on test=workload, mode func, tt_025C_1v80
  routing    0 of 103823 signal nets open, 0 violations, 0 shorts, 0 nets above met4
  lvs        compared 395784 instances, 103997 nets and 108 ports; 0 opens, 0 shorts
  drc        236 KLayout rules run, no marker
  mutants    27 of 30 caught (all), 16 of 20 (control, 1 set aside)
  coverage   861 of 863 lines, 333 of 334 branches

Revision B, v9: SIGNOFF PASS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/combiner_revb.toml --record`` (42 minutes), verdict
``SIGNOFF PASS combiner_revb: 30 passed; not applicable: rebuilt, levels, faults, record``.
Check lines of the run:

::

  PASS  lock         1 of 1 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 17 s
  PASS  bench        13 of 13 items passed, 49 s
  PASS  structure    6 of 6 items passed, 76 s
  PASS  grid         7 of 7 items passed, 110 s
  PASS  antenna      1 of 1 items passed, 151 s
  PASS  crossings    4 of 4 items passed, 160 s
  PASS  equiv        6 of 6 items passed, 232 s
  PASS  placement    4 of 4 items passed, 233 s
  PASS  coverage     3 of 3 items passed, 236 s
  PASS  macros       11 of 11 items passed, 240 s
  PASS  parasitics   3 of 3 items passed, 282 s
  PASS  electrical   19 of 19 items passed, 284 s
  PASS  slack        45 of 45 items passed, 289 s
  PASS  corners      12 of 12 items passed, 291 s
  PASS  exceptions   3 of 3 items passed, 414 s
  PASS  clocks       10 of 10 items passed, 415 s
  PASS  constrained  19 of 19 items passed, 415 s
  PASS  sdc          22 of 22 items passed, 415 s
  PASS  frozen       3 of 3 items passed, 498 s
  PASS  routing      6 of 6 items passed, 724 s
  PASS  power        3 of 3 items passed, 948 s
  PASS  ir           2 of 2 items passed, 1026 s
  PASS  gatesim      20 of 20 items passed, 1157 s
  PASS  rtl          7 of 7 items passed, 1221 s
  PASS  mutants      2 of 2 items passed, 1228 s
  PASS  lvs          11 of 11 items passed, 1340 s
  PASS  drc          3 of 3 items passed, 2207 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_cycles_per_fragment=512 bench_latency_cycles=624 synth_cells=79129 die_area_um2=5.8047e+06 core_area_um2=5.436e+06 cell_area_um2=9.7468e+05 wire_length_um=6.039e+06 power_mw=271.91 period_ns=9.09 setup_slack_ns=0.090213 hold_slack_ns=0.10983 timed_endpoints=56614 exceptions=8 excepted_endpoints=2592 max_delays_ns=9.09
  SIGNOFF PASS combiner_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Items behind the main figures:

::

  frozen     logic 0 changes; pins 0 changes; pin_order 0 changes (against revision A's final DEF)
  goals      die_area_um2 5.8047e+06 (at most 5.805e+06)
  slack      setup/func/ss_100C_1v60 0.090213 ns, u_sweep_ctrl.batch_count[0] to
             u_lane[8].u_lane.u_phase_gen.z[9]
  slack      hold/func/ff_n40C_1v95 0.10983 ns, u_tap_file.g_word[60].word0[17] to
             u_tap_file.g_word[60].word1[12]/SCD
  slack      recovery/func/ss_100C_1v60 0.91474 ns, u_reset_sync.stage_second[4] to
             u_lane[4].u_lane.u_lane_acc.bank_read_enable/RESET_B
  electrical slew/func/ss_100C_1v60 0 pins over; worst u_lane[8] bank addr1[6] 0.8444 ns (at most 1)
  electrical capacitance/func/tt_025C_1v80 0 pins over; worst u_lane[7] bank dout1[4] 18.26 fF (at most 27.56)
  clocks     slew/func/tt_025C_1v80 118.52 ps (at most 150), u_sweep_ctrl.pipe_index[7][3]/CLK
  clocks     port_skew/func/ss_100C_1v60 0.15679 ns (at most 0.5), mean arrival 3.952 ns
  ir         drop/VDD 1.1882 %, drop/VSS 1.1868 % (at most 3)
  power      271.9 mW on test=workload, mode func, tt_025C_1v80
  routing    0 of 105149 signal nets open, 0 violations, 0 shorts
  lvs        compared 363180 instances, 105342 nets and 108 ports; 0 opens, 0 shorts
  drc        236 KLayout rules run, no marker

Own layout checks, v9
~~~~~~~~~~~~~~~~~~~~~

``make layout-checks`` on the v9 layouts (clock skew and insertion, utilization and band density of
each revision, and the pin comparison between them):

==============================  ======================  ======================
Check                           Revision A              Revision B
==============================  ======================  ======================
Utilization, band density       35.2%, 39.3%            39.1%, 42.3%
Register clock skew (limit      0.280 ns, pass          0.264 ns, pass
0.30 ns), insertion             3.86 ns                 4.09 ns
Pin comparison                  106 signal pins alike in place and order
==============================  ==============================================

Sign-off reads the skew as 0.314 ns in revision A, over the project's 0.30 ns, where the
project's check reads 0.280 ns, and as 0.276 ns in revision B. The check extracts with the platform's rules and sign-off with the kit's
max rules, and the two price the tap-word branches and the free-running branches differently
(``clock_skew.rst``). The balance aims at the project's check.

Earlier sign-off, flow of commit 2313d76
----------------------------------------

Revision A, v8: SIGNOFF PASS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/combiner.toml --record`` (about 40 minutes, DRC most of it), verdict
``SIGNOFF PASS combiner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``
(``record`` is not compared in a recording run). Check lines of the run:

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  size         2 of 2 items passed, 19 s
  PASS  structure    6 of 6 items passed, 61 s
  PASS  bench        13 of 13 items passed, 68 s
  PASS  grid         7 of 7 items passed, 129 s
  PASS  crossings    4 of 4 items passed, 173 s
  PASS  antenna      1 of 1 items passed, 183 s
  PASS  coverage     3 of 3 items passed, 227 s
  PASS  equiv        6 of 6 items passed, 230 s
  PASS  placement    4 of 4 items passed, 238 s
  PASS  macros       11 of 11 items passed, 263 s
  PASS  parasitics   3 of 3 items passed, 325 s
  PASS  electrical   19 of 19 items passed, 327 s
  PASS  slack        45 of 45 items passed, 331 s
  PASS  corners      12 of 12 items passed, 333 s
  PASS  constrained  19 of 19 items passed, 685 s
  PASS  exceptions   3 of 3 items passed, 685 s
  PASS  clocks       10 of 10 items passed, 685 s
  PASS  sdc          22 of 22 items passed, 685 s
  PASS  power        3 of 3 items passed, 718 s
  PASS  routing      6 of 6 items passed, 799 s
  PASS  rtl          7 of 7 items passed, 842 s
  PASS  ir           2 of 2 items passed, 886 s
  PASS  gatesim      20 of 20 items passed, 926 s
  PASS  mutants      2 of 2 items passed, 1080 s
  PASS  lvs          11 of 11 items passed, 1475 s
  PASS  drc          3 of 3 items passed, 2316 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_cycles_per_fragment=512 bench_latency_cycles=624 synth_cells=79129 die_area_um2=6.0466e+06 core_area_um2=5.6923e+06 cell_area_um2=9.6146e+05 wire_length_um=5.9586e+06 power_mw=266.79 period_ns=9.09 setup_slack_ns=0.10067 hold_slack_ns=0.09665 timed_endpoints=56614 exceptions=8 excepted_endpoints=2592 max_delays_ns=9.09
  SIGNOFF PASS combiner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Items behind the main figures:

::

  slack      setup/func/ss_100C_1v60 0.10067 ns, u_lane[3].u_lane.u_lane_acc.bank_write_data[9]
             to u_lane[3].u_lane.u_lane_peak.q_high_square[13]
  slack      hold/func/ff_n40C_1v95 0.09665 ns, m_axis_tready to u_result_buffer.ready_seen
  slack      recovery/func/ss_100C_1v60 1.9244 ns
  electrical slew/func/ss_100C_1v60 0 pins over; worst an SRAM address pin at 0.8355 ns (at most 1)
  electrical capacitance/func/tt_025C_1v80 0 pins over; worst u_lane[8] bank dout1[4] 21.85 fF (at most 27.56)
  clocks     slew/func/tt_025C_1v80 107.67 ps (at most 150); port_skew ss 0.31735 ns (at most 0.5)
  ir         drop/VDD 1.1423 %, drop/VSS 1.1078 % (at most 3)
  power      266.8 mW on test=workload, mode func, tt_025C_1v80
  routing    0 of 102835 signal nets open, 0 violations, 0 shorts, 0 nets above met4
  lvs        compared 394864 instances, 103009 nets and 108 ports; 0 opens, 0 shorts
  drc        236 KLayout rules run, no marker

Revision B, v8: SIGNOFF PASS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/combiner_revb.toml --record`` (about 40 minutes), verdict
``SIGNOFF PASS combiner_revb: 30 passed; not applicable: rebuilt, levels, faults, record``.
Check lines of the run:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  size         2 of 2 items passed, 21 s
  PASS  bench        13 of 13 items passed, 54 s
  PASS  structure    6 of 6 items passed, 75 s
  PASS  crossings    4 of 4 items passed, 159 s
  PASS  antenna      1 of 1 items passed, 208 s
  PASS  grid         7 of 7 items passed, 235 s
  PASS  coverage     3 of 3 items passed, 263 s
  PASS  placement    4 of 4 items passed, 277 s
  PASS  macros       11 of 11 items passed, 308 s
  PASS  equiv        6 of 6 items passed, 322 s
  PASS  parasitics   3 of 3 items passed, 368 s
  PASS  electrical   19 of 19 items passed, 371 s
  PASS  slack        45 of 45 items passed, 379 s
  PASS  corners      12 of 12 items passed, 380 s
  PASS  exceptions   3 of 3 items passed, 507 s
  PASS  constrained  19 of 19 items passed, 507 s
  PASS  clocks       10 of 10 items passed, 508 s
  PASS  sdc          22 of 22 items passed, 508 s
  PASS  frozen       3 of 3 items passed, 594 s
  PASS  routing      6 of 6 items passed, 838 s
  PASS  gatesim      20 of 20 items passed, 840 s
  PASS  power        3 of 3 items passed, 887 s
  PASS  ir           2 of 2 items passed, 960 s
  PASS  mutants      2 of 2 items passed, 974 s
  PASS  rtl          7 of 7 items passed, 1192 s
  PASS  lvs          11 of 11 items passed, 1530 s
  PASS  drc          3 of 3 items passed, 2329 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_cycles_per_fragment=512 bench_latency_cycles=624 synth_cells=79129 die_area_um2=5.8047e+06 core_area_um2=5.436e+06 cell_area_um2=9.6825e+05 wire_length_um=6.0315e+06 power_mw=270.64 period_ns=9.09 setup_slack_ns=0.17319 hold_slack_ns=0.11546 timed_endpoints=56614 exceptions=8 excepted_endpoints=2592 max_delays_ns=9.09
  SIGNOFF PASS combiner_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Items behind the main figures:

::

  frozen     logic 0 changes; pins 0 changes; pin_order 0 changes (against revision A's final DEF)
  goals      die_area_um2 5.8047e+06 (at most 5.805e+06)
  slack      setup/func/ss_100C_1v60 0.17319 ns, u_lane[5].u_lane.tap[7] to u_lane[5].u_lane.u_rotator.q_high_sin[17]
  slack      hold/func/ff_n40C_1v95 0.11546 ns; recovery/func/ss_100C_1v60 1.0754 ns
  electrical slew/func/ss_100C_1v60 0 pins over; worst an SRAM address pin at 0.844 ns (at most 1)
  electrical capacitance/func/tt_025C_1v80 0 pins over; worst u_lane[7] bank dout1[4] 18.29 fF (at most 27.56)
  clocks     slew/func/tt_025C_1v80 113.89 ps (at most 150); port_skew ss 0.19803 ns (at most 0.5)
  ir         drop/VDD 1.1808 %, drop/VSS 1.1796 % (at most 3)
  power      270.6 mW on test=workload, mode func, tt_025C_1v80
  routing    0 of 104292 signal nets open
  lvs        compared 362649 instances, 104485 nets and 108 ports

Own layout checks, v8
~~~~~~~~~~~~~~~~~~~~~

``make layout-checks`` on the same layouts:

==============================  ======================  ======================
Check                           Revision A              Revision B
==============================  ======================  ======================
Utilization, band density       35.0%, 39.1%            38.8%, 42.0%
Register clock skew (limit      0.597 ns, FAIL          0.464 ns, FAIL
0.30 ns), insertion             2.49 ns                 2.58 ns
Same, wires read back           0.620 ns, FAIL          0.506 ns, FAIL
(commit b372879)                3.85 ns                 4.06 ns
Pin comparison                  106 signal pins alike in place and order
==============================  ==============================================

The first skew row was measured by a clock check that extracted the wires but did not read them
back, so the timer saw the tree without wire delay. The second row is the corrected check on the
same layouts.
