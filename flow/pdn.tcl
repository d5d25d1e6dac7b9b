add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VPWR -inst_pattern {.*u_macro$} -pin_pattern {^vccd1$} -power
add_global_connection -net VGND -inst_pattern {.*u_macro$} -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# The met5 straps alternate VGND and VPWR at half their pitch. Their offset is the one nearest half a
# pitch that keeps every strap clear of the SRAM edges, where a strap half over a macro gets no via.
set strap_period [expr {$met5_pitch / 2}]
set clearance [expr {$met5_width / 2 + 0.5}]
set sram_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend sram_edges [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
  }
}
set met5_offset ""
for {set step 0} {$step < 2 * $strap_period / 0.1 && $met5_offset eq ""} {incr step} {
  set candidate [expr {$met5_pitch / 2 + ($step % 2 ? -1 : 1) * ($step + 1) / 2 * 0.1}]
  set clear 1
  foreach edge $sram_edges {
    set distance [expr {fmod($edge - $core_ly - $candidate + 100 * $strap_period, $strap_period)}]
    if {min($distance, $strap_period - $distance) < $clearance} {
      set clear 0
    }
  }
  if {$clear} {
    set met5_offset $candidate
  }
}
if {$met5_offset eq ""} {
  error "pdn: no met5 offset clears the SRAM edges"
}
puts [format "pdn: met5 strap offset %.2f um" $met5_offset]

# core grid; the met5 straps run the full width and are the supply pins at the west and east edges
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset [expr {$met4_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM rings on met4 join the straps that cross them
define_pdn_grid -name sram -macro -cells {sky130_sram_.*} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen -dont_add_pins

# supply pins only where the straps meet the west and east edges, which is where the SoC feeds them
set feed_length 10.0
foreach name {VPWR VGND} {
  set net [$block findNet $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} {
        continue
      }
      foreach edge_x [list [$wire xMin] [$wire xMax]] {
        if {$edge_x != 0 && $edge_x != round($die_ux * $dbu)} {
          continue
        }
        set end_x [expr {$edge_x == 0 ? round($feed_length * $dbu) : $edge_x - round($feed_length * $dbu)}]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$wire getTechLayer] [expr {min($edge_x, $end_x)}] [$wire yMin] \
          [expr {max($edge_x, $end_x)}] [$wire yMax]
        $bpin setPlacementStatus FIRM
      }
    }
  }
}
