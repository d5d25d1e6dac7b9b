# Repair on extracted parasitics after routing, with routing again and the undo of rounds that lose.
# The flow's ECO stages source this file and call the procedure, which holds the router's own command.
proc repair_after_routing {rc_rules hold_margin route_args design_args} {
  set options [list -hold_margin $hold_margin -extract_args [list -ext_model_file $rc_rules] -route_args $route_args]
  if {[llength $design_args]} {
    lappend options -design_args $design_args
  } else {
    lappend options -skip_design
  }
  repair_routed_timing {*}$options
}
