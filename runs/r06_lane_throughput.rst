R06 Lane throughput
===================

The lane bench's workload (each layer 256 spans a tile at ``COLUMNS`` = 4)
printed ``FIGURE tile_period_pct 100.6`` on the first complete lane. Every
second tile took 257 or 258 cycles.

Two causes were found. The span walker lost a cycle on each row or
trapezoid without spans, and the span generator waited for the drain's last
read of a buffer before it could start the tile after next, which then
reached the accumulator three cycles later.

===============================  ============  ============
                                 old walker    new walker
===============================  ============  ============
release at the last read         100.6         100.2
early release                    100.4         100.0
===============================  ============  ============

The walker now skips empty rows in its trapezoid stage, and the tile
control frees a buffer one cycle before the drain's last read, once the
output FIFO has room for every word still to come, so that no stall can
delay that read. Assertions in ``rast_lane`` fail if the accumulator reads or
writes a buffer that the drain still reads, or if a written flag is set when
a refill starts. A copy released one cycle too early failed 128 of 1,064
directed hand-over runs and 3 of the 9 bench runs, with both assertions
firing.
