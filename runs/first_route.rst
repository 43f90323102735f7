First global route
==================

Revision A at ``LANES=9`` was placed as the first round left it (core sized for 50%
utilization, placement density 0.62, lanes and crossbar bit slices as soft placement
clusters), given its clock tree, and routed globally on met1 to met4. The route failed, and
the runs below looked for a floorplan and placement that routes. Each was judged at global
route, with the same netlist and the same tree settings.

First route
-----------

The first route stopped with GRT-0116. The router counted 490,653 tracks of overflow on 121,695
gcell edges, 88,060 of them short of tracks, and 51% of the die asking for more than detailed
routing can fill, up to 875% near (2001.0, 414.0) um (messages in ``tools/log_excerpts.rst``).

The figure ``congestion_first_grt.png`` maps the ratio of usage to capacity of the first
20,000 gcells of the router's report (yellow up to capacity, orange to red beyond it, grey
macros, the crossbar and tap file in the blue frame). The whole band was over capacity,
worst at the channel mouths of the south row, and the crossbar and tap file had moved into
the free corner east of the south row, away from the band's centre.

Diagnosis
---------

- Horizontal tracks exist only in the band and in the south-east corner, since the SRAMs
  block met1 to met3 and leave only vertical met4 over them. At ``x = 2000 um`` 1,530 nets
  crossed the band, against about 1,200 horizontal tracks on met1 and met3 before any
  derating.
- Half of the horizontal wire length (2.55 of 4.28 m) was on nets of setup-repair buffers,
  that is on long nets between lanes and the east end.
- Taller bands alone helped little, since the placer packed the cells to its density
  target whatever the band's height.
- The soft clusters doubled the overflow. Clustering the gates of each register's fan-in
  cone as well (to keep each lane's mux tree in its bit slice) tripled it.

Runs
----

===========  ===========  =========  =========  ========  =========================  ===========================
Run          Core sized   Band (um)  Place      Clusters  First routes: overflow,     Result
             for                     density              edges short of tracks
===========  ===========  =========  =========  ========  =========================  ===========================
grt-a1       50%          274        0.62       named     490,653, 88,060            failed (GRT-0116)
grt-a1-adj   50%          274        0.62       named     251,333 over 115%,         lower derating of met1 to
                                                          86,770 short               met4, still failing
grt-x1       40%          364        0.62       named     383,341, 50,236            failed
grt-x2       30%          521        0.62       named     413,960, 48,255            failed
grt-x3       30%          521        0.40       named     353,570, 51,140            failed, final usage 82%
grt-cones    50%          274        0.62       cones     1,383,681, 114,133         failed
grt-x4       50%          274        0.62       none      242,087, 44,649            failed, final usage 74%
grt-x5       40%          364        0.50       none      172,151, 29,129            failed, final usage 59%
grt-x6       30%          521        0.40       none      15 edges short at the end  routed, final usage 49%
===========  ===========  =========  =========  ========  =========================  ===========================

Fix
---

The core is now sized for 30% utilization (die 4,155.18 x 1,419.84 um, band 521.5 um, 21%
more die area than at 50%), placement density is 0.40, and placement runs without
clusters. The global route then left 15 gcell edges short of tracks (at most 147% of what
detailed routing can fill, near the channel mouth at ``(1987, 414) um``), and setup repair
on the global routes reached -0.095 ns. The worst path runs from
``u_sweep_ctrl.pipe_index[9][8]`` to ``u_lane[0].u_lane.u_lane_peak.best_key[4]``, from the
east end of the band to lane 0 at the west end.

Antenna diodes at global route (1,525 of them) made the crossbar's select nets route far
longer, and setup fell to -2.56 ns (an ``a22o_2`` on 0.48 pF with 3.8 ns of slew ahead of
``u_shift_xbar.g_bit[23].slice_out[5]``). A second repair after the diodes reached -1.29 ns,
and the incremental route that followed left -3.94 ns. Antennas are therefore repaired
after the detailed route only, where the route stays as it is.

Open
----

The larger die changes the specification's outline, and revision B's band is 4% of the die
lower again. The crossbar's selects and the lanes' long nets to the east end are what the
band cannot carry at 50%; a floorplan with the tap file and crossbar at the band's centre,
or selects registered per lane group, are for the architecture to decide.
