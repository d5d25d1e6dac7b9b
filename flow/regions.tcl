proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

proc region_of_name {name} {
  if {[regexp {^u_chan_bus\.u_far_stage\.} $name]} {
    return free
  }
  if {[regexp {^g_chan\[(\d+)\]\.} $name -> channel]} {
    return chan$channel
  }
  if {[regexp {^(u_sample_in|u_clkctrl_smp|u_rst_smp|u_smp_peer_sync)(\.|$)} $name]} {
    return west
  }
  if {[regexp {^(u_loop_engine|u_model_eval|u_recorder|u_chan_bus|u_axi_regs|u_model_sram|u_clkctrl_core|u_cfg_mux|u_rst_core|u_rst_cfg|u_core_peer_sync|u_cfg_smp_sync|u_cfg_to_core|u_core_to_cfg)(\.|$)} $name]} {
    return hub
  }
  return ""
}

proc value_or {values key default} {
  if {[dict exists $values $key]} {
    return [dict get $values $key]
  }
  return $default
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# scan twin of a flop: dfxtp to sdfxtp, dfrtp to sdfrtp, edfxtp to sedfxtp
proc scan_twin {master_name} {
  if {[regsub {__(e?)df} $master_name {__s\1df} twin]} {
    return $twin
  }
  return ""
}

proc is_std_cell {inst} {
  expr {[[$inst getMaster] getType] eq "CORE"}
}

# Cells that synthesis left without a module path take the region of most of their
# neighbours; nets of high fanout carry no locality and are skipped.
proc assign_regions {block {max_fanout 16} {passes 12}} {
  set region [dict create]
  set open {}
  foreach inst [$block getInsts] {
    if {![is_std_cell $inst]} {
      continue
    }
    set name [region_of_name [plain_name $inst]]
    if {$name ne ""} {
      dict set region $inst $name
    } else {
      lappend open $inst
    }
  }

  for {set pass 0} {$pass < $passes && [llength $open] > 0} {incr pass} {
    set found {}
    set still_open {}
    foreach inst $open {
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set pins [$net getITerms]
        if {[llength $pins] > $max_fanout} {
          continue
        }
        foreach other $pins {
          set neighbour [$other getInst]
          if {[dict exists $region $neighbour]} {
            dict incr votes [dict get $region $neighbour]
          }
        }
      }
      if {[dict size $votes] == 0} {
        lappend still_open $inst
        continue
      }
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      lappend found $inst $best
    }
    foreach {inst name} $found {
      dict set region $inst $name
    }
    set open $still_open
  }
  return $region
}
