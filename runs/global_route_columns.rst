Global routing: stranded ties and crowded edge columns
=====================================================

The first two full builds for sign-off, on RTL f9777fd from a clean checkout, stopped in global
routing with a few overflowed edges left after 30 iterations:

.. code-block:: text

   Metal4          494929         87207           17.62%             0 /  1 /  9
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Both times every overflowed edge was vertical, over SRAM A1 or in the west edge column, where a
gcell edge over an SRAM has no vertical capacity at all.

Stranded tie cells
------------------

In the first build, six of the nine edges carried the reset ties of feedthrough registers. The
feedthrough move puts each register in its edge column after global placement, but each flop
without a reset has its own tie cell on ``RESET_B``, and the ties stayed where global placement
had put them. The 146 east-stage ties stood in the west column, each on a 2.3 mm net:

.. code-block:: text

   net5047    u_feedthrough.east_data\[37\]$_DFF_P_/RESET_B sg13g2_sdfrbpq_1     2307.8    619.9
   net5047    u_feedthrough.east_data\[37\]$_DFF_P__5048/L_HI sg13g2_tiehi           42.2    551.9

The ties now move beside their registers (``feedthrough_place.tcl``). In the second build the
total wire length fell from 4.60 to 4.25 m and Metal5 demand from 196,000 to 157,000 tracks,
and three edges were left.

Crowded west column
-------------------

The last three edges were on two first-stage data nets, whose register drives both the
repeater towards the east column and the scan input of its neighbour 22 um away. With the
column's vertical tracks used up, the router took that short vertical step over the SRAM. The
147 ``ftw_*`` pins lie within 370 um of the west edge, so their registers, ties, input buffers and
hold buffers fill the column there, while the column as a whole is only 29% full.

Metal2's reserve went from 0.65 to 0.5 and Metal4's from 0.15 to 0.1. In a scratch session on
the second build's tree database both settings routed without overflow, in 85 and 52 seconds,
with vertical resources of 697,000 and 821,000. The flow's own run adds pin access and the
repair steps, and in the third build it ended clean:

.. code-block:: text

   Metal2          287370        103626           36.06%             0 /  0 /  0
   Metal4          533776         57634           10.80%             0 /  0 /  0
   Total          1958863        456371           23.30%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:00:56
   [INFO GRT-0015] Inserted 105 diodes.
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Overflowed edges
     - Wire length (m)
   * - 1
     - none
     - 9
     - 4.60
   * - 2
     - ties beside their registers
     - 3
     - 4.25
   * - 3
     - Metal2 0.5, Metal4 0.1
     - 0
     - 4.20

The third build then stopped at the start of detailed routing, which no longer takes its layers
as arguments:

.. code-block:: text

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

``route_layers.tcl`` now sets the routing layers back to Metal2 to Metal5 ahead of detailed
routing.
