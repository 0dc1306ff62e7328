R12 Lane power breakdown and the top's mutant survivors
========================================================

Lane power in the workload
--------------------------

The power check was run alone on the routed lane of revision A, built from
the frozen RTL and the present layout scripts (``final.def`` with SHA-256
``219932ef``), with::

    signoff run signoff/rast_lane.toml --only power -j 3 --out build/so_lane_power

It passed in 212 s and read the activity of every pin from the lane's
workload run at 740.7 ps::

    PASS  power        3 of 3 items passed, 212 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    figures: power_mw=64.864

The groups come from the figures of ``report.json``. The register split
below was summed from ``power/instances.tsv`` of the same run, by register
name. No separate power analysis was run.

=====================================  ========  =======  ======
Group                                  Flops     Power    Share
=====================================  ========  =======  ======
tile buffers (4 macros)                n/a       41.66    64.2%
registers                              8,096     13.85    21.3%
of which long-lived storage            3,606     5.76     8.9%
clock network                          n/a       5.97     9.2%
combinational logic                    n/a       3.39     5.2%
lane                                   8,096     64.86    100%
=====================================  ========  =======  ======

Power is in mW at TT. The tile buffers' group is the sum of two figures. The
macro's typical-only Liberty charges 1.345 pJ on each edge of each of its two
clock pins, whether or not the buffer is read or written, which is 7.42 mW a
macro and 29.66 mW for four. The lane's limits then add 3 mW to each macro
(``macro_mw``), which is 12 mW more. The instance table alone sums to
52.86 mW. The figure for the buffers is therefore an estimate, and the plan's
earlier statement that they take about two thirds of the lane's power held
only through that model.

A register's power is almost all clock. The median flop draws 1.63 uW and
the least active 1.49 uW, so a register that holds its value costs nearly as
much as one that changes. The long-lived storage (``u_span_*.u_fifo.store``,
``u_span_*.queue_edges``, ``u_out_fifo.store`` and ``u_accum_*.written``)
draws 5.76 mW, and its share of the clock network by flop count is 2.66 mW.
Gating it could therefore save at most 8.4 mW, 13.0% of the lane. The plan
now gives this figure and the decision not to gate, because the
specification sets no power limit and a gated branch adds skew and an enable
path at 740.7 ps. Glitch power is not counted, and the buffers' true access
power is not known until a characterized memory replaces the model.

Top mutant survivors
--------------------

The mutants check of the top was run with::

    signoff run signoff/rast_top.toml --only mutants -j 3 --out build/so_top_mutants

It passed in 994 s with 27 of 30 mutants caught over all modules and 16 of
20 in control logic, as in R09. Seven survived::

    note: survivor 24 (all): rtl/rast_edge_eval.sv:82: u_lane3.u_span_abs.u_fifo.out_data[20] inverted in 'load_right_slope * load_high', ...
    note: survivor 25 (all): rtl/rast_edge_eval.sv:116: u_lane2.u_span_shf.u_edges.right_last_offset[24] stuck at 0 in 'right_base + (POSITION_W'(right_slope) <<< 4) + POSITION_W'(right_last_offset)', ...
    note: survivor 26 (all): rtl/rast_edge_eval.sv:65: '|position[POSITION_W-2:17]' stuck at 0, in the logic of u_lane4.u_span_abs.u_edges.left_load_least
    note: survivor 94 (control): rtl/rast_cfg_cross.sv:82: 'ring_rst_n && start' stuck at 1 as the condition of 'hold_set <= committed_set;', ...
    note: survivor 97 (control): rtl/rast_tile_ctrl.sv:33: u_lane0.u_tile_ctrl.shf_tile_end stuck at 1 in 'shf_tile_end && shf_tile_end_buf == 1'(b)', ...
    note: survivor 106 (control): rtl/rast_span_walker.sv:315: u_lane2.u_span_shf.u_walker.next_row[28] stuck at 0 in '!next_row.rowless', ...
    note: survivor 108 (control): rtl/rast_span_walker.sv:175: 'least_left < greatest_right' stuck at 1 in '!trap_rowless && least_left < greatest_right', ...

None of the bench's cases had an edge steep enough to cross the tile within
the subrows that mutants 24 and 25 change, a full-rate tile with rows that a
trapezoid does not touch, a tile that the absorber closed before the shifter
began it, or two commits within one core reset. The RTL is
frozen, so the testbench was given three new checks in existing runs (the
bench already has the twelve runs that sign-off allows):

* The ``workload`` run, after its measured window, resets the core and
  renders ten tile columns of a new case, ``top_edges``, written by
  ``tb/gen_edge_case.py`` from the reference model. Each tile and layer has
  exactly 256 spans, as at full rate, and contains a right edge steeper than
  2\ :sup:`20` a subrow, a right edge of 1,118,482 a subrow whose last-row
  offset reaches 2\ :sup:`24`, and a left edge that starts east of the tile
  and enters it a row later. The run fails when a lane takes more than 2,048
  cycles for eight tiles.
* The ``tile_order`` run sends tile columns 3 and 4 on the absorber stream
  first and the shifter's records 300 cycles after the absorber has closed
  each tile, once in each buffer.
* The ``core_reset`` run commits the held set and then a new one within one
  core reset, and expects tile column 0 in the first set and column 1 in the
  second.

==========  =======  ==========================================  ==========================================
Mutant      Draw     Effect of the change                        Answer
==========  =======  ==========================================  ==========================================
24          all      first row's greatest right edge wrong for   killed in ``workload``: pix3 column 0
                     right slopes of 2\ :sup:`20` or more        word 0 wrong
25          all      last row's greatest right edge far too      killed in ``workload``: pix2 column 0
                     low for very flat right edges               word 24 wrong
26          all      left edge east of the tile read as inside   killed in ``workload``: 2,112 cycles for
                     it, so zero-coverage spans are walked       8 edge tiles (limit 2,048)
94          control  held set follows every commit, so the       killed in ``core_reset``: pix4 column 0
                     core takes the second set of a reset        word 0 in set 3, expected set 2
97          control  shifter tile seen as closed at once, so     killed in ``tile_order``: pix0 column 3
                     the drain starts on the absorber's end      word 0 wrong
106         control  a row without spans also loads the clip     not reachable, see below
                     array
108         control  rows that the trapezoid does not touch      killed in ``workload``: 2,176 cycles for
                     are walked as spans of zero coverage        8 edge tiles
==========  =======  ==========================================  ==========================================

Each kill was first seen by running the named run against that mutant
alone, in a build of sign-off's mutated design with the new bench outside
the repository. The mutants check was then run again (below).

Mutant 106 cannot be reached. It drops ``!next_row.rowless`` from
``row_load = hold_take && !next_row.rowless``, so a row without spans, which
carries only a tile end, also loads the clip array's edge registers. Such a
row issues no span. The hold stage takes the next row with spans only after
it, and that take loads the clip array again in the same edge at which the
row's first group is set up, so the first span of that row already reads its
own edges. The last span of the row before was clipped from the registers
before the rowless row was taken, because a row is only taken once the one
ahead of it is done. No span ever reads edges loaded from a rowless row, and
no output can change.

Mutants 26 and 108 change no pixel value. They only add spans of zero
coverage, so the bench sees them through the tile period alone, and a case
that is not at full rate would still pass with them.

After the test changes
----------------------

Both checks were run again on the changed bench::

    signoff run signoff/rast_top.toml --only bench -j 3 --out build/so_top_bench
    signoff run signoff/rast_top.toml --only mutants -j 3 --out build/so_top_mutants2

The bench passed 16 of 16 items in 24 s, with ``tile_period_pct`` still 100
and the workload run now 6,942 cycles long because of the edge tiles. The
steady window that the top's power reads (1,406 to 2,921.5 ns) lies before
them. The mutants check drew the same 50 mutants and passed in 622 s::

    PASS  mutants      2 of 2 items passed, 622 s
            note: survivor 106 (control): rtl/rast_span_walker.sv:315: u_lane2.u_span_shf.u_walker.next_row[28] stuck at 0 in '!next_row.rowless', ...

======================  ==============  ==============  ==========
Mutants caught          Before          After           Bar
======================  ==============  ==============  ==========
all modules             27 of 30 (90%)  30 of 30        85%
control logic           16 of 20 (80%)  19 of 20 (95%)  70%
======================  ==============  ==============  ==========

Mutant 106 stays a survivor for the reason above.

The changed bench was also run on the top's netlists and for coverage::

    signoff run signoff/rast_top.toml --only gatesim -j 3 --out build/so_top_gatesim
    signoff run signoff/rast_top.toml --only coverage -j 3 --out build/so_top_coverage

The gate-level runs passed 24 of 24 items in 93 s, every run on the
synthesized netlist and on the routed netlist of revision A (``final.def``
with SHA-256 ``ce120e17``) from three random starts and from all ones.
Coverage passed with 786 of 786 lines and 320 of 320 branches. Revision B,
the lane's own bench and a whole sign-off run were not run again here.
