# Slow-corner setup of the placed design in functional mode, by path class, with the SDC's 5% OCV

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# clk_core totals
set wns [get_property [lindex [find_timing_paths -path_delay max -path_group clk_core -group_path_count 1] 0] slack]
set tns 0.0
set failing 0
foreach path [find_timing_paths -path_delay max -path_group clk_core -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
  set slack [get_property $path slack]
  set tns [expr {$tns + $slack}]
  incr failing
}
puts [format "clk_core setup: worst slack %.3f ns, TNS %.3f ns, %d failing endpoints" $wns $tns $failing]

# Worst path of each class
set srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"]
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(clk_core|clk_fab|pclk|scan_.*)$}]
set outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] {^scan_}]
set classes [list \
  "SRAM read"       [list -from $srams] \
  "SRAM write"      [list -to $srams] \
  "arbiter loop"    [list -through [get_cells -hierarchical -quiet *u_row_arbiter*]] \
  "lanes"           [list -through [get_cells -hierarchical -quiet *lane*]] \
  "vertical filter" [list -through [get_cells -hierarchical -quiet *u_vertical_filter*]] \
  "input ports"     [list -from [get_ports $inputs]] \
  "output ports"    [list -to [get_ports $outputs]] \
]

puts [format "%-16s %9s  %s" class slack path]
foreach {class selection} $classes {
  if {[llength [lindex $selection 1]] == 0} {
    puts [format "%-16s %9s  no cells of this class" $class -]
    continue
  }
  set paths [find_timing_paths -path_delay max -path_group clk_core -group_path_count 1 {*}$selection]
  if {[llength $paths] == 0} {
    puts [format "%-16s %9s  no clk_core path" $class -]
    continue
  }
  set path [lindex $paths 0]
  puts [format "%-16s %9.3f  %s -> %s" $class [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

report_checks -path_delay max -path_group clk_core -format full_clock_expanded -fields {slew cap fanout} -digits 3
