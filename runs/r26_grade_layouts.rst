R26 Speed grade of 1.5 GHz: the first layouts of release 3.0
=============================================================

The lanes and tops of both revisions laid out from the 3.0 RTL
(``eco/3.0``) on the development build, with ``make grade-lane`` and
``make grade-top-final`` at 6 to 8 threads, and the lanes signed off with
``--record``. The release run from a clean clone, ``make signoff
RELEASE=3.0``, was not made here.

First build: a tree with skew allowed
-------------------------------------

The first build (commit ``31fbf96``) let the lane's tree spend up to 60 ps
of skew on purpose. With the 3.0 RTL the tree builder found that it did not
pay and balanced its trial tree instead, at a depth of its own::

    [INFO CTS-0911] The tree is balanced: the trees that were built with skew on purpose did not pay in a trial repair
    [INFO CTS-0901]  Latency 240.8 - 248.6 ps, skew 7.9 ps, largest slew at a register 37.6 ps, wire 9447 um

Lane A still signed off, SIGNOFF PASS with 28 checks, setup +13.3 ps at SS,
hold +10.2 ps at FF, 69.6 mW and 0.29% of static IR drop. Lane B routed at
+11.7 ps and +10.6 ps. The tops, whose trees are balanced against the
lanes' insertion delay, came out about 73 ps deeper than the trial tops of
release 2.0's lanes (the port registers at 423 ps at SS, against 350 ps),
and top A's sign-off of slack and clocks failed::

    fail setup/func/SS: -0.007758 ns, u_merge.gen_port[1].u_port.spare_valid to ...head_data[106]; 3 of 16485 endpoints miss
    fail hold/func/FF: -0.013986 ns, pix2_ready to u_merge.gen_port[2].u_port.head_data[19]; 196 of 16493 endpoints miss

The first global route of top A ended its last round 8 tracks over on 8
edges, and top B's 741 on 721.

Second build: a tree of SLVT buffers
------------------------------------

A build without skew (commit ``981adbe``) gave the same tree, 240.8 to
248.6 ps, so the skew had not deepened it. Its buffers were RVT, where
release 2.0's lanes had SLVT ones::

    release 2.0's RTL   clkbuf_4_6__f_clk/Y (BUFx16f_ASAP7_75t_SL)   131.6 ps at the leaf buffer's input
    3.0, first build    clkbuf_4_4__f_clk/Y (BUFx24_ASAP7_75t_R)     211.3 ps

From commit ``2bca8c1`` on the lane's tree is built of SLVT buffers, and
both levels were laid out again::

    [INFO CTS-0901]  Latency 157.4 - 167.4 ps, skew 10.0 ps, largest slew at a register 37.7 ps, wire 9323 um
    clock tree: u_ram_abs0.u_macro read clock at 140.1 ps, write clock at 173.8 ps

=========  =======================  ========  ========  =======  =======  ===========
Layout     Sign-off                 Setup     Hold      Power    IR       Insertion
=========  =======================  ========  ========  =======  =======  ===========
lane A     SIGNOFF PASS, 28 passed  +15.9 ps  +6.7 ps   70.1 mW  0.32%    154 ps
lane B     SIGNOFF PASS, 28 passed  +16.8 ps  +8.3 ps   69.4 mW  0.30%    149 ps
=========  =======================  ========  ========  =======  =======  ===========

Both lane runs were made with ``--record``; 48,951 synthesized cells and
7,696 registers in each, against release 2.0's 49,150 and 8,096. The
mutants reached 96.7%, with the two survivors of release 2.0 in the tile
control and the drain, which the 3.0 RTL does not change. Top A, on these
lanes, routed with the flow's own report at -10.0 ps of setup (pix0_data,
against one reference register for both corners) and +11.0 ps of hold, and
sign-off's slack check on its layout passed every corner and mode. Its
first global route ended its last round 12 tracks over on 12 edges. Top B
ended it 1,794 tracks over on 1,241 edges, 458 short, and its flow report
gave -1.1 ps of setup; its ring node's spare groups had gone to the die's
origin, because revision B makes no first placement before the spares, and
it was laid out again with a first pass by wire length.

Utilization
-----------

The floorplan check holds the lanes to the specification's utilization.
The 3.0 RTL holds 400 fewer registers than release 2.0's, so the check
fails low on both lanes of the first build::

    FAIL  utilization: 56.91% of 14,599.6 um2 (62.77% with repair buffers), target 60% +- 1
    FAIL  utilization: 62.03% of 13,468.2 um2 (67.75% with repair buffers), target 65% +- 1

The plan's section Speed grade of 1.5 GHz gives why lane A's outline cannot
follow, and ``signoff/pending`` lists the item.

Not run here
------------

The project's checks and proofs on the final layouts of both revisions, top
B's sign-off, the hand-off of 3.0 and the release run.
