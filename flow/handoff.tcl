source [file dirname [info script]]/settings.tcl

# One corner a session, because with several corners loaded the fast view took the slow corner's
# clock-to-output and would hide hold misses at the top.
set corner $::env(FLOW_HANDOFF_CORNER)
set rules [dict get {ss max tt nom ff min} $corner]
set design_corners [list $corner]
set design_db $::env(FLOW_FINISHED)
source [file dirname [info script]]/read_design.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# parasitics and the timing view of this corner
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre -for_timing
write_spef $result_dir/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $result_dir/${design}_$corner.lib

# the abstract does not depend on the corner
if {$corner eq "tt"} {
  write_abstract_lef $result_dir/$design.lef
}
