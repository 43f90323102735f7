Design review
=============

The plan was reviewed against the requirements before design work began, and again later. Each finding
below has its failing case, its severity, the fix now in the plan and specification, and the bench run or
script that covers it. Bench runs are named by their ``+test`` argument.

First review
------------

===== ==================================================== ======== ================================================ ==================================================
ID    Failing case                                         Severity Fix                                              Covered by
===== ==================================================== ======== ================================================ ==================================================
R1    With fragments paced at 512 cycles, the next         serious  Each lane fixes the next drift order when its     ``workload`` (paced exchanges, every latency at
      exchange could start only after the winning drift             first seven drifts are counted, with the best    most 640; saturated exchanges of 1 and 32
      was known, so latency grew 618, 632, 646 cycles               so far and the current drift last, so sweeps     fragments, cycles per fragment at most 512),
      and a saturated stream gave 512.4 cycles per                  follow with no bubble                            ``drift`` (d* as best-so-far and as last drift)
      fragment
R2    With port 0 toward the band, ``dout1`` pins sit on   serious  Port 1 faces the band (north row FS, south row   floorplan check (macro orientation); sign-off
      the core edge and 174 of them exceed 27.6 fF                  N), capture flops at the pins                    electrical on both routed revisions (signoff.rst):
                                                                                                                     every item passes, worst SRAM output load
                                                                                                                     21.85 fF (A) and 18.29 fF (B) against 27.56 fF
R3    Twelve lane-ordered crossbar trees need more         serious  The crossbar is built and placed as 24 bit       congestion at global route (second_pass.rst):
      horizontal tracks across the band than it has                 slices                                           after the chains and slice copies, and at 50%
                                                                                                                     utilization once the tap file loads by shifting
                                                                                                                     and synthesis prices wire, both revisions end
                                                                                                                     with no gcell edge short (utilization_50.rst)
R4    The density budget left out scan flops and counted   serious  Core sized on the scan-inserted cell area; band  make check-utilization at placement and make
      the channels, so revision B ends above what routes            density measured at every placement              check-density on the final layouts; the 68% band
                                                                                                                     density limit gave way to make check-headroom,
                                                                                                                     busy gcell edges in the band at most 2% in each
                                                                                                                     direction (band_headroom.rst)
R5    Stitching revision B's chains again changes the      serious  Revision B starts from revision A's stitched     sign-off frozen in revision B (logic, pins and pin
      frozen netlist                                                netlist and is not stitched again                order: 0 changes, signoff.rst); make scan-shift-b:
                                                                                                                     all 16 chains shift in revision B
R6    After a reset mid-exchange or a lost first           serious  Exchange-open flag; fragments without the first  ``reset`` (reset mid-exchange, then a non-first
      fragment, the read-modify-write reads words never             marker are discarded and counted while it is     fragment), ``errors`` (missing first), sign-off
      written                                                       clear, a first marker restarts while it is set   gate simulation from random starts
R7    A configuration packet after a final fragment        minor    Configuration lands in shadow registers and      ``workload`` (packets between and within paced
      drained the pipeline (latency about 761)                      becomes active at the next first-marked sweep    exchanges), ``config``
R8    West and east pins anywhere in revision A's band     minor    Pins within the band height both revisions       floorplan check (pin band); make check-pins: 106
      can end beside macros in revision B                           share, about 7 um pitch                          signal pins alike in place and order in both
                                                                                                                     revisions
R9    Clamping the tap offset to +/-63 injects a wrong     minor    Offset kept at full width; 64 or more gives zero ``arith`` (offsets 63, 64, 65, -64, -65)
      tap at rate 2.5 and k = 26
R10   The rotator's scale was unstated; 2047 + 2047i at    minor    Unit-gain cosine and sine, factor 1/2, round to  ``arith`` (full-scale taps at 45 degrees and at
      45 degrees overflows 11 bits                                  nearest even, saturate to 11 bits                the saturation edge)
R11   The first-path test used "at least" for "above"      minor    256 * E[j] > F * P                               ``arith`` (tap exactly at the threshold, F = 0
                                                                                                                     with E[0] = 0)
R12   met4 straps cannot cross the macros                  minor    met4 straps in band and channels only, met5      sign-off grid on both revisions: 7 of 7 items pass
                                                                    across everything                                (signoff.rst)
R13   The SRAMs need a 10% derate, not 5%                  minor    The SDC sets 10% on the SRAM instances           sign-off sdc on both revisions: 22 of 22 items
                                                                                                                     pass, derates included (signoff.rst)
R14   The plan named files                                 minor    Documents cite the reference papers by title     document text
                                                                    and section
===== ==================================================== ======== ================================================ ==================================================

Second review
-------------

===== ==================================================== ======== ================================================ ==================================================
ID    Failing case                                         Severity Fix                                              Covered by
===== ==================================================== ======== ================================================ ==================================================
S1    A configuration packet right behind a first-marked   serious  Write beats wait while an accepted first-marked  ``config`` (packet with no gap behind a
      fragment is partly applied to that exchange, since            fragment has not started its sweep               first-marked fragment, saturated input)
      the shadow set is copied only when its sweep starts
S2    The next drift order was fixed before the seventh    serious  The order is fixed only once the first seven     ``drift`` (peak late in the seventh slot with a
      drift's last taps were counted, so the best                   drifts' energies are counted, about 12 cycles    weaker best earlier, next exchange right behind)
      hypothesis could be overwritten before read-back              into the last drift
S3    With the output stalled, the result-buffer check     serious  A report slot is reserved when an exchange's     ``backpressure`` (six exchanges with
      ignored the report still to be written, so a fourth           first sweep starts and released when the         ``m_axis_tready`` held low)
      report overwrote the first                                    report's last beat leaves
S4    The first-path fraction was latched at read-back,    serious  F is copied into the report fields at the final  ``config`` (F changed for the next exchange, queued
      after the next exchange had activated its own F               sweep                                            right behind the final fragment)
S5    After a reset of the combiner alone in mid-fragment, serious  Header beats carry bit 31 and no other beat      ``reset`` (reset mid-fragment, the remainder sent
      ingest took the remaining taps for headers                    does; untagged beats between packets are         after it), ``errors`` (untagged beats)
                                                                    discarded
S6    Revision B's band starts at 66% and ends above the   serious  The peak search and read-back are chains along   revision B routed at 50% with no gcell edge short
      density known to route                                        the band, the crossbar's selects are copied per  and no router marker, band density 66.7% at
                                                                    slice, the tap file loads by shifting and        placement and 70.5% final, busy gcell edges at
                                                                    synthesis prices wire, so the band carries fewer 0.11% at most (band_headroom.rst); sign-off
                                                                    long nets (rtl_changes.rst)                      routing and drc on revision B (signoff.rst)
===== ==================================================== ======== ================================================ ==================================================

Third review
------------

The tap file's change to loading by shifting was reviewed in the same way, with cases worked cycle by cycle
through the RTL and a monitor that compared the new banks with the addressed tap file at every sweep start.

===== ==================================================== ======== ================================================ ==================================================
ID    Failing case                                         Severity Fix                                              Covered by
===== ==================================================== ======== ================================================ ==================================================
T1    No run reached the tap file's abort path: every      minor    ``errors`` also sends twelve faulty              ``errors`` (the mutant fails at report 6 of the
      faulty fragment of ``errors`` arrived while the               fragments into an empty staging FIFO, each       new part)
      staging FIFO was occupied, so the mutant                      followed by a good fragment at once or after a
      ``load_abort <= 1'b0`` passed all 10 runs                     gap
T2    The plan and README still described a clock gate     minor    Documents describe a gate per bank and bit       document text
      per tap word                                                  slice
T3    A final fragment whose header follows the last beat  serious  The direct-path decision reads the bank that the ``latency_recovery`` sends final fragments behind
      of an accepted, dropped or discarded fragment with            next load takes, so such a fragment goes         a combined, a dropped and a discarded fragment and
      no idle cycle, or cuts a fragment short after any             straight to the tap file (``rtl_changes.rst``,   with headers that cut a fragment short, one of
      idle time, takes the staging SRAM and reports 691             release 1.1). The specification keeps the plain  them while the sweep before it runs, at 0 to 8,
      cycles after its last tap, over the 640 that hold             bound                                            16, 64 and 200 idle cycles, and holds each to 640
      without contention                                                                                             (all 624, and 691 on the RTL of release 1.0).
                                                                                                                     Every run with the output held ready holds its
                                                                                                                     final fragments to 640. ``make
                                                                                                                     test-latency-bounds`` fails the run at 623 for
                                                                                                                     each idle count alone and passes it at 624
===== ==================================================== ======== ================================================ ==================================================

Fourth review
-------------

The change to the direct-path decision of release 1.1 (``runs/rtl_changes.rst``) was reviewed in the same
way. ``start_through`` no longer waits out ``load_done`` and ``load_abort``, and ``load_ready`` reads the
bank that the next load takes. We worked the cases below cycle by cycle through ``ingest``,
``stage_buffer``, ``sweep_ctrl`` and ``tap_file``, and ran them on the RTL in a scratch copy of the bench,
which is not committed. The copy adds a monitor with these checks:

* one cycle after its ``load_done``, every bank holds the 64 aligned taps that ingest wrote for the
  fragment, ``bank_info`` holds its header, and the bank is unchanged at its sweep start;
* every ``load_write`` goes to the bank of its ``load_start``, and no load starts or writes in a bank that
  is loaded or held;
* no fragment is stored with four slots taken;
* each decision is counted with the requests that meet it (``load_done``, ``load_abort``,
  ``bank_release``, ``discard_now``, ``start_sweep``).

The expected reports come from the reference model, as in the bench, and the latency of every final
fragment was taken by the bench's rule and held to 640 cycles. Each case ran with no idle cycle ahead of
every header (most also with eight), with random input gaps and output stalls, and with
``m_axis_tready`` held low until the input stalled. Sixteen more streams from the model's random
generator (seeds 9000 to 9015) ran saturated, with random gaps and stalls, and with the output held.
Thirteen of the scratch runs were repeated on the four-state simulator with the same figures, and the
four-state reset check passes on the changed RTL. The bench passes 10 of 10 on the changed RTL, with
``cycles_per_fragment`` 512.0 and ``latency_cycles`` 624.

A copy of the RTL with the new ``stage_buffer`` and release 1.0's ``sweep_ctrl``, which is the change
without ``next_bank``, made the monitor fail in the first case with a busy next bank (a load into the
held bank 0 at cycle 172), and it failed 8 of the bench's 10 runs with wrong report beats. Both
therefore see a load into a busy bank. Cycles below are counted from the start of a run.

===== ==================================================== ======== ================================================ ==================================================
ID    Failing case                                         Severity Fix                                              Covered by
===== ==================================================== ======== ================================================ ==================================================
U1    A discarded fragment leaves ``load_pointer`` on the  serious  A discard that leaves no bank loaded, with no    ``latency_discard`` run: ``latency_discard``
      bank of the sweep in progress, so the fragment                load open or starting                            (tests 1 below, with 0 and 8 idle cycles) and the
      behind it waits for that bank and takes the staging           (``!bank_loaded[!sweep_pointer] && !loading &&   first part of ``latency_paced_stray`` (test 2,
      SRAM. Exchanges of four fragments with headers 512            !load_start``), keeps ``sweep_pointer`` and sets with 0 and 1), 624 for every final fragment, where
      cycles apart and one stray fragment (neither marker)          ``load_pointer`` to the discarded bank. Tried in release 1.0 reads up to 830
      right behind the first exchange's final fragment:             a scratch copy of ``sweep_ctrl``: the bench      (runs/latency_bound.rst)
      the stray is discarded at cycle 1775 with the                 passes 10 of 10 with the same figures (512.0,
      pointer on the bank that the final sweep holds until          624), and every case of this review reads 624.
      2156, the next exchange's first header (2089) is
      stored, and its sweep starts at 2225 in place of
      2156. Every later exchange then reports 694 cycles
      after its last tap, and the lag never drains. Also
      691 after the last tap with no sweep to wait for
      (stray, then a final header 420 beats later), 694,
      762 and 830 behind a sweep with one, two and three
      stored strays, and up to 898 by the bench's rule in
      saturated random streams. Release 1.0's RTL gives
      the same figures in the directed cases.
U2    ``make test-latency-bounds`` fails at its first      serious  One limit of 640 for every final fragment        ``make test-latency-bounds``, and the ``errors``
      step. That step needs the bench to fail with                  (``RECOVERY_LATENCY_LIMIT`` and its plusarg go). run with release 1.0's ``stage_buffer`` and
      ``+recovery_limit=690``, but ``latency_recovery``             The target lowers that limit to 623 and requires ``sweep_ctrl`` fails at 640 (``latency_recovery``
      now reads 624 and the bench passes, so ``make test``          the bench to fail at ``report 0 latency 624``    report 2, 691 cycles), as test 3 below
      and ``make signoff`` fail. The bench also still               with 0 and with 8 idle cycles.
      holds these fragments to 691, so a return of
      ``settle`` in ``start_through`` would pass it.
U3    The specification counts a waiting final fragment    minor    The specification takes the bench's rule. The    document text; ``discard_rows`` in the
      from 512 cycles after the last tap of the fragment            input is saturated there, so the case counts as  ``latency_discard`` run counts by this rule (624
      before it. The bench counts from the end of the               contention, and the specification says that a    behind six stored discarded fragments, the listed
      sweeps ahead of it, in arrival order with 512 cycles          fragment stored behind discarded fragments is    miss of W1 behind seven to nine)
      each and none for a discarded fragment, and the two           not held to 640.
      differ when the fragment before it is discarded or
      waits itself. With the U1 fix one saturated random
      stream still reads 657 by the bench's rule. Five
      discarded fragments ahead of a new exchange are
      delivered from the staging SRAM one by one (68 to 69
      cycles each against 65-cycle arrivals), so that
      exchange's first fragment is stored and loaded 32
      cycles after the bank frees.
U4    The specification and hand-off documents still give  minor    Text: a fragment goes straight into the tap file document text
      691 cycles after a fragment with no idle cycle                when the staging buffer is empty and the bank
      (``interface.rst`` under Throughput and latency,              that the next load takes is free, also in the
      ``integration.rst``, ``release.rst``, ``README.md``           cycle right after a fragment's last beat or a
      and T3 above). "Where requests meet" has no row for           cut. A bank freed in the decision cycle reads
      a header that meets ``load_done``, ``load_abort`` or          busy, and the fragment is stored. T3's case now
      a bank freed in the same cycle.                               reads 624.
U5    The change record says that the layouts take the     minor    Either the ECO as the requirements describe it   sign-off of the changed netlist
      change by a functional ECO on release 1.0's                   (the change as a patch in ``eco/``, applied to a
      databases (``plan.rst``, ``release.rst``), but                copy, with its own sign-off configuration) or a
      neither document nor the repository holds one, and            new release from the changed RTL through
      ``rtl/`` itself changed, so a rebuild no longer               sign-off. The record says which.
      gives release 1.0. The timing of the path from
      ``load_done`` through ``load_ready`` into
      ``start_through`` (``load_start``, ``through``,
      ``occupied``, header FIFO enable) was not run in
      this review.
===== ==================================================== ======== ================================================ ==================================================

These cases showed no fault:

* Back-to-back fragments. Ten one-fragment exchanges, an exchange of six and three of two went with no
  idle cycle, filling and draining the staging FIFO, then three exchanges of two with the FIFO empty. A
  header whose ``frag_start`` meets ``load_done`` goes into the other bank when it is free. Its
  ``load_start`` follows one cycle later, after ``load_pointer`` has turned, and its first ``load_write``
  one cycle after that. Tap 63 of the previous fragment therefore goes to the old bank and tap 0 of the new
  one to the new bank.
* End of a delivery. A header that meets the ``load_done`` of a delivery from the staging SRAM, with the
  FIFO then empty, takes the direct path into the free bank, with its taps and header right. The case
  arises only behind a discarded fragment, so its latency carries the lag of U1 (691 cycles after the
  sweep before it).
* Dropped fragments right behind a one-fragment exchange whose sweep has started: ``tlast`` on tap 10, a
  header after tap 30, an overlong fragment, a header with ``tlast``, and no ``tlast`` on tap 63 with a
  header behind it. The final fragment behind each takes the free bank and reports 624 cycles after the
  sweep before it. Only the variant with a discarded fragment between them fails, as in U1.
* A fragment cut short on the direct path. A fragment sent on the direct path in the cycle of the previous
  ``load_done`` is cut after 1, 20 or 63 taps by a final fragment's header. That header meets
  ``load_abort`` and reads the aborted bank, which is empty with the pointer unchanged, so the final
  fragment goes into the same bank and reports 624 cycles after its last tap.
* Parameters after an abort. The aborted fragment's parameter batch is stopped, but its jobs already in
  the pipeline still write for six cycles (up to cycle 3391 after an abort at 3385 in
  ``latency_recovery``). The next fragment's batch starts two cycles after the abort and writes from cycle
  3394, so the stale words are overwritten with two cycles to spare. By reasoning that is one cycle fewer
  than before the change, where a header one idle cycle after a truncated fragment was the closest case.
  The comment in ``sweep_ctrl`` that the batch "is thrown away" holds for its result only.
* A stored fragment cut short. The third fragment of an exchange, stored while both banks are busy, is cut
  by the final fragment's header. ``store_drop`` returns its slot before the header's decision, and the
  header is stored in turn. A stored fragment cut after the release of the bank that the next load takes
  lets the header go straight into that bank.
* Configuration packets right behind a first-marked fragment inside an exchange, right behind a
  one-fragment exchange with the next exchange at once, ended by the next header, empty between fragments
  and between exchanges, and a packet whose header cuts a fragment short. The bench's check of early
  writes saw none, and every report used the configuration of its exchange.
* Output held. Eight one-fragment exchanges and an exchange with a dropped and a discarded fragment, with
  ``m_axis_tready`` held low until the input stalled and then released. The other cases and the random
  streams ran the same way.
* Reset in the decision cycle. ``rst_n`` fell between the edges of a cycle in which ``frag_start`` met
  ``load_done`` (direct and stored decisions) or ``load_abort``, in 11 runs. After the release a
  configuration packet, a fragment without the first marker, a one-fragment exchange right behind it and
  an exchange with a cut fragment were sent, the first beat held across the release. Only their reports
  came out, equal to the model's.
* A bank freed in the decision cycle. Where the second of three one-fragment exchanges has its
  ``load_done`` in the cycle of the first one's ``bank_release`` and the third header comes in that cycle
  (cycle 11505), the released bank reads busy and the third fragment is stored. It waits behind the second
  sweep in any case and reports 624 cycles after it. By reasoning, a sweep start in a decision cycle
  reads busy in the same way, a discard never falls in a cycle of ``load_done``, and a cut stored fragment
  gives ``store_drop`` and no ``load_abort``.
* The comments that the change touches read right: ``load_ready`` names the bank that a direct load would
  take, and a delivery still waits out ``load_done`` and ``load_abort``, which only costs it a cycle.

Tests the bench needs:

1. ``latency_discard`` in the ``errors`` run, with ``m_axis_tready`` at 1 and with 0 and 8 idle cycles
   ahead of every header, as ``latency_recovery`` runs. After a configuration packet, each group below is
   followed by 1,536 untagged beats:

   * a one-fragment exchange A, a fragment with neither marker (discarded, since the exchange is closed)
     and a one-fragment exchange F, with no idle beat (now 694 cycles after the sweep before it);
   * the same with two and with three discarded fragments between A and F (now 762 and 830);
   * an exchange of two fragments, a discarded fragment and F (now 694);
   * A, a discarded fragment, 420 untagged beats and F, so that F's header comes while A's bank is held
     and its last tap after A's sweep has ended (now 691 cycles after its last tap).

   Every report must equal the model's and every final fragment must report within 640 cycles by the
   bench's rule. With the U1 fix each reads 624.
2. In ``workload``, or a paced case of its own, three exchanges of four fragments with headers 512 cycles
   apart (447 untagged beats after each fragment). The first exchange's final fragment is followed at once
   by one fragment without markers and then 382 untagged beats. Every report must come within 640 cycles
   of its final fragment's last tap. The present RTL gives 624, 694 and 694, and the U1 fix 624 for all
   three.
3. ``latency_recovery`` held to 640. With release 1.0's ``stage_buffer`` and ``sweep_ctrl`` the ``errors``
   run must then fail at report 2 (691 cycles), and ``make test-latency-bounds`` with the limit at 623
   must fail at report 0 with 0 and with 8 idle cycles.
4. Not needed for a fault, but it pins a decision of this change: three one-fragment exchanges, the
   second 444 to 455 untagged beats after the first and the third right behind it, which puts the second
   one's ``load_done`` in the cycle of the first one's ``bank_release`` at one of these gaps. Every
   report must equal the model's and read 624 cycles by the bench's rule.

These tests now stand in the bench (``runs/latency_bound.rst``). Test 1 is the case ``latency_discard`` and
test 2 the first part of ``latency_paced_stray``, both in the ``latency_discard`` run, and test 3 is the
``latency_recovery`` run with ``make test-latency-bounds``. Test 4 was not added.

Not run in this review: synthesis and timing of the changed RTL, gate-level simulation, and sign-off's
coverage and mutants. The U1 fix was tried on the bench and the scratch cases only, not on the four-state
simulator.

Fifth review
------------

The rewind of the bank pointers after a discard (``u_sweep_ctrl``, ``runs/rtl_changes.rst``) was reviewed
in the same way. We worked the cases below cycle by cycle through ``sweep_ctrl``, ``stage_buffer``,
``ingest`` and ``tap_file``, and ran them on the RTL in a scratch copy of the bench, which is not committed.
Its monitor checks in every cycle:

* ``load_pointer`` equals ``sweep_pointer`` exclusive-or the two ``bank_loaded`` flags, no bank is loaded
  ahead of the sweep pointer or loaded and held at once, and no load starts or writes in a loaded or held
  bank;
* one cycle after its ``load_done``, every bank holds the 64 aligned taps that ingest wrote for the
  fragment, and ``bank_info`` holds its header;
* every sweep start or discard takes the oldest fragment in the tap file in arrival order, a fragment is
  discarded exactly when it has no first marker and the exchange, as the monitor follows it, is closed,
  and a bank still holds its fragment when its sweep starts;
* each discard is counted with the requests that meet it (``load_start``, ``load_done``,
  ``bank_release``, a header decision, a batch, an abort).

The expected reports come from the reference model, and the latency of every final fragment was taken by
the bench's rule and held to 640 cycles, or to 691 where the bench still gives that limit to a header
right behind a fragment's last beat (U2). Each directed case ran with 0, 1 and 8 idle cycles ahead of every
header, with random input gaps and output stalls, and with ``m_axis_tready`` held low until the input
stalled. The fourth review's cases ran again, and 32 streams from the model's random generator (seeds
9000 to 9015 and 9100 to 9115) ran saturated, with random gaps and stalls, and with the output held. In
all, 291 runs on the changed RTL, 290 on the RTL with the fix below and 180 on release 1.1 without the
rewind. Twelve of them were repeated on the four-state simulator for the changed RTL and for the fix, with
the same figures. The four-state reset check passes on the RTL of both. The bench passes 10 of 10 on the
changed RTL, with ``cycles_per_fragment`` 512.0 and ``latency_cycles`` 624.

The monitor reported no error in any run. Over the 273 passing runs on the changed RTL it counted 1,703
discards. Of these, 1,516 rewound (1,369 with the other bank held by the sweep in progress, 8 in the cycle
of its ``bank_release``, 44 with a direct-path decision and 11 with a delivery decision in the same cycle)
and 187 met a ``load_start`` and moved the sweep pointer as before. None came while the other bank was
loading or loaded. Headers met the ``load_done`` of a fragment that was discarded one cycle later 672
times (485 stored with the other bank held) and the rewind cycle 120 times (76 stored). 66 loads into a
rewound bank were aborted and 1,254 first-marked fragments were loaded into one. Cycles below are counted
from the start of a run.

===== ==================================================== ======== ================================================ ==================================================
ID    Failing case                                         Severity Fix                                              Covered by
===== ==================================================== ======== ================================================ ==================================================
V1    A fragment is discarded one cycle after its          serious  The fragment that the sweep takes next is        ``latency_discard`` run: ``latency_discard_cycle``
      ``load_done``, so a header whose decision falls in            discarded in its own ``load_done`` cycle         (test 1 below, and gaps of 440 to 449, with 0 and
      the ``load_done`` cycle or in the rewind cycle still          (``discard_done = load_done &&                   1 idle cycles) and the second part of
      reads the bank that the sweep in progress holds, and          !bank_loaded[sweep_pointer] &&                   ``latency_paced_stray`` (test 2), 624 each;
      the fragment is stored. A one-fragment exchange A,            candidate_discard``). Its bank is not marked     ``reset`` run: resets in and after five discard
      420 untagged beats, a fragment with neither marker            loaded, neither pointer moves, and ``next_bank`` cycles (test 4); the bench build checks ``doomed``
      and a one-fragment exchange F behind it with one              is ``load_pointer ^ (load_done &&                in every ``load_done`` cycle
      idle cycle: the stray's ``load_done`` comes at cycle          !discard_done)``. The rewind stays for a
      593, the rewind at 594, and F's ``frag_start`` at             fragment that is discarded when a final
      594 reads bank 0 (held until 621), so F is stored,            fragment's sweep starts. Tried in a scratch copy
      delivered from 659 and swept from 727 in place of             of ``sweep_ctrl`` (six changed lines): every
      660. F reports 691 cycles after its last tap. With            scratch run but V2's case passes (290 runs) and
      no idle cycle the header meets ``load_done`` (591)            reads 624 wherever the present RTL reads more,
      and fares the same, which the bench passes only               the U3 stream included. The bench passes 10 of
      under its 691-cycle limit for a header right behind           10 (512.0, 624), and the four-state reset check
      a fragment (U2). Over gaps of 316 to 449 beats F              and 12 four-state runs give the same results.
      reports 625 to 691 cycles, over 640 from a gap of             The ``load_done`` to ``load_ready`` to
      332 (330 with one idle cycle), and 693 to 694 with            ``start_through`` path gains the ``bank_info``
      two strays. In exchanges of four fragments with               and ``exchange_open`` terms, and its timing was
      headers 512 cycles apart, one stray right ahead of            not run.
      the second exchange's first header (2089, meeting
      the stray's ``load_done`` while the final sweep
      holds the other bank until 2156) delays that sweep
      from 2155 to 2222, and every later exchange reports
      691 cycles (688, 684 and 680 with one idle cycle).
      The lag never drains with no idle cycle. The same
      case starts U3's saturated stream: the second of
      five strays meets the first one's ``load_done`` at
      7863 with the other bank held, and the strays behind
      it are stored one after another (657 cycles).
V2    The change record gives the cause of U3's remaining  minor    Record text: U3's example and cause corrected,   test 3 below, as a listed miss until the
      657 cycles as discards decided only after delivery.           and U3 stays listed with the figures for eight   specification takes U3's rule
      In that stream the stored chain starts with V1, and           and ten strays
      with the V1 fix the stream reads 624. Strays that
      are stored while both banks are busy still drain at
      68 to 69 cycles each against 65-cycle arrivals. With
      two one-fragment exchanges back to back followed by
      5, 8 and 10 strays and a one-fragment exchange F, F
      reads 624, 733 and 829 cycles by the bench's rule
      (624, 726 and 828 with the V1 fix).
===== ==================================================== ======== ================================================ ==================================================

These cases showed no fault:

* Discards back to back. One, two and five strays (fragments with neither marker while no exchange is
  open) between two one-fragment exchanges, behind the first one's sweep and with no sweep running. Each
  stray after the first goes into the bank that the rewind freed, and is discarded and rewound in turn.
  Sweep order, banks and reports are right, and every final fragment reads 624 cycles.
* A discard in the cycle of a ``load_start``. A header right behind a stray with the other bank free
  starts its load in the discard cycle, so there is no rewind and the sweep pointer moves to the loading
  bank, as before the change. By reasoning a discard comes one cycle after its own ``load_done`` or one
  cycle after a final fragment's sweep start, and in both the other bank is neither loaded nor loading.
  The terms ``!bank_loaded[!sweep_pointer]`` and ``!loading`` therefore never decide, and a discard
  rewinds exactly when no load starts in its cycle.
* A discard while the sweep in progress holds the other bank, and in the cycle of its ``bank_release``.
  Both pointers rest on the freed bank and the next load goes there, then the pointer turns to the
  released bank.
* A header in the rewind cycle with the other bank free. Its direct-path or delivery decision reads the
  other bank, and its ``load_start`` comes one cycle later, after ``load_pointer`` has turned, so the load
  goes into the freed bank, which is free as well. A header one cycle after the rewind reads the freed
  bank directly.
* A discard while stored fragments wait. Strays and good fragments sent back to back behind a sweep are
  delivered one by one into the freed bank. A stray inside an open exchange is combined, not discarded.
* A first-marked fragment after a discard: a configuration packet before the stray or between the stray
  and the first-marked fragment, a stray behind a waiting final fragment (discarded when the final sweep
  starts, while ``order_fixed`` is low), and strays 380 to 440 untagged beats behind a one-fragment
  exchange. The discard
  raises ``invalidate``, and no next-fragment batch was running at any discard, since ``next_batch_start``
  needs ``!candidate_discard``. ``candidate_known`` falls with the rewind and rises one cycle after the
  next ``load_start``, when ``bank_info`` already holds the new header. The new fragment's batch waits for
  ``order_fixed`` and reads the shadow set. The bench's check of early writes saw none, and every report
  used the configuration of its exchange.
* Abort of the load into the rewound bank, after 1 to 63 taps, behind a stray with and without a sweep,
  and a fragment cut short between two strays. ``load_pointer`` stays on the bank and the
  next fragment loads there.
* Reset in the rewind cycle. ``rst_n`` fell between the edges of the cycle of a discard, and of the cycle
  after it, at the first three discards of one case and the first, fourth, ninth and thirteenth of
  another (14 runs). After the release the fourth
  review's ``rv_after_reset`` stream was sent, and only its reports came out, equal to the model's.

Tests the bench needs:

1. ``latency_discard_cycle`` in the ``errors`` run, with ``m_axis_tready`` at 1 and with 0 and 1 idle
   cycles ahead of every header (the 8 of ``latency_recovery`` do not show it). After a configuration
   packet, for each gap G of 340, 380, 420 and 440 beats: a one-fragment exchange A, G untagged beats, a
   fragment with neither marker and a one-fragment exchange F with no beat between, then 1,100 untagged
   beats. Then the same once more with two such fragments and G of 400. Every report must equal the
   model's and every final fragment must report within 640 cycles by the bench's rule. The present RTL
   gives 649, 689, 691, 691 and 694 with no idle cycle and 651, 691, 691, 691 and 693 with one, and the
   V1 fix 624 for all.
2. In ``workload``, or a paced case of its own, four exchanges of four fragments with headers 512 cycles
   apart (447 untagged beats after each fragment), except that the first exchange's final fragment is
   followed by 382 untagged beats, one fragment with neither marker and, with no beat between, the second
   exchange's first header. Every report must come within 640 cycles of its final fragment's last tap.
   The present RTL gives 624, 691, 691 and 691 (624, 688, 684 and 680 with one idle cycle ahead of each
   header), and the V1 fix 624 for all four.
3. A listed miss for U3: two one-fragment exchanges back to back, then 5, 8 and 10 fragments with neither
   marker and a one-fragment exchange F with no beat between, each group followed by 3,072 untagged
   beats. Every report must equal the model's. F must read 624 cycles behind five strays, and the bench
   prints the latency behind eight and ten (733 and 829 now, 726 and 828 with the V1 fix).
4. Not needed for a fault, but it pins the rewind under reset: in the ``reset`` run, the stream A,
   stray, F, stray, stray, G of one-fragment exchanges and strays, with ``rst_n`` falling between the
   edges of the cycle of the first, second and third discard, and of the cycle after each, followed by
   ``reset_after``. Only ``reset_after``'s reports may come out, equal to the model's.

These tests now stand in the bench (``runs/latency_bound.rst``). Test 1 is the case
``latency_discard_cycle`` and test 2 the second part of ``latency_paced_stray``, both in the
``latency_discard`` run. Test 3 is ``discard_rows`` in the same run, with the sixth review's counts of six
to nine discarded fragments in place of five, eight and ten. Test 4 is the first part of the stream
``reset_discard`` in the ``reset`` run, with resets in and after its first three discards.

Not run in this review: synthesis and timing of the changed RTL and of the V1 fix, gate-level simulation,
and sign-off's coverage and mutants. The V1 fix was tried on the scratch bench, 12 four-state runs and the
four-state reset check on the RTL, not on the netlist.

Sixth review
------------

The discard of a fragment in its own ``load_done`` cycle (``discard_done`` in ``u_sweep_ctrl``) was reviewed
with the other two parts of release 1.1, the direct-path decision and the rewind, as they stand together in
``sweep_ctrl`` and ``stage_buffer``. We worked the cases below cycle by cycle through ``sweep_ctrl``,
``stage_buffer`` and ``ingest``, and ran them on the RTL in a scratch copy of the bench, which is not
committed. It keeps the fifth review's monitor and adds one with these checks:

* in every ``discard_done`` cycle ``load_done`` and ``discard_now`` are high, no bank is loaded, the two
  pointers are equal, the bank is not held, the exchange is closed, there is no ``start_sweep``, ``rewind``,
  next-fragment batch, ``next_batch_start`` or ``params_ready``, and ``load_ready`` is high exactly when the
  bank is not held;
* one cycle later the pointers are still equal, ``discard_count`` has gone up by one (saturating) and
  ``drop_count`` and ``overflow_count`` hold the sums that the discarded header gave;
* every sweep start uses the parameters of a batch started for the same bank and header, with no load into
  that bank since;
* a header stored with an empty staging FIFO is counted when the bank that it would take reads free one cycle
  later, and a first-marked sweep start is counted within two cycles of the ``load_done`` of a fragment with
  neither marker;
* no control signal of the discard is unknown.

Expected reports come from the reference model and latencies were taken by the bench's rule, as in the fifth
review. In all, 430 runs on the RTL as committed: the fifth review's 290 runs again, 82 runs of two new cases
with the output held and released at 41 different edges, 38 runs of new directed cases (260 discards in a row,
stored discarded fragments behind two waiting exchanges, headers at stepped gaps behind stored discarded
fragments), 4 runs of the fifth review's tests 1 and 2, and 16 more resets in discard cycles. 21 of them were
repeated on the four-state simulator with the same results (latencies compared in seven). The four-state reset
check passes on the RTL. The bench passes 10 of 10 (``cycles_per_fragment`` 512.0, ``latency_cycles`` 624).
Cycles below are counted from the start of a run.

The monitors reported no error in any run. Over the 430 runs they counted 5,671 discards in the ``load_done``
cycle: 795 from a delivery (765 with more stored fragments behind), 2,918 with a header in the same cycle and
916 with one a cycle later (all taken straight into the freed bank, apart from 6 headers that found the FIFO
occupied), 1,986 with the other bank held by the sweep in progress, 4 in the cycle of its ``bank_release`` and
9 in the cycle before it, and runs of up to 260 in a row. 58 discards came later through ``discard_now`` of a
loaded bank, every one of them with a rewind. 6,698 sweep starts were checked against their parameter batch.
Every final fragment measured read 624 cycles by the bench's rule, apart from the six runs of the listed miss
below.

===== ==================================================== ======== ================================================ ==================================================
ID    Failing case                                         Severity Fix                                              Covered by
===== ==================================================== ======== ================================================ ==================================================
W1    The change record gives U3's figures for five, eight minor    Record text: U3 misses from seven stored         ``discard_rows`` in the ``latency_discard`` run
      and ten discarded fragments (624, 726 and 828,                discarded fragments behind a waiting fragment,   (test 4 below, 0 and 8 idle cycles): a listed
      calling 726 a latency after the last tap, where it            whatever the idle time, because each is          miss, printed, 624 behind six and held at 658, 726
      counts from the sweep ahead and F's last tap lies             delivered into the tap file before it is         and 794 behind seven to nine, so that any rise
      828 cycles before its report) and gives as the cause          discarded. The remedy named there (discards      fails; ``interface.rst`` under Throughput and
      deliveries of 68 to 69 cycles against 65-cycle                decided ahead of delivery) stands. The commit    latency
      arrivals. Seven already miss, at every idle time we           message's figures were 726 and 828 at eight and
      ran. Two one-fragment exchanges A and B back to               ten.
      back, seven fragments with neither marker and a
      one-fragment exchange F, with eight idle cycles
      ahead of every header: the strays are stored while
      A's sweep and the waiting B hold both banks, and the
      full FIFO holds the input. A's bank is released at
      cycle 8437, and the strays are then delivered one
      after another into that bank, 68 cycles each
      (``load_done`` at 8505, 8573 and so on, each a
      ``discard_done``). F is loaded at 8981 and swept
      from 8982, 34 cycles after B's last issue (8948),
      where its sweep could have started, so F reports 658
      cycles by the bench's rule. Six strays give 624,
      seven 658, eight 726 and nine 794, the same with 0,
      1 and 8 idle cycles. F misses once 68 (n + 1)
      exceeds the 511 cycles that B's sweep leaves, so the
      arrival rate does not decide, and a 64-cycle
      delivery would still miss at eight.
W2    With ``discard_done`` a loaded bank is discarded     minor    None needed in function. Either the terms and    740f338 removed the three terms, so the rewind is
      only in the cycle after the start of a final                  comments go with this change, which is still     ``discard_now`` alone and the mutant no longer
      fragment that waited with both banks loaded, so the           before its sign-off, or the record lists the     exists; sign-off draws no mutant on the rewind of
      other bank is held and no load can be open or start.          rewind's terms as equivalent mutants with this   the RTL as committed (``runs/latency_bound.rst``)
      The three guard terms of ``rewind``                           reasoning.
      (``!bank_loaded[!sweep_pointer] && !loading &&
      !load_start``) therefore never decide. The mutant
      ``rewind = discard_now`` passed the same 420 of 423
      scratch runs as the RTL, failed the same three with
      the same figures, and passed the bench 10 of 10
      (512.0, 624), so sign-off's mutants can find it and
      no test can kill it. The comments on the banks and
      on the rewind still describe cases that no longer
      arise (a bank loaded until its fragment is
      discarded, a discard that meets a load).
===== ==================================================== ======== ================================================ ==================================================

These cases showed no fault:

* A header in the ``load_done`` cycle of a discarded fragment. A one-fragment exchange A (sweep from cycle 107
  in bank 0), a stray and a one-fragment exchange F with no idle beat: the stray's ``load_done`` at 511 is a
  ``discard_done`` in bank 1, F's ``frag_start`` in the same cycle reads bank 1 free and goes straight in,
  ``load_start`` follows at 512 into bank 1, and F's sweep starts at 619, when A's ends. With one idle cycle
  the discard is at 513, F's header at 514 and its ``load_start`` at 515. Both read 624.
* A discarded fragment delivered from the staging SRAM with stored fragments behind it. Two strays and a
  one-fragment exchange G stored behind a sweep and a waiting exchange: the first stray's delivery starts at
  2669 and its ``load_done`` at 2736 is a ``discard_done`` with two fragments still stored. The next delivery
  waits out that cycle and starts at 2737 into the same bank, the second stray is discarded at 2804 and G is
  delivered from 2805, loaded at 2872 and swept at 3179, when the sweep ahead ends.
* A discard while the sweep in progress holds the other bank, and in the cycle of its release. At cycle 16271
  of a gap case a stray's ``discard_done`` in bank 1 meets bank 0's ``bank_release`` and a final header. The
  header goes straight into bank 1 (``load_start`` at 16272), and bank 0 is free for the load after it.
* Discards in a row: two, five and 260. Each stray's header meets the ``discard_done`` of the one before it
  and loads into the same bank. With each stray behind a dropped packet and above the reference exponent, the
  next report reads 255 discards, 255 drops and 255 overflows, as the model does, with and without a sweep
  running.
* A stray loaded while a final fragment waits. Three one-fragment exchanges take every report slot with the
  output held, so a first-marked final fragment F1 waits for room with the stray S loaded behind it, and a
  one-fragment exchange G follows. With ``m_axis_tready`` released 512 cycles after the third sweep start, F1
  starts at 1712 in S's ``load_done`` cycle, S is marked loaded, and ``discard_now`` at 1713 rewinds the load
  pointer to S's bank, so G's delivery starts at 1714. Released one cycle earlier, F1 starts at 1711 and S is
  discarded in its own ``load_done`` cycle (1712), so G's delivery starts at 1713. All 41 release edges give
  the model's reports.
* An exchange that opens in the ``load_done`` cycle. The same case with F1 first-marked but not final and a
  final F2 behind S: F1's sweep start fell two, one and zero cycles before and one and two cycles after S's
  ``load_done``, and S was combined each time (three fragments in the report). By reasoning ``start_sweep``
  needs ``bank_loaded[sweep_pointer]`` and ``discard_done`` needs it low, so they never meet. A start in the
  cycle before has already set ``exchange_open``, and every fragment ahead in arrival order has started or
  been discarded when ``discard_done`` reads it.
* The parameter batch. In every ``discard_done`` cycle ``invalidate`` was high and no next-fragment batch ran.
  ``candidate_known`` is low in the cycle after, so the next fragment's batch can start one cycle after its
  ``load_start`` at the earliest, when ``bank_info`` holds its header, and every sweep start matched its
  batch. 1,124 discards met a slot batch of the sweep in progress, which carries on.
* ``load_abort`` of the load that follows a discard into the same bank, after 1, 20 and 63 taps, with and
  without a sweep running. The load pointer stays and the next fragment loads there.
* Reset in the discard cycle. ``rst_n`` fell in the cycle of a ``discard_done`` and in the cycle after it, at
  the first, second, 101st and 260th discard of a row and at all four discards of the stored case (three of
  them from a delivery), 16 runs besides the fifth review's 14. Only the reports of the stream sent after the
  release came out, equal to the model's.
* The fifth review's tests 1 and 2 read 624 for every final fragment. On the RTL before the change they fail
  as that review found (651, 691, 691, 691 and 693 with one idle cycle, 691, 691 and 691 in the paced case).

U2 is still open as the three parts stand: ``make test-latency-bounds`` fails at its first step, since the
``errors`` run passes with ``+recovery_limit=690``, and the bench still holds a header right behind a
fragment's last beat to 691. None of the tests that the fourth and fifth reviews asked for is in the bench
yet.

Tests the bench needs:

1. The fifth review's tests 1 and 2, with the single 640-cycle limit of U2. Besides, one case of test 1 with
   the gap set so that the stray's ``load_done`` meets the ``bank_release`` of A's bank (440 to 449 beats in
   our runs).
2. ``discard_saturate`` in the ``errors`` run: 260 fragments with neither marker, each after a packet that is
   dropped (``tlast`` on its tenth tap) and with an exponent one above the reference, then a one-fragment
   exchange. Its report must read 255 discards, 255 drops and 255 overflows, equal to the model's. Then the
   same behind a one-fragment exchange whose sweep is running.
3. ``discard_release`` in the ``backpressure`` run: three one-fragment exchanges with ``m_axis_tready`` held
   low, then a first-marked fragment F1, a fragment S with neither marker and a final fragment, once with F1
   first and final and the last fragment a one-fragment exchange, once with F1 first only and the last
   fragment final only. ``m_axis_tready`` is released at each of 41 edges, 490 to 530 cycles after the third
   sweep start (cycles 1621 to 1661 of our runs), which puts F1's start from before to after S's
   ``load_done``. Every report must equal the model's.
4. The fifth review's test 3 with 6, 7, 8 and 9 fragments with neither marker, run with 0 and with 8 idle
   cycles ahead of every header. F must read 624 behind six, and the bench prints the latency behind seven to
   nine (658, 726 and 794 now) as the listed miss.
5. In the ``reset`` run, ``rst_n`` falling in the cycle of a ``discard_done`` that ends a delivery with
   another fragment stored behind it, and in the cycle after, followed by ``reset_after``. Only
   ``reset_after``'s reports may come out.

These tests now stand in the bench (``runs/latency_bound.rst``). Test 1 is in ``latency_discard_cycle``
(gaps of 440 to 449 beats). Test 2 is ``discard_saturate`` in the ``errors`` run, sent with the output always
ready. Test 3 is ``discard_release_final`` and ``discard_release_open`` in the ``backpressure`` run, at all
41 release edges. Test 4 is ``discard_rows``, the listed miss, in the ``latency_discard`` run, and test 5
is the fourth and fifth discards of ``reset_discard`` in the ``reset`` run.

Not run in this review: synthesis and timing of the three parts, whose ``load_done`` to ``load_ready`` to
``start_through`` path now also passes through ``bank_info[sweep_pointer]`` and ``exchange_open``, the
functional ECO, gate-level simulation, and sign-off's coverage and mutants. The mutant of W2 was run on the
scratch bench and the bench only.

Seventh review
--------------

The change that registers the discard decision of the ``load_done`` cycle (``doomed`` in ``u_sweep_ctrl``)
and drops the rewind's guard terms (W2) was compared with the sweep control of the sixth review by formal
proof. The proofs ran on run-time copies of both versions of ``sweep_ctrl`` beside ``ingest`` and
``stage_buffer``, in a scratch setup that is not committed. The results are:

* From any state, every input free and with no assumption about the rest of the block, ``doomed`` equals
  ``!bank_loaded[sweep_pointer] && candidate_discard`` after every clock edge with ``rst_n`` high
  (k-induction, PASS). The next-state terms of the ``always_comb`` block therefore match the
  ``always_ff`` blocks exactly, with their assignment order and priorities. The proof fails when the
  ``load_start`` bypass of ``first_next`` is removed, and when the ``!discard_now`` term of
  ``exchange_open_next`` is dropped.
* With the real ``ingest`` and ``stage_buffer`` in front, ``s_axis`` inputs, ``report_room`` and the lane
  drifts free, and a reset that may come in any cycle, ``load_done`` is never high while ``doomed`` differs
  from that value, also in the first cycle after a reset (PDR, PASS). This holds with the input side and
  the sweep control leaving reset together and one cycle apart.
* The two versions were set side by side, fed by one parser and started from a reset with the registers
  that have no reset (``bank_info`` among them) at equal unknown contents. Every port of ``sweep_ctrl`` and
  ``stage_buffer`` and all 163 register pairs agree in every cycle (k-induction of depth 3, PASS for both
  reset orders).
  The proof assumes the lemma above and the two facts of W2 on the earlier version: a discard of a loaded
  bank finds the other bank not loaded and no load open or starting, and a ``discard_done`` finds both
  pointers on the same bank. It fails when ``discard_done`` is tied low.
* The facts of W2 were proved only to a bound. In place of the parser, any sequence of fragment events
  that it can give was allowed, with fragments of any length. A bounded check of 60 cycles found no
  violation there, and a cover reached a loaded-bank discard at cycle 36. With the real parser, a cover
  reached a ``discard_done`` at cycle 71 and a loaded-bank discard at cycle 137, so neither fact is
  vacuous. The unbounded proof (PDR) was still undecided after 19 minutes and was stopped.

The bench passes 11 of 11 runs on the RTL as committed (``cycles_per_fragment`` 512.0,
``latency_cycles`` 624).

===== ==================================================== ======== ================================================ ==================================================
ID    Failing case                                         Severity Fix                                              Covered by
===== ==================================================== ======== ================================================ ==================================================
X1    ``make prove-mutants`` and ``make                    serious  ``memory_map`` in place of ``memory_map          ``make prove-mutants test-prove-mutants`` (with
      test-prove-mutants`` no longer run. The new                   -rom-only`` in ``sweep_proof.sby`` and           both fixes in a scratch copy: 9 proofs PASS and 10
      ``first_next`` reads ``bank_info`` at an address              ``lane_gate.sby``, and the planted line at 514   planted faults FAIL)
      that depends on the other read of ``bank_info``,
      which the solver's export takes as a logic loop
      through the memory (``Found logic loop in module
      sweep_proof``), so ``sweep_proof facts`` and all
      five ``lane_gate`` proofs end in ERROR. On the
      sixth review's RTL ``sweep_proof facts`` passes.
      ``tests/formal/mutate.py`` also still names line
      468 for the planted sweep-control fault, which has
      been at 514 since this change (485 before it), so
      the sources step stops first. Both are steps of
      ``make test``.
X2    Three parts of the new decision never decide. A      minor    None needed in function. The change record lists the comparison proof for the first two, reasoning
      reset value of 1 for ``doomed`` and                           them as equivalent mutants, with this reasoning.  for the third
      ``exchange_open_next`` without ``!discard_now``
      each give a design that the comparison above
      finds equal to the sixth review's RTL. ``load_done``
      is low in the first cycle after any reset, and
      ``start_sweep`` never meets ``discard_now``. By
      reasoning, the ``load_start`` bypass of
      ``first_next`` never decides either, since the
      decision is formed again in every cycle and a
      load lasts at least 64 cycles. Sign-off's mutants
      can find these and no test can kill them.
===== ==================================================== ======== ================================================ ==================================================

Not run in this review: the unbounded proof of the two facts of W2 and a proof of the ``first_next`` bypass
mutant, synthesis and timing of the new register and its path, the functional ECO, gate-level
simulation, sign-off's coverage and mutants, and the scratch bench cases of the earlier reviews. The lanes,
tap file and output side were not in the model, but every signal that they take from ``sweep_ctrl`` was
compared.

Resolution of the fourth to seventh reviews
-------------------------------------------

* U1. Taken: after a discard the sweep pointer stays on the freed bank and the load pointer returns to it
  (commit 083ebe6, simplified in 740f338).
* U2. Taken: the bench holds every final fragment to 640 cycles, and ``make test-latency-bounds`` fails it
  at 623 and passes it at 624 (``runs/latency_bound.rst``).
* U3 and W1. Not fixed, and listed as a miss. A final fragment behind seven or more discarded fragments
  that were stored while both banks were busy reads 658 to 794 cycles. The specification keeps its
  definition of contention and states the case. Removing it needs discards decided in the staging buffer
  ahead of delivery.
* U4. Taken: the specification, the integration notes and the review table state the plain bound, and
  the specification's table of requests that meet has the ``load_done`` and ``load_abort`` cases.
* U5. Taken: the layouts take the change by a functional ECO on release 1.0's routed databases
  (``plan.rst``, Functional ECO; ``runs/functional_eco.rst``), and release 1.0 is rebuilt in its own
  folder and held to its checksums.
* V1. Taken in the form of the fifth review, with the decision registered one cycle ahead
  (``u_sweep_ctrl.doomed``, commit 740f338). Computed in the ``load_done`` cycle, as first proposed, the
  patched layout of revision A missed setup by 1.0 ns on that path after the ECO's repair.
* V2. Taken: the change record gives the cause of the remaining miss as W1 states it.
* W2. Taken: the guard terms are gone, so no mutant of them can survive as an equivalent one.
* X1. Taken: the planted fault of ``tests/formal/mutate.py`` names line 514, and the unit proofs map
  ``bank_info`` to registers, so ``make prove-mutants`` and ``make test-prove-mutants`` run again (9
  proofs pass, 10 planted faults fail, ``runs/mutant_proofs.rst``).
* X2. Listed: a reset value of 1 for ``doomed``, ``exchange_open_next`` without ``!discard_now``, and
  the ``load_start`` bypass of ``first_next`` change no behaviour, the first two by the seventh review's
  comparison and the third by reasoning only. Sign-off's mutant draw on the RTL as committed picked none
  of them (``runs/latency_bound.rst``); one that it picks would survive and is then a listed equivalent
  mutant.

Eighth review
-------------

The change of release 1.2, in which a stored fragment that is to be discarded passes on its header alone
(``header_only`` in ``u_stage_buffer``, decided from ``u_sweep_ctrl.discard_unmarked``,
``runs/rtl_changes.rst``), was taken through the cases below in the same way. We took the RTL of 8f7a053 with
the bench cases of ``runs/latency_bound.rst`` (stored discarded fragments without a listed miss) merged in,
worked the cases below through ``stage_buffer`` and ``sweep_ctrl``, and ran them with Verilator in a scratch
copy of the bench, which is not committed. The copy adds a run that sends one case at a chosen idle count or
with the output stalled, a run that resets in each cycle of a window, and a monitor with these checks in every
cycle:

* every header-only load ends in a ``discard_done`` two cycles after its start;
* no header-only load starts while another load is open, except the header-only load of the cycle before;
* ``load_pointer`` equals ``sweep_pointer`` exclusive-or the two ``bank_loaded`` flags;
* no ``load_write`` goes to a loaded or held bank.

The expected reports come from the reference model, and every final fragment was held to 640 cycles by the
bench's rule wherever the output was ready. The merged bench passes 11 of its 12 runs on 8f7a053
(``cycles_per_fragment`` 512.0, ``latency_cycles`` 624). ``latency_discard`` reads 624 behind 1 to 16 stored
discarded fragments at 0 and 8 idle cycles, and ``discard_mixed`` reads 624 at both. In that run the monitor
saw 281 header-only loads, 38 of them started at the fragment's own last tap and 113 as the second of a
pair, and no violation. The ``reset`` run fails (Y1).

===== ==================================================== ======== ================================================ ==================================================
ID    Failing case                                         Severity Fix                                              Covered by
===== ==================================================== ======== ================================================ ==================================================
Y1    ``make bench`` fails on the merged branch, and with  serious  ``RESET_DISCARD_CYCLES`` becomes 166, 618, 619,  ``reset`` in ``make bench``. Scratch runs reset in
      it ``make test``. The ``reset`` run stops in                  2544 and 2545, the aims in the cycle after the   each cycle from 614 to 621 and from 2540 to 2547
      ``tests/sweep/sweep_checks.sv`` (``rst_n fell in              second and the fourth discard move to the        after the release in ``reset_discard`` (both
      cycle 17560, not in the cycle of discard 1``), since          header-only starts, two cycles ahead of each     pairs, their ``load_start`` and ``discard_done``)
      ``RESET_DISCARD_CYCLES`` still holds release 1.1's            discard, and the comment names header-only       and from 682 to 689 in a row whose last stored
      cycles (166, 683, 751, 2609, 2677). The change moves          pairs. In a scratch copy with the new cycles and fragment starts at its own last tap, 24 resets.
      the second to fifth discard of ``reset_discard`` to           those two aims left out, the run passes with 11  Only ``reset_after``'s reports came out, equal to
      618, 619, 2544 and 2545, so the cycle after the               aims met, the three windows of ``reset_store``   the model's
      second and the fourth is the next discard, and the            included.
      fourth and fifth no longer end deliveries from the
      staging SRAM, as the bench's comment says, but
      header-only loads. No aim falls on a header-only
      start. Sign-off's bench, which runs without these
      checks, passes.
Y2    The specification (Throughput and latency) says that minor    Text: the bench holds every final fragment to    document text; ``make test-latency-bounds`` on the
      the bench holds final fragments behind seven to nine          640, among them those behind 1 to 16 stored      merged branch passes (623 fails, 624 passes, 48 of
      stored discarded fragments only to release 1.1's              discarded fragments and the mixed rows, at 0 and 48 ``discard_rows`` reports at 624 at both idle
      658, 726 and 794 cycles, and the change record gives          8 idle cycles (624 each). The change record adds counts)
      the earlier bench's ``known miss`` lines. With the            the merged bench's results.
      merged bench every final fragment is held to 640,
      ``discard_rows`` has rows of 1 to 16, and
      ``discard_mixed`` is new.
Y3    The change record says that the new path crosses the minor    None ahead of a figure. The record names this    not run: timing of the change on the ECO layouts
      band once and ends at the start logic.                        path and gives its slack at the slow corner on
      ``start_delivery`` already holds ``load_ready``,              the layouts that take the change. If it fails,
      whose path starts at ``load_done`` in the staging             the slot could be given back from a registered
      buffer, crosses to the sweep control's bank flags             ``header_only``, with ``start_through`` reading
      and back, and ended at ``complete``, the read enable          that register, so that a header right behind the
      and the load registers. Through ``header_only`` and           fragment still finds the buffer empty (not
      ``delivery_end`` it now also reaches ``occupied``,            tried).
      ``stage_ready`` and ``read_slot``. A generic-gate
      synthesis of ``stage_buffer`` alone (two-input gates
      and MUX2, open synthesis, not the project's flow)
      gives a longest path of 15 levels, from
      ``read_slot`` through the header multiplexer,
      ``start_delivery`` (level 6) and ``occupied_next``
      to ``stage_ready``, against 10 on f2cff3d. The
      decision path of release 1.1 missed setup by 1.0 ns
      after the ECO's repair (V1), and this one has not
      been timed.
Y4    The change record states by reasoning that the       minor    Either a case that kills it goes into the bench, open
      surviving mutant in which a delivery no longer waits          or the seventh review's comparison (this RTL
      out ``settle`` discards a fragment without markers            against the mutant, with the real ``ingest`` in
      that is stored behind a first-marked fragment whose           front) is run and the mutant is listed as
      delivery ends just after the other bank is released.          equivalent, as in X2. The record then says
      We could not build that case. Such a delivery must            which.
      end with the other bank free and neither bank
      loaded, so no sweep may start for about 440 cycles
      while the first-marked fragment stays stored. Chains
      of 14 to 20 fragments, each cut short by the next
      header and sent while both banks are busy, do not
      hold it, since ingest drops the cut fragment one
      cycle ahead of the next header's decision, so that
      header goes straight into a free bank. The mutant
      passed 7 runs of the merged bench
      (``latency_discard``, ``errors``, ``backpressure``,
      ``latency_recovery``, ``workload``, ``random`` 1 and
      2) and the four chains. Whether it is equivalent is
      open.
===== ==================================================== ======== ================================================ ==================================================

These cases showed no fault:

* Stored discarded fragments in rows. Besides the bench's rows of 1 to 16, scratch cases sent rows of 1, 4,
  10 and 16 behind A's sweep and the waiting B with F 3, 60, 200 and 400 untagged beats after the last of
  them, rows of 1, 2, 5, 9 and 12 behind a sweep alone, and rows of 1, 3, 6, 9 and 12 behind a sweep and two
  waiting exchanges, each with 0 and 8 idle cycles ahead of every header. Every final fragment read 624. Once B starts, the stored ones go in
  pairs, the ones that arrive later go straight into the free bank and are discarded at their
  ``load_done``, and one stored alone starts at its own last tap (4 times in each run of the rows with a
  gap), so the header behind it goes straight into the bank.
* The start at the last tap. The mutant without it (``head_ready`` is ``complete != 0``), which survived the
  bench of 8f7a053, now fails ``latency_discard``: 641 behind ten and 691 behind 11 to 16 stored discarded
  fragments with 0 idle cycles.
* Markers, configuration, restarts and drops among stored fragments. ``discard_mixed`` at 0 and 8 idle
  cycles and with the output stalled, and a scratch case with an exchange of three followed by 1, 3, 6 and 9
  fragments without markers, and rows in which first-marked fragments and a restart stand among stored
  discarded fragments. Every report equals the model's, with its discards, restarts, dropped packets and
  alignment overflows, the overflow of a discarded fragment taken against ``e_ref`` of its own exchange.
* The exchange state between the decision and the discard. At a header-only start no load is open:
  deliveries wait out read activity, ``load_done`` and ``load_abort``, and no cut-through load runs while a
  stored fragment is complete or at its last tap. With neither bank loaded no ``start_sweep`` and no
  discard of a loaded bank can happen before the header's ``load_done``, so ``exchange_open`` holds. A
  first-marked fragment ahead is either the oldest stored one, which ``discard_head`` reads, or in delivery,
  which blocks the start, or loaded, which clears ``discard_unmarked``. A waiting sweep candidate is a loaded
  bank. The second start of a pair falls in the ``load_start`` cycle of the first, and a first-marked
  fragment delivered in that cycle makes ``doomed`` 0 through the ``load_start`` bypass of ``first_next``.
* Slot bookkeeping. A header-only fragment gives back its slot at its start, and ``read_slot`` moves past
  its taps. Where it starts at its last tap, ``write_slot`` and ``read_slot`` move in the same cycle, and tap
  63 is still written one cycle later into the slot registered with the commit. That slot is read again
  only after the next fragment has been written there in full.
* Output held. ``discard_rows`` and ``discard_mixed`` with ``m_axis_tready`` stalled at random in the bench,
  and three scratch cases stalled the same way, with input stalls of up to 850 cycles. Reports equal the
  model's.
* Resets. The merged bench's windows of ``reset_store`` around the last tap of a stored discarded fragment,
  the last tap of F and the delivery of C pass on the scratch copy, and resets in the header-only starts of
  Y1's column pass.

Not run in this review: synthesis with the project's flow, timing of the change, the functional ECO,
gate-level and four-state simulation, ``make sram-gaps`` (which needs every bench run to pass), sign-off's
coverage and mutants, and a formal comparison for the ``settle`` mutant. Random streams ran only for seeds 1
and 2 of the bench.

Resolution of the eighth review
-------------------------------

* Y1. Closed. The bench aims at the discards of this RTL (166, 618, 619, 2544 and 2545 cycles after the
  release), and where the next discard follows at once it resets at the header-only start two cycles
  ahead, which a new aim of ``sweep_checks`` confirms. ``make bench`` and ``make bench-sim`` pass, the
  ``reset`` run with 13 aims met, and the new aim fails with the reset one cycle early or late
  (``runs/latency_bound.rst``).
* Y2. Closed. The specification and the change record state what the merged bench holds: every final
  fragment to 640 cycles, with ``discard_rows`` (rows of 1 to 16 stored discarded fragments) and
  ``discard_mixed`` in the ``latency_discard`` run, 624 cycles measured.
* Y3. Closed in the layout. The path was as long as the review read it: with the cone as synthesis built
  it, ``stage_ready`` missed setup by 0.88 ns on revision A after the ECO's repair, through the oldest
  header's marker bit and the occupancy adder. The ECO maps the cone again for the layout's own timing and
  ends at +0.083 ns (A) and +0.051 ns (B) by its reading, and sign-off times both revisions' layouts
  (``runs/functional_eco.rst``, ``runs/signoff.rst``). No metal-only trial met it (``runs/metal_eco.rst``).
* Y4. Closed by a test. ``slow_first`` in the ``backpressure`` run stores a first-marked fragment whose taps
  come 20 cycles apart, so its delivery ends with both banks free and a fragment without markers stored
  behind it. The mutant fails there with a report that differs from the model's. No formal comparison
  was run.
