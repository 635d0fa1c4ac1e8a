Pyramid engine integration notes
================================

``pyr_top`` is one flat hard block with eight SRAMs. Its die is 2350.56 x
1481.76 um, fixed at RTL freeze. It takes frames from the sensor interface on its north edge, sends
the six levels to the DMA on its south edge, and is programmed over APB from the north. The
fabric's raw-frame write path crosses it from the west edge to the east edge. These notes
give what the chip must provide and may expect. The port and register rules themselves are
in *Pyramid engine interface*.

Clocks
------

===============  ======================  ================================================
Clock            Nominal                 Relation
===============  ======================  ================================================
``clk_core``     120 MHz                 asynchronous to both others
``clk_fab``      100 MHz                 the fabric clock of both feedthrough neighbours
``pclk``         50 MHz                  asynchronous to both others
===============  ======================  ================================================

No phase or frequency relation between the clocks is assumed, and the only data crossing is
the register handshake between ``pclk`` and ``clk_core``. Every clock must run while its
reset is held, because the resets are cleared by counted clock edges. In scan shift every
clock runs at 25 MHz with ``scan_en`` and ``scan_mode`` at 1.

Resets
------

``rst_core_n`` and ``presetn`` can be asserted at any time, in any order, and asynchronously.
``rst_fab_n`` is the fabric's reset and must be asserted and released synchronously to
``clk_fab``, on the same net as both feedthrough neighbours, because the block uses it with
no synchronizer of its own.

==============  ======================================================
Reset           Minimum length
==============  ======================================================
``rst_core_n``  8 ``pclk`` cycles and 8 ``clk_core`` cycles (160 ns)
``presetn``     8 ``pclk`` cycles and 8 ``clk_core`` cycles (160 ns)
``rst_fab_n``   2 ``clk_fab`` cycles
==============  ======================================================

A core reset returns both coefficient tables to their defaults and ``CTRL.ENABLE`` to 0,
so software must program the block again after one. An APB access while the core is in
reset completes with PSLVERR and changes nothing, so software can tell such an access from
a normal one and repeat it once the core is out of reset. The APB side sees the core's
release at most four ``pclk`` cycles after ``rst_core_n`` rises. After power-up, holding all
three resets together for their minimum lengths and releasing them in any order is enough.

Port budgets
------------

Each budget is the external delay that the chip may use on its side of the port, with the
clock's own setup margin on top. The block registers every functional input and output
right at the port, and its timing assumes a drive of sg13g2_buf_4 and a load of 10 fF on
every port.

=======================================  =====  ============  ======================
Interface                                Edge   Clock         External delay, in and out
=======================================  =====  ============  ======================
Pixel input (``s_axis_*``)               north  ``clk_core``  3.3 ns
Pyramid output (``m_axis_*``)            south  ``clk_core``  3.75 ns
APB3 (``apb_*``)                         north  ``pclk``      7.0 ns
Feedthrough west (``ftw_*``)             west   ``clk_fab``   5.0 ns
Feedthrough east (``fte_*``)             east   ``clk_fab``   5.0 ns
=======================================  =====  ============  ======================

Pixel input and frame gap
-------------------------

At two lanes the block takes a sustained pixel a cycle (a beat every four cycles) within a
frame. ``s_axis_tready`` can still drop for a few cycles, so the source must be able to hold
a beat. A new frame starts only after every level of the previous frame has finished, that
is after its last level-6 beat has been sent. The first beat of the next frame waits at
``s_axis_tready`` until then, so the gap between frames is the tail after the last input
row. The scheduling model (``python3 model/schedule.py`` at commit f9777fd) gives these
tails:

.. list-table:: Frame gap at two lanes
   :header-rows: 1

   * - Case
     - Tail after the last input row, ``clk_core`` cycles
   * - 1024 x 1024
     - 6,088 (about 51 us at 120 MHz)
   * - Widths from 32 to 1024, height 1024
     - from 299 at 32 wide to 6,088 at 1024 wide

A source that sends 1024 x 1024 frames back to back at one pixel a cycle is therefore held
off for about 6,100 cycles at each frame start. The bench's run ``workload`` measures a whole
frame at 1,054,664 cycles from the first pixel to the last level-6 beat, within the
specification's 1,200,000 cycles.

Pyramid output
--------------

Rows of different levels interleave in an order that the row-demand arbiter decides, so the
DMA must sort output rows by ``m_axis_tuser``, which carries the level number 1 to 6. Within
one level the rows come in order, top row first, and every row starts on a new beat.
``m_axis_tkeep`` marks the pixels of a row's last beat. At 1024 input the last beats of
levels 1, 2, 3, 5 and 6 hold 5, 6, 1, 4 and 2 pixels, and only level 4 fills its last beat.
Level 0 is never sent. A long stall on ``m_axis_tready`` stops the filter and then the
input, and loses nothing.

APB
---

Every register lives on ``clk_core`` and is reached through a handshake, so every access
has wait states. The request crosses a two-stage synchronizer into ``clk_core``, the core
answers on its next edge, and the acknowledge crosses back through two ``pclk`` stages. The
wait states at the nominal clocks are given in *Pyramid engine interface*, section
"Registers". While the core is in reset an access completes early with PSLVERR. Only ``presetn`` itself holds ``apb_pready`` low for
longer, until the front end leaves reset. The master must not time out an access early.

Feedthrough
-----------

Beats and credits leave the block exactly two ``clk_fab`` cycles after they enter, and the
neighbours' credit count may rely on that. Data, strobe and last pass on in every cycle,
whatever valid says.

Test
----

The block has twelve scan chains (``scan_in[11:0]`` and ``scan_out[11:0]``), each within one
clock domain. ``scan_en`` opens every clock gate, and ``scan_mode`` passes the reset pins
straight through their synchronizers. Both must be 0 in functional operation.

Pin order
---------

The pin placement script (``flow/scripts/pins.tcl``) places the pins by port prefix and
writes every pin with its edge, layer and position to ``flow/pin_order.csv``, which is the
reference. North and south pins are on Metal4 at a 2.4 um pitch, listed from west to east.
West and east pins are on Metal3 at a 2.52 um pitch, listed from south to north. Buses run
from bit 0 upwards.

.. list-table:: Pin order at the first placement
   :header-rows: 1

   * - Edge
     - Order
     - Span
   * - North
     - ``s_axis_tdata``, ``s_axis_tlast``, ``s_axis_tready``, ``s_axis_tuser``,
       ``s_axis_tvalid``, ``rst_core_n``, ``clk_core``, ``scan_en``, ``scan_in``,
       ``scan_mode``, ``scan_out``, ``pclk``, ``presetn``, ``apb_paddr``, ``apb_penable``,
       ``apb_prdata``, ``apb_pready``, ``apb_psel``, ``apb_pslverr``, ``apb_pwdata``,
       ``apb_pwrite``
     - x = 1000.32 to 1350.72 um, 147 pins
   * - South
     - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tready``,
       ``m_axis_tuser``, ``m_axis_tvalid``
     - x = 1083.36 to 1268.16 um, 78 pins
   * - West
     - ``ftw_data``, ``ftw_strb``, ``ftw_last``, ``ftw_valid``, ``ftw_credit``, ``clk_fab``,
       ``rst_fab_n``
     - y = 554.40 to 927.36 um, 149 pins
   * - East
     - ``fte_data``, ``fte_strb``, ``fte_last``, ``fte_valid``, ``fte_credit``, each bit at
       the height of its ``ftw_`` bit
     - y = 554.40 to 922.32 um, 147 pins

The west and east pins are centred on the feedthrough corridor, which crosses the block at
the height of the gap between the SRAM pairs.

Supply
------

The block's supply pins are its TopMetal1 straps, which run the full core height. The block
draws nothing on TopMetal2, which is the chip's layer.

=========================  ===================================================================
Figure                     Value
=========================  ===================================================================
TopMetal1 straps           2.2 um wide, from y = 7.34 to 1474.42 um (VDD) and 6.93 to
                           1474.83 um (VSS)
VDD straps                 31, left edges at x = 24.22 + k x 76.73 um (k = 0 to 30)
VSS straps                 31, each 4.2 um west of a VDD strap (x = 20.02 + k x 76.73 um)
Feed points in x           76.73 um apart for each net, where the chip's TopMetal2 crosses
Chip's TopMetal2 pitch     100 um or less in y
=========================  ===================================================================

The floorplan step writes every strap to ``flow/supply_pins.csv``, and the strap pitch follows
the core width, so it was fixed with the outline at RTL freeze. The block's static IR drop of
at most 3% per rail is analyzed with feed points where the chip's TopMetal2 straps cross the
TopMetal1 straps. The analysis places one on every strap every 150 um in y
(``flow/scripts/feed_points.py``), which the 100 um pitch asked of the chip covers. The drop in
the chip's own grid comes on top of the block's 3%. On the final layout of sign-off build 12 the
static drop is 0.99% on VDD and 0.19% on VSS, with 310 feed points a net.

Stepping B
----------

Stepping B keeps every pin, the outline and every layer below Metal1 of stepping A. Two
things change: the horizontal lanes round half to even, and ``STATUS.INPUT_OVERRUN``
(bit 5) is set when the input is held off with data pending, and cleared by writing 1.
