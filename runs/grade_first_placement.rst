Speed grade: first placed runs at 7.5 ns
========================================

The grade was synthesized, placed and repaired at 7.5 ns from its first run, with A's
floorplan, settings and scripts. Synthesis with the flow's area script gave the same netlist
size as A's at 8.333 ns (48,515 cells, 1,871,763 um2 before buffering), so the shorter period
had to be met by the patches, the SRAM clocks and repair. The built pin order, supply pins
and spare map equalled A's committed files.

The work list came from A's sign-off setup report at the slow corner (sign-off build 17),
where 21 ``clk_core`` endpoints had less than 0.9 ns of slack. The worst, +0.445 ns, ran from
``g_level[2].row_count[4]`` through about 40 gates to ``blocking_q[3]``, so the arbiter loop
was about -0.39 ns at 7.5 ns before any change. The run ``grade place 1`` placed A's RTL at
7.5 ns, and ``grade place 3`` placed the RTL with the arbiter patch (``grade/``), after the
detailed-placement hook had set one ``clk_fab`` flop back into the east column. Both were
timed by ``flow/scripts/report_classes.tcl`` at the slow corner with the SDC's 5% derates,
placement parasitics and ideal clocks, so the figures are estimates:

======================  ===============  ===============  ==============================================
Class                   grade place 1    grade place 3    Worst path in grade place 3
======================  ===============  ===============  ==============================================
Arbiter loop            +0.127           +0.750           ``grant_level[1]`` to ``staged_last``
SRAM read               -0.223           -0.015           ``g_sram[5]`` ``B_DOUT[31]`` to ``capture[95]``
SRAM write              +5.365           +5.290           read enable register to ``B_MEN``
Capture to filter       +3.790           +3.412           ``captured[3]`` to ``operand_held[99]``
Vertical filter         +0.772           +1.062           ``pixel_index[2]`` to ``plan[9]``
Horizontal lane         +1.298           +1.340           ``tap_value[25]`` to ``partial_sum[9]``
Clock gate enables      +2.414           +2.105           ``write_row[0]`` to a line-buffer write gate
Output packer           +3.484           +3.833           reset synchronizer to ``frame_done``
m_axis_tready to gate   +2.450           +1.900           ``m_axis_tready`` to ``u_out_gate``
Input ports             +2.929           +2.917           ``rst_fab_n`` to the feedthrough credit
Output ports            +2.614           +2.598           TKEEP register to ``m_axis_tkeep[2]``
Feedthrough             +3.612           +3.586           east credit stage to ``scan_out[10]``
clk_core, all           -0.223, 29 fail  -0.015, 21 fail
======================  ===============  ===============  ==============================================

With the patch, the row counts no longer reach the fit terms through the chain head's cost,
and the arbiter's worst path at placement moved to the grant register's phase select, at
+0.750 ns. Every failing endpoint of ``grade place 3`` is an SRAM read to a capture register.
With ideal clocks that path has no lead. The SRAM's clock-to-output is 6.93 ns at the slow
corner with the late derate, and the capture register's setup and the uncertainty bring it to
about 7.5 ns, so it is met by the SRAM clock's lead once the tree is built.

The first clock-tree trial (``grade cts 1``, on the placement of ``grade place 1``) was
meant to move each SRAM clock to an earlier tree net until it led its own capture registers
by 0.6 ns, and moved every one of them to the tree's entry net instead, with 1.08 ns on the
SRAM's own buffer. Two faults of the step read the capture registers' arrivals too early.
The timer-path lookup gave other clock pins than the capture registers' (a glob on names
with brackets), and with the slow and fast corners both loaded, a pin's early arrival is
the fast corner's. The second fault showed only in the flow (``grade cts 2``, on ``grade
place 3``), since a trial session had loaded the slow corner alone. The registers are now
found in the database, from the ``B_DOUT`` nets through buffers and inverters, and the slow
corner's early arrival is taken as its late arrival scaled by the SDC's 0.95 / 1.05. In a
session with both corners on the tree of ``grade cts 1``, the step then moved all eight SRAMs
to tree nets near them with 0.69 to 0.80 ns of lead against their earliest own capture
register, in 181 s.

Clock tree and first route
--------------------------

Run ``grade cts 3`` hung each moved SRAM buffer straight onto its earlier tree net. Its
300 to 600 um of wire loaded that net, and the tree buffers below read up to 335 ps of clock
slew at the slow corner, against the SDC's 250 ps. Its global route then stopped in the
long-wire repair, in a branch of ``long_wires.tcl`` that A's layout never reaches and that
calls ``to_dbu`` without its helpers loaded. Each moved SRAM buffer is now fed by a chain of
``sg13g2_buf_16`` of its own, one at the tree net's driver and one for every further 450 um,
and the grade's routing hook loads the helpers first.

Run ``grade route 1`` built the tree with the feed chains. The clock step gave every SRAM
0.660 to 0.785 ns of lead against its earliest own capture register, and the tree step's repair
ended at +0.184 ns of setup and +0.072 ns of hold at the slow corner and +0.050 ns of hold at
the fast one, at placement parasitics. Global routing had no overflow. Before its repair, the
worst setup path was the arbiter's ``advanced_position[26]`` at -0.106 ns on the global
routes, and repair ended at +0.037 ns with the flow's 0.1 ns margin, with 141 hold buffers
mostly on SRAM data inputs at the fast corner. The long-wire repair left 2 clock nets with loads
over the slew that the tree is built for. Detailed routing ended with no violation.

Two faults then stopped that layout:

- Sign-off's extraction for the first ECO round found 15 of 51,047 loaded nets without
  parasitics, all SRAM feed nets. Each had the name of its buffer, and the SPEF reader took the
  net's nodes (``sram_clock_feed_B3_1:22``) for pins of that cell. The buffers are now named
  ``sram_clock_feed_buffer_*``.
- One pin broke the antenna rule after all five rounds of diode repair: the clock pin of spare
  flop ``g_spare[179]`` in the east column, on a 343 um Metal2 wire from its leaf buffer, at a
  ratio of 268 against 200. Five diodes stood beside it by then and the ratio did not move,
  so they most likely join the net above Metal2, which was not looked at further. After global routing, every register clock pin more than 250 um from
  its net's driver now gets an ``sg13g2_buf_8`` beside it, whose input takes the long wire.

Run ``grade route 2`` repeated the tree of ``grade route 1`` exactly (the same leads and the
same repair figures) with both fixes in. Its far-clock step, which then ran ahead of A's
long-wire repair and took every register pin more than 250 um from its clock driver, buffered
31 pins, and ``repair_design`` in A's repair then stopped on EST-0104, because cells made in
the database ahead of it leave the estimator inconsistent, as ``grt_repair.tcl`` warns. The
step now runs after A's repair and takes only spare flops more than 300 um from their driver.

Run ``grade route 3`` has the step in its new place. A's long-wire repair left 2 clock nets
with loads over the slew that the tree is built for, as in grade route 1, and the step then
buffered 23 spare-flop clock pins. Global routing had no overflow, and detailed routing ended
with no violation. The first round of diode repair took the antenna violations from 10 to 1, and the second
to 0. The run went on to its final layout, and its ECO stage is not part of this record.

Sign-off then judged that routed layout, before any ECO, with ``signoff run
signoff/pyr_top_133.toml --only parasitics,slack,antenna -D layout=build/pyr_top_133/results``
(run ``grade route 3 sign-off trial``). Extraction and the antenna check passed. Slack failed on
one hold endpoint, and setup met at every corner in both modes:

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 121 s
           fail hold/func/slow_1p08V_125C: -0.006153 ns (at least 0), u_engine.u_line_buffer.g_write[7].data[21]$_DFF_P_/Q to u_engine.u_line_buffer.g_sram[7].g_group_b.u_sram.u_macro/A_DIN[21]; 1 of 12465 endpoints miss, by 0.006153 ns in all
   figures: period_ns=7.5 setup_slack_ns=0.26421 hold_slack_ns=-0.006185

=====================================================  ==========  ==========================================
Path at the slow corner, functional mode               Slack (ns)  Worst path
=====================================================  ==========  ==========================================
Register handshake, 7.0 ns bound                       +0.264      ``request_address[2]`` to ``response_rdata[5]``
``clk_core``, arbiter loop (second cycle)              +0.630      ``grant_level[1]`` to ``advanced_position[26]``
``clk_core``, SRAM read                                +0.642      ``g_sram[3]`` to ``capture[142]``
Hold, SRAM write data                                  -0.006      ``g_write[7].data[21]`` to ``g_sram[7]`` ``A_DIN[21]``
=====================================================  ==========  ==========================================

The hold miss is the kind that the ECO stage mends on the routed layout. The rest of sign-off
(DRC, LVS, IR drop, equivalence, the frozen pins and the own checks) was not run on it.

Not checked at placement: hold, the fast corner and the shift mode.
