R23 Release 2.0: the crossing change and a new layout of both tops
==================================================================

Release 2.0 lays out the top of both revisions again, on release 1.2's lanes,
from RTL whose configuration crossing never replaces a set that has crossed
(section Top layout of release 2.0 of *Chagres-RAST design plan*). This run
was made on the development build that holds runs R20 and R21, with the
commits from ``b5a6819`` to ``cbd099f``. Each layout ran at 8 threads, and each
top was then signed off with ``--record``. The release run from a clean
clone, which repeats all of it with ``--release`` after releases 1.0 to 1.3,
was not made here.

Crossing and tests
------------------

The tests came first (``eco/2.0/03_tb_top_crossing.patch``). On release
1.3's RTL, MC-2's case fails on compared pixels, because set 3 replaced set
2 in the core::

    pix2 tile column 3 word 0: expected 80007fff000040000000400000004000 (set 2 of 0100),
      got 7ffff830000040000000400000004000

Case fourth fails there on ``STATUS bit 1 is 0, expected 1``, and so do
both new reset phases. Case deadlock (RS-1) passes on 1.3, which also
acknowledges at once. On the RTL of 2.0 (``eco/2.0/01_rtl_crossing_room.patch``)
every run of ``design_respin.json`` passes, in the simulator and in
Verilator, and so do ``+test=crossing`` and ``+test=overrun`` alone. The
earlier cases that the rule changes are case crossed of ``+test=overrun``
and the core reset's two commits in one reset (RS-2). ``+test=stress``
seeds 1 to 40 pass unchanged. The design file keeps twelve runs, the most
that sign-off takes, because ``+test=ring`` runs the crossing cases after
the flag's cases.

The change adds 22 cells and 3 registers (21,708 synthesized cells against
21,686). Sign-off's mutants passed with two survivors. One is in the new
logic: ``hold_set`` loaded on every ``ring_clk`` edge in place of only at
the start of a transfer. It is seen only if a commit lands between the start
and the capture, and the core captures within three ``clk`` cycles of the
request, or answers it without a capture after a core reset, so no test at
the specified clocks can show it.

Congestion
----------

Trial global routes of the placed top (a global route without timing, clock
tree or repair, one minute each) found the cause that R15 had left open. On
the 2.0 RTL with release 1.0's scripts, 528 routes cross the spine at x 340
um in top A, 139 of them from the merge, whose port buffers 1 and 3 and the
last stages of ``u_strip1`` and ``u_strip3`` settle in channel 2. Two
placement regions for the merge made it worse, and holding the vertical
channels to 3% cell density in global placement took the merge's routes off
the spine (387 routes at x 340 um, 7 of them the merge's). The tables of
section Top layout of release 2.0 of the plan give each trial.

The flow's first global route, after the clock tree, was then the judge::

    top A  [INFO GRT-9038] Overflow: 12 tracks on 12 gcell edges, 0 edges short of tracks.  channels held
    top A  [INFO GRT-9038] Overflow: 6 tracks on 6 gcell edges, 0 edges short of tracks.    and the east strip's ends
    top B  [INFO GRT-9038] Overflow: 2419 tracks on 2222 gcell edges, 676 edges short of tracks.  channels held
    top B  [INFO GRT-9038] Overflow: 732 tracks on 705 gcell edges, 3 edges short of tracks.      and B's channel 2 south

No net gave up its rule in either top (no ``GRT-9039``), and the layer
adjustments are release 1.0's. Top B's east strip has 434 signal tracks
across each end (``scripts/strip_tracks.py``), too few for three streams
(390 wires) and the merge. Leaving the south half of channel 2 free in B
lets the stream of ``u_lane3`` reach its pins through the spine and cleared
the south end. Leaving the north half free as well gave 1,054 tracks, so it
was not kept. The north end of B's east strip stays 688 tracks over.

.. image:: ../doc/images/rast_top_b_congestion_2_0.png
   :width: 100%

==============================  ===================  ===================  ===================  ===================
First global route              top A, 1.0 (R14)     top A, 2.0           top B, 1.0 (R14)     top B, 2.0
==============================  ===================  ===================  ===================  ===================
last round                      2,746 on 2,331       6 on 6, none short   3,505 on 3,076       732 on 705, 3 short
nets giving up their rule       4                    0                    7                    0
end of the route                1,875 on 1,561       6 on 6               2,689 on 2,250       732 on 705
spine                           98.8% of the total   1 track              78%                  0
==============================  ===================  ===================  ===================  ===================

Hold at the scan inputs
-----------------------

The repair after the clock tree asks the scan inputs for 20 ps more hold
than sign-off does. In top A no scan input is among the ten worst hold paths
at FF of the functional mode, whose worst is +8.7 ps
(``u_slice0.abs_data_out[109]``). The worst hold of top A is now +2.8 ps at
FF in the shift mode, from ``scan_en`` into ``u_cfg_dist.cfg_data[9]``, by
the same cause. Asking the same 20 ps of ``scan_en`` took the first global
route of top A from 6 to 65 tracks over, so it was left out, and the thin
margin moves from ``scan_in[3]`` to ``scan_en``.

Spares
------

``scripts/spare_sites.py`` placed 41 groups in top A, two of them under the
ring pins. The spare report holds every logic cell of the top, the spine's
included, within 37.8 um (A) and 37.4 um (B) of a free spare of each kind.
Four whole groups lie within 40 um of top A's ring node and two of top B's
(15.0 and 18.3 um from its centroid). Top B's ring node sits near x 139 um,
about 50 um west of its pins, so the two groups that the script placed
beside the pins lie 50.3 and 60.6 um away, and the two in reach are groups
of the cover.

Sign-off
--------

``signoff run signoff/rast_top_respin.toml -D revision=a -j 8 --record``,
then the same for revision B, one after the other::

    SIGNOFF PASS rast_top_respin-a: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS rast_top_respin-b: 30 passed; not applicable: antenna, rebuilt, faults, record

===============================  ==============  ==================  ==============  ==============
Figure                           top A, 1.3      top A, 2.0          top B, 1.3      top B, 2.0
===============================  ==============  ==================  ==============  ==============
setup at SS                      +27.2 ps        +16.3 ps            +40.8 ps        +14.0 ps
hold at FF                       +1.7 ps,        +2.8 ps,            +11.3 ps        +8.7 ps
                                 ``scan_in[3]``  ``scan_en``, shift
hold at FF, functional           +1.7 ps         +8.7 ps             +11.3 ps        +8.7 ps
port skew                        27.9 ps         15.6 ps             12.5 ps         18.6 ps
static IR drop                   2.13%           2.13%               2.11%           2.12%
power in the workload            419.16 mW       419.27 mW           419.46 mW       421.44 mW
placed cells                     43,955          44,648              41,659          42,168
wire                             588,196 um      601,310 um          556,794 um      565,747 um
router violations, DRC, LVS      0, pass, pass   0, pass, pass       0, pass, pass   0, pass, pass
===============================  ==============  ==================  ==============  ==============

The first run of top A failed only on its design file, which then listed 14
runs against sign-off's 12. The proofs of each top against the 2.0 RTL and of
B against A with ``scan_en`` free (and the swapped chain of the bad input
found), the project's checks on both tops and both hand-offs passed on these
layouts: scan shift through every chain (chain 8 now 240 registers with the
flag), four-state reset, Vt mix (SLVT 12.8% in A, 13.4% in B), floorplan,
pins against A and against release 1.3 (no difference), Liberty against
layout and the spare report. After both sign-off runs ``make respin-checks`` ran again on each
revision, eight of eight passing, with the flat timing on the sign-off
runs' netlists and parasitics: setup +12.8 ps (A) and +11.6 ps (B) at SS,
hold +8.6 ps and +8.7 ps at FF.

CI (``.ci/run`` on a clean clone of ``cbd099f`` with an empty ``HOME``, beside
top B's sign-off run) ended with ``68 passed, 0 failed`` in 21 minutes, the
2.0 steps included: the source sign-off of the 2.0 top (11m34s), its
benches, the MC-2 test on release 1.3's RTL, top A through detailed routing
and the final netlist (``respin-route`` 3m03s), its early sign-off, layout
gate and proof.

Not done
--------

The release run of 2.0 from a clean clone beside the lock was not made, and
with it neither ``--release`` on the 2.0 tops nor the memory gate of ``make
signoff`` on a real run. Its schedule, from the profile of the gate, is
about 285 minutes with two tracks. Top B's first global route ends 732
tracks over, at the north end of its east strip. Top B's two groups placed
for the ring node lie beside the pins, not beside its ring node.
