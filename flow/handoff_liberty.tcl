source [file dirname [info script]]/settings.tcl

# One corner a session, because with several corners loaded the fast view took the slow corner's
# clock-to-output and would hide hold misses at the top.
set corner $::env(FLOW_HANDOFF_CORNER)
set design_corners [list $corner]
set design_db $::env(FLOW_FINISHED)
source [file dirname [info script]]/read_design.tcl
read_spef $result_dir/${design}_$corner.spef

# The view is written from the functional constraints without their driving cells: the cell's own
# delay would be counted into every arc, and the top adds its real driver again.
set file [open $result_dir/sdc/${design}_func_$corner.sdc]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell .*\n} $text {} text
set model_sdc $::env(FLOW_HANDOFF_WORK)/${design}_func_model.sdc
set file [open $model_sdc w]
puts -nonewline $file $text
close $file
read_sdc $model_sdc
write_timing_model -library_name ${design}_$corner $result_dir/${design}_$corner.lib
