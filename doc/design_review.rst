Chagres-RAST design review
==========================

The plan was reviewed before design work began, against the requirements
alone, by working concrete cases through it and recomputing its budgets. Only
faults that could be shown with a failing case were kept. The findings DR-1
to DR-9 come from that review. The corrected plan was then reviewed a second
time in the same way, which gave the findings SR-1 to SR-6. The fixes are
part of *Chagres-RAST design plan* and *Chagres-RAST interface*. Faults
found later in the implementation are numbered from IF-1 on, and their fixes
are in the layout flow. The review of the signed-off release 1.0 gave the
findings R-11 to R-14. The two on the design and its sign-off configuration,
R-11 and R-13, are listed here. The other two concern how the release run
was made and named. The review of release 1.1 gave R-15 and R-16, and the
spare cells of release 1.2 are entered as SP-1. The review of release 1.2
gave R-17, and the metal-only change of release 1.3 is entered as MC-1 to
MC-5. The work for release 2.0 was reviewed before it began, which gave
RS-1 to RS-5, and its section of *Chagres-RAST design plan* (Top layout of
release 2.0) was reviewed as the first plan was, against the specification
and the plan alone, which gave TL-1 to TL-6. The work for release 3.0, the
1.5 GHz speed grade, was reviewed before it began, which gave RV-1 to RV-5,
and its section of *Chagres-RAST design plan* (Speed grade of 1.5 GHz) was
reviewed against the specification and the plan alone, which gave SG-1 to
SG-8. Release 2.1 repairs three faults found in release 2.0 after its
release, entered as RR-1 to RR-3, and its section of *Chagres-RAST design
plan* (Release 2.1: tile rate and reset assertion) was reviewed against the
specification and the plan alone, which gave R21-1 to R21-10.

A run is named by its bench (lane or top) and its ``+test=NAME`` plusarg. A
run that is *written* exists in its bench, and its result is kept with the
runs, not here. A *planned* run does not exist yet, and the name given is the
one that it is to have.

.. list-table::
   :header-rows: 1
   :widths: 6 32 7 28 19 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - ``COLUMNS`` = 4, 43 records a tile, each tile sent as a block. A lane
       takes one record in 6 cycles and runs out of credits after 4, so the
       shared stream stalls and the other five lanes wait about 240 cycles
       (``tile_period_pct`` about 560). If all tiles of lane 0 are sent first,
       its two buffers fill while the merge waits for lanes 1 to 5, and the
       block hangs.
     - high
     - An input contract: tile columns in order on each stream, lanes
       interleaved within a column, and an error for a record out of order.
       The input FIFO depth of 8 is derived from the credit round trip. The
       error rule was changed again by SR-1.
     - top ``workload`` (full rate, interleaved), ``tile_order`` (whole
       tiles, correct pixels at a lower rate), ``order_error`` (error,
       stall, recovery by core reset)
     - fixed, runs written
   * - DR-2
     - At 6 spans a trapezoid, six lanes need 6 x 43.7 = 262 records in 256
       cycles, because end-of-tile records also take stream slots.
       ``tile_period_pct`` is 102.3.
     - medium
     - Full rate is stated as 6(T + 1) <= 1,024 / ``COLUMNS``, which needs
       at least 6.15 spans a trapezoid at ``COLUMNS`` = 4.
     - top ``workload``, built to this condition, reports
       ``tile_period_pct``
     - fixed, run written
   * - DR-3
     - A drain that clears each word after reading it clears word 127 at
       F + 512, on the same edge at which tile n + 2 reads that word. The
       read returns stale coverage unless it is delayed by a cycle
       (``tile_period_pct`` 100.2).
     - medium
     - One written flag per word and buffer. The first touch in a tile reads
       as zero, the drain reads an unwritten word as zero, and no clearing
       writes are made.
     - lane ``refill`` (the worst case at full rate), top ``workload``
     - fixed, lane ``refill`` passes (R08)
   * - DR-4
     - All six pixel ports valid, ``pix3_ready`` low, the others high. Ports
       0, 1, 2, 4 and 5 transfer word j, the merge does not pop, and they
       transfer j again. Gating each valid with all six readies leaves
       48.7 ps and withdraws a raised valid.
     - high
     - A two-entry output buffer per port, emptied by the ready of that port. The
       merge fills all six when all have space, so the streams stay aligned
       by word count.
     - top ``random_ready`` (independent random readies, each stream
       checked word by word), ``stress``
     - fixed, run written
   * - DR-5
     - A set that lands between the tile boundaries of lanes 2 and 3 renders
       one column with two sets. A set written in several ring transfers can
       cross half written. After a core reset alone, the core returns to
       reset values while the ring keeps the programmed ones.
     - high
     - A commit copies the whole set, which crosses in one handshake. Sets
       are tagged with a tile column and applied when the drain starts it. A
       core reset requests a reload, and nothing is released before the set
       arrives. The tag and reload rules were refined by SR-3 to SR-5.
     - top ``config_change`` (every column rendered with one set in all
       lanes), ``core_reset`` (the set survives a core reset alone)
     - fixed, runs written
   * - DR-6
     - Gate-level runs start with memories at all ones, so the first
       saturating add reads 0xFF and the first tile drains as full coverage.
       A reset in mid-tile leaves partial coverage under the next tile.
     - high
     - The written flags of DR-3 are flops with a synchronous reset, so a
       core reset empties all buffers in one cycle.
     - lane ``reset_tile`` and the gate-level runs, which start from an
       unknown memory state; top ``core_reset`` (reset in mid-column)
     - fixed, lane ``reset_tile`` and gate-level runs pass (R08)
   * - DR-7
     - ``scan_en`` held at 1 in shift and 0 in func, so the enable tree is
       never timed, the sign-off rule on inserted enables fails, and gated
       registers look unclocked in shift and get no hold repair.
     - medium
     - ``func`` holds ``scan_en`` at 0, ``shift`` leaves it free against its
       3 ns budget, and the lane views are written with ``scan_en`` free.
     - sign-off timing in the shift mode at both levels, and the early
       sign-off check in CI
     - fixed, shift timing passes at the lane (R08) and at the top (R09)
   * - DR-8
     - Sign-off tests each copy of a hardened block, so lane gate-level and
       power runs inside the top bench would simulate six lane netlists
       (about 290,000 cells) against about 110,000 that fit the machine.
     - high
     - The lane has a separate self-checking bench and workload, and the top
       bench runs the lanes as RTL. A proposal to lock the lane at 73,000
       cells was not taken. The limit stays at twice the estimate, and
       ``COLUMNS`` is lowered if a lane exceeds the practical ceiling.
     - sign-off of ``rast_lane`` with the lane bench, whole, and lane
       ``workload``
     - fixed, lane sign-off passes whole (R08)
   * - DR-9
     - 12 mW of macros in a cluster of about 2,000 um2 and about 3.5 W/mm2
       over the lane. Scaling 1.3% at 1.6 W/mm2 (16 um pads 50 um apart)
       gives about 2.8% against a top share of 2.0%.
     - medium
     - The 3% is shared as 0.6% in the lane and 2.4% at the top, and the
       bumps are 40 um apart on each rail. If the IR run on the first placed
       lane fails, the macro pairs are moved apart and the far pair's read
       data is registered once more.
     - IR run on the first placed lane at 3 mW a macro, then sign-off IR at
       both levels
     - fixed, IR run made (R04); lane IR 0.27% (R08), top IR open (R09)
   * - SR-1
     - Empty tiles, six end-of-tile records per column on each stream. Column
       2 is sent from cycle 12 while every lane still needs about 256 cycles
       to output column 0. The rule "more than one column ahead of the
       slowest lane" raises the sticky error on this legal traffic and stops
       the streams until a core reset. Low pixel readies do the same with
       dense tiles. Read as dispatch progress, the rule gives no error, so the
       RTL and the model could disagree.
     - high
     - An early record waits with ready low. The error is raised only for a
       record that names lane 6 or 7 or breaks the column order of its own
       stream, judged from the dispatched end-of-tile records.
     - top ``empty_stall`` (12 empty columns, one stream far ahead, pixel
       readies low, no error), ``order_error``
     - fixed, runs written
   * - SR-2
     - ``COLUMNS`` = 4. A 20-cycle output stall delays the drain of tile 0
       from buffer A. Tile 2 starts to refill A while the drain is near word
       118, and a second trapezoid on word 3 needs the accumulator to read it
       while the previous span is written and the drain reads word 119.
       That is three accesses on a two-port macro.
     - high
     - A buffer is refilled only after the drain's last read of it. The
       drain starts on the edge after the last write and reads one word
       every two cycles, which fits the 256-cycle period.
     - lane ``bypass`` (long output stalls, words touched repeatedly), lane
       ``refill``; top ``random_ready``
     - fixed, lane ``bypass`` and ``refill`` pass (R08); the release comes one cycle before the last read, once no stall can delay it (R06)
   * - SR-3
     - Lanes 0 to 2 are released into column 10 and the source pauses before
       the end-of-tile records of lanes 3 to 5. Lanes 0 to 2 drain column 10
       with the old set until the merge waits. A commit is tagged 10, the
       first column not fully released. Lanes 3 to 5 switch at column 10,
       lanes 0 to 2 have passed it, and the column gets two sets.
     - high
     - The tag is the first column of which no record has been dispatched
       to any lane, and no record of that column is dispatched before the
       set.
     - top ``config_change`` (commit while column 9 is partly dispatched)
     - fixed, run written
   * - SR-4
     - Set S is committed, a ring reset follows and the core keeps rendering
       with S. A core reset alone then discards S and requests a reload.
       Whether the node answers with reset values (silently wrong pixels) or
       waits was not defined. The same question arises at power-up.
     - high
     - The committed set has a valid bit, cleared by a ring reset and set by
       a commit. A reload waits until it is set.
     - top ``ring_reset`` (ring reset in mid-traffic, then a core reset
       alone waits for a commit)
     - fixed, run written
   * - SR-5
     - Pixel outputs stalled while all lanes drain column 10 with set W.
       Commit X is tagged 11, column 11 is dispatched, and commit Y is tagged
       12. W, X and Y are all needed, the ring input has no ready, and a lane
       with one waiting set loses X and renders column 11 with W.
     - high
     - A set goes to the lanes only when all have applied the previous one,
       and it is tagged then. A newer commit replaces a set still waiting in
       the top.
     - top ``commit_stall`` (two commits with both buffers full and the
       outputs stalled), ``stress`` (commits at random times under random
       readies)
     - fixed, run written
   * - SR-6
     - Revision B at W = 468 um with identical rectangular lanes. A lane is
       (0.58 x 468 - 56) / 2 = 107.7 um wide, the west lane ends at 120 um
       and the next starts past the keep-out at about 196 um. The 76 um gap
       runs through both rows against a channel limit of 12 um. Closing it
       needs w >= 0.35W - 24, and the two east lanes need w <= 0.29W - 28,
       which no positive W meets.
     - high
     - A notched lane outline. A cell-free corner of one south-row lane
       holds the keep-out, the channels between lanes close to 12 um, and W
       and H are derived again. The other notches are left free of top
       cells, since the strips have room.
     - ``scripts/floorplan_sizes.py`` (keep-out margins in the notch), and
       ``scripts/check_floorplan.py`` on the placed top of each revision
       (channels, keep-out in one notch, notch open in the lane abstract)
     - fixed, check written
   * - IF-1
     - Revision B swapped in its own scan flops and stitched its chains by
       its own first placement, at both levels. Its shift order then
       followed B's placement and differed from A's, against the
       requirement that B keep A's scan-inserted netlist. On the placed
       revision B the proof against A's netlist failed at ``scan_out[0]``
       of the lane and at ``u_lane0`` ``scan_in[7]`` of the top.
     - high
     - Revision A writes its netlist right after the scan stitch, and
       revision B starts from that netlist with no swap or stitch of its
       own. Placement, buffering, the clock tree and routing stay B's.
     - ``make check-equiv-scan REVISION=b`` at both levels (scan ports
       kept, ``scan_en`` free, registers paired by name), shown failing by
       ``make check-equiv-scan-bad``; ``check-scan-lane`` and
       ``check-scan-top`` on B
     - fixed, both levels pass on the routed revision B (R10), and in the
       full sign-off of both revisions (R14)
   * - IF-2
     - The top's port registers lie at the west and east edges, about
       440 um apart. The stock tree balanced them with all other sinks at
       SS only and delayed the merge's spare registers for their paths. The
       east edge is reached through more wire, so the port registers
       drifted apart at FF: 45.4 ps from their mean against 37.0 ps.
     - high
     - The port registers get a tree of their own from one buffer in the
       middle of the north strip, balanced as one group with no skew on
       purpose and kept through the core tree and the repairs.
     - sign-off's clocks check at SS, TT and FF on both revisions
     - fixed, 27.9 ps (A) and 12.5 ps (B) at worst (R11, R14)
   * - R-11
     - In the shift mode the lane's catch-all port budget of 0.3 ns came
       before the ``scan_*`` entry of 3 ns, and sign-off binds the first
       entry that matches a port. ``scan_en``, ``scan_in`` and ``scan_out``
       were held to 0.3 ns, so shift constraints with less than the plan's
       3 ns outside the scan ports would still have passed.
     - low
     - The ``scan_*`` entry comes first in the lane's sign-off
       configuration. The constraints already set 3 ns, so no layout
       changes. The top has no catch-all entry and needs no change.
     - sign-off's timing group on both lane revisions of release 1.0 with
       the new order, 8 of 8 checks passing and the scan port slacks as
       before (``scan_in`` +6813.1 ps setup at SS, +16.3 ps hold at FF in
       lane A)
     - fixed
   * - R-13
     - Top A's first global route ends 1,875 tracks over capacity, and 93
       gcell edges had more routes than tracks before four clock nets
       released their rule. At x 340 um the spine carries 549 routes
       against 479 to 548 tracks, 146 of them from merge cells placed west
       of the east strip. Top B ends at 2,689.
     - medium
     - None for release 1.0, whose detailed routing ends with no
       violation. The next top layout holds the merge with its logic in the
       east strip, recounts the strip tracks at the router's pitches after
       the supply grid, and judges the placed top by a trial route by
       region.
     - global route congestion of both tops by region
       (``scripts/congestion_map.py``), R15; release 2.0's tops: the
       channels held to 3% cell density in placement take the merge's
       routes off the spine, and the first global route ends 6 tracks over
       in top A and 732 in top B, at the north end of B's east strip, with
       no net giving up its rule (R23)
     - fixed in the spine for 2.0, open for B's east strip
   * - EC-1
     - Release 1.1 rounds the blend's ties to even by a functional ECO on
       the routed lanes. The release never reads the sums' low byte, so the
       patch rebuilds it: 138 cells, and 204 buffers that keep the adders'
       nets from the new loads. The lane's utilization budget of 60% (A)
       and 65% (B), within one point, takes the added cells.
     - low
     - The patch is placed with every release cell locked. Utilization
       rises by 0.24 points (A) and 0.26 points (B), to 60.13% and 65.19%.
       The SLVT share stays at 23.00%, and no cell or port timing budget
       changes.
     - ``eco-check-floorplan-lane`` on both ECO lanes, and the ECO's
       sign-off of both levels and revisions (R16, R17)
     - within budget
   * - R-15
     - The bounds of release 1.1's lane ECO are looser than a count of
       what the ECO does. ``cells_resized`` (354 and 637) has no bound, and
       ``nets_rerouted`` is three times the nets that the patch touches, so
       a stage that moved far more wires than needed would still pass.
     - low
     - Release 1.1's bounds stay as released. Every figure of release
       1.2's ``[frozen]`` tables is counted: cells added equal the spare
       list exactly, none removed, moved or resized, and nets rerouted are
       the tie nets plus one net for each violation that the router's log
       reports on its passes. ``scripts/spare_goals.py`` writes them from
       the spare list and the log, and ``make spare-goals`` checks the
       committed tables against each build.
     - ``spare-goals`` in CI (lane A) and in ``make signoff`` (both
       levels and revisions), the frozen check of release 1.2 (R19)
     - fixed for release 1.2
   * - R-16
     - The flow's final report and sign-off disagree on the lane's setup
       slack by 3 to 14 ps (lane B of release 1.1: +1.2 ps in the flow,
       +15.1 ps at sign-off).
     - low
     - The two report different paths. On the flow's worst path sign-off
       reads 19.4 ps more slack, of which 10.4 ps comes from the router's
       extraction (about 10% more wire capacitance than sign-off's, from the
       same rules) and 8.7 ps from the router's timer charging a gate whose
       two inputs share one net. Corners, derates, constraints and clock
       latency are set alike in both. The flow is pessimistic, not wrong,
       and nothing is changed.
     - one worst path of lane B timed in both, one setting changed at a
       time (R19)
     - explained, no change
   * - SP-1
     - The top's spine holds about 8,000 logic cells between the lane rows,
       and the plan keeps spares out of it because of its global-route
       overflow (R15). A spine cell midway along a lane is then about 80 um
       from the nearest group, beyond the reach of a metal-only fix at
       740.7 ps unless its path has about 200 ps of slack.
     - medium
     - The spine's cells are held to a bound of their own (90 um) and
       listed apart in the spare report. A fix in the spine's logic needs
       either a path with that slack or new base layers.
     - the spare report on both tops (R19); in release 2.0 the groups are
       placed with the logic, the spine included, and every logic cell lies
       within 37.8 um (A) and 37.4 um (B) of a free spare of each kind (R23)
     - fixed for 2.0
   * - R-17
     - In run R20, the release run of 1.2, every sign-off run had ``lock``
       not applicable, because its clone had no lock beside it, so the
       locked files were compared only on the working checkout.
     - low
     - The release run of 1.3 is made from a clone in a folder whose parent
       holds the lock, as the project's own checkout is, so that ``lock``
       compares the locked files in every run.
     - every run of the release run of 1.3 (R22)
     - fixed for 1.3
   * - MC-1
     - The flag is set by a commit that finds ``STATUS`` bit 1 set. Bit 1
       also covers a set whose transfer has begun, and that set still
       reaches the core, so two commits in one core reset set the flag
       though both sets render (``+test=core_reset``).
     - low
     - The rule is kept as specified, and *Chagres-RAST interface* says that
       the flag can be set when no set was lost.
     - ``+test=overrun`` and ``+test=core_reset`` on the RTL and the final
       netlists (R21)
     - documented
   * - MC-2
     - A set that has crossed waits in the core until every lane has
       applied the previous one. With the outputs stalled, a second set
       that crosses in that time replaces it, and the flag stays clear
       (sets 1, 2 and 3 committed, each after bit 1 cleared: set 2 never
       rendered).
     - medium
     - The behaviour dates from release 1.0, and a fix needs the core's
       acknowledge held while a set waits, a change beyond the spares near
       the ring node and the crossing. The interface says that the flag does
       not cover it and how to commit so that every set is used.
     - ``+test=crossing`` case three, failing on release 1.3's RTL and
       passing on 2.0's (R23)
     - fixed for 2.0
   * - MC-3
     - Release 1.3 uses seven spares of top A's ring node group and four of
       the group 42 um south of it. The largest distance from a logic cell
       to a free spare of each used kind grows from 37.7 to 58.5 um, beyond
       the plan's 40 um.
     - medium
     - The spare report gives the free spares' distances beside the bound,
       which still holds the placement. A later fix at the ring node of top
       A reaches the groups at 42 to 59 um, which suits ``ring_clk`` paths
       and no core path.
     - the spare report on both tops of 1.3 (R21); in release 2.0 four whole
       groups lie within 40 um of top A's ring node and two of top B's,
       though B's two groups placed for the node lie 50 and 61 um from it,
       because B's node sits 50 um west of its pins (R23)
     - fixed for 2.0, with the weakness noted
   * - MC-4
     - The change differs from release 1.2 on 13 masks (M1 to M7, V1 to V6),
       because the router reroutes every touched net whole on the flow's
       layers, and eight tapped nets moved up to M5 to M7.
     - medium
     - A top layer of M4 for the router failed on the lanes' pins above it
       (DRT-0073). Holding the other nets as special wires and splicing
       the new wiring into the database could save M5 to M7. Not tried.
     - the layer comparison of both revisions' GDS (R21)
     - open
   * - MC-5
     - The flag's flop is on no scan chain, so the flag and its 10 gates are
       not covered by scan tests.
     - low
     - Stitching it would change a ring-domain chain's length and order and
       every pattern of release 1.2. The flag is tested through the ring
       port by ``+test=overrun``, on the RTL and the final netlists.
     - the scan shift check on both tops of 1.3, chains unchanged (R21); in
       release 2.0 the flag is synthesized logic on chain 8 (240 registers),
       and the scan shift check passes on both tops (R23)
     - open for 1.3 by choice, fixed for 2.0
   * - RS-1
     - Set 1 is in the lanes, tagged with column 4, and the streams are
       idle. The host commits set 2 and waits for ``STATUS`` bit 1 before
       sending column 4. If the core held its acknowledge until set 2 went
       to the lanes, bit 1 would never clear, because set 1 applies only
       when column 4 drains.
     - high
     - The core acknowledges at capture and takes a set only while none
       waits. The ring node starts a transfer only while the core has room,
       so a later set waits in the node with bit 1 set. *Chagres-RAST
       interface* says when bit 1 stays set and that you must then send
       the tile columns of the set in the lanes.
     - case deadlock of ``+test=crossing``, also run at the end of
       ``+test=ring``, on the RTL of 2.0 (R23)
     - fixed for 2.0
   * - RS-2
     - Case crossed of ``+test=overrun`` commits a set while another waits
       in the core and then waits for bit 1 with column 0 never sent. Under
       the rule of 2.0 bit 1 stays set, and the wait gives up after 40
       polls.
     - medium
     - Tests whose outcome the rule changes are changed in 2.0's bench
       patch, each with its reason, and release 1.3 keeps its own bench.
       Case crossed now sends the next column before it waits, and the core
       reset's two commits expect the newer set. ``+test=stress`` seeds 1
       to 40 never wait on bit 1 with two sets outstanding and are
       unchanged.
     - the whole top bench on the RTL of 2.0 (R23)
     - fixed for 2.0
   * - RS-3
     - Set 2 waits in the core with its request still high. The host resets
       the core and commits set 3 during the reset. After the reset the
       core would capture the held set 2 and render column 0 with it,
       though set 3 replaced it.
     - medium
     - The core acknowledges at capture, so a core reset discards the
       waiting set. A request raised before the reset ended is answered
       without a capture, and the reload brings the set committed last.
     - the core reset of ``+test=core_reset`` with sets in the lanes, the
       core and the node, with a ring access and a record in the first
       cycle after the reset (R23)
     - fixed for 2.0
   * - RS-4
     - Top A's first global route of release 1.0 ended its rounds 2,746
       tracks over, then four clock nets gave up their rule and it ended at
       1,875. Dropping rules or lowering the layer adjustments would report
       less overflow with the same congestion.
     - medium
     - The goal of 2.0 is no overflow in the last round of the first
       global route, with every net keeping its rule and release 1.0's
       layer adjustments.
     - the first global route of both 2.0 tops, with the map by region
       (R23, and again in the release run R24)
     - rules and adjustments kept; the goal of no overflow is missed by 6
       tracks in A and 732 in B
   * - RS-5
     - Release 2.0's tops read the 1.2 lane runs and start their frozen
       tables from the 1.3 tops, so a run of 2.0 alone must rebuild 1.0 to
       1.3, and two release lines in one clone either start from a full
       build or let two top runs' memory peaks meet.
     - medium
     - One ``make signoff`` of every release, with a schedule of the top
       runs that keeps their memory peaks apart.
     - the release run of 2.0 from a clean clone beside the lock, which
       rebuilt releases 1.0 to 1.3 and 2.0 with all sixteen sign-off runs
       passing with ``--release`` and none killed (R24)
     - fixed for 2.0
   * - TL-1
     - The plan's trial route of top A without timing ended 1 track over,
       and top B was not tried. A trial has no clock tree, no clock rules
       and no repair buffers, so it cannot show the goal.
     - medium
     - Acceptance is the flow's first global route after the clock tree.
       Top A ends it 6 tracks over on 6 edges, none short. Top B's east
       strip counts 434 signal tracks across each end against the three
       streams of its half (390 wires) and the merge's own nets, so the
       stream of ``u_lane3`` goes through the south half of channel 2 and
       the spine, which cleared the south end. The north end stays 688
       tracks over.
     - the first global route of both tops, and ``scripts/strip_tracks.py``
       on both floorplans (R23)
     - open for B, as the run record says
   * - TL-2
     - S1 is taken at ring edge e, S2 committed at e+1 and S1 sent to the
       lanes at once. ``room`` rises only after S1's request drops at e+3,
       so S2 starts at e+6 and bit 1 clears at e+9, the eighth edge after
       the send, where the plan said the sixth or seventh.
     - low
     - The plan and *Chagres-RAST interface* give the sixth to eighth edge.
       The bench waits 20 ring cycles.
     - ``+test=crossing`` on the RTL of 2.0 (R23)
     - fixed in the documents
   * - TL-3
     - The plan promised a fix at cause for top A's hold of 1.7 ps on
       ``scan_in[3]`` and gave neither cause nor step.
     - low
     - Section Hold at the scan inputs gives the cause (sign-off's port
       reference is the register nearest the mean arrival, and the chain's
       first register is clocked 22.7 ps later behind one buffer) and asks
       the repair after the clock tree for 20 ps more hold on the scan
       inputs.
     - hold at FF on both 2.0 tops, sign-off (R23)
     - fixed in the plan
   * - TL-4
     - The cover's 4 um allowance is shorter than a group (4.644 um) and its
       row, measured from the group's end.
     - low
     - A site is the middle of its group, so half the group (2.32 um), the
       row (0.14 um) and a cell between two samples (1.41 um) fit in 4 um.
     - the spare report on both 2.0 tops, every logic cell within 40 um
     - fixed in the plan
   * - TL-5
     - The cover measures straight through the 30 x 30 um keep-out, which
       blocks M1 to M7, so a cell west of it could count a group 34 um east
       of it that a fix wire reaches only over 80 um.
     - low
     - Not changed in the cover. The spare report gives each cell's
       straight distance, and a fix beside the keep-out takes a group on
       its own side.
     - the spare report on both 2.0 tops
     - open, as a limit of the report
   * - TL-6
     - A column's record slice holds at least 256 flops (93 um2), more than
       the 2 um bands of a channel at the spine and the spine's 20% share
       of the junction hold, so its flops spill along the spine.
     - low
     - The slices were at the spine before and stay there. The trial and
       the flow's global route show no overflow at the junctions of top A.
     - the first global route of both tops by region (R23)
     - no change
   * - RV-1
     - The locked lane outlines leave about 64 um2 (A) and 46 um2 (B) for
       added cells, less than one 128-bit register stage with upsizing.
     - high
     - No fix adds a register. Each group is fixed by a restructured
       expression or a retimed register and the lane's tree, and the lane
       falls from 8,096 to 7,696 registers.
     - the plan's count (section Speed grade of 1.5 GHz, Room for added
       cells), the floorplan check and the outline goals on the 3.0 lanes
     - fixed in the plan
   * - RV-2
     - The pin comparisons of releases 1.2 and 2.0 read the earlier
       release's layout, so a 3.0 line compared that way rebuilds releases
       1.0 to 2.0.
     - high
     - Release 2.0's pin files of both tops and both lanes are committed in
       ``tests/cases/pins_2_0``, and ``scripts/pin_file.py --against-pins``
       compares a layout with them.
     - the pin comparison of the 3.0 layouts against the committed files,
       and its bad case (a pin moved by 0.132 um fails)
     - fixed in the flow
   * - RV-3
     - Spare reach bounds of 740.7 ps leave a fix's detour beyond a tenth of
       the 666.6 ps period.
     - medium
     - The bounds are derived again at 666.6 ps (20 um in a lane, 33 um at
       the top), and the lane's spares are placed with the logic.
     - the spare report on all four 3.0 layouts
     - fixed in the plan
   * - RV-4
     - The locked pending row ``*`` admits rows of every configuration, the
       released ones included.
     - medium
     - Release runs use ``--release``, which lets nothing stay open.
     - the release run of 3.0 with ``--release``
     - open until that run
   * - RV-5
     - Registers that the changes add or move change every lane's chains,
       which chip integration must know.
     - medium
     - The integration notes give the 3.0 chain lengths and order, and
       every pattern is generated again from the 3.0 netlist.
     - the scan shift check through every chain of the 3.0 layouts, and the
       integration notes of release 3.0
     - open until the 3.0 layouts
   * - SG-1
     - The routed trial top A at 666.6 ps misses setup by 25.9 ps at
       ``pix*_ready``, 13.4 ps at the trapezoid inputs and 11.5 ps in the
       dispatcher, and the section gave no top fix.
     - high
     - Section Speed grade of 1.5 GHz gives the top's fixes.
     - setup and hold of both 3.0 tops at sign-off, and the flat timing of
       each top with its lanes
     - open until the 3.0 tops
   * - SG-2
     - The bounds are straight-line distances and the reach is wire, so a
       fix at the lane's 20 um bound on a diagonal can take 85 ps, and the
       top's caveat for flop and inverter outputs was dropped.
     - medium
     - The section gives the reach in wire (22 to 27 um in a lane, 33 to 39
       um at the top, 22 um from a top flop or inverter) and says that a fix
       near the bound needs slack of its own, as release 1.2 did.
     - the spare report on all four 3.0 layouts
     - open, as a limit of the bounds
   * - SG-3
     - The section used the grade's IR shares (0.5% and 2.5%) where section
       Power grid and IR drop gives 0.6% and 2.4%, without saying so, and
       claimed an unchanged grid from a linear estimate, for A's bumps only.
     - medium
     - The section states the grade's shares and their reason, both tops'
       bump counts, and that the sign-off runs of the 3.0 tops measure the
       drop.
     - the IR check of the 3.0 sign-off runs of both revisions
     - open until the 3.0 tops
   * - SG-4
     - Spares placed before the repair meet its threshold recovery, which
       took untimed SLVT spares first in release 1.2.
     - medium
     - The recovery leaves them alone, and the spare report checks every
       spare's cell.
     - the trial lane of R25 (all 304 SLVT spares stayed SLVT), and the
       spare report on all four 3.0 layouts
     - fixed in the plan
   * - SG-5
     - The only routed lane with skew on purpose ended at -9.6 ps of hold
       at FF, and the section's reason for the tile buffers' hold pointed
       the wrong way.
     - medium
     - The section gives where the tile buffers' hold comes from and the
       trial's figures, as estimates.
     - hold at FF of both 3.0 lanes at sign-off: +6.7 ps (A) and +8.3 ps
       (B), both SIGNOFF PASS (R26)
     - fixed for the lanes
   * - SG-6
     - The groups' endpoints summed to 1,221 of 1,223, and the clip array's
       register count read as the lane's.
     - low
     - The two select endpoints join the accumulate group, and the count
       says that each of the two clip arrays loses 192 flops.
     - the plan's tables
     - fixed in the plan
   * - SG-7
     - Lane A would have to lose more of its width than the section said,
       and lane B was not argued. Recounted on the layouts of R26, A would
       lose 4.9 um (3.3%) a lane to reach 59% and B 4.0 um to reach 64%,
       where B's channels and strips take 3.2 um a lane.
     - low
     - The section gives both lanes.
     - the floorplan check on the 3.0 lanes
     - fixed in the plan; the utilization stays open
   * - SG-8
     - The section did not say how revision B, the pins and the grade's
       sign-off are covered.
     - low
     - Section Revisions and sign-off.
     - the proofs, pin comparisons and sign-off runs of the release line of
       3.0
     - fixed in the plan
   * - RR-1
     - ``COLUMNS`` = 4, every tile of every lane with one trapezoid of 208
       spans and 40 of one span (T = 41), both streams valid every cycle and
       sent one record a lane in turn. Release 2.0's 8-record FIFOs fill in
       about 48 cycles and stop both streams, and a column takes 401 cycles
       (395 with the large trapezoid last).
     - high
     - Input FIFOs and credits of 84 records, two tiles' records (see R21-1).
     - rate bench ``top_t1``, ``top_t2``, ``top_t3_*``; ``make
       rate-bench-release`` fails release 2.0 on ``top_t1`` and ``top_t2``
     - fixed in the RTL, runs written
   * - RR-2
     - ``COLUMNS`` = 2 at the lane: rows 0 to 18 full, three one-span rows,
       then a trapezoid whose edges cross at subrow 320 (rows 0 to 19 without
       spans) and 13 one-span trapezoids. Release 2.0 examines the twenty
       rows without spans one a cycle and takes 531 cycles a tile.
     - high
     - The row trimmer, which cuts each trapezoid to its run of subrows that
       can cover the tile, so the walker examines only rows that can hold
       spans.
     - rate bench ``lane_l1``, ``lane_l2``, ``lane_after``, ``lane_leaving``,
       ``lane_beside``, ``lane_small``, ``lane_random_*``, ``lane_over``;
       ``make rate-bench-release`` fails release 2.0 on ``lane_l1`` and
       ``lane_l2``
     - fixed in the RTL, runs written
   * - RR-3
     - ``ring_rst_n`` falls just before the ``ring_clk`` edge at which a
       transfer starts. The synchronizer clears at once, and its untimed fall
       reaches some enables of ``hold_set`` before the edge and the request
       flop after it, so the core takes a set that mixes two commits.
     - high
     - Reset synchronizers that assert at a clock edge, so that each domain
       sees one timed reset net, at both clocks.
     - ``make reset-paths`` on the synthesized top (each reset pin reaches
       only its synchronizer's first stage), ``make reset-paths-bad`` (fails
       on release 2.0's top); top ``ring_reset`` at the new edges. A
       simulation without delays and a proof on the RTL cannot show the
       fault, because there the fall reaches every register at one instant.
     - fixed in the RTL, checks written
   * - R21-1
     - Lane 0's even tiles end with a trapezoid of 216 spans and its odd
       tiles start with one, the other lanes full, 41 trapezoids a tile.
       The walker takes two records in 432 cycles while 72 arrive, so 42
       records run out and the stream stops for every lane (about 341
       cycles a column in a cycle model).
     - high
     - Two tiles' records, 84 a lane and layer, in register-file macros.
     - rate bench ``top_t4``: 256.0 cycles a column on release 2.1, 334.0 on
       the 42-record RTL and 505.0 on release 2.0 (R27)
     - fixed in the RTL, run written
   * - R21-2
     - The 42-record lane in flops synthesized to 100,512 cells, above the
       plan's 96,000 a lane and near the machine's 110,000 for one level.
     - high
     - The record FIFOs in macros: 76,371 cells (R27).
     - the lane synthesis of R27
     - fixed in the RTL
   * - R21-3
     - ybot 0, ytop 512, xl 28,672, sl 1,024, xr -25,344, sr 2,048: the
       three trim conditions taken together are false, true and false across
       the subrows, so a search that tests them together drops the
       trapezoid, whose run is subrows 53 to 99.
     - medium
     - The plan states that each search tests only the conditions that
       bound the run from its side, chosen by the slope signs, as the
       trimmer does.
     - rate bench ``lane_slopes``, with that trapezoid in a tile filled to
       the limit (512.0 cycles a tile, every word right)
     - fixed in the plan, run written
   * - R21-4
     - The first outline took its cell area from R08's figure and the
       difference of two syntheses, and a first placement of the 2.1 lane
       filled 62.3% of lane A's outline against 60%.
     - medium
     - The outline is derived from the 2.1 lane's own synthesis, as the
       floorplan check counts utilization (without repair buffers). Trial
       outlines sized from placed and routed area failed that check.
     - ``make repair-check-floorplan-lane``: lane A 59.42% and lane B 64.54%
       routed (R27)
     - fixed in the sizes
   * - R21-5
     - The section did not say what changes for chip integration: the die
       grows, the keep-out moves, every pin and bump moves, and release 3.0
       keeps the old outline.
     - medium
     - *Chagres-RAST integration notes*, section Release 2.1.
     - the pin files and the floorplan check of the 2.1 layouts
     - fixed in the documents
   * - R21-6
     - A reset pin low at one clock edge only resets the top at one edge and
       the lanes at another, so credits and lane words can be left out of
       step.
     - medium
     - *Chagres-RAST interface* asks for each reset pin to stay low for at
       least four edges of its clock.
     - the benches hold each reset low for more than four edges
     - fixed in the interface
   * - R21-7
     - The ready outputs are still high in the cycle before the edge at
       which the domain enters reset, so a record can be taken at that edge,
       which the interface did not list.
     - medium
     - The interface lists that edge with the two before it: such a record
       is discarded.
     - top ``core_reset``
     - fixed in the interface
   * - R21-8
     - The release edge omitted the fourth-edge case.
     - low
     - Section Resets gives both cases for the fall and the rise.
     - none needed
     - fixed in the interface
   * - R21-9
     - The plan's lane table and its dispatcher paragraph gave 8 entries
       without naming the release.
     - low
     - Both name release 2.1's 84.
     - none needed
     - fixed in the plan
   * - R21-10
     - Section Fill rate gave 6.15 spans a trapezoid, which is 252 / 41.
     - low
     - 6.24 (256 / 41).
     - none needed
     - fixed in the plan

Status
------

All findings above but those listed here are fixed in the plan, the
interface specification, the flow or the sign-off configuration. SR-6 is
fixed in the floorplan by the notched lane outline, whose sizes are given
in the section Floorplan of *Chagres-RAST design plan*. IF-1 and IF-2 are
fixed in the flow, and both revisions passed the whole sign-off with them
(R14). R-11 is fixed in the lane's sign-off configuration. EC-1 keeps
within the lane's budgets. R-15 is fixed for release 1.2, R-16 is explained
with no change, and R-17 is fixed for release 1.3. MC-1 is documented in
the interface. Release 2.0 laid the top out again and fixed MC-2, MC-3,
MC-5, SP-1 and R-13 in the spine (R23, R24). MC-4 stays open, and so do
R-13 at the north end of top B's east strip, RS-4's goal of no overflow,
TL-1 and TL-5, as their rows say.

For release 3.0, RV-1 to RV-3, SG-4 to SG-6 and SG-8 are fixed in the plan
or the flow, and the lanes of both revisions signed off (R26). RV-4, RV-5,
SG-1 and SG-3 stay open until the 3.0 tops and the release run of 3.0, SG-2 stays open as a limit of the spare bounds, and SG-7's recount
leaves the lanes' utilization open in ``signoff/pending``. The results of
the covering runs are kept with the runs.

For release 2.1, RR-1 to RR-3 are fixed in the RTL and covered by runs that
fail on release 2.0 and pass on release 2.1, and R21-2, R21-5 to R21-10 are
fixed in the RTL or the documents. R21-1 and R21-3 are covered by written
runs, and R21-4 is fixed in the sizes. All four layouts of release 2.1 are
signed off (R29, R30) and were signed off again with ``--release`` in the
release run R31. Top B's flat timing, which missed by 1.5 ps inside a lane
in runs R28 and R29, meets setup by +2.5 ps since seven cells of lane B
were lifted to SL (R30).
