source [file dirname [info script]]/settings.tcl

# One corner a session, because with several corners loaded the fast view took the slow corner's
# clock-to-output and would hide hold misses at the top.
set corner $::env(FLOW_HANDOFF_CORNER)
set views {
  ss {sky130_fd_sc_hd__ss_100C_1v60.lib max}
  tt {sky130_fd_sc_hd__tt_025C_1v80.lib nom}
  ff {sky130_fd_sc_hd__ff_n40C_1v95.lib min}
}
lassign [dict get $views $corner] cell_lib rules

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty $pdk_lib/sky130_fd_sc_hd/lib/$cell_lib
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $::env(FLOW_FINISHED)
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
