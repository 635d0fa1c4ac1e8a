# SRAM read paths to their capture registers, one corner a session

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
sta::set_crpr_enabled 1

set out [open $::env(OUT) w]
puts $out [join [list crpr [sta::crpr_enabled] [sta::crpr_mode]] \t]
foreach clock [all_clocks] {
  puts $out [join [list clock [get_name $clock]] \t]
}

# Drivers that the SPEF left without parasitics
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name ne "" && ![string match Found* $name]} { puts $out [join [list unannotated $name] \t] }
}

# Registers named as capture registers, for the cross-check
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[regexp {u_engine[./]u_line_buffer[./]capture\\?\[} $name]} {
    puts $out [join [list named $name [get_property $cell ref_name]] \t]
  }
}

proc arrivals {out sram pin} {
  puts $out [join [list arrival $sram [get_full_name $pin] \
    [join [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]] ,] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
}

set srams [get_cells -quiet -hierarchical -filter "ref_name==RM_IHPSG13_2P_512x32_c2_bm_bist"]
foreach sram $srams {
  set name [get_full_name $sram]
  set clock_pins [get_pins -quiet [list $name/A_CLK $name/B_CLK]]
  set outputs [get_pins -quiet $name/B_DOUT*]
  puts $out [join [list sram $name [llength $clock_pins] [llength $outputs]] \t]
  foreach pin $clock_pins { arrivals $out $name $pin }

  # Structural fanout of the read data, to hold the timed endpoints against
  if {[llength $outputs]} {
    # Endpoints only, flat, through every level, not through disabled arcs or constants
    foreach pin [sta::find_fanout_pins $outputs 1 1 0 0 0 0] {
      set cell [get_cells -of_objects $pin]
      set register_clocks [lmap clock_pin [get_pins -of_objects $cell] {
        expr {[get_property $clock_pin is_register_clock] ? $clock_pin : [continue]}
      }]
      puts $out [join [list fanout $name [get_full_name $pin] [get_full_name $cell] \
        [get_property $cell ref_name] [expr {[llength $register_clocks] > 0}]] \t]
      foreach clock_pin $register_clocks { arrivals $out $name $clock_pin }
    }
  }

  # Worst setup path to every endpoint that the SRAM's clock pins start, as JSON, and the worst one in full
  set file [file join $::env(FOLDER) [string map {/ _ . _ [ _ ] _} $name]]
  puts $out [join [list paths $name $file.json $file.rpt] \t]
  if {![llength $clock_pins]} { continue }
  sta::redirect_file_begin $file.json
  report_checks -from $clock_pins -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -format json
  sta::redirect_file_end
  sta::redirect_file_begin $file.rpt
  report_checks -from $clock_pins -path_delay max -format full_clock_expanded -digits 4
  sta::redirect_file_end
}

puts $out end
close $out
