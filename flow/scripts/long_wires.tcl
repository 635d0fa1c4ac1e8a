# Long wires on a routed or globally routed layout, shared by the routing stage and the ECO stage
#
# New cells and nets are named after ::eco and numbered by ::eco_buffers, which the sourcing script sets.

# Clock pins over the slew that the tree is built for: register pins over 150 ps at the worst corner, which is
# about 125 ps at the typical one, and tree buffers and SRAMs over 180 ps, which is about 150 ps there
proc slow_clock_loads {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} { continue }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} { continue }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} { continue }
      set limit [expr {[[$iterm getInst] isBlock] || [string match "sg13g2_buf_*" [[[$iterm getInst] getMaster] getName]] ? 0.18 : 0.15}]
      if {[get_property $pin slew_max] > $limit} {
        dict lappend found [$net getName] $iterm
      }
    }
  }
  return $found
}

# Moves some loads of a net to a new buffer at x y (dbu)
proc hang_loads {net iterms master x y} {
  set block [ord::get_db_block]
  incr ::eco_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${::eco}_buffer_$::eco_buffers]
  set branch [odb::dbNet_create $block ${::eco}_net_$::eco_buffers]
  $branch setSigType [$net getSigType]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $branch
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "ECO: [llength $iterms] loads of [$net getName] on ${::eco}_buffer_$::eco_buffers ($master)"
}

# Place of a net's driver in dbu, a cell's or a port's
proc driver_place {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [[$driver getInst] getLocation]
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock pins far along a long branch
# A few spare flops in the edge columns hang on an upper tree net whose route detours around the column, and
# their clock pins saw up to 278 ps of slew at the typical corner, against sign-off's 150 ps. Some tree
# buffers' inputs saw up to 365 ps at the slow corner, against the SDC's 250 ps. Such loads move to a new
# buffer halfway between the net's driver and their centre: register pins over 150 ps at the worst corner,
# which is about 125 ps at the typical one, and tree buffers over 180 ps, which is about 150 ps there, the
# slew that the tree is built for. At 220 ps a tree buffer's input on build 11 read 177.6 ps at typical.
# Each clock cell added here is listed in file with its net, its loads and their worst slew before the move,
# for the run record.
proc mend_slow_clock_loads {file} {
  set clock_cells [open $file w]
  dict for {net_name iterms} [slow_clock_loads] {
    set net [[ord::get_db_block] findNet $net_name]
    lassign [driver_place $net] driver_x driver_y
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $iterms]
    set x [expr {($driver_x + $sum_x / $count) / 2}]
    set y [expr {($driver_y + $sum_y / $count) / 2}]

    # A halfway place over an SRAM moves to the SRAM's nearer side, at the same height. Metal4 is blocked over
    # the SRAMs, so a branch from one channel of a stack to the next runs round the stack. Left in place, the
    # buffer was legalized into the far channel, and its input kept the whole detour (268.8 ps on build 9).
    foreach inst [[ord::get_db_block] getInsts] {
      if {![$inst isBlock]} { continue }
      set box [$inst getBBox]
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} { continue }
      set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - [to_dbu 10] : [$box xMax] + [to_dbu 10]}]
      break
    }
    set worst 0.0
    foreach iterm $iterms {
      set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
    hang_loads $net $iterms sg13g2_buf_8 $x $y
    puts $clock_cells [format "%s_buffer_%d %s %d loads, worst slew %.3f ns" $::eco $::eco_buffers $net_name [llength $iterms] $worst]
  }
  close $clock_cells
}

# Antenna diodes
# Repair counts a diode as fanout, which sign-off doesn't. The first ECO split ten nets that were over the
# limit of 8 only by their diodes, among them the reset tree, and the buf_1 cells that it added cost the
# shift mode's reset bound 1.5 ns. Such nets are kept from design repair.
proc hold_diode_nets {hold} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} { continue }
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} { continue }
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} { incr diodes } else { incr loads }
    }
    if {$diodes > 0 && $loads <= 8 && $loads + $diodes > 8} {
      $net setDoNotTouch $hold
    }
  }
}

# Pins over a slew or capacitance limit, as sign-off lists them
# The timer's violator list and count compare with a tolerance: on build 13's final layout they left out a port
# buffer at 300.3 fF against its 300 fF limit, which the full list marks VIOLATED and sign-off failed. The full
# list is read here instead, worst first, down to the first pin that meets its limit.
proc limit_violators {check} {
  # with_output_to_variable captures nothing inside a procedure, so the report goes through a file
  set file $::env(REPORTS_DIR)/${::eco}_${check}.rpt
  report_check_types -$check -max_count 100000 -digits 6 > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set found {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+(\S+)\s+\((VIOLATED|MET)\)} $line -> name slack verdict]} { continue }
    if {$verdict eq "MET"} { break }
    lappend found $name
  }
  return $found
}
