Runs
====

Each row is one run that decided something. Slack is at SS with 5% OCV,
10% on the tile buffers and 22 ps setup uncertainty, at 740.7 ps. Figures
before routing are from the placer's timing with estimated wires. Area is
standard cells and macros, without taps. Overflow is the total of the global
router's congestion table at the end of the first global route, in tracks
over the adjusted capacity, from the logs of the layout that the run judged.
Where those logs are no longer kept, the cell says so. R15 explains the
figure. An ECO lane's figures are the overflow that the incremental global route
left on the nets that the patch touches, and then on those that its repair
touches, before the router cleared each by rerouting nets around it (from
the ECO's logs of run R17; R16 gives the same 66 for lane A); an ECO top keeps release
1.0's routing. A layout with spares shows the overflow of the incremental
global route of its tie nets alone, over release 1.1's routing, and a layout
of the metal change that of its touched nets, over release 1.2's. A top of
release 2.0 gives the last round of its own first global route, in which no
net gave up its rule.

=====  ==================================  ============  =========  ==========  ========  ==================  =====  =============
Run    What                                Stage         WNS (ps)   TNS (ns)    Hold      Overflow            DRC    Area (um2)
=====  ==================================  ============  =========  ==========  ========  ==================  =====  =============
R01    first synthesis, both levels        synthesis     -133       n/a         n/a       n/a                 n/a    7,590.6 lane
R02    lane A, first placement             placement     -118.2     -80.2       not run   not run             n/a    see record
R03    lane B, first placement             placement     -141.1     -93.7       not run   not run             n/a    see record
R04    lane A, IR at 3 mW a macro          placement     n/a        n/a         n/a       n/a                 n/a    n/a
R05    top A and B, placement              placement     0.0        0.0         not run   not run             n/a    see record
R06    lane throughput                     RTL bench     n/a        n/a         n/a       n/a                 n/a    n/a
R07    lane A, first whole sign-off        routed        +11.1      0.0         +10.5     logs gone           0      8,776.0
R08    lane A, sign-off PASS               signed off    +15.8      0.0         +9.9      logs gone           0      9,275.2
R08    lane B, sign-off PASS               signed off    +18.7      0.0         +8.7      logs gone           0      9,220.7
R09    top A, first whole sign-off         routed        -3.5       -0.003      +10.1     logs gone           0      99,941.2
R09    top A, second whole sign-off        routed        +14.4      0.0         +9.1      logs gone           0      100,305.4
R09    top B, whole sign-off               routed        +38.9      0.0         +6.8      logs gone           0      see record
R10    lane B on A's scan netlist          placement     -64.9      -16.64      not run   not run             n/a    see record
R10    lane B on A's scan netlist          routed        +15.0      0.0         +9.1      49                  0      see record
R10    top B on A's scan netlist           placement     +35.8      0.0         not run   not run             n/a    see record
R10    top B on A's scan netlist           routed        +23.6      0.0         +6.8      2,477               0      see record
R11    top A, stock tree, clocks check     routed        n/a        n/a         n/a       1,840               0      see record
R11    top A, port register tree           routed        +27.2      0.0         +1.7      1,875               0      see record
R12    lane A, workload power by group     routed        n/a        n/a         n/a       77                  n/a    n/a
R12    top, mutants after new tests        RTL bench     n/a        n/a         n/a       n/a                 n/a    n/a
R13    hand-off views, revision A          routed        n/a        n/a         n/a       lane 77, top 1,840  n/a    n/a
R14    lane A, release 1.0                 signed off    +15.8      0.0         +9.9      77                  0      see record
R14    lane B, release 1.0                 signed off    +15.0      0.0         +9.1      49                  0      see record
R14    top A, release 1.0                  signed off    +27.2      0.0         +1.7      1,875               0      see record
R14    top B, release 1.0                  signed off    +40.8      0.0         +11.3     2,689               0      see record
R15    tops A and B, congestion map        global route  n/a        n/a         n/a       1,875 A, 2,689 B    n/a    n/a
R16    lane A, bare ECO patch              routed        -145.9     -10.51      not run   not kept            n/a    see record
R16    lane A, ECO with buffers and swaps  routed        +10.2      0.0         +8.9      66, 125 (ECO)       0      see record
R16    lane B, ECO with buffers and swaps  routed        +1.2       0.0         +9.0      78, 108 (ECO)       0      see record
R17    lane A, release 1.0                 signed off    +15.8      0.0         +9.9      77                  0      see record
R17    lane B, release 1.0                 signed off    +15.0      0.0         +9.1      49                  0      see record
R17    top A, release 1.0                  signed off    +27.2      0.0         +1.7      1,875               0      see record
R17    top B, release 1.0                  signed off    +40.8      0.0         +11.3     2,689               0      see record
R17    lane A, release 1.1 (ECO)           signed off    +18.4      0.0         +9.7      66, 125 (ECO)       0      see record
R17    lane B, release 1.1 (ECO)           signed off    +15.1      0.0         +8.9      78, 108 (ECO)       0      see record
R17    top A, release 1.1 (ECO)            signed off    +27.2      0.0         +1.7      1,875, top of 1.0   0      see record
R17    top B, release 1.1 (ECO)            signed off    +40.8      0.0         +11.3     2,689, top of 1.0   0      see record
R18    all eight runs, both releases       signed off    as R17     as R17      as R17    as R17              0      as R17
R19    lane A, release 1.2 (spares)        signed off    +18.4      0.0         +9.7      0 (spares)          0      see record
R19    lane B, release 1.2 (spares)        signed off    +15.1      0.0         +8.9      0 (spares)          0      see record
R19    top A, release 1.2 (spares)         signed off    +27.2      0.0         +1.7      0 (spares)          0      see record
R19    top B, release 1.2 (spares)         signed off    +40.2      0.0         +11.3     0 (spares)          0      see record
R20    all twelve runs, three releases     signed off    as R17,    as R17,     as R17,   as R17, R19         0      as R17, R19
                                                         R19        R19         R19
R21    top A, release 1.3 (metal change)   signed off    +27.2      0.0         +1.7      0 (metal)           0      see record
R21    top B, release 1.3 (metal change)   signed off    +40.8      0.0         +11.3     0 (metal)           0      see record
R22    all fourteen runs, four releases    signed off    as R17,    as R17,     as R17,   as R17, R19, R21    0      as R17, R19,
                                                         R19, R21   R19, R21    R19, R21                             R21
R23    top A, release 2.0 (new layout)     signed off    +16.3      0.0         +2.8      6                   0      see record
R23    top B, release 2.0 (new layout)     signed off    +14.0      0.0         +8.7      732                 0      see record
R24    all sixteen runs, five releases     signed off    as R17,    as R17,     as R17,   as R17, R19, R21,   0      as R17, R19,
                                                         R19, R21,  R19, R21,   R19,      R23                        R21, R23
                                                         R23        R23         R21, R23
R25    lane A, 2.0's RTL at 666.6 ps       clock tree    -50.5      -23.88      +8.5      not run             n/a    see record
R25    lane A, 2.0's RTL, 60 ps of skew,   signed off    +5.0       0.0         -9.6      not kept            0      8,258.8
       at 666.6 ps
R25    top A, 2.0's RTL at 666.6 ps        routed        -21.6      -0.561      +10.5     11                  0      see record
R26    lane A of 3.0 at 666.6 ps           signed off    +15.9      0.0         +6.7      89                  0      7,820.0
R26    lane B of 3.0 at 666.6 ps           signed off    +16.8      0.0         +8.3      119                 0      7,828.1
R26    top A of 3.0, flow's report         routed        -10.0      -0.021      +11.0     12                  0      see record
R26    top B of 3.0, first layout          routed        -1.1       -0.001      +7.3      1,794               0      see record
R27    lane A of 2.1, 42 records in flops  clock tree    -44.3      -35.49      +0.8      not run             n/a    see record
R27    lane A of 2.1, outline from         placed        -37.5      -8.47       n/a       not run             n/a    13,841.4
       synthesis
R27    lane A of 2.1, trial outline        routed        +12.4      0.0         +2.7      10                  0      14,225.0
R27    lane A of 2.1, third outline        routed        +5.7       0.0         +7.2      12                  0      14,212.8
R27    lane A of 2.1, derived outline      routed        +9.2       0.0         +5.9      21                  0      14,108.1
R27    lane A of 2.1, macros renamed       routed        +0.6       0.0         +8.8      21                  0      14,152.9
R27    lane B of 2.1, derived outline      routed        -10.5      -0.089      +5.1      46                  0      14,088.2
R27    lane B of 2.1, macros renamed       routed        -5.0       -0.057      +9.0      54                  0      14,076.7
R28    lane A of 2.1, rows cut, SL lift    signed off    +10.4      0.0         +4.4      36                  0      14,037.4
R28    lane B of 2.1, rows cut, SL lift    signed off    +7.1       0.0         +6.6      34                  0      14,017.3
R28    top A of 2.1, release 1.0's grid    routed        +5.1       0.0         +7.8      20                  0      see record
R28    top B of 2.1, adjustment 0.1        routed        +6.6       0.0         +11.1     385                 0      see record
R28    top A of 2.1, M9 straps 14 um       routed        +15.1      0.0         +8.7      20                  0      see record
R28    top B of 2.1, M9 straps 14 um       routed        +6.5       0.0         +10.9     385                 0      see record
R29    top A of 2.1, six M9 straps 2 um    signed off    +14.6      0.0         +8.7      20                  0      see record
R29    top B of 2.1, six M9 straps 2 um    signed off    +5.8       0.0         +10.9     385                 0      see record
R29    lane A of 2.1, benches of R29       signed off    +10.4      0.0         +4.4      36                  0      14,037.4
R29    lane B of 2.1, benches of R29       signed off    +7.1       0.0         +6.6      34                  0      14,017.3
=====  ==================================  ============  =========  ==========  ========  ==================  =====  =============

Records: ``r01_first_synthesis.rst``, ``r02_lane_placement.rst`` (R02, R03,
R04), ``r05_top_placement.rst``, ``r06_lane_throughput.rst``,
``r07_lane_signoff_a.rst``, ``r08_lane_signoff_ab.rst``, ``r09_top_signoff_a.rst``,
``r10_revision_b_scan.rst``, ``r11_top_clock_tree.rst``, ``r12_power_and_mutants.rst``, ``r13_handoff.rst``,
``r14_release_signoff.rst``, ``r15_top_global_route_overflow.rst``,
``r16_eco_round_even.rst``, ``r17_release_1_1_signoff.rst``,
``r18_unbroken_signoff.rst``, ``r19_spare_cells.rst``, ``r20_release_1_2_signoff.rst``,
``r21_metal_change.rst``, ``r22_release_1_3_signoff.rst``, ``r23_release_2_0_top.rst``,
``r24_release_2_0_signoff.rst``, ``r25_speed_grade_measurements.rst``,
``r26_grade_layouts.rst``, ``r27_release_2_1.rst``, ``r28_release_2_1_layouts.rst``,
``r29_release_2_1_m9_straps.rst``. Runs R25 and R26 are
timed at the 1.5 GHz grade's 666.6 ps.
