R21 Metal-only change of release 1.3 on the tops of release 1.2
================================================================

The commit overrun flag (``STATUS`` bit 4, *Chagres-RAST interface*, section
Transmission sets) was added to both tops of release 1.2 in metal alone, on
the build of run R20. ``make metal-top`` ran the change files
``flow/metal/change_a.txt`` and ``change_b.txt`` on release 1.2's final
databases at 8 threads, and each top was then signed off with ``--record``
(commit ``8f3ff30``, records in ``6455f54``). The project's checks, the proofs
and the hand-off of 1.3 ran on the same build. Run R22 repeats all of it
from a clean checkout.

The change
----------

The tests came first. On the RTL of release 1.2, ``make
metal-bench-release`` ran the five cases of ``+test=overrun`` that set the
flag, and each failed on ``STATUS bit 4 (commit overrun): expected 1, got
0``. On the RTL of 1.3, ``make metal-bench`` passed all twelve runs of
``design_metal.json`` and ``+test=overrun``.

The gate-level change taps fourteen nets of the ring node, the crossing and
the ``ring_clk`` tree, and cuts one of them at the ``B`` input of
``read_value[4]``'s D gate (section
Metal-only change of *Chagres-RAST design plan*). It takes eleven spares:
the flop, NOR, OA21, AO21, inverter, NAND and AO22 of the group beside the
ring node, and the NAND, NOR, OA21 and AO21 of a second group, which decode a
clearing write. Top A had only one group within 40 um of the node (g28, 3 um
from its centroid), so its decode group (g30) lies 42 um south in the
channel between the lanes. Top B uses g34 and g26, both within 16 um.

Stage log of top A::

    metal: /work/main/flow/metal/change_a.txt: 11 new nets, 39 connections
    metal: 27 nets touched, their wires removed
    [INFO DRT-0199]   Number of violations = 49.   (then 24, 23, 11, 11, 0, 0)
    metal: the router wrote 27 touched nets and changed 32 other nets
    metal: 148070 cells, each with its master, place and orientation of the start

Top B's router reported 12 violations on its first pass and none after, and
changed 4 other nets. Neither left a violation or an antenna fault.

============================  ================================  ================================
Figure                        top A                             top B
============================  ================================  ================================
spares used                   g28 flop, nor, orand, andor,      g34 flop, nor, orand, andor,
                              inv, nand, mux; g30 nand, nor,    inv, nand, mux; g26 nand, nor,
                              orand, andor                      orand, andor
new nets and their wire       11, 79.6 um                       11, 63.0 um
longest new net               ``overrun_clear``, 47.4 um        ``overrun_clear``, 36.9 um
nets touched                  27 (11 new, 14 tapped or broken,  27
                              2 tie nets)
nets rerouted, sign-off       72 (bound 145 = 27 + 118)         32 (bound 39 = 27 + 12)
cells added, removed, moved,  0, 0, 0, 0                        0, 0, 0, 0
resized
mask layers that differ       M1 to M7, V1 to V6 (13)           M1 to M7, V1 to V6 (13)
============================  ================================  ================================

Each revision's sign-off bounds (``signoff/rast_top_metal_a.toml``,
``_b.toml``) were written by ``make metal-goals-write`` from its stage's
connection report and router log, and ``make metal-goals`` finds them equal
to this build's.

Timing
------

Sign-off's worst slack of each mode and corner moved by at most 0.6 ps
between releases 1.2 and 1.3, because the worst paths are on ``clk``:

=========================  ==================  ==================
Slack, 1.2 / 1.3           top A               top B
=========================  ==================  ==================
setup func SS              +27.2 / +27.2 ps    +40.2 / +40.8 ps
hold func FF               +1.7 / +1.7 ps      +11.3 / +11.3 ps
hold func TT               +6.8 / +6.8 ps      +21.9 / +21.9 ps
setup shift FF             +594.2 / +593.9 ps  +592.1 / +592.1 ps
=========================  ==================  ==================

``make metal-paths`` (the flow's extraction, both corners loaded, as the
final report) gives each clock's worst path. On ``clk`` nothing moved
(top A +32.3 ps setup at SS and +0.8 ps hold at FF). On ``ring_clk`` the
worst setup at SS went from +4,046.1 to +3,962.6 ps in top A and from
+4,093.1 to +4,045.7 ps in top B. The taps on the write strobe and on the
commit-or-reset net (``_24374_/Y``, ``_24375_/Y``) reroute those nets whole
and load them with one more pin, which delays the committed registers'
enables. These paths start at ``ring_in_valid`` with the ring's 5 ns input
budget, and a 10 ns clock leaves them 4 ns. Hold on ``ring_clk`` at FF went
from +13.5 to +13.2 ps in top A and stayed at +16.5 ps in top B.

Worst slack through each new net, setup at SS and hold at FF:

==========================  =======================  =======================
New net                     top A                    top B
==========================  =======================  =======================
``overrun_address_23``      +9,640.8 / +96.9 ps      +9,696.1 / +74.8 ps
``overrun_clear_data``      +9,640.8 / +88.4 ps      +9,696.1 / +67.5 ps
``overrun_control_write``   +4,514.8 / +125.4 ps     +4,594.6 / +105.8 ps
``overrun_clear``           +4,514.8 / +88.4 ps      +4,594.6 / +67.5 ps
``overrun_hold``            +4,514.8 / +49.1 ps      +4,594.6 / +41.9 ps
``overrun_set``             +9,705.8 / +74.7 ps      +9,651.1 / +71.6 ps
``overrun_next``            +4,325.6 / +49.1 ps      +4,522.7 / +41.9 ps
``overrun_n``               +9,777.4 / +49.1 ps      +9,783.0 / +41.9 ps
``overrun_status``          +4,579.9 / +82.3 ps      +4,613.6 / +75.6 ps
``overrun_read_mask``       +4,579.9 / +82.3 ps      +4,588.9 / +75.6 ps
``overrun_read_b``          +4,288.9 / +55.2 ps      +4,321.9 / +53.3 ps
==========================  =======================  =======================

The flag's flop sits on the leaf net ``clknet_leaf_0_ring_clk`` of
``read_value[4]``, whose load grew by one pin. The flop-to-flop hold of the
flag (its own loop) is the least, +49.1 ps in A and +41.9 ps in B.

Sign-off, checks and proofs
---------------------------

Both ``--record`` runs ended ``SIGNOFF PASS``, 30 passed, with ``lock``,
``frozen`` (base layers, pins, pin order, outline, clock tree with the flag's
flop excepted), ``equiv`` and ``rtl`` against the synthesized RTL of 1.3,
``bench`` and ``gatesim`` (the ``ring`` run carries the six cases of the
flag), ``coverage`` and ``mutants`` among them::

    SIGNOFF PASS rast_top_metal-a: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS rast_top_metal-b: 30 passed; not applicable: antenna, rebuilt, faults, record

Power rose by 0.0004 mW in each top and the static IR drop stayed at 2.13%
(A) and 2.11% (B). ``make metal-checks`` passed all nine checks in both
revisions. The flat timing read the tops' sign-off parasitics, where R20's
check of release 1.2 had read the flow's, so its figures (A: setup +17.2
ps, hold +5.2 ps) are not comparable with R20's (+17.2 and +7.0 ps).

The project's proofs: each top of 1.3 equals the RTL of 1.3
(``metal-equiv-top``, 18 and 33 s), and B's top equals A's with ``scan_en``
free (``metal-equiv-ab``, 5 s), which finds a copy of B's top with two
chain flops' scan inputs swapped (``metal-equiv-ab-bad``). Both proofs need
the resets named (``tools/README.rst``). ``make metal-refuse-bad`` saw the
stage refuse a change file that adds a buffer, before it loaded the
database::

    metal: REFUSED line 5: cell BUFx2_ASAP7_75t_R overrun_read_buffer
    metal: REFUSED only net and connect lines are allowed; a cell may not be added, removed, moved or resized

Not met or not judged
---------------------

* The proof that release 1.2's top differs from the RTL of 1.3 only at the
  flag (``metal-equiv-release``) gave no answer. With both resets named the
  prover ran 1,976 s and ended "no relation between the registers was
  found": it named the RTL's flag register as the one without a partner
  and saw paired registers differ in random runs, but no run carried the
  difference to a port, which needs two commits after a reset and a read
  of ``STATUS``, about 17 ``ring_clk`` cycles deep. With the core held in
  reset (391 s), with only the registers that moved searched, and with the
  registers paired by name, it ended the same way or refused the settings.
  The check stays a listed miss (``signoff/pending``). The tests stand in:
  each case of ``+test=overrun`` that sets the flag fails on release 1.2's
  RTL, on ``STATUS bit 4`` alone.
* A top layer of M4 for the router, to keep M5 to M7 unchanged, failed on
  the lanes' pins above it (DRT-0073), so the change differs on 13 masks
  (*Chagres-RAST design review*, MC-4).
* The flag's flop is on no scan chain (MC-5), and the free spares near top
  A's ring node now lie up to 58.5 um away (MC-3).
