R01 First synthesis
===================

Both levels were synthesized at full size from the RTL of the first complete
lane and top, at SS with the LVT, SLVT and RVT libraries, registers kept by
name and polarity (``make synth-lane synth-top``).

==========================  =========  =========  ================  ======================
Level                       Cells      Registers  Area (um2)        SLVT / LVT / RVT
==========================  =========  =========  ================  ======================
``rast_lane``, COLUMNS = 4  45,695     7,787      7,590.6           21.0 / 19.2 / 59.8%
``rast_top``, lanes boxed   21,681     7,243      3,261.5           1.0 / 5.2 / 93.7%
==========================  =========  =========  ================  ======================

The lane's area includes the four tile buffers (1,123.6 um2). Six lanes and
the top give 295,851 synthesized cells, against the estimate of 316,000.

``COLUMNS`` stays at 4. It is the top of the accepted range, and at 45,695
cells the lane is the nearest to the 48,000 estimate that the range allows
(``COLUMNS`` = 2 halves the rate and saves about 4,300 cells). ``COLUMNS`` = 3
is not usable, because a group of three pixels would straddle the 8-pixel
words of the tile buffers.

The lane's synthesis timing estimate missed by 133 ps. The paths were the
drain's word register into the blend products and the edge evaluator's
multiply-add and clamp, and synthesis then relaxed the whole clock. The
floorplan sizes were derived again from this area (``scripts/floorplan_sizes.py``).
