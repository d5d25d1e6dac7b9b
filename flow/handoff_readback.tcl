source [file dirname [info script]]/settings.tcl

set mode $::env(FLOW_HANDOFF_MODE)
set corner $::env(FLOW_HANDOFF_CORNER)
set handoff_dir $::env(FLOW_HANDOFF_DIR)
set delivered $handoff_dir/sdc/${design}_${mode}_$corner.sdc

# the delivered constraints must stand alone
set file [open $delivered]
set text [read $file]
close $file
if {[regexp -line {^\s*source\s} $text] || [string first /opt/ $text] >= 0} {
  error "readback: $delivered sources a file or names an installation path"
}

# the hand-off views alone, with the kit's own Liberty of the cells and SRAMs
set cell_libs {ss sky130_fd_sc_hd__ss_100C_1v60 ff sky130_fd_sc_hd__ff_n40C_1v95}
read_liberty $pdk_lib/sky130_fd_sc_hd/lib/[dict get $cell_libs $corner].lib
foreach sram [list $sram_small $sram_large] {
  read_liberty $pdk_lib/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}
read_verilog $handoff_dir/$design.v
link_design $design
read_spef $handoff_dir/${design}_$corner.spef
read_sdc $delivered
set views [list [worst_slack -max] [worst_slack -min]]

# against the block's own figures, within a picosecond-level tolerance
set file [open $result_dir/block_${mode}_$corner.txt]
set block [gets $file]
close $file
set tolerance 0.01
set line [format "%-8s %-3s" $mode $corner]
set worst 0.0
foreach own $block view_slack $views {
  set difference [expr {$view_slack - $own}]
  set worst [expr {max($worst, abs($difference))}]
  append line [format "  %8.4f %8.4f %+8.4f" $own $view_slack $difference]
}
set report [open $result_dir/readback_${mode}_$corner.txt w]
puts $report $line
close $report
puts "readback: $line"
if {$worst > $tolerance} {
  error "readback: $mode at $corner differs from the block's own timing by [format %.4f $worst] ns, more than $tolerance ns"
}
