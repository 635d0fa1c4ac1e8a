# Slew and arrival at every clock-network pin, one corner and mode a session

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)

# A flat layout keeps slashes in its names, so signoff's SPEF may use another divider.
set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(SPEF)
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set out [open $::env(OUT) w]

# Drivers that the SPEF left without parasitics
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name ne "" && ![string match Found* $name]} { dict set unannotated $name 1 }
}

# Clock-network pins: clock ports, then every cell pin that the timer sees on a clock network
set pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend pins $source }
}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} { lappend pins $pin }
}

foreach pin $pins {
  set name [get_full_name $pin]
  set clocks [join [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]] ,]
  if {[$pin is_top_level_port]} {
    set cell port
    set lib_pin $name
    set class port
    set drives [get_nets -quiet -of_objects $pin]
  } else {
    set inst [get_cells -of_objects $pin]
    set cell [get_property $inst ref_name]
    set lib_pin [get_property $pin lib_pin_name]
    set master [sta::sta_to_db_master [get_lib_cells -of_objects $inst]]
    set drives [expr {[get_property $pin direction] eq "output" ? [get_nets -quiet -of_objects $pin] : ""}]
    if {[$master isBlock]} {
      set class macro
    } elseif {[get_property $pin is_register_clock]} {
      set class register
    } elseif {[string match *lgcp* $cell]} {
      set class gate
    } elseif {[string match sg13g2_buf* $cell]} {
      set class buffer
    } elseif {[string match sg13g2_inv* $cell]} {
      set class inverter
    } elseif {[string match sg13g2_mux* $cell]} {
      set class mux
    } else {
      set class other
    }
  }
  puts $out [join [list pin $name $cell $lib_pin $class $clocks \
    [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]

  # A clock net that carries loads must have its parasitics
  if {$drives ne "" && [dict exists $unannotated $name]} {
    set loads [get_pins -quiet -of_objects $drives -filter "direction==input"]
    if {[llength $loads]} { puts $out [join [list unannotated $name [llength $loads]] \t] }
  }
}

# Register clock pins, so that a register off every clock network shows
foreach pin [all_registers -clock_pins] {
  puts $out [join [list register [get_full_name $pin] [sta::is_clock $pin]] \t]
}

# Areas, for utilization
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set cells [expr {$cells + $area}]
  }
}
puts $out [join [list area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}] $cells $macros] \t]

puts $out end
close $out
