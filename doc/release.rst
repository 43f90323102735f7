Combiner releases
=================

Releases 1.0 to 1.2 of the combiner were a chain of layouts of both revisions. Release 1.0 was laid out
from its RTL, and each later one changed the routed layouts of the one before it by an ECO, so that the
layers it did not touch stayed as they were. Releases 1.3 and 1.4 are each laid out again from their RTL,
with the spare cells of release 1.2's plan put into the routed layouts. The ECO flow and the targets that
rebuild releases 1.0 to 1.2 are those of commit 6b02adf, whose ``make signoff`` builds each release in a
folder of its own under ``build/`` and holds it to its checksums below. Their scripts stay in ``flow/`` and
``tools/`` and are outside the build since release 1.3. Release 1.3 is rebuilt to its checksums by ``make
signoff`` at commit 52db119.

===============  ==========  ============================  ===========================
Release          Commit      Made by                       Made from
===============  ==========  ============================  ===========================
1.0              a8dd135     ``make signoff`` (6b02adf)     RTL, full flow
1.1              781ba5b     ``make signoff`` (6b02adf)     1.0, functional ECO
spare base       357b747     ``make signoff`` (6b02adf)     1.1, spare cells added
1.2              357b747     ``make signoff`` (6b02adf)     spare base, functional ECO
1.3              71d3246     ``make signoff`` (52db119)     RTL, full flow, spare cells
1.4              fcc5830     ``make signoff``               RTL, full flow, spare cells
===============  ==========  ============================  ===========================

``make signoff`` lays out both revisions of release 1.4 to GDS, writes their views and holds each
revision's GDS and LEF to the SHA-256 in ``runs/release_checksums.txt``, which ``make
release-checksums`` writes from the views in ``build/``. The GDS is written without time stamps, so a
rebuild gives the same file.

Release 1.4
-----------

Release 1.4 takes one RTL change and a new layout of both revisions by the flow of release 1.3. It is
commit fcc5830, and both revisions end SIGNOFF PASS with the release bars in its clean ``make signoff`` run
(runs ``reva-v16`` and ``revb-v16``, signoff 1.6d, 8 threads).

What changed and why
~~~~~~~~~~~~~~~~~~~~

* Drop in the cycle at which a bank frees. A stored fragment that was dropped (cut by the next header,
  ended by ``tlast`` before tap 63, or sent without ``tlast`` on tap 63) in the very cycle at which the
  bank it would take became free was loaded all the same. That exchange's report and later reports carried
  wrong data. The staging buffer now starts no delivery for a fragment that is dropped in that cycle, and a
  drop after the start still aborts the load. The latency figures are unchanged. The bench's
  ``backpressure`` run steps the dropping beat one edge at a time across that cycle for each kind of drop
  (``slow_free_*``), and fails on release 1.3's RTL at exactly that edge (``runs/rtl_changes.rst``).
* New layout. The change is in the staging buffer's start logic, and both revisions are laid out again from
  the RTL with release 1.3's floorplan, flow and 68 groups of spare cells, with no cell of the base layout
  moved by the spare stage (``make check-base-cells``). Every mask changes against release 1.3. The
  metal-only and functional ECO scripts of releases 1.1 and 1.2 were not needed and stay outside the build.

Sign-off figures
~~~~~~~~~~~~~~~~

The clean run started from a fresh clone of commit fcc5830 with an empty ``build/``. It laid out both
revisions from the RTL to GDS, held the spare stage to the base layout, built and checked their views and
held them to the checksums below, ran the sign-off command on each with the release bars, held the
delivered constraints' port slack to each run, and then ran every check of the project's own: 29 steps in 2 h 31 min, all passed
(``runs/signoff.rst``). Revision A passed all 30 applicable checks and revision B all 31, its comparison
with revision A (logic, pins and pin order, 0 changes) among them.

===============================  =====================  =================  ===================
Figure                           Release 1.3, A / B     Release 1.4, A     Release 1.4, B
===============================  =====================  =================  ===================
verdict                          PASS / PASS            PASS, 30 checks    PASS, 31 checks
setup, ss_100C_1v60              +0.229 / +0.040 ns     +0.413 ns          +0.124 ns
hold                             +0.060 / +0.104 ns     +0.043 ns          +0.110 ns
recovery                         +0.90 / +0.46 ns       +1.15 ns           +1.12 ns
shift setup                      +0.460 / +0.239 ns     +1.958 ns          +1.101 ns
IR drop                          1.19% / 1.26%          1.22%              1.31%
power                            257.1 / 257.7 mW       258.4 mW           259.6 mW
latency (bench)                  624, 627 or 628        624, 627 or 628    same netlist
utilization, routed              56.0% / 62.8%          56.5%              62.8%
clock-pin slew at tt, registers  138.2 / 133.2 ps       127.5 ps           128.8 ps
SRAM clock-pin slew at tt        75 / 54 ps             54 ps              72 ps
register skew, sign-off          0.217 / 0.228 ns       0.204 ns           0.221 ns
register skew, project's check   0.228 / 0.239 ns       0.214 ns           0.232 ns
cells, synthesized               76,525                 76,158             same netlist
===============================  =====================  =================  ===================

Checksums
~~~~~~~~~

``runs/release_checksums.txt`` holds these, with paths under ``build/``. Flow, constraints and floorplan
scripts are those of release 1.3, and the floorplan's 108 pins and 14 macros lie exactly where they lay in
release 1.3's floorplan. The LEFs differ from release 1.3's all the same. Their antenna areas follow the
routing, and the two files were not compared line by line.

===========================  ====================================================================
File                         SHA-256
===========================  ====================================================================
``views/reva/combiner.gds``  ``e79c2c98abb798e3aa8cf904ede246d79a907fe108ce0cf444c1cfc460dba419``
``views/reva/combiner.lef``  ``146b01171e559ff0dc27c80e2d902c7be9cda322aa6309ed42ef385779c96afa``
``views/revb/combiner.gds``  ``b6000eca4a66f30ec0f32fe4ba5d16e60b5041d3d4dc80fca0ae553128bbbe2d``
``views/revb/combiner.lef``  ``32fcfc5530fb76b25d43347f002a30b40adcb09d083d86f4a162224219236f51``
===========================  ====================================================================

Open in release 1.4
~~~~~~~~~~~~~~~~~~~

* Hold at the fast corner is +0.043 ns in revision A, on a scan data input in functional mode
  (``u_lane[5].u_lane.readback_delay1`` to ``u_sweep_ctrl.pipe_first[4]``, pin SCD). Revision B now meets
  setup by +0.124 ns.
* The new bench cases pause the dropped fragment after 15 taps only (63 where tap 63 has no ``tlast``),
  never give it markers, and run with ``m_axis_tready`` at 1. The window's centre comes from the bench's
  sweep start delay, and no aim confirms that a drop met the bank's release. ``make
  test-latency-bounds`` does not run them, and the run holds them to 640 cycles. The ``backpressure`` run
  now takes 503,343 cycles against its watchdog of 600,000.
* After detailed routing a few gcell edges of the band carry more wires than tracks, although the share
  over 90% meets the project's limit (worst edge 104.5% in revision A, 0.26% of edges over 90%).
* The bench's twelve runs took 38.6 to 56.5 s together, against the 40 s that the sign-off command asks
  for. It notes that this slows its gate-level and mutant runs, which passed.
* Carried from release 1.3: the aim for a header-only start held by ``load_done`` is met between stored
  discards (``discard_rows``), the paced-source case has five exchanges, the resets inside a delivery use
  one stored case, and the spares have not yet carried a metal-only change that met timing
  (``runs/metal_eco.rst``).
* Weaknesses carried from release 1.1: ``combiner.v`` without antenna diodes, the staging SRAM's proof
  caveat (its reads follow its writes by one cycle in the bench), reset skew simulated on the RTL only,
  and the equivalent mutants of the discard decision (``Open in release 1.1`` below).

Release 1.3
-----------

Release 1.3 takes one RTL change, a floorplan change and a new layout of both revisions. It is commit
71d3246 (rebuilt by ``make signoff`` at 52db119), and both revisions end SIGNOFF PASS with the release bars in its clean ``make signoff`` run
(runs ``reva-v15`` and ``revb-v15``, signoff 1.6d, 8 threads).

What changed and why
~~~~~~~~~~~~~~~~~~~~

* Latency of slow stored fragments. A stored fragment was delivered into the tap file only once complete,
  68 cycles after its last tap, so where a bank freed while it was still arriving its sweep started late.
  A final fragment stored behind a sweep and a waiting fragment, whose taps paused inside it, reported
  691 cycles after its earliest start, and a source paced at 511 cycles per fragment read 685. The bench
  did not time these cases. A stored fragment that is combined now starts as soon as its bank is free, and
  its reads follow its writes one cycle behind. Such a fragment reports 627 or 628 cycles after its
  earliest start, and every other case keeps 624. The bench times ``slow_first`` again and adds slow
  stored fragments, paced sources and cuts of a fragment whose delivery has started
  (``runs/rtl_changes.rst``).
* New layout. The change alters the staging buffer's read control, and release 1.2's ECO had left
  revision B's register skew at 0.334 ns, over the project's 0.30 ns. Both revisions are laid out again
  from the RTL with the flow of release 1.0, and ``flow/spares.tcl`` puts the same 68 groups of spare cells
  into the routed layouts, with no cell of the base layout moved (``make check-base-cells``). Releases 1.0
  to 1.2 are no longer rebuilt by ``make signoff``.
* West macros mirrored. The first layout failed the project's SRAM clock check in both revisions (lane 5's
  ``clk0`` 0.156 ns at tt in revision A, lane 0's 0.174 ns in revision B), since a ``clk0`` that faces the
  die margin is reached by a 400 um wire. Wider spacing on the clock net moved the router but left some
  pin over 0.150 ns in every run. Lanes 0 and 5 are now mirrored east to west, so their ``clk0`` faces the
  channel and its driver stands beside it, and every SRAM clock pin reads at most 75 ps
  (``runs/sram_clock.rst``).

Sign-off figures
~~~~~~~~~~~~~~~~

The clean run started from a fresh clone of commit 71d3246 with an empty ``build/``. It laid out both
revisions from the RTL to GDS, held the spare stage to the base layout, built and checked their views and
held them to the checksums below, ran the sign-off command on each with the release bars, held the
delivered constraints' port slack to each run, and then ran every check of the project's own: 29
steps in 2 h 15 min, all passed (``runs/signoff.rst``). Revision A passed all 30 applicable
checks and revision B all 31, its comparison with revision A (logic, pins and pin order, 0
changes) among them. Revision A has no frozen base, since release 1.3 is a new layout.

===============================  =====================  =================  ===================
Figure                           Release 1.2, A / B     Release 1.3, A     Release 1.3, B
===============================  =====================  =================  ===================
verdict                          PASS / PASS            PASS, 30 checks    PASS, 31 checks
setup, ss_100C_1v60              +0.203 / +0.205 ns     +0.229 ns          +0.040 ns
hold                             +0.107 / +0.107 ns     +0.060 ns          +0.104 ns
recovery                         +0.65 / +0.51 ns       +0.90 ns           +0.46 ns
shift setup                      +0.413 / +0.527 ns     +0.460 ns          +0.239 ns
IR drop                          1.25% / 1.31%          1.19%              1.26%
power                            261.7 / 260.6 mW       257.1 mW           257.7 mW
latency (bench)                  624                    624, 627 or 628    same netlist
utilization, routed              56.7% / not run        56.0%              62.8%
clock-pin slew at tt, registers  114.1 / 132.7 ps       138.2 ps           133.2 ps
SRAM clock-pin slew at tt        139 / 135 ps           75 ps              54 ps
register skew, sign-off          0.241 / 0.318 ns       0.217 ns           0.228 ns
register skew, project's check   0.253 / 0.334 ns       0.228 ns           0.239 ns
cells, synthesized               76,680                 76,525             same netlist
===============================  =====================  =================  ===================

Checksums
~~~~~~~~~

``runs/release_checksums.txt`` holds these, with paths under ``build/``. The LEFs differ from release
1.2's, since the obstructions follow the mirrored macros; the pins are release 1.2's.

===========================  ====================================================================
File                         SHA-256
===========================  ====================================================================
``views/reva/combiner.gds``  ``98cd04aece3bbb6f28faeda459068a4b7a819f5c15977dc48e6f3fb84ba317a8``
``views/reva/combiner.lef``  ``84bd64e1f673fe1d7e65afee47543c8252d5876513076050010140e5febb6b80``
``views/revb/combiner.gds``  ``9871933898b263a675ffc74d554695b516809ce1751013e7c9871e966f427251``
``views/revb/combiner.lef``  ``adcc62a07caff212c68fd445926ce4b009f12d44579e1de90e9c42e3fe779d9c``
===========================  ====================================================================

Open in release 1.3
~~~~~~~~~~~~~~~~~~~

* Revision B meets setup by +0.040 ns at sign-off, against +0.229 ns in revision A, so little is left
  for a later change on B. Its worst path runs from the sweep control's batch counter to lane 0's phase
  generator. Hold at the fast corner is +0.060 ns in revision A (+0.107 ns in release 1.2).
* After detailed routing a few gcell edges of the band carry more wires than tracks (worst 112% in
  revision B), although the share over 90% meets the project's limit (0.37%).
* The bench's twelve runs took 29 to 47 s together, against the 40 s that the sign-off command asks for.
  It notes that this slows its gate-level and mutant runs, which passed.
* The bench's aim for a header-only start held by ``load_done`` is met between stored discards
  (``discard_rows``), since the first-marked situation that ``slow_first`` reached no longer arises. The
  paced-source case has five exchanges, and the new resets use one stored case.
* Every mask changes against release 1.2, and the spares have not yet carried a metal-only change that met
  timing (``runs/metal_eco.rst``). The ECO flow of releases 1.1 and 1.2 is no longer run by the build.
* Weaknesses carried from release 1.1: ``combiner.v`` without antenna diodes, the staging SRAM's proof
  caveat (its reads now follow its writes by one cycle in the bench), reset skew simulated on the RTL
  only, and the equivalent mutants of the discard decision (``Open in release 1.1`` below).

Release 1.2
-----------

Release 1.2 puts spare cells into the base layers of both revisions and takes one RTL change into the
layouts. The spare base, which is release 1.1's layouts with the spares, is signed off on its own and
frozen. The change was to go in by metal and via layers alone, onto those spares, but no metal-only trial
met setup, so it goes in as a functional ECO on the spare base. Release 1.2 is commit 357b747, and both
revisions end SIGNOFF PASS with the release bars in its clean ``make signoff`` run (runs ``reva-v14`` and
``revb-v14``, signoff 1.6d, 8 threads).

What changed and why
~~~~~~~~~~~~~~~~~~~~

* Spare cells. Release 1.1 had none, so any late change cost new base layers. The spare base holds 68
  groups of 20 cells (1,360 cells, 14,974 um2, 1.5% of the cells), on a regular pitch over the band and the
  bay and denser at the sweep control, the staging buffer, the ingest, the result buffer and each lane
  (``plan.rst``, Spare cells).
* Latency behind stored discarded fragments. Release 1.1 delivered each stored fragment that was to be
  discarded into the tap file, 68 cycles each, so a final fragment behind seven to nine of them reported
  658 to 794 cycles (up to 828 behind more). A stored fragment that is to be discarded now passes on its
  header alone, decided from the sweep control's ``discard_unmarked`` (exchange closed, no fragment waiting
  in the tap file). No register is added. The bench holds every final fragment to 640 cycles with no listed
  miss, behind 1 to 16 stored discarded fragments at 0 and 8 idle cycles among other cases, and measures
  624 (``runs/rtl_changes.rst``, ``runs/latency_bound.rst``). An eighth design review worked the change
  through and found four points, all closed (``design_review.rst``).

The spare base
~~~~~~~~~~~~~~

``flow/spares.tcl`` put the spares into release 1.1's routed databases in free sites, with every cell of
release 1.1 locked, tied every spare input low through its group's tie cell, and routed the tie nets
incrementally with no router marker. Both revisions have the same groups, instance names and masters.
Sign-off's comparison with release 1.1 held ports, pins, pin order, outline, placement and the tree (the
spare flops, whose clocks are tied, excepted), and ``make check-base-cells`` holds that no cell of release
1.1 moved, changed or went.

==================================================  ======================  ======================
Figure                                              Revision A              Revision B
==================================================  ======================  ======================
sign-off (run with ``--record``)                    PASS, 30 checks         PASS, 30 checks
frozen: cells added, removed, resized, moved        1,360, 0, 0, 0          1,360, 0, 0, 0
frozen: nets rerouted                               984                     1,591
setup, hold (sign-off)                              +0.206, +0.107 ns       +0.200, +0.107 ns
utilization with spares, without unused spares      56.7%, 55.8%            63.5%, 62.5%
register skew (project's check)                     0.253 ns, 1.1: 0.254    0.282 ns, 1.1: 0.280
spares moved by legalization over 12 rows           61, up to 89 um         278, up to 211 um
==================================================  ======================  ======================

The spare base's sign-off reads release 1.1's RTL, whose bench holds the runs behind stored discarded
fragments to release 1.1's 828 cycles in place of 640 (``make signoff-base-A``, ``make signoff-base-B``).
``make signoff`` rebuilds the spare base and holds its GDS and LEF to the checksums below, but does not
sign it off again. The spares went in and were signed off after the metal-only trials below had been
mapped onto them. The plan and its settings were committed before any patch was mapped, and did not
change afterwards.

The ECO
~~~~~~~

Three metal-only trials on revision A fitted the patch on 37 to 49 spares but missed setup by 8.27, 6.77
and 4.13 ns, because the staging buffer's three groups hold too few cells for the cone and the rest came
from groups up to 450 um away (``runs/metal_eco.rst``). That record is the evidence for the next spare
plan, and the metal-only ECO is listed as not met. The trials' patch was also incomplete, as the
equivalence proofs showed on the first functional ECO. The change then went in as a functional ECO on
the spare base, in which every data input of the staging buffer takes its cone from the new synthesis
with no net matched by value, mapped again for the layout's own timing (``runs/functional_eco.rst``).

=============================================  =================  =================
Figure                                         Revision A         Revision B
=============================================  =================  =================
data inputs of the staging buffer taken whole  254                254
cells added by the patch                       246                246
cells removed, no longer driving anything      636                658
ECO's setup after the patch and after repair   -13.80, +0.081 ns  -14.95, +0.068 ns
frozen against the spare base: added,          725, 636, 6, 13    785, 658, 9, 71
removed, resized, moved cells
frozen: nets rerouted                          2,593              4,322
=============================================  =================  =================

Both layouts are proved equal to the new RTL by the equivalence checker and by sign-off's ``equiv`` and
``rtl`` checks, and revision B keeps revision A's logic, pins and pin order.

Sign-off figures
~~~~~~~~~~~~~~~~

The clean run started from a fresh clone of commit 357b747 with an empty ``build/``. It rebuilt releases
1.0 and 1.1 and the spare base and held each to its checksums, took both revisions to release 1.2 by the
functional ECO and on to GDS, held those to their checksums too, built and checked their views, ran the
sign-off command on each with the release bars, and then every check of the project's own: 36 steps in 2 h 24 min
(``runs/signoff.rst``). All passed but ``layout-checks``, which failed on revision B's register skew
(below). Revision A passed all 31 applicable checks, its comparison
with its spare base among them, and revision B all 31, its comparison with revision A (logic, pins and
pin order, 0 changes) among them. Revision B's comparison with its own spare base passed in a run of its
own.

===============================  =====================  =================  ===================
Figure                           Release 1.1, A / B     Release 1.2, A     Release 1.2, B
===============================  =====================  =================  ===================
verdict                          PASS / PASS            PASS, 31 checks    PASS, 31 checks
setup, ss_100C_1v60              +0.206 / +0.203 ns     +0.203 ns          +0.205 ns
hold                             +0.107 / +0.107 ns     +0.107 ns          +0.107 ns
recovery                         +0.66 / +0.55 ns       +0.65 ns           +0.51 ns
shift setup                      +0.437 / +0.599 ns     +0.413 ns          +0.527 ns
IR drop                          1.25% / 1.31%          1.25%              1.31%
power                            261.5 / 260.3 mW       261.7 mW           260.6 mW
latency (bench)                  624, up to 828 (miss)  624                same netlist
utilization, routed              55.8% / 62.5%          56.7% with spares  not run in this run
clock-pin slew at tt, registers  114.1 / 138.1 ps       114.1 ps           132.7 ps
register skew, sign-off          0.242 / 0.267 ns       0.241 ns           0.318 ns
register skew, project's check   0.254 / 0.280 ns       0.253 ns           0.334 ns, over 0.30
cells, synthesized               76,483                 76,680             same netlist
===============================  =====================  =================  ===================


Checksums
~~~~~~~~~

The record holds these, with paths under ``build/``. The spare base's LEF of revision B is release 1.1's
file, and release 1.2's LEFs are the spare base's, since neither ECO moved a pin or a blockage there.

============================================  ==================================================================
File                                          SHA-256
============================================  ==================================================================
``release-1.2-base/views/reva/combiner.gds``  ``e75301c6157915da8effea94800cbcfd784c0a7d723786f64fca82d9c9928a93``
``release-1.2-base/views/reva/combiner.lef``  ``f8d8c81f6c84d8e9a98e9b01ce83a07dd0eb86691bfe8b876a89b8f1162773b1``
``release-1.2-base/views/revb/combiner.gds``  ``2dabf6c3cacf3fe8698fee65bba19055e800749400e174b13ac6d6ff41ea5879``
``release-1.2-base/views/revb/combiner.lef``  ``4e18f89517566e14b269a806e80b47f20df525ed12d0ca0a56c0083b2a9bebf0``
``views/reva/combiner.gds``                   ``70ded34ba61c94bab807bf084147551bcebc0c45a7ae2c4dce065570fcb14a3b``
``views/reva/combiner.lef``                   ``f8d8c81f6c84d8e9a98e9b01ce83a07dd0eb86691bfe8b876a89b8f1162773b1``
``views/revb/combiner.gds``                   ``09a1b14eb59d935912f63b5fb7403ca1a4dc1165ffbc650be17c26552ed2d6af``
``views/revb/combiner.lef``                   ``4e18f89517566e14b269a806e80b47f20df525ed12d0ca0a56c0083b2a9bebf0``
============================================  ==================================================================

The test command passed in a fresh clone of commit f66665f with an empty HOME, as CI runs it: 26 passed,
0 failed, in 52 minutes beside other runs. Commit 357b747 changes only the checksum record and Makefile
comments from it.

Open in release 1.2
~~~~~~~~~~~~~~~~~~~

* The metal-only ECO is not met. Its best trial missed setup by 4.13 ns (``runs/metal_eco.rst``).
* Revision B's margins, reported at each stage: setup +0.203 ns in release 1.1, +0.200 ns in the spare
  base and +0.205 ns in release 1.2 by sign-off; register skew 0.280, 0.282 and 0.334 ns by the
  project's check against its 0.30 ns limit, so release 1.2 gives the skew margin away and the clean
  run's ``layout-checks`` step failed on it. Sign-off reads 0.318 ns and passes. The cause is not yet
  analysed; the ECO rerouted 4,322 nets of revision B, and its repair rounds ran to the fourth.
* The patch derivation finds changed registers on random patterns and reuses nets matched by value. That
  missed a rare change of the staging buffer, which the equivalence proofs then found. The staging buffer
  is now taken whole (``--exact``); in any other unit only the proofs would catch such a miss.
* The metal-only trials were mapped onto the spares before the spare base was signed off, and the spare
  base's sign-off ran with ``--record`` and without ``--release``, which the command does not take
  together. Its spares were legalized up to 211 um from their planned points in revision B.
* Release 1.1's weaknesses stand: lane 0's SRAM clock pin in revision B, ``combiner.v`` without antenna
  diodes, the staging SRAM's proof caveat, reset skew simulated on the RTL only, and the equivalent
  mutants of the discard decision (``Open in release 1.1`` below). The ECO's copied cells keep the sizes
  that synthesis and repair gave them.

Release 1.1
-----------

Release 1.1 is release 1.0's layouts of both revisions with one functional change, taken in by an ECO on
their routed databases. It is commit 781ba5b, and both revisions end SIGNOFF PASS with the release bars
in its clean ``make signoff`` run (runs ``reva-v13`` and ``revb-v13``, signoff 1.6d, 8 threads). The
delivered views are the same files as in release 1.0, written again from the new layouts.

What changed and why
~~~~~~~~~~~~~~~~~~~~

Release 1.0 reported a final fragment up to 691 cycles after its last tap when its header came right
after the last beat of another fragment or cut one short, and the design reviews of the fix found the same
delay, up to 830 cycles, behind discarded fragments. None of these fragments waits behind another
fragment's sweep, so the bound of 640 cycles holds for them.

* The direct-path decision of the staging buffer reads the bank that the next load takes, so a fragment
  goes straight into the tap file in the cycle of the previous load's end.
* A discarded fragment frees its bank at once. The next load takes it, and a fragment that the sweep takes
  next and that is to be discarded goes in the cycle of its own ``load_done``, decided one cycle ahead in
  a new register, ``u_sweep_ctrl.doomed``.

Four design reviews worked the change through (``design_review.rst``). The bench holds every final
fragment to 640 cycles in every run whose output is held ready, among them ``latency_recovery`` at 0 to 8,
16, 64 and 200 idle cycles and the reviews' cases behind discarded fragments, and measures 624 for each
(691 to 830 on the RTL of release 1.0). ``make test-latency-bounds`` fails the bench at 623 and passes it
at 624 (``runs/latency_bound.rst``). The change is recorded in ``runs/rtl_changes.rst``, and the
specification states the plain bound again.

The ECO
~~~~~~~

The patch of 338 cells and one register was derived by script from the new RTL's synthesis and applied to
each revision's routed database of release 1.0, rebuilt to its checksums in ``build/release-1.0`` on the
way. It was placed and routed incrementally and repaired only where it touched (``runs/functional_eco.rst``,
``plan.rst``). The frozen figures are sign-off's comparison of each revision's final layout with its
release 1.0 layout, which held ports, pins, pin order, outline and clock tree (the new register excepted).

================================================  =================  =================
Figure                                            Revision A         Revision B
================================================  =================  =================
register inputs whose function changed            148                148
cells added by the patch, new register included   338                338
cells removed, no longer driving anything         311                316
ECO's own setup after the patch and after repair  -10.68, +0.083 ns  -12.21, +0.064 ns
frozen: added, removed, resized, moved cells      727, 311, 55, 21   798, 316, 57, 46
frozen: nets rerouted                             2,311              3,063
================================================  =================  =================

Both patched layouts are proved equal to the new RTL by the equivalence checker and by sign-off's
``equiv`` and ``rtl`` checks, and revision B keeps revision A's logic, pins and pin order.

Sign-off figures
~~~~~~~~~~~~~~~~

The clean run started from a fresh clone with an empty ``build/``. It rebuilt release 1.0 and held it to
its checksums, took both revisions to release 1.1 by the functional ECO and on to GDS, built and checked
their views, ran the sign-off command on each with the release bars, and then every check of the
project's own, 29 steps in 1 h 43 min (``runs/signoff.rst``). Its reports are in the clone's
``build/signoff/``, excerpts in ``runs/signoff.rst`` and ``runs/functional_eco.rst``, and the figures in
``runs/signoff.csv``.

27 steps passed. The other two stopped on faults of the project's record scripts, not of the design.
``port-slack-B`` did not follow revision B's configuration into the file it includes, and ``worst-paths``
took the release 1.0 layout that the run compares with for a second layout of revision A. After the fixes
(commit 4d3f690 and the next) both passed on the same build, with 6,212 port paths within 0.05 ps of
sign-off's. Revision A passed all 31 applicable checks, its comparison with its release 1.0 layout among
them, and revision B all 31, its comparison with revision A (logic, pins and pin order, 0 changes) among
them. Revision B's comparison with its own release 1.0 layout passed in a run of its own.

===============================  ====================  =======================  =======================
Figure                           Release 1.0, A / B    Release 1.1, revision A  Release 1.1, revision B
===============================  ====================  =======================  =======================
verdict                          PASS / PASS           PASS, 31 checks          PASS, 31 checks
setup, ss_100C_1v60              +0.209 / +0.313 ns    +0.206 ns                +0.203 ns
hold                             +0.107 / +0.107 ns    +0.107 ns                +0.107 ns
shift setup                      +0.466 / +0.892 ns    +0.437 ns                +0.599 ns
IR drop                          1.25% / 1.31%         1.25%                    1.31%
power                            261.3 / 260.0 mW      261.5 mW                 260.3 mW
latency (bench)                  624, 691 in recovery  624                      same netlist
utilization, placed              52.9% / -             -                        -
utilization, routed              - / 62.3%             55.8%                    62.5%
clock-pin slew at tt, SRAMs      139 / 135 ps          139 ps                   135 ps
register skew, sign-off / check  -                     0.242 / 0.254 ns         0.267 / 0.280 ns
headroom, global                 -                     0.00% / 0.00%            0.00% / 0.00%
headroom, routed                 0.03% / 0.42% (A),    0.04% / 0.42%            0.08% / 0.13%
                                 0.07% / 0.11% (B)
cells, synthesized               76,201                76,483                   same netlist
===============================  ====================  =======================  =======================

The SRAM clock-pin slew is the project's own reading (``make check-clock``), since sign-off's clock-pin
check covers the flops only. Headroom is the share of gcell edges over 90% of their tracks, across and
upright.

Checksums
~~~~~~~~~

The record holds these, with paths under ``build/``. Revision A's LEF is the same file as in release 1.0,
since the ECO moved no pin and no blockage.

=========================================  ==================================================================
File                                       SHA-256
=========================================  ==================================================================
``release-1.1/views/reva/combiner.gds``    ``836475d974e59ca75b69e6336dba4876281614c0ac2c609b523096b7abe2cd4f``
``release-1.1/views/reva/combiner.lef``    ``e571fc2be7c23b7efd95a8b8be7dc8deb9a6cefbdb1fe8623e4985b66e8d0ef2``
``release-1.1/views/revb/combiner.gds``    ``f72d1e5a66a86474e48d35d772f76dd88c63bbddcfe76ce3814983b88f432955``
``release-1.1/views/revb/combiner.lef``    ``4e18f89517566e14b269a806e80b47f20df525ed12d0ca0a56c0083b2a9bebf0``
=========================================  ==================================================================

The test command passed in a fresh clone of commit 3e8f77a with an empty HOME, as CI runs it: 22 passed,
0 failed, in 36 minutes, beside the sign-off run.

Open in release 1.1
~~~~~~~~~~~~~~~~~~~

* Listed miss. Fragments discarded while both tap-file banks are busy are stored and delivered into the
  tap file one at a time, 68 cycles each. A final fragment behind seven, eight or nine of them reports
  658, 726 or 794 cycles after its earliest start, over the 640-cycle bound (behind six it reads 624). The
  bench held the case at these figures and failed above them. Scratch runs later read up to 828 behind 10
  to 20 (``runs/rtl_changes.rst``). Removing it needs discards decided in the staging buffer ahead of
  delivery, which release 1.2 does.
* SRAM clock pins facing the die margin. Lane 0's ``clk0`` in revision B read 0.138, 0.161 and 0.135 ns
  in three runs of the same SRAM clock code, since two thirds of its load is coupling to the port 0 wires
  that share the margin. No step of the flow holds it (``runs/sram_clock.rst``).
* The functional ECO's copied cells keep the sizes of synthesis, and repair mends their slews in its
  rounds. Three parts of the registered discard decision change no behaviour, so a mutant of them would
  survive as an equivalent one (``design_review.rst``, X2).
* ``combiner.v`` leaves out the antenna diodes, and the models are compared with the layout at one slew
  and load only (``integration.rst``, Known weaknesses).
* The proof of the staging SRAM's clock-phase mutant holds under the bench's macro model, and the property
  that the staging buffer never reads the word it writes in the same cycle stayed undecided
  (``runs/mutant_proofs.rst``). In the bench's runs the distance is at least 64 cycles
  (``runs/sram_gaps.rst``).
* The reset release skewed by one edge between parts is simulated on the RTL only, for 30 of the 4,096
  masks (``runs/reset_skew.rst``).
* Revision B's setup slack fell from +0.313 ns in release 1.0 to +0.203 ns, on a path from the sweep
  control's parameter batch counter, whose cones the patch replaced, to lane 3's phase generator. Its
  register clock skew rose from 0.248 to 0.280 ns by the project's check, against its limit of 0.30 ns
  (``runs/functional_eco.rst``).

Rebuilding release 1.1
~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout of commit 781ba5b, or of a later one up to f2cff3d, which change only documents, run
records, the checksum record and the record scripts ``scripts/port_slack.py`` and
``scripts/worst_paths.py``, run ``make signoff``. It rebuilds release 1.0 in ``build/release-1.0`` and
holds it to its checksums, derives and applies the functional ECO, takes both revisions to GDS and runs
every check, as in release 1.0.

At commit 6b02adf, ``make release-1.1`` builds it in ``build/release-1.1`` on release 1.0's routed
layouts in ``build/release-1.0``, from the RTL with ``rtl/release_1.2.diff`` taken back out, and holds its
GDS and LEF to the record.

Release 1.0
-----------

Release 1.0 delivers the delay-Doppler fragment combiner, ``combiner``, in sky130hd at 110 MHz, in both
outlines from one stitched netlist: revision A for the chip's current floorplan, and revision B with the
north edge 4% of the die height lower for the grown north neighbour. It is the design and layouts of
commit a8dd135, and both revisions end SIGNOFF PASS in its clean ``make signoff`` run (runs ``reva-v12``
and ``revb-v12``). ``signoff run --release`` on both configurations then ended SIGNOFF PASS with nothing
open (30 and 31 checks, ``runs/signoff.rst``). How the chip places, powers, clocks and times the block is
in ``integration.rst``, and what is seen at its ports is in ``interface.rst``.

Specification against the sign-off runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures are those of runs ``reva-v12`` and ``revb-v12`` (``runs/signoff.rst``), with the views built
from their layouts. The views are listed in ``integration.rst``.

===============================  ================================  ====================  ====================  ================
Target                           Specification or limit            Revision A            Revision B            Status
===============================  ================================  ====================  ====================  ================
Sign-off verdict                 SIGNOFF PASS                      PASS, 30 checks       PASS, 31 checks       met
                                                                                         (``frozen`` among
                                                                                         them)
Clock, ss_100C_1v60              110 MHz (9.09 ns), setup          +0.209 ns             +0.313 ns             met
                                 slack at least 0
Hold, all corners                slack at least 0                  +0.107 ns             +0.107 ns             met
Throughput,                      at most 512                       512.0                 same netlist          met
``cycles_per_fragment``
Latency, ``latency_cycles``      at most 640, 691 after a          624, and 691 in the   same netlist          met
                                 fragment with no idle cycle       recovery case
Starting utilization             50% in A, about 57% in B          49.8% at the          62.3% routed          met
                                                                   floorplan
Die area goal                    A at most 4,988,000 um2,          4,987,563 um2         4,788,074 um2         met
                                 B at most 4,789,000 um2
Static IR drop, worse rail       at most 3% per rail               1.25% (``VDD``)       1.31% (``VDD``)       met
Cells                            about 80,000                      76,201 (``LANES``     same netlist          met
                                                                   = 9)
SRAM clock-pin slew,             at most 150 ps, sign-off's        139 ps                135 ps                met
tt_025C_1v80                     limit for the flops
Routing headroom in the band     at most 2% of gcell edges over    0.03% across, 0.42%   0.07% across, 0.11%   met
                                 90% of their tracks, no edge      upright after         upright after
                                 over its tracks after global      detailed routing      detailed routing
                                 routing
===============================  ================================  ====================  ====================  ================

The cell count is sign-off's count of the synthesized netlist. The headroom limits are the project's,
derived in ``plan.rst``, and are held by ``make check-headroom`` on the global and the detailed route.

Checksums
~~~~~~~~~

The record holds these, with paths under ``build/``.

=========================================  ==================================================================
File                                       SHA-256
=========================================  ==================================================================
``release-1.0/views/reva/combiner.gds``    ``0fa9aa96a66005978877bb59d0ec18b36ee35a6c842bead08299ed9eb1d4556c``
``release-1.0/views/reva/combiner.lef``    ``e571fc2be7c23b7efd95a8b8be7dc8deb9a6cefbdb1fe8623e4985b66e8d0ef2``
``release-1.0/views/revb/combiner.gds``    ``f5f0025d442cfbe33d125295cdbb28ba09d68dcce85b493dce4dc9eb86d234fa``
``release-1.0/views/revb/combiner.lef``    ``af33114ad96ae8b215220fb05f10ce5bb18e48988f98b1a0c0d9207f8d870ca4``
=========================================  ==================================================================

Fresh clones of commits db2fcc4 and a8dd135 gave the same GDS of both revisions and the same LEF of
revision A byte for byte. The test command in a fresh clone of commit 5309c54 with an empty HOME passed
(20 passed, 0 failed, 43 minutes beside the release runs), rebuilt revision A's GDS and LEF to the
recorded checksums, and both revisions' ECO layouts byte for byte.

Open in release 1.0
~~~~~~~~~~~~~~~~~~~

Release 1.1 closes the latency case and the delivered constraints. The other items stand in release 1.1.

* SRAM clock pins facing the die margin. Lane 0's ``clk0`` in revision B read 138, 161 and 135 ps in
  three runs of the same flow. It passes in the released layouts, but no step of the flow holds it.
* Latency after a header with no idle cycle. A final fragment whose header follows another fragment's last
  beat in the next cycle, or cuts a fragment short, goes through the staging SRAM and reports up to 691
  cycles after its last tap, over the 640 that hold without contention. The specification of release 1.0
  stated it, and the bench held these fragments to 691 cycles.
* Delivered constraints. They counted the port budgets from the views step's mean clock arrival, without
  derate, where sign-off counts them from a reference register's derated arrival. Port slack read with
  them differed from sign-off's by about 0.15 ns (revision A, slow corner: worst input setup 0.51 ns
  against 0.36 ns, on the layouts before these), and the views step's mean arrivals lay 40 to 107 ps below
  sign-off's.
* Model accuracy. The models are compared with the layout at one input slew (0.1 ns) and one output load
  (0.010 pF), on the layout tool's timing, and were within 12 ps there. Slow and fast timing through the
  SRAMs rests on their typical Liberty with a 10% derate and is an estimate.
* The proof of the staging SRAM's clock-phase mutant holds under the bench's macro model only, and the
  reset release skewed by one edge is simulated on the RTL for 30 of the 4,096 masks.

Rebuilding release 1.0
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 is rebuilt from a clean checkout of commit a8dd135, or of any later commit up to 55b5526 that
changes only documents and run records, with an empty ``build/``, on a machine that has the sign-off
command, OpenROAD, OpenROAD-flow-scripts, KLayout, Verilator, Python 3 and the sky130A kit with its SRAM
macros, and the tools listed in ``tools/README.rst``::

    make signoff

It lays out both revisions to GDS, ECOs included, builds and checks the views of both, runs the sign-off
command on each revision and then the project's own checks. Each step is logged under
``build/signoff_steps/``, and the last line reads ``N passed, N failed``. Sign-off's reports are in
``build/signoff/combiner/`` and ``build/signoff/combiner_revb/``, and the views in ``build/views/reva/``
and ``build/views/revb/``.

Commit 6b02adf rebuilds it with ``make release-1.0`` in ``build/release-1.0``, from the RTL with
``rtl/release_1.2.diff`` and ``rtl/release_1.1.diff`` taken back out, and hold its GDS and LEF to the
record.

RTL freeze
----------

The RTL was frozen at commit 83357c4 (``runs/rtl_freeze.rst``). From there on an RTL change needs a reason
from a report, a review or a failing test, recorded in ``runs/rtl_changes.rst``. Four have been made
since: the tap file loads by shifting, each lane registers the peak index, release 1.1's direct-path
decision and discard, and release 1.2's header-only pass of stored discarded fragments. Each release's
change reaches the layouts by an ECO on the routed databases of the release before, and its diff is kept
in ``rtl/`` so that the earlier releases rebuild from their own RTL. ``rtl/release_1.1.diff`` holds the
changes since release 1.0 (commit a8dd135) and ``rtl/release_1.2.diff`` those since release 1.1 (commit
781ba5b). Both were written by ``make rtl-diff`` of their commits.

Test command and sign-off run
-----------------------------

``make test``, which CI runs, checks the reference model and the generated cases, runs the sign-off
command's lock, design, bench, coverage and mutant checks and the bench at a latency limit one below what
it reaches and at exactly that. It lays out both revisions at full size through detailed routing, their
ECO stage and the spare stage, and holds the spare stage to the base layout. It then runs the sign-off
command's early check on the placed layout, the floorplan and scan check, the seen-to-fail tests of the
project's own checks, the routed check and routing headroom of each revision and the headroom check's
planted faults, the equivalence of each revision's layout netlist to the RTL, the scan shift through all
16 chains of each revision, the four-state reset simulation, the bench with the reset release skewed by
one edge between parts and its seen-to-fail case, the unit proofs of the surviving mutants and their
planted faults, the SRAM read-after-write distance and its seen-to-fail case, and revision A's GDS with
its hand-off views and their check. It ends with a line ``N passed, N failed``.

``make signoff`` lays out both revisions from a clean checkout to GDS, holds the spare stage to the base
layout, builds and checks the hand-off views of both and holds them to the release checksums, runs the
sign-off command on each with the release bars, holds the delivered constraints' port slack to each
sign-off run, and then runs every check of the project's own: the floorplan and scan check and its
planted faults, the routed check of each revision, the clock check (register skew and insertion at ss,
SRAM clock-pin slew at tt), utilization, routing headroom and pin comparison of both revisions, layout
equivalence and scan shift of both, the reset simulations, the mutant proofs, the SRAM read-after-write
distance and the worst-paths record. Each step is logged under ``build/signoff_steps/``, and it ends with
``N passed, N failed``. Other targets are listed in the Makefile.

The project's own checks are each seen to fail once on a bad input: scan shift through all 16 chains of
both revisions, four-state reset simulation, reset release skewed by one edge between parts, SRAM
read-after-write distance, latency bounds, the sweep control's registered discard decision, pin
comparison between the revisions, base-cell comparison of the spare stage, register clock skew and SRAM
clock-pin slew, utilization, routing headroom, floorplan and scan check, routed-layout check, hand-off
views check with its model comparison and stand-alone constraints, and port slack against sign-off.

Release 1.1's test command laid out release 1.0 in ``build/release-1.0`` and took both revisions to
release 1.1 by the functional ECO. Its ``make signoff`` rebuilt release 1.0, took both revisions to
release 1.1 and compared revision B with its release 1.0 layout.
