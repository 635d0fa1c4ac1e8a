Sign-off build 20
=================

Sign-off build 20 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at 08c15f2 in a clean
clone, on 15 cores: A's flow on 8 threads and the grade's on 7. A first attempt, started at
03:48 in the same clone at 58f3599 with an empty build folder, built A and the grade from
synthesis to their final layouts before the ECO stage, and then stopped in A's first ECO round
(below). 08c15f2 changes only ``flow/scripts/diode_joins.tcl`` and ``flow/scripts/eco.tcl``, so the
second ``make signoff``, started at 07:25, took those stages as built, their inputs' content being
unchanged, and reran both ECO stages. It was stopped at 09:51, after A's sign-off run, since its
fixed order (the grade's sign-off after A's, then B's sign-off, then the own checks) would not
have ended within the session. The grade's ECO went on, and the rest ran by hand in the same
folder: ``make own-checks`` (A and B), ``signoff run signoff/pyr_top_b.toml -j 4 --record``,
then, once the grade's layout was written, ``signoff run signoff/pyr_top_133.toml -j 12
--record`` and ``scripts/checks/antenna_gds`` on the grade. The hand-off views were not built.
The build is therefore neither one ``make signoff`` nor one run from an empty folder.

What changed against build 19 (runs/signoff_build_19.rst):

- Before a missed SRAM net is routed again, ``hold_diode_joins`` takes its guides above Metal3
  off the box of global routing cells between each missed gate and its nearest diode, puts
  Metal2 and Metal3 guides over the box, and joins each cut piece back to the box through every
  layer down to Metal3.
- A join miss alone starts an ECO round.
- The speed grade runs three ECO rounds.

The first attempt
-----------------

In A's first ECO round at 58f3599 the detailed router stopped with ``DRT-0218`` (guide not
connected to design) on ``net21504`` (``B_ADDR[3]`` of ``g_sram[2]``): a cut guide above Metal4
had been given only a Metal3 guide beside it, and the router joins guides on neighbouring
layers alone. The grade's first ECO round of that attempt held its 9 missed gates and left 0.
08c15f2 adds a guide on each layer between, and makes a refusal of the held guides a warning
(FLW 943) after which the nets are routed on the global router's guides.

Stepping A
----------

Global routing ended with worst setup slack -0.06 ns (estimated parasitics) and no overflow. The
flow placed 913 SRAM diodes, 657 at SRAM inputs and 256 beside the gates on the read data, each
input diode fixed at most 19.11 um from its pin. Detailed routing ended with no violation.

.. code-block:: text

   Diode joins: 913 gates on SRAM nets; by layer: Metal2 657 Metal3 247 Metal4 9; 8 nets with a gate joined above Metal3
   ECO misses at the start: setup 0 hold 0 slew 0 capacitance 3 scan_ports 12 clock_pins 0 antennas 0 diode_joins 8   (round 1)
   ECO: diode joins, round 1: 9 gates held below Metal4
   Diode joins: 913 gates on SRAM nets; by layer: Metal2 658 Metal3 255; 0 nets with a gate joined above Metal3
   ECO: 0 antenna violations after 1 rounds of diode repair
   ECO misses at the start: setup 0 hold 0 slew 0 capacitance 0 scan_ports 0 clock_pins 0 antennas 0 diode_joins 0   (round 2)
   ECO: nothing to mend, the layout is written unchanged

The held gates were ``A_BIST_ADDR[7]`` of ``g_sram[0]``, ``A_DIN[3]`` and ``B_ADDR[3]`` of
``g_sram[2]``, ``A_ADDR[0]``, ``A_MEN`` and ``A_WEN`` of ``g_sram[3]``, ``A_ADDR[1]`` of ``g_sram[5]``
and ``B_ADDR[0]`` and ``B_ADDR[1]`` of ``g_sram[7]``. The first ECO round started at setup
+0.378 ns and hold +0.027 ns on sign-off's parasitics of the routed layout.

``signoff run signoff/pyr_top.toml``: SIGNOFF PASS, 29 checks passed, 5 not applicable.

.. code-block:: text

   figures: bench_frame_cycles=1.0547e+06 synth_cells=48507 die_area_um2=3.483e+06 core_area_um2=3.4348e+06 cell_area_um2=8.7586e+05 wire_length_um=3.2572e+06 power_mw=67.08 period_ns=8.333 setup_slack_ns=0.37649 hold_slack_ns=0.030853 timed_endpoints=30894 exceptions=16 excepted_endpoints=10502 max_delays_ns=8
   SIGNOFF PASS pyr_top: 29 passed; not applicable: lock, frozen, levels, faults, record

Setup in mode shift at the slow corner was +0.891 ns, clock slew at the register pins 63.6 ps at
the typical corner, static IR drop 0.25% on VDD and 0.13% on VSS, and the worst capacitance
288.5 fF against 300 (``place16527/X``). The lock check was not applicable, since the clone
had no copy of the locked limits to compare against.

Own checks of A and B
---------------------

``make own-checks`` passed (exit status 0), from 09:51 to 10:18:

.. code-block:: text

   CHECK clock_slew PASS 150.1 ps worst of 250 ps, typical 99.9 ps
   CHECK clock_report PASS SRAM lead 0.417 to 0.497 ns at slow
   CHECK spares PASS 3.60% spare area, worst distance 85.4 um over 49936 logic cells, 0 spares in use
   CHECK rounding_hook PASS 2.746 ns worst setup slack over 2 lanes with the tie cut
   CHECK gds_layers PASS 0 shapes on TopMetal2 and TopVia2, 0 off the supply nets on TopMetal1 and TopVia1
   CHECK scan_shift PASS 12 of 12 chains shift intact, 6092 flops
   CHECK xcheck_netlist PASS 290 output beats, 35 APB accesses, no unknown control output, 52364 cells, 36 s
   CHECK clock_slew PASS 148.1 ps worst of 250 ps, typical 98.5 ps      (routed layout before the ECO)
   CHECK base_xor PASS 0 shapes differ on 256 layers below Metal1 (10 with shapes)
   CHECK scan_shift PASS 12 of 12 chains shift intact, 6092 flops       (B)
   CHECK xcheck_netlist PASS 290 output beats, 35 APB accesses, no unknown control output, 52364 cells, 44 s   (B)
   CHECK spares FAIL 3.59% spare area, worst distance 108.2 um over 49941 logic cells, 4 spares in use   (B, exempt)
   CHECK antenna_gds PASS 0 gates over 220 or over another rule, 0 from 200 to 220; worst 0.0 on -   (A)
   CHECK antenna_gds PASS 0 gates over 220 or over another rule, 0 from 200 to 220; worst 0.0 on -   (B)

A second ``antenna_gds`` on A's final GDS, started by hand at 09:33, gave the same result.

Stepping B
----------

B's ECO routed its 14 changed nets with every other net held, released none, and its join
report found no SRAM gate joined above Metal3:

.. code-block:: text

   ECO B: 14 nets to route again
   ECO B: route 1 of the changed nets and 0 released nets
   Diode joins: 913 gates on SRAM nets; by layer: Metal2 658 Metal3 255; 0 nets with a gate joined above Metal3

``signoff run signoff/pyr_top_b.toml``: SIGNOFF PASS, 30 checks passed, 4 not applicable, with
14 nets rerouted, one cell added and one removed (the reused flop's rename) and none moved.

.. code-block:: text

   figures: bench_frame_cycles=1.0547e+06 synth_cells=48710 die_area_um2=3.483e+06 core_area_um2=3.4348e+06 cell_area_um2=8.7586e+05 wire_length_um=3.2578e+06 power_mw=67.079 period_ns=8.333 setup_slack_ns=0.37649 hold_slack_ns=0.030853 timed_endpoints=30896 exceptions=16 excepted_endpoints=10506 max_delays_ns=8
   SIGNOFF PASS pyr_top_b: 30 passed; not applicable: lock, levels, faults, record

Speed grade
-----------

Global routing ended with worst setup slack +0.10 ns and no overflow. 872 SRAM diodes, 616 at
inputs and 256 at the read data gates, each input diode fixed at most 18.84 um from its pin.

.. code-block:: text

   Diode joins: 868 gates on SRAM nets; by layer: Metal2 638 Metal3 221 Metal4 9; 8 nets with a gate joined above Metal3
   ECO misses at the start: setup 0 hold 0 slew 0 capacitance 8 scan_ports 12 clock_pins 0 antennas 0 diode_joins 8   (round 1)
   ECO: diode joins, round 1: 9 gates held below Metal4
   Diode joins: 868 gates on SRAM nets; by layer: Metal2 640 Metal3 228; 0 nets with a gate joined above Metal3
   ECO misses at the start: setup 0 hold 0 slew 0 capacitance 2 scan_ports 0 clock_pins 0 antennas 0 diode_joins 0   (round 2)
   ECO misses at the start: setup 0 hold 0 slew 0 capacitance 1 scan_ports 0 clock_pins 0 antennas 0 diode_joins 0   (round 3)
   ECO: 1 loads of net18569 on eco3_buffer_1 (sg13g2_buf_4)

The first round started at setup +0.403 ns and hold +0.029 ns. Its held gates were ``A_ADDR[0]``
and ``A_ADDR[1]`` of ``g_sram[0]``, ``A_DIN[3]``, ``A_ADDR[1]`` and ``A_MEN`` of ``g_sram[2]``,
``A_ADDR[1]``, ``A_WEN`` and ``A_MEN`` of ``g_sram[3]`` and ``B_ADDR[1]`` of ``g_sram[7]``. The
second round started from ``place17377/X`` at 322 fF and ``place19141/X`` at 307 fF against 300,
and the third from ``place18573/X`` at 317 fF, the net on which build 19's grade failed
sign-off; the third round moved one of its loads to a new buffer. The grade's final layout was
written at 10:51.

The grade's sign-off run (``-j 12``) and ``antenna_gds`` on its final GDS were started at 10:51
and had not finished when this record was written. Its other own checks (``make
own-checks-133``), which read that run's parasitics, were not run. The grade is therefore not
signed off from this build, and signoff/pending says so.
