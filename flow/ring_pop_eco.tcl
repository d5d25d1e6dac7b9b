source [file dirname [info script]]/settings.tcl

set design_db $::env(FLOW_ECO_START)
source [file dirname [info script]]/read_design.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_extraction_rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "ring pop eco: no net $name"
  }
  return $net
}

# Channel word address of the AXI path. Bit 3 of the word that the clk_core stage takes becomes
# cfg_addr[3] | (!cfg_write & cfg_addr[5] & cfg_addr[4] & !cfg_addr[2] & !cfg_addr[1] & !cfg_addr[0]),
# which is bit 3 of the patched RTL's cfg_word: a read of RING_POP (0x30) goes out as one of 0x38.
set write_net [find_net u_axi_regs.bus_write]
set addr_nets {}
foreach bit {0 1 2 3 4 5} {
  lappend addr_nets [find_net "u_axi_regs.bus_addr\[$bit\]"]
}

# the first clk_core stage register of address bit 3, which the bit's net feeds directly
set stage_pins {}
foreach iterm [[lindex $addr_nets 3] getITerms] {
  set inst [$iterm getInst]
  if {[string match u_cfg_to_core.* [$inst getName]] && [[$iterm getMTerm] getName] eq "D"} {
    lappend stage_pins $iterm
  }
}
if {[llength $stage_pins] != 1} {
  error "ring pop eco: [llength $stage_pins] clk_core stage registers on bus_addr\[3\], one expected"
}
set stage_pin [lindex $stage_pins 0]
set stage_inst [$stage_pin getInst]
set stage_d [get_pins [string map {[ \\[ ] \\]} [$stage_inst getName]]/D]
puts "ring pop eco: stage register [$stage_inst getName] ([[$stage_inst getMaster] getName])"

# timing of the stage register's input before the change
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
extract_parasitics -ext_model_file $rc_rules -for_timing
report_checks -path_delay min_max -through $stage_d -format full_clock_expanded -digits 3

# Fillers where the new cells go give way, as few as fit each cell, in the row nearest the stage
# register with a run of fillers wide enough. The gap that is left over is filled again at the end.
proc take_fill_site {master x y} {
  set width [$master getWidth]
  set rows [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ni $::fill_cells} {
      continue
    }
    set box [$inst getBBox]
    if {abs([$box yMin] - $y) <= 20000 && abs([$box xMin] - $x) < 40000} {
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  set best {}
  dict for {row_y fillers} $rows {
    set fillers [lsort -integer -index 0 $fillers]
    for {set first 0} {$first < [llength $fillers]} {incr first} {
      set start [lindex $fillers $first 0]
      set end $start
      set taken {}
      for {set next $first} {$next < [llength $fillers] && $end - $start < $width} {incr next} {
        lassign [lindex $fillers $next] x_min x_max inst
        if {$x_min != $end} {
          break
        }
        set end $x_max
        lappend taken $inst
      }
      if {$end - $start < $width} {
        continue
      }
      set cost [expr {abs($start + $width / 2 - $x) + abs($row_y - $y)}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $start $row_y $taken]
      }
    }
  }
  if {![llength $best]} {
    error "ring pop eco: no run of fillers for [$master getName] near $x $y"
  }
  lassign $best cost start row_y taken
  set orient [[lindex $taken 0] getOrient]
  set names {}
  foreach inst $taken {
    lappend names [$inst getName]
    odb::dbInst_destroy $inst
  }
  return [list $start $row_y $orient $names]
}

# new cells beside the stage register
set stage_box [$stage_inst getBBox]
set target_x [expr {([$stage_box xMin] + [$stage_box xMax]) / 2}]
set target_y [$stage_box yMin]
set low_net [odb::dbNet_create $block ring_pop_low_bits]
set word_net [odb::dbNet_create $block "cfg_word\[3\]"]
set new_cells {
  u_ring_pop_low sky130_fd_sc_hd__nor4_1
  u_ring_pop_word sky130_fd_sc_hd__a31o_1
}
set given_way {}
global_route -start_incremental
foreach {name master_name} $new_cells {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  lassign [take_fill_site $master $target_x $target_y] x y orient names
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend given_way {*}$names
  puts "ring pop eco: $name ($master_name) at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um, in place of $names"
}
set low [$block findInst u_ring_pop_low]
set word [$block findInst u_ring_pop_word]
[$low findITerm A] connect $write_net
[$low findITerm B] connect [lindex $addr_nets 2]
[$low findITerm C] connect [lindex $addr_nets 1]
[$low findITerm D] connect [lindex $addr_nets 0]
[$low findITerm Y] connect $low_net
[$word findITerm A1] connect [lindex $addr_nets 5]
[$word findITerm A2] connect [lindex $addr_nets 4]
[$word findITerm A3] connect $low_net
[$word findITerm B1] connect [lindex $addr_nets 3]
$stage_pin disconnect
$stage_pin connect $word_net
[$word findITerm X] connect $word_net
global_connect
global_route -end_incremental

set route_time_limit 1800
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_time_limit $route_time_limit \
  -output_drc $result_dir/route_drc.rpt
finish_route
filler_placement $fill_cells
check_placement -report_file_name $result_dir/placement.rpt
detailed_route -check_only -output_drc $result_dir/route_drc.rpt
set report [open $result_dir/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "ring pop eco: $violations router violations"

set listing [open $result_dir/given_way.txt w]
puts $listing [join $given_way \n]
close $listing

# timing of the stage register's input on the new wires
extract_parasitics -ext_model_file $rc_rules -for_timing
report_checks -path_delay min_max -through $stage_d -format full_clock_expanded -digits 3

write_db $result_dir/$design.odb
write_def $result_dir/$design.def
if {$violations > 0} {
  error "ring pop eco: $violations router violations left"
}
