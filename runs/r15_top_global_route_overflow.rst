R15 Global route overflow of the top, release 1.0
=================================================

The tops of release 1.0 enter detailed routing with global route overflow.
This record finds where it lies and why, from the build of run R14 (commit
``e195d9c``), whose sign-off figures match ``runs/signoff.csv``. The released
tops stay as they are. Detailed routing cleared every conflict in both
(R14), so the overflow cost run time and routing margin, not correctness.

What was run and read
---------------------

The global route logs, the congestion reports of every fifth round and the
final one, and the placed DEF of both tops and both lanes were read from that
build. Global routing of the top was then run again in a scratch session of
the router, on a copy of ``4_cts.odb`` of each revision, with the flow's
``grt_prepare.tcl``, its ``global_route`` options and a congestion report
after every round, and the global routes were written out. Both reruns gave
the flow's final congestion report byte for byte. The regions below come
from::

    python3 scripts/congestion_map.py --report build/rast_top-a/reports/asap7/rast_top/base/congestion.rpt \
      --revision a --settings flow/floorplan_sizes.mk flow/rast_top/config.mk \
      --lane-lef build/rast_top-a/rast_lane.lef

and the picture from the same command with these options added::

    --image doc/images/rast_top_a_congestion.png --zoom 300 100 400 145 \
      --image-def build/rast_top-a/results/asap7/rast_top/base/3_place.def \
      --image-lef TECH.lef CELLS_L.lef CELLS_R.lef CELLS_SL.lef build/rast_top-a/rast_lane.lef \
      --caption "top A of release 1.0 (commit e195d9c, run R14), end of the first global route"

where the LEF files are the ASAP7 platform's technology LEF and the three
cell LEFs of the flow. The congestion report counts each gcell edge with all
its layers together, so regions are given for all layers, and layers for
the whole die.

Figures
-------

Overflow is in tracks over the adjusted capacity of a gcell edge (0.57 um
gcells). The router reports each round. Top A ended its rounds at 2,746
tracks on 2,331 gcell edges, 93 of them with more routes than tracks. Four
clock nets then gave up their non-default rule, and the route ended at
1,875 tracks on 1,561 edges with a free track at every edge. The final
congestion table of top A::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              984803        252252           25.61%             3 /  0 / 1091
    M3             1037744        175817           16.94%             0 /  1 /  5
    M4              979471        295204           30.14%             1 /  0 / 399
    M5              668625         90162           13.48%             0 /  1 /  4
    M6              521923        142800           27.36%             1 /  0 / 374
    M7             1633276         67545            4.14%             0 /  1 /  2
    Total          5825842       1023780           17.57%             5 /  3 / 1875

and of top B::

    M2              924455        234268           25.34%             3 /  0 / 1231
    M3              983115        176114           17.91%             0 /  3 / 240
    M4              925493        275095           29.72%             1 /  0 / 413
    M5              626572         88681           14.15%             0 /  1 / 132
    M6              484977        132549           27.33%             1 /  0 / 508
    M7             1517781         62997            4.15%             0 /  2 / 165
    Total          5462393        969704           17.75%             5 /  6 / 2689

=====================================  ==================  ==================  ============  ============
Stage                                  Top A               Top B               Lane A        Lane B
=====================================  ==================  ==================  ============  ============
first routes                           71,522 on 42,110    65,903 on 39,846    10,480 on     10,471 on
                                                                               4,108         3,866
last round, before the rule release    2,746 on 2,331,     3,505 on 3,076,     77 on 76,     49 on 49,
                                       93 short            302 short           0 short       0 short
end of the first global route          1,875 on 1,561      2,689 on 2,250      77 on 76      49 on 49
after repair of the design             1,092 on 977        2,737 on 2,378      77 on 76      49 on 49
after repair of timing                 602 on 564          1,535 on 1,283      19 on 19      44 on 44
detailed routing, first pass           4,615 violations    4,384 violations    4,426         4,597
                                                                               violations    violations
detailed routing, end                  0                   0                   0             0
=====================================  ==================  ==================  ============  ============

Each cell is tracks on gcell edges. "Short" edges are those with more routes
than tracks. The lanes release no rule, so their last round is their end.
Lane A's overflow is 55 tracks on M6 and 22 on the other
layers, and its tightest area (84.4, 33.1) to (86.6, 35.3) um reaches 107%
of what detailed routing can fill. The lanes need no change.

Where it lies
-------------

.. image:: ../doc/images/rast_top_a_congestion.png
   :width: 100%

Top A, gcell edges over capacity by region:

==============================================  =========  =====  ======  =====
Region                                          Direction  Edges  Tracks  Share
==============================================  =========  =====  ======  =====
spine over column 2, west of the trap_shf pins  H          638    1,290   68.8%
spine over column 2, at the trap_shf pins       H          181    317     16.9%
spine edge row beside ``u_lane2``               H          57     159     8.5%
spine edge row beside ``u_lane5``               H          46     87      4.6%
channel 1                                       V          7      7       0.4%
spine at a channel crossing                     H          5      6       0.3%
channel 2                                       H          2      5       0.3%
over ``u_lane2``                                V          4      4       0.2%
==============================================  =========  =====  ======  =====

Almost all of it (98.8%) is horizontal and lies in the spine over the west
end of the third lane column, edge rows included, from channel 2 (x 329.6
um) to the shifter pins of ``u_lane2`` and ``u_lane5`` (x 354.7 to 379.5
um), over the full height of the spine. The tightest area is (339.7, 115.1)
to (342.0, 117.4) um at 133%. In top A no overflow lies at the keep-out, in
the notches or in the north and south strips. Top B has the same spot (78.0%
of its overflow, from x 307.6 um on) and a second one in its narrower east
strip, 525 tracks on 288 vertical edges (19.5%).

The routes that cross the spine at two cuts of top A, from the global
routes of the rerun, traced through buffers to their end points:

==========================================  =====================  =====================
Routes                                      x 250 um, column 1     x 340 um, column 2
==========================================  =====================  =====================
shifter record bus                          128                    131
absorber record bus                         133                    133
configuration broadcast                     82                     84
scan links                                  21                     33
merge registers and logic                   1                      146
output strips, clock, reset, other          19                     22
all (M2 / M4 / M6)                          384 (150 / 158 / 76)   549 (250 / 182 / 117)
==========================================  =====================  =====================

Over column 1 the spine carries what the plan counted for it (about 380
nets). At the west end of column 2 it carries 146 routes of the merge on top
of that. The 22 gcell rows at these cuts hold 479 to 548 tracks of adjusted
capacity between x 335 and 350 um, so the spine there has no track to spare,
and its edge rows far fewer than they carry.

Cause
-----

The lanes obstruct M1 to M6, so every horizontal wire of the top must run in
the spine or the strips. The spine's 11.88 um hold 736 horizontal tracks at
the router's pitches (304 on M2 at 0.039 um, 247 on M4, 185 on M6). The M2
rails, four pairs of M6 straps, the layer adjustments of ``grt_prepare.tcl``
(M2 15%, M4 and M6 5%) and the two part-blocked edge rows leave about 480
to 550. The table of signal tracks in the strips in *Chagres-RAST design plan*
(sections Sizes and Channel routing) counted 762 tracks, with M2 at 0.036 um, before
the supply grid took its share, for 380 nets, 50% in use.

The spine then takes more than the plan counted, because the merge does not
stay in the east strip. The layout keeps the spine's cell density low during
global placement, in place of a region for the merge: a region that held
only the cells named ``u_merge`` left the merge's logic outside it. Of the
merge's 1,554 cells, 778 lie west of the east strip in top A (726 in B), in
channel 2 and in the north and south strips beside the third column. Their
wires to the east strip turn into the spine at channel 2 and run east beside
the record buses of the third column, whose slice registers also sit at
channel 2 (median x 322.4 um).

The 93 edges that had more routes than tracks are not listed by the router.
At that round, 90 of the 100 edges with the highest demand over capacity
lay in the two gcell rows that the spine shares with the lanes (y 116.28 to
116.85 um and 128.25 to 128.82 um), between x 328.9 and 358.5 um. The gcell
grid does not meet the spine's edges (116.64 and 128.52 um), and the lanes'
obstruction covers 63% and 53% of those rows, so they keep 7 and 10 tracks
against 15 to 30 in a full row of the spine (fewer where an M6 strap pair
lies). The pins of ``u_lane2`` and ``u_lane5`` sit on M5 at those edges, so
the rows carry every pin access of the third column as well as the buses
running past. The four clock nets that gave up their rule all pass through
this stretch (x 307 to 418 um), and after they did, every edge had a free
track. Five more gave up their rule in top A's reroute after the repair of
the design. Top B's first route released seven and left none short either.

Fix for the next layout of the top
----------------------------------

The channels may be at most 12 um wide, so the spine cannot grow, and its
demand must come down:

1. Hold the merge in the east strip with all of its logic, found by query
   from the merge's registers (their input and output cones up to the lane
   pins and the pixel ports), not only the cells named ``u_merge``. That
   takes its 146 routes out of the spine and leaves 403 at x 340 um,
   against 479 to 548 tracks.
2. Recount the tracks of the spine and the strips at the router's pitches
   after the supply grid and the layer adjustments, and hold each strip to
   its worst cut, not to the nets of its buses. Revision B's east strip
   (9.94 um) needs the same recount.
3. Judge the placed top before the clock tree by the overflow of a trial
   global route by region, with this script, or by a net-density estimate
   from placement, which *HGRP: Heterogeneous Graph Neural Network for
   Routability Prediction* (introduction) names as the fast alternative to a
   trial route.

None of these was tried here.

Not done
--------

Release 1.0 was not laid out again. The per-layer split of a region was not
measured, because the congestion report counts all layers of an edge
together. The attribution of the 93 short edges rests on the ratio of
demand to capacity, since the router does not list them. Top B was not
drawn. Whether the clock nets that dropped their rule lost anything at
sign-off was not looked into beyond R14's passing clocks and slack checks.
