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
