R30 Release 2.1: lane B lifted where the flat timing misses
============================================================

This run began the release run of release 2.1 at commit ``6756fee``,
traced top B's flat timing miss further, stopped the release run once the
lanes had passed, lifted seven cells of lane B to SL, and signed lane B and
top B off again with ``--record``. Layouts ran at 7 threads.

Release run of ``6756fee``, stopped
-----------------------------------

``make signoff RELEASE=2.1 SIGNOFF_RUN_TRACKS=2 SIGNOFF_RUN_THREADS=4`` ran
from a clean clone of ``6756fee`` in a folder whose parent holds the shared
lock, with ``FLOW_HOME`` and ``PDK_ROOT`` set and ``build/`` empty, from
08:47. It built the sources, synthesis, both lanes and both tops, ran the
benches, the tile-rate benches (``21 passed, 0 failed, 2 of the passes
listed misses (lane_empty, top_empty)``), the reset-path check and its bad
input, the hand-off and the project's checks of both revisions, and the
lanes' sign-off runs with ``--release``::

    SIGNOFF PASS rast_lane_repair-a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rast_lane_repair-b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s

The four layouts' DEF files equal those of run R29 byte for byte. Their
GDS files have the same records but for the dates of the library and its
structures (285 to 321 date records of 12.8 to 21.6 million records, by a
record-by-record comparison made for this record, which reported a
difference of record counts when given lane A's file against lane B's).
The hand-off's flat timing gave R29's figures::

    revision a
    check-flat:   func   SS setup worst     1.5  into lanes    85.6  out of lanes    74.5  lane spread  59.4  PASS
    check-flat:   func   FF hold  worst     7.9  into lanes    51.4  out of lanes    48.0  lane spread  50.1  PASS
    revision b
    check-flat:   func   SS setup worst    -1.5  into lanes    59.0  out of lanes    84.2  lane spread  55.2  FAIL
    check-flat:   func   FF hold  worst     8.9  into lanes    44.2  out of lanes    50.8  lane spread  37.4  PASS

The run was stopped at 10:04, with top A's sign-off run 9 minutes in and
top B's at the memory gate, because the repair below changes lane B, and
so the release, and a release run of the repaired commit fits in the same
day (run R31).

The cause, read further
-----------------------

R29 traced top B's miss, on ``u_lane5/u_span_abs.u_trim.trimmed[107]``, to
the term that the router's delay calculator adds for inputs that switch
together, on ``u_lane5/_128901_`` and ``_128903_`` (MAJx2, 7.6 and 8.5 ps).
Their C input comes from ``u_span_abs.u_trim.stage[8][226]`` through one
inverter, and their A input is the carry from ``stage[8][206]``; both are
registers of the lane. The router's timing of the routed lane B alone, with
the lane's constraints, gives the path +14.9 ps, and the same with a source
latency of 100, 150, 200 or 250 ps on ``clk`` derated by 5% each way, so
the lane's own flow cannot see the miss. In the flat session the clock
reaches ``u_lane0`` and ``u_lane5`` within 0.2 ps of each other, and only
``u_lane5`` gets the term, so the overlap is a narrow one.

A trial outside the build gave four cells of the path their SL twins in a
copy of lane B's netlist (``_128888_``, ``_128890_``, ``_128897_``, FAx1,
L, and the end register, SDFHx1, R), which have the same outline, pins and
metal, so no wire and no parasitic changes. ``make check-flat REVISION=b``
on that netlist with the same parasitics passed: setup +2.5 ps at SS and
hold +8.9 ps at FF, in both modes.

The lift
--------

``make repair-flat-lift REVISION=b`` (new) runs the functional SS session
of the flat timing on the revision's routed lane and top and lists the L
and R cells of the lane on every setup path under 0 ps, by their names
inside the lane, keeping the cells of the list before it, into
``flow/repair/lane_flat_lift_b.txt``. From the layouts of R29 it listed
seven cells of one path::

    repair-flat-lift: 7 cells in flow/repair/lane_flat_lift_b.txt
    _108761_  _128888_  _128890_  _128897_  rebuffer7789
    u_span_abs.u_trim.stage[8][206]$_DFFE_PP_  u_span_abs.u_trim.trimmed[107]$_DFFE_PP_

Lane B's final stage reads the list after its own lift
(``flow/repair/lane_final_prepare.tcl``, ``vt_lift_listed`` in
``flow/repair/vt_boost.tcl``) and swaps each cell to its SL twin, with the
hold guard of the lift::

    vt boost: after, 27 cells to SL, SLVT 22.93% (19474 of 84922 cells), setup WNS 5.1 TNS 0.0, hold WNS 7.4, 0 hold misses
    vt lift: 7 cells listed in .../flow/repair/lane_flat_lift_b.txt, setup WNS 5.1, hold WNS 7.4, hold kept at 7.4
    vt lift: 7 cells to SL, 0 already SL, 0 kept for hold, setup WNS 5.1, hold WNS 7.4

Given a list with one more name, of no cell of the lane, the final stage
stopped (``vt lift: the lane holds no cell _no_such_cell_``, make ended
with status 2), as it must for a list written from another netlist.

The new ``final.def`` differs from R29's in the seven cells' masters
alone, and the lane's timing views at SS, TT and FF and its abstract are
byte for byte those of R29, so top B, which is placed on them, keeps its
layout. ``make check-flat REVISION=b`` on the new lane and R29's top B::

    check-flat:   func   SS setup worst     2.5  into lanes    59.0  out of lanes    84.2  lane spread  55.2  PASS
    check-flat:   func   FF hold  worst     8.9  into lanes    44.2  out of lanes    50.8  lane spread  37.4  PASS
    check-flat:   shift  SS setup worst   455.9  into lanes  4150.9  out of lanes  4410.2  lane spread  55.2  PASS
    check-flat:   shift  FF hold  worst     8.9  into lanes    44.2  out of lanes    49.0  lane spread  37.4  PASS
    check-flat: PASS

The worst functional paths at SS are now ``u_lane4/u_span_shf.u_trim.
trimmed[106]`` at +2.45 ps and ``u_blend.im_sum[109]`` at +2.88 ps in
every lane, the latter as in the router's timing of the lane alone. Lane A
reads no list and does not change.

Sign-off
--------

Lane B and then top B were signed off with ``--record`` on the
development build (``-j 8``)::

    SIGNOFF PASS rast_lane_repair-b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  lvs          1 of 3 items passed, 520 s
            fail gds/cells: 1 cells differ between the GDS and the database: rast_lane is not drawn as in its library
    FAIL  drc          2 of 3 items passed, 3195 s
            fail gds/cells: 1 cells differ between the GDS and the database: rast_lane is not drawn as in its library
    SIGNOFF FAIL rast_top_repair-b (not signed off): 27 passed; failed: drc, lvs; not applicable: frozen, antenna, rebuilt, faults, record

Lane B's record changes in two figures, hold from 0.0066 to 0.006613 ns
and power from 114.661 to 114.662 mW; setup stays +7.105 ps, and the
mutants, coverage and every other figure are R29's; these rows are
committed. Top B's run failed because the development build's top B was
not built again: its GDS still held R29's lane B, merged when the top was
laid out, while the run compared it with the new lane B. Its other 27
checks passed with R29's figures but power, 719.013 mW against 719.009, so
top B's record rows were left as they are. The release run R31 builds top
B on the new lane, its GDS included, and signs it off with ``--release``
against those rows, whose ``record`` check allows 2%.

The trimmer's surviving mutant
------------------------------

The lanes' runs still leave ``rast_row_trim.sv`` 188 (``!valid[s]`` stuck
at 0 in the shifter's ``bubble_from``) alive. In a copy of release 2.1's
sources, outside the build, the mutant was applied at stage 5 of
``u_span_shf``'s trimmer alone and the lane bench's credits raised from 8
to 84, the FIFO's depth: all 12 runs of the lane bench passed with it, as
they did without it. With the sender also pausing at random (``gap_pct``
of 2, 5 and 10 in the burst tiles of ``steep_rate``, seeds 1 to 3) every
burst tile still took 256 cycles, mutant or not. The survivor stays
open.

Not run
-------

The Liberty check of the lanes' views (``make repair-check-liberty``); lane
B's views did not change, so R29's result for them stands. A second draw
of the mutants or DRC windows (``--seed``).
