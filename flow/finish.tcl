source [file dirname [info script]]/settings.tcl

set design_db $::env(FLOW_ROUTED)
source [file dirname [info script]]/read_design.tcl
set ::clock_tree_built 1
read_sdc $sdc_file

# plain fill in every gap of the rows; decap cells after routing could break spacing to the wires
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
filler_placement $fill_cells
global_connect

# final checks
check_placement -report_file_name $result_dir/placement.rpt
set antennas [check_antennas -report_file $result_dir/antenna.rpt]
set wiring [check_wiring]
detailed_route -check_only -output_drc $result_dir/drc.rpt
set report [open $result_dir/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "finish: $antennas antenna violations, $wiring wiring faults, $violations router violations"

write_db $result_dir/$design.odb
write_def $result_dir/$design.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $result_dir/$design.v

# Timing on extracted wires, after the database is written: the slow corner on the kit's maximum
# wire rules and the fast corner on its minimum ones.
set rc_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set report [open $result_dir/timing.txt w]
puts $report "# clock corner setup_wns setup_tns hold_wns hold_tns (ns)"
foreach {corner rules} {ss max ff min} {
  extract_parasitics -ext_model_file $rc_dir/rules.openrcx.sky130A.$rules.calibre -for_timing
  foreach clock [get_clocks *] {
    set line [clock_slack_line [get_property $clock name] $corner]
    puts $report $line
    puts "finish: $line"
  }
}
close $report

# Limits with case analysis lifted, after the slack, because sign-off reads slew on nets that the func
# constraints hold constant.
unset_case_analysis [all_inputs]
set limits {-max_slew -max_capacitance -max_fanout -violators}
report_check_types -scenes ff {*}$limits > $result_dir/electrical_ff.txt
extract_parasitics -ext_model_file $rc_dir/rules.openrcx.sky130A.max.calibre -for_timing
report_check_types -scenes ss {*}$limits > $result_dir/electrical_ss.txt

if {$antennas + $wiring + $violations > 0} {
  error "finish: $antennas antenna violations, $wiring wiring faults, $violations router violations"
}
