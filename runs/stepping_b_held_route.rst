Stepping B: the held route of the changed nets
==============================================

Two trial runs of stepping B's ECO stage, each on the final layout of stepping A from sign-off
build 16 (the ECO stage's ``6_final.odb``), with the working tree's ECO scripts and 4 threads,
as ``make signoff`` runs the stage. Each was followed by the flow's report and GDS steps and by
``signoff run signoff/pyr_top_b.toml`` on B's synthesized netlist of build 16, in a copy of the
checkout without the locked limits (sign-off's ``lock`` check reads N/A there). The sign-off
of record is the clean build that follows these trials.

Until then B's ECO ran the detailed router on the routed database itself. The router then
reroutes the neighbours of the nets that it routes, and sign-off counted 204 nets rerouted in
build 16 where 14 nets changed. One of them, ``net17503``, came out at an antenna ratio of 351
against 200 (runs/signoff_build_15.rst).

The held route
--------------

``flow/scripts/eco_b.tcl`` now makes the netlist changes as before, takes the wires of the
changed nets away and writes the layout as DEF. A second OpenROAD session
(``flow/scripts/eco_b_route.tcl``) then reads the DEF and turns every other routed net into a
special net, each of its shapes a special box. The global and detailed routers take those as
fixed. The session routes the changed nets and writes their wires opcode by opcode. The ECO
session copies them back and checks that each copy has the same opcodes and data as the routed
wire. It also compares every other net's wire with its wire at the start of the stage, and fails
on any difference.

Where the router leaves a marker between a changed net and a held net, the held net is released:
it loses its wires too, and the route runs again, for up to three routes.

First trial
-----------

.. code-block:: text

   ECO B route: 14 nets to route, 0 of them with their wires gone, 50471 held
   ECO B route: 1 router markers          Metal Spacing, _17316_ against net18593 on Metal2
   ECO B route: 15 nets to route, 1 of them with their wires gone, 50470 held
   ECO B route: 1 router markers          against net16297
   ECO B route: 16 nets to route, 2 of them with their wires gone, 50469 held
   ECO B route: 0 router markers
   ECO B: copied the wires of 13 routed nets; the router left 0 markers
   [INFO ANT-0002] Found 0 net violations.

The first marker lies at cell ``_56843_`` (``sg13g2_o21ai_1``). Its pin A2 is on ``_17316_``,
the STATUS write strobe, which takes a new load, and its pin A1 is on the held ``net18593``. The
three nets without wires are the two lanes' old tie-high nets and the overrun tie's net, each
left with its driver alone.

Sign-off failed ``drc`` on two Metal2 spacing errors (M2.b, 0.21 um), at (1098.72, 1384.51) and
(1361.38, 1274.53). At each one, a new wire (``_17316_``, and the released ``net16297``) met a
short Metal2 shape 0.17 and 0.05 um away. Neither shape was among the shapes of the held
nets. Both were patch rectangles: the router adds these to wires for the minimum area rule, and
the database keeps them as RECT opcodes, which OpenROAD's path iterator does not return. The
held nets had lost all 86,399 of A's patches (the DEF of A's layout has 86,399 RECT entries),
so the router could not see them.

Second trial
------------

The held route now turns each patch into a special box too, on the layer of its path at that
point and offset from the last point, as the DEF writer gives it (checked on two nets against
A's DEF, and by count). The routes gave the same releases and no marker:

.. code-block:: text

   ECO B route: 14 nets to route, 0 of them with their wires gone, 50471 held with 86346 patches
   ECO B route: 1 router markers
   ECO B route: 15 nets to route, 1 of them with their wires gone, 50470 held with 86333 patches
   ECO B route: 1 router markers
   ECO B route: 16 nets to route, 2 of them with their wires gone, 50469 held with 86324 patches
   ECO B route: 0 router markers
   ECO B: copied the wires of 13 routed nets; the router left 0 markers
   other nets whose wires differ from stepping A's: 0
   antenna violations after routing: 0

The stage took 11 minutes at 4 threads, with each route about 3 minutes.

Sign-off then passed on the second trial's layout. Every check that applies passed, and
``frozen`` counts 16 nets rerouted, the 14 changed nets and the 2 released ones:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 770 s
   PASS  drc          3 of 3 items passed, 1208 s
   SIGNOFF PASS pyr_top_b: 31 passed; not applicable: lock, levels, faults

   figures: setup_slack_ns=0.445087 hold_slack_ns=0.03437 nets_rerouted=16 cells_moved=0
            wire_length_um=3251696.555

The checkout held an empty signoff/pending. These trials are not sign-off runs of record: they
ran on build 16's A and on B's netlist without the locked limits.

Wire checks on bad inputs
-------------------------

``scripts/checks/faults/eco_b_wires.tcl`` was run on the second trial's database and wires.
It first takes the wires away from the routed nets and copies them back. It then copies them
from a copy of the wires with one point moved by 10 nm. Last, it takes the wires of one net that
was not routed again:

.. code-block:: text

   PASS: the good copy of 12 nets is taken
   [ERROR FLW-0969] The copy of g_spare\[85\].u_spare.tie_low's wire differs from the routed wire
   PASS: the copy with one point moved is refused: FLW-0969
   PASS: the comparison finds the one damaged net, _00000_

Twelve of the 13 routed nets were checked, because the final database names the overrun flag's
net after its register.
