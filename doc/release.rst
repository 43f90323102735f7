Combiner releases
=================

Release 1.1
-----------

Release 1.1 is release 1.0's layouts of both revisions with one functional change, taken in by an ECO on
their routed databases. It is commit 781ba5b, and both revisions end SIGNOFF PASS with the release bars
in its clean ``make signoff`` run (runs ``reva-v13`` and ``revb-v13``). The delivered views are the same
files as in release 1.0, written again from the new layouts.

What changed and why
~~~~~~~~~~~~~~~~~~~~

Release 1.0 reported a final fragment up to 691 cycles after its last tap when its header came right
after the last beat of another fragment or cut one short, and the design reviews of the fix found the same
delay, up to 830 cycles, behind discarded fragments. None of these fragments waits behind another
fragment's sweep, so the bound of 640 cycles holds for them.

* The direct-path decision of the staging buffer reads the bank that the next load takes, so a fragment
  goes straight into the tap file in the cycle of the previous load's end.
* A discarded fragment frees its bank at once: the next load takes it, and a fragment that the sweep takes
  next and that is to be discarded goes in the cycle of its own ``load_done``, decided one cycle ahead in
  a new register, ``u_sweep_ctrl.doomed``.

Every final fragment that the bench measures now reports 624 cycles after its last tap, but for one listed
miss (below). The change is recorded in ``runs/rtl_changes.rst``, its reviews in ``design_review.rst``
and the bench's figures in ``runs/latency_bound.rst``. The specification states the plain bound again.

The ECO
~~~~~~~

The patch was derived by script from the new RTL's synthesis and applied to each revision's routed
database of release 1.0, rebuilt to the checksums below (``runs/functional_eco.rst``). The frozen
figures are sign-off's comparison of each revision's final layout with its release 1.0 layout, which held
ports, pins, pin order, outline and clock tree (the new register excepted).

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

Both sign-off runs applied the release bars. Of the clean run's 29 steps 27 passed, and two stopped on
faults of the project's own record scripts, which were fixed and passed on the same build
(``runs/signoff.rst``).

===================  ====================  =======================  =======================
Figure               Release 1.0, A / B    Release 1.1, revision A  Release 1.1, revision B
===================  ====================  =======================  =======================
verdict              PASS / PASS           PASS, 31 checks          PASS, 31 checks
setup, ss_100C_1v60  +0.209 / +0.313 ns    +0.206 ns                +0.203 ns
hold                 +0.107 / +0.107 ns    +0.107 ns                +0.107 ns
shift setup          +0.466 / +0.892 ns    +0.437 ns                +0.599 ns
IR drop              1.25% / 1.31%         1.25%                    1.31%
power                261.3 / 260.0 mW      261.5 mW                 260.3 mW
latency (bench)      624, 691 in recovery  624                      same netlist
===================  ====================  =======================  =======================

Checksums
~~~~~~~~~

``runs/release_checksums.txt``, written by ``make release-checksums``, holds the SHA-256 of both
revisions' GDS and LEF of release 1.1 (``views/``) and of release 1.0 (``release-1.0/views/``), and
``make check-release-checksums RELEASE=1.1`` (or ``1.0``) holds a rebuild to them.

======================================  ==================================================================
File                                    SHA-256
======================================  ==================================================================
``views/reva/combiner.gds``             ``836475d974e59ca75b69e6336dba4876281614c0ac2c609b523096b7abe2cd4f``
``views/reva/combiner.lef``             ``e571fc2be7c23b7efd95a8b8be7dc8deb9a6cefbdb1fe8623e4985b66e8d0ef2``
``views/revb/combiner.gds``             ``f72d1e5a66a86474e48d35d772f76dd88c63bbddcfe76ce3814983b88f432955``
``views/revb/combiner.lef``             ``4e18f89517566e14b269a806e80b47f20df525ed12d0ca0a56c0083b2a9bebf0``
======================================  ==================================================================

Revision A's LEF is the same file as in release 1.0, since the ECO moved no pin and no blockage.

Open in release 1.1
~~~~~~~~~~~~~~~~~~~

* Listed miss: fragments discarded while both banks are busy are stored and delivered into the tap file
  one at a time, 68 cycles each. A final fragment behind seven to nine of them reads 658 to 794 cycles.
  Removing it needs discards decided in the staging buffer ahead of delivery.
* Revision B's register clock skew reads 0.280 ns by the project's check (0.248 ns in release 1.0),
  against its limit of 0.30 ns, and its setup slack +0.203 ns (+0.313 ns), on paths from the sweep
  control's parameter batch counter, whose cones the patch replaced.
* The open items of release 1.0 below stand, but for the latency case and the delivered constraints,
  which release 1.1 closes.

Rebuilding release 1.1
~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout of commit 781ba5b, or a later one that changes only documents and run records::

    make signoff

It rebuilds release 1.0 in ``build/release-1.0`` and holds it to its checksums, derives and applies the
functional ECO, takes both revisions to GDS and runs every check, as in release 1.0.

Release 1.0
-----------

Release 1.0 delivers the delay-Doppler fragment combiner, ``combiner``, in sky130hd at 110 MHz, in both
outlines from one stitched netlist: revision A for the chip's current floorplan, and revision B with the
north edge 4% of the die height lower for the grown north neighbour. It is the design and layouts of
commit a8dd135, and both revisions end SIGNOFF PASS in its clean ``make signoff`` run (runs ``reva-v12``
and ``revb-v12``). How the chip places, powers, clocks and times the
block is in ``integration.rst``, and what is seen at its ports is in ``interface.rst``.

Delivered views
~~~~~~~~~~~~~~~

``make views`` writes the same files for each revision, into ``build/views/reva/`` for revision A and
``build/views/revb/`` for revision B. The checksums of both revisions' GDS and LEF are in
``runs/release_checksums.txt``.

======================================  ==============================================================
File                                    Contents
======================================  ==============================================================
``combiner.gds``                        layout
``combiner.lef``                        abstract
``combiner.v``                          layout netlist without taps, fillers and diodes
``combiner_pg.v``                       layout netlist with every cell and the supply connections
``combiner_slow.lib``                   timing model at ss_100C_1v60
``combiner_typ.lib``                    timing model at tt_025C_1v80
``combiner_fast.lib``                   timing model at ff_n40C_1v95
``combiner_slow.spef``                  parasitics, the kit's maximum rules
``combiner_typ.spef``                   parasitics, the kit's nominal rules
``combiner_fast.spef``                  parasitics, the kit's minimum rules
``combiner_slow_layout.txt``,           the models' arcs timed on the layout, and the mean clock
``combiner_typ_layout.txt``,            arrival at the registers, one file a corner
``combiner_fast_layout.txt``
``combiner_func_slow.sdc``,             functional constraints with the port budgets as numbers,
``combiner_func_typ.sdc``,              one file a corner
``combiner_func_fast.sdc``
``combiner_shift_slow.sdc``,            scan shift constraints with the port budgets as numbers,
``combiner_shift_typ.sdc``,             one file a corner
``combiner_shift_fast.sdc``
======================================  ==============================================================

Specification against the sign-off runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures are those of runs ``reva-v12`` and ``revb-v12`` (``runs/signoff.rst``), with the views built
from their layouts.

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

The cell count is sign-off's count of the synthesized netlist. The SRAM clock-pin slew is the project's
own reading (``make check-clock``), since sign-off's clock-pin check covers the flops only. The headroom
limits are the project's, derived in ``plan.rst``, and are held by ``make check-headroom`` on the global
and the detailed route.

Open
~~~~

* SRAM clock pins facing the die margin. Lane 0's ``clk0`` in revision B read 138, 161 and 135 ps in
  three runs of the same flow, since two thirds of its load is coupling to the port 0 wires that share
  the margin. It passes in the released layouts, but no step of the flow holds it
  (``runs/sram_clock.rst``).
* Latency after a header with no idle cycle. A final fragment whose header follows another fragment's last
  beat in the next cycle, or cuts a fragment short, goes through the staging SRAM and reports up to 691
  cycles after its last tap, over the 640 that hold without contention. The specification states it, and
  the bench holds these fragments to 691 cycles (``interface.rst``, Throughput and latency).
* Delivered constraints. They count the port budgets from the views step's mean clock arrival, without
  derate, where sign-off counts them from a reference register's derated arrival. Port slack read with
  them differs from sign-off's by about 0.15 ns (revision A, slow corner: worst input setup 0.51 ns against
  0.36 ns, on the layouts before these), and the views step's mean arrivals lie 40 to 107 ps below
  sign-off's.
* Model accuracy. The models are compared with the layout at one input slew (0.1 ns) and one output load
  (0.010 pF), on the layout tool's timing, and were within 12 ps there. Slow and fast timing through the
  SRAMs rests on their typical Liberty with a 10% derate and is an estimate.
* The proof of the staging SRAM's clock-phase mutant holds under the bench's macro model only
  (``runs/mutant_proofs.rst``), and the reset release skewed by one edge is simulated on the RTL for 30 of
  the 4,096 masks (``runs/reset_skew.rst``).

Rebuilding release 1.0
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 is rebuilt from a clean checkout of commit a8dd135, or of any later commit up to 55b5526 that
changes only documents and run records, with an empty ``build/``, on a machine that
has the sign-off command, OpenROAD, OpenROAD-flow-scripts, KLayout, Verilator, Python 3 and the sky130A kit
with its SRAM macros, and the tools listed in ``tools/README.rst``::

    make signoff

It lays out both revisions to GDS, ECOs included, builds and checks the views of both, runs the sign-off
command on each revision and then the project's own checks. Each step is logged under
``build/signoff_steps/``, and the last line reads ``N passed, N failed``. Sign-off's reports are in
``build/signoff/combiner/`` and ``build/signoff/combiner_revb/``, and the views in ``build/views/reva/``
and ``build/views/revb/``.

Later commits rebuild release 1.0's layouts from its RTL, which they keep as ``rtl/release_1.1.diff``
taken back out, in ``build/release-1.0`` (``make release-1.0``), and hold its GDS and LEF to the
checksums of release 1.0 in ``runs/release_checksums.txt``. The GDS is written without time stamps, so a rebuild
gives the same file: fresh clones of commits db2fcc4 and a8dd135 gave the same GDS of both revisions and
the same LEF of revision A byte for byte.
