R20 Full sign-off of releases 1.0, 1.1 and 1.2 from a clean checkout
======================================================================

``make signoff SIGNOFF_RUN_TRACKS=2`` was run once from a clean checkout of
commit ``a2341a9`` with ``build/`` empty, on 15 cores and 47 GB. It rebuilt
release 1.0 and release 1.1 as run R18 did, then placed the spares of
release 1.2 in both lanes and both tops, checked the committed bounds of
their sign-off against this build's spare lists and router logs, ran the
proofs, the spare report's bad input, the hand-off of 1.2 and the project's
checks on the layouts of 1.2, and signed off each of the twelve layouts
with ``--release``, each lane before its top. Layouts and checks ran on 7
threads and the spare stages on 8, each sign-off run on 8, with no more than
two sign-off runs at once. Nothing was stopped, repeated or started by hand.

The run ended with ``93 passed, 0 failed`` in 181 minutes: 81 layout,
proof and check steps of the three releases and the twelve sign-off runs.
The clone lay outside the folder that holds the lock, so each run's
``lock`` check had nothing to compare and was not applicable. ``signoff
lock`` on the project's own checkout, at a later commit that changes only
documents, gave ``LOCK PASS`` (0 of 43 locked files missing or changed),
and the four ``--record`` runs of R19 passed ``lock`` there.

Verdicts, each run with ``--release``::

    SIGNOFF PASS rast_lane-a         28 passed; n/a: lock, frozen, antenna, rebuilt, levels, faults  10m49s
    SIGNOFF PASS rast_lane-b         28 passed; n/a: lock, frozen, antenna, rebuilt, levels, faults  12m56s
    SIGNOFF PASS rast_top-a          29 passed; n/a: lock, frozen, antenna, rebuilt, faults          43m20s
    SIGNOFF PASS rast_top-b          29 passed; n/a: lock, frozen, antenna, rebuilt, faults          34m27s
    SIGNOFF PASS rast_lane_eco-a     29 passed; n/a: lock, antenna, rebuilt, levels, faults          16m24s
    SIGNOFF PASS rast_lane_eco-b     29 passed; n/a: lock, antenna, rebuilt, levels, faults          11m12s
    SIGNOFF PASS rast_top_eco-a      30 passed; n/a: lock, antenna, rebuilt, faults                  37m44s
    SIGNOFF PASS rast_top_eco-b      30 passed; n/a: lock, antenna, rebuilt, faults                  35m31s
    SIGNOFF PASS rast_lane_spare-a   29 passed; n/a: lock, antenna, rebuilt, levels, faults          11m29s
    SIGNOFF PASS rast_lane_spare-b   29 passed; n/a: lock, antenna, rebuilt, levels, faults           9m55s
    SIGNOFF PASS rast_top_spare-a    30 passed; n/a: lock, antenna, rebuilt, faults                  40m38s
    SIGNOFF PASS rast_top_spare-b    30 passed; n/a: lock, antenna, rebuilt, faults                  38m40s

Every figure that ``record`` compares lay within 2% of
``runs/signoff.csv``. The spare stage of this build wrote the same router
logs as run R19's (66, 92, 173 and 59 nets changed besides the tie nets),
so ``spare-goals`` found the committed bounds equal to this build's in both
revisions. Every figure of the four ``report.json`` files of release 1.2
equals that of the same design in R19, so the tables of R19 stand for this
run.

Release 1.2
-----------

=============================  =================  =================  =================  =================
Figure                         lane A             lane B             top A              top B
=============================  =================  =================  =================  =================
setup at SS, 1.1 / 1.2         +18.4 / +18.4 ps   +15.1 / +15.1 ps   +27.2 / +27.2 ps   +40.8 / +40.2 ps
hold at FF, 1.1 / 1.2          +9.7 / +9.7 ps     +8.9 / +8.9 ps     +1.7 / +1.7 ps     +11.3 / +11.3 ps
cells added                    550                550                418                418
removed, moved, resized        0, 0, 0            0, 0, 0            0, 0, 0            0, 0, 0
nets rerouted (bound)          123 (170)          148 (203)          232 (420)          111 (161)
power, 1.1 / 1.2               64.90 / 64.90 mW   65.07 / 65.07 mW   419.12 / 419.16    419.42 / 419.46
                                                                     mW                 mW
static IR drop                 0.27%              0.32%              2.13%              2.11%
=============================  =================  =================  =================  =================

Checks of release 1.2
---------------------

In both revisions ``spare-checks`` passed all eleven checks: scan shift
through every chain of the lane and the top, four-state reset, Vt mix (lane
23.5%, top 13.3% and 12.7%), flat timing (setup +17.2 and +11.6 ps at SS,
hold +7.0 and +8.4 ps at FF), the lane's floorplan targets with the spares
counted (60.56% and 65.66% utilization), the top's floorplan targets on its
routed layout, pins (B's top against A's, each lane against release 1.1's),
Liberty against layout, and the spare report of each level. The proofs
passed: each netlist of 1.2 equal to the patched RTL, B's lane and top equal
to A's with ``scan_en`` free. ``spare-report-bad`` failed on both faults of
each level's bad copy, as it must.

Not run or not judged
---------------------

* The router does not list the nets that it moves, so the bound on nets
  rerouted counts one neighbour for each violation that its log reports.
* The top's spine takes no spare, and its cells are held to 90 um, which is
  beyond the reach of a metal-only fix (review finding SP-1).
* The TT corner is timed by sign-off only, as in the earlier releases.
