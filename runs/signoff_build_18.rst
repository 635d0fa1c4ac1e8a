Sign-off build 18
=================

Sign-off build 18 is one ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in the working
build folder at 18b6807, from 01:44 to 05:19. Synthesis through global routing of A and of the
speed grade had been built just before in the same, empty folder by ``make cts``, ``make
grade-stage STAGE=cts``, ``make global-route`` and ``make grade-stage STAGE=global-route``
from the same inputs, so ``make signoff`` went on from detailed routing: the stages rerun on
a change of their inputs' content, which was none. The sign-off runs of A, the grade and B
passed, and ``make signoff`` ended with exit status 2 on two of the grade's own checks (below),
after the hand-off views of all three (runs/handoff_a.rst, runs/handoff_b.rst,
runs/handoff_133.rst). It ran on 15 cores: A's flow on 8 threads and the grade's on 7. From the
first synthesis at 01:14 it took 4 h 5 min.

What changed against build 17:

- Before global routing, ``flow/scripts/sram_diodes.tcl`` puts an sg13g2_antennanp beside every
  SRAM input, but those whose tie cell stands within 20 um, and beside every gate that an SRAM
  output drives. In A: 913 diodes, 657 at SRAM inputs and 256 at gates on the read data, with
  1,839 tied inputs left to their tie cells. In the grade: 872 (616 and 256, 1,880 tied).
- The ECO stage repairs antennas and routes again until none is left, up to five rounds, and
  a violation left over is a miss at the next round's start.
- The own check ``antenna_gds`` measures each final GDS with the SRAMs' own metal and gates
  (*Own checks*, section Antenna ratios on the GDS).

Stepping A
----------

Global routing kept no overflow, with worst setup slack +0.02 ns at the end of the stage.
Detailed routing took 47 min and ended with no violation; its diode repair found 15 nets, then
1, then none (38 more diodes). The final layout holds 1,236 antenna diodes.

.. code-block:: text

   ECO misses at the start: setup 0 hold 0 slew 0 capacitance 4 scan_ports 12 clock_pins 0 antennas 0   (round 1)
   ECO: 0 antenna violations after 0 rounds of diode repair
   ECO misses at the start: setup 0 hold 0 slew 0 capacitance 0 scan_ports 0 clock_pins 0 antennas 0   (round 2)
   ECO: nothing to mend, the layout is written unchanged

   figures: bench_frame_cycles=1.0547e+06 synth_cells=48507 die_area_um2=3.483e+06 core_area_um2=3.4348e+06 cell_area_um2=8.7595e+05 wire_length_um=3.2548e+06 power_mw=67.117 period_ns=8.333 setup_slack_ns=0.35122 hold_slack_ns=0.028757 timed_endpoints=30903 exceptions=16 excepted_endpoints=10520 max_delays_ns=8
   SIGNOFF PASS pyr_top: 30 passed; not applicable: frozen, levels, faults, record

   CHECK clock_slew PASS 149.8 ps worst of 250 ps, typical 100.0 ps
   CHECK clock_report PASS SRAM lead 0.398 to 0.490 ns at slow
   CHECK spares PASS 3.60% spare area, worst distance 85.4 um over 49929 logic cells, 0 spares in use
   CHECK rounding_hook PASS 2.756 ns worst setup slack over 2 lanes with the tie cut
   CHECK gds_layers PASS 0 shapes on TopMetal2 and TopVia2, 0 off the supply nets on TopMetal1 and TopVia1
   CHECK scan_shift PASS 12 of 12 chains shift intact, 6092 flops
   CHECK xcheck_netlist PASS 290 output beats, 35 APB accesses, no unknown control output, 52357 cells, 47 s
   CHECK clock_slew PASS 148.4 ps worst of 250 ps, typical 99.7 ps      (routed layout before the ECO stage)
   CHECK antenna_gds PASS 0 gates over 220 or over another rule, 0 from 200 to 220; worst 0.0 on -

Against build 17, setup slack fell from +0.445 to +0.351 ns (``blocking_q[3]`` of the row
arbiter), hold from +0.0344 to +0.0288 ns at fast, and the cell area rose by 5,119 um2 to
875,951 um2 (60.6% of the core). At slow the clock tree reads 2.361 ns of insertion and 0.396
ns of skew on ``clk_core``, 2.073 and 0.033 on ``clk_fab``, 0.487 and 0.027 on ``pclk``; at fast
1.053 and 0.167, 0.924 and 0.027, 0.210 and 0.028. Static IR drop is 0.28% on VDD and 0.13% on
VSS.

Stepping B
----------

.. code-block:: text

   rounding: 0 spare gates and flops (limit 30), 2 spare tie cells
   overrun: 5 spare gates and flops (limit 30), 0 spare tie cells
   held nets released and routed again: 0
   nets given wires: 11; router markers: 0
   other nets whose wires differ from stepping A's: 0
   antenna violations after routing: 0
   cells added, removed, moved or changed: 0

   figures: bench_frame_cycles=1.0547e+06 synth_cells=48710 die_area_um2=3.483e+06 core_area_um2=3.4348e+06 cell_area_um2=8.7595e+05 wire_length_um=3.2554e+06 power_mw=67.116 period_ns=8.333 setup_slack_ns=0.35122 hold_slack_ns=0.028757 timed_endpoints=30905 exceptions=16 excepted_endpoints=10524 max_delays_ns=8
   SIGNOFF PASS pyr_top_b: 31 passed; not applicable: levels, faults, record

   CHECK base_xor PASS 0 shapes differ on 256 layers below Metal1 (10 with shapes)
   CHECK scan_shift PASS 12 of 12 chains shift intact, 6092 flops
   CHECK xcheck_netlist PASS 290 output beats, 35 APB accesses, no unknown control output, 52357 cells, 37 s
   CHECK spares FAIL 3.59% spare area, worst distance 108.2 um over 49934 logic cells, 4 spares in use
   Stepping B is exempt from the spare-cell figures above
   CHECK antenna_gds PASS 0 gates over 220 or over another rule, 0 from 200 to 220; worst 0.0 on -

Sign-off's ``frozen`` check counts 14 nets rerouted, the changed nets alone: no held net had to
be released this time (2 in build 17). B took the same spares as in build 17, and
flow/spare_map_b.csv is unchanged.

Speed grade pyr_top_133
-----------------------

The grade's detailed routing ended with no violation after two diode rounds (36 and 2 diodes).
Its first ECO round repaired one antenna violation that its reroute had made, in one round:

.. code-block:: text

   ECO misses at the start: setup 0 hold 0 slew 0 capacitance 3 scan_ports 12 clock_pins 0 antennas 0   (round 1)
   ECO: 0 antenna violations after 1 rounds of diode repair
   ECO misses at the start: setup 0 hold 0 slew 0 capacitance 0 scan_ports 0 clock_pins 0 antennas 0   (round 2)
   ECO: nothing to mend, the layout is written unchanged

   figures: bench_frame_cycles=1.0547e+06 synth_cells=49305 die_area_um2=3.483e+06 core_area_um2=3.4348e+06 cell_area_um2=8.8408e+05 wire_length_um=3.2818e+06 power_mw=75.691 period_ns=7.5 setup_slack_ns=0.28558 hold_slack_ns=0.036371 timed_endpoints=30889 exceptions=16 excepted_endpoints=10492 max_delays_ns=7
   SIGNOFF PASS pyr_top_133: 31 passed; not applicable: levels, faults, record

   CHECK clock_slew PASS 181.2 ps worst of 250 ps, typical 130.5 ps
   CHECK clock_slew PASS 181.2 ps worst of 250 ps, typical 130.5 ps      (routed layout before the ECO stage)
   CHECK sram_lead FAIL worst read slack 0.591 ns, lead 0.623 to 0.841 ns at slow
   CHECK clock_report PASS SRAM lead 0.847 to 1.022 ns at slow
   CHECK spares PASS 3.57% spare area, worst distance 86.9 um over 50572 logic cells, 0 spares in use
   CHECK rounding_hook PASS 2.021 ns worst setup slack over 2 lanes with the tie cut
   CHECK gds_layers PASS 0 shapes on TopMetal2 and TopVia2, 0 off the supply nets on TopMetal1 and TopVia1
   CHECK scan_shift PASS 12 of 12 chains shift intact, 6092 flops
   CHECK xcheck_netlist PASS 290 output beats, 35 APB accesses, no unknown control output, 53000 cells, 50 s
   CHECK antenna_gds FAIL 2 gates over 220 or over another rule, 0 from 200 to 220; worst 266.7 on Metal3

Two of the grade's own checks failed:

- ``sram_lead`` failed on the 256 diodes beside the gates on the SRAMs' read data, which end no
  timed path. Its slacks and leads met their bounds. At 79deefc the check counts those diodes
  apart and still fails any other untimed load. Run again on the same layout and parasitics,
  outside ``make signoff``, it passes with the same figures: worst read slack 0.591 ns, lead
  0.623 to 0.841 ns at slow.
- ``antenna_gds`` fails on one SRAM input, a miss that stands: both gates of one input inside
  ``g_sram[2]``, whose nearest pin is ``B_ADDR[2]`` (``net21146``, which also drives
  ``g_sram[3]``'s ``B_ADDR[2]``), at a cumulative ratio of 266.7 up to Metal3 against 200.
  That pin's diode, ``sram_diode_292``, was legalized 11 um west of the pin, in the first row
  beyond the SRAM's 8 um halo, and the router joined the two only through Metal4: the pin's
  Metal2 stub and a 10 um Metal3 wire rise to a Metal4 wire that comes down to the diode. So up
  to Metal3 the SRAM's own metal on that input has no diode. In A and B every SRAM diode was
  joined below Metal4, but nothing in the flow makes the router do so.

The grade's slack, IR drop and cell area: setup +0.286 ns (the 7.0 ns handshake bound,
``request_address[2]`` to ``response_rdata[5]``), hold +0.0364 ns at fast, IR drop 0.43% on VDD
and 0.14% on VSS, 884,081 um2 of cells (60.8%).

The antenna ratios on the GDS took 16 min 42 s with two threads on A's routed layout, beside
the flow runs.
