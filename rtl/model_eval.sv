module model_eval
  import ror_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic sync_rst,
  input  logic cfg_rst,
  input  logic test_en,
  input  logic [NUM_CHANNELS-1:0] dump_event,
  output logic [NUM_CHANNELS-1:0] eval_done,
  input  logic [2*NUM_CHANNELS-1:0] half_valid,
  output logic [2*NUM_CHANNELS-1:0] half_clear,
  output logic [2*NUM_CHANNELS-1:0] half_active,
  output logic sram_cs,
  output logic [8:0] sram_addr,
  input  logic [31:0] sram_rdata,
  output logic m_req,
  output logic m_write,
  output logic [CHAN_BITS-1:0] m_chan,
  output logic [5:0] m_addr,
  output logic [31:0] m_wdata,
  input  logic m_gnt,
  input  logic m_rvalid,
  input  logic [31:0] m_rdata
);

  typedef enum logic [3:0] {
    IDLE,
    READ_STATUS,
    WAIT_STATUS,
    FETCH,
    DECIDE,
    LOAD,
    CHECK,
    EVALUATE,
    WRITE
  } state_t;

  function automatic logic [CHAN_BITS-1:0] next_channel(
    input logic [NUM_CHANNELS-1:0] flags,
    input logic [CHAN_BITS-1:0] last
  );
    next_channel = last;
    for (int step = NUM_CHANNELS; step >= 1; step--) begin
      logic [CHAN_BITS:0] index;
      index = {1'b0, last} + (CHAN_BITS + 1)'(step);
      if (index >= (CHAN_BITS + 1)'(NUM_CHANNELS)) begin
        index = index - (CHAN_BITS + 1)'(NUM_CHANNELS);
      end
      if (flags[index[CHAN_BITS-1:0]]) begin
        next_channel = index[CHAN_BITS-1:0];
      end
    end
  endfunction

  state_t state;
  logic [NUM_CHANNELS-1:0] pending;
  logic [CHAN_BITS-1:0] channel;
  logic [2:0] load_step;
  logic clear_second;
  logic evaluate_phase;

  // Segment copies taken at activation, as packed arrays: a register array without a reset is read
  // as a memory, and readers of the RTL disagree on a memory's write at an index past its last word.
  logic [NUM_CHANNELS-1:0][31:0] segment_rate;
  logic [NUM_CHANNELS-1:0][31:0] segment_step;
  logic [NUM_CHANNELS-1:0][31:0] segment_step2;
  logic [NUM_CHANNELS-1:0][15:0] segment_start;
  logic [NUM_CHANNELS-1:0][15:0] segment_length;

  // working registers of the dump in hand
  logic [15:0] dump_index;
  logic [16:0] target;
  logic [15:0] current_start;
  logic [15:0] current_length;
  logic [16:0] current_end;
  logic [31:0] sram_word;

  // forward differences advanced by powers of two: scaled_step is the
  // step times 2^j, triangle_term T(2^j) * step2 and square_term 4^j * step2
  logic [15:0] bits_left;
  logic [31:0] rate;
  logic [31:0] scaled_step;
  logic [31:0] triangle_term;
  logic [31:0] square_term;
  logic [31:0] partial_sum;

  logic [2*NUM_CHANNELS-1:0] valid_seen;
  logic active_valid;
  logic active_half;
  logic in_segment;
  logic swap_due;
  logic next_half;
  logic activate;
  logic [2*NUM_CHANNELS-1:0] pair;

  // the valid flags read as 0 while the clk_cfg domain is in reset
  assign valid_seen = cfg_rst ? '0 : half_valid;

  assign active_valid = half_active[2*channel] | half_active[2*channel+1];
  assign active_half = half_active[2*channel+1];
  assign current_end = {1'b0, current_start} + {1'b0, current_length};
  assign in_segment = (target >= {1'b0, current_start}) && (target < current_end);

  // activate the first valid half, or swap at the end of the active one
  assign swap_due = !active_valid || target >= current_end;
  assign next_half = active_valid ? !active_half : !valid_seen[2*channel];
  assign activate = (state == DECIDE) && swap_due && valid_seen[2*channel + {4'd0, next_half}];

  always_comb begin
    pair = '0;
    pair[2*channel] = 1'b1;
    pair[2*channel+1] = 1'b1;
  end

  // sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pending <= '0;
      channel <= '0;
      load_step <= 3'd0;
      evaluate_phase <= 1'b0;
      bits_left <= 16'd0;
      eval_done <= '0;
      sram_cs <= 1'b0;
      sram_addr <= 9'd0;
      m_req <= 1'b0;
      m_write <= 1'b0;
      m_chan <= '0;
      m_addr <= '0;
    end else begin
      logic [NUM_CHANNELS-1:0] served;
      served = '0;
      eval_done <= '0;

      case (state)
        IDLE: begin
          if (|pending) begin
            logic [CHAN_BITS-1:0] pick;
            pick = next_channel(pending, channel);
            served[pick] = 1'b1;
            channel <= pick;
            m_req <= 1'b1;
            m_write <= 1'b0;
            m_chan <= pick;
            m_addr <= REG_STATUS;
            state <= READ_STATUS;
          end
        end

        READ_STATUS: begin
          if (m_gnt) begin
            m_req <= 1'b0;
            state <= WAIT_STATUS;
          end
        end

        WAIT_STATUS: begin
          if (m_rvalid) begin
            state <= FETCH;
          end
        end

        FETCH: begin
          state <= DECIDE;
        end

        DECIDE: begin
          if (swap_due) begin
            if (activate) begin
              load_step <= 3'd0;
              sram_cs <= 1'b1;
              sram_addr <= {channel, next_half, 4'd0};
              state <= LOAD;
            end else begin
              eval_done[channel] <= 1'b1;
              state <= IDLE;
            end
          end else begin
            state <= CHECK;
          end
        end

        // sram address at edge t, data captured at edge t + 1, copied at t + 2
        LOAD: begin
          load_step <= load_step + 3'd1;
          sram_addr <= sram_addr + 9'd1;
          if (load_step == 3'd3) begin
            sram_cs <= 1'b0;
          end
          if (load_step == 3'd5) begin
            state <= CHECK;
          end
        end

        CHECK: begin
          if (in_segment) begin
            bits_left <= 16'(target - {1'b0, current_start});
            evaluate_phase <= 1'b0;
            state <= EVALUATE;
          end else begin
            eval_done[channel] <= 1'b1;
            state <= IDLE;
          end
        end

        EVALUATE: begin
          evaluate_phase <= !evaluate_phase;
          if (bits_left == 16'd0) begin
            m_req <= 1'b1;
            m_write <= 1'b1;
            m_addr <= REG_OPEN_RATE;
            state <= WRITE;
          end else if (evaluate_phase) begin
            bits_left <= bits_left >> 1;
          end
        end

        WRITE: begin
          if (m_gnt) begin
            m_req <= 1'b0;
            m_write <= 1'b0;
            eval_done[channel] <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      pending <= (pending & ~served) | dump_event;
    end
  end

  // half flags
  logic half_enable;
  logic half_clk;

  assign half_enable = sync_rst || clear_second || (|half_clear) || (state == DECIDE);

  clock_gate u_gate_half (
    .clk(clk),
    .en(half_enable),
    .test_en(test_en),
    .gclk(half_clk)
  );

  // cleared on the clock only, because clk_cfg reads the half flags. clear
  // requests are held for two cycles so that clk_cfg samples them once
  always_ff @(posedge half_clk) begin
    if (sync_rst) begin
      half_active <= '0;
      half_clear <= '0;
      clear_second <= 1'b0;
    end else begin
      if (clear_second) begin
        half_clear <= '0;
        clear_second <= 1'b0;
      end else if (|half_clear) begin
        clear_second <= 1'b1;
      end
      if (activate) begin
        if (active_valid) begin
          half_clear <= pair & half_active;
        end
        half_active <= (half_active & ~pair) | ((2*NUM_CHANNELS)'(1) << (2*channel + {4'd0, next_half}));
      end
    end
  end

  // status word and segment bounds
  logic bounds_enable;
  logic bounds_clk;

  assign bounds_enable = (state == WAIT_STATUS) || (state == FETCH) || (state == LOAD);

  clock_gate u_gate_bounds (
    .clk(clk),
    .en(bounds_enable),
    .test_en(test_en),
    .gclk(bounds_clk)
  );

  always_ff @(posedge bounds_clk) begin
    if (state == WAIT_STATUS && m_rvalid) begin
      dump_index <= m_rdata[15:0];
    end
    if (state == FETCH) begin
      target <= {1'b0, dump_index} + 17'd2;
      current_start <= segment_start[channel];
      current_length <= segment_length[channel];
    end
    if (state == LOAD && load_step == 3'd2) begin
      current_start <= sram_word[15:0];
      current_length <= sram_word[31:16];
    end
  end

  // model sram read data, with no logic in front of the register
  always_ff @(posedge clk) begin
    sram_word <= sram_rdata;
  end

  // segment copies of each channel
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_segment
    logic segment_enable;
    logic segment_clk;
    logic [15:0] start_value;
    logic [15:0] length_value;
    logic [31:0] rate_value;
    logic [31:0] step_value;
    logic [31:0] step2_value;

    assign segment_enable = (state == LOAD) && (channel == CHAN_BITS'(c));

    clock_gate u_gate_segment (
      .clk(clk),
      .en(segment_enable),
      .test_en(test_en),
      .gclk(segment_clk)
    );

    always_ff @(posedge segment_clk) begin
      case (load_step)
        3'd2: begin
          start_value <= sram_word[15:0];
          length_value <= sram_word[31:16];
        end
        3'd3: rate_value <= sram_word;
        3'd4: step_value <= sram_word;
        3'd5: step2_value <= sram_word;
        default: begin
        end
      endcase
    end

    assign segment_start[c] = start_value;
    assign segment_length[c] = length_value;
    assign segment_rate[c] = rate_value;
    assign segment_step[c] = step_value;
    assign segment_step2[c] = step2_value;
  end

  // rate for dump index d + 2
  logic evaluate_enable;
  logic evaluate_clk;

  assign evaluate_enable = (state == CHECK) || (state == EVALUATE);

  clock_gate u_gate_evaluate (
    .clk(clk),
    .en(evaluate_enable),
    .test_en(test_en),
    .gclk(evaluate_clk)
  );

  always_ff @(posedge evaluate_clk) begin
    if (state == CHECK) begin
      rate <= segment_rate[channel];
      scaled_step <= segment_step[channel];
      triangle_term <= 32'd0;
      square_term <= segment_step2[channel];
    end else if (state == EVALUATE && bits_left != 16'd0) begin
      if (!evaluate_phase) begin
        partial_sum <= scaled_step + triangle_term;
      end else begin
        if (bits_left[0]) begin
          rate <= rate + partial_sum;
          scaled_step <= (scaled_step + square_term) << 1;
        end else begin
          scaled_step <= scaled_step << 1;
        end
        triangle_term <= (triangle_term << 1) + square_term;
        square_term <= square_term << 2;
      end
    end
  end

  // rate written to the channel
  logic wdata_enable;
  logic wdata_clk;

  assign wdata_enable = (state == EVALUATE);

  clock_gate u_gate_wdata (
    .clk(clk),
    .en(wdata_enable),
    .test_en(test_en),
    .gclk(wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    if (bits_left == 16'd0) begin
      m_wdata <= rate;
    end
  end

endmodule
