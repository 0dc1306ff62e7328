R16 Functional ECO of the blend's rounding, both lanes
=====================================================

Release 1.1 rounds the blend's ties to even (*Chagres-RAST interface*,
Blend). The frozen design stays as it is, and the change is a patch of the
RTL (``eco/01_rtl_blend_round_even.patch``) applied by ``make eco-lane`` to
release 1.0's final lane database of each revision. These runs were made on
the layouts of release 1.0 (run R14, commit ``e195d9c``), rebuilt unchanged,
with the flow on 7 threads. Slack in this record is the flow's final report
unless it says sign-off. Sign-off reads 5 to 8 ps more setup slack on the
lane, as in R14.

The patch
---------

The RTL change clears bit 8 of each registered sum where the sum's low byte
is zero. It adds no register. Synthesis of the patched RTL gives 49,326
cells against 49,018, with new gate and net names throughout.
``scripts/eco_patch.py`` simulates the routed netlist and the new netlist on
16,384 random patterns, finds the registers whose next state changed, and
rebuilds each one's new cone from nets of the routed netlist wherever a net
of the same function exists. Both revisions give the same patch::

    changed points        8     u_blend.re_sum and im_sum, bits 8, 36, 64, 92
    cells added         138     14 to 21 a point
    cells removed         2     _070536_ (INVx1), _078381_ (XOR2x2)
    nets touched        348

The expected "few dozen" cells a lane is not reachable on this netlist.
Release 1.0 never reads the low byte of the sums, so synthesis left none of
its sum bits: no net of the routed lane carries bit 0 to 7 of a sum, in
either polarity. Each point therefore needs the eight low sum bits (seven
of them as XORs of adder nets that do exist), a zero detect and the gate on
bit 8, about 11 to 12 cells at best, or about 95 a lane. The patch's 138 is
within 45% of that.

Timing
------

The bare patch, placed beside the nets it reads and routed, broke the
lane's adders:

==============================================  ==========  ==========  ============
Lane A, after detailed routing                  WNS (ps)    TNS (ps)    setup misses
==============================================  ==========  ==========  ============
release 1.0 (flow report)                       +10.2       0.0         0
bare patch                                      -145.9      -10,505.8   150
a buffer of its own on each net the patch       -110.8      -346.6      16
reads (before repair)
repair of the patch's cells, in-place swaps     +10.2       0.0         0
to SL, routed again
==============================================  ==========  ==========  ============

The 142 upper endpoints that failed do not pass through the patch at all.
The patch reads 204 nets of the blend's adders, most of them sums and
carries of single-strength full adders (``FAx1``) on paths with 20 to 30 ps
of slack. The new cells sat 10 to 14 um away, and their pins and wires put
4 fF on such nets, where the release had 1.2 fF: ``_070241_/CON`` went from
35.0 to 72.4 ps and ``_085120_/Y`` from 27.2 to 48.8 ps, and
``u_blend.re_sum[110]`` fell from +24.4 to -130.3 ps along the same cells.

The fix, in ``flow/eco/lane_eco.tcl`` and ``flow/eco/lane_eco_repair.tcl``:

* Each release net that the patch reads gets a buffer of its own
  (``BUFx2_ASAP7_75t_SL``, 0.53 fF) placed at its driver, and the new cells
  hang on it. These are the 204 further cells.
* The repair then runs on the lane's extracted wires with every release cell
  and every release net that the patch does not read held (dont_touch), so
  it can size only the patch's cells and buffers. It may use the hold buffer
  ``HB1xp67`` (0.32 fF), which the frozen flow bars, as such a buffer.
* Where a path still has less than 15 ps at the estimate, its cells of the L
  and R flavours, the release's and the patch's, take their SL twins in
  place. A twin has the same outline and pins, so no cell moves and no wire
  changes. A swap that leaves a path from the cell under the 10 ps hold
  margin is taken back.
* The frozen flow's final stage then runs unchanged. Its threshold voltage
  recovery swaps SLVT cells back to LVT down to 23%, where their paths keep
  zero slack or more.

=============================  ==============  ==============
Result                         lane A          lane B
=============================  ==============  ==============
setup at SS, flow report       +10.2 ps        +1.2 ps
hold at FF, flow report        +8.9 ps         +9.0 ps
setup at SS, sign-off          +18.4 ps        +15.1 ps
hold at FF, sign-off           +9.7 ps         +8.9 ps
same in release 1.0 (R14)      +15.8 / +9.9    +15.0 / +9.1
cells swapped in place         225             381
SLVT share after recovery      23.00%          23.00%
=============================  ==============  ==============

The layout
----------

Sign-off's ``frozen`` check compares the ECO's layout with release 1.0's
final DEF of the same revision:

=====================  ==========  ==========  =====================================
Figure                 lane A      lane B      bound (``signoff/rast_lane_eco_*``)
=====================  ==========  ==========  =====================================
cells added            342         342         342: 138 of the patch, 204 buffers
cells removed          2           2           2, the two under ``except``
cells moved            0           0           0
cells resized          354         637         not bounded: swaps of flavour only
nets rerouted          1,110       1,267       1,656: three times the 552 nets that
                                               the patch and its buffers touch
=====================  ==========  ==========  =====================================

Pins, pin order, outline, clock tree and the placement of every other cell
are unchanged. The router rerouted neighbours of the touched nets: the
incremental global route of the 550 touched nets left an overflow of 66
tracks, which it cleared by rerouting nets around it. Detailed routing ended
with 0 violations in both lanes.

.. image:: ../doc/images/rast_lane_a_eco.png
   :width: 600
   :alt: lane A of release 1.1, the ECO's cells in red in the blend below the tile buffers

Proofs
------

Each was run by its make target on the layouts above:

* ``eco-equiv-lane``: the routed ECO lane of each revision against the
  patched RTL, with ``scan_en`` held low: equivalent.
* ``eco-equiv-synth``: the release's synthesized netlist with the same patch,
  which the ECO's sign-off reads as its synthesized netlist, against the
  patched RTL: equivalent. Against a fresh synthesis of the patched RTL,
  sign-off's ``equiv`` check left 40 registers of the span walkers
  undecided, because that synthesis differs from the release's across the
  lane.
* ``eco-equiv-ab``: revision B's ECO lane against revision A's, with the scan
  ports kept and ``scan_en`` free: equivalent.
* ``eco-equiv-bad``: release 1.0's routed lane against the patched RTL fails,
  and only in the lowest bit of a pixel half.

What is not checked
-------------------

The reuse of a release net by the patch rests on the random signatures only;
the proofs above are what show the patched netlists correct. The patcher
chooses nets without timing, so the buffers and swaps above are what closed
timing, not the choice of nets. ``cells resized`` has no bound of its own.
