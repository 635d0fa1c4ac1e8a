# CI gate on the placed design in one mode: every name in the SDC matches, every endpoint is constrained, every
# SRAM is legal and every supply pin is connected

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_lib
read_db $::env(ODB)

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# Constraints
utl::teeStringBegin
if {[catch {read_sdc $::env(SDC)} message]} {
  fail "SDC does not read: $message"
}
set log [utl::teeStringEnd]
foreach line [split $log "\n"] {
  if {[regexp {WARNING STA|Warning:} $line]} { fail "SDC: $line" }
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set log [utl::teeStringEnd]
if {[regexp {There (is|are) [0-9]+ } $log]} {
  fail "check_setup: [string trim $log]"
}

# SRAMs
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 8} {
  fail "[llength $macros] macros, not 8"
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} { fail "$name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { fail "$name is off the manufacturing grid" }
  if {[$inst getOrient] ni {R0 MX}} { fail "$name is in [$inst getOrient]" }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
}

# Supplies: every supply pin on its net, and every supply net connected from its pins to every cell
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} { continue }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
    }
  }
}
foreach net {VDD VSS} {
  if {[llength [[$block findNet $net] getBTerms]] == 0} { fail "$net has no block pin" }
}

# The grid itself, with the cells legalized in this session only, since global placement leaves them off the rows
if {![info exists ::env(LEGAL)] || !$::env(LEGAL)} {
  detailed_placement
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { fail "check_power_grid $net: $message" }
}

if {[llength $failures]} {
  puts "CI CHECKS FAILED: [llength $failures] failures on [file tail $::env(ODB)] with [file tail $::env(SDC)]"
  exit 1
}
puts "CI checks passed on [file tail $::env(ODB)] with [file tail $::env(SDC)]"
