# Wire parasitics by corner

# Sign-off extracts the slow corner at 1.12 times the nominal capacitance and the fast corner at 0.88 times.
# With the platform's nominal values alone, the first routed layout met setup in the flow (-0.02 ns) and
# missed it by 0.50 ns at sign-off, on long nets driven by small cells. The platform's values are therefore
# read for every corner and then set again for each corner with its capacitance scaled.
source $::env(PLATFORM_DIR)/setRC.tcl

set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $platform_rc] "\n"]
close $platform_rc

foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach line $rc_lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*-capacitance\s+(\S+).*)$} $line -> command arguments capacitance]} {
      continue
    }
    set scaled [format %.6e [expr {$capacitance * $scale}]]
    regsub -- {-capacitance\s+\S+} $arguments "-capacitance $scaled" arguments
    $command -corner $corner {*}$arguments
  }
}
