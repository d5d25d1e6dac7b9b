`timescale 1ns / 1ps

module model_eval_tb;
  import ror_pkg::*;

  localparam real CORE_PERIOD = 9.433;
  localparam int ROUND_CYCLES = 3000;

  logic clk;
  logic rst_n;
  logic sync_rst;
  logic cfg_rst;
  logic test_en;
  logic [NUM_CHANNELS-1:0] dump_event;
  logic [NUM_CHANNELS-1:0] eval_done;
  logic [2*NUM_CHANNELS-1:0] half_valid;
  logic [2*NUM_CHANNELS-1:0] half_clear;
  logic [2*NUM_CHANNELS-1:0] half_active;
  logic sram_cs;
  logic [8:0] sram_addr;
  logic [31:0] sram_rdata;
  logic m_req;
  logic m_write;
  logic [CHAN_BITS-1:0] m_chan;
  logic [5:0] m_addr;
  logic [31:0] m_wdata;
  logic m_gnt;
  logic m_rvalid;
  logic [31:0] m_rdata;

  model_eval dut (.*);

  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk = ~clk;
  end

  int errors;

  // model sram
  logic [31:0] memory [512];

  always @(posedge clk) begin
    sram_rdata <= sram_cs ? memory[sram_addr] : 'x;
  end

  // valid flags, cleared by the evaluator
  logic [2*NUM_CHANNELS-1:0] valid_set;

  always @(posedge clk) begin
    half_valid <= (half_valid & ~half_clear) | valid_set;
  end

  // channel bus
  logic bus_free;
  int read_wait;
  logic [CHAN_BITS-1:0] read_channel;
  logic [15:0] dump_index [NUM_CHANNELS];
  logic [31:0] expected [NUM_CHANNELS][$];
  int writes;

  assign m_gnt = m_req && bus_free;

  always @(posedge clk) begin
    bus_free <= ($urandom_range(3) != 0);
    m_rvalid <= 1'b0;
    m_rdata <= 'x;
    if (read_wait != 0) begin
      read_wait <= read_wait - 1;
      if (read_wait == 1) begin
        m_rvalid <= 1'b1;
        m_rdata <= {16'hA5C3, dump_index[read_channel]};
      end
    end

    if (m_req && m_gnt && !m_write) begin
      if (m_addr != REG_STATUS) begin
        $error("channel %0d: read of word 0x%h, not STATUS", m_chan, m_addr);
        errors++;
      end
      read_wait <= BUS_READ_LATENCY - 1;
      read_channel <= m_chan;
    end

    if (m_req && m_gnt && m_write) begin
      writes++;
      if (m_addr != REG_OPEN_RATE) begin
        $error("channel %0d: write of word 0x%h, not OPEN_RATE", m_chan, m_addr);
        errors++;
      end else if (m_chan >= NUM_CHANNELS || expected[m_chan].size() == 0) begin
        $error("channel %0d: OPEN_RATE 0x%h written, none expected", m_chan, m_wdata);
        errors++;
      end else begin
        logic [31:0] rate;
        rate = expected[m_chan].pop_front();
        if (m_wdata !== rate) begin
          $error("channel %0d: OPEN_RATE 0x%h, expected 0x%h", m_chan, m_wdata, rate);
          errors++;
        end
      end
    end
  end

  // dumps handled
  int done_count [NUM_CHANNELS];
  int raised [NUM_CHANNELS];

  always @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (eval_done[c]) begin
        done_count[c]++;
      end
    end
  end

  // reference model
  int active [NUM_CHANNELS];
  logic [2*NUM_CHANNELS-1:0] valid_model;
  logic [15:0] copy_start [NUM_CHANNELS];
  logic [15:0] copy_length [NUM_CHANNELS];
  logic [31:0] copy_rate [NUM_CHANNELS];
  logic [31:0] copy_step [NUM_CHANNELS];
  logic [31:0] copy_step2 [NUM_CHANNELS];

  function automatic int base_of(int channel, int half);
    return 32 * channel + 16 * half;
  endfunction

  function automatic logic [31:0] model_rate(int channel, int offset);
    logic [31:0] rate;
    logic [31:0] step;
    rate = copy_rate[channel];
    step = copy_step[channel];
    for (int m = 0; m < offset; m++) begin
      rate = rate + step;
      step = step + copy_step2[channel];
    end
    return rate;
  endfunction

  function automatic void predict(int channel, int index);
    int target;
    int segment_end;
    target = index + 2;
    segment_end = copy_start[channel] + copy_length[channel];

    if (active[channel] < 0 || target >= segment_end) begin
      int next;
      if (active[channel] >= 0) begin
        next = 1 - active[channel];
      end else begin
        next = valid_model[2*channel] ? 0 : 1;
      end
      if (valid_model[2*channel+next]) begin
        int base;
        if (active[channel] >= 0) begin
          valid_model[2*channel+active[channel]] = 1'b0;
        end
        active[channel] = next;
        base = base_of(channel, next);
        copy_start[channel] = memory[base][15:0];
        copy_length[channel] = memory[base][31:16];
        copy_rate[channel] = memory[base+1];
        copy_step[channel] = memory[base+2];
        copy_step2[channel] = memory[base+3];
        segment_end = copy_start[channel] + copy_length[channel];
      end
    end

    if (active[channel] >= 0 && target >= copy_start[channel] && target < segment_end) begin
      expected[channel].push_back(model_rate(channel, target - copy_start[channel]));
    end
  endfunction

  // sram contents
  task automatic write_half(int channel, int half, int start, int length, int seed);
    int base;
    base = base_of(channel, half);
    memory[base] = {16'(length), 16'(start)};
    memory[base+1] = 32'h9E3779B9 * (seed + 1);
    memory[base+2] = 32'h7F4A7C15 * (seed + 3) + 32'h0001_0000;
    memory[base+3] = 32'h94D049BB * (seed + 5) ^ 32'h0000_3FFF;
    for (int word = 4; word < 16; word++) begin
      memory[base+word] = 32'hDEAD_0000 | 32'(seed * 16 + word);
    end
  endtask

  task automatic set_valid(logic [2*NUM_CHANNELS-1:0] mask);
    @(posedge clk);
    valid_set <= mask;
    valid_model = valid_model | mask;
    @(posedge clk);
    valid_set <= '0;
  endtask

  // dumps
  task automatic dump_together(int index [NUM_CHANNELS]);
    logic [NUM_CHANNELS-1:0] channels;
    channels = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (index[c] >= 0) begin
        dump_index[c] = 16'(index[c]);
        predict(c, index[c]);
        raised[c]++;
        channels[c] = 1'b1;
      end
    end
    @(posedge clk);
    dump_event <= channels;
    @(posedge clk);
    dump_event <= '0;
  endtask

  task automatic dump(int channel, int index);
    int one [NUM_CHANNELS];
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      one[c] = (c == channel) ? index : -1;
    end
    dump_together(one);
  endtask

  task automatic finish_round(string name);
    int cycles;
    logic busy;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
      busy = 1'b0;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        busy |= (done_count[c] < raised[c]);
      end
    end while (busy && cycles < ROUND_CYCLES);
    repeat (6) @(posedge clk);

    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (done_count[c] != raised[c]) begin
        $error("%s: channel %0d handled %0d of %0d dumps", name, c, done_count[c], raised[c]);
        errors++;
        done_count[c] = raised[c];
      end
      if (expected[c].size() != 0) begin
        $error("%s: channel %0d missed %0d OPEN_RATE writes", name, c, expected[c].size());
        errors++;
        expected[c].delete();
      end
      if (half_active[2*c+:2] !== ((active[c] < 0) ? 2'b00 : 2'(1 << active[c]))) begin
        $error("%s: channel %0d active halves %b, expected half %0d", name, c, half_active[2*c+:2],
               active[c]);
        errors++;
      end
    end
    if (half_valid !== valid_model) begin
      $error("%s: valid halves %b, expected %b", name, half_valid, valid_model);
      errors++;
    end
    $display("round %s: %0d rates written", name, writes);
  endtask

  int index [NUM_CHANNELS];
  int start [NUM_CHANNELS];
  int length [NUM_CHANNELS];

  initial begin
    errors = 0;
    writes = 0;
    read_wait = 0;
    dump_event = '0;
    valid_set = '0;
    half_valid = '0;
    valid_model = '0;
    test_en = 1'b0;
    cfg_rst = 1'b1;
    sync_rst = 1'b1;
    rst_n = 1'b0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      active[c] = -1;
      done_count[c] = 0;
      raised[c] = 0;
      dump_index[c] = '0;
    end

    // halves back to back
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      start[c] = 40 + 8 * c;
      length[c] = 60 + 4 * c;
      write_half(c, 0, start[c], length[c], 2 * c);
      write_half(c, 1, start[c] + length[c], 200 + c, 2 * c + 1);
    end

    // reset
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    sync_rst <= 1'b0;
    cfg_rst <= 1'b0;
    repeat (3) @(posedge clk);

    // both halves valid, last channel only half 1
    begin
      logic [2*NUM_CHANNELS-1:0] mask;
      mask = '1;
      mask[2*(NUM_CHANNELS-1)] = 1'b0;
      set_valid(mask);
    end

    // first activation, all at once
    for (int c = 0; c < NUM_CHANNELS - 1; c++) begin
      index[c] = start[c] - 2 + 3 * c;
    end
    index[NUM_CHANNELS-1] = start[NUM_CHANNELS-1] + length[NUM_CHANNELS-1] + 3;
    dump_together(index);
    finish_round("activate");

    // active halves rewritten, copies kept
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      write_half(c, active[c], 7, 9, 40 + c);
    end
    for (int c = NUM_CHANNELS - 1; c >= 0; c--) begin
      dump(c, copy_start[c] + copy_length[c] - 3 - c);
      repeat (c % 3) @(posedge clk);
    end
    finish_round("copies reversed");

    // even channels swap, odd channels stay
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (c % 2 == 0) begin
        index[c] = copy_start[c] + copy_length[c] - 2 + 5 + c;
      end else begin
        index[c] = copy_start[c] + 11 + c;
      end
    end
    dump_together(index);
    finish_round("swap even");

    // interleaved, no swap
    for (int round = 0; round < 2; round++) begin
      for (int step = 0; step < NUM_CHANNELS; step++) begin
        int c;
        c = (3 * step + round) % NUM_CHANNELS;
        dump(c, copy_start[c] - 2 + 17 * round + step);
      end
      finish_round($sformatf("interleaved %0d", round));
    end

    // before the start, and past the end with no other half
    dump(4 % NUM_CHANNELS, copy_start[4 % NUM_CHANNELS] - 3);
    dump(1, copy_start[1] - 2 + 1);
    dump(NUM_CHANNELS - 1, copy_start[NUM_CHANNELS-1] + copy_length[NUM_CHANNELS-1]);
    finish_round("outside");

    // new half for the last channel, others again
    write_half(NUM_CHANNELS - 1, 0, copy_start[NUM_CHANNELS-1] + copy_length[NUM_CHANNELS-1], 90, 60);
    set_valid((2*NUM_CHANNELS)'(1) << (2 * (NUM_CHANNELS - 1)));
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      index[c] = copy_start[c] - 2 + 20 + 2 * c;
    end
    index[NUM_CHANNELS-1] = copy_start[NUM_CHANNELS-1] + copy_length[NUM_CHANNELS-1] - 2 + 4;
    dump_together(index);
    finish_round("last swap");

    for (int c = 0; c < NUM_CHANNELS; c++) begin
      index[c] = copy_start[c] - 2 + copy_length[c] - 1 - c;
    end
    dump_together(index);
    finish_round("copies again");

    if (errors == 0 && writes > 0) begin
      $display("MODEL EVAL PASS");
    end else begin
      $error("%0d mismatches", errors);
    end
    $finish;
  end

endmodule
