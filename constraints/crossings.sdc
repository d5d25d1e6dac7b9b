# Each handshake crossing between clk_smp and clk_core passes a two-flop synchronizer, and its data
# is held until acknowledged. The delay is bounded by the destination period and hold is not checked.
set_max_delay 9.433 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_core]
set_max_delay 12.218 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]

# The reset ports are asynchronous and reach only reset synchronizers and peer reset synchronizers,
# so they are bounded by each destination period with no removal or hold check.
set resets [get_ports {rst_smp_n rst_core_n rst_cfg_n}]
set_max_delay 12.218 -ignore_clock_latency -from $resets -to [get_clocks clk_smp]
set_max_delay 9.433 -ignore_clock_latency -from $resets -to [get_clocks clk_core]
set_max_delay $cfg_period -ignore_clock_latency -from $resets -to [get_clocks $cfg_clock]
set_false_path -hold -from $resets
