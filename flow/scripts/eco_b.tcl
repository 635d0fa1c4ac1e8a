# Stepping B: metal-only ECO on stepping A's final layout

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/scripts/floorplan_util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]

# Every cell's name, master, place and orientation, so that the end can prove that none changed
proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getId] \
      [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}
set start_cells [cell_snapshot]

# Every net's wires, so that the end can prove that only the changed nets' wires changed
source $::env(FLOW_DIR)/scripts/eco_b_wires.tcl
set start_wires [wire_snapshot]

# Names without the escapes that odb keeps before brackets
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc driver_inst {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

proc is_tie {inst} {
  return [expr {$inst ne "NULL" && [regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]}]
}

# The output net of the one register whose name is NAME, or NAME$ and the cell type that synthesis appends
proc register_net {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} { continue }
    set inst_name [plain [$inst getName]]
    if {$inst_name eq $name || [string first "$name\$" $inst_name] == 0} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    utl::error FLW 940 "Expected one register $name, found [llength $found]"
  }
  set output [[lindex $found 0] findITerm Q]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    utl::error FLW 941 "Register $name has no Q net"
  }
  return [$output getNet]
}

# Truth tables
# A net's value is a word with one bit for each assignment of a few registers' outputs, so that two words
# are equal exactly when the two nets compute the same function of those registers.
proc input_words {count} {
  set size [expr {1 << $count}]
  set words {}
  for {set index 0} {$index < $count} {incr index} {
    set period [expr {1 << ($index + 1)}]
    set word [expr {((1 << (1 << $index)) - 1) << (1 << $index)}]
    for {set length $period} {$length < $size} {set length [expr {2 * $length}]} {
      set word [expr {$word | ($word << $length)}]
    }
    lappend words $word
  }
  return [list $words [expr {(1 << $size) - 1}]]
}

# Liberty's function of an output pin as a Tcl expression over the array "in" and the all-ones word "mask"
proc pin_expression {master pin} {
  if {![info exists ::pin_expressions($master/$pin)]} {
    set text ""
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell ne ""} {
      set port [$cell find_liberty_port $pin]
      if {$port ne "NULL"} { set text [$port function] }
    }
    regsub -all {\m1\M} $text {$mask} text
    regsub -all {\m([A-Za-z_][A-Za-z0-9_]*)\M} $text {$in(\1)} text
    set ::pin_expressions($master/$pin) [string map {! ~ * & + |} $text]
  }
  return $::pin_expressions($master/$pin)
}

# Words of every net that a combinational cone computes from the given nets and tie cells alone
proc evaluate {given mask} {
  set block [ord::get_db_block]
  set words $given
  set pending [dict keys $words]
  while {[llength $pending]} {
    set pending [lassign $pending name]
    foreach load [[$block findNet $name] getITerms] {
      set inst [$load getInst]
      if {[$load getIoType] ne "INPUT" || [$inst isBlock] || [[$inst getMaster] isSequential]} { continue }
      array unset in
      set ready 1
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL"} { set ready 0; break }
        set tie [driver_inst $net]
        if {![dict exists $words [$net getName]] && [is_tie $tie]} {
          set driver [$net getFirstOutput]
          dict set words [$net getName] [expr [pin_expression [[$tie getMaster] getName] [[$driver getMTerm] getName]]]
        }
        if {![dict exists $words [$net getName]]} { set ready 0; break }
        set in([[$iterm getMTerm] getName]) [dict get $words [$net getName]]
      }
      if {!$ready} { continue }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL" || [dict exists $words [$net getName]]} { continue }
        set expression [pin_expression [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
        if {$expression eq ""} { continue }
        dict set words [$net getName] [expr "($expression) & \$mask"]
        lappend pending [$net getName]
      }
    }
  }
  return $words
}

# Nets that carry a function or its complement, as terms {net inverted}, nearest driver to x y first
proc nets_with {words mask target x y} {
  set block [ord::get_db_block]
  set found {}
  dict for {name word} $words {
    set net [$block findNet $name]
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} { continue }
    if {$word == $target} {
      set inverted 0
    } elseif {$word == ($target ^ $mask)} {
      set inverted 1
    } else {
      continue
    }
    set driver [driver_inst $net]
    if {$driver eq "NULL" || [is_tie $driver]} { continue }
    lassign [$driver getLocation] driver_x driver_y
    lappend found [list $net $inverted [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
  }
  return [lmap term [lsort -integer -index 2 $found] {lrange $term 0 1}]
}

# Spare cells
# A spare gate is free while its output drives nothing, and the spare flop while a tie cell drives its D.
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^g_spare\[[0-9]+\]\.u_spare\.} [plain [$inst getName]]]} { continue }
  regsub {_[0-9]+$} [[$inst getMaster] getName] {} kind
  dict lappend spares $kind $inst
}
if {![dict exists $spares sg13g2_sdfrbpq]} {
  utl::error FLW 942 "No spare scan flop (sg13g2_sdfrbpq) in the layout"
}

proc spare_free {inst} {
  if {[[$inst getMaster] isSequential]} {
    return [is_tie [driver_inst [[$inst findITerm D] getNet]]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

proc nearest_spare {kind x y} {
  set best NULL
  set best_distance 0
  foreach inst [dict get $::spares $kind] {
    # A cluster's tie-low net can take more loads, so tie cells are shared
    if {$kind ne "sg13g2_tielo" && ([dict exists $::used [$inst getName]] || ![spare_free $inst])} { continue }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 943 "No free spare $kind is left"
  }
  return $best
}

# Connections, and the nets whose wires must go
set used {}
set changed {}

proc reconnect {iterm net} {
  set inst [$iterm getInst]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set ::changed [$old getName] 1
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    $iterm connect $net
    dict set ::changed [$net getName] 1
  }
}

# Takes the nearest free spare of a kind to x y, connects its inputs to the nets given by pin and its
# output to a new net, and returns that net
proc spare_gate {change kind inputs x y} {
  set inst [nearest_spare $kind $x $y]
  dict set ::used [$inst getName] $change
  dict for {pin net} $inputs {
    reconnect [$inst findITerm $pin] $net
  }
  set net [odb::dbNet_create [ord::get_db_block] eco_b_${change}_[dict size $::used]]
  $net setSigType SIGNAL
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { reconnect $iterm $net }
  }
  lassign [$inst getLocation] inst_x inst_y
  puts [format "ECO B: %s (%s) at (%.1f, %.1f) um drives %s" [plain [$inst getName]] [[$inst getMaster] getName] \
    [to_um $inst_x] [to_um $inst_y] [$net getName]]
  return $net
}

# The AND of terms {net inverted}, from spare NAND2, NOR2 and inverters, as a term
proc spare_and {change terms x y} {
  while {[llength $terms] > 1} {
    set plain_terms [lsearch -all -index 1 -integer $terms 0]
    set inverted_terms [lsearch -all -index 1 -integer $terms 1]
    if {[llength $plain_terms] >= 2} {
      lassign $plain_terms first second
      set net [spare_gate $change sg13g2_nand2 [dict create A [lindex $terms $first 0] B [lindex $terms $second 0]] $x $y]
      set result [list $net 1]
    } elseif {[llength $inverted_terms] >= 2} {
      lassign $inverted_terms first second
      set net [spare_gate $change sg13g2_nor2 [dict create A [lindex $terms $first 0] B [lindex $terms $second 0]] $x $y]
      set result [list $net 0]
    } else {
      set first [lindex $inverted_terms 0]
      set second -1
      set net [spare_gate $change sg13g2_inv [dict create A [lindex $terms $first 0]] $x $y]
      set result [list $net 0]
    }
    set terms [lreplace $terms $first $first $result]
    if {$second >= 0} { set terms [lreplace $terms $second $second] }
  }
  return [lindex $terms 0]
}

# A term as a net that carries it (inverted 0) or its complement (inverted 1)
proc term_net {change term inverted x y} {
  if {[lindex $term 1] == $inverted} { return [lindex $term 0] }
  return [spare_gate $change sg13g2_inv [dict create A [lindex $term 0]] $x $y]
}

# Half-to-even rounding
# The tie-high input of each lane's rounding OR moves to the tie-low net of the nearest spare cluster. The
# tie-high cell keeps its net with no load: without a net, the netlist would lose the cell, and sign-off would
# count it as removed.
set lanes 0
foreach inst [$block getInsts] {
  if {![string match "*g_lane*u_lane.u_round_tie" [plain [$inst getName]]]} { continue }
  if {[[$inst getMaster] getName] ne "sg13g2_tiehi"} {
    utl::error FLW 944 "[plain [$inst getName]] is [[$inst getMaster] getName], not the tie-high cell of stepping A"
  }
  incr lanes
  set output [$inst findITerm L_HI]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
    utl::error FLW 945 "[plain [$inst getName]] drives nothing"
  }
  foreach load [$net getITerms] {
    if {$load eq $output} { continue }
    lassign [[$load getInst] getLocation] x y
    set tie_low [nearest_spare sg13g2_tielo $x $y]
    dict set used [$tie_low getName] rounding
    reconnect $load [[$tie_low findITerm L_LO] getNet]
    puts "ECO B: [plain [[$load getInst] getName]]/[[$load getMTerm] getName] on the tie-low net of [plain [$tie_low getName]]"
  }
}
if {$lanes == 0} {
  utl::error FLW 946 "No lane rounding tie (u_round_tie) in the layout"
}

# Sticky input overrun, STATUS bit 5
# The flag's next state is held | (flag & !(status_write & wdata[5])), where status_write is the write strobe
# of a STATUS access. Synthesis merged these terms into other logic, so each one is looked for as a net that
# computes it from the registers that it depends on, and built from spare gates where none does.
set tie [$block findInst u_core_regs.u_overrun_tie]
if {$tie eq "NULL" || [[$tie getMaster] getName] ne "sg13g2_tielo"} {
  utl::error FLW 947 "No tie-low cell u_core_regs.u_overrun_tie in the layout"
}
set read_loads [lsearch -all -inline -not -exact [[[$tie findITerm L_LO] getNet] getITerms] [$tie findITerm L_LO]]
if {[llength $read_loads] == 0} {
  utl::error FLW 948 "u_core_regs.u_overrun_tie drives nothing"
}

set in_valid [register_net u_engine.u_input_writer.in_valid]
set ready_before [register_net u_engine.u_input_writer.ready_before]
set wdata [register_net u_apb_regs.request_wdata\[5\]]
set strobe_registers [list u_core_regs.u_request_sync.sync_out u_core_regs.u_apb_reset_sync.sync_out \
  u_core_regs.acknowledge u_apb_regs.request_write]
for {set bit 2} {$bit < 12} {incr bit} {
  lappend strobe_registers u_apb_regs.request_address\[$bit\]
}

# Held off with data pending: in_valid & !ready_before, nearest the status read path first
lassign [[[lindex $read_loads 0] getInst] getLocation] x y
lassign [input_words 2] inputs mask
lassign $inputs valid_word ready_word
set words [evaluate [dict create [$in_valid getName] $valid_word [$ready_before getName] $ready_word] $mask]
set held_terms [nets_with $words $mask [expr {$valid_word & ($ready_word ^ $mask)}] $x $y]

# STATUS write strobe: a request seen, the APB side out of reset, no acknowledge yet, a write, address 0x00c
lassign [input_words [llength $strobe_registers]] inputs mask
set given {}
foreach name $strobe_registers word $inputs {
  set net [register_net $name]
  dict set given [$net getName] $word
  set register_term($name) [list $net 0]
  set register_word($name) $word
}
set words [evaluate $given $mask]
set select_word $mask
set select_terms {}
for {set bit 2} {$bit < 12} {incr bit} {
  set name u_apb_regs.request_address\[$bit\]
  if {$bit < 4} {
    set select_word [expr {$select_word & $register_word($name)}]
    lappend select_terms $register_term($name)
  } else {
    set select_word [expr {$select_word & ($register_word($name) ^ $mask)}]
    lappend select_terms [list [lindex $register_term($name) 0] 1]
  }
}
set access_word [expr {$register_word(u_core_regs.u_request_sync.sync_out) & $register_word(u_core_regs.u_apb_reset_sync.sync_out)
  & ($register_word(u_core_regs.acknowledge) ^ $mask) & $register_word(u_apb_regs.request_write)}]
set access_terms [list $register_term(u_core_regs.u_request_sync.sync_out) $register_term(u_core_regs.u_apb_reset_sync.sync_out) \
  [list [lindex $register_term(u_core_regs.acknowledge) 0] 1] $register_term(u_apb_regs.request_write)]

set strobe_terms [nets_with $words $mask [expr {$select_word & $access_word}] $x $y]
if {[llength $strobe_terms]} {
  set clear_terms [list [lindex $strobe_terms 0]]
  puts "ECO B: STATUS write strobe found on [[lindex $clear_terms 0 0] getName] (inverted [lindex $clear_terms 0 1])"
} else {
  set clear_terms {}
  foreach part {select access} {
    set found [nets_with $words $mask [set ${part}_word] $x $y]
    if {[llength $found]} {
      lappend clear_terms [lindex $found 0]
      puts "ECO B: $part term found on [[lindex $found 0 0] getName] (inverted [lindex $found 0 1])"
    } else {
      lappend clear_terms {*}[set ${part}_terms]
      puts "ECO B: no net carries the $part term, so it is built from the registers"
    }
  }
}
lappend clear_terms [list $wdata 0]

# The flag: the free spare flop nearest the middle of the nets it joins, which stays in its scan chain
set points [lmap load $read_loads {[$load getInst] getLocation}]
foreach term [concat [lrange $held_terms 0 0] $clear_terms] {
  lappend points [[driver_inst [lindex $term 0]] getLocation]
}
set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
set flop [nearest_spare sg13g2_sdfrbpq $x $y]
dict set used [$flop getName] overrun
set flag [[$flop findITerm Q] getNet]
lassign [$flop getLocation] x y
puts [format "ECO B: the overrun flag is %s at (%.1f, %.1f) um, Q net %s" [plain [$flop getName]] [to_um $x] [to_um $y] [$flag getName]]

set clear [spare_and overrun $clear_terms $x $y]
set keep_net [term_net overrun $clear 1 $x $y]

# A plain held term takes an AOI21 and an inverter, which the flop's own cluster holds beside the NAND2 and
# inverter of the clear
set plain_held [lsearch -inline -index 1 -integer $held_terms 0]
if {$plain_held ne ""} {
  set held $plain_held
} elseif {[llength $held_terms]} {
  set held [lindex $held_terms 0]
} else {
  puts "ECO B: no net carries in_valid & !ready_before, so it is built from the registers"
  set held [spare_and overrun [list [list $in_valid 0] [list $ready_before 1]] $x $y]
}
puts "ECO B: held term on [[lindex $held 0] getName] (inverted [lindex $held 1])"
if {[lindex $held 1] == 0} {
  set next_low [spare_gate overrun sg13g2_a21oi [dict create A1 $flag A2 $keep_net B1 [lindex $held 0]] $x $y]
  set next [spare_gate overrun sg13g2_inv [dict create A $next_low] $x $y]
} else {
  set kept_low [spare_gate overrun sg13g2_nand2 [dict create A $flag B $keep_net] $x $y]
  set next [spare_gate overrun sg13g2_nand2 [dict create A [lindex $held 0] B $kept_low] $x $y]
}
reconnect [$flop findITerm D] $next

# The status read path takes the flag in place of the tie, which keeps its net with no load
foreach load $read_loads {
  reconnect $load $flag
}

# The next state, checked against its definition over every value of the registers it reads
set names [list $flag $in_valid $ready_before $wdata]
foreach name $strobe_registers {
  lappend names [register_net $name]
}
lassign [input_words [llength $names]] inputs mask
set given {}
foreach net $names word $inputs {
  dict set given [$net getName] $word
}
set words [evaluate $given $mask]
lassign $inputs flag_word valid_word ready_word wdata_word seen_word running_word acknowledge_word write_word
set strobe_word [expr {$seen_word & $running_word & ($acknowledge_word ^ $mask) & $write_word}]
foreach word [lrange $inputs 8 end] bit {2 3 4 5 6 7 8 9 10 11} {
  set strobe_word [expr {$strobe_word & ($bit < 4 ? $word : $word ^ $mask)}]
}
set expected [expr {($valid_word & ($ready_word ^ $mask)) | ($flag_word & (($strobe_word & $wdata_word) ^ $mask))}]
if {![dict exists $words [$next getName]] || [dict get $words [$next getName]] != $expected} {
  utl::error FLW 949 "The overrun flag's next state is not held | (flag & !(status_write & wdata\[5\]))"
}
foreach inst [$block getInsts] {
  if {![string match "*g_lane*u_lane.u_round_any" [plain [$inst getName]]]} { continue }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} { continue }
    if {[is_tie [driver_inst [$iterm getNet]]] && [[[driver_inst [$iterm getNet]] getMaster] getName] ne "sg13g2_tielo"} {
      utl::error FLW 950 "[plain [$inst getName]]/[[$iterm getMTerm] getName] is still tied high"
    }
  }
}

# Spare cells by change
set report [open $::env(REPORTS_DIR)/eco_b_gates.rpt w]
puts $report "Stepping B spare cells by change, at most 30 gates each"
foreach change {rounding overrun} {
  set cells {}
  set gates 0
  set ties 0
  dict for {name what} $used {
    if {$what ne $change} { continue }
    set inst [$block findInst $name]
    lappend cells "[plain $name] ([[$inst getMaster] getName])"
    if {[is_tie $inst]} { incr ties } else { incr gates }
  }
  set line "$change: $gates spare gates and flops (limit 30), $ties spare tie cells"
  puts $report "$line: [join [lsort -dictionary $cells] {, }]"
  puts "ECO B: $line"
  if {$gates > 30} {
    utl::error FLW 951 "The $change change needs $gates gates, over 30"
  }
}

# Routing
# On this database the router reroutes neighbours of the nets that it routes: in sign-off build 16, where 14
# nets changed, sign-off counted 204 nets rerouted, clock trunks among them, and one of them, a 580 um net
# that no change touched, had an antenna ratio of 351 on Metal2, which no diode can mend in a metal-only
# change. So the changed nets lose their wires here and are routed in a session of their own
# (flow/scripts/eco_b_route.tcl), which reads this layout as DEF and holds every other net, with its patch
# rectangles, as fixed special wires. The new wires are copied back opcode by opcode, and the end proves
# that no other net's wires changed.
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO B: [dict size $changed] nets to route again"
puts $report "nets routed again: [dict size $changed]: [join [lsort -dictionary [lmap name [dict keys $changed] {plain $name}]] {, }]"

set route_dir $::env(OBJECTS_DIR)/eco_b_route
file delete -force $route_dir
file mkdir $route_dir
write_def $route_dir/patched.def
set ::env(ECO_ROUTE_DEF) $route_dir/patched.def
set ::env(ECO_ROUTE_NETS) $route_dir/nets.txt
set ::env(ECO_ROUTE_WIRES) $route_dir/wires.txt
set ::env(ECO_ROUTE_DRC) $::env(REPORTS_DIR)/eco_b_route_drc.rpt
set ::env(ECO_ROUTE_ITERATIONS) 20

# Nets named at the router's markers
proc marker_nets {report_file} {
  set names {}
  set log [open $report_file]
  foreach line [split [read $log] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} { continue }
    foreach source [regexp -all -inline {net:\S+} $sources] {
      dict set names [string range $source 4 end] 1
    }
  }
  close $log
  return [dict keys $names]
}

# A marker between a changed net and a held one can leave the router no way out, since the held net cannot
# move: in the first trial the new route of the STATUS write strobe met a held net at the next pin of the same
# cell. Such a held net is released, loses its wires too, and the route runs again, for up to three rounds.
set released {}
for {set round 1} {1} {incr round} {
  set names [open $route_dir/nets.txt w]
  puts $names [join [concat [dict keys $changed] $released] "\n"]
  close $names
  set route_log $::env(LOG_DIR)/6_0_eco_b_route_$round.log
  puts "ECO B: route $round of the changed nets and [llength $released] released nets, log $route_log"
  if {[catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit \
        $::env(FLOW_DIR)/scripts/eco_b_route.tcl >& $route_log} message]} {
    utl::error FLW 957 "The route of the changed nets failed ($message); see $route_log"
  }
  set held_at_markers {}
  foreach name [marker_nets $::env(ECO_ROUTE_DRC)] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $changed $name] || $name in $released} { continue }
    lappend held_at_markers $name
  }
  if {[llength $held_at_markers] == 0 || $round == 3} { break }
  puts "ECO B: held nets at markers, released: [join $held_at_markers {, }]"
  puts $report "route $round: held nets at markers, released: [join [lmap name $held_at_markers {plain $name}] {, }]"
  lappend released {*}$held_at_markers
}
foreach name $released {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
puts $report "held nets released and routed again: [llength $released]"

lassign [copy_wires $::env(ECO_ROUTE_WIRES)] copied markers
puts "ECO B: copied the wires of $copied routed nets; the router left $markers markers"
puts $report "nets given wires: $copied; router markers: $markers"
if {$markers > 0} {
  utl::warn FLW 958 "The route of the changed nets left $markers router markers"
}

# Every other net keeps its wires
set other_wires [nets_with_other_wires $start_wires [concat [dict keys $changed] $released]]
set wires_differ [llength $other_wires]
puts $report "other nets whose wires differ from stepping A's: $wires_differ"
if {$wires_differ != 0} {
  utl::error FLW 972 "$wires_differ nets that were not routed again have other wires than in stepping A's layout: [join [lrange $other_wires 0 9] {, }]"
}

set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_b_antennas.log]
puts $report "antenna violations after routing: $antennas"
if {$antennas > 0} {
  utl::warn FLW 952 "$antennas nets break the antenna rule after routing"
}

# Join layers of the SRAM diodes, which stepping B reports and does not mend, since routing a net again that no
# change touched would change its masks
source $::env(FLOW_DIR)/scripts/diode_joins.tcl
set join_misses [report_diode_joins $::env(REPORTS_DIR)/eco_b_diode_joins.rpt]
puts $report "SRAM nets with a gate that a diode joins only above $::join_limit: [llength $join_misses]"
if {[llength $join_misses] > 0} {
  utl::warn FLW 938 "[llength $join_misses] SRAM nets have a gate that a diode joins only above $::join_limit:\
    [join $join_misses {, }]"
}

if {![design_is_routed]} {
  utl::error FLW 953 "ECO B left nets unrouted"
}

# No cell added, removed, moved or changed
set end_cells [cell_snapshot]
set differ 0
dict for {id cell} $start_cells {
  if {![dict exists $end_cells $id] || [dict get $end_cells $id] ne $cell} { incr differ }
}
incr differ [expr {[dict size $end_cells] - [dict size $start_cells]}]
puts $report "cells added, removed, moved or changed: $differ"
if {$differ != 0} {
  utl::error FLW 954 "$differ cells differ from stepping A's layout"
}

# The flag's flop and its Q net take the names that synthesis gives the patched RTL's register. Equivalence
# pairs registers by name, and under its spare name the flop would be compared with the tied-off flop of the
# same cluster in B's synthesized netlist. The tie's idle net gives up the name first. A name reaches no mask,
# but sign-off's frozen check sees the flop as removed and a new one added.
set spare_name [plain [$flop getName]]
set tie_net [[$tie findITerm L_LO] getNet]
$tie_net rename u_core_regs.overrun_tie_low
$flag rename u_core_regs.status_overrun
$flop rename {u_core_regs.status_overrun$_DFF_PN0_}
puts $report "renamed: $spare_name to [$flop getName], its Q net to [$flag getName]"
close $report

# Chain report of stepping B: stepping A's, with the reused flop under its new name in its old place
set chains [open $::env(ECO_SCAN_CHAINS)]
set lines [split [string trimright [read $chains] "\n"] "\n"]
close $chains
set out [open $::env(SCAN_CHAINS_B) w]
puts $out "# Generated by flow/scripts/eco_b.tcl in stepping B's ECO stage from stepping A's chain report; do not edit"
set renamed 0
foreach line $lines {
  if {[string match "#*" $line]} { continue }
  set fields [split $line ,]
  if {[llength $fields] == 4 && [plain [lindex $fields 3]] eq $spare_name} {
    lset fields 3 [$flop getName]
    incr renamed
  }
  puts $out [join $fields ,]
}
close $out
if {$renamed != 1} {
  utl::error FLW 955 "the reused flop $spare_name is on $renamed rows of stepping A's chain report"
}

# Spare map, with the spares that stepping B uses
set map [open $::env(ECO_SPARE_MAP)]
set rows [lrange [split [string trim [read $map]] "\n"] 2 end]
close $map
set out [open $::env(SPARE_MAP_B) w]
puts $out "# Generated by flow/scripts/eco_b.tcl in stepping B's ECO stage; do not edit"
puts $out "cluster,x_um,y_um,used_by_b"
foreach row $rows {
  set cluster [plain [lindex [split $row ,] 0]]
  set cells {}
  dict for {name change} $used {
    set name [plain $name]
    if {[string first "$cluster." $name] == 0} {
      lappend cells "[string range $name [string length $cluster.] end] ($change)"
    }
  }
  puts $out "$row,[join [lsort $cells] { }]"
}
close $out

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file dirname $::env(ECO_START)]/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
