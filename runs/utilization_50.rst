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

In the 50% run, 17% of the die asked for more than detailed routing can fill, up to 529% near
(3367.2, 414.0) um, with 3.0 tracks missing in a crowded gcell. By the router's count 2,494 nets
must cross the edge of the area from (0.0, 345.0) to (3394.8, 738.3) um, across which it finds
1,482 tracks (messages in ``tools/log_excerpts.rst``).

Outcome
-------

The changes that let revision B route (0 edges short where it had 2,876) do not bring the
band within reach at 50%: the band is then 288 um, and the nets that must leave the west
three quarters of it need two thirds more horizontal tracks than met1 and met3 give there.
With the earlier runs (``first_route.rst``: taller bands, lower density, register and cone
clusters; ``fence_route.rst``: six fenced crossbars), this is the fourth line of attack that
missed. The target stays open in ``signoff/pending`` (row ``utilization``) with the best
figure, the layout as built at the 30% core.

Fifth attempt: a bay over the crossbar
--------------------------------------

The runs above change the placement and leave the band short of horizontal tracks. This
attempt changes the macro arrangement instead, in a scratch copy of the flow (revision A at
50%, then revision B in the same outline, 5 to 6 threads), with these steps:

* Rows balanced. The south row takes both small SRAMs (staging buffer, four banks, result
  buffer at the south-east corner), the north row the other five banks. The core narrows
  from 4,095 to 3,892 um, which at 50% raises the band from 288 to 347 um. This alone (run u2)
  left 14,052 gcell edges short. Reading its placement by register names showed why: the tap
  file and crossbar (3,096 and 702 registers, with the tap file's 128 word clock gates) sit at
  the band's centre, and lanes 2, 3, 7 and 8 end 500 to 800 um east of their banks, so that
  every bank net of those lanes runs along the band. Its congestion map shows the whole band
  height over capacity from x = 2,000 to 3,000 um.
* A bay in the north row. The 316 um that the north row is shorter than the south row is left
  open between lanes 1 and 2, where the crossbar settles, so that the tap file can spread
  north out of the band. Its mouth has no soft blockage.
* Staging buffer under the bay. The south row runs lanes 5 and 6, the staging buffer, lanes 7
  and 8 and the result buffer, so that the tap file lies between the buffer that loads it and
  the bay.
* Global-route adjustments of 0.20, 0.15, 0.05 and 0.05 on met1 to met4, with which revision B
  already routes.

========  ==============================================  ===========  ======================
Run       Arrangement                                     Revision A   Revision B
                                                          edges short  edges short
========  ==============================================  ===========  ======================
u2        rows balanced, bay at the north-east corner     14,052       not run
u3        bay after lanes 0 and 1                         616          not run
u4        bay after lanes 0 to 2                          856          not run
u5        u3, revision B's adjustments                    695          not run
u6        u5, placement density 0.55                      1,442        not run
u9        u5, staging buffer under the bay                0            6,222 (band 295.7 um)
u11r      u9, revision B without revision A's buffers     0            6,382
u13       u9, revision B at density 0.68                  0            8,000
c47       u9 at 47%                                       0            899
c45       u9 at 45%                                       0            1,503
r50       u9, result buffer beside the staging buffer     3            9,479
========  ==============================================  ===========  ======================

Per-lane placement regions (u7, u8) were refused by the placer: a region in this flow is
closed to every cell that is not its member, and only the lanes' registers carry the lanes'
names in the flat netlist, so the rest of the logic had 125% of the area left to it
(messages in ``tools/log_excerpts.rst``).

Revision A at 50% (u9) reaches global route with no gcell edge short, its tightest gcell at
137% of what detailed routing fills, and its first detailed route ends with no router marker.
Its ECO rounds did not converge: after the first round the worst setup slack was -0.12 ns
(-0.93 ns before), and each later round's detailed route kept 10 to 80 markers. The run was
stopped after 45 minutes. At global route the worst slack was -1.39 ns, on the recovery path
from ``test_mode``, which the flow leaves free and sign-off holds low.

Revision B does not route in any of these outlines. Its band is 51 um lower, and its worst
gcells are the tops of the south row's channels (x = 759 and 2,718 um) and the band's top
edge, beside the bay's west wall (x = 1,408 um) and elsewhere. Lanes 1 and 6 end 330 um west
of their banks and lane 7 500 um east of its bank, pushed aside by the tap file, and their
bank nets crowd those channel mouths. Revision A at 50% routes with about 0.3 tracks a
crowded gcell to spare, which the lower band does not leave, and the same holds with revision
A's outline at 45% and 47%.

Outcome of the fifth attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both revisions must come from one outline, and revision B does not route in the outline that
gives revision A its 50%. The committed floorplan (core for 30%) therefore stays, and the
target stays open in ``signoff/pending``. This fifth attempt shows that the arrangement, not
the band alone, sets the limit. Keeping every lane on its bank needs placement groups for
whole lanes, which in turn needs synthesis to keep the lane hierarchy so that every lane cell
carries its lane's name. That was not run.

A placement of revision B seeded from revision A's (u9, every cell at its revision A place with
the band's heights scaled to revision B's band, then global placement from there) kept revision
A's arrangement, lanes within 60 um of their revision A places, and left 8,357 gcell edges
short. The band that revision A's placement fills to the edge of routability is 51 um lower in
revision B, so placement settings alone are unlikely to route it.

Sixth attempt: lanes held in front of their banks
-------------------------------------------------

The fifth attempt traced revision B's shortfall to lanes pushed 300 to 500 um off their banks.
This attempt holds every lane's cells in front of its bank during global placement, without
changing the netlist. A cell joins a lane when every register and macro that its outputs reach
belongs to that lane, which takes the unnamed logic between a lane's registers into the lane.
In revision A's netlist each lane then has 5,346 to 5,449 cells (50,900 to 51,500 um2), 55% of
the cell area in all. The crossbar and tap file keep 230,000 um2 (28%) and stay unfenced.

Each lane got an exclusive placement region as wide as its bank and half a channel either
side, and as deep as its cells need at a density of 0.55 (130 to 133 um, at most half the
band). The regions were removed after global placement, so that repair and legalization could
move any cell. Scratch copy of the flow, 6 threads, judged at global route.

=====  ===================================================  ========  ==============  ===========
Run    Arrangement                                          Revision  Band (um)       Edges short
=====  ===================================================  ========  ==============  ===========
l1     staging buffer, then a bay of 763 um in the south    A         287.6           29,094
       row between lanes 6 and 7, lane regions
l2     l1 with revision B's global-route adjustments        A         287.6           24,357
l3     u9 (north bay after lanes 0 and 1), lane regions     A         347.4           16,373
l4     u9, lane regions at a density of 0.60                B         295.7           38,356
l5     u9, no regions (control)                             A         347.4           0
l6     u9, no regions (control)                             B         295.7           6,222
=====  ===================================================  ========  ==============  ===========

The controls repeat the fifth attempt's figures exactly. In revision B a density of 0.55 did
not fit: lane 4 needed 144.2 um of a half band of 143.9 um.

What the regions did
~~~~~~~~~~~~~~~~~~~~

The lanes stayed in front of their banks after the regions were removed, as intended, and
setup after the tree stayed met (+0.01 to +0.03 ns with ideal clocks), but every run routed
worse than the same floorplan without regions. A region holds its cells at the target density
and leaves the placer no room to spread them where the routing estimate asks for it. The
crossbar, tap file, sweep control and peak chain (the other 45% of the cell area) are then
packed into the bay and the strip between the north and south lane regions, 77 um high in l3.
The tightest gcells moved to the edges of the regions and the channel mouths: 290% of what
detailed routing can fill in the south channel between lanes 7 and 8, 90 um below its mouth,
in l3, and 411% at the pins of lane 0's bank along the band's top edge in l4. A bay in the south row (l1, l2) leaves the
band 60 um lower than the balanced rows of u9 and routed worse still.

Outcome of the sixth attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Holding the lanes at their banks does not free routing in either revision, so the lanes'
displacement is not what limits revision B. The limit is the density of wiring in the band:
revision A at 50% routes in the balanced floorplan with about 0.2 tracks a crowded gcell to
spare, and revision B, at 61.5% by the outline's count (revision A's stitched netlist with
its repair buffers in a band 51 um lower), needs about 0.8 tracks more than met1 to met4 give.
No region was taken into the flow, and the committed floorplan (core for 30%) stays. The
target stays open in ``signoff/pending``. Closing it appears to need fewer wires per unit of
cell area in the band, which is an RTL change after the freeze, or routing above met4, which
the specification does not allow for signals.

Seventh attempt: less wire per cell
-----------------------------------

The sixth attempt left the cause at the wiring density of the band. This attempt measures
which nets fill the crowded gcells and cuts those, in the netlist and in the floorplan's
channels, with the bay floorplan of the fifth attempt (run u9). Scratch copy of the flow,
revision A placed and stitched, then revision B from A's stitched netlist, judged at global
route.

Nets of the crowded gcells. Each net of a gcell edge over its adjusted capacity counts for the
unit of its driver, or for the units of the registers that its sinks reach. In revision B
with the frozen RTL (10,754 such edges):

=====================================  ===========
Nets                                   Share
=====================================  ===========
logic of the crossbar trees            32.6%
gated clocks of the 128 tap words      9.1%
logic into the banks (port 0 wraps)    7.8%
rotators                               5.4%
lane energy and best                   4.2%
all others, each under 4%              40.9%
=====================================  ===========

In the crossbar's own crowded area the tap-word clocks were 19% of the nets, and 27% in the
channel beside the staging buffer. Once the band was clear, the crowded edges lay in the
channel mouths, where cells of the lanes sat among the wires that run round the macros.

Runs (revision A then B, 8 threads):

====  ===========================================  ==============  ==============  ==========
Run   Change                                       A short, peak   B short, peak   B wire (m)
====  ===========================================  ==============  ==============  ==========
c0    frozen RTL and synthesis (u9 again)          0, 140%         6,222, 511%     7.90
c1    wire priced in synthesis                     0, 147%         3,848, 233%     7.41
c2    c1, crossbar trees of mux4 cells             1,001, 238%     3,047, 429%     6.53
c3    c2, tap file loaded by shifting              465, 158%       885, 230%       5.82
c4    c3, soft blockages over whole channels       0, 111%         0, 115%         5.67
c5    c4 without the mux4 cells                    0, 114%         0, 120%         6.03
c6    c5 without the wire price                    0, 119%         0, 139%         6.60
c7    c5 in the committed floorplan (no bay)       407, 152%       7,669, 541%     7.78
====  ===========================================  ==============  ==============  ==========

"Short" counts gcell edges short of free tracks at the end of global route, and "peak" is the
tightest area's demand against what detailed routing can fill.

- Wire price (``tools/synth.tcl``). Synthesis then builds the crossbar's 64-way reads as
  trees of two-input multiplexers in place of AND-OR cells on decoded selects, for 4% more
  cell area. Without it revision B still closes global route (c6) but with its tightest area
  at 139% and 0.2 tracks a crowded gcell to spare.
- Tap file loaded by shifting (``rtl_changes.rst``). It takes the 128 word clocks off the
  crossbar and cut revision B's wire by 11% (c2 to c3).
- Soft blockages over whole channels, in place of 30 um at their mouths, keep lane cells out
  of the tracks that the port 0 wires need (c3 to c4).
- Crossbar trees of the kit's mux4 cells, through a wrapper, gave the least wire (c4) but are
  not taken: the cell models slowed the bench from 16 to 56 s, over its 40 s, and the cell
  count fell to 69,500, far from 80,000. c5 routes without them.
- The committed floorplan, with the staging buffer at the south-west corner and the bay at
  the south-east, does not route at 50% even with the other changes (c7), so the floorplan
  with the bay over the crossbar is taken.

Outcome of the seventh attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow now sizes the core for 50% (``flow/config.mk``), with the floorplan of c5, and both
revisions route with no gcell edge short and no router marker. The figures of the recorded
layouts are in ``runs.csv`` and ``signoff.rst``.
