R29 Release 2.1: M9 straps within the width rule, and empty trapezoids
=======================================================================

This run mended the deck's M9 width rule on both tops of release 2.1, laid
both tops out again and signed them off, read the cause of top B's flat
timing miss, and measured the tile rate on tiles that hold trapezoids that
cover nothing. Every layout ran at 7 threads on the development build, on
the lanes of run R28, which did not change.

M9 straps
---------

R28's tops failed ``drc`` on rule M9.W.5 alone (29 and 27 markers), whose
text gives a maximum M9 width of 2 um, because their M9 straps under the
bumps were 14 um wide. Each bump's single strap is now a group of straps of
2 um under the 16 um pad (``flow/repair/top_pdn.tcl``), and the sign-off
power table feeds each strap of a group at four points under its pad, as
``scripts/floorplan_sizes.py --release 2.1 --sources a|b`` writes them. M8
and everything below it keep R28's grid, and the tops were placed and routed
again from their netlists with no other change.

The grid generator dropped every second strap when each strap of a group
was a set of its own (``add_pdn_stripe`` once a strap): in trials on the
floorplan it kept a strap only where the gap to its neighbour was wider
than the strap (1 and 2 um straps alike) and dropped the others without a
message, so five straps of 2 um at a 3 um pitch came out as three and left
two fifths of the feed points on no metal. One set of straps of one net
(``-nets`` with the net repeated) kept all five at a 1 um gap and all six
at 1.1 um. The trials, each read with sign-off's ``ir`` check alone on the
routed top:

==============================  ==================  ==================  ===========
M9 under each pad               top A, VDD / VSS    top B, VDD / VSS    Verdict
==============================  ==================  ==================  ===========
one strap of 14 um (R28)        2.02% (worst)       2.15% (worst)       drc fails
four of 2 um, 4.2 um pitch      1.93% / 2.27%       2.44% / 2.39%       B fails ir
six of 2 um, 3.1 um pitch       1.71% / 1.99%       2.23% / 2.21%       kept
==============================  ==================  ==================  ===========

The six straps span 17.5 um, centred on the pad, with 1.1 um between them
(the rule's spacing for wide M9 is 1 um). The project's floorplan check
(``make repair-checks``) then failed every bump of top A, 203 of 203,
because it asked for a strap of the bump's rail under the bump's centre,
which now lies in the gap between the middle two straps. The check now asks
that the pad cover M9 of its own rail and none of the other rail's. It was
seen to fail with the bump origin moved 20 um east onto the other rail
(``196 of 196 not over their rail alone, such as VDD (32.464, 17.420) over
VSS``) and on the bad floorplan case (no M9 at all), and it passes the tops
of releases 1.2, 2.0 and 3.0 that a CI run had built. In the flow's own final report
setup is +5.3 ps (A) and +6.2 ps (B) and hold +7.9 ps and +11.1 ps, against
+5.8 ps for both in R28; the router left no violation on either top.

Sign-off
--------

Both tops and both lanes were signed off with ``--record`` (``signoff run
signoff/rast_top_repair.toml -D revision=a|b -j 7 --record``, B started 18
minutes after A, and each lane's run once the top of its revision had
ended).
The benches took the two bench patches of this run (below) and the lanes
are R28's layouts:

::

    PASS  drc          3 of 3 items passed, 3344 s
            note: the deck ran on 354 of the die's 1770 windows; --seed draws others
    SIGNOFF PASS rast_top_repair-a: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  ir           2 of 2 items passed, 849 s
            note: static, with ideal supplies: VDD at the 2352 points of power.sources; VSS at the 2184 points of power.sources
    SIGNOFF PASS rast_top_repair-b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rast_lane_repair-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rast_lane_repair-b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``ir`` items of the reports read ``drop/VDD: 1.7147 % (at most 2.4), 12
mV at u_lane2`` and ``drop/VSS: 1.987 %`` in top A, ``drop/VDD: 2.233 %
(at most 2.4), 15.6 mV at u_lane1`` and ``drop/VSS: 2.2101 %`` in top B.

==========  =============  =============  ==========  ==============  ==============
Run         Setup at SS    Hold at FF     Power       Static drop     Mutants (all,
                                                      (worst rail)    control)
==========  =============  =============  ==========  ==============  ==============
top A R28   +15.1 ps       +8.7 ps        718.1 mW    2.02%           93.3%, not read
top A       +14.6 ps       +8.7 ps        718.1 mW    1.99%           96.7%, 90%
top B R28   +6.5 ps        +10.9 ps       719.0 mW    2.15%           93.3%, not read
top B       +5.8 ps        +10.9 ps       719.0 mW    2.23%           96.7%, 90%
lane A      +10.4 ps       +4.4 ps        114.5 mW    0.28%           93.3%, 95%
lane B      +7.1 ps        +6.6 ps        114.7 mW    0.28%           93.3%, 95%
==========  =============  =============  ==========  ==============  ==============

``make repair-checks`` passes both revisions on the new tops with the
floorplan check above: floorplan of lane and top, pins and B's pins
against A's, scan shift of every chain, SLVT 18.9% and 21.4% of the tops'
cells, and revision B proved equal to A's scan-inserted lane and top.
DRC took 3,344 s (A) and 3,117 s (B) on 354 and 330 sampled windows, with
no marker of M9.W.5 or of any rule that stock blocks keep. Lines of the
RTL are covered 100% at the top, branches 99.4%. The hand-off (``make
handoff-repair``) on these layouts passes in both revisions, with the top's
IR report at 1.18%/1.69% (A) and 1.26%/1.81% (B) of VDD and VSS, as upper
bounds with vectorless power, and the project's Liberty check (``make
repair-check-liberty``, new) passes the top's views at SS, TT and FF in
both revisions: 8,632 figures each, none beyond 2 ps + 1%. The same check
fails the lanes' own views, at every corner of both revisions: 138 to 143
(A) and 183 to 195 (B) of 3,880 figures, all of them setup arcs at a 40 ps
input slew and 20 fF, where the view lies up to 3.96 ps below the routed
lane's timing (``trap_abs_data[29]`` in A, ``trap_shf_data[46]`` in B); at
no slew and 5 fF every figure agrees within 0.6 ps. The top's sign-off
timing reads these views, so an input of a lane with a slow slew could be
up to 4 ps tighter than it shows; the flat timing, which reads the lanes'
netlists, keeps 58 ps or more on every path into a lane. This miss is
open.

Mutants
-------

R28's runs left nine survivors. Each was applied by hand to a copy of the
RTL at its one instance and run on the benches. Four now fail a run with
the bench patches ``eco/2.1/11_tb_lane_bursts.patch`` and
``12_tb_top_edge_rows.patch``, and every run passes without them:

===================================  =====================================  ==========================================
Survivor                             Test                                   Failing run
===================================  =====================================  ==========================================
lane ``rast_row_trim.sv`` 188        ``steep_rate`` renders six tiles of    ``steep_rate``: tile 1 of burst took 261
(``bubble_from``)                    one-span trapezoids in bursts behind   cycles, more than 256
                                     short rectangles after a core reset
lane ``rast_span_walker.sv`` 157     each burst tile ends in a single row   ``steep_rate``: tile 1 of burst took 257
(``end_merge``)                      behind an empty trapezoid, which the   cycles, more than 256
                                     end record must join
top ``rast_span_walker.sv`` 181      the edge tiles end in a one-span       ``workload``: pix1 tile column 1 word 0
(``trap_take``)                      column and a single row                differs
top ``rast_span_walker.sv`` 173      a sliver with both edges in one 1/16   ``workload``: pix0 took 2,272 cycles for
(``trap_spans``)                     pixel, one span a row                  8 edge tile columns, more than 2,048
===================================  =====================================  ==========================================

The other five cannot change an output within the interface and the
specified clocks, by these readings of the RTL:

* lane ``rast_tile_ctrl.sv`` 76: ``start_column`` differs only when the
  shifter closes buffer 1 last, and ``closed_column[1]`` then holds the
  absorber's column of the same tile, which the interface requires to be
  the shifter's.
* lane ``rast_drain.sv`` 84: ``spacing`` counts down every cycle without a
  read, and nothing reads it within the three cycles that a new drain
  needs at least after a reset.
* top ``rast_edge_eval.sv`` 53: bit 24 of ``right_last_offset`` is set
  only for right slopes above 2\ :sup:`20`, where the trimmer's first
  subrow puts the mutated sum above 2\ :sup:`17`, and it clamps to 512 as
  the true sum does.
* top ``rast_cfg_cross.sv`` 86: ``hold_set`` loads again only 10 ns after
  its true load, and the core takes it within three ``clk`` periods, so it
  would show only at a ``clk`` slower than about 300 MHz.
* top ``rast_span_walker.sv`` 311: the extra row load comes with a row
  without spans, whose issue reads the row registers before the edge, and
  the next row with spans loads its own edges.

With the patches the tops' runs catch 29 of 30 mutants of the draw over all
modules and 18 of 20 in control logic; the lanes' 28 of 30 and 19 of 20, each figure
that R29 recorded equal to R28's. One of the four caught by hand still
survives in the lanes' runs: the sign-off's mutant of ``rast_row_trim.sv``
188 sticks ``!valid[s]`` at 0 for stage 5 alone, where the test was judged
with it stuck at every stage. With the sign-off's own mutated netlist,
``+test=steep_rate`` passes with that mutant on and off, with equal logs.
With the mutant, stage 5 of the shifter's trimmer stays empty while stages
6 to 10 are full and the walker takes nothing, and the slot moves on at the
walker's next take, so a record is lost to the walker only if it then takes
one a cycle five times in a row and the rows that it holds ahead of its
output run dry. About 1,200 generated tiles of 256 spans (rectangles and
full rows, each followed by up to eight one-span rows) showed no tile that
the unmutated lane renders at the rate and the mutant does not. The lane
bench sends with 8 credits, where release 2.1's FIFOs take 84, which makes
such stalls rare; stalls from a held layer at a tile boundary, a set
delivery or a wait for a free tile buffer were not tried. This survivor
stays open.

Flat timing of top B
--------------------

The hand-off's flat timing (``check-flat``) on the new layouts gives the
same figures as in R28: revision A meets setup at SS by +1.5 ps and hold at
FF by +7.9 ps, and revision B misses setup by 1.5 ps at
``u_lane5/u_span_abs.u_trim.trimmed[107]``, with hold +8.9 ps. The path
runs from ``stage[8][206]`` through a carry chain of the trimmer, inside the
lane. Timed alone with the same netlist, parasitics and constraints, lane
B's same path keeps +15.0 ps. The delay report of the flat session shows
why: the router's delay calculator adds a term for inputs that switch
together on ``u_lane5/_128901_`` and ``_128903_`` (MAJx2, 7.6 ps and 8.5
ps), which it applies where the arrival windows of two inputs of a cell
overlap. In the flat session those windows include the top's clock
insertion, derated early and late, so they are wider than in the lane
alone, and in ``u_lane5`` they overlap. The same cells in ``u_lane0`` and
``u_lane4`` get no such term (32.3 ps against 40.2 ps), and sign-off's own
timing, which reads the lanes as timing views, has no such term. More lane
margin from the SL lift would not reach the path, which has 15 ps in the
lane's own timing. The miss stays open.

Empty trapezoids and the tile rate
----------------------------------

A trapezoid with an empty run is dropped at the head of the walker's input
in a cycle in which the walker takes no trapezoid, so a drop that follows a
trapezoid of one row costs a walker cycle, which is hidden only while the
rows that the walker holds ahead of its output (at most three) have spans
left to issue. In these cases each of those rows has one span. The tile-rate
bench now holds two cases of exactly the bound's spans with an empty
trapezoid after each one-span trapezoid, as listed misses (``--miss``: the
step passes only while they miss the rate with every word right), and a
control of each without the empty trapezoids (``make rate-bench
RATE_SRC=build/repair/src``):

=======================  ============  ===============  ======  ========  ==========
Run                      Bound         Steady period    Tiles   Words     Verdict
=======================  ============  ===============  ======  ========  ==========
``lane_empty``           512 a tile    541.0            8       2,048     listed miss
``lane_empty_control``   512 a tile    512.0            8       2,048     PASS
``top_empty``            256 a column  269.0            8       12,288    listed miss
``top_empty_control``    256 a column  256.0            8       12,288    PASS
=======================  ============  ===============  ======  ========  ==========

Every word of every run equals the model's. ``lane_empty`` has 66 records a
layer and tile (32 trapezoids that cover nothing), at ``COLUMNS`` = 2 with
84 credits; ``top_empty`` has 204 records a column on each stream (T = 33),
sent round robin. The cost, 29 and 13 cycles, is that of one cycle a drop
less the three cycles hidden (32 - 3 and 16 - 3). The listing was seen to
fail once: with the two controls named as listed misses the step ended
"meets the rate at 512.0 cycles a tile against a bound of 512 (100.0%), so
its listing as a miss is stale" and failed. The RTL is not changed in
release 2.1, and *Chagres-RAST interface* (section Tile buffers and rates)
states the rate as the requirements give it and names this miss.

Not run
-------

A release run of 2.1 with ``--release``, so no run compared its committed
record. A second draw of the mutants or DRC windows (``--seed``). The
lane benches with 84 credits. A repair of the flat timing miss of top B,
of the lanes' timing views, and of the tile rate with trapezoids that cover
nothing.
