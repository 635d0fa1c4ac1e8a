Pyramid engine integration notes
================================

``pyr_top`` is one flat hard block with eight SRAMs. Its die is 2350.56 x 1481.76 um, fixed
at RTL freeze. It takes frames from the sensor interface on its north edge, sends the six
levels to the DMA on its south edge, and is programmed over APB from the north. The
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
reset is held, because the resets are cleared by counted clock edges. Between accesses
``pclk`` may stop, and ``clk_fab`` may stop at any time, but every clock that a reset's
minimum length counts must run while that reset is held. In scan shift every clock runs at
25 MHz with ``scan_en`` and ``scan_mode`` at 1.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Each clock has its own tree inside the block, rooted at its pin. The top balances its own
registers on the block's ports against the insertion delay below, because every port budget
counts from the mean clock arrival at the block's registers (see "Port budgets"). Insertion
delay is the mean of the early and late arrival at the register clock pins, SRAM and clock
gate pins left out, and skew is the spread of that arrival over the registers. The
``clk_core`` SRAM clocks lead the register mean by 0.3 to 0.6 ns by design.

The figures below come from ``scripts/checks/clock_report`` on the final layout of stepping A
in sign-off build 16, with the parasitics of its sign-off run. Stepping B changes no clock
wiring. The Liberty models also give the shortest and longest insertion of each clock at
each of the three corners, as their ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs.

============  ======  ========================  ========  =====================
Clock         Corner  Insertion, min/mean/max   Skew      From
============  ======  ========================  ========  =====================
``clk_core``  slow    2.153 / 2.358 / 2.561 ns  0.407 ns  sign-off build 16
``clk_core``  fast    0.966 / 1.051 / 1.132 ns  0.166 ns  sign-off build 16
``clk_fab``   slow    2.069 / 2.088 / 2.109 ns  0.040 ns  sign-off build 16
``clk_fab``   fast    0.916 / 0.928 / 0.940 ns  0.023 ns  sign-off build 16
``pclk``      slow    0.476 / 0.486 / 0.502 ns  0.027 ns  sign-off build 16
``pclk``      fast    0.199 / 0.209 / 0.225 ns  0.026 ns  sign-off build 16
============  ======  ========================  ========  =====================

The ``clk_core`` SRAM clocks lead the register mean by 0.404 to 0.501 ns at the slow corner
in that build. Most of the ``clk_core`` skew lies between gated and free branches. The latest
leaves are the output packer's queue entries behind their clock gates (2.561 ns at the slow
corner), and the earliest are spare flops (2.153 ns).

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

After power-up, the three resets are held together for their minimum lengths and can then
be released in any order. The logic behind ``rst_core_n`` and ``presetn`` leaves reset two
edges of its own clock after the pin rises, through its synchronizer.

A core reset returns both coefficient tables to their defaults and ``CTRL.ENABLE`` to 0,
so software must program the block again after one. An APB access while the core is in
reset completes with PSLVERR and changes nothing, so software can tell such an access from
a normal one and repeat it once the core is out of reset. The APB side sees the core's
release at most four ``pclk`` cycles after ``rst_core_n`` rises.

Port budgets
------------

Each budget is the external delay that the chip may use on its side of the port, with the
clock's own setup margin on top. It counts from the mean clock arrival at the block's
registers, at every corner. The block registers every functional input and output right at
the port, except ``m_axis_tready``. That input passes through the output packer's take and
load terms into ``m_axis_tvalid``, the skid flag and the enables of the packer's output and
skid clock gates, within the pyramid output's budget. The block's timing assumes a drive of
sg13g2_buf_4 and a load of 10 fF on every port.

=======================================  =====  ============  ======================
Interface                                Edge   Clock         External delay, in and out
=======================================  =====  ============  ======================
Pixel input (``s_axis_*``)               north  ``clk_core``  3.3 ns
Pyramid output (``m_axis_*``)            south  ``clk_core``  3.75 ns
APB3 (``apb_*``)                         north  ``pclk``      7.0 ns
Feedthrough west (``ftw_*``)             west   ``clk_fab``   5.0 ns
Feedthrough east (``fte_*``)             east   ``clk_fab``   5.0 ns
=======================================  =====  ============  ======================

In functional mode a scan port takes the budget of the interface on its chain's clock (3.3 ns
for chains 0 to 9, 5.0 ns for chain 10 and 7.0 ns for chain 11). ``rst_fab_n`` is a
``clk_fab`` input with 5.0 ns. ``rst_core_n`` and ``presetn`` are asynchronous, and only
their wire inside the block is bounded, to 8.0 ns from the pin. In scan shift every port
has 10 ns, a quarter of the 40 ns period. The SDC of each mode in the hand-off views gives
every budget with the register that it counts from.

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

These tails are the model's estimates and not limits. Measured on the RTL in simulation,
from the end of the last input row to the last level-6 beat, the tail is 6,093 cycles at
1024 x 1024, 319 at 32 x 1024 and 338 at 40 x 1024, where the model gives 6,088 and 299 for
the first two.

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
"Registers". While the core is in reset an access completes early with PSLVERR. Only
``presetn`` itself holds ``apb_pready`` low for longer, until the front end leaves reset.
The master must not time out an access early.

Feedthrough
-----------

Beats leave on the east edge exactly two ``clk_fab`` cycles after they enter on the west
edge, and a credit from the frame-store controller (``fte_credit``) leaves on the west edge
(``ftw_credit``) exactly two cycles after it enters. The path has no flow control of its
own. The neighbours' credit count covers the beats in flight and assumes exactly this
latency in both directions. Data, strobe and last pass on in every cycle, whatever valid
says. ``rst_fab_n`` clears the valid and credit flops of both stages, and a beat or credit
that enters in the first cycle after its release leaves two cycles later.

The first stage stands in the west edge column and the second in the east one, about
2.3 mm apart, and the credit runs the other way. Both edges are timed against the 5.0 ns
budgets above, so the chip's ``clk_fab`` must reach the neighbours balanced against the
block's ``clk_fab`` insertion.

Test
----

The block is full scan, with twelve chains (``scan_in[11:0]`` and ``scan_out[11:0]``), each
within one clock domain, so no lockup latch is needed. Chains 0 to 9 are on ``clk_core``,
chain 10 on ``clk_fab`` and chain 11 on ``pclk``. The placement step stitches the chains by
location and lists every flop in its order in ``scan_chains.csv`` beside the layout. The
split below is that of a placement of the frozen RTL with the current flow. Its total of
5,918 scan flops is also what the scan shift check counted on sign-off build 8.

==========  ============  ===================
Chain       Clock         Scan flops
==========  ============  ===================
0 to 9      ``clk_core``  549 or 550 each
10          ``clk_fab``   294
11          ``pclk``      127
==========  ============  ===================

To shift, the tester sets ``scan_mode`` and ``scan_en`` to 1, holds all three resets high,
and runs every clock at 25 MHz or slower. ``scan_en`` opens every clock gate, and
``scan_mode`` hands the reset pins straight through their synchronizers, so a reset pin that
falls during shift clears its domain at once. Each ``scan_in`` and ``scan_out`` has 10 ns
outside the block, from the rising edge of its chain's clock, and a bit reaches ``scan_out``
as many rising edges after it enters as its chain has flops. The project's shift simulation
of the final netlist (``scan_shift``, in *Own checks*) runs this procedure through every
chain, with all three clocks from one 25 MHz source. Only shift is timed, in its own mode.
Capture timing and test patterns are not part of the hand-off. Both test inputs must be 0 in
functional operation.

Pin order
---------

The pin placement script (``flow/scripts/pins.tcl``) places the pins by port prefix and
writes every pin with its edge, layer and position to ``flow/pin_order.csv``, which is the
reference. North and south pins are on Metal4 at a 2.4 um pitch, listed from west to east.
West and east pins are on Metal3 at a 3.78 um pitch, one standard-cell row each, listed from
south to north. Buses run from bit 0 upwards.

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
     - y = 461.16 to 1020.60 um, 149 pins
   * - East
     - ``fte_data``, ``fte_strb``, ``fte_last``, ``fte_valid``, ``fte_credit``, each bit at
       the height of its ``ftw_`` bit
     - y = 461.16 to 1013.04 um, 147 pins

The west and east pins are centred on the feedthrough corridor, which crosses the block at
the height of the gap between the SRAM pairs.

Each signal pin of the LEF abstract carries the antenna areas of the cells on its net inside
the block: ``ANTENNAGATEAREA`` (oxide model ``OXIDE1``) for the port buffer behind an input,
and ``ANTENNADIFFAREA`` for the driver behind an output or an antenna diode on an input. The
areas come from the kit's cell LEF and are written by the hand-off step. The block's own wire
on each pin net is not given as partial metal area, so the chip's check sees only the chip's
wire. We still recommend an sg13g2_antennanp diode on the chip's side beside each input pin of
the block, because a long chip route to a single buffer gate breaks the ratio easily. The two
unread address bits (``apb_paddr[1:0]``) carry no area.

Inside the block, every SRAM input, but those driven by a tie cell that stands beside the pin,
and every gate that an SRAM output drives has an sg13g2_antennanp diode beside it. Each SRAM
input's diode is fixed at the free site nearest its pin, in the rows just beyond the SRAM's halo.
A diode protects the gate in the GDS only from the layer that first joins them, so after
detailed routing the ECO stage reads each SRAM net's wires for that layer, and routes again each
net whose gate is joined only above Metal3, with the gate held below Metal4 between it and its
nearest diode (``flow/scripts/diode_joins.tcl``). Sign-off's
antenna check reads the SRAMs through their abstracts, which do not show the SRAMs' own metal,
so the project's ``antenna_gds`` check measures each final GDS with it (*Own checks*, section
Antenna ratios on the GDS). The layouts of release 1.1 (sign-off build 17) have no such
diodes. On their GDS a stricter copy of the kit's antenna deck, run outside the project's
builds, puts one SRAM input, ``B_ADDR[7]`` of ``g_sram[6]`` (``net21500``), at a cumulative
ratio of 270 on Metal4 against 200 in both steppings. That layout is no longer built here, so
``antenna_gds`` has not been run on it. The layouts of sign-off build 20 have the diodes, no
SRAM gate joined above Metal3, and no ``antenna_gds`` marker on either stepping
(runs/signoff_build_20.rst); no release has been declared from them yet.

Supply
------

The block's supply pins are its TopMetal1 straps, which run the full core height. The block
draws nothing on TopVia2 or TopMetal2, which are the chip's layers, and the chip joins its
TopMetal2 straps to the TopMetal1 pins with TopVia2 where they cross.

=========================  ===================================================================
Figure                     Value
=========================  ===================================================================
TopMetal1 straps           2.2 um wide, from y = 7.34 to 1474.42 um (VDD) and 6.93 to
                           1474.83 um (VSS)
VDD straps                 31, left edges at x = 24.22 + k x 76.73 um (k = 0 to 30)
VSS straps                 31, each 4.2 um west of a VDD strap (x = 20.02 + k x 76.73 um)
Chip's TopMetal2 straps    east to west across the block, each net at a pitch of 100 um or
                           less in y
=========================  ===================================================================

The floorplan step writes every strap to ``flow/supply_pins.csv``, and the strap pitch
follows the core width, so it was fixed with the outline at RTL freeze.

The static IR analysis feeds each net only where the chip's TopMetal2 will cross its
TopMetal1 straps. It places one feed point on the centre line of every strap every 150 um
in y, from y = 75 to 1425 um, which is 310 points a net (``signoff/pyr_top.feed.toml``,
written by ``make feed-points``). A chip pitch of 100 um or less gives each strap at least
as many crossings, none further than 50 um from an assumed point. The specification's 3%
per rail is the block's share, from the TopMetal1 pins down. The chip's own drop to the
pins comes on top, so the chip must keep its grid within its total less the block's figure.
On the final layout of sign-off build 16 the block's static drop is 0.25% on VDD and 0.13%
on VSS at 67.1 mW (the power is an estimate at the typical corner), for both steppings. Build
12 read 0.99% and 0.19% on an older layout. The figures of the build that is handed off are
in its run record (see "Hand-off views").

Over the block, the chip's TopMetal2 must keep 5 um between two lines where one of them is
wider than 5 um and they run side by side for more than 50 um (the kit's rule TM2.bR). This
holds for the chip's power straps and rings too. A VDD and VSS pair of 10 um straps over the
block, for example, must stand at least 5 um apart. The block's GDS has no TopMetal2 shape,
so the rule depends on the chip's layout alone, and the chip must measure it on the merged
GDS. The project's ``gds_layers`` check (*Own checks*) holds the block's GDS to no shape on
TopVia2 and TopMetal2.

Stepping B
----------

Stepping B is stepping A with a metal-only change made from spare cells, so it keeps every
pin, the outline and every layer below Metal1. Two things change in function. The
horizontal lanes round half to even, and ``STATUS.INPUT_OVERRUN`` (bit 5) is set when the
input is held off with data pending, and cleared by writing 1. Software that reads
``STATUS`` on stepping A sees bit 5 at 0.

Stepping B's views of release 1.1 come from its signed-off layout of sign-off build 17. Its
ECO routes only the changed nets, and the two neighbours that their route released, while every
other wire stays as in A (*Pyramid engine specification*, Stepping B). Its pins, outline and base
layers equal A's. The views of release 1.0 came from a layout of B that was not signed off.
One net there (``net17503``, inside the block, on no port) broke the antenna rule at a ratio
of 351 against 200, after B's ECO route of that release had moved it.

B has its own views, built from its own final layout and sign-off run. B's sign-off holds
its ports, pins, pin order and outline to those of A, so its LEF abstract is expected to
equal A's. Its timing models, SDC, netlists and SPEF are its own, and the chip must take
those of the stepping that it builds.

Speed grade pyr_top_133
-----------------------

The speed grade ``pyr_top_133`` is stepping A closed with ``clk_core`` at 7.5 ns (133.3 MHz).
It is a drop-in for A's place on the chip. Its outline, pins, pin order, supply pins, SRAM
places, power grid and spare clusters are A's, its sign-off holds its ports, pins, pin order
and outline to A's final layout, and the pin order, supply pins and spare map that its flow
writes equal A's committed files. Its function and registers are A's, so software and the
chip's test programs need no change, and B's metal-only ECO could be applied to it later.

The port budgets are A's, because the neighbours' wires and pins are A's:

=======================================  ============  ==========================  ==============
Interface                                Clock         External delay, in and out  Left inside
=======================================  ============  ==========================  ==============
Pixel input (``s_axis_*``)               ``clk_core``  3.3 ns                      3.95 ns
Pyramid output (``m_axis_*``)            ``clk_core``  3.75 ns                     3.5 ns
APB3 (``apb_*``)                         ``pclk``      7.0 ns                      12.4 ns
Feedthrough (``ftw_*``, ``fte_*``)       ``clk_fab``   5.0 ns                      4.7 ns
=======================================  ============  ==========================  ==============

``rst_core_n`` and ``presetn`` are bounded to 7.0 ns from the pin inside the block (A has
8.0 ns). In scan shift every clock runs at 40 ns and every port has 10 ns, as in A.

What differs from A is inside the clock tree. The grade's SRAM clocks are taken from earlier
tree nets through buffer chains of their own, so that each SRAM leads its own capture
registers by at least 0.5 ns at the slow corner with the derates counted, where A's SRAMs led
the register mean by 0.3 to 0.6 ns. The insertion delay, skew, lead, IR drop and worst paths of
the grade come from its sign-off build and are given with its hand-off views.

Hand-off views
--------------

``make handoff`` writes the views of both steppings and of the speed grade, and ``make
handoff STEPPING=a`` (or ``b``, or ``133``) one of them. It reads each level's final layout
(``build/pyr_top/eco`` for A, ``build/pyr_top_b/final`` for B, ``build/pyr_top_133/eco`` for
the grade) and the parasitics of that layout's own sign-off run (``build/signoff/pyr_top``,
``build/signoff/pyr_top_b`` and ``build/signoff/pyr_top_133``). It stops unless the run's
report gives the layout database with the SHA-256 that it has now, and it rebuilds neither
the layout nor the run. The views go to ``build/handoff/a``, ``build/handoff/b`` and
``build/handoff/133``, the grade's SDC from its own constraints:

=================================  ==========================================================
File                               Content
=================================  ==========================================================
``pyr_top.gds``                    the final GDS, with fixed header times (below)
``pyr_top.lef``                    abstract with the signal pins on their edges and layers
                                   and their antenna areas, the TopMetal1 supply pins, and
                                   Metal1 to Metal5 and TopMetal1 blocked outside the pins
``pyr_top_CORNER.lib``             timing model of functional mode at ``slow_1p08V_125C``,
                                   ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
``pyr_top.v``                      netlist without supply pins, fill cells left out
``pyr_top_power.v``                the same netlist with ``VDD`` and ``VSS`` on every cell
``pyr_top_CORNER.spef``            the sign-off parasitics of each corner
``pyr_top_MODE.sdc``               the block's constraints of ``func`` and ``shift``, as the
                                   timer reads them, with every port budget tied to its
                                   reference register
=================================  ==========================================================

The stream writer puts the time of writing into the library header and into the header of
every structure, so two GDS files streamed from the same database differ in those bytes
alone. The hand-off copy is written by ``scripts/gds_fixed_time.py``, which sets every one of
those times to 2000-01-01 00:00:00 and changes no other byte. The SHA-256 of the hand-off copy
therefore covers the whole stream, every shape, cell, library name and unit included, and a
rebuild from the same final database gives the same checksum. The run records
*Hand-off of stepping A* and *Hand-off of stepping B* give it beside the checksums of the
database and of the GDS that sign-off read, and the chip checks a rebuilt GDS against the
hand-off copy's figure. The record *Hand-off GDS checksum* shows two streams of each
stepping giving the same figure.

Each model is written in an OpenROAD session that has only its own corner loaded, because
with several corners every model gets the slow corner's clock-to-output. The hand-off trial
ran on the flow's databases of the frozen RTL, before the ECO stage. On its clock-tree
database the fast model gave ``m_axis_tvalid`` 2.18 ns with all three corners
loaded and 0.95 ns with its own corner alone. The models come from the functional SDC less
its ``set_driving_cell``, because ``write_timing_model`` counts a port's driving cell into
every arc (51 ps more clock-to-output in the same trial). The SDC's 5% derates do not reach
the models. On the trial's routed layout a slow model written without them was identical,
so the chip's own derates apply to the block's arcs. The setup and hold values at
the inputs are single values for a sharp edge at the pin.

``make handoff`` also writes ``runs/handoff_a.rst`` and ``runs/handoff_b.rst``, with the
worst paths of every mode and corner and the IR drop of each net, taken from the sign-off
run's own reports by ``scripts/handoff_excerpts.py``. The views themselves are not
committed, since each comes from a final layout and its sign-off parasitics and is built
again for every hand-off. In the hand-off trial the LEF, the three models and both SDC files
came out byte for byte the same when built twice from one layout.

The pin order (``flow/pin_order.csv``), the supply pins (``flow/supply_pins.csv``) and the
spare-cell maps (``flow/spare_map.csv`` for A, ``flow/spare_map_b.csv`` for B, with the
spares that B uses) are committed with the flow, and sign-off's ``rebuilt`` check holds each
to the file that the build writes.
