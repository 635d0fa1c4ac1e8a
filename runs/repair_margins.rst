Repair margins: spare flops and the channel mouths
==================================================

After the first routed layout, design repair got margins on the slew and capacitance limits, so
that wires longer than estimated and antenna diodes would not push pins over the limits at
sign-off. Three builds from a clean checkout of RTL f9777fd followed.

Upsized spare flop
------------------

At 50% margins, repair after global placement upsized a spare flop in place. The spare clusters
are FIRM, so the larger flop overlapped its neighbour and legalization stopped:

.. code-block:: text

   g_spare\[199\].u_spare.u_nor2_0 (sg13g2_nor2_1) overlaps g_spare\[199\].u_spare.u_flop (sg13g2_sdfrbpq_2)
   [ERROR DPL-0033] detailed placement checks failed.

Keeping the spare flops dont_touch through repair did not serve, because repair then cannot put
a buffer on the scan enable net that they load:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'g_spare\[14\].u_spare.u_flop/SCE' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net19381

The spare flops now go from FIRM to PLACED after global placement (``resize_start.tcl``), so
legalization can move one that repair made larger. The other spare cells stay FIRM.

Channel mouths
--------------

The next build placed and built its trees, but global routing kept 19 overflowed edges after
30 iterations, against none before the margins:

.. code-block:: text

   Metal4          533776         76828           14.39%             0 /  1 /  7
   Metal5          786722        167249           21.26%             1 /  1 / 12
   Total          1958863        506562           25.86%             1 /  2 / 19

They lay in the mouth of the channel between SRAMs A0 and A1 (x 554 to 634 um, full horizontal
tracks), along the lower edge of SRAM A1 and in the west column. The buffers that the margins
added raised the wire length from 4.20 to 4.59 m. The margins went down to 30% and global
routing got 60 rip-up iterations.

.. list-table::
   :header-rows: 1

   * - Build
     - Margins
     - Stopped at
   * - 5
     - 50%
     - detailed placement, DPL-0033
   * - 6
     - 50%, spare flops dont_touch
     - repair after placement, RSZ-3006
   * - 7
     - 50%, spare flops PLACED
     - global routing, 19 overflowed edges
