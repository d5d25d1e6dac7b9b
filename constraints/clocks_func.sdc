create_clock -name clk_smp -period 12.218 [get_ports clk_smp]
create_clock -name clk_core -period 9.433 [get_ports clk_core]
# clk_cfg is clk_core divided by two outside the block, with rising edges on those of clk_core
create_clock -name clk_cfg -period 18.866 [get_ports clk_cfg]

set_clock_uncertainty -setup 0.367 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.283 [get_clocks clk_core]
set_clock_uncertainty -setup 0.566 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode: the controllers pass the functional clocks and scan is off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_clk reaches only the scan gates, which scan_en held low keeps closed, so it is held low too
set_case_analysis 0 [get_ports scan_clk]

set constraints_dir [file dirname [info script]]
source $constraints_dir/environment.sdc
source /opt/signoff/sdc.tcl

set cfg_clock clk_cfg
set cfg_period 18.866
set cfg_port_delay 7.6
source $constraints_dir/ports.sdc
source $constraints_dir/crossings.sdc
