kind = "block"
kit = "sky130hd"
cells = 170000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 3.6
sky130_sram_2kbyte_1rw1r_32x512_8 = 3.6

[[timing.clock]]
name = "clk_smp"
modes = ["func", "capture"]
period_ns = 12.218
uncertainty_ns = [0.05, 0.367]

[[timing.clock]]
name = "clk_core"
modes = ["func", "capture"]
period_ns = 9.433
uncertainty_ns = [0.05, 0.283]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 18.866
uncertainty_ns = [0.05, 0.566]

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "smp_*"
modes = ["func", "capture"]
input_ns = [1.0, 5.5]
against = "pin"

[[timing.port]]
name = "rec_*"
modes = ["func", "capture"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "axi_*"
modes = ["func", "capture"]
input_ns = [0.0, 8.5]
output_ns = [0.0, 8.5]

[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[goal]]
figure = "bench_sample_rate_permille"
min = 1000

[[goal]]
figure = "bench_records_dropped"
max = 0

# outline fixed at RTL freeze: 3932.29 x 1123.51 um, 3.5:1 at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 4418000
