First full sign-off run and the ECO stage
=========================================

Sign-off build 8 (RTL f9777fd, flow at 60779a6) was the first to go through every check of
the sign-off command on a routed layout. Global routing ended with no overflow, detailed routing
with no violation, and the flow's own final report gave -0.02 ns of setup slack at the slow
corner. Sign-off failed in four checks:

.. code-block:: text

   FAIL  rtl          6 of 7 items passed
           fail sync/rst_fab_n: the design's JSON says "sync": true, but rst_fab_n resets registers only asynchronously
   FAIL  electrical   10 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 11 pins over; worst hold20694/X 409.5 fF (at most 300)
           fail port_buffers: 12 ports meet logic with no buffer or pad between: scan_in[10], scan_out[0], ...
   FAIL  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.4974 ns (at least 0), u_engine.u_line_buffer.capture[17]$_DFF_P_/Q
           to u_engine.u_vertical_filter.column_sum[27]$_DFF_P_/D; 23 of 12123 endpoints miss, by 5.391 ns in all
   FAIL  clocks       20 of 22 items passed
           fail slew/func/typ_1p20V_25C: 277.95 ps (at most 150), g_spare[90].u_spare.u_flop/CLK; 2 of 5918 pins over

Causes
------

- design.json called ``rst_fab_n`` a synchronous reset. The feedthrough's valid and credit
  flops take it as an asynchronous assertion, as the specification says, so the file was wrong.
- Sign-off extracts the slow corner at 1.12 times the nominal capacitance, and the flow had
  repaired on the nominal value. The worst path starts at a capture register in the SRAM
  channel, whose ``inv_1`` drives 247 fF of wire into the vertical filter (1.01 ns). Setup
  missed by 0.5 ns where the flow saw 0.02.
- The scan chains are stitched to their ports after the flow has buffered the ports, so the
  chain ends meet flops directly.
- Two spare flops in the west column hang on an upper tree net
  (``clknet_7_2_0_clk_core_entry_2_regs``, 283 fF of wire) whose route detours around the
  column. Their clock pins are 535 um from the driver.
- Design repair judges each net by its own estimate of the wire. Routes that detour stay over
  the capacitance limit by sign-off's parasitics (304 to 409 fF) while repair sees them as legal.

Fixes
-----

The flow now estimates wires at sign-off's corner capacitance (1.12 at the slow corner, 0.88 at
the fast one), and design.json calls ``rst_fab_n`` asynchronous. The rest is fixed by an ECO
stage on the routed layout (``make eco``). Each round extracts the layout with sign-off's own
parasitics run (``signoff run --only parasitics``), reads the three SPEF files, and then:

- buffers every scan port that meets a flop,
- moves clock pins over their slew limit to a new buffer halfway along their branch,
- repairs design and timing against those parasitics, with nets that are over the fanout limit
  only by their antenna diodes kept out of design repair,
- splits the nets that the parasitics still put over the slew or capacitance limit,
- legalizes only new and resized cells, reroutes the nets whose pins changed, and writes the
  final views again.

Two rounds run, because a net that the first round reroutes can come out longer than its
estimate.

First ECO on build 8
--------------------

One round of an earlier form of the stage (no diode rule, no split of long nets, new nets
without an estimate) took 17 minutes and changed 66 cells and 153 nets. Detailed routing went
from 1,251 violations to none in four iterations. Sign-off then passed clocks, setup and hold,
and found two new misses that the stage as it is now was written to avoid:

.. code-block:: text

   FAIL  slack        41 of 42 items passed
           fail recovery/shift/slow_1p08V_125C: -1.5363 ns (at least 0), rst_core_n to
           u_core_regs.cfg_vcoef[526]$_DFFE_PN1P_/RESET_B; 830 of 2701 endpoints miss
   FAIL  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 8 pins over; worst hold21066/X 331.6 fF (at most 300)

Repair had split ten nets that were over the fanout limit of 8 only because of their antenna
diodes, which sign-off does not count as fanout. One was the reset tree, and the two ``buf_1``
cells that it added drove 218 and 188 fF. Repair took those new nets to have no wire, since
only sign-off's parasitics were loaded. In shift mode the reset's port budget starts at the
tree's mean arrival (2.49 ns), so the 8 ns bound has no room for them.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - Build 8
     - Build 8, first ECO
   * - Setup WNS, func
     - -0.497 ns
     - +0.101 ns
   * - Recovery, shift
     - met
     - -1.536 ns
   * - Hold WNS
     - +0.020 ns
     - +0.026 ns
   * - Pins over 300 fF / slew limit
     - 11 / 2
     - 8 / 0
   * - Register clock pins over 150 ps at typical
     - 2
     - 0
   * - Scan ports without a buffer
     - 12
     - 0
   * - Cell area
     - 856,230 um2
     - 856,790 um2

On that layout the own checks passed for the clock report (SRAM lead 0.348 to 0.525 ns), the
spares (3.68%, worst 86.4 um), the rounding hook (+3.407 ns with the tie cut), the GDS layers
and the scan shift (12 chains, 5,918 flops). The own clock-slew check failed: two tree buffers'
inputs stood at 326 and 365 ps at the slow corner, against 250 ps. The stage now also moves tree
buffer inputs over 220 ps.

Sign-off build 9
----------------

Build 9 is a clean checkout of commit 98d6889 (frozen RTL, corner-scaled estimates, the
``rst_fab_n`` fix) built to its routed layout with ``make final NUM_CORES=8`` in 56 minutes. The
ECO stage then came in. The checkout was brought forward to commit e519225 and continued with
``make signoff NUM_CORES=8``, which found every earlier stage's inputs unchanged and started at
the ECO. Two earlier starts of the ECO were stopped and redone, one for cell names that a second
round would have met again and one for a split of long nets that found no violator.

Global routing had no overflow and detailed routing ended with no violation:

.. code-block:: text

   Metal5          786722        145752           18.53%             0 /  0 /  0
   Total          1958863        458829           23.42%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 4214109 um

The flow's own final report gave -0.15 ns of setup slack. At the start of the first ECO round
sign-off's parasitics gave -0.576 ns and -1.571 ns TNS, 4 pins over the slew limit and 13 over
300 fF. The first round buffered 23 scan ports, put six clock branches on buffers and split
long nets, and changed 56 cells and 106 nets in 11 minutes. It left a hold miss of -0.167 ns
behind a new clock buffer, which the second round repaired with 8 cells and 16 nets. The whole
ECO stage took 29 minutes and the sign-off run 16.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for pyr_top: run once with --record, and commit it
   SIGNOFF FAIL pyr_top (not signed off): 28 passed; failed: record

Every check passed but the record, which then came from a second run of the same layout with
``--record``. The lock check had nothing to compare in the build folder, which holds no copy
of the locked limits beside it. The worst setup path is the same class as in build 8, now
with a ``buf_2`` on the long wire:

.. code-block:: text

   Startpoint: u_engine.u_line_buffer.capture[73]$_DFF_P_
   Endpoint: u_engine.u_vertical_filter.column_sum[47]$_DFF_P_
        1  232.3813    0.6091    0.5490    4.4429 v place18523/X (sg13g2_buf_2)
                                          10.0452   data required time
                                           0.1314   slack (MET)

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - Build 9, routed
     - Build 9, after two ECO rounds
   * - Setup WNS / TNS, func
     - -0.576 / -1.571 ns
     - +0.131 / 0 ns
   * - Shift reset recovery
     - not measured
     - +1.074 ns
   * - Hold WNS, fast corner
     - +0.018 ns
     - +0.028 ns
   * - Pins over the slew / capacitance limit
     - 4 / 13
     - 0 / 0
   * - Register clock slew, typical corner
     - not measured
     - 101.3 ps
   * - Clock latency, skew over all registers
     -
     - 2.323 ns, 0.839 ns
   * - IR drop VDD / VSS
     -
     - 1.04% / 0.19%
   * - Cell area, utilization
     - 859,389 um2, 60%
     - 860,267 um2, 60.1%
   * - Wire length, vias
     -
     - 3.316 m, 349,938
   * - Power, typical corner, workload run (estimate)
     -
     - 64.3 mW

The own checks on this layout: clock report (SRAM lead 0.407 to 0.507 ns), spares (3.67%,
worst 85.2 um), rounding hook (+3.122 ns), GDS layers and scan shift (12 chains) passed. The
four-state check of the final netlist, which joined the own checks after the build's checkout,
passed when run on its netlist from commit 7320a17 (290 output beats, 21 APB accesses, 18 s).
The clock-slew check failed on one pin:

.. code-block:: text

   FAIL func slow: 268.8 ps at eco2_buffer_3/A (sg13g2_buf_8 buffer, clk_core)
   CHECK clock_slew FAIL 268.8 ps worst of 250 ps, typical 223.2 ps

That buffer is the second round's halfway buffer on the branch from
``clkbuf_7_92_0_clk_core_entry_2_regs`` in the upper channel of SRAM stack B (y = 979 um) to a
write-enable register and a leaf buffer in the lower channel (y = 446 to 495 um). No cell can
stand between the two channels, so legalization put the buffer at y = 499 um and its input
wire still crosses the stack. The fix belongs in the tree, which should feed each SRAM channel
from a buffer of its own. It is open.

Not checked: the kit's extra DRC rules and its density rules (sign-off leaves them out above
10,000 cells), and metal density fill, which the flow does not insert. In a round, the split of
long nets sees stale parasitics for the nets that it has just split, so its second pass
buffered the same nine nets again (``eco1_buffer_15`` to ``eco1_buffer_22``), which costs
area but no timing.

Sign-off build 10: wide clock branches, taken back
--------------------------------------------------

Build 10 ran the ECO stage again on build 9's routed layout, with one change: every clock net
that got a halfway buffer also got a rule of twice the width and spacing on Metal2 to Metal5.
It made things worse, and the change was taken back:

.. code-block:: text

   FAIL  routing      4 of 6 items passed
           fail opens: 3 of 50702 signal nets open: clknet_7_2_0_clk_core_entry_2_regs
           (clkbuf_7_2_0_clk_core_entry_2_regs/X on Metal1 at 215.460 444.155 um does not reach eco1_buffer_4/A), ...
           fail rules/Min_Area/Metal3: 6 in build/signoff/pyr_top/routing/violations.txt
   FAIL  lvs          9 of 10 items passed
   FAIL  parasitics   0 of 3 items passed
   CHECK clock_slew FAIL 251.0 ps worst of 250 ps, typical 213.5 ps

The router did not join the wide wires to the drivers' Metal1 pins on three of the six nets,
and the worst clock-tree pin still read 251.0 ps at the slow corner (``eco2_buffer_2/A``).
Timing was as in build 9 (setup +0.138 ns, hold +0.027 ns).

Sign-off build 11
-----------------

Build 11 ran the ECO stage again on build 9's routed layout, with the halfway clock buffer
moved beside an SRAM when its place would fall over one: 10 um beyond the SRAM's nearer side,
at the same height. The branch from the upper channel of stack B then took its first-round
buffer beside the stack's east side, and the second round needed a buffer on one branch only.
The ECO rounds changed 56 and 6 cells. Sign-off passed every check, the record included:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       22 of 22 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS pyr_top: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   CHECK clock_slew PASS 222.6 ps worst of 250 ps, typical 177.6 ps
   CHECK xcheck_netlist PASS 290 output beats, 21 APB accesses, no unknown control output, 52290 cells, 11 s

The lock check had nothing to compare in the build folder, which holds no copy of the locked
limits beside it. It passes in the repository and in CI. Every own check passed. The clock-slew
check notes 177.6 ps at the typical corner at ``clkbuf_4_11_1_clk_core_entry_2_regs/A``, an
input on a long level-4 tree net, over the 150 ps that the specification builds the tree for.
That target stays open.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - Build 9
     - Build 11
   * - Setup WNS, func
     - +0.131 ns
     - +0.134 ns
   * - Shift reset recovery
     - +1.074 ns
     - +1.114 ns
   * - Hold WNS, fast corner
     - +0.028 ns
     - +0.028 ns
   * - Worst clock-tree pin, slow / typical
     - 268.8 / 223.2 ps
     - 222.6 / 177.6 ps
   * - Register clock slew, typical corner
     - 101.3 ps
     - 99.6 ps
   * - Clock skew over all registers, port skew
     - 0.839, 0.237 ns
     - 0.727, 0.138 ns
   * - IR drop VDD / VSS
     - 1.04% / 0.19%
     - 0.99% / 0.19%
   * - Cell area
     - 860,267 um2
     - 860,231 um2
   * - Wire length, vias
     - 3.316 m, 349,938
     - 3.318 m, 349,955

Sign-off build 12
-----------------

Build 12 ran the ECO stage once more on build 9's routed layout, with the limit for tree buffer
inputs lowered from 220 to 180 ps at the worst corner, about 150 ps at typical. The first round
put ten clock branches on halfway buffers, three of them on the outputs of clock gates, and the
second round two more. The new buffers moved some capture clocks, and the second round started
at -0.127 ns of setup, which it repaired. Sign-off passed every check, the record included, and
every own check passed:

.. code-block:: text

   SIGNOFF PASS pyr_top: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   NOTE worst at typical 120.7 ps, within the 150 ps the tree is built for
   CHECK clock_slew PASS 185.4 ps worst of 250 ps, typical 120.7 ps
   CHECK clock_report PASS SRAM lead 0.411 to 0.508 ns at slow
   CHECK xcheck_netlist PASS 290 output beats, 21 APB accesses, no unknown control output, 52295 cells, 17 s

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - Build 11
     - Build 12
   * - Setup WNS, func
     - +0.134 ns
     - +0.034 ns
   * - Shift reset recovery
     - +1.114 ns
     - +1.108 ns
   * - Hold WNS, fast corner
     - +0.028 ns
     - +0.029 ns
   * - Worst clock-tree pin, slow / typical
     - 222.6 / 177.6 ps
     - 185.4 / 120.7 ps
   * - Clock skew over all registers, port skew
     - 0.727, 0.138 ns
     - 0.831, 0.152 ns
   * - Cell area
     - 860,231 um2
     - 860,381 um2

Setup margin fell by 0.1 ns, because the repair of the second round works on estimates for
the nets that it changes. The runs/signoff.csv record, written on build 9's layout, still holds
within its 2% (0.167 ns for a slack).
