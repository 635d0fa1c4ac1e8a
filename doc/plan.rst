Pyramid engine specification
============================

The pyramid engine ``pyr_top`` builds six smaller copies of every luma frame that arrives
from the sensor interface, each 1/1.26 the size of the one before, for the feature detector
downstream. Frames are up to 1024 x 1024 pixels and arrive at one pixel per cycle of the
120 MHz core clock. A single polyphase filter makes every level from the level above it.
A row-demand arbiter decides which level the filter serves next, and eight two-port
512x32 SRAMs hold the rows that the filter still needs. The block also carries the fabric's
raw-frame write path from its west edge to its east edge through two register stages. It
is one flat block in the IHP SG13G2 process.

What is seen at the ports and registers is specified in *Pyramid engine interface*. This
document explains how the block is built to meet it, and derives the sizes and budgets that
the implementation works to.

Levels and arithmetic
---------------------

Level 0 is the input frame. Each further level samples the one above it with a step of
82,575/65,536 (about 1.26) in both directions, so a level of source width W has
``ceil(W x 65536 / 82575)`` pixels a row, which is the number of output positions
``i x 82575`` that fall inside the source. Heights follow the same rule. A full-size frame
gives these levels:

======  ==================  ============
Level   Width and height    Pixels
======  ==================  ============
0       1024                1,048,576
1       813                 660,969
2       646                 417,316
3       513                 263,169
4       408                 166,464
5       324                 104,976
6       258                 66,564
======  ==================  ============

Levels 1 to 6 of a 1024 x 1024 frame hold 1,679,458 pixels in 2,962 rows.

Every level is made in two passes, vertical first. The positions, taps, phases, sums,
rounding and clamping are given in *Pyramid engine interface*, section "Levels and
arithmetic", and are not repeated here. The word widths that follow from them are worth
knowing. The vertical sum ``s`` fits 19 bits signed, because four taps of at most
255 x 256 stay below 2^18. The intermediate value ``v`` is 10 bits unsigned with two
fraction bits. The horizontal sum ``h`` fits 21 bits signed (four taps of 1023 x 256) and
carries nine fraction bits.

Default coefficients
~~~~~~~~~~~~~~~~~~~~

Both tables reset to the same 16-phase Catmull-Rom cubic (a = -0.5). For phase p we take
f = p/16 and

- c0 = -0.5 f^3 + f^2 - 0.5 f
- c1 = 1.5 f^3 - 2.5 f^2 + 1
- c2 = -1.5 f^3 + 2 f^2 + 0.5 f
- c3 = 0.5 f^3 - 0.5 f^2

Each weight is scaled by 128 and rounded half away from zero, in exact arithmetic. Phases 5
and 11 then sum to 129, and their largest tap (103) is lowered to 102 so that every phase
sums to exactly 128. Where two taps share the largest value, the lower tap index takes the
correction, although no phase of this table needs it. The table mirrors about phase 8.

=====  ====  ====  ====  ====
Phase  c0    c1    c2    c3
=====  ====  ====  ====  ====
0      0     128   0     0
1      -4    127   5     0
2      -6    123   12    -1
3      -8    118   20    -2
4      -9    111   29    -3
5      -9    102   39    -4
6      -9    93    50    -6
7      -9    83    61    -7
8      -8    72    72    -8
9      -7    61    83    -9
10     -6    50    93    -9
11     -4    39    102   -9
12     -3    29    111   -9
13     -2    20    118   -8
14     -1    12    123   -6
15     0     5     127   -4
=====  ====  ====  ====  ====

``model/coefficients.py`` writes the package ``pyr_coef_pkg`` with ``VCOEF_DEFAULT`` and
``HCOEF_DEFAULT``. Each is 576 bits, with coefficient ``[phase][tap]`` in bits
``(4 x phase + tap) x 9`` and up, two's complement. ``model/coefficients.py --check``
fails when the committed package no longer matches the model.

Reference model
~~~~~~~~~~~~~~~

``model/pyramid.py`` is the bit-exact model of all six levels, in Python 3 with numpy. The
testbench and the scheduling model import it.

===================================================  ========================================
Function                                             Returns
===================================================  ========================================
``level_size(n)``                                    width or height of the next level
``default_coefficients()``                           ``(vcoef, hcoef)``, each 16 lists of 4
``pack_coefficients(table)``                         the 576-bit packed table
``unpack_coefficients(value)``                       the table back from 576 bits
``build_pyramid(frame, vcoef, hcoef, round_even)``   seven levels (0 is the input) as rows
===================================================  ========================================

``round_even=False`` is stepping A (half-up) and ``round_even=True`` is stepping B
(half-to-even). ``python3 model/pyramid.py --selftest`` checks hand-worked cases and
compares the vectorized filter with a plain loop copy of it, and exits non-zero on any
mismatch. A 1024 x 1024 frame takes under a second.

Clocks, modes and resets
------------------------

============  ===================  ========================  ==========================================
Clock         Functional period    Setup / hold uncertainty  Drives
============  ===================  ========================  ==========================================
``clk_core``  8.333 ns (120 MHz)   250 / 50 ps               engine, register file, SRAMs, spare flops
``clk_fab``   10.0 ns (100 MHz)    300 / 50 ps               feedthrough
``pclk``      20.0 ns (50 MHz)     600 / 50 ps               APB front end
============  ===================  ========================  ==========================================

The three clocks are asynchronous to each other. The only crossing that carries data is the
register handshake between ``pclk`` and ``clk_core``. The block has two modes. In ``func``
the clocks run at the periods above with ``scan_en`` and ``scan_mode`` at 0. In ``shift``
every clock runs at 40 ns (25 MHz) with the same uncertainty, and both test inputs are 1.

Every domain has its own active-low reset. ``rst_core_n`` and ``presetn`` are asserted
asynchronously and released through a two-stage synchronizer in their own domain, which
``scan_mode`` bypasses. Each of them is also synchronized into the other domain, so that
both ends of the register handshake are cleared when either one is asserted. No port
accepts a transfer while the logic behind it is in reset. ``s_axis_tready`` is low during
a core reset, ``apb_pready`` is low during an APB reset, and an access to the core while
the APB side sees the core in reset ends at once with PSLVERR.

The minimum lengths come from one handshake round trip. When one side is reset, the far
side needs up to three edges of its own clock to see it through its synchronizer (two
stages and one partial cycle), and one more edge to end its pending access and drop its end
of the handshake. The dropped signal then needs up to three edges of the near side's
synchronizer, and one edge to settle, before the near side may leave reset. In the worst
case that is 3 + 1 + 3 + 1 = 8 edges, split between the two clocks. Because either clock
can be the slower one in a system that runs them off their nominal rates, we ask for 8
cycles of each, which is 160 ns at the nominal clocks. The held APB address and data have
no reset and stay stable through that time, so a request that had reached the core is
carried out whole or not at all.

``rst_fab_n`` belongs to the fabric and is common to the block and both neighbours. It is
asserted and released synchronously to ``clk_fab``, so the feedthrough's valid and credit
flops take it directly and its release is timed as an ordinary ``clk_fab`` input. A local
synchronizer would be wrong here, because a neighbour that leaves reset one edge earlier
would send a beat or credit that the first synchronizer stage drops. One edge with the
reset low clears both stages. The minimum of two cycles adds one edge of margin. Data,
strobe and last have no reset.

==============  ====================================  ==========================================
Reset           Minimum length                        Reason
==============  ====================================  ==========================================
``rst_core_n``  8 ``pclk`` and 8 ``clk_core`` cycles  APB side sees it and clears its request
``presetn``     8 ``pclk`` and 8 ``clk_core`` cycles  core sees it and drops its acknowledge
``rst_fab_n``   2 ``clk_fab`` cycles                  both stages clear valid and credit
==============  ====================================  ==========================================

The design itself needs less than these minimums. ``rst_core_n`` must be low for more than
3 ``pclk`` cycles less 2 ``clk_core`` cycles, which is 43.3 ns at the nominal clocks, and the
bench fails with a 42 ns core reset. The APB side drops its request up to 3 ``pclk`` cycles
after the pin falls, and the core can sample the request 2 ``clk_core`` cycles after the pin
rises. ``presetn`` needs 4 ``clk_core`` cycles and ``rst_fab_n`` one ``clk_fab`` edge. The
stated minimums of 160 ns and 2 ``clk_fab`` cycles therefore hold with margin, and the run
``reset_minimum`` tests the resets at exactly the stated lengths.

What a reset of one domain alone does is stated in *Pyramid engine interface*, section
"Clocks and resets".

Register handshake
~~~~~~~~~~~~~~~~~~

The APB front end (``pyr_apb_regs``) captures every bus input in a flop, and an access phase
raises a level request, with the address, write flag and write data held in flops. The core
(``pyr_core_regs``) synchronizes the request, carries out the access in one cycle at its
rising edge, loads a held response and raises a level acknowledge, which falls again with
the request. In ``clk_core`` the acknowledge rises 3 edges after the request, or 4 when a
synchronizer resolves late, and falls 3 to 4 edges after the request falls. Seen from the bus,
the interface's wait states follow from that round trip.

A few flops have no reset, on purpose. The held request and the core's held response must
stay stable through a reset of the other side. The two synchronizers on the APB side (the
acknowledge and the core reset) have none, so that the first ``pclk`` cycle after
``presetn`` already sees the state of the core. After its own reset the core ignores
requests for 2 ``clk_core`` cycles.

The feedthrough's data, strobe and last flops are functionally without reset. The kit has no
flop without a reset pin, so they are reset flops with the reset tied high. Its valid and
credit flops take ``rst_fab_n`` as an asynchronous assertion.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit (module)
     - Function
     - Planned cells
   * - Input writer (``pyr_input_writer``)
     - takes 4-pixel beats, counts rows against the frame size, checks TUSER and TLAST,
       writes level-0 rows into group A
     - 1,200
   * - Line buffer (``pyr_line_buffer``)
     - eight SRAM wrappers, write-port arbitration, read capture registers, group select
     - 3,000
   * - Row-demand arbiter (``pyr_row_arbiter``)
     - row and slot bookkeeping per level, readiness, grant, phase accumulators, bank addresses
     - 3,500
   * - Vertical filter (``pyr_vertical_filter``)
     - 4 taps on 4 columns a cycle
     - 7,000
   * - Horizontal lane (``pyr_horizontal_lane``, ``LANES`` copies)
     - tap window, phase select, 4-tap multiply-add, rounding and clamping, 1 pixel a cycle
     - 4,500 each
   * - Write-back (``pyr_write_back``)
     - packs lane output into words for the store of levels 1 to 5
     - 600
   * - Output packer (``pyr_output_packer``)
     - 8 pixels a beat, level in TUSER, TKEEP and TLAST at row end, skid buffer
     - 1,500
   * - Register block (``pyr_apb_regs``, ``pyr_core_regs``)
     - APB3 slave on ``pclk``, register file and both coefficient tables on ``clk_core``
     - 4,500
   * - Feedthrough (``pyr_feedthrough``)
     - two ``clk_fab`` stages each way
     - 700
   * - Spare clusters (``pyr_spare_cluster``)
     - cells for metal-only changes
     - 2,420 (220 clusters of 11)

The planned counts are estimates and add up to 32,000 to 32,600 at two lanes. SRAMs, clock
gates and synchronizers sit behind the wrappers ``pyr_sram_2p512x32``, ``pyr_clock_gate`` (on
sg13g2_slgcp_1), ``pyr_sync`` and ``pyr_reset_sync``.

Number of lanes
~~~~~~~~~~~~~~~

The requirements' sizing rule sets ``LANES`` (1 to 3) after the first synthesis to the value
whose cell count comes nearest 31,000. We synthesized RTL e06976f at each lane count (run
``synthesis``, runs/synthesis_lanes.rst) and took the frame figures from the scheduling model
(see "Scheduling model results" below). Logic cells leave out synthesis buffers, tie cells
and the SRAMs.

=====  ===========  ===============  ====================  ===================
LANES  Logic cells  Cell area (um2)  Frame cycles (model)  Input wait (model)
=====  ===========  ===============  ====================  ===================
1      29,976       485,954          1,683,180             1,399,251
2      38,478       578,024          1,054,663             0
3      43,454       632,194          1,052,203             0
=====  ===========  ===============  ====================  ===================

The second lane costs 8,500 cells and the third 5,000, against the 4,500 planned, so two lanes
fall well outside the band of 28,800 to 33,200 in which the plan kept them. On its own the
nearest-31,000 rule picks one lane. One lane, however, breaks two other requirements. The
input can no longer be taken at one pixel a cycle, since it waits 1,399,251 cycles of the
frame, and the frame takes 1,683,180 cycles against the specification's goal of 1,200,000.
``LANES`` therefore stays at 2, at about 38,500 logic cells. That is 24% over the planned
31,000 and well within sign-off's size limit of 1.5 times the 62,000 planned cells of the
specification's limits.

Line buffer
-----------

The line buffer holds four row slots of every source level in two bank groups. Group A
(SRAMs A0 to A3) holds levels 0 and 1, and group B (B0 to B3) holds levels 2 to 5. Level 6
is only sent out and is never stored. A word holds four consecutive pixels of one row, the
leftmost in bits 7:0. Row r of a level is kept in slot r mod 4, and slot s of every level of
a group lives in SRAM s of that group, at the level's base address plus the word index. So
the four rows that one vertical tap set needs are one word from each SRAM of the group, all
at the same address.

A level of width w needs ``ceil(w/4)`` words a slot. The bases are fixed for every frame
size, because a narrower frame only makes every level narrower.

=====  =====  ================  ===========  ============
Group  Level  Width at 1024     Words        Base
=====  =====  ================  ===========  ============
A      0      1024              256          0
A      1      813               204          256
B      2      646               162          0
B      3      513               129          162
B      4      408               102          291
B      5      324               81           393
=====  =====  ================  ===========  ============

Group A uses 460 of its 512 words and group B 474. Note that level 3 needs 129 words and
not 128, so level 4 starts at 291.

Port B of every SRAM is the filter's read port and port A its write port. In group A the
input writer and the level-1 write-back share port A, and the write-back goes first,
because the input writer has a skid buffer behind it and the write-back has none. The byte
masks are tied to all ones, the BIST inputs are tied off, and ``A_DLY`` and ``B_DLY`` are
tied to 1.

The store must keep three rules:

- A slot is rewritten while the filter still reads the old row in it. The writer must stay
  at least one word behind the last read of that row, so every word is read before it is
  overwritten.
- The per-row coefficient set gives each SRAM of the group its own read enable. A slot that
  carries no tap of the row, which happens at the top and bottom edges where taps are
  clamped, keeps its ``B_MEN`` low, and its filter input is forced to zero just after the
  capture register. An unwritten word then never reaches the multipliers. We leave the
  capture register itself loading the SRAM output every cycle, because a gate in front of
  it would sit on the 6.6 ns read path.
- A read and a write of the same address in one cycle never happen, because the SRAM does
  not resolve them. The two rules above are enough for this, and the SRAM wrapper asserts
  it.

The row clamping is folded into the per-row set, so a slot that holds a repeated edge row
carries the sum of the coefficients of the taps that use it. At the last row of a level
three taps can land on one row (for example output row 812 of level 1 takes source rows
1022, 1023, 1023 and 1023), so a folded coefficient ranges from -768 to 765 and needs
11 bits signed.

Filter
------

The vertical filter reads one word from each SRAM of a group every cycle and makes four
intermediate columns a cycle. Its coefficients stay fixed for a whole output row, so the
per-row set is prepared once when the row starts, with the slot rotation and the edge
clamping already folded in. The read data path therefore has no multiplexer. The words
leave the capture registers in the SRAM channels and are registered once more beside the
column sums, together with the row's coefficient set, so that the wire from a channel to the
filter has a cycle of its own. The filter
needs only 1.26 intermediate columns for every output pixel, which is 2.52 columns a cycle
at two lanes and 3.78 at three, both within the four that a word gives.

Each horizontal lane makes one output pixel a cycle. It picks its four taps from a window of
intermediate columns and its coefficients from the 16-phase table. The 4-tap sum is
registered whole, 21 bits with nine fraction bits, and rounding, increment and clamping to
8 bits form a stage of their own. That stage keeps at least 1 ns of setup slack in
stepping A.

The lane already forms the terms that half-to-even rounding needs, in cells that synthesis
keeps: the guard bit (bit 8), the last bit of the result (bit 9) and a sticky OR of bits 7
to 0. The increment is guard AND (last OR sticky OR ``halfup``), where ``halfup`` comes from
a tie-high cell in stepping A. Stepping B moves that one input to a tie-low cell, which is
half-to-even with no other change to the datapath.

The arbiter serves one output row at a time. A level is ready when the source rows of its
next output row are complete in the store above it, and, for levels 1 to 5, a slot is free in
its own store. A row of levels 2 to 6 may start as soon as its bottom source row is granted,
because its reads of that row wait word by word behind the write-back. The writer of level-0
row r overwrites row r - 4 in slot r mod 4, so it waits while a level-1 row still reads that
row. Each level-0 row end therefore needs the next level-1 row to start soon after.

The first rule we had started a row of levels 2 to 6 only if it would finish before the
level-0 row in progress ends, and granted level 1 first. That rule stalls the input at widths
below 1024 (*Pyramid engine design review*, R11). In the scheduling model at two lanes it
costs 133,837 cycles of input wait at 640 x 1024 and 77,242 at 1024 x 1024. The policy below
was settled in the scheduling model ``model/schedule.py``, where it gives zero input wait at
two lanes for every width, and ``pyr_row_arbiter`` builds the same policy. On the RTL,
frames 32 and 36 pixels wide are still held off for a few cycles a frame (see "Scheduling
model results").

Row arbiter policy
~~~~~~~~~~~~~~~~~~

The cost of a row is its lane cycles, ``ceil(w/LANES)`` for a row of width w. The deadline is
the number of cycles until the input writer needs level 1's next row at one pixel a cycle,
counted from the writer's row and word. It is zero once the writer already waits, and no
deadline applies while that row lies more than three input rows ahead. The arbiter picks the
next row in this order:

1. Level 1, whenever its next row is ready.
2. If level 1 has no free slot, the rows it waits for form a chain up the levels (a level-2
   row must free level 1's slot, and it may in turn wait for a level-3 row). The lowest level
   of the chain that has a free slot is the chain's head, and it goes next as soon as its
   source rows are ready, whatever it costs.
3. Otherwise a ready row of levels 2 to 6 may go if its cost fits the room left before the
   deadline. The room is the deadline plus a slack of 10 cycles, less the lane cycles already
   granted but not yet issued, and less the chain head's cost when there is a chain. Among
   the rows that fit, one whose level below is waiting for the slot it will free goes first.
   Otherwise the lowest level that fits goes.

If no row qualifies, the filter idles until one does. The slack lets a level-1 row start up
to 10 cycles after the writer first needs its slot, while the writer's 8-beat skid buffer
holds the input. Note that the policy needs the backlog of granted lane cycles, because the
next row is decided while the current row is still being read and filtered.

The grant, the granted level's phase update and the next bank addresses form a loop that
closes in two cycles, with a register after the grant. To keep that loop to two cycles, the
deadline and the policy terms (level 1 ready, chain head ready, rows that fit, rows that
free a slot below) are registered one cycle before the grant, from state that no grant in
flight can change by then. At most one grant is made every two cycles, and the next row is
decided while the current row's last reads are issued, so the reads of one row follow those
of the row before without a gap.

Throughput
----------

At two lanes a row of width w takes ``ceil(w/2)`` lane cycles. Over a 1024 x 1024 frame that
is 840,392 cycles against 1,048,576 input cycles, so the filter keeps up with the input on
average. During the input, 812 of the 1,024 input rows each complete a level-1 row of 407
cycles, and levels 2 to 6 need about 500 cycles for every input row on average, so the
arbiter has little idle time to spare. We first allowed about 10 cycles a row for the loop
and pipeline refill, about 870,000 cycles in all. The arbiter now decides the next row while
the current one is still read, so the rows follow each other with no bubble and the model's
lane cycles are exactly the 840,392. At one lane the frame needs 1,679,458 lane cycles, more
than the input's 1,048,576, so the input is held off and runs at about one pixel every 1.6
cycles in the model. At three lanes the filter needs 560,250 lane cycles.

A new frame starts only after every level of the previous frame has finished, that is after
the last level-6 beat of the frame is sent. The first beat of the next frame waits in the
input skid buffer, and ``s_axis_tready`` goes low once the buffer is full. This keeps the
bottom rows of one frame and the top rows of the next out of the same slots. The gap between
frames is therefore the tail after the last input row.

Scheduling model results
~~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from ``python3 model/schedule.py`` at commit f9777fd, which models
the policy above with the RTL's main pipeline figures (8-beat input skid buffer, 10 cycles
of slack, 8-word column buffer). It does not reproduce the RTL cycle for cycle, as the
narrow frames below show. The source offers a beat every four cycles. Frame cycles run
from the first accepted pixel to the last level-6 beat, and the tail from the end of the last
input row to that beat.

.. list-table:: Scheduling model, input at one pixel a cycle
   :header-rows: 1

   * - Case
     - Frame cycles
     - Input wait cycles
     - Tail cycles
   * - 1024 x 1024, LANES 1
     - 1,683,180
     - 1,399,251
     - 14,575
   * - 1024 x 1024, LANES 2
     - 1,054,663
     - 0
     - 6,088
   * - 1024 x 1024, LANES 3
     - 1,052,203
     - 0
     - 3,628
   * - Widths 32 to 1024 in steps of 4, height 1024, LANES 2 (worst width, 1024)
     - 1,054,663
     - 0 at every one of the 249 widths
     - 6,088

The tail grows with the width, from 299 cycles at 32 wide to 6,088 at 1024 wide. The
testbench measures the same frame in its run ``workload``, which prints ``FIGURE frame_cycles
1054664``, one cycle more than the model, with zero refused input cycles and ``STALL_COUNT``
at 0. That is 12% inside the specification's 1,200,000 cycles.

Zero input wait at every width is the model's figure. The RTL of steppings A and B was
simulated outside the bench's runs with the output always ready and a source that offers a
beat every four cycles and, once it has fallen behind, offers each beat as soon as the one
before is taken. At two lanes every width from 40 to 1024 at height 1024 is never held off.
Width 32 is held off for up to 7 cycles a frame at heights 276 to 1024, and never below, and
width 36 for at most 1 cycle a frame (36 x 1024). At three lanes a 32 x 512 frame is held
off for 4 cycles. The model gives 0 for each of these frames.

The 32 x 512 frame at two lanes shows the cause. It is held off for 7 cycles, in five runs
of 1 to 3 cycles, one in input row 276 and four in input row 439. A level-6 row is granted
when the writer's deadline is 4 cycles away. Its reads wait 13 cycles behind the write-back
of its bottom source row, and the next level-1 row can only be granted behind it. That row
starts reading 29 cycles after the writer first needs its slot, against the policy's 10
cycles of slack, and the 8-beat skid buffer fills. Every pixel of every level is still
right, and nothing is lost.

Floorplan
---------

The outline was fixed at RTL freeze (commit 7708444, see the README) from the synthesized
area of the frozen RTL. It differs from the one of the first placement (run ``place``,
runs/place_two_lanes.rst, RTL e06976f) by one site in width.

The eight SRAMs measure 685.49 x 219.77 um each, which is 1,205,201 um2 together. The core
was sized from the synthesized cells without synthesis buffers, since repair adds its own
later, and the SRAMs. At RTL freeze the cells come to 576,907 um2, so the total is
1,782,108 um2, and at the starting utilization of 52% and about 1.6:1 that gives these figures:

=================================  ==============================  ==============================
Figure                             First placement                 RTL freeze (sign-off build 12)
=================================  ==============================  ==============================
Die                                2351.04 x 1481.76 um (1.59:1)   2350.56 x 1481.76 um (1.59:1)
Die area                           3,483,677 um2                   3,482,966 um2
Core                               2342.40 x 1466.64 um            2341.92 x 1466.64 um
Utilization at the start           51.9%                           51.9%
Utilization after placement        57% (745,407 um2 of cells)      57% (749,806 um2 of cells)
Utilization at sign-off                                            60.1% (860,381 um2 of cells)
=================================  ==============================  ==============================

Utilization rises to 53% once tie cells are split, to 55% with the scan flops and to 57%
with the port buffers and repair.

Since RTL freeze the flow keeps that core (``OUTLINE_CORE``) and only measures the netlist
against it, because the die is one of the specification's limits. The register stage that
the vertical filter gained after the freeze adds about 8,700 um2 of cells, which takes the
starting utilization from 51.9% to 52.1% (1,790,842 um2 in run ``clock branches``).

Group A stands as a stack on the west side and group B on the east side. Each stack is two
pairs of SRAMs. In a pair the upper SRAM is in R0 and the lower in MX, so their pin edges
face a common channel of 80 um, and a pair is 2 x 219.77 + 80 = 519.54 um high. The two
pairs stand back to back with a 20 um gap, which is blocked to cells, so a stack is
1,059.08 um high. It is centred in the core height, which leaves a band of about 204 um
above and below it. A column of rows 40 um wide between each stack and the core edge holds
the port buffers and the feedthrough registers. Every SRAM keeps a halo of 5 um at its sides
and 8 um above and below. Between the stacks that leaves
2,342.40 - 2 x (40 + 5) - 2 x 685.49 = 881 um, or 871 um of rows inside the inner halos.
Soft blockages over the last 40 um of each channel mouth keep the placer from packing the
cells where the read buses leave the channels.

The engine's logic fills the central region and the bands above and below the stacks. The
input writer sits at the north-west of the centre, near group A and the pixel pins. The
register block sits at the north-east, near the APB pins, the packer at the south, and the
filter between them. Read capture registers and write-data drivers are placed in the
channels beside their SRAM pins, and the read buses leave through the channel mouths that
face the centre.

The feedthrough's 147 eastbound wires and its credit run on Metal5 over the SRAM bodies of
both stacks, between the macro-grid straps, in a corridor at the height of the gap between
the pairs. The 148 wires need 62 um of Metal5 tracks at the 0.42 um pitch. The first
stage sits in the west column and the second in the east column. The credit runs the other
way, with its first stage (``east_stage_credit``) in the east column and its second
(``west_stage_credit``) in the west column. The feedthrough crosses only the central region on Metal5, and leaves
the channels to the line-buffer buses.

Pins
~~~~

Pins are placed by ``flow/scripts/pins.tcl`` by port prefix. North and south pins are on
Metal4 at a 2.4 um pitch, west and east pins on Metal3 at 3.78 um, one row a pin, so that
each port's delay cell, buffer and register stand beside its pin (runs/pin_pitch.rst). The script writes the
order to ``flow/pin_order.csv``, and the integration notes summarize it.

=====  ===========================================================  ====
Edge   Ports                                                        Pins
=====  ===========================================================  ====
North  ``s_axis_*`` (36), ``apb_*`` (81), ``clk_core``,             147
       ``rst_core_n``, ``pclk``, ``presetn``, ``scan_*`` (26)
South  ``m_axis_*``                                                 78
West   ``ftw_*`` (147), ``clk_fab``, ``rst_fab_n``                  149
East   ``fte_*``                                                    147
=====  ===========================================================  ====

Clock tree
----------

The ``clk_core`` tree is rooted at the ``clk_core`` pin on the north edge, with a fanout of
at most 8, which is the default limit of the kit's Liberty. The SDC limits clock-path
transition to 250 ps. The tree meets that at the slow corner in both modes, and a project
script measures it at every clock-tree pin, corner and mode on the final layout. A buffer
tree built for 150 ps at the typical corner reads about 230 ps at the slow corner (estimate
from the buffers' Liberty), so the tree is built for 150 ps at typical, which is also the
sign-off limit there. The tree builder places its buffers over the SRAMs as well (they are legalized into the
nearest channel), which keeps branch wires short. Entry buffers every 300 um lead from each
clock port towards the centre of its sinks, and every clock gate is moved to the centre of
its registers before the tree, because ``sg13g2_slgcp_1`` drives a long wire poorly.

The tree on the placement of RTL 1f16a51 (run ``clock tree final``, runs/clock_tree.rst) gave
these figures at the slow corner. They rest on placement parasitics, so they are estimates
until the routed layout is measured.

==========================================  ===================
Figure                                      Final tree
==========================================  ===================
Worst clock-pin slew                        231 ps
Clock nets over 250 ps or over fanout 8     0
``clk_core`` free register leaves           2.382 to 2.909 ns
``clk_fab`` leaf spread                     86 ps
SRAM clock lead on the register mean        0.39 to 0.56 ns
Setup and hold slack, slow corner           +0.042 and +0.034 ns
Hold slack, fast corner                     +0.030 ns
==========================================  ===================

Two SRAMs of group B lead by 0.56 ns, near the top of the window.

The final tree gives every SRAM channel and every edge column a branch buffer of its own at
the region's mouth (``flow/scripts/clock_branches.tcl``), so no clock net joins sinks on two
sides of a stack. The columns are fed along a channel by a chain of buffers, and clk_fab
reaches both columns from the die centre by two equal chains. After global routing, any clock
load over the slew that the tree is built for moves to a buffer halfway along its branch
(``flow/scripts/grt_repair.tcl``). On the final layout of sign-off build 16 the register
leaves of ``clk_core`` span 2.153 to 2.561 ns at the slow corner, those of ``clk_fab`` 2.069
to 2.109 ns, the SRAM clocks lead by 0.404 to 0.501 ns, and the worst clock-tree pin reads
148.6 ps, or 148.7 ps on the routed layout before the ECO stage. With the edge pins at
2.52 um, build 14's west column had no vertical track left, its clock branch detoured past
the SRAM stack and its halfway buffer read 382.3 ps before the ECO stage
(runs/long_wires.rst). The pins now stand one row apart (runs/pin_pitch.rst).

The SRAM clock pins are clocked 0.3 to 0.6 ns ahead of the register leaves. An early SRAM
clock adds its advance to the read path, which is the tightest path of the block because the
SRAM's clock-to-output is 6.6 ns at the slow corner. It also takes the same amount off the
SRAM's input hold, which is up to about 1.0 ns at the slow corner. The address and write
data paths can afford the advance, because the SRAM's input setup is negative. We stop at
0.6 ns because beyond that the hold no longer needs the help and the skew gets harder to
hold at the fast corner.

Clock gates sit on the input writer and write-back registers and on each level's state,
which is idle while another level is served. Their test enable is ``scan_en``, so every gate
passes the clock during shift. ``clk_fab`` and ``pclk`` are small trees with no gates.

Power grid
----------

The grid has Metal1 rails under the standard-cell rows, Metal5 horizontal straps, and
TopMetal1 vertical straps, which are the block's supply pins. TopMetal2 is left to the chip,
so the block draws no TopMetal2 shape at all, and the kit's spacing rule for wide TopMetal2
lines does not arise in the block.

==========================  ==============================================================
Layer                       Straps
==========================  ==============================================================
Metal5, core                VDD and VSS pairs, 1 um wide, every 98.28 um (26 rows), each
                            strap midway between two rails
Metal5, over each SRAM      three pairs crossing the SRAM's Metal4 supply pins, at least
                            49 um from both long edges of the SRAM
TopMetal1                   VDD and VSS straps, 2.2 um wide, the full core height, VDD at
                            x = 24.22 + k x 76.75 um and VSS 4.2 um west of each VDD
==========================  ==============================================================

A Metal5 strap sitting over a rail or right beside it leaves that rail with no via stack up
to TopMetal1, so the core straps stand midway between two rails (runs/power_grid_channels.rst).
The 80 um band round the gap between the SRAM pairs carries no Metal5 strap, because the
feedthrough corridor runs there. The TopMetal1 pitch is derived from the core width so that a
pair lands in the middle of both edge columns, whose rows the SRAM stacks cut off from the
rest. The floorplan step writes the TopMetal1 straps to ``flow/supply_pins.csv``.

Static IR drop is at most 3% of the supply on each rail. The analysis feeds the grid where
the chip's TopMetal2 straps will cross the block's TopMetal1 pins, at the pitch that the
integration notes state, so the 3% is the drop inside the block and the chip's own grid
adds to it from its share. On the final layout of sign-off build 16 it reads 0.25% on VDD and
0.13% on VSS.

Scan
----

Every flop is a scan flop. Chains stay within one clock domain, so no lockup latch is
needed, and are stitched by location with both ends near the north edge, where the scan
pins are. No chain ends on the first stage of a synchronizer. In run ``place`` the flow
replaced 5,837 flops with scan flops and split them as follows:

======  ============  ======================
Chains  Clock         Flops a chain
======  ============  ======================
0 to 9  ``clk_core``  about 540
10      ``clk_fab``   294
11      ``pclk``      127
======  ============  ======================

The spare flops sit in core chains. The clock gates pass the clock when ``scan_en`` is 1, and
``scan_mode`` hands every reset pin straight through its synchronizer.

Spare cells
-----------

Every logic cell must have a spare of each kind within 100 um, measured as the straight-line
distance between cell centres on the final placement. A logic cell is any cell with a signal
output outside the spare clusters, tie cells and clock buffers included.

Each cluster (``pyr_spare_cluster``) holds the same 11 cells, 136 um2 in all:

=====================  =====  =================================================
Cell                   Count  Use
=====================  =====  =================================================
sg13g2_inv_2           2      inverter
sg13g2_nand2_1         2      NAND2
sg13g2_nor2_1          2      NOR2
sg13g2_a21oi_1         1      AOI21
sg13g2_o21ai_1         1      OAI21
sg13g2_mux2_1          1      MUX2
sg13g2_dfrbpq_1        1      flop with D tied low, on ``clk_core``, which the
                              flow turns into a scan flop in a core chain
sg13g2_tielo           1      ties every spare input low
=====================  =====  =================================================

The spare script of the floorplan step lays a 120 um grid of clusters over every row,
channels and edge columns included, and then adds a cluster at the worst point until every
point of every row, sampled every 8 um, is within 94 um of each kind. The 8 um lattice can
miss a point by up to 5.7 um, which the 6 um between 94 and 100 um covers. Spare cells are
fixed before global placement and never move, so legalization needs no room. On the first
placement's outline the grid needs 199 clusters (runs/spare_grid.rst). The RTL has 220, which left
room for the outline of RTL freeze, one site narrower.

In run ``place``, with 200 clusters, the worst distance from a logic cell to a spare of any
kind was 91.6 um and the spares were 4.0% of the cell area, against the 2% that the
requirements ask for. With 220 clusters the share comes to about 4.4% (estimate). The area
share counts only the spare kinds, against every standard cell but fill and decap. The
project's ``spares`` script measures both figures on the final layout (*Own checks*).

Stepping B
----------

Stepping B makes two changes with spare cells and metal only. No cell is placed or moved,
each change is at most 30 gates, and a GDS XOR of B against A shows no change below Metal1.
Only the changed nets are routed again. A second router session holds every other net as
fixed wiring, and where a held net blocks the route at a pin, that net alone is released and
routed with them.

1. Half-to-even rounding in the horizontal lanes. A already forms guard, last and sticky,
   and B moves the ``halfup`` input of each lane from its tie-high net to a tie-low net. A
   project script times A's routed netlist with that input cut, so that B's paths are known
   to meet timing before B is built.
2. The sticky ``STATUS.INPUT_OVERRUN`` bit. A reserves the bit position, and its status read
   path and the synchronized write-one clear carry every bit. In B a spare flop near the
   input writer holds the bit, set when the input is held off with data pending, with a few
   spare gates for its set and clear.

The overrun bit follows the other status flags. Its set is the core's ``input_held``, the
same signal that ``STALL_COUNT`` counts, and its clear is a carried-out write of 1 to bit 5
of ``STATUS``. When both come in one cycle the set wins, so a held cycle that meets a clear
still shows. Note that software can only clear the bit once the hold is over. A write of 1
while the input is still held off leaves it set. The synchronized ``rst_core_n`` clears it.
The spare flops are asynchronous-reset flops on that reset, on ``clk_core`` leaves and in
the scan chains, so the flop that B uses needs no new reset or clock wiring and stays in
its chain.

B's RTL is A's RTL with the patches in ``eco/`` applied to a copy (``make stepping-b-rtl``
writes it to ``build/pyr_top_b/src``). In ``pyr_horizontal_lane`` the kept ``u_round_tie``
becomes a tie-low cell, and ``u_round_any`` and ``u_increment`` stay as they are. In
``pyr_core_regs`` the register ``status_overrun`` takes the place of the kept tie cell
``u_overrun_tie``::

    status_overrun <= (status_overrun && !overrun_clear) || input_held;

A third patch adds the bench's checks of the overrun bit. B is proved equivalent to the
patched RTL and meets every target of A except the spare-cell figures.

Speed grade at 133 MHz
----------------------

The speed grade ``pyr_top_133`` is stepping A closed at a ``clk_core`` period of 7.5 ns
(133.3 MHz), so that the chip can take it in A's place without a change to the floorplan.
It has A's function, outline, core, pins, pin order, SRAM places, power grid and spare
clusters, and B's two hooks (the lanes' rounding tie and the reserved status bit) stay as
in A. ``clk_fab`` and ``pclk`` keep their periods, and every clock shifts at 40 ns as in A.
The port budgets are A's, because the neighbours' wires and pins do not get shorter with
the clock. A frame still takes at most 1.2 million cycles at two lanes, which is 9.0 ms at
133 MHz.

==============  ==========================  ============================================
Clock           Functional period           Setup / hold uncertainty
==============  ==========================  ============================================
``clk_core``    7.5 ns (133.3 MHz)          250 / 50 ps
``clk_fab``     10.0 ns                     300 / 50 ps
``pclk``        20.0 ns                     600 / 50 ps
==============  ==========================  ============================================

Uncertainty and the 5% derates do not scale with the period, so every ``clk_core`` path
loses exactly 0.833 ns against A. In A's sign-off setup report at the slow corner, 21
``clk_core`` endpoints had less than 0.9 ns of slack, and those make the grade's first work
list: the arbiter's fit and blocking terms (+0.445 to +0.657 ns, all from a level's row
count), the vertical filter's column sums (+0.663 to +0.862 ns), the line buffer's capture
registers behind SRAMs 0 and 1 (+0.774 to +0.784 ns) and the arbiter's advanced row position
(+0.859 and +0.890 ns).

The grade's sources are A's RTL with the patches in ``grade/`` applied to a copy (``make
grade-rtl`` writes it to ``build/pyr_top_133/src``). A patch changes the logic for timing
only. It keeps every register and its value in every cycle, and so every behaviour that the
interface gives at the ports and registers, and the arbiter loop stays within two cycles.

1. The arbiter's room term. In A, a level's row count decides the chain head, the chain head
   selects a cost that is taken off the room, and the room is compared with each level's
   cost, all in one cycle. The deadline, the backlog and the costs are registers that no row
   count feeds, so the patch compares each level's cost with the room for every possible
   chain head beside the slot terms, and the chain head only selects the result.
   ``tests/grade/run.sh`` proves the patched arbiter equal to A's register for register at
   one, two and three lanes.

The SRAM read needs about 7.8 ns with uncertainty (6.93 ns from ``B_CLK`` to ``B_DOUT`` at
the slow corner with the late derate, then wire and the capture register's setup). At
7.5 ns the SRAM clock must therefore lead its own capture registers by at least 0.5 ns at the
slow corner, with the derates on the two unshared clock branches counted. The grade's clock
step hangs every SRAM on the tree as in A and then moves it to an earlier tree net until its
lead against its earliest own capture register, early derate against late, is at least
0.6 ns (target 0.75 ns). The lead only helps the SRAM's inputs, whose setup is negative and
whose address and data keep more than 5 ns.

The constraints are A's with every figure that comes from the core period derived again.
The reset wire and the register handshake are bounded to one core period less its setup
uncertainty, rounded down to the half nanosecond, which is 7.0 ns (A has 8.0 ns from
8.333 ns). The handshake's held data are read at least two synchronizer cycles after they
settle, so the bound keeps them well ahead of their qualifier at either period.

Timing budgets
--------------

The budgets are for the slow corner (1.08 V, 125 C) with 5% OCV.

=================================  ==========================================================
Path                               Budget and derivation
=================================  ==========================================================
SRAM read to capture register      8.333 - 6.6 x 1.05 - 0.25 = 1.15 ns for setup and under
                                   50 um of wire, plus the 0.3 to 0.6 ns advance of the SRAM
                                   clock as margin
Into the SRAM                      setup is negative, hold up to about 1.0 ns, paid by the
                                   early SRAM clock and delay cells in the channels
Capture register to filter         one full stage for up to 1 mm of wire, with only the slot
                                   select on it, into the filter's word register
Arbiter loop                       two stages
Horizontal lane                    tap select, multiply, sum, round and clamp over four or
                                   five stages, with the rounding stage 1 ns clear in A
Pixel input                        8.333 - 3.3 - 0.25 = 4.8 ns inside
Pyramid output                     8.333 - 3.75 - 0.25 = 4.3 ns inside
APB                                20.0 - 7.0 - 0.6 = 12.4 ns inside
Feedthrough ports                  10.0 - 5.0 - 0.3 = 4.7 ns inside
Feedthrough stage to stage         10.0 - 0.3 = 9.7 ns for about 2.3 mm of Metal5
=================================  ==========================================================

Every functional input but ``m_axis_tready`` goes straight into a flip-flop, and every
functional output comes straight from one. In the output packer ``m_axis_tready`` forms
take (``m_axis_tvalid`` and ``m_axis_tready``) and load (not ``m_axis_tvalid``, or take),
which drive ``m_axis_tvalid``, the skid flag and the enables of the output and skid clock
gates. These paths are timed against the 3.75 ns budget. Every stage keeps about 1 ns of its
period after synthesis for scan multiplexers, wire and OCV.

Constraints
~~~~~~~~~~~

The SDC has one file for each mode, arranged by clock and interface. These exceptions and
special budgets are the ones that a reader would not expect:

- ``rst_core_n`` and ``presetn`` have an input delay of 0 on their own clock and a
  ``set_max_delay`` of 8.0 ns with ``-ignore_clock_latency``, with hold on them set false.
  They are asserted asynchronously and released through a synchronizer, so only the delay of
  the raw net to every flop it reaches needs a bound.
- ``rst_fab_n`` is an ordinary ``clk_fab`` input with a 5.0 ns budget, because the fabric
  releases it synchronously to ``clk_fab``.
- Paths between ``pclk`` and ``clk_core`` are bounded at 8.0 ns in both directions, with hold
  set false. They are the held address, data and response of the register handshake, which
  are stable for several cycles of both clocks before they are read.
- In shift mode every port has a 10 ns budget, a quarter of the 40 ns period.
- Every reader of the functional SDC holds ``scan_en`` and ``scan_mode`` at 0, except the
  flow, which sets ``PYR_TEST_FREE`` and leaves them free so that the shift paths stay timed
  and get hold repair.

Placed timing
~~~~~~~~~~~~~

Run ``place`` (runs/place_two_lanes.rst) timed the placed design at the slow corner in
functional mode with the SDC's 5% OCV and ideal clocks. Setup closes with a worst slack of
+0.350 ns and no failing endpoint. The figures rest on placement parasitics and ideal clocks,
so they are estimates, and the routed figures are in the sign-off build records. Hold was
not timed at placement.

==================  ==========  ===============================================
Class               Slack (ns)  Worst path
==================  ==========  ===============================================
SRAM read           0.542       SRAM ``B_DOUT`` to the line buffer's capture register
SRAM write          5.771       read enable register to an SRAM ``B_MEN``
Arbiter loop        0.465       ``size_step`` to ``level_cost``
Lanes               1.155       the vertical filter's ``lane_phase`` to a lane's taps
Vertical filter     0.987       ``column_carry`` to the filter buffer
Input ports         2.209       ``m_axis_tready`` to the packer's TKEEP register
Output ports        3.700       the packer's TKEEP register to ``m_axis_tkeep``
==================  ==========  ===============================================

The worst path overall runs from a capture register in an SRAM channel to the vertical
filter's column sum, which is the channel-to-filter wire that the budget above gives a full
stage. On the first routed layouts that class missed setup at sign-off's parasitics, so the
filter now registers the words once more beside its sums (design review R15), and the
routed layouts of sign-off builds 13 and 14 meet setup before any ECO with +0.578 and +0.513 ns. The SRAM read keeps 0.54 ns before the clock tree builds the early SRAM clock. The
later placement of RTL 1f16a51 (run ``place feedthrough columns``) has a worst slack of
+0.463 ns, and the clock tree figures are given under "Clock tree".

Verification
------------

The self-checking top-level testbench (``tb/pyr_tb.sv``) is written from this specification
and the interface, by someone other than the RTL's author, and compares every pixel of every
level with the reference model. Its test images are a hash of x, y and a seed, which gives
noise for even seeds and a wrapping ramp for odd ones. ``tests/make_cases.py`` defines both
and writes the expected data into ``tests/cases``. Rows of a 1024 x 1024 frame are checked by
FNV-1a signatures instead of whole, to keep the expected data small.

Sign-off runs the twelve runs below in this order, short and broad ones first.

===============  ===========================================================================
Run              What it checks
===============  ===========================================================================
smoke            reset values, one frame with the source offering a beat every cycle, so
                 that the input is held off, ``FRAME_DONE``, ``FRAME_COUNT`` and the clear
registers        reset values, access types, unmapped addresses, the ``FRAME_SIZE`` range
                 check, coefficient sign extension, the ``STALL_COUNT`` clear
markers          TUSER in mid-frame, early and missing TLAST, beats outside a frame, a TUSER
                 beat waiting while ``ENABLE`` is 0, a short frame taking beats of the next,
                 ``ENABLE`` cleared in a frame, and a status bit set in the same cycle as its
                 write-one clear (the set wins)
coefficients     programmed tables at the 9-bit extremes, read back sign-extended, a write
                 while busy refused with PSLVERR
back_to_back     frames offered with no gap, the next TUSER beat waiting until every level has
                 finished, a size change during a frame, ``FRAME_DONE`` and ``FRAME_COUNT``
core_reset       ``rst_core_n`` alone in mid-frame at several phases, with APB accesses during
                 it, beats dropped up to the next TUSER, and an access in the first cycle after
                 release
apb_reset        ``presetn`` alone at every offset of a coefficient write, then again with
                 ``clk_core`` at 40 ns and a random idle APB bus, and while a frame runs, with an
                 access in the first cycle after release
reset_minimum    each reset at its minimum length, alone and together, from a random start
                 state, in each cycle of a handshake, and the release in test mode
feedthrough      latency of exactly two ``clk_fab`` cycles for beats and credits, a credit
                 count across ``rst_fab_n`` alone in mid-traffic, and a beat in the first cycle
                 after release
sizes            narrow and odd frames, widths that leave 1 to 7 pixels in a row's last beat,
                 TKEEP and the pixel count at every row end, and no input wait in the three
                 frames sent at one pixel a cycle (32 x 32, 640 x 32 and 36 x 64)
backpressure     the output stopped from a frame's start (the input must take four whole
                 level-0 rows before it waits), random and long ``m_axis_tready`` stalls, no
                 data lost
workload         a sustained 1024 x 1024 frame at one pixel a cycle with the default table,
                 every pixel of every level, zero input wait, ``FIGURE frame_cycles``, and the
                 activity for power
===============  ===========================================================================

A thirteenth run, counters, reaches the ends of the two counters, which no run can reach in
its time: ``FRAME_COUNT`` wraps after 65,536 frames and ``STALL_COUNT`` saturates after 16.7
million held cycles. The same bench is built with the define ``PYR_COUNTER_PRESET``, and the
run presets ``u_core_regs.frame_count`` and ``u_core_regs.stall_count`` by hierarchical
assignment near their ends. It then checks through APB reads that ``STALL_COUNT`` reads
0xFF_FFFF both 40 and 240 held cycles after a preset of 0xFF_FFF0, and that ``FRAME_COUNT``
goes from 0xFFFE to 0xFFFF and then to 0 with one frame each. It also clears
``STALL_COUNT`` from 0x80_0000 while the input is held in every cycle, so that the write and
a count meet in the cycle of the write. The counter must step from its count to 0 at that
edge, as the interface's rule (the write wins) says, and a later read must be no larger than
the held cycles since the write started. No netlist keeps those names, and sign-off's mutants check builds every bench it is
given on a flattened copy of the RTL without them, so the run cannot be one of sign-off's.
``tests/counters/run.sh`` builds it with Verilator on the RTL alone and runs it, in about two
minutes, nearly all of them the build. It was seen to fail on four wrong copies of
``pyr_core_regs``: a stall counter that wraps, one whose count wins over the write, one whose
write leaves the count of that cycle (it steps to 1), and a frame counter that saturates.

The same bench is built for stepping B with the define ``PYR_STEPPING_B``, which selects the
half-to-even expected data and expects ``STATUS.INPUT_OVERRUN`` where the input is held off.
B's bench patch adds checks of the overrun bit to two runs. In markers, one frame is held at
its last output beat while the next one waits behind it with the input held off, and the
output is let go a chosen number of cycles after an access starts. ``STALL_COUNT`` reads
find the release that puts the last held cycle into the cycle in which the access is carried
out, as ``FRAME_COUNT`` reads do for the frame end, and a write-one clear at that release
must leave the bit set. In core_reset the bit must read 1 after a reset with a beat
waiting, and 0 after a reset with the input idle.
The SRAM wrapper asserts that no word is read and written in one cycle and that no unknown
word is captured while enabled. Both assertions are disabled while the core reset is
asserted, through the wrapper's ``rst_n``. Note that the second one can only fail in a
four-state simulator. The bench runs in Verilator, which has two states, so it never fires
there. An unknown word that reaches a tap shows instead in the four-state check of
``tests/xcheck``, which samples the kept bytes of ``m_axis_tdata``.

These are the bench's results under ``signoff run signoff/pyr_top.toml`` with ``--only
design,bench`` (run ``tests_bench``), ``--only mutants`` (run ``tests_mutants``) and ``--only
coverage`` (run ``tests_coverage``), on the RTL of commit c67af9d with the SRAM wrapper's
reset input. Run counters is ``tests/counters/run.sh`` on the same RTL:

=============================  =========================================  ============
Figure                         Result                                     Sign-off bar
=============================  =========================================  ============
Twelve runs on the RTL         pass, 16.3 s of simulation
Run counters                   pass, 23 us simulated in 0.1 s
Mutants over all modules       29 of 30 caught                            26
Mutants in control logic       20 of 20 caught                            14
Line coverage                  99.58% (948 of 952)                        90%
Branch coverage                99.39% (327 of 329)                        90%
Frame cycles, run workload     1,054,665                                  1,200,000
Input wait, run workload       0 refused cycles, ``STALL_COUNT`` 0        0
=============================  =========================================  ============

Stepping B's bench ran on the patched RTL as ``signoff run signoff/pyr_top_b.toml`` with
``--only lock,design,bench`` (run ``b_bench``) and ``--only coverage`` (run ``b_coverage``):

=============================  =========================================  ============
Figure                         Result                                     Sign-off bar
=============================  =========================================  ============
Twelve runs on B's RTL         pass, 21.4 s of simulation
Frame cycles, run workload     1,054,665                                  1,200,000
Input wait, run workload       0 refused cycles                           0
Hold meets clear, run markers  last held cycle placed at a release 4
                               cycles after the access starts, bit kept
Line coverage                  99.58% (953 of 957)                        90%
Branch coverage                99.40% (329 of 331)                        90%
=============================  =========================================  ============

The new checks were each seen to fail on a wrong copy of B's RTL. With the clear winning
over the set, markers failed with "INPUT_OVERRUN set in the cycle of its write-one clear
reads 0 (delay 4)". With the overrun flop's reset removed, core_reset failed with "STATUS
after a core reset with the input idle (00c) reads 00000020". With A's tie-high rounding
cell, smoke and sizes failed at the first pixel that rounds differently ("level 2 row 0
pixel 29 of frame 64 x 48: got 13, expected 12"). Mutants were not run on B. Its RTL differs
from A's only in the two RTL patches, and CI runs lock, design and bench for B.

The one surviving mutant holds bit 2 of ``advanced_middle`` at 0 in the compare
``advanced_middle == 0`` of the top-limit logic of ``pyr_row_arbiter``, so the compare is
also true for a middle row of 4. It only matters for an output row whose middle source row m
is 4, whose top limit would be 4 instead of 7. With m = floor(j x 82575 / 65536), rows j = 3
and 4 give 3 and 5, so m = 4 never occurs and no test can catch the mutant. It stays listed
as a survivor for that reason.

``tests/formal/run.sh`` proves this on the RTL. It binds a checker into the arbiter and
asserts that whenever a level takes its next row from the advanced registers, which is the
only place where the top limit's compare is used, the middle row is not 4. The arbiter is
taken alone, with ``scan_en`` at 0 and every other input free but for what the input writer
guarantees: ``frame_height`` is 32 to 1024 from a frame's start until every row is granted,
and a frame starts only while no frame is active and no grant is in flight. The clock gates
are the latch models of the scan check. Twelve more assertions, and eight for each level,
make the property inductive. Among them, each level's position is its row times 82,575, a
level's row stays below its height until it finishes, and the heights are 10 to 813 once
worked out. They are proved with it. The proof is k-induction over 8 steps (4 ``clk_core``
cycles) with sby and smtbmc on z3, and it passed in 14 minutes on one core. On a copy of the
arbiter whose levels start a frame at source row 3 instead of 0, the base case failed at
step 3, and a bounded run of the target alone failed at step 7. Sign-off's own proof of the
mutant starts from zeros over the whole design and does not decide within its time, so the
mutant stays a survivor there.

The coverage gaps are in the spill paths of ``pyr_output_packer`` and ``pyr_write_back``.

Run counters reaches the ends of ``FRAME_COUNT`` and ``STALL_COUNT`` only from preset values,
on the RTL. The proofs of ``tests/formal`` reach both from reset (runs/formal_counters.rst),
and they run outside CI.

Gate-level runs of the synthesized and final netlists of the current RTL pass in sign-off
build 16, for both steppings, and so do the mutants of B's patched RTL (29 of 30, 20 of 20).

Sign-off judges the bench on RTL and netlists, coverage, mutants, equivalence, crossings,
timing, layout and IR drop. The project's own scripts cover the rest (*Own checks*), and
every one of them passes on both steppings' final layouts in sign-off build 16.

==========================================  ==================================================
Script                                      Checks
==========================================  ==================================================
``python3 model/pyramid.py --selftest``     the model against hand-worked cases
``python3 model/coefficients.py --check``   the default package against the model
``python3 model/schedule.py``               frame cycles, input wait and tail per lane count
                                            and width
``scripts/checks/clock_slew``               clock-path slew at every clock-tree pin, at each
                                            corner and mode, against 250 ps
``scripts/checks/clock_report``             insertion delay, skew and the SRAM clock lead of
                                            0.3 to 0.6 ns at the slow corner
``scripts/checks/spares``                   distance from every logic cell to a spare of each
                                            kind, and the spare area share
``scripts/checks/rounding_hook``            timing of A with the ``halfup`` input cut
``scripts/checks/gds_layers``               nothing on TopMetal2, and TopMetal1 only on supply
                                            nets
``scripts/checks/scan_shift``               a shift simulation through every chain
``tests/xcheck``                            a four-state Icarus simulation in which no control
                                            output is unknown after reset
``tests/counters/run.sh``                   run counters of the bench, on the RTL
``tests/formal/run.sh``                     the proof that no row of the arbiter has middle
                                            source row 4 where the top limit's compare is used,
                                            the counter proofs, and the input writer's frame
                                            start with the engine's proof that ``frame_done``
                                            comes only with the arbiter idle
``scripts/check_floorplan.tcl``             utilization, halos, pin sides and order, macro
                                            orientation, chains and routing layers of the
                                            placed design
==========================================  ==================================================
