source [file dirname [info script]]/settings.tcl

# The tree stage matches the branches of each domain on the placement estimate, which read the
# routed and extracted arrivals of the hub's and the east half's clock nets 0.15 to 0.5 ns later than
# it had estimated and those of the west half 0.0 to 0.13 ns later, so clk_core's registers spread
# over 0.72 ns and ended 0.09 ns past the insertion limit. This stage matches the branches again on
# the routed layout, on extracted wires at ss in func, as the clock report measures them: a branch
# whose registers run past the insertion target loses a matching cell ahead of it, and a branch whose
# registers run ahead of the skew target gets a delay cell at its input. A branch is a clock gate of a
# bank, a balance buffer or a tap buffer at the top of a local tree; the matching cells are the tree
# stage's delay and drive cells between a branch and the trunk. Each round is routed and extracted
# again before the next decides.
set design_db $::env(FLOW_ECO_INPUT)
set design_corners {ss}
source [file dirname [info script]]/read_design.tcl
set ::clock_tree_built 1
read_sdc [file dirname $sdc_file]/clocks_func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# the specification's limits at ss, and what the stage aims for inside them
set insertion_limit 4.0
set skew_limit 0.6
set insertion_target [expr {$insertion_limit - 0.05}]
set skew_target [expr {$skew_limit - 0.1}]
set domains {clk_smp u_clkctrl_smp clk_core u_clkctrl_core}
set rounds 3

# delay cells of the ladder, by their delay at ss into one branch input, as the tree stage's
# matches on this layout measured them (ns); the stage picks the largest that fits the window
set ladder {
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.80
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.50
  sky130_fd_sc_hd__clkdlybuf4s18_2 0.37
  sky130_fd_sc_hd__clkdlybuf4s15_2 0.30
  sky130_fd_sc_hd__clkbuf_2 0.19
  sky130_fd_sc_hd__clkbuf_4 0.15
}

proc mean_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# an instance and a pin of it for the timer
proc sta_name {inst} {
  string map {[ \\[ ] \\]} [$inst getName]
}

proc sta_pin {inst pin} {
  get_pins [sta_name $inst]/$pin
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock match: no output on [$inst getName]"
}

proc clock_input {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "clock match: no clock input on [$inst getName]"
}

# connects an instance's pin to a net, dont_touch of the instance kept as it was
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  set old [$iterm getNet]
  set nets_kept [list [$net isDoNotTouch] [expr {$old ne "NULL" && [$old isDoNotTouch]}]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
  $net setDoNotTouch [lindex $nets_kept 0]
  if {$old ne "NULL"} {
    $old setDoNotTouch [lindex $nets_kept 1]
  }
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# the roots of the local trees
proc branch_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match u_clkctrl_* $name]} {
      continue
    }
    if {[string match *dlclkp* $master] || [regexp {^(smp|core)_balance_[a-z0-9_]+_(north|south)\d*$} $name] \
        || [regexp {^(smp|core)_tap_[a-z]+[0-9_]*$} $name] || [regexp {^cfg_balance\d*$} $name]} {
      lappend cells $inst
    }
  }
  return $cells
}

# the matching cells ahead of a branch, its own and those it shares with other branches of its tap,
# nearest the branch first
proc matching_cells {branch} {
  set cells {}
  set net [[clock_input $branch] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {_(delay|drive)\d+$} [$inst getName]] && ![string match clock_match_* [$inst getName]]} {
      break
    }
    lappend cells $inst
    set net [[clock_input $inst] getNet]
  }
  return $cells
}

# the earliest mean arrival of the registers behind an instance's output
proc first_behind {inst} {
  set pin [sta_pin $inst [[[output_iterm $inst] getMTerm] getName]]
  set first ""
  foreach sink [get_pins -filter "is_register_clock" [get_fanout -from $pin -endpoints_only]] {
    set arrival [mean_arrival $sink]
    if {$arrival ne "" && ($first eq "" || $arrival < $first)} {
      set first $arrival
    }
  }
  return $first
}

# registers and macros behind a branch, with the domain they belong to
proc branch_sinks {branch} {
  set pin [sta_pin $branch [[[output_iterm $branch] getMTerm] getName]]
  get_pins -filter "is_register_clock" [get_fanout -from $pin -endpoints_only]
}

# The arrivals come from the sign-off's extractor on a DEF of the present layout, because the
# router's own extraction read some of clk_core's trunks up to 0.17 ns faster at ss, so release 1.2
# was matched to 3.948 ns and read 4.101 ns at sign-off.
set extract_script [file normalize [file dirname [info script]]/extract_spef.tcl]
proc measure {} {
  global domains result_dir design
  set def $result_dir/${design}_clock_match.def
  set spef $result_dir/${design}_clock_match.spef
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  set ::env(EXTRACT_RULES) max
  exec openroad -exit -no_splash -log $result_dir/clock_match_extract.log $::extract_script > /dev/null
  read_spef $spef
  set result [dict create]
  foreach branch [branch_cells] {
    set arrivals {}
    set clock ""
    foreach pin [branch_sinks $branch] {
      set arrival [mean_arrival $pin]
      if {$arrival eq ""} {
        continue
      }
      set clocks [lmap found [get_property $pin clocks] {get_name $found}]
      foreach {domain controller} $domains {
        if {$domain in $clocks} {
          set clock $domain
        }
      }
      lappend arrivals $arrival
    }
    if {$clock eq "" || ![llength $arrivals]} {
      continue
    }
    set arrivals [lsort -real $arrivals]
    dict set result [$branch getName] [dict create clock $clock first [lindex $arrivals 0] last [lindex $arrivals end] \
      count [llength $arrivals]]
  }
  return $result
}

proc domain_range {branches clock} {
  set first {}
  set last {}
  dict for {name figures} $branches {
    if {[dict get $figures clock] eq $clock} {
      lappend first [dict get $figures first]
      lappend last [dict get $figures last]
    }
  }
  list [tcl::mathfunc::min {*}$first] [tcl::mathfunc::max {*}$last]
}

set touched_nets {}
set new_cells {}

# a delay cell ahead of a branch's clock input, beside it
proc add_delay {branch master index} {
  global block new_cells touched_nets
  set input [clock_input $branch]
  set net [$input getNet]
  set name clock_match_[regsub -all {[^A-Za-z0-9_]} [$branch getName] _]_$index
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  reconnect $input $output
  reconnect [$cell findITerm A] $net
  [output_iterm $cell] connect $output
  lassign [$branch getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  $cell setDoNotTouch 1
  lappend new_cells $cell
  lappend touched_nets $net $output
}

# a matching cell out of a chain: its loads go to its input's net
proc take_out {inst} {
  global block touched_nets new_cells
  set input_net [[clock_input $inst] getNet]
  set output_net [[output_iterm $inst] getNet]
  foreach iterm [net_loads $output_net] {
    reconnect $iterm $input_net
  }
  set position [lsearch -exact $new_cells $inst]
  if {$position >= 0} {
    set new_cells [lreplace $new_cells $position $position]
  }
  set touched_nets [lsearch -all -inline -not -exact $touched_nets $output_net]
  set input_kept [$input_net isDoNotTouch]
  $input_net setDoNotTouch 0
  $inst setDoNotTouch 0
  $output_net setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  $input_net setDoNotTouch $input_kept
  lappend touched_nets $input_net
}

# A late branch whose matching cells all feed registers that would then run ahead of the floor can
# still gain on a drive cell ahead of it, one that it shares: one size up gives a sharper edge to every
# branch behind it. On the layout with the pins of release 1.1, channel 1's ring-control gate hung
# behind a clkbuf_8 drive that took 0.59 ns from the trunk's 0.51 ns edge, and its registers ended
# 0.02 ns past the insertion limit. The cell is sized up where every register behind it stays at or
# past the floor on the present wires; the gain comes back, or 0 if none was taken.
set size_up {
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
}
proc size_up_drive {branch ceiling} {
  global size_up skew_target new_cells touched_nets
  foreach cell [matching_cells $branch] {
    set master [[$cell getMaster] getName]
    if {![regexp {_drive\d+$} [$cell getName]] || ![dict exists $size_up $master]} {
      continue
    }
    set output_pin [[[output_iterm $cell] getMTerm] getName]
    set old_out [mean_arrival [sta_pin $cell $output_pin]]
    set first [first_behind $cell]
    if {$old_out eq "" || $first eq ""} {
      continue
    }
    set kept [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    replace_cell [get_cells [sta_name $cell]] [dict get $size_up $master]
    set gain [expr {$old_out - [mean_arrival [sta_pin $cell $output_pin]]}]
    if {$gain <= 0.0 || $first - $gain < $ceiling - $skew_target} {
      replace_cell [get_cells [sta_name $cell]] $master
      $cell setDoNotTouch $kept
      continue
    }
    $cell setDoNotTouch $kept
    lappend new_cells $cell
    lappend touched_nets [[clock_input $cell] getNet] [[output_iterm $cell] getNet]
    puts [format "clock match: %s sized up from %s to %s, %.3f ns earlier on the present wires" [$cell getName] \
      $master [dict get $size_up $master] $gain]
    return $gain
  }
  return 0.0
}

proc route_changes {} {
  global block new_cells touched_nets
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  foreach net [lsort -unique $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_time_limit 1800
  set new_cells {}
  set touched_nets {}
}

proc report_domains {branches stage} {
  global domains
  foreach {clock controller} $domains {
    lassign [domain_range $branches $clock] first last
    puts [format "clock match: %s %s first %.3f last %.3f skew %.3f" $stage $clock $first $last [expr {$last - $first}]]
  }
}

set branches [measure]
report_domains $branches start
set index 0
for {set round 1} {$round <= $rounds} {incr round} {
  set changes 0
  global_route -start_incremental
  foreach {clock controller} $domains {
    lassign [domain_range $branches $clock] first last
    # a late branch gives up a matching cell ahead of it, its own or one it shares, where every register
    # behind that cell stays at or past the floor: the smallest that ends the excess, or else the largest
    set ceiling [expr {min($last, $insertion_target)}]
    set new_last $ceiling
    dict for {name figures} $branches {
      if {[dict get $figures clock] ne $clock || [dict get $figures last] <= $insertion_target} {
        continue
      }
      set branch [$block findInst $name]
      set excess [expr {[dict get $figures last] - $insertion_target}]
      set done 0
      set best ""
      set best_delay 0.0
      foreach cell [matching_cells $branch] {
        set cell_in [mean_arrival [sta_pin $cell A]]
        set cell_out [mean_arrival [sta_pin $cell [[[output_iterm $cell] getMTerm] getName]]]
        set first [first_behind $cell]
        if {$cell_in eq "" || $cell_out eq "" || $first eq ""} {
          continue
        }
        set delay [expr {$cell_out - $cell_in}]
        if {$first - $delay < $ceiling - $skew_target} {
          continue
        }
        # the smallest delay that ends the excess, or else the largest
        if {$best eq "" || ($delay >= $excess && ($best_delay < $excess || $delay < $best_delay))
            || ($best_delay < $excess && $delay > $best_delay)} {
          set best $cell
          set best_delay $delay
        }
      }
      if {$best ne ""} {
        puts [format "clock match: round %d %s %.3f..%.3f, %s (%s, %.3f ns) taken out" $round $name \
          [dict get $figures first] [dict get $figures last] [$best getName] [[$best getMaster] getName] $best_delay]
        take_out $best
        incr changes
        set done [expr {$best_delay >= $excess}]
      }
      if {$best eq ""} {
        set best_delay [size_up_drive $branch $ceiling]
        if {$best_delay > 0.0} {
          incr changes
          set done [expr {$best_delay >= $excess}]
        }
      }
      if {!$done} {
        set new_last [expr {max($new_last, [dict get $figures last] - $best_delay)}]
        if {$best_delay <= 0.0} {
          puts [format "clock match: round %d %s %.3f..%.3f past the target, no matching cell to take out or size up" \
            $round $name [dict get $figures first] [dict get $figures last]]
        }
      }
    }
    # early branches wait, up to the latest that stays
    set floor [expr {$new_last - $skew_target}]
    dict for {name figures} $branches {
      if {[dict get $figures clock] ne $clock || [dict get $figures first] >= $floor - 0.02} {
        continue
      }
      set need [expr {$floor - [dict get $figures first]}]
      set room [expr {$new_last - [dict get $figures last]}]
      set chosen ""
      foreach {master delay} $ladder {
        if {$delay <= min($room, $need + 0.1)} {
          set chosen $master
          set chosen_delay $delay
          break
        }
      }
      if {$chosen eq ""} {
        puts [format "clock match: round %d %s %.3f..%.3f early by %.3f, no delay fits %.3f ns of room" $round $name \
          [dict get $figures first] [dict get $figures last] $need $room]
        continue
      }
      add_delay [$block findInst $name] $chosen [incr index]
      incr changes
      puts [format "clock match: round %d %s %.3f..%.3f early by %.3f, %s (%.2f ns) ahead of it" $round $name \
        [dict get $figures first] [dict get $figures last] $need $chosen $chosen_delay]
    }
  }
  if {$changes == 0} {
    global_route -end_incremental
    break
  }
  route_changes
  set branches [measure]
  report_domains $branches "round $round"
}
report_domains $branches end
write_db $result_dir/${design}_clock.odb
