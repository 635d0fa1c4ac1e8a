Sign-off build 14
=================

Sign-off build 14 is one ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in an empty build
folder, on a clean clone of fee3d65, started at 02:34. It built stepping A from its sources
to the routed layout and its ECO rounds, and then stopped in sign-off on a fault of the ECO
stage. The stage was mended at 3d05daa, the clone was brought to that commit, and the same
command ran again in the same folder at 05:12. The content stamps of synthesis, floorplan,
placement, tree, routing and the final report were unchanged, so only the ECO stage and what
follows it ran again.

The first sign-off run
----------------------

.. code-block:: text

   FAIL  structure    5 of 7 items passed, 38 s
           fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (eco1_port_buffer_3)
           fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[10]
   FAIL  equiv        5 of 7 items passed, 184 s
           fail registers: 1 of 6092 registers' next states differ from the synthesised netlist: u_feedthrough.west_credit
   ERROR power        0 of 1 items passed, 656 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL ftw_credit 0, expected 1

The ECO stage's buffer for an output scan port (1c75483, after build 13) moved the port to a
new net. The net that the port left kept the port's name, ``scan_out[10]``, and the netlist
writer names a port's net after the port, so in the written netlist the buffer drove its own
input. Since build 13 the stage had run only on scratch copies, which sign-off never read.
The port now keeps its own net, and the driver and the other loads move to the buffer's input.
The netlist of this build's routed layout with the twelve port buffers placed that way had no
loop and no second driver (``yosys check``).

The capacitance miss of build 13 was gone in this run (``nothing fails under the pending row``).

The ECO stage
-------------

.. code-block:: text

   ECO start                                   (round 1, sign-off's parasitics of the routed layout)
   worst slack max 0.513
   worst slack min -0.087
   input5564/X                             0.300    0.387   -0.087 (VIOLATED)
   input5568/X                             0.300    0.345   -0.045 (VIOLATED)
   input5505/X                             0.300    0.308   -0.008 (VIOLATED)
   ECO misses at the start: setup 0 hold 1 slew 0 capacitance 3 scan_ports 12 clock_pins 1
   eco1_buffer_1 clknet_1_0_2_clk_core_west 1 loads, worst slew 0.381 ns

   ECO start                                   (round 2)
   worst slack max 0.501
   worst slack min 0.033
   ECO misses at the start: setup 0 hold 0 slew 0 capacitance 0 scan_ports 0 clock_pins 0
   ECO: nothing to mend, the layout is written unchanged

Three port buffers of the west column drove detoured nets over their limit on the routed
layout. The ECO stage now reads its misses from the full check list, so it saw them, split two
and resized one, and the second round found nothing to mend. The routing stage's long-wire
step had buffered the same west-column clock branch at global route (runs/long_wires.rst), but
the detailed route of the new buffer's input detoured too, and the ECO stage added one clock
buffer, listed above with the slew before the move.

Sign-off
--------

At 3d05daa, in ``make signoff``, both configurations failed on one item only, the pending row
that no longer had a miss under it:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 676 s
           fail pending/capacitance/*: nothing fails under the pending row pyr_top:electrical:capacitance/*: remove the row
   SIGNOFF FAIL pyr_top (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, levels, faults, record
   SIGNOFF FAIL pyr_top_b (not signed off): 29 passed; failed: electrical; not applicable: lock, levels, faults, record

The rows left signoff/pending at 87a6546, which changes no input of the build, and sign-off
ran again on the same build folder from a clean clone of that commit, with ``--record`` and
an output folder of its own (``build/signoff/pyr_top_r``, 5 jobs, 27 min 35 s):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 672 s
   PASS  slack        42 of 42 items passed, 674 s
   PASS  clocks       22 of 22 items passed, 923 s
   PASS  drc          3 of 3 items passed, 1511 s
   figures: bench_frame_cycles=1.0547e+06 synth_cells=48507 die_area_um2=3.483e+06 core_area_um2=3.4348e+06 cell_area_um2=8.7268e+05 wire_length_um=3.3486e+06 power_mw=67.602 period_ns=8.333 setup_slack_ns=0.50133 hold_slack_ns=0.032583 timed_endpoints=30888 exceptions=16 excepted_endpoints=10490 max_delays_ns=8
   SIGNOFF PASS pyr_top: 29 passed; not applicable: lock, frozen, levels, faults, record

Lock is N/A in a clone with no locked folder beside it; the repository's lock check passes in
CI.

Own checks
----------

.. code-block:: text

   CHECK clock_slew PASS 152.7 ps worst of 250 ps, typical 100.9 ps
   CHECK clock_report PASS SRAM lead 0.425 to 0.495 ns at slow
   CHECK spares PASS 3.61% spare area, worst distance 88.5 um over 50054 logic cells, 0 spares in use
   CHECK rounding_hook PASS 2.595 ns worst setup slack over 2 lanes with the tie cut
   CHECK gds_layers PASS 0 shapes on TopMetal2 and TopVia2, 0 off the supply nets on TopMetal1 and TopVia1
   CHECK scan_shift PASS 12 of 12 chains shift intact, 6092 flops
   CHECK xcheck_netlist PASS 290 output beats, 35 APB accesses, no unknown control output, 52482 cells, 30 s

Clock insertion delay and skew at the register leaves of the final layout (``clock_report``):

=========  ======================  ======================
Clock      Slow mean / skew (ns)   Fast mean / skew (ns)
=========  ======================  ======================
clk_core   2.438 / 0.519           1.090 / 0.243
clk_fab    2.058 / 0.051           0.912 / 0.023
pclk       0.486 / 0.014           0.208 / 0.015
=========  ======================  ======================

The ``clk_core`` skew at the slow corner grew from 0.429 ns in build 13 to 0.519 ns, with the
latest leaf at 2.694 ns; which leaves those are was not read.

The own clock-slew check on the routed layout before the ECO stage, with the parasitics that
sign-off extracted for the first ECO round, fails as the runs of runs/long_wires.rst predicted,
so ``make signoff`` ends with exit 2:

.. code-block:: text

   FAIL func slow: 382.3 ps at grt_buffer_1/A (sg13g2_buf_8 buffer, clk_core)
   CHECK clock_slew FAIL 382.3 ps worst of 250 ps, typical 320.6 ps

On stepping B:

.. code-block:: text

   CHECK base_xor PASS 0 shapes differ on 256 layers below Metal1 (10 with shapes)
   CHECK scan_shift PASS 12 of 12 chains shift intact, 6092 flops
   CHECK xcheck_netlist PASS 290 output beats, 35 APB accesses, no unknown control output, 52482 cells, 31 s
   CHECK spares FAIL 3.60% spare area, worst distance 106.6 um over 50059 logic cells, 4 spares in use
   Stepping B is exempt from the spare-cell figures above

B's ECO used the same spares as in build 13 (rounding 0 gates and two spare tie-low cells,
overrun 5 gates and flops, 14 nets routed again, no cell added, moved or removed).

Times and what was not run
--------------------------

The first part of the build (synthesis to A's first sign-off run) ran from 02:34 to 05:10, and
the second part (from the ECO stage to the hand-off views) from 05:12 to 07:17, both on 8
cores, with scratch runs beside them. The hand-off views (runs/handoff_a.rst and
runs/handoff_b.rst) were built from the sign-off runs at 3d05daa, whose only failing item was
the stale pending row; the reruns at 87a6546 read the same layouts. ``signoff run --release``
was not run, because the pre-ECO clock miss is open and the edge-pin change that should close
it needs one more clean build.

Stepping B's sign-off at 87a6546, on the same build folder (``build/signoff/pyr_top_b_r``, 5
jobs, 28 min 41 s):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 351 s
   PASS  equiv        6 of 6 items passed, 201 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_frame_cycles=1.0547e+06 synth_cells=48710 die_area_um2=3.483e+06 core_area_um2=3.4348e+06 cell_area_um2=8.7268e+05 wire_length_um=3.349e+06 power_mw=67.601 period_ns=8.333 setup_slack_ns=0.49312 hold_slack_ns=0.032629
   SIGNOFF PASS pyr_top_b: 30 passed; not applicable: lock, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Build 13 A
     - Build 14 A
     - Build 14 B
   * - Verdict
     - FAIL (300.3 fF pin)
     - PASS
     - PASS
   * - Setup, slow, func
     - +0.575 ns
     - +0.501 ns
     - +0.493 ns
   * - Hold, fast
     - +0.0315 ns
     - +0.0326 ns
     - +0.0326 ns
   * - Setup before the ECO stage
     - +0.578 ns
     - +0.513 ns
     - (A's)
   * - Worst clock-tree pin, final / before the ECO stage
     - 153.0 / 315.2 ps
     - 152.7 / 382.3 ps
     - (A's)
   * - Clock cells the ECO stage added
     - 2
     - 1
     - 0
   * - Cell area
     - 872,637 um2
     - 872,676 um2
     - 872,676 um2
