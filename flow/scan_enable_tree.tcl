# The scan enable reaches every scan flop and clock gate, about 24,500 pins along the whole band. Its
# fall starts the capture pulses, so in capture it is bounded at 40 ns from the trigger edge of
# scan_clk, and a tree built by slew repair alone took 15 ns of that. It gets a designed tree here: a
# buffer at the port, a trunk of repeaters west along the band's centre line, a tap for each channel,
# the hub and the west end, and below each tap a local tree whose groups are cut by location.

set scan_en_leaf_loads 20
set scan_en_branch_loads 8
set scan_en_trunk_pitch 600.0
set scan_en_leaf_cell sky130_fd_sc_hd__buf_4
set scan_en_branch_cell sky130_fd_sc_hd__buf_8
set scan_en_tap_cell sky130_fd_sc_hd__buf_16
set scan_en_leaf_span 200.0
set scan_en_branch_span 500.0
# port to the latest pin at the slow corner with placement wires; the capture bound leaves about 16 ns
set scan_en_target 6.0

set scan_en_cells {}

# A centre can fall on an SRAM, the hub's above all, so such a place moves to the nearer of the
# SRAM's north and south edges, just clear of its halo.
set scan_en_blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend scan_en_blocks [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }
}

proc scan_en_clear {x y} {
  global scan_en_blocks macro_halo
  foreach box $scan_en_blocks {
    lassign $box left bottom right top
    if {$x > $left - $macro_halo && $x < $right + $macro_halo && $y > $bottom - $macro_halo && $y < $top + $macro_halo} {
      set y [expr {$y - $bottom < $top - $y ? $bottom - $macro_halo - 2.0 : $top + $macro_halo + 2.0}]
    }
  }
  list $x $y
}

# a buffer at a place in um ahead of the given pins of one net, with a net of its own behind it
proc scan_en_buffer {master iterms x y name} {
  global block dbu scan_en_cells
  set input [[lindex $iterms 0] getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$cell findITerm A] connect $input
  [$cell findITerm X] connect $output
  lassign [scan_en_clear $x $y] x y
  $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $cell setPlacementStatus PLACED
  lappend scan_en_cells $cell
  return $cell
}

# nodes are {x y iterm}; cut into a given number of groups of about equal count, each cut across the
# longer side of the nodes' box, and again in two while a group spans more than max_span um
proc scan_en_groups {nodes count max_span} {
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= 1 && ($width + $height <= $max_span || [llength $nodes] == 1)} {
    return [list $nodes]
  }
  set count [expr {max($count, 2)}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $nodes]
  set first_count [expr {$count / 2}]
  set split [expr {int(round([llength $nodes] * double($first_count) / $count))}]
  concat [scan_en_groups [lrange $sorted 0 [expr {$split - 1}]] $first_count $max_span] \
    [scan_en_groups [lrange $sorted $split end] [expr {$count - $first_count}] $max_span]
}

proc scan_en_centre {nodes} {
  set count [llength $nodes]
  list [expr {[tcl::mathop::+ {*}[lmap node $nodes {lindex $node 0}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap node $nodes {lindex $node 1}]] / $count}]
}

# one level of the local tree: a buffer at the centre of each group, whose input is the next level's node
proc scan_en_level {nodes group_size max_span master name} {
  set count [expr {int(ceil([llength $nodes] / double($group_size)))}]
  set index 0
  set next {}
  foreach group [scan_en_groups $nodes $count $max_span] {
    lassign [scan_en_centre $group] x y
    set cell [scan_en_buffer $master [lmap node $group {lindex $node 2}] $x $y ${name}_$index]
    lappend next [list $x $y [$cell findITerm A]]
    incr index
  }
  return $next
}

set scan_en_net [[$block findBTerm $scan_en_port] getNet]

# The buffers that placement put on the net go first. Every pin behind them must see scan_en itself,
# not its complement.
proc scan_en_cone {net parity sinks_name cells_name} {
  upvar $sinks_name sinks $cells_name cells
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(buf|clkbuf)_\d+$} $master]} {
      lappend cells $inst
      scan_en_cone [[$inst findITerm X] getNet] $parity sinks cells
    } elseif {[regexp {__(inv|clkinv|bufinv)_\d+$} $master]} {
      lappend cells $inst
      scan_en_cone [[$inst findITerm Y] getNet] [expr {!$parity}] sinks cells
    } elseif {$parity} {
      error "scan_en: [$inst getName] sees the complement of scan_en"
    } else {
      lappend sinks $iterm
    }
  }
}

set sinks {}
set old_cells {}
scan_en_cone $scan_en_net 0 sinks old_cells
foreach inst $old_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      foreach load [$net getITerms] {
        $load disconnect
      }
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}
foreach iterm $sinks {
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect $scan_en_net
  }
}
puts "scan_en: [llength $old_cells] buffers of placement taken out, [llength $sinks] pins"
set core [$block getCoreArea]
set band_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# pins by tap: a channel's own, the hub's and the west end's; pins of no unit go to the nearest tap
set tap_pins [dict create]
set loose {}
foreach iterm [$scan_en_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  set node [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm]
  set region [region_of_name [plain_name [$iterm getInst]]]
  if {$region in {"" free}} {
    lappend loose $node
  } else {
    dict lappend tap_pins $region $node
  }
}
set tap_x [dict create]
dict for {region nodes} $tap_pins {
  dict set tap_x $region [lindex [scan_en_centre $nodes] 0]
}
foreach node $loose {
  set nearest ""
  dict for {region x} $tap_x {
    if {$nearest eq "" || abs($x - [lindex $node 0]) < abs([dict get $tap_x $nearest] - [lindex $node 0])} {
      set nearest $region
    }
  }
  dict lappend tap_pins $nearest $node
}

# Local trees, leaves first, up to taps that each drive a few nodes within a span. The spans keep
# every net of the tree short enough that repair leaves it alone.
set taps {}
dict for {region nodes} $tap_pins {
  set pin_count [llength $nodes]
  set nodes [scan_en_level $nodes $scan_en_leaf_loads $scan_en_leaf_span $scan_en_leaf_cell scan_en_${region}_leaf]
  set level 1
  while {[llength $nodes] > $scan_en_branch_loads} {
    set nodes [scan_en_level $nodes $scan_en_branch_loads $scan_en_branch_span $scan_en_branch_cell \
      scan_en_${region}_branch$level]
    incr level
  }
  set nodes [scan_en_level $nodes $scan_en_branch_loads $scan_en_branch_span $scan_en_tap_cell scan_en_tap_${region}]
  lappend taps {*}$nodes
  puts [format "scan_en: %s, %d pins, %d levels, %d taps" $region $pin_count [expr {$level + 1}] [llength $nodes]]
}

# The trunk runs from the port's column west to the last tap, one repeater a pitch, and each tap hangs
# on the repeater nearest it. It is built from the west end, so that each repeater drives the next.
set port_box [[$block findBTerm $scan_en_port] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {[$core yMin] / double($dbu) + 4.0}]
set west_x [tcl::mathfunc::min {*}[lmap tap $taps {lindex $tap 0}]]
set repeaters [expr {max(1, int(ceil(($port_x - $west_x) / $scan_en_trunk_pitch)))}]
set pitch [expr {($port_x - $west_x) / $repeaters}]
set feed {}
for {set index $repeaters} {$index >= 0} {incr index -1} {
  set x [expr {$port_x - $index * $pitch}]
  set loads $feed
  set remaining {}
  foreach tap $taps {
    set offset [expr {[lindex $tap 0] - $x}]
    if {abs($offset) <= $pitch / 2.0 || ($index == $repeaters && $offset < 0) || ($index == 0 && $offset > 0)} {
      lappend loads [lindex $tap 2]
    } else {
      lappend remaining $tap
    }
  }
  set taps $remaining
  set repeater [scan_en_buffer $scan_en_tap_cell $loads $x $band_middle scan_en_trunk_$index]
  set feed [list [$repeater findITerm A]]
}
if {[llength $taps]} {
  error "scan_en: [llength $taps] taps left off the trunk"
}

# the port buffer, at the port, drives the trunk
set port_buffer [scan_en_buffer $scan_en_tap_cell $feed $port_x $port_y scan_en_port_buffer]
if {[llength [$scan_en_net getITerms]] != 1} {
  error "scan_en: the port still drives [expr {[llength [$scan_en_net getITerms]] - 1}] pins besides its buffer"
}
global_connect
detailed_placement

# Sizing by the func constraints, which hold scan_en still, would shrink the tree, so every cell and
# net of it is kept from later repair.
foreach cell $scan_en_cells {
  $cell setDoNotTouch 1
  [[$cell findITerm X] getNet] setDoNotTouch 1
}

# delay from the port to the latest pin against the target, with scan_en free as in capture
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_en_port]
set_input_delay 0.0 -clock [get_clocks clk_core] [get_ports $scan_en_port]
set_max_delay $scan_en_target -ignore_clock_latency -from [get_ports $scan_en_port]
set paths [find_timing_paths -from [get_ports $scan_en_port] -path_delay max -sort_by_slack]
if {![llength $paths]} {
  error "scan_en: no timed path from the port"
}
set slack [get_property [lindex $paths 0] slack]
puts [format "scan_en: %d cells, slack %.3f ns against a %.1f ns target to [get_full_name [get_property [lindex $paths 0] endpoint]]" \
  [llength $scan_en_cells] $slack $scan_en_target]
unset_path_exceptions -from [get_ports $scan_en_port]
unset_input_delay -clock [get_clocks clk_core] [get_ports $scan_en_port]
set_case_analysis 0 [get_ports $scan_en_port]
if {$slack < 0.0} {
  error "scan_en: the tree misses its target by [format %.3f [expr {-$slack}]] ns"
}
