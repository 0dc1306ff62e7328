R02 to R04 First lane placement and IR
======================================

The lane was placed in both revisions on the notched outline, with the four
tile buffers as a 2 x 2 cluster, the scan flops swapped in after the
floorplan and the eight chains stitched after the first global placement
(``make lane-a``, ``make lane-b``).

========  =========  ==========  ===========  ===============  ====================
Revision  WNS (ps)   TNS (ns)    Utilization  Cells + taps     SLVT / LVT / RVT
========  =========  ==========  ===========  ===============  ====================
A         -118.2     -80.2       59.9%        49,745 + 2,442   20.4 / 23.3 / 56.3%
B         -141.1     -93.7       64.75%       49,665 + 2,194   18.5 / 24.1 / 57.4%
========  =========  ==========  ===========  ===============  ====================

Utilization counts the netlist and the taps over the outline less the notch.
The timing repair buffers raise it to 62.0% (A) and 67.1% (B).

The failing paths are the same as at synthesis: ``u_drain`` word register to
the blend products (``u_blend`` partial products and ``re_sum``), and the edge
evaluator (``u_span_*.u_edges.left_edge``, ``least_left``). The layout adds
nothing to them. The fix is a further pipeline stage in the blend and in the
edge evaluator.

The floorplan check (``scripts/check_floorplan.py``) passed 19 of 19 items in
both revisions: notch, pin sides, macro faces, utilization and the 8 chains of
973 or 974 flops.

IR at 3 mW a macro (R04)
------------------------

The drop was computed on the placed lane A with the grid's analysis, fed over
the lane's M6 pins, with vectorless activity (170 mW, about 11.7 W/mm2, 3.3
times the plan's 3.5 W/mm2). These figures are estimates.

=========  ==========  ==========
Revision   VDD worst   VSS worst
=========  ==========  ==========
A          1.17%       1.14%
B          1.28%       1.11%
=========  ==========  ==========

At vectorless power this misses the lane's 0.6% share. Scaled to 3.5 W/mm2
it is about 0.35 to 0.38%. The worst points are in the dense adder logic away
from the macros, and the 2 x 2 cluster is not the hot spot, so the fallback
of moving the tile buffer pairs apart was not taken. The check stands open
until sign-off's ``ir`` runs with the workload's activity on the routed lane.
