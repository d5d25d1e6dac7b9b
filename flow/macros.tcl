proc snap_down {value grid offset} {
  expr {floor(($value - $offset) / $grid) * $grid + $offset}
}

proc snap_up {value grid offset} {
  expr {ceil(($value - $offset) / $grid) * $grid + $offset}
}

proc find_macro {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [regexp $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc place_sram {inst x y orient} {
  place_macro -macro_name [plain_name $inst] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# rings: the first half of the channels north, pins facing south; the rest mirrored below them
set north_top [snap_down [expr {$core_uy - $port1_strip}] $sram_top_grid $sram_top_offset]
set south_top [snap_up [expr {$core_ly + $port1_strip + $ring_height}] $sram_top_grid $sram_top_offset]
set south_bottom [expr {$south_top - $ring_height}]
for {set channel 0} {$channel < $num_channels} {incr channel} {
  set column [column_of $channel]
  set ring [find_macro "^g_chan\\\[$channel\\\]\\..*u_ring\\.u_macro\$"]
  set x [expr {[column_lx $column] + ([column_width $column] - $ring_width) / 2}]
  set x [expr {round($x / $site_width) * $site_width}]
  if {$channel < $num_columns} {
    place_sram $ring $x [expr {$north_top - $ring_height}] R0
  } else {
    place_sram $ring $x $south_bottom MX
  }
}

# hub SRAMs stacked at the north-east corner, model above staging
set model [find_macro {^u_model_sram\..*u_macro$}]
set staging [find_macro {^u_recorder\..*u_staging\..*u_macro$}]
set hub_sram_x [expr {round(($core_ux - $hub_east_channel - $hub_sram_width) / $site_width) * $site_width}]
set model_top [snap_down [expr {$core_uy - $hub_north_channel}] $sram_top_grid $sram_top_offset]
set model_y [expr {$model_top - $hub_sram_height}]
set staging_top [snap_down [expr {$model_y - $hub_middle_channel}] $sram_top_grid $sram_top_offset]
set staging_y [expr {$staging_top - $hub_sram_height}]
place_sram $model $hub_sram_x $model_y R0
place_sram $staging $hub_sram_x $staging_y R0
puts [format "macros: ring tops at %.2f and %.2f um, hub SRAMs at x %.2f, y %.2f and %.2f um" \
  $north_top $south_top $hub_sram_x $model_y $staging_y]

# keep-outs and taps
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# partial blockages over the mouths of the channels between neighbouring rings and around the hub
# SRAMs, so that they keep room for the wires to the SRAM pins
proc channel_blockage {lx ly ux uy} {
  global channel_density
  create_blockage -region [list $lx $ly $ux $uy] -max_density $channel_density
}

proc ring_box {channel} {
  global dbu
  set box [[find_macro "^g_chan\\\[$channel\\\]\\..*u_ring\\.u_macro\$"] getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}
}

for {set channel 1} {$channel < $num_channels} {incr channel} {
  if {$channel == $num_columns} {
    continue
  }
  lassign [ring_box [expr {$channel - 1}]] west_lx west_ly west_ux west_uy
  lassign [ring_box $channel] east_lx
  if {$channel < $num_columns} {
    channel_blockage $west_ux $west_ly $east_lx [expr {$west_ly + $ring_mouth}]
  } else {
    channel_blockage $west_ux [expr {$west_uy - $ring_mouth}] $east_lx $west_uy
  }
}

# the strips between the rings and the die edge hold the port 1 tie-offs, and logic placed there
# would reach the rest of its channel only around the ring
set south_rings_ux [column_lx $num_pairs]
create_blockage -region [list $core_lx [expr {$north_top + $macro_halo}] $hub_lx $core_uy] -soft
create_blockage -region [list $core_lx $core_ly $south_rings_ux [expr {$south_bottom - $macro_halo}]] -soft

set model_box [$model getBBox]
set staging_box [$staging getBBox]
set hub_sram_lx [expr {[$staging_box xMin] / double($dbu)}]
set hub_sram_ux [expr {[$staging_box xMax] / double($dbu)}]
channel_blockage $hub_sram_lx [expr {[$staging_box yMax] / double($dbu)}] $hub_sram_ux [expr {[$model_box yMin] / double($dbu)}]
channel_blockage $hub_sram_lx [expr {[$model_box yMax] / double($dbu)}] $core_ux $core_uy
channel_blockage $hub_sram_ux [expr {[$staging_box yMin] / double($dbu)}] $core_ux [expr {[$model_box yMax] / double($dbu)}]

# placement guides: channel logic in its column, channel c in the north half, sample input at the west end;
# the strip along the middle of the band stays outside every guide, because the placer keeps cells of
# no guide, such as its own buffers and the top-level glue, out of all guides
proc guide {name boxes members} {
  global block dbu
  set guide_region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign $box lx ly ux uy
    odb::dbBox_create $guide_region [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
      [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
  }
  set group [odb::dbGroup_create $guide_region $name]
  foreach inst $members {
    $group addInst $inst
  }
}

set members [dict create]
dict for {inst name} $region {
  dict lappend members $name $inst
}
set band_middle [expr {($core_ly + $core_uy) / 2}]
set strip_ly [expr {$band_middle - $trunk_strip / 2}]
set strip_uy [expr {$band_middle + $trunk_strip / 2}]
guide west [list [list $core_lx $core_ly $columns_lx $core_uy]] [value_or $members west {}]
for {set channel 0} {$channel < $num_channels} {incr channel} {
  set column [column_of $channel]
  set lx [column_lx $column]
  set ux [expr {$lx + [column_width $column]}]
  if {$channel >= $num_columns} {
    set boxes [list [list $lx [expr {$south_bottom - $macro_halo}] $ux $strip_ly]]
  } elseif {$column < $num_pairs} {
    set boxes [list [list $lx $strip_uy $ux [expr {$north_top + $macro_halo}]]]
  } else {
    set boxes [list [list $lx $strip_uy $ux [expr {$north_top + $macro_halo}]] [list $lx $core_ly $ux $strip_ly]]
  }
  guide chan$channel $boxes [value_or $members chan$channel {}]
}
guide hub [list [list $hub_lx $core_ly $core_ux $core_uy]] [value_or $members hub {}]
