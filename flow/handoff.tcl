source [file dirname [info script]]/settings.tcl

set corner $::env(FLOW_HANDOFF_CORNER)
set rules [dict get {ss max tt nom ff min} $corner]
set design_corners [list $corner]
set design_db $::env(FLOW_FINISHED)
source [file dirname [info script]]/read_design.tcl

# parasitics of this corner, on the kit's wire rules of the same corner
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre -for_timing
write_spef $result_dir/${design}_$corner.spef

# the abstract does not depend on the corner
if {$corner eq "tt"} {
  write_abstract_lef $result_dir/$design.lef
}
