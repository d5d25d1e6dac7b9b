set_routing_layers -signal $signal_layers -clock $clock_layers

proc ports_matching {pattern} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Every pin stands where release 1.1 put it, so that the SoC's floorplan and abstract placement stay
# as they are. Release 1.1's floorplan placed clk_smp at the middle of the west edge with the samples
# beside it, the record stream on the east edge below the hub SRAMs and the rest on the south edge
# under the hub, nothing on the north edge, by the pin placer; its positions depend on the netlist,
# and the gated netlist moved 137 of the 183 pins along the south edge. flow/pin_positions.txt holds
# release 1.1's positions, and each pin is drawn there with the shape of release 1.1's floorplan DEF:
# the box around the pin's point by layer, in um. The listed centre gives the point to the nanometre:
# a met2 pin's point is 0.242 um above the south edge, a met3 pin's is the centre of its box.
set pin_boxes {met2 {-0.070 -0.242 0.070 0.243} met3 {-0.400 -0.150 0.400 0.150}}
set pin_positions {}
set listing [open [file dirname [info script]]/pin_positions.txt]
foreach line [split [read $listing] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split [string trim $line] " "] edge position name layer x y
  dict set pin_positions $name [list $layer $x $y]
}
close $listing
set signal_ports [ports_matching {.}]
if {[llength $signal_ports] != [dict size $pin_positions]} {
  error "pins: [llength $signal_ports] signal ports, [dict size $pin_positions] positions in pin_positions.txt"
}
foreach name $signal_ports {
  if {![dict exists $pin_positions $name]} {
    error "pins: no position for $name in pin_positions.txt"
  }
  lassign [dict get $pin_positions $name] layer x y
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set point_x [expr {round($x * $dbu)}]
  set point_y [expr {round($y * $dbu)}]
  lassign [lmap offset [dict get $pin_boxes $layer] {expr {round($offset * $dbu)}}] x1 y1 x2 y2
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [expr {$point_x + $x1}] [expr {$point_y + $y1}] \
    [expr {$point_x + $x2}] [expr {$point_y + $y2}]
  $bpin setPlacementStatus [expr {$name eq "clk_smp" ? "FIRM" : "PLACED"}]
}

# pin order of the hand-off, edge by edge
set pin_rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    if {$x <= $core_lx} {
      set edge west
      set position $y
    } elseif {$x >= $core_ux} {
      set edge east
      set position $y
    } elseif {$y <= $core_ly} {
      set edge south
      set position $x
    } else {
      set edge north
      set position $x
    }
    lappend pin_rows [list $edge $position [$bterm getName] $layer $x $y]
  }
}
set pin_file [open $result_dir/pin_order.txt w]
puts $pin_file "# edge position_um port layer x_um y_um"
foreach row [lsort -index 0 [lsort -index 1 -real $pin_rows]] {
  puts $pin_file [format "%s %.3f %s %s %.3f %.3f" {*}$row]
}
close $pin_file

# each pin where the positions file puts it
foreach row $pin_rows {
  lassign $row edge position name layer x y
  lassign [dict get $pin_positions $name] want_layer want_x want_y
  if {$layer ne $want_layer || abs($x - $want_x) > 0.001 || abs($y - $want_y) > 0.001} {
    error "pins: $name at $layer $x $y, not at $want_layer $want_x $want_y"
  }
}
