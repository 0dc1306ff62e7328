Chagres-RAST hand-off views
===========================

The hand-off of a revision is the set of views and reports that chip
integration needs to place ``rast_top`` as one hard block. You build it with
``make handoff REVISION=a`` (or ``b``) from the routed lane and the routed top
of that revision. It is written to ``build/handoff-a`` (or ``handoff-b``), and
the levels' own build folders are only read. The views and the reports are
built files and are never committed.

Contents
--------

=================  ==========================================================
Folder             Files
=================  ==========================================================
``gds``            ``rast_top.gds``, which holds the six lanes, and
                   ``rast_lane.gds``
``lef``            abstracts ``rast_top.lef`` and ``rast_lane.lef``
``liberty``        ``rast_top_SS.lib``, ``_TT.lib``, ``_FF.lib``, the lane's
                   views at the same corners, and ``rast_top_view.sdc``, the
                   constraints that the top's views were written from
``netlist``        routed netlists ``rast_top.v`` and ``rast_lane.v``
``spef``           ``rast_top.spef`` and ``rast_lane.spef``
``sdc``            ``rast_top_func.sdc``, ``rast_top_shift.sdc`` and the
                   lane's two modes
``pins``           pin files ``rast_top.pins`` and ``rast_lane.pins``, and in
                   revision B ``rast_top_against_a.txt``
``timing``         setup at SS and hold at FF in both modes for each level,
                   and the flat timing across the hierarchy in ``flat``
``ir``             static IR drop of each level with the worst points of each
                   rail
``congestion``     global-route congestion by layer of each level
``liberty_check``  the reports of ``make check-liberty``
=================  ==========================================================

``contents.txt`` lists every file with its size. ``make handoff`` builds each
piece whose inputs exist. A piece whose inputs are missing is named with the
files that it needs, and the target then ends with ``INCOMPLETE`` and exit
status 1.

Release 1.1
-----------

Release 1.1 changes the lanes alone, by a functional ECO on the routed lanes
of release 1.0, so its hand-off is written beside that of 1.0. ``make
handoff REVISION=a`` (or ``b``) writes release 1.0 to ``build/handoff-a`` and
then, once the revision's ECO lane is built (``make eco-lane``), release 1.1
to ``build/handoff-1.1-a`` (or ``handoff-1.1-b``); without the ECO lane it
says that 1.1 was not built. ``make handoff-eco REVISION=a`` builds 1.1
alone. The target runs the same pieces on the ECO tree
``build/eco``, which is laid out like ``build``: the ECO lane in
``build/eco/rast_lane-a`` and the top in ``build/eco/rast_top-a``.

The top's database is that of release 1.0. ``make eco-top REVISION=a`` links
the released top's results, logs, reports and ``final.def`` into the ECO
tree, copies its lane abstract, and merges the top's GDS again with the ECO
lane in place of the released lane, by the same stage of the layout flow. The
merged lanes must match the ECO lane's own GDS, and everything outside them
must equal the GDS of release 1.0 (``flow/rast_top/eco_gds_check.py``). The
merge runs again whenever the ECO lane's GDS changes, and ``make
handoff-eco`` brings it up to date first. The merge writes into
``build/eco/rast_top-a`` and stops if that folder, or a folder in it, is a
link, because it would then write into the released top. For the same
reason, never run the top's layout targets with ``BUILD=build/eco``: the
files of ``build/eco/rast_top-a/results`` are links into release 1.0, and a
stage of the flow would write through them.

=========================  =================================================
Folder                     Release 1.1 against release 1.0
=========================  =================================================
``gds``                    both files hold the ECO lane
``lef``                    the ECO lane's abstract, which keeps the pins and
                           outline, and the top's abstract of 1.0
``liberty``                the ECO lane's views, and the top's views written
                           again with them
``netlist``, ``spef``      the ECO lane's files, and the top's of 1.0
``pins``, ``sdc``          unchanged
``timing``, ``ir``         timed and analysed again with the ECO lane
``congestion``             the ECO lane's global route, and the top's of 1.0
=========================  =================================================

The project's checks of release 1.0 run on the ECO layouts with ``make
eco-checks REVISION=a``, after ``make eco-top``. Each check runs to its end,
and the target lists the verdicts and fails if any check failed or could not
run. The top's floorplan check and the comparison of revision B's top pins
with revision A's read the top of release 1.0, so they pass as they did
there. The other checks of the top take the ECO lane's netlist inside it.

============================  ==================================================
Target                        Check
============================  ==================================================
``eco-check-scan-lane``       scan shift through the ECO lane's eight chains
``eco-check-scan-top``        scan shift through the top with six ECO lanes
``eco-check-reset``           four-state reset on the patched RTL and on both
                              netlists
``eco-check-vt``              Vt mix of the ECO lane and of the top
``eco-check-flat``            flat timing with the ECO lane's netlist and
                              parasitics, from its sign-off run in
                              ``build/eco/signoff`` once there is one
``eco-check-floorplan-lane``  the lane's floorplan targets on the routed ECO
                              lane (``scripts/eco_floorplan.py``)
``eco-check-floorplan-top``   the top's floorplan check, on the top of 1.0
``eco-check-pins``            pin files, revision B's top against revision A's,
                              and the ECO lane's pins against the released lane
``eco-check-liberty``         the top's views in ``build/handoff-1.1-a`` and the
                              ECO lane's views, each against its layout
============================  ==================================================

The lane's floorplan check cannot measure utilization on a routed layout,
because repair after placement resizes netlist cells and so moves area out of
the netlist's count. It therefore takes the utilization of the released lane
as placed and adds the ECO's change in cell area, fill left out, and holds
that to the target. The lane's pins are compared with the released lane of
the same revision, where every pin must keep its place and layer and the
notch's placement blockage must stay. ``make eco-check-floorplan-bad`` and
``make eco-gds-check-bad`` show those two ECO checks failing on a lane with
one cell in eight doubled and on a top with one lane moved by a lane height.

Release 1.2
-----------

Release 1.2 adds spare cells to both levels by a base-layer ECO on the final
databases of release 1.1, so its hand-off is written beside the other two.
``make handoff REVISION=a`` writes release 1.2 to ``build/handoff-1.2-a``
once that revision's top with spares exists (``make spare-top``), and says
otherwise that 1.2 was not built. ``make handoff-spare REVISION=a`` builds
1.2 alone. The pieces run on the tree ``build/spare``, laid out like
``build``, where the lane and the top are each a database of their own:
``make spare-lane`` and ``make spare-top`` copy release 1.1's final
databases, place the spares, route their tie nets and run the frozen flow's
last stages, the top's GDS merge with the lanes of 1.2 included.

=========================  =================================================
Folder                     Release 1.2 against release 1.1
=========================  =================================================
``gds``                    both files hold the spares
``lef``                    the abstracts keep the pins and outline
``liberty``                written again from the layouts of 1.2
``netlist``, ``spef``      with the spares and their tie nets
``pins``, ``sdc``          unchanged
``timing``, ``ir``         timed and analysed again
``congestion``             release 1.0's global routes, since the spare stage
                           routes only the tie nets incrementally
=========================  =================================================

The project's checks of release 1.1 run on the layouts of 1.2 with ``make
spare-checks REVISION=a``, after ``make spare-top`` and the hand-off. The
targets are those of release 1.1 with ``spare-`` in place of ``eco-``, and
two differ. The top's floorplan check reads the routed top of 1.2, whose
DEF no longer holds the keep-out's routing blockage, so that item is noted
and the keep-out's wires are checked instead. The spare report
(``spare-report-lane`` and ``spare-report-top``, ``scripts/spare_report.py``)
lists the spares by kind, group and region, checks their sites and ties, and
holds the largest distance from a logic cell to the nearest spare of each
kind to the plan's bounds. ``make spare-report-bad`` shows it failing on a
copy with a group moved into the notch or the spine and one spare dropped.

Release 1.3
-----------

Release 1.3 changes the tops of release 1.2 in metal alone, so its hand-off
is written beside the other three. ``make handoff REVISION=a`` writes
release 1.3 to ``build/handoff-1.3-a`` once that revision's top exists
(``make metal-top``), and ``make handoff-metal REVISION=a`` builds it alone.
The pieces run on the tree ``build/metal``, where the lanes are release
1.2's, linked in.

=========================  =================================================
Folder                     Release 1.3 against release 1.2
=========================  =================================================
``gds``                    the top differs on M1 to M7 and V1 to V6, the lane
                           not at all
``lef``, ``pins``          unchanged
``liberty``                the top's, written again from its layout of 1.3
``netlist``, ``spef``      the top's, with the used spares joined
``sdc``                    unchanged
``timing``, ``ir``         timed and analysed again
``congestion``             release 1.0's global routes, since the metal stage
                           routes only the touched nets incrementally
=========================  =================================================

``make metal-checks REVISION=a`` runs the project's checks of release 1.2 on
the top of 1.3 with the lanes of 1.2, after the top's sign-off run and the
hand-off: scan shift, four-state reset, Vt mix, flat timing, the top's
floorplan targets, the pins (B's top against A's, and each top against
release 1.2's), Liberty against layout, the spare report with the used
spares listed apart (``--used``) and the free spares' reach as a figure,
and the layer comparison with release 1.2's GDS (``metal-layers``,
``scripts/gds_layers.py``), which fails if a layer outside M1 to M7 and V0 to
V6 differs or if any cell is placed otherwise. ``make metal-paths`` reports
the worst setup path at SS and hold path at FF through each new net.

Release 2.0
-----------

Release 2.0 lays out the top again on the lanes of release 1.2, so its
hand-off is written beside the other four. ``make handoff REVISION=a``
writes it to ``build/handoff-2.0-a`` once that revision's top exists
(``make respin-top``), and ``make handoff-respin REVISION=a`` builds it
alone, on the tree ``build/respin`` with the lanes of 1.2 linked in.

=========================  =================================================
Folder                     Release 2.0 against release 1.3
=========================  =================================================
``gds``                    the top is new on every layer, the lane unchanged
``lef``, ``pins``          the same pins, compared pin by pin with 1.3's
``liberty``, ``timing``    the top's, written from its new layout
``netlist``, ``spef``      the top's, new, with the spares tied
``sdc``                    unchanged
``ir``                     analysed again
``congestion``             the top's own first global route
``notes``                  scan chains, spare list and report, overflow by
                           region, pins against 1.3
=========================  =================================================

``make respin-checks REVISION=a`` runs the project's checks on the top of
2.0 with the lanes of 1.2, after the top's sign-off run and the hand-off:
scan shift, four-state reset, Vt mix, flat timing, the top's floorplan
targets, the pins (B's top against A's, and each top against release 1.3's),
Liberty against layout and the spare report, which holds every logic cell
of the top, the spine's included, within 40 um of a free spare of each kind
and asks for two whole groups within reach of the ring node.

Timing views
------------

Each corner's view of the top is written in a session of its own, with only
that corner's libraries and the lanes' view of the same corner loaded. The
views are written from the functional constraints without the port drivers,
with ``scan_en`` free and the scan chains timed. The view therefore has
setup and hold arcs on ``scan_en`` and ``scan_in`` as well as on the data
ports. Inputs have setup and hold arcs against ``clk`` or ``ring_clk``, and
outputs have the latest and the earliest clock-to-output. The block has no
path from an input port to an output port without a register.

Note the following when you time the block from its views:

* The delay arcs (clock to output) carry no on-chip variation. Your
  constraints derate them like any cell. The setup and hold arcs already
  contain the derated paths inside the block.
* The load index of an output arc counts the wire inside the block, which
  the view gives as the pin's capacitance. Your timer adds it to the net.
* The reset inputs ``rst_n`` and ``ring_rst_n`` have a setup arc only, the
  recovery time at their synchronizers. Their hold is not timed, because
  both resets are asynchronous at the pins.
* The tile buffers have a typical-only timing view, derated by 10%. Every
  arc that passes through the lanes' tile buffers rests on it and is an
  estimate. Each view says so in its ``comment``.

The lane's views are those that the lane handed to the top, with the same
note added to their ``comment``.

Abstract
--------

The top's abstract has the outline, every signal pin with its layer and
shape, and obstructions over the whole die on M1 to M8 and the implant
layers. The keep-out for the process and thermal monitor (x from 172.044 to
202.044 um, y from 0 to 30 um) is left open on every layer up to M7, so that
you can place the monitor and route to it there. M8 carries only the block's
supply mesh and stays closed. The supply pins are the M9 straps, 3.2 um wide,
which run over the full height of the die. The abstract carries no antenna
figures.

Parasitics and constraints
--------------------------

ASAP7 has one set of extraction rules, so each level has one SPEF, which
serves the SS, TT and FF corners alike. It is the router's extraction of the
final layout. Sign-off extracts the layout again, so its slack can differ
from timing on these files.

The constraints are copied as they stand. They source the port-budget helper
of the installed sign-off command, which sets the port delays against the
mean clock arrival at the registers.

Pins
----

A pin file has one line for each signal pin: name, direction, layer, edge and
the x and y of its centre in um. In revision B, ``rast_top_against_a.txt``
compares the routed top with revision A's. Every north, west and south pin
must keep its coordinates and layer, every east pin must move west by exactly
the ceded width and keep its y, the east pins must keep their order, and the
keep-out blockage must stay where it is. The first line gives the verdict and
the counts, and a table of every difference follows. ``scripts/pin_file.py``
ends with status 1 on any difference and 2 when a DEF cannot be read.
``make check-pins-bad`` shows it failing on a copy of revision A's routed
top with ``trap_abs_valid`` moved by 0.96 um.

Reports
-------

The timing reports time each level alone, the top with the lanes' views,
on the routed database with its SPEF. The flat timing is the project's own
check across the hierarchy (``make check-flat``), and its report is carried
whether the slack is met or not.

The IR reports are the router's static analysis at TT, with vectorless
activity and each tile buffer at 3 mW. The top takes each lane at the lane's
own vectorless power and is fed at the bump points that sign-off uses. The
vectorless power (18.7 W/mm2 in a lane, run R13) is more than five times
the 3.5 W/mm2 of the power budget, so these drops are upper bounds. The
judged figures are those of sign-off's ``ir`` check, which runs at the
workload's power.

The congestion reports are the global router's last table by layer, with the
tightest area and the wire length.

Checking the timing views
-------------------------

``make check-liberty REVISION=a`` compares each corner's view of the top with
the same figures timed on the routed top with its SPEF, the same corner's
libraries and the view's constraints. Every input is launched at time 0, one
clock at a time. Its setup is the data arrival at the capturing register less
the clock arrival there, plus the library's setup, and its hold is the clock
arrival plus the library's hold, less the data arrival. For each output, the
latest and the earliest arrival from a register of each clock are taken.
Every figure is timed at two boundary points: the constraints' own, with no
driver on the inputs and 5 fF on the outputs, and a 40 ps slew on every input,
the clocks included, with 20 fF on every output. The view is read at the same
slews and load, and its delay arcs are derated by the constraints' cell
derate. ``make check-liberty-lane`` makes the same check on the lane's views.

A figure fails when it differs by more than 2 ps plus 1% of itself, or when it
is found on one side only. At zero slew the setup and hold arcs are read at
the table's own point and differ by rounding alone. An output arc lies
between two load points of its table, and the straight line between them
stands in for a delay that grows more slowly than the load and meets the
resistive port wire as a smaller effective load, which costs about 1 ps. At
a 40 ps slew the views' setup reads up to 2.1 ps short, all of it along the
data slew axis. The 2 ps cover these, and the 1% covers the longer arcs,
whose paths cross more stages.

``make check-liberty-bad`` shows the check failing on a copy of the SS view
with the earliest rising clock-to-output of ``pix0_valid`` scaled by 1.1.

The results of revision A (run R13) are the largest differences below, in ps,
view less layout, with no driver and 5 fF, then with 40 ps and 20 fF.

=========================  ================  ================  ================
Figure                     SS                TT                FF
=========================  ================  ================  ================
input setup (570 arcs)     +0.01 / -2.06     +0.01 / -2.08     +0.02 / -2.09
input hold (568 arcs)      +0.01 / -0.01     -0.01 / +0.01     +0.01 / -0.01
clock to output, latest    +1.03 / +1.07     +0.57 / +0.64     +0.59 / +0.65
clock to output, earliest  -0.84 / -0.92     -0.59 / -0.63     -0.42 / -0.45
=========================  ================  ================  ================

The allowance at the largest setup difference (``scan_in[5]``) is 3.3 to
4.2 ps. On the lane, whose setup figures are smaller, the largest difference
at 40 ps is -1.86 ps against 2.21 ps allowed, the closest that any figure
came to the limit.
