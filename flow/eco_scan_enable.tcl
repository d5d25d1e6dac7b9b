source [file dirname [info script]]/settings.tcl

set design_db $::env(FLOW_ECO_INPUT)
set design_corners {ss}
source [file dirname [info script]]/read_design.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The scan enable tree is kept from repair, so a net of it that spans too much wire is split here,
# on the routed layout. The hub's seven taps on one trunk repeater, 5.3 mm of star wire (driver to
# each load) and 0.94 pF, read 1.51 ns of slew at sign-off, and 3 mm keeps a buf_16 near 0.9 ns. The
# loads nearest the driver stay on the net while the star fits, and the rest are fed in groups of
# up to three through buffers at their centres.
set star_budget 3000.0
set feed_loads 3
set feed_cell sky130_fd_sc_hd__buf_16

proc node_of {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm
}

proc star_of {driver nodes} {
  set star 0.0
  foreach node $nodes {
    set star [expr {$star + abs([lindex $node 0] - [lindex $driver 0]) + abs([lindex $node 1] - [lindex $driver 1])}]
  }
  return $star
}

# driver and loads of each net of the tree, as nodes {x y iterm}
proc tree_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match scan_en_*_net [$net getName]]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [node_of $iterm]
      } else {
        lappend loads [node_of $iterm]
      }
    }
    if {$driver ne ""} {
      lappend nets [list $net $driver $loads]
    }
  }
  return $nets
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set wide {}
foreach entry [tree_nets] {
  lassign $entry net driver loads
  if {[star_of $driver $loads] > $star_budget} {
    lappend wide $entry
  }
}
if {[llength $wide]} {
  global_route -start_incremental
}

# far loads in groups of up to three along the longer side of their box, each group as {x y nodes}
proc feed_groups {far} {
  global feed_loads
  set xs [lmap node $far {lindex $node 0}]
  set ys [lmap node $far {lindex $node 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set far [lsort -real -index $axis $far]
  set groups {}
  for {set first 0} {$first < [llength $far]} {incr first $feed_loads} {
    set group [lrange $far $first [expr {$first + $feed_loads - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]] / [llength $group]}]
    lappend groups [list $x $y $group]
  }
  return $groups
}

set feeds {}
set touched {}
foreach entry $wide {
  lassign $entry net driver loads
  set far [lmap pair [lsort -real -index 0 [lmap node $loads {list [star_of $driver [list $node]] $node}]] {lindex $pair 1}]
  set near {}
  while {[llength $far] > 0} {
    set trial [concat $near [list [lindex $far 0]]]
    set groups [expr {int(ceil(([llength $far] - 1) / double($feed_loads)))}]
    if {[star_of $driver $trial] + $groups * 600.0 > $star_budget} {
      break
    }
    set near $trial
    set far [lrange $far 1 end]
  }

  # The estimate of 600 um a feed buffer can fall short where the far loads lie apart, so the
  # farthest kept load goes to the feeds until the net with its feed buffers fits the budget.
  while {[llength $near] > 0 && [llength $far] > 0} {
    set ends [concat $near [lmap group [feed_groups $far] {lrange $group 0 1}]]
    if {[star_of $driver $ends] <= $star_budget} {
      break
    }
    set far [concat [list [lindex $near end]] $far]
    set near [lrange $near 0 end-1]
  }

  $net setDoNotTouch 0
  set index 0
  foreach feed [feed_groups $far] {
    lassign $feed x y group
    set name [string range [$net getName] 0 end-4]_feed_$index
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $feed_cell] $name]
    set output [odb::dbNet_create $block ${name}_net]
    foreach node $group {
      set iterm [lindex $node 2]
      set load [$iterm getInst]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $output
      $load setDoNotTouch 1
    }
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $output
    $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $cell setPlacementStatus PLACED
    lappend feeds $cell
    lappend touched $output
    incr index
  }
  lappend touched $net
  puts [format "scan_en: %s, %.0f um of star wire, %d loads kept, %d fed through %d buffers" [$net getName] \
    [star_of $driver $loads] [llength $near] [llength $far] $index]
}

if {[llength $feeds]} {
  # only the new buffers move in legalization
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $feeds $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  foreach cell $feeds {
    $cell setDoNotTouch 1
  }
  foreach net $touched {
    $net setDoNotTouch 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  global_route -end_incremental
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_time_limit 1800
}
puts "scan_en: [llength $feeds] feed buffers added"

# every net of the tree within the budget
foreach entry [tree_nets] {
  lassign $entry net driver loads
  if {[star_of $driver $loads] > $star_budget} {
    error "scan_en: [$net getName] still spans [format %.0f [star_of $driver $loads]] um of star wire"
  }
}

# The router's extraction reads the tree's leaf nets light. On the layout of f92bf87 a buf_4 leaf of
# channel 1 drove 0.44 pF on the sign-off's extraction, over its 0.35 pF limit, and its 20 SCE pins
# saw 1.87 ns of slew, where the router's extraction showed no miss. So the tree is judged on
# OpenROAD's extraction of the routed DEF, with the case analysis lifted as the sign-off does, and
# each driver of a net with a slew or capacitance miss is sized up one step.
read_sdc [file dirname $sdc_file]/clocks_func.sdc
unset_case_analysis [all_inputs]
set extract_script [file normalize [file dirname [info script]]/extract_spef.tcl]
proc tree_misses {} {
  global result_dir design extract_script
  set def $result_dir/${design}_scan_en.def
  set spef $result_dir/${design}_scan_en.spef
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  set ::env(EXTRACT_RULES) max
  exec openroad -exit -no_splash -log $result_dir/scan_en_extract.log $extract_script > /dev/null
  read_spef $spef
  set report $result_dir/scan_en_limits.txt
  report_check_types -max_slew -max_capacitance -violators > $report
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set drivers {}
  foreach line $lines {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    set net [[sta::sta_to_db_pin [get_pins [string map {[ \\[ ] \\]} [lindex $line 0]]]] getNet]
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      continue
    }
    set driver [$output getInst]
    if {[string match scan_en_* [$driver getName]] && [lsearch -exact $drivers $driver] < 0} {
      lappend drivers $driver
    }
  }
  return $drivers
}

set stronger {
  sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8
  sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_16
}
set drivers [tree_misses]
if {[llength $drivers]} {
  global_route -start_incremental
  set sized {}
  set touched {}
  foreach driver $drivers {
    set master [[$driver getMaster] getName]
    if {![dict exists $stronger $master]} {
      error "scan_en: [$driver getName] ($master) misses a limit and has no larger size"
    }
    $driver setDoNotTouch 0
    replace_cell [get_cells [string map {[ \\[ ] \\]} [$driver getName]]] [dict get $stronger $master]
    $driver setDoNotTouch 1
    lappend sized $driver
    foreach iterm [$driver getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend touched [$iterm getNet]
      }
    }
    puts "scan_en: [$driver getName] sized up from $master to [dict get $stronger $master] for a slew or capacitance miss"
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $sized $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_time_limit 1800
  set left [tree_misses]
  if {[llength $left]} {
    error "scan_en: [llength $left] drivers of the tree still miss a limit: [lmap cell $left {$cell getName}]"
  }
}
puts "scan_en: [llength $drivers] drivers sized up for the sign-off's extraction"

write_db $result_dir/${design}_scan_en.odb
