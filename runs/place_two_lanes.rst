First placement of the engine at two lanes
==========================================

``make place`` on RTL e06976f at LANES = 2: synthesis, floorplan, global placement (timing and routability
driven), scan stitching, repair and detailed placement, then the slow-corner report in functional mode with
the SDC's 5% OCV and ideal clocks.

.. code-block:: text

   Outline: 1782893 um2 of cells and SRAMs, core 2342.40 x 1466.64 um, 51.9% utilization
   Scan flops with scan_en on SCE: 5837
   [INFO GPL-1014] Final placement area: 788737.88 (+7.73%)
   Design area 1950607 um^2 57% utilization.
   clk_core setup: worst slack 0.350 ns, TNS 0.000 ns, 0 failing endpoints

Worst path of each class, clk_core, slow corner:

.. list-table::
   :header-rows: 1

   * - Class
     - Slack (ns)
     - Path
   * - SRAM read
     - 0.542
     - SRAM A1 B_DOUT[18] to the line buffer's capture register
   * - SRAM write
     - 5.771
     - read enable register to SRAM B3 B_MEN
   * - Arbiter loop
     - 0.465
     - size_step to level_cost
   * - Lanes
     - 1.155
     - vertical filter lane_phase to lane 1 tap_triple
   * - Vertical filter
     - 0.987
     - column_carry to the filter buffer
   * - Input ports
     - 2.209
     - m_axis_tready to the packer's TKEEP register
   * - Output ports
     - 3.700
     - the packer's TKEEP register to m_axis_tkeep[3]

The worst path overall (0.350 ns) runs from a capture register in an SRAM channel to the vertical filter's column
sum. Its first net carries 88 fF at a 0.56 ns slew, so it is the channel-to-filter wire, which the plan gives a
full stage. The SRAM read has 0.54 ns before the clock tree; the early SRAM clock of the plan comes at the tree.

Utilization rises from 51.9% to 53% once tie cells are split, to 55% with the scan flops and to 57% with the
port buffers and repair. Legalization moved no cell more than 162.9 um; the largest moves are
feedthrough registers in the crowded edge columns, some of which spill into the channel mouths.

Not run yet: hold (ideal clocks), global routing overflow and DRC, which come with the clock tree and routing.
``make early`` fails only on the sdc check's port entries, as listed under the sign-off notes of the report.
