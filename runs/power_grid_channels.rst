Power grid: rails cut off by the Metal5 straps
==============================================

Bring-up run of the floorplan step, on the full-size bring-up netlist of the block (the real top with
preliminary engine units), before the engine RTL was in.

What failed
-----------

We first drew the core grid with 2 um Metal5 straps in pairs every 100 um, and TopMetal1 pairs every 75.6 um
from the core's west edge. pdngen stopped in channel repair:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (4.3200, 52.7000) - (2270.4000, 72.0400) on Metal1 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (4.3200, 150.9800) - (2270.4000, 170.3200) on Metal1 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (2230.5600, 170.3200) - (2270.4000, 416.0200) on Metal1 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

Cause
-----

A channel is a rail with no via above it. The full-width bands sit exactly on the Metal5 pairs: a rail under or
next to a Metal5 strap gets no via stack up to TopMetal1, whichever net the strap carries. Moving the 2 um straps
so that they fall between two rails (0.67 um clear of each) did not help. The tall bands at x = 2230 um are the
east edge column, whose rows the SRAM stack cuts off from the rest and which no TopMetal1 pair crossed.

Fix
---

The Metal5 straps are now 1 um wide and sit midway between two rails, 1.17 um clear of each, in pairs every 26
rows (98.28 um). The pattern is shifted so that the feedthrough corridor falls midway between two pairs. The
TopMetal1 pitch is derived from the core width so that a pair lands in the middle of both edge columns.

.. list-table::
   :header-rows: 1

   * - Grid
     - Metal5 straps
     - TopMetal1 pairs
     - pdngen
   * - First
     - 2.0 um, every 100 um, anywhere
     - every 75.6 um from the west edge
     - PDN-0179, 21 channels
   * - Now
     - 1.0 um, midway between rails, every 98.28 um
     - every 74.6 to 75.4 um, one in each edge column
     - clean

Not checked yet: static IR drop, which needs the routed layout and the chip's feed points.
