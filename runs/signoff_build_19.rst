Sign-off build 19
=================

Sign-off build 19 is one ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at 680fdb8 in the
working build folder, started at 06:32. Synthesis through clock tree synthesis of A and of the
speed grade were taken from the same folder, built before from the same inputs, so the run went
on from global routing. It did not finish: the session that ran it stopped while stepping B's
build and sign-off, the own checks and the hand-off views were still running, and its build
folder was not kept. The figures below are those read from its logs and reports while it ran;
nothing else of it can be read again, and stepping B's result is unknown.

What changed against build 18: each SRAM input's diode stands FIRM at the free site nearest its
pin in the rows just beyond the halo, and the ECO stage reads the layer at which each SRAM gate's
diode joins it (``flow/scripts/diode_joins.tcl``) and routes a net joined only above Metal3
again, twice at most.

Stepping A
----------

- Global routing: worst setup slack -0.06 ns, no overflow. 913 SRAM diodes, 657 at inputs and
  256 at the read data gates; the input diodes stood within 5.6 um of their pins along the edge
  and 8.4 to 18.7 um across.
- Diode joins on the routed layout: 657 gates joined at Metal2, 247 at Metal3, 9 at Metal4. After
  the ECO's reroutes, 6 gates (5 nets) were still joined only at Metal4.
- First ECO round's start: setup +0.376 ns, hold +0.031 ns.
- ``signoff run``: SIGNOFF PASS, setup slack 0.37649 ns, hold 0.030853 ns, cell area
  875,860 um2, wire 3.2571e6 um, power 67.08 mW (typical corner, an estimate).
- ``scripts/checks/antenna_gds`` on the final GDS, run by hand beside the build: no marker.

Speed grade
-----------

- Diode joins: 9 gates at Metal4 on the routed layout; after the ECO's reroutes 6 gates at
  Metal4, on ``A_ADDR[1]`` of ``g_sram[0]``, ``A_DIN[3]`` of ``g_sram[2]``, ``A_ADDR[1]``,
  ``A_WEN`` and ``A_MEN`` of ``g_sram[3]`` and ``B_ADDR[1]`` of ``g_sram[7]``.
- ``signoff run``: FAIL on the electrical check, capacitance in modes func and shift at the slow
  corner: ``place18573/X`` (sg13g2_buf_1, driving three o21ai inputs) at 317.1 fF against 300.
  The ECO's second and last round had ended with two other capacitance violations over its
  own estimate (``place17377/X`` 0.319 pF, ``place19141/X`` 0.303 pF), which sign-off did not
  report.
- The own checks on the grade did not finish.

Trial of a guide hold, outside the build
-----------------------------------------

On the grade's routed layout of this build, a scratch script took each of the 9 missed gates and
its nearest diode, took the net's guides above Metal3 off the box of global routing cells
between them, added Metal2 and Metal3 guides over the box and Metal3 guides from each cut piece
into it, and routed the nets again: 0 gates were left joined above Metal3 and detailed routing
reported no violation, in 1,890 s on two threads. A plain second route of the same kind as the
ECO's had taken the grade's missed nets on build 18's final layout only from 15 to 12.

What followed
-------------

The ECO stage holds every missed gate in this way before it routes the net again, a join miss
alone starts an ECO round, and the speed grade takes a third ECO round (sign-off build 20).
