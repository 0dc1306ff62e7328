R10 Revision B on revision A's scan netlist
===========================================

The specification asks that revision B keep revision A's scan-inserted
netlist, proved equivalent. Until this run, revision B swapped the flops
for scan flops at its own floorplan and stitched the chains by its own first
placement, at both levels. B's chains then followed B's placement, so its
shift order differed from A's, and the test patterns of A would not apply
to B.

Revision A now writes its netlist right after the scan stitch, with the
chain order, the lockup latches and the scan ports, and without taps
(``rast_lane_scan.v`` and ``rast_top_scan.v`` in its results folder).
Revision B copies that file as its netlist and runs no scan swap or stitch.
Placement, buffering, the clock tree and routing stay B's own. ``make
lane-b`` and ``make top-b`` stop with a message when A's file is missing,
and a changed file restarts B's flow from the floorplan. A new check, ``make
check-equiv-scan REVISION=b LEVEL=lane`` (or ``top``), proves B's newest
netlist against A's scan-inserted netlist with the scan ports kept,
``scan_en`` free and every register and lockup latch paired by name, so a
chain in another order is a difference. At the top the lanes are black
boxes, whose pins are compared.

Commands
--------

All runs used 4 threads. The first set stops at placement::

    make synth-lane synth-top
    make lane-a lane-b
    make lane-abstract REVISION=a && make top-a
    make lane-abstract REVISION=b && make top-b
    make check-equiv-scan REVISION=b LEVEL=lane
    make check-equiv-scan REVISION=b LEVEL=top
    make check-equiv-scan-bad REVISION=b
    make check-scan-lane REVISION=b
    make check-scan-top REVISION=b

Revision B was then routed on the same netlists, and the checks above were
repeated on the routed databases::

    make lane-final REVISION=b && make lane-handoff REVISION=b
    make top-b && make top-route REVISION=b && make top-final REVISION=b
    signoff run signoff/rast_lane.toml -D revision=b --only slack,electrical -j 4
    signoff run signoff/rast_top.toml -D revision=b --only slack -j 4
    signoff run signoff/rast_lane.toml -D revision=b --only equiv -j 4
    make check-equiv-lane check-equiv-top REVISION=b

For the figures before the change, revision B was also placed the old way
in separate folders (``make lane-place REVISION=b SCAN_INSERT=1
LANE_NETLIST_SOURCE=build/synth/rast_lane.v LANE_WORK=...`` and the same
for the top), and the netlists of those placed databases were put to the
new check.

Results
-------

The chains are the same in both revisions, since B no longer builds its
own.

==============================  ======================  ======================
Figure                          A                       B
==============================  ======================  ======================
lane cells, scan netlist        49,360                  same netlist
lane cells, placed, no taps     53,383                  53,103
lane chains                     8 of 1,012 flops        8 of 1,012 flops
top cells, scan netlist         21,730                  same netlist
top cells, placed, no taps      28,722                  28,549
top chains 0 to 7               873 or 874 top flops,   873 or 874 top flops,
                                then 6 lanes (6,945     then 6 lanes (6,945
                                or 6,946 in all)        or 6,946 in all)
top chain 8 (ring)              239 flops               239 flops
lockup latches                  40                      40
placed WNS, lane                -49.3 ps                -64.9 ps
placed WNS, top                 +53.4 ps                +35.8 ps
floorplan check, lane / top     19 / 55 passed          19 / 57 passed
==============================  ======================  ======================

The equivalence check against A's scan-inserted netlist, before and after
the change:

==============================  =========================  ====================
Revision B netlist              Before (own scan)          After (A's netlist)
==============================  =========================  ====================
lane, placed                    FAIL, 16 differences       PASS in 1.2 s,
                                reported (``scan_out[0]``  33,108 points,
                                onward)                    8,096 registers
top, placed                     FAIL, 16 differences       PASS in 0.7 s,
                                reported (``u_lane0``      31,942 points,
                                ``scan_in[7]`` onward)     7,284 registers
                                                           and latches
==============================  =========================  ====================

The proof of the lane paired every register, compared the four tile
buffers at their pins and left out 2,264 instances of B's netlist, which are
its taps. On a copy of B's lane netlist with the
scan inputs of two chain flops swapped, the check ended with status 1 and
named the two flops (``make check-equiv-scan-bad``). The scan shift
simulation passed on B's netlists of both levels: 8 of 8 lane chains of
1,012 flops, and 9 of 9 top chains with the six lanes as their own
netlists.

Before the change, revision B placed at -55.0 ps (lane) and +58.1 ps (top).
With A's chains the lane placed at -64.9 ps and the top at +35.8 ps. These
figures are before the clock tree and the repair after it, which is where
the lane closes its timing.

Routed revision B
-----------------

Both levels of revision B routed with no router violations, the top on the
routed lane's views. The routed netlists still pass the proof against A's
scan-inserted netlist (lane 1.1 s, top 1.4 s, the dropped instances being
taps, fill and decaps), the scan shift at both levels, and the proof
against the RTL with ``scan_en`` held low (``check-equiv-lane``,
``check-equiv-top`` and sign-off's ``equiv`` on the lane). Sign-off's
``slack`` check, run alone, passed at both levels, and its ``electrical``
check passed on the lane:

=======================  ==============  ==============  ======================
Figure                   Lane B (R08)    Lane B (R10)    Top B (R09 / R10)
=======================  ==============  ==============  ======================
setup slack, SS          +18.7 ps        +15.0 ps        +38.9 / +23.6 ps
hold slack, FF           +8.7 ps         +9.1 ps         +6.8 / +6.8 ps
router violations        0               0               0 / 0
=======================  ==============  ==============  ======================

The R08 and R09 figures come from whole sign-off runs of B with its own
scan insertion, and the R10 figures from ``--only slack`` runs, so they are
not a like-for-like comparison of the scan order alone.

Not run
-------

No whole sign-off of revision B was run on A's netlist, so IR, DRC, LVS,
the crossing checks and the rest are still to be run, and the ``inserted``
entry of the lane's sign-off configuration still gives the reason that
fits revision A. ``check-equiv-scan`` is not part of ``make checks`` or CI
yet.
