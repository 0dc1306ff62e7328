Chagres-RAST integration notes
==============================

Chagres-RAST is placed in the chip as one hard block for each sensor swath.
It takes trapezoid records on its west edge, sends six pixel streams from its
east edge toward the coherent-blur block, and is programmed over the
configuration ring on its north edge. Both revisions are delivered. Revision A
has the full outline, and revision B gives a strip of 7% of the width on the
east edge to the blur block. You choose the revision when the growth of the
blur block is decided.

The ports, the record format, the ring registers and the behaviour after
each reset are specified in *Chagres-RAST interface*.

Deliverables
------------

Each revision is handed over as the following set of files.

=======================================  ==================  ==================
Item                                     Revision A          Revision B
=======================================  ==================  ==================
GDS, merged with the lanes               not yet delivered   not yet delivered
LEF abstract with pins and obstructions  not yet delivered   not yet delivered
scan-inserted gate netlist               not yet delivered   not yet delivered
Liberty timing view                      not yet delivered   not yet delivered
constraints (SDC) by mode                not yet delivered   not yet delivered
parasitics (SPEF)                        not yet delivered   not yet delivered
timing reports, SS and FF, both modes    not yet delivered   not yet delivered
static IR drop report                    not yet delivered   not yet delivered
routing congestion report                not yet delivered   not yet delivered
pin comparison against revision A        not applicable      not yet delivered
=======================================  ==================  ==================

Revision B uses the scan-inserted netlist of revision A, which is proved
equivalent, so one netlist serves both revisions.

Clocks and resets
-----------------

You must provide the following clocks and resets at the north edge.

================  ============================================================
Signal            Requirement
================  ============================================================
``clk``           740.7 ps (1.35 GHz) in functional mode, 10 ns in scan shift
``ring_clk``      10 ns, asynchronous to ``clk``, also 10 ns in scan shift
``rst_n``         active low, may be asserted and released asynchronously
``ring_rst_n``    active low, may be asserted and released asynchronously
``scan_en``       held at 0 in functional mode
================  ============================================================

Each reset is synchronized inside the block and acts alone. A core reset does
not lose the programmed transmissions, and a ring reset does not stop
rendering. After a ring reset, the block renders nothing new after a later
core reset until you commit a set again.

The clock entry is balanced against the insertion delay of the lanes. The
insertion delay and the latency that the chip tree must match are given in
the Liberty view.

Data streams
------------

The source of the trapezoid records must keep the input contract given in the
section Input contract of *Chagres-RAST interface*. A record that breaks it
sets the sticky error flag (``STATUS`` bit 2 on the ring) and stops both
streams until a core reset. The full render rate also depends on the order
and density of the records, as given in the section Tile buffers and rates of
the same document.

The port budgets outside the block are 300 ps on ``trap_*``, 335 ps on
``pix*``, 5 ns on ``ring_*`` and 3 ns on ``scan_*`` in shift. Every output
comes straight from a register. The pixel streams leave the east edge in the
order ``pix0`` (north) to ``pix5`` (south).

Scan
----

The block has nine scan chains. Chains 0 to 7 are on ``clk``, and each runs
through a segment of the top logic and then through lanes 0 to 5, with a
lockup latch between lanes. Chain 8 covers the ``ring_clk`` domain. Shift runs
at 100 MHz with ``scan_en`` driven from the chip's test controller. The chain
lengths are given with the netlist.

Power
-----

The block takes its supply from the chip's bumps directly over it, on a pitch
of 40 um on each rail, with VDD and VSS offset by 20 um and each bump a 16 um
pad over the block's M9 straps. The static IR limit of 3% per rail is measured
from these bumps to the cells, so the drop above the bumps is the chip's own.
The block uses M1 to M7 for signals and M8 and M9 for its power mesh, so
no chip routing can pass over it.

Keep-out
--------

A keep-out of 30 x 30 um on the south edge is reserved for the process and
thermal monitor. Its west side lies at 35% of the revision A width from the
west corner, and its coordinates are the same in both revisions. The block
places no cells and routes no signal inside it, on M1 to M7. Only the M8 and
M9 power mesh passes over it.

Outline and pins
----------------

The die sizes, the lane positions and the keep-out coordinates of both
revisions are given in the section Floorplan of *Chagres-RAST design plan*.
They rest on the cell estimate until the first synthesis, and the LEF
abstract of each revision is the reference once it is delivered.

The trapezoid pins are on the west edge around the middle of the die height.
The pixel pins are on the east edge. The clock, reset, scan and ring pins are
on the north edge, directly above the keep-out.

Revision B
----------

In revision B the east edge moves west by 7% of the revision A width. The
east pins move with it and keep their order and their offsets along the edge.
Every north and west pin, the keep-out and the die height keep their
revision A coordinates, and the south edge has no pins. The pin comparison that is delivered with revision B
shows that no pin changed off the east edge.
