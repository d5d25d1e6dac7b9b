source [file dirname [info script]]/settings.tcl

set design_db $::env(FLOW_REPAIRED)
source [file dirname [info script]]/read_design.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_extraction_rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Any reserve of global routing capacity overflows at the mouths between the south rings and the
# hub (6 tracks with 0.1 on met1 alone), so every layer keeps its full capacity and detailed
# routing gets the room that the placement leaves.
foreach {layer adjustment} {met1 0.0 met2 0.0 met3 0.0 met4 0.0} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Detailed routing starts only on a global route without overflow. The router accepts one that
# overflows the adjusted capacity, and writes its congestion report only then, so the report's
# entries are counted here.
set start [clock seconds]
file delete $result_dir/congestion.rpt
global_route -congestion_report_file $result_dir/congestion.rpt -verbose
set overflow 0
if {[file exists $result_dir/congestion.rpt]} {
  set report [open $result_dir/congestion.rpt]
  set overflow [regexp -all -line {^violation type:} [read $report]]
  close $report
}
puts "route: global route overflow at $overflow gcell edges, [expr {[clock seconds] - $start}] s"
if {$overflow > 0} {
  error "route: global route overflows at $overflow gcell edges"
}

# slew, load and timing on the global routes, repaired with the routes updated
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
set hold_margin 0.1
set slew_margin 20
set cap_margin 20
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min

# diodes where the global routes break the antenna ratios, with room for the detailed routes
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30
global_route -start_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental

# Antenna repair adds repeaters and jumpers after the repair above, and their nets broke the slew
# limit once routed, so slew and load are repaired again on the updated routes. That repair also
# makes the loads of a long net smaller to meet its driver's limits, and it took the inverters that
# setup repair had sized up on a channel's path to the recorder back to inv_2 (that path from +1.48
# to -1.38 ns on the global routes, clk_core at ss to -1.1 ns once routed), so setup and hold are
# repaired once more after it.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
set antennas [check_antennas -report_file $result_dir/antenna_global.rpt]
puts "route: $antennas antenna violations on the global routes"

# A route that has not converged by the time limit stops with its violations left, and the stage
# fails on them once the database is written.
set route_time_limit 5400
set start [clock seconds]
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_time_limit $route_time_limit \
  -output_drc $result_dir/route_drc.rpt

# the router can close rings of wire on a net, which are opened before the count
finish_route
detailed_route -check_only -output_drc $result_dir/route_drc.rpt
set report [open $result_dir/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "route: $violations router violations, [expr {[clock seconds] - $start}] s"
write_db $result_dir/$design.odb
write_def $result_dir/$design.def
if {$violations > 0} {
  error "route: $violations router violations left"
}
