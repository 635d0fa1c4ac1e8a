Sign-off build 13: one clean build of both steppings
====================================================

Sign-off build 13 is one ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in an empty build
folder, on a clean clone of main. The clone was made at 775c86e. At 22:33, during stepping A's
detailed routing, it was brought to 228a56f, which added stepping B's ECO script, B's own
checks and bench changes before any stage that reads them ran. No input of A's stages up to
its ECO stage differs between the two commits, as their content stamps show. The run built A
from its sources (synthesis at 21:54, routed GDS at 22:57, the two ECO rounds by 23:30), then
ran B's metal-only ECO beside A's sign-off run, B's sign-off run, the own checks and the
hand-off views.

Both sign-off runs fail on one pin, and every other check passes:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 628 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst input5505/X 300.3 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst input5505/X 300.3 fF (at most 300)
   PASS  slack        42 of 42 items passed, 629 s
   PASS  clocks       22 of 22 items passed, 730 s
   SIGNOFF FAIL pyr_top (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, levels, faults, record

   PASS  frozen       7 of 7 items passed, 201 s
   PASS  equiv        6 of 6 items passed, 315 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL pyr_top_b (not signed off): 28 passed; failed: electrical; not applicable: lock, rebuilt, levels, faults, record

Lock is N/A in the build's clone, which has no locked folder beside it; the repository's lock
check passes in CI. Record is N/A because the run wrote runs/signoff.csv (``--record``).

The capacitance miss
--------------------

``input5505`` is the ``sg13g2_buf_1`` port buffer of ``ftw_data[106]``, behind a hold delay
cell at the pin, and it drives the west feedthrough register ``west_stage_data[106]``. The
second ECO round started with no capacitance violation at sign-off's parasitics of its start.
Its design repair, run with a 10% margin, reported four nets inside the margin and changed
none of them, and its rerouting of neighbouring nets then added the last 0.3 fF of coupling.
A third ECO round does not see it. Started on sign-off's own parasitics of the final layout
(run ``round 3`` below), the ECO stage counted no capacitance violation, so its timer and
sign-off read this pin on either side of the limit; the cause is not found. A resize of every
port buffer over 90% of its limit is the fix. It was not run, so the miss stands in
signoff/pending for both steppings.

The routed layout before the ECO stage
--------------------------------------

The flow's final report, now at sign-off's corner parasitics, read +0.58 ns and no failing
endpoint on the routed layout. The first ECO round's start, timed with sign-off's own
extraction of that layout, gave:

.. code-block:: text

   ECO start
   worst slack max 0.578   (round 2: 0.578)
   ECO misses at the start: setup 0 hold 1 slew 0 capacitance 0 scan_ports 12 clock_pins 2
   ECO misses at the start: setup 0 hold 0 slew 0 capacitance 0 scan_ports 4 clock_pins 0

So setup met with 0.578 ns before any ECO, one hold endpoint missed (four hold buffers mended
it), and the ECO stage added two clock buffers, both in the west column's clk_core tree:

.. code-block:: text

   eco1_buffer_1 clknet_1_0_2_clk_core_west 1 loads
   eco1_buffer_2 clknet_1_0_1_clk_core_west 1 loads

The slew column of ``eco_clock_cells.txt`` is read after the loads have moved, so it gives the
new net's slew (28 and 36 ps), not the cause. The cause is in the own clock-slew check on the
routed layout below. Round 1 buffered 12 scan ports. On four scan outputs the chain's last flop
also drives logic, and ``insert_buffer`` moved those loads behind the port buffer as well, so
round 2 put a second buffer in front of each of those ports.

Own checks
----------

.. code-block:: text

   CHECK clock_slew PASS 153.0 ps worst of 250 ps, typical 101.0 ps
   CHECK clock_report PASS SRAM lead 0.427 to 0.492 ns at slow
   CHECK spares PASS 3.61% spare area, worst distance 88.5 um over 50052 logic cells, 0 spares in use
   CHECK rounding_hook PASS 2.610 ns worst setup slack over 2 lanes with the tie cut
   CHECK gds_layers PASS 0 shapes on TopMetal2 and TopVia2, 0 off the supply nets on TopMetal1 and TopVia1
   CHECK scan_shift PASS 12 of 12 chains shift intact, 6092 flops
   CHECK xcheck_netlist PASS 290 output beats, 35 APB accesses, no unknown control output, 52480 cells, 21 s
   FAIL func slow: 315.2 ps at g_spare[80].u_spare.u_flop/CLK (sg13g2_sdfrbpq_1 register, clk_core)
   CHECK clock_slew FAIL 315.2 ps worst of 250 ps, typical 253.7 ps        (routed layout before the ECO)
   CHECK base_xor PASS 0 shapes differ on 256 layers below Metal1 (10 with shapes)
   CHECK spares FAIL 3.60% spare area, worst distance 106.6 um over 50057 logic cells, 4 spares in use   (stepping B, exempt)

Every own check of A's final layout passes. The clock-slew check of the routed layout before
the ECO stage fails on one pin, ``g_spare[80].u_spare.u_flop/CLK`` in the west edge column,
which is the tree's remaining miss. The column's clk_core sinks are about ten spare flops
spread over its 1,466 um, and the branches that the tree builder makes for them detour
through the column's congestion. Stepping B's spare figures are exempt; B uses four spare
gates of cluster 169 and its flop.

Insertion delay and skew at the registers, SRAM lead apart (``scripts/checks/clock_report``):

==========  ======  ==============================  ==========  ==============================  ==========
Clock       Leaves  Slow: min / mean / max (ns)     Skew slow   Fast: min / mean / max (ns)     Skew fast
==========  ======  ==============================  ==========  ==============================  ==========
clk_core    5,671   2.184 / 2.447 / 2.613           0.429       0.974 / 1.099 / 1.174           0.200
clk_fab     294     2.053 / 2.069 / 2.082           0.029       0.907 / 0.917 / 0.924           0.017
pclk        127     0.481 / 0.487 / 0.496           0.015       0.202 / 0.208 / 0.218           0.016
==========  ======  ==============================  ==========  ==============================  ==========

The trial tree read 447 ps of skew on clk_fab across the two edge columns; the equal chains
from the die centre give 29 ps.

Stepping B
----------

B's ECO on A's final layout reported:

.. code-block:: text

   Stepping B spare cells by change, at most 30 gates each
   rounding: 0 spare gates and flops (limit 30), 2 spare tie cells: g_spare[78].u_spare.u_tie (sg13g2_tielo), g_spare[85].u_spare.u_tie (sg13g2_tielo)
   overrun: 5 spare gates and flops (limit 30), 0 spare tie cells: g_spare[169].u_spare.u_a21oi (sg13g2_a21oi_1), g_spare[169].u_spare.u_flop (sg13g2_sdfrbpq_1), g_spare[169].u_spare.u_inv_0 (sg13g2_inv_2), g_spare[169].u_spare.u_inv_1 (sg13g2_inv_2), g_spare[169].u_spare.u_nand2_0 (sg13g2_nand2_1)
   nets routed again: 14
   antenna violations after routing: 0
   cells added, removed, moved or changed: 0
   renamed: g_spare[169].u_spare.u_flop to u_core_regs.status_overrun$_DFF_PN0_, its Q net to u_core_regs.status_overrun

Sign-off proved B's final netlist equal to the netlist synthesized from the patched RTL
(equiv), held placement, base layers, pins, pin order and outline to A's final database
(frozen, with the renamed flop excepted from placement), and passed the bench with B's
expected data on the RTL and both netlists. Its goals count the rename as one cell removed
and one added, within their bound of 1 each, and no cell moved.

Figures
-------

====================================  ==================  ==================
Figure (sign-off build 13)            Stepping A          Stepping B
====================================  ==================  ==================
Setup, func slow                      +0.575 ns           +0.575 ns
Setup, shift slow                     +0.620 ns           +0.619 ns
Hold, fast                            +0.0315 ns          +0.0315 ns
Register clock slew, typical          60.7 ps             60.7 ps
Clock latency, skew (registers)       2.449 ns, 0.429 ns
Port skew                             0.123 ns
Pins over a slew or capacitance       1 (300.3 fF)        1 (the same)
IR drop                               0.27% VDD, 0.12% VSS  the same
Cell area                             872,637 um2 (60.5%) 872,637 um2
Power, typical (estimate)             67.6 mW            67.6 mW
Logic cells, synthesized cells        38,126, 48,507      38,308, 48,710
Bench frame cycles                    1,054,665           1,054,665
Mutants                               29 of 30, 20 of 20  29 of 30, 20 of 20
====================================  ==================  ==================

Before and after
----------------

==========================================  ====================  ====================
Figure                                      Build 12              Build 13
==========================================  ====================  ====================
Started from                                build 9's routed      an empty folder
                                            layout
Setup before the ECO stage                  -0.576 ns             +0.578 ns
Setup at sign-off                           +0.034 ns             +0.575 ns
Hold at sign-off                            +0.029 ns             +0.0315 ns
Clock cells added by the ECO stage          12                    2
Flow's final report against sign-off        -0.15 against -0.576  +0.58 against +0.578
Pins over a limit at sign-off               0                     1 (300.3 fF)
==========================================  ====================  ====================

Rounds 3 and 4, after the build
-------------------------------

Run ``round 3`` ran the ECO stage once more on A's final layout of build 13, with sign-off's
parasitics of that layout and with one fix: an output port's buffer now drives the port alone
(``flow/scripts/eco.tcl`` after 3e1d141). Its start:

.. code-block:: text

   ECO start: 0 slew, 0 capacitance violations
   ECO misses at the start: setup 0 hold 0 slew 0 capacitance 0 scan_ports 4 clock_pins 0
   ECO: 4 scan port buffers

Each of the four scan outputs then had a buffer of its own (``eco3_port_buffer_1`` to ``_4``).
Run ``round 4`` started from round 3's output, with sign-off's parasitics of it, and changed
nothing:

.. code-block:: text

   ECO misses at the start: setup 0 hold 0 slew 0 capacitance 0 scan_ports 0 clock_pins 0
   ECO: nothing to mend, the layout is written unchanged

So the stage is idempotent on a layout that it has mended. Neither round saw the 300.3 fF pin,
and neither output went through sign-off, B's ECO or the own checks. Build 13's layouts are
the ones that the figures above describe.

Release runs
------------

``signoff run --release`` on each configuration, on build 13's folder with the checkout at
1152f11 (signoff/pending written), gave:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 1141 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst input5505/X 300.3 fF (at most 300) [open: ...]
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL pyr_top (not signed off): 29 passed; failed: electrical; not applicable: lock, frozen, levels, faults
   SIGNOFF FAIL pyr_top_b (not signed off): 29 passed; failed: electrical; not applicable: lock, rebuilt, levels, faults

The record check passes, so the figures repeat within 2% of runs/signoff.csv. No release is
declared.

Not run in this build: the kit's extra DRC rules and density rules, metal fill, scan shift and
the four-state check on B's netlist, and a third ECO round.
