Last RTL changes before the freeze
==================================

Each change below answers a sign-off report of revision A's first full pass
(``route_reva.rst``). None changes what the ports see: the bench gives the same figures
(``cycles_per_fragment`` 512.0, ``latency_cycles`` 610) before and after.

Bank select of the swept taps
-----------------------------

Report: setup -1.031 ns at ss_100C_1v60, from ``u_sweep_ctrl.xbar_bank`` to
``u_shift_xbar.g_bit[4].slice_out[4]``. The one register drove the bank multiplexer of all
1,536 tap-file outputs, which lie across the whole crossbar (about 1.4 mm of the band).

Change: ``xbar_bank`` is ``sweep_bank`` one cycle late, with no reset and no enable. The
first version gave each of the 64 tap words its own registered copy of ``sweep_bank``. Its
trial layout (``reva-v2``, global route) showed why that is the wrong cut: a word's 24 bits
lie across the 24 bit slices, so each copy drove 0.59 pF with 4.6 ns of slew after the
incremental route, and the worst path (``u_tap_file.g_word[31].word_bank`` to
``u_shift_xbar.g_bit[2].slice_out[5]``) fell to -4.97 ns. Each of the 24 bit slices now
registers its own copy (``u_tap_file.slice_bank[b]``), which selects bit b of all 64 words,
all in the same slice. The crossbar's lane selects and their window flags are likewise
registered once for each group of six slices (``u_shift_xbar.select[g][lane]``, four
groups). The register-level behaviour is the same cycle by cycle; synthesis keeps every
copy, since registers keep their names and number.

Word clock gates
----------------

Report: clock-pin slew 274.3 ps at tt_025C_1v80 against 150 ps on 18 pins behind tap-word
clock gates (``u_tap_file.g_word[55].word1[22]``). A word's 24 flops lie across the 24 bit
slices of the crossbar, so each gate drives a long net.

Change: the 128 word gates use the x4 clock gate (``clock_gate`` ``DRIVE = 4``) in place of
the x1.

Configuration copy
------------------

Report: setup -0.84 ns to ``u_sweep_ctrl.fraction_active`` and -0.55 to -0.26 ns to the
``rate_active``, ``doppler_active`` and ``drift_active`` registers (227 endpoints in all).
The copy enable, ``start_sweep && candidate.marker_first``, is computed beside the bank
information at the east of the band and drove 424 active registers placed beside the
shadow registers and the configuration input at the west end, 2.7 mm away.

Change: the enable is registered (``copy_config``), so the active set takes the shadow set
one cycle after a first-marked sweep starts, and the enable has a whole cycle to spread.
Why nothing sees the difference:

- start_sweep in cycle t sets the issue counter to 0 in cycle t + 1, where the first
  parameter batch of the sweep starts (``sweep_batch_start``). Its first job is valid in
  cycle t + 2 and reads the active set in cycle t + 3 (``job0`` stage). The copy lands at
  the end of cycle t + 1.
- No batch runs in cycle t: start_sweep needs ``params_ready``, which is set only when the
  next-fragment batch has ended, and the last batch of the previous sweep ends at issue
  415 or so, well before issue 511.
- A final sweep reads ``fraction_active`` only when it has no first marker, so its copy
  was made at least one sweep earlier; a first-and-final sweep takes the shadow value.
- The input applies no configuration write while a first-marked fragment is accepted and
  not yet started (``doc/interface.rst``, Configuration). ``pending_first`` counts the start
  down at the end of cycle t + 1, so the earliest write changes the shadow set at the end
  of cycle t + 2, after the copy.

Sensitivity of the bench to this margin: with the copy delayed by three cycles in place of
one (a scratch copy of the RTL, not committed), the bench failed ``arith``, ``drift`` and
``lanes`` (3 of 10 runs), since the first job then read the old active set. With one cycle
it passes all 10 runs.

Peak search and read-back as chains along the band
--------------------------------------------------

Report: revision B's global route (``route_reva.rst``) found 2,106 nets that must cross the
edge of the west half of the band against 1,937 tracks, and in revision A 1,612 nets
crossed the band at ``x = 2,000 um``. Each lane sent its best (41 bits) to the compare tree
and its read-back word (32 bits) to the read-back multiplexer at the east end, so the west
half alone sent about 365 such nets east.

Change:

- ``peak_search`` is a registered chain through the lanes in the order 0, 5, 1, 6, 2, 7, 3,
  8, 4 (the north and south rows in turn, west to east), one compare a stage, with the lane
  index carried along for the tie-break (a larger energy wins; an equal energy from a lower
  lane wins). Only one entry's 45 bits cross any point of the band. The lane results stay
  stable from one final sweep's report to the next, so no stage needs an enable. The search
  takes 9 cycles in place of 4.
- The read-back request runs along the same chain, one position a cycle, and the requested
  lane's word joins a data chain three cycles after the request passed it, so each word
  reaches ``first_path`` 13 cycles after its request wherever its lane lies (in place of 4;
  ``first_path`` takes the delay as the parameter ``READ_DELAY``).

The bench's worst ``latency_cycles`` rises from 610 to 624, within the 640 of the
specification. Seen to fail on a bad input: a tie-break that lets the higher lane win failed
``workload``, ``arith`` and ``lanes``; a word taken one cycle early, or lanes taken at the
wrong chain positions, failed all 10 runs (scratch copies of the RTL, not committed).

Reset copies
------------

Report: sign-off of the layout with the chains (``reva-v4``, ``signoff run --only
slack,electrical``) left setup -0.652 ns from ``u_reset_sync.stage_second`` to the lane
clock gates' enables (``u_lane[7].u_lane.u_gate``), and recovery -0.170 ns to
``u_lane[4].u_lane.u_lane_acc.bank_write_enable``. The one synchronized reset reached 1,229
asynchronous reset pins and the lanes' clock-gate enables, and repair had strung about 40
buffers in series along it (8.5 ns from the synchronizer to lane 4).

Change: the synchronizer's second stage is built once for each lane, once for the input side
(ingest and staging buffer), once for the sweep control and once for the output side (peak
search, first path, read-back chain and result buffer), 12 copies in all. Every copy samples
the one first stage, so all copies release in the same cycle as the single second stage
did, and the test-mode bypass stands behind each copy. Bench 10 of 10, figures unchanged.

End of reset at the lane clock gates
------------------------------------

Report: with the reset copies (``reva-v5``, ``signoff run --only slack,electrical``), setup
missed by 0.027 ns on 2 of 26,982 endpoints, both from a reset copy to a lane clock gate's
enable (``u_reset_sync.stage_second[8]`` to ``u_lane[8].u_lane.u_gate``). The enable held
``!rst_n`` so that the lane's clock runs in reset, and a gate's enable is checked against the
gate's own clock, which comes about 1.2 ns ahead of the registers' (the tree balances the
registers behind it).

Change: a register in each lane (``reset_done``), reset with the lane and set at the first
edge after reset, holds the clock on in reset and for one cycle after it. The reset's net now
ends at a register's reset pin on the free-running clock. The lane gets one more clock edge
after reset than before; extra edges change nothing the ports see (the same reasoning as the
surviving clock-gate-enable mutant of ``mutants.rst``). Moving the reset copies to their loads
after global placement was tried first (``reva-v6``, not kept): the test-mode path from
``rst_n`` through each copy's multiplexer then missed its 9.09 ns bound by 0.57 ns, and the
worst slack after the ECO fell to -0.99 ns.

Names and synchronizers that sign-off reads
-------------------------------------------

Report: the whole sign-off of ``reva-v7`` (stopped after these two results, since both call
for RTL changes) failed ``rtl`` and ``crossings``:

::

  fail registers: 4423 of 13302 registers' next states differ from the RTL: chain_data[5][0], ...
  fail resets: 8 of 13302 registers' resets and sets differ from the RTL: chain_enable[0], ...
  fail reset/rst_n: rst_n to u_reset_sync.stage_first: stage 1 of 2 (u_reset_sync.stage_first)
       must feed one flip-flop of its own clock and nothing else, and feeds
       u_reset_sync.stage_second[0], u_reset_sync.stage_second[10], ... and 9 more

- The read-back chain's registers were unpacked arrays (``chain_enable [LANES]``) written
  element by element in generate blocks. The sign-off's RTL reader numbers such an array from
  the other end (position 0 became ``chain_enable[8]``), synthesis does not, so registers
  paired by name compared different positions; lane 2, at the middle position 4, was the only
  lane that matched, and the clock-gate enable of every other lane, which reads its position's
  request, differed with all registers behind it. The chain registers, and the peak search's
  entries, are now packed arrays (``logic [LANES-1:0][31:0] chain_data``), whose names both
  readers number alike. The simulated behaviour was and is the same (bench and gate
  simulation passed both times).
- Each reset copy is now a whole two-stage synchronizer (first and second stage per part),
  so each first stage feeds only its own second stage. In simulation all copies release at
  the same edge. If ``rst_n`` rises within a register's setup and hold window, parts may
  leave reset one cycle apart. The specification now says so and why the order is free: the
  first beat is accepted at edge 4, and no part passes anything to another before edge 5.
  That argument is by reasoning from the RTL; no bench run exercises a skewed release.

Changes after the freeze
========================

Tap file loaded by shifting
---------------------------

Report: global route of revision B in the outline for the specification's 50% utilization
(seventh attempt of ``utilization_50.rst``) left 6,222 gcell edges short of tracks. Sorting
the nets of the 10,754 crowded gcell edges by the units they serve put the crossbar's logic
first (32.6% of the nets there) and the 128 gated clocks of the tap words second (9.1%). In
the crossbar's own crowded area the tap-word clocks were 19% of the nets, and 27% in the
channel beside the staging buffer. Each word's 24 flops lie across the 24 bit slices, so
each word clock, with its tree, crossed the whole crossbar.

Change: each bank of the tap file loads by shifting. Every tap that the staging buffer
delivers shifts the loading bank down by one word and enters at word 63, so once the 64 taps
of a fragment are in, in order 0 to 63, tap j sits in word j. Each bank has one clock gate
per bit slice (48 in place of 128), which clocks the 64 flops of that slice alone, and its
enable is the load strobe and the bank pointer. ``load_tap`` goes from the staging buffer and
the top. Why the ports see no difference:

- Every fragment that reaches the tap file is written as exactly 64 loads, in tap order,
  before ``load_done``: delivery from the staging RAM reads taps 0 to 63 in turn, and the
  cut-through path passes ingest's taps in arrival order, with ``frag_commit`` on tap 63.
- A fragment cut short, overlong or broken by a header either never leaves the staging FIFO
  or ends in ``load_abort`` with the bank pointer unchanged, and the next fragment's 64
  loads push out whatever the aborted load left.
- A bank is swept only after ``load_done`` for it, and no load goes to a bank that is loaded
  or held.

A design review of the change found no fault in this reasoning, and found that no bench run
reached the abort path: every faulty fragment of the ``errors`` case arrived while the
staging FIFO was occupied, so the mutant ``load_abort <= 1'b0`` passed all 10 runs. The
``errors`` case now also sends faulty fragments into an empty FIFO, so that they go to the
tap file in cut-through (``doc/design_review.rst``, T1). The bench passes 10 of 10 with the
same figures (``cycles_per_fragment`` 512.0, ``latency_cycles`` 624).

The word clocks were one reason for the x4 gates (``route_reva.rst``). The slice gates drive
their 64 flops through the tree builder's buffers inside one slice, so they are the x1 gate.

Peak index registered in each lane
----------------------------------

Report: revision B's first layout at 50% utilization (``signoff run --only slack``) missed
setup by 0.067 ns at ss_100C_1v60 on 16 endpoints, all in lane 0's running best key:

::

  fail setup/func/ss_100C_1v60: -0.06732 ns (at least 0), u_sweep_ctrl.pipe_index[9][1]$_DFF_P_/Q
       to u_lane[0].u_lane.u_lane_peak.best_key[5]$_DFFE_PP_/D; 16 of 26910 endpoints miss

The sweep control's stage-9 index (``peak_start``, ``peak_slot``, ``peak_tap``) went straight
to every lane's compare. The sweep control sits at x = 2.7 mm, lane 0's compare at its bank
at the west end, and its best-key register was placed beside the peak search at 2.6 mm, so
the path crossed the band twice in one cycle, through buffers driving 200 to 300 fF each.

Change: the sweep control sends the index at stage 8 and each lane registers it on its own
clock (``local_peak_valid``, ``local_peak_start``, ``local_peak_slot``, ``local_peak_tap``),
so the compare of stage 9 sees the same values in the same cycle, now from a register in the
lane. The lane's clock is on whenever a stage from 2 to 10 holds an element, so the copy
also takes the index's return to idle before the clock stops. Bench 10 of 10 with the same
figures; with the sweep control left at stage 9 (a scratch copy, not committed) all 10 runs
fail, the first at report 0 of ``workload``.

Direct path right after a fragment's end (release 1.1)
------------------------------------------------------

Report: the bench's ``latency_recovery`` case of release 1.0 (``make test-latency-bounds``)
measured 691 cycles from the last tap to the first report beat for a final fragment whose
header came in the cycle right after the last beat of an accepted, dropped or discarded
fragment, and for every final fragment whose header cut the fragment before it short. None
of these fragments waits behind another fragment's sweep, so the specification's 640-cycle
bound applies to them, and 691 misses it.

Cause: ingest issues ``frag_commit`` (or ``frag_drop``) with the last tap and ``frag_start``
one cycle after the following header at the earliest, so the header's ``frag_start`` meets
the ``load_done`` (or ``load_abort``) that the staging buffer registers from the end before
it. In that cycle ``load_ready`` still read the bank that had just been filled, so the
direct-path decision waited it out (``settle``) and sent the fragment to the staging SRAM.
A header that cuts a fragment short is always parsed in the cycle after the drop, so that
case took the SRAM whatever the idle time before it. The detour costs the 64 reads and the
two-cycle read latency of the SRAM.

Change:

- ``u_sweep_ctrl.load_ready`` reads the bank that the next load will take: the other bank
  in the cycle of ``load_done``, the loading bank otherwise. In every other cycle it reads
  as before, and a bank that is freed in the same cycle reads busy, so the decision is never
  early.
- ``u_stage_buffer.start_through`` no longer waits out ``load_done`` or ``load_abort``. An
  aborted load leaves its bank empty and the pointer unchanged, so that bank's readiness is
  already right in the abort cycle. A delivery from the SRAM still waits out both cycles, so
  the store path behaves exactly as before.

- After a discard the sweep pointer stays on the discarded fragment's bank and the load pointer
  returns to it. A discarded fragment frees its bank at once, but the load pointer had already
  moved on to the other bank, which the sweep in progress can hold for up to 512 cycles. The design
  review of the change found this case (U1 of ``doc/design_review.rst``): exchanges paced 512
  cycles apart with one stray fragment behind a final fragment reported 694 cycles after their
  last tap, and the lag never drained.
- A fragment that the sweep would take next and that is to be discarded is discarded in the
  cycle of its own ``load_done`` (``discard_done``). Its bank is never marked loaded, so a header
  in that cycle already reads the freed bank. With the pointers' return alone, a header with no
  idle cycle or one behind the discarded fragment still read the held bank, and the final
  fragment reported 691 cycles after its last tap (V1). The decision is registered one cycle
  ahead (``u_sweep_ctrl.doomed``) from the next state of the bank flags, the sweep pointer, the
  bank information and the exchange state. Computed in the ``load_done`` cycle itself, it put the
  bank information at the east end of the band on the staging buffer's path, and the functional
  ECO left that path 1.0 ns short at the slow corner. The register adds one flop to the layouts.
- The pointers' return first carried three guard terms, which the discard in the ``load_done``
  cycle made redundant (W2), so a discard now always keeps the sweep pointer.

The first load of the new fragment reaches the tap file one cycle after its ``load_start``
at the earliest. ``load_bank`` turns to the new bank at the end of the ``load_done`` cycle,
so it already names the new bank when ``load_start`` arrives.

Bench: every final fragment of the six ``latency_recovery`` variants now reports 624 cycles
after its last tap (691 before, with no idle cycle or after a cut-short fragment), the same
as after eight idle cycles. The directed cases of both reviews behind discarded fragments read
624 (691 to 830 before), and so do the saturated random streams of the first review, in the 276
runs of the second review's cases and 420 of the third's on the RTL as committed, where a check
also held ``doomed`` to the decision it stands for in every one of 12,367 ``load_done`` cycles. One case stays over the bound
(U3, W1): fragments discarded while both banks are busy are stored, and once a bank frees the
staging SRAM delivers them one at a time, 68 cycles each, into it. A final fragment behind them
misses the bound once 68 cycles for each of them and for itself exceed the 511 cycles that the
sweep ahead leaves: behind six it reads 624, behind seven 658, eight 726 and nine 794, counted
from the end of the sweep ahead. This is listed as a miss, since removing it needs discards
decided in the staging buffer, ahead of delivery. The design review of the change and its tests are in
``doc/design_review.rst``. The layouts take the change by a functional ECO on the routed
databases of release 1.0 (``doc/plan.rst``, ``doc/release.rst``).

Discards decided in the staging buffer (release 1.2)
----------------------------------------------------

Report: the listed miss of release 1.1 (``make bench`` on f2cff3d, ``latency_discard`` run):

::

  known miss, discarded fragments stored while both banks are busy, with 0 idle cycles: 624 behind 6, 658 behind 7, 726 behind 8, 794 behind 9 cycles

Cause: while one sweep holds a bank and the next fragment waits loaded in the other, fragments that
are to be discarded are stored. Once a bank frees, each of them is delivered from the staging SRAM
with its 64 taps and discarded only at its ``load_done``, 68 cycles each. The input brings a fragment
every 65 cycles, so the FIFO never empties, and the final fragment behind them is delivered the same
way. Its sweep can start only after 68 cycles for each of them and for itself, which exceeds the 511
cycles that the sweep ahead leaves from seven on. The same detour costs a final fragment 67 cycles
where it follows the last stored discard at once and its own last tap comes after the sweep ahead
has ended, so that nothing hides it (691 cycles in the scratch runs below).

Change:

- ``u_sweep_ctrl.discard_unmarked`` is high while the exchange is closed and neither bank is loaded.
  With no fragment waiting in the tap file, every fragment ahead of the staging buffer's oldest
  has started or been discarded, so a fragment without the first marker that loads now is
  discarded. It is a gate on three existing registers.
- A stored fragment without the first marker that meets ``discard_unmarked`` sends its header
  alone (``header_only``). It gives back its slot and raises ``load_start`` as a delivery does, but
  reads nothing from the SRAM, and ``load_done`` follows in the next cycle
  (``header_loaded``, a ``load_start`` with no read and no cut-through open). The sweep control
  takes the header into ``bank_info`` and discards it in its ``load_done`` cycle through ``doomed``,
  with its count, its dropped packets and its overflow, as before.
- Such a fragment may start in the cycle of its own last tap (``store_commit``), so its slot is free
  when the header behind it is decided one cycle later, and that fragment goes straight into the
  bank. Its ``load_start`` then falls in the discard cycle, as in the direct-path case of release 1.1.
- Stored fragments that are combined, or that wait behind a loaded bank, are delivered with their
  taps as before.

No register is added, and none changes its meaning. The change adds one port to each of
``sweep_ctrl`` and ``stage_buffer``. Counted as spare cells of the ECO (NAND2, NOR2, inverters,
MUX2), it needs about 21 gates: 3 for ``discard_unmarked``, 3 MUX2 for the oldest header's first
marker unless the netlist's own delivery multiplexer can give it, and about 15 for the start, the
slot release, the read enable and ``load_done`` in the staging buffer. A scratch synthesis of the
staging buffer alone grows from 371 to 379 cells with the same 198 flip-flops. The new path runs
from the sweep control's registers once across the band to the start logic of the staging buffer,
against the two crossings of ``load_ready`` that already end there.

Why the reports stay as the specification states them:

- The decision is the sweep control's own. A start waits out read activity, ``load_done`` and
  ``load_abort``, and no cut-through load is open while a stored fragment is complete or at its
  last tap, so no load is open at a start. With no bank loaded, ``exchange_open`` then holds the
  state after every fragment ahead, and no sweep start or discard can change it before the header's
  ``load_done``.
- With no bank loaded the load pointer equals the sweep pointer, so the header lands in the bank
  that the sweep takes next. The bypass of ``first_next`` for a ``load_start`` makes ``doomed`` one
  in the next cycle, and ``load_done`` is a ``discard_done``, also where the next ``load_start`` meets
  it. The tap bank gets no write, and the next fragment's 64 loads fill it.
- Counts come from ``bank_info``, in arrival order, exactly as for a delivered discard. The drift
  order and the parameter batches see nothing new: ``candidate_known`` is low in the header's
  ``load_start`` cycle, and the discard invalidates the batch as before.

Two terms of the first version of the start (14fb1ce), a single stored fragment at its last tap and
no ``load_start`` in the cycle before, are implied by the other terms and were dropped in e78e7a7,
about four gates. Discards of stored fragments then come in pairs, two in consecutive cycles and the
next pair four cycles later. Both versions give the same reports and latencies in every run below.

Bench
~~~~~

The bench holds every final fragment to 640 cycles with no listed miss. In the ``latency_discard`` run,
``discard_rows`` has 16 rows of 1 to 16 discarded fragments stored behind A's sweep and the waiting B, and
``discard_mixed`` has rows in which markers, restarts, dropped packets and configuration packets stand
among stored fragments, each sent with 0 and 8 idle cycles ahead of every header. On release 1.1 the rows
behind seven or more read 658 to 828 cycles. ``make bench`` on 4e39029, the merged bench on this RTL,
passes 11 of 12 runs, with ``cycles_per_fragment`` 512.0 and ``latency_cycles`` 624:

::

  discard_rows with 0 idle cycles ahead of each header: 624 behind 1, 624 behind 2, ..., 624 behind 16 cycles
  discard_rows with 8 idle cycles ahead of each header: 624 behind 1, 624 behind 2, ..., 624 behind 16 cycles
  discard_mixed with 0 idle cycles ahead of each header: worst latency 624 cycles
  discard_mixed with 8 idle cycles ahead of each header: worst latency 624 cycles

The ``reset`` run fails in ``tests/sweep/sweep_checks.sv``, which ``make bench`` and ``make bench-sim`` bind
into the bench:

::

  BENCH FAIL reset_after: rst_n fell in cycle 17560, not in the cycle of discard 1 (3 discards, in this cycle 0) (edge 17561)

The bench set the reset at fixed cycles after the release (``RESET_DISCARD_CYCLES``, 166, 683, 751, 2609
and 2677), and the change moves the second to fifth discard of ``reset_discard`` to 618, 619, 2544 and
2545, each a header-only load. The bench now aims at those cycles, and where the next discard follows at
once it aims the second reset at the discard's header-only start, two cycles ahead (616 and 2542),
instead of the cycle after. ``runs/latency_bound.rst`` has the runs of that bench.

``make test-latency-bounds`` passes (``the bench failed at a latency limit of 623 and passed at 624``).

Scratch runs, not committed: ``discard_rows`` built again by the case generator with 1 to 10, 12, 16
and 20 discarded fragments behind a sweep and a waiting one-fragment exchange (``pair``), behind a
sweep alone (``single``) and behind a sweep and two waiting exchanges (``triple``), with 0 to 6, 10 or
30 idle beats between them, and 0, 3, 60, 200 or 400 idle beats before the final fragment, each with 0
and 8 idle cycles ahead of every header. Latencies by the bench's rule, in cycles:

=========================================  ====  ================================  ==============
Final fragment, ``pair``                   Idle  f2cff3d                           e78e7a7
=========================================  ====  ================================  ==============
behind 1 to 6, right after the last        0, 8  624                               624
behind 7, 8, 9                             0, 8  658, 726, 794                     624
behind 10, 12, 16, 20                      0     828 each                          624
                                           8     798, 788, 768, 748                624
behind 6, 200 beats after the last         0     650                               624
behind 7 to 20, 200 beats after the last   0     691 each                          624
=========================================  ====  ================================  ==============

All 63 variants of e78e7a7 pass, 4,914 reports, every one at 624 and equal to the model's. The run
of f2cff3d was stopped after 38 variants, which read up to 828. Sixteen saturated random streams of
the case generator (seeds 9000 to 9060 in steps of four) read 624 on both. A monitor bound into these
scratch runs checked in every cycle that the load pointer is the sweep pointer exclusive-or the two
loaded flags, that no load starts or writes in a loaded or held bank, that a ``load_start`` meets an
open load only in a ``discard_done`` cycle, and that every header-only load ends in a
``discard_done``. It saw 196 header-only loads in the random streams and no violation.

Mutants of the new lines, applied by hand to scratch copies of e78e7a7 and run through the 12 runs:

===============================================================  =============================================
Mutant                                                           Result
===============================================================  =============================================
``discard_head`` without ``discard_unmarked``                    9 runs fail, wrong report beats
``discard_unmarked`` without the loaded banks                    ``backpressure`` fails
                                                                 (``discard_release_final``)
``discard_unmarked`` without ``exchange_open``                   9 runs fail
no ``load_done`` after a header-only ``load_start``              5 runs fail, wrong counts
a header-only start still reads the SRAM                         5 runs fail, wrong counts and a watchdog
``first_next`` without the ``load_start`` bypass                 ``errors``, ``latency_discard``, ``reset``
                                                                 fail
no start at the last tap (``head_ready`` is ``complete != 0``)   survives; a scratch row of 10 to 20 reads
                                                                 641 and 691 at 0 idle cycles
a delivery no longer waits out ``settle``                        survives
===============================================================  =============================================

The ``load_start`` bypass of ``first_next`` now decides, since a header-only load lasts two cycles,
so the third equivalent mutant of X2 (``doc/design_review.rst``) no longer stands. The two survivors
are faults the bench does not reach. The first needs ten or more stored discards, or a final fragment
whose last tap follows the sweep ahead, right behind the last of them. The second was harmless in
release 1.1, but a header-only start in a ``load_done`` cycle reads ``discard_unmarked`` before the
loaded bank shows. By reasoning it needs a stored first-marked fragment that ends its delivery just
after the other bank is released, with a fragment without markers stored behind it, and it then
discards that fragment. Neither was added to the bench with the change.

Both now fail. The merged bench's ``discard_rows`` catches the first (641 cycles behind ten and 691
behind 11 to 16 stored discards at 0 idle cycles, eighth review in ``doc/design_review.rst``). The
second fails ``slow_first`` in the ``backpressure`` run (``runs/latency_bound.rst``), whose stored
first-marked fragment ends its delivery with both banks free. The fragment behind it does not end as
the reasoning above expected. Its header goes alone in the ``load_done`` cycle, but the first-marked
fragment starts its sweep in the next cycle and opens the exchange, so the header is not discarded. It
is loaded without its taps and swept over the bank's earlier taps, and the exchange's report differs
from the model's.

Sign-off's function checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/combiner.toml --only lock,design,bench,coverage,mutants -j 4`` (``make
test-function``) on e78e7a7 ended SIGNOFF PARTIAL with all five passing, in 8 min 44 s:

::

  PASS  bench        15 of 15 items passed, 71 s
  PASS  coverage     3 of 3 items passed, 88 s
  PASS  mutants      2 of 2 items passed, 518 s
  figures: bench_cycles_per_fragment=512 bench_latency_cycles=624

Lines 895 of 895 and branches 349 of 349 are covered, and 27 of 30 mutants (16 of 20 control) are
caught, the same seven survivors as in ``latency_bound.rst``. The draw holds none of the new lines.
``make prove-mutants`` passes all 9 proofs and ``make test-prove-mutants`` sees all 10 planted faults
fail with a trace. The planted line of the sweep control stays at 514, since a comment above it was
shortened by the line that the new port takes.

``rtl/release_1.2.diff`` holds the change since release 1.1 (``make rtl-diff``). Taking it back out of
this RTL gives release 1.1's RTL file for file, and taking ``rtl/release_1.1.diff`` out after it gives
release 1.0's.

Not run
~~~~~~~

- Synthesis with the project's flow, timing of the new path, equivalence, gate-level simulation and
  the ECO were not run with the change at first. They came with release 1.2's layouts
  (``runs/functional_eco.rst``, ``runs/signoff.rst``).
- The bench's ``reset`` aims were not changed with the RTL. They were measured again on this RTL
  afterwards (``runs/latency_bound.rst``).

Deliveries that follow the writes (release 1.3)
-----------------------------------------------

Report: a final fragment stored behind a sweep and a waiting fragment, whose taps pause inside the
fragment, reported 691 cycles after its earliest start (699 with ``LANES`` = 13), and a source paced a
little under 512 cycles per fragment read 685. The bench timed neither: ``slow_first`` called the case
tasks directly, so its latency was never measured, and no other timed run paused inside a fragment.

Cause: the path was chosen once, at the header. A stored fragment was delivered only once complete
(``head_ready`` waited for ``store_commit``), then read whole from the staging SRAM, so its
``load_done`` came 68 cycles after its last tap. Where a bank freed while a stored fragment was still
arriving, its sweep started 68 cycles late, and every final fragment at or behind it with it. In the
slow case the head slot waited 614 cycles with ``load_ready`` high while its fragment came in.

Change:

- The head of the staging buffer starts as soon as ``load_ready`` holds, also while it is still being
  written (``follow_start``). A fragment to be discarded still waits for its last tap and goes on its
  header alone, as before.
- ``written`` counts the words of the stored fragment that are in the SRAM, and a followed delivery
  reads a word only from the cycle after its write, because the macro returns unknown data for a read
  at the write's own edge. The bound lifts one cycle after the commit (``follow_commit``), when the last
  word is in, since the count restarts with the next header.
- A drop or cut of the followed fragment raises ``load_abort`` as for a fragment that goes straight into
  the bank, and squashes the reads in flight, so no ``load_write`` follows it.
- ``delivering`` replaces the three read-pipeline flags as the guard of a start, and ``read_enable``
  becomes a gate on ``read_active``. Complete fragments are read exactly as before.

A followed fragment's ``load_done`` comes four cycles after its last tap, against one for a fragment
that goes straight in, so its report reads 628 where a direct one reads 624. Five flags (``storing``,
``delivering``, ``read_active``, ``follow``, ``follow_commit``) and the 7-bit ``written`` are added, and
``read_enable`` is no longer a register, 11 flip-flops more in all.

Bench
~~~~~

``slow_first`` is timed again, and the ``backpressure`` run ends with new ready-held cases (also
``+test=latency_stored``): a slow final fragment stored behind A's sweep and the waiting B with its
pause placed so that its last tap comes 94 cycles before to 400 cycles after its earliest start
(``slow_pause``), the same behind a stored fragment without markers (``slow_pause_open``), five
exchanges from a source that spreads each fragment's beats over P cycles (``slow_paced``, P = 478, 479,
487, 500, 511, 512), and stored fragments that are cut by a header, by an early ``tlast``, by 64 taps
without ``tlast`` and by a longer packet after their delivery has started (``slow_cut_*``). The
``reset`` run adds resets inside the pause of a slow stored fragment and in each of the four cycles
after its last held tap. Latencies against the earliest start, in cycles, from the bench's own runs
(``+test=latency_stored +latency_limit=100000`` on 6b02adf, ``make bench`` on e0e1ef7):

============================================  ================  ================
Setting                                       6b02adf           e0e1ef7
============================================  ================  ================
``slow_first``, taps 20 cycles apart          624, 624, 691     624, 624, 628
``slow_pause``, last tap -94 / -44 / -19      624 / 647 / 672   624 / 624 / 624
``slow_pause``, last tap -1                   690               627
``slow_pause``, last tap 0 to +400            691               628
``slow_pause_open``, -19 / +50 / +370         672 / 691 / 691   624 / 628 / 628
``slow_paced``, P = 511 / 500 / 487           685 / 667 / 641   624
``slow_paced``, P = 479 / 478 / 512           625 / 624 / 624   624
``slow_cut_*``, every kind and place          624               624
============================================  ================  ================

At P = 511 this spread gives 685, one cycle under the 686 of the first report, whose spread was not
given exactly. ``make bench`` passes all 12 runs on e0e1ef7 with ``cycles_per_fragment`` 512.0 and
``latency_cycles`` 624 in the ``workload`` run. ``make sram-gaps`` passes, and the staging SRAM's
smallest distance from a write to a read of the same word is now 1 cycle.

``make test-latency-bounds`` runs thirteen of the new settings alone, each once one cycle below the
figure it reaches and once at it. Below it, each must fail with every report over by exactly one
cycle, and at it each must pass. Four settings whose last tap comes after the earliest start reach
628 (``STORED_LATENCY_REACHED``), the other nine 624. On 6b02adf the check fails (``slow_first`` reads
691 against 627).

The bench's aim ``AIM_HEADER_ONLY_AT_LOAD_DONE`` (a stored fragment to be discarded, ready on its header
alone in a ``load_done`` cycle) was met in ``slow_first``, whose first-marked fragment ended its
delivery 68 cycles after its last tap. With the change that delivery ends four cycles after it, before
the fragment behind it is complete, and no stimulus tried on e0e1ef7 reached the aim after a delivery
with taps. The aim now sits on the first ``discard_rows`` case, where it is met between header-only
discards. The first-marked situation that it stood for no longer arises as it did.

The bench needs more time: the twelve runs took 24 to 36 s together against sign-off's 40 s, by load.

Drop in the cycle at which the bank frees (release 1.4)
--------------------------------------------------------

Report: a stored fragment dropped in the very cycle at which the bank it would take becomes free was
loaded all the same. With A swept, B waiting and G stored and paused after 15 taps, a header of the
final fragment H at edge T + 516 (T being A's tap 63) cut G short, and H's report was wrong (beat 8 read
0xffed000e where 0x0005001b is due). The staging buffer stayed in a delivery that never ended, and in
a long random run the next stored fragment was loaded under G's header, so that a later report counted
that header's alignment overflow. An early ``tlast`` or a tap 63 without ``tlast`` in that cycle did the
same, and one edge either way gave the right report.

Cause: ``follow_start`` (``storing && !store_commit && complete == 0 && !discard_head``) did not exclude
``store_drop``. When ``load_ready`` rose in the cycle of ``frag_drop``, ``start_delivery`` fired for the
fragment being dropped. ``follow_abort`` needs the registered ``follow``, which was still 0, so it never
fired. The drop freed the slot while ``delivering``, ``read_active`` and ``follow`` stayed at 1, and
``load_start`` went out with G's header. ``start_through`` looks only at the slot count, so H went
straight into the same bank while the stale delivery wrote G's words into it, and the stale reads then
waited on ``written`` until the next stored fragment's writes let them finish.

Change: ``follow_start`` also requires ``!store_drop``. A drop after the start is still caught by
``follow_abort``, and a cutting header is parsed in the cycle after the drop, so ``frag_start`` never
meets ``frag_drop``. No register is added. The latency figures stay at 624, and 627 or 628 for a stored
final fragment whose last tap comes at or after its earliest start.

Bench
~~~~~

The ``backpressure`` run gains ``slow_free_header``, ``slow_free_tlast`` and ``slow_free_overlong``.
Each holds nine steps of A, B, the stored fragment G without markers, and H with the final marker. The
beat that drops G (a cutting header after 15 taps, ``tlast`` on tap 15, or tap 63 without ``tlast``)
goes in at B's earliest start plus 0 to 8 edges, one edge later per step. The bench finds that start at
the ports (A's tap 63 plus 512) and checks that B's last tap and the drop beat came at the edges
intended. Every report and a closing exchange are held to the model, and all read 624 cycles.

================================  ===========================================  ===========
Case                              52db119 (release 1.3)                        fb0a7aa
================================  ===========================================  ===========
``slow_free_header``              fails at +4: report 4 beat 3 000090005,      pass
                                  000070001 due
``slow_free_tlast``               fails at +4: report 4 beat 3 000040006,      pass
                                  0fffe0008 due
``slow_free_overlong``            fails at +4: report 4 beat 0 0835ed8d0,      pass
                                  0835ebaf0 due
every step at +0 to +3            pass                                         pass
================================  ===========================================  ===========

A scratch copy of the bench, not committed, moved the window to +5 to +13 and passed every kind on
52db119, so +4 is the only edge that fails. ``make bench`` passes all 12 runs on 5cbe6e3 in 38.6 s
(Verilator), and the ``backpressure`` run passes in the simulator. That run grows from 452,427 to
503,343 cycles, against its watchdog of 600,000.

Not covered: G is paused after 15 taps only (63 for the overlong kind), never carries markers, and runs
at ``LANES`` = 9 with ``m_axis_tready`` at 1. The window's centre comes from the bench's
``SWEEP_START_DELAY``, and no aim in ``tests/sweep/sweep_checks.sv`` confirms that a drop met the bank's
release. The new cases are held to the 640-cycle bound inside the run, and ``make test-latency-bounds``
does not run them at their figure and one below it.
