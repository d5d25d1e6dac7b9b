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

# clk_smp at the middle of the west edge, the samples beside it
set west_middle [expr {$die_uy / 2}]
place_pin -pin_name clk_smp -layer $pin_hor_layer -location [list 0 $west_middle] -force_to_die_boundary
set_io_pin_constraint -pin_names [ports_matching {^smp_}] \
  -region left:[expr {$west_middle - 60}]-[expr {$west_middle + 60}]

# record stream on the east edge below the hub SRAMs
set_io_pin_constraint -pin_names [ports_matching {^rec_}] \
  -region right:[expr {$core_ly + $pin_corner_keepout}]-[expr {$staging_y - $macro_halo}]

# the rest on the south edge under the hub; nothing on the north edge
set south_ports [ports_matching {^(axi_|rst_|scan_|test_mode$|clk_core$|clk_cfg$)}]
set_io_pin_constraint -pin_names $south_ports -region bottom:[expr {$hub_lx + $pin_corner_keepout}]-[expr {$core_ux - $pin_corner_keepout}]
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance $pin_corner_keepout \
  -exclude top:* -min_distance $pin_spacing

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
