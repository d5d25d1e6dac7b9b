source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty $slow_lib
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $::env(FLOW_PLACED)

# tie cells abutting some cells, and some cells abutting the left edge of and2_0, break the implant
# spacing rule npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_extraction_rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set band_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# mean of early and late clock arrival at a pin, at the slow corner
proc mean_arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc median_of {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

proc pin_x {pin} {
  lindex [[sta::sta_to_db_pin $pin] getAvgXY] 1
}

proc pin_y {pin} {
  lindex [[sta::sta_to_db_pin $pin] getAvgXY] 2
}

proc pins_of_net {net {direction input}} {
  get_pins -of_objects $net -filter "direction == $direction"
}

proc is_clock_gate {pin} {
  string match *dlclkp* [get_property [$pin instance] ref_name]
}

proc mean_arrival_of {pins} {
  mean_of [lmap pin $pins {mean_arrival $pin}]
}

# register clock pins in the fanout of a pin
proc sinks_behind {pin} {
  get_pins -filter "is_register_clock" [get_fanout -from $pin -endpoints_only]
}

# Clock delay cells go ahead of the loads until the early sinks arrive no more than the upper bound
# before the late ones, and never more than the lower bound after them. Each cell is the largest of
# the ladder that keeps to the lower bound, and the matching stops where even the smallest would not.
# The cells are kept from later repair once every match is made.
set delay_ladder {
  sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_8
}

set delay_cells {}

# A drive buffer that passes the late sinks stays if it leaves them closer than it found them, and
# passes by no more than this limit. Taken out, such drives had left gaps of 0.16 to 0.29 ns that set
# clk_smp's skew.
set drive_pass_limit 0.1

# Sets of sinks are compared by their mean arrival, or, where match_edge is late, by the arrival that
# 95% of each set reach, so that a delayed tree's late sinks do not pass the latest ones and raise the
# insertion delay.
set match_edge mean

proc late_arrival_of {pins} {
  set arrivals [lsort -real [lmap pin $pins {mean_arrival $pin}]]
  lindex $arrivals [expr {int(0.95 * ([llength $arrivals] - 1))}]
}

proc arrival_gap {early late} {
  global match_edge
  estimate_parasitics -placement
  if {$match_edge eq "late"} {
    return [expr {[late_arrival_of $late] - [late_arrival_of $early]}]
  }
  expr {[mean_arrival_of $late] - [mean_arrival_of $early]}
}

proc delay_to_match {name loads early late upper lower} {
  global delay_ladder delay_cells
  set gap [arrival_gap $early $late]
  set added {}

  # Delay cells have weak outputs, so a strong buffer drives the loads behind them as the first delay.
  # It stands at the loads' centre, and a smaller one takes its place where it passes the lower bound.
  if {$gap > $upper} {
    set centre [list [expr {[mean_of [lmap pin $loads {pin_x $pin}]] / $::dbu}] \
      [expr {[mean_of [lmap pin $loads {pin_y $pin}]] / $::dbu}]]
    set drive [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins $loads -buffer_name ${name}_drive \
      -net_name ${name}_drive -location $centre]
    set driven [arrival_gap $early $late]
    foreach cell {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_16} {
      if {$driven >= $lower} {
        break
      }
      replace_cell $drive $cell
      set driven [arrival_gap $early $late]
    }
    if {$driven < $lower && (-$driven > $::drive_pass_limit || -$driven >= $gap)} {
      puts [format "cts: %s drive buffer passes the late sinks by %.3f ns and is taken out" $name [expr {-$driven}]]
      remove_buffers $drive
    } else {
      lappend added $drive
      set loads [get_pins [get_full_name $drive]/A]
      set gap $driven
    }
  }
  while {[llength $added] > 0 && $gap > $upper && [llength $added] < 10} {
    set delay [insert_buffer -buffer_cell [lindex $delay_ladder 0] -load_pins $loads -buffer_name ${name}_delay]
    set chosen ""
    foreach cell $delay_ladder {
      replace_cell $delay $cell
      set next [arrival_gap $early $late]
      if {$next >= $lower} {
        set chosen $cell
        set gap $next
        break
      }
    }
    if {$chosen eq ""} {
      remove_buffers $delay
      break
    }
    lappend added $delay
    set loads [get_pins [get_full_name $delay]/A]
  }
  set gap [arrival_gap $early $late]
  lappend delay_cells {*}$added
  puts [format "cts: %s %.3f ns before the late sinks with %d cells" $name $gap [llength $added]]
  return $gap
}

# Each controller's clock mux drives the root inverters of its trunk, and at the size that synthesis
# kept its slow edge took about 0.2 ns of the insertion delay.
foreach mux {u_clkctrl_smp.u_mux u_clkctrl_core.u_mux} {
  replace_cell [get_cells $mux] sky130_fd_sc_hd__mux2_8
}

# The clk_smp controller stands by its port at the west end of the band, where its trunk starts.
foreach inst [get_cells u_clkctrl_smp.*] {
  place_inst -name [get_full_name $inst] -location [list [expr {[$core xMin] / $dbu + 20.0}] $band_middle]
}
detailed_placement

# a clock buffer at each functional clock port, by the port, drives its controller
foreach port {clk_smp clk_core} {
  set port_box [[$block findBTerm $port] getBBox]
  set x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2.0, [$core xMin] + 4.0 * $dbu), [$core xMax] - 8.0 * $dbu) / $dbu}]
  set y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2.0, [$core yMin] + 4.0 * $dbu), [$core yMax] - 8.0 * $dbu) / $dbu}]
  set port_buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [pins_of_net [get_nets -of_objects [get_ports $port]]] \
    -buffer_name ${port}_port_buffer -net_name ${port}_port -location [list $x $y]]
  set_dont_touch $port_buffer
}
detailed_placement

# Each controller drives a trunk along the middle of the band: an inverter at the controller, an
# inverter for each half of the band at the centre of that half's taps, and a buffer at each tap.
# Each channel has a tap, and one more takes the rest (the west end for clk_smp, the hub for clk_core)
# with the sinks nearest it. A tap with clock gates behind it also drives a balance buffer for the
# free registers, and gates and balance buffer are delayed later to match each other. Inverters
# drive the long wires faster than buffers at the slow corner, and the taps are buffers because their
# input is a fifth of an inverter's load on the half's wire.
set inverter_cell sky130_fd_sc_hd__clkinv_16
set tap_cell sky130_fd_sc_hd__clkbuf_16
set balance_cell sky130_fd_sc_hd__clkbuf_16
create_ndr -name clock_trunk -spacing {met3 0.6 met4 0.6}

# a clock cell ahead of the loads, at a place in um, driving a net named after it; the net takes a
# suffix because a netlist cannot hold a wire and an instance of one name
proc insert_clock_cell {master loads x y name} {
  global block dbu
  set input [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach pin $loads {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $output
  }
  [$cell findITerm A] connect $input
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $cell setPlacementStatus PLACED
  return $cell
}

# output pin of a net or an instance
proc output_iterm {object} {
  foreach iterm [$object getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "cts: no output on [$object getName]"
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
proc build_trunk {domain controller strip_y tap_sinks_max} {
  global inverter_cell tap_cell balance_cell balance_pairs taps trunk_nets trunk_cells dbu block
  set root [get_nets -of_objects [get_pins $controller.u_mux/X]]
  set mux_box [[sta::sta_to_db_inst [get_cells $controller.u_mux]] getBBox]
  set start_x [expr {[$mux_box xMax] / double($dbu)}]
  set start_y [expr {[$mux_box yMin] / double($dbu)}]
  set driver [insert_clock_cell $inverter_cell [pins_of_net $root] $start_x $start_y ${domain}_trunk_root]
  set feed [get_nets ${domain}_trunk_root_net]
  lappend trunk_cells $driver
  lappend trunk_nets [$driver findITerm Y]

  set groups [dict create]
  set rest {}
  foreach pin [pins_of_net $feed] {
    if {[regexp {^g_chan\[(\d+)\]\.} [get_full_name $pin] -> channel]} {
      dict lappend groups chan$channel $pin
    } else {
      lappend rest $pin
    }
  }
  set tap_x [dict create]
  dict for {name pins} $groups {
    dict set tap_x $name [mean_of [lmap pin $pins {pin_x $pin}]]
  }
  dict set tap_x rest [median_of [lmap pin $rest {pin_x $pin}]]
  foreach pin $rest {
    set x [pin_x $pin]
    set nearest rest
    dict for {name position} $tap_x {
      if {abs($position - $x) < abs([dict get $tap_x $nearest] - $x)} {
        set nearest $name
      }
    }
    dict lappend groups $nearest $pin
  }

  # A tap takes at most tap_sinks_max sinks, so that no local tree grows deeper than the others. A
  # larger group is cut along x into parts of equal count, each with a tap at its mean.
  set parts_of [dict create]
  dict for {name pins} $groups {
    set parts [expr {int(ceil([llength $pins] / double($tap_sinks_max)))}]
    if {$parts <= 1} {
      dict set parts_of $name $pins
      continue
    }
    set sorted [lsort -real -index 0 [lmap pin $pins {list [pin_x $pin] $pin}]]
    set size [expr {int(ceil([llength $sorted] / double($parts)))}]
    for {set part 0} {$part < $parts} {incr part} {
      set slice [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
      dict set parts_of ${name}_$part [lmap entry $slice {lindex $entry 1}]
    }
  }

  # A group with clock gates hangs its gates on its half's wire directly, in the place of a tap, each
  # standing on the strip at the mean x of its registers with the tree of its bank below it (where
  # placement had left channel 6's clk_smp gate 430 um west of its bank's tree, whose registers then
  # came 0.2 to 0.3 ns after the other channels' at sign-off), and a balance buffer on
  # the strip for the free registers on each side of it, so that no free tree spans the band. Any
  # other group hangs there through a tap buffer. With 161 gates the half's wire took up to 54 loads
  # and its edge came 0.5 ns later after global routing, so the banks under 100 registers have no
  # gate. The hub's gates stay where placement put them, because the hub's groups span its height.
  # Each group keeps the pins that a delay goes ahead of and the pins that its registers hang behind.
  set tree_nets {}
  set tap_pins {}
  dict for {name pins} $parts_of {
    set x [expr {[mean_of [lmap pin $pins {pin_x $pin}]] / $dbu}]
    set gates {}
    set free {}
    foreach pin $pins {
      if {[is_clock_gate $pin]} {
        lappend gates $pin
      } else {
        lappend free $pin
      }
    }
    if {[llength $gates]} {
      foreach gate $gates {
        if {![string match chan* $name]} {
          continue
        }
        set inst [sta::sta_to_db_inst [$gate instance]]
        set gate_loads [pins_of_net [get_nets -of_objects [get_pins [get_full_name [$gate instance]]/GCLK]]]
        $inst setLocation [expr {round([mean_of [lmap pin $gate_loads {pin_x $pin}]])}] [expr {round($strip_y * $dbu)}]
        $inst setPlacementStatus PLACED
      }
      set gate_names [lmap gate $gates {get_full_name $gate}]
      set outputs [lmap gate $gate_names {string map {/CLK /GCLK} $gate}]
      set branches $gate_names
      foreach side {north south} {
        set half {}
        foreach pin $free {
          if {([pin_y $pin] / $dbu > $strip_y) == ($side eq "north")} {
            lappend half $pin
          }
        }
        if {![llength $half]} {
          continue
        }
        set balance [get_full_name [insert_buffer -buffer_cell $balance_cell -load_pins $half \
          -buffer_name ${domain}_balance_${name}_$side -net_name ${domain}_balance_${name}_$side -location [list $x $strip_y]]]
        lappend tree_nets [get_full_name [get_nets -of_objects [get_pins $balance/X]]]
        lappend outputs $balance/X
        lappend branches $balance/A
      }
      set inputs $branches
      lappend balance_pairs [list ${domain}_$name $branches]
    } else {
      set tap [insert_clock_cell $tap_cell $pins $x $strip_y ${domain}_tap_$name]
      lappend trunk_cells $tap
      set inputs [list ${domain}_tap_$name/A]
      lappend tree_nets ${domain}_tap_${name}_net
      set outputs [list ${domain}_tap_$name/X]
    }
    foreach input $inputs {
      lappend tap_pins [list $x [get_pins $input]]
    }
    dict set taps $domain $name [dict create inputs $inputs outputs $outputs]
    puts "cts: $domain group $name at x [format %.0f $x] um, [llength $pins] sinks, [llength $gates] clock gates"
  }

  # the two halves of the band, split at the middle of the taps' span
  set span [lsort -real [lmap tap $tap_pins {lindex $tap 0}]]
  set middle [expr {([lindex $span 0] + [lindex $span end]) / 2.0}]
  foreach side {west east} {
    set loads {}
    set positions {}
    foreach tap $tap_pins {
      if {([lindex $tap 0] < $middle) == ($side eq "west")} {
        lappend loads [lindex $tap 1]
        lappend positions [lindex $tap 0]
      }
    }
    set positions [lsort -real $positions]
    set centre [expr {([lindex $positions 0] + [lindex $positions end]) / 2.0}]
    set branch [insert_clock_cell $inverter_cell $loads $centre $strip_y ${domain}_trunk_$side]
    lappend trunk_cells $branch
    lappend trunk_nets [$branch findITerm Y]
  }

  # The root's load of both halves' wire gave the half inverters a slow edge, so the east half gets
  # a root inverter of its own beside the first, on the controller's output.
  set east_root [odb::dbInst_create $block [[ord::get_db] findMaster $inverter_cell] ${domain}_trunk_root_east]
  set east_net [odb::dbNet_create $block ${domain}_trunk_root_east_net]
  $east_net setSigType CLOCK
  set east_input [[ord::get_db_block] findInst ${domain}_trunk_east]
  [$east_input findITerm A] disconnect
  [$east_input findITerm A] connect $east_net
  [$east_root findITerm Y] connect $east_net
  [$east_root findITerm A] connect [[$driver findITerm A] getNet]
  $east_root setLocation [lindex [$driver getLocation] 0] [lindex [$driver getLocation] 1]
  $east_root setPlacementStatus PLACED
  lappend trunk_cells $east_root
  lappend trunk_nets [$east_root findITerm Y]
  return $tree_nets
}

set balance_pairs {}
set taps [dict create]
set trunk_nets {}
set trunk_cells {}
# At 350 sinks a clk_core tree is about one level shallower than at 1,000. The clk_smp channels hang
# on their clock gates, and two gates' trees behind each channel tap came out later than one.
set smp_trees [build_trunk smp u_clkctrl_smp [expr {$band_middle - 8.0}] 1000]
set core_trees [build_trunk core u_clkctrl_core [expr {$band_middle + 5.0}] 350]
global_connect
detailed_placement

# local trees below the taps and behind the channels' clock gates, and clk_cfg's from its test mux
set gated_nets {}
foreach gate [get_cells -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp*" *] {
  if {![string match u_clkctrl_* [get_full_name $gate]]} {
    lappend gated_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]]
  }
}
set cfg_root [get_nets -of_objects [get_pins u_cfg_mux/X]]

# clk_cfg's gates hang on its test mux directly, as the channels' do on their half's wire, and its
# free registers behind a balance buffer at their centre
set cfg_gates {}
set cfg_free {}
foreach pin [pins_of_net $cfg_root] {
  if {[is_clock_gate $pin]} {
    lappend cfg_gates $pin
  } else {
    lappend cfg_free $pin
  }
}
set cfg_trees [list [get_full_name $cfg_root]]
if {[llength $cfg_gates] && [llength $cfg_free]} {
  set centre [list [expr {[mean_of [lmap pin $cfg_free {pin_x $pin}]] / $dbu}] [expr {[mean_of [lmap pin $cfg_free {pin_y $pin}]] / $dbu}]]
  set balance [get_full_name [insert_buffer -buffer_cell $balance_cell -load_pins $cfg_free -buffer_name cfg_balance \
    -net_name cfg_balance -location $centre]]
  lappend balance_pairs [list cfg [concat [lmap gate $cfg_gates {get_full_name $gate}] [list $balance/A]]]
  set cfg_trees [list [get_full_name [get_nets -of_objects [get_pins $balance/X]]]]
  detailed_placement
}

# Sink clusters of up to 120 um keep a channel's gated bank, spread over about 900 um, to four or
# five levels. At 80 um, channel 6's clk_smp bank got seven levels and its registers reached 4.035 ns
# at ss on the sign-off's extraction; at 160 um the leaves' wires made clk_smp later still.
set local_skew 0.4
clock_tree_synthesis -clk_nets [concat $smp_trees $core_trees $gated_nets $cfg_trees] \
  -max_skew $local_skew -sink_clustering_size 32 -sink_clustering_max_diameter 120

# The tree builder can start a local tree with a chain of buffers that each drive one load near the
# root. One such chain of three on a channel's clock gate took 0.77 ns and set clk_smp's insertion
# delay, so these buffers come out. Inverters stay, and so does the buffer after clk_cfg's weak test
# mux.
set root_chain_reach 200.0
proc take_out_root_chain {net_name} {
  global block dbu root_chain_reach
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "cts: no net $net_name"
  }
  lassign [[[output_iterm $net] getInst] getLocation] root_x root_y
  set removed {}
  while {[llength [net_loads $net]] == 1 && [llength [$net getBTerms]] == 0} {
    set buffer [[lindex [net_loads $net] 0] getInst]
    set master [[$buffer getMaster] getName]
    if {![string match clkbuf_* [$buffer getName]] || ![regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} $master]} {
      break
    }
    set next [[output_iterm $buffer] getNet]
    set far 0
    foreach iterm [net_loads $next] {
      lassign [[$iterm getInst] getLocation] x y
      if {(abs($x - $root_x) + abs($y - $root_y)) / double($dbu) > $root_chain_reach} {
        set far 1
      }
    }
    if {$far || [llength [$next getBTerms]] > 0} {
      break
    }
    foreach iterm [net_loads $next] {
      $iterm disconnect
      $iterm connect $net
    }
    lappend removed "[$buffer getName] ($master)"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $next
  }
  if {[llength $removed]} {
    puts "cts: $net_name: took out [join $removed {, }]"
  }
  return [llength $removed]
}
set root_chain_cells 0
foreach net_name [concat $smp_trees $core_trees $gated_nets] {
  incr root_chain_cells [take_out_root_chain $net_name]
}
puts "cts: $root_chain_cells single-load buffers taken out at the roots of local trees"
detailed_placement

# the input of the first of the delay cells that earlier matches put ahead of a pin, or the pin
proc outermost {pin} {
  global delay_cells
  set names [lmap cell $delay_cells {get_full_name $cell}]
  while {1} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [get_full_name [get_cells -of_objects $driver]]
    if {$cell ni $names} {
      return $pin
    }
    set pin [get_pins $cell/A]
  }
}

# The branches of a group, its gates and its balance buffers, drive trees of different sizes and
# depths. Each branch whose registers are more than the window ahead of the group's latest branch
# waits for it, by delay cells ahead of its input. One delay ahead of all the gates of a group passed
# the free registers by up to 0.5 ns and could not be used.
set gate_window 0.1
set match_edge late

# the output pin of a branch: a gate's gated clock or a buffer's output
proc branch_output {input} {
  regsub {/(CLK|A)$} $input {} cell
  expr {[string match */CLK $input] ? "$cell/GCLK" : "$cell/X"}
}

foreach pair $balance_pairs {
  lassign $pair name branches
  set branch_arrival [dict create]
  foreach input $branches {
    set sinks [sinks_behind [get_pins [branch_output $input]]]
    if {[llength $sinks]} {
      dict set branch_arrival $input [late_arrival_of $sinks]
    }
  }
  if {[dict size $branch_arrival] < 2} {
    continue
  }
  set latest [lindex [lsort -stride 2 -index 1 -real -decreasing $branch_arrival] 0]
  set latest_sinks [sinks_behind [get_pins [branch_output $latest]]]
  set index 0
  dict for {input arrival} $branch_arrival {
    if {[dict get $branch_arrival $latest] - $arrival > $gate_window} {
      delay_to_match ${name}_branch$index [get_pins $input] [sinks_behind [get_pins [branch_output $input]]] \
        $latest_sinks $gate_window 0.0
    }
    incr index
  }
}

# The local trees below the taps come out with different latencies, so each tap that is more than
# the window ahead of the latest one of its domain waits for it, and none passes it, because the
# latest tap sets the insertion delay. The hub's taps of clk_core take part; the west end of clk_smp
# is matched below.
set tap_window 0.2

# registers behind the output pins of a group
proc group_sinks {group} {
  concat {*}[lmap pin [dict get $group outputs] {sinks_behind [get_pins $pin]}]
}


foreach domain {smp core} {
  set tap_sinks [dict create]
  set tap_arrival [dict create]
  dict for {name group} [dict get $taps $domain] {
    if {$domain eq "smp" && $name eq "rest"} {
      continue
    }
    dict set tap_sinks $name [group_sinks $group]
    dict set tap_arrival $name [late_arrival_of [dict get $tap_sinks $name]]
  }
  set latest [lindex [lsort -stride 2 -index 1 -real -decreasing $tap_arrival] 0]
  dict for {name sinks} $tap_sinks {
    if {$name ne $latest} {
      set inputs [lsort -unique [lmap pin [dict get $taps $domain $name inputs] {get_full_name [outermost [get_pins $pin]]}]]
      set inputs [get_pins $inputs]
      delay_to_match ${domain}_tap_${name} $inputs $sinks [dict get $tap_sinks $latest] $tap_window -0.05
    }
  }
}

# the few registers at the west end of clk_smp's band hang on their own tap, and wait for the channels
set match_edge mean
set west_window 0.15
set channel_smp {}
dict for {name group} [dict get $taps smp] {
  if {$name ne "rest"} {
    lappend channel_smp {*}[group_sinks $group]
  }
}
set west_output [lindex [dict get $taps smp rest outputs] 0]
set west_root [get_nets -of_objects [get_pins $west_output]]
delay_to_match smp_west [pins_of_net $west_root] [sinks_behind [get_pins $west_output]] $channel_smp $west_window 0.0

# clk_cfg's registers sit among clk_core's in the hub, so its tree waits for clk_core's there
set cfg_window 0.1
set hub_core {}
dict for {name group} [dict get $taps core] {
  if {[string match rest* $name]} {
    lappend hub_core {*}[group_sinks $group]
  }
}
delay_to_match cfg [pins_of_net $cfg_root] [all_registers -clock clk_cfg -clock_pins -edge_triggered] $hub_core $cfg_window -$cfg_window
detailed_placement

# Repeaters along the south edge and up the west end, from a port at the south edge to loads at the
# clk_smp controller; a list of the new cells comes back.
proc lay_repeaters {port loads cell spacing name} {
  global block core dbu
  set start_x [expr {[[[$block findBTerm $port] getBBox] xMin] / double($dbu)}]
  set end_x [expr {[pin_x [lindex $loads 0]] / double($dbu)}]
  set end_y [expr {[pin_y [lindex $loads 0]] / double($dbu)}]
  set edge_y [expr {[$core yMin] / double($dbu) + 4.0}]
  set path_length [expr {($start_x - $end_x) + ($end_y - $edge_y)}]
  set repeaters [expr {int(ceil($path_length / $spacing))}]
  set placed {}
  for {set index $repeaters} {$index >= 1} {incr index -1} {
    set along [expr {$path_length * ($index - 0.5) / $repeaters}]
    if {$along < $start_x - $end_x} {
      set location [list [expr {$start_x - $along}] $edge_y]
    } else {
      set location [list $end_x [expr {$edge_y + $along - ($start_x - $end_x)}]]
    }
    set repeater [insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name $name -location $location]
    lappend placed $repeater
    set loads [get_pins [get_full_name $repeater]/A]
  }
  return $placed
}

# test_mode reaches the clk_smp controller at the far end of the die, over repeaters
set test_pins [get_pins -of_objects [get_nets -of_objects [get_ports test_mode]] -filter "direction == input"]
set smp_test_pins [lsearch -all -inline -glob [lmap pin $test_pins {get_full_name $pin}] u_clkctrl_smp.*]
lay_repeaters test_mode [get_pins $smp_test_pins] sky130_fd_sc_hd__buf_8 800.0 test_mode_repeater

# scan_clk enters at the south-east corner and runs to both controllers. Repeaters carry it to the
# clk_smp controller, and delay cells ahead of the clk_core controller and the clk_cfg test mux
# match that, so that the two trees agree in shift. The func constraints hold scan_clk still, so a
# clock of its own times it here.
set smp_scan_pin [get_pins u_clkctrl_smp.u_scan_gate.u_icg/CLK]
foreach repeater [lay_repeaters scan_clk $smp_scan_pin sky130_fd_sc_hd__clkbuf_8 800.0 scan_clk_repeater] {
  set_dont_touch $repeater
}
detailed_placement

unset_case_analysis [get_ports scan_clk]
create_clock -name scan_clk_probe -period 40.0 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk_probe]
set scan_window 0.1
set core_scan_pin [get_pins u_clkctrl_core.u_scan_gate.u_icg/CLK]
delay_to_match scan_clk [list $core_scan_pin [get_pins u_cfg_mux/A1]] $core_scan_pin $smp_scan_pin $scan_window -$scan_window
detailed_placement

# the trunks, taps and delay cells are kept from later repair
foreach delay $delay_cells {
  set_dont_touch $delay
}
foreach output $trunk_nets {
  set net [$output getNet]
  assign_ndr -ndr clock_trunk -net [$net getName]
  $net setDoNotTouch 1
}
foreach cell $trunk_cells {
  $cell setDoNotTouch 1
}
write_db $result_dir/$design.odb
report_cts -out_file $result_dir/cts.rpt
