Second pass: from the first sign-off to closed timing
=====================================================

Revision A's first sign-off (``route_reva.rst``) failed setup by 1.031 ns, recovery by
0.021 ns, slew and capacitance on 74 pins and clock-pin slew behind the tap-word gates, and
revision B did not pass global route. Each run below changed what the one before it showed
to be the cause, and was judged at global route or by ``signoff run --only
slack,electrical,clocks`` on the routed layout, before the next whole sign-off. All runs
use 8 threads. RTL changes and their reasons are in ``rtl_changes.rst``.

Runs
----

=========  ===========  ==================================  ==============  ==============  ====================  ========================
Run        Commit       What changed                        Global route:   WNS / TNS       After the ECO (flow,  Sign-off slack (ns)
                                                            edges short     after global    ns)
                                                                            route (ns)
=========  ===========  ==================================  ==============  ==============  ====================  ========================
revb-try   e22ce52      revision B's old layout routed in   2,876           not timed       not run               not run
                        detail from its congested global
                        route, as a test
reva-v2    84595c6      bank select copied per tap word,    2               -4.97 / -1,218  not run               not run
                        x4 word gates, configuration copy
                        registered
reva-v3    299f113      peak search and read-back chains,   2, no crowded-  -0.53 / -3.6    -0.57, the lane       not run
                        bank select per bit slice, lane     area warning                    gates' enables not
                        selects per group of six slices                                     repaired
reva-v4    299f113 and  clock, reset and test pins in the   0               -0.83 / -16.4   -0.60                 setup -0.652 (37 ends),
           flow edits   central south channel; ECO on the                                                         recovery -0.170, 1 slew
                        kit's extraction rules                                                                    pin at 1.028 ns
revb-v4    same         revision B from reva-v4's netlist   0               0.00            not run               not run
reva-v5    e7b23dd      reset copies per lane and side;     0               -0.19 / -1.9    -0.085                setup -0.027 (2 ends);
                        steps aim at sign-off's timing                                                            electrical and recovery
                                                                                                                  met
reva-v6    not kept     reset copies moved to their loads   0               -1.26 / -62.2   -0.99                 not run
                        after global placement
reva-v7    0da2c9c      end of reset registered in each     0               0.00            +0.003, no round      setup +0.058, hold
                        lane for its clock-gate enable                                      needed                +0.105; electrical and
                                                                                                                  clocks met
revb-v7    0da2c9c      revision B from reva-v7's netlist   0               -0.64 / -11.7   +0.029, one round,    setup +0.091, hold
                                                                                            16,086 nets routed    +0.121; electrical,
                                                                                            again                 clocks and frozen met
reva-v8    83357c4      packed chain arrays; one two-stage  0               0.00            +0.022, one round     whole sign-off,
                        reset synchronizer per part                                                               ``signoff.rst``
revb-v8    83357c4      revision B from reva-v8's netlist   0               -1.02 / -3.5    +0.030, one round     whole sign-off,
                                                                                                                  ``signoff.rst``
=========  ===========  ==================================  ==============  ==============  ====================  ========================

Every run's detailed route ended with no router marker. revb-try took 20.5 minutes of
detailed routing to reach none from its congested global route; from reva-v3 on, detailed
routing of either revision takes under a minute.

What each run showed
--------------------

- revb-try: the global router's estimate is cautious. Revision B's old layout reached 0
  markers and 0 antenna violations in detail from a global route that had 2,876 gcell edges
  short. Once the RTL changes cut the band's load, revision B's global route has no edge
  short at all, so the flow keeps the stock setting that stops on an overflowing global
  route.
- reva-v2: copies of the bank select per tap word were the wrong cut. A word's 24 bits lie
  across the 24 bit slices, so each copy drove 0.59 pF with 4.6 ns of slew after the
  incremental route.
- reva-v3: with the chains and per-slice copies the global route's congestion total fell
  from 48,817 to 7,539 and the router no longer warned of a crowded area. The worst path
  moved to the lanes' clock-gate enables.
- reva-v4: the clock and reset pins had stood in the south-east bay, so the tree's root and
  the reset synchronizer were at the far east; in the central channel the tree's latency fell
  from 4.2 to 3.5 ns. Sign-off then showed the reset's single net as the worst path: about 40
  buffers in series from the synchronizer to lane 4.
- reva-v5: with one reset copy per lane and side, and every step timing as sign-off does,
  sign-off missed setup on 2 endpoints by 0.027 ns, both from a reset copy to a lane gate's
  enable, checked against the gate's early clock.
- reva-v6: moving each reset copy and its test-mode multiplexer to the middle of its loads
  made the path from ``rst_n`` through the multiplexer miss its 9.09 ns bound by 0.57 ns,
  and the placement that followed was worse everywhere (-0.99 ns after the ECO). Not kept.
- reva-v7: a register at each lane gate ends the reset's net at a register on the
  free-running clock. Timing met at global route, the ECO had nothing to repair, and
  sign-off's slack, electrical and clock checks passed. Its whole sign-off then failed
  ``rtl`` and ``crossings`` on two RTL matters (``rtl_changes.rst``, last section) and was
  stopped before DRC.
- reva-v8 and revb-v8: the RTL at freeze. Both are signed off in ``signoff.rst``.
