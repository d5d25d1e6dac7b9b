source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty $slow_lib
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $::env(FLOW_PLACED)
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# an estimate only: the routes are not kept
global_route -allow_congestion -congestion_report_file $result_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
set report [open $result_dir/route_estimate.txt w]
foreach clock [get_clocks *] {
  set name [get_property $clock name]
  set path [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1]
  set slack [expr {[llength $path] ? [get_property [lindex $path 0] slack] : "none"}]
  puts $report "worst setup slack of $name after global route: $slack"
}
close $report
file delete $result_dir/route_paths.txt
foreach clock [get_clocks *] {
  report_checks -path_delay max -path_group [get_property $clock name] -fields {slew cap fanout} \
    -digits 3 >> $result_dir/route_paths.txt
}
