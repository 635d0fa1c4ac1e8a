Long wires: the capacitance miss and the west-column clock slew of build 13
=========================================================================

Sign-off build 13 failed on one pin (``input5505/X``, 300.3 fF against 300 fF), and its routed
layout before the ECO stage missed the clock-slew limit at one spare flop of the west column
(315.2 ps against 250 ps). These runs looked for the causes of both, on build 13's own
databases, and tried the fixes that commit 99fcd3d brings.

Why the ECO stage did not see the pin
-------------------------------------

Run ``capacitance listing``: one OpenROAD session with build 13's final layout, sign-off's
slow-corner SPEF and the functional SDC, read in sign-off's order. The full check list marks the
pin, while the violator list and the violation count leave it out:

.. code-block:: text

   report_check_types -max_capacitance -digits 6
   input5505/X                             0.300000    0.300317   -0.000317 (VIOLATED)
   report_check_types -max_capacitance -violators    (no line)
   sta::max_capacitance_violation_count              0

The timer's violator list and count compare with a tolerance, and the ECO stage read only
those, so its third round counted no capacitance violation. The same session with all three
corners loaded, as the ECO stage loads them, gave the same figures. Sign-off reads the full
list. The ECO stage now takes its slew and capacitance misses from the full list, worst first,
down to the first pin that meets its limit (``limit_violators`` in
``flow/scripts/long_wires.tcl``).

Run ``ECO round 3 on build 13``: the ECO stage of 99fcd3d, started on build 13's final layout
with sign-off's parasitics of it, 4 threads:

.. code-block:: text

   ECO misses at the start: setup 0 hold 0 slew 0 capacitance 1 scan_ports 4 clock_pins 0
   ECO: 1 loads of net5504 on eco3_buffer_1 (sg13g2_buf_4)
   ECO repaired: 0 slew, 0 capacitance violations
   ECO: 6 cells new, resized or moved; 11 nets to route again

It routed to the end (exit 0). The four scan ports are those that build 13's stage of 228a56f
left for a later round (see runs/signoff_build_13.rst). Sign-off was not run on this layout.
Every cell of the kit has the same 300 fF limit (the Liberty's default), so resizing the port
buffer would not have raised it; the split halves the wire that each driver sees.

Where the long wires come from
------------------------------

The pin's net has two pins 146 um apart, the port buffer at (8, 962) and the register at
(25, 833), but its global route in build 13's ``route.guide`` runs east on Metal5 to x = 741 um,
the first free vertical Metal4 past the SRAM stack, down, and back west: about 1.4 mm and
298 fF of wire. The west column is 45 um wide and holds 156 feedthrough registers, 146 hold
delay cells, 176 ``buf_1`` port buffers, 172 tie cells and 48 clock buffers (run ``west column
census`` on build 13's routed layout), so its vertical tracks are used up where the registers
stand below their pins.

The clock miss has the same cause. The tree builder's leaf net ``clknet_1_0_2_clk_core_west``
(a ``buf_16`` at y = 533 um) reaches six spare flops up and down the column with 322 fF of
wire (run ``clock path of the worst pin``), and ``g_spare[80].u_spare.u_flop`` at y = 661 um read
314.7 ps at the slow corner.

Both routes were fixed by the incremental routes that follow the routing stage's hold repair,
after its last design repair. The stage now ends with a hook (``flow/scripts/grt_repair.tcl``):
design repair once more on the global routes' parasitics, and the ECO stage's halfway buffer for
every clock load over the slew that the tree is built for (150 ps at a register, 180 ps at a
buffer or SRAM, worst corner).

Run ``global route with the long-wire hook``: build 13's tree database (4_cts.odb), global
routing of 99fcd3d, 4 threads:

.. code-block:: text

   Long wires after the stage's repairs: 0 slew, 0 capacitance, 3 clock nets with loads over the tree's slew
   grt_buffer_1 clknet_1_0_2_clk_core_west 1 loads, worst slew 0.204 ns
   grt_buffer_2 clknet_1_0_1_clk_core_west 1 loads, worst slew 0.192 ns
   grt_buffer_3 clknet_7_0_0_clk_core_entry_2_regs 1 loads, worst slew 0.151 ns
   Long wires after the long-wire repair: 0 slew, 0 capacitance, 0 clock nets with loads over the tree's slew

The first two nets are the two that build 13's first ECO round buffered. Design repair changed
no net. The stage took 17 min 7 s on 4 threads, against 5 min 52 s on 8 threads in build 13;
most of the difference is the second design repair, which runs on one thread. Global routes
read 204 ps where the extracted route read 315 ps at the same pin, so the global routes'
estimate is low by about a third in the column; the 150 ps threshold leaves room for that.

The routed result
-----------------

Run ``routed with the long-wire hook``: the global route above taken through detailed routing
and the final report on 4 threads, and the own clock-slew check on the flow's extracted
parasitics at the three corners (the slow and fast files written with sign-off's C scaling):

.. code-block:: text

   FAIL func slow: 382.3 ps at grt_buffer_1/A (sg13g2_buf_8 buffer, clk_core)
   CHECK clock_slew FAIL 382.3 ps worst of 250 ps, typical 320.6 ps

The halfway buffer moved the miss from the flop to its own input, as the spine did. The leaf
net from ``clkbuf_1_0_2_clk_core_west`` (y = 535 um) to ``grt_buffer_1`` (y = 596 um) reads
378 fF of wire. Its global route runs east on Metal5 to x = 741 um, up 50 um on Metal4 and
back west, because no vertical track was left in the column between those heights, and the
global routes' estimate put that detour under 150 ps. Counting the global routes that cross
y = 565 um inside the column gives about 100 nets on Metal2 and Metal4, most of them
``ftw_data`` port nets: each port's hold delay cell, buffer and register stand 40 to 150 um
from the pin (``ftw_data[60]`` at 705.5 um has its delay cell at 646 um and its buffer at
552 um). The 147 west pins sit 2.52 um apart over 368 um, while a port's delay cell, buffer,
register and tie take 25 um of a 45 um row, so the cells spread over about twice the pins'
height and every port net runs vertically through the column.

So the detour is set by the pin pitch against the column's row width, and neither a buffer on
the clock branch nor design repair can take it away. This was the third attempt at the
west-column clock slew (branch buffers per column in build 13, the spine, and the halfway
buffers here); each moved the miss along the same branch.
