R08 Lane A and B signed off
===========================

After the timing fixes in the blend, the edge evaluator and the output FIFO,
and the span walker's row queue (steep tiles back to 256 cycles), the lane
was synthesized again (49,018 cells, 8,096 registers), the floorplan sizes
were derived again from that area (``scripts/floorplan_sizes.py``), and both
revisions were laid out to GDS (``make lane-a lane-handoff``, ``make lane-b
lane-handoff REVISION=b``, about 3 minutes each on 8 threads). Each then ran
one whole ``signoff run signoff/rast_lane.toml --record`` (A: 16.9 minutes,
B: 14.1 minutes, 6 threads). Both ended in ``SIGNOFF PASS`` with 27 checks
passed and none failed.

===========================  ==========  ==========  ======================
Figure                       A           B           Limit or target
===========================  ==========  ==========  ======================
setup slack, func, SS        +15.8 ps    +18.7 ps    not negative
hold slack, func, FF         +9.9 ps     +8.7 ps     not negative
setup slack, shift, SS       +6,372 ps   +6,405 ps   not negative
hold slack, shift, FF        +9.9 ps     +8.7 ps     not negative
clock skew                   11.3 ps     10.0 ps
clock slew at registers      28.8 ps     23.8 ps     at most 60 ps
synthesized cells            49,014      49,014      at most 96,000
placed cells                 55,186      54,605
utilization (sign-off)       61.5%       65.9%       60% (A), 65% (B)
die (lane outline)           15,749 um2  14,618 um2
power, lane workload         64.9 mW     64.9 mW
IR drop                      0.27%       0.40%       at most 0.6%
router, DRC violations       0, 0        0, 0
lines, branches covered      100%, 100%  100%, 100%  at least 90%
mutants, control mutants     29/30, 19/20  29/30, 19/20  85%, 70%
===========================  ==========  ==========  ======================

Sign-off's utilization counts every placed cell, tap and macro over the core,
the repair and hold buffers included. The floorplan check counts the
synthesized netlist with its scan flops and taps over the outline less the
notch, 59.86% (A) and 64.89% (B), which is what the outline was sized for.

The IR figures rest on the tile buffers' typical-only view at 3 mW each, so
they are estimates. The one mutant that survives in all modules
(``rast_tile_ctrl`` taking the shifter's column when it closes a tile) only
shows if the two layers close a tile with different columns, which the top's
release rule never sends. The control-logic survivor (the drain's read
spacing counter without reset) counts down to zero during any reset of two
cycles or more, so no input reaches it.
