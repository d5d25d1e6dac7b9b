source [file dirname [info script]]/settings.tcl

set design_db $::env(FLOW_ECO_INPUT)
set mode $::env(FLOW_ECO_MODE)
set fast_alone [expr {[info exists ::env(FLOW_ECO_FAST)] && $::env(FLOW_ECO_FAST)}]
set last_pass [expr {[info exists ::env(FLOW_ECO_LAST)] && $::env(FLOW_ECO_LAST)}]

# A pass at the fast corner alone, with the minimum wires, times hold as sign-off does. The passes
# with both corners loaded time the fast corner on the maximum wires, and the minimum-rule extraction
# still reads less delay than sign-off on the wide-spaced clock trunks.
if {$fast_alone} {
  set design_corners {ff}
  set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
  set pass fast_$mode
} else {
  set design_corners {ss ff}
  set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
  set pass [expr {$last_pass ? "last_$mode" : $mode}]
}
source [file dirname [info script]]/read_design.tcl
set ::clock_tree_built 1
read_sdc $sdc_file

# The SoC may place clk_cfg's edge within a window that the hold slacks at ff of the hub's crossings
# bound, 0.158 ns for clk_core to clk_cfg and 0.197 ns for clk_cfg to clk_core in release 1.1. The
# hold repair's own margin had left the clk_core to clk_cfg paths into u_core_to_cfg at 0.111 ns, so
# in func these passes add the bound to that pair's hold uncertainty, which the repair then clears.
# The clk_cfg to clk_core paths end on the bare first stage of u_cfg_to_core and met their bound.
set crossing_hold_bounds {clk_core clk_cfg 0.158}
if {$mode eq "func"} {
  foreach {from to bound} $crossing_hold_bounds {
    set_clock_uncertainty -hold [expr {0.05 + $bound}] -from [get_clocks $from] -to [get_clocks $to]
  }
}
set_extraction_rules_file $rc_rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Repair starts only on a net over its limit, and sign-off read 16 % more slew than the router's
# extraction at the far end of a net that routing had taken round a detour (2,853 um of wire for
# 350 um between its pins), so these passes take 1.25 ns as the limit instead of the specified 1.5.
if {!$fast_alone} {
  set_max_transition 1.25 [current_design]
}

# One mode at a time, because the port budgets follow the tree of the clocks that each mode's own
# constraints build. Every pass at both corners repairs slew and load on the nets that its mode lets
# switch, to 10 % under the limits.
set slew_margin 10
set cap_margin 10
set design_args [list -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length]
if {$fast_alone} {
  set design_args {}
}

# Hold is repaired to 0.1 ns at both corners, which covers the rerouting after a round, and to
# 0.05 ns at the fast corner alone, which covers its gap to sign-off on the clock trunks. The fast
# passes see no slow-corner limit, so they may not size a cell down. The last pass repairs the limits
# and setup that their hold buffers may have broken, and leaves hold alone.
set hold_margin [expr {$fast_alone ? 0.05 : 0.1}]
if {$last_pass} {
  set hold_margin {}
}
set size_down [expr {!$fast_alone}]

# Setup is repaired to 0.3 ns, because sign-off read 0.25 ns less slack than the flow on a path from
# a channel to the hub, 0.15 ns of it in the launch clock's trunk.
set setup_margin 0.3

set route_time_limit 1800
set route_args [list -bottom_routing_layer met1 -top_routing_layer met4 -droute_time_limit $route_time_limit]
source $::env(FLOW_REPAIR_HOOK)
repair_after_routing $rc_rules $route_args $design_args $setup_margin $hold_margin $size_down

# slack of this mode on the new wires
extract_parasitics -ext_model_file $rc_rules -for_timing
foreach corner $design_corners {
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]
    puts [format "eco: %s %s %s worst slack %.3f" $pass $corner $delay $worst]
  }
}

# Limits with case analysis lifted, as sign-off reads them, because slew does not depend on the mode.
# Nets that the mode holds constant otherwise show no driver slew.
unset_case_analysis [all_inputs]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $result_dir/electrical_$pass.txt

detailed_route -check_only -output_drc $result_dir/drc_$pass.rpt
set report [open $result_dir/drc_$pass.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "eco: $pass $violations router violations"
write_db $result_dir/${design}_$pass.odb
if {$violations > 0} {
  error "eco: $violations router violations left in $pass"
}
