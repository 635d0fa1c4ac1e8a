# Worst slow-corner setup path of each path class, functional mode, with the SDC's 5% OCV

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

set all_registers [all_registers -cells]

proc registers {pattern} {
  set found {}
  foreach cell $::all_registers {
    if {[string match $pattern [get_full_name $cell]]} { lappend found $cell }
  }
  return $found
}

proc gates {pattern} {
  get_pins -quiet -hierarchical -filter "lib_pin_name == GATE" $pattern
}

# Group totals
foreach group {clk_core clk_fab pclk} {
  set paths [find_timing_paths -path_delay max -path_group $group -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
  set tns 0.0
  foreach path $paths { set tns [expr {$tns + [get_property $path slack]}] }
  set worst [lindex [find_timing_paths -path_delay max -path_group $group -group_path_count 1] 0]
  puts [format "%-8s setup: worst slack %.3f ns, TNS %.3f ns, %d failing endpoints" $group \
    [get_property $worst slack] $tns [llength $paths]]
}

# Classes
set srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"]
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(clk_core|clk_fab|pclk|scan_.*|ftw_.*|fte_.*)$}]
set outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] {^(scan_|ftw_|fte_)}]
set arbiter [registers *u_row_arbiter.*]
set filter [registers *u_vertical_filter.*]
set classes [list \
  "arbiter loop"         [list -from $arbiter -to $arbiter] \
  "SRAM read"            [list -from $srams -to [registers *u_line_buffer.capture*]] \
  "SRAM write"           [list -to $srams] \
  "capture to filter"    [list -from [registers *u_line_buffer.capture*] -to $filter] \
  "vertical filter"      [list -from $filter -to $filter] \
  "horizontal lane"      [list -to [registers *g_lane*u_lane.*]] \
  "clock gate enables"   [list -to [gates *u_clock_gate* ] ] \
  "output packer"        [list -to [registers *u_output_packer.*]] \
  "tready to packer gate" [list -from [get_ports m_axis_tready] -to [gates *u_output_packer*]] \
  "input ports"          [list -from [get_ports $inputs]] \
  "output ports"         [list -to [get_ports $outputs]] \
  "feedthrough"          [list -through [get_cells -quiet -hierarchical *u_feedthrough*]] \
]

puts [format "%-22s %9s  %s" class slack path]
foreach {class selection} $classes {
  if {[lsearch -exact $selection {}] >= 0} {
    puts [format "%-22s %9s  no object matches this class" $class -]
    continue
  }
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$selection]
  if {[llength $paths] == 0} {
    puts [format "%-22s %9s  no path" $class -]
    continue
  }
  set path [lindex $paths 0]
  puts [format "%-22s %9.3f  %s -> %s" $class [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

report_checks -path_delay max -path_group clk_core -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3
