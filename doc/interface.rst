Pyramid engine interface
========================

The pyramid engine ``pyr_top`` takes one luma frame at a time on an AXI4-Stream input and
returns six resampled levels of it on an AXI4-Stream output. An APB3 port programs the frame
size and the two filter tables. Beside the engine, the block carries the fabric's raw-frame
write path from its west edge to its east edge. This page gives what can be seen at the
ports and registers, with enough detail to verify the block from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Engine and register file clock, 120 MHz
   * - ``rst_core_n``
     - in
     - Core reset, active low, asynchronous assertion
   * - ``pclk``
     - in
     - APB clock, 50 MHz, asynchronous to ``clk_core``
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous assertion
   * - ``clk_fab``
     - in
     - Fabric clock, 100 MHz, feedthrough only, asynchronous to both others
   * - ``rst_fab_n``
     - in
     - Fabric reset, active low, asserted and released synchronously to ``clk_fab``

``rst_core_n`` and ``presetn`` are each released inside the block through a two-stage
synchronizer in their own domain, so the logic behind them leaves reset two clock edges
after the pin rises. ``s_axis_tready`` rises at the third ``clk_core`` edge after
``rst_core_n`` rises. ``rst_fab_n`` is shared with both fabric neighbours and is used
directly.

Each reset must be held low for at least its minimum length:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it covers
   * - ``rst_core_n``
     - 8 ``pclk`` cycles and 8 ``clk_core`` cycles (160 ns at the nominal clocks)
     - The APB side sees the core reset through its two-stage synchronizer, ends a pending
       access and drops its request before the core leaves reset.
   * - ``presetn``
     - 8 ``pclk`` cycles and 8 ``clk_core`` cycles (160 ns)
     - The core sees the APB reset through its two-stage synchronizer and clears its end
       of the handshake before the APB side leaves reset.
   * - ``rst_fab_n``
     - 2 ``clk_fab`` cycles
     - Both register stages of the feedthrough clear their valid and credit flops.

What a reset of one domain alone does:

``rst_core_n`` alone
  The engine and every register are cleared to their reset values, including both
  coefficient tables. A frame in progress is lost. The output stream stops where it is,
  possibly in the middle of a row and without TLAST, and ``m_axis_tvalid`` is low from the
  first ``clk_core`` edge of the reset. ``s_axis_tready`` is low during the reset and until
  the engine has left it. After the reset, input beats are discarded until the next beat
  with TUSER. An APB access that is pending when the APB side sees the core reset, and every
  access that starts while it sees it, completes at once with PSLVERR. Such a write changes
  nothing, and no access is carried out later. The APB side sees the core reset at most four
  ``pclk`` cycles after ``rst_core_n`` falls. When the core's acknowledge and the core reset
  are seen in the same ``pclk`` cycle, the access completes with PSLVERR. The APB side sees
  the release at most four ``pclk`` cycles after ``rst_core_n`` rises. An access that starts in that window either
  completes with PSLVERR and changes nothing, or is carried out normally. Every access that
  starts later is carried out normally.

``presetn`` alone
  The APB front end is cleared and ``apb_pready`` is low while it is in reset. As the APB
  protocol requires, the master drives ``apb_psel`` and ``apb_penable`` low while
  ``presetn`` is low, so an access that was in flight is ended by the reset. If its request
  had already reached the core, it is carried out whole or not at all, because the held
  address and data have no reset and stay stable for the whole minimum reset length. It is
  never carried out again after the reset. An access that starts in the first cycle after
  ``presetn`` rises is held in wait states until the front end leaves reset, two ``pclk``
  edges later. It is then treated as an access that starts at that edge, which completes
  with PSLVERR if the APB side still sees the core reset and is carried out normally
  otherwise. The core's registers and the engine keep running. The core drops its
  acknowledge synchronously once it sees the APB reset.

  A master that keeps its access on the bus through ``presetn``, against the protocol, has
  it carried out again after the reset, because the front end cannot tell it from a new one.

``rst_fab_n`` alone
  ``fte_valid`` and ``ftw_credit`` go low as soon as ``rst_fab_n`` falls, without waiting for
  a ``clk_fab`` edge, and both stages' valid and credit flops are cleared. Data, strobe and last are not
  reset. A beat or a credit that enters in the first cycle after release leaves exactly two
  cycles later.

Pixel input
-----------

AXI4-Stream, 32 bits, on ``clk_core``. One beat carries four consecutive pixels of one row,
the leftmost in ``s_axis_tdata[7:0]``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``s_axis_tdata[31:0]``
     - in
     - Four 8-bit luma pixels
   * - ``s_axis_tvalid``
     - in
     - Beat valid
   * - ``s_axis_tready``
     - out
     - Beat accepted when high together with ``s_axis_tvalid``; registered, with no
       combinational path from any input
   * - ``s_axis_tuser``
     - in
     - Frame start, on the first beat of a frame
   * - ``s_axis_tlast``
     - in
     - Row end, on the last beat of each row

The frame's width and height are those of ``FRAME_SIZE`` when the frame starts, which is
when its TUSER beat leaves the input skid buffer with ``CTRL.ENABLE`` set and the previous
frame finished. They hold for the whole frame in every level. A row is W/4 beats. The
input writer takes exactly W x H pixels by count, whatever TUSER and TLAST say. A frame
ends at the input once its W x H pixels are taken, so a later beat is outside a frame even
while the frame is still being filtered. The writer checks the markers against the count:

- A beat with TUSER outside a frame starts a frame, when ``CTRL.ENABLE`` is 1 and the
  previous frame has finished in every level (its last level-6 beat has been sent). Until
  then it waits, with ``s_axis_tready`` low once the 8-beat input skid buffer is full.
  ``STATUS.BUSY`` stays 0 while such a beat waits for ``ENABLE``.
- A beat without TUSER outside a frame is accepted and dropped, and sets
  ``STATUS.DISCARDED``.
- TUSER on any beat of a frame but its first sets ``STATUS.TUSER_MID``; the beat is taken
  as data of the current frame.
- TLAST on a beat that is not the last of its row sets ``STATUS.TLAST_EARLY``; TLAST
  missing on the last beat of a row sets ``STATUS.TLAST_MISSING``. In both cases the beat
  is taken as data and the row ends by count.

So a frame that is too short takes beats of the next frame, and the rest of that frame is
then dropped up to its next TUSER. The engine accepts a sustained input rate of one pixel
per ``clk_core`` cycle (one beat every four cycles) at two horizontal lanes.
``s_axis_tready`` may go low for a few cycles. In frames 32 and 36 pixels wide it goes low
for up to 7 cycles a frame (measured, not a guarantee), which the source must allow for.
``STALL_COUNT`` counts those cycles.

When the output is stalled, the input goes on until the store is full. With
``m_axis_tready`` low from a frame's start, the input takes at least four whole level-0 rows
and then fills the skid buffer before ``s_axis_tready`` goes low. A frame 200 pixels wide,
for example, takes 4 x 50 + 8 = 208 beats. A narrow frame can take more, because part of its
level-1 output passes into the output packer's four-beat queue before the stall stops the
filter. A 32 x 32 frame takes 54 beats and a 64 x 64 frame 78. These two counts were
measured on the RTL and are not a guarantee, so a source must not rely on more than the
lower bound.

Pyramid output
--------------

AXI4-Stream, 64 bits, on ``clk_core``. A beat carries up to eight consecutive pixels of one
row of one level, the leftmost in ``m_axis_tdata[7:0]``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``m_axis_tdata[63:0]``
     - out
     - Eight 8-bit pixels
   * - ``m_axis_tkeep[7:0]``
     - out
     - Byte k holds a pixel when bit k is 1; all ones but on the last beat of a row,
       where the low ``w mod 8`` bits are 1 (all ones when ``w`` is a multiple of 8)
   * - ``m_axis_tvalid``
     - out
     - Beat valid, from a register
   * - ``m_axis_tready``
     - in
     - Beat taken when high together with ``m_axis_tvalid``; registered inside, with no
       combinational path to any output
   * - ``m_axis_tuser[2:0]``
     - out
     - Level number, 1 to 6
   * - ``m_axis_tlast``
     - out
     - Last beat of a row

Each row starts on a new beat, and the beats of one row are contiguous. The rows of one
level come in order, top row first. The order in which rows of different levels interleave
is decided by the row-demand arbiter and is free: a receiver must sort by TUSER. A row of
width ``w`` is ``ceil(w/8)`` beats. Level 0, the input itself, is not sent. Long
back-pressure on ``m_axis_tready`` stops the filter, then the input, with no data lost, and
the engine resumes where it stopped.

Levels and arithmetic
---------------------

Level 0 is the input frame, of width W and height H. Level L, for L from 1 to 6, is made
from level L-1, first vertically and then horizontally. With the step of 82,575/65,536
(about 1.26), output pixel i of a level samples the level above at source position
``p = i x 82575`` in units of 1/65,536 pixel. A level holds every i whose position lies inside
the source, so its width is ``ceil(W_prev x 65536 / 82575)``, and its height follows the
same rule from the height above. A 1024 x 1024 frame gives widths of 1024, 813, 646, 513,
408, 324 and 258 for levels 0 to 6.

For a position ``p``, the integer pixel is ``n = p >> 16`` and the phase is
``(p >> 12) & 15``. The four taps are source pixels ``n-1``, ``n``, ``n+1`` and ``n+2``, each
clamped to the source, so the edge pixel is repeated. Tap t is weighted by coefficient
``c[phase][t]``, a 9-bit two's-complement number with unity gain at 128.

Output row j of a level first takes the four source rows ``m-1`` to ``m+2`` around
``m = (j x 82575) >> 16``, clamped to the source height, with the vertical table. For each
source column, with 8-bit pixels ``x[t]``::

    s = sum over t of cv[phase][t] * x[t]           (signed)
    v = clamp((s + 16) >> 5, 0, 1023)               (intermediate, two fraction bits)

Output pixel i of that row then takes four intermediate columns around ``n``, with the
horizontal table::

    h     = sum over t of ch[phase][t] * v[t]       (signed, nine fraction bits)
    q     = h >> 9                                  (arithmetic shift)
    guard = bit 8 of h
    last  = bit 9 of h
    stick = OR of bits 7 to 0 of h
    out   = clamp(q + (guard AND (last OR stick OR halfup)), 0, 255)

Stepping A has ``halfup`` = 1, which rounds half up. Stepping B has ``halfup`` = 0, which
rounds half to even. ``>>`` is an arithmetic shift throughout.

Registers
---------

The registers live on ``clk_core`` and are reached from APB through a handshake, so every
access has wait states. At the nominal clocks a transfer takes 7 to 8 ``pclk`` cycles
including the setup phase, which is 5 to 6 wait states, for reads and writes alike, and a
transfer right behind another adds nothing. An access that is refused while the core is
seen in reset has 2 wait states. Addresses are byte addresses of 32-bit words;
``apb_paddr[1:0]`` is ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x5059_5201
     - Block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``ENABLE``: frames may start. Clearing it lets a frame in progress finish.
       Bits 31:1 are ignored on write.
   * - 0x008
     - ``FRAME_SIZE``
     - RW
     - 0x0400_0400
     - Bits 10:0 width W, bits 26:16 height H. W is a multiple of 4 from 32 to 1024, H from
       32 to 1024, and bits 31:27 and 15:11 must be 0. A write of any other value completes
       with PSLVERR and changes nothing. A change takes effect at the next frame start.
   * - 0x00C
     - ``STATUS``
     - RO and W1C
     - 0
     - Bit 0 ``BUSY`` (RO): set when a frame starts and cleared when its last level-6 beat
       is sent. ``BUSY`` falls at the ``clk_core`` edge that sets ``FRAME_DONE``. Bit 1
       ``FRAME_DONE``: the last beat of level 6 of a frame was sent. Bit 2 ``TLAST_EARLY``.
       Bit 3 ``TLAST_MISSING``. Bit 4 ``TUSER_MID``. Bit 5 ``INPUT_OVERRUN``, in stepping B:
       the input was held off with data pending, in a cycle that ``STALL_COUNT`` counts.
       It reads 0 in stepping A. Bit 6 ``DISCARDED``. Writing 1 to a bit clears it; when
       the engine sets a bit in the same cycle as the write clears it, the bit stays set.
       A core reset clears every bit. A beat that waits through the reset sets
       ``INPUT_OVERRUN`` again, because ``s_axis_tready`` rises only after the register
       file has left reset. Writes to bit 0, and to bit 5 in stepping A, are ignored.
   * - 0x010
     - ``FRAME_COUNT``
     - RO
     - 0
     - Bits 15:0: frames finished since reset, wrapping. A frame is counted in the same
       cycle that sets ``FRAME_DONE``.
   * - 0x014
     - ``STALL_COUNT``
     - RW
     - 0
     - Bits 23:0: ``clk_core`` cycles with ``s_axis_tvalid`` high and ``s_axis_tready``
       low, saturating. A write of any value clears it; when the count and a write meet
       in one cycle, the write wins. The count runs one cycle behind the port, because
       the port is registered before it is counted. A write carried out at a ``clk_core``
       edge therefore drops the held cycle sampled one edge earlier, and the held cycle
       sampled at that same edge is counted after the clear.
   * - 0x100 to 0x1FC
     - ``VCOEF[64]``
     - RW
     - default table
     - Vertical coefficient ``cv[phase][tap]`` at ``0x100 + 4 x (4 x phase + tap)``,
       bits 8:0, read back sign-extended to 32 bits
   * - 0x200 to 0x2FC
     - ``HCOEF[64]``
     - RW
     - default table
     - Horizontal coefficient ``ch[phase][tap]`` at ``0x200 + 4 x (4 x phase + tap)``,
       bits 8:0, read back sign-extended to 32 bits

Other rules of the register file:

- A read of an unmapped address returns 0 with PSLVERR; a write there completes with
  PSLVERR and changes nothing. Writes to ``ID`` and ``FRAME_COUNT`` are ignored and
  complete normally.
- A coefficient write while ``STATUS.BUSY`` is 1 completes with PSLVERR and changes
  nothing, so a frame is always made with one table. Coefficient reads are allowed at any
  time.
- Accesses are carried out one at a time, in the order of the APB bus. Each one is carried
  out at a single ``clk_core`` edge, the same number of cycles after the bus for reads and
  writes. A read returns the value that the register holds just before that edge. A
  ``STALL_COUNT`` read at an edge that counts a held cycle, for example, returns the count
  without it.
- Register bits that the table does not name read 0, and bits 31:9 of a coefficient write
  are ignored.
- ``apb_prdata`` is 0 except in the completing cycle of a read, and ``apb_pslverr`` is high
  only together with ``apb_pready``.

Feedthrough
-----------

The raw-frame write path from the sensor front end to the frame-store controller crosses
the block on ``clk_fab`` through exactly two register stages of its own. It has no flow
control of its own: the neighbours' credit count covers it, and assumes exactly this
latency.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ftw_data[127:0]``, ``ftw_strb[15:0]``, ``ftw_last``, ``ftw_valid``
     - in, west
     - Beat from the sensor front end
   * - ``fte_data[127:0]``, ``fte_strb[15:0]``, ``fte_last``, ``fte_valid``
     - out, east
     - The same beat, exactly two ``clk_fab`` cycles later
   * - ``fte_credit``
     - in, east
     - Credit pulse from the frame-store controller
   * - ``ftw_credit``
     - out, west
     - The same credit, exactly two ``clk_fab`` cycles later

Data, strobe and last are passed on in every cycle, whatever valid says.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Shift enable; also opens every clock gate
   * - ``scan_mode``
     - in
     - Test mode: the reset synchronizers pass their pins straight through
   * - ``scan_in[11:0]``, ``scan_out[11:0]``
     - in, out
     - Twelve scan chains: 0 to 9 on ``clk_core``, 10 on ``clk_fab``, 11 on ``pclk``

Both are 0 in functional operation. With ``scan_mode`` at 1 and ``scan_en`` at 0 the block
works normally, except that the reset synchronizers are bypassed. ``s_axis_tready`` then
rises at the first ``clk_core`` edge after ``rst_core_n`` rises, instead of the third.
