Functional ECOs
===============

Release 1.2
-----------

Release 1.2 takes its RTL change (``runs/rtl_changes.rst``, header-only discards) into the spare base of
both revisions by a functional ECO, since none of three metal-only trials met setup
(``runs/metal_eco.rst``). The stage is release 1.1's (``flow/functional_eco.tcl``), with the unused spares
left out of the comparison and the cone mapped again by synthesis for the layout's own timing
(``doc/plan.rst``, Metal-only ECO). The figures are from the ECO runs ``feco-a3`` and ``feco-b3``
(``runs/runs.csv``).

===========================================  =================  =================
Figure                                       Revision A         Revision B
===========================================  =================  =================
register and SRAM inputs taken as endpoints  254                254
of them, changed on the random patterns      8                  8
cells of the cone, copied from synthesis     250                250
cells of the cone, mapped again              246                246
cells removed, no longer driving anything    636                658
ECO's setup, spare base                      +0.08 ns           +0.06 ns
ECO's setup after the patch                  -13.80 ns          -14.95 ns
ECO's setup and hold, round kept             +0.081, +0.108 ns  +0.068, +0.114 ns
round kept, of five                          3                  4
===========================================  =================  =================

Every data input of the staging buffer's registers and of its SRAM is an endpoint (``--exact``), for the
reason below, and on the random patterns eight of them change: ``stage_ready``, ``load_done``,
``read_enable``, both bits of ``read_slot`` and the three of ``occupied``. Both revisions take the same
246 cells wired to the same logic (``make check-patches``), and the other revision's database is read for
the cone's timing, so both map it alike. The removed cells are the staging buffer's old logic and the
repair buffers on it. The repair rounds add their own buffers and sizes, which sign-off's ``frozen``
comparison counts (``runs/signoff.rst``).

The first try applied the cone as synthesis built it. After three repair rounds ``stage_ready`` was still
0.88 ns short on revision A (24 cells copied, 29 mapped)::

  u_stage_buffer.read_slot[1]$_DFFE_PP0P_/Q       0.803   4.849
  _075209_/X (mux4_2)                             1.282   7.679
  eco12_116431/SUM (fa_2)                         1.243  10.912
  eco12_116480/SUM (fa_2)                         1.072  12.355
  u_stage_buffer.stage_ready$_DFF_PP0_/D                 12.702
  data required time                                     11.820
  slack                                                  -0.882 (VIOLATED)

The header-only decision reads the oldest header's first-marker bit through ``read_slot``, and its slot
release now feeds the occupancy adder, two full adders deep, ahead of ``stage_ready``. Synthesis had timed
the path without wires. Mapped again for the arrival and required times of the spare base, with 0.5 ns
kept for wires, the cone took 29 cells, put the late decision at the end of the adder, and the ECO ended at
+0.083 ns on revision A and +0.051 ns on revision B by its own reading. With the complete patch of 250
cells below, 0.5 ns left revision A -0.57 ns short after repair, through two full adders of the occupancy
count again, and 1.5 ns kept for wires gave +0.081 ns. Revision B then met setup in its third round with
four slew misses, so five rounds are allowed and its fourth is kept. The first try also shared release
1.1's ``feco_`` prefix, so its new nets met release 1.1's nets of the same names and closed 12 loops
(-62 ns). New names now take ``eco12_``, and the derivation refuses names that the layout has
(``make test-patch-prefix``).

The first clean sign-off run of release 1.2 then failed ``equiv``, ``rtl`` and ``gatesim`` on revision A:
24 registers of the staging buffer (``complete[0]``, ``load_start``, ``load_k``, ``load_drops``,
``read_tap`` and others) kept release 1.1's next state, and three bench runs on the routed netlist gave
other reports. The equivalence checker agreed (24 points that differ). Their new function differs from
the old only where a fragment that is to be discarded ends its store with nothing else stored and the
delivery may start, a condition of a dozen inputs that the 8,192 random patterns never met, nor 65,536
patterns biased towards 1 in 8 and 7 in 8 in a trial run. The nets of the new delivery start also matched
the old ones by value, so the patch reused them. The derivation now takes every data input of the staging buffer as an endpoint and copies its cone from the
new synthesis without matching any net by value (``--exact u_stage_buffer.``, ``flow/metal.mk``). Its
correctness then rests on the copied cones alone, which the equivalence proofs check.

Release 1.1
-----------

Release 1.1 takes the RTL change of ``runs/rtl_changes.rst`` (direct-path decision, bank pointers after a
discard, the discard in its own ``load_done`` cycle) into the layouts of release 1.0 by a functional ECO on
their routed databases (``doc/plan.rst``, Functional ECO). The figures below are from the clean ``make
signoff`` run of commit 781ba5b (runs ``reva-v13`` and ``revb-v13``, ``runs/signoff.rst``), whose release
1.0 layouts rebuilt to the checksums of ``runs/release_checksums.txt``.

Patch
-----

``flow/functional_patch.py`` compared every register, clock-gate and SRAM input of each revision's 1.0
database with the synthesized new RTL on 8,192 random patterns. The patch is the same on both revisions
(``make check-patches``).

===========================================  =============  =============
Figure                                       Revision A     Revision B
===========================================  =============  =============
register inputs whose function changed       148            148
new register (``u_sweep_ctrl.doomed``)       1              1
cells added by the patch                     338            338
nets reused by their values                  76             76
nets reused through a new inverter           36             36
cells that then drove nothing, removed       311            316
===========================================  =============  =============

The changed inputs are the header FIFO's write enables and data (64), the delivered header (16), the
staging buffer's counts and direct-path flag (5), and in the sweep control the bank flags and pointers, the
counts of a discard (drops, overflows, discards, fragments, restarts) and the parameter batch's controls. The
counts and batch controls read ``discard_now``, which now also takes ``discard_done``. In the patch's random
patterns the new register is a free input, so every cone that reads it differs from the layout's and is
copied, even where the two agree in the states the design reaches. The removed cells differ between the
revisions where release 1.0's repair sized, inverted or buffered the old cones differently: revision A
removes 303 logic cells and 8 buffers, revision B 290 logic cells and 26 buffers.

Stage
-----

The stage ran on each revision's routed database (``5_route.odb`` of release 1.0) in about two minutes at
8 threads (clean run of commit 781ba5b). Slack is the ECO's own reading at ss_100C_1v60 on the open extractor's parasitics.

=====================================  ===================  ===================
Step                                   Revision A           Revision B
=====================================  ===================  ===================
before the patch                       setup +0.08 ns       setup +0.10 ns
after the patch, routed                setup -10.68 ns      setup -12.21 ns
repair round 1                         -0.31 ns             -0.33 ns
repair round 2                         +0.05 ns             +0.06 ns
repair round 3, kept                   +0.083 ns            +0.064 ns
hold, every round                      +0.108 ns            +0.114 ns
nets routed again (patch, rounds)      642, 436, 617, 2     641, 495, 741, 5
=====================================  ===================  ===================

Right after the patch the copied cells, which keep the synthesized sizes, drove the long nets of the
header FIFO and of the path from the sweep control to the staging buffer with up to 5 ns of slew. The first
repair round mended the slews. Timing repair may change only the 642 nets and about 1,060 cells that the
patch touched and what it adds itself, so the rest of each layout stays as signed off. Design-rule repair
may mend any net: held to the patch too, it left lane 7's SRAM output ``dout1[6]``, whose wires run beside
the patch at the staging buffer, at 28.17 fF against its limit of 27.56 fF in sign-off (first clean run,
commit b03dc6f).

The new register is ``sdfrtp_1``, the scan twin of the synthesized flop, clocked from the leaf of
``u_sweep_ctrl.bank_loaded[0]`` and placed in that register's scan chain just ahead of it. Without it, the
scan trace of the test command found the register outside every chain (commit 6fbcf11).

Two earlier forms of the stage are not kept:

* Repair over the whole layout. With the change of commit 083ebe6 the ECO closed revision A at +0.076 ns,
  but sign-off's ``frozen`` check then counted 901 cells added, 211 resized and 2,570 nets rerouted, most
  of them repair far from the patch (``reva`` of a scratch run, SIGNOFF PASS, setup +0.208 ns).
* The discard decision computed in the ``load_done`` cycle (commit 1ad72ea). Its path runs from the bank
  information at the east end of the band through the direct-path decision to the staging buffer's
  counters, and the ECO left it 1.0 to 1.2 ns short at the slow corner, whether repair was held to the
  patch or not. Commit 740f338 registers the decision one cycle ahead, and the ECO closed.

Comparison with release 1.0
---------------------------

Sign-off's ``frozen`` check compares each revision's final layout with its release 1.0 layout
(``signoff/combiner.toml`` for revision A, ``signoff/combiner_revb_eco.toml`` for revision B, run with
``--only frozen``). Ports, pins, pin order, outline and the clock tree are held; the new register is listed
as the tree's one added sink.

=============  ==========  ==========
Figure         Revision A  Revision B
=============  ==========  ==========
kept items     all 5       all 5
cells added    727         798
cells removed  311         316
cells resized  55          57
cells moved    21          46
nets rerouted  2,311       3,063
=============  ==========  ==========

The cells added are the patch's 338 and the buffers that repair added. The first clean run (commit
b03dc6f), whose design-rule repair was held to the patch, counted 739 added, 311 removed, 53 resized,
20 moved and 2,334 nets rerouted in revision A.

Revision B's comparison with revision A (logic, pins, pin order) stays in ``signoff/combiner_revb.toml``.

Equivalence
-----------

The equivalence checker proved both patched layout netlists equal to the new RTL (``make equiv-layouts``
in the clean run), and sign-off's ``equiv`` and ``rtl`` checks passed on both revisions with
``files.synth`` the new RTL's synthesis. The scan shift passed through all 16 chains of both revisions,
one of them a flop longer.

Slack
-----

=============================  ===============  ===============  ===============  ===============
Figure, sign-off               A, release 1.0   A, release 1.1   B, release 1.0   B, release 1.1
=============================  ===============  ===============  ===============  ===============
setup, ss_100C_1v60            +0.209 ns        +0.206 ns        +0.313 ns        +0.203 ns
hold, ff_n40C_1v95             +0.107 ns        +0.107 ns        +0.107 ns        +0.107 ns
recovery, ss                   +0.66 ns         +0.66 ns         +0.55 ns         +0.55 ns
shift setup, ss                +0.466 ns        +0.437 ns        +0.892 ns        +0.599 ns
register clock skew            0.242 ns         0.242 ns         0.237 ns         0.267 ns
wire                           4.43 m           4.52 m           4.32 m           4.42 m
=============================  ===============  ===============  ===============  ===============

Revision B's worst path now runs from the sweep control's parameter batch counter ``batch_count[0]``,
whose cones the patch replaced, to lane 3's phase generator. The 0.09 to 0.10 m of wire that each revision
gained is the patch's 640-odd nets, which run between the sweep control at the east of the band and the
staging buffer in the south row, and the repair buffers on them.

Not done
--------

* The patch sizes its cells as synthesis did, and the repair rounds mend them. A patch sized for the
  layout's loads would need fewer repair buffers.
* The functional ECO is metal and base layers alike. A metal-only ECO with spare cells was not tried.
