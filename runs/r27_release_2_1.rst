R27 Release 2.1: tile rate and reset assertion, RTL, tests and lane A
=====================================================================

Release 2.1 repairs three faults of release 2.0 (*Chagres-RAST design
review*, RR-1 to RR-3). This run made its RTL (``eco/2.1``), the benches and
checks that show each fault, the outline derived again, and lane A laid out
in it on the development build, and lane B from lane A's scan-inserted
netlist. Both tops, most sign-off runs and most of the project's checks on
layouts were not run.

The faults on release 2.0
-------------------------

``make rate-bench-release`` renders the project's own rate cases on release
2.0's RTL, every word right, and ``make reset-paths-bad`` traces its reset
pins on its synthesized top::

    run                 spans   period  longest    bound    words   differ  verdict
    lane_l1               512    531.0      531      512     1280        0  misses as it must
    lane_l2               512    531.0      531      512     1280        0  misses as it must
    top_t1                248    401.0      401      256    10752        0  misses as it must
    top_t2                248    395.0      395      256    10752        0  misses as it must

    reset-paths: ring_rst_n endpoint u_ring_reset.reset_stage1$_DFF_PN0_/RESETN (asynchronous set or clear)
    reset-paths: ring_rst_n endpoint u_ring_reset.reset_stage2$_DFF_PN0_/RESETN (asynchronous set or clear)
    reset-paths: FAIL

The two lane cases lose the twenty rows without spans that the walker
examines one a cycle. The top cases lose the cycles in which a lane's 8
records are full while its walker spends 208 cycles on one trapezoid, which
stops both streams for every lane.

The RTL, in four steps
----------------------

==============================================  =======  =========  =========  ============
Lane RTL (synthesis, frozen script)             Cells    Registers  Macros     Estimate
==============================================  =======  =========  =========  ============
release 2.0                                     49,326   8,096      4          -8.4 ps
42 records in flops, trimmer of 10 stages       92,847   17,506     4          -118.7 ps
42 records in flops, trimmer of 11 stages       100,512  17,692     4          -102.7 ps
the same, width kept in the search, 12 stages   105,409  19,650     4          not kept
84 records in register files, 11 stages         76,371   10,948     8          +1.5 ps
==============================================  =======  =========  =========  ============

The first version held 42 records a layer in flops, with a row trimmer of
ten stages between the FIFO and the walker. Its trimmed record carries 32-bit
edge positions, which put about 110 ps more on the edge evaluator's load
path than release 2.0's 22-bit fields, so an eleventh stage took that load
arithmetic over. A twelfth stage and a width kept beside the edges, to
shorten each search step, added 1,958 registers and placed no better
(-144.4 ps against -106.3 ps at placement), and was dropped.

The review of the plan's new section found that 42 records do not cover a
tile that ends with a 216-span trapezoid followed by one that starts with
another (R21-1: about 341 cycles a column in a cycle model), and that the
flop lane had outgrown the plan's cell limit (R21-2). The FIFOs now hold
two tiles' records, 84 a layer, in two 128 x 64 register files a layer. The
lane is then smaller than the flop version with 42.

On the final RTL the locked lane bench passes all twelve runs, the top bench
with release 2.1's patch passes all twelve, and ``make rate-bench
RATE_SRC=build/repair/src`` passes 17 of 17::

    lane_l1 .. lane_random_3  512    512.0      512      512   PASS
    lane_slopes               512    512.0      512      512   PASS
    lane_over                 513    513.0      513      512   misses the rate with every word right, as it must
    top_t1, top_t2            248    256.0      256      256   PASS
    top_t3_1 .. top_t3_3      256    256.0      256      256   PASS
    top_t4                    256    256.0      256      256   PASS

``top_t4`` is R21-1's case: 256.0 cycles a column on release 2.1, 334.0 on
the RTL with 42 records and 505.0 on release 2.0. ``make reset-paths`` on
release 2.1's top passes: each reset pin's only endpoint is the data pin of
its synchronizer's first stage.

Lane A
------

The flop lane, placed in an outline sized from the R08 figure plus the
synthesis difference, filled 62.3% and stood at -44.3 ps and -35.5 ns after
the clock tree, on 2,224 endpoints spread over the trimmer (1,554), the clip
arrays, the edge evaluators and the blend. It was not routed.

The lane with register files was laid out with ``make repair-lane``, release
1.0's lane scripts with the 1.5 GHz grade's spares and SLVT tree and a macro
cluster script of its own (``flow/repair/lane_macros.tcl``), at 6 to 10
threads:

===========================================  ============  ==========  =========  ===========  ====
Outline of lane A                            Stage         Setup       Hold       Utilization  DRC
===========================================  ============  ==========  =========  ===========  ====
180.576 x 129.6 um, from synthesis           placed        -37.5 ps    n/a        62.2%        n/a
184.032 x 131.76 um, from that placement     routed        +12.4 ps    +2.7 ps    61.6%        0
182.736 x 136.08 um, from the routed lane    routed        +5.7 ps     +7.2 ps    59.9%        0
180.576 x 129.6 um, from synthesis           routed        +9.2 ps     +5.9 ps    63.4%        0
the same, FIFO macros renamed                routed        +0.6 ps     +8.8 ps    63.6%        0
===========================================  ============  ==========  =========  ===========  ====

The slack and the utilization in this table are the flow's own reports,
which count the buffers that placement and repair add. The project's
floorplan check leaves those out, as the sizes script does: on the second
and third outlines it read 55.7% and 56.6% and failed, and on the last one,
sized from synthesis alone, it passes lane A at 60.21% placed and 59.69%
routed (59.42% in the last layout). The second and third outlines are therefore dropped. The check also
failed the first cluster, whose record FIFO macros turned their pins away
from the cluster's centre, so they now face it across a channel of their
own. The sign-off's parasitics file could not be read on that layout,
because the clock repair names nets after the FIFO macros, whose names then
held escaped brackets from a generate loop, so the macros are now
instantiated as ``u_low`` and ``u_high`` and the lane was laid out once
more. In that last layout the clock tree has 171.8 to 183.6 ps of insertion
and 11.8 ps of skew, and the first global route ends 21 tracks over.

Lane B, laid out from lane A's scan-inserted netlist in the 167.616 x
129.6 um outline, routed with no violation and passes the floorplan check
(65.09% placed, 64.55% routed), but misses setup by 10.5 ps (-88.8 ps in
all) in the flow's report, at 68.5% with the repair buffers. Its first
global route ends 46 tracks over. Laid out again on the renamed macros, it
misses by 5.0 ps (-57.3 ps in all), passes the floorplan check at 64.54%
and its first global route ends 54 tracks over.

.. image:: ../doc/images/rast_lane_a_2_1_routed.png
   :width: 480
   :alt: routed lane A of release 2.1, the record FIFO macros beside the tile buffers

Sign-off of lane A
------------------

``signoff run signoff/rast_lane_repair.toml`` on the last layout of lane A
(at 6 threads, beside CI, without ``--record``) passed lock, design, bench,
coverage, placement, size, structure, grid, crossings, LVS, macros, equiv,
electrical, parasitics, corners, routing, power and rtl, and failed two
checks::

    fail setup/func/SS: -0.000828 ns (at least 0), u_span_shf.u_fifo.u_ram.u_high/rdata_out[6] to u_span_shf.u_trim.stage[0][94]$_DFFE_PP_/D; 1 of 22494 endpoints miss
    fail drop/VDD: 3.2764 % (at most 0.6), 22.9 mV at u_span_shf.u_trim.stage[3][149]$_DFFE_PP_ (5.103, 24.03)

The setup miss is one path from the FIFO macro's read data into the
trimmer's first stage, 0.8 ps short. The IR drop is five times the lane's
share, at the west edge just above the notch, where the lane's grid was
sized for release 1.0's lane. Neither was worked on in this run.

Not run
-------

Both tops of release 2.1, the sign-off of lane B, the proofs of the lanes'
netlists against the RTL and of B against A, and the project's checks on
the lanes but the floorplan check.
