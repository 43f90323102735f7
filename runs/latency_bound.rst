Latency bound without exception
===============================

Release 1.0 let a final fragment report up to 691 cycles after its last tap where its header
followed a fragment's last beat with no idle cycle or cut a fragment short, and the bench held
those fragments to 691 (``+recovery_limit``). The direct-path change of release 1.1
(``rtl_changes.rst``) sends them straight to the tap file. The specification now states the
640-cycle bound with no exception, and the bench holds every final fragment to it.

Bench
-----

- ``latency_recovery`` is a run of its own (``+test=latency_recovery``, the 11th in
  ``design.json``), no longer a part of ``errors``. It sends its stream once for each of 0 to 8,
  16, 64 and 200 idle cycles ahead of every header, or once for the count that ``+idle_cycles``
  gives. Every final fragment of the case follows a combined, a dropped or a discarded fragment,
  or cuts a fragment short, and the run fails unless each shows exactly the requested idle
  count before its header.
- Every case whose output is always ready holds each final fragment to ``+latency_limit``
  (640 by default). These are the cases of ``workload``, ``latency_recovery``, ``drift``,
  ``lanes`` and ``config``. The runs ``random``, ``errors``, ``arith``, ``backpressure`` and
  ``reset`` stall the output at random or hold it, where the bound does not apply, and measure
  no latency. ``+recovery_limit`` is gone.
- A report line names what its header followed and the idle cycles before it. Every miss is
  printed before the case fails.
- The case gained a group in which a fragment is cut short while the sweep before it runs. At
  200 idle cycles its final fragment ends within that sweep, late enough that a detour through
  the staging SRAM delays its own sweep. At fewer idle cycles the sweep before it hides the
  detour.
- ``backpressure`` gained a second part: one-fragment exchanges paced 600 cycles apart into a
  held output. The fourth waits in a loaded bank for a report slot, the fifth loads the other
  bank, and the sixth header follows the fifth's last tap at once and finds the staging buffer
  empty. It must be stored, not loaded over the waiting fragment.

The latency figure (``FIGURE latency_cycles``) is still the worst of the paced workload alone.
The recovery run prints no figure, so the sign-off's ``bench_latency_cycles`` keeps its meaning,
and it holds the bound by failing.

Results
-------

Every measured report reads 624 cycles, 247 in all over the 11 runs, in Verilator and in the
simulator (``make bench``, ``make bench-sim``, commit 48e32ba). The bench built on the RTL of
release 1.0 (commit 55b5526, whose RTL is that of a8dd135) fails ``latency_recovery``:

=============================================  ========  ============  =============  ==========
Final fragment's header                        Reports   Idle cycles   Release 1.0    88d5623
=============================================  ========  ============  =============  ==========
behind a combined fragment                     0, 1      any           624            624
behind a dropped fragment, ``tlast`` early     2, 3, 7   0             691            624
                                                         1 to 200      624            624
behind a dropped fragment, ``tlast`` on the    5, 6      any           624            624
header or after an overlong tail
cutting a fragment short                       4, 8      any           691            624
cutting a fragment short, sweep before it      11        0 to 64       624            624
                                                         200           676            624
behind a discarded fragment                    9, 10     0             691            624
                                                         1 to 200      624            624
=============================================  ========  ============  =============  ==========

Reports 0, 1 and 11 wait behind the sweep before them and count from its end, as the
specification defines. In the saturated cases fragments wait in rows of three or more, and
there the bench counts each from 512 cycles after the earliest start of the fragment before
it, which the specification now says too. Counted from 512 cycles after that fragment's last
tap, as its text read before, 68 of the 103 reports of ``workload``, ``drift``, ``lanes`` and
``config`` would read 1037 to 3046 cycles (a scratch copy of the bench), although every one of
them waits behind sweeps.

``make test-latency-bounds`` fails the run at a limit of 623 for each of 0, 1, 2, 3, 8, 64 and
200 idle cycles alone, with all 12 reports over by one cycle and every kind of header among
them, fails the workload at 623, and passes both at 624:

::

  BENCH FAIL latency_recovery: 12 of 12 reports over the limit with 0 idle cycles ahead of each header, the first: report 0 latency 624 cycles is over its limit of 623 (edge 23742)
    latency miss: report 9 latency 624 cycles is over its limit of 623, header behind a discarded fragment after 0 idle cycles
    latency miss: report 4 latency 624 cycles is over its limit of 623, header cutting a fragment short after 0 idle cycles
  BENCH FAIL latency_recovery: 12 of 12 reports over the limit with 8 idle cycles ahead of each header, the first: report 0 latency 624 cycles is over its limit of 623 (edge 23958)
  BENCH FAIL workload_sat1: 8 of 8 reports over the limit, the first: report 0 latency 624 cycles is over its limit of 623 (edge 5076)
  the bench failed at a latency limit of 623 and passed at 624

The target itself failed where it must: with ``LATENCY_REACHED=625`` the bench passed at 624
(``latency_recovery passed with 0 idle cycles at a limit of 624``), with ``LATENCY_REACHED=623``
no report missed 622 by exactly one cycle, and on the RTL of release 1.0 only 5 of 12 reports
did.

Mutants on the changed lines
----------------------------

The sign-off's draw on the new RTL is the release's draw, with the sweep control's line numbers
moved by five, and none of its mutants lies on the lines that the change touched. Ten mutants of
those lines were therefore applied by hand to scratch copies of the RTL (not committed) and run
through all 11 runs of the bench.

=============================================================  ==============================================
Mutant                                                         Result
=============================================================  ==============================================
``next_bank`` is ``load_pointer`` (sweep control as before)    9 runs fail, wrong report beats
``start_through`` waits out ``settle`` (stage buffer as        ``latency_recovery`` fails, 691 cycles with no
before)                                                        idle cycle (all 10 runs of release 1.0's bench
                                                               passed)
``next_bank`` is always the other bank                         5 runs fail, latency up to 2864 cycles
``load_ready`` loses ``bank_held``                             10 runs fail, wrong report beats
``load_ready`` loses ``bank_loaded``                           ``backpressure`` fails, the fourth exchange
                                                               overwritten (all runs passed before its
                                                               second part)
``bank_held`` read at ``load_pointer``                         8 runs fail, wrong report beats
``bank_loaded`` read at ``load_pointer``                       ``backpressure`` fails, as above
``start_through`` loses ``occupied == 0``                      7 runs fail
``next_bank`` also turns on ``load_abort``                     ``latency_recovery`` fails, 676 cycles at 200
                                                               idle cycles (all runs passed before the new
                                                               group)
a delivery no longer waits out ``settle``                      survives
=============================================================  ==============================================

The survivor starts a delivery from the staging SRAM one cycle earlier when it meets the cycle
of ``load_done``. In that cycle ``load_ready`` already names the next bank and ``load_start``
follows a cycle later, so by reasoning it only moves a staged fragment's report earlier by a
cycle. No test can catch that against a bound, and it was not proved.

Sign-off's function checks
--------------------------

``signoff run signoff/combiner.toml --only lock,design,bench,coverage,mutants -j 4`` on commit
59ebc28 (the RTL of 88d5623 and this bench) ended SIGNOFF PARTIAL with design, bench, coverage
and mutants passing, in 6 min 54 s. The lock check was not applicable in the scratch clone, which
has no lock beside it.

::

  PASS  bench        14 of 14 items passed, 43 s
  PASS  coverage     3 of 3 items passed, 66 s
  PASS  mutants      2 of 2 items passed, 413 s
  figures: bench_cycles_per_fragment=512 bench_latency_cycles=624

=====================================  ======================  ======================
Figure                                 Release 1.0             59ebc28
=====================================  ======================  ======================
bench runs                             10                      11
``bench_latency_cycles``               624                     624
``bench_max_latency_cycles``           624                     624
lines covered                          874 of 874 (100%)       874 of 874 (100%)
branches covered                       336 of 336 (100%)       336 of 336 (100%)
mutants caught, all                    27 of 30                27 of 30
mutants caught, control                16 of 20                16 of 20
=====================================  ======================  ======================

The survivors are the release's seven (lane clock-gate enables and ``reset_done`` in lanes 1,
3, 4, 5 and 7, the staging SRAM's ``clk0`` inverted, ``u_ingest.tap_count`` not reset). The
change moved the line of the sweep control's planted fault, so ``tests/formal/mutate.py``
stopped and both proof targets failed before running. With the line number mended, ``make
prove-mutants`` passed all 9 proofs in 20 s and ``make test-prove-mutants`` saw all 10 planted
faults fail with a trace in 29 s (``mutant_proofs.rst``).

Not checked
-----------

- Gate simulation was not run. The final netlists of release 1.0 lack the direct-path change,
  so ``latency_recovery`` will fail on them until the layouts take it.
- Idle counts other than those listed were not sent.

Directed cases of discarded fragments
-------------------------------------

The design reviews of release 1.1 (U1 to U5, V1 and V2, W1 and W2 of ``doc/design_review.rst``) ran
their directed cases in scratch benches. Those cases are now in the bench and the case generator
(``model/gen_cases.py``, ``tests/cases``), so that a return of any of the faults they found fails the
bench.

Bench
~~~~~

- ``latency_discard`` is a new run, the 12th in ``design.json``, with the output always ready. It sends
  ``latency_discard`` with 0 and 8 idle cycles ahead of every header, and ``latency_discard_cycle`` and
  ``latency_paced_stray`` with 0 and 1. Every final fragment is held to 640 cycles by the bench's rule.
- ``discard_rows`` is the known miss, in the same run with 0 and 8 idle cycles. Its final fragments behind
  seven, eight and nine stored discarded fragments are held to the latencies measured for them (658, 726
  and 794), the one behind six to 640. Each such report prints a ``known miss`` line and the run prints
  the four figures. A report above its figure fails the run.
- ``errors`` also sends ``discard_saturate`` with no input gaps and the output ready.
- ``backpressure`` also sends ``discard_release_final`` and ``discard_release_open`` 41 times each, with
  ``m_axis_tready`` first high 490 to 530 cycles after the third sweep start.
- ``reset`` also sends ``reset_discard`` ten times, with ``rst_n`` falling in the cycle of each of its
  five discards or in the cycle after, then ``reset_after``. The fourth and fifth discards end deliveries
  from the staging SRAM with fragments stored behind them.

The bench stays at the ports, as sign-off requires: a hierarchical reference in ``tb/combiner_tb.sv``
fails sign-off's design check (``bench/inside``), and the netlists that gate simulation runs have no such
names. The discard and release cycles are therefore fixed in the bench, counted from the reset release and
from the bench's earliest start of the third sweep. ``tests/sweep/sweep_checks.sv``, which ``make bench``
and ``make bench-sim`` bind into the bench, confirms each of those 92 aims inside the design and holds
``u_sweep_ctrl.doomed`` to ``!bank_loaded[sweep_pointer] && candidate_discard`` in every ``load_done``
cycle out of reset (2,988 cycles over the 12 runs). Sign-off runs the bench without it.

Results
~~~~~~~

Latencies by the bench's rule, in cycles. Release 1.0 is the RTL of a8dd135 and 88d5623 that of the
direct-path change alone. Both ran in scratch copies, not committed, with this bench and its latency
failures printed in place of failing.

================================================  ====  ==================  =============  ==================
Final fragment                                    Idle  Release 1.0         88d5623        As committed
================================================  ====  ==================  =============  ==================
``latency_discard``, behind 1, 2 and 3 discards   0, 8  694, 762, 830       same           624
``latency_discard``, two-fragment exchange ahead  0, 8  694                 same           624
``latency_discard``, 420 beats after the discard  0, 8  691                 same           624
``latency_discard_cycle``, gaps 340 and 380       0, 1  694                 same           624
``latency_discard_cycle``, gaps 420 to 447        0, 1  691                 same           624
``latency_discard_cycle``, gaps 448 and 449       0     691                 same           624
                                                  1     624                 same           624
``latency_discard_cycle``, two discards at 400    0     694                 same           624
                                                  1     693                 same           624
``latency_paced_stray``, exchanges 2 to 4         0     694                 same           624
                                                  1     689, 685, 681       same           624
``discard_saturate``, 260 discards in a row       0     694, 624, 694       624, 624, 694  624
``discard_rows``, behind 6, 7, 8 and 9 discards   0     828 each            same           624, 658, 726, 794
                                                  8     823, 818, 813, 808  same           the same
================================================  ====  ==================  =============  ==================

As committed, the other 108 reports of the run read 624, and so do the three of ``discard_saturate``.
The known miss reads the same at both idle counts. On the older RTL the final fragments behind stored
discarded fragments read 808 to 828, over every listed figure, so the known miss fails there as it must.
``discard_saturate`` reads 255 discards, 255 drops and 255 overflows in its first and third reports, as
the model does, on all three. ``discard_release_*`` and ``reset_discard`` pass on all three, with the aims
checked only on the RTL as committed, since the older RTL has no ``doomed`` and its cycles differ. A probe
in a scratch copy saw one discard of ``latency_discard_cycle`` meet the ``bank_release`` of A's bank at
each idle count.

The ``doomed`` check was seen to fail on two scratch copies of ``sweep_ctrl`` (not committed):

::

  doomed <= !bank_loaded_next[sweep_pointer_next] && !exchange_open_next;
  BENCH FAIL workload_sat1: doomed is 1 in a load_done cycle, with bank_loaded 00, sweep_pointer 0, candidate_discard 0 (edge 107)

  doomed <= !bank_loaded_next[sweep_pointer_next] && !first_next && !exchange_open;
  BENCH FAIL discard_release_open: doomed is 1 in a load_done cycle, with bank_loaded 00, sweep_pointer 0, candidate_discard 0 (edge 253357)

The first fails all 12 runs. The second, where the exchange state is the present one in place of the next,
fails only ``backpressure``, in the case ``discard_release_open``. Without the check that copy still fails
there, on report 3 beat 0, so the new case sees the fault at the ports too.

Bench time and sign-off
~~~~~~~~~~~~~~~~~~~~~~~

``make bench`` passes 12 of 12 runs, and ``make bench-sim`` 12 of 12 on the four-state simulator in
28.7 s with the same latencies and the same counts of checked cycles and aims. With the machine lightly
loaded the Verilator runs took 17.4 s in all, against 11.7 s before these cases:

=====================  ==========  ==========
Run                    Before      Now
=====================  ==========  ==========
``errors``             0.47 s      1.01 s
``latency_discard``    (none)      1.75 s
``backpressure``       0.16 s      3.88 s
``reset``              0.27 s      0.58 s
other eight runs       10.8 s      10.2 s
total                  11.7 s      17.4 s
=====================  ==========  ==========

``make test-latency-bounds`` passes as before (``the bench failed at a latency limit of 623 and passed at
624``), and ``make test-model`` passes with ``gen_cases.py --check``. ``make reset-x`` passes on the RTL
and the synthesized netlist, and ``make reset-skew test-reset-skew`` passes 44 of 44 skewed runs and fails
with lane 4 held 200 edges, as it must.

``signoff run signoff/combiner.toml --only design,bench,coverage,mutants -j 4`` on commit 82146f6 (this
bench, cases and RTL) ended SIGNOFF PARTIAL with all four passing, in 8 min 33 s:

::

  PASS  bench        15 of 15 items passed, 53 s
  PASS  coverage     3 of 3 items passed, 62 s
  PASS  mutants      2 of 2 items passed, 512 s
  figures: bench_cycles_per_fragment=512 bench_latency_cycles=624

=====================================  ======================  ======================
Figure                                 59ebc28                 82146f6
=====================================  ======================  ======================
bench runs                             11                      12
``rtl_simulation_s``                   (not recorded)          17.1
lines covered                          874 of 874 (100%)       895 of 895 (100%)
branches covered                       336 of 336 (100%)       349 of 349 (100%)
mutants caught, all                    27 of 30                27 of 30
mutants caught, control                16 of 20                16 of 20
=====================================  ======================  ======================

The survivors are the same seven (lane clock-gate enables and ``reset_done`` in lanes 1, 3, 4, 5 and 7,
the staging SRAM's ``clk0`` inverted, ``u_ingest.tap_count`` not reset), each proved harmless in
``mutant_proofs.rst``. The draw holds no mutant on the rewind, so W2 has none to answer. ``make
prove-mutants`` passes all 9 proofs and ``make test-prove-mutants`` sees all 10 planted faults fail with a
trace, after the line of the sweep control's planted fault was mended and the proofs' scripts were given
the memory map that ``mutant_proofs.rst`` describes.

Not checked
~~~~~~~~~~~

- Gate simulation was not run. The reset and release cycles of the new cases are fixed for the RTL, and
  on a netlist ``sweep_checks`` is not compiled, so nothing would confirm the aims there.
- The fourth review's test 4 (three one-fragment exchanges 444 to 455 beats apart) was not added.
- The aims hold only while the RTL keeps its timing. A change that moves a discard or a sweep start fails
  ``sweep_checks`` in ``make bench``, and the bench's ``RESET_DISCARD_CYCLES`` and ``SWEEP_START_DELAY``
  must then be measured again. Sign-off's own bench run does not see such a move.

Stored discarded fragments without a listed miss
------------------------------------------------

The bench no longer lists a miss. Every final fragment is held to 640 cycles by the bench's rule,
including those behind discarded fragments that were stored while both banks were busy. The RTL of
release 1.1 delivers each such fragment into the tap file before discarding it, so it fails these rows
until the discard is decided ahead of delivery.

Bench
~~~~~

- ``discard_rows`` has 16 rows, with 1 to 16 discarded fragments stored behind A's sweep and the waiting
  B, each row ending in a one-fragment exchange F. The ``latency_discard`` run sends it with 0 and 8 idle
  cycles ahead of every header and prints each row's latency. ``MISS_LATENCY`` and the listed limits are
  gone.
- ``discard_mixed`` is new, eight rows of fragments stored behind busy banks: a final marker with the
  exchange closed, a first marker among discarded fragments, an exchange of one among them, a stored
  exchange that ends with discarded fragments behind it, a restart among stored fragments, dropped
  packets (a first-marked fragment cut by ``tlast``, one cut short by a header, an overlong final-marked
  one and an unknown type), and configuration packets among the discarded fragments, once with no
  first-marked fragment waiting and once behind the waiting B. The run sends it with 0 and 8 idle cycles.
  The generator requires the report counts that the rows stand for, and requires that three wrong rules
  change the reports: the shadow ``e_ref`` for a discarded fragment's overflow count, a dropped first
  marker that opens the exchange, and an exchange that closes one fragment late.
- Both cases also run with ``m_axis_tready`` stalled at random, in bursts of up to 900 cycles, with the
  reports checked against the model and no latency measured. The result buffer fills there, and the
  input stalls for hundreds of cycles at a time (1,486 at most in Verilator's stream of stalls).
- ``reset_store`` is new in the ``reset`` run: A, B and C, two discarded fragments and F, all but A and
  B stored. A reset falls in each cycle of three windows, each followed by ``reset_after`` against the
  model: 10 cycles from the last tap of the first discarded fragment, 10 from the last tap of F, and
  from 4 before to 27 after the release of A's bank (512 cycles after A's earliest start), where C is
  delivered. ``sweep_checks`` confirms that each window holds a reset in the cycle in which the staging
  SRAM writes the stored fragment's last word, or reads the first word of a delivery. On the RTL as
  committed these fall 4 cycles after the last tap and 8 cycles after the release.
- With ``+idle_cycles`` the ``latency_discard`` run sends ``discard_rows`` alone, for
  ``make test-latency-bounds``.

Results on the RTL of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make bench`` on commit 435a137 passes 11 of 12 runs. ``latency_discard`` passes its earlier cases,
both stalled cases and ``discard_mixed`` (624 cycles for every final fragment at both idle counts), and
fails on ``discard_rows``:

::

  discard_rows with 0 idle cycles ahead of each header: 624 behind 1, ..., 624 behind 6, 658 behind 7, 726 behind 8, 794 behind 9, 828 behind 10, ..., 828 behind 16 cycles
  BENCH FAIL discard_rows: 10 of 48 reports over the limit, the first: report 20 latency 658 cycles is over its limit of 640 (edge 258208)

With the limit raised by ``+latency_limit=100000`` the run goes on to 8 idle cycles:

=======================  ===================  ===================
Stored discarded         0 idle cycles        8 idle cycles
=======================  ===================  ===================
1 to 6                   624                  624
7                        658                  658
8                        726                  726
9                        794                  794
10                       828                  798
11 to 16                 828                  793, 788, 783, 778, 773, 768
=======================  ===================  ===================

From ten discarded fragments on, F's last tap comes after B's sweep has ended, so F counts from its own
last tap and waits only for the deliveries still ahead of it. The A and B reports of every row read 624.
``make bench-sim`` gives the same figures and the same failure on the four-state simulator. The ``reset``
run passes, with 13 aims met.

``make test-latency-bounds`` fails where it must on this RTL. ``latency_recovery`` fails at 623 for every
idle count with all 12 reports over by one cycle, as before, but ``discard_rows`` at 623 has only 38 of
its 48 reports at 624:

::

  BENCH FAIL discard_rows: 48 of 48 reports over the limit, the first: report 0 latency 624 cycles is over its limit of 623 (edge 40887)
  38 reports of discard_rows missed by one cycle

``make reset-skew test-reset-skew`` passes 44 of 44 skewed runs in 73 s and fails with lane 4 held 200
edges. ``make test-model`` passes.

Sign-off's function checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make test-function`` on commit 80f9fc0 ends SIGNOFF FAIL on the one run. The lock and design checks
pass, bench passes 14 of 15 items, and coverage and mutants stop with an error because that run fails
without a mutant. To show what the new cases do to coverage and mutants on this RTL, a scratch clone of
80f9fc0 with ``+latency_limit=828`` added to the ``latency_discard`` run in ``design.json`` (not
committed) ran ``signoff run signoff/combiner.toml --only design,bench,coverage,mutants -j 4`` and ended
SIGNOFF PARTIAL with all four passing:

::

  PASS  bench        15 of 15 items passed, 105 s
  PASS  coverage     3 of 3 items passed, 113 s
  PASS  mutants      2 of 2 items passed, 552 s
  figures: bench_cycles_per_fragment=512 bench_latency_cycles=624

=====================================  ======================  ======================
Figure                                 82146f6                 80f9fc0, scratch limit
=====================================  ======================  ======================
``rtl_simulation_s``                   17.1                    29.2
lines covered                          895 of 895 (100%)       100%
branches covered                       349 of 349 (100%)       100%
mutants caught, all                    27 of 30                27 of 30
mutants caught, control                16 of 20                16 of 20
=====================================  ======================  ======================

The survivors are the release's seven. The machine was loaded during that run (load average about 10).
Alone, ``make bench`` took 23.6 s on 435a137, with ``latency_discard`` stopping at its failure, and the
full ``latency_discard`` run takes 3.8 s against 1.7 s before (300,000 cycles against 138,000). The
``reset`` run takes 2.2 to 2.7 s against 0.9 s (187,000 cycles against 48,000).

Not checked
~~~~~~~~~~~

- The RTL that decides discards ahead of delivery was not available. Every figure above is from the RTL
  of release 1.1.
- The windows of ``reset_store`` are placed from port events and the aims read the staging SRAM
  wrapper's ports (``u_stage_buffer.u_stage_ram``). A design that stores no discarded fragment in the
  SRAM fails the first window's aim, and one that delivers C more than 27 cycles after the release fails
  the third. Those windows must then be placed again.
- ``sweep_checks`` still reads ``doomed`` and ``candidate_discard`` of the sweep control. A change that
  removes them must change that check too.
- Gate simulation was not run, and ``make sram-gaps`` fails at its bench step on this RTL, since it
  needs every run to pass.
- The variants of the model that ``discard_mixed`` must tell apart were run in the generator only. No
  RTL with such a fault was built.

Aims of release 1.2 and the ``settle`` mutant
---------------------------------------------

Release 1.2 passes stored discarded fragments on their header alone (``runs/rtl_changes.rst``). On the
merged bench (4e39029) ``make bench`` passed 11 of 12 runs. The ``reset`` run stopped in
``sweep_checks``:

::

  BENCH FAIL reset_after: rst_n fell in cycle 17560, not in the cycle of discard 1 (3 discards, in this cycle 0) (edge 17561)

Cause: ``RESET_DISCARD_CYCLES`` still held release 1.1's discards of ``reset_discard`` (166, 683, 751,
2609 and 2677 cycles after the release). The second to fifth discard are now header-only loads in two
pairs, at 618 and 619 and at 2544 and 2545, each started two cycles ahead. The cycle after the second
and the fourth discard is the next discard, so those two aims could no longer be met as written.

Fix:

- ``RESET_DISCARD_CYCLES`` is 166, 618, 619, 2544 and 2545. Where the next discard follows at once, the
  second reset of a discard goes to its header-only start (``HEADER_ONLY_AHEAD``, two cycles ahead: 616
  and 2542) instead of the cycle after. The other three keep the cycle after.
- ``sweep_checks`` has a new aim for that reset. It requires ``header_only`` of the staging buffer in
  the cycle of the reset, with the discards counted since the last reset equal to the discard's number.
  A header-only start in the cycle before is still counted, since its discard is two cycles away.
  The first version of this aim left that term out and passed with the reset one cycle late, on the
  second start of the pair. It now fails there.
- ``slow_first`` (case generator, ``backpressure`` run) is the case that the ``settle`` mutant needs.
  Behind A's sweep and the waiting B, a first-marked fragment is stored, and the bench sends its taps 20
  cycles apart (``SLOW_TAP_SPACING``). Its delivery then ends after B's sweep, with both banks free and
  neither loaded, and a fragment without markers is stored behind it, complete two cycles ahead of
  that ``load_done``. That fragment belongs to the exchange and must be combined. A new aim confirms
  that a ``load_done`` cycle came in which the stored fragment was ready to go on its header alone and
  only ``settle`` held it back.

Results on the RTL of release 1.2 (f2ba3fd), with this bench at d7b62d6:

================================================  ========================  ==========================
Run                                               Bench of 4e39029          Bench of d7b62d6
================================================  ========================  ==========================
``make bench``                                    11 of 12 (``reset``)      12 of 12, 28.8 s
``make bench-sim``                                not run                   12 of 12, 32.8 s
``reset`` aims                                    fails at discard 1        13 of 13 met
``backpressure`` aims                             not recorded              83 of 83 met
``settle`` mutant, ``backpressure``               passes (eighth review)    fails ``slow_first``
================================================  ========================  ==========================

Both simulators give ``cycles_per_fragment`` 512.0 and ``latency_cycles`` 624. After the bench's
constant for the header-only start was renamed, ``make bench`` passed 12 of 12 runs again (23.0 s, 13 and
83 aims met). The ``settle`` mutant
(``start_delivery`` without ``settle``, in a scratch copy of the RTL) fails as follows:

::

  BENCH FAIL slow_first: beat 134 (report 2 beat 0) expected 0837ed9d0 got 0830ec9b0 (edge 333283)

The change record's reasoning expected the fragment behind the slow one to be discarded. Its header
goes alone in the ``load_done`` cycle, but the first-marked fragment starts its sweep in the next cycle
and opens the exchange, so the header is loaded without its taps and swept over the bank's earlier
taps.

Each new aim was seen to fail on a bad input, in scratch copies of the bench:

- ``HEADER_ONLY_AHEAD`` 1 (the reset falls on the second start of the pair) and 3 (no start):

  ::

    BENCH FAIL reset_after: rst_n fell in cycle 20272, not at the header-only start of discard 1 (1 discards, header-only start 1, in the cycle before 1) (edge 20273)
    BENCH FAIL reset_after: rst_n fell in cycle 20270, not at the header-only start of discard 1 (1 discards, header-only start 0, in the cycle before 0) (edge 20271)

- ``SLOW_TAP_SPACING`` 0 (taps back to back, so the slow fragment is delivered while B sweeps). The
  reports equal the model's, also with the ``settle`` mutant, and the aim fails the run:

  ::

    BENCH FAIL slow_first: 82 of 83 aims inside the design were met (edge 333616)

The other checks on the same commit:

- ``make sram-gaps`` passes (``11 SRAMs over 12 runs, no read of a word at the edge that writes it,
  banks at least 60 cycles``). The banks' smallest distance is 79 to 87 cycles. The staging SRAM's is
  64 cycles, in ``backpressure``, against the same-edge rule only. ``make test-sram-gaps`` sees its
  planted read at the writing edge fail.
- ``make test-latency-bounds`` passes (``the bench failed at a latency limit of 623 and passed at
  624``), with 12 of 12 ``latency_recovery`` reports over by one at each of the seven idle counts,
  48 of 48 ``discard_rows`` reports at 0 and at 8 idle cycles, and 8 of 8 in ``workload_sat1``.
- ``make prove-mutants`` passes 9 of 9 proofs, and ``make test-prove-mutants`` sees all 10 planted
  faults fail with a trace.

``make test-function`` on d7b62d6 ended SIGNOFF PARTIAL with all five checks passing, in 9 min 52 s:

::

  PASS  bench        15 of 15 items passed, 82 s
  PASS  coverage     3 of 3 items passed, 86 s
  PASS  mutants      2 of 2 items passed, 587 s
  figures: bench_cycles_per_fragment=512 bench_latency_cycles=624

Lines and branches are covered in full (``rtl_simulation_s`` 28.5), and 27 of 30 mutants (16 of 20
control) are caught, the same seven survivors as before. Sign-off's draw holds none of the lines of
release 1.2, so the ``settle`` mutant was applied by hand only.

Not checked
~~~~~~~~~~~

- No formal comparison of the staging buffer with and without ``settle`` was run, since ``slow_first``
  kills the mutant.
- ``slow_first`` was not run on a gate netlist, and the mutant without the start at the last tap was not
  run again (its figures are the eighth review's).
- ``slow_first`` reaches the hazard only while the fragment behind the slow one is complete by the slow
  one's ``load_done``, two cycles ahead on this RTL. A design that delivers faster misses the aim and
  fails the run, and ``SLOW_TAP_SPACING`` or the case must then be set again.
- The integration notes still say that the bench lists the stored discarded fragments as a known miss.
  They describe release 1.1's layouts and were not changed here.
