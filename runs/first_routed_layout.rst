First routed layout and its sign-off run
========================================

The fourth build from a clean checkout (RTL f9777fd, flow at 37b6aab) was the first to reach a
routed database and GDS. Global routing ended without overflow, detailed routing converged in
50 iterations and 21 minutes, and no antenna violation was left:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15611.
   [INFO DRT-0199]   Number of violations = 263.
   [INFO DRT-0199]   Number of violations = 59.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 3416045 um.
   Total number of vias = 348375.
   [INFO GRT-0012] Found 11 antenna violations.
   [INFO GRT-0015] Inserted 26 diodes.
   [INFO ANT-0002] Found 0 net violations.

The violations that lasted longest were Metal5 shorts along the pin edges of SRAMs A0 and B0,
where the global routing cells straddle the SRAM's edge. The sign-off run (``make signoff``)
then gave these results, with extracted parasitics:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 141 s
   PASS  antenna      1 of 1 items passed, 175 s
   PASS  grid         7 of 7 items passed, 251 s
   FAIL  parasitics   0 of 3 items passed, 285 s
   FAIL  electrical   6 of 19 items passed, 285 s
   FAIL  slack        36 of 42 items passed, 286 s
   PASS  routing      6 of 6 items passed, 337 s
   FAIL  clocks       20 of 22 items passed, 410 s
   PASS  lvs          10 of 10 items passed, 518 s

Causes and fixes
----------------

Each class of miss had its own cause.

- Names. Every clock entry buffer had the name of the net that it drives. Yosys refused the
  final netlist (``Cannot add cell `\clk_core_entry_1'``), which stopped the equivalence, RTL,
  structure, crossing, gate simulation, power and drop checks, and the SPEF reader took the
  nets' nodes for the buffers' pins (``STA-1652``, 634 warnings), which left six clock nets
  without parasitics. The buffers are now ``clk_core_entry_buffer_N``.
- Hold in shift mode, 247 endpoints at the slow corner, worst -1.13 ns from
  ``u_apb_regs.request`` to ``u_core_regs.u_request_sync.stage1``. The shift SDC had no
  exception on the pclk to clk_core handshake. It now carries the functional mode's bound.
- Slew and capacitance: 84 pins over the slew limit at the slow corner (4.78 ns on the spare
  flops' scan enable, a ``buf_1`` that drives seven spare flops and 16 antenna diodes) and 52
  drivers over 300 fF (513 fF on ``place16953``, a write-back data net). Repair ran on
  estimated wires before the diodes went in. Repair now leaves half of each limit free.
- Setup, -0.52 ns at the slow corner on 35 endpoints, from ``capture[115]`` to the vertical
  filter's column sum. The capture register's clock came through a clock repair buffer that
  drove four leaf buffers 380 fF apart and arrived 1.1 ns after the endpoint's. Clock repair
  groups now span 100 um at most, and setup repair keeps 0.1 ns of margin.
- Hold at the typical and fast corners, 4 endpoints, worst -0.070 ns, on feedthrough scan
  paths in the east column. The hold margin goes from 0.03 to 0.05 ns.
- Clock slew at the typical corner: six pins over 150 ps, worst 492 ps on
  ``g_spare[70].u_spare.u_flop/CLK``. Its clock net was routed 2,343 um long (1,813 um on
  Metal5) for loads about 400 um from the driver, around the crowded west column, while
  placement parasitics had given it 90 ps. At one height that column carried 92 vertical
  wires of repair and hold buffers: each of the 146 feedthrough inputs has a hold buffer,
  because the registers there are clocked up to 90 ps after the mean arrival that the port
  budget counts from. This is not fixed yet.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - First routed layout
   * - Setup WNS / TNS, func
     - -0.521 / -7.988 ns
   * - Hold WNS, func, fast
     - -0.070 ns
   * - Hold WNS, shift
     - -1.134 ns
   * - Router violations, antenna violations
     - 0, 0
   * - Wire length, vias
     - 3.416 m, 348,375
   * - Cell area (SRAMs left out)
     - 853,478 um2
   * - IR drop, ORFS's own analysis (all TopMetal1 fed)
     - VDD 6.87% worst, 0.06% mean; VSS 1.72%
