Pyramid engine integration notes
================================

``pyr_top`` is one flat hard block with eight SRAMs, about 2,320 x 1,450 um (estimate,
fixed at RTL freeze). It takes frames from the sensor interface on its north edge, sends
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
a beat. A new frame starts only after every level of the previous frame has finished, so the
first beat of the next frame waits at ``s_axis_tready`` until then. A 1024 x 1024 frame is
specified to finish within 1.2 million ``clk_core`` cycles of its first pixel, so a source
that starts a frame at most every 10 ms at 120 MHz is not held off at a frame start. The gap from the
last input beat of a frame to its last level-6 beat comes from the scheduling model:

.. list-table:: Frame gap (to be entered from the scheduling model)
   :header-rows: 1

   * - Case
     - Tail after the last input row, ``clk_core`` cycles
   * - 1024 x 1024, LANES 2
     - pending
   * - Worst width from 32 to 1024, LANES 2
     - pending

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
takes wait states. The request crosses a two-stage synchronizer into ``clk_core``, the core
answers on its next edge, and the acknowledge crosses back through two ``pclk`` stages. At
the nominal clocks an access therefore holds ``apb_pready`` low for about 5 to 7 ``pclk``
cycles, and an access right after another can take a few more while the previous handshake
returns to idle (estimate from the synchronizer depths). While the core is in reset an
access completes at once with PSLVERR. Only ``presetn`` itself holds ``apb_pready`` low for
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

North and south pins are on Metal4, west and east pins on Metal3. Pins are grouped by port
prefix on the edges of the port budget table. The core and APB clocks and resets and the
test pins are on the north edge, and ``clk_fab`` and ``rst_fab_n`` on the west edge.

.. list-table:: Pin order (to be entered from the pin placement script)
   :header-rows: 1

   * - Edge
     - Order
   * - North
     - pending
   * - South
     - pending
   * - West
     - pending
   * - East
     - pending

Supply
------

The block's supply pins are its TopMetal1 vertical straps. The block draws nothing on
TopMetal2, which is the chip's layer. Its static IR drop of at most 3% per rail is analyzed
with feed points where the chip's TopMetal2 straps cross the TopMetal1 pins, so the chip's
grid must cross the block at the pitch below, and the drop in the chip's own grid comes on
top of the block's 3%.

.. list-table:: Feed points (to be entered from the power grid script)
   :header-rows: 1

   * - Figure
     - Value
   * - TopMetal1 strap pitch
     - pending
   * - TopMetal2 feed-point pitch assumed by the IR analysis
     - pending

Stepping B
----------

Stepping B keeps every pin, the outline and every layer below Metal1 of stepping A. Two
things change: the horizontal lanes round half to even, and ``STATUS.INPUT_OVERRUN``
(bit 5) is set when the input is held off with data pending, and cleared by writing 1.
