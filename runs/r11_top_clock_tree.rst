R11 Top clock tree for the port registers
=========================================

Sign-off's clocks check holds the registers on port paths to within 5% of
the period (37.0 ps) of their mean clock arrival, at SS, TT and FF. The top
of revision A failed it in R09, and the same layout, rebuilt on this machine
from the commit before this change and run with
``signoff run signoff/rast_top.toml --only clocks``, failed the same way::

    fail port_skew/func/SS/clk: 0.037522 ns (at most 0.037035), u_merge.gen_port[4].u_port.spare_valid$_DFF_P_/CLK at 0.4897, mean 0.4522; 1 of 1328 port registers over
    fail port_skew/func/TT/clk: 0.044275 ns (at most 0.037035), ... 137 of 1328 port registers over
    fail port_skew/func/FF/clk: 0.045379 ns (at most 0.037035), ... 137 of 1328 port registers over

The 1,328 port registers are the trapezoid input and ready registers at the
west edge (542) and the merge's pixel, ready and spare registers at the east
edge (786), about 440 um apart. The stock tree builder balanced them with
every other sink at SS only, and spent skew on timing: its tree for ``clk``
spanned 306 to 477 ps of latency. The merge's spare registers were moved
late for their paths into the output registers. The east edge lies 300 um
from the clock pin and the west 170 um, so the east branch carries more
wire, and because wire delay shrinks less than cell delay from SS to FF, the
two edges drifted apart at the fast corner (12 ps between the edge means at
the placement estimate, 45 ps at worst after extraction).

Attempts
--------

Each was judged at the clock tree stage, with the arrival by edge that
``flow/rast_top/port_registers.tcl`` now prints (late at SS, early at FF,
placement estimate), on the same placed top.

====  ===========================================  ==================  ==================  ===========================
Try   Port register tree                           SS from the mean    FF from the mean    Outcome
====  ===========================================  ==================  ==================  ===========================
0     stock, one tree for all sinks                -2.3 / +5.1 ps      -12.5 / +17.0 ps    45.4 ps after extraction
1     trunk along the spine to a tree an edge      -24.7 / +19.5 ps    -17.3 / +10.3 ps    global route overflow
2     trunk along the north strip to a tree an     -43.2 / +17.1 ps    -23.5 / +9.0 ps     east tree 6 levels, west 3
      edge
3     one tree for both edges from the middle      -50.0 / +29.0 ps    -35.9 / +22.2 ps    core tree copied its
      of the north strip                                                                   inverters into it
4     as 3, buffers only, kept through the core    -4.5 / +4.6 ps      -12.1 / +6.2 ps     adopted
      tree and the repairs
====  ===========================================  ==================  ==================  ===========================

With the trunk in the spine (try 1), global routing stopped with 24 gcell
edges short of tracks at the spine's crossing with the second channel, whose
horizontal tracks the record buses need. Fed from the north strip (try 2),
the two trees came out three levels deep in the west and six in the east, 60
ps apart at SS by the tree builder's own estimate, since the east group
spans the whole height of the east strip. One tree for both edges balanced
them well on its own, but the flow copies clock inverters next to their
loads before it builds the core tree, and those copies and the core tree's
rebuild took the balance apart.

Fix
---

``flow/rast_top/cts_prepare.tcl`` now hangs all 1,328 port registers on one
buffer in the middle of the north strip, halfway between the centroids of the
two groups (x 247.7 um in A), and builds their tree before the core tree,
with buffers only, no skew on purpose and a 5 ps bound. Its buffers and nets
are kept through the core tree and every repair. The core tree takes the
root buffer as one sink and keeps its useful skew elsewhere.

Results on revision A
---------------------

The layout was routed and finished with the new tree (no router
violations), and ``signoff run ... --only clocks,slack`` was run on it.

=====================  ================  ================
Figure                 stock tree        port tree
=====================  ================  ================
port skew, SS          37.5 ps (fail)    27.9 ps
port skew, TT          44.3 ps (fail)    21.0 ps
port skew, FF          45.4 ps (fail)    14.2 ps
setup, SS              +14.4 ps (R09)    +27.2 ps
hold, FF               +9.1 ps (R09)     +1.7 ps
=====================  ================  ================

The worst port register is still a merge spare register (``spare_valid``),
28 ps after the mean at SS, 9 ps inside the limit. The hold figure fell to
+1.7 ps on ``scan_in[3]`` into a skid register of the first strip, a path
that the functional mode times from the mean port register arrival. It is
met, but with little margin, and the flat check reads hold a few ps worse
across the lane boundary (not on this path, which stays within the top).

The global route of the adopted tree estimated -37 ps of setup on the merge
path from ``spare_valid`` to ``head_data`` of port 3, which the stock tree had
helped by clocking ``spare_valid`` late. Extraction at sign-off reads that
path with slack to spare, as it did in R09 (global route -22 ps, sign-off
+14.4 ps).

Revision B
----------

Revision B's top, placed on revision A's scan-inserted netlist (R10), was
given the same tree, routed with no router violations, and run through the
same two checks: port skew 12.5 ps at SS, 9.6 ps at TT and 11.4 ps at FF,
setup +40.8 ps, hold +11.3 ps, both checks passed. Both revisions' full runs
are in the record of the sign-off run.

Not done
--------

The TT figures come from sign-off alone, since the flow times SS and FF. A trim of the spare registers' leaf, which would give back some of the
9 ps margin at SS, was not tried.
