# Chains follow the flops' places: each domain's flops are cut into equal groups from west to east,
# and each chain runs west along the south half of its group and back east along the north half,
# so that both of its ends lie towards the scan pins under the hub.
set slice_width 20.0

proc scan_domain_of {inst} {
  set property [odb::dbStringProperty_find $inst scan_domain]
  if {$property eq "NULL"} {
    return ""
  }
  return [$property getValue]
}

proc output_net {iterm name} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc chain_order {flops} {
  global dbu slice_width
  set points {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend points [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set x0 [tcl::mathfunc::min {*}[lmap point $points {lindex $point 1}]]
  set south {}
  set north {}
  foreach point $points {
    lassign $point inst x y
    set slice [expr {int(($x - $x0) / $slice_width)}]
    set key [expr {$slice % 2 ? -$y : $y}]
    if {$y < $middle} {
      lappend south [list $inst $slice $key]
    } else {
      lappend north [list $inst $slice [expr {-$key}]]
    }
  }
  set south [lsort -integer -decreasing -index 1 [lsort -real -index 2 $south]]
  set north [lsort -integer -increasing -index 1 [lsort -real -index 2 $north]]
  return [lmap point [concat $south $north] {lindex $point 0}]
}

set flops_by_domain [dict create]
foreach inst [$block getInsts] {
  set clock [scan_domain_of $inst]
  if {$clock ne ""} {
    dict lappend flops_by_domain $clock $inst
  }
}

set test_mode_net [[$block findBTerm test_mode] getNet]
set scan_gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__and2_2]

set chain_file [open $result_dir/scan_chains.txt w]
puts $chain_file "# chain domain length first last"
set chain 0
foreach {clock count} $scan_chains {
  if {![dict exists $flops_by_domain $clock]} {
    error "scan: no flops in $clock"
  }
  set flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
    [dict get $flops_by_domain $clock]]
  set total [llength $flops]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set order [chain_order [lrange $flops $first $last]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan: no port for chain $chain"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$chain"]
      $scan_in connect $previous
    }
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set previous [output_net [$inst findITerm Q] "scan_q_[$inst getId]"]
    }

    # Each scan_out is gated by test_mode, because a chain may end on a flop without reset, and the
    # port must not read unknown in function mode. The port keeps its output buffer, whose input
    # leaves the tie cell.
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    set gate [odb::dbInst_create $block $scan_gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode_net
    [$gate findITerm X] connect $gated
    set port_net [$scan_out getNet]
    set driver [expr {$port_net eq "NULL" ? "" : [driver_iterm $port_net]}]
    if {$driver ne "" && [regexp {__(buf|clkbuf)_} [[[$driver getInst] getMaster] getName]]} {
      [[$driver getInst] findITerm A] connect $gated
      $gate setLocation {*}[[$driver getInst] getLocation]
    } else {
      $scan_out disconnect
      $scan_out connect $gated
      set pin_box [$scan_out getBBox]
      $gate setLocation [$pin_box xMin] [expr {max([$pin_box yMin], [[$block getCoreArea] yMin])}]
    }
    $gate setPlacementStatus PLACED
    puts $chain_file "$chain $clock [llength $order] [plain_name [lindex $order 0]] [plain_name [lindex $order end]]"
    incr chain
  }
}
close $chain_file

# tie cells left without loads
foreach inst [$block getInsts] {
  if {![regexp {__conb_} [[$inst getMaster] getName]]} {
    continue
  }
  set loaded 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set loaded 1
    }
  }
  if {!$loaded} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}
global_connect
puts "scan: $chain chains stitched, each scan_out gated by test_mode"
