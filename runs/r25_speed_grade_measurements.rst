R25 Speed grade of 1.5 GHz: where release 2.0 misses 666.6 ps, and trials of the fixes
======================================================================================

The measurements behind section Speed grade of 1.5 GHz of *Chagres-RAST
design plan*, made on the development build with the grade's build
(``flow/grade.mk``) from commit ``f7990e0`` on, each layout at 4 to 8
threads. A trial names its own ``GRADE_DIR`` and starts from a fixed copy of
release 2.0's sources, so that trials ran side by side. None of these
layouts is a release layout, and none was signed off with ``--record``.

Release 2.0 retimed
-------------------

``scripts/slack_by_unit.tcl`` timed run R24's routed lane A with its SS
parasitics and the constraints at 666.6 ps: -55.7 ps on 1,662 endpoints.
That layout was repaired for 740.7 ps, so the real measurement is the next.

Release 2.0's RTL laid out at 666.6 ps
--------------------------------------

``make grade-lane-cts grade-top-grt GRADE_PATCHES= GRADE_DIR=build/grade-2.0``
synthesized release 2.0's RTL at 666.6 ps and laid out lane A and top A (the
top on release 1.2's lanes). Synthesis gave 49,363 lane cells with 8,096
registers and estimated the clock missed by 71 ps; the top's 21,742 cells
met it by 3 ps. After the clock tree and repair::

    lane A   worst slack max -50.5   tns max -23881.6   (1,223 endpoints below zero)
    top A    worst slack max 0.4     tns max 0.0

``scripts/slack_by_unit.py`` groups the lane's endpoints as the plan's table
gives them; the worst three::

    u_span_abs.u_edges   u_span_abs.u_fifo    73  -50.5  out_data[100] -> greatest_right[7] (26 cells)
    u_span_shf.u_edges   u_span_shf.u_fifo    72  -47.9  out_data[100] -> least_left[6] (25 cells)
    u_span_shf.u_clip    u_span_shf.u_clip    31  -45.5  width[193] -> coverage[22] (17 cells)

The top, routed on the same build, missed by 21.6 ps in the flow's report
and by 25.9 ps on 266 endpoints with its SPEF, at ``pix*_ready`` into the
merge, at the trapezoid inputs and in the dispatcher. Its first global route
ended its last round 22 tracks over on 22 edges.

Synthesis alone
---------------

The same RTL synthesized at 600 ps and at 560 ps, laid out at 666.6 ps
(``build/grade-s600``, ``build/grade-s560``): -44.5 ps and -80.6 ps after the
tree. At 560 ps synthesis relaxed the clock and built less.

Useful skew
-----------

The same placed lane with ``-useful_skew 60`` on the tree
(``build/grade-us60``) closed every group at the tree, worst +0.4 ps. Routed
with views (``build/grade-us60r``) and signed off at the grade's limits, it
failed only the hold at FF (-9.6 ps, ``u_accum_shf.modify_addend[5]`` into
the write data of ``u_ram_shf0``) and the record::

    SIGNOFF FAIL rast_lane_1500-a (not signed off): 27 passed; failed: slack, record
    setup_slack_ns=0.004995 hold_slack_ns=-0.009568 power_mw=72.616 ir_drop_pct=0.335 clock_skew_ns=0.069

A budget of 100 ps of skew was tried too, and the tree builder found that
it did not pay and built a balanced tree.

The fixes, as trials
--------------------

Each fix was measured alone in a trial of its own and then together. The
last combined trial (``build/trial-mv``: every patch of ``eco/3.0`` as of
commit time, the lane's spares placed with the logic and the read clocks
ahead) gave, for lane A::

    synthesis: 52,517 cells, 7,696 registers, area 7,995.0 um2, the clock missed by 9 ps (estimate)
    after the tree:  worst slack max 12.1   worst slack min 10.0   tns max 0.0
    routed:          worst slack max 10.1   worst slack min 7.0    tns max 0.0

and lane B, laid out from A's scan netlist, routed at +9.8 ps setup and
+8.7 ps hold. The floorplan check on both::

    FAIL  utilization: 58.37% of 14,599.6 um2 (62.78% with repair buffers), target 60% +- 1
    FAIL  utilization: 63.39% of 13,468.2 um2 (68.04% with repair buffers), target 65% +- 1

The read clocks ahead: in ``build/trial-rc`` the four tile buffers' read
clocks arrive 25 to 39 ps before their write clocks, and the loop from the
read data to the write data went from +1.4 to +11.8 ps, with the read
address at +78.5 ps. Every spare gate of the routed lane kept its SLVT cell,
and every logic cell lies within 18.1 um of a spare of each kind
(``build/grade-sp``).

=============================================  ==========  ============  ========  ==========
Trial (lane A)                                 Stage       WNS (ps)      Hold      Registers
=============================================  ==========  ============  ========  ==========
release 2.0's RTL                              tree        -50.5         +8.5      8,096
the same, 60 ps of skew                        routed      +5.0 (s/o)    -9.6      8,096
edge evaluator patches alone, no skew          tree        +6.4          +10.0     8,096
clip array patch with the others, no skew      tree        +3.1          +10.0     7,696
every patch, skew, spares                      tree        +1.3          +10.1     7,696
the same, read clocks ahead                    tree        +3.5          +10.0     7,696
the same, decode behind the FIFO's register    tree        +12.1         +10.0     7,696
the same                                       routed      +10.1         +7.0      7,696
=============================================  ==========  ============  ========  ==========

Not run here: revision B's top, the tops on the 3.0 lanes, sign-off of the
3.0 layouts, the proofs and the project's checks. Those are the layouts of
release 3.0 and their run records.
