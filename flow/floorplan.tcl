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

# channels from the ring SRAMs; the north row takes the first half, rounded up
set num_channels 0
foreach inst [$block getInsts] {
  if {[regexp {^g_chan\[(\d+)\]\..*u_ring\.u_macro$} [plain_name $inst] -> channel]} {
    set num_channels [expr {max($num_channels, $channel + 1)}]
  }
}
if {$num_channels < 2} {
  error "floorplan: found $num_channels ring SRAMs"
}
set num_columns [expr {($num_channels + 1) / 2}]
set num_pairs [expr {$num_channels - $num_columns}]
puts "floorplan: $num_channels channels in $num_columns columns, $num_pairs of them with two rings"

# Widths give the columns and the hub the same density over the room that the placer can use:
# the SRAMs with their keep-outs and the strips beside the die edge take none, the mouths of the
# channels between the rings and around the hub SRAMs take their share. With an odd channel count
# the last column holds one ring, and its channel also takes the empty slot below the band.
set ring_master [$db findMaster $sram_small]
set hub_master [$db findMaster $sram_large]
set ring_width [expr {[$ring_master getWidth] / double($dbu)}]
set ring_height [expr {[$ring_master getHeight] / double($dbu)}]
set hub_sram_width [expr {[$hub_master getWidth] / double($dbu)}]
set hub_sram_height [expr {[$hub_master getHeight] / double($dbu)}]
set west_width [expr {max($west_end_width, [value_or $cell_area west 0.0] / $target_utilization / $core_height)}]
set west_width [expr {ceil($west_width / $site_width) * $site_width}]
set channel_share [expr {$channel_density / 100.0}]

set pair_cells 0.0
for {set column 0} {$column < $num_pairs} {incr column} {
  set area [expr {[value_or $cell_area chan$column 0.0] + [value_or $cell_area chan[expr {$column + $num_columns}] 0.0]}]
  set pair_cells [expr {max($pair_cells, $area)}]
}
set single_cells [expr {$num_columns > $num_pairs ? [value_or $cell_area chan$num_pairs 0.0] : 0.0}]
set hub_cells [value_or $cell_area hub 0.0]

proc column_room {rings width} {
  global core_height ring_width ring_height macro_halo port1_strip channel_share ring_mouth
  set row_height [expr {$ring_height + $macro_halo + $port1_strip}]
  set gap [expr {$width - $ring_width - 2 * $macro_halo}]
  set side [expr {$ring_height + $macro_halo - (1.0 - $channel_share) * $ring_mouth}]
  expr {$width * ($core_height - $rings * $row_height) + $rings * $gap * $side}
}

proc hub_room {width} {
  global core_height hub_sram_width hub_sram_height macro_halo channel_share
  global hub_north_channel hub_middle_channel hub_east_channel
  set keepout [expr {2 * ($hub_sram_width + 2 * $macro_halo) * ($hub_sram_height + 2 * $macro_halo)}]
  set channels [expr {($hub_sram_width + $hub_east_channel) * $hub_north_channel + $hub_sram_width * $hub_middle_channel
    + $hub_east_channel * (2 * $hub_sram_height + $hub_middle_channel)}]
  expr {$width * $core_height - $keepout - (1.0 - $channel_share) * $channels}
}

# every room is linear in the width, so the width for a given room follows from two points
proc width_for {room_command room minimum} {
  set base [{*}$room_command $minimum]
  set slope [expr {[{*}$room_command [expr {$minimum + 1.0}]] - $base}]
  expr {max($minimum, $minimum + ($room - $base) / $slope)}
}

set columns_width [expr {$core_width - $west_width}]
set column_min [expr {$ring_width + 2 * $macro_halo + $min_row_height}]
set hub_min [expr {$hub_west_channel + $hub_sram_width + $hub_east_channel}]
set num_singles [expr {$num_columns - $num_pairs}]
set low 0.05
set high 2.0
for {set step 0} {$step < 60} {incr step} {
  set density [expr {($low + $high) / 2}]
  set pitch [width_for {column_room 2} [expr {$pair_cells / $density}] $column_min]
  set single_width [expr {$num_singles ? [width_for {column_room 1} [expr {$single_cells / $density}] $column_min] : 0.0}]
  set hub_width [width_for hub_room [expr {$hub_cells / $density}] $hub_min]
  if {$num_pairs * $pitch + $num_singles * $single_width + $hub_width > $columns_width} {
    set low $density
  } else {
    set high $density
  }
}
if {$density > 1.0} {
  error "floorplan: the core is too small for the rings, the hub SRAMs and their cells"
}
set pitch [expr {floor($pitch / $site_width) * $site_width}]
set single_width [expr {floor($single_width / $site_width) * $site_width}]
set columns_lx [expr {$core_lx + $west_width}]
set hub_lx [expr {$columns_lx + $num_pairs * $pitch + $num_singles * $single_width}]
set hub_width [expr {$core_ux - $hub_lx}]
if {$hub_width < $hub_min} {
  error "floorplan: the hub is [format %.2f $hub_width] um wide, less than [format %.2f $hub_min] um"
}

proc column_lx {column} {
  global columns_lx num_pairs pitch single_width
  expr {$columns_lx + min($column, $num_pairs) * $pitch + max(0, $column - $num_pairs) * $single_width}
}

proc column_width {column} {
  global num_pairs pitch single_width
  expr {$column < $num_pairs ? $pitch : $single_width}
}

proc column_of {channel} {
  global num_columns
  expr {$channel < $num_columns ? $channel : $channel - $num_columns}
}

puts [format "floorplan: column pitch %.2f um, single column %.2f um, west end %.2f um, hub %.2f um wide" \
  $pitch $single_width $west_width $hub_width]
set single_density [expr {$num_singles ? 100.0 * $single_cells / [column_room 1 $single_width] : 0.0}]
puts [format "floorplan: placeable density %.1f %% in a column, %.1f %% in the single column, %.1f %% in the hub" \
  [expr {100.0 * $pair_cells / [column_room 2 $pitch]}] $single_density [expr {100.0 * $hub_cells / [hub_room $hub_width]}]]

# density of each region as the specification counts it, over the area that the SRAMs leave
set ring_area [expr {$ring_width * $ring_height}]
set single_share [expr {$num_singles ? 100.0 * $single_cells / ($single_width * $core_height - $ring_area) : 0.0}]
puts [format "floorplan: column utilization %.1f %%, single column %.1f %%, hub %.1f %%" \
  [expr {100.0 * $pair_cells / ($pitch * $core_height - 2 * $ring_area)}] $single_share \
  [expr {100.0 * $hub_cells / ($hub_width * $core_height - 2 * $hub_sram_width * $hub_sram_height)}]]

source [file dirname [info script]]/scan_insert.tcl
set region [assign_regions $block]
source [file dirname [info script]]/macros.tcl
source [file dirname [info script]]/pdn.tcl
source [file dirname [info script]]/pins.tcl

write_db $result_dir/$design.odb
write_def $result_dir/$design.def
