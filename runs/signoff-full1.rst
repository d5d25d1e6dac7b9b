signoff-full1: first whole sign-off run
=======================================

The whole sign-off ran on the routed design of route-n7 (commit 9142516 with
the flow of fe9d369), in all three modes at ss, tt and ff, with 12 cores.
It took 69 minutes, 40 of them in the KLayout DRC deck.

==============  ========  ==========================================================
Check           Verdict   Cause or figure
==============  ========  ==========================================================
lock, design    PASS
size            PASS      103,511 cells against 1.5 x 170,000
bench           PASS      8 runs; sample_rate_permille 1000, records_dropped 0
coverage        PASS      96.6% of lines and 94.2% of branches by the bench alone
mutants         PASS      28 of 30 over all modules, 18 of 20 in control logic
grid, macros    PASS
placement       PASS
antenna         PASS      the SRAM inputs were not checked, for want of an antenna
                          gate area in their abstracts
routing         PASS
lvs             PASS      SRAMs as the kit's black boxes
corners         PASS
sdc             PASS
constrained     PASS
exceptions      PASS
rtl, structure  ERROR     the netlist reader stopped on core_tap_chan0, a wire and an
crossings,                instance of one name made by the clock-tree stage
equiv, power,
ir, gatesim
parasitics      FAIL      23 clock-trunk nets without parasitics, from the same names
electrical      FAIL      75 pins over the 1.5 ns slew limit at ss after routing
                          (worst 3.15 ns), 20 over capacitance
clocks          FAIL      5 registers per clock on a controller's net with no tree;
                          16 clock pins over 150 ps of slew at tt (228.5 ps)
slack           OPEN      see below
drc             FAIL      15 markers of npc.2 (0.27 um spacing of the N-implant of
                          tie cells), none inside the SRAMs; density not checked
goals           PASS      sample_rate_permille 1000, records_dropped 0
record          ERROR     runs/signoff.csv has no row yet
==============  ========  ==========================================================

Verdict::

   SIGNOFF FAIL ror_top (not signed off): 17 passed; failed: gatesim, equiv,
   rtl, structure, crossings, power, ir, drc, parasitics, clocks, electrical,
   record; open: slack

The slack items that missed::

   setup/func/ss_100C_1v60: -0.62173 ns, u_axi_regs.bus_req to u_loop_engine.state[1]
   hold/func/ss_100C_1v60: -0.67283 ns, u_model_eval.half_clear[0] to u_axi_regs.half_valid[0]
   hold/shift/ss_100C_1v60: -0.85629 ns, axi_bready to u_axi_regs.axi_bvalid
   setup/capture/ss_100C_1v60: -8.2206 ns, scan_en to u_recorder.next_index[0][10]/SCE
   output_setup/capture/ss_100C_1v60: -0.33554 ns, to scan_out[4]
   hold/capture/ff_n40C_1v95: -0.013632 ns, axi_wdata[24] to u_axi_regs.w_data[24]

Fixes that followed:

* The trunk's nets are named apart from their inverters (d6943b4).
* Tie cells get one site of padding on each side before every legalization,
  which the kit's npc.2 rule needs beside some cells.
* The SRAM abstracts carry an antenna gate area on every input (101c6b8).
* scan_en in capture is bounded by one scan_clk period, which the test
  controller's sequence gives; on this layout the worst scan enable then has
  +6.34 ns (d275391).
* The AXI request passes a clk_core flop before the channel bus arbiter
  (d275391).
* The hold misses between clk_cfg and clk_core in func and on the AXI inputs
  in shift come from delay cells behind the clk_cfg test mux, which delay
  scan_clk in shift as well, 1.7 ns from the mean arrival; and the flow
  repaired hold in func only. These go to the layout flow.
