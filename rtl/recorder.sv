module recorder
  import ror_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic sync_rst,
  input  logic test_en,
  input  logic [NUM_CHANNELS-1:0] ring_ready,
  output logic rec_valid,
  output logic [31:0] rec_data,
  input  logic rec_ready,
  output logic [9:0] level,
  output logic [31:0] words_sent,
  output logic m_req,
  output logic m_write,
  output logic [CHAN_BITS-1:0] m_chan,
  output logic [5:0] m_addr,
  output logic [31:0] m_wdata,
  input  logic m_gnt,
  input  logic m_rvalid,
  input  logic [31:0] m_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    READ_COUNTS,
    READ_STATUS,
    WAIT_STATUS,
    POP,
    DRAIN
  } state_t;

  localparam int BURST_WORDS = 16;

  // a burst writes at most two staging words per ring word; a switch
  // marker at its end reserves two more for the rest of its entry
  localparam int BURST_ROOM = 2 * BURST_WORDS + 2;
  localparam logic [9:0] START_LEVEL_MAX = 10'(512 - BURST_ROOM);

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
  logic [CHAN_BITS-1:0] channel;
  logic [4:0] burst_words;
  logic [4:0] pops_issued;
  logic [5:0] return_index;
  logic [7:0] dropped;

  // per-channel stream state, set by markers
  logic [NUM_CHANNELS-1:0] open_loop;
  logic [15:0] next_index [NUM_CHANNELS];
  logic [1:0] entry_words_left [NUM_CHANNELS];

  // ring word in hand and the second word of a record
  logic word_valid;
  logic [31:0] word;
  logic hold_valid;
  logic [31:0] hold_word;

  // staging fifo
  logic [9:0] write_pointer;
  logic [9:0] read_pointer;
  logic staging_write;
  logic write_step;
  logic [8:0] staging_write_address;
  logic [31:0] staging_write_data;
  logic [31:0] staging_read_data;
  logic read_request;
  logic read_step;
  logic [8:0] read_address;
  logic read_pending;
  logic capture_valid;
  logic [31:0] capture_word;

  // output queue: rec_data and up to three words behind it
  logic [1:0] queue_count;
  logic [31:0] queue [3];

  logic room;
  logic is_marker;
  logic is_switch;
  logic [31:0] data_header;
  logic [31:0] switch_header;

  // the recorder only reads
  assign m_write = 1'b0;
  assign m_wdata = 32'd0;

  assign level = write_pointer - read_pointer;
  assign room = (level <= START_LEVEL_MAX);
  assign is_marker = (word[31:18] == MARK_INDEX_CLOSED[15:2]);
  assign is_switch = is_marker && word[17];
  assign data_header = {channel, 1'b0, open_loop[channel], 2'b00, dropped, next_index[channel]};
  assign switch_header = {channel, word[17:16], 2'b00, dropped, word[15:0]};

  // bursts and bus requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      channel <= '0;
      burst_words <= 5'd0;
      pops_issued <= 5'd0;
      m_req <= 1'b0;
      m_chan <= '0;
      m_addr <= '0;
    end else begin
      case (state)
        // a channel with a switch entry cut by the burst is served again first
        IDLE: begin
          if (room) begin
            if (entry_words_left[channel] != 2'd0) begin
              if (ring_ready[channel]) begin
                m_req <= 1'b1;
                m_addr <= REG_COUNTS;
                state <= READ_COUNTS;
              end
            end else if (|ring_ready) begin
              channel <= next_channel(ring_ready, channel);
              m_chan <= next_channel(ring_ready, channel);
              m_req <= 1'b1;
              m_addr <= REG_COUNTS;
              state <= READ_COUNTS;
            end
          end
        end

        READ_COUNTS: begin
          if (m_gnt) begin
            m_addr <= REG_RING_STATUS;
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
          if (m_rvalid && return_index == 6'd1) begin
            if (m_rdata[8:0] == 9'd0) begin
              state <= IDLE;
            end else begin
              burst_words <= (m_rdata[8:0] > 9'(BURST_WORDS)) ? 5'(BURST_WORDS) : m_rdata[4:0];
              pops_issued <= 5'd0;
              m_addr <= REG_RING_POP;
              m_req <= 1'b1;
              state <= POP;
            end
          end
        end

        // one pop every other cycle at most, so that each ring word has two
        // staging write cycles
        POP: begin
          if (m_req && m_gnt) begin
            pops_issued <= pops_issued + 5'd1;
            m_req <= 1'b0;
            if (pops_issued + 5'd1 == burst_words) begin
              state <= DRAIN;
            end
          end else if (!m_req) begin
            m_req <= 1'b1;
          end
        end

        DRAIN: begin
          if (return_index == {1'b0, burst_words} + 6'd2 && !word_valid && !hold_valid) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // returns: COUNTS, RING_STATUS, then the ring words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_index <= 6'd0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= m_rvalid && return_index >= 6'd2;
      if (state == IDLE) begin
        return_index <= 6'd0;
      end else if (m_rvalid) begin
        return_index <= return_index + 6'd1;
      end
    end
  end

  // return data
  logic return_clk;

  clock_gate u_gate_return (
    .clk(clk),
    .en(m_rvalid),
    .test_en(test_en),
    .gclk(return_clk)
  );

  always_ff @(posedge return_clk) begin
    word <= m_rdata;
    if (return_index == 6'd0) begin
      dropped <= m_rdata[7:0];
    end
  end

  // records into the staging fifo
  assign write_step = hold_valid || (word_valid && (entry_words_left[channel] != 2'd0 || !is_marker || is_switch));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_loop <= '0;
      hold_valid <= 1'b0;
      staging_write <= 1'b0;
      for (int index = 0; index < NUM_CHANNELS; index++) begin
        next_index[index] <= 16'd0;
        entry_words_left[index] <= 2'd0;
      end
    end else begin
      staging_write <= write_step;
      hold_valid <= 1'b0;
      if (!hold_valid && word_valid) begin
        if (entry_words_left[channel] != 2'd0) begin
          entry_words_left[channel] <= entry_words_left[channel] - 2'd1;
        end else if (is_switch) begin
          entry_words_left[channel] <= 2'd3;
          open_loop[channel] <= !word[16];
          next_index[channel] <= word[15:0];
        end else if (is_marker) begin
          open_loop[channel] <= word[16];
          next_index[channel] <= word[15:0];
        end else begin
          next_index[channel] <= next_index[channel] + 16'd1;
          hold_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    staging_write_address <= write_pointer[8:0];
    if (hold_valid) begin
      staging_write_data <= hold_word;
    end else if (entry_words_left[channel] != 2'd0) begin
      staging_write_data <= word;
    end else if (is_switch) begin
      staging_write_data <= switch_header;
    end else begin
      staging_write_data <= data_header;
    end
    if (word_valid) begin
      hold_word <= word;
    end
  end

  sram_512x32 u_staging (
    .clk0(clk),
    .cs0(staging_write),
    .we0(staging_write),
    .wmask0(4'hF),
    .addr0(staging_write_address),
    .wdata0(staging_write_data),
    .rdata0(),
    .clk1(clk),
    .cs1(read_request),
    .addr1(read_address),
    .rdata1(staging_read_data)
  );

  // stream output through the capture register and a short queue, with at
  // most four words in flight or queued so that the queue never overflows
  logic transfer;
  logic head_free;
  logic take_queue;
  logic take_capture;
  logic push_capture;
  logic [2:0] backlog;
  logic read_room;

  assign transfer = rec_valid && rec_ready;
  assign head_free = !rec_valid || rec_ready;
  assign take_queue = head_free && queue_count != 2'd0;
  assign take_capture = head_free && queue_count == 2'd0 && capture_valid;
  assign push_capture = capture_valid && !take_capture;
  assign backlog = {2'b00, rec_valid} + {1'b0, queue_count} + {2'b00, read_request} + {2'b00, read_pending} + {2'b00, capture_valid};

  // rec_ready arrives late from the port, so it enters at the last gate rather than the sum
  assign read_room = (backlog < 3'd4) || (transfer && (backlog == 3'd4));

  assign read_step = (level != 10'd0) && read_room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      read_pending <= 1'b0;
      capture_valid <= 1'b0;
      queue_count <= 2'd0;
      rec_valid <= 1'b0;
    end else begin
      read_request <= read_step;
      read_pending <= read_request;
      capture_valid <= read_pending;
      rec_valid <= head_free ? (queue_count != 2'd0 || capture_valid) : 1'b1;
      queue_count <= queue_count - {1'b0, take_queue} + {1'b0, push_capture};
    end
  end

  // cleared on the clock only, because clk_cfg reads the level and the word count
  always_ff @(posedge clk) begin
    if (sync_rst) begin
      write_pointer <= 10'd0;
      read_pointer <= 10'd0;
      words_sent <= 32'd0;
    end else begin
      if (write_step) begin
        write_pointer <= write_pointer + 10'd1;
      end
      if (read_step) begin
        read_pointer <= read_pointer + 10'd1;
      end
      if (transfer) begin
        words_sent <= words_sent + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_address <= read_pointer[8:0];
  end

  // staging read data, with no logic in front of the register
  always_ff @(posedge clk) begin
    capture_word <= staging_read_data;
  end

  // output queue, idle between records
  logic queue_enable;
  logic queue_clk;

  assign queue_enable = capture_valid || (queue_count != 2'd0);

  clock_gate u_gate_queue (
    .clk(clk),
    .en(queue_enable),
    .test_en(test_en),
    .gclk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (take_queue) begin
      rec_data <= queue[0];
      queue[0] <= queue[1];
      queue[1] <= queue[2];
    end else if (take_capture) begin
      rec_data <= capture_word;
    end
    if (push_capture) begin
      queue[queue_count - {1'b0, take_queue}] <= capture_word;
    end
  end

endmodule
