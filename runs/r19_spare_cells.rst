R19 Spare cells of release 1.2 on both levels and revisions
===========================================================

The spare stage (``flow/spare/spare_place.tcl``, ``make spare-lane`` and
``make spare-top``) was run on the final databases of run R18's clean build
of release 1.1, in both revisions, at 8 threads. Each lane took 50 groups of
the plan's eleven cells and each top 38 (section Spare cells of
*Chagres-RAST design plan*), in free sites, with every other cell locked.
The stage routed the tie nets alone, filled again and ran the frozen flow's
last stages. Each of the four layouts was then signed off with
``--record``, which wrote its figures into ``runs/signoff.csv``, and the
proofs, the spare report and the project's checks ran on them.

What the stage did
------------------

=============================  ============  ============  ============  ============
Figure                         lane A        lane B        top A         top B
=============================  ============  ============  ============  ============
groups, cells                  50, 550       50, 550       38, 418       38, 418
largest move from the group's  3.23 um       3.79 um       7.95 um       6.63 um
site in legalization
tie nets routed                50            50            38            38
other nets whose wires the     66            92            173           59
router changed, by the stage
violations that the router's   120 in 5      153 in 8      382 in 12     123 in 3
log reports, total             lines         lines         lines         lines
global route overflow of the   0             0             0             0
tie nets
=============================  ============  ============  ============  ============

The incremental global route of the tie nets stored no congestion marker in
any of the four layouts, so the spares add nothing to the spine's overflow
(R15). The stage lists the nets whose wires changed in
``reports/.../spare_nets_rerouted.txt``; sign-off's ``frozen`` check counts
a few more (123 against 116 in lane A), since it also counts a net whose
wire the router rewrote in the same place.

Three faults were found on the way and fixed before the record runs:

* The frozen flow's last stage swaps SLVT cells with slack to LVT until
  the lane is back at 23%. It took the spares first, since no path is timed
  through them, and swapped 273 of the 400 SLVT spares of each lane. The
  spare stage now runs that step with a target of 25%, the specification's
  limit, where it has nothing to do, so every cell keeps its flavour and
  the lanes end at 23.49% SLVT.
* Sign-off counted 500 cells added for 550 spares: a ``TIEHI`` whose output
  joins no net is not counted as a cell of the netlist. Its output now
  drives a net of its own with no load (``spare_gNN_one``), and sign-off
  counts all 550.
* The project's scan checks counted the spare flops as scan flops off the
  chains. Both now leave cells named ``spare_*`` out of that count and say
  how many they left out.

The first attempt also showed that the top's spine holds 8,069 of top A's
logic cells. With no spare allowed there, one midway along a lane lies
83.5 um from the nearest group, so the plan gives the spine's cells a bound
of their own (90 um), and review finding SP-1 records that a fix there is
beyond a metal-only change.

Sign-off with --record
----------------------

Each layout was signed off with ``--record`` on this build, each lane
before its top (the top's ``levels`` check reads its lane's run)::

    SIGNOFF PASS rast_lane_spare-a: 29 passed; n/a: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rast_lane_spare-b: 29 passed; n/a: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rast_top_spare-a: 30 passed; n/a: antenna, rebuilt, faults, record
    SIGNOFF PASS rast_top_spare-b: 30 passed; n/a: antenna, rebuilt, faults, record

``record`` writes the figures and compares none. Release 1.1's figures are
those of run R17 on the same layouts before the spares:

==========================  ===============  ===============  ===============  ===============
Figure, 1.1 then 1.2        lane A           lane B           top A            top B
==========================  ===============  ===============  ===============  ===============
setup at SS, ps             +18.35 / +18.36  +15.14 / +15.14  +27.23 / +27.23  +40.84 / +40.19
hold at FF, ps              +9.71 / +9.70    +8.93 / +8.93    +1.73 / +1.73    +11.33 / +11.33
cells added                 342 / 550        342 / 550        0 / 418          0 / 418
cells removed, moved,       2, 0, 354 /      2, 0, 637 /      0, 0, 0 /        0, 0, 0 /
resized                     0, 0, 0          0, 0, 0          0, 0, 0          0, 0, 0
nets rerouted (1.2 bound)   1,110 / 123      1,267 / 148      0 / 232 (420)    0 / 111 (161)
                            (170)            (203)
leakage at TT, mW           0.705 / 0.710    0.703 / 0.707    0.0958 / 0.0993  0.0934 / 0.0968
power in the workload, mW   64.90 / 64.90    65.07 / 65.07    419.12 / 419.16  419.42 / 419.46
static IR drop              0.269 / 0.269%   0.324 / 0.324%   2.135 / 2.135%   2.108 / 2.108%
cell area, um2              8,186 / 8,249    8,107 / 8,170    5,776 / 5,824    5,576 / 5,624
==========================  ===============  ===============  ===============  ===============

Setup and hold moved by less than 0.1 ps everywhere but top B's setup at
SS, which lost 0.65 ps, within the 2 ps allowed. The spares' power is their
leakage alone (4.5 uW a lane, 3.4 uW at the top), since no input switches
and no clock reaches them. The top's power holds its six lanes, so it rises
by 0.04 mW. The nets that sign-off counts as rerouted lie within each bound.

R-16: the lane's setup slack in the flow and at sign-off
--------------------------------------------------------

The flow's final report gives lane B of release 1.1 +1.2 ps of setup slack
at SS, and sign-off +15.1 ps. The two report different paths. The flow's
worst path runs from ``u_blend.shf_select[7]`` to ``u_blend.re_sum[8]``,
which sign-off times at +20.6 ps. Sign-off's worst runs from
``u_span_shf.u_edges.left_base[21]`` to ``left_edge[134]``, which the flow
times at +11.1 ps. One worst path was timed in both, with the flow's timing
rebuilt in the router's timer and sign-off's in OpenSTA from the commands
that sign-off logged, changing one setting at a time:

========================================================  =============  =============
Cause                                                     flow's path    sign-off's path
========================================================  =============  =============
parasitics, the router's SPEF against sign-off's          +10.4 ps       +4.1 ps
the router's timer charges a gate whose two inputs lie    +8.7 ps        0
on one net (``_069245_``, OA332 with A2 and A3 on one
net) for inputs that switch together
the two timers with every setting equal                   +0.2 ps        +0.0 ps
corners loaded, tile buffer view, constraints,            0              0
uncertainty, derates, CRPR, propagated clock
total, flow to sign-off                                   +19.4 ps       +4.1 ps
========================================================  =============  =============

The router's extraction holds 49.38 pF of wire capacitance in lane B against
sign-off's 44.72 pF, from the same rules, about 10% more on every net. The
two set corners, derates, constraints and clock latency alike, so none of
them adds to the difference. The flow is pessimistic, not wrong, and
nothing is changed: its own repair and Vt recovery stop a little early, and
sign-off's figure is the one that counts. On release 1.0's lane B, whose
worst path is the same in both (+11.7 and +15.0 ps), about 2 ps of the
3.3 ps comes from the two timers' delay of one heavily loaded macro clock
buffer.

Not examined: hold, the FF and TT corners and the shift mode; why the
router's extraction reads 10% more capacitance, and which extraction is
nearer the truth. The sign-off timing was rebuilt from its logged commands,
not run through the sign-off command with a setting changed.
