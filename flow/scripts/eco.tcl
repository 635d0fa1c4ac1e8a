# ECO on the routed layout against sign-off's extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/scripts/floorplan_util.tcl
source $::env(FLOW_DIR)/scripts/long_wires.tcl

# Libraries at sign-off's three corners, the routed layout, constraints and parasitics
define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_START)
source $::env(LAYER_PARASITICS_FILE)

# Sign-off's parasitics stand for every net that the ECO leaves alone, and the nets that repair makes or
# changes get placement estimates. Without the second part, new nets counted as having no wire: the first
# ECO drove 218 fF through a buf_1 that it had put on a reset net and saw nothing wrong. As at sign-off, the
# SDC is read on the extracted layout, so that the port budgets count from the final tree's mean arrival, and
# the SPEF once more after it.
proc read_signoff_parasitics {} {
  foreach corner {slow typ fast} {
    read_spef -corner $corner [glob $::env(ECO_PARASITICS)/${corner}_*.spef]
  }
}
read_signoff_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
read_signoff_parasitics
est::set_parasitics_src placement

proc report_state {title} {
  puts "ECO $title"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  puts "ECO $title: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
  report_check_types -max_slew -max_capacitance -violators -digits 3
}
report_state "start"

set block [ord::get_db_block]
# New cells and nets are named by round, since a later round meets the names of an earlier one
set ::eco eco$::env(ECO_ROUND)

# Every cell's master and place, and every signal net's pins, so that what changes can be rerouted
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} { continue }
    dict set nets [$net getName] [net_pins $net]
  }
  return [list $cells $nets]
}

lassign [snapshot] start_cells start_nets

# Scan ports that meet a flop directly
# Stitching joins each chain's ends to its scan ports after the flow has buffered the ports, so a port that
# repair did not reach meets a flop directly. A port counts as buffered when, antenna diodes aside, its net has
# one other pin and that is a buffer or a delay cell (hold repair puts delay cells on some of them).
proc unbuffered_scan_ports {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match "scan_*" [$bterm getName]]} { continue }
    set others {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { lappend others $iterm }
    }
    if {[llength $others] == 1 && [regexp {^sg13g2_(buf|dlygate)} [[[[lindex $others 0] getInst] getMaster] getName]]} {
      continue
    }
    lappend found $bterm
  }
  return $found
}

# SRAM gates that a diode joins only above Metal3 (flow/scripts/diode_joins.tcl)
source $::env(FLOW_DIR)/scripts/diode_joins.tcl

# A round that finds nothing to mend changes nothing, so that the stage run again on its own output gives the
# same layout. Fanout is left out here, because the timer counts antenna diodes as fanout and sign-off doesn't.
set misses [dict create \
  setup [expr {[sta::worst_slack_cmd max] < 0}] \
  hold [expr {[sta::worst_slack_cmd min] < 0}] \
  slew [llength [limit_violators max_slew]] \
  capacitance [llength [limit_violators max_capacitance]] \
  scan_ports [llength [unbuffered_scan_ports]] \
  clock_pins [dict size [slow_clock_loads]] \
  antennas [check_antennas] \
  diode_joins [llength [report_diode_joins $::env(REPORTS_DIR)/eco_diode_joins_start.rpt]]]
puts "ECO misses at the start: $misses"
if {[lsearch -exact -not [dict values $misses] 0] < 0} {
  puts "ECO: nothing to mend, the layout is written unchanged"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Scan port buffers
# An input's buffer goes right after the port, ahead of every load. An output's buffer drives the port alone:
# the chain's last flop can also drive logic, and a buffer after the flop took those loads too, so the port
# still shared its net and the next round buffered it again (4 ports in sign-off build 13). The port keeps its
# own net, and the driver and the other loads move to a new one. The netlist writer names a port's net after
# the port, so a port moved to a new net left its old net under the port's name, and the written netlist
# joined the buffer's input to its output (sign-off build 14, a loop through scan_out[10]).
set port_buffers 0
set port_master [[ord::get_db] findMaster sg13g2_buf_2]
foreach bterm [unbuffered_scan_ports] {
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  incr port_buffers
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -location [list [to_um $x] [to_um $y]] \
      -buffer_name ${eco}_port_buffer_$port_buffers -net_name ${eco}_port_net_$port_buffers
    continue
  }
  set inner [odb::dbNet_create $block ${eco}_port_net_$port_buffers]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block $port_master ${eco}_port_buffer_$port_buffers]
  [$buffer findITerm A] connect $inner
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
puts "ECO: $port_buffers scan port buffers"

set eco_buffers 0
mend_slow_clock_loads $::env(REPORTS_DIR)/eco_clock_cells.txt


# Routes longer than their estimate
# Design repair judges a net by its own estimate of the wire and leaves alone a route that detours. On the
# first ECO's start, nets at 304 to 339 fF by sign-off's parasitics stayed as they were. The nets that the
# parasitics still put over the slew or capacitance limit are split here: the loads farther from the driver
# go to a new buffer at their centre, and a single load gets a buffer halfway along its branch.
# A net that has been split keeps the parasitics of its whole old route, so it is split once a round.
set ::split_nets {}
proc split_long_nets {} {
  set nets {}
  foreach check {max_slew max_capacitance} {
    foreach name [limit_violators $check] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} { continue }
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch] || [$net getName] in $::split_nets} { continue }
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    lappend ::split_nets $name "${::eco}_net_[expr {$::eco_buffers + 1}]"
    lassign [driver_place $net] driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} { continue }
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
    }
    set loads [lsort -real -decreasing -index 1 $loads]
    if {[llength $loads] == 1} {
      lassign [lindex $loads 0] iterm distance x y
      hang_loads $net [list $iterm] sg13g2_buf_4 [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}]
    } elseif {[llength $loads] > 1} {
      set far [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
      set sum_x 0
      set sum_y 0
      foreach load $far {
        incr sum_x [lindex $load 2]
        incr sum_y [lindex $load 3]
      }
      hang_loads $net [lmap load $far {lindex $load 0}] sg13g2_buf_4 \
        [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    }
  }
}

# Slew, capacitance and timing
# The parasitics are sign-off's own, so small margins do. Design repair runs again after hold repair, whose
# buffers can take over a long net.
hold_diode_nets 1
repair_design -slew_margin 10 -cap_margin 10 -verbose
hold_diode_nets 0
split_long_nets
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_pin_swap -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.03 -skip_pin_swap -skip_buffer_removal -verbose
hold_diode_nets 1
repair_design -slew_margin 10 -cap_margin 10 -verbose
hold_diode_nets 0
split_long_nets
report_state "repaired"

# Legalize only what is new or resized
set statuses {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set statuses $name [$inst getPlacementStatus]
  if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  $inst setPlacementStatus [dict get $statuses [$inst getName]]
}
check_placement -verbose

# Wires of every net whose pins changed or moved are routed again
lassign [snapshot] end_cells end_nets
set moved {}
dict for {name cell} $end_cells {
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $cell} { dict set moved $name 1 }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set name [$net getName]
  set changed [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [dict get $end_nets $name]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} { set changed 1; break }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted $changed
}
puts "ECO: [dict size $moved] cells new, resized or moved; $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# Detailed routing, antennas and fill
source $::env(FLOW_DIR)/scripts/route_layers.tcl
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
# SRAM nets whose diode joins a gate only above Metal3 are routed again, twice at most, with each missed gate
# held below Metal4 between it and its nearest diode (hold_diode_joins). The global router routes anew only nets
# whose pins change, so each such net's diodes are taken off and put back first.
proc route_again {names} {
  global_route -start_incremental
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_joins.rpt
}
set join_rounds 0
set join_misses [report_diode_joins $::env(REPORTS_DIR)/eco_diode_joins_0.rpt]
while {[llength $join_misses] > 0 && $join_rounds < 2} {
  incr join_rounds
  puts "ECO: diode joins, round $join_rounds: routing again [join $join_misses {, }]"
  set gates $::join_miss_gates
  route_again $join_misses
  puts "ECO: diode joins, round $join_rounds: [hold_diode_joins $gates] gates held below Metal4"
  # Guides that the detailed router cannot join to the net's pins stop it before it routes: the nets are then
  # routed again on the global router's own guides, and their misses stand in the join report below.
  if {[catch {detailed_route {*}$route_args} message]} {
    utl::warn FLW 943 "the detailed router refused the held guides ($message); the nets are routed without them"
    route_again $join_misses
    detailed_route {*}$route_args
  }
  set join_misses [report_diode_joins $::env(REPORTS_DIR)/eco_diode_joins_$join_rounds.rpt]
}

# Diode repair and routing again, until no net breaks the rule or five rounds have run. A net left over the rule
# is also a miss at the next round's start.
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 5} {
  incr antenna_rounds
  repair_antennas
  detailed_route {*}$route_args
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
puts "ECO: $antennas antenna violations after $antenna_rounds rounds of diode repair"
if {$antennas > 0} {
  utl::warn FLW 931 "$antennas nets break the antenna rule after the ECO's diode repair"
}
set join_misses [report_diode_joins $::env(REPORTS_DIR)/eco_diode_joins.rpt]
if {[llength $join_misses] > 0} {
  utl::warn FLW 937 "[llength $join_misses] SRAM nets have a gate that a diode joins only above $::join_limit:\
    [join $join_misses {, }]"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

if {![design_is_routed]} {
  utl::error FLW 930 "ECO left nets unrouted"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
