# samples, launched on the falling edge of clk_smp and timed against the clock at the pin
set samples [get_ports {smp_i[*] smp_q[*]}]
set_input_delay -clock clk_smp -clock_fall -max 5.5 $samples
set_input_delay -clock clk_smp -clock_fall -min 1.0 $samples

# record stream
set stream [at_mean_arrival clk_core]
set_input_delay {*}$stream -max 4.7 [get_ports rec_ready]
set_input_delay {*}$stream -min 0.0 [get_ports rec_ready]
set_output_delay {*}$stream -max 3.4 [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$stream -min 0.0 [get_ports {rec_valid rec_data[*]}]

# AXI4-Lite, on the clock of the clk_cfg registers
set axi [at_mean_arrival $cfg_clock]
set_input_delay {*}$axi -max 8.5 [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$axi -min 0.0 [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$axi -max 8.5 [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$axi -min 0.0 [get_ports -filter "direction == output" axi_*]

# scan chains, each on the clock of its domain: 0 to 3 clk_smp, 4 to 7 clk_core, 8 clk_cfg
set smp_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set smp_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set core_chains [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set smp_scan [at_mean_arrival clk_smp]
set_input_delay {*}$smp_scan -max 4.9 $smp_chains
set_input_delay {*}$smp_scan -min 0.0 $smp_chains
set_output_delay {*}$smp_scan -max 4.9 $smp_outputs
set_output_delay {*}$smp_scan -min 0.0 $smp_outputs
set core_scan [at_mean_arrival clk_core]
set_input_delay {*}$core_scan -max 3.8 $core_chains
set_input_delay {*}$core_scan -min 0.0 $core_chains
set_output_delay {*}$core_scan -max 3.8 $core_outputs
set_output_delay {*}$core_scan -min 0.0 $core_outputs
set cfg_scan [at_mean_arrival $cfg_clock]
set_input_delay {*}$cfg_scan -max $cfg_port_delay [get_ports {scan_in[8]}]
set_input_delay {*}$cfg_scan -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$cfg_scan -max $cfg_port_delay [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_scan -min 0.0 [get_ports {scan_out[8]}]
