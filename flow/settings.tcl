# kit
set pdk_lib $::env(PDK_ROOT)/sky130A/libs.ref
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_small sky130_sram_1kbyte_1rw1r_32x256_8
set sram_large sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lefs [list $::env(FLOW_LIB_DIR)/$sram_small.lef $::env(FLOW_LIB_DIR)/$sram_large.lef]
set slow_lib $pdk_lib/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_libs [glob $::env(FLOW_LIB_DIR)/sky130_sram_*_TT_1p8V_25C.lib]
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1

# inputs and outputs
set design ror_top
set netlist $::env(FLOW_NETLIST)
set sdc_file $::env(FLOW_SDC)
set result_dir $::env(FLOW_RESULT_DIR)

# floorplan
set target_utilization 0.54
set aspect_ratio 3.5
# die width and height in um, fixed at RTL freeze from the routed cell area (make outline)
set frozen_die {3932.29 1123.51}
set core_margin 10.88
set west_end_width 10.0
set trunk_strip 30.0
# scan flops add the mux area per flop, computed from the netlist; tree and repair buffers are
# taken as 8 % of the cell area, the middle of the 7 to 10 points seen on this kit
set repair_allowance 0.08

# macros
set macro_halo 8.0
set min_row_height 14.0
# a top edge 0.8 um above a multiple of 6.9 um routed on this kit, 2.5 and 3.6 um did not
set sram_top_grid 6.9
set sram_top_offset 0.8
set port1_strip 24.0
set hub_north_channel 40.0
set hub_middle_channel 60.0
set hub_east_channel 40.0
set hub_west_channel 100.0
set channel_density 30
# the addr0 pins and the port 1 address pins lie within 171 um of a ring's pin edge
set ring_mouth 180.0

# pins
set pin_hor_layer met3
set pin_ver_layer met2
set pin_corner_keepout 20.0
# the 34 record stream pins must fit below the hub SRAMs, about 110 um of the east edge at N = 7
set pin_spacing 2.04

# power
set rail_width 0.48
set met4_width 1.6
set met4_pitch 54.4
set met5_width 3.2
set met5_pitch 54.4
set tap_distance 14

# routing
set signal_layers met1-met4
set clock_layers met3-met4
# repair keeps every net shorter than this, in um, because a trial layout without it lost 0.57 ns
# of setup at sign-off
set max_wire_length 800
# ohm per cut from the kit's nominal technology LEF, as sign-off extracts; the platform's values for
# via3 and via4 are 0.38 and 0.006
set cut_resistance {mcon 9.30 via 4.50 via2 3.41 via3 3.41 via4 0.38}

# placement
set place_density 0.62
set scan_chains {clk_smp 4 clk_core 4 clk_cfg 1}
set scan_en_port scan_en
set dont_use_cells {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}
