source [file dirname [info script]]/settings.tcl

set mode $::env(FLOW_HANDOFF_MODE)
set corner $::env(FLOW_HANDOFF_CORNER)
set handoff_dir $::env(FLOW_HANDOFF_DIR)
set design_corners [list $corner]
set design_db $::env(FLOW_FINISHED)
source [file dirname [info script]]/read_design.tcl

# The parasitics are read before the constraints, so that the port budgets count from the clock
# arrival on the extracted wires.
read_spef $handoff_dir/${design}_$corner.spef
set ::clock_tree_built 1
read_sdc [file dirname $sdc_file]/clocks_$mode.sdc

# worst setup and hold slack of the mode at this corner
set report [open $result_dir/block_${mode}_$corner.txt w]
puts $report [format "%.4f %.4f" [worst_slack -max] [worst_slack -min]]
close $report
