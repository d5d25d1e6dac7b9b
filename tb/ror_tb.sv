`timescale 1ns / 1ps

module ror_tb;

  import ror_tb_pkg::*;

  localparam int MAX_CHANNELS = 13;
  localparam int DUMP_SAMPLES = 4092;
  localparam bit [31:0] FAST_CODE_RATE = 32'h4000_0000;
  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;

  // channel register words
  localparam int CTRL = 'h00;
  localparam int START_INDEX = 'h01;
  localparam int COMMAND = 'h02;
  localparam int CARRIER_RATE = 'h03;
  localparam int CODE_RATE = 'h04;
  localparam int OPEN_RATE = 'h05;
  localparam int CODE_NOMINAL = 'h06;
  localparam int LOOP_CTRL = 'h07;
  localparam int LOCK_CTRL = 'h08;
  localparam int POWER_MIN = 'h09;
  localparam int WINDOWS = 'h0A;
  localparam int STATUS = 'h10;
  localparam int EARLY_I = 'h11;
  localparam int PROMPT_I = 'h13;
  localparam int PROMPT_Q = 'h14;
  localparam int EPOCH_INDEX = 'h19;
  localparam int COUNTS = 'h1A;
  localparam int NBP = 'h1B;
  localparam int WBP = 'h1C;
  localparam int LOCK_STATUS = 'h1D;
  localparam int HANDOVER_INDEX = 'h1E;
  localparam int HANDOVER_PHASE = 'h1F;
  localparam int HANDOVER_STEP = 'h20;
  localparam int RING_STATUS = 'h21;
  localparam int RING_POP = 'h30;

  // global registers
  localparam bit [15:0] G_ID = 16'h0000;
  localparam bit [15:0] G_CONFIG = 16'h0004;
  localparam bit [15:0] G_STATUS = 16'h0008;
  localparam bit [15:0] G_PLL_KP = 16'h0010;
  localparam bit [15:0] G_PLL_KI = 16'h0014;
  localparam bit [15:0] G_DLL_KC = 16'h0018;
  localparam bit [15:0] G_MODEL_VALID = 16'h0020;
  localparam bit [15:0] G_MODEL_CLEAR = 16'h0024;
  localparam bit [15:0] G_MODEL_ACTIVE = 16'h0028;
  localparam bit [15:0] G_REC_LEVEL = 16'h0030;
  localparam bit [15:0] G_REC_WORDS = 16'h0034;
  localparam bit [15:0] MODEL_BASE = 16'h1000;

  // clocks and resets

  logic clk_smp = 0;
  logic clk_core = 0;
  logic clk_cfg = 0;
  logic scan_clk = 0;
  logic rst_smp_n = 1;
  logic rst_core_n = 1;
  logic rst_cfg_n = 1;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [8:0] scan_in = 0;
  wire  [8:0] scan_out;

  initial begin
    #0.7;
    forever #6.109 clk_smp = ~clk_smp;
  end

  // clk_cfg rises with every second rising edge of clk_core, in the same time step
  initial begin
    forever begin
      #4.716;
      clk_core = 1;
      clk_cfg = 1;
      #4.717;
      clk_core = 0;
      #4.716;
      clk_core = 1;
      clk_cfg = 0;
      #4.717;
      clk_core = 0;
    end
  end

`ifdef ROR_TB_CAPTURE
  // A capture stops scan_clk low and gives its single edge by hand. The test inputs are written only
  // in this build, because the simulator takes an input that the bench never writes as constant and
  // the other runs are then about 15% faster.
  bit scan_clk_free = 1;

  always #20
    if (scan_clk_free)
      scan_clk = ~scan_clk;
`else
  always #20 scan_clk = ~scan_clk;
`endif

  // design

  wire  [3:0]  smp_i;
  wire  [3:0]  smp_q;
  wire         rec_valid;
  wire  [31:0] rec_data;
  wire         rec_ready;
  wire  [15:0] axi_awaddr;
  wire         axi_awvalid;
  wire         axi_awready;
  wire  [31:0] axi_wdata;
  wire  [3:0]  axi_wstrb;
  wire         axi_wvalid;
  wire         axi_wready;
  wire  [1:0]  axi_bresp;
  wire         axi_bvalid;
  wire         axi_bready;
  wire  [15:0] axi_araddr;
  wire         axi_arvalid;
  wire         axi_arready;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;
  wire         axi_rvalid;
  wire         axi_rready;

  ror_top dut (
    .clk_smp     (clk_smp),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_ready   (rec_ready),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .scan_clk    (scan_clk),
    .rst_smp_n   (rst_smp_n),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  ror_tb_model u_model (
    .clk_smp   (clk_smp),
    .rst_smp_n (rst_smp_n),
    .smp_i     (smp_i),
    .smp_q     (smp_q)
  );

  ror_tb_axi u_axi (
    .clk_cfg     (clk_cfg),
    .rst_cfg_n   (rst_cfg_n),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready)
  );

  ror_tb_stream u_stream (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_ready  (rec_ready)
  );

  // errors

  int errors = 0;
  string test_name;
  int unsigned limit_us = 4000;
  int num_channels = 7;

  function automatic int total_errors();
    return errors + u_axi.errors + u_stream.errors;
  endfunction

  task automatic finish_run();
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", total_errors());
    $finish;
  endtask

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL: %s at %0t", text, $time);
    $error("%s", text);
  endfunction

  function automatic void note(string text);
    $display("bench: %s at %0d us", text, $time / 1000);
  endfunction

  function automatic void expect_equal(string what, bit [31:0] seen, bit [31:0] wanted);
    if (seen !== wanted)
      fail($sformatf("%s is 0x%08h, expected 0x%08h", what, seen, wanted));
  endfunction

  // the ready outputs stay low while the clk_cfg reset is asserted
  always @(negedge clk_cfg) begin
    if (!rst_cfg_n && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
      fail("axi ready or valid output high while rst_cfg_n is asserted");
  end

  // register access

  function automatic bit [15:0] chan_addr(int c, int word);
    return 16'h4000 + 16'(c) * 16'h0100 + 16'(word * 4);
  endfunction

  task automatic reg_write(bit [15:0] addr, bit [31:0] data, bit [1:0] wanted = OKAY);
    bit [1:0] resp;
    u_axi.write(addr, data, 4'hF, resp);
    if (resp != wanted)
      fail($sformatf("write of 0x%04h answered %0d, expected %0d", addr, resp, wanted));
  endtask

  task automatic reg_read(bit [15:0] addr, output bit [31:0] data, input bit [1:0] wanted = OKAY);
    bit [1:0] resp;
    u_axi.read(addr, data, resp);
    if (resp != wanted)
      fail($sformatf("read of 0x%04h answered %0d, expected %0d", addr, resp, wanted));
  endtask

  task automatic reg_check(bit [15:0] addr, bit [31:0] wanted, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (wanted & mask))
      fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h", addr, data, wanted));
  endtask

  task automatic chan_write(int c, int word, bit [31:0] value);
    reg_write(chan_addr(c, word), value);
    u_model.channel_write(c, word, value);
  endtask

  task automatic chan_read(int c, int word, output bit [31:0] value);
    reg_read(chan_addr(c, word), value);
  endtask

  // a write that must reach clk_smp or the lock test before the next epoch
  function automatic bit safe_now(int c);
    if (!u_model.running[c])
      return 1;
    return u_model.samples_to_epoch(c) >= 400 && (u_model.smp_index - u_model.last_epoch[c]) >= 60;
  endfunction

  localparam real SMP_PERIOD = 12.218;

  task automatic wait_safe(int c);
    while (!safe_now(c)) begin
      int unsigned ahead = u_model.samples_to_epoch(c);
      if (ahead < 400)
        #((ahead + 61) * SMP_PERIOD);
      else
        @(negedge clk_smp);
    end
  endtask

  task automatic safe_write(int c, int word, bit [31:0] value);
    wait_safe(c);
    chan_write(c, word, value);
  endtask

  task automatic wait_samples(int unsigned count);
    repeat (count) @(negedge clk_smp);
  endtask

  task automatic wait_dump(int c, int unsigned count);
    wait (u_model.dump_count[c] >= count);
  endtask

  task automatic wait_core(int unsigned count);
    repeat (count) @(posedge clk_core);
  endtask

  // resets, asserted with an edge so that the design's asynchronous clears act at once,
  // and each released away from its own clock edge

  task automatic release_all();
    #1;
    rst_cfg_n = 0;
    rst_core_n = 0;
    rst_smp_n = 0;
    #50;
    @(negedge clk_cfg);
    rst_cfg_n = 1;
    @(negedge clk_core);
    rst_core_n = 1;
    @(negedge clk_smp);
    rst_smp_n = 1;
    repeat (8) @(posedge clk_cfg);
  endtask

  // reset values and address decoding

  task automatic check_globals();
    bit [31:0] data;
    reg_check(G_ID, 32'h524F_5231);
    reg_read(G_CONFIG, data);
    num_channels = data[7:0];
    if (num_channels < 7 || num_channels > MAX_CHANNELS) begin
      fail($sformatf("CONFIG gives %0d channels", num_channels));
      num_channels = 7;
    end
    reg_check(G_STATUS, 0, 32'h3);
    reg_check(G_PLL_KP, 0);
    reg_check(G_PLL_KI, 0);
    reg_check(G_DLL_KC, 0);
    reg_check(G_MODEL_VALID, 0);
    reg_check(G_MODEL_ACTIVE, 0);
    reg_check(G_REC_LEVEL, 0, 32'h3FF);
    reg_check(G_REC_WORDS, 0);
  endtask

  task automatic check_decoding();
    bit [31:0] data;
    bit [1:0] resp;
    reg_read(16'h0100, data, SLVERR);
    expect_equal("read data of an unmapped address", data, 0);
    reg_read(16'h2000, data, SLVERR);
    expect_equal("read data of an unmapped address", data, 0);
    reg_read(16'h5000, data, SLVERR);
    expect_equal("read data of an unmapped address", data, 0);
    reg_write(16'h3000, 32'h1234_5678, SLVERR);
    reg_write(chan_addr(num_channels, CTRL), 32'h1, SLVERR);

    // a register write with a strobe low writes nothing
    u_axi.write(G_PLL_KP, 32'h0001_0203, 4'b0111, resp);
    expect_equal("response of a partial register write", resp, SLVERR);
    reg_check(G_PLL_KP, 0);
    reg_write(G_PLL_KP, 32'h001F_A5A5);
    reg_check(G_PLL_KP, 32'h001F_A5A5, 32'h001F_FFFF);
    reg_write(G_PLL_KP, 0);

    // the model SRAM honours byte strobes
    reg_write(MODEL_BASE + 16'h7FC, 32'h1122_3344);
    u_axi.write(MODEL_BASE + 16'h7FC, 32'hAABB_CCDD, 4'b0101, resp);
    expect_equal("response of a partial model write", resp, OKAY);
    reg_check(MODEL_BASE + 16'h7FC, 32'h11BB_33DD);
    reg_check(MODEL_BASE + 16'h7FF, 32'h11BB_33DD);
  endtask

  task automatic check_channel_resets(int c);
    reg_check(chan_addr(c, CTRL), 0);
    reg_check(chan_addr(c, START_INDEX), 0);
    reg_check(chan_addr(c, CARRIER_RATE), 0);
    reg_check(chan_addr(c, CODE_RATE), 0);
    reg_check(chan_addr(c, OPEN_RATE), 0);
    reg_check(chan_addr(c, CODE_NOMINAL), 0);
    reg_check(chan_addr(c, LOOP_CTRL), 0);
    reg_check(chan_addr(c, LOCK_CTRL), 32'h0002_0505);
    reg_check(chan_addr(c, POWER_MIN), 0);
    reg_check(chan_addr(c, WINDOWS), 32'h0000_8080);
    reg_check(chan_addr(c, STATUS), 0, 32'h000F_0000);
    reg_check(chan_addr(c, COUNTS), 0);
    reg_check(chan_addr(c, LOCK_STATUS), 0, 32'h0000_FFFF);
    reg_check(chan_addr(c, RING_STATUS), 0);
  endtask

  // record scoreboard

  typedef struct {
    bit          active;
    bit          any_start;
    bit          history_seen;
    bit          data_check;
    bit          type_open;
    bit   [15:0] next_index;
    bit    [7:0] dropped;
    bit          entry_pending;
    bit   [15:0] entry_index;
    int unsigned switch_next;
    bit   [31:0] phase_sum;
  } board_t;

  board_t board [16];
  bit     received [MAX_CHANNELS][bit [15:0]];
  bit     seen_in_session [MAX_CHANNELS][bit [15:0]];
  bit     vector_compare = 0;
  int     trace_channel = -1;
  bit     model_compare = 0;

  // per-channel phase bookkeeping for the handover check
  bit          phase_check [MAX_CHANNELS];
  bit   [31:0] phase_start [MAX_CHANNELS];
  bit   [31:0] phase_rate_cl [MAX_CHANNELS];
  bit   [31:0] phase_rate_ol [MAX_CHANNELS];
  int unsigned phase_checked = 0;

  bit   [31:0] record_words [$];

  // Channels 0 and 1 of the ring_pop run get the same samples, settings and start, so their rings
  // and records are the same word for word. Only channel 0 is read, and channel 1 gives its stream
  // as it is without the reads, in the same run and with no model of the ring's timing.
  localparam int POP_CHANNEL = 0;
  localparam int TWIN_CHANNEL = 1;

  bit          twin_capture = 0;
  bit   [31:0] twin_words [2][$];

  // channels of the closed-loop records, in stream order, while order_on is set
  bit          order_on = 0;
  int          record_order [$];

  function automatic int unsigned body_length(bit [31:0] header);
    return (header[27:26] >= 2) ? 3 : 1;
  endfunction

  function automatic void board_reset(int c, bit keep_dropped);
    bit [7:0] dropped = board[c].dropped;
    board[c] = '{default: 0};
    board[c].data_check = 1;
    board[c].any_start = 1;
    if (keep_dropped)
      board[c].dropped = dropped;
    board[c].switch_next = u_model.switch_count[c];
    if (c < MAX_CHANNELS)
      seen_in_session[c].delete();
  endfunction

  function automatic void board_start(int c, bit [15:0] index);
    board[c].active = 1;
    board[c].any_start = 0;
    board[c].history_seen = 0;
    board[c].type_open = 0;
    board[c].next_index = index;
    seen_in_session[c].delete();
  endfunction

  always @(posedge clk_core) begin
    while (u_stream.words.size() > 0) begin
      automatic bit [32:0] word = u_stream.words.pop_front();
      if (word[32]) begin
        record_words.delete();
        if (!vector_compare)
          for (int c = 0; c < 16; c++)
            board_reset(c, 0);
      end else begin
        record_words.push_back(word[31:0]);
        if (record_words.size() == 1 + body_length(record_words[0])) begin
          take_record();
          record_words.delete();
        end
      end
    end
  end

  function automatic void take_record();
    bit [31:0] header = record_words[0];
    int c = header[31:28];
    int kind = header[27:26];
    bit [15:0] index = header[15:0];
    bit [7:0] dropped_delta;
    bit [15:0] gap;

    if (header[25:24] != 0)
      fail($sformatf("record header 0x%08h has bits 25:24 set", header));
    if (c >= num_channels) begin
      fail($sformatf("record header 0x%08h names channel %0d", header, c));
      return;
    end
    if (twin_capture && (c == POP_CHANNEL || c == TWIN_CHANNEL))
      foreach (record_words[k])
        twin_words[c].push_back((k == 0) ? {4'h0, record_words[k][27:0]} : record_words[k]);
    if (c == trace_channel)
      $display("bench: channel %0d record 0x%08h 0x%08h at %0d us", c, header, record_words[1], $time / 1000);
    if (vector_compare) begin
      vector_record(c);
      return;
    end
    if (!model_compare)
      return;

    dropped_delta = header[23:16] - board[c].dropped;
    board[c].dropped = header[23:16];
    if (dropped_delta > 128)
      fail($sformatf("channel %0d dropped count went back from %0d to %0d", c, header[23:16] - dropped_delta, header[23:16]));

    if (order_on && kind == 0)
      record_order.push_back(c);
    if (kind >= 2) begin
      take_entry(c, kind, index);
      return;
    end

    received[c][index] = 1;
    if (board[c].data_check && !u_model.dump_done(c, index))
      fail($sformatf("channel %0d record %0d of a dump that has not happened", c, index));
    if (!board[c].active) begin
      if (!board[c].any_start && kind != 0)
        fail($sformatf("channel %0d drain starts with an open-loop record %0d", c, index));
      board_start(c, index);
      board[c].type_open = kind[0];
    end else begin
      gap = index - board[c].next_index;
      if (gap != 0) begin
        bit counted = gap < 16'h8000 && gap <= dropped_delta;
        bit new_session = (board[c].history_seen || board[c].any_start) && gap < 16'h8000 && kind == 0;
        if (new_session && !counted)
          board_start(c, index);
        else if (!counted)
          fail($sformatf("channel %0d record %0d follows record %0d (dropped count +%0d)",
                         c, index, board[c].next_index - 16'd1, dropped_delta));
      end
    end

    if (seen_in_session[c].exists(index))
      fail($sformatf("channel %0d record %0d sent twice", c, index));
    seen_in_session[c][index] = 1;
    if (board[c].entry_pending && index != board[c].entry_index)
      fail($sformatf("channel %0d switch entry gives dump index %0d, next record is %0d",
                     c, board[c].entry_index, index));
    board[c].entry_pending = 0;
    if (kind[0] != board[c].type_open && dropped_delta == 0)
      fail($sformatf("channel %0d record %0d has type %0d after a switch to %s loop", c, index, kind,
                     board[c].type_open ? "open" : "closed"));
    board[c].type_open = kind[0];
    if (board[c].data_check && u_model.certain[c]) begin
      if (record_words[1] !== u_model.dump_record[c][index])
        fail($sformatf("channel %0d record %0d holds 0x%08h, expected 0x%08h",
                       c, index, record_words[1], u_model.dump_record[c][index]));
    end
    board[c].next_index = index + 1;
  endfunction

  function automatic void take_entry(int c, int kind, bit [15:0] index);
    int found = -1;
    board[c].entry_pending = 1;
    board[c].entry_index = index;
    board[c].type_open = (kind == 2);
    if (!board[c].active)
      board_start(c, index);
    if (kind == 2)
      board[c].history_seen = 0;
    if (kind == 3 && (record_words[2] != 0 || record_words[3] != 0))
      fail($sformatf("channel %0d switch to closed loop carries 0x%08h 0x%08h", c, record_words[2], record_words[3]));
    if (!board[c].data_check || !u_model.certain[c])
      return;

    for (int k = board[c].switch_next; k < u_model.switch_count[c]; k++) begin
      if (found < 0 && u_model.switches[c][k].to_open == (kind == 2) && u_model.switches[c][k].epoch == record_words[1])
        found = k;
    end
    if (found < 0) begin
      string known = "";
      for (int k = 0; k < u_model.switch_count[c]; k++)
        known = {known, $sformatf(" %s@%0d(E %0d)", u_model.switches[c][k].to_open ? "open" : "closed",
                                  u_model.switches[c][k].dump, u_model.switches[c][k].epoch)};
      fail($sformatf("channel %0d switch entry type %0d with epoch index %0d matches no switch of the lock test;%s",
                     c, kind, record_words[1], known));
      return;
    end
    if (found != board[c].switch_next)
      fail($sformatf("channel %0d switch entry skipped %0d switches", c, found - board[c].switch_next));
    board[c].switch_next = found + 1;
    begin
      switch_t s = u_model.switches[c][found];
      if (kind == 2) begin
        expect_equal($sformatf("channel %0d switch entry dump index", c), 32'(index), 32'(s.entry));
        expect_equal($sformatf("channel %0d loaded phase", c), record_words[2], s.loaded);
        expect_equal($sformatf("channel %0d phase step", c), record_words[3], s.step);
        if (phase_check[c])
          check_phase(c, record_words[1], record_words[2], record_words[3]);
        for (int d = (s.dump + 1 > u_model.pre_window(c)) ? s.dump + 1 - u_model.pre_window(c) : 0; d <= int'(s.dump); d++)
          if (!received[c].exists(16'(d)))
            fail($sformatf("channel %0d loss at dump %0d: kept history lacks record %0d", c, s.dump, d));
      end else if (index != 16'(s.dump) && index != 16'(s.dump + 1)) begin
        fail($sformatf("channel %0d switch back decided by dump %0d gives dump index %0d", c, s.dump, index));
      end
    end
  endfunction

  // rebuild the open-loop phase from the stream and compare with the closed loop
  function automatic void check_phase(int c, bit [31:0] epoch, bit [31:0] loaded, bit [31:0] step);
    bit [31:0] elapsed = epoch + 32 - phase_start[c];
    bit [31:0] open_before = phase_rate_ol[c] * elapsed + board[c].phase_sum;
    bit [31:0] rebuilt = open_before + step;
    bit [31:0] closed = phase_rate_cl[c] * elapsed;
    bit [31:0] limit = 32'd42_949_673;
    if (rebuilt - closed > limit && closed - rebuilt > limit)
      fail($sformatf("channel %0d phase rebuilt from the stream is 0x%08h at the load, closed loop 0x%08h",
                     c, rebuilt, closed));
    if (loaded - closed > limit && closed - loaded > limit)
      fail($sformatf("channel %0d loaded phase 0x%08h, closed loop 0x%08h", c, loaded, closed));
    board[c].phase_sum += step;
    phase_checked++;
  endfunction

  // status poller

  bit poll_on = 0;
  bit poll_busy = 0;
  int unsigned poll_interval_us = 15;

  task automatic poll_loop();
    bit [31:0] status;
    bit [31:0] status_again;
    bit [31:0] epoch;
    bit [31:0] counts;
    bit [31:0] lock [5];
    int unsigned serial;
    bit lock_read;
    int unsigned polled_serial [MAX_CHANNELS];
    for (int c = 0; c < MAX_CHANNELS; c++)
      polled_serial[c] = 0;
    forever begin
      wait (poll_on);
      poll_busy = 1;
      for (int c = 0; c < num_channels && poll_on; c++) begin
        chan_read(c, STATUS, status);
        chan_read(c, EPOCH_INDEX, epoch);
        chan_read(c, COUNTS, counts);

        // the lock registers once for each dump, settled by the time the epoch index is read
        serial = u_model.dump_serial[c];
        lock_read = serial != polled_serial[c] && u_model.lock_known[c] && u_model.certain[c] && model_compare
                    && status[15:0] == 16'(u_model.last_dump_index[c]);
        if (lock_read) begin
          chan_read(c, PROMPT_I, lock[0]);
          chan_read(c, PROMPT_Q, lock[1]);
          chan_read(c, NBP, lock[2]);
          chan_read(c, WBP, lock[3]);
          chan_read(c, LOCK_STATUS, lock[4]);
        end
        chan_read(c, STATUS, status_again);
        if (status_again[18:17] == 0)
          board[c].history_seen = 1;
        if (counts[31:16] != 0)
          fail($sformatf("channel %0d COUNTS 0x%08h shows overruns or dump overflows", c, counts));
        if (status == status_again && u_model.dump_count[c] > 0 && u_model.certain[c] && model_compare
            && status[15:0] == 16'(u_model.last_dump_index[c])) begin
          expect_equal($sformatf("channel %0d EPOCH_INDEX of dump %0d", c, status[15:0]), epoch,
                       u_model.dump_epoch[c][status[15:0]]);
          if (lock_read && serial == u_model.dump_serial[c]) begin
            compare_lock(c, status[15:0], lock);
            polled_serial[c] = serial;
          end
        end
      end
      poll_busy = 0;
      #(poll_interval_us * 1000.0);
    end
  endtask

  // the lock detector's inputs and results for the last dump
  function automatic void compare_lock(int c, int unsigned d, bit [31:0] lock [5]);
    string dump = $sformatf("channel %0d dump %0d", c, d);
    expect_equal({dump, " PROMPT_I"}, lock[0], 32'(signed'(u_model.dump_corr[c][2])));
    expect_equal({dump, " PROMPT_Q"}, lock[1], 32'(signed'(u_model.dump_corr[c][3])));
    expect_equal({dump, " NBP"}, lock[2], u_model.nbp_register(c));
    expect_equal({dump, " WBP"}, lock[3], 32'(u_model.last_wbp[c]));
    expect_equal({dump, " LOCK_STATUS"}, lock[4] & 32'h1_FFFF, u_model.lock_status(c));
  endfunction

  task automatic poll_stop();
    poll_on = 0;
    while (poll_busy)
      @(posedge clk_cfg);
  endtask

  // checks of the dump registers against the model, in a quiet part of the dump

  task automatic check_dump_registers(int c);
    bit [31:0] status;
    bit [31:0] value;
    int unsigned d;
    wait_safe(c);
    d = u_model.last_dump_index[c];
    chan_read(c, STATUS, status);
    expect_equal($sformatf("channel %0d STATUS dump index", c), 32'(status[15:0]), 32'(16'(d)));
    expect_equal($sformatf("channel %0d STATUS open loop", c), 32'(status[16]), 32'(u_model.open_loop[c]));
    for (int k = 0; k < 8; k++) begin
      chan_read(c, EARLY_I + k, value);
      expect_equal($sformatf("channel %0d correlation word %0d of dump %0d", c, k, d), value,
                   32'(signed'(u_model.dump_corr[c][k])));
    end
    chan_read(c, EPOCH_INDEX, value);
    expect_equal($sformatf("channel %0d EPOCH_INDEX", c), value, u_model.dump_epoch[c][d]);
    chan_read(c, LOCK_STATUS, value);
    expect_equal($sformatf("channel %0d LOCK_STATUS of dump %0d", c, d), value & 32'h1_FFFF, u_model.lock_status(c));
    chan_read(c, NBP, value);
    expect_equal($sformatf("channel %0d NBP of dump %0d", c, d), value, u_model.nbp_register(c));
    chan_read(c, WBP, value);
    expect_equal($sformatf("channel %0d WBP of dump %0d", c, d), value, 32'(u_model.last_wbp[c]));
  endtask

  task automatic check_handover_registers(int c);
    switch_t s;
    bit [31:0] value;
    int last = -1;
    for (int k = 0; k < u_model.switch_count[c]; k++)
      if (u_model.switches[c][k].to_open)
        last = k;
    if (last < 0) begin
      fail($sformatf("channel %0d never lost lock", c));
      return;
    end
    s = u_model.switches[c][last];
    wait_dump(c, s.dump + 3);
    wait_safe(c);
    chan_read(c, HANDOVER_INDEX, value);
    expect_equal($sformatf("channel %0d HANDOVER_INDEX", c), value, s.epoch);
    chan_read(c, HANDOVER_PHASE, value);
    expect_equal($sformatf("channel %0d HANDOVER_PHASE", c), value, s.loaded);
    chan_read(c, HANDOVER_STEP, value);
    expect_equal($sformatf("channel %0d HANDOVER_STEP", c), value, s.step);
  endtask

  // channel set-up

  int unsigned channel_prn [MAX_CHANNELS];

  initial
    for (int c = 0; c < MAX_CHANNELS; c++)
      channel_prn[c] = c + 1;

  task automatic setup_channel(int c, bit [31:0] carrier, bit [31:0] open_rate, bit [31:0] loop,
                               bit [31:0] lock, bit [31:0] power, bit [31:0] windows);
    chan_write(c, CTRL, 32'h1 | (32'(channel_prn[c] % 32) << 8));
    chan_write(c, CODE_NOMINAL, FAST_CODE_RATE);
    chan_write(c, CODE_RATE, FAST_CODE_RATE);
    chan_write(c, CARRIER_RATE, carrier);
    chan_write(c, OPEN_RATE, open_rate);
    chan_write(c, LOOP_CTRL, loop);
    chan_write(c, LOCK_CTRL, lock);
    chan_write(c, POWER_MIN, power);
    chan_write(c, WINDOWS, windows);
  endtask

  task automatic start_channel(int c, bit [31:0] start);
    u_model.signal_on[c] = 1;
    u_model.signal_prn[c] = channel_prn[c];
    u_model.signal_start[c] = start;
    u_model.signal_gain_i[c] = 1;
    u_model.signal_gain_q[c] = c[0];
    chan_write(c, START_INDEX, start);
    chan_write(c, COMMAND, 32'h1);
  endtask

  task automatic check_shadows(int c, bit [31:0] carrier, bit [31:0] open_rate, bit [31:0] loop,
                               bit [31:0] lock, bit [31:0] power, bit [31:0] windows);
    reg_check(chan_addr(c, CTRL), 32'h1 | (32'(channel_prn[c] % 32) << 8), 32'h1F01);
    reg_check(chan_addr(c, CODE_NOMINAL), FAST_CODE_RATE);
    reg_check(chan_addr(c, CODE_RATE), FAST_CODE_RATE);
    reg_check(chan_addr(c, CARRIER_RATE), carrier);
    reg_check(chan_addr(c, OPEN_RATE), open_rate);
    reg_check(chan_addr(c, LOOP_CTRL), loop, 32'h3);
    reg_check(chan_addr(c, LOCK_CTRL), lock, 32'hF_FFFF);
    reg_check(chan_addr(c, POWER_MIN), power);
    reg_check(chan_addr(c, WINDOWS), windows, 32'hFFFF);
  endtask

  function automatic bit [31:0] next_start(int unsigned margin);
    return u_model.smp_index + margin;
  endfunction

  task automatic drain_stream(int unsigned quiet_cycles, int unsigned limit_cycles);
    longint unsigned last = u_stream.word_count;
    int unsigned quiet = 0;
    int unsigned spent = 0;
    while (quiet < quiet_cycles && spent < limit_cycles) begin
      @(posedge clk_core);
      spent++;
      if (u_stream.word_count != last || rec_valid) begin
        last = u_stream.word_count;
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    if (spent >= limit_cycles)
      fail("the record stream did not go idle");
  endtask

  task automatic sum_counts(output int unsigned dropped);
    bit [31:0] counts;
    dropped = 0;
    for (int c = 0; c < num_channels; c++) begin
      chan_read(c, COUNTS, counts);
      dropped += counts[15:0];
      if (counts[31:16] != 0)
        fail($sformatf("channel %0d COUNTS 0x%08h shows overruns or dump overflows", c, counts));
    end
  endtask

  task automatic stop_all();
    for (int c = 0; c < num_channels; c++)
      if (u_model.running[c])
        safe_write(c, COMMAND, 32'h2);
  endtask

  task automatic check_all_switches_streamed(int c);
    if (u_model.certain[c] && board[c].switch_next != u_model.switch_count[c])
      fail($sformatf("channel %0d: %0d of %0d switches reached the stream", c,
                     board[c].switch_next, u_model.switch_count[c]));
  endtask

  // every rw register of every channel, each with its own value, so that a write reaching
  // the wrong register shows in another one
  localparam int RW_WORDS [10] = '{CTRL, START_INDEX, CARRIER_RATE, CODE_RATE, OPEN_RATE, CODE_NOMINAL,
                                   LOOP_CTRL, LOCK_CTRL, POWER_MIN, WINDOWS};

  function automatic bit [31:0] rw_mask(int word);
    case (word)
      CTRL: return 32'h0000_1F01;
      LOOP_CTRL: return 32'h0000_0003;
      LOCK_CTRL: return 32'h000F_FFFF;
      WINDOWS: return 32'h0000_FFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic bit [31:0] rw_pattern(int c, int k);
    bit [31:0] value = 32'h9E37_79B9 * 32'(c * 16 + k + 1);
    value = value ^ (value >> 13);
    if (RW_WORDS[k] == CTRL)
      value[0] = 0;
    return value & rw_mask(RW_WORDS[k]);
  endfunction

  task automatic sweep_registers();
    for (int c = 0; c < num_channels; c++)
      for (int k = 0; k < 10; k++)
        chan_write(c, RW_WORDS[k], rw_pattern(c, k));
    for (int c = 0; c < num_channels; c++)
      for (int k = 0; k < 10; k++)
        reg_check(chan_addr(c, RW_WORDS[k]), rw_pattern(c, k), rw_mask(RW_WORDS[k]));
  endtask

  // sustained workload: tracking, then every ring drained under backpressure

  // signal levels of the workload's channels, which keep |Q16| well below |I16| for the phase test
  localparam int WORKLOAD_GAIN_I [7] = '{1, 2, 3, 1, 2, 3, 2};
  localparam int WORKLOAD_GAIN_Q [7] = '{0, 2, 1, 1, 0, 2, 1};

  task automatic test_workload();
    bit [31:0] start;
    bit [31:0] status;
    bit [31:0] epoch_from [MAX_CHANNELS];
    bit [31:0] epoch_to [MAX_CHANNELS];
    bit [15:0] dump_from [MAX_CHANNELS];
    bit [15:0] dump_to [MAX_CHANNELS];
    longint unsigned samples;
    longint unsigned channel_cycles;
    longint unsigned core_from;
    int unsigned missing;
    int unsigned dropped;

    check_channel_resets(0);
    check_channel_resets(num_channels - 1);
    check_decoding();
    sweep_registers();
    core_from = u_stream.cycles;

    for (int c = 0; c < num_channels; c++) begin
      channel_prn[c] = (4 * c + 1) % 32 + 1;
      setup_channel(c, 0, 32'h0001_0000 * (c + 1), 32'h3, 32'h0002_0302, 0, 32'h0404);
    end
    for (int c = 0; c < num_channels; c++)
      check_shadows(c, 0, 32'h0001_0000 * (c + 1), 32'h3, 32'h0002_0302, 0, 32'h0404);
    start = next_start(800);
    for (int c = 0; c < num_channels; c++) begin
      start_channel(c, start + c * 171);
      u_model.signal_gain_i[c] = WORKLOAD_GAIN_I[c % 7];
      u_model.signal_gain_q[c] = WORKLOAD_GAIN_Q[c % 7];
      reg_check(chan_addr(c, START_INDEX), start + c * 171);
    end

    // the lock detector of every channel at its first dump, which fails, and the next
    for (int d = 1; d <= 2; d++)
      for (int c = 0; c < num_channels; c++) begin
        wait_dump(c, d);
        check_dump_registers(c);
      end

    // From the second dump on every dump of a channel holds the same samples, so a threshold of
    // 2 (I16^2 + Q16^2) leaves NBP - WBP - POWER_MIN at exactly 0, and one more fails the test.
    for (int c = 0; c < num_channels; c++)
      safe_write(c, POWER_MIN, 32'(2 * (u_model.previous_i[c] * u_model.previous_i[c]
                                         + u_model.previous_q[c] * u_model.previous_q[c])));
    for (int c = 0; c < num_channels; c++) begin
      wait_dump(c, 3);
      check_dump_registers(c);
      if (!u_model.last_pass[c] || u_model.last_nbp[c] - u_model.last_wbp[c] != longint'(signed'(u_model.power_min[c])))
        fail($sformatf("workload: channel %0d dump 2 is not a pass at the POWER_MIN threshold", c));
      safe_write(c, POWER_MIN, u_model.power_min[c] + 1);
    end
    // The lock test then fails everywhere, so every ring drains. Even channels lose lock a dump
    // ahead of the odd ones, so that the recorder takes the odd channels' index markers between
    // two open-loop records of an even channel.
    for (int c = 0; c < num_channels; c++) begin
      wait_dump(c, 4);
      check_dump_registers(c);
      if (u_model.last_pass[c])
        fail($sformatf("workload: channel %0d dump 3 passed one above the POWER_MIN threshold", c));
      safe_write(c, POWER_MIN, c[0] ? u_model.power_min[c] - 1 : 32'h7FFF_FFFF);
    end
    note("channels tracking");
    for (int c = 0; c < num_channels; c++)
      if (u_model.switch_count[c] != 0)
        fail($sformatf("workload: channel %0d lost lock while tracking", c));
    u_stream.ready_percent = 45;
    for (int c = 1; c < num_channels; c += 2) begin
      wait_dump(c, 5);
      safe_write(c, LOCK_CTRL, 32'h0002_0301);
      safe_write(c, POWER_MIN, 32'h7FFF_FFFF);
    end
    poll_on = 1;
    for (int c = 0; c < num_channels; c++)
      wait (u_model.open_loop[c]);
    wait_dump(num_channels - 1, u_model.dump_count[num_channels - 1] + 1);
    note("channels in open loop, measuring");

    poll_stop();
    for (int c = 0; c < num_channels; c++) begin
      wait_safe(c);
      chan_read(c, STATUS, status);
      dump_from[c] = status[15:0];
      chan_read(c, EPOCH_INDEX, epoch_from[c]);
    end
    poll_on = 1;
    wait_dump(num_channels - 1, u_model.dump_count[num_channels - 1] + 5);
    poll_stop();
    for (int c = 0; c < num_channels; c++) begin
      wait_safe(c);
      chan_read(c, STATUS, status);
      dump_to[c] = status[15:0];
      chan_read(c, EPOCH_INDEX, epoch_to[c]);
      expect_equal($sformatf("channel %0d EPOCH_INDEX", c), epoch_to[c], u_model.dump_epoch[c][dump_to[c]]);
    end

    stop_all();
    u_stream.ready_percent = 100;
    drain_stream(1000, 100000);
    sum_counts(dropped);

    samples = 0;
    channel_cycles = 0;
    missing = 0;
    for (int c = 0; c < num_channels; c++) begin
      channel_cycles += epoch_to[c] - epoch_from[c];
      for (bit [15:0] d = dump_from[c] + 1; d != dump_to[c] + 1; d++) begin
        if (received[c].exists(d))
          samples += DUMP_SAMPLES;
        else
          missing++;
      end
      check_all_switches_streamed(c);
    end
    if (channel_cycles == 0) begin
      fail("workload: empty measuring window");
      channel_cycles = 1;
    end
    if (missing > dropped)
      dropped = missing;
    $display("workload: %0d channels, %0d samples integrated in %0d channel-cycles, %0d stream words",
             num_channels, samples, channel_cycles, u_stream.word_count);
    $display("FIGURE sample_rate_permille %0d", (samples * 1000) / channel_cycles);
    $display("FIGURE records_dropped %0d", dropped);
    $display("FIGURE cycles %0d", u_stream.cycles - core_from);
    if (samples * 1000 / channel_cycles != 1000)
      fail("workload: not every sample reached a recorded dump");
    if (dropped != 0)
      fail("workload: records were dropped");
  endtask

  // loss of lock, handover and reacquisition, twice on every channel

  task automatic test_handover();
    bit [31:0] start;
    bit [31:0] open_rate [MAX_CHANNELS];
    int unsigned pre_window = 2;
    int unsigned post_window = 2;
    switch_t s;

    check_channel_resets(0);
    check_decoding();
    for (int c = 0; c < num_channels; c++) begin
      real offset = 0.5 + 0.03 * c;
      open_rate[c] = 32'(longint'(offset * 4294967296.0 / (3.5 * DUMP_SAMPLES + 32.0)));
      setup_channel(c, 0, open_rate[c], 0, 32'h0002_0102, 100, {16'h0, 8'(post_window), 8'(pre_window)});
    end
    check_shadows(0, 0, open_rate[0], 0, 32'h0002_0102, 100, 32'h0202);

    // two-dump fades from dumps 2 and 9; lock is lost in the fade and regained within two dumps after it
    start = next_start(800);
    for (int c = 0; c < num_channels; c++) begin
      bit [31:0] s_c = start + c * 171;
      phase_check[c] = 1;
      phase_start[c] = s_c;
      phase_rate_cl[c] = 0;
      phase_rate_ol[c] = open_rate[c];
      u_model.fade_from[c][0] = s_c + 2 * DUMP_SAMPLES;
      u_model.fade_to[c][0] = s_c + 4 * DUMP_SAMPLES;
      u_model.fade_from[c][1] = s_c + 9 * DUMP_SAMPLES;
      u_model.fade_to[c][1] = s_c + 11 * DUMP_SAMPLES;
      start_channel(c, s_c);
    end
    u_stream.ready_percent = 70;
    poll_on = 1;

    // the first dump always fails, so a single failing dump declares loss only from the second on
    for (int c = 0; c < num_channels; c++) begin
      wait_dump(c, 1);
      safe_write(c, LOCK_CTRL, 32'h0002_0101);
    end

    // the lock detector of one channel, dump by dump through the first fade
    for (int d = 2; d <= 5; d++) begin
      wait_dump(0, d);
      check_dump_registers(0);
    end

    wait_dump(num_channels - 1, 7);
    note("first handover done");
    poll_stop();
    for (int c = 0; c < num_channels; c++)
      check_handover_registers(c);
    check_dump_registers(0);

    // back in history mode once the post window has passed and the ring is empty
    for (int c = 0; c < num_channels; c++) begin
      bit [31:0] status;
      int back = -1;
      for (int k = 0; k < u_model.switch_count[c]; k++)
        if (back < 0 && !u_model.switches[c][k].to_open)
          back = u_model.switches[c][k].dump;
      if (back < 0 || back + post_window + 1 >= 9)
        continue;
      wait_dump(c, back + post_window + 2);
      wait_safe(c);
      chan_read(c, STATUS, status);
      if (status[18:17] != 0)
        fail($sformatf("channel %0d ring in mode %0d two dumps after its post window", c, status[18:17]));
    end
    poll_on = 1;

    wait_dump(num_channels - 1, 15);
    note("second handover done");
    poll_stop();
    for (int c = 0; c < num_channels; c++)
      check_handover_registers(c);
    check_dump_registers(num_channels - 1);
    stop_all();
    u_stream.ready_percent = 100;
    drain_stream(1000, 100000);

    for (int c = 0; c < num_channels; c++) begin
      int losses = 0;
      int returns = 0;
      for (int k = 0; k < u_model.switch_count[c]; k++) begin
        s = u_model.switches[c][k];
        if (s.to_open) begin
          losses++;
        end else begin
          returns++;
        end
      end
      if (losses < 2 || returns < 2)
        fail($sformatf("handover: channel %0d saw %0d losses and %0d reacquisitions, expected two each",
                       c, losses, returns));
      check_all_switches_streamed(c);
    end
    if (phase_checked < 2 * num_channels)
      fail($sformatf("handover: only %0d phase checks", phase_checked));
  endtask

  // resets of one domain at a time in mid-traffic

  task automatic configure_for_resets(int c, bit drain);
    setup_channel(c, 0, 32'h0002_0000 * (c + 1), 32'h3, drain ? 32'h0002_0101 : 32'h0002_0303,
                  drain ? 32'h7FFF_FFFF : 0, 32'h0201);
  endtask

  task automatic start_all_for_resets();
    bit [31:0] start;
    for (int c = 0; c < num_channels; c++)
      configure_for_resets(c, c % 2 == 0);
    start = next_start(800);
    for (int c = 0; c < num_channels; c++)
      start_channel(c, start + c * 171);
  endtask

  // rst_smp_n alone, a dump of the reference channel and a rate write in flight
  task automatic smp_reset_event(int unsigned reference, int unsigned parity);
    bit [31:0] status;
    bit [31:0] held [MAX_CHANNELS];
    int unsigned target = u_model.dump_count[reference] + 1;
    if (target % 2 != parity)
      target++;

    wait_dump(reference, target);
    fork
      reg_write(chan_addr(reference, OPEN_RATE), u_model.open_shadow[reference]);
    join_none
    poll_stop();
    wait_samples(10);
    rst_smp_n = 0;
    note($sformatf("rst_smp_n asserted after %0d dumps of channel %0d", target, reference));
    for (int c = 0; c < num_channels; c++)
      held[c] = u_model.last_dump_index[c];
    repeat (4) @(posedge clk_cfg);
    reg_check(G_STATUS, 32'h2, 32'h2);

    // writes made during the reset are sent after the release
    for (int c = 1; c < num_channels; c += 2) begin
      configure_for_resets(c, 0);
      u_model.signal_start[c] = 32'd500 + c * 171;
      chan_write(c, START_INDEX, 32'd500 + c * 171);
      chan_write(c, COMMAND, 32'h1);
    end
    @(negedge clk_smp);
    rst_smp_n = 1;
    repeat (6) @(posedge clk_cfg);
    reg_check(G_STATUS, 32'h0, 32'h2);
    poll_on = 1;

    // the stopped channels make no further dump
    #((DUMP_SAMPLES + 300) * SMP_PERIOD);
    poll_stop();
    for (int c = 0; c < num_channels; c += 2) begin
      chan_read(c, STATUS, status);
      if (status[15:0] != 16'(held[c]) && status[15:0] != 16'(held[c] - 1))
        fail($sformatf("channel %0d shows dump %0d after rst_smp_n, the last before it was %0d",
                       c, status[15:0], held[c]));
    end
    check_dump_registers(reference);
    poll_on = 1;
  endtask

  // rst_core_n alone, with a record held on the stream, drains, a dump and a write in flight
  task automatic core_reset_event(int unsigned reference, int unsigned parity);
    bit [31:0] data;
    bit [31:0] status;
    int unsigned target;
    int unsigned waited;

    u_stream.stall = 1;
    target = u_model.dump_count[reference] + 1;
    if (target % 2 != parity)
      target++;
    wait_dump(reference, target);
    poll_stop();
    if (!rec_valid)
      fail("resets: no stream record in flight before rst_core_n");
    fork
      begin
        bit [1:0] in_flight;
        u_axi.write(chan_addr(reference, CODE_NOMINAL), FAST_CODE_RATE, 4'hF, in_flight);
        if (in_flight != OKAY && in_flight != SLVERR)
          fail($sformatf("channel write in flight at rst_core_n answered %0d", in_flight));
      end
    join_none
    wait_core(6);
    rst_core_n = 0;
    note($sformatf("rst_core_n asserted after %0d dumps of channel %0d", target, reference));

    // channel space answers SLVERR, the rest stays accessible
    waited = 0;
    do begin
      reg_read(G_STATUS, data);
      waited++;
    end while (!data[0] && waited < 20);
    if (!data[0])
      fail("STATUS never showed the clk_core reset");
    reg_read(chan_addr(0, CTRL), data, SLVERR);
    reg_write(chan_addr(1, POWER_MIN), 32'h5, SLVERR);
    reg_check(G_ID, 32'h524F_5231);
    reg_write(MODEL_BASE + 16'h1F0, 32'hCAFE_0001);
    reg_check(MODEL_BASE + 16'h1F0, 32'hCAFE_0001);
    u_stream.stall = 0;
    u_stream.ready_percent = 100;
    for (int c = 0; c < num_channels; c++)
      u_model.reset_core(c);

    // release two samples before an epoch of the reference, so its dump follows at once
    while (u_model.samples_to_epoch(reference) > 40)
      #(SMP_PERIOD * 20);
    while (u_model.samples_to_epoch(reference) != 2)
      @(negedge clk_smp);
    @(negedge clk_core);
    rst_core_n = 1;
    target = u_model.dump_count[reference];
    do begin
      reg_read(G_STATUS, data);
    end while (data[0]);
    reg_write(chan_addr(reference, WINDOWS), 32'h0201);
    reg_check(chan_addr(reference, WINDOWS), 32'h0201, 32'hFFFF);
    reg_check(chan_addr(reference, LOCK_CTRL), 32'h0002_0505);
    reg_check(chan_addr(reference, CTRL), 0);
    reg_check(chan_addr(reference, POWER_MIN), 0);
    wait_dump(reference, target + 1);
    wait_safe(reference);
    chan_read(reference, STATUS, status);
    expect_equal("dump index after rst_core_n", 32'(status[15:0]), 32'(16'(u_model.last_dump_index[reference])));
    if (status[18:17] != 0)
      fail("ring not in history mode after rst_core_n");

    for (int c = 0; c < num_channels; c++)
      chan_write(c, COMMAND, 32'h2);
    start_all_for_resets();
    poll_on = 1;
  endtask

  // rst_cfg_n alone while the channels run and drain, a write in flight
  task automatic cfg_reset_event();
    bit [1:0] resp;
    int unsigned edges = 0;
    reg_write(G_PLL_KI, 32'h0003_0000);
    reg_write(G_MODEL_VALID, 32'h0);
    poll_stop();
    fork
      u_axi.write(G_DLL_KC, 32'h0002_0000, 4'hF, resp);
    join_none
    @(posedge clk_cfg);
    #3;
    rst_cfg_n = 0;
    note("rst_cfg_n asserted");
    repeat (6) @(posedge clk_cfg);
    #2;
    rst_cfg_n = 1;

    // a write presented for the first clk_cfg edge after the synchronizer releases
    @(posedge clk_cfg);
    @(posedge clk_cfg);
    #1;
    force axi_awaddr = G_PLL_KP;
    force axi_wdata = 32'h0000_0042;
    force axi_wstrb = 4'hF;
    force axi_awvalid = 1;
    force axi_wvalid = 1;
    force axi_bready = 1;
    while (!(axi_awready && axi_wready) && edges < 8) begin
      @(negedge clk_cfg);
      if (!(axi_awready && axi_wready)) begin
        @(posedge clk_cfg);
        #1;
      end
      edges++;
    end
    if (!(axi_awready && axi_wready))
      fail("the first write after rst_cfg_n was not accepted");
    @(posedge clk_cfg);
    #1;
    force axi_awvalid = 0;
    force axi_wvalid = 0;
    edges = 0;
    @(negedge clk_cfg);
    while (!axi_bvalid && edges < 50) begin
      @(negedge clk_cfg);
      edges++;
    end
    if (!axi_bvalid || axi_bresp != OKAY)
      fail("the first write after rst_cfg_n did not complete with OKAY");
    @(posedge clk_cfg);
    #1;
    release axi_awaddr;
    release axi_wdata;
    release axi_wstrb;
    release axi_awvalid;
    release axi_wvalid;
    release axi_bready;
    reg_check(G_PLL_KP, 32'h0000_0042);
    reg_check(G_PLL_KI, 0);
    reg_check(G_DLL_KC, 0);
    reg_check(G_MODEL_VALID, 0);
    reg_write(G_PLL_KP, 0);
    poll_on = 1;
  endtask

  task automatic test_resets();
    for (int c = 0; c < num_channels; c++)
      check_channel_resets(c);
    check_decoding();

    // even channels drain from their first dump, odd channels track
    start_all_for_resets();
    check_shadows(1, 0, 32'h0004_0000, 32'h3, 32'h0002_0303, 0, 32'h0201);
    u_stream.ready_percent = 50;
    poll_on = 1;
    wait_dump(1, 2);

    // odd counts: rst_smp_n, then rst_core_n
    u_stream.stall = 1;
    smp_reset_event(1, 1);
    core_reset_event(1, 1);
    wait_dump(1, 1);

    // even counts
    u_stream.stall = 1;
    smp_reset_event(1, 0);
    core_reset_event(1, 0);
    wait_dump(0, 1);

    cfg_reset_event();
    wait_dump(0, 3);
    poll_stop();
    stop_all();
    u_stream.ready_percent = 100;
    drain_stream(1000, 100000);
    for (int c = 0; c < num_channels; c += 2)
      check_all_switches_streamed(c);
  endtask

  // requests that meet

  task automatic test_collide();
    bit [31:0] start;
    bit [31:0] status;
    int unsigned model_channel = 3;
    bit [31:0] half0 [4] = '{32'h0003_0003, 32'h0003_0000, 32'h0000_0400, 32'h0000_0010};
    bit [31:0] half1 [4] = '{32'h0003_0006, 32'hFFF0_0000, 32'hFFFF_F000, 32'h0000_0000};
    bit [31:0] own_half [4];
    bit [31:0] own_valid = 0;
    bit [31:0] own_pairs = 0;

    check_channel_resets(0);
    check_decoding();

    // valid flags: a set, a write of zero that leaves them, and a clear
    reg_write(G_MODEL_VALID, 32'h0000_0C00);
    reg_write(G_MODEL_VALID, 32'h0000_0000);
    reg_check(G_MODEL_VALID, 32'h0000_0C00);
    reg_write(G_MODEL_CLEAR, 32'h0000_0400);
    reg_check(G_MODEL_VALID, 32'h0000_0800);
    reg_write(G_MODEL_CLEAR, 32'h0000_0800);
    reg_check(G_MODEL_VALID, 0);

    for (int c = 0; c < num_channels; c++)
      setup_channel(c, 0, 32'h0000_8000 * (c + 1), (c == 1 || c == model_channel) ? 32'h2 : 32'h3,
                    32'h0002_0102, 0, 32'h0420);

    // the first model half of one channel is valid from the start, the second follows it
    for (int w = 0; w < 4; w++) begin
      reg_write(MODEL_BASE + 16'((32 * model_channel + w) * 4), half0[w]);
      reg_write(MODEL_BASE + 16'((32 * model_channel + 16 + w) * 4), half1[w]);
      u_model.model_words[model_channel][0][w] = half0[w];
      u_model.model_words[model_channel][1][w] = half1[w];
    end
    reg_write(G_MODEL_VALID, 32'h1 << (2 * model_channel));
    u_model.half_valid[model_channel][0] = 1;

    // a half of its own on every other channel
    for (int c = 0; c < num_channels; c++) begin
      if (c == model_channel)
        continue;

      // odd channels start at target 4, so their first rate rests on the segment copy's start and
      // length, and channel 1 keeps the rate that it is given below until then
      own_half[0] = {16'(12 + c), 16'(2 + 2 * (c % 2))};
      own_half[1] = 32'h0001_1000 * 32'(c + 5);
      own_half[2] = 32'h0000_0300 * 32'(c + 1);
      own_half[3] = 32'h0000_0020 + 32'h0000_0004 * 32'(c);
      for (int w = 0; w < 4; w++) begin
        reg_write(MODEL_BASE + 16'((32 * c + w) * 4), own_half[w]);
        u_model.model_words[c][0][w] = own_half[w];
      end
      u_model.half_valid[c][0] = 1;
      own_valid |= 32'h1 << (2 * c);
      own_pairs |= 32'h3 << (2 * c);
    end
    reg_write(G_MODEL_VALID, own_valid);

    // every channel dumps in the same cycle
    start = next_start(800);
    for (int c = 0; c < num_channels; c++)
      start_channel(c, start);
    u_stream.ready_percent = 40;
    poll_on = 1;

    for (int d = 1; d <= 8; d++) begin
      wait_dump(0, d);
      #(3400 * SMP_PERIOD);
      poll_stop();

      // every dump served by the loop engine before the next epoch
      for (int c = 0; c < num_channels; c++) begin
        chan_read(c, STATUS, status);
        expect_equal($sformatf("channel %0d dump index", c), 32'(status[15:0]), 32'(d - 1));
        if (status[19])
          fail($sformatf("channel %0d dump %0d still unacknowledged", c, d - 1));
      end
      if (d <= 7)
        reg_check(chan_addr(model_channel, OPEN_RATE), u_model.open_shadow[model_channel]);
      for (int c = 0; c < num_channels; c++)
        if (c != model_channel)
          reg_check(chan_addr(c, OPEN_RATE), u_model.open_shadow[c]);

      if (d == 1) begin
        // two rate writes each to one channel in quick succession, the later ones win
        wait_safe(1);
        chan_write(1, CARRIER_RATE, 32'h0001_2345);
        chan_write(1, OPEN_RATE, 32'h0000_9999);
        chan_write(1, CARRIER_RATE, 32'h0000_0777);
        chan_write(1, OPEN_RATE, 32'h0000_5555);
        reg_check(chan_addr(1, CARRIER_RATE), 32'h0000_0777);

        // a write to the active half changes nothing until that half is activated again
        reg_write(MODEL_BASE + 16'((32 * model_channel + 1) * 4), 32'h7777_0000);
        reg_write(MODEL_BASE + 16'((32 * model_channel + 2) * 4), 32'h0001_0000);
        u_model.model_words[model_channel][0][1] = 32'h7777_0000;
        u_model.model_words[model_channel][0][2] = 32'h0001_0000;
        reg_write(G_MODEL_VALID, 32'h2 << (2 * model_channel));
        u_model.half_valid[model_channel][1] = 1;
      end
      if (d == 3) begin
        check_dump_registers(1);
        check_dump_registers(num_channels - 1);
        for (int c = 0; c < num_channels; c++)
          safe_write(c, POWER_MIN, 32'h7FFF_FFFF);
      end
      if (d == 6) begin
        reg_check(G_MODEL_VALID, 32'h2 << (2 * model_channel), 32'h3 << (2 * model_channel));
        reg_check(G_MODEL_ACTIVE, 32'h2 << (2 * model_channel), 32'h3 << (2 * model_channel));
        reg_check(G_MODEL_VALID, own_valid, own_pairs);
        reg_check(G_MODEL_ACTIVE, own_valid, own_pairs);
      end
      poll_on = 1;
    end
    poll_stop();
    stop_all();
    u_stream.ready_percent = 100;
    drain_stream(1000, 100000);
    for (int c = 0; c < num_channels; c++)
      check_all_switches_streamed(c);
    if (u_model.half_active[model_channel] != 1)
      fail("collide: the model evaluator never swapped halves");
  endtask

  // a long stall while every channel switches at every dump

  task automatic test_stall();
    bit [31:0] start;
    bit [31:0] level;
    bit [31:0] status;
    int unsigned stall_dumps;
    int unsigned post_window = 1;
    int unsigned held_past_window;

    // a switching channel writes six stream words a dump, enough to fill the staging FIFO
    stall_dumps = 4 + (560 - 8 * num_channels + 6 * num_channels - 1) / (6 * num_channels);
    check_channel_resets(0);
    check_decoding();
    for (int c = 0; c < num_channels; c++)
      setup_channel(c, 0, 32'h0000_4000 * (c + 1), 0, 32'h0002_0101, 100, {16'h0, 8'(post_window), 8'd16});

    start = next_start(800);
    u_stream.stall = 1;
    for (int c = 0; c < num_channels; c++)
      start_channel(c, start + c * 171);
    poll_on = 1;

    // the lock test fails and passes on alternate dumps, so every dump switches
    for (int d = 1; d + 2 < int'(stall_dumps); d++) begin
      for (int c = 0; c < num_channels; c++) begin
        wait_dump(c, d);
        safe_write(c, POWER_MIN, (d % 2 == 1) ? 32'h7FFF_FFFF : 32'd100);
      end
    end
    for (int c = 0; c < num_channels; c++)
      safe_write(c, POWER_MIN, 32'd100);

    wait_dump(num_channels - 1, stall_dumps);
    poll_stop();
    reg_read(G_REC_LEVEL, level);
    begin
      string rings = "";
      for (int c = 0; c < num_channels; c++) begin
        chan_read(c, RING_STATUS, status);
        rings = {rings, $sformatf(" %0d/%0d", status[8:0], u_model.switch_count[c])};
      end
      note($sformatf("end of the stall, staging FIFO at %0d words, ring words/switches%s", level[9:0], rings));
    end
    if (level[9:0] < 448)
      fail($sformatf("stall: staging FIFO holds only %0d words at the end of the stall", level[9:0]));

    // a ring past its post window keeps draining while it holds records
    held_past_window = 0;
    for (int c = 0; c < num_channels; c++) begin
      int unsigned last = u_model.switch_count[c] - 1;
      chan_read(c, STATUS, status);
      if (u_model.switch_count[c] > 0 && !u_model.switches[c][last].to_open
          && status[15:0] > u_model.switches[c][last].dump + post_window
          && board[c].next_index <= status[15:0]) begin
        held_past_window++;
        if (status[18:17] != 2)
          fail($sformatf("stall: channel %0d in ring mode %0d (open loop %0d) with records %0d to %0d undrained, switch back at dump %0d",
                         c, status[18:17], status[16], board[c].next_index, status[15:0], u_model.switches[c][last].dump));
      end
    end
    note($sformatf("%0d rings held records past their post window", held_past_window));
    if (held_past_window == 0)
      fail("stall: no ring was held past its post window");
    u_stream.stall = 0;
    u_stream.ready_percent = 100;
    poll_on = 1;

    wait_dump(num_channels - 1, stall_dumps + 3);
    poll_stop();
    drain_stream(1000, 100000);
    for (int c = 0; c < num_channels; c++) begin
      int last_back = -1;
      for (int k = 0; k < u_model.switch_count[c]; k++)
        if (!u_model.switches[c][k].to_open)
          last_back = u_model.switches[c][k].dump;
      if (u_model.switch_count[c] < 4)
        fail($sformatf("stall: channel %0d switched only %0d times", c, u_model.switch_count[c]));
      if (last_back >= 0 && int'(board[c].next_index) < last_back + int'(post_window))
        fail($sformatf("stall: channel %0d drained up to dump %0d, switch back at %0d", c,
                       board[c].next_index - 1, last_back));
      check_all_switches_streamed(c);
      chan_read(c, STATUS, status);
      if (status[18:17] != 0)
        fail($sformatf("stall: channel %0d ring did not return to history", c));
    end
    reg_check(G_REC_LEVEL, 0, 32'h3FF);
    burst_round();
  endtask

  // Every channel keeps 16 or 17 records and all lose lock at the same dump, so every ring holds
  // 17 or 18 words at once (an index marker ahead of the records) while the others wait. The
  // recorder must take 16 ring words a burst, the marker and 15 records, and then turn to the
  // next ring in round-robin order.
  task automatic burst_round();
    bit [31:0] start;
    int unsigned keep [MAX_CHANNELS];
    int unsigned first_switch [MAX_CHANNELS];
    int unsigned loss_dump;
    int run_channel [$];
    int run_length [$];

    stop_all();
    drain_stream(1000, 100000);
    for (int c = 0; c < num_channels; c++) begin
      if (u_model.open_loop[c])
        fail($sformatf("burst: channel %0d is still in open loop", c));
      channel_prn[c] = (4 * c + 1) % 32 + 1;
      setup_channel(c, 0, 32'h0001_0000 * (c + 1), 0, 32'h0002_FF05, 0, {16'h0, 8'd2, 8'(16 + c % 2)});
      board_reset(c, 1);
      first_switch[c] = u_model.switch_count[c];
    end
    start = next_start(800);
    for (int c = 0; c < num_channels; c++) begin
      start_channel(c, start);
      u_model.signal_gain_i[c] = WORKLOAD_GAIN_I[c % 7];
      u_model.signal_gain_q[c] = WORKLOAD_GAIN_Q[c % 7];
    end
    while (u_model.smp_index <= start)
      wait_samples(start + 1 - u_model.smp_index);

    // the lock test fails from dump 17 on, and a single failing dump declares the loss
    wait_dump(0, 17);
    for (int c = 0; c < num_channels; c++) begin
      safe_write(c, LOCK_CTRL, 32'h0002_FF01);
      safe_write(c, POWER_MIN, 32'h7FFF_FFFF);
    end
    record_order.delete();
    order_on = 1;
    wait_dump(0, 19);
    wait_samples(1000);
    order_on = 0;

    loss_dump = 0;
    for (int c = 0; c < num_channels; c++) begin
      int unsigned made = u_model.switch_count[c] - first_switch[c];
      switch_t loss;
      if (made != 1 || !u_model.switches[c][first_switch[c]].to_open) begin
        fail($sformatf("burst: channel %0d made %0d switches, expected one loss", c, made));
        return;
      end
      loss = u_model.switches[c][first_switch[c]];
      if (c == 0)
        loss_dump = loss.dump;
      else if (loss.dump != loss_dump)
        fail($sformatf("burst: channel %0d lost lock at dump %0d, channel 0 at dump %0d", c, loss.dump, loss_dump));
      keep[c] = (loss_dump + 1 < 16 + c % 2) ? loss_dump + 1 : 16 + c % 2;
      if (keep[c] < 16)
        fail($sformatf("burst: channel %0d keeps only %0d records", c, keep[c]));
    end

    // runs of one channel: a first round of 15 records each, then the rest of each ring
    foreach (record_order[k]) begin
      if (run_channel.size() > 0 && run_channel[run_channel.size() - 1] == record_order[k]) begin
        run_length[run_length.size() - 1]++;
      end else begin
        run_channel.push_back(record_order[k]);
        run_length.push_back(1);
      end
    end
    begin
      string order = "";
      foreach (run_channel[r])
        order = {order, $sformatf(" %0d:%0d", run_channel[r], run_length[r])};
      note($sformatf("burst: kept records by channel and run length%s", order));
    end
    if (run_channel.size() != 2 * num_channels)
      fail($sformatf("burst: %0d runs of kept records, expected %0d", run_channel.size(), 2 * num_channels));
    for (int r = 0; r < run_channel.size() && r < 2 * num_channels; r++) begin
      int c = run_channel[r];
      int wanted = (r < num_channels) ? 15 : int'(keep[c]) - 15;
      if (r > 0 && c != (run_channel[r - 1] + 1) % num_channels)
        fail($sformatf("burst: channel %0d follows channel %0d, not in round-robin order", c, run_channel[r - 1]));
      if (run_length[r] != wanted)
        fail($sformatf("burst: run %0d of channel %0d holds %0d records, expected %0d", r, c, run_length[r], wanted));
    end

    stop_all();
    drain_stream(1000, 100000);
    for (int c = 0; c < num_channels; c++)
      check_all_switches_streamed(c);
  endtask

  // AXI reads of RING_POP while words wait in the rings

  localparam int POP_PRE_WINDOW = 13;

  function automatic bit [31:0] ring_status(int mode, int unsigned words);
    return {21'd0, 2'(mode), 9'(words)};
  endfunction

  task automatic ring_pop_check(string where, bit [31:0] wanted);
    bit [31:0] status_before;
    bit [31:0] status_after;
    bit [31:0] data;
    chan_read(POP_CHANNEL, RING_STATUS, status_before);
    reg_read(chan_addr(POP_CHANNEL, RING_POP), data);
    chan_read(POP_CHANNEL, RING_STATUS, status_after);
    note($sformatf("ring_pop: %s, RING_STATUS 0x%03h, RING_POP read 0x%08h, then RING_STATUS 0x%03h",
                   where, status_before, data, status_after));
    expect_equal({"ring_pop: RING_STATUS ", where}, status_before, wanted);
    expect_equal({"ring_pop: RING_POP read ", where}, data, 0);
    expect_equal({"ring_pop: RING_STATUS after the read ", where}, status_after, status_before);
  endtask

  // Lets stream words through two at a time until the recorder starts a burst, then waits until
  // the level holds still. The burst leaves the level too high for another one.
  task automatic release_burst();
    bit [31:0] level;
    bit [31:0] seen;
    int unsigned released = 0;
    reg_read(G_REC_LEVEL, level);
    forever begin
      u_stream.allow = 2;
      wait (u_stream.allow == 0);
      wait_core(4);
      reg_read(G_REC_LEVEL, seen);
      if (seen[9:0] > level[9:0] - 2)
        break;
      level = seen;
      released += 2;
      if (released > 64) begin
        fail("ring_pop: the recorder started no burst");
        return;
      end
    end
    do begin
      level = seen;
      wait_core(40);
      reg_read(G_REC_LEVEL, seen);
    end while (seen != level);
  endtask

  task automatic compare_twins();
    int unsigned length = twin_words[POP_CHANNEL].size();
    int unsigned kinds [4] = '{0, 0, 0, 0};
    if (twin_words[TWIN_CHANNEL].size() < length)
      length = twin_words[TWIN_CHANNEL].size();
    for (int k = 0; k < int'(length); k++) begin
      if (twin_words[POP_CHANNEL][k] !== twin_words[TWIN_CHANNEL][k]) begin
        fail($sformatf("ring_pop: stream word %0d of channel %0d is 0x%08h, channel %0d sent 0x%08h", k,
                       POP_CHANNEL, twin_words[POP_CHANNEL][k], TWIN_CHANNEL, twin_words[TWIN_CHANNEL][k]));
        break;
      end
    end
    if (twin_words[POP_CHANNEL].size() != twin_words[TWIN_CHANNEL].size())
      fail($sformatf("ring_pop: channel %0d sent %0d stream words, channel %0d sent %0d", POP_CHANNEL,
                     twin_words[POP_CHANNEL].size(), TWIN_CHANNEL, twin_words[TWIN_CHANNEL].size()));
    for (int k = 0; k < twin_words[TWIN_CHANNEL].size(); k += 1 + body_length(twin_words[TWIN_CHANNEL][k]))
      kinds[twin_words[TWIN_CHANNEL][k][27:26]]++;
    note($sformatf("ring_pop: channel %0d sent %0d stream words, %0d records and %0d switch entries", TWIN_CHANNEL,
                   twin_words[TWIN_CHANNEL].size(), kinds[0] + kinds[1], kinds[2] + kinds[3]));
    if (kinds[2] == 0 || kinds[3] == 0 || kinds[0] < POP_PRE_WINDOW)
      fail("ring_pop: the twins' streams lack the kept history or a switch entry");
  endtask

  // The staging FIFO stops the recorder only when nearly all of its 512 words are taken, and a
  // channel that switches at every dump adds at most six a dump. The channels other than the twins
  // switch at every dump to fill it in about 16 dumps, where the twins alone would take 40.
  task automatic test_ring_pop();
    bit [31:0] start;
    bit [31:0] level;
    bit [31:0] status;
    bit [31:0] data;
    bit [1:0] resp;
    bit [31:0] last_level = 0;
    int unsigned fill_dump = 0;
    int unsigned waiting;
    int loss = -1;
    int back = -1;

    check_channel_resets(POP_CHANNEL);
    channel_prn[TWIN_CHANNEL] = channel_prn[POP_CHANNEL];
    for (int c = 0; c < num_channels; c++) begin
      if (c == POP_CHANNEL || c == TWIN_CHANNEL)
        setup_channel(c, 0, 32'h0001_0000, 0, 32'h0002_0102, 100, {16'h0, 8'd1, 8'(POP_PRE_WINDOW)});
      else
        setup_channel(c, 0, 32'h0000_4000 * (c + 1), 0, 32'h0002_0101, 100, 32'h0101);
    end

    // every channel dumps in the same cycle, behind a stalled stream
    start = next_start(800);
    u_stream.stall = 1;
    twin_capture = 1;
    for (int c = 0; c < num_channels; c++)
      start_channel(c, start);
    u_model.signal_gain_q[TWIN_CHANNEL] = 0;

    // the others lose lock at their first dump and switch at every dump after it
    for (int d = 1; fill_dump == 0; d++) begin
      wait_dump(POP_CHANNEL, d);
      wait_safe(POP_CHANNEL);
      reg_read(G_REC_LEVEL, level);

      // the recorder has stopped once the level holds still for a dump in which the others switch
      if (d >= POP_PRE_WINDOW && level == last_level && level[9:0] > 256)
        fill_dump = d;
      last_level = level;
      for (int c = TWIN_CHANNEL + 1; c < num_channels; c++)
        safe_write(c, POWER_MIN, (d % 2 == 1 && fill_dump == 0) ? 32'h7FFF_FFFF : 32'd100);
      if (d > 40) begin
        fail($sformatf("ring_pop: staging FIFO at %0d words after %0d dumps", level[9:0], d));
        return;
      end
    end
    note($sformatf("ring_pop: staging FIFO at %0d words after dump %0d", level[9:0], fill_dump - 1));

    // the twins lose lock at the next dump and keep POP_PRE_WINDOW records
    for (int c = POP_CHANNEL; c <= TWIN_CHANNEL; c++) begin
      safe_write(c, LOCK_CTRL, 32'h0002_0101);
      safe_write(c, POWER_MIN, 32'h7FFF_FFFF);
    end
    wait_dump(POP_CHANNEL, fill_dump + 1);
    wait_safe(POP_CHANNEL);
    if (!u_model.open_loop[POP_CHANNEL])
      fail("ring_pop: the twins did not lose lock");
    chan_read(TWIN_CHANNEL, RING_STATUS, status);
    expect_equal("ring_pop: RING_STATUS of the twin after the loss", status, ring_status(1, POP_PRE_WINDOW + 1));
    ring_pop_check("in open-loop drain at the index marker", ring_status(1, POP_PRE_WINDOW + 1));

    // The next dump adds the switch entry and a record, and one burst of 16 words from the front
    // ends after the entry's marker and epoch index. Bursts are let through one at a time until
    // one has been channel 0's.
    wait_dump(POP_CHANNEL, fill_dump + 2);
    wait_safe(POP_CHANNEL);
    chan_read(POP_CHANNEL, RING_STATUS, status);
    waiting = status[8:0];
    expect_equal("ring_pop: RING_STATUS after the switch entry", status, ring_status(1, POP_PRE_WINDOW + 6));
    for (int k = 0; k < 2 * num_channels && status[8:0] >= waiting; k++) begin
      release_burst();
      chan_read(POP_CHANNEL, RING_STATUS, status);
    end
    ring_pop_check("in open-loop drain inside the switch entry", ring_status(1, 3));

    // back in closed loop, the switch entry and the records behind it wait in post drain
    for (int c = POP_CHANNEL; c <= TWIN_CHANNEL; c++)
      safe_write(c, POWER_MIN, 32'd100);
    wait (!u_model.open_loop[POP_CHANNEL]);
    wait_safe(POP_CHANNEL);
    for (int k = 0; k < u_model.switch_count[POP_CHANNEL]; k++) begin
      switch_t s = u_model.switches[POP_CHANNEL][k];
      if (s.to_open)
        loss = s.dump;
      else
        back = s.dump;
    end
    ring_pop_check("in post drain", ring_status(2, back - loss + 6));

    // the rings drain and return to history after the post window
    u_stream.stall = 0;
    wait_dump(POP_CHANNEL, back + 3);
    wait_safe(POP_CHANNEL);
    ring_pop_check("in history", ring_status(0, 0));
    stop_all();
    drain_stream(1000, 100000);
    twin_capture = 0;
    compare_twins();
    for (int c = 0; c < num_channels; c++)
      check_all_switches_streamed(c);

    // a read in flight across a clk_core reset, and one presented in the first cycle after it
    fork
      begin
        bit [31:0] in_flight;
        reg_read(chan_addr(POP_CHANNEL, RING_POP), in_flight, SLVERR);
        expect_equal("ring_pop: RING_POP read across rst_core_n", in_flight, 0);
      end
    join_none
    do
      @(negedge clk_cfg);
    while (!(axi_arvalid && axi_arready));

    // after the channel has taken the read and before its data is back
    wait_core(11);
    @(negedge clk_core);
    rst_core_n = 0;
    note("ring_pop: rst_core_n asserted with a RING_POP read in flight");
    repeat (6) @(posedge clk_cfg);
    wait (!u_axi.read_busy);
    for (int c = 0; c < num_channels; c++)
      u_model.reset_core(c);
    @(negedge clk_core);
    rst_core_n = 1;
    u_axi.present_read(chan_addr(POP_CHANNEL, RING_POP));
    if (!axi_arready)
      fail("ring_pop: axi_arready low in the first cycle after rst_core_n");
    @(posedge clk_cfg);
    #1;
    if (axi_arready)
      fail("ring_pop: the RING_POP read of the first cycle after rst_core_n was not taken");
    u_axi.withdraw_read();
    u_axi.collect_read(data, resp);
    expect_equal("ring_pop: response of the RING_POP read in the first cycle after rst_core_n", 32'(resp), 32'(OKAY));
    expect_equal("ring_pop: RING_POP read in the first cycle after rst_core_n", data, 0);
    for (int c = POP_CHANNEL; c <= TWIN_CHANNEL; c++) begin
      chan_read(c, RING_STATUS, status);
      expect_equal($sformatf("ring_pop: channel %0d RING_STATUS after rst_core_n", c), status, 0);
    end
  endtask

  // loss of lock at the first dump after a start

  localparam bit [31:0] LOSS_CARRIER = 32'h0123_4567;
  localparam bit [31:0] LOSS_OPEN_RATE = 32'h00A0_0000;

  // read once the loop engine has written back the rates of dump d
  task automatic check_loss_rate(int c, int unsigned d, bit open_loop, bit [31:0] rate);
    bit [31:0] status;
    bit [31:0] value;
    wait_core(700);
    chan_read(c, STATUS, status);
    chan_read(c, CARRIER_RATE, value);
    expect_equal($sformatf("loss_at_start: channel %0d STATUS dump index", c), 32'(status[15:0]), d);
    expect_equal($sformatf("loss_at_start: channel %0d STATUS open loop after dump %0d", c, d), 32'(status[16]),
                 32'(open_loop));
    expect_equal($sformatf("loss_at_start: channel %0d CARRIER_RATE after the update of dump %0d", c, d), value,
                 rate);
  endtask

  // No channel has a signal, so the prompt and e_p stay 0 with non-zero gains, and POWER_MIN 1 fails
  // every dump. Channel 0 loses lock at its first dump. Channel 1 needs two failing dumps and is
  // restarted after one, so the first dump of its second run declares the loss.
  task automatic test_loss_at_start();
    bit [31:0] start;

    reg_write(G_PLL_KP, 32'h0008_1234);
    reg_write(G_PLL_KI, 32'h000A_4321);
    setup_channel(0, LOSS_CARRIER, LOSS_OPEN_RATE, 32'h1, 32'h0002_0101, 1, 32'h0004);
    setup_channel(1, LOSS_CARRIER, LOSS_OPEN_RATE, 32'h1, 32'h0002_0102, 1, 32'h0004);
    start = next_start(800);
    for (int c = 0; c < 2; c++) begin
      chan_write(c, START_INDEX, start + c * 171);
      chan_write(c, COMMAND, 32'h1);
    end

    // first dumps
    wait_dump(0, 1);
    check_loss_rate(0, 0, 1, LOSS_OPEN_RATE);
    wait_dump(1, 1);
    check_loss_rate(1, 0, 0, LOSS_CARRIER);

    // restart of channel 1 with its failing run carried over
    safe_write(1, COMMAND, 32'h2);
    drain_stream(1000, 100000);
    board_reset(1, 1);
    start = next_start(800);
    chan_write(1, START_INDEX, start);
    chan_write(1, COMMAND, 32'h1);
    while (u_model.smp_index <= start)
      wait_samples(start + 1 - u_model.smp_index);
    wait_dump(1, 1);
    check_loss_rate(1, 0, 1, LOSS_OPEN_RATE);

    // the cleared integrator holds while e_p is 0
    for (int d = 1; d <= 2; d++) begin
      wait_dump(1, d + 1);
      check_loss_rate(1, d, 1, LOSS_OPEN_RATE);
    end
    for (int k = 0; k < 2; k++) begin
      int unsigned d = u_model.dump_count[0];
      wait_dump(0, d + 1);
      check_loss_rate(0, d, 1, LOSS_OPEN_RATE);
    end
    for (int c = 0; c < 2; c++)
      if (u_model.switch_count[c] != 1)
        fail($sformatf("loss_at_start: the bench's model gives channel %0d %0d switches", c,
                       u_model.switch_count[c]));

    stop_all();
    drain_stream(1000, 100000);
    for (int c = 0; c < 2; c++)
      check_all_switches_streamed(c);
    reg_write(G_PLL_KP, 0);
    reg_write(G_PLL_KI, 0);
  endtask

  // read and write turns

  // Every access must be answered with at most one access of the other kind served after it was
  // taken, counted by the cycles of the handshakes. A read of a written address must return the
  // value of the last write answered before it.
  task automatic check_turns(string what, access_t log [$], bit [31:0] known [bit [15:0]]);
    int unsigned most = 0;
    foreach (log[k]) begin
      string kind = log[k].write ? "write" : "read";
      string other = log[k].write ? "reads" : "writes";
      int unsigned served = 0;
      int last = -1;
      expect_equal($sformatf("turns: %s, response to the %s of 0x%04h", what, kind, log[k].addr),
                   32'(log[k].resp), 32'(OKAY));
      foreach (log[j]) begin
        if (log[j].write != log[k].write && log[j].answered > log[k].accepted && log[j].answered < log[k].answered)
          served++;
        if (log[j].write && log[j].addr == log[k].addr && log[j].answered < log[k].answered
            && (last < 0 || log[j].answered > log[last].answered))
          last = j;
      end
      if (served > 1)
        fail($sformatf("turns: %s, the %s of 0x%04h taken in cycle %0d waited for %0d %s", what, kind,
                       log[k].addr, log[k].accepted, served, other));
      if (served > most)
        most = served;
      if (!log[k].write && known.exists(log[k].addr))
        expect_equal($sformatf("turns: %s, read of 0x%04h in cycle %0d", what, log[k].addr, log[k].answered),
                     log[k].data, (last < 0) ? known[log[k].addr] : log[last].data);
    end
    if (most == 0)
      fail($sformatf("turns: %s, no access met one of the other kind", what));
    $display("turns: %s, %0d accesses, at most %0d of the other kind between a handshake and its response",
             what, log.size(), most);
  endtask

  // A stream of one kind with each request in the cycle after the previous handshake, and a few
  // accesses of the other kind one at a time while it lasts, with gaps of 0 to 3 cycles.
  task automatic turn_round(string what, bit stream_write, bit [15:0] stream [$], bit [15:0] singles [$]);
    access_t reads [$];
    access_t writes [$];
    bit [31:0] known [bit [15:0]];
    bit [31:0] stream_data [$];

    foreach (stream[k])
      stream_data.push_back(32'h0001_0000 + 32'(k));
    foreach (stream[k])
      if (stream_write)
        known[stream[k]] = 0;
    foreach (singles[k])
      if (!stream_write)
        known[singles[k]] = 0;
    foreach (known[addr])
      reg_write(addr, 0);

    fork
      if (stream_write)
        u_axi.write_burst(stream, stream_data, writes);
      else
        u_axi.read_burst(stream, reads);
      begin
        repeat (6) @(posedge clk_cfg);
        foreach (singles[k]) begin
          bit [15:0] addr [$] = {singles[k]};
          bit [31:0] data [$] = {32'h0002_0000 + 32'(k)};
          if (stream_write)
            u_axi.read_burst(addr, reads);
          else
            u_axi.write_burst(addr, data, writes);
          repeat (k % 4) @(posedge clk_cfg);
        end
      end
    join
    check_turns(what, {reads, writes}, known);
    if (stream_write ? reads[$].answered > writes[$].answered : writes[$].answered > reads[$].answered)
      fail($sformatf("turns: %s, the stream ended before the last single access", what));
  endtask

  task automatic test_turns();
    bit [15:0] channel_reads [$];
    bit [15:0] channel_writes [$];
    bit [15:0] power_reads [$];
    bit [15:0] power_writes [$];
    bit [15:0] global_reads [$];
    bit [15:0] global_writes [$];
    bit [15:0] model_reads [$];
    bit [15:0] model_writes [$];

    // status words 0x10 to 0x21 across the channels, and POWER_MIN of four channels
    for (int k = 0; k < 36; k++)
      channel_reads.push_back(chan_addr(k % num_channels, STATUS + k % 18));
    for (int k = 0; k < 6; k++)
      channel_writes.push_back(chan_addr(k % 4, POWER_MIN));
    for (int k = 0; k < 36; k++)
      power_writes.push_back(chan_addr(k % 4, POWER_MIN));
    for (int k = 0; k < 6; k++)
      power_reads.push_back(chan_addr(k % 4, POWER_MIN));

    // PLL_KP and PLL_KI keep every bit of a value below 2^20
    for (int k = 0; k < 36; k++)
      global_reads.push_back((k % 3 == 0) ? G_ID : (k % 3 == 1) ? G_PLL_KP : G_PLL_KI);
    for (int k = 0; k < 36; k++)
      global_writes.push_back(k[0] ? G_PLL_KI : G_PLL_KP);
    for (int k = 0; k < 36; k++)
      model_reads.push_back(MODEL_BASE + 16'(4 * (k % 8)));
    for (int k = 0; k < 36; k++)
      model_writes.push_back(MODEL_BASE + 16'(4 * (k % 8)));

    turn_round("channel reads and channel writes", 0, channel_reads, channel_writes);
    turn_round("channel writes and channel reads", 1, power_writes, power_reads);
    turn_round("channel reads and global writes", 0, channel_reads, global_writes[0:5]);
    turn_round("global reads and channel writes", 0, global_reads, channel_writes);
    turn_round("model reads and channel writes", 0, model_reads, channel_writes);
    turn_round("global reads and global writes", 0, global_reads, global_writes[0:5]);
    turn_round("global writes and global reads", 1, global_writes, global_reads[0:5]);
    turn_round("model reads and model writes", 0, model_reads, model_writes[0:5]);
    turn_round("model writes and model reads", 1, model_writes, model_reads[0:5]);

    reg_write(G_PLL_KP, 0);
    reg_write(G_PLL_KI, 0);
    for (int c = 0; c < 4; c++)
      chan_write(c, POWER_MIN, 0);
  endtask

  // restarts of a running channel

  localparam bit [31:0] RESTART_CARRIER = 32'h0123_4567;
  localparam bit [31:0] RESTART_OPEN = 32'h0120_0000;
  localparam real CFG_PERIOD = 18.866;

  // Channel c starts SWEEP_SPACING samples after channel c - 1 and gets its command SWEEP_CYCLES
  // clk_cfg cycles after it, so each command lands 10.954 ns later against its own epoch. The step
  // is below one clk_smp period, so some channel takes its command in the cycle of the epoch. The
  // spacing also lets the loop engine finish the previous channel's dump before the next command.
  // SWEEP_LEAD puts the middle channel's command at its epoch with the present write latency.
  localparam int SWEEP_SPACING = 328;
  localparam int SWEEP_CYCLES = 213;
  localparam int SWEEP_LEAD = 14;

  task automatic fill_noise(int unsigned count);
    bit [31:0] from = u_model.smp_index + 10;
    for (int unsigned k = 0; k < count; k++)
      u_model.vector_data[from + k] = 8'($urandom);
    u_model.vector_count = from + count;
    u_model.vector_mode = 1;
  endtask

  task automatic read_correlations(int c, output bit [31:0] words [8]);
    for (int k = 0; k < 8; k++)
      chan_read(c, EARLY_I + k, words[k]);
  endtask

  task automatic compare_correlations(string what, int c, bit [31:0] words [8]);
    for (int k = 0; k < 8; k++)
      expect_equal($sformatf("%s: channel %0d correlation word %0d", what, c, k), words[k],
                   32'(signed'(u_model.dump_corr[c][k])));
  endtask

  task automatic start_channels(int count, bit [31:0] lock, bit [31:0] windows, int spacing,
                                output bit [31:0] start);
    for (int c = 0; c < count; c++)
      setup_channel(c, RESTART_CARRIER, RESTART_OPEN, 0, lock, 0, windows);
    start = next_start(800);
    for (int c = 0; c < count; c++) begin
      chan_write(c, START_INDEX, start + c * spacing);
      chan_write(c, COMMAND, 32'h1);
    end
  endtask

  // the model applies the command between the epoch and the start index
  task automatic model_command_after(int c, bit [31:0] epoch);
    wait (u_model.smp_index == epoch + 1);
    u_model.channel_write(c, COMMAND, 32'h3);
  endtask

  // COMMAND with stop and start around the epoch E, START_INDEX at E + 3
  task automatic restart_sweep();
    bit [31:0] start;
    bit [31:0] epoch [MAX_CHANNELS];
    bit [31:0] status [MAX_CHANNELS];
    bit [31:0] index [MAX_CHANNELS];
    bit [31:0] words [8];
    bit [31:0] value;
    bit any_before = 0;
    bit any_after = 0;
    bit dumped [MAX_CHANNELS];
    bit started [MAX_CHANNELS];
    int unsigned both = 0;
    int last = num_channels - 1;
    realtime reference;
    string outcomes = "";

    start_channels(num_channels, 32'h0002_05FF, 32'h8080, SWEEP_SPACING, start);
    wait_dump(last, 1);
    for (int c = 0; c < num_channels; c++) begin
      epoch[c] = u_model.epoch_ahead(c);
      safe_write(c, START_INDEX, epoch[c] + 3);
    end

    if (u_model.smp_index >= epoch[0] - SWEEP_LEAD) begin
      fail("restart: the start indices of the sweep were written too late");
      return;
    end
    wait (u_model.smp_index == epoch[0] - SWEEP_LEAD);
    @(posedge clk_cfg);
    reference = $realtime;
    for (int c = 0; c < num_channels; c++) begin
      while ($realtime < reference + c * SWEEP_CYCLES * CFG_PERIOD - 1.0)
        @(posedge clk_cfg);
      if (u_axi.write_busy)
        fail($sformatf("restart: the sweep command of channel %0d is late", c));
      fork
        automatic int channel = c;
        model_command_after(channel, epoch[channel]);
      join_none
      // address and data together, so that every command takes the same number of cycles
      u_axi.order_select = 0;
      reg_write(chan_addr(c, COMMAND), 32'h3);
    end

    // dump 1 at the epoch, or dump 0 still
    wait (u_model.smp_index >= epoch[last] + 200);
    for (int c = 0; c < num_channels; c++) begin
      chan_read(c, STATUS, status[c]);
      chan_read(c, EPOCH_INDEX, index[c]);
      read_correlations(c, words);
      dumped[c] = status[c][15:0] == 1;
      if (dumped[c]) begin
        expect_equal($sformatf("restart: channel %0d EPOCH_INDEX of the dump at the stop", c), index[c],
                     epoch[c]);
        expect_equal($sformatf("restart: channel %0d model epoch of dump 1", c), u_model.dump_epoch[c][1],
                     epoch[c]);
        compare_correlations("restart: dump at the stop", c, words);
      end else begin
        expect_equal($sformatf("restart: channel %0d STATUS dump index before the epoch", c),
                     32'(status[c][15:0]), 0);
        expect_equal($sformatf("restart: channel %0d EPOCH_INDEX before the epoch", c), index[c],
                     u_model.dump_epoch[c][0]);
      end
    end

    // dump 0 of the run from E + 3, or no dump at all
    wait (u_model.smp_index >= epoch[last] + 3 + DUMP_SAMPLES + 200);
    for (int c = 0; c < num_channels; c++) begin
      bit [31:0] fresh;
      chan_read(c, STATUS, value);
      chan_read(c, EPOCH_INDEX, fresh);
      started[c] = fresh != index[c];

      // the lock counters of a run that lost dump 1 differ from the model's, so they are not compared
      if (started[c]) begin
        expect_equal($sformatf("restart: channel %0d STATUS of dump 0 after the start", c), value & 32'h0010_FFFF,
                     32'h0010_0000);
        expect_equal($sformatf("restart: channel %0d model epoch of dump 0 after the start", c),
                     u_model.dump_epoch[c][0], epoch[c] + 3 + DUMP_SAMPLES);
        expect_equal($sformatf("restart: channel %0d EPOCH_INDEX of dump 0 after the start", c), fresh,
                     u_model.dump_epoch[c][0]);
        read_correlations(c, words);
        compare_correlations("restart: dump 0 after the start", c, words);
      end else begin
        expect_equal($sformatf("restart: channel %0d STATUS without a start", c), value, status[c]);
      end

      if (!dumped[c] && started[c]) begin
        outcomes = {outcomes, " before"};
        any_before = 1;
      end else if (dumped[c] && started[c]) begin
        outcomes = {outcomes, " at"};
        both++;
      end else if (dumped[c]) begin
        outcomes = {outcomes, " after"};
        any_after = 1;
      end else begin
        outcomes = {outcomes, " lost"};
        fail($sformatf("restart: channel %0d lost both the dump at its stop and the start after it", c));
      end
    end
    note($sformatf("restart: stop against the epoch by channel:%s", outcomes));
    if (!any_before || !any_after)
      fail("restart: the sweep of stop commands does not reach from before the epoch to after it");
    if (both == 0)
      fail("restart: no stop in the cycle of an epoch gave both its dump and the start after it");

    // the model ran the dumps of the outcome it was given, so the lock counters come from the design
    stop_all();
    for (int c = 0; c < num_channels; c++) begin
      chan_read(c, LOCK_STATUS, value);
      u_model.fail_run[c] = value[7:0];
      u_model.pass_run[c] = value[15:8];
      u_model.last_pass[c] = value[16];
    end
  endtask

  // restarts at E, E + 1 and E + 2 on channels 0 to 2
  task automatic restart_at_epoch();
    bit [31:0] start;
    bit [31:0] epoch;
    bit [31:0] value;
    int unsigned serial [3];

    start_channels(3, 32'h0002_05FF, 32'h8080, 0, start);
    poll_on = 1;
    wait_dump(2, 2);
    epoch = u_model.epoch_ahead(0);
    for (int c = 0; c < 3; c++) begin
      serial[c] = u_model.dump_serial[c];
      safe_write(c, START_INDEX, epoch + c);
      safe_write(c, COMMAND, 32'h1);
    end

    for (int c = 0; c < 3; c++) begin
      wait (u_model.dump_serial[c] > serial[c]);
      expect_equal($sformatf("restart: channel %0d model epoch of dump 2", c), u_model.dump_epoch[c][2],
                   epoch);
      check_dump_registers(c);
    end
    for (int c = 0; c < 3; c++) begin
      wait (u_model.dump_serial[c] > serial[c] + 1);
      expect_equal($sformatf("restart: channel %0d model epoch of dump 0 after the restart", c),
                   u_model.dump_epoch[c][0], epoch + c + DUMP_SAMPLES);
      check_dump_registers(c);
      chan_read(c, STATUS, value);
      if (!value[20])
        fail($sformatf("restart: channel %0d STATUS 0x%08h does not show the first dump after a start", c, value));
    end
    poll_stop();
    stop_all();
  endtask

  // A loss at E and a restart at S = E + 20, E + 31, E + 32 and E + 40 on channels 0 to 3. The
  // samples are all 0, so every dump after the first of a run passes with POWER_MIN 0 and fails
  // with POWER_MIN 1.
  task automatic restart_handover();
    int offset [4] = '{20, 31, 32, 40};
    bit [31:0] start;
    bit [31:0] epoch;
    bit [31:0] value;
    int unsigned first [4];
    int unsigned serial [4];
    switch_t s;

    u_model.vector_count = 0;
    for (int c = 0; c < 4; c++)
      first[c] = u_model.switch_count[c];
    start_channels(4, 32'h0002_0101, 32'h0004, 0, start);
    poll_on = 1;

    // loss at dump 0, reacquisition at dump 1, loss again at dump 3 at E
    wait_dump(3, 3);
    epoch = u_model.epoch_ahead(0);
    for (int c = 0; c < 4; c++) begin
      safe_write(c, POWER_MIN, 32'd1);
      safe_write(c, START_INDEX, epoch + offset[c]);
      safe_write(c, COMMAND, 32'h1);
    end

    // the old run's kept history has left, and the registers still hold the load of dump 0
    wait (u_model.smp_index >= epoch + 1000);
    for (int c = 0; c < 4; c++) begin
      if (u_model.switch_count[c] != first[c] + 3) begin
        fail($sformatf("restart: channel %0d made %0d switches, expected a loss, a return and a loss", c,
                       u_model.switch_count[c] - first[c]));
        return;
      end
      s = u_model.switches[c][first[c]];
      chan_read(c, HANDOVER_INDEX, value);
      expect_equal($sformatf("restart: channel %0d HANDOVER_INDEX before the new run's first dump", c), value,
                   s.epoch);
      chan_read(c, HANDOVER_PHASE, value);
      expect_equal($sformatf("restart: channel %0d HANDOVER_PHASE before the new run's first dump", c), value,
                   s.loaded);
      serial[c] = u_model.dump_serial[c];
      board[c].next_index = 0;
      seen_in_session[c].delete();
    end

    // the first dump of the new run carries the flag of the load
    for (int c = 0; c < 4; c++) begin
      bit [31:0] restart = epoch + offset[c];
      bit [31:0] wanted_epoch = (offset[c] <= 32) ? restart : epoch;
      bit [31:0] wanted_phase = RESTART_CARRIER * ((offset[c] <= 32) ? 32'd32 : epoch + 32 - start);
      wait (u_model.dump_serial[c] > serial[c]);
      check_dump_registers(c);
      s = u_model.switches[c][first[c] + 2];
      expect_equal($sformatf("restart: model load epoch for a restart at E + %0d", offset[c]), s.epoch,
                   wanted_epoch);
      expect_equal($sformatf("restart: model loaded phase for a restart at E + %0d", offset[c]), s.loaded,
                   wanted_phase);
      expect_equal($sformatf("restart: model switch entry dump index for a restart at E + %0d", offset[c]),
                   32'(s.entry), 0);
      chan_read(c, HANDOVER_INDEX, value);
      expect_equal($sformatf("restart: channel %0d HANDOVER_INDEX after a restart at E + %0d", c, offset[c]),
                   value, s.epoch);
      chan_read(c, HANDOVER_PHASE, value);
      expect_equal($sformatf("restart: channel %0d HANDOVER_PHASE after a restart at E + %0d", c, offset[c]),
                   value, s.loaded);
      chan_read(c, HANDOVER_STEP, value);
      expect_equal($sformatf("restart: channel %0d HANDOVER_STEP after a restart at E + %0d", c, offset[c]),
                   value, s.step);
    end
    poll_stop();
    stop_all();
    drain_stream(1000, 100000);
    for (int c = 0; c < 4; c++) begin
      if (!seen_in_session[c].exists(16'd0))
        fail($sformatf("restart: channel %0d sent no record of the new run", c));
      check_all_switches_streamed(c);
    end
  endtask

  // Channel 4, free since the sweep, stops after its first dump at E and starts again while idle at
  // S = E + k * 4092, the first such sample IDLE_LEAD samples or more after the stop. Its code NCO
  // runs on while idle and wraps in the cycle of the start, and that epoch must not give a dump.
  localparam int IDLE_CHANNEL = 4;
  localparam int IDLE_LEAD = 1000;

  task automatic restart_from_idle();
    int c = IDLE_CHANNEL;
    bit [31:0] start;
    bit [31:0] epoch;
    bit [31:0] restart;
    bit [31:0] value;
    bit [15:0] last;
    int unsigned idle_starts;

    fill_noise(5 * DUMP_SAMPLES);
    setup_channel(c, RESTART_CARRIER, RESTART_OPEN, 0, 32'h0002_05FF, 0, 32'h8080);
    start = next_start(800);
    chan_write(c, START_INDEX, start);
    chan_write(c, COMMAND, 32'h1);
    wait (u_model.smp_index >= start);
    wait_dump(c, 1);
    check_dump_registers(c);
    safe_write(c, COMMAND, 32'h2);

    epoch = u_model.last_epoch[c];
    last = u_model.last_dump_index[c];
    restart = epoch + DUMP_SAMPLES * ((u_model.smp_index + IDLE_LEAD - epoch + DUMP_SAMPLES - 1) / DUMP_SAMPLES);
    idle_starts = u_model.idle_epoch_starts[c];
    chan_write(c, START_INDEX, restart);
    chan_write(c, COMMAND, 32'h1);
    if (u_model.smp_index + IDLE_LEAD / 2 > restart)
      fail("restart: the start of the idle channel was written too late");

    // no dump at the start
    wait (u_model.smp_index >= restart + 200);
    expect_equal("restart: starts of the idle channel at an epoch of its code NCO",
                 u_model.idle_epoch_starts[c] - idle_starts, 1);
    chan_read(c, STATUS, value);
    expect_equal($sformatf("restart: channel %0d STATUS dump index after the start from idle", c),
                 32'(value[15:0]), 32'(last));
    chan_read(c, EPOCH_INDEX, value);
    expect_equal($sformatf("restart: channel %0d EPOCH_INDEX after the start from idle", c), value, epoch);

    // dump 0 at S + 4092 and dump 1 after it
    wait_dump(c, 1);
    expect_equal("restart: model epoch of dump 0 after the start from idle", u_model.dump_epoch[c][0],
                 restart + DUMP_SAMPLES);
    check_dump_registers(c);
    chan_read(c, STATUS, value);
    if (!value[20])
      fail($sformatf("restart: channel %0d STATUS 0x%08h does not show the first dump after a start", c, value));
    wait_dump(c, 2);
    check_dump_registers(c);
    stop_all();
  endtask

  task automatic test_restart();
    fill_noise(50000);
    restart_sweep();
    restart_at_epoch();
    restart_handover();
    restart_from_idle();
  endtask

  // vectors from the reference model

  bit [31:0] expected [MAX_CHANNELS][int unsigned];
  int unsigned expected_head [MAX_CHANNELS];
  int unsigned expected_tail [MAX_CHANNELS];
  int unsigned expected_records [MAX_CHANNELS];
  int unsigned vector_mismatch = 0;

  function automatic bit [31:0] parse_number(string text, bit decimal);
    bit [31:0] value = 0;
    int first = 0;
    if (text.len() > 2 && (text.substr(0, 1) == "0x" || text.substr(0, 1) == "0X")) begin
      decimal = 0;
      first = 2;
    end
    for (int k = first; k < text.len(); k++) begin
      byte ch = text[k];
      if (ch == "_")
        continue;
      if (decimal)
        value = value * 10 + 32'(ch - "0");
      else if (ch >= "0" && ch <= "9")
        value = {value[27:0], 4'(ch - "0")};
      else if (ch >= "a" && ch <= "f")
        value = {value[27:0], 4'(ch - "a" + 10)};
      else if (ch >= "A" && ch <= "F")
        value = {value[27:0], 4'(ch - "A" + 10)};
    end
    return value;
  endfunction

  function automatic void split_line(string line, ref string tokens [$]);
    string current = "";
    tokens.delete();
    for (int k = 0; k < line.len(); k++) begin
      byte ch = line[k];
      if (ch == "#" || (ch == "/" && k + 1 < line.len() && line[k + 1] == "/"))
        break;
      // a carriage return by its code, because the simulator reads the escape as a plain r
      if (ch == " " || ch == "\t" || ch == "\n" || ch == 8'h0D || ch == ",") begin
        if (current.len() > 0)
          tokens.push_back(current);
        current = "";
      end else begin
        current = {current, string'(ch)};
      end
    end
    if (current.len() > 0)
      tokens.push_back(current);
  endfunction

  function automatic int open_case_file(string dir, string name);
    int fd = $fopen({dir, "/", name}, "r");
    if (fd == 0)
      fail($sformatf("cannot read %s/%s", dir, name));
    return fd;
  endfunction

  function automatic void vector_record(int c);
    if (expected_head[c] == expected_tail[c]) begin
      fail($sformatf("vectors: channel %0d sent record 0x%08h beyond the expected ones", c, record_words[0]));
      return;
    end
    for (int k = 0; k < record_words.size(); k++) begin
      bit [31:0] wanted;
      wanted = expected[c][expected_head[c]];
      expected_head[c]++;
      if (record_words[k] !== wanted && vector_mismatch < 10) begin
        vector_mismatch++;
        fail($sformatf("vectors: channel %0d record %0d word %0d is 0x%08h, expected 0x%08h",
                       c, expected_records[c], k, record_words[k], wanted));
      end
    end
    expected_records[c]++;
  endfunction

  task automatic test_vectors();
    string case_name;
    string dir;
    string line;
    string tokens [$];
    int fd;
    int unsigned sample_count = 0;
    int unsigned count;
    bit [31:0] words [$];
    bit [31:0] data;

    if (!$value$plusargs("case=%s", case_name)) begin
      fail("vectors: no +case= given");
      return;
    end
    dir = {"tests/cases/", case_name};
    vector_compare = 1;
    model_compare = 0;

    fd = open_case_file(dir, "case.txt");
    if (fd == 0)
      return;
    while ($fgets(line, fd)) begin
      split_line(line, tokens);
      if (tokens.size() >= 2 && tokens[0] == "samples")
        sample_count = parse_number(tokens[1], 1);
    end
    $fclose(fd);
    if (sample_count == 0)
      fail("vectors: case.txt gives no sample count");
    if (limit_us < sample_count / 60 + 1000)
      limit_us = sample_count / 60 + 1000;

    fd = open_case_file(dir, "samples.hex");
    if (fd == 0)
      return;
    count = 0;
    while ($fgets(line, fd)) begin
      bit [7:0] sample;
      if ($sscanf(line, "%h", sample) == 1) begin
        u_model.vector_data[count] = sample;
        count++;
      end
    end
    $fclose(fd);
    if (count < sample_count)
      fail($sformatf("vectors: samples.hex holds %0d samples, case.txt asks for %0d", count, sample_count));
    u_model.vector_count = sample_count;

    fd = open_case_file(dir, "expect.hex");
    if (fd == 0)
      return;
    while ($fgets(line, fd)) begin
      split_line(line, tokens);
      foreach (tokens[k])
        words.push_back(parse_number(tokens[k], 0));
    end
    $fclose(fd);
    while (words.size() > 0) begin
      int c = words[0][31:28];
      int length = 1 + body_length(words[0]);
      if (words.size() < length || c >= MAX_CHANNELS) begin
        fail("vectors: expect.hex ends inside a record or names a channel out of range");
        break;
      end
      for (int k = 0; k < length; k++)
        expected[c][expected_tail[c]++] = words.pop_front();
    end

    // the samples stand on the pins from index 0 on, whatever the set-up takes
    u_model.vector_mode = 1;
    fd = open_case_file(dir, "setup.txt");
    if (fd == 0)
      return;
    while ($fgets(line, fd)) begin
      split_line(line, tokens);
      if (tokens.size() >= 3 && tokens[0] == "write")
        reg_write(16'(parse_number(tokens[1], 0)), parse_number(tokens[2], 0));
      else if (tokens.size() > 0)
        fail($sformatf("vectors: setup.txt line not understood: %s", line));
    end
    $fclose(fd);

    // the reads follow the last sample at once, while the registers are settled
    while (u_model.smp_index + 1 < sample_count) begin
      int unsigned left = sample_count - 1 - u_model.smp_index;
      if (left > 100)
        #((left - 50) * SMP_PERIOD);
      else
        @(negedge clk_smp);
    end

    // every read is made and reported before the run fails
    fd = open_case_file(dir, "expect_reads.txt");
    if (fd != 0) begin
      int unsigned wrong = 0;
      while ($fgets(line, fd)) begin
        split_line(line, tokens);
        if (tokens.size() >= 3 && tokens[0] == "read") begin
          bit [15:0] addr = 16'(parse_number(tokens[1], 0));
          bit [31:0] wanted = parse_number(tokens[2], 0);
          reg_read(addr, data);
          if (data !== wanted) begin
            $display("BENCH FAIL: vectors: register 0x%04h reads 0x%08h, expected 0x%08h", addr, data, wanted);
            wrong++;
          end
        end else if (tokens.size() > 0) begin
          fail($sformatf("vectors: expect_reads.txt line not understood: %s", line));
        end
      end
      $fclose(fd);
      if (wrong != 0)
        fail($sformatf("vectors: %0d registers differ from expect_reads.txt", wrong));
    end
    for (int c = 0; c < MAX_CHANNELS; c++)
      if (expected_head[c] != expected_tail[c])
        fail($sformatf("vectors: channel %0d is missing %0d expected words", c, expected_tail[c] - expected_head[c]));
    vector_compare = 0;
    model_compare = 0;
    $display("vectors: case %s, %0d samples, %0d stream words", case_name, sample_count, u_stream.word_count);
  endtask

`ifdef ROR_TB_CAPTURE
  // Capture in test mode. No shift edge is given, so the design keeps its state and the run
  // goes on in function mode.

  task automatic wait_clocks_low();
    do begin
      @(negedge clk_core);
      #0.1;
    end while (clk_smp || clk_core || clk_cfg || scan_clk);
  endtask

  // rec_data as the clk_core capture pulses move it
  bit          watch_stream = 0;
  bit   [31:0] stream_seen [$];

  always @(rec_data)
    if (watch_stream)
      stream_seen.push_back(rec_data);

  // With count_core set, rec_ready is high through the capture and the stall holds words behind
  // rec_data, so every clk_core pulse transfers one word and moves rec_data to the next.
  task automatic capture_cycle(bit count_core = 0);
    bit [31:0] data;
    bit [1:0] resp;
    bit [31:0] first_word;
    if (scan_clk_free) begin
      @(negedge scan_clk);
      scan_clk_free = 0;
    end
    wait_clocks_low();
    test_mode = 1;
    u_model.test_hold = 1;
    if (count_core) begin
      if (!rec_valid)
        fail("capture: no stream word waiting");
      first_word = rec_data;
      stream_seen.delete();
      watch_stream = 1;
      u_stream.pause(1);
    end
    #30;
    scan_en = 1;
    #100;

    // a read address stands for the capture edge, which must take it
    u_axi.present_read(G_ID);
    if (!axi_arready)
      fail("capture: axi_arready low before the capture edge");
    scan_en = 0;
    #100;
    scan_clk = 1;
    #1;
    if (axi_arready)
      fail("capture: the clk_cfg capture edge did not take the read address");
    u_axi.withdraw_read();
    #19;
    scan_clk = 0;
    #20;
    scan_en = 1;
    #20;

    // back to function mode with every clock low
    wait_clocks_low();
    if (count_core) begin
      u_stream.pause(0);
      watch_stream = 0;
    end
    test_mode = 0;
    scan_en = 0;
    u_model.resume(2);
    if (count_core) begin
      if (stream_seen.size() != 2)
        fail($sformatf("capture: rec_data moved %0d times in the capture, expected 2 clk_core pulses", stream_seen.size()));
      if (stream_seen.size() > 0 && rec_data !== stream_seen[stream_seen.size() - 1])
        fail("capture: rec_data changed after the capture");
      u_stream.take_word(first_word);
      for (int k = 0; k + 1 < stream_seen.size(); k++)
        u_stream.take_word(stream_seen[k]);
      u_stream.paused = 0;
    end
    u_axi.collect_read(data, resp);
    expect_equal("read taken at the capture edge", data, 32'h524F_5231);
    expect_equal("response of the read taken at the capture edge", 32'(resp), 32'(OKAY));
    note("capture done");
  endtask

  task automatic test_capture();
    bit [31:0] start;
    bit [31:0] level;
    bit [31:0] sent_before;
    bit [31:0] sent_after;
    int last = num_channels - 1;

    // before any channel runs, so the start sample shows the two clk_smp pulses
    capture_cycle();
    channel_prn[0] = 30;
    channel_prn[last] = 29;
    for (int c = 0; c < num_channels; c += last)
      setup_channel(c, 32'h0002_0000 * (c + 1), 32'h0001_0000 * (c + 1), 0, 32'h0002_0505, 0, 32'h8080);
    start = next_start(800);
    for (int c = 0; c < num_channels; c += last)
      start_channel(c, start + c * 171);
    for (int c = 0; c < num_channels; c += last) begin
      wait_dump(c, 1);
      check_dump_registers(c);
    end

    // inside an integration, which then holds exactly the two samples of the pulses
    for (int c = 0; c < num_channels; c += last)
      wait_safe(c);
    capture_cycle();
    for (int c = 0; c < num_channels; c += last) begin
      wait_dump(c, 2);
      check_dump_registers(c);
    end

    // Channel 0 loses lock and its kept records wait in the staging FIFO behind a stalled stream.
    // The words sent across a capture count its clk_core pulses.
    u_stream.stall = 1;
    safe_write(0, LOCK_CTRL, 32'h0002_FF01);
    safe_write(0, POWER_MIN, 32'h7FFF_FFFF);
    wait (u_model.open_loop[0]);
    wait_dump(0, u_model.dump_count[0] + 1);
    wait_samples(500);
    for (int c = 0; c < num_channels; c += last)
      wait_safe(c);
    reg_read(G_REC_LEVEL, level);
    if (level[9:0] == 0)
      fail("capture: too few stream words waiting");
    reg_read(G_REC_WORDS, sent_before);
    capture_cycle(1);
    reg_read(G_REC_WORDS, sent_after);
    note($sformatf("capture: REC_WORDS %0d before and %0d after", sent_before, sent_after));
    expect_equal("stream words sent in a capture", sent_after - sent_before, 2);
    u_stream.stall = 0;
    wait_dump(0, u_model.dump_count[0] + 1);
    stop_all();
    drain_stream(1000, 100000);
    check_all_switches_streamed(0);
  endtask

`endif

  // run selection

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("trace_channel=%d", trace_channel))
      ;
    if (!u_model.codes_ok())
      fail("the bench's c/a code table is wrong");
    for (int c = 0; c < MAX_CHANNELS; c++) begin
      phase_check[c] = 0;
      expected_head[c] = 0;
      expected_tail[c] = 0;
      expected_records[c] = 0;
    end
    for (int c = 0; c < 16; c++)
      board_reset(c, 0);
    model_compare = 1;
    fork
      poll_loop();
      begin
        release_all();
        check_globals();
        case (test_name)
          "workload": test_workload();
          "handover": test_handover();
          "resets": test_resets();
          "collide": test_collide();
          "stall": test_stall();
          "ring_pop": test_ring_pop();
          "loss_at_start": test_loss_at_start();
          "turns": test_turns();
          "restart": test_restart();
          "vectors": test_vectors();
`ifdef ROR_TB_CAPTURE
          "capture": test_capture();
`endif
          default: fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
      end
      begin
        if ($value$plusargs("limit_us=%d", limit_us))
          ;
        while ($time < 1000.0 * limit_us)
          #(100_000.0);
        fail($sformatf("watchdog: test %s still running after %0d us", test_name, limit_us));
        finish_run();
      end
    join_none
  end

endmodule
