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
