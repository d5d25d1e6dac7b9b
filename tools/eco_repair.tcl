# Repair on extracted parasitics after routing, with routing again and the undo of rounds that lose.
# The flow's ECO stages source this file and call the procedure, which holds the router's own command.
# An empty design_args skips slew and load repair, an empty hold_margin skips hold repair, and
# size_down 0 keeps every cell at its size or larger in setup and hold repair.
proc repair_after_routing {rc_rules route_args design_args setup_margin hold_margin size_down} {
  set options [list -extract_args [list -ext_model_file $rc_rules] -route_args $route_args \
    -setup_margin $setup_margin]
  if {[llength $design_args]} {
    lappend options -design_args $design_args
  } else {
    lappend options -skip_design
  }
  if {$hold_margin eq ""} {
    lappend options -skip_hold
  } else {
    lappend options -hold_margin $hold_margin
  }
  if {!$size_down} {
    lappend options -repair_args {-skip_size_down} -hold_args {-skip_size_down}
  }
  repair_routed_timing {*}$options
}
