R05 Top placement
=================

The top was placed in both revisions with the six lanes as hard macros
(north row mirrored), the keep-out in the notch of ``u_lane4``, pins by edge
and the M5 to M9 grid with the bumps (``make top-a``, ``make top-b``).

With a top netlist that was older than the RTL, revision A placed at
-113.2 ps (TNS -14.06 ns) and B at -20.0 ps (TNS -0.196 ns). The worst path
was ``pix3_ready`` into the merge's port buffer (129 loads). Synthesized
again from the current RTL, both revisions placed at WNS 0.0 ps and TNS 0.0
after placement repair.

The floorplan check passed 55 of 55 items (A) and 57 of 57 (B). B's pins were
compared with A's: the north, west and south pins are unchanged and all 780
east pins keep their offsets. ``check_power_grid`` found both nets in one
piece.

Not yet checked here: the lanes' scan ports are timed in the functional mode
through the lane views' scan arcs, and need a false path with ``scan_en`` at
0. The lane views came from the placed lanes with ideal clocks.
