`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam real SMP_PERIOD = 12.218;
  localparam real CORE_PERIOD = 9.433;
  localparam real SCAN_PERIOD = 40.0;
  // the first bits meet reset synchronizers that are still unknown, so they are not compared
  localparam int WARMUP_BITS = 4;
  localparam int ALTERNATING_BITS = 32;
  localparam int WALKING_GAPS = 12;
  localparam int RANDOM_BITS = 160;

  logic clk_smp;
  logic clk_core;
  logic clk_cfg;
  logic scan_clk;
  logic rst_smp_n;
  logic rst_core_n;
  logic rst_cfg_n;
  logic test_mode;
  logic scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  logic [3:0] smp_i;
  logic [3:0] smp_q;
  logic rec_valid;
  logic [31:0] rec_data;
  logic rec_ready;

  logic [15:0] axi_awaddr;
  logic axi_awvalid;
  logic axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_wvalid;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;
  logic [15:0] axi_araddr;
  logic axi_arvalid;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready;

  int chain_length[CHAINS];
  bit chain_invert[CHAINS];
  bit pattern[CHAINS][$];

  ror_top dut (.*);

  // functional clocks keep running, so the clock controllers must hold them off the chains
  initial begin
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    forever begin
      #(CORE_PERIOD / 2.0) clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(CORE_PERIOD / 2.0) clk_core = 1'b0;
    end
  end

  initial begin
    clk_smp = 1'b0;
    #(SMP_PERIOD / 3.0);
    forever #(SMP_PERIOD / 2.0) clk_smp = ~clk_smp;
  end

  initial begin
    scan_clk = 1'b0;
    #(SCAN_PERIOD / 4.0);
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  // bits shifted into one chain
  function automatic void make_pattern(input int chain, input int length);
    logic [15:0] lfsr;

    pattern[chain].delete();
    for (int bit_index = 0; bit_index < WARMUP_BITS; bit_index++) begin
      pattern[chain].push_back(1'b0);
    end
    for (int bit_index = 0; bit_index < ALTERNATING_BITS; bit_index++) begin
      pattern[chain].push_back(1'((bit_index + chain) % 2));
    end
    for (int gap = 1; gap <= WALKING_GAPS; gap++) begin
      pattern[chain].push_back(1'b1);
      repeat (gap) pattern[chain].push_back(1'b0);
    end
    lfsr = 16'hACE1 ^ 16'(chain * 16'h1F3D);
    if (lfsr == '0) begin
      lfsr = 16'h0001;
    end
    for (int bit_index = 0; bit_index < RANDOM_BITS; bit_index++) begin
      pattern[chain].push_back(lfsr[0]);
      lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
    end
    // one more chain length flushes the last pattern bit out
    repeat (length) pattern[chain].push_back(1'b0);
  endfunction

  initial begin
    int cycles;
    int compared[CHAINS];
    int mismatches[CHAINS];
    int failures;
    logic expected;

    $timeformat(-9, 2, " ns", 12);
    failures = 0;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int invert;

      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), chain_length[chain]) || chain_length[chain] < 1) begin
        $error("scan: no length given for chain %0d", chain);
        failures++;
        chain_length[chain] = 1;
      end
      invert = 0;
      void'($value$plusargs($sformatf("scan_invert_%0d=%%d", chain), invert));
      chain_invert[chain] = (invert != 0);
      make_pattern(chain, chain_length[chain]);
      compared[chain] = 0;
      mismatches[chain] = 0;
      if (pattern[chain].size() > cycles) begin
        cycles = pattern[chain].size();
      end
    end

    // test mode from a clean start of the clock controllers, resets inactive throughout
    #1;
    rst_smp_n = 1'b1;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    smp_i = '0;
    smp_q = '0;
    rec_ready = 1'b0;
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    #100;
    test_mode = 1'b1;
    @(negedge scan_clk);
    scan_en = 1'b1;

    // shift: drive on the falling edge, compare on the next falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < pattern[chain].size() ? pattern[chain][cycle] : 1'b0;
      end
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;

        sent = cycle + 1 - chain_length[chain];
        if (sent < WARMUP_BITS || sent >= pattern[chain].size()) begin
          continue;
        end
        expected = pattern[chain][sent] ^ chain_invert[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 5) begin
            $error("scan: chain %0d bit %0d came out as %b, expected %b, at %t", chain, sent, scan_out[chain], expected, $realtime);
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops, %0d bits compared, %0d mismatches", chain, chain_length[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] > 0 || compared[chain] == 0) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("scan: %0d chains failed", failures);
    end
    $finish;
  end

endmodule
