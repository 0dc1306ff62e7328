Chagres-RAST design plan
========================

Chagres-RAST renders the reference image of one sensor swath for die-to-database
reticle inspection. It takes shifter and absorber trapezoids of an attenuated
phase-shift mask, rasterizes both layers into 8-bit coverage and blends the two
coverages into a complex transmission for each pixel. The block is built in
ASAP7 at 1.35 GHz as six hardened copies of the render lane ``rast_lane``
(instances ``u_lane0`` to ``u_lane5``) and the top logic ``rast_top``. It is
delivered in two revisions. Revision A has the full outline, and revision B
cedes a strip of 7% of the width along the east edge.

The record format, coverage and blend arithmetic, pixel order, ports, ring
registers, resets, credits and merge are specified in *Chagres-RAST
interface*, and they are not repeated here.

Names
-----

The sign-off configurations, constraints and scripts use these names.

================  ==============================================================
Item              Name
================  ==============================================================
levels            ``rast_lane`` (hardened), ``rast_top``
revisions         variant ``revision`` = ``a`` or ``b`` (``rast_top-a``, ``rast_lane-b``)
core clock        ``clk``, 740.7 ps
ring clock        ``ring_clk``, 10 ns, asynchronous to ``clk``
resets            ``rst_n`` (core), ``ring_rst_n`` (ring), asynchronous at the top pins
modes             ``func`` (``scan_en`` held at 0), ``shift`` (scan shift at 10 ns)
corners           SS (0.63 V, 100 C) for setup, FF for hold, TT for power and IR
sizing parameter  ``COLUMNS``, pixel columns per lane per cycle
================  ==============================================================

Data flow
---------

Both trapezoid streams enter at the west edge. Each record names its tile
row (the lane) and its tile column. The input stage checks the column order
of each stream and lane, and it holds a record that must wait. The
dispatcher then sends it over a broadcast bus on the spine, one bus per layer,
with a valid for each lane. Flow control toward the lanes uses credits, so no
ready signal crosses the die combinationally. The rules that the source must
keep, and the conditions under which a record is held, are given in the
sections Input contract and Dispatch, credits and release of *Chagres-RAST
interface*.

In a lane, each layer has an input FIFO, span walker, edge evaluator,
clip array and accumulator. The two layers write separate tile buffers. When
a tile is complete on both layers, the drain reads both coverages at the same
address, the blend turns them into pixels, and the lane output FIFO sends
128-bit words to the top. The output slices carry the words through the
strips to the merge at the east edge, which keeps the six pixel streams
aligned by word count and drives them from registers at the pins.

The ring node on ``ring_clk`` stages the transmissions. A commit crosses into
the core as one set, and the top sends it to the lanes tagged with the tile
column from which it applies. Each lane switches when its drain starts that
column.

Render lane
-----------

The lane contains the following units. The stage counts are those of the
pipeline at 740.7 ps with ``COLUMNS`` = 4.

==================  =====  ===================================================  ===========
Unit                Count  Function                                             Stages
==================  =====  ===================================================  ===========
input FIFO          2      records of one layer, 8 entries (84 from release     in and out
                           2.1), credit pulses
                                                                                registered
span walker         2      steps a trapezoid over its pixel rows in the tile,   3
                           then over the groups of ``COLUMNS`` columns that
                           its edges touch, one span a cycle
edge evaluator      2      left and right edge of each of the 16 subrows of     2
                           the row, advanced by the slopes once a row
clip array          2      16 subrows by ``COLUMNS`` clipped widths, summed     3
                           per column and saturated to 8 bits
accumulator         2      saturating add into the filling buffer, with         1 (loop)
                           same-address bypass
tile buffer         4      ``fakeregfile_128x64`` two-port macro behind the     1 (read)
                           wrapper ``rast_tile_ram``
drain               1      reads both layers at one address, unwritten words    1
                           as zero, then hands out groups of ``COLUMNS``
                           pixels
blend               1      ``COLUMNS`` pixels a cycle, constants from the       2
                           applied set
word packer         1      gathers groups into 128-bit words when ``COLUMNS``   0
                           is below 4
output FIFO         1      8 words, 128-bit valid/ready toward the top          1
==================  =====  ===================================================  ===========

Fill rate
~~~~~~~~~

A tile is 32 pixel rows of 32 columns, and a row is 4 words of 8 pixels.
A group of ``COLUMNS`` pixels never straddles a word, so a word takes
ceil(8 / ``COLUMNS``) spans and a trapezoid that covers the whole tile takes
128 x ceil(8 / ``COLUMNS``) spans. For ``COLUMNS`` = 4 or 2 this is
1,024 / ``COLUMNS``, and a lane finishes a tile every 1,024 / ``COLUMNS``
cycles while each layer has at most that many spans in it. At ``COLUMNS`` = 4
the tile period is 256 cycles.

The record stream is shared by six lanes and carries end-of-tile records too,
so the rate also needs 6(T + 1) <= 1,024 / ``COLUMNS`` for T trapezoids per
tile and layer. At ``COLUMNS`` = 4 that allows 41 trapezoids, or at least
6.24 spans per trapezoid (256 / 41) for a tile that is filled edge to edge.

Spans of the next tile follow the last spans of the previous one into the
pipeline with a buffer tag, so the swap between tiles costs no cycle.

Tile buffers and drain
~~~~~~~~~~~~~~~~~~~~~~

A tile of one layer is 1,024 coverage bytes, which is 128 words of 64 bits.
One ``fakeregfile_128x64`` therefore holds one tile of one layer, and the
lane has four, two for each layer. The four macros add 1,124 um2 to the lane
area.

Each buffer has one written flag per word, 128 flops, cleared by the core
reset. The first touch of a word in a tile reads as zero, and the drain
reads an unwritten word as zero, so no clearing writes are made and a reset
empties all buffers in one cycle.

The drain starts on the edge after the last write of the tile and reads one
word of both layers every ceil(8 / ``COLUMNS``) cycles, so a tile drains in
the same time that the next one takes to fill. A read is issued only when the
output FIFO has room for the words that it yields, so no word waits inside
the pipeline. A buffer is refilled only after the drain has read its last
word. Each macro has one read and one write port, and the accumulator needs
both while it fills, so a buffer cannot be drained and filled at the same
time.

From the read of a word to the lane output takes 5 cycles: the macro read,
the capture of both words, the two blend stages and the output FIFO head.
The budget is 6 cycles, so one stage is spare.

Accumulate loop
~~~~~~~~~~~~~~~

The accumulator reads a word, adds the new coverage with saturation and writes
it back in one cycle, with a bypass for a span that touches the word written
in the cycle before. This loop is the tightest path in the lane. The macro
has a typical-only timing view, so its figures are derated by 10% and the
budget below is an estimate.

=============================================  ==========
Item                                           ps
=============================================  ==========
clock period                                   740.7
setup uncertainty                              -22
macro clock to output (218 typical, derated)   -240
macro write-data setup (derated)               -55
remaining                                      423.7
5% late derate on the logic                    about -21
left for the bypass select, add and wire       about 400
=============================================  ==========

Because 400 ps leaves little room for wire, the accumulators are placed
against the pins of their macros. The clip array is bound by wire rather than
logic, because both edges of each subrow fan out to all columns. It is
placed as a compact block between the walker and the accumulators.

Clock gating
~~~~~~~~~~~~

The design has no clock gates. The decision rests on the power of the routed
lane of revision A in its workload at TT (run R12), which sign-off gives in
these groups:

=====================  =========  ========
Group                  Power      Share
=====================  =========  ========
tile buffers           41.7 mW    64%
registers              13.8 mW    21%
clock network          6.0 mW     9%
combinational logic    3.4 mW     5%
lane                   64.9 mW    100%
=====================  =========  ========

The tile buffer figure is an estimate. It is the clock power of the macro's
typical-only model (7.4 mW each, charged on every edge of both clock pins
whether or not the buffer is accessed) plus the 3 mW that the sign-off
limits add to each macro, as they do for the IR analysis. With the specification's 3 mW a macro alone, the
lane would draw 35.2 mW and the buffers would take 34% of it.

The registers and the clock network together take 19.8 mW. Of the registers,
the ones that hold data over many cycles (the entries of the input FIFOs, the
span walker's row queues and the output FIFO, and the written flags) are
3,606 of the 8,096 flops and draw 5.8 mW. With their share of the clock
network, gating them could save at most 8.4 mW, 13% of the lane, and less in
practice, because each entry is clocked in the cycles that write it and the
gates draw power of their own. Against that, a gated branch adds skew and an
enable path at 740.7 ps, where the lane closes with 15.8 ps of setup slack
(run R08).
The specification sets no power limit, so the lanes are not gated. If the
chip gives the block a power budget, this saving (at most about 50 mW for
six lanes) is the first to take, with the gates behind a wrapper.

Top logic
---------

================================  =============================================
Unit                              Function
================================  =============================================
input stage and dispatcher        skid buffers at the trapezoid pins, column
                                  checks, lane decode, release and credit
                                  counters, error flag
spine slices                      one register slice per lane column on each
                                  layer bus, so that no path spans more than
                                  one lane column
ring node and configuration       ``ring_clk`` domain, staged and committed
                                  sets, the committed-set valid bit
configuration crossing            one request/acknowledge handshake per set,
                                  behind the synchronizer wrapper
reset synchronizers               one per domain, the core reset registered
                                  once more in each lane
output slices                     two-entry skid buffers, one per lane column
merge                             joins the six streams, output buffers
                                  registered at the east pins
================================  =============================================

The dispatcher holds a credit counter for each lane and layer, set to the
input FIFO depth of 8 (84 from release 2.1, whose section gives the count). The credit round trip to the far lane column is about
10 cycles. In steady interleaved traffic a lane takes one record in six
cycles, so two credits cover the round trip and the remaining six allow a
short run of records to one lane.

A committed set is sent to the lanes only after all of them have applied the
previous one. It is tagged when it is sent, and it travels through the same
number of register stages as the records, so no record of the tagged column
can overtake it. The rules that you can observe, including what happens after
each reset, are given in the sections Transmission sets and Resets of
*Chagres-RAST interface*.

Synchronizers sit behind wrappers (``rast_sync`` and ``rast_reset_sync``).
The design has no clock gates, for the reason given under Clock gating.

Sizing parameter
----------------

``COLUMNS`` sets how many pixel columns a lane fills and blends per cycle. It
is planned at 4 and accepted from 2 to 4. It scales the clip array
(16 x ``COLUMNS`` widths per layer), the accumulator data path and the blend,
and it sets the tile period. The machine signs off about 110,000 synthesized
cells in one level. The limits are 96,000 cells for a lane and 56,000 for the
top, twice the estimates of 48,000 and 28,000. If a lane synthesizes above
the practical ceiling, ``COLUMNS`` is lowered.

``COLUMNS`` = 3 is legal but does not meet the rate goal. A word then takes
a group of three, a group of three and a group of two, so a tile takes 384
cycles to fill and to drain, which is 112.5% of 1,024 / 3. You should
therefore choose 4 or 2.

The value follows the first synthesis of the full design (run R01 in
``runs/``), which gave 45,695 lane cells at ``COLUMNS`` = 4, the nearest to
the 48,000 estimate that the range allows. ``COLUMNS`` therefore stays at 4.
The frozen RTL, with the timing fixes and the span walker's row queue, gives
the counts below (runs R08 and the synthesis of the same RTL with
``LANE_COLUMNS=2``). Six lanes and the top come to about 316,000 cells.

===========  ==========  ==========================  ====================
``COLUMNS``  Lane cells  Top cells, lanes excluded   Tile period (cycles)
===========  ==========  ==========================  ====================
4            49,018      21,686                      256
2            44,956      21,686                      512
===========  ==========  ==========================  ====================

Floorplan
---------

The die is a rectangle of about 2:1. The six lanes stand in two rows of three
on either side of a spine that runs from west to east. ``u_lane0`` to
``u_lane2`` form the north row and ``u_lane3`` to ``u_lane5`` the south row,
counted from the west. The north row is mirrored (MX), so that the input
side of each lane faces the spine and its output side faces the die edge.

=====================  ==========================================================
Region                 Contents
=====================  ==========================================================
west strip             input stage, dispatcher and the trapezoid pins
spine                  record buses, credits, configuration, clock trunk
north and south strip  lane outputs travelling east, output slices
channels 1 and 2       clock and scan links between lane columns
east strip             merge, output buffers and the pixel pins
lane notches           the monitor keep-out in ``u_lane4``, top logic elsewhere
=====================  ==========================================================

Every strip and channel is at most 12 um wide.

Pins
~~~~

The trapezoid pins are on the west edge, the shifter stream above the middle
of the spine and the absorber stream below it. The pixel pins are on the east
edge in bands that move outward from the spine, ``pix0`` at the north and
``pix5`` at the south. The clock, reset, scan and ring pins are on the north
edge, in the columns above the keep-out, so that they have the same
coordinates in both revisions. The south edge has no pins.

On a lane, the record, configuration, reset, scan and clock pins are on the
spine side, with the shifter record over the west half, the absorber record
over the east half and ``clk`` in the middle. The pixel pins are in the
middle of the output side.

Notched lane outline
~~~~~~~~~~~~~~~~~~~~

The keep-out for the process and thermal monitor is 30 x 30 um on the south
edge, with its west side at 35% of the revision A width. It falls inside the
middle lane column, near its west end, so it cannot sit in a 12 um channel. A
monitor column between rectangular lanes would leave a gap of about 76 um
through both rows, and no die width closes it (finding SR-6 in *Chagres-RAST
design review*).

The lane outline therefore has a notch, a corner that is kept free of cells
and of lane wiring on M1 to M6. The notch is in the south-west corner of the
lane, and in the south row it holds the keep-out in ``u_lane4``. Because the
six lanes are copies of one block, all of them have the notch. In the
mirrored north row it is at the north-west corner. The top blocks placement,
and routing on M1 to M7, over the keep-out. The south strip passes the
keep-out on its north side, through the notch of ``u_lane4``.

The top rows stop at the lane outlines, so the other five notches hold no
top cells in this floorplan. They remain available for top logic if a strip
becomes crowded.

The tile buffers of the lane, with their halos, must lie clear of the notch,
because the notch of ``u_lane4`` carries the south strip past the keep-out.

Sizes
~~~~~

The sizes are derived by ``scripts/floorplan_sizes.py`` from the latest lane
synthesis. ``make sizes`` runs it and writes both the settings that the
layout scripts read (``flow/floorplan_sizes.mk``) and the tables below, so
the tables and the layout always show the same sizes. Run it again whenever
the lane's area changes. ``make check-sizes`` fails when either committed
file differs from what the script gives.

The standard cell area of the lane is the synthesized area plus the growth of
every flop into a scan flop and the taps and end caps. The lane cell area L
adds the four tile buffers. A lane outline holds L at the utilization u of
its revision, plus the notch, so its width is w = (L / u + notch area) / h
for a lane height h that both revisions share.

The die height is three strips (south strip, spine and north strip) at their
12 um cap on the row grid, 11.88 um, plus two lanes, H = 35.64 + 2h.
Revision A fills its width with three lanes and the four vertical channels.
Revision B must hold three lanes at 65% within 93% of the revision A width,
with no channel wider than 12 um, because it keeps the die height and the
west edge. The lane widths of A and B differ by 65 / 60, and the die widths
differ by 1 / 0.93, two ratios that lie close together, so one lane height
serves both revisions with channels just under 12 um. Of the heights that
keep the keep-out inside the notch of ``u_lane4`` in both revisions, with at
least 4 um on each side, the script takes the one whose die is closest to
2:1.

.. include:: floorplan_sizes.rst

The lane rows give the y of each row's lower edge. The north row is mirrored,
so its lanes have their notch at the north-west corner.

Channel routing
~~~~~~~~~~~~~~~

The strip widths are checked against the nets that they carry. The last
table above counts the signal tracks of the layers that run along each strip
(M2, M4 and M6 for the horizontal strips, M3, M5 and M7 for the east strip)
before the power straps take their share.

The spine carries both record buses (256 nets), the valids and credits of
the six lanes (24), the configuration broadcast (82), the lane busy flags,
the resets and the scan links. A strip carries the three output streams of
its row (3 x 130 nets) at its east end, and the east strip carries them to
the pins. Only the output of ``u_lane3`` passes the keep-out, and it turns
down again within the east margin of the notch, which is narrowest in
revision B. The output buffers of the merge are about 1,540 scan flops,
about 560 um2, which is 23% of the east strip in revision B.

Lane macros
~~~~~~~~~~~

The four tile buffers form a 2 x 2 cluster in the middle of the lane. The
shifter pair stands west of the absorber pair, and the shifter column is
flipped so that the pins of all four face a shared logic channel, where the
accumulators and the read registers of the blend are placed. Buffer 1 stands
over buffer 0. The channel is 21.6 um wide, so it keeps 19.44 um of rows
inside the 1.08 um macro halos, more than the 14 um needed for taps. The
cluster is 38.32 x 69.36 um.

The cluster is centred in the lane, but it starts no closer to the west edge
than the notch width plus the halo (49.464 um), and the macro script moves it
east where a narrow lane would bring it closer. At the present lane widths
the centred cluster clears the notch in both revisions, starting at 56.052 um
in A and 50.652 um in B.

Power grid and IR drop
----------------------

Lanes route signals on M1 to M6 and carry their supply pins on M6. Inside the
lane, M1 rails are strapped on M5 and M6, also over the macros, whose supply
pins are on M4. The top routes signals on M1 to M7 and adds an M8 and M9
mesh for power only, with M7 to M9 stacks down to the lane pins.

The static IR limit of 3% per rail is shared between the levels, because
their drops add. A lane may drop 0.6% over its M6 mesh, and the top may drop
2.4% from the bumps to the lane pins and the top cells. Each macro is taken
as 3 mW in the IR analysis.

A lane draws about 3.5 W/mm2, and its macro cluster more (12 mW in about
2,000 um2). The block is fed from the bumps of the chip, 40 um apart on each
rail, with VDD and VSS offset by 20 um and each bump a 16 um pad over the M9
straps. Revision A has 72 VDD and 72 VSS bumps over it, and revision B 66
of each. The sign-off IR analysis takes these pads as sources. The pitch is
derived from the reference point of finding DR-9 in *Chagres-RAST design
review* (1.3% at 1.6 W/mm2 with pads 50 um apart). The drop grows with power
density and with the square of the pitch, so 3.5 W/mm2 gives about 2.8% at
50 um and about 1.8% at 40 um, against the top share of 2.4%. This is an
estimate until the first IR run.

The IR run at 3 mW a macro is made on the first placed lane, before its
floorplan is frozen. If the 2 x 2 macro cluster fails it, the shifter and
absorber pairs are moved apart and the read data of the far pair is
registered once more. That stage takes the spare cycle of the read-to-output
budget.

Spare cells
-----------

Each level carries spare cells, so that a small logic fix found after the
base layers are released can be made in the metal layers alone. They stand in groups of 11
cells in one row (4.644 um, 1.254 um2), and a fix uses the nearest group.

=========  ==========================  =====  =============================================
Kind       Cell                        Vt     Typical use
=========  ==========================  =====  =============================================
state      ``SDFHx1_ASAP7_75t_R``      RVT    a new state bit, a signal held or delayed
inversion  ``INVx2_ASAP7_75t_SL``      SLVT   a wrong polarity, the select of the mux
two-input  ``NAND2x1_ASAP7_75t_SL``,   SLVT   a missed enable or qualifier, a zero detect,
           ``NOR2x1_ASAP7_75t_SL``            a half-adder carry
and-or     ``AO21x1_ASAP7_75t_SL``     SLVT   a term added to a set or an enable
or-and     ``OA21x2_ASAP7_75t_SL``     SLVT   a term added to a hold or a clear
mux        ``AO22x1_ASAP7_75t_SL``     SLVT   a choice of two values
xor        ``XOR2x1_ASAP7_75t_SL``     SLVT   the sum of an arithmetic bit, a compare bit
buffer     ``BUFx2_ASAP7_75t_SL``      SLVT   a net repowered or shielded from a new load
ties       ``TIEHIx1_ASAP7_75t_R``,    RVT    the group's constant one and zero
           ``TIELOx1_ASAP7_75t_R``
=========  ==========================  =====  =============================================

Release 1.1's rounding of ties to even needed, at each point, low sum bits
as exclusive-ors, a half-adder carry, a zero detect and a gate on bit 8 (run
R16), and the usual control fixes add the rest. The library has no 2:1 mux,
so the mux is an AO22 with the group's inverter on the select. The flop is
the design's own scan flop. The gates are SLVT, because release 1.1's bare
patch missed setup by 145.9 ps and closed only with SLVT buffers and swaps,
which a metal fix cannot make. A change of release 1.1's size (56
exclusive-ors in the blend, against 50 in a lane) stays a full ECO.

A metal fix breaks a net and runs it out to a spare and back, so a spare at a
distance d adds about 2d of wire. On the flow's signal wire (32.3 ohm/um,
0.173 fF/um) at SS with the 5% late derate, the detour through the costliest
spare (the NAND, 0.99 fF at its input) takes about 3 ps per um of d from the
lane's common drivers (the scan flop, ``INVx1`` and ``AO32x1`` in RVT) and
about 2 ps per um from the top's ``BUFx2`` and ``BUFx3`` repeaters. The spare
itself adds 15 to 33 ps. The sign-off margins (+15.1 ps in lane B, +27.2 ps
in top A) would pay for only 5 and 16 um of detour and nothing of the spare,
so a metal fix goes on a path with slack of its own, as a control fix usually
has. The detour may take a tenth of the period, 74 ps, beyond the spare's
delay.

=================================  ====================  =================================
Figure                             lane (A / B)          top (A / B)
=================================  ====================  =================================
logic cells of release 1.1         55,526 / 54,972       43,537 / 41,241
groups, spare cells                50, 550 (0.99 /       38, 418 (0.96 / 1.01%)
                                   1.00%)
SLVT share (limit 25%)             23.0 to 23.5%         12.8 to 13.3% / 12.1 to 12.7%
farthest cell, even spacing        16 um (11 um          30 um (24 um straight)
                                   straight)
reach of a fix in 74 ps            25 to 30 um           37 to 43 um, 25 from a flop
bound on the largest distance      20 um                 40 um, 90 um in the spine
largest distance, final layout     16.8 / 15.4 um        37.7 / 39.0 um, 83.5 / 78.0 um
                                                         in the spine
=================================  ====================  =================================

Even spacing puts a lane group on each 262 um2 of its outline less the notch
and the halos of the tile buffers, and a top group every 47 um along the
1,790 um of top A's strips, spine excluded. Reach and spacing are wire
lengths, while the bounds are straight-line distances, which a wire to a cell
at 45 degrees exceeds by up to 41%. The lane's bound lies within the reach.
The top's bound suits its repeaters, and a fix on a flop or inverter output
more than 25 um from its group needs about 120 ps of slack. The spares add 0.43
points of utilization to lane A (60.13 to 60.56%) and 0.47 to lane B (65.19
to 65.66%), 1.2% and 1.5% of the area that the placed lane leaves free. The
top's 47.7 um2 go where cells fill about 24% of the area outside the lanes.

The groups are placed by k-means over the positions of the level's logic
cells, seeded from a regular grid, so that they follow the logic's density,
and each is legalized into free sites with every other cell locked. In the
lane they spread over the blend, the accumulators, the span walkers and the
control, and none lands in the notch, under a tile buffer or in its halo. At
the top they stand beside the dispatcher, the merge, the ring node and
configuration, and the slice registers. The spine holds none, because its
horizontal tracks over the third lane column are over capacity (run R15) and
a group would add its tie net and a later fix's wires to them. Its cells are
left out of the clustering and are served from the strips and channels
beside it, and the spine is blocked while the spares are legalized. The
spine holds 8,069 of top A's logic cells, and one midway along a lane lies
about 80 um from the nearest group, so these cells are held to a bound of
their own (90 um). A fix there is beyond a metal-only change unless its
path has about 200 ps of slack. Run R19 gives the figures of each kind and
region.

The frozen flow's last stage swaps SLVT cells with slack to LVT until the
lane is back at 23%. It would take the untimed spares first, so in this
release it acts only above the specification's 25%, and the lane ends at
23.5% SLVT with every cell in the flavour that it had.

Every input of a group, the flop's ``D``, ``SE``, ``SI`` and ``CLK``
included, is tied to one net driven by the group's ``TIELO``, and the outputs
are left open. You free an input by cutting its branch of that net and
joining the new net to it, both in metal, while the unused inputs stay at 0.
The tie cell keeps each cut inside the group and off the supply rails. The
``TIEHI`` serves a fix that needs a constant one. Its output drives a net of
its own with no load (``spare_gNN_one``), which a fix extends in metal.

The flop's clock is tied low, not hung on the frozen tree, where 50 more
sinks would move the latency of neighbouring registers and draw clock power
for flops that may never be used. A fix that uses the flop joins ``CLK`` to
the nearest leaf net in metal and times that leaf again. The scan flop has no
asynchronous reset and the design's resets are synchronous, so a fix builds a
reset in front of ``D`` from the group's gates. The spare flops are on no
scan chain, because the chains do not change in this release. With ``SE``
and ``SI`` low, a used spare is a plain flop until a later change stitches it
into a chain in metal.

Metal-only change of release 1.3
--------------------------------

Release 1.3 adds the commit overrun flag (``STATUS`` bit 4) of *Chagres-RAST
interface* to the routed tops of release 1.2 in metal alone. The base layers
of release 1.2 stay as released, the lanes do not change, and no cell is
added, removed, moved or resized. The change lives in the ring node, in the
north strip, so it is made from the two groups nearest to it.

The flag is a new register ``ov`` on ``ring_clk`` with the node's
synchronous ring reset. With ``ws`` the node's write strobe, ``A1`` the
decode of address 0x01, ``lb0`` and ``lb1`` the low data bits and ``nc``
the crossing's ``pending | request`` (``STATUS`` bit 1), the next state and
the read data are as follows.

* ``ov' = rst_n & (ov & ~(ws & A1 & lb1) | ws & A1 & lb0 & nc)``
* ``read_value[4]' = old term | (capture & address == 0x02 & ov)``

The design already has most terms as nets, so the change taps them and adds
only the missing gates. The commit strobe exists only with the reset ORed in
(``commit | reset`` at ``_24375_/Y``), so the set term masks it with
``rst_n`` again. The clear needs the decode of address 0x01 without data
bit 0, which the design lacks, and that takes four gates.

==================  ===================================  ======================================
Spare (role)        Function                             Inputs tapped or new
==================  ===================================  ======================================
decode ``nand``     ``a2 | a3``                          ``address[2]``, ``address[3]`` (QN)
decode ``nor``      ``~(a2 | a3) & lb1``                 the nand, ``low_byte[1]`` (QN)
decode ``orand``    ``ws & A``, both A inputs on ``ws``  ``_24374_/Y``, ``_24369_/Y``
decode ``andor``    ``clear | reset``                    the two above, the reset at
                                                         ``_24276_/A``
ring ``nor``        ``ov & ~(clear | reset)``            flop ``QN``, the decode's output
ring ``orand``      ``(pending | request) & rst_n``      ``_36080_/Y``, ``_35941_/Y``,
                                                         ``_23604_/Y``
ring ``andor``      next state                           ``_24375_/Y`` (commit or reset)
ring ``flop``       ``ov``, held as ``QN = ~ov``         ``CLK`` on the leaf of
                                                         ``read_value[4]``
ring ``inv``        status address select                ``_23948_/Y``
ring ``nand``       ``~(status & capture)``              the inverter, ``_24275_/C2``
ring ``mux``        ``B & (~ov | ~(status & capture))``  ``_24275_/Y`` on both A1 and B1
==================  ===================================  ======================================

The read register's D gate ``_24276_`` (a NOR of the reset and ``B``) has its
``B`` input broken from ``_24275_/Y`` and joined to the mux's output, so a
capture of the status address with the flag set drives ``read_value[4]`` to
1. Both AO gates without an OR term keep that input on their group's tie net.
The change file (``flow/metal/change_a.txt`` and ``change_b.txt``) names each
tap by the pin whose net it joins, so both revisions share its lines and
differ only in the group numbers.

==========================  ==========================  ==========================
Figure                      top A                       top B
==========================  ==========================  ==========================
ring group, decode group    g28, g30                    g34, g26
ring group to its taps      3.0 to 12.1 um              8.1 to 14.1 um
decode group to its taps    32.3 to 46.7 um             8.1 to 28.6 um
longest new net             ``overrun_clear``, 47.4 um  ``overrun_clear``, 36.9 um
new nets, new wire          11, 79.6 um                 11, 63.0 um
nets touched, other nets    27, 32                      27, 4
moved by the router
==========================  ==========================  ==========================

The groups are the same kinds in both revisions. Their numbers differ
because each revision's groups were placed by its own clustering, and top
A's ring node sits 3 um from group 28, while its next group lies 42 um south
in the channel between the lanes. In top B two groups lie within 16 um of
the node. The decode group of top A is therefore up to 46.7 um from its
taps, beyond the 37 to 43 um that section Spare cells gives as the reach in
74 ps. That reach is a figure of the core clock. These paths are on
``ring_clk`` at 10 ns. In top A the least slack of a new path is 4,289 ps of
setup at SS and 49.1 ps of hold at FF, and in top B 4,322 and 41.9 ps (run
R21), so the detour costs nothing that matters.

The router reroutes each touched net whole, on the flow's layers. The
change thus differs from release 1.2 on M1 to M7 and V1 to V6 (13 masks),
with M1 only in the pads of new V1 vias. The base layers (well, fin, gate,
active, select, LIG, LISD, V0 and the threshold layers) and M8 and M9 are
unchanged. A limit of M4 on the router, to save M5 to M7, failed, because the
lanes' pins lie above it (DRT-0073).

The flop's ``CLK`` joins the leaf net that clocks ``read_value[4]``, which
gains one sink. The reset is built in front of ``D`` from the ring reset, as
for every register of the node. The flop stays off the scan chains, with
``SE`` and ``SI`` on its group's tie net, because a stitched chain would
change the length and order of a ring-domain chain from those of release 1.2
and every test pattern with them. The 11 gates and the flag are then seen
only through the functional ring port. Sign-off's ``frozen`` check keeps
base layers, pins, pin order, outline and clock tree, with the flag's flop
alone listed under ``except`` for its new place on the tree.

Top layout of release 2.0
-------------------------

Release 2.0 lays the top out again, in both revisions, from RTL that changes
the configuration crossing. The lanes stay as release 1.2 laid them out,
with the same abstract, timing views and GDS. The outline, the lane places,
the strips and channels, the supply grid and every pin keep the sizes of
section Sizes and the coordinates of release 1.3, so chip integration sees
no change at the edges. The new base layers let three findings that the
frozen layers of releases 1.1 to 1.3 kept open be fixed at their cause: the
spine's congestion, spares out of reach and top A's thin hold margin on
``scan_in[3]``.

Crossing
~~~~~~~~

The core holds at most one set that waits for the lanes, and in release 1.3
a set that crossed while another waited replaced it without a flag. In
release 2.0 the crossing (``rast_cfg_cross``) has a ``room`` register in the
core domain, low from a capture until the waiting set has been sent to the
lanes, and high again only once the request has dropped. The ring side sees
it through a third bit of its two-flop synchronizer and starts a transfer
only while it is high. The core captures only with room and acknowledges
every request at once, so a set that has crossed is never replaced, and a
later set waits in the ring node with ``STATUS`` bit 1 set, where a newer
commit replaces it and sets the commit overrun flag. The acknowledge is not
held until the set reaches the lanes, because a host that waits on bit 1
before sending the tile column that releases the set in the lanes would then
wait forever.

The core's request synchronizer has no reset, so that a request raised
before a core reset ended is seen in the first cycle after it. ``room``
stays low until that request drops, so it is acknowledged without a capture,
and the reload then brings the set committed last. Bit 1 clears at the sixth
``ring_clk`` edge after the core sends its set to the lanes (two edges for
``room``, one to start, two for the acknowledge and one to drop the
request), at the seventh when the synchronizer resolves late, and at the
eighth when the set sent was taken so recently that its own request had not
yet dropped. *Chagres-RAST interface*, sections Transmission sets and
Resets, gives the rule that the host sees. The change adds 22 cells and 3
registers to the top. The flag of release 1.3 is ordinary logic of the top
here and joins a scan chain like every other register.

Where the spine's congestion came from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tops of release 1.0 ended their first global route 1,875 (A) and 2,689
(B) tracks over capacity, almost all of it horizontal in the spine over the
west end of the third lane column (run R15). A trial global route of a
placed top, without timing, on the router's grid and with the layer
adjustments of ``grt_prepare.tcl``, shows the same spot in a minute. Traced
through buffers to their end points, the routes that cross the spine at x
340 um in top A of release 2.0 are these, placed with release 1.0's scripts
(before) and with the fix below (after).

==========================================  ===========  ===========
Routes at x 340 um in the spine             before       after
==========================================  ===========  ===========
record buses and configuration              304          315
merge registers and logic                   139          7
scan links, clock, other                    85           65
all                                         528          387
==========================================  ===========  ===========

The merge's 139 routes come from the output strips. Left free, the last
stages of ``u_strip1`` and ``u_strip3`` (the streams of ``u_lane1`` and
``u_lane3``) and about 230 cells of the merge's port buffers 1 and 3 settle
in channel 2, the vertical channel west of the third column, because it
lies halfway between the two rows. From there the shortest way to the pixel
pins of ``pix1`` and ``pix3``, which sit near the middle of the east edge,
is east along the spine. The east strip and the north and south strips
carry those streams past the spine at no extra length, since their pins lie
on the east edge.

The fix keeps the output strips and the merge out of the vertical channels.
During global placement, both channels between the lanes are held to 3%
cell density except within 2 um of the strips and the spine, as the spine is
held to 20%, and the limit comes off before legalization. The channels keep
their clock and scan buffers and the column-2 record slices at the spine.
The east strip is held to the same 3% below the lowest pixel pin and above
the highest, where every stream turns from its strip into the east strip,
so that the merge's cells stand beside their pins and leave those ends to
the turning wires.

Revision B's east strip is 9.94 um wide. Each of its ends has 434 signal
tracks across it after the supply grid and the layer adjustments, against
the 390 wires of the three pixel streams of that half, the merge's own nets
and the clock. In top B the south half of channel 2 is therefore left free,
so that the stream of ``u_lane3``, whose pins lie just under the spine,
reaches them through channel 2 and the spine as in release 1.0. The north
end has no such way: the streams of ``u_lane0`` to ``u_lane2`` arrive along
the north strip, and a way through channel 2 and the spine would cross the
column-2 record pins, where the spine is full.

``scripts/strip_tracks.py`` counts the signal tracks across a cut of each
strip at the router's pitches, less those that a supply wire covers and
less the layer adjustments of ``grt_prepare.tcl``. The count is the same in
both revisions but for the east strip.

=======================================  ===========  ========  ========  ========
Cut                                      Layers       Tracks    Supply    Adjusted
=======================================  ===========  ========  ========  ========
spine, any column                        M2, M4, M6   737       104       577
south strip, column 3                    M2, M4, M6   739       111       572
north strip, column 3                    M2, M4, M6   738       100       582
east strip of A, either end              M3, M5, M7   750       69        511
east strip of B, either end              M3, M5, M7   639       61        434
=======================================  ===========  ========  ========  ========

The count leaves out the lanes' pins and the cells' own use of M2, which
the router also takes off, so its capacity at the spine's cut at x 340 um
was 479 to 548 tracks in R15 against 577 here.

A placement region for the merge was tried first and did harm. One that held
the merge's cells and the logic in front of them in the east strip packed
5,400 cells into 11.7 um and overflowed it vertically (24,000 tracks over in
the trial). One that held only the merge's own cells in the east strip and
in the north and south strips east of channel 2 left their logic outside
and lengthened the placed wire by 57%. So the merge is held by where its
drivers may go, not by a region of its own.

The other two causes of R15 are not changed. The router's gcell grid is 0.57
um from the die's origin, set by the router, and ``-grid_origin`` moves only
the written guides (a trial with an origin of 0.36 um gave the same grid and
the same route), so the grid still misses the spine's edges at 116.64 and
128.52 um. The pins of ``u_lane2`` and ``u_lane5`` stay on M5 at those
edges, since the lanes keep release 1.2's layout. Both matter only where the
spine is full, and at 387 routes against the 479 to 548 tracks that R15
counted at this cut after the supply grid and the layer adjustments, it is
not.

=============================================  ==================  ==================
Global route, last round                       top A               top B
=============================================  ==================  ==================
release 1.0, flow (R14, R15)                   2,746 tracks on     3,505 tracks on
                                               2,331 edges         3,076 edges
release 1.0, placed, trial                     2,168 on 1,886      2,184 on 2,082
release 2.0 RTL, release 1.0 scripts, trial    2,518 on 2,254
merge region, east strip with its logic,       23,996 on 19,351
trial
merge region, own cells east of channel 2,     138,402 on 118,689
trial
channels held to 3%, trial                     1 on 1              933 on 898
channels held to 3%, flow                      12 on 12            2,419 on 2,222
the east strip's ends held as well, flow       6 on 6
the same, B's south half of channel 2 free,                        732 on 705
flow
=============================================  ==================  ==================

A trial is a global route of the placed top without timing, clock tree or
repair, and the flow's is its first global route after the clock tree. The
rows marked flow are of run R23, where no net gave up its rule in either
top. Top A's six remaining tracks lie one on each of six edges, at the
west strip beside the spine and in the south strip. Top B's lie at the north
end of its east strip.

The goal of the release is no overflow in the last round of the flow's
first global route of either top, with every clock net keeping its routing
rule and the layer adjustments of release 1.0 (M2 15%, M4 and M6 5%, the
vertical layers 25%).

Hold at the scan inputs
~~~~~~~~~~~~~~~~~~~~~~~

Top A of every release met hold at FF by 1.7 ps, on ``scan_in[3]`` into the
first register of its chain, ``u_strip0.gen_stage[1].u_skid.head_data[91]``.
Sign-off counts a port's budget from the register nearest the mean clock
arrival (``u_merge.gen_port[1].u_port.head_data[43]``, 243.3 ps at FF), and
that chain's first register is clocked 22.7 ps later (266.0 ps), while the
path between them is the port's buffer alone (39 ps). The flow repaired hold
with a 10 ps margin against a reference register of its own, picked with
both corners loaded (238.4 ps), and routing left 5.1 ps of that. So in
release 2.0 the repair after the clock tree asks the scan inputs for 20 ps
more hold than sign-off does, about the skew of the tree at the chain heads.
The target is a hold slack of at least 10 ps at FF on every scan input of
both tops.

Spares placed with the logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 added the top's spares after routing, in the free sites that it
found, and kept them out of the spine, so some cells were up to 90 um from a
spare. Release 2.0 places them after the scan stitch and before the
timing-driven placement, fixed, so the logic places around them. The groups
are the same 11 cells as in section Spare cells. Their sites cover every
placement row of the top: a greedy cover of the rows, sampled every 2 um,
puts each site where it reaches most of the rows not yet reached, within
the plan's 40 um less 4 um. A site is the middle of its group, so the
margin covers half the group's length (2.32 um), the row (0.14 um) and a
cell between two samples (1.41 um). That gives 39
groups in top A, the spine and the notches included. Two more groups stand
beside the ring node, 6 um under the ring pins and 12 um apart, so that a
fix of the node has two whole groups within reach. The spares are not on the
scan chains, and revision B places its own at the sites of its own rows.

Speed grade of 1.5 GHz
----------------------

Release 3.0 is a faster grade of release 2.0. The core clock runs at
1.5 GHz (666.6 ps) at SS, 0.63 V and 100 C, in both revisions. The function,
ports, top outline, keep-out, lane outlines and places, strips, channels,
supply grid and pins stay those of release 2.0, so chip integration gets new
timing views, clock figures, scan chains and power, and nothing else. Lanes
and tops are laid out again from the 3.0 RTL, with release 2.0's scripts and
the grade's constraints (``constraints/rast_*_1500_*.sdc``), in
``build/grade``.

Where release 2.0 misses the clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's RTL was synthesized at 666.6 ps and laid out in revision A,
lane and top, with scan flops, the 5% OCV derates, the specification's
uncertainty and the flow's repairs (run R25). The top was laid out on
release 1.2's lanes.

===========================================  =================  =================
Figure (release 2.0's RTL at 666.6 ps)       lane A             top A
===========================================  =================  =================
synthesized cells, registers                 49,363, 8,096      21,742, 7,248
synthesis estimate of the clock              missed by 71 ps    met by 3 ps
worst setup after the clock tree and repair  -50.5 ps           +0.4 ps
endpoints below zero there                   1,223              none
worst setup, routed                          (not routed)       -25.9 ps
endpoints below zero there                                      266
===========================================  =================  =================

In the lane the misses fall into these groups, after the clock tree and the
flow's repair, with no skew on purpose.

=================================  =========  ======  =====================================
Group (endpoints, from)            Endpoints  Worst   Cause
=================================  =========  ======  =====================================
edge evaluator, load (least left,  145        -50.5   the head's y decode, a 22 x 4-bit
greatest right, base and last                         product, a 32-bit sum and the clamp
offset, from the FIFO head)                           to the tile, in one cycle
clip array, sum (coverage, from    63         -45.5   16 five-bit widths summed through
the widths)                                           chains of full adders
blend, sum (real and imaginary     127        -40.8   ten weighed rows and the bias, carry
sums, from the digits and                             save in full adders, a slow carry
weights)
blend, triple weight (from the     8          -33.2   a 19-bit add from the applied set
applied set)
accumulate (both macros' write     228        -37.6   the macro's 240 ps clock to output,
data, from the read data)                             select, byte add and saturation, and
                                                      the write-data setup
edge evaluator, step (16 subrows'  549        -37.3   a sum of three or four operands and
edges, from base and slope)                           the clamp, with a 16-way fanout of
                                                      the slope
accumulate, bypass word and        98         -17.9   the same add, to the bypass register,
memory select                                         and the walker's span to the select
configuration weights              5          -18.0   the set's subtraction and the apply
                                                      select
=================================  =========  ======  =====================================

Each group is a sum that synthesis built from ``FAx1`` cells, 30 to 80 ps
each at SS. A shorter clock for synthesis alone does not change that: at
600 ps the lane gained 6 ps after the tree, and at 560 ps synthesis relaxed
the clock and the lane lost 30 ps (run R25).

In the routed top the misses are at the ports and in the dispatcher:
``pix*_ready`` to the merge's head registers (9 cells, 25.9 ps short), the
trapezoid inputs to the input skid buffers (7 cells, 13.4 ps) and the
dispatcher's frontier (11.5 ps). The port paths carry hold buffers, because
each port's minimum outside delay is 0 and its register stands at the pin,
and the port registers' clock arrivals, balanced within 4 ps at the tree
with placement estimates, spread by 40 ps once routed.

Fixes
~~~~~

The edge evaluator and the clip array are fixed in the RTL, by restructured
expressions and a retimed register, and none by a pipeline stage, so no
latency changes and *Chagres-RAST interface* stays as it is. The other
groups need no RTL change of their own. Synthesis spends its effort on the
paths that its estimate finds latest, and with the edge evaluator and the
clip array some 250 ps short by that estimate it built the blend, the
accumulator and the configuration from cheap, slow adders. With those two
fixed, release 2.0's blend, accumulator and configuration come out at +5 to
+26 ps after the tree without any change (run R25). The lane's clock tree
adds one physical fix, for the accumulate loop. The changes are the patches
of ``eco/3.0``, one module a file, on release 2.0's RTL.

.. list-table::
   :header-rows: 1
   :widths: 18 56 16 10

   * - Group
     - Fix
     - Where
     - Registers
   * - edge evaluator, load
     - The far subrow of the first row is one sum x + s x count, and the
       row base is the complement of ~x + s x ybot. The rows of a record
       (empty, single row, last subrow, extent) are decoded behind the
       FIFO's input register and stored in place of ytop, so no decode
       stands before the product.
     - edge evaluator, span walker, span generator, record FIFO
     - 0
   * - edge evaluator, step
     - Each subrow's multiple of the slope is two or three shifted copies
       in carry-save form (one 3:2 level, two for subrows 11 and 13). The
       clamp sums bits 31 to 17 twice, with and without a carry in, beside
       the low 17 bits, and the carry out of bit 16 picks the sign and the
       test for zero.
     - edge evaluator
     - 0
   * - clip array, sum
     - Each width is chosen by where the edges lie against the group, not
       subtracted, and three carry-save levels of the 16 widths move in
       front of the width register, which then holds six words and a full
       flag a column. The second stage ends in an 8-bit parallel-prefix
       add.
     - clip array
     - -384
   * - blend, sum and triple weight
     - No change to the adders. The sum is formed to 26 bits and only bits
       25 to 8 are registered, because the weights come from differences of
       16-bit transmissions and every sum lies within 2^25.
     - blend
     - -16
   * - configuration weights
     - None.
     - 
     - 0
   * - accumulate
     - The tile buffers' read clocks run one level of the tree ahead of
       their write clocks (25 to 39 ps), which the read address and enable
       pay from 78 ps or more.
     - the lane's tree
     - 0

Synthesis keeps hand-written adders roughly as written, and the clip array's
carry-save words, prefix nodes and flags carry a ``keep`` attribute, because
without it synthesis built chains of full adders again (the clip array's sum
was 28 ps short without it in a trial, run R25). Hand-written prefix adders
in the accumulator and the configuration, and a blend of four rows a layer,
were tried and gave nothing beyond the spread between trials (5 to 10 ps),
so they are not used.

Top
~~~

The top's misses are fixed in its layout flow, with no RTL change. The
flow estimated parasitics from the platform's layer values, which put the
port registers' clock 20 ps later than extraction at the tree and 52 ps
later on the global routes, so the hold repair saw misses on the pixel
readies that routing did not have and filled the port paths with hold
buffers. The grade's top estimates every wire from the extraction rules
that sign-off uses, picks the port budgets' reference register again on
the global routes before the repair, asks 5 ps more hold of every port
register and 10 ps more of the pixel readies and ring inputs, whose
register trees come out of routing about 9 ps later at FF than estimated,
and delays ``scan_en`` once at its root for 20 ps more hold (top A's hold
on ``scan_en`` in the shift mode was +2.8 ps in release 2.0). On stand-in
lanes this took top A from -21.6 ps of setup to +11.8 ps and hold to
+10.1 ps at sign-off, with the hold cells from 4,994 to 3,104 (run R26).

Useful skew
~~~~~~~~~~~

A tree may spend skew on purpose where a register's paths in and out have
time to trade. The clip array's coverage registers have 250 ps on their
paths out, the edge evaluator's subrow edges 249 ps and the blend's sums
105 ps, so a later clock there pays for much of each group. Release 2.0's
RTL laid out with up to 60 ps of it closed every group at the tree, routed
with setup +5.0 ps and hold -9.6 ps at FF, and passed every other check of
the grade's sign-off, the registers on port paths within the 5% of the
period included (run R25). That margin is too thin for a fix alone. With
the 3.0 RTL the tree builder, given the same 60 ps, found that skew did not
pay and built a balanced tree (run R26). The grade's lanes therefore have a
balanced tree and no skew on purpose, and the RTL changes alone give the
groups their margin.

Room for added cells
~~~~~~~~~~~~~~~~~~~~

The changes add no register. Each clip array's moved register holds 480
flops where it held 672, the blend holds 16 fewer, and the lane falls from
8,096 to 7,696 registers
and from 8,096.1 to 7,995.0 um2 of synthesized area, while the cells rise
from 49,363 to 52,517 (run R25). So the room of the locked outlines, about
64 um2 in lane A and 46 um2 in lane B, is not used, and the lane outlines,
places, strips and channels stay those of release 2.0.

The other way, the lanes now fill less of their outlines than the
specification's 60% (A) and 65% (B): the netlist with its spares fills
56.9% of lane A and 62.0% of lane B in the routed layouts of run R26, with
repair buffers 62.8% and 67.8%. Lane A's outline cannot follow it down. At
the same height and notch it would have to lose 4.9 um of its width (3.3%)
to reach the band's 59%, and every um of it must go to a channel or strip
of at most 12 um, while the keep-out must keep 4 um inside the notch of
``u_lane4``: the west strip and channel 1 may take only 5.4 um between them
before ``u_lane4`` moves off the keep-out, and channel 2 and the east
strip, at 11.664 um, have 0.336 um each, against the 14.8 um that three
lanes give up. Lane B would have to lose 4.0 um to reach 64%, 11.9 um for
its three lanes, where its channels and strips can take 9.6 um before they
reach 12 um. The utilization of both lanes is therefore reported as it is
and listed as open.

Spares
~~~~~~

A metal fix's detour may take a tenth of the period, 66.7 ps at 1.5 GHz.
Scaled from section Spare cells, the reach of a fix in that time is 22 to
27 um in a lane and 33 to 39 um at the top, 22 um from a flop or inverter
output there. The lane keeps release 1.2's bound of 20 um, and the top's
bound falls from 40 to 33 um. As before, the bounds are straight-line
distances and the reach is wire, which a route at 45 degrees exceeds by up
to 41%, so a fix on a cell near the bound, or on a top flop or inverter
more than 22 um from its group, needs slack of its own, as a control fix
usually has.

The spares are placed with the logic at both levels, as release 2.0 places
the top's: their sites cover every placement row within the bound less 4 um,
they are fixed after the scan stitch and before the timing-driven
placement, and they are on no chain. The lane has 38 groups of 11 cells (418
cells, 47.7 um2, 0.33 points of utilization in A), where release 1.2 had 50
added after routing. The top's two groups for the ring node stand beside the
node's cells, found after the first placement, in both revisions. The
spares are fixed before the repair, and its threshold recovery leaves their
flavours alone (every SLVT spare stayed SLVT in the trial lane), which the
spare report checks cell by cell on every 3.0 layout.

Budgets at 666.6 ps
~~~~~~~~~~~~~~~~~~~

The outside delays of the top ports are the specification's and do not
change, so every inside figure loses the 74.1 ps that the period loses.

=====================  ==============  ========  ==================================
Ports                  Clock           Outside   Inside at 666.6 ps
=====================  ==============  ========  ==================================
``trap_*``             ``clk``         300 ps    344.6 ps
``pix*``               ``clk``         335 ps    309.6 ps
``ring_*``             ``ring_clk``    5 ns      about 5 ns
``scan_*``             ``clk``, shift  3 ns      about 7 ns
lane ports             ``clk``         300 ps    344.6 ps
=====================  ==============  ========  ==================================

The split at the lane ports stays 300 ps for the top and the rest for the
lane. Both sides are short: in the trial lane ``pix_ready`` reaches the
output FIFO with 9.8 ps to spare after the tree, and in the routed trial top
``u_lane2/pix_data`` reaches its strip register with 0.1 ps (run R25), so no
side has time to give, and the flat timing of the top with its 3.0 lanes
judges the sum.

The port registers of each level stay within 5% of the period of their mean
clock arrival, 33.3 ps. The lane's balanced tree is built of SLVT buffers,
as release 2.0's lanes had, and gives about 154 ps of insertion at SS. Left
to pick, the tree builder took RVT buffers for the 3.0 netlist and gave
245 ps, which the top's tree, balanced against the lanes' timing views,
then had to match (run R26). The repair may use SLVT cells up to the specification's 25% at each
level. The lanes recover them to 23% after the repair, as in release 1.0,
and the tops used 12.8 to 13.4% in release 2.0. Hold is met at FF with a
repair margin of 10 ps. The tile buffers' inputs need 50 ps of hold at every
corner, on a typical-only model. Their write pins take it from the repair's
buffers on the branches from the accumulator's registers, off the read-data
path, and the read clock that runs ahead of the write clock adds 25 to 39 ps
to the hold that the read-data path into the write data must have, which
the macro's own clock-to-output gives. In the trial lane with the read clock
ahead, hold after the tree is 105 ps at the write data, 91 ps at the write
address and 118 ps at the read address (run R25), all estimates because of
the model.

Power grows with the clock. The trial lane draws 72.6 mW in its workload at
666.6 ps, against 64.9 mW for release 1.2's lane at 740.7 ps (run R25), and
the top is expected at about 465 mW against 419.3 mW. Static IR drop grows
with it. The grade's limits share the 3% of a rail out again, 0.5% inside a
lane and 2.5% from the bumps to the lane pins and top cells, where releases
1.0 to 2.0 had 0.6% and 2.4% (section Power grid and IR drop), because the
lanes use about half of their share and the top most of its own. The trial
lane drops 0.34% against 0.5%. The tops, at 2.13% (A, 72 bumps a rail) and
2.12% (B, 66 bumps) in release 2.0, scale to about 2.37% against 2.5% on a
linear estimate, so the supply grid is not changed, and the sign-off runs
of the 3.0 tops measure it. The workload runs at 666.6 ps, because the
grade's design files pass ``+period_ns=0.6666`` to the locked benches.

Revisions and sign-off
~~~~~~~~~~~~~~~~~~~~~~

Revision B of each level is laid out from revision A's scan-inserted 3.0
netlist and proved equal to it with ``scan_en`` free, as in release 1.0.
The pins of each 3.0 top and lane are compared with release 2.0's pin files
of the same revision (``tests/cases/pins_2_0``, written from run R24), and
B's top with A's, so no earlier layout is built to compare them. The
sign-off configurations are ``signoff/rast_lane_1500.toml`` and
``signoff/rast_top_1500.toml``, which include the grade's limits (the core
clock at 666.6 ps, the IR shares above and a tile-rate goal) and release
1.0's outline goals, and the top's ``levels`` check reads the 3.0 lane runs.

Release 2.1: tile rate and reset assertion
------------------------------------------

Release 2.1 repairs three faults of release 2.0 in both revisions, at
1.35 GHz. Its RTL is release 2.0's with the patches of ``eco/2.1``
(``make repair-sources``), and lanes and tops are laid out again in
``build/repair``, in an outline derived again below. The 1.5 GHz grade
(release 3.0) is built on release 2.0's RTL and keeps all three faults.

=======================================  =====================================
Fault of release 2.0                     Repair in release 2.1
=======================================  =====================================
a tile column takes up to 401 cycles     input FIFOs and credits of 84 records
at the top when a tile starts with a     a lane and layer, in register-file
large trapezoid                          macros, so that a lane that walks
                                         large trapezoids never stops its
                                         stream
rows without spans cost walker cycles    a row trimmer before the walker, so
when fewer than three rows of spans      that the walker examines only rows
wait                                     that can hold spans
a ring reset that meets the start of     reset synchronizers that assert at a
a transfer can send half of one set      clock edge, so that every register of
and half of another                      a domain sees one timed reset
=======================================  =====================================

Input FIFO and credits
~~~~~~~~~~~~~~~~~~~~~~

A stream carries one record a cycle for all six lanes, and the dispatcher
serves only the record at the head of each stream. While a walker spends its
cycles on large trapezoids, its stream still brings it a record every six
cycles, and those records must wait in the lane, because a head record that
finds no credit stops the stream for every lane. The rate of *Chagres-RAST
interface* holds while 6(T + 1) <= 1,024 / ``COLUMNS``, that is for up to 42
records a tile and layer at ``COLUMNS`` = 4, and the largest trapezoid of a
full tile then has 256 - 40 = 216 spans. A tile that ends with such a
trapezoid, followed by one that starts with another, keeps the walker on two
trapezoids for 432 cycles, in which the stream brings the lane 72 records.
One tile's records (42) then run out after about 260 cycles, and the stream
stops for every lane for about 170 (a tile period of about 341 cycles in a
cycle model of one layer). Each lane therefore holds two tiles' records, 84
a layer, which the same model ran at 256 cycles in every order tried.

84 records of 109 bits are 9,156 bits a layer, which would take about 9,200
scan flops, so the FIFO's store is a pair of the 128 x 64 two-port register
files that hold the tiles (``rast_rec_ram``), four more in each lane. The
macros' output register is the FIFO's head: a read is made whenever the head
is empty or taken, and a word stays in that register while no read is made.
A record written at one edge can be read at the next, so a record reaches
the head two cycles after the FIFO's input register. The credit goes back
when the walker takes a record from the trimmer, and the dispatcher's
counters start at 84, so the store (128 words) never fills. The credit round
trip to the far lane column is about 10 cycles, and a record then passes the
FIFO's input register, the store and the trimmer's 11 stages before the
walker can take it, about 24 cycles from a credit to the walker in all. In
steady interleaved traffic a lane takes a record every six cycles, so four
credits cover that loop, and 80 hold the records of two tiles behind two
large trapezoids.

Row trimmer
~~~~~~~~~~~

The trimmer (``rast_row_trim``) finds, for each trapezoid, its run: the
subrows in the tile where the left edge is short of the tile's east side, the
right edge reaches past the first 1/16 pixel, and the left edge lies left of
the right one. Each condition is linear in the subrow, so it holds on a
prefix or a suffix of the trapezoid's subrows, and the run is one range. Two
binary searches over the 512 subrows, one for the first and one for the last
subrow of the run, take one step each in each of ten stages. Each step adds
the slope shifted by the step's size to both edges. A condition that holds
on a suffix (the left edge's test where ``sl`` < 0, the right edge's where
``sr`` > 0, the width's where ``sr`` > ``sl``) bounds the run from below, so
the first search counts the leading subrows where one of those fails. The
other conditions hold on a prefix, and the last search counts the leading
subrows where all of them hold. The three conditions taken together can be
false, true and false again across the subrows, so neither search tests
them together. No stage multiplies. An eleventh stage prepares the first
row's edge state (row base, the last-row offset, the least left and greatest
right edge) that the edge evaluator computed at load in release 2.0, because
the trimmed record's edges are 32-bit positions rather than 22-bit fields,
which put about 110 ps more on the evaluator's load path in the synthesis
estimate (run R27). The stages move as one elastic pipeline: a stage
advances while any stage after it is empty or the walker takes the output,
so every stage holds a record that the credits count. A trapezoid with an
empty run reaches the walker with ``ybot`` at or above ``ytop`` and is
dropped there, at the head of the walker's input. The walker takes no
trapezoid in the cycle of a drop, so a drop that follows a trapezoid of one
row costs the walker a cycle, which reaches the output once the rows held
ahead of it have no spans left to issue, and tiles with many of them miss
the tile rate (541
cycles a tile in the rate bench's ``lane_empty`` at ``COLUMNS`` = 2, 269 a
column in ``top_empty``, run R29). Release 2.1 keeps this as a listed miss.

The trimmed trapezoid keeps its slopes and starts with the edge positions of
its first subrow in the run, so every subrow that it covers has exactly the
edge positions of the record, and no subrow outside the run covers a pixel.
The pixels are therefore those of release 2.0 for every input.

Reset assertion
~~~~~~~~~~~~~~~

Release 2.0's ``rast_reset_sync`` cleared both stages at once when its pin
fell, and every other register of the domain took the synchronizer's output
as a synchronous reset. That output falls at a point of the cycle that
nothing times, so the registers of one domain can enter reset one edge
apart. In the ring domain the hold register (``hold_set``) loads on the
reset term and ``start`` at the same edge at which the request rises, so a
fall that reaches some of their enables before that edge and others after it
can send a mixed set to the core. Release 2.1's synchronizer has no
asynchronous clear: only its first stage samples the pin, and the domain's
reset is the second stage's output, an ordinary timed net. A domain then
enters reset at the third clock edge after its pin falls, which
*Chagres-RAST interface*, section Resets, states. Both clocks must run while
a reset pin is low. The reset-path check (``make reset-paths``) shows on the
synthesized top that each reset pin reaches only the data pin of its
synchronizer's first stage.

Cells and outline
~~~~~~~~~~~~~~~~~

=============================  ==================  ==================
Lane synthesis (run R27)       release 2.0 RTL     release 2.1 RTL
=============================  ==================  ==================
cells                          49,326              76,371
registers                      8,096               10,948
standard cell area             6,966.8 um2         10,234.5 um2
macros                         4                   8
=============================  ==================  ==================

The 2,852 added registers are the trimmer's stages on both layers. The
FIFOs' store is in the four added macros, each a 128 x 64 register file like
the tile buffers, so the block holds 48 of them. A first version of release
2.1 held 42 records a layer in flops and came to 100,512 cells and 17,692
registers (run R27), which two tiles' records would have roughly doubled
again. The lane no longer fits the outline of release 1.0, which leaves 1
point of utilization, so the lanes and the top are sized again by the sizes
script from this synthesis, at the specification's utilization, with release
2.0's keep-out, notch, pin sides, strips and lane arrangement (``make
repair-sizes``). As for release 1.0, the area is the synthesized one,
without the buffers that placement and repair add, which is how the
floorplan check counts utilization.

.. include:: floorplan_sizes_2_1.rst

Release 2.1's sign-off configurations carry these outlines as goals on
``die_area_um2`` in place of release 1.0's outline goals. Revision B's pins
keep revision A's coordinates off the east edge, and its east pins keep
their order and offsets along the edge. The die grows from 491.616 x 245.16
um to 584.928 x 294.84 um in revision A (43% in area), so every pin, the
keep-out (from x = 172.044 to 204.714 um) and the bumps move, as
*Chagres-RAST integration notes* list. Release 3.0 keeps release 2.0's
outline.

Layout
~~~~~~

Lanes and tops of release 2.1 are laid out with release 1.0's lane scripts
and release 2.0's top scripts in the outline above (``make repair-lane`` and
``make repair-top``, ``REVISION=a|b``), with these changes, each made for a
miss that the first layouts of run R28 showed:

* Lane rows over the notch. Release 1.0 holds the lane's M5 straps 0.2 um
  clear of the notch, so west of the notch they start above the lower rail
  of the first row over it, which then had no via from M5 and was fed only
  along itself: 3.28% of static drop at the trimmer's registers there. The
  west end of that row is cut as well (``flow/repair/lane_floorplan.tcl``).
* Last setup misses. After the routed lane's or top's threshold recovery,
  which keeps 5 ps on every path it touches, each path still under 5 ps has
  its L and R cells, its registers included, swapped in place to the SL twin
  of the same outline, pins and metal, so no wire changes; a swap that takes
  any path through the cell under the hold margin is taken back
  (``flow/repair/vt_boost.tcl``). The lanes' last misses ran from a record
  FIFO macro's read data into the trimmer's first stage.
* Lane paths that only the block's flat timing misses. Timed flat in top B,
  a carry path of ``u_lane5``'s trimmer missed setup at SS by 1.5 ps where
  the lane alone keeps 15 ps: there the router's delay calculator adds a
  term for two inputs of a MAJx2 that switch together, because the arrival
  windows at those inputs, which include the top's clock insertion derated
  both ways, overlap. ``make repair-flat-lift REVISION=b`` lists the L and
  R cells of the lane on every flat setup path under 0 ps
  (``flow/repair/lane_flat_lift_b.txt``, seven cells from the layouts of
  run R29), and lane B's final stage swaps them to their SL twins after its
  own lift, with the same hold guard. The lane's timing views and abstract
  do not change, so top B keeps its layout (run R30).
* Top grid. The lanes draw about 114 mW each in the workload, against 65 mW
  before, and on release 1.0's top grid the first routed top A dropped
  2.83% of VDD and 3.06% of VSS against 2.4%. Under each bump the top's M9
  is six straps of 2 um, the kit's largest M9 width, 3.1 um apart between
  centres, instead of one strap of 3.2 um, on the same bump positions
  (``flow/repair/top_pdn.tcl``), and the sign-off power table feeds each
  strap under its pad. Four straps of 2 um left top B at 2.44% of VDD, and
  one strap of 14 um broke the width rule (run R29). M9 carries no signal. Trials that also
  changed M8's straps (half the pitch, or 2 um wide) placed the top
  differently and missed setup by far, so M8 keeps release 1.0's straps.
* Revision B's global route. Channel 2 and the east strip of revision B are
  9.072 and 8.64 um wide, 17.7 um together against 23.3 um in revision A,
  and at release 1.0's layer adjustments the first global route overflowed
  by 1,111 tracks and stopped. Revision B gives the global router 0.1 of the
  vertical layers' capacity as adjustment instead of 0.25, so that M7 over
  the lanes takes wires out of the channel.
* Slew on the routed wires. A net that the router took round a crowded
  channel can come out several times longer than its global route. An ECO
  on the routed top times it on its extracted wires and splits each net
  that drives a pin over the slew limit with one buffer halfway along,
  routes only the split nets again and places the fillers again
  (``flow/repair/top_route_eco.tcl``).

Clocks, resets and scan
-----------------------

``clk`` enters at the north edge above the keep-out, over the notch of
``u_lane1``. Its trunk runs down to the spine and along it to the six lane
clock pins, each in the middle of the spine side of its lane. The top tree is
balanced against the insertion delay of the lanes, taken from their timing
views. The clock pins of the tile buffers hang on the register tree of the
lane, not on a separate tree. ``ring_clk`` clocks only the ring node and
the configuration registers.

The port registers of ``clk`` (the trapezoid input and ready registers at
the west edge, the merge's pixel, ready and spare registers at the east
edge, 1,328 in all) lie about 440 um apart and are held to within 5% of
the period (37.0 ps) of their mean clock arrival at every corner. They hang
on one buffer in the middle of the north strip, halfway between the two
groups, and have a tree of their own, balanced as one group with no skew on
purpose and kept through the core tree and the repairs. The core tree takes
that buffer as one sink. A tree balanced with all other sinks at SS alone
drifted 45 ps apart at FF, because the east edge is reached through more
wire (run R11).

Both resets are asynchronous at the top pins and are synchronized inside,
one synchronizer per domain. The core reset is then distributed
synchronously and registered once more in each lane. All flops except the
synchronizer stages are scan flops with a synchronous reset, because ASAP7
scan flops have no asynchronous reset. What each reset does alone is given
in the section Resets of *Chagres-RAST interface*.

Each lane has 8 scan chains. At the top, chain *i* (0 to 7) runs through the
top's core segment and then through lanes 0 to 5, with a lockup latch between
lanes. Chain 8 covers the ring domain. Shift runs at 100 MHz on both clocks.

The ``func`` mode holds ``scan_en`` at 0 by case analysis. The ``shift`` mode
leaves ``scan_en`` free and times it against its port budget, so the enable
tree and the shift paths are timed and repaired for hold. The lane timing views are written from constraints with ``scan_en``
free, so that the top sees the enable paths in the lanes.

Port budgets
------------

The outside delays of the top ports are the specification's. The inside
figure is what remains for the path between the pin and the first or last
register, after the setup uncertainty of 22 ps.

=====================  ==============  ========  ==================================
Ports                  Clock           Outside   Inside
=====================  ==============  ========  ==================================
``trap_*``             ``clk``         300 ps    418.7 ps, so a skid register
                                                 within about 400 ps of the pins
``pix*``               ``clk``         335 ps    383.7 ps for clock to output and
                                                 wire from registers at the pins
``ring_*``             ``ring_clk``    5 ns      about 5 ns, ample for the node
``scan_*``             ``clk``, shift  3 ns      about 7 ns
lane ports             ``clk``         300 ps    418.7 ps
=====================  ==============  ========  ==================================

Each lane port is timed against a register of the top slice beside the lane.
The top keeps 300 ps of the period for that register and the wire across the
channel, and the lane keeps the rest. Because both halves are met only
separately, the paths between the top and a lane are also timed flat across
the hierarchy.

Revision B
----------

Revision B gives a strip of 7% of the width to the blur block on the east
edge. It keeps the scan-inserted netlist of revision A, proved equivalent.
Lanes and top are placed, clocked and routed again in the narrower outline at
65% utilization. The north, west and south pins and the keep-out keep their
coordinates. The east pins move with the edge and keep their order and their
offsets along it, and a pin comparison against revision A shows that nothing
else changed.

Verification
------------

Each level has a self-checking testbench, written from *Chagres-RAST
interface*, and a reference model that computes the pixels from the records
and the transmission sets. The lane bench drives one lane and checks its
pixels, because a lane tested in place would be simulated as six netlists
(about 290,000 cells) in the gate-level and power runs. The top bench runs the
lanes as RTL. Its sustained workload reports ``tile_period_pct``, which is
100 times the steady-state cycles between tile completions in the slowest
lane, divided by 1,024 / ``COLUMNS``. The goal is 100 or less.

The cases found in review and the runs that cover them are listed in
*Chagres-RAST design review*.
