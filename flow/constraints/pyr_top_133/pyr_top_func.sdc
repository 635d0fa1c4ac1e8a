# pyr_top_133, functional mode

# Clocks
create_clock -name clk_core -period 7.5 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_fab -period 10.0 [get_ports clk_fab]
set_clock_uncertainty -setup 0.3 [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fab]

create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

set_max_transition -clock_path 0.25 [all_clocks]

# On-chip variation, 5% each way on cells and wires
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test mode off
# The flow sets PYR_TEST_FREE so that scan paths stay timed and get hold repair; every other reader holds both at 0.
if {![info exists ::env(PYR_TEST_FREE)]} {
  # Scan shift is off in functional operation.
  set_case_analysis 0 [get_ports scan_en]
  # Test mode is off, so the reset synchronizers are in the path.
  set_case_analysis 0 [get_ports scan_mode]
}

# Port electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

source /opt/signoff/sdc.tcl

# Pixel input, clk_core
set outside [at_mean_arrival clk_core]
set pixel_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}$outside -max 3.3 $pixel_in
set_input_delay {*}$outside -min 0.0 $pixel_in
set_output_delay {*}$outside -max 3.3 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# Pyramid output, clk_core
set pyramid_out [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tvalid m_axis_tuser[*] m_axis_tlast}]
set_output_delay {*}$outside -max 3.75 $pyramid_out
set_output_delay {*}$outside -min 0.0 $pyramid_out
set_input_delay {*}$outside -max 3.75 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]

# Core scan chains 0 to 9
set_input_delay {*}$outside -max 3.3 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set_output_delay {*}$outside -max 3.3 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]

# Feedthrough and fabric reset, clk_fab
set outside [at_mean_arrival clk_fab]
set fabric_in [get_ports {ftw_data[*] ftw_strb[*] ftw_last ftw_valid fte_credit rst_fab_n scan_in[10]}]
set_input_delay {*}$outside -max 5.0 $fabric_in
set_input_delay {*}$outside -min 0.0 $fabric_in
set fabric_out [get_ports {fte_data[*] fte_strb[*] fte_last fte_valid ftw_credit scan_out[10]}]
set_output_delay {*}$outside -max 5.0 $fabric_out
set_output_delay {*}$outside -min 0.0 $fabric_out

# APB, pclk
set outside [at_mean_arrival pclk]
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] scan_in[11]}]
set_input_delay {*}$outside -max 7.0 $apb_in
set_input_delay {*}$outside -min 0.0 $apb_in
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[11]}]
set_output_delay {*}$outside -max 7.0 $apb_out
set_output_delay {*}$outside -min 0.0 $apb_out

# Asynchronous resets
# rst_core_n and presetn are asserted at any time and reach only reset synchronizers, their own domain's and the
# other domain's. Each gets a clock so that its paths are timed at all, and the bound below replaces that clock's
# requirement on every one of them.
set_input_delay 0.0 {*}[at_mean_arrival clk_core] [get_ports rst_core_n]
set_input_delay 0.0 {*}[at_mean_arrival pclk] [get_ports presetn]
# The reset wire is bounded to one core period, without the clock tree: 7.5 ns less the 0.25 ns setup
# uncertainty, rounded down to the half nanosecond, as A's 8.0 ns was from 8.333 ns.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_core_n presetn}]
# Hold means nothing for an asynchronous assertion, and the synchronizers time the release.
set_false_path -hold -from [get_ports {rst_core_n presetn}]

# Register handshake between pclk and clk_core
# The request and acknowledge levels pass through two-stage synchronizers, and the held address, data and response
# are sampled only after the synchronized level, so each direction is bounded to one core period (7.0 ns, derived as
# for the reset wire) to keep the held data well ahead of its qualifier.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
# Held data is stable around the capture edge, so hold is not checked across the handshake.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
# Same bound for the acknowledge and response, back into pclk.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# Hold is not checked on the way back either.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
