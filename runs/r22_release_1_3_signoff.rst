R22 Full sign-off of releases 1.0 to 1.3 from a clean checkout
================================================================

``make signoff SIGNOFF_RUN_TRACKS=2`` was run once from a clean clone of
commit ``e5f09ec`` with ``build/`` empty, on 15 cores and 47 GB. The clone
lay in a folder whose parent holds the shared lock, as the project's own
checkout does, so every sign-off run's ``lock`` check compared the locked
files (``0 of 44 locked files are missing or changed``; review finding
R-17). The run rebuilt releases 1.0 to 1.2 as run R20 did, then release
1.3: the patched top bench and its flag tests on release 1.2's RTL, the
synthesis of 1.3's RTL, the metal stage on both tops of 1.2, the bounds of
their sign-off, the stage's refusal of a bad change file, the proofs, the
hand-off and the project's checks of 1.3, and all fourteen sign-off runs
with ``--release``.

The run ended with ``111 passed, 4 failed`` in 182 minutes::

    ci:   metal-equiv-release      failed   20m42s  exit status 2
    ci:   signoff-top-eco-a        failed   12m46s  no sign-off report in build/eco/signoff/rast_top-a
    ci:   signoff-top-spare-b      failed   12m48s  no sign-off report in build/spare/signoff/rast_top-b
    ci:   signoff-top-metal-a      failed   12m42s  no sign-off report in build/metal/signoff/rast_top-a

Cause and fix
-------------

The three sign-off runs were killed by the kernel for want of memory, each
about 12.7 minutes in, just after its ``ir`` check, when sign-off's own
process holds about 22 GB::

    Out of memory: Killed process 12827 (python3) total-vm:27259732kB, anon-rss:22375500kB
    Out of memory: Killed process 10844 (python3) total-vm:26631652kB, anon-rss:22267808kB

Two top runs at that point of their run take 44 GB of the 47. The two tops
of release 1.3 started in the same second, so their peaks met, and the
other two met a peak of a top run beside them. Nothing in the design or the
configurations was wrong. Each killed run was made again on the same build
with the same command, alone or started 16 minutes after the other, so that
no two peaks met. ``make signoff`` still starts two top runs at once, so a
run on this machine can lose a run in the same way; starting a track's
runs apart, or one top run at a time, is the fix for the next release run.

``metal-equiv-release`` failed as in run R21: the prover gave no answer on
release 1.2's top against the RTL of 1.3 and ended "no relation between the
registers was found". It stands in ``signoff/pending``.

Verdicts
--------

Each run with ``--release``:

======================  =========================================================  =========
Run                     Verdict                                                    Made in
======================  =========================================================  =========
rast_lane-a             SIGNOFF PASS, 29 passed                                    R22
rast_lane-b             SIGNOFF PASS, 29 passed                                    R22
rast_top-a              SIGNOFF PASS, 30 passed                                    R22
rast_top-b              SIGNOFF PASS, 30 passed                                    R22
rast_lane_eco-a         SIGNOFF PASS, 30 passed                                    R22
rast_lane_eco-b         SIGNOFF PASS, 30 passed                                    R22
rast_top_eco-a          SIGNOFF PASS, 31 passed                                    rerun
rast_top_eco-b          SIGNOFF PASS, 31 passed                                    R22
rast_lane_spare-a       SIGNOFF PASS, 30 passed                                    R22
rast_lane_spare-b       SIGNOFF PASS, 30 passed                                    R22
rast_top_spare-a        SIGNOFF PASS, 31 passed                                    R22
rast_top_spare-b        SIGNOFF PASS, 31 passed                                    rerun
rast_top_metal-a        SIGNOFF PASS, 31 passed                                    rerun
rast_top_metal-b        SIGNOFF PASS, 31 passed                                    R22
======================  =========================================================  =========

Every run lists ``lock`` among its passed checks, where R20's had it not
applicable, and the lanes have one check more than in R20 for that reason.
Every figure of the two tops of release 1.3 equals that of run R21 (105
figures of top B compared, only the simulator's time differs), so the tables
of R21 stand for this run. ``metal-goals`` found the committed bounds equal
to this build's router logs in both revisions, and ``metal-checks`` passed
all nine checks in both.

Not run or not judged
---------------------

* The bad inputs of the bounds' check, the layer comparison and the spare
  report's used mode (commit ``d516d92``) came after ``e5f09ec`` and are
  not part of this run. They were run on R21's build, each failing as it
  must.
* The proof that release 1.2's top differs from the RTL of 1.3 at the flag
  alone has no answer (above).
