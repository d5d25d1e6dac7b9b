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
read_verilog $netlist
link_design $design
read_sdc $sdc_file

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc area_um2 {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# cell area by region, with the scan mux of every flop and the repair allowance
set region [assign_regions $block]
set cell_area [dict create]
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set sram_area [expr {$sram_area + [area_um2 $master]}]
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  set area [area_um2 $master]
  if {[$master isSequential]} {
    set scan_master [$db findMaster [scan_twin [$master getName]]]
    if {$scan_master ne "NULL"} {
      set area [area_um2 $scan_master]
    }
  }
  set area [expr {$area + $repair_allowance * [area_um2 $master]}]
  set name [expr {[dict exists $region $inst] ? [dict get $region $inst] : "other"}]
  dict set cell_area $name [expr {[value_or $cell_area $name 0.0] + $area}]
}
set total_cells [tcl::mathop::+ {*}[dict values $cell_area]]
puts [format "floorplan: cell area %.0f um2 with scan and repair, SRAM area %.0f um2" $total_cells $sram_area]
dict for {name area} $cell_area {
  puts [format "floorplan:   %-8s %9.0f um2" $name $area]
}

# outline from the target utilization and aspect ratio
set core_area [expr {$sram_area + $total_cells / $target_utilization}]
set margin $core_margin
set die_height [expr {(9.0 * $margin + sqrt(81.0 * $margin * $margin - 4.0 * $aspect_ratio * (4.0 * $margin * $margin - $core_area))) / (2.0 * $aspect_ratio)}]
set die_width [expr {$aspect_ratio * $die_height}]
if {[llength $frozen_die] == 2} {
  lassign $frozen_die die_width die_height
}
set row_height 2.72
set site_width 0.46
set core_height [expr {round(($die_height - 2 * $margin) / $row_height) * $row_height}]
set core_width [expr {round(($die_width - 2 * $margin) / $site_width) * $site_width}]
set core_lx [expr {round($margin / $site_width) * $site_width}]
set core_ly $margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_lx}]
set die_uy [expr {$core_uy + $core_ly}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_ux $die_uy $core_width $core_height]

initialize_floorplan -site $site -die_area [list 0 0 $die_ux $die_uy] -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/make_tracks.tcl

# Column pitch and hub width give the columns and the hub the same density over the room that
# the placer can use: the SRAMs with their keep-outs and the strips beside the die edge take
# none, the partly blocked channels between and around the SRAMs take their share.
set ring_master [$db findMaster $sram_small]
set hub_master [$db findMaster $sram_large]
set ring_width [expr {[$ring_master getWidth] / double($dbu)}]
set ring_height [expr {[$ring_master getHeight] / double($dbu)}]
set hub_sram_width [expr {[$hub_master getWidth] / double($dbu)}]
set hub_sram_height [expr {[$hub_master getHeight] / double($dbu)}]
set num_channels [expr {2 * $num_columns}]
set west_width [expr {max($west_end_width, [value_or $cell_area west 0.0] / $target_utilization / $core_height)}]
set west_width [expr {ceil($west_width / $site_width) * $site_width}]
set channel_share [expr {$channel_density / 100.0}]

set column_cells 0.0
for {set column 0} {$column < $num_columns} {incr column} {
  set area [expr {[value_or $cell_area chan$column 0.0] + [value_or $cell_area chan[expr {$column + $num_columns}] 0.0]}]
  set column_cells [expr {max($column_cells, $area)}]
}
set hub_cells [value_or $cell_area hub 0.0]

proc column_room {pitch} {
  global core_height ring_width ring_height macro_halo port1_strip channel_share
  set row_height [expr {$ring_height + $macro_halo + $port1_strip}]
  set gap [expr {$pitch - $ring_width - 2 * $macro_halo}]
  expr {$pitch * ($core_height - 2 * $row_height) + 2 * $channel_share * $gap * ($ring_height + $macro_halo)}
}

proc hub_room {width} {
  global core_height hub_sram_width hub_sram_height macro_halo channel_share
  global hub_north_channel hub_middle_channel hub_east_channel
  set keepout [expr {2 * ($hub_sram_width + 2 * $macro_halo) * ($hub_sram_height + 2 * $macro_halo)}]
  set channels [expr {($hub_sram_width + $hub_east_channel) * $hub_north_channel + $hub_sram_width * $hub_middle_channel
    + $hub_east_channel * (2 * $hub_sram_height + $hub_middle_channel)}]
  expr {$width * $core_height - $keepout - (1.0 - $channel_share) * $channels}
}

set columns_width [expr {$core_width - $west_width}]
set low [expr {$ring_width + 2 * $macro_halo + $min_row_height}]
set high [expr {($columns_width - $hub_west_channel - $hub_sram_width - $hub_east_channel) / $num_columns}]
if {$high < $low} {
  error "floorplan: the core is too narrow for the rings and the hub SRAMs"
}
for {set step 0} {$step < 40} {incr step} {
  set pitch [expr {($low + $high) / 2}]
  set hub_width [expr {$columns_width - $num_columns * $pitch}]
  if {$column_cells / [column_room $pitch] > $hub_cells / [hub_room $hub_width]} {
    set low $pitch
  } else {
    set high $pitch
  }
}
set pitch [expr {floor($pitch / $site_width) * $site_width}]
set columns_lx [expr {$core_lx + $west_width}]
set hub_lx [expr {$columns_lx + $num_columns * $pitch}]
set hub_width [expr {$core_ux - $hub_lx}]
puts [format "floorplan: column pitch %.2f um, west end %.2f um, hub %.2f um wide" $pitch $west_width $hub_width]
puts [format "floorplan: placeable density %.1f %% in a column, %.1f %% in the hub" \
  [expr {100.0 * $column_cells / [column_room $pitch]}] [expr {100.0 * $hub_cells / [hub_room $hub_width]}]]

# density of each region as the specification counts it, over the area that the SRAMs leave
set ring_area [expr {2 * $ring_width * $ring_height}]
puts [format "floorplan: column utilization %.1f %%, hub %.1f %%" \
  [expr {100.0 * $column_cells / ($pitch * $core_height - $ring_area)}] \
  [expr {100.0 * $hub_cells / ($hub_width * $core_height - 2 * $hub_sram_width * $hub_sram_height)}]]

source [file dirname [info script]]/scan_insert.tcl
set region [assign_regions $block]
source [file dirname [info script]]/macros.tcl
source [file dirname [info script]]/pdn.tcl
source [file dirname [info script]]/pins.tcl

write_db $result_dir/$design.odb
write_def $result_dir/$design.def
