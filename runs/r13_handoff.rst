R13 Hand-off views of revision A
================================

The hand-off of revision A was built with ``make handoff REVISION=a`` from the
routed lane of revision A and the routed top of revision A that reads its
views, in a little over a minute on 4 threads. Every piece was built and the target
ended with ``handoff: revision a COMPLETE``. ``make check-liberty REVISION=a``,
``make check-liberty-lane``, ``make check-liberty-bad`` and
``make check-pins-bad`` were run after it, and all four ended with status 0.
Revision B was not built, because neither level of revision B was routed.
The guide to the files is *Chagres-RAST hand-off views*.

These figures come from the layouts of revision A with the stock clock
tree, before the port registers got a tree of their own (R11). Both
revisions' hand-off was built again in the full sign-off run of release 1.0,
whose excerpts are in R14.

What was built
--------------

The top's GDS is the router's own merge, and the merge check passed::

    gds: 6 instances of rast_lane
    gds: build/rast_top-a/final.gds holds the lanes' own layout

The top's views were written at SS, TT and FF, a session each, and its
abstract was cut to the hand-off's layers::

    abstract: build/handoff-a/lef/rast_top.lef, supply pins on 12 VDD and 12 VSS
    M9 straps in place of the shapes on M1, M2, M6, M8, M9, obstructions on
    LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP, M1, M2, M3, M4, M5, M6, M7, M8,
    keep-out 172.044 to 202.044 um open up to M7

No wire of the routed top lies on M1 to M7 over the keep-out, which was
checked once on ``final.def`` before it was left open. The pin files hold
1,081 pins of the top (780 east, 41 north, 260 west) and 492 of the lane
(362 north, 130 south).

Each level was timed alone on the router's SPEF, the top with the lanes'
views. Slack in ps:

=========  ==========  ==========  ===========  ===========
Level      func setup  func hold   shift setup  shift hold
=========  ==========  ==========  ===========  ===========
rast_lane  +10.2       +10.2       +6,356.8     +10.2
rast_top   +6.8        +9.8        +407.3       +9.8
=========  ==========  ==========  ===========  ===========

The flat check across the hierarchy passed in all four sessions::

    check-flat:   func   SS setup worst     6.8  into lanes    74.2  out of lanes    53.4
    check-flat:   func   FF hold  worst     9.8  into lanes    37.8  out of lanes    50.2
    check-flat:   shift  SS setup worst   407.3  into lanes  3407.2  out of lanes  4480.7
    check-flat:   shift  FF hold  worst     9.8  into lanes    37.8  out of lanes    50.2

The IR analysis is vectorless, with each tile buffer at 3 mW::

    ir: rast_lane draws 293.9 mW, vectorless, its 4 tile buffers at 3 mW each
    ir: VDD worst drop 14.43 mV, 2.06% of 0.70 V
    ir: VSS worst drop 16.86 mV, 2.41% of 0.70 V
    ir: 1854.7 mW in all, 15.4 W/mm2 over the 0.1205 mm2 outline
    ir: VDD worst drop 23.08 mV, 3.30% of 0.70 V
    ir: VSS worst drop 21.94 mV, 3.13% of 0.70 V

These drops lie above the shares of 0.6% and 2.4% because the vectorless power
(18.7 W/mm2 in a lane) is more than five times the 3.5 W/mm2 of the power
budget. They are upper bounds and judge nothing. The worst points of the top
lie in the north-east corner of the east strip (x 481 um, y 234 um).

Global routing by layer (demand in tracks)::

    rast_lane  Total  1431529  474392  33.14%   4 /  2 / 77
    rast_top   Total  5825842 1005597  17.26%   5 /  2 / 1840
    rast_top   Tightest area (346.6, 115.1) (348.8, 117.4) um: 131% of what
               detailed routing can fill; 1.5% of the die is above 100%.

Liberty check
-------------

The top's views matched the routed top at every corner, at both boundary
points, against a tolerance of 2 ps plus 1% of the figure. Largest
differences in ps, view less layout, with no driver and 5 fF, then with a
40 ps slew and 20 fF:

=========================  =====  ===============  ===============  ===============
Figure                     Arcs   SS               TT               FF
=========================  =====  ===============  ===============  ===============
input setup                570    +0.01 / -2.06    +0.01 / -2.08    +0.02 / -2.09
input hold                 568    +0.01 / -0.01    -0.01 / +0.01    +0.01 / -0.01
clock to output, latest    1588   +1.03 / +1.07    +0.57 / +0.64    +0.59 / +0.65
clock to output, earliest  1588   -0.84 / -0.92    -0.59 / -0.63    -0.42 / -0.45
=========================  =====  ===============  ===============  ===============

The lane's views matched the routed lane within 0.54 ps with no driver and
within 1.86 ps at 40 ps (690 setup and 690 hold arcs, 280 output arcs of each
kind). That lane figure, on the setup of ``cfg_data[55]`` at FF, lies 0.35 ps
inside its allowance of 2.21 ps and is the closest to the limit. On that pin at SS
the view's setup follows the timed one exactly along the clock slew axis
(-28.24 ps at a 40 ps clock slew on both sides) and comes out 1.83 ps short
along the data slew axis (-7.21 ps against -5.38 ps at a 40 ps data slew).

Two causes were found while the check was written, on the lane, and both were
in the check, not in the views. The views give their delay arcs without
on-chip variation, for the parent to derate, so the first comparison read
them 5% short (16 to 19 ps on most pixel pins). The output load index counts
the wire inside the block, which the view gives as the pin's capacitance
(10.13 fF on ``pix_data[10]``), so a lookup at the external 5 fF alone read
up to 40 ps short on the pins with long port wires. The top's own timing of a lane's arc includes that
capacitance in the net, which was confirmed on ``u_lane0/pix_data[10]``. The
resets were a third case: the views give ``rst_n`` and ``ring_rst_n`` the
recovery time at their synchronizers as a setup arc (-181.98 ps at SS for
``rst_n``), although the constraints bound those ports by ``set_max_delay``,
so the check lifts that bound to time the same figure.

The bad input fails as it must, at both points::

    liberty check FAIL at SS: 8628 figures compared at 2 boundary points, 2 beyond 2 ps + 1% or unmatched
      at 0 ps and 5 fF: clock_to_output_min pix0_valid clk rise: view 605.82 ps,
      layout 550.82 ps, +55.00 ps against 7.51

and so does the moved pin::

    pin comparison FAIL: 1081 pins of build/rast_top-a/final.def against
    build/handoff-bad/moved_pin.def, ... 1 differences, 1 off the east edge
      trap_abs_valid  west  (0.042, 121.596) M4  (0.042, 122.556) M4 west

Not built or not run
--------------------

* Revision B: no piece, and no pin comparison of B's routed top against A's.
  ``make handoff REVISION=b`` names each missing input.
* The timing reports, the flat check and the Liberty check used the router's
  SPEF, not sign-off's extraction, and no sign-off run was made on this
  layout.
* The IR reports are vectorless. Sign-off's ``ir`` check at the workload's
  power was not run.
* The abstracts carry no antenna figures, and nothing checked the abstract
  against the GDS beyond its outline and pin count (1,083 pins with the two
  supplies, read back by the router).
