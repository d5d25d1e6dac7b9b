`timescale 1ns / 1ps

module xprop_tb;

  localparam real SMP_PERIOD = 12.218;
  localparam real CORE_PERIOD = 9.433;
  localparam real SCAN_PERIOD = 40.0;
  localparam int SETTLE_CYCLES = 300;
  localparam int CHECK_CYCLES = 200;
  localparam int AXI_TIMEOUT = 200;
  localparam logic [31:0] ID_VALUE = 32'h524F_5231;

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

  logic checking;
  int unknowns;
  int samples;
  int unknown_count[string];

  ror_top dut (.*);

  // clk_cfg is clk_core divided by two, with its rising edges on those of clk_core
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
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  // checks of the outputs, each in the middle of its own clock's cycle
  task automatic check_known(input string name, input logic [31:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknown_count.exists(name)) begin
        unknown_count[name]++;
      end else begin
        unknown_count[name] = 1;
      end
      if (unknowns <= 20) begin
        $error("xprop: %s is %0b at %t", name, value, $realtime);
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      check_known("rec_valid", 32'(rec_valid));
      if (rec_valid === 1'b1) begin
        check_known("rec_data", rec_data);
      end
      check_known("scan_out", 32'(scan_out));
    end
  end

  always @(negedge clk_cfg) begin
    if (checking) begin
      check_known("axi_awready", 32'(axi_awready));
      check_known("axi_wready", 32'(axi_wready));
      check_known("axi_bvalid", 32'(axi_bvalid));
      check_known("axi_arready", 32'(axi_arready));
      check_known("axi_rvalid", 32'(axi_rvalid));
      if (axi_bvalid === 1'b1) begin
        check_known("axi_bresp", 32'(axi_bresp));
      end
      if (axi_rvalid === 1'b1) begin
        check_known("axi_rdata", axi_rdata);
        check_known("axi_rresp", 32'(axi_rresp));
      end
    end
  end

  always @(negedge clk_smp) begin
    if (checking) begin
      check_known("scan_out", 32'(scan_out));
    end
  end

  always @(negedge scan_clk) begin
    if (checking) begin
      check_known("scan_out", 32'(scan_out));
    end
  end

  // one AXI read, driven and sampled on the falling edges, away from the transfers
  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;

    @(negedge clk_cfg);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    waited = 0;
    while (axi_arready !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(negedge clk_cfg);
      waited++;
    end
    if (waited >= AXI_TIMEOUT) begin
      $error("xprop: no axi_arready for the read of 0x%04h", address);
    end

    @(negedge clk_cfg);
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b1;
    waited = 0;
    while (axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(negedge clk_cfg);
      waited++;
    end
    if (waited >= AXI_TIMEOUT) begin
      $error("xprop: no axi_rvalid for the read of 0x%04h", address);
    end
    data = axi_rdata;
    response = axi_rresp;

    @(negedge clk_cfg);
    axi_rready = 1'b0;
  endtask

  // every input starts unknown and is driven at 1 ns, so that the resets see a falling edge
  initial begin
    realtime release_smp;
    realtime release_core;
    realtime release_cfg;
    logic [31:0] id;
    logic [1:0] response;

    $timeformat(-9, 2, " ns", 12);
    checking = 1'b0;
    unknowns = 0;
    samples = 0;
    #1;
    rst_smp_n = 1'b0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    smp_i = '0;
    smp_q = '0;
    rec_ready = 1'b1;
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;

    // each reset is released at its own random time
    release_smp = 400.0 + $urandom_range(0, 9999) / 100.0;
    release_core = 400.0 + $urandom_range(0, 9999) / 100.0;
    release_cfg = 400.0 + $urandom_range(0, 9999) / 100.0;
    fork
      #(release_smp - 1.0) rst_smp_n = 1'b1;
      #(release_core - 1.0) rst_core_n = 1'b1;
      #(release_cfg - 1.0) rst_cfg_n = 1'b1;
    join
    $display("xprop: resets released at %.2f (smp), %.2f (core), %.2f (cfg) ns", release_smp, release_core, release_cfg);

    // scan_clk is the slowest clock, so this covers the others too
    repeat (SETTLE_CYCLES) @(posedge scan_clk);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk_cfg);

    axi_read(16'h0000, id, response);
    if (id !== ID_VALUE || response !== 2'b00) begin
      $error("xprop: ID read gave 0x%08h with response %b", id, response);
      unknowns++;
    end else begin
      $display("xprop: ID read 0x%08h", id);
    end
    repeat (20) @(posedge clk_cfg);
    checking = 1'b0;

    if (unknowns == 0 && samples > 0) begin
      $display("xprop: %0d samples of the outputs, none unknown", samples);
      $display("XPROP PASS");
    end else begin
      foreach (unknown_count[name]) begin
        $display("xprop: %s unknown in %0d samples", name, unknown_count[name]);
      end
      $error("xprop: %0d of %0d samples unknown or wrong", unknowns, samples);
    end
    $finish;
  end

  initial begin
    #50us;
    $error("xprop: watchdog expired");
    $finish;
  end

endmodule
