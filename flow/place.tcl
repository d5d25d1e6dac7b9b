source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/regions.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty $slow_lib
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $::env(FLOW_FLOORPLAN)

# tie cells abutting some cells, and some cells abutting the left edge of and2_0, break the implant
# spacing rule npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# first placement under the guides, for wire length only
global_placement -density $place_density

# The guides are released once the logic sits in its columns. Guides are closed to cells of no
# guide, so timing, repair and clock buffers would otherwise be pushed out to the strip.
set guide_boxes {}
foreach guide_region [$block getRegions] {
  foreach box [$guide_region getBoundaries] {
    lappend guide_boxes [list [$guide_region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach guide_region [$block getRegions] {
  odb::dbRegion_destroy $guide_region
}

# timing-driven from there at the slow corner
global_placement -incremental -timing_driven -density $place_density

# the channel blockages only steer the global placer; legal rows under them hold taps
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# chains by location
source [file dirname [info script]]/scan_stitch.tcl

# scan_en gets its designed tree, and test_mode, held by case analysis in function, its buffers
# only with -case_ports
source [file dirname [info script]]/scan_enable_tree.tcl
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement

write_db $result_dir/$design.odb
write_def $result_dir/$design.def
write_verilog $result_dir/$design.v

# utilization by region: cells over the area that the SRAMs leave free
proc box_overlap {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  set width [expr {min($aux, $bux) - max($alx, $blx)}]
  set height [expr {min($auy, $buy) - max($aly, $bly)}]
  expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}
}

set sram_boxes {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$master getType] eq "BLOCK"} {
    lappend sram_boxes $rect
  } elseif {[$master getType] eq "CORE" && ![regexp {__(tapvpwrvgnd|fill|decap)} [$master getName]]} {
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [expr {double([$master getWidth]) * [$master getHeight]}]]
  }
}
set core [$block getCoreArea]
set areas [list core [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]]
foreach guide $guide_boxes {
  dict lappend areas [lindex $guide 0] [lrange $guide 1 end]
}
set report [open $result_dir/utilization.txt w]
puts $report "# region cell_area_um2 free_area_um2 utilization_pct"
dict for {name rects} $areas {
  set free 0.0
  set used 0.0
  foreach rect $rects {
    lassign $rect lx ly ux uy
    set free [expr {$free + double($ux - $lx) * ($uy - $ly)}]
    foreach sram $sram_boxes {
      set free [expr {$free - [box_overlap $rect $sram]}]
    }
    foreach cell $cells {
      lassign $cell x y cell_area
      if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
        set used [expr {$used + $cell_area}]
      }
    }
  }
  set line [format "%-8s %10.0f %10.0f %6.1f" $name [expr {$used / $dbu / $dbu}] [expr {$free / $dbu / $dbu}] [expr {100.0 * $used / $free}]]
  puts $report $line
  puts "place: $line"
}
close $report

# slow-corner setup slack per clock
estimate_parasitics -placement
file delete $result_dir/setup_paths.txt
set timing [open $result_dir/timing.txt w]
foreach clock [get_clocks *] {
  set name [get_property $clock name]
  set path [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1]
  set slack [expr {[llength $path] ? [get_property [lindex $path 0] slack] : "none"}]
  puts $timing "$name $slack"
  puts "place: worst setup slack of $name: $slack"
}
close $timing

# three worst endpoints of each clock
set worst [open $result_dir/worst_paths.txt w]
puts $worst "# clock slack_ns startpoint endpoint"
foreach clock [get_clocks *] {
  set name [get_property $clock name]
  foreach path [find_timing_paths -path_group $name -sort_by_slack -group_path_count 3 -endpoint_path_count 1] {
    puts $worst [format "%s %.3f %s %s" $name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $worst
foreach clock [get_clocks *] {
  report_checks -path_delay max -path_group [get_property $clock name] -fields {slew cap fanout} \
    -digits 3 >> $result_dir/setup_paths.txt
}
report_tns
report_worst_slack -max
