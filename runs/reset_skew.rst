Reset release skewed between parts
==================================

The combiner releases reset through 12 two-stage synchronizer copies, one for each of the 9
lanes and one each for the input side, the sweep control and the output side. If ``rst_n``
rises within a first stage's setup and hold window, that copy can leave reset one edge after
the others. The specification says the order is then free, because no part hands anything to
another before edge 5. These runs check that claim on the top-level bench.

Set-up
------

``make reset-skew`` builds the bench with ``tests/reset/reset_sync.sv`` in place of
``rtl/reset_sync.sv``. The stand-in behaves as the RTL module, except that the copies named
by ``+late_mask`` keep their first stage at 0 for ``+late_edges`` more edges (1 unless
given), as a first stage does whose window the release has hit. Assertion stays
asynchronous and the test-mode bypass is unchanged. Every release in a run is skewed the
same way. The reset run releases five times with the skew (from the start state, before a
saturated case, and with a report, a configuration packet or a fragment in flight), and once
in test mode, where the bypass takes no skew.

==========  ========================================
Mask bit    Copy
==========  ========================================
0 to 8      lanes 0 to 8
9           input side (ingest, staging buffer)
10          sweep control
11          output side (peak search, first path, read-back, result buffer)
==========  ========================================

A run passes by the bench's own rule (exit 0, last line ``BENCH PASS``) and only when the
stand-in has printed the mask it was given. The target passes when every run passes.

Edge 4 check
------------

The first attempt failed in the 16 runs whose mask holds copy 9 late, every one on the
same check and nothing else, for example::

  BENCH FAIL reset_after: the beat held valid across the reset release was not transferred at edge 4 (edge 9)

With the input side one edge late, ingest leaves reset after edge 3, so ``s_axis_tready``
first rises for edge 5 and the held beat goes in one edge later than the specification
gives for a release without skew. The bench now takes ``+reset_skew=1``, which moves only
this check to edge 5 (a beat still waiting at edge 4 must go in at edge 5). The check that
``s_axis_tready`` and ``m_axis_tvalid`` stay 0 up to edge 3 is unchanged, since a late copy
can only hold them low longer. The runner adds the plusarg only to runs with copy 9 late, so
every other run keeps the edge 4 check. With copy 9 two edges late the moved check fails as
it should::

  BENCH FAIL reset_after: the beat held valid across the reset release was not transferred at edge 4 or 5 (edge 10)

``make bench`` gives the same 10 passes and the same figures (``cycles_per_fragment`` 512.0,
``latency_cycles`` 624) before and after the bench change. The stand-in with no mask gives
logs identical to the RTL build in all 10 bench runs (compared with diff once; the target
does not repeat this comparison).

Results
-------

All 44 runs pass. They take 22 s, and the build takes 23 s with 4 threads.

=================  ============================  ===============  ====  ======
Set                Masks                         Bench run        Runs  Result
=================  ============================  ===============  ====  ======
no skew            000                           reset, workload  2     pass
one copy late      001, 002, ... 800             reset            12    pass
one copy early     ffe, ffd, ... 7ff             reset            12    pass
fixed mixed masks  5a3, 2c6, 93d, 418, e07, 16c  reset            6     pass
workload           001, 200, 400, 800, dff, 93d  workload         6     pass
random traffic     001, 200, 400, 800, dff, 93d  random, seed 1   6     pass
=================  ============================  ===============  ====  ======

Every workload run prints ``FIGURE cycles_per_fragment 512.0`` and
``FIGURE latency_cycles 624``, as without skew. Of the runs above, those with bit 9 set
(200, 2c6, e07 and the early masks other than dff) ran with the edge 4 check moved.

Seen to fail
------------

``make test-reset-skew`` holds lane 4 (mask 010) for 200 edges on the workload run, and
passes only if that run fails with a ``BENCH FAIL`` line::

  BENCH FAIL workload_paced: beat 0 (report 0 beat 0) expected 083768990 got 083413150 (edge 24700)

The lane is still in reset when the first sweep of the paced exchange starts, so its bank
write enable stays low for the first part of that sweep. Later fragments of the exchange add
onto what the previous case left at those addresses, and the report names lane 4, drift 0,
tap 38 in place of lane 7, drift 3, tap 17. The two saturated cases before it pass with the
same hold, because their reports name other lanes.

What is not covered
-------------------

* Only skews of one edge, the most that a two-stage synchronizer can give. Trying larger
  skews outside the target, the sweep control passed the workload run up to 7 late edges and failed at
  8, and lanes 0 and 4 and the output side passed the reset run even at 200.
* Only the masks listed. The 4,096 masks are not all run.
* The bench sees a lane only through the report, which carries the winning hypothesis. A
  skew that corrupts a losing lane's accumulators passes unless it changes the winner, as
  the saturated cases above show.
* One seed for each bench run (the reset run's default seed and the random run's seed 1).
* RTL only. The synthesized and layout netlists keep the kit's synchronizer flops, which this
  stand-in does not replace.
