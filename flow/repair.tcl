source [file dirname [info script]]/settings.tcl

# setup at the slow corner, hold at both
set design_db $::env(FLOW_CTS)
source [file dirname [info script]]/read_design.tcl

# the port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_extraction_rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement

proc report_slack {stage} {
  global result_dir
  set report [open $result_dir/timing_$stage.txt w]
  puts $report "# clock corner setup_wns setup_tns hold_wns hold_tns (ns)"
  foreach clock [get_clocks *] {
    set name [get_property $clock name]
    foreach corner {ss ff} {
      set line [clock_slack_line $name $corner]
      puts $report $line
      puts "repair: $stage $line"
    }
  }
  close $report
}

report_slack cts

# A buffer at every input port that switches. The command leaves clock ports out, so clk_cfg,
# which meets its test mux straight from the port, gets a clock buffer by hand.
buffer_ports -inputs
set cfg_port_loads [get_pins -of_objects [get_nets -of_objects [get_ports clk_cfg]] -filter "direction == input"]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins $cfg_port_loads -buffer_name clk_cfg_port \
  -net_name clk_cfg_port

# A buffer before every output port too, of at least buf_4, since the ones that synthesis put there
# are kept as they are. Repair after routing once took out the buffer before axi_wready, so every port
# buffer is kept from later repair. The new names leave out the port's brackets, since sign-off's
# timer matched no parasitics to an instance named like axi_rdata[0]_port.
foreach port [get_ports -filter "direction == output"] {
  set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set driver_cell [get_cells -of_objects $driver]
  if {[regexp {__(buf|clkbuf)_[12]$} [get_property $driver_cell ref_name]]} {
    replace_cell $driver_cell sky130_fd_sc_hd__buf_4
  } elseif {![regexp {__(buf|clkbuf)_\d+$} [get_property $driver_cell ref_name]]} {
    set name [regsub -all {[^A-Za-z0-9_]} [get_name $port] _]_port
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets -of_objects $port] -buffer_name $name -net_name $name
  }
}
foreach port [get_ports -filter "direction == input || direction == output"] {
  foreach pin [get_pins -of_objects [get_nets -of_objects $port]] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {__(buf|clkbuf)_\d+$} [get_property $cell ref_name]]} {
      set_dont_touch $cell
    }
  }
}

# The chain ends lie up to 2 mm from their gates by the scan outputs, and capture times them at the
# functional clocks. The small buffers that slew repair gave those wires at placement routed 2.5 ns
# slower than placement had estimated. So each gate is fed from its chain's last flop again, the old
# buffers go, and repeaters at a fixed pitch run from the gate along the band to the flop.
# buf_16 in place of buf_8: along the band, the 3 mm line of chain 4 took 3.5 ns from the flop to the
# gate with buf_8 and read 0.63 ns less with buf_16 on the same wires, at ss in capture.
set scan_out_pitch 400.0
set scan_out_repeater sky130_fd_sc_hd__buf_16
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set repeaters {}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the SRAMs' boxes with their halo, in um, and the middle of the band between the channels' SRAM rows
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
      [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
  }
}
set core_box [$block getCoreArea]
set band_middle_y [expr {([$core_box yMin] + [$core_box yMax]) / 2.0 / $dbu}]

# whether a line across or upright from x1 y1 to x2 y2 passes over an SRAM
proc crosses_macro {x1 y1 x2 y2} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box lx ly ux uy
    if {max($x1, $x2) > $lx && min($x1, $x2) < $ux && max($y1, $y2) > $ly && min($y1, $y2) < $uy} {
      return 1
    }
  }
  return 0
}

# the point at a distance along a line of legs, each from x1 y1 to x2 y2 across or upright
proc point_along {legs distance} {
  foreach leg $legs {
    lassign $leg x1 y1 x2 y2
    set span [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$distance <= $span && $span > 0} {
      set fraction [expr {$distance / $span}]
      return [list [expr {$x1 + ($x2 - $x1) * $fraction}] [expr {$y1 + ($y2 - $y1) * $fraction}]]
    }
    set distance [expr {$distance - $span}]
  }
  return [list $x2 $y2]
}

foreach gate [get_cells scan_out_gate_*] {
  set gate_input [[sta::sta_to_db_inst $gate] findITerm A]
  set path {}
  set net [$gate_input getNet]
  while {1} {
    set driver [$net getFirstOutput]
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {__(buf|clkbuf|inv|clkinv)_\d+$} $master]} {
      break
    }
    lappend path [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  $gate_input disconnect
  $gate_input connect $net
  set removed 0
  foreach inst $path {
    set output [[output_iterm $inst] getNet]
    if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} {
      break
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }

  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$gate_input getAvgXY] found gate_x gate_y
  set driver_x [expr {$driver_x / double($dbu)}]
  set driver_y [expr {$driver_y / double($dbu)}]
  set gate_x [expr {$gate_x / double($dbu)}]
  set gate_y [expr {$gate_y / double($dbu)}]
  # The line runs up from the gate, along the band and up or down to the flop. It runs along the band
  # at the flop's height only where no SRAM lies across that height between the two: a line across
  # the ring SRAMs had its repeaters legalized away into the gaps between them and its wires routed
  # round them (two more buffers and 1.9 ns at ss on scan_out[4], with the pins of release 1.1).
  # Elsewhere it runs along the middle of the band, which the placement guides leave free.
  set run_y $driver_y
  if {[crosses_macro $gate_x $run_y $driver_x $run_y]} {
    set run_y $band_middle_y
  }
  foreach {x y1 y2} [list $gate_x $gate_y $run_y $driver_x $run_y $driver_y] {
    if {[crosses_macro $x $y1 $x $y2]} {
      error "repair: the scan-out line of [get_name $gate] runs upright across an SRAM at x $x"
    }
  }
  set legs [list [list $gate_x $gate_y $gate_x $run_y] [list $gate_x $run_y $driver_x $run_y] \
    [list $driver_x $run_y $driver_x $driver_y]]
  set length 0.0
  foreach leg $legs {
    lassign $leg x1 y1 x2 y2
    set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  set count [expr {max(1, int(ceil($length / $scan_out_pitch)))}]
  set load [get_pins [get_full_name $gate]/A]
  for {set index 1} {$index <= $count} {incr index} {
    set location [point_along $legs [expr {min($index * $scan_out_pitch, $length)}]]
    set repeater [insert_buffer -buffer_cell $scan_out_repeater -load_pins $load -buffer_name [get_name $gate]_repeater \
      -location $location]
    lappend repeaters $repeater
    set load [get_pins [get_full_name $repeater]/A]
  }
  puts [format "repair: %s, %.0f um from %s, %d buffers taken out, %d repeaters" [get_name $gate] $length \
    [[$driver getInst] getName] $removed $count]
}
foreach repeater $repeaters {
  set_dont_touch $repeater
}

# slew, load and wire length after the tree, scan_en and test_mode included
repair_design -case_ports -max_wire_length $max_wire_length
repair_timing -setup

# Setup is repaired again on the global routes. With the clock gates the long nets along the band
# met setup by 0.19 ns on the placement estimate and missed it by 2.7 ns once globally routed, and the
# router's own repair after global routing could not win that back.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup
estimate_parasitics -placement
set hold_margin 0.1
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_slack repair
report_check_types -max_slew -max_capacitance -max_fanout -violators > $result_dir/electrical.txt
write_db $result_dir/$design.odb
