# Final timing at sign-off's corner parasitics
#
# The stock report extracts once at nominal capacitance and reads that SPEF for every corner. Sign-off takes the
# same extraction and scales only its capacitance unit, by 1.12 at the slow corner and 0.88 at the fast one.
# It also reads the SDC on the extracted layout, so that each port budget counts from the mean clock arrival
# of the final tree. The stock report keeps the reference pins that the SDC found before routing, 0.12 ns
# early on clk_fab. The SPEF is therefore read here for each corner with sign-off's unit, the SDC again, and
# the SPEF once more, since a net that the SDC has timed keeps its old reduced model until then.

set nominal $::env(RESULTS_DIR)/6_final.spef
set channel [open $nominal]
set text [read $channel]
close $channel

foreach {corner scale} {slow 1.12 fast 0.88} {
  if {![regsub -line {^\*C_UNIT\s+1\s+PF$} $text "*C_UNIT $scale PF" scaled]} {
    utl::error FLW 940 "$nominal has no *C_UNIT 1 PF line to scale"
  }
  set path $::env(RESULTS_DIR)/6_final_$corner.spef
  set channel [open $path w]
  puts -nonewline $channel $scaled
  close $channel
  read_spef -corner $corner $path
}
unset text scaled

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}

report_metrics 6 "finish"
