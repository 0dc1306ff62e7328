ECO sources
===========

Release 1.1 rounds the blend's ties to even (*Chagres-RAST interface*,
section Blend). Release 1.0 stays as it is in ``rtl/``, ``model/``, ``tb/``
and ``tests/cases``, so that it keeps rebuilding unchanged, and the change is
kept in this folder as patches. Each patch starts with a one-line title and
a blank line, and they are applied in name order.

===================================  ==============================================
Patch                                Change
===================================  ==============================================
``01_rtl_blend_round_even.patch``    the rounding of ``rast_blend``
``02_model_round_even.patch``        the reference model's blend
``03_tb_lane_ties.patch``            the lane's tie case and ``+test=tie``
``03_tb_top_ties.patch``             the tie tiles in all six lanes of the top
===================================  ==============================================

Targets
-------

============================  ==========================================================
Target                        Result
============================  ==========================================================
``make eco-sources``          ``build/eco/src`` holds ``rtl/``, ``model/`` and ``tb/``
                              with every patch applied (``patch -p1 --fuzz=0``), and
                              every lane and top case generated from the patched model
``make eco-bench``            every run of ``designs/rast_lane_eco.json`` and
                              ``design_eco.json``, and the top's ``+test=tie``, on the
                              patched RTL
``make eco-bench-release``    both tie tests on the RTL of release 1.0, which must fail
                              on mismatched pixels
============================  ==========================================================

``make eco-sources`` stops at the first hunk that does not apply and then
leaves no copy. It makes the copy again whenever a patch or a frozen source
changes, is added or is removed, and it fails if a frozen file was written
while it ran. The other targets call it first. ``make eco-bench-release``
prints the pixels that differ, and it fails if a tie test passes or fails
for any other reason.

Patched benches
---------------

The patched benches read their cases from the folder that ``+cases`` names
(``tests/cases`` by default), so every run of the ECO design files gives
``+cases=build/eco/src/tests/cases``. The cases of release 1.0 must not be
used with the patched RTL, because their expected pixels round ties up.

The tie case renders one tile under each of four transmission sets. The sets
were chosen so that between them they give sums of every class below, each
in all four pixels of its own word, for both ``re`` and ``im``:

* positive and negative ties, with an even and with an odd lower neighbour;
* ties on either side of both saturation limits, from 32765 to 32768 and
  from -32770 to -32767 for the lower neighbour;
* sums whose low byte is 0x81, 0x82, 0x84, 0x88, 0x90, 0xA0, 0xC0 or 0x00
  and which round to an odd value, so that a tie test that misses one bit of
  the low byte changes them.

The generator stops if a class is missing. The lane runs the case as
``+test=tie``. A bench has at most twelve runs, so the lane's ECO design
file leaves out ``+test=steep`` to make room, because ``+test=steep_rate``
runs the same case with the rate check added. The top renders the tie tiles
in all six lanes at the end of its ``+test=workload`` run, after a core
reset, and also alone as ``+test=tie``.

Release 1.3
-----------

Release 1.3 adds the commit overrun flag of the ring node (*Chagres-RAST
interface*, sections Transmission sets and Configuration ring). Its patches
stand in ``eco/1.3`` and apply in name order on release 1.1's patched
sources, so that releases 1.1 and 1.2 keep their own copy unchanged.

===================================  ==============================================
Patch                                Change
===================================  ==============================================
``01_rtl_ring_overrun.patch``        ``STATUS`` bit 4 and its clear by ``CONTROL``
                                     bit 1 in ``rast_ring_node``
``03_tb_top_overrun.patch``          the top bench's ``+test=overrun``, run also
                                     at the end of ``+test=ring``, and the ring
                                     shadow's prediction of the flag
===================================  ==============================================

The reference model computes pixels only and has no ring registers, so it
does not change. ``make metal-sources`` writes ``build/metal/src``, ``make
metal-bench`` runs every run of ``design_metal.json`` and ``+test=overrun``
on it, and ``make metal-bench-release`` runs each case of the flag that sets
it (``+overrun_case=`` quick, clear, both, clear_only and resets) on the RTL
of release 1.2, where each must fail on ``STATUS bit 4``. The case crossed,
in which a commit after the set has crossed leaves the flag clear, passes on
both.

Release 2.0
-----------

Release 2.0 changes the configuration crossing so that a set that has
crossed is never replaced (*Chagres-RAST interface*, sections Transmission
sets and Resets). Its patches stand in ``eco/2.0`` and apply in name order on
release 1.3's patched sources, so that releases 1.1 to 1.3 keep their own
copies unchanged.

===================================  ==============================================
Patch                                Change
===================================  ==============================================
``01_rtl_crossing_room.patch``       ``rast_cfg_cross``: the core takes a set only
                                     while none waits for the lanes, a
                                     synchronized room level holds back the start
                                     of a transfer, and a transfer under way
                                     across a core reset is answered without a
                                     capture
``03_tb_top_crossing.patch``         the top bench's ``+test=crossing`` (MC-2's
                                     three commits over stalled outputs, a fourth
                                     commit that sets the flag, and a host that
                                     waits on bit 1 while the lanes hold a set),
                                     each reset alone with sets waiting, and the
                                     earlier cases that the new rule changes
===================================  ==============================================

The reference model computes pixels only and does not model the crossing, so
it does not change. ``make respin-sources`` writes ``build/respin/src``, with
every case generated again from the patched tree, and ``make respin-synth``
synthesizes the patched top with the frozen script.

Release 2.1
-----------

Release 2.1 repairs the tile rate and the reset assertion of release 2.0
(*Chagres-RAST interface*, sections Input contract, Tile buffers and rates
and Resets; *Chagres-RAST design plan*, section Release 2.1). Its patches
stand in ``eco/2.1`` and apply in name order on release 2.0's patched
sources, so that releases 1.1 to 2.0 and the 1.5 GHz grade keep their own
copies unchanged.

==================================  ================================================
Patch                               Change
==================================  ================================================
``01_rtl_pkg.patch``                input FIFO depth of 84 records, the trimmer's
                                    stages and record type, the shared edge clamp
``02_rtl_rec_ram.patch``            ``rast_rec_ram``: two 128 x 64 register files
                                    hold one layer's records
``03_rtl_rec_fifo.patch``           the record FIFO in that macro pair, whose output
                                    register is the head
``04_rtl_row_trim.patch``           ``rast_row_trim``: each trapezoid cut to its run
                                    of subrows that can cover the tile, and its
                                    first row's edges prepared
``05_rtl_span_gen.patch``           the trimmer between the FIFO and the walker
``06_rtl_span_walker.patch``        no first-row subrow range to the evaluator
``07_rtl_edge_eval.patch``          the first row's edges loaded as prepared
``08_rtl_dispatch.patch``           credit counters for 84 records
``09_rtl_reset_sync.patch``         synchronous assertion of both reset synchronizers
``10_tb_top_depth_reset.patch``     the top bench's ``empty_stall``, ``ring_reset``
                                    and ``stress`` at the new depth and reset edges
``11_tb_lane_bursts.patch``         the lane's ``steep_rate`` also holds tiles of
                                    one-span trapezoids in bursts, each closed by a
                                    single row, to the full tile rate
``12_tb_top_edge_rows.patch``       the top's edge tiles gain rows without spans at
                                    the start of a group and a closing single row
==================================  ================================================

The reference model computes pixels only, and the trimming leaves every
pixel unchanged, so it does not change. ``make repair-sources`` writes
``build/repair/src``, ``make repair-bench`` runs every run of
``designs/rast_lane_repair.json`` and ``design_repair.json`` on it, and
``make repair-synth`` synthesizes both levels with the frozen scripts. The
tile-rate benches (``make rate-bench RATE_SRC=build/repair/src`` and ``make
rate-bench-release``) and the reset-path check (``make reset-paths`` and
``make reset-paths-bad``) show each fault on release 2.0 and its repair on
release 2.1.
