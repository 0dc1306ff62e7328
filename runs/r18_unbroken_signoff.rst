R18 One unbroken sign-off of both releases from a clean checkout
================================================================

``make signoff SIGNOFF_RUN_TRACKS=2`` was run once more, from a clean
checkout of commit ``2012fca`` with ``build/`` empty, on the same machine
and with the same threads as run R17. That commit holds every figure of
``runs/signoff.csv``, the ECO top A's among them, so no step was stopped,
repeated or started by hand. It differs from release 1.1 (``7d255cb``) in
documents and run records alone.

The run ended with ``73 passed, 0 failed`` in 109 minutes. Verdicts, each
run with ``--release``::

    SIGNOFF PASS rast_lane-a       29 passed; n/a: frozen, antenna, rebuilt, levels, faults  10m21s
    SIGNOFF PASS rast_lane-b       29 passed; n/a: frozen, antenna, rebuilt, levels, faults   8m59s
    SIGNOFF PASS rast_top-a        30 passed; n/a: frozen, antenna, rebuilt, faults          34m09s
    SIGNOFF PASS rast_top-b        30 passed; n/a: frozen, antenna, rebuilt, faults          33m43s
    SIGNOFF PASS rast_lane_eco-a   30 passed; n/a: antenna, rebuilt, levels, faults          12m57s
    SIGNOFF PASS rast_lane_eco-b   30 passed; n/a: antenna, rebuilt, levels, faults          11m58s
    SIGNOFF PASS rast_top_eco-a    31 passed; n/a: antenna, rebuilt, faults                  36m11s
    SIGNOFF PASS rast_top_eco-b    31 passed; n/a: antenna, rebuilt, faults                  32m38s

Every figure that ``record`` compares lay within 2% of
``runs/signoff.csv``. Every figure of each run's ``report.json`` other than
times equals that of the same run in R17, so the tables of R17 stand for
this run too. The 65 layout, proof and check steps passed, the project's
checks on both releases' layouts among them.

The hand-off target of commit ``8cc374c`` is later than this run, which
built the hand-off of each release by its own step as R17 did.
