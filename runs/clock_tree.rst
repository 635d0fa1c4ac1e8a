Clock trees: long wires around the SRAMs, misplaced feedthrough flops
====================================================================

The first ``make cts`` ran on the two-lane placement of RTL 1f16a51 with the stock tree builder
settings (fanout 8, buffers every 100 um), the SRAM clock pins taken off ``clk_core`` before the
tree and hung back on it afterwards. Timing after the post-tree repair was fine, but the trees
were not:

.. code-block:: text

   clk_core  free       2342    2.370    2.528    2.943       534     1777
   clk_fab   free        294    1.814    2.246    2.468       778       72
   clkbuf_0_u_engine.u_write_back.data_clock/X      8     16     -8 (VIOLATED)

The columns are leaves, count, minimum, mean and maximum arrival (ns, slow corner), worst
clock-pin slew (ps) and tree buffers. 22 clock nets were over the SDC's 250 ps and three
buffers drove 16 loads each.

Causes
------

Four things added up, each found by listing the clock nets over 250 ps with their pins'
positions.

- By default the builder keeps its buffers off the SRAMs. A branch buffer meant for a channel
  or an edge column was then left in the central region and drove 600 to 1,000 um of wire
  (``clkbuf_7_87_0_clk_core_regs`` at x = 1538 um fed leaf buffers at x = 2104 to 2325 um).
- The builder puts each root buffer at the centre of its sinks. The wire from the port
  (``clk_core`` on the north edge, ``clk_fab`` on the west edge) was 0.8 and 1.3 mm long and
  driven only by the port's own buffer: 379 and 695 ps.
- All 146 eastbound second-stage feedthrough flops stood in the west column and the centre, not
  in the east column. Timing-driven placement had put a buffer between each flop and its port
  buffer, and the move script took only two steps from the port. The walk now ends at the first
  register and fails when a port reaches none, so placement was run again (worst slack 0.463 ns
  with ideal clocks, legalization moves up to 138 um).
- The small gated trees (64 to 130 sinks) left one buffer driving 16 cluster buffers.

Runs on the new placement
-------------------------

Each row was run on the same placed database in a scratch session, then measured with
placement parasitics at the slow corner.

.. list-table::
   :header-rows: 1

   * - Tree
     - Worst slew clk_core / clk_fab (ps)
     - Register leaves of clk_core (ns)
   * - stock, plus repair_clock_nets (250 um) on every clock net
     - 214 / 188
     - 2.122 to 3.703
   * - buffers over the SRAMs, same repair
     - 280 / 195
     - 2.226 to 5.063
   * - buffers over the SRAMs, entry buffers, fanout split
     - 568 / 231
     - not measured
   * - same, each gated root buffer moved to its gate after the tree
     - 199 / 231
     - 2.093 to 2.914, gated 0.20 ns early
   * - same, each gate moved to its registers before the tree
     - 215 / 231
     - 2.279 to 2.900

Repairing every long clock wire after the tree fixed the slew but not the balance, because the
added buffers land on some branches only. Letting the builder place buffers over the SRAMs
(they are legalized into the nearest channel) removed the long branch wires. The entry buffers
(one every 300 um from the port towards the sinks' centre) took care of the root wires. That
showed the next problem: the only clock gate with a test enable, ``sg13g2_slgcp_1``, drives
weakly, and its output wire to the gated tree's root was up to a few hundred um long (568 ps).
Moving the root buffer to the gate after the tree fixed the slew but left the gated leaves
0.2 ns early, because the builder had balanced them with the slow wire. Moving the 68 gates to
the centre of their registers before the tree fixes both, and the builder then balances the
gated trees with their real delay.

Result
------

``make cts`` with the last row (``flow/scripts/pre_cts.tcl``, ``tree_repair.tcl``,
``sram_clock.tcl``), on the same placement:

.. code-block:: text

   clk_core  free       2342    2.382    2.545    2.909       215     1769
   clk_core  gated      3086    2.279    2.382    2.573       215     1769
   clk_core  SRAM         16    1.861    1.963    2.061       215     1769
   clk_fab   free        294    2.080    2.121    2.166       231       71
   pclk      free        127    0.518    0.524    0.533        92       37
   slow   setup      0.042      0.000         0
   slow   hold       0.034      0.000         0
   fast   hold       0.030      0.000         0

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree
     - Final tree
   * - Worst clock slew, slow corner (ps)
     - 778
     - 231
   * - Clock nets over 250 ps
     - 22
     - 0
   * - Clock nets over fanout 8
     - 3
     - 0
   * - clk_fab leaf spread (ps)
     - 654
     - 86
   * - SRAM lead on the register mean (ns)
     - 0.42 to 0.45
     - 0.39 to 0.56
   * - Setup / hold slack, slow (ns)
     - +0.093 / +0.059
     - +0.042 / +0.034

The SRAM leads come from the tree net nearest each SRAM whose arrival fits, and two SRAMs of
group B ended at 0.56 ns, near the top of the 0.3 to 0.6 ns window. The free register leaves of
``clk_core`` still spread over 0.53 ns. These figures rest on placement parasitics; the clock
slew at the typical corner and the skew at the port registers are judged by sign-off on the
routed layout.
