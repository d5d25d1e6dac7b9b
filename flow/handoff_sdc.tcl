source [file dirname [info script]]/settings.tcl

set mode $::env(FLOW_HANDOFF_MODE)
set corner $::env(FLOW_HANDOFF_CORNER)
set design_corners [list $corner]
set design_db $::env(FLOW_FINISHED)
source [file dirname [info script]]/read_design.tcl
read_spef $result_dir/${design}_$corner.spef

# The mode's port budgets count from the mean clock arrival, which at_mean_arrival of the sign-off
# command's SDC procedures finds on the routed layout. Written out, each becomes a reference pin, so
# the delivered file needs none of those procedures. The register nearest the mean differs from
# corner to corner (with ss and ff loaded, the capture file's reference read 0.105 ns off at ss), so
# each mode has a file for each corner, written with that corner alone.
set ::clock_tree_built 1
read_sdc [file dirname $sdc_file]/clocks_$mode.sdc
set_propagated_clock [all_clocks]
set written $result_dir/sdc/${design}_${mode}_$corner.sdc
write_sdc -no_timestamp $written

# the block's own worst setup and hold slack, which the delivered file must give again when read back
set report [open $::env(FLOW_HANDOFF_WORK)/block_${mode}_$corner.txt w]
puts $report [format "%.4f %.4f" [worst_slack -max] [worst_slack -min]]
close $report

# The writer names the library of each driving cell, the slow one here. Without it every corner's
# session takes its own buf_4.
set file [open $written]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell } text
set file [open $written w]
puts -nonewline $file $text
close $file
