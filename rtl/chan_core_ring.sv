module chan_core_ring (
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,
  input  logic dump_loaded,
  input  logic first,
  input  logic open_loop,
  input  logic [23:0] open_i,
  input  logic [23:0] open_q,
  input  logic [15:0] dump_index,
  input  logic [31:0] epoch_index,
  input  logic handover,
  input  logic [31:0] handover_index,
  input  logic [31:0] handover_phase,
  input  logic [31:0] handover_step,
  input  logic loss,
  input  logic reacq,
  input  logic [7:0] pre_window,
  input  logic [7:0] post_window,
  input  logic pop_request,
  output logic pop_valid,
  output logic [31:0] pop_data,
  output logic [1:0] mode,
  output logic [8:0] words,
  output logic [15:0] drops,
  output logic ring_ready,
  output logic sram_cs,
  output logic sram_we,
  output logic [7:0] sram_addr,
  output logic [31:0] sram_wdata,
  input  logic [31:0] sram_rdata
);

  import ror_pkg::*;

  localparam logic [1:0] JOB_RECORD = 2'd0;
  localparam logic [1:0] JOB_OPEN = 2'd1;
  localparam logic [1:0] JOB_CLOSED = 2'd2;
  localparam logic [1:0] JOB_MARK = 2'd3;

  // ring state
  logic [7:0] write_ptr;
  logic [7:0] read_ptr;
  logic [8:0] total;
  logic [8:0] avail;
  logic front_pending;
  logic [8:0] history;
  logic [7:0] post_count;
  logic gap;
  logic [15:0] next_index;
  logic index_differs;

  // requests from the dump and the lock decision
  logic record_pending;
  logic entry_pending;
  logic record_open;
  logic record_first;
  logic loss_pending;
  logic reacq_pending;
  logic [16:0] partial_i;
  logic [16:0] partial_q;
  logic round_due;
  logic [31:0] record_word;

  // job being written
  logic job_active;
  logic [1:0] job_kind;
  logic [1:0] job_word;
  logic [1:0] job_last;
  logic [7:0] job_addr;
  logic [1:0] job_code;
  logic [15:0] job_index;
  logic job_counted;
  logic job_front;
  logic [31:0] word;

  // holding queue, slot 0 oldest
  logic [1:0] queue_used;
  logic [7:0] queue_addr [2];
  logic [31:0] queue_data [2];
  logic [1:0] queue_counted;
  logic [1:0] queue_front;
  logic push;
  logic commit;
  logic [1:0] queue_left;

  // scheduler
  logic draining;
  logic take_entry;
  logic take_record;
  logic take_loss;
  logic take_reacq;
  logic leave_post;
  logic marker_needed;
  logic entry_fits;
  logic record_fits;
  logic start_open;
  logic start_record;
  logic start_freeze;
  logic start_closed;
  logic drop;
  logic [8:0] keep;
  logic [8:0] reserve;
  logic [7:0] freeze_addr;

  logic poppable;
  logic pop_fire;
  logic pop_taken;

  logic job_enable;
  logic job_clk;

  // Rounding half away from zero adds 128 to a positive value and 127 to a negative one, so the
  // quotient by 256 is bits 23:8 plus a carry. The carry goes through the low byte at edge 1 and
  // through the high byte at edge 2, with the saturation.
  function automatic logic [16:0] round_low(input logic [23:0] value);
    logic carry_in;
    carry_in = value[23] ? (value[7] && (value[6:0] != 7'd0)) : value[7];
    round_low = {value[23:16], {1'b0, value[15:8]} + {8'd0, carry_in}};
  endfunction

  function automatic logic [15:0] round_high(input logic [16:0] partial);
    logic signed [16:0] quotient;
    quotient = {$signed({partial[16], partial[16:9]}) + $signed({8'd0, partial[8]}), partial[7:0]};
    if (quotient > 17'sd32767) begin
      round_high = 16'h7FFF;
    end else if (quotient < -17'sd32764) begin
      round_high = 16'h8004;
    end else begin
      round_high = quotient[15:0];
    end
  endfunction

  // Requests, jobs, markers and the holding queue change only while a dump is being taken, a
  // request or job is open, or the queue holds a word. Every write below is a subset of that.
  assign job_enable = dump_loaded || round_due || record_pending || loss_pending || reacq_pending
                      || job_active || (queue_used != 2'd0);

  clock_gate u_gate_job (
    .clk(clk),
    .en(job_enable),
    .test_en(test_en),
    .gclk(job_clk)
  );

  // The first push of a record comes no earlier than the cycle after edge 2, because a record is
  // never taken while dump_loaded is high.
  always_ff @(posedge job_clk) begin
    if (dump_loaded) begin
      partial_i <= round_low(open_i);
      partial_q <= round_low(open_q);
    end
    if (round_due) begin
      record_word <= {round_high(partial_i), round_high(partial_q)};
    end
  end

  // scheduler
  assign draining = (mode != RING_HISTORY);
  assign marker_needed = gap || index_differs;
  assign entry_fits = (total <= 9'd252);
  assign record_fits = marker_needed ? (total <= 9'd254) : (total <= 9'd255);
  assign keep = (history < {1'b0, pre_window}) ? history : {1'b0, pre_window};
  assign freeze_addr = write_ptr - keep[7:0] - 8'd1;

  always_comb begin
    take_entry = 1'b0;
    take_record = 1'b0;
    take_loss = 1'b0;
    take_reacq = 1'b0;
    leave_post = 1'b0;
    if (!job_active) begin
      if (record_pending && entry_pending) begin
        take_entry = 1'b1;
      end else if (record_pending) begin
        take_record = !dump_loaded;
      end else if (loss_pending) begin
        // the freeze waits for the queue, so that every kept record is in the SRAM
        take_loss = draining || (queue_used == 2'd0);
      end else if (reacq_pending) begin
        take_reacq = 1'b1;
      end else if ((mode == RING_POST_DRAIN) && (post_count >= post_window) && (total == 9'd0)) begin
        leave_post = 1'b1;
      end
    end
  end

  assign start_open = take_entry && draining && entry_fits;
  assign start_record = take_record && (!draining || record_fits);
  assign start_freeze = take_loss && !draining;
  assign start_closed = take_reacq && draining && entry_fits;
  assign drop = draining && ((take_entry && !entry_fits) || (take_record && !record_fits) || (take_reacq && !entry_fits));

  always_comb begin
    reserve = 9'd0;
    if (start_open || start_closed) begin
      reserve = 9'd4;
    end else if (start_record && draining) begin
      reserve = marker_needed ? 9'd2 : 9'd1;
    end
  end

  // pops and queue
  assign poppable = draining && (avail != 9'd0) && !front_pending;
  assign pop_fire = pop_request && poppable;
  assign commit = (queue_used != 2'd0) && !pop_fire;
  assign push = job_active && (queue_used != 2'd2);
  assign queue_left = queue_used - {1'b0, commit};

  always_comb begin
    case (job_word)
      2'd0: word = {14'h2000, job_code, job_index};
      2'd1: begin
        if (job_kind == JOB_RECORD) begin
          word = record_word;
        end else if (job_kind == JOB_OPEN) begin
          word = handover_index;
        end else begin
          word = epoch_index;
        end
      end
      2'd2: word = (job_kind == JOB_OPEN) ? handover_phase : 32'd0;
      default: word = (job_kind == JOB_OPEN) ? handover_step : 32'd0;
    endcase
  end

  // control state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= RING_HISTORY;
      write_ptr <= 8'd0;
      read_ptr <= 8'd0;
      total <= 9'd0;
      avail <= 9'd0;
      front_pending <= 1'b0;
      history <= 9'd0;
      loss_pending <= 1'b0;
      reacq_pending <= 1'b0;
      queue_used <= 2'd0;
      pop_taken <= 1'b0;
      pop_valid <= 1'b0;
      ring_ready <= 1'b0;
      index_differs <= 1'b0;
      round_due <= 1'b0;
    end else begin
      round_due <= dump_loaded;

      // The index compare is registered, off the path into the pointers. It is stale only after
      // a dump arrives, when dump_loaded holds records back, and after next_index changes, which
      // starts a job and so holds every request back for that cycle.
      index_differs <= (dump_index != next_index);

      // loss and reacquisition requests
      if (loss) begin
        loss_pending <= 1'b1;
      end else if (take_loss) begin
        loss_pending <= 1'b0;
      end
      if (reacq) begin
        reacq_pending <= 1'b1;
      end else if (take_reacq) begin
        reacq_pending <= 1'b0;
      end

      // pointers and counts
      write_ptr <= write_ptr + ((start_record && !draining) ? 8'd1 : reserve[7:0]);
      if (start_freeze) begin
        read_ptr <= freeze_addr;
        total <= keep + 9'd1;
        avail <= keep;
        front_pending <= 1'b1;
      end else begin
        read_ptr <= read_ptr + {7'd0, pop_fire};
        total <= total + reserve - {8'd0, pop_fire};
        avail <= avail + {8'd0, commit && queue_counted[0]} - {8'd0, pop_fire};
        if (commit && queue_front[0]) begin
          front_pending <= 1'b0;
        end
      end

      // history depth
      if (start_record && !draining) begin
        if (record_first) begin
          history <= 9'd1;
        end else if (history != 9'd256) begin
          history <= history + 9'd1;
        end
      end else if (leave_post) begin
        history <= 9'd0;
      end

      // mode
      if (take_loss) begin
        mode <= RING_OPEN_DRAIN;
      end else if (take_reacq && draining) begin
        mode <= RING_POST_DRAIN;
      end else if (leave_post) begin
        mode <= RING_HISTORY;
      end

      // holding queue fill
      queue_used <= queue_left + {1'b0, push};

      // read return
      pop_taken <= pop_fire;
      pop_valid <= pop_taken;
      ring_ready <= poppable;
    end
  end

  // requests, jobs, drops and queue tags
  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      post_count <= 8'd0;
      gap <= 1'b0;
      next_index <= 16'd0;
      drops <= 16'd0;
      record_pending <= 1'b0;
      entry_pending <= 1'b0;
      record_open <= 1'b0;
      record_first <= 1'b0;
      job_active <= 1'b0;
      job_kind <= JOB_RECORD;
      job_word <= 2'd0;
      job_last <= 2'd0;
      job_addr <= 8'd0;
      job_counted <= 1'b0;
      job_front <= 1'b0;
      queue_counted <= 2'b00;
      queue_front <= 2'b00;
    end else begin
      // requests from the dump
      if (dump_loaded) begin
        record_pending <= 1'b1;
        entry_pending <= handover;
        record_open <= open_loop;
        record_first <= first;
      end else begin
        if (take_record) begin
          record_pending <= 1'b0;
        end
        if (take_entry) begin
          entry_pending <= 1'b0;
        end
      end

      // job start
      if (start_open) begin
        job_kind <= JOB_OPEN;
        job_word <= 2'd0;
        job_last <= 2'd3;
        job_addr <= write_ptr;
        next_index <= dump_index;
      end
      if (start_closed) begin
        job_kind <= JOB_CLOSED;
        job_word <= 2'd0;
        job_last <= 2'd3;
        job_addr <= write_ptr;
        next_index <= dump_index + 16'd1;
      end
      if (start_record) begin
        job_kind <= JOB_RECORD;
        job_word <= (draining && marker_needed) ? 2'd0 : 2'd1;
        job_last <= 2'd1;
        job_addr <= write_ptr;
        next_index <= dump_index + 16'd1;
      end
      if (start_freeze) begin
        job_kind <= JOB_MARK;
        job_word <= 2'd0;
        job_last <= 2'd0;
        job_addr <= freeze_addr;
      end
      if (start_open || start_closed || start_record || start_freeze) begin
        job_active <= 1'b1;
        job_counted <= draining || start_freeze;
        job_front <= start_freeze;
      end else if (push) begin
        job_word <= job_word + 2'd1;
        job_addr <= job_addr + 8'd1;
        if (job_word == job_last) begin
          job_active <= 1'b0;
        end
      end

      // gaps and drops
      if (drop) begin
        gap <= 1'b1;
        drops <= drops + 16'd1;
      end else if (start_open || start_closed || start_freeze || (start_record && draining)) begin
        gap <= 1'b0;
      end

      // post window count
      if (take_reacq && draining) begin
        post_count <= 8'd0;
      end else if (take_record && (mode == RING_POST_DRAIN) && (post_count != 8'hFF)) begin
        post_count <= post_count + 8'd1;
      end

      // queue tags
      if (commit) begin
        queue_counted[0] <= queue_counted[1];
        queue_front[0] <= queue_front[1];
      end
      if (push && (queue_left == 2'd0)) begin
        queue_counted[0] <= job_counted;
        queue_front[0] <= job_front;
      end
      if (push && (queue_left == 2'd1)) begin
        queue_counted[1] <= job_counted;
        queue_front[1] <= job_front;
      end
    end
  end

  // first word of a job, a marker
  always_ff @(posedge job_clk) begin
    if (start_open) begin
      job_code <= MARK_SWITCH_OPEN[1:0];
      job_index <= dump_index;
    end
    if (start_closed) begin
      job_code <= MARK_SWITCH_CLOSED[1:0];
      job_index <= dump_index + 16'd1;
    end
    if (start_record) begin
      job_code <= record_open ? MARK_INDEX_OPEN[1:0] : MARK_INDEX_CLOSED[1:0];
      job_index <= dump_index;
    end
    if (start_freeze) begin
      job_code <= MARK_INDEX_CLOSED[1:0];
      job_index <= next_index - {8'd0, keep[7:0]};
    end
  end

  // queue data
  always_ff @(posedge job_clk) begin
    if (commit) begin
      queue_addr[0] <= queue_addr[1];
      queue_data[0] <= queue_data[1];
    end
    if (push && (queue_left == 2'd0)) begin
      queue_addr[0] <= job_addr;
      queue_data[0] <= word;
    end
    if (push && (queue_left == 2'd1)) begin
      queue_addr[1] <= job_addr;
      queue_data[1] <= word;
    end
  end

  // ring SRAM port, reads first
  assign sram_cs = pop_fire || (queue_used != 2'd0);
  assign sram_we = !pop_fire;
  assign sram_addr = pop_fire ? read_ptr : queue_addr[0];
  assign sram_wdata = queue_data[0];

  // read data register, no logic in front
  always_ff @(posedge clk) begin
    pop_data <= sram_rdata;
  end

  assign words = front_pending ? 9'd0 : avail;

endmodule
