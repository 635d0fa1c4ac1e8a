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

What a reset of one domain alone does is stated in *Pyramid engine interface*, section
"Clocks and resets".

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
     - 1,600 to 2,200

The cell counts are estimates, and add up to 32,000 to 32,600 at two lanes. The number of
horizontal lanes (``LANES``, 1 to 3) is set after the first synthesis to the value whose
count comes nearest 31,000, as the requirements' sizing rule says. A lane is about 4,500
cells, so two lanes are chosen for any first count between about 28,800 and 33,200. If the
rule picks one lane, the throughput goal is judged again before the flow goes on. SRAMs,
clock gates and synchronizers sit behind the wrappers ``pyr_sram_2p512x32``,
``pyr_clock_gate`` (on sg13g2_slgcp_1), ``pyr_sync`` and ``pyr_reset_sync``.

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
  clamped, keeps its ``B_MEN`` low and its capture register at zero. An unwritten word then
  never reaches the multipliers.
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
clamping already folded in. The read data path therefore has no multiplexer. The filter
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

The arbiter serves one output row at a time. A level is ready when the four source rows of
its next output row are complete in the store above it, and, for levels 1 to 5, a slot is
free in its own store. The writer of level-0 row r+1 reuses the slot of the top tap of the
level-1 row that row r completes, so that level-1 row must start as row r ends. The first
rule we had started a row of levels 2 to 6 only if it would finish before the level-0 row
in progress ends, and granted level 1 first at each level-0 row end. That rule stalls the
input at some widths below 1024 (*Pyramid engine design review*, R11), so the arbiter's
policy is settled in the scheduling model ``model/schedule.py`` before its RTL is written,
with zero input wait at two lanes for every frame width as its target. The RTL builds the
same policy.

The grant, the granted level's phase update and the next bank addresses form a loop that
closes in two cycles, with a register after the grant. The bubble between rows is then at
most two cycles. The input writer's skid buffer of at least four beats absorbs the cycles
of a grant.

Throughput
----------

At two lanes a row of width w takes ``ceil(w/2)`` filter cycles. Over a 1024 x 1024 frame
that is 840,392 cycles, and with about 10 cycles a row for the loop and pipeline refill
(2,962 rows) it comes to about 870,000, against 1,048,576 input cycles. The filter can
therefore keep up with the input on average, which leaves about 151,000 of the 1.2 million
cycles that the requirements allow for the tail after the last input row. During the input,
812 of the 1,024 input rows each complete a level-1 row of about 417 cycles, and levels 2
to 6 need about 520 cycles for every input row on average, so the arbiter has little idle
time to spare. At one lane the same frame needs about
1,709,000 filter cycles, so the input is held off, and the requirements give the resulting
rate as one pixel every 1.9 cycles. At three lanes the filter needs about 590,000 cycles.

A new frame starts only after every level of the previous frame has finished. The first
beat of the next frame waits, and ``s_axis_tready`` goes low once the input skid buffer is
full. This keeps the bottom rows of one frame and the top rows of the next out of the same
slots.

The scheduling model reports the figures below for the policy that the RTL builds. Frame
cycles run from the first accepted pixel to the last level-6 beat.

.. list-table:: Scheduling model results (to be entered from ``python3 model/schedule.py``)
   :header-rows: 1

   * - Case
     - Frame cycles
     - Input wait cycles
     - Tail cycles
   * - 1024 x 1024, LANES 1
     - pending
     - pending
     - pending
   * - 1024 x 1024, LANES 2
     - pending
     - pending
     - pending
   * - 1024 x 1024, LANES 3
     - pending
     - pending
     - pending
   * - Widths 32 to 1024, LANES 2 (worst width)
     - pending
     - pending
     - pending

Floorplan
---------

The figures in this section rest on the estimate of 0.55 mm2 of synthesized cells, and are
recomputed from the synthesized area at RTL freeze.

The eight SRAMs measure 685.49 x 219.77 um each, which is 1.205 mm2 together. At the
starting utilization of 52%, counting cells and SRAMs, the core needs
(0.55 + 1.205) / 0.52 = 3.375 mm2. At 1.6:1, wide east-west, that is about 2,320 um wide
and 1,450 um high.

Group A stands as a stack on the west side and group B on the east side. Each stack is two
pairs of SRAMs. In a pair the upper SRAM is in R0 and the lower in MX, so their pin edges
face a common channel of 80 um, and a pair is 2 x 219.77 + 80 = 520 um high. The two pairs
stand back to back with a 20 um gap, so a stack is about 1,060 um high. It is centred in
the core height, which leaves a band of about 195 um above and below it. A column of rows
40 um wide between each stack and the core edge holds the port buffers and the feedthrough
registers. Between the stacks that leaves 2,320 - 2 x 40 - 2 x 685.49 = 869 um, which is
about 830 um of rows once a 20 um halo is kept on the inner side of each stack (estimate).

The engine's logic fills the central region and the bands above and below the stacks. The
input writer sits at the north-west of the centre, near group A and the pixel pins. The
register block sits at the north-east, near the APB pins, the packer at the south, and the
filter between them. Read capture registers and write-data drivers are placed in the
channels beside their SRAM pins, and the read buses leave through the channel mouths that
face the centre.

The feedthrough's 147 eastbound wires and its credit run on Metal5 over the SRAM bodies of
both stacks, between the macro-grid straps, in a corridor at the height of the gap between
the pairs. The 148 wires need 62 um of Metal5 tracks at the 0.42 um pitch. The first
stage sits in the west column and the second in the east column, with the credit stages
the other way round. The feedthrough crosses only the central region on Metal5, and leaves
the channels to the line-buffer buses.

Pins
~~~~

Pins are placed by a script by port prefix. North and south pins are on Metal4, west and
east pins on Metal3. The pin order is written out by that script, and the integration notes
give it.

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
tree built for 150 ps at the typical corner reads about 230 ps at the slow corner, so the
tree is built for 150 ps at typical, which is also the sign-off limit there.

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
TopMetal1 vertical straps, which are the block's supply pins. Over the SRAMs a Metal5 macro
grid crosses the SRAMs' Metal4 supply pins. TopMetal2 is left to the chip, so the block
draws no TopMetal2 shape at all.

Static IR drop is at most 3% of the supply on each rail. The analysis feeds the grid where
the chip's TopMetal2 straps will cross the block's TopMetal1 pins, at the pitch that the
integration notes state, so the 3% is the drop inside the block and the chip's own grid
adds to it from its share.

Scan
----

Every flop is a scan flop. Chains stay within one clock domain, so no lockup latch is
needed, and are stitched by location. Of the twelve chains, ten are planned for
``clk_core``, one for ``pclk`` and one for ``clk_fab`` (about 300 flops of the
feedthrough). The split is set after synthesis so that the core chains are of nearly equal
length. The spare flops sit in core chains. The clock gates pass the clock when ``scan_en``
is 1, and ``scan_mode`` hands every reset pin straight through its synchronizer.

Spare cells
-----------

Spare clusters stand on a grid of at most 120 um over every standard-cell region, channels
and edge columns included. A cluster holds inverters, NAND2, NOR2, AOI21, OAI21 and MUX2
cells with their inputs on a tie cell, and one flop with a tied-off input on a ``clk_core``
leaf, which scan insertion turns into a scan flop in a core chain. With one cell of each
kind and two inverters, a cluster is 8 cells, about 125 um2 and 33 um of row at drive 1.
With two each of the inverter, NAND2 and NOR2 it is 11 cells and about 150 um2.

Every logic cell must have a spare of each kind within 100 um, measured as the straight-line
distance between cell centres on the final placement. All clusters share one layout, so the
cells of one kind form their own 120 um grid, and the farthest point of a grid square is
60 x sqrt(2) = 85 um from the nearest of them. The remaining 15 um absorbs legalization,
whatever the cluster's width. The grid takes about 200 clusters over the standard-cell
regions of the outline above. That is 1,600 to 2,200 cells and 25,000 to 30,000 um2, or
about 4.5 to 5.5% of the estimated cell area, against the 2% that the requirements ask for
(estimate). A project script measures the distance for every logic cell and the spare area
share.

Stepping B
----------

Stepping B makes two changes with spare cells and metal only. No cell is placed or moved,
each change is at most 30 gates, and a GDS XOR of B against A shows no change below Metal1.

1. Half-to-even rounding in the horizontal lanes. A already forms guard, last and sticky,
   and B moves the ``halfup`` input of each lane from its tie-high net to a tie-low net. A
   project script times A's routed netlist with that input cut, so that B's paths are known
   to meet timing before B is built.
2. The sticky ``STATUS.INPUT_OVERRUN`` bit. A reserves the bit position, and its status read
   path and the synchronized write-one clear carry every bit. In B a spare flop near the
   input writer holds the bit, set when the input is held off with data pending, with a few
   spare gates for its set and clear.

B is proved equivalent to the patched RTL and meets every target of A except the spare-cell
figures.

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
Capture register to filter         one full stage, for up to 1 mm of wire
Arbiter loop                       two stages
Horizontal lane                    tap select, multiply, sum, round and clamp over four or
                                   five stages, with the rounding stage 1 ns clear in A
Pixel input                        8.333 - 3.3 - 0.25 = 4.8 ns inside
Pyramid output                     8.333 - 3.75 - 0.25 = 4.3 ns inside
APB                                20.0 - 7.0 - 0.6 = 12.4 ns inside
Feedthrough ports                  10.0 - 5.0 - 0.3 = 4.7 ns inside
Feedthrough stage to stage         10.0 - 0.3 = 9.7 ns for about 2.3 mm of Metal5
=================================  ==========================================================

Every functional input goes straight into a flip-flop and every functional output comes
straight from one. Every stage keeps about 1 ns of its period after synthesis for scan
multiplexers, wire and OCV.

Verification
------------

The self-checking top-level testbench is written from this specification and the
interface, by someone other than the RTL's author, and compares every pixel of every level
with the reference model. It has these runs:

===================  ===========================================================================
Run                  What it checks
===================  ===========================================================================
workload             a sustained 1024 x 1024 frame at one pixel a cycle with the default table,
                     every pixel of every level, zero input wait, frame cycles
                     (``FIGURE frame_cycles``), and the activity for power
sizes                narrow and odd frames, 640 wide among them, and widths that leave 1 to 7
                     pixels in a row's last beat, with TKEEP and the pixel count at every row end
backpressure         random and long ``m_axis_tready`` stalls that stop the filter and then the
                     input, with no data lost
back_to_back         frames offered with no gap, the next TUSER beat waiting until every level has
                     finished, ``FRAME_DONE`` and ``FRAME_COUNT``
coefficients         programmed tables at the 9-bit extremes, read back sign-extended, a write
                     while busy refused with PSLVERR
markers              TUSER in mid-frame, early and missing TLAST, beats outside a frame, a short
                     frame taking beats of the next, the status bits and write-one clear
core_reset           ``rst_core_n`` alone in mid-traffic with APB accesses during it, and an access
                     in the first cycle after release
apb_reset            ``presetn`` alone in mid-traffic and while a coefficient write is captured by
                     the core, and an access in the first cycle after release
reset_minimum        each reset at its minimum length, alone and together, from a random start
                     state, in each cycle of a handshake
feedthrough          latency of exactly two ``clk_fab`` cycles for beats and credits, a credit
                     count across ``rst_fab_n`` alone in mid-traffic, and a beat in the first cycle
                     after release
registers            reset values, access types, unmapped addresses, the ``FRAME_SIZE`` range
                     check, ``STALL_COUNT`` saturation and write priority
===================  ===========================================================================

The same bench runs on stepping B's patched RTL with the model in half-to-even mode. The
SRAM wrapper asserts that no word is read and written in one cycle and that no unknown word
is captured while enabled, and the gate-level runs start from random memory contents.

Sign-off judges the bench on RTL and netlists, coverage, mutants, equivalence, crossings,
timing, layout and IR drop. The project's own scripts cover the rest:

=========================================  ===================================================
Script                                     Checks
=========================================  ===================================================
``python3 model/pyramid.py --selftest``    the model against hand-worked cases
``python3 model/coefficients.py --check``  the default package against the model
``python3 model/schedule.py``              frame cycles, input wait and tail per lane count
                                           and width
clock slew                                 clock-path slew at every clock-tree pin, at each
                                           corner and mode, against 250 ps
spare distance                             distance from every logic cell to a spare of each
                                           kind, and the spare area share
stepping B rounding                        timing of A with the ``halfup`` input cut
scan shift                                 a shift simulation through every chain
reset states                               a four-state Icarus simulation in which no control
                                           output is unknown after reset
floorplan check                            utilization, halos, pin sides, macro orientation,
                                           chains and routing layers of the placed design
=========================================  ===================================================
