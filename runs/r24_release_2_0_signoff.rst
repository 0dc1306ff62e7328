R24 Full sign-off of releases 1.0 to 2.0 from a clean checkout
================================================================

``make signoff SIGNOFF_RUN_TRACKS=2`` was run once from a clean clone of
commit ``50e6b77`` with ``build/`` empty (a link to an empty folder), on 15
cores and 47 GB, with an empty ``HOME``. The clone lay in a folder whose
parent holds the shared lock, so every sign-off run's ``lock`` check
compared the locked files. The run rebuilt releases 1.0 to 1.3 as run R22
did, and then release 2.0: the patched top bench, the synthesis of 2.0's
RTL, the layout of both tops through detailed routing and the final
netlist, the proofs of each top against the RTL and of B against A, the
spare report's bad input, the hand-off of 2.0 and the project's checks on
both tops, and all sixteen sign-off runs with ``--release``. Layouts and
checks ran on 7 threads, sign-off runs on 8, side by side.

The run ended with ``134 passed, 1 failed`` in 320 minutes (21:16 to
02:36)::

    ci:   metal-equiv-release      failed   29m22s  exit status 2

``metal-equiv-release`` failed as in runs R21 and R22: the prover gave no
answer on release 1.2's top against the RTL of 1.3 ("verdict INCONCLUSIVE,
0 found"). It stays a listed miss of release 1.3 in ``signoff/pending``.
Nothing else failed, and no run was made again.

Memory
------

Each sign-off run waits at the gate of ``scripts/signoff_gate.py`` until
every top run that is going has been going 18 minutes, which puts a new
run's start after the other top's peak (24.3 GB, 11.8 to 14.2 minutes into
its run, from the profile of run R23). Free memory was sampled every 30
seconds from 22:45 to the end (the first 89 minutes were not sampled). The
machine's use peaked at 38.7 GB of 47 at 00:45:40, with top A of 1.2 at 37
minutes and top B of 1.3 at 16 minutes into their runs. The largest process
of the run held 25.3 GB (``/usr/bin/time -v``). The kernel's log has no
``Out of memory`` line, and no run was killed.

The gate held five runs back::

    gate-signoff-lane-eco-a    waited  8m17s   for top A of 1.0, started 21:45:02
    gate-signoff-lane-eco-b    waited 10m56s   for top B of 1.0, started 22:16:30
    gate-signoff-top-eco-b     waited 12m59s   for top A of 1.1, started 22:47:19
    gate-signoff-top-spare-a   waited 18m00s   for top B of 1.2, started 23:50:30 in the same second
    gate-signoff-top-respin-b  waited 14m11s   for top A of 2.0, started 01:41:43

=======================  ========  =========  ===========================
Sign-off run             start     time       verdict with ``--release``
=======================  ========  =========  ===========================
rast_lane-a              21:19:15  12m08s     SIGNOFF PASS, 29 passed
rast_lane-b              21:31:23  13m38s     SIGNOFF PASS, 29 passed
rast_top-a               21:45:02  38m32s     SIGNOFF PASS, 30 passed
rast_lane_eco-a          22:03:02  13m28s     SIGNOFF PASS, 30 passed
rast_top-b               22:16:30  35m50s     SIGNOFF PASS, 30 passed
rast_lane_eco-b          22:34:30  12m49s     SIGNOFF PASS, 30 passed
rast_top_eco-a           22:47:19  37m46s     SIGNOFF PASS, 31 passed
rast_top_eco-b           23:05:19  36m43s     SIGNOFF PASS, 31 passed
rast_lane_spare-a        23:25:06  13m35s     SIGNOFF PASS, 30 passed
rast_lane_spare-b        23:38:41  11m49s     SIGNOFF PASS, 30 passed
rast_top_spare-b         23:50:30  39m06s     SIGNOFF PASS, 31 passed
rast_top_spare-a         00:08:30  42m54s     SIGNOFF PASS, 31 passed
rast_top_metal-b         00:29:37  41m27s     SIGNOFF PASS, 31 passed
rast_top_metal-a         00:51:24  40m07s     SIGNOFF PASS, 31 passed
rast_top_respin-a        01:41:43  35m02s     SIGNOFF PASS, 31 passed
rast_top_respin-b        01:59:43  33m40s     SIGNOFF PASS, 31 passed
=======================  ========  =========  ===========================

The last two runs' verdicts and some of their checks, from the run's logs::

    SIGNOFF PASS rast_top_respin-a: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rast_top_respin-b: 31 passed; not applicable: antenna, rebuilt, faults
    rast_top_respin-b:
    PASS  lock         1 of 1 items passed     0 of 48 locked files are missing or changed
    PASS  frozen       3 of 3 items passed     pins, pin order, outline: 0 changes from 1.3's top B
    PASS  levels       1 of 1 items passed     build/spare/signoff/rast_lane-b/report.json says PASS
    PASS  drc          3 of 3 items passed, 2013 s
    PASS  record       19 of 19 items passed

Every run lists ``lock`` among its passed checks and ``record`` compared
its figures with ``runs/signoff.csv``: of the 254 figures compared in the
sixteen runs, 252 print equal to their rows and two differ in the last
printed digit (lane B of 1.2's cell area 8170 against 8170.1 um2, top A of
1.2's wire 5.8781e+05 against 5.8782e+05 um), within the record's bounds.

Time
----

The run took 320 minutes, against R22's 182 for releases 1.0 to 1.3
and the estimate of about 285 that the gate's profile gave. Top sign-off
runs took 34 to 43 minutes here; the runs of 1.0 to 1.3 went beside
another run for most of their time. The layouts of
2.0 wait on the layout track behind release 1.3's checks, and
``metal-checks-a`` waits for top A's 1.3 sign-off run, so from 01:11 to
01:41 one sign-off run went alone and the track of 2.0's layouts stood
still until 01:38. Starting 2.0's layouts ahead of 1.3's checks would save
about half an hour; the schedule was not changed after this run, so the
next run of ``make signoff`` takes as long.

Release 2.0
-----------

The layouts of 2.0 repeat those of run R23 at 7 threads in place of 8::

    top A  [INFO GRT-9038] Overflow: 6 tracks on 6 gcell edges, 0 edges short of tracks.
    top B  [INFO GRT-9038] Overflow: 732 tracks on 705 gcell edges, 3 edges short of tracks.

These are the last rounds of the first global route, as in R23; no net gave
up its rule (no ``GRT-9039`` in either log). Every figure below that R23's
record also gives equals it, but the largest spare distance of top B (37.5
um here, 37.4 um in R23's record).

===============================  ==================  ==================
Figure                           top A, 2.0          top B, 2.0
===============================  ==================  ==================
sign-off with ``--release``      SIGNOFF PASS, 31    SIGNOFF PASS, 31
                                 passed              passed
setup at SS, functional          +16.3 ps            +14.0 ps
setup at SS, shift               +217.7 ps           +328.2 ps
hold at FF                       +2.8 ps, shift      +8.7 ps
hold at FF, functional           +8.7 ps             +8.7 ps
port skew                        15.6 ps             18.6 ps
static IR drop                   2.13%               2.12%
power in the workload            419.27 mW           421.44 mW
synthesized cells, registers     21,708, 7,248       21,708, 7,248
placed cells                     44,648              42,168
wire                             601,310 um          565,747 um
router violations, DRC, LVS      0, pass, pass       0, pass, pass
===============================  ==================  ==================

Top A's thin hold is ``scan_en`` into ``u_cfg_dist.cfg_data[9]`` in the
shift mode. ``scripts/port_hold_path.tcl`` on the layouts and FF parasitics
of the sign-off runs of 1.3 and 2.0 gives the path of ``scan_in[3]``
before and after (functional mode; the shift mode gives the same slack)::

    1.3  scan_in[3] -> input84 (BUFx2) -> u_strip0.gen_stage[1].u_skid.head_data[91]/SI
         data 282.35 ps, required 280.62 ps                        slack   1.7286 ps
    2.0  scan_in[3] -> input84 -> load_slew12403 -> hold10935..hold10937 (BUFx4)
         -> u_strip0.gen_stage[1].u_skid.head_data[56]/SI
         data 339.46 ps, required 292.04 ps                        slack  47.4193 ps

The same script gives ``scan_en`` +44.9 ps in 1.3's shift mode and +2.8 ps
in 2.0's (``u_cfg_dist.cfg_data[27]`` and ``[9]``): the extra 20 ps that
the repair asks of the scan inputs is not asked of ``scan_en`` (run R23).

Both ``respin-checks`` passed eight of eight: scan shift through all nine
chains (chain 8 240 registers, chains 0 to 7 6,946 each through the lanes),
four-state reset, Vt mix (SLVT 12.8% in A, 13.4% in B), flat timing with
the 1.2 lanes on the sign-off parasitics (setup +12.8 / +11.6 ps at SS, hold
+8.6 / +8.7 ps at FF), the floorplan checks, the pins (B against A, and
each top against 1.3's top of its revision: 0 differences), Liberty against
layout and the spare report (35 of 35 in each; every logic cell within
37.8 um in A and 37.5 um in B of a free spare of each kind, the spine
included; 4 whole free groups within 40 um of A's ring node and 2 of B's,
at 15.0 and 18.3 um, while B's groups placed beside its pins lie 50.3 and
60.6 um away). The proofs of both tops against the RTL of 2.0 and of B
against A with ``scan_en`` free passed, and the swapped-chain bad input
failed as it must. The hand-off of 2.0 was built for both revisions.

.. image:: ../doc/images/rast_top_a_spares_2_0.png
   :width: 100%

Top A of 2.0 as routed in this run, with its 41 spare groups in red
(``make respin-images``), the spine's included.

Not run or not judged
---------------------

* ``metal-equiv-release`` (above).
* The first half of the memory profile of this run (21:16 to 22:45) was not
  sampled; the gate's schedule rests on run R23's profile.
* Top B's north east-strip end stays 732 tracks over in its first
  global route, as in R23 (section Top layout of release 2.0 of
  *Chagres-RAST design plan*).
