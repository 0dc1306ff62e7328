Chagres-RAST interface
======================

Chagres-RAST renders the reference image of one sensor swath. You feed it
shifter and absorber trapezoids on two 128-bit streams, program four complex
transmissions over the configuration ring, and take six 128-bit pixel streams,
one for each cross-scan tile row. This document gives everything that is seen
at the ports and registers of the top level (``rast_top``) and of the render
lane partition (``rast_lane``).

Coordinates and tiles
---------------------

A tile is 32 x 32 pixels. The swath is six tiles across the scan. Lane *k*
(0 to 5) owns every tile of cross-scan tile row *k*, and tile columns advance
along the scan. Inside a tile, pixel row *r* and pixel column *c* run from 0 to
31. Each pixel row holds 16 subrows, so a tile is 512 subrows high. Horizontal
positions are given in units of 1/4096 pixel, relative to the tile's west edge.

Tile columns are numbered modulo 2\ :sup:`16`. After a core reset the first
tile column is 0 on both streams.

Trapezoid record
----------------

Both trapezoid streams carry the same 128-bit record.

=======  ==========  =============================================================
Bits     Field       Meaning
=======  ==========  =============================================================
127      ``eot``     end of tile: closes tile (``lane``, ``column``) on this layer
126:124  ``lane``    tile row, 0 to 5
123:108  ``column``  tile column
107:98   ``ybot``    first subrow covered, 0 to 511
97:88    ``ytop``    first subrow not covered, 1 to 512
87:66    ``xl``      left edge at subrow ``ybot``, signed, 1/4096 pixel
65:44    ``sl``      left edge slope, signed, 1/4096 pixel per subrow
43:22    ``xr``      right edge at subrow ``ybot``, signed, 1/4096 pixel
21:0     ``sr``      right edge slope, signed, 1/4096 pixel per subrow
=======  ==========  =============================================================

An end-of-tile record uses only ``eot``, ``lane`` and ``column``, and its other
bits are ignored. A trapezoid with ``ytop <= ybot`` covers nothing. Subrows
from 512 up are ignored.

Coverage
--------

Coverage is defined exactly, so that the reference model and the RTL agree
bit for bit. For subrow *y* of a trapezoid, with ``ybot <= y < ytop``, the edge
positions in 1/16 pixel are

* ``EL(y) = floor((xl + sl * (y - ybot)) / 256)``
* ``ER(y) = floor((xr + sr * (y - ybot)) / 256)``

computed exactly in integers. The clipped width of pixel column *c* in that
subrow is ``max(0, min(ER(y), 16c + 16) - max(EL(y), 16c))``, from 0 to 16.
The coverage of pixel (*r*, *c*) by the trapezoid is the sum of the clipped
widths over the subrows ``16r`` to ``16r + 15`` that the trapezoid covers
(0 to 256).

The tile's coverage of a pixel on one layer is the saturating sum over all of
the layer's trapezoids in the tile, ``min(255, sum)``. Saturation is
associative for these non-negative terms, so the order of the trapezoids
never changes a pixel. A tile with no trapezoid on a layer has coverage 0
there.

Blend
-----

Each layer has a complex transmission, ``Ts = Tsr + j Tsi`` for the shifter
and ``Ta = Tar + j Tai`` for the absorber, each part a signed 16-bit number
with 14 fraction bits (``0x4000`` is 1.0). With the coverages ``Cs`` and
``Ca`` of a pixel, the blend first scales them to 9 bits, ``cs = Cs + (Cs >>
7)`` and ``ca = Ca + (Ca >> 7)``, so that 255 becomes 256 (full coverage).
It then forms the exact integer sums

* ``xre = cs * (Tsr - 16384) + ca * (Tar - Tsr)``
* ``xim = cs * Tsi + ca * (Tai - Tsi)``

and the pixel is then

* ``re = sat16(16384 + round(xre))``
* ``im = sat16(round(xim))``

with ``round(x) = (x + 127 + x[8]) >>> 8``. Here ``>>>`` is an arithmetic
shift, ``x[8]`` is bit 8 of ``x`` in two's complement (the last bit of
``floor(x / 256)``), and ``sat16`` clamps to -32768 to 32767. An uncovered
pixel is ``re = 16384, im = 0``.

``round`` divides by 256 and rounds to the nearest integer. A tie is a sum
whose low eight bits are 0x80, and it goes to the even one of its two
neighbours. Rounding every tie up would shift the image by half an output
step wherever ties occur, and the reference image must carry no bias against
the sensor image that it is compared with. The 16384 of ``re`` is added after
rounding and is even, so it never changes which neighbour is chosen.
Saturation is applied to the rounded value.

=============  =================  ==================  ==================
``xim``        ``xim / 256``      release 1.0 ``im``  release 1.1 ``im``
=============  =================  ==================  ==================
128            0.5                1                   0
384            1.5                2                   2
640            2.5                3                   2
-128           -0.5               0                   0
-384           -1.5               -1                  -2
-640           -2.5               -2                  -2
8,388,224      32,766.5           32,767              32,766
8,388,480      32,767.5           32,767              32,767
-8,388,480     -32,767.5          -32,767             -32,768
-8,388,736     -32,768.5          -32,768             -32,768
=============  =================  ==================  ==================

The table gives ties of both signs and both parities, and ties next to both
saturation limits. Release 1.0 (commit e195d9c) computes ``(x + 128) >>> 8``
in place of ``round(x)`` and so rounds every tie up. Its pixels are one step
higher than those of release 1.1 wherever the sum is a tie with an even
``floor(x / 256)``, unless saturation makes them equal, and are the same
everywhere else.

Pixel stream
------------

Every lane delivers each tile as 256 words of four pixels, pixel rows in order
from 0 to 31, and within a row columns 0 to 31. Tiles follow in column order.

=======  ======================
Bits     Pixel
=======  ======================
15:0     ``re`` of pixel 4w
31:16    ``im`` of pixel 4w
47:32    ``re`` of pixel 4w + 1
...      ...
127:112  ``im`` of pixel 4w + 3
=======  ======================

Pixel 4w + j of a tile is at row ``(4w + j) / 32`` and column
``(4w + j) % 32``.

Top-level ports
---------------

==================  ===  ============  ===========================================
Port                Dir  Clock         Function
==================  ===  ============  ===========================================
``clk``             in   --            core clock, 740.7 ps
``rst_n``           in   async         core reset, active low
``ring_clk``        in   --            ring clock, 10 ns, asynchronous to ``clk``
``ring_rst_n``      in   async         ring reset, active low
``trap_shf_data``   in   ``clk``       shifter record, 128 bits
``trap_shf_valid``  in   ``clk``       shifter record valid
``trap_shf_ready``  out  ``clk``       shifter record accepted when both high
``trap_abs_data``   in   ``clk``       absorber record, 128 bits
``trap_abs_valid``  in   ``clk``       absorber record valid
``trap_abs_ready``  out  ``clk``       absorber record accepted when both high
``pixK_data``       out  ``clk``       pixel word of lane K (K = 0 to 5), 128 bits
``pixK_valid``      out  ``clk``       pixel word valid
``pixK_ready``      in   ``clk``       pixel word taken when both high
``ring_in_data``    in   ``ring_clk``  ring byte in
``ring_in_valid``   in   ``ring_clk``  ring byte in valid
``ring_out_data``   out  ``ring_clk``  ring byte out
``ring_out_valid``  out  ``ring_clk``  ring byte out valid
``scan_en``         in   --            scan enable, 0 in functional mode
``scan_in[7:0]``    in   ``clk``       scan chains 0 to 7 (core domain)
``scan_out[7:0]``   out  ``clk``       scan chain outputs 0 to 7
``scan_in[8]``      in   ``ring_clk``  scan chain 8 (ring domain)
``scan_out[8]``     out  ``ring_clk``  scan chain output 8
==================  ===  ============  ===========================================

Every stream port is valid/ready. A valid, once raised, stays high with its
data unchanged until the transfer. Every output port comes straight from a
register.

Input contract
--------------

The two trapezoid streams must keep three rules.

1. Each stream presents the tile columns in order from 0 on, with every
   record of column *n*, for all six lanes, ahead of any record of column
   *n* + 1. Every tile is closed on every layer by an end-of-tile record,
   even when the layer has no trapezoid in it.
2. Within a tile column the records of the six lanes are interleaved, so that
   no lane receives a run of more consecutive records than its input FIFO
   holds (84 records from release 2.1, eight in earlier releases and in
   release 3.0). A stream that
   sends whole tiles one after the other still renders correctly, at a lower
   rate, because the lanes then take turns.
3. A record whose ``lane`` is 6 or 7, or whose ``column`` is not the next
   column expected for its lane on its own stream, is an error.

Each stream enters through a two-entry input buffer with a registered
ready, so a stream whose head record waits still takes up to two more
records before its ready falls.

The top keeps, for each stream and lane, the expected column, which starts
at 0 after a core reset and advances with each end-of-tile record of that
lane on that stream. A record for a column that the other layer has not yet
reached waits with ready low, however far ahead of the lanes' output it is.
An error sets the sticky error flag (``STATUS.error``), drops both ready
outputs one cycle later and keeps them low until a core reset. The rules are
judged on the record at the head of each stream's two-entry input buffer, so
a bad record that waits behind a held record is found when it reaches the
head. The stream that carries the bad record stops there: that record and
every later one on the stream are discarded, including the up to two records
that the pins can still take in the cycle after the error. The other stream
dispatches every record that it accepted, including those taken in the cycle
after the error.

Dispatch, credits and release
-----------------------------

The top passes each accepted record to the lane that it names. It holds a
credit counter for each lane and layer, equal to the depth of the lane's
input FIFO (84 records from release 2.1, 8 in earlier releases and in
release 3.0). A record is held with ready low while:

* the core has no transmission set (after a core reset, until the set has
  arrived);
* its lane has no credit left on its layer;
* its column is one past the other layer's expected column for the same lane,
  so that tile *n* + 1 of a lane is released only once both layers have
  closed tile *n* (the release).

The streams are independent: a record held on one stream never holds the
other, except through the release rule. When both streams offer a record in
one cycle, both can be accepted. Dispatch pauses for two cycles whenever a
transmission set is sent to the lanes, so that the set's tag covers every
record already dispatched.

Transmission sets
-----------------

The ring node stages four transmissions. A commit copies them into the
committed set and marks it valid. The committed set crosses into the core
domain in one request/acknowledge handshake, so a set never crosses half
written. A newer commit replaces a set that has not crossed yet.

From release 1.3 the node tells you when a set may have been replaced. A
commit that finds ``STATUS`` bit 1 set sets the sticky commit overrun flag
(``STATUS`` bit 4). The flag stays set until a ``CONTROL`` write with bit 1
set clears it, or a ring reset. In one write with both bits set the clear
acts first, so a write of 0x0003 that finds bit 1 set leaves the flag set. A
write with bit 1 alone commits nothing. A commit that finds bit 1 clear
leaves the flag as it is. Releases 1.0 to 1.2 have no flag and read bit 4 as
0.

Bit 1 stays set while a transfer is under way, and a set whose transfer has
begun still reaches the core, except that from release 2.0 a core reset
discards it. The flag can therefore be set when no set was lost.

The core holds at most one set that waits for the lanes. From release 2.0
the node starts a transfer only while the core has room for a set, and the
core takes a set from the crossing only while none waits there and
acknowledges it at once. A set that has crossed is therefore never
replaced. A set committed while another waits in the core stays in the node
with bit 1 set, and a newer commit replaces it there and sets the flag. The
core makes room when it sends its waiting set to the lanes, which it does
once every lane has applied the previous set, that is once every lane's
drain has started the tile column with which the previous set was tagged.
So while one set waits for the lanes and another has been committed, bit 1
stays set until you send that tile column and the lanes render it. A host
that waits for bit 1 before sending the column waits forever. The node sees
the core's room through a synchronizer, and the core has room again only
once the request of the set that it took has dropped. Bit 1 therefore clears
at the sixth to eighth rising edge of ``ring_clk`` after the core has sent
its set to the lanes, the eighth when that set's transfer was still closing.

In releases 1.0 to 1.3 a set that has crossed waits in the core until every
lane has applied the previous one, and a later set that crosses in that time
replaces it without setting the flag. With those releases, commit the next
set only after the tile columns that must use it have been rendered.

In the core domain, the top sends a set to the lanes only when every lane has
applied the previous one. It tags the set with the first tile column of which
no record has yet been dispatched to any lane, and dispatches no record of
that column before the set, which reaches the lanes over the same number of
register stages as the records. Each lane switches to the set when its drain
starts the tagged column. Every tile column is therefore rendered with one
set in all six lanes, and a set that has been delivered is never lost. A set
that arrives while the core has none yet (after a core reset) applies at once.

If you commit while both streams are idle and every accepted record has been
dispatched, the set applies from the first tile column that you send after
it has crossed (``STATUS`` bit 1 clear) and every lane has applied the
previous set.

After sending a set the top ignores ``cfg_busy`` for 31 cycles, so a lane must
raise ``cfg_busy`` within 16 cycles of ``cfg_valid`` (the render lane raises
it in the next cycle). A set that is already crossing when the ring is reset
can still reach the core, and it is always a set that was committed before
that reset.

Configuration ring
------------------

The ring moves bytes on ``ring_clk``. A packet is four bytes, each marked by
``ring_in_valid``; bytes of a packet may have gaps between them.

====  ========================================================
Byte  Content
====  ========================================================
0     hop count; 0xFF marks a response
1     bit 7: write (1) or read (0); bits 6:0: register address
2     data bits 7:0
3     data bits 15:8
====  ========================================================

The node forwards every byte one ``ring_clk`` cycle after it arrives: a
byte sampled at a rising edge is driven on ``ring_out_data`` from that edge,
and the next node samples it at the following edge. A
packet with hop count 0xFF passes unchanged. A packet with hop count 0 is
for this node: it is forwarded with hop count 0xFF, a write updates the
register when byte 3 arrives and forwards the written data, and a read
forwards the register's value (sampled when byte 1 arrives) in bytes 2 and 3.
Any other hop count is forwarded decremented by one.

=======  =======  ====  ======  ==========================================
Address  Name     Type  Reset   Function
=======  =======  ====  ======  ==========================================
0x00     ID       ro    0x5241  block identifier
0x01     CONTROL  wo    0       bit 0: commit the staged set;
                                bit 1: clear the commit overrun flag
                                (release 1.3; reads as 0)
0x02     STATUS   ro    0       bit 0: committed set valid
                                bit 1: committed set not yet crossed
                                bit 2: core error flag
                                bit 3: core holds a set
                                bit 4: commit overrun (release 1.3)
0x04     TS_RE    rw    0       staged shifter transmission, real
0x05     TS_IM    rw    0       staged shifter transmission, imaginary
0x06     TA_RE    rw    0       staged absorber transmission, real
0x07     TA_IM    rw    0       staged absorber transmission, imaginary
0x08     CS_RE    ro    0       committed shifter transmission, real
0x09     CS_IM    ro    0       committed shifter transmission, imaginary
0x0A     CA_RE    ro    0       committed absorber transmission, real
0x0B     CA_IM    ro    0       committed absorber transmission, imaginary
=======  =======  ====  ======  ==========================================

Other addresses read as 0 and ignore writes. STATUS bits 2 and 3 come from
the core domain through synchronizers, so they lag by up to three
``ring_clk`` cycles.

Resets
------

Each reset acts alone.

===================  ========================================================
Event                Effect
===================  ========================================================
``rst_n`` low        The dispatcher, credits, error flag, lanes, tile buffers
                     (every written flag cleared), merge and output buffers
                     are cleared. Both ready and all six pixel valid outputs
                     are low. The core discards its set and the set that
                     waits for the lanes, and requests a reload. The ring
                     keeps its registers, the commit overrun flag and a set
                     that waits in the node among them, and keeps
                     forwarding packets.
``rst_n`` high       After the synchronizer (three ``clk`` edges), the core
                     requests the committed set. Ready stays low until the
                     set has been sent to the lanes and rises one cycle
                     later. If no set has been committed since the last
                     ring reset, the core waits for a commit. From release
                     2.0 the core answers a transfer that began before
                     ``rst_n`` rose without taking its set, and the node
                     then sends the set committed last, so a commit made
                     while the core is in reset is the set that it gets.
                     Bit 1 can clear before that set has crossed, so use
                     bit 3 to see that the core holds it.
``ring_rst_n`` low   The ring registers return to their reset values, the
                     commit overrun flag is cleared and the committed set
                     becomes invalid. ``ring_out_valid`` is
                     low and ring bytes are ignored. The core keeps
                     rendering with the set that it holds.
``ring_rst_n`` high  After the synchronizer, the node takes bytes from the
                     third ``ring_clk`` rising edge on.
===================  ========================================================

Each reset pin is sampled by two synchronizer stages, for its fall as for
its rise, and the rest of its domain takes the second stage as a synchronous
reset. The logic of a domain therefore enters reset at the third rising edge
of its clock that follows the pin's fall, and leaves it at the third rising
edge that follows the pin's rise, or in either case at the fourth when the
pin changes within the first stage's setup and hold window. Hold each reset
pin low for at least four rising edges of its clock, so that every part of
the domain, the render lanes included, sees the reset. No port accepts a transfer
while the logic behind it is in reset: the ready and valid outputs and
``ring_out_valid`` are cleared at that edge and stay low, and ring bytes are
ignored from that edge until the third ``ring_clk`` edge after
``ring_rst_n`` rises. A record taken at that edge or at one of the two
``clk`` edges before it is discarded with the rest of the core's state, and
a pixel word taken then is a correct word of its tile. A ring byte taken at
one of the two ``ring_clk`` edges before is forwarded as usual, but the
reset then ends its packet. Both clocks must run while a reset pin is low.

The render lane's ``rst_n`` is synchronous. In the render lane ``pix_valid``
falls one cycle later, because the lane registers its reset once more, so a
word taken at the first or second edge that samples ``rst_n`` low is a
correct word of the tile that the reset ends.

In releases 1.0 to 2.0 and 3.0 each synchronizer clears at once when its pin
falls, and the rest of the domain takes that untimed fall as a synchronous
reset, so its registers can enter reset one edge apart, from the first edge
after the fall.

Render lane ports
-----------------

The lane is a hardened partition. All its ports are on ``clk``.

===================  ===  ==========================================================
Port                 Dir  Function
===================  ===  ==========================================================
``clk``              in   core clock
``rst_n``            in   synchronous core reset, active low, registered once inside
``trap_shf_valid``   in   shifter record for this lane (no ready: credit flow)
``trap_shf_data``    in   shifter record, 128 bits
``trap_shf_credit``  out  one-cycle pulse for each shifter FIFO entry freed
``trap_abs_valid``   in   absorber record for this lane
``trap_abs_data``    in   absorber record, 128 bits
``trap_abs_credit``  out  one-cycle pulse for each absorber FIFO entry freed
``cfg_valid``        in   one-cycle pulse: a transmission set is delivered
``cfg_now``          in   with ``cfg_valid``: apply at once
``cfg_tag``          in   first tile column that uses the set, 16 bits
``cfg_data``         in   ``{Tai, Tar, Tsi, Tsr}``, 64 bits
``cfg_busy``         out  a delivered set waits for its column
``pix_data``         out  pixel word, 128 bits
``pix_valid``        out  pixel word valid
``pix_ready``        in   pixel word taken when both high
``scan_en``          in   scan enable
``scan_in[7:0]``     in   scan chain inputs
``scan_out[7:0]``    out  scan chain outputs
===================  ===  ==========================================================

The input FIFO of each layer holds 84 records (8 in releases 1.0 to 2.0
and 3.0). The sender starts with that many credits on each layer, spends one for each record sent and gets one back for
each ``*_credit`` pulse. A lane never pulses a credit while in reset. A
record sent without a credit is a sender error, and the lane's output is then
undefined until its next reset.

A lane switches to a delivered set when its drain starts a tile whose column
minus the tag, modulo 2\ :sup:`16`, is below 2\ :sup:`15`, and the tile's
first drained word is the first to use it. Until then ``cfg_busy`` is
high, from the cycle after ``cfg_valid``. A set sent with ``cfg_now`` applies
one cycle after delivery. It replaces a waiting set, and ``cfg_busy`` is low
from the cycle after its ``cfg_valid``. A second ``cfg_valid`` while
``cfg_busy`` is high replaces the waiting set, and a waiting set that falls
due in the same cycle as a newer delivery takes that tile, the newer one then
waiting.

The lane registers ``rst_n`` once more, so its ports take their first
record and set at the second rising edge of ``clk`` that samples ``rst_n``
high. A core reset discards a waiting set. A replacing set brings its own tag.
The lane takes its tile row from the port that a record arrives on and
ignores the record's ``lane`` field. Both layers must close each tile with
the same column, as the top's release rule ensures, because the drain takes
the column of the layer that closes last. One layer may run any number of
tiles ahead of the other, and its records then wait in its input FIFO. Send
``cfg_now`` only while the lane has no closed tile left to drain.

The lane's data ports are timed with 300 ps outside the lane on each side,
which covers the register in the top's slice and the channel wire.

Tile buffers and rates
----------------------

Each lane holds two tile buffers for each layer. A tile fills one buffer
while the lane drains the other. A buffer is filled again only after the
drain's last read of it. Each word has a written flag: the first touch of a
word in a tile reads as zero, and the drain reads an unwritten word as zero,
so no clearing writes are made.

``COLUMNS`` is 4 or 2. Groups of ``COLUMNS`` pixels never straddle an
8-pixel word, so with 3 a tile would take 128 x 3 cycles and miss the rate.

The lane first trims each trapezoid to its run, the subrows
``ybot <= y < min(ytop, 512)`` in which ``EL(y) < 512``, ``ER(y) > 0`` and
``xl + sl * (y - ybot) < xr + sr * (y - ybot)``. Each of the three
conditions holds over one unbroken range of *y*, so the run is one range
too, and no subrow outside it covers any pixel. The span walker then emits one span a cycle. For each pixel row
that holds a subrow of the run, let L be the least ``EL(y)`` and H the
greatest ``ER(y)`` over the row's subrows of the run, each clamped to 0 to
512. The row has a span for every group from the one that holds column
``L / 16`` to the one that holds column ``(H - 1) / 16``. If H <= L, which
happens only where both edges of all those subrows lie in one and the same
1/16 pixel, the row has no span but still takes one cycle. The walker examines
these rows one a cycle and no other row. A trapezoid with an empty run is
dropped at the head of the walker's input, and the walker takes no
trapezoid in that cycle. The drop is hidden while the walker is on the
second or a later row of an earlier trapezoid. Otherwise the walker loses a
cycle, which is hidden only while the rows that it holds ahead of its
output, at most three, still have spans to issue. An end-of-tile record joins the tile's last span and costs a
cycle of its own only for a tile without spans, or when it reaches the lane
after that span. In releases 1.0 to 2.0 and 3.0 the lane does not trim, and
the walker examines every pixel row from ``ybot`` to ``min(ytop, 512)``, one a
cycle, so rows without spans cost cycles where fewer than three rows of
spans wait ahead of them.

A lane finishes a tile every 1,024 / ``COLUMNS`` cycles while each layer has
at most that many spans in the tile, where a row of a run without spans
counts as one span. Release 2.1 misses this rate on tiles that also hold
trapezoids with an empty run after trapezoids of one row, because of the
drops above. With 32 such trapezoids a layer, a lane took 541 cycles a tile
at ``COLUMNS`` = 2 instead of 512, and with 16 the block took 269 cycles a
tile column instead of 256 (the tile-rate bench's ``lane_empty`` and
``top_empty``, run R29). The stream carries at most one record a cycle, so the block keeps that
rate while 6(T + 1) <= 1,024 / ``COLUMNS`` for T trapezoids a tile and
layer. Releases 1.0 to 2.0 and 3.0 can miss both rates, because their input
FIFOs hold 8 records and their walkers do not trim.

Two spans of one layer that touch the same word in consecutive cycles are
accumulated in order through the bypass, with the same result as any other
order. The drain reads each word of both layers' buffers in one cycle, and a
word reaches the lane's output at most 6 cycles after it is read.

Merge
-----

Each pixel port has a two-entry output buffer, whose head is the port's
output register, and the buffer is emptied by that port's ready. The merge
moves one word from every lane into the six buffers together, when every
lane has a word and every buffer has space. The six streams stay
aligned by word count, and move in the same cycle while all six readies are
high. A port whose ready is low holds its word and never repeats or drops
one.
