Crossbar fence at 50% utilization
=================================

The plan places the tap file and crossbar at the band's centre as 24 bit slices. We tried that
at the specification's 50% starting utilization (revision A, ``LANES=9``, band 274 um), with
the hierarchy of ``u_tap_file`` and ``u_shift_xbar`` kept in synthesis (+56 cells) and an odb
region over their cells. No run passed global route.

====  ==========================================  =======  ========================  =========
Run   Fence                                       Density  First routes: overflow,   WNS after
                                                           edges short               tree (ns)
====  ==========================================  =======  ========================  =========
f1    one exclusive fence, 1,184 x 264 um         0.61     317,811, 86,298           -2.06
f2    24 exclusive slice columns and a middle one 0.60     698,811, 120,826          -2.38
f3    as f2, inclusive                            0.60     726,566, 122,344          -6.62
f4    one inclusive fence                         0.61     327,919, 93,136           -3.82
f5    f1 with repair buffers added to the fence   0.60     placement failed at the tree
f6    one exclusive fence, repair buffers added   0.50     337,175, 99,773           -33.3
====  ==========================================  =======  ========================  =========

For comparison, the same outline with no grouping (grt-x4 in ``first_route.rst``) left 242,087
tracks of overflow on 44,649 edges.

Diagnosis
---------

- Nearly every gcell of the fence (6,400 of about 6,500 in f1) is over its horizontal capacity.
- Timing repair puts 10,000 to 13,000 buffers on the fenced cells' nets and places none inside
  the fence, so each buffered crossbar net leaves the fence and comes back.
- The fence sits under banks 2, 3, 6 and 7, and those lanes end 700 to 2,000 um from their
  banks, so their bank nets run along the band.
- Slice columns made it worse: the 128 gated tap-word clocks, the lanes' decoded selects and
  the bank select cross all 24 columns. Nets across x = 2,300 um rose from about 1,500 to 3,700.

Outcome
-------

The fence is not taken into the flow, and the 50% target stays open in ``signoff/pending``.
Untried: registering or copying the selects and bank select per slice group, and putting the
tap file and crossbar in the free south-east corner (about 0.28 mm2) so that every lane stays
on its bank.
