source [file dirname [info script]]/settings.tcl

set corner $::env(FLOW_HANDOFF_CORNER)
set view $::env(FLOW_PORTS_VIEW)
set handoff_dir $::env(FLOW_HANDOFF_DIR)

set cell_libs {ss sky130_fd_sc_hd__ss_100C_1v60 tt sky130_fd_sc_hd__tt_025C_1v80 ff sky130_fd_sc_hd__ff_n40C_1v95}
read_liberty $pdk_lib/sky130_fd_sc_hd/lib/[dict get $cell_libs $corner].lib

# the flat design from the delivered netlist and parasitics
if {$view eq "flat"} {
  foreach sram [list $sram_small $sram_large] {
    read_liberty $pdk_lib/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
  }
  read_verilog $handoff_dir/$design.v
  link_design $design
  read_spef $handoff_dir/${design}_$corner.spef
} else {
  # the Liberty view alone
  read_liberty $handoff_dir/${design}_$corner.lib

  # a top that holds the block as one instance, with the block's own port declarations
  set file [open $handoff_dir/$design.v]
  set header ""
  while {[gets $file line] >= 0 && ![regexp {^\s*wire\s} $line]} {
    append header $line \n
  }
  close $file
  regexp {module\s+\S+\s*\(([^;]*)\);} $header -> port_list
  set ports [regsub -all {\s+} $port_list ""]
  set connections [lmap port [split $ports ,] { format ".%s(%s)" $port $port }]
  regsub {module\s+\S+} $header "module ${design}_model" header
  set wrapper $result_dir/${design}_model.v
  set file [open $wrapper w]
  puts $file "$header $design u_block ([join $connections ,\n    ]);\nendmodule"
  close $file
  read_verilog $wrapper
  link_design ${design}_model
}

# The delivered functional constraints less port delays and clock uncertainty. The flat side keeps
# the exceptions, the model side only what a top gives at the boundary. Both keep the global
# derates: the view's delay arcs take them at the top like any cell's, while its setup and hold
# arcs were written with them already.
set kept {create_clock set_propagated_clock set_case_analysis set_load set_driving_cell set_timing_derate}
if {$view eq "flat"} {
  lappend kept set_max_delay set_min_delay set_false_path set_multicycle_path set_sense set_disable_timing
}
set file [open $handoff_dir/sdc/${design}_func_$corner.sdc]
set text [read $file]
close $file
set constraints ""
set command ""
foreach line [split $text \n] {
  append command $line \n
  if {[info complete $command] && ![string match {*\\} $line]} {
    if {[regexp {^\s*(\S+)} $command -> verb] && $verb in $kept
        && ($view eq "flat" || ![string match *get_lib_cells* $command])} {
      append constraints $command
    }
    set command ""
  }
}

# Every data port at zero delay from the clock at its pin, so that a path's slack gives the port's
# own setup and hold time or clock-to-output. Each reset is timed against its own domain only.
# A constant port (scan_en, test_mode, scan_out) has no path in this mode.
set interfaces {
  samples     clk_smp  {smp_i[*] smp_q[*]}
  rec_ready   clk_core {rec_ready}
  rec_out     clk_core {rec_valid rec_data[*]}
  axi_in      clk_cfg  {axi_arvalid axi_awvalid axi_wvalid axi_bready axi_rready axi_araddr[*] axi_awaddr[*] axi_wdata[*] axi_wstrb[*]}
  axi_out     clk_cfg  {axi_arready axi_awready axi_wready axi_bvalid axi_rvalid axi_bresp[*] axi_rresp[*] axi_rdata[*]}
  scan_smp    clk_smp  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
  scan_core   clk_core {scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
  scan_cfg    clk_cfg  {scan_in[8] scan_out[8]}
  rst_smp_n   clk_smp  {rst_smp_n}
  rst_core_n  clk_core {rst_core_n}
  rst_cfg_n   clk_cfg  {rst_cfg_n}
}
set port_sdc $result_dir/ports_${view}_$corner.sdc
set file [open $port_sdc w]
puts -nonewline $file $constraints
close $file
read_sdc $port_sdc
foreach {name clock patterns} $interfaces {
  dict set inputs $name [get_ports -quiet -filter "direction == input" $patterns]
  dict set outputs $name [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength [dict get $inputs $name]]} {
    set_input_delay 0 -clock $clock [dict get $inputs $name]
  }
  if {[llength [dict get $outputs $name]]} {
    set_output_delay 0 -clock $clock [dict get $outputs $name]
  }
}

# Setup and hold time of an input (latest and earliest change of the data, from the clock edge at
# the pin) and the longest and shortest clock-to-output, worst over the interface's ports. With no
# port delay or uncertainty each is the capture edge less the slack, or plus it for the shortest
# clock-to-output.
proc path_time {sign args} {
  set ends [find_timing_paths {*}$args]
  if {![llength $ends]} {
    return ""
  }
  set end [lindex $ends 0]
  return [expr {[$end target_clk_time] * 1e9 + $sign * [get_property $end slack]}]
}

proc worse {quantity old new} {
  if {$new eq "" || $old eq ""} {
    return "$old$new"
  }
  return [expr {$quantity eq "out_min" ? min($old, $new) : max($old, $new)}]
}

set figures [dict create]
foreach {name clock patterns} $interfaces {
  foreach quantity {setup hold out_max out_min} {
    dict set figures $name $quantity ""
  }
  foreach port [dict get $inputs $name] {
    dict set figures $name setup [worse setup [dict get $figures $name setup] \
      [path_time -1 -from $port -to [get_clocks $clock] -path_delay max]]
    dict set figures $name hold [worse hold [dict get $figures $name hold] \
      [path_time -1 -from $port -to [get_clocks $clock] -path_delay min]]
  }
  foreach port [dict get $outputs $name] {
    dict set figures $name out_max [worse out_max [dict get $figures $name out_max] \
      [path_time -1 -from [get_clocks $clock] -to $port -path_delay max]]
    dict set figures $name out_min [worse out_min [dict get $figures $name out_min] \
      [path_time 1 -from [get_clocks $clock] -to $port -path_delay min]]
  }
}
set report [open $result_dir/ports_${view}_$corner.txt w]
puts $report $figures
close $report

# the comparison, in ns, with the flat design as reference
if {$view eq "model"} {
  set file [open $result_dir/ports_flat_$corner.txt]
  set flat [read $file]
  close $file
  set report [open $result_dir/ports_$corner.txt w]
  puts $report [format "%-11s %-8s %-8s %9s %9s %9s" interface clock quantity flat liberty difference]
  foreach {name clock patterns} $interfaces {
    foreach quantity {setup hold out_max out_min} {
      set own [dict get $flat $name $quantity]
      set model [dict get $figures $name $quantity]
      if {$own eq "" && $model eq ""} {
        continue
      }
      if {$own eq "" || $model eq ""} {
        set figures_shown [lmap value [list $own $model] { expr {$value eq "" ? "none" : [format %.4f $value]} }]
        puts $report [format "%-11s %-8s %-8s %9s %9s %9s" $name $clock $quantity {*}$figures_shown -]
      } else {
        puts $report [format "%-11s %-8s %-8s %9.4f %9.4f %+9.4f" $name $clock $quantity $own $model [expr {$model - $own}]]
      }
    }
  }
  close $report
}
