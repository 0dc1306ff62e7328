R09 Top A routed, first whole sign-off
======================================

After the lanes were resized (R08), the top of revision A was placed, given
its clock tree, routed and merged with the lanes' GDS again. Global routing
first stopped because no lane could reach ``trap_shf_data[120]``: the opened
lane abstract, which the top reads so that it can route through the notch
past the keep-out, had an obstruction beside the notch that the router
joined with the band above it into one rectangle running up to the spine
side, 24 nm from that pin. The obstruction now stops one database unit below
the band, and the top routes with no router violations.

One whole ``signoff run signoff/rast_top.toml`` was then made on that layout
(6 threads). It ended in ``SIGNOFF FAIL``.

=============================  ============================================
Check                          Result
=============================  ============================================
bench, coverage                pass, 100% of lines and branches
mutants                        pass, 27 of 30 and 16 of 20 in control logic
placement, macros, grid        pass
routing, DRC, LVS              pass, 0 router violations
electrical, clocks             pass, skew 21.5 ps, clock slew 25.7 ps
slack                          fail, setup -3.47 ps at SS on one endpoint;
                               hold +10.1 ps at FF; shift +432 ps / +7.0 ps
gatesim                        fail, the lanes' hand-over checks fired
                               before reset in runs from random starts
equiv, rtl                     fail, the lanes' ``scan_in`` pins differ
                               (stitched in the layout, tied low in the RTL)
ir                             error, a bump feed point lies on no VDD wire
sdc, constrained, exceptions   fail, see below
record                         error, no row yet in ``runs/signoff.csv``
=============================  ============================================

The failing setup path runs inside the merge, from ``spare_valid`` of port 3
to ``head_data[57]`` of the same port's output buffer, a register pair that
placement put apart after the resize.

The constraint checks asked for drivers and loads of the clock, reset and
scan ports (the specification's port table names only the data and ring
ports), input and output delays on the scan ports in the functional mode,
a bound on the ``scan_en`` paths between the two clock domains in shift, and
they found three exceptions that match no path.

Fixes that followed: the hand-over checks in the lane RTL start after the
first reset (the top's gate-level runs then passed 24 of 24), and the
equivalence checks hold the lanes' scan inputs low beside ``scan_en`` (equiv
then passed). The flat timing check (``make check-flat``) on the same layout,
with sign-off's parasitics for both levels, read -4.4 ps setup on the same
merge path, +9.9 ps hold, and +423 ps / +7.0 ps in shift, with the lanes'
registers clocked 9.5 ps before the top's on average at SS.

Figures: 21,680 synthesized top cells, 314,703 cells at all levels, die
491.6 x 245.2 um, power 417.5 mW in the workload's steady window (389 mW of
it in the lanes, from their own runs), wire length 581 mm.

Second whole run
----------------

The constraints then gave the scan ports their 3 ns budget in the functional
mode too (setup left to the shift mode), timed ``scan_en`` on ``clk`` alone
in shift with its paths into the ring's flops bounded to one ``ring_clk``
period, and named the drivers of the clock, reset and scan ports. The M9
straps now run from die edge to die edge, so that the bottom row of VDD
bumps lands on them. The top was routed again and a second whole run was
started on it.

The second run ended in ``SIGNOFF FAIL`` with 27 checks passed and three
failed: clocks, levels and record. Setup slack was +14.4 ps at SS, hold
+9.1 ps at FF, shift +420 ps and +9.1 ps; IR drop 2.13% against the top's
2.4% share (an estimate, with the lanes' and tile buffers' power from their
own views); DRC passed with no marker beyond the stock classes; mutants 27
of 30 and 16 of 20 in control logic; power 418.1 mW.

``levels`` found a lane run that was older than the last change of
``rast_lane.sv`` (the hand-over checks, which synthesis drops); the lane
passed again on the frozen RTL, but in a folder that this check does not
read. ``record`` had no row yet.

``clocks`` failed on port skew: the port registers' clock arrival lies up
to 45.4 ps (FF), 44.3 ps (TT) and 37.5 ps (SS) from the mean, against 37.0 ps
(5% of the period). The late register is ``spare_valid`` of the merge's port
4, beside the pixel port registers. It stands in ``signoff/pending``. The
next step is to balance the merge's port registers in the tree (a bound on
the tree's skew, or the spare registers on the same leaf buffers as their
ports) before routing again.

Revision B
----------

The top of revision B was routed the same way, with no router violations,
and had one whole run on it. It ended with 28 checks passed and only
``levels`` failed, for the same reason as in A, with ``record`` open: setup
+38.9 ps at SS, hold +6.8 ps at FF, IR drop 2.10%, power 417 mW, DRC and LVS
pass.
