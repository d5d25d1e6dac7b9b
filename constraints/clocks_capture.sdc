# at-speed capture: two functional pulses on the clk_smp and clk_core trees, and one scan_clk
# edge on the clk_cfg registers
create_clock -name clk_smp -period 12.218 [get_ports clk_smp]
create_clock -name clk_core -period 9.433 [get_ports clk_core]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 0.367 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.283 [get_clocks clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# capture mode; scan_en is the capture trigger and stays free
set_case_analysis 1 [get_ports test_mode]

# scan_en closes the scan gates for the whole capture, so scan_clk is stopped at their outputs
# and the clk_smp and clk_core trees carry only the functional pulses
set_sense -type clock -stop_propagation -clocks [get_clocks scan_clk] \
  [get_pins {u_clkctrl_smp.u_scan_gate.u_icg/GCLK u_clkctrl_core.u_scan_gate.u_icg/GCLK}]

set constraints_dir [file dirname [info script]]
source $constraints_dir/environment.sdc
source /opt/signoff/sdc.tcl

set cfg_clock scan_clk
set cfg_period 40.0
set cfg_port_delay 16.0
source $constraints_dir/ports.sdc
source $constraints_dir/crossings.sdc

# capture trigger
set trigger [at_mean_arrival scan_clk]
set_input_delay {*}$trigger -max 16.0 [get_ports scan_en]
set_input_delay {*}$trigger -min 0.0 [get_ports scan_en]

# scan_en changes with scan_clk low and must settle at the SCE pins of the scan flops and clock gates
# before the next scan_clk edge, so it is bounded at one scan_clk period from the edge its port delay
# counts from. Its fall starts the pulses through each controller's synchronizer, and the first pulse
# comes three functional periods after that samples it (28.3 ns in clk_core), later than the 24 ns the
# bound leaves. These paths are asynchronous to the pulses and have no hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks {clk_smp clk_core}]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks {clk_smp clk_core}]

# The clk_cfg registers run on scan_clk here, and the test controller gives its capture edge at least
# 100 ns from the clk_core pulses. Their paths are bounded at one clk_core period with no hold check.
set_max_delay 9.433 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_core]
set_max_delay 9.433 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks scan_clk]
