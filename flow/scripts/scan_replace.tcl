# Scan flops
# scan_replace must run before the power grid, since it crashes on IHP once the grid exists.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} { $inst setDoNotTouch 0 }
}
scan_replace

set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || ![[$inst getMaster] isSequential]} { continue }
  $enable connect $scan_enable
  incr replaced
}
puts "Scan flops with scan_en on SCE: $replaced"

set plain [lsearch -all -inline -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^sg13g2_(dfrbp|dfrbpq|dllr|dlhq|dlhr)}]
if {[llength $plain]} {
  utl::error FLW 905 "[llength $plain] flops or latches have no scan twin: [lsort -unique $plain]"
}
