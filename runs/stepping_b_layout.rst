Stepping B on a trial layout
============================

Stepping B's metal-only ECO (``flow/scripts/eco_b.tcl``) was first run on the final layout of
the flow at 9fecf80 after ``make final``. A's own repair ECO stage had not run on that layout,
so this is a trial of B's stage and of its sign-off configuration, not B's layout. B's netlist
for equivalence was synthesized from 9fecf80 with the three patches of ``eco/`` applied. The
sign-off run used a copy of ``signoff/pyr_top_b.toml`` with those paths in place of B's build
folders.

What the ECO did
----------------

The stage finds each term of the new logic by its function. For a few registers (the input
writer's ``in_valid`` and ``ready_before``, the request synchronizers, ``acknowledge``, the
request's write flag and address bits 2 to 11) it evaluates every combinational net that
depends on nothing else as a truth table over all their values, and takes the nearest net that
carries the wanted function or its complement. On this layout the STATUS write strobe was found
inverted on ``_16586_`` (the NAND that feeds the clear of the other status flags) and
``in_valid & !ready_before`` on ``_36085_``. The clear therefore needed an inverter and a
NAND2, and the next state an AOI21 and an inverter, all from the cluster of the chosen flop.
The script then evaluates the flop's new next state over all 18 registers that it reads and
stops if it is not ``held | (flag & !(strobe & wdata[5]))``. Its report:

.. code-block:: text

   Stepping B spare cells by change, at most 30 gates each
   rounding: 0 spare gates and flops (limit 30), 2 spare tie cells: g_spare[63].u_spare.u_tie (sg13g2_tielo), g_spare[85].u_spare.u_tie (sg13g2_tielo)
   overrun: 5 spare gates and flops (limit 30), 0 spare tie cells: g_spare[169].u_spare.u_a21oi (sg13g2_a21oi_1), g_spare[169].u_spare.u_flop (sg13g2_sdfrbpq_1), g_spare[169].u_spare.u_inv_0 (sg13g2_inv_2), g_spare[169].u_spare.u_inv_1 (sg13g2_inv_2), g_spare[169].u_spare.u_nand2_0 (sg13g2_nand2_1)
   nets routed again: 14
   antenna violations after routing: 0
   cells added, removed, moved or changed: 0
   renamed: g_spare[169].u_spare.u_flop to u_core_regs.status_overrun$_DFF_PN0_, its Q net to u_core_regs.status_overrun

Distances below are Manhattan, between cell origins. Each lane's ``u_round_any`` is 48 um
(lane 0) and 54 um (lane 1) from the tie cell whose net it now takes. The flag's flop is at (1134.2, 1387.3) um, 85 um from the driver of the held term,
178 um from that of the strobe, 134 um from the read-path gate and 300 um from
``request_wdata[5]``. After the incremental global route, detailed routing of the whole block
took 5 min 53 s with four threads and went from 412 violations after its first pass to none.
The router moved neighbouring wires as well, so sign-off counts 299 nets rerouted.

Equivalence and the flop's name
-------------------------------

Three things had to change before sign-off accepted B.

1. With its spare name, the flop was paired by name with the tied-off flop of the same cluster
   in B's synthesized netlist. A first trial of the stage on the database after clock tree
   synthesis listed it among the points that differ::

      differs registers g_spare[169].u_spare.u_flop

   The flop now takes the synthesized register's name, ``u_core_regs.status_overrun$_DFF_PN0_``.
2. Renamed to ``u_core_regs.status_overrun`` alone, it clashed with the idle net of the old tie
   cell, which still has that name::

      ERROR: Cannot add cell `\u_core_regs.status_overrun' because a signal with the same name was already created

   The tie's net is now renamed first, and the flop's Q net takes the register's net name.
3. With the tie cells' outputs disconnected, the netlist that sign-off reads lost the three
   tie cells, and its frozen check counted them as removed (4 cells removed, with the flop). The
   ties now keep their nets with no load.

The rename is still seen by the frozen check as one cell removed and one added, although the
flop keeps its master, place and orientation and no name reaches the GDS. ``placement``
passes with the spare flops under ``except``, and B's own goals on the two figures fail.

Sign-off
--------

On the trial layout, sign-off of B gave 26 checks passed and 5 failed, among them equivalence,
the RTL comparison, crossings, frozen, the bench, gate-level simulation, DRC and LVS passing.
We ran the slack, electrical and clock checks of stepping A on the same start layout, with the
same results:

====================================  ===============================  ===============================
Figure                                A, trial layout                  B from it
====================================  ===============================  ===============================
setup, func slow (ns)                 -0.678, ``ftw_data[38]``         -0.678, the same path
hold, worst (ns)                      0.018                            0.018
capacitance, func slow                13 pins over, 417 fF at worst    13 pins over, 417 fF at worst
ports without a buffer                11 (scan ports)                  11 (scan ports)
clock-pin slew at typical (ps)        310.5, ``g_spare[80]``           310.5, ``g_spare[80]``
cells added and removed               (start)                          1 and 1, the rename
router violations                     0                                0
====================================  ===============================  ===============================

These misses belong to the start layout, which lacks A's repair ECO (scan port buffers, long
clock branches and nets). B's own paths have room. The flag's ``D`` has 2.47 ns of setup slack
at the slow corner and 0.215 ns of hold at the fast one, and the lanes' rounding stage keeps
3.29 ns (``g_lane[0]``, ``total[7]`` to ``pixel[6]``). The record check has no row for B yet.

``base_xor`` passed, with no shape differing on the 256 layer and datatype pairs below Metal1
(10 of them with shapes) in 1 min 41 s. ``spares`` on B gave 3.66% of the cell area and
108.4 um at worst, which misses the 100 um reach near cluster 169, with four spare gates in use
and the flop no longer under its spare name. The specification exempts B from these figures.
On A's trial layout the same script passes with 3.67% and 85.2 um.

Not run
-------

B has not been made from A's final layout after its own ECO stage (``build/pyr_top/eco``), and
``make stepping-b`` and ``make stepping-b-synth`` have not run end to end. Their commands were
run by hand with the trial's paths. The scan shift simulation, the four-state simulation and
the clock scripts were not run on B. The flow's chain list (``scan_chains.csv``) still names the
renamed flop by its spare name.
