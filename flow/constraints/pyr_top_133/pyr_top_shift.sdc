# pyr_top_133, scan shift mode

# Clocks
# Every clock shifts at 25 MHz and keeps its functional uncertainty.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_fab -period 40.0 [get_ports clk_fab]
set_clock_uncertainty -setup 0.3 [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fab]

create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

set_max_transition -clock_path 0.25 [all_clocks]

# On-chip variation, 5% each way on cells and wires
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test mode on
# Every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The reset synchronizers pass their pins straight through, so the tester drives the resets.
set_case_analysis 1 [get_ports scan_mode]

# Port electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

source /opt/signoff/sdc.tcl

# Core scan chains 0 to 9, with the core's functional ports
set outside [at_mean_arrival clk_core]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast m_axis_tready}]
set_input_delay {*}$outside -max 10.0 $core_scan_in
set_input_delay {*}$outside -min 0.0 $core_scan_in
set_input_delay {*}$outside -max 10.0 $core_in
set_input_delay {*}$outside -min 0.0 $core_in
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set core_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tkeep[*] m_axis_tvalid m_axis_tuser[*] m_axis_tlast}]
set_output_delay {*}$outside -max 10.0 $core_scan_out
set_output_delay {*}$outside -min 0.0 $core_scan_out
set_output_delay {*}$outside -max 10.0 $core_out
set_output_delay {*}$outside -min 0.0 $core_out

# Fabric scan chain 10, with the feedthrough ports
set outside [at_mean_arrival clk_fab]
set fabric_in [get_ports {scan_in[10] ftw_data[*] ftw_strb[*] ftw_last ftw_valid fte_credit rst_fab_n}]
set_input_delay {*}$outside -max 10.0 $fabric_in
set_input_delay {*}$outside -min 0.0 $fabric_in
set fabric_out [get_ports {scan_out[10] fte_data[*] fte_strb[*] fte_last fte_valid ftw_credit}]
set_output_delay {*}$outside -max 10.0 $fabric_out
set_output_delay {*}$outside -min 0.0 $fabric_out

# APB scan chain 11, with the APB ports
set outside [at_mean_arrival pclk]
set apb_in [get_ports {scan_in[11] apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$outside -max 10.0 $apb_in
set_input_delay {*}$outside -min 0.0 $apb_in
set apb_out [get_ports {scan_out[11] apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$outside -max 10.0 $apb_out
set_output_delay {*}$outside -min 0.0 $apb_out

# Asynchronous resets
# With scan_mode at 1, rst_core_n and presetn reach every flop of their domain directly. Each gets a clock so that
# its paths are timed at all, and the bound below replaces that clock's requirement.
set_input_delay 0.0 {*}[at_mean_arrival clk_core] [get_ports rst_core_n]
set_input_delay 0.0 {*}[at_mean_arrival pclk] [get_ports presetn]
# The tester holds both resets still while it shifts, so the wire only needs a bound, one functional core period here
# too (7.0 ns).
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_core_n presetn}]
# Hold means nothing for a reset that the tester holds still around every shift edge.
set_false_path -hold -from [get_ports {rst_core_n presetn}]

# Register handshake between pclk and clk_core
# The functional crossings stay connected while the chains shift, although every flop then takes its scan
# input, so each direction keeps the functional mode's bound of one core period.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
# No flop captures a crossing in shift, so hold is not checked across the handshake.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
# Same bound for the acknowledge and response, back into pclk.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# Hold is not checked on the way back either.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
