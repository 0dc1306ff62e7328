R07 Lane A routed, first whole sign-off
=======================================

The lane of revision A was taken from the RTL with the blend, edge evaluator
and output FIFO timing fixes through synthesis, placement, clock tree,
routing, threshold-voltage recovery, GDS and views (``make synth-lane
lane-a lane-handoff``, 3 minutes on 8 threads), and then through one whole
``signoff run signoff/rast_lane.toml`` (12.5 minutes on 6 threads).

=========================  ============  ===========================
Figure                     Result        Limit or target
=========================  ============  ===========================
setup slack, func, SS      +11.1 ps      not negative
hold slack, func, FF       +10.5 ps      not negative
setup slack, shift, SS     +6,420 ps     not negative
hold slack, shift, FF      +10.5 ps      not negative
clock skew                 12.4 ps
clock latency, SS          218.9 ps
clock slew at registers    26.5 ps       at most 60 ps
synthesized cells          46,269        at most 96,000
placed cells               52,671
utilization                61.5%         60% planned
SLVT share                 23.0%         at most 25%
router violations          0
DRC, LVS                   pass          no class beyond stock
power (workload)           62.8 mW
IR drop                    0.24%         at most 0.6% (lane share)
lines, branches covered    100%, 100%    at least 90%
mutants caught             29 of 30      at least 85%
control mutants caught     19 of 20      at least 70%
=========================  ============  ===========================

Utilization here is sign-off's figure: every placed cell, tap and macro over
the core, repair buffers included. The floorplan check judges the netlist
and taps over the outline less the notch, 59.96%.

Three checks failed.

``structure`` listed the record's lane field (``trap_*_data[126:124]``) as
unread inputs. The lane takes its tile row from its port and ignores the
field, so the bits are now listed under ``[[allow]]`` with that reason.

``rtl`` compared the final netlist with an RTL that had moved on since the
synthesis (a span walker change in progress in the same tree), and 3,667
registers differed. The netlist is rebuilt from the RTL that is frozen.

``record`` failed because ``runs/signoff.csv`` had no row yet. The next
whole run is made with ``--record``.

The IR figure rests on the tile buffers' typical-only view at 3 mW each, so
it is an estimate. The gate-level runs passed on the synthesized and the
routed netlist from three random starts and from all ones.
