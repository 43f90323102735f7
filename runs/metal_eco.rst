Metal-only ECO of release 1.2
=============================

Release 1.2's RTL change (``runs/rtl_changes.rst``) was first taken into revision A's spare base in metal
and via layers alone (``flow/metal_eco.tcl``, ``make metal-trial``). The patch fits the spares by count,
but none of three trials met setup, so the change went in as a functional ECO on the spare base
(``runs/functional_eco.rst``, release 1.2 section), and the metal-only result stays not met.

The patch
---------

Comparing the spare base with the new RTL's synthesis on 8,192 random patterns changes 8 register inputs,
all in the staging buffer: ``stage_ready``, ``load_done``, ``read_enable``, both bits of ``read_slot`` and
the three of ``occupied``. Synthesis built their new cones from 24 cells. No register is added, so no spare
flop is needed. The cone reads the sweep control's bank and exchange state, about 300 um east of the staging
buffer's control logic, and 32 cells of the base lose their loads.

Trials
------

Each trial (runs ``metal-a1`` to ``metal-a3``) rewired the spares of revision A, routed every touched net
again and ended with no router marker and with every cell of the spare base where it was, fill included.
Hold stayed at +0.11 ns. The figures are the stage's own reading on the open extractor's parasitics, which
read a worst path 37 ps better than sign-off on the timing ECO of revision B (``flow/config.mk``).

===== ============================================ ============ ============ ================
Trial Mapping and choice of spares                 Spares taken Setup (ns)   TNS (ns)
===== ============================================ ============ ============ ================
base  spare base, before the patch                 \-           +0.08        0
1     cone mapped for area, each cell on the free  37           -8.27        -37.71
      spare nearest the mean place of its pins
2     cone mapped against both revisions' arrival  44           -6.77        -55.59
      and required times with 0.4 ns kept for
      wires, spares swapped to shorten wires
3     as 2, with 2.5 ns kept for wires, so the     49           -4.13        -23.68
      mapping aims at depth alone
===== ============================================ ============ ============ ================

``make metal-trial`` builds trial 3 on both revisions and gave the same figures for revision A again.
On revision B (run ``metal-b3``) the same 49 spares, wired to the same logic, missed setup by 3.24 ns
(TNS -56.15 ns), so the two revisions take one patch but neither meets timing.

The worst path is the same in all three, from the staging buffer's ``load_done`` (or ``read_slot``) to
its ``stage_ready`` through the new header-only start. In trial 3::

  u_stage_buffer.load_done$_DFF_PP0_/Q                 0.753   4.789
  _074790_/Y (nor2_1, 0.073 pF)                        1.746   7.267
  spare_band_0_7_nor2_2_1/Y (0.105 pF)                 1.586   9.552
  ... 9 more spares ...
  spare_stage_buffer_0_xnor2_2_0/Y (0.062 pF)          1.186  15.111
  spare_band_0_6_nand2_2_1/Y                           0.681  15.793
  u_stage_buffer.stage_ready$_DFF_PP0_/D                      15.797

The stage's report gave that endpoint -4.13 ns.

The cause is where the spares stand, not how many there are. The cone needs 14 NAND2, 10 NOR2, 11
inverters and 8 OAI21 (trial 3), and the three groups at the staging buffer's register centre hold 6, 6,
6 and 3 of them. The rest came from groups 100 to 450 um away: the ingest's, band row 0 columns 6 and 7,
band row 1 column 6, and lanes 2 and 7. Thirteen spares of drive 2 then lie on the path, and each drives
0.05 to 0.11 pF of wire, at 0.6 to 1.6 ns a stage. An existing ``nor2_1`` that the cone reads also gained
0.07 pF of wire to the spares and went from about 0.3 ns to 1.75 ns.

What the next spare plan needs
------------------------------

These figures are the evidence for the next plan. The plan of this release was not changed to fit the
patch.

* More cells where control logic is dense: the staging buffer's control alone wanted about twice the three
  groups at its register centre, and a change that reaches across the band reads another unit's state.
* Drive: the spares of drive 2 cannot carry the 100 um and longer wires that a spread of one group per
  324 um gives. Buffers (``buf_4``, ``buf_8``) were in the mix but no step used them to split long nets,
  and no trial placed a buffer beside a weak existing driver that the cone loads.
* A patch of this depth (13 levels) from a register that launches 4.8 ns after the edge leaves under
  1 ns of slack per hop of 100 um.

Not tried: timing repair with the spare buffers, and a mapping that knew the spares' places.

The trials' patch is also incomplete. It came from the derivation before ``--exact``: random patterns
found 8 changed register inputs, but the staging buffer's new delivery start differs from the old one
only where a fragment that is to be discarded finishes its store with nothing else stored, a condition
of a dozen inputs that no pattern met, and 24 more registers that read it were left as they were. The
equivalence proofs found them on release 1.2's first functional ECO (``runs/functional_eco.rst``). The
complete patch copies every data input of the staging buffer, 250 cells before mapping, so it needs
still more of the spares round the staging buffer than the trials took.
