source [file dirname [info script]]/settings.tcl

# setup at the slow corner, hold at both
set design_db $::env(FLOW_CTS)
source [file dirname [info script]]/read_design.tcl

# the port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_extraction_rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement

proc report_slack {stage} {
  global result_dir
  set report [open $result_dir/timing_$stage.txt w]
  puts $report "# clock corner setup_wns setup_tns hold_wns hold_tns (ns)"
  foreach clock [get_clocks *] {
    set name [get_property $clock name]
    foreach corner {ss ff} {
      set line [clock_slack_line $name $corner]
      puts $report $line
      puts "repair: $stage $line"
    }
  }
  close $report
}

report_slack cts

# A buffer at every input port that switches. The command leaves clock ports out, so clk_cfg,
# which meets its test mux straight from the port, gets a clock buffer by hand.
buffer_ports -inputs
set cfg_port_loads [get_pins -of_objects [get_nets -of_objects [get_ports clk_cfg]] -filter "direction == input"]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins $cfg_port_loads -buffer_name clk_cfg_port \
  -net_name clk_cfg_port

# slew, load and wire length after the tree, scan_en and test_mode included
repair_design -case_ports -max_wire_length $max_wire_length
repair_timing -setup
set hold_margin 0.1
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_slack repair
report_check_types -max_slew -max_capacitance -max_fanout -violators > $result_dir/electrical.txt
write_db $result_dir/$design.odb
