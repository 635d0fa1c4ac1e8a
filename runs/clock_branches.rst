Clock branches, the filter's word register and the flow's final timing
======================================================================

Sign-off build 12 passed, but only through the ECO stage: its routed layout (that of build 9)
read -0.576 ns of setup at sign-off's parasitics, and its clock tree needed halfway buffers
for its slew. The runs below looked for the causes on the flow's own layouts and fixed each
one in the flow, ahead of the ECO stage.

Base build: the old tree on the frozen RTL
------------------------------------------

Run ``base`` built commit 9fecf80 (RTL 7708444, the flow of build 12) with ``make final
NUM_CORES=8`` in 50 minutes. Its tree step reported, at placement parasitics and the slow
corner:

.. code-block:: text

   clock     leaves    count   min ns  mean ns   max ns   slew ps  buffers
   clk_core  free       2358    2.436    2.606    3.099       258     1905
   clk_core  gated      3139    2.393    2.543    2.677       258     1905
   clk_fab   free        294    2.138    2.199    2.284       195       79

On the routed layout the flow's final report read -0.15 ns, and sign-off's slack check on
the same layout read:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 125 s
           fail setup/func/slow_1p08V_125C: -0.67759 ns (at least 0), ftw_data[38] to
           u_feedthrough.west_stage_data[38]$_DFF_P_/D; 11 of 12123 endpoints miss, by 1.775 ns in all

The failing endpoints fell into two classes. Five ran from the line-buffer capture register
``capture[73]`` in an SRAM channel to the vertical filter's column sums (-0.155 ns at worst),
through the wire from the channel to the filter and the whole carry-save sum in one cycle.
Two were feedthrough inputs (``ftw_data[38]`` at -0.678 ns and ``ftw_data[52]`` at -0.280 ns),
where a hold delay cell and a ``buf_1`` port buffer drove 310 and 417 fF through routes that
detour in the crowded west column, and the west register column was clocked 0.1 to 0.2 ns
ahead of the clk_fab mean that the port budgets count from.

Flow timing against sign-off
----------------------------

Sign-off extracts once with the kit's OpenRCX rules and writes each corner's SPEF with only
its capacitance unit scaled (``*C_UNIT 1.12 PF`` slow, ``0.88 PF`` fast, typical nominal). It
uses the same Liberty files as the flow, the fast SRAM view at -55 C included, so the SRAM
views are not a cause. The stock final report read one nominal SPEF for both corners, and it
kept the port reference pins that the SDC had chosen before routing, 0.12 ns early on clk_fab.
``flow/scripts/final_parasitics.tcl`` (the final report's POST hook) now reads the SPEF at
sign-off's unit for each corner, the SDC again and the SPEF once more. The ECO stage reads its
parasitics in the same order. On the routed layout of run ``base``:

=============================================  ===============  ===============
Timing of one layout                            Setup WNS (ns)   TNS (ns)
=============================================  ===============  ===============
Flow's final report, stock                      -0.15            -0.15
Flow's final report, per-corner capacitance     -0.56            -1.53
Flow's final report, with the SDC read again    -0.68            -1.79
Sign-off, slack check                           -0.678           -1.775
=============================================  ===============  ===============

The register stage in the vertical filter
-----------------------------------------

The capture registers must stay beside the SRAM pins, because the SRAM's data arrives 6.6 ns
after its clock at the slow corner. At c67af9d the words and the row's coefficient set are
registered once more beside the column sums, so the wire from a channel has a cycle with only
the slot select on it. The read pipeline and the set's load move one cycle later together,
which keeps the set's timing against the arbiter as it was. The bench passed on the RTL with
1,054,665 frame cycles (1,054,664 before), and the scheduling model gives 1,054,664 at two
lanes with the vertical latency raised by one.

Clock branches by region
------------------------

``flow/scripts/clock_branches.tcl`` gives every SRAM channel and every edge column a branch
buffer of its own at its mouth, and the tree builder builds below each one inside its region.
The columns are fed along a channel by a chain of buffers about 230 um apart, clk_core through
the upper channels and clk_fab through the lower ones, and clk_fab reaches both columns from
the die centre by two equal chains. A first try fed the columns along the 20 um gap between
the pairs, where no cell can stand, and read 225 ps at the end of each 700 um feeder. Each clock
gate also moves beside the root buffer of its own tree, since ``sg13g2_slgcp_1`` gave a 70 um
wire 180 to 200 ps. On the placement of run ``base`` (runs ``exp_cts1`` and ``exp_cts2``):

==================================  ===============  =============  ==============
Tree step, slow corner, estimates    Old tree         Gap feeders    Channel chains
==================================  ===============  =============  ==============
Worst clock-pin slew                 258 ps           221 ps         171 ps
clk_core register leaves             2.393-3.099 ns   2.565-2.892    2.408-2.722
clk_fab register leaves              2.138-2.284 ns   2.228-2.247    2.335-2.353
Clock buffers, clk_core              1905             2024           2020
Setup / hold after the step          +0.155 / +0.050  +0.281 / +0.050  +0.324 / +0.050
==================================  ===============  =============  ==============

Global routing of the edge columns
----------------------------------

Run ``clock branches`` built RTL c67af9d with the new tree through routing (placement at 6
threads, routing at 8). Its outline came out at 2356.32 x 1489.32 um, because the outline script
still sized the core from each netlist, so its figures are for a die 0.8% larger than the
specification's; the flow now holds the RTL-freeze core (``OUTLINE_CORE``). Global routing
first stopped after timing repair:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   violation type: Vertical congestion  srcs: net:net5199  capacity:0 usage:1 overflow:1
     bbox = (1850.4000, 568.8000) - (1857.6000, 576.0000)

``net5199`` is a tie-high net of an east-column register, 4 um long, which the incremental
router had sent 470 um into stack B, where there are no vertical tracks. Region adjustments
for the columns only take capacity away, and over the SRAMs they wrapped round (GRT-0114), so
Metal2 and Metal4 now give up 0.4 and 0.05 of their tracks everywhere (0.5 and 0.1 before).
Global routing then had no overflow and +0.112 ns after repair.

On the routed layout, sign-off's parasitics, slack, clocks and electrical checks gave, before
any ECO:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 168 s
   FAIL  clocks       20 of 22 items passed, 274 s
           fail slew/func/typ_1p20V_25C: 371.62 ps (at most 150), g_spare[80].u_spare.u_flop/CLK; 1 of 6092 pins over
   FAIL  electrical   14 of 19 items passed, 168 s
           fail capacitance/func/slow_1p08V_125C: 6 pins over; worst place17554/X 337.9 fF (at most 300)
           fail port_buffers: 11 ports meet logic with no buffer or pad between: scan_in[10], scan_out[0], ...
   figures: period_ns=8.333 setup_slack_ns=0.36196 hold_slack_ns=0.018273

The flow's final report on that layout read +0.36 ns and no failing endpoint. Setup now meets
before the ECO, with both old classes gone. The own clock-slew check found two pins over
250 ps, both in the west column's clk_core tree: ``g_spare[80].u_spare.u_flop/CLK`` at
448.3 ps slow and 372.3 ps typical, and ``clkbuf_1_0_2_clk_core_west/A`` at 277.5 ps. Every
other clock-tree pin was under the limit. The column's clk_core sinks are about ten spare flops
spread over its 1,466 um, and the builder's tree for them runs long branches through the
column's congestion. That miss is open in the flow; the ECO stage buffers such pins.

A spine for the columns, not kept
---------------------------------

Run ``clock spine`` took run ``clock branches``'s placement through the tree and routing again
with one change: the column's clk_core sinks hung on a spine of buffers every 200 um up and
down the column instead of the builder's tree. Sign-off's clocks check then passed before any
ECO (setup +0.449 ns, hold +0.001 ns), but the own check moved the miss to the spine itself:

.. code-block:: text

   FAIL func slow: 349.0 ps at clk_core_west_down_1_buffer/A (sg13g2_buf_16 buffer, clk_core)
   FAIL func slow: 313.3 ps at clock_repair_buffer_3/A (sg13g2_buf_16 buffer, clk_fab)
   CHECK clock_slew FAIL 349.0 ps worst of 250 ps, typical 287.2 ps

A 200 um segment should read far less, so its route detours too. The cause is the routing
congestion of the edge columns, not the tree's shape there, and the spine was not kept.

Before and after
----------------

===================================  ==================  ==========================
Routed layout, sign-off parasitics   Run ``base``        Run ``clock branches``
===================================  ==================  ==========================
Setup WNS, func slow                 -0.678 ns           +0.362 ns
Endpoints missing setup              11                  0
Hold WNS                             +0.018 ns           +0.018 ns
Flow's final report                  -0.15 ns (stock)    +0.36 ns (sign-off's RC)
Register clock slew, typical         310 ps (one pin)    371.6 ps (one pin)
Clock-tree pins over 250 ps, slow    not run             2, both in the west column
===================================  ==================  ==========================

Not run on run ``clock branches``: DRC, LVS, antennas, IR drop and the bench on its netlist.
