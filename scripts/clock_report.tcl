source [file dirname [info script]]/../flow/settings.tcl

# One mode and one corner a session. The func session finds each domain's sinks by the clock that
# reaches them and writes the list; the shift session, where scan_clk reaches every register through
# the same trees, reads it. The specification's limits hold at ss: insertion in func, skew in both.
set mode [expr {[info exists ::env(CLOCK_REPORT_MODE)] ? $::env(CLOCK_REPORT_MODE) : "func"}]
set corner [expr {[info exists ::env(CLOCK_REPORT_CORNER)] ? $::env(CLOCK_REPORT_CORNER) : "ss"}]
set domain_file $::env(CLOCK_REPORT_DOMAINS)
set corner_views {
  ss {sky130_fd_sc_hd__ss_100C_1v60 max}
  tt {sky130_fd_sc_hd__tt_025C_1v80 nom}
  ff {sky130_fd_sc_hd__ff_n40C_1v95 min}
}
if {![dict exists $corner_views $corner] || $mode ni {func shift}} {
  error "clock report: no mode $mode or corner $corner"
}
lassign [dict get $corner_views $corner] cell_view rc_rules

# each domain, its limits in ns, and the controller whose own registers run ahead of the tree
set domains {
  clk_smp {insertion 4.0 skew 0.6 controller u_clkctrl_smp}
  clk_core {insertion 4.0 skew 0.6 controller u_clkctrl_core}
  clk_cfg {insertion none skew none controller none}
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty $pdk_lib/sky130_fd_sc_hd/lib/$cell_view.lib
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $::env(CLOCK_REPORT_DB)
read_sdc [file dirname $sdc_file]/clocks_$mode.sdc
source $platform_dir/setRC.tcl
foreach {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set_propagated_clock [all_clocks]

# the figures come from extracted wires, so every net must be routed
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "clock report: $unrouted nets have no routed wire"
}
# the sign-off's own extraction when its SPEF is given, else the flow's
if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
  read_spef $::env(CLOCK_REPORT_SPEF)
} else {
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc_rules.calibre -for_timing
}

# sinks of each domain
set sinks [dict create]
if {$mode eq "func"} {
  dict for {clock limit} $domains {
    set controller [dict get $limit controller]
    foreach pin [all_registers -clock $clock -clock_pins] {
      set name [get_full_name $pin]
      if {[string match $controller.* $name] || $clock ni [lmap found [get_property $pin clocks] {get_name $found}]} {
        continue
      }
      dict lappend sinks $clock $name
    }
  }
  if {$corner eq "ss"} {
    set listing [open $domain_file w]
    dict for {clock names} $sinks {
      foreach name $names {
        puts $listing "$clock $name"
      }
    }
    close $listing
  }
} else {
  set listing [open $domain_file]
  foreach line [split [string trim [read $listing]] \n] {
    dict lappend sinks [lindex $line 0] [lindex $line 1]
  }
  close $listing
}

# Latency at a clock pin is the mean of its early and late arrival, so the derates cancel.
set report [open $::env(CLOCK_REPORT) w]
set misses {}
dict for {clock limit} $domains {
  if {![dict exists $sinks $clock]} {
    error "clock report: no sinks of $clock"
  }
  set arrivals {}
  foreach name [dict get $sinks $clock] {
    set pin [get_pins $name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "clock report: no arrival of $clock at $name in $mode"
    }
    lappend arrivals [list [expr {($early + $late) / 2.0}] $name]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] first first_pin
  lassign [lindex $arrivals end] last last_pin
  set mean [expr {[tcl::mathop::+ {*}[lmap arrival $arrivals {lindex $arrival 0}]] / [llength $arrivals]}]
  set skew [expr {$last - $first}]
  set insertion_limit [expr {$mode eq "func" && $corner eq "ss" ? [dict get $limit insertion] : "none"}]
  set skew_limit [expr {$corner eq "ss" ? [dict get $limit skew] : "none"}]
  set line [format "%-5s %-2s %-8s %6d %6.3f %6.3f %6.3f %4s %6.3f %4s %s %s" $mode $corner $clock [llength $arrivals] \
    $first $mean $last $insertion_limit $skew $skew_limit $first_pin $last_pin]
  puts $report $line
  puts "clock report: $line"
  if {$insertion_limit ne "none" && $last > $insertion_limit} {
    lappend misses [format "%s insertion %.3f ns over %.1f" $clock $last $insertion_limit]
  }
  if {$skew_limit ne "none" && $skew > $skew_limit} {
    lappend misses [format "%s skew %.3f ns over %.1f in %s" $clock $skew $skew_limit $mode]
  }
}
close $report

if {[llength $misses]} {
  error "clock report: [join $misses {, }]"
}
puts "clock report: every domain within its limits in $mode at $corner"
