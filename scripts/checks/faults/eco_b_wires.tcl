# Bad inputs for the wire checks of stepping B's ECO (flow/scripts/eco_b_wires.tcl)
#
# On B's final database (ODB) and the wires that its held route wrote (WIRES):
#   1. the routed nets lose their wires and take them again from WIRES, which must pass;
#   2. they lose them again and take them from a copy of WIRES with one point moved by 10 nm, which the copy
#      check must refuse (FLW-0969);
#   3. one net that was not routed again loses its wires, which the comparison with the snapshot must find,
#      and no other (the check behind FLW-0972).
# Run: ODB=... WIRES=... openroad -no_init -exit scripts/checks/faults/eco_b_wires.tcl
# It prints PASS or FAIL for each step and exits 1 unless every step gives what it must.
source [file dirname [file normalize [info script]]]/../../../flow/scripts/eco_b_wires.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set failures 0

proc routed_names {file} {
  set names {}
  set in [open $file]
  foreach line [split [read $in] "\n"] {
    if {[lindex $line 0] eq "net"} { lappend names [lindex $line 1] }
  }
  close $in
  return $names
}

proc unroute {names} {
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}

# The final database names the overrun flag's net after the register, so nets that it no longer has under
# their names in WIRES are left out of a working copy
set in [open $::env(WIRES)]
set lines [split [string trimright [read $in] "\n"] "\n"]
close $in
set wires [file join [file dirname $::env(WIRES)] wires_known.txt]
set out [open $wires w]
set keep 1
foreach line $lines {
  if {[lindex $line 0] eq "net"} { set keep [expr {[$block findNet [lindex $line 1]] ne "NULL"}] }
  if {$keep} { puts $out $line }
}
close $out
set ::env(WIRES) $wires

set names [routed_names $::env(WIRES)]
set snapshot [wire_snapshot]

# 1. the good copy
unroute $names
if {[catch {copy_wires $::env(WIRES)} message]} {
  puts "FAIL: the good copy was refused: $message"
  incr failures
} else {
  puts "PASS: the good copy of [llength $names] nets is taken"
}

# 2. one point moved
set in [open $::env(WIRES)]
set lines [split [string trimright [read $in] "\n"] "\n"]
close $in
set moved 0
set out [open [file join [file dirname $::env(WIRES)] wires_bad.txt] w]
foreach line $lines {
  if {!$moved && [lindex $line 0] eq "POINT"} {
    lset line 2 [expr {[lindex $line 2] + 10}]
    set moved 1
  }
  puts $out $line
}
close $out
unroute $names
if {[catch {copy_wires [file join [file dirname $::env(WIRES)] wires_bad.txt]} message]} {
  puts "PASS: the copy with one point moved is refused: $message"
} else {
  puts "FAIL: the copy with one point moved was taken"
  incr failures
}

# 3. a net that was not routed again loses a point
unroute $names
copy_wires $::env(WIRES)
set victim ""
foreach net [$block getNets] {
  if {[$net getName] in $names || [$net getWire] eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
  set victim $net
  break
}
set other [nets_with_other_wires $snapshot $names]
if {[llength $other] != 0} {
  puts "FAIL: [llength $other] other nets differ before the damage"
  incr failures
}
odb::dbWire_destroy [$victim getWire]
set other [nets_with_other_wires $snapshot $names]
if {$other eq [list [$victim getName]]} {
  puts "PASS: the comparison finds the one damaged net, [$victim getName]"
} else {
  puts "FAIL: the comparison finds [llength $other] nets for one damaged net: [join [lrange $other 0 4] {, }]"
  incr failures
}
exit [expr {$failures > 0}]
