# the kit and the SRAMs at the corners that the stage names, the slow and fast ones unless it names
# others, then the stage's database
set corner_libs [dict create ss $slow_lib \
  tt $pdk_lib/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
  ff $pdk_lib/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]
if {![info exists design_corners]} {
  set design_corners {ss ff}
}
define_corners {*}$design_corners
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach corner $design_corners {
  read_liberty -corner $corner [dict get $corner_libs $corner]
  foreach lib $sram_libs {
    read_liberty -corner $corner $lib
  }
}
read_db $design_db

# the platform's wire values for the estimates, with the kit's resistance per cut for extraction
source $platform_dir/setRC.tcl
foreach {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# tie cells abutting some cells, and some cells abutting the left edge of and2_0, break the implant
# spacing rule npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1

# worst and total setup and hold slack of one clock at one corner, as a line of the timing tables
proc clock_slack_line {name corner} {
  set figures {}
  foreach delay {max min} {
    set paths [find_timing_paths -path_group $name -path_delay $delay -scenes $corner -sort_by_slack]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]
    set total 0.0
    foreach path [find_timing_paths -path_group $name -path_delay $delay -scenes $corner -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1] {
      set total [expr {$total + [get_property $path slack]}]
    }
    lappend figures [format %.3f $worst] [format %.2f $total]
  }
  return [format "%-9s %s %s" $name $corner [join $figures " "]]
}
