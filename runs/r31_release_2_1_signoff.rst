R31 Release run of 2.1 from a clean checkout
=============================================

``make signoff RELEASE=2.1 SIGNOFF_RUN_TRACKS=2 SIGNOFF_RUN_THREADS=7`` was
run once from a clean clone of commit ``e690454``, with ``build/`` empty (a
folder of the clone's own), ``FLOW_HOME`` and ``PDK_ROOT`` set, on 15 cores
and 47 GB. The clone lay in a folder whose parent holds the shared lock, so
every sign-off run's ``lock`` check compared the locked files. The run
rebuilt release 2.1 alone: its sources from release 2.0's tree and the
patches of ``eco/2.1``, the synthesis of both levels, lanes A and B (B with
the cells of ``flow/repair/lane_flat_lift_b.txt`` lifted, run R30) and tops
A and B through detailed routing and the final stages, the locked benches
with 2.1's bench patches, the tile-rate benches on 2.1 and 2.0, the
reset-path check and its bad input, the hand-off of both revisions, the
project's checks on the four layouts, and the four sign-off runs with
``--release``. Layouts and checks ran on 7 threads and sign-off runs on 7,
two at a time.

The run ended with ``19 passed, 0 failed`` in 129 minutes (10:47 to
12:56), and no step was made again.

=======================  ========  =========  ===========================
Sign-off run             start     time       verdict with ``--release``
=======================  ========  =========  ===========================
rast_lane_repair-a       10:51:30  28m52s     SIGNOFF PASS, 29 passed
rast_lane_repair-b       11:20:22  21m05s     SIGNOFF PASS, 29 passed
rast_top_repair-b        11:41:28  57m33s     SIGNOFF PASS, 30 passed
rast_top_repair-a        11:59:28  56m40s     SIGNOFF PASS, 30 passed
=======================  ========  =========  ===========================

Top A waited 18m00s at the memory gate for top B. Every run lists
``lock`` and ``record`` among its passed checks, so each compared the
locked files and its figures with ``runs/signoff.csv`` (within 2%). From
the runs' logs and reports::

    SIGNOFF PASS rast_top_repair-b: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 1248 s
    PASS  drc          3 of 3 items passed, 3446 s
            note: the deck ran on 330 of the die's 1650 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    drop/VDD: 2.233 % (at most 2.4), 15.6 mV at u_lane1 (279.307, 218.883)
    drop/VSS: 2.2101 % (at most 2.4), 15.5 mV at u_lane5 (455.9, 76.923)

==========  =============  =============  ==========  ==============
Run         Setup at SS    Hold at FF     Power       Static drop
                                                      (worst rail)
==========  =============  =============  ==========  ==============
lane A      +10.4 ps       +4.4 ps        114.46 mW   0.28%
lane B      +7.1 ps        +6.6 ps        114.66 mW   0.28%
top A       +14.6 ps       +8.7 ps        718.08 mW   1.99%
top B       +5.8 ps        +10.9 ps       719.01 mW   2.23%
==========  =============  =============  ==========  ==============

These are the figures of runs R29 and R30. Top B's run read the new lane
B, whose GDS is merged into top B's, and its ``drc`` and ``lvs`` found no
cell that differs between the GDS and the database (the failure of R30's
run on the development build, whose top still held R29's lane, does not
occur). Its power reads 719.01 mW against the recorded 719.009.

The four layouts' DEF files equal those of the development build byte for
byte: lane A, top A and top B those of run R29, lane B that of run R30. The
pictures of run R29 (``doc/images/rast_*_2_1_routed.png``) therefore stand;
lane B's lift changes threshold voltages alone, which they do not show.

The project's checks and the hand-off
-------------------------------------

``make repair-checks`` passed both revisions: the floorplan of lane and
top, pins and B's pins against A's, scan shift of every chain, SLVT 23.0%
and 22.9% of the lanes' cells and 18.9% and 21.4% of the tops', and in
revision B the proofs of lane and top against revision A's scan-inserted
netlists. The tile-rate benches ended ``21 passed, 0 failed, 2 of the
passes listed misses (lane_empty, top_empty)``. The hand-off ended
COMPLETE in both revisions, and its flat timing now passes both::

    revision a
    check-flat:   func   SS setup worst     1.5  into lanes    85.6  out of lanes    74.5  lane spread  59.4  PASS
    check-flat:   func   FF hold  worst     7.9  into lanes    51.4  out of lanes    48.0  lane spread  50.1  PASS
    check-flat:   shift  SS setup worst   451.5  into lanes  4169.4  out of lanes  4427.0  lane spread  59.4  PASS
    check-flat:   shift  FF hold  worst     7.9  into lanes    51.4  out of lanes    48.0  lane spread  50.1  PASS
    revision b
    check-flat:   func   SS setup worst     2.5  into lanes    59.0  out of lanes    84.2  lane spread  55.2  PASS
    check-flat:   func   FF hold  worst     8.9  into lanes    44.2  out of lanes    50.8  lane spread  37.4  PASS
    check-flat:   shift  SS setup worst   455.9  into lanes  4150.9  out of lanes  4410.2  lane spread  55.2  PASS
    check-flat:   shift  FF hold  worst     8.9  into lanes    44.2  out of lanes    49.0  lane spread  37.4  PASS

Memory
------

Free memory was sampled every 30 seconds through the whole run. The
machine's use peaked at 41.6 GB of 47 at 12:02, with top B 21 minutes and
top A 3 minutes into their runs; a run of the project's CI (``.ci/run`` on a
clone of the same commit) went beside the release run from 11:35 to 11:59.
The kernel's log has no ``Out of memory`` line from the run, and no run was
killed.

Not run
-------

The Liberty check of the lanes' views (``make repair-check-liberty``),
which is no part of the release line and fails as run R29 gives. A second
draw of the mutants or DRC windows (``--seed``).
