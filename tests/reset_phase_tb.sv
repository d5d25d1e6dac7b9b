`timescale 1ns / 1ps

// Asserts rst_core_n, then rst_cfg_n, at many phases of clk_cfg, and checks that the flops
// which the other domain samples change only on an edge of their own clock, and that when those
// flops are spoilt from their domain's first edge after the assertion, no spoilt value reaches a
// reading unit that does not ignore it.
module reset_phase_tb;

  localparam real SMP_PERIOD = 12.218;
  localparam real CORE_PERIOD = 9.433;
  localparam real CFG_PERIOD = 2.0 * CORE_PERIOD;
  localparam int PHASES = 31;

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

  ror_top dut (.*);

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
    forever #20.0 scan_clk = ~scan_clk;
  end

  // last edge of each domain clock, as the flops see it
  realtime core_edge;
  realtime cfg_edge;
  always @(posedge dut.core_clk) core_edge = $realtime;
  always @(posedge dut.cfg_clk) cfg_edge = $realtime;

  bit checking;
  int errors;
  int changes_core;
  int changes_cfg;
  int off_edge[string];

  task automatic seen_core(input string name);
    if (checking) begin
      changes_core++;
      if ($realtime != core_edge) begin
        errors++;
        off_edge[name] = off_edge.exists(name) ? off_edge[name] + 1 : 1;
        if (errors <= 30) begin
          $display("ERROR: %s changed at %.3f ns, off the clk_core edge at %.3f ns", name, $realtime, core_edge);
        end
      end
    end
  endtask

  task automatic seen_cfg(input string name);
    if (checking) begin
      changes_cfg++;
      if ($realtime != cfg_edge) begin
        errors++;
        off_edge[name] = off_edge.exists(name) ? off_edge[name] + 1 : 1;
        if (errors <= 30) begin
          $display("ERROR: %s changed at %.3f ns, off the clk_cfg edge at %.3f ns", name, $realtime, cfg_edge);
        end
      end
    end
  endtask

  // clk_core flops that clk_cfg samples
  always @(dut.u_recorder.write_pointer) seen_core("recorder write_pointer");
  always @(dut.u_recorder.read_pointer) seen_core("recorder read_pointer");
  always @(dut.u_recorder.words_sent) seen_core("recorder words_sent");
  always @(dut.u_model_eval.half_active) seen_core("model_eval half_active");
  always @(dut.u_model_eval.half_clear) seen_core("model_eval half_clear");
  always @(dut.u_chan_bus.u_cfg_port.cfg_ack) seen_core("chan_bus cfg_ack");
  always @(dut.u_chan_bus.u_cfg_port.cfg_rdata) seen_core("chan_bus cfg_rdata");

  // clk_cfg flops that clk_core samples
  always @(dut.u_axi_regs.bus_req) seen_cfg("axi_regs bus_req");
  always @(dut.u_axi_regs.bus_write or dut.u_axi_regs.bus_chan or dut.u_axi_regs.bus_addr or dut.u_axi_regs.bus_wdata) seen_cfg("axi_regs bus command");
  always @(dut.u_axi_regs.kp or dut.u_axi_regs.kp_shift) seen_cfg("axi_regs kp");
  always @(dut.u_axi_regs.ki or dut.u_axi_regs.ki_shift) seen_cfg("axi_regs ki");
  always @(dut.u_axi_regs.kc or dut.u_axi_regs.kc_shift) seen_cfg("axi_regs kc");
  always @(dut.u_axi_regs.half_valid) seen_cfg("axi_regs half_valid");

  // unknown values at the reading ports, seen at every edge of the reading domain
  bit reading;
  string pulse_kind;
  real pulse_phase;
  int reads_core;
  int reads_cfg;
  int ignored_core;
  int ignored_cfg;
  int unknown_reads;
  int unknown_count[string];
  string unknown_first[string];

  task automatic read_port(input bit core_side, input string name, input bit ignore, input bit unknown);
    string key;
    if (ignore) begin
      if (unknown) begin
        if (core_side) begin
          ignored_core++;
        end else begin
          ignored_cfg++;
        end
      end
    end else begin
      if (core_side) begin
        reads_core++;
      end else begin
        reads_cfg++;
      end
      if (unknown) begin
        unknown_reads++;
        key = {name, " after ", pulse_kind};
        if (!unknown_count.exists(key)) begin
          unknown_count[key] = 0;
          unknown_first[key] = $sformatf("%.3f ns, phase %.2f ns", $realtime, pulse_phase);
        end
        unknown_count[key]++;
        if (unknown_reads <= 30) begin
          $display("ERROR: %s unknown at %.3f ns with its ignore input clear (%s at phase %.2f ns)", name, $realtime,
                   pulse_kind, pulse_phase);
        end
      end
    end
  endtask

  // values as the reading flops take them at this edge
  always @(posedge dut.core_clk) begin
    if (reading) begin
      read_port(1'b1, "chan_bus cfg_req", dut.u_chan_bus.cfg_rst === 1'b1, $isunknown(dut.u_chan_bus.cfg_req));
      if (dut.u_chan_bus.cfg_req === 1'b1) begin
        read_port(1'b1, "chan_bus cfg_write/chan/addr/wdata", dut.u_chan_bus.cfg_rst === 1'b1,
                  $isunknown({dut.u_chan_bus.cfg_write, dut.u_chan_bus.cfg_chan, dut.u_chan_bus.cfg_addr, dut.u_chan_bus.cfg_wdata}));
      end
      read_port(1'b1, "loop_engine kp..kc_shift", dut.u_loop_engine.cfg_rst === 1'b1,
                $isunknown({dut.u_loop_engine.kp, dut.u_loop_engine.kp_shift, dut.u_loop_engine.ki, dut.u_loop_engine.ki_shift,
                            dut.u_loop_engine.kc, dut.u_loop_engine.kc_shift}));
      read_port(1'b1, "model_eval half_valid", dut.u_model_eval.cfg_rst === 1'b1, $isunknown(dut.u_model_eval.half_valid));
    end
  end

  always @(posedge dut.cfg_clk) begin
    if (reading) begin
      read_port(1'b0, "axi_regs bus_ack", dut.u_axi_regs.core_rst === 1'b1, $isunknown(dut.u_axi_regs.bus_ack));
      if (dut.u_axi_regs.bus_ack === 1'b1) begin
        read_port(1'b0, "axi_regs bus_rdata", dut.u_axi_regs.core_rst === 1'b1, $isunknown(dut.u_axi_regs.bus_rdata));
      end
      read_port(1'b0, "axi_regs half_clear", dut.u_axi_regs.core_rst === 1'b1, $isunknown(dut.u_axi_regs.half_clear));
      read_port(1'b0, "axi_regs half_active", dut.u_axi_regs.core_rst === 1'b1, $isunknown(dut.u_axi_regs.half_active));
      read_port(1'b0, "axi_regs rec_level", dut.u_axi_regs.core_rst === 1'b1, $isunknown(dut.u_axi_regs.rec_level));
      read_port(1'b0, "axi_regs rec_words", dut.u_axi_regs.core_rst === 1'b1, $isunknown(dut.u_axi_regs.rec_words));
    end
  end

  // nonzero state in every monitored flop, put in away from the edges
  logic [9:0] deposit_pointer;
  logic [31:0] deposit_words;

  task automatic deposit(input int round);
    deposit_pointer = 10'(40 + round);
    deposit_words = 32'(1000 + round);
    @(negedge clk_core);
    checking = 1'b0;
    force dut.u_recorder.write_pointer = deposit_pointer;
    force dut.u_recorder.read_pointer = 10'(3);
    force dut.u_recorder.words_sent = deposit_words;
    force dut.u_model_eval.half_active = 26'h155_5555;
    force dut.u_model_eval.half_clear = 26'h000_0001;
    force dut.u_axi_regs.kp = 16'h1234;
    force dut.u_axi_regs.kp_shift = 5'd3;
    force dut.u_axi_regs.ki = 16'h2345;
    force dut.u_axi_regs.ki_shift = 5'd4;
    force dut.u_axi_regs.kc = 16'h3456;
    force dut.u_axi_regs.kc_shift = 5'd5;
    force dut.u_axi_regs.half_valid = 26'h2AA_AAAA;
    force dut.u_axi_regs.bus_write = 1'b0;
    force dut.u_axi_regs.bus_chan = 4'd0;
    force dut.u_axi_regs.bus_addr = 6'h00;
    force dut.u_axi_regs.bus_wdata = 32'd0;
    force dut.u_axi_regs.bus_req = 1'b1;
    #0.1;
    release dut.u_recorder.write_pointer;
    release dut.u_recorder.read_pointer;
    release dut.u_recorder.words_sent;
    release dut.u_model_eval.half_active;
    release dut.u_model_eval.half_clear;
    release dut.u_axi_regs.kp;
    release dut.u_axi_regs.kp_shift;
    release dut.u_axi_regs.ki;
    release dut.u_axi_regs.ki_shift;
    release dut.u_axi_regs.kc;
    release dut.u_axi_regs.kc_shift;
    release dut.u_axi_regs.half_valid;
    release dut.u_axi_regs.bus_write;
    release dut.u_axi_regs.bus_chan;
    release dut.u_axi_regs.bus_addr;
    release dut.u_axi_regs.bus_wdata;
    release dut.u_axi_regs.bus_req;
    #0.1;
  endtask

  // A reset asserted near the sending domain's edge can leave the sent flops unsettled from that
  // edge on. They are forced unknown just after it and released once the domain's own reset state
  // has asserted, so that the synchronous clear, or for held data the next load, takes over.
  task automatic spoil_core();
    @(posedge dut.core_clk);
    #0.1;
    force dut.u_chan_bus.u_cfg_port.cfg_ack = 'x;
    force dut.u_chan_bus.u_cfg_port.cfg_rdata = 'x;
    force dut.u_model_eval.half_clear = 'x;
    force dut.u_model_eval.half_active = 'x;
    force dut.u_recorder.write_pointer = 'x;
    force dut.u_recorder.read_pointer = 'x;
    force dut.u_recorder.words_sent = 'x;
    wait (dut.core_sync_rst === 1'b1);
    release dut.u_chan_bus.u_cfg_port.cfg_ack;
    release dut.u_chan_bus.u_cfg_port.cfg_rdata;
    release dut.u_model_eval.half_clear;
    release dut.u_model_eval.half_active;
    release dut.u_recorder.write_pointer;
    release dut.u_recorder.read_pointer;
    release dut.u_recorder.words_sent;
  endtask

  task automatic spoil_cfg();
    @(posedge dut.cfg_clk);
    #0.1;
    force dut.u_axi_regs.bus_req = 'x;
    force dut.u_axi_regs.bus_write = 'x;
    force dut.u_axi_regs.bus_chan = 'x;
    force dut.u_axi_regs.bus_addr = 'x;
    force dut.u_axi_regs.bus_wdata = 'x;
    force dut.u_axi_regs.kp = 'x;
    force dut.u_axi_regs.kp_shift = 'x;
    force dut.u_axi_regs.ki = 'x;
    force dut.u_axi_regs.ki_shift = 'x;
    force dut.u_axi_regs.kc = 'x;
    force dut.u_axi_regs.kc_shift = 'x;
    force dut.u_axi_regs.half_valid = 'x;
    wait (dut.cfg_sync_rst === 1'b1);
    release dut.u_axi_regs.bus_req;
    release dut.u_axi_regs.bus_write;
    release dut.u_axi_regs.bus_chan;
    release dut.u_axi_regs.bus_addr;
    release dut.u_axi_regs.bus_wdata;
    release dut.u_axi_regs.kp;
    release dut.u_axi_regs.kp_shift;
    release dut.u_axi_regs.ki;
    release dut.u_axi_regs.ki_shift;
    release dut.u_axi_regs.kc;
    release dut.u_axi_regs.kc_shift;
    release dut.u_axi_regs.half_valid;
  endtask

  // The first flop of the synchronizer that drives the readers' ignore input keeps its old value
  // through its first edge after the assertion, as when the assertion just misses that edge.
  task automatic late_core_state();
    force dut.u_core_own_sync.stage1 = 1'b1;
    @(posedge dut.u_core_own_sync.clk);
    #0.1;
    release dut.u_core_own_sync.stage1;
  endtask

  task automatic late_cfg_state();
    force dut.u_core_cfg_sync.stage1 = 1'b1;
    @(posedge dut.u_core_cfg_sync.clk);
    #0.1;
    release dut.u_core_cfg_sync.stage1;
  endtask

  // one reset pulse of 60 ns, the specification's minimum, asserted at the given phase after a clk_cfg edge
  task automatic pulse(input bit core, input real phase, input bit spoil, input bit late);
    @(posedge clk_cfg);
    #(phase);
    if (core) begin
      rst_core_n = 1'b0;
    end else begin
      rst_cfg_n = 1'b0;
    end
    fork
      if (spoil && core) spoil_core();
      if (spoil && !core) spoil_cfg();
      if (late && core) late_core_state();
      if (late && !core) late_cfg_state();
    join_none
    #60.0;
    if (core) begin
      rst_core_n = 1'b1;
    end else begin
      rst_cfg_n = 1'b1;
    end
    repeat (12) @(posedge clk_cfg);
    wait fork;

    // the domain's own flops are back at their reset values
    if (core && (dut.u_recorder.words_sent !== 0 || dut.u_recorder.level !== 0 || dut.u_model_eval.half_active !== 0 || dut.u_model_eval.half_clear !== 0)) begin
      errors++;
      $display("ERROR: clk_core flops not cleared by the pulse at phase %.2f ns", phase);
    end
    if (!core && (dut.u_axi_regs.kp !== 0 || dut.u_axi_regs.ki !== 0 || dut.u_axi_regs.kc !== 0 || dut.u_axi_regs.half_valid !== 0 || dut.u_axi_regs.bus_req !== 0)) begin
      errors++;
      $display("ERROR: clk_cfg flops not cleared by the pulse at phase %.2f ns", phase);
    end
  endtask

  initial begin
    int errors_core;
    $timeformat(-9, 3, " ns", 12);
    checking = 1'b0;
    reading = 1'b0;
    errors = 0;
    changes_core = 0;
    changes_cfg = 0;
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
    axi_bready = 1'b1;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    rst_smp_n = 1'b0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    #200.0;
    rst_smp_n = 1'b1;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (20) @(posedge clk_cfg);

    for (int index = 0; index < PHASES; index++) begin
      deposit(index);
      checking = 1'b1;
      repeat (2) @(posedge clk_cfg);
      pulse(1'b1, 0.25 + 0.6 * index, 1'b0, 1'b0);
    end
    errors_core = errors;
    $display("phase: rst_core_n at %0d phases, %0d changes seen, %0d off their edge", PHASES, changes_core + changes_cfg, errors_core);

    for (int index = 0; index < PHASES; index++) begin
      deposit(index);
      checking = 1'b1;
      repeat (2) @(posedge clk_cfg);
      pulse(1'b0, 0.25 + 0.6 * index, 1'b0, 1'b0);
    end
    $display("phase: rst_cfg_n at %0d phases, %0d changes seen in all, %0d off their edge", PHASES, changes_core + changes_cfg, errors - errors_core);

    foreach (off_edge[name]) begin
      $display("phase: %s off its edge %0d times", name, off_edge[name]);
    end

    // same pulses with the sent flops unknown, the reading domain's reset state on time and late
    checking = 1'b0;
    reading = 1'b1;
    for (int core = 1; core >= 0; core--) begin
      for (int late = 0; late < 2; late++) begin
        for (int index = 0; index < PHASES; index++) begin
          deposit(index);
          repeat (2) @(posedge clk_cfg);
          pulse_kind = $sformatf("%s, reset state %s", core ? "rst_core_n" : "rst_cfg_n", late ? "late" : "on time");
          pulse_phase = 0.25 + 0.6 * index;
          pulse(core[0], pulse_phase, 1'b1, late[0]);
        end
      end
    end
    reading = 1'b0;
    $display("phase: unknown sent flops at %0d pulses, %0d reads checked (clk_core %0d, clk_cfg %0d), unknown while ignored (clk_core %0d, clk_cfg %0d), %0d unknown read",
             4 * PHASES, reads_core + reads_cfg, reads_core, reads_cfg, ignored_core, ignored_cfg, unknown_reads);
    foreach (unknown_count[key]) begin
      $display("phase: %s read unknown %0d times, first at %s", key, unknown_count[key], unknown_first[key]);
    end

    if (errors == 0 && changes_core > 0 && changes_cfg > 0 && unknown_reads == 0 && reads_core > 0 && reads_cfg > 0
        && ignored_core > 0 && ignored_cfg > 0) begin
      $display("PHASE PASS");
    end else begin
      $display("PHASE FAIL (%0d off-edge changes or uncleared flops, %0d unknown reads)", errors, unknown_reads);
    end
    $finish;
  end

endmodule
