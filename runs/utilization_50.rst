50% starting utilization after the RTL changes
==============================================

The chains of ``rtl_changes.rst`` take most lane-to-east-end nets off the band, and the
bank and lane selects are copied per slice. The specification's 50% starting utilization
was tried once more with that RTL (commit 299f113), judged at global route.

Run
---

A scratch copy of the flow with ``CORE_UTIL_TARGET = 0.50`` and ``PLACE_DENSITY = 0.60``,
everything else as committed, revision A, 4 threads.

===============================  ======================  =========================
Figure                           Core for 30%            Core for 50% (this run)
                                 (reva-v3, committed)
===============================  ======================  =========================
Die (um)                         4,155.18 x 1,455.20     4,155.18 x 1,185.92
Band (um)                        about 557               287.56
Cells with scan flops (um2)      824,050                 824,050
Global route                     2 gcell edges short,    17,234 gcell edges short
                                 0 at revision B         at the end (GRT-0116)
Worst slack after global route   -0.53 ns                not reached
===============================  ======================  =========================

The router's own diagnosis of the 50% run::

  [WARNING GRT-9012] 17% of the die asks for more than detailed routing can fill, up to 529%
    near (3367.2, 414.0) um. With 51035 tracks over 115% and 17234 gcell edges short of free
    tracks (3.0 tracks a crowded gcell), it is unlikely to close
  [WARNING GRT-1285] 2494 nets must cross the edge of the area from (0.0, 345.0) to
    (3394.8, 738.3) um, but at these settings the router counts 1482 tracks across it

Outcome
-------

The changes that let revision B route (0 edges short where it had 2,876) do not bring the
band within reach at 50%: the band is then 288 um, and the nets that must leave the west
three quarters of it need two thirds more horizontal tracks than met1 and met3 give there.
With the earlier runs (``first_route.rst``: taller bands, lower density, register and cone
clusters; ``fence_route.rst``: six fenced crossbars), this is the fourth line of attack that
missed. The target stays open in ``signoff/pending`` (row ``utilization``) with the best
figure, the layout as built at the 30% core.
