Chagres-RAST integration notes
==============================

Chagres-RAST is placed in the chip as one hard block for each sensor swath.
It takes the shifter and absorber trapezoid streams on its west edge, drives
six pixel streams from its east edge toward the coherent-blur block, and
takes its clocks, resets, scan access and configuration ring on its north
edge. Inside, six copies of the render lane ``rast_lane`` (``u_lane0`` to
``u_lane5``) stand in two rows of three about a spine that runs from west to
east, and the top logic fills the strips and channels between them.

Two revisions are delivered. Revision A has the full outline. Revision B
cedes a strip on the east edge to the blur block and is otherwise the same
block with the same pins. You choose one when the growth of the blur block
is decided. The ports, the record and pixel formats, the ring registers and
the input contract are specified in *Chagres-RAST interface*.

Two releases are signed off in both revisions (run R17). Release 1.1 rounds
the blend's ties to even and differs from release 1.0 inside the lanes
alone; see Release 1.1 below. What you should know of the margins is listed
under Known limits at the end of these notes.

Outline
-------

The outline is a rectangle with its origin at the south-west corner. The
sizes below are those of ``flow/floorplan_sizes.mk``, which
``scripts/floorplan_sizes.py`` writes from the lane's synthesized area. Their
derivation is given in the section Floorplan of *Chagres-RAST design plan*.

================================  =======================  =======================
Size                              Revision A               Revision B
================================  =======================  =======================
die width                         491.616 um               457.056 um
die height                        245.16 um                245.16 um
die area                          120,524.6 um2            112,051.8 um2
outline limit                     120,600 um2              112,087 um2
lane outline                      150.336 x 104.76 um      139.536 x 104.76 um
lane columns, west side (x)       8.640, 167.616,          9.504, 158.544,
                                  329.616 um               307.584 um
lane rows, south side (y)         11.88, 128.52 um         11.88, 128.52 um
west strip, channel 1,            8.640, 8.640,            9.504, 9.504,
channel 2, east strip             11.664, 11.664 um        9.504, 9.936 um
south strip, spine, north strip   11.88 um each            11.88 um each
================================  =======================  =======================

Revision B cedes the strip from x = 457.056 um to x = 491.616 um over the
full height. It is 34.56 um wide, or 7.03% of the revision A width, since
the script rounds B's lane and channel widths to the lane grid and keeps B
within 93% of A. The west edge, the south edge and the height are those of
revision A.

The lanes of the north row are placed mirrored (MX), so that every lane
faces the spine with its input side. Each lane outline has a notch of
48.384 x 23.76 um in its south-west corner (north-west in the north row),
which is kept free of lane cells and lane wiring.

Keep-out
--------

The process and thermal monitor takes a keep-out of 30 x 30 um on the south
edge. It spans x = 172.044 to 202.044 um and y = 0 to 30 um in both
revisions. Its west side is at 35% of the revision A width, snapped down to
the placement grid. It lies in the notch of ``u_lane4``, the middle lane of
the south row, and the top's south strip passes it on the north side.

The block places no cells in the keep-out and routes no signal over it on
M1 to M7 (``flow/rast_top/keepout.tcl``). On M3 to M7 the routing blockage
reaches 0.2 um past the keep-out on its west, east and north sides, where the
supply straps end. Only the M8 and M9 supply mesh crosses it. The keep-out
is open to the south edge, so the monitor's own wires can enter it from
there.

Pins
----

Every signal pin is a shape of 0.084 by 0.024 um at the die edge, with its
long side across the edge, on M4 for the west and east edges and on M5 for
the north edge. The positions below are the
pin centres that ``flow/rast_top/pins.tcl`` gives, as read from the placed
top of revision A. The pin file in the hand-off is the reference.

=====  ======================  =====  ==========================  ==========  ==================================
Edge   Pins                    Layer  Position (um)               Pitch       Order
=====  ======================  =====  ==========================  ==========  ==================================
west   ``trap_shf_*`` (130)    M4     y = 123.564 to 173.100      0.384 um    ``valid``, ``ready``, ``data[0]``
                                                                              to ``data[127]``, going north
west   ``trap_abs_*`` (130)    M4     y = 121.596 to 72.060       0.384 um    ``valid``, ``ready``, ``data[0]``
                                                                              to ``data[127]``, going south
east   ``pixK_*`` (6 x 130)    M4     six bands, table below      0.24 um     ``ready``, ``valid``, ``data[0]``
                                                                              to ``data[127]``, away from the
                                                                              spine
north  41 pins                 M5     x = 172.524 to 199.404      0.672 um    ``clk``, ``rst_n``, ``scan_en``,
                                                                              ``scan_in[0]`` to ``[8]``,
                                                                              ``scan_out[0]`` to ``[8]``,
                                                                              ``ring_clk``, ``ring_rst_n``,
                                                                              ``ring_in_valid``,
                                                                              ``ring_in_data[0]`` to ``[7]``,
                                                                              ``ring_out_valid``,
                                                                              ``ring_out_data[0]`` to ``[7]``,
                                                                              going east
south  none
=====  ======================  =====  ==========================  ==========  ==================================

The east pins stand in six bands of 130, one for each pixel stream, which
move outward from the spine. The pitch is 0.24 um, and a few steps are 0.192
or 0.288 um where the nominal position falls between two M4 tracks.

======  ===================  ===================
Stream  First pin, y (um)    Last pin, y (um)
======  ===================  ===================
pix0    192.204              223.164
pix1    158.124              189.084
pix2    124.044              155.004
pix3    121.164              90.204
pix4    87.084               56.124
pix5    53.004               21.996
======  ===================  ===================

The north pins lie over the notch of ``u_lane1``, directly above the
keep-out's columns, so that they have the same coordinates in both
revisions. Their x range lies within the west 93% of the revision A width.

In revision B every north and west pin keeps its coordinates, the keep-out
is unchanged and the south edge still has no pins. The east pins move west
with the edge, by 34.56 um, and keep their order and their y coordinates.
The pin comparison in the hand-off of revision B checks this against the
routed pins of revision A.

The outside budgets of the ports are the specification's. They count from
the mean clock arrival at the block's registers, and every output comes
straight from a register. The block was timed with each input driven by a
``BUFx2_ASAP7_75t_R`` and each output loaded with 5 fF.

======================================  ==============  ==========  ==========
Ports                                   Clock           Max delay   Min delay
======================================  ==============  ==========  ==========
``trap_*``                              ``clk``         300 ps      0
``pix*``                                ``clk``         335 ps      0
``ring_in_*``, ``ring_out_*``           ``ring_clk``    5 ns        0
``scan_en``, ``scan_in``, ``scan_out``  shift clocks    3 ns        0
======================================  ==============  ==========  ==========

Clocks
------

==============  ==================  ==================  =======================================
Clock           Functional mode     Shift mode          Notes
==============  ==================  ==================  =======================================
``clk``         740.7 ps            10 ns               core, lanes and chains 0 to 7
``ring_clk``    10 ns               10 ns               ring node, configuration registers and
                                                        chain 8, asynchronous to ``clk``
==============  ==================  ==================  =======================================

Both clocks are timed with 22 ps of setup and 8 ps of hold uncertainty and a
5% derate, early and late, on cells and wires. The crossings between them are
synchronized inside the block, so you need no phase relation between the two.

``clk`` enters at its north pin (x = 172.524 um), over the notch of
``u_lane1`` in both revisions. The top tree runs down through the notch
column to the spine and along it to the six lane clock pins, each in the
middle of the spine side of its lane. Every lane has its own tree, and the
top tree balances each lane's clock pin against the lane's insertion delay,
which the lane's timing view gives. The tile buffers' clock pins hang on the
register tree of their lane.

The 1,328 port registers of the west edge (the trapezoid skid buffers and
ready registers, 542) and of the east edge (the merge's output, ready and
spare registers, 786) hang on one buffer in the middle of the north strip,
halfway between the two groups, and have a tree of their own, balanced as
one group with no skew on purpose. The core tree takes that buffer as one of
its sinks. The port budgets count from their mean arrival, so their
spread counts against the specification's port skew limit of 5% of the
period (37.0 ps). The top's Liberty views count every arc from the ``clk``
pin, so they include the insertion delay below, and you need not add it.

The figures in this table come from the clocks check of the full sign-off
run of release 1.0 (run R14), on the layouts that are handed off.

========  ======  ==================================  ==================================  =========
Revision  Corner  Insertion delay, ``clk`` pin to     Skew at the port registers,         Limit
                  the port registers (mean)           largest from the mean
========  ======  ==================================  ==================================  =========
A         SS      423.8 ps                            27.9 ps                             37.0 ps
A         TT      319.3 ps                            21.0 ps                             37.0 ps
A         FF      260.8 ps                            14.2 ps                             37.0 ps
B         SS      342.8 ps                            12.5 ps                             37.0 ps
B         TT      265.8 ps                            9.6 ps                              37.0 ps
B         FF      224.1 ps                            11.4 ps                             37.0 ps
========  ======  ==================================  ==================================  =========

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low, and both can be
asserted and released asynchronously at the pins. Each passes its own
two-stage reset synchronizer beside the north pins, which asserts and
releases at the second edge of its clock after the pin changes (in releases
1.0 to 2.0 and 3.0 it asserts at once). The core reset is then distributed
synchronously and registered once more in each lane. Every other register
that is reset has a synchronous reset, because the ASAP7 scan flops have no
asynchronous one, so a register clears only on an edge of its clock. You must therefore keep
both clocks running while a reset is low. Hold each reset pin low for at
least four rising edges of its clock.

Each reset acts alone. The full rules, with the cycles at which the ports
take transfers again, are in the section Resets of *Chagres-RAST interface*.

====================  ======================================================
Reset alone           Effect
====================  ======================================================
``rst_n``             The dispatcher, lanes, tile buffers, merge and error
                      flag are cleared, and every ready and pixel valid is
                      low. The ring keeps its registers and keeps
                      forwarding. After release the core fetches the
                      committed set again and raises its readies once the
                      set has reached the lanes, so you need not program it
                      again.
``ring_rst_n``        The ring registers return to their reset values, the
                      committed set becomes invalid and ring bytes are
                      ignored. The core keeps rendering with the set that it
                      holds. If a core reset follows before you commit a set
                      again, the core waits for that commit.
====================  ======================================================

Supply
------

The block takes VDD and VSS from the chip's bumps directly above it. Each
bump is a 16 um pad over an M9 strap of its own rail. On each rail the bumps
are 40 um apart in both directions, and the VSS array is offset from the VDD
array by 20 um in x and in y. The positions come from
``scripts/floorplan_sizes.py``, which centres the array on revision A.
Revision B keeps A's positions and drops the east column of each rail.

========  ========================================  ============  ============
Rail      Bump centres (um)                         Revision A    Revision B
========  ========================================  ============  ============
VDD       x = 15.808 + 40i, y = 12.58 + 40j         72 (12 x 6)   66 (11 x 6)
VSS       x = 35.808 + 40i, y = 32.58 + 40j         72 (12 x 6)   66 (11 x 6)
========  ========================================  ============  ============

The grid is built by ``flow/rast_lane/pdn.tcl`` in each lane and by
``flow/rast_top/pdn.tcl`` at the top. The M9 straps run from die edge to die
edge under the bumps. The lanes carry their supply pins on M6, and the top
drops onto them from M7.

=====  ==========  ===============================  ==============================
Layer  Width       Pitch                            Where
=====  ==========  ===============================  ==============================
M1     0.018 um    every row, doubled on M2         lanes and top rows
M5     0.12 um     1.35 um (lanes), 2.16 um (top)   lanes and channels
M6     0.288 um    2.7 um                           lanes (their supply pins) and
                                                    channels
M7     0.544 um    5.4 um                           whole block
M8     1.6 um      10.8 um                          whole block
M9     3.2 um      40 um on each rail               under the bumps
=====  ==========  ===============================  ==============================

The specification allows a static drop of 3% of the supply on each rail.
Because the drops of the two levels add, the 3% is shared out. The top may
drop 2.4% from the bumps to the lanes' M6 pins and to its own cells, and a
lane may drop 0.6% from its M6 pins to its cells. Sign-off measures each
share at TT with the workload's activity, with each tile buffer taken as
3 mW.

==========  ======  =============  =============  ================================
Level       Share   Revision A     Revision B     Run
==========  ======  =============  =============  ================================
top         2.4%    2.13%          2.11%          R14
lane        0.6%    0.27%          0.32%          R14
==========  ======  =============  =============  ================================

The top's figure assumes that every bump is present at the position above
and holds the nominal supply. Sign-off feeds each pad at four points on its
M9 strap, 4 um apart along it, and sees nothing above the bump. Any drop in
the bumps, the package or the chip's own supply network is outside the 3%,
and you must budget it at the chip. A missing or moved bump raises the drop
around it, and the figure then no longer holds. The lane's figure is measured
in the lane's own run with its M6 pins as ideal sources. The workload's
power is 418.9 mW for revision A and 419.1 mW for revision B (R14). All of
these figures are estimates, as explained below.

Scan
----

The block has nine scan chains, stitched by location after the first
placement (``flow/common/scan_stitch.tcl`` in the lane,
``flow/rast_top/scan_stitch.tcl`` at the top). Each lane has eight chains of
1,012 scan flops (8,096 registers, R08). Chain *i* of the top (0 to 7) runs
from ``scan_in[i]`` through a segment of the top's core flops and then
through chain *i* of ``u_lane0`` to ``u_lane5`` in turn, to ``scan_out[i]``.
Chain 8 covers the ring domain alone. The lengths below are those of the
stitch reports (``scan_chains.txt``) of the placed lane and top of
revision A.

=====  ==============  ==================  ================  ==============
Chain  Clock           Top segment         Lanes             Length
=====  ==============  ==================  ================  ==============
0      ``clk``         873 flops           6 x 1,012 flops   6,945 flops
1-7    ``clk``         874 flops           6 x 1,012 flops   6,946 flops
8      ``ring_clk``    239 flops           none              239 flops
=====  ==============  ==================  ================  ==============

A lockup latch (``scan_lockup_<chain>_<lane>``, a latch open while ``clk``
is low) sits between each lane and the next on chains 0 to 7, five to a
chain. It holds the bit for half a cycle, so the clock skew between lanes
cannot break hold in shift, and it adds no shift cycle. Every scan flop feeds
the next from its inverted output, so take the polarity of each chain from
the hand-off netlist. The stages of the synchronizers are on no chain.

Shift runs at 100 MHz on both clocks, so loading the longest chain takes
6,946 cycles. In the functional mode ``scan_en`` must be held at 0, which the
timing assumes. In the shift mode it is timed against ``clk`` within the
3 ns budget above, like ``scan_in`` and ``scan_out``. Its paths into the ring
domain's flops are only bounded to 10 ns and are not timed against
``ring_clk``, so change ``scan_en`` at least one ``ring_clk`` period before
the first ``ring_clk`` edge that must see it.

Revision B is built from the scan-inserted netlist of revision A. It has the
same chains, in the same order, with the same lockup latches, so one test
program serves both revisions. Only its placement, clock tree and routing
are its own.

Hand-off views
--------------

``make handoff REVISION=a`` and ``make handoff REVISION=b`` build the views
of each revision into ``build/handoff-a/`` and ``build/handoff-b/`` from the
routed layouts of both levels. Nothing in them is committed. The guide
*Chagres-RAST hand-off views* says how each is written and what to allow for
when you time from them, and ``make check-liberty`` holds the block's
Liberty views to its routed layout at each corner.

===============================  ===========  ===================================================
View                             Level        Contents
===============================  ===========  ===================================================
GDS                              block        the whole block, with the six lanes' layout merged
GDS                              lane         the lane of the same revision
LEF                              block        outline, signal pins with layers and coordinates,
                                              obstructions on M1 to M7 (the keep-out among
                                              them), VDD and VSS pins on M9
Liberty                          block        SS, TT and FF, each written in a session of its
                                              own, with ``scan_en`` free (estimates)
netlist                          both         routed and scan-inserted, with the lockup latches
SPEF                             both         one for each level, which serves every corner,
                                              since ASAP7 has one set of extraction rules
SDC                              both         ``func`` and ``shift`` modes
pin file                         both         name, direction, layer, edge, x and y of each pin
pin comparison                   block, B     B's routed pins against A's, with a summary line
                                              and a table of any difference
timing reports                   both, flat   setup at SS and hold at FF in both modes, and the
                                              block timed flat with its lanes
IR report                        both         worst drop and worst points on each rail,
                                              vectorless and so far above the workload's
                                              power (an upper bound); the drop that is
                                              signed off is sign-off's, at workload power
congestion report                both         global routing use and overflow by layer
===============================  ===========  ===================================================

Estimates
---------

The tile buffers (``fakeregfile_128x64``, four in each lane) have a
typical-only timing model. Sign-off derates them by 10% at SS and FF instead
of 5%, and takes each as 3 mW of power. Every figure that rests on them is
an estimate: the Liberty views of both levels, the timing of paths into and
out of the tile buffers, the power of the block, and the IR drop at both
levels.

Release 1.1
-----------

Release 1.1 changes the blend's rounding of ties (*Chagres-RAST interface*,
section Blend) by a functional ECO on the routed lanes. For integration:

* Ports, pins, outline, LEF abstracts, cycle counts, throughput, the ring
  and the clocks are those of release 1.0. The top's netlist, placement and
  routing are unchanged; only the lanes' contents differ.
* Each lane gains 342 cells and loses 2 (run R17). Cells at all levels:
  315,519, against 314,703.
* Pixels differ from release 1.0 only where a blend sum is an exact tie
  whose lower neighbour is even: the result is then one lower, in the lowest
  bit of a pixel half, unless saturation makes the two equal.
* The views of release 1.1 are built by ``make handoff-eco`` into
  ``build/handoff-1.1-a`` and ``-b`` (*Chagres-RAST hand-off views*,
  section Release 1.1). Take the lane's and the top's Liberty views of the
  same release: the top's views of 1.1 are written again with the ECO
  lanes.
* Timing of 1.1 (run R17): flat setup +17.2 ps (A) and +11.7 ps (B) at SS,
  hold +7.0 ps and +8.3 ps at FF; the top's own figures are those of 1.0.

Release 1.2
-----------

Release 1.2 adds spare cells for a later change in the metal layers alone.
For integration:

* Ports, pins, outline, abstracts, function and timing budgets are those of
  release 1.1. No cell of 1.1 moved, and its netlist and clock tree are
  unchanged. Each lane holds 550 spare cells in 50 groups, and the top 418
  in 38, named ``spare_gNN_KIND`` (section Spare cells of *Chagres-RAST
  design plan*). Their inputs are tied low through each group's ``TIELO``
  and their outputs are open, so the netlists of 1.2 are proved equal to
  those of 1.1's RTL.
* A later metal change uses the spares of the level that it changes. The
  top's spine holds no spare, and its cells lie up to 84 um from a group.
* The views of release 1.2 are built by ``make handoff-spare`` into
  ``build/handoff-1.2-a`` and ``-b`` (*Chagres-RAST hand-off views*,
  section Release 1.2).

Release 1.3
-----------

Release 1.3 adds the commit overrun flag to the top in metal alone, on the
base layers of release 1.2. For integration:

* Register map: ``STATUS`` bit 4 is the sticky commit overrun flag, and a
  ``CONTROL`` write with bit 1 set clears it (*Chagres-RAST interface*,
  sections Transmission sets and Configuration ring). Bit 1 of a
  ``CONTROL`` write, which releases 1.0 to 1.2 ignore, now clears the flag.
  A core reset leaves the flag, a ring reset clears it. The flag does not report
  a set that has crossed and is replaced before the lanes apply it.
* Pins, pin order, outline, the LEF abstract, the lanes and their views are
  those of release 1.2, and B's pins still match A's off the east edge.
* Timing views: the top's Liberty is written again from its layout of 1.3.
  Its ``clk`` arcs are those of 1.2 within 0.6 ps. The ``ring_*`` paths
  inside lost up to 83.5 ps of their 4 ns of slack, and the port budgets
  of 5 ns are unchanged.
* Mask set: the top's GDS differs from release 1.2's on M1 to M7 and V1 to
  V6, and on no base layer, M8 or M9. A metal respin of the top orders
  these 13 masks. The lane's GDS is unchanged.
* Scan: the flag's flop is on no chain, so the chains, their lengths and
  their patterns are those of release 1.2.
* The views of release 1.3 are built by ``make handoff-metal`` into
  ``build/handoff-1.3-a`` and ``-b`` (*Chagres-RAST hand-off views*,
  section Release 1.3).

Release 2.1
-----------

Release 2.1 repairs release 2.0 at 1.35 GHz in both revisions. It is
commit ``e690454``, made by the release run R31, in which its lanes and
tops are signed off with ``--release`` (runs R27 to R31). What changes for
integration:

* Rate: the block keeps the tile rate of *Chagres-RAST interface* (section
  Tile buffers and rates) for every tile within the stated limits, where
  release 2.0 could take up to 401 cycles a column, except tiles that also
  hold trapezoids that cover nothing. Those can miss it, by 13 cycles a
  column in the rate bench's case (run R29), as that section states. The input contract's
  rule 2 allows runs of up to 84 records to one lane.
* Resets: each reset pin now asserts through its synchronizer, so a domain
  enters reset at the third edge of its clock after the pin falls, where
  release 2.0 cleared its outputs from the first edge. Both clocks must run
  while a reset pin is low, and each pin must stay low for at least four
  edges of its clock. A ring reset can no longer send a mixed transmission
  set to the lanes.
* Outline, pins and supply: the block grows, because each lane holds two
  tiles' records and its record FIFOs are four more register files, 48 in
  the block. The outline is 584.928 x 294.84 um in revision A and 543.888 x
  294.84 um in revision B (92.98% of A), with the keep-out at x = 204.714 to
  234.714 um and y = 0 to 30 um. The pins keep their edges and their order,
  and every pin moves with the edges. Revision B's pins keep revision A's
  coordinates off the east edge (``make repair-check-pins``). The bump
  array grows to 105 VDD and 98 VSS bumps in revision A (98 and 91 in B) at
  the same 40 um pitch. Under each bump the top's M9 is six straps of 2 um,
  3.1 um apart between centres and 17.5 um across (one strap of 3.2 um
  before), and these straps are the abstract's supply pins.
* Timing views: every view of lane and top is new. The lanes' clock trees
  give 172.5 ps (A) and 174.6 ps (B) of insertion at SS; lane A meets setup
  at SS by +10.4 ps and hold at FF by +4.4 ps, lane B by +7.1 ps and
  +6.6 ps. Latencies inside the lane do not change: buffer read to
  registered lane output stays 5 cycles.
* Scan: each lane holds 10,948 scan flops in eight chains of 1,368 and
  1,369. Top chains 0 to 7 hold 878 or 879 top flops each, 9,086 or 9,093
  flops in all through the six lanes, and chain 8 holds 240. Every pattern
  must be generated again from the 2.1 netlists. The spares are on no
  chain.
* Power and IR: a lane draws 114.5 mW (A) and 114.7 mW (B) in the
  workload, against 64.9 mW in release 1.2, and drops 0.28% against its
  share of 0.6%. The tops draw 718.1 mW (A) and 719.0 mW (B) and drop
  1.99% and 2.23% against 2.4%, fed at every strap under the bumps. Top A
  meets setup at SS by +14.6 ps and hold at FF by +8.7 ps, top B by
  +5.8 ps and +10.9 ps (run R29).
* Flat timing: the tops meet setup at SS flat with their lanes by +1.5 ps
  (A) and +2.5 ps (B), and hold at FF by +7.9 and +8.9 ps. Lane B lifts
  seven cells of one trimmer path to SL, which top B's flat timing missed
  by 1.5 ps at R29's layouts (run R30); its GDS differs from R29's in those
  cells' threshold voltage alone, and its views and abstract do not
  change. The top's timing views pass the project's Liberty check against
  the routed tops in both revisions; the lanes' own views fail it at a
  40 ps input slew by up to 3.96 ps (run R29), while the flat timing,
  which reads the lanes' netlists, leaves 59 ps or more on every path into
  a lane.
* The views of release 2.1 are built by ``make handoff-repair`` into
  ``build/handoff-2.1-a`` and ``-b``.

Release 3.0, in progress
------------------------

Release 3.0 is the 1.5 GHz speed grade of the block, in both revisions.
It is not released, and the figures below are of the layouts of run R26,
which is no release run. For integration:

* Pins, pin order, outline and keep-out are those of release 2.0 in each
  revision. The layouts' pins are compared with release 2.0's pin files
  (``tests/cases/pins_2_0``), and B's top with A's.
* Function and latencies do not change: no stage is added, buffer read to
  registered lane output stays 5 cycles, and the register map, resets and
  transmission sets are as *Chagres-RAST interface* gives them.
* Clock: ``clk`` runs at 1.5 GHz (666.6 ps). The lanes' clock trees give
  about 154 ps of insertion at SS (149 ps in lane B), and the tops' trees
  are balanced against it.
* Timing views: every view of lane and top is new, written from the 3.0
  layouts and the grade's constraints (``constraints/rast_*_1500_*.sdc``).
  Lane A meets setup at SS by +15.9 ps and hold at FF by +6.7 ps, lane B by
  +16.8 ps and +8.3 ps.
* Scan: each lane holds 7,696 scan flops where release 2.0's held 8,096, in
  eight chains of 962 (1,012 before). Top chains 0 to 7 hold 874 top flops
  each and 6,646 flops in all (6,946 before), and chain 8 holds 240. Every
  pattern must be generated again from the 3.0 netlists. The spares are on
  no chain.
* Power and IR: a lane draws 70.1 mW (A) and 69.4 mW (B) in the workload at
  666.6 ps, against 64.9 mW at 740.7 ps, and drops 0.32% and 0.30% against
  the grade's share of 0.5%. The tops' figures come with their sign-off.
* The views of release 3.0 are built by ``make handoff-grade`` into
  ``build/handoff-3.0-a`` and ``-b``.

Release 2.0
-----------

Release 2.0 lays out the top of both revisions again from new RTL, on the
lanes of release 1.2, in the same outline and with the same pins. For
integration:

* Pins, pin order, outline and keep-out are those of release 1.3 in each
  revision, compared pin by pin, and B's pins still match A's off the east
  edge. The LEF abstract of the top is written again with the same pins.
  The lanes, their GDS and their views are those of release 1.2.
* Register map: ``STATUS`` bit 1 now also stays set while the core holds a
  set that waits for the lanes and another set has been committed. Such a
  set waits in the ring node, and a newer commit replaces it there and sets
  the commit overrun flag (bit 4), so the flag now covers every set lost. A
  host that waits on bit 1 must keep sending the tile columns of the set in
  the lanes (*Chagres-RAST interface*, section Transmission sets). After a
  core reset the core renders with the set committed last (section
  Resets). Bit 1 clears at the sixth to eighth ``ring_clk`` edge after the
  core sends its set to the lanes.
* Timing views: the top's Liberty, netlist, SPEF and SDC are new, from the
  new layout. Setup at SS of top A is +16.3 ps and the worst hold at FF is
  +2.8 ps, on ``scan_en`` in the shift mode (run R23).
* Scan: the overrun flag is now synthesized logic on chain 8, the
  ``ring_clk`` chain, which grows from 239 to 240 registers, and the
  crossing's ``room`` register takes chain 0 from 6,945 to 6,946 (run R23).
  The chains are stitched again by location in the new layout, so every
  pattern must be generated again from the hand-off netlist. The spares
  are on no chain.
* Mask set: every mask of the top is new. The lane's GDS is unchanged.
* The views of release 2.0 are built by ``make handoff-respin`` into
  ``build/handoff-2.0-a`` and ``-b``.

Known limits
------------

Both levels of both revisions of both releases pass the whole sign-off
with the release bars (run R17), and ``signoff/pending`` is empty. The
figures below are release 1.0's; release 1.1's differ only in the flat
timing given above. What you should know of the margins and of
the estimates:

==========================  ==============================================  =======
Item                        Figure and state                                Run
==========================  ==============================================  =======
hold at FF, top A           +1.7 ps, on ``scan_in[3]`` into the first        R14
                            register of chain 3, timed from the mean clock
                            arrival at the port registers. Revision B has
                            +11.3 ps. Keep the ``scan_in`` minimum input
                            delay at 0 ps or more.
port skew, top A            27.9 ps at SS against 37.0 ps, on a merge        R14
                            spare register
flat timing                 setup +15.0 ps (A) and +11.4 ps (B) at SS,       R14
                            hold +7.0 ps and +8.2 ps at FF, the top timed
                            with the lanes' own netlists
tile buffer model           Typical only, so the figures listed under       R08,
                            Estimates are estimates.                        R14
TT corner                   Timed by sign-off only; the flow repairs at SS  R14
                            and FF.
==========================  ==============================================  =======
