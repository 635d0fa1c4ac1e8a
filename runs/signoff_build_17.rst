Sign-off build 17
=================

Sign-off build 17 is one ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in an empty build
folder, on a clean clone of f057ef5. It started at 16:34 and finished at 20:10 on 8 cores (3 h 36 min),
with CI and a trial of the kit's extra DRC rules beside it. Its inputs differ from build 16's
only in stepping B's ECO stage and in signoff/pending, which it reads empty. B's ECO now routes
the changed nets in a session of their own, with every other net held
(runs/stepping_b_held_route.rst). Both steppings passed sign-off and every own check.

Stepping A
----------

A's inputs are those of builds 15 and 16, and A gave their figures again. The routed database
(``results/6_final.odb``) and the final one (``eco/6_final.odb``) are byte for byte those of
build 16 (sha256).

.. code-block:: text

   ECO misses at the start: setup 0 hold 0 slew 0 capacitance 3 scan_ports 12 clock_pins 0   (round 1)
   ECO misses at the start: setup 0 hold 0 slew 0 capacitance 0 scan_ports 0 clock_pins 0    (round 2)
   ECO: nothing to mend, the layout is written unchanged

   figures: bench_frame_cycles=1.0547e+06 synth_cells=48507 die_area_um2=3.483e+06 core_area_um2=3.4348e+06 cell_area_um2=8.7083e+05 wire_length_um=3.2511e+06 power_mw=67.117 period_ns=8.333 setup_slack_ns=0.44509 hold_slack_ns=0.03437 timed_endpoints=30903 exceptions=16 excepted_endpoints=10520 max_delays_ns=8
   SIGNOFF PASS pyr_top: 29 passed; not applicable: lock, frozen, levels, faults, record

   CHECK clock_slew PASS 148.6 ps worst of 250 ps, typical 99.8 ps
   CHECK clock_report PASS SRAM lead 0.404 to 0.501 ns at slow
   CHECK spares PASS 3.62% spare area, worst distance 85.4 um over 49935 logic cells, 0 spares in use
   CHECK rounding_hook PASS 2.782 ns worst setup slack over 2 lanes with the tie cut
   CHECK gds_layers PASS 0 shapes on TopMetal2 and TopVia2, 0 off the supply nets on TopMetal1 and TopVia1
   CHECK scan_shift PASS 12 of 12 chains shift intact, 6092 flops
   CHECK xcheck_netlist PASS 290 output beats, 35 APB accesses, no unknown control output, 52363 cells, 41 s
   CHECK clock_slew PASS 148.7 ps worst of 250 ps, typical 99.9 ps      (routed layout before the ECO stage)

The clock figures for the top's balancing are those of build 16 (runs/signoff_build_16.rst),
since the layout is the same.

Stepping B
----------

B's ECO released the same two held nets as the trials on build 16's A layout, and its route
left no marker:

.. code-block:: text

   rounding: 0 spare gates and flops (limit 30), 2 spare tie cells
   overrun: 5 spare gates and flops (limit 30), 0 spare tie cells
   route 1: held nets at markers, released: net18593
   route 2: held nets at markers, released: net16297
   held nets released and routed again: 2
   nets given wires: 13; router markers: 0
   other nets whose wires differ from stepping A's: 0
   antenna violations after routing: 0
   cells added, removed, moved or changed: 0

   PASS  antenna      1 of 1 items passed, 582 s
   figures: bench_frame_cycles=1.0547e+06 synth_cells=48710 die_area_um2=3.483e+06 core_area_um2=3.4348e+06 cell_area_um2=8.7083e+05 wire_length_um=3.2517e+06 power_mw=67.116 period_ns=8.333 setup_slack_ns=0.44509 hold_slack_ns=0.03437 timed_endpoints=30905 exceptions=16 excepted_endpoints=10524 max_delays_ns=8
   SIGNOFF PASS pyr_top_b: 30 passed; not applicable: lock, levels, faults, record

Sign-off's ``frozen`` check counts 16 nets rerouted (204 in build 16) and keeps ports,
placement, base layers, pins, pin order and outline. ``goals`` passes with one cell added and
one removed for the reused flop's rename, and none moved. B's own checks:

.. code-block:: text

   CHECK base_xor PASS 0 shapes differ on 256 layers below Metal1 (10 with shapes)
   CHECK scan_shift PASS 12 of 12 chains shift intact, 6092 flops
   CHECK xcheck_netlist PASS 290 output beats, 35 APB accesses, no unknown control output, 52363 cells, 46 s
   CHECK spares FAIL 3.61% spare area, worst distance 108.2 um over 49940 logic cells, 4 spares in use
   Stepping B is exempt from the spare-cell figures above

B took the same spares as in build 16 (clusters 78, 85 and 170), so flow/spare_map_b.csv is
unchanged.

Release
-------

``signoff run --release`` ran for each stepping on build 17's folder, from a clean clone of
d997271, which holds build 17's recorded figures in runs/signoff.csv. A ran on 4 jobs and B on
3 beside it:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pyr_top: 30 passed; not applicable: lock, frozen, levels, faults

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pyr_top_b: 31 passed; not applicable: lock, levels, faults

Release 1.1 is d997271 (tag v1.1). The hand-off views of both steppings were built by the same
``make signoff`` (runs/handoff_a.rst, runs/handoff_b.rst).

Lock is N/A in a clone with no locked folder beside it. The repository's lock check passes in
CI. The release bars left out the kit's extra DRC rules, as a release of over 10,000 cells
does, and density was not checked.

The kit's extra rules, once
---------------------------

``signoff run --only drc`` ran on A's final GDS of build 16, which equals build 17's, with a
copy of A's configuration that sets ``decks.extra_rules = true``. The copy was not committed,
and this was not a sign-off run of record. It ran on 6 jobs beside the build and was stopped by its
3-hour time-out, so the check gave no verdict. Five of the six extra decks had finished by
then. Their report files hold no marker: ``extra0`` (179 rules), ``extra5`` (88 rules) and
three decks of one rule each. The sixth, the latch-up deck (LU.c and LU.c1), was still
running after about 3 hours. Latch-up and density therefore stay unchecked.
