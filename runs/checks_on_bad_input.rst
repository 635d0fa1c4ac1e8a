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
