source [file dirname [info script]]/../flow/settings.tcl

# insertion and skew limits of the specification at the slow corner, in ns, and each domain's controller
set limits {
  clk_smp {insertion 4.0 skew 0.6 controller u_clkctrl_smp}
  clk_core {insertion 4.0 skew 0.6 controller u_clkctrl_core}
}
set report_file $::env(CLOCK_REPORT)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty $slow_lib
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $::env(CLOCK_REPORT_DB)
read_sdc $sdc_file
source $platform_dir/setRC.tcl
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
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre -for_timing

# Latency at a clock pin is the mean of its early and late arrival, so the derates cancel. The
# controller's own registers run on the clock ahead of its output and are not sinks of the tree.
set report [open $report_file w]
puts $report "# clock sinks insertion_ns limit_ns skew_ns limit_ns earliest latest"
set misses {}
dict for {clock limit} $limits {
  set controller [dict get $limit controller]
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if {[string match $controller.* $name]} {
      continue
    }
    if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "clock report: no arrival of $clock at $name"
    }
    lappend arrivals [list [expr {($early + $late) / 2.0}] $name]
  }
  if {[llength $arrivals] == 0} {
    error "clock report: no sinks of $clock"
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] first first_pin
  lassign [lindex $arrivals end] last last_pin
  set skew [expr {$last - $first}]
  set line [format "%-8s %6d %6.3f %4.1f %6.3f %4.1f %s %s" $clock [llength $arrivals] $last \
    [dict get $limit insertion] $skew [dict get $limit skew] $first_pin $last_pin]
  puts $report $line
  puts "clock report: $line"
  if {$last > [dict get $limit insertion]} {
    lappend misses [format "%s insertion %.3f ns over %.1f" $clock $last [dict get $limit insertion]]
  }
  if {$skew > [dict get $limit skew]} {
    lappend misses [format "%s skew %.3f ns over %.1f" $clock $skew [dict get $limit skew]]
  }
}
close $report

if {[llength $misses]} {
  error "clock report: [join $misses {, }]"
}
puts "clock report: every domain within its limits"
