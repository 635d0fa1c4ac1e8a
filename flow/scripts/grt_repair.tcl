# Long wires after global routing, as the routing stage's last step
#
# The stage's design repair runs before its hold repair, and the incremental routes that follow hold repair take
# whatever tracks are left. In the edge columns, which hold the feedthrough registers, their delay cells and the
# port buffers, those routes detour: on sign-off build 13's routed layout a port buffer's net of 146 um between
# its two pins was routed over about 1.4 mm and read 300.3 fF against its 300 fF limit, and a west-column clock
# net read 315 ps at a spare flop against the 250 ps clock-path limit. Both were fixed only by the ECO stage,
# whose timer missed the first. Here the clock loads over the slew that the tree is built for move to a
# halfway buffer, and design repair runs once more, both on the global routes' own parasitics, before detailed
# routing fixes the wires.

source $::env(FLOW_DIR)/scripts/long_wires.tcl

set ::eco grt
set ::eco_buffers 0

proc report_long_wires {title} {
  puts "Long wires $title: [llength [limit_violators max_slew]] slew, [llength [limit_violators max_capacitance]]\
    capacitance, [dict size [slow_clock_loads]] clock nets with loads over the tree's slew"
}

estimate_parasitics -global_routing
report_long_wires "after the stage's repairs"
# Design repair works on the global routes' parasitics, and the router takes the nets that it changes as
# dirty. Cells made directly in the database during repair leave the estimator inconsistent (EST-0104), so the
# clock buffers come after it, inside the incremental route.
hold_diode_nets 1
repair_design -slew_margin 10 -cap_margin 10 -verbose
hold_diode_nets 0
global_route -start_incremental
mend_slow_clock_loads $::env(REPORTS_DIR)/grt_clock_cells.txt
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_long_wires.rpt
estimate_parasitics -global_routing
report_long_wires "after the long-wire repair"
write_guides $::env(RESULTS_DIR)/route.guide
