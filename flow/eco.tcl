source [file dirname [info script]]/settings.tcl

set design_db $::env(FLOW_ECO_INPUT)
set mode $::env(FLOW_ECO_MODE)
set fast_alone [expr {[info exists ::env(FLOW_ECO_FAST)] && $::env(FLOW_ECO_FAST)}]

# A pass at the fast corner alone, with the minimum wires, times hold as sign-off does. With both
# corners loaded the clocks through the controllers took part of the slow corner's latency, and a
# shift-mode hold miss of 3 ps between the two trees stayed hidden behind the 0.1 ns margin below.
if {$fast_alone} {
  set design_corners {ff}
  set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
  set pass fast_$mode
} else {
  set design_corners {ss ff}
  set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
  set pass $mode
}
source [file dirname [info script]]/read_design.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_extraction_rules_file $rc_rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# One mode at a time, because the port budgets follow the tree of the clocks that each mode's own
# constraints build. Slew and load are the same in every mode and are repaired in func alone. In the
# two-corner pass the fast corner is timed on the slow wires, and rerouting after a round cost up to
# 0.03 ns of hold, which the hold margin covers.
set hold_margin [expr {$fast_alone ? 0.03 : 0.1}]
set slew_margin 10
set cap_margin 10
set route_time_limit 1800
set design_args [list -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length]
set route_args [list -bottom_routing_layer met1 -top_routing_layer met4 -droute_time_limit $route_time_limit]
source $::env(FLOW_REPAIR_HOOK)
repair_after_routing $rc_rules $hold_margin $route_args [expr {$mode eq "func" && !$fast_alone ? $design_args : {}}]

# slack and limits of this mode on the new wires
extract_parasitics -ext_model_file $rc_rules -for_timing
foreach corner $design_corners {
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]
    puts [format "eco: %s %s %s worst slack %.3f" $pass $corner $delay $worst]
  }
}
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
