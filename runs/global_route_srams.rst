Global routing: no Metal5 over the SRAMs
========================================

The first ``make final`` on the tree database of RTL 1f16a51 (flow at d48b78a) did not converge
in global routing. After 30 extra iterations it still had overflow, switched the non-default
rule off a clock net and began the iterations again:

.. code-block:: text

   Metal3     Horizontal     733287        350172          52.25%
   Metal5     Horizontal     762744        625635          17.98%
   [INFO GRT-0102] Start extra iteration 29/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_3_2_1_clk_core_entry_2_regs

We stopped it after 12 minutes. The congestion report of iteration 20 listed 6,031 overflowed
gcell edges, 4,914 of them horizontal, and 4,829 of those had a capacity of zero. All of them lay
in the two SRAM stacks and their edge columns (x below 800 um or above 1,600 um), none in the
central region. The zero-capacity edges formed full rows across the SRAM bodies.

Cause
-----

The SRAM's LEF blocks Metal1 to Metal4 and leaves Metal5 free, and the plan routes the
feedthrough and part of the line-buffer buses over the SRAMs on Metal5. The original Metal5
resources above are about a third short of the die's, which is the SRAMs' share of it. A small
case showed why: one SRAM in an 800 x 230 um die with 100 nets from the west edge to the east
edge on Metal5.

.. list-table::
   :header-rows: 1

   * - Case
     - Metal5 resources
   * - no SRAM
     - 60,170
   * - SRAM, routing layers Metal2 to Metal5
     - 16,368
   * - SRAM, routing layers Metal2 to TopMetal1
     - 45,158

The case fits this reading: the global router takes a layer over a macro as blocked when the
layer below it is the macro's and the layer above it is outside the routing range, since no via
could leave it there. With
Metal5 as the top routing layer, every wire over an SRAM therefore had to squeeze through the
20 um gaps, the channels and the edge columns.

Fix
---

``flow/scripts/fastroute.tcl`` now sets the routing layers to Metal2 to TopMetal1 and gives
TopMetal1 an adjustment of 1.0, so that it has no capacity at all. Detailed routing is held to
Metal2 to Metal5 by ``DETAILED_ROUTE_ARGS``. On the same tree database, in a scratch session
without the flow's repair steps:

.. code-block:: text

   Metal5     Horizontal     968711        788975          18.55%
   TopMetal1    Vertical       193637             0          100.00%
   Metal5          788975        194247           24.62%             0 /  0 /  0
   TopMetal1              0             0            0.00%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:01:46

.. list-table::
   :header-rows: 1

   * - Figure
     - Metal5 on top
     - TopMetal1 on top at no capacity
   * - Metal5 resources
     - 762,744
     - 968,711
   * - Overflow
     - about 6,000 gcell edges, not converging
     - 0 after 21 extra iterations
   * - Global routing time
     - over 12 minutes, stopped
     - 1 minute 46 seconds

The guide of ``u_feedthrough.west_stage_data[5]`` now runs on Metal5 over SRAM A1. The change
also reaches placement, whose routability mode reads the same settings, so the whole flow was
run again. Detailed routing over the SRAMs is judged on the routed layout.
