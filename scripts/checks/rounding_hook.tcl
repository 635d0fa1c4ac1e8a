# Setup slack of the rounding stage with the lanes' tie-high input cut, as stepping B wires it

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)

set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(SPEF)
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set out [open $::env(OUT) w]

# Tie cells and the cells that read them
set ties [get_cells -quiet -hierarchical $::env(TIE_PATTERN)]
set tie_pins {}
set through {}
foreach tie $ties {
  set pin [get_pins -of_objects $tie -filter "direction==output"]
  lappend tie_pins $pin
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"]
  if {![llength $loads]} {
    puts $out [join [list tie [get_full_name $tie] [get_property $tie ref_name] - - -] \t]
  }
  foreach load $loads {
    foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction==output"] {
      lappend through $output
      puts $out [join [list tie [get_full_name $tie] [get_property $tie ref_name] [get_full_name $load] \
        [get_full_name $output] [sta::pin_sim_logic_value $output]] \t]
    }
  }
}

# Lanes by index, so that a lane without its tie cell shows
set lanes {}
foreach cell [get_cells -quiet -hierarchical *g_lane*] {
  if {[regexp {g_lane\\?\[([0-9]+)\\?\]} [get_full_name $cell] -> index]} { dict set lanes $index 1 }
}
foreach index [lsort -integer [dict keys $lanes]] { puts $out [join [list lane $index] \t] }

# Worst path through each load's output, or none where it is constant
proc worst_through {out when pins} {
  foreach pin $pins {
    set paths [find_timing_paths -path_delay max -through $pin -group_path_count 1]
    if {![llength $paths]} {
      puts $out [join [list path $when [get_full_name $pin] none - - -] \t]
      continue
    }
    set path [lindex $paths 0]
    puts $out [join [list path $when [get_full_name $pin] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [sta::pin_sim_logic_value $pin]] \t]
  }
}

worst_through $out stepping_a $through

# Stepping B: each tie output held at 0
foreach pin $tie_pins { set_case_analysis 0 $pin }
worst_through $out stepping_b $through

puts $out end
close $out
