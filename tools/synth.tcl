set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set by_unit [expr {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)}]
set_thread_count $::env(SYNTH_THREADS)

# libraries: slow corner first, since it sets the units, and the SRAM copies last
read_liberty $::env(SYNTH_CELL_LIB)
foreach lib $::env(SYNTH_SRAM_LIBS) {
  read_liberty $lib
}

# enable flops become sedfxtp after scan, slower than a mux ahead of sdfxtp
set_dont_use {sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*}

# wires from the technology, in place of the library's wire load model
read_lef -tech $::env(SYNTH_TECH_LEF)

# aim below the period and count the sign-off's 5% derate, since scan flops and placement take the rest
set_layout_estimate -figures {derate 0.05 aim 0.95}

set_reset_inputs rst_smp_n rst_core_n rst_cfg_n
read_rtl -top $top {*}$::env(SYNTH_RTL)

# the channels hold identical sample registers, which must not be joined
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The count run groups the cells by unit after optimizing across the borders. The netlist run stays
# flat, so that its names match those of the stages that guide the equivalence check.
if {$by_unit} {
  set_keep_hierarchy -all -across
}

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# instantiated kit cells: clock controllers, the clk_cfg test mux and clock gates
set kit_cells [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*"]
set_dont_touch $kit_cells
puts "kept kit cells: [llength $kit_cells]"

if {$by_unit} {
  synthesize -effort medium

  # cells per unit: each channel, each hub unit, and the top's own glue
  set unit_cells [dict create]
  foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
    if {![regexp {^(g_chan\[[0-9]+\]\.u_chan|u_[a-z_0-9]+)/} [get_full_name $cell] -> unit]} {
      set unit "(top)"
    }
    dict incr unit_cells $unit
  }
  set report [open $out_dir/unit_cells.txt w]
  set total 0
  foreach unit [lsort -dictionary [dict keys $unit_cells]] {
    set count [dict get $unit_cells $unit]
    puts $report [format "%-20s %8d" $unit $count]
    incr total $count
  }
  puts $report [format "%-20s %8d" total $total]
  close $report
} else {
  synthesize -effort medium -stages $out_dir/stages

  report_results > $out_dir/results.txt
  report_cell_usage > $out_dir/cell_usage.txt
  report_estimate -path_count 20 > $out_dir/estimate.txt
  report_checks -path_delay max -group_path_count 1 -digits 3 > $out_dir/paths.txt
  report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical.txt
  report_memories > $out_dir/memories.txt

  write_netlist $out_dir/$top.v
}
