R14 Full sign-off and hand-off, release 1.0
============================================

``make signoff SIGNOFF_RUN_TRACKS=2`` was run once from a clean checkout of
commit ``e195d9c``, with ``build/`` empty. It synthesized both levels, laid
out both revisions of the lane and the top, ran the project's checks and the
hand-off of both revisions, and signed off each lane before its top, with
every sign-off run recording its figures (``--record``). Layouts and checks
ran on 7 threads, and each sign-off run on 8, the two tops side by side.
The run took 56 minutes and ended with ``46 passed, 0 failed``.

Verdicts::

    SIGNOFF PASS rast_lane-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rast_lane-b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rast_top-a: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rast_top-b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a run that writes the figures. They are
committed in ``runs/signoff.csv``, so the next run of each level is held
to them. ``levels`` passed at both tops, on the lane run of the same
revision made a few minutes earlier in the same chain.

Sign-off figures
----------------

=================================  ============  ============  ============  ============
Figure                             lane A        lane B        top A         top B
=================================  ============  ============  ============  ============
setup, func, SS                    +15.8 ps      +15.0 ps      +27.2 ps      +40.8 ps
hold, func, FF                     +9.9 ps       +9.1 ps       +1.7 ps       +11.3 ps
setup, shift, SS                   +6.37 ns      +6.42 ns      +431.8 ps     +432.3 ps
hold, shift, FF                    +9.9 ps       +9.1 ps       +1.7 ps       +11.3 ps
port skew, SS / TT / FF            3.3 / 3.3 /   5.8 / 6.2 /   27.9 / 21.0   12.5 / 9.6
(limit 37.0 ps)                    3.6 ps        6.8 ps        / 14.2 ps     / 11.4 ps
clock latency at SS (mean)         152.7 ps      151.3 ps      423.8 ps      342.8 ps
static IR drop (estimate)          0.27%         0.32%         2.13%         2.11%
power in the workload (estimate)   64.9 mW       65.0 mW       418.9 mW      419.1 mW
die area                           15,749 um2    14,618 um2    120,525 um2   112,052 um2
outline limit                      15,800 um2    14,660 um2    120,600 um2   112,087 um2
placed cells                       55,186        54,632        43,537        41,241
router violations, DRC, LVS        0, pass,      0, pass,      0, pass,      0, pass,
                                   pass          pass          pass          pass
mutants (all, control)             96.7%, 95%    96.7%, 95%    100%, 95%     100%, 95%
=================================  ============  ============  ============  ============

The IR limits are 0.6% inside a lane and 2.4% at the top. IR and power rest
on the tile buffers' typical-only view at 3 mW each and are estimates.

Top A's hold slack of +1.7 ps is the path from ``scan_in[3]`` into
``u_strip0.gen_stage[1].u_skid.head_data[91]``, the first register of chain
3, which the functional mode times from the mean clock arrival at the port
registers. It is met with little margin, the same figure as in R11.
Revision B's worst hold is +11.3 ps.

Project checks
--------------

Every check passed on the layouts of this run:

================================  ==============================================================
Check                             Result
================================  ==============================================================
``lane-check``, ``top-check``     lane A 59.90% utilization (target 60%), lane B 64.93% (65%),
                                  19 of 19 each; top A 55 of 55, top B 57 of 57, widest channel
                                  11.664 um, keep-out clear, B's pins against A's placement
``check-scan-lane``, ``-top``     8 of 8 lane chains and 9 of 9 top chains in both revisions
``check-reset``                   no unknown control output after reset, RTL and netlists, A and B
``check-vt``                      SLVT 23.0% of the lane's cells, 12.8% (A) and 12.1% (B) at the
                                  top, against 25%
``check-equiv-lane``, ``-top``    both levels equal to the RTL with ``scan_en`` low, A and B
``check-equiv-scan``              B's lane and top equal to A's scan-inserted netlists, with
                                  ``scan_en`` free
``check-flat``                    A: setup +15.0 ps at SS, hold +7.0 ps at FF; B: +11.4 ps and
                                  +8.2 ps (functional mode); shift setup +418 ps in both
``check-liberty``                 the top's Liberty within 2 ps + 1% of its routed layout at SS,
                                  TT and FF, A and B
bad inputs                        each check failed on its bad input as it must (scan chain,
                                  reset, Vt mix, equivalence, flat timing, floorplan, scan
                                  order, sizes table, Liberty arc, moved pin)
================================  ==============================================================

The flat check of revision B started while that revision's lane run went
on. It read the lane's netlist and parasitics that the run had written
1.5 minutes before, complete, but the chain did not order the two. The
chain now starts each flat check after its revision's lane run.

Hand-off
--------

``make handoff`` built 62 files for revision A and 63 for B into
``build/handoff-a`` and ``build/handoff-b``. Excerpts follow.

Pin comparison of B against A (``pins/rast_top_against_a.txt``)::

    pin comparison PASS: 1081 pins of build/rast_top-a/final.def against build/rast_top-b/final.def,
    780 east pins moved west by the ceded 34.560 um (7.03% of the width), 1 keep-out blockages,
    0 differences, 0 off the east edge

Liberty check, top A at SS (``liberty_check/rast_top_SS.rpt``)::

    liberty check PASS at SS: 8628 figures compared at 2 boundary points, 0 beyond 2 ps + 1% or unmatched
    at a slew of 40 ps on every input and a load of 20 fF on every output
    kind                        arcs largest (ps)  allowed  at                                   view   layout
    input setup                  570        -2.26     4.45  scan_in[5] fall                   -247.27  -245.01
    clock to output, latest     1588        +1.57    14.98  scan_out[3] fall                  1299.35  1297.78

Global route congestion of top A (``congestion/rast_top.rpt``)::

    M2              984803        252252           25.61%             3 /  0 / 1091
    M4              979471        295204           30.14%             1 /  0 / 399
    M6              521923        142800           27.36%             1 /  0 / 374
    Total          5825842       1023780           17.57%             5 /  3 / 1875

Vectorless IR of top A (``ir/rast_top.rpt``)::

    ir: 1854.0 mW in all, 15.4 W/mm2 over the 0.1205 mm2 outline
    ir: VDD worst drop 22.77 mV, 3.25% of 0.70 V, over 147824 pins

The vectorless IR analysis of the hand-off charges every cell at once, far
above the workload's power, so its 3.25% (VDD) and 3.40% (VSS) are upper
bounds that judge nothing. The drop that is signed off is sign-off's own, at
workload power (2.13% in A, 2.11% in B).

The routed tops of this run are pictured in
``doc/images/rast_top_a_routed.png`` and ``doc/images/rast_top_b_routed.png``
(``make top-final-image``, reduced to 16 colours).

Not done
--------

The sign-off runs used the normal bars, not ``--release``. The TT corner is
timed by sign-off alone, since the flow times SS and FF. Top A's hold
margin at FF (+1.7 ps) was left as it is, with no ECO.
