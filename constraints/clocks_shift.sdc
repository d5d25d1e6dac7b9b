# scan shift: both controllers and the clk_cfg test mux pass scan_clk to every register
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# shift mode: test_mode selects the test clocks and scan_en opens the scan gates
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clocks reach only the controllers' capture triggers here, which scan_en held high
# keeps idle with the pulse gates closed, so they are held low for the analysis.
set_case_analysis 0 [get_ports {clk_smp clk_core}]

set constraints_dir [file dirname [info script]]
source $constraints_dir/environment.sdc
source /opt/signoff/sdc.tcl

# every data port on scan_clk
set shift [at_mean_arrival scan_clk]
set shift_inputs [get_ports {smp_i[*] smp_q[*] rec_ready scan_in[*]}]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$shift -max 16.0 $shift_inputs
set_input_delay {*}$shift -min 0.0 $shift_inputs
set_input_delay {*}$shift -max 16.0 $axi_inputs
set_input_delay {*}$shift -min 0.0 $axi_inputs
set_output_delay {*}$shift -max 16.0 [all_outputs]
set_output_delay {*}$shift -min 0.0 [all_outputs]

# The reset ports are asynchronous and reach only reset synchronizers and peer reset synchronizers,
# so they are bounded by the scan_clk period with no removal or hold check.
set resets [get_ports {rst_smp_n rst_core_n rst_cfg_n}]
set_max_delay 40.0 -ignore_clock_latency -from $resets -to [get_clocks scan_clk]
set_false_path -hold -from $resets
