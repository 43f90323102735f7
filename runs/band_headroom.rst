Band density and routing headroom
=================================

Revision B's routed band density was 69.5% in the signed-off layout (run ``revb-v11``), over the 68% that
the project's check took as the most that routing on met1 to met4 had been seen to take. The band is
66.6% full at placement. We first looked for where the other three points come from, then tried to take
them out at their cause, and in the end replaced the density limit by the routing headroom that it stood
for.

Where the points come from
--------------------------

Cells of the final layout that are new or resized since placement, by kind, in revision B's band
(1,225,002 um2), from a comparison of each stage's DEF with the placed one:

===========================================  ========  ===========  ======
Added or resized                             Cells     Area (um2)   Points
===========================================  ========  ===========  ======
clock tree buffers, inverters, dummy loads   1,090     14,382       1.17
repair resizing of logic cells                         9,866        0.81
repair resizing of earlier repair buffers              4,923        0.40
repair buffers (``load_slew``, ``max_cap``)  285       2,207        0.18
ECO clock balance delay cells                89        2,177        0.18
hold buffers                                 402       1,724        0.14
===========================================  ========  ===========  ======

By stage, the tree and the repair after it add 1.9 points (68.5% after the tree), repair after global
routing 0.7 (69.3%), and the ECO 0.3 (69.5%). The tree's cells spread evenly along the band, 0.05 to 0.11
points in every 250 um of its length, and repair cells likewise. Nothing gathers at the channel mouths,
so there is no place to move them to, and the tree's 1.2 points follow from the 13,252 registers that
it clocks in the band.

Attempts at global route
------------------------

Each attempt ran revision B from the same placement (67.1%, the layout of the scan port buffers in
``runs/sram_clock.rst``) through the tree and global route, at 4 threads, with repair's own settings
changed.

======================================================  ==============  =======================
Run                                                     Band at GRT     Repair's end at GRT
======================================================  ==============  =======================
d0, flow as committed                                   69.25%          WNS -0.158 ns, 19 ends
d2, repair after global route sizes only the cells of   68.77%          WNS -0.106 ns, 33 ends
failing paths
d3, repair prices area at the near-target rate (3 in    69.29%          WNS +0.092 ns, 0 ends
place of 20) after the tree and after global route
======================================================  ==============  =======================

Holding repair to the failing paths saved half a point. Pricing area higher saved none, because the
tree's repair still sizes up the same ends, but it left global route's repair with no failing end. No
attempt reaches 68% even before the ECO, which adds 0.3 to 0.8 points, and in the flow that closes both
revisions (ECO margin 0.06 ns) revision B ends at 70.5%. From 66.7% at placement, the tree's 1.2 points leave 0.1 for repair and
the ECO together, against the 2.6 that the closing flow spends, so the guard changed instead.

Routing headroom
----------------

What the density limit stood for is room for the router, and for a later metal-only ECO, in the band.
``make check-headroom`` measures it directly. At every gcell edge of the band (6.9 um gcells), it counts
the wires that cross the edge in each direction, from global route's guides and from the detailed
route's wires, against the tracks of that direction's layers (met1 and met3 across, met2 and met4 up)
that no supply wire covers. An edge is busy when its wires take over 90% of its tracks, that is, two
free tracks or fewer. The limits are derived in ``doc/plan.rst`` (Floorplan): at most 2% of the band's
edges busy in each direction after either route, and no edge over its tracks after global route. The
fullest edge after detailed routing is reported but not limited, since wrong-way jogs and pin access can
put more wires across an edge than it has tracks.

=====================  ====================  ====================  ====================  ====================
Layout                 Global, busy edges    Global, fullest       Routed, busy edges    Routed, fullest
                       (across / up)         (across / up)         (across / up)         (across / up)
=====================  ====================  ====================  ====================  ====================
A, v11                 0.00% / 0.00%         83.3% / 86.4%         0.02% / 0.28%         100.0% / 109.1%
B, v11 (69.5%)         0.00% / 0.00%         87.5% / 86.4%         0.07% / 0.17%         96.2% / 109.1%
A, s9d                 0.00% / 0.00%         83.3% / 87.0%         0.03% / 0.42%         96.2% / 118.2%
B, s9d (70.5%)         0.00% / 0.00%         84.0% / 87.0%         0.07% / 0.11%         104.2% / 104.5%
=====================  ====================  ====================  ====================  ====================

Both revisions keep two orders of magnitude below the limit on busy edges. The check fails on the routed
layout with no busy edge allowed, and on the placed layout, which has no gcell grid
(``make test-headroom``)::

  FAIL band headroom: horizontal edges over 90% of their tracks are 0.03% of the band, over 0.00%
  FAIL band headroom: vertical edges over 90% of their tracks are 0.42% of the band, over 0.00%
  FAIL band headroom: build/flow/results/sky130hd/combiner/reva/3_place.def lacks units, die area or gcell grid

Not checked: the capacity counts tracks under supply wires as blocked on the wire's own layer only, and
does not take off tracks lost to via landings or macro keep-outs at the band's edges. The band density
itself is still reported by ``make check-density``.
