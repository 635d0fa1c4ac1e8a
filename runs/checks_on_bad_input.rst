The CI checks on a damaged layout
=================================

Both CI scripts were run once on inputs that break them, made from the placed two-lane database: SRAM A1 turned
to MX, s_axis_tdata[0] moved to the south edge, one cell's VDD pin disconnected, and a copy of the functional SDC
with a misspelt port (m_axis_tlst).

check_floorplan on the damaged database, exit status 1:

.. code-block:: text

   FAIL: u_engine.u_line_buffer.g_sram\[1\].g_group_a.u_sram.u_macro is MX, not R0
   FAIL: group a: -139.77 um between SRAMs, not 80
   FAIL: _49170_ lies inside the halo of u_engine.u_line_buffer.g_sram\[1\].g_group_a.u_sram.u_macro
   FAIL: 6 Metal5 supply straps cross the feedthrough corridor
   FAIL: s_axis_tdata[0] is on the south edge on Metal4, not the north edge on Metal4
   FLOORPLAN CHECK FAILED: 10 failures

ci_checks on the same database, exit status 1:

.. code-block:: text

   FAIL: u_engine.u_line_buffer.g_sram\[0\].g_group_a.u_sram.u_macro overlaps u_engine.u_line_buffer.g_sram\[1\].g_group_a.u_sram.u_macro
   FAIL: _41403_/VDD is not on VDD
   CI CHECKS FAILED: 3 failures on damaged.odb with pyr_top_func.sdc

ci_checks on the good database with the misspelt SDC, exit status 1:

.. code-block:: text

   FAIL: SDC: [WARNING STA-0366] port 'm_axis_tlst' not found.
   FAIL: check_setup: Warning: There is 1 unconstrained endpoint.
   CI CHECKS FAILED: 2 failures on 3_place.odb with bad_func.sdc

On the undamaged database both pass (``make ci-place``, 1 minute on a placed database). Not provoked: a chain
that crosses clocks and a chain that ends on a synchronizer, whose checks only ran clean.

The four-state netlist simulation on a damaged netlist
------------------------------------------------------

``xcheck_netlist`` was run on copies of the final netlist of sign-off build 8 after its ECO stage,
each with one fault made by ``scripts/checks/faults/unknown_output.py``. With the reset of
``u_engine.u_output_packer.queue_count[0]`` tied high, exit status 1:

.. code-block:: text

   52102 cells, 5918 scan flops, 75 clock gates
   FAIL m_axis_tvalid is unknown at 188.8 ns
   FAIL m_axis_tvalid is unknown at 197.1 ns
   FAIL m_axis_tvalid is unknown at 205.5 ns
   FAIL watchdog: the run did not finish within 100 us
   CHECK xcheck_netlist FAIL 11 findings, first: m_axis_tvalid is unknown at 188.8 ns

The testbench prints only the first ten unknown samples, and the frame never finishes, so the
watchdog ends the run.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Exit status
     - Result
   * - unchanged
     - 0
     - PASS, 290 output beats, 21 APB accesses, 20 s
   * - input of the ``s_axis_tready`` port buffer at ``1'bx``
     - 1
     - FAIL, ``s_axis_tready`` unknown from 63.8 ns
   * - reset of ``u_output_packer.queue_count[0]`` cut
     - 1
     - FAIL, ``m_axis_tvalid`` unknown from 188.8 ns
   * - reset of ``u_input_writer.in_frame`` cut
     - 1
     - FAIL, ``s_axis_tready`` unknown from 797.2 ns
   * - reset of the output register of ``s_axis_tready``, ``apb_pready``, ``fte_valid`` or
       ``ftw_credit`` cut, one at a time
     - 1
     - FAIL, the output unknown at 1.0 ns, before the first clock edge
   * - reset of the output register of ``m_axis_tvalid`` cut
     - 0
     - PASS, not caught: the register loads 0 at the first ``clk_core`` edge, which the
       interface allows
   * - reset of ``u_core_regs.cfg_enable`` cut
     - 0
     - PASS, not caught
   * - unchanged, with ``--timeout 5``
     - 2
     - cannot run, time-out
   * - no ``build/pyr_top/eco/6_final.v``
     - 2
     - cannot run, missing netlist

A first version of the testbench sampled only from 60 ns and missed all five output registers'
cut resets, because each loads a known value at its first clock edge. The resets now start
unknown and fall at 0.1 ns, and ``s_axis_tready``, ``apb_pready``, ``fte_valid`` and
``ftw_credit`` are sampled at 1.0 ns, before any clock edge, which catches four of them. For
``m_axis_tvalid``, *Pyramid engine interface* (Clocks and resets) allows the first edge. The
unknown ``cfg_enable`` reached no control output before the testbench wrote the register.

The two cut resets that passed
------------------------------

The testbench now reads the six control registers before it writes any of them, and once more
after a core reset that it applies alone while a beat waits at the output with
``m_axis_tready`` low. From the first ``clk_core`` edge of that reset, ``m_axis_tvalid`` and
``s_axis_tready`` must be 0, which is the interface's rule. The faults went into the
synthesized and the final netlist of a flow run of the frozen RTL of commit 7708444 without
the ECO stage (48,257 cells with no scan flops yet, and 52,233 cells), made with
``unknown_output.py`` as before. Both netlists gave the same lines. With the reset of
``u_engine.u_output_packer.m_axis_tvalid$_DFFE_PN0P_`` tied high in the final netlist, exit
status 1:

.. code-block:: text

   52233 cells, 5918 scan flops, 75 clock gates
   FAIL m_axis_tvalid is 1 in core reset at 2014.0 ns
   FAIL m_axis_tvalid is 1 in core reset at 2022.3 ns
   FAIL 19 samples away from their reset values
   CHECK xcheck_netlist FAIL 11 findings, first: m_axis_tvalid is 1 in core reset at 2014.0 ns

Without its reset the register keeps the beat that was not taken, because its next value
with ``m_axis_tready`` low is its own. With the reset of ``u_core_regs.cfg_enable$_DFFE_PN0P_``
tied high, exit status 1:

.. code-block:: text

   FAIL apb_prdata is unknown at 577.9 ns
   FAIL register 004 reads 0000000X after reset, not 00000000
   FAIL register 004 reads 00000001 after reset, not 00000000
   CHECK xcheck_netlist FAIL 4 findings, first: apb_prdata is unknown at 577.9 ns

The second read of ``CTRL`` shows the 1 written before the core reset, which the reset no
longer clears.

.. list-table::
   :header-rows: 1

   * - Netlist of 7708444
     - Exit status
     - Result
   * - synthesized and final, unchanged
     - 0
     - PASS, 290 output beats, 34 APB accesses, 14 s and 26 s
   * - synthesized and final, reset of the output register of ``m_axis_tvalid`` cut
     - 1
     - FAIL, ``m_axis_tvalid`` high from the first ``clk_core`` edge of the core reset
   * - synthesized and final, reset of ``u_core_regs.cfg_enable`` cut
     - 1
     - FAIL, ``CTRL`` reads unknown after the power-on reset and 1 after the core reset
   * - synthesized, reset of ``u_output_packer.queue_count[0]`` cut
     - 1
     - FAIL, ``m_axis_tvalid`` unknown from 188.8 ns, as before

The RTL passes the same testbench (``tests/xcheck/run.sh``, 290 output beats, 35 APB
accesses). None of this has run on a netlist of the current RTL, with the vertical filter's
extra register stage.

The base-layer XOR on a moved cell
----------------------------------

``base_xor`` was run on the final GDS of the flow at 9fecf80 (after ``make final``, before
A's repair ECO), and on stepping B made from it by ``flow/scripts/eco_b.tcl``. For the bad
input, ``scripts/checks/faults/move_cell.py`` moved the first ``sg13g2_inv_2`` of stepping A's
GDS (the lowest, at x = 63.36 um and y = 68.04 um) one site east. Exit status 1:

.. code-block:: text

   FAIL Activ.drawing (1/0): 4 shapes differ, within (63.625,68.63;65.43,71.22)
   FAIL GatPoly.drawing (5/0): 3 shapes differ, within (63.665,68.45;65.085,71.4)
   FAIL Cont.drawing (6/0): 32 shapes differ, within (63.695,68.7;65.36,71.15)
   FAIL pSD.drawing (14/0): 1 shapes differ, within (63.43,69.8;63.77,71.64)
   CHECK base_xor FAIL 40 shapes differ on 256 layers below Metal1 (10 with shapes)

The moved cell sits in a spare cluster, abutting its neighbours, so its outline and well
merge with theirs and show no difference on ``prBoundary`` or ``NWell``.

.. list-table::
   :header-rows: 1

   * - Stepping B input
     - Exit status
     - Result
   * - B's GDS from the ECO
     - 0
     - PASS, 0 shapes differ, 1 min 41 s with four threads
   * - A's GDS with one ``sg13g2_inv_2`` moved by 0.48 um
     - 1
     - FAIL on Activ, GatPoly, Cont and pSD, 40 shapes
   * - no ``build/pyr_top_b/final/6_final.gds``
     - 2
     - cannot run, missing GDS

Not provoked: a change on a layer that holds no shape in stepping A, and a GDS with two top
cells, whose checks only ran clean.

The antenna ratios on the GDS on a layout without diodes
--------------------------------------------------------

``antenna_gds`` was run on A's routed layout before the ECO stage (``results/6_final.gds`` of
sign-off build 18) and on a copy of that GDS with all 1,236 antenna diodes taken out by
``scripts/checks/faults/remove_diodes.py``, each with two threads, beside the build. The
routed layout passes (16 min 42 s):

.. code-block:: text

   0 markers on 0 gates of build/pyr_top/results/6_final.gds
   CHECK antenna_gds PASS 0 gates over 220 or over another rule, 0 from 200 to 220; worst 0.0 on -

The copy without diodes fails, exit status 1, with 78 transistor gates over 220, among them a
gate inside SRAM ``g_sram[1]`` (its nearest pin by distance is ``B_WEN``), and 16 from 200 to
220. The first lines, worst first (each input's two gates are listed apart):

.. code-block:: text

   FAIL 1352.3 on Metal5, against 200: u_feedthrough.west_credit$_DFF_PN0_ (sg13g2_sdfrbpq_1) at (25.77, 1015.60)
   FAIL 679.6 on Metal4, against 200: _43678_ (sg13g2_a21oi_1) at (1852.58, 1000.54)
   FAIL 366.0 on Metal4, against 200: u_engine.u_line_buffer.g_sram\[1\].g_group_a.u_sram.u_macro (RM_IHPSG13_2P_512x32_c2_bm_bist) nearest pin B_WEN, net net391 at (374.34, 526.89)
   404 markers on 94 gates of build/faults/no_diodes.gds
   CHECK antenna_gds FAIL 78 gates over 220 or over another rule, 16 from 200 to 220; worst 1352.3 on Metal5

The check was also seen to fail on the small drawn layouts of *Own checks*, section Antenna
ratios on the GDS.

The SRAM diode join report on a layout with a known fault
---------------------------------------------------------

``flow/scripts/diode_joins.tcl`` is no check of its own: the ECO stage and stepping B's ECO call
it to find SRAM nets whose diode joins a gate only above Metal3, and ``antenna_gds`` judges the
GDS. It was run, outside the build, on the final layouts of sign-off build 18, whose speed grade
fails ``antenna_gds`` on the input ``B_ADDR[2]`` of ``g_sram[2]`` (``net21146``), 2 s a layout.
On the grade it marks that input, with 15 other SRAM nets joined at Metal4 that ``antenna_gds``
passed:

.. code-block:: text

   Diode joins: 865 gates on SRAM nets; by layer: Metal2 438 Metal3 411 Metal4 16; 15 nets with a gate joined above Metal3
   net21146 u_engine.u_line_buffer.g_sram\[2\].g_group_a.u_sram.u_macro/B_ADDR[2] Metal4 MISS

On A's final layout of that build it found 912 gates, 22 joined at Metal4 and one at Metal5,
and ``antenna_gds`` passed them all. A join above Metal3 is a miss of the report, not a fault:
whether the gate breaks the rule depends on the SRAM's own metal behind the pin, which only the
GDS shows.
