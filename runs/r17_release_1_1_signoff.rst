R17 Full sign-off of release 1.0 and release 1.1 with the release bars
======================================================================

``make signoff SIGNOFF_RUN_TRACKS=2`` was run once from a clean checkout of
commit ``ae5b78f``, with ``build/`` empty, on 15 cores and 47 GB. It
synthesized both levels, laid out both revisions of the lane and the top,
ran the project's checks and the hand-off of both revisions (release 1.0),
then applied the patches, ran the patched benches, synthesized the patched
RTL, made the ECO of both lanes on release 1.0's routed databases, merged
the tops with the new lanes, ran the proofs, the project's checks on the
ECO layouts and the hand-off of release 1.1. Every sign-off run took
``--release`` and was judged against ``runs/signoff.csv``. Layouts and
checks ran on 7 threads, each sign-off run on 8, with no more than two
sign-off runs at once.

How the run went
----------------

The run's 65 layout, proof and check steps passed, and so did six of its
eight sign-off runs, in 92 minutes. The other two, the ECO tops, were made
after it, on the same layouts and with the same command:

* ``runs/signoff.csv`` held no figures of top A's ECO: its ``--record`` run
  of an earlier build had not ended. A run with ``--release`` then fails
  the ``record`` check, since the release bars allow no figure that is not
  recorded. Its step was stopped as it started, and a ``--record`` run of
  ``signoff/rast_top_eco.toml -D revision=a`` took its place on the same
  layouts (``SIGNOFF PASS``, 30 checks passed; ``record`` not applicable
  while writing). Its 17 figures were committed (``7d255cb``, a change of
  ``runs/signoff.csv`` alone), and the ``--release`` run of top A's ECO was
  then made on that commit, on the same build.
* Stopping that step stopped the make of the chain, which then ran no
  further step, so the release run of top B's ECO was started by hand with
  the command of its step, once the chain had ended.

Verdicts, each run with ``--release``::

    SIGNOFF PASS rast_lane-a       29 passed; n/a: frozen, antenna, rebuilt, levels, faults     9m32s
    SIGNOFF PASS rast_lane-b       29 passed; n/a: frozen, antenna, rebuilt, levels, faults    12m36s
    SIGNOFF PASS rast_top-a        30 passed; n/a: frozen, antenna, rebuilt, faults      45m19s
    SIGNOFF PASS rast_top-b        30 passed; n/a: frozen, antenna, rebuilt, faults      38m49s
    SIGNOFF PASS rast_lane_eco-a   30 passed; n/a: antenna, rebuilt, levels, faults      15m20s
    SIGNOFF PASS rast_lane_eco-b   30 passed; n/a: antenna, rebuilt, levels, faults      14m38s
    SIGNOFF PASS rast_top_eco-a    31 passed; n/a: antenna, rebuilt, faults              31m06s
    SIGNOFF PASS rast_top_eco-b    31 passed; n/a: antenna, rebuilt, faults              34m25s

With the two ECO tops' results written into the chain's step folder, the
chain's summary (``scripts/ci_summary.py`` over the 73 steps) reads ``73
passed, 0 failed``. The ``--record`` run of top A's ECO passed 30 checks,
with ``record`` not applicable.

``record`` passed in each of the eight runs: every figure lay within 2% of
``runs/signoff.csv``. The four runs of release 1.0 gave the figures of
run R14 to the last digit that R14 reports.

Release 1.1
-----------

=================================  ============  ============  ============  ============
Figure                             lane A        lane B        top A         top B
=================================  ============  ============  ============  ============
setup, func, SS                    +18.4 ps      +15.1 ps      +27.2 ps      +40.8 ps
hold, func, FF                     +9.7 ps       +8.9 ps       +1.7 ps       +11.3 ps
setup, shift, SS                   +6.37 ns      +6.42 ns      +431.8 ps     +432.3 ps
port skew, func, SS / TT / FF      3.3 / 3.2 /   5.8 / 6.2 /   27.9 / 21.0   12.5 / 9.6
(limit 37.0 ps)                    3.6 ps        6.8 ps        / 14.2 ps     / 11.4 ps
static IR drop (estimate)          0.27%         0.32%         2.13%         2.11%
power in the workload (estimate)   64.9 mW       65.1 mW       419.1 mW      419.4 mW
die area                           15,749 um2    14,618 um2    120,525 um2   112,052 um2
synthesized cells                  49,150        49,150        21,680        21,680
cells at all levels                n/a           n/a           315,519       315,519
router violations, DRC, LVS        0, pass,      0, pass,      0, pass,      0, pass,
                                   pass          pass          pass          pass
mutants (all, control)             96.7%, 95%    96.7%, 95%    100%, 95%     100%, 95%
=================================  ============  ============  ============  ============

The top A column is that of the ``--release`` run, whose figures equal
those of the ``--record`` run. The lane's synthesized cells are those of
release 1.0's synthesized netlist with the same patch (138 added, 2
removed), which the ECO's sign-off reads as its synthesized netlist.

``frozen`` against release 1.0's final DEF of the same level and
revision::

    lane A   pins, pin order, outline, clock tree, placement: 0 changes
             (placement: frozen.except allows 2 changes)
             cells added 342, removed 2, resized 354, moved 0, nets rerouted 1110
    lane B   the same, with cells resized 637 and nets rerouted 1267
    top A    netlist, placement, base layers, clock tree, pins, pin order,
             outline, M1 to M9 and V0 to V9: 0 changes
    top B    the same

``goals`` of the lanes (``signoff/rast_lane_eco.toml``)::

    cells_added    pass  342 (at most 342)
    cells_removed  pass  2 (at most 2)
    cells_moved    pass  0 (at most 0)
    nets_rerouted  pass  1110 (at most 1656)

``levels`` passed at each ECO top on the ECO lane's run of the same
revision made earlier in the same chain.

The layout flow of the ECO
--------------------------

The flow's own reports on the ECO lanes equal those of run R16: after the
repair of the patch, the estimate gave +10.2 ps (A) and -1.0 ps with one
miss (B, before the final stage's recovery), and the final report gave
setup +10.2 ps and hold +8.9 ps in A, +1.2 ps and +9.0 ps in B. The same
report on release 1.0's lanes in this run gave +10.2 / +8.9 ps (A) and
+11.7 / +9.7 ps (B). In B the ECO thus costs 10.5 ps of the flow's setup
slack and none of sign-off's (+15.0 to +15.1 ps).

Lane B of release 1.1, with the ECO's 342 cells in red, was drawn from
this run's ``build/eco/rast_lane-b/final.def`` by ``scripts/eco_image.py``
(the technology LEF, the three cell LEFs and the tile buffer's LEF of the
platform)::

    eco-image: wrote rast_lane_b_eco.png, 342 ECO cells highlighted among 54634 cells

.. image:: ../doc/images/rast_lane_b_eco.png
   :width: 500
   :alt: lane B of release 1.1, the ECO's cells in red about the tile buffers

Project checks
--------------

Release 1.0's checks passed on release 1.0's layouts, as in R14 (flat
timing: A +15.0 / +7.0 ps, B +11.4 / +8.2 ps). ``eco-checks`` passed on the
ECO layouts of both revisions:

====================================  ==============================================================
Check                                 Result
====================================  ==============================================================
``eco-check-scan-lane``, ``-top``     every chain of the ECO lane and of the top with six ECO lanes
``eco-check-reset``                   no unknown control output after reset, patched RTL and
                                      netlists, A and B
``eco-check-vt``                      SLVT 23.0% of the lane's cells (55,526 A, 54,972 B), 12.8% (A)
                                      and 12.1% (B) at the top
``eco-check-flat``                    A: setup +17.2 ps at SS, hold +7.0 ps at FF; B: +11.7 ps and
                                      +8.3 ps; shift setup +418 ps; from the parasitics of the ECO
                                      lane's own sign-off run
``eco-check-floorplan-lane``          60.13% (A, +0.235 points) and 65.19% (B, +0.259 points)
``eco-check-floorplan-top``           the top of release 1.0, as in R14
``eco-check-pins``                    B's top pins against A's, and the ECO lane's pins equal to
                                      the released lane's
``eco-check-liberty``                 the ECO lane's and the top's views against their layouts
====================================  ==============================================================

Proofs: ``eco-equiv-lane`` (both revisions), ``eco-equiv-synth`` and
``eco-equiv-ab`` passed; ``eco-equiv-bad`` failed as it must, the release's
lane differing from the patched RTL only in ``pix_data`` bits 0, 16, 32, 48,
64, 80, 96 and 112. ``eco-bench`` passed on the patched RTL, and
``eco-bench-release`` showed both tie tests failing on release 1.0's RTL,
for example::

      pixel 0 re: expected 16574, got 16575
      pixel 1 re: expected 20368, got 20369
    BENCH FAIL

``eco-gds-check-bad``, ``eco-check-floorplan-bad`` and
``check-eco-patch-bad`` failed on their bad inputs as they must.
``make handoff-eco`` built 62 files for revision A into
``build/handoff-1.1-a`` and 63 for B into ``build/handoff-1.1-b``, as many as
release 1.0's hand-off in the same run.

CI
--

``.ci/run`` was run on a clean clone of commit ``7d255cb`` with an empty
``HOME`` and ``build/`` empty, beside the release run of top A's ECO. It
ended with ``47 passed, 0 failed`` in 11 minutes 32 seconds, the ECO of
revision A's lane (``eco-lane``, through detailed routing, fill and the
final stages, 1 minute 44 seconds), its bounds and its proof among them.

After the run, ``make handoff`` was made to build release 1.1's hand-off
beside release 1.0's once the revision's ECO lane is built (it had built
1.0's alone, and ``make handoff-eco`` 1.1's). It was tried once on this
run's build, with ``make handoff REVISION=b``: both hand-offs ended
``COMPLETE``, with 69 and 75 files listed, since the Liberty checks of the
run had added their reports to both folders.

Not done
--------

The run is not one unbroken ``make signoff``: the two ECO tops' release
runs were made after it, as told above, on its layouts. Run R18 repeated the
whole chain unbroken on a clean checkout of ``2012fca``. No step was
repeated after a failure. The TT corner is timed by sign-off alone. Top A's
hold margin at FF (+1.7 ps) is release 1.0's, untouched by the ECO.
