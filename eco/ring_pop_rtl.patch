--- a/rtl/ror_top.sv
+++ b/rtl/ror_top.sv
@@ -108,6 +108,7 @@
   logic cfg_write;
   logic [3:0] cfg_chan;
   logic [5:0] cfg_addr;
+  logic [5:0] cfg_word;
   logic [31:0] cfg_wdata;
   logic cfg_ack;
   logic [31:0] cfg_rdata;
@@ -251,6 +252,10 @@
   // reads the others, because that copy asserts within two clk_core edges of rst_core_n
   assign cfg_core_rst = core_sync_rst;
 
+  // an AXI read of RING_POP goes to the channel as a read of the unused word 0x38, which returns 0 and
+  // removes nothing, so that ring words leave only through the recorder
+  assign cfg_word = (!cfg_write && cfg_addr == REG_RING_POP) ? 6'h38 : cfg_addr;
+
   // clk_core reads the clk_cfg flops through two clk_core registers, and clk_cfg reads the clk_core
   // flops through one clk_cfg register
   peer_stage #(
@@ -258,7 +263,7 @@
     .STAGES(2)
   ) u_cfg_to_core (
     .clk(core_clk),
-    .d({cfg_req, cfg_write, cfg_chan, cfg_addr, cfg_wdata, kp, kp_shift, ki, ki_shift, kc, kc_shift, half_valid}),
+    .d({cfg_req, cfg_write, cfg_chan, cfg_word, cfg_wdata, kp, kp_shift, ki, ki_shift, kc, kc_shift, half_valid}),
     .q({core_cfg_req, core_cfg_write, core_cfg_chan, core_cfg_addr, core_cfg_wdata, core_kp, core_kp_shift,
         core_ki, core_ki_shift, core_kc, core_kc_shift, core_half_valid})
   );
