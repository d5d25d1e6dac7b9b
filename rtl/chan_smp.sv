module chan_smp (
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,
  input  logic [3:0] smp_i,
  input  logic [3:0] smp_q,
  input  logic wr_strobe,
  input  logic [2:0] wr_id,
  input  logic [31:0] wr_value,
  input  logic switch_cmd,
  output logic dump_load,
  output ror_pkg::dump_t dump_data,
  input  logic dump_overflow
);

  import ror_pkg::*;

  // the sample register sees index n when the counter holds n
  localparam logic [31:0] COUNT_AT_RESET = 32'hFFFF_FFFD;

  logic gated_clk;
  logic write_clk;

  logic [31:0] sample_count;
  logic ctrl_enable;
  logic [4:0] ctrl_prn;
  logic [31:0] start_before;
  logic start_armed;
  logic start_load;
  logic running;
  logic stop;
  logic start_idle;
  logic stop_seen;

  logic [31:0] carrier_held;
  logic [31:0] code_held;
  logic [31:0] open_held;
  logic carrier_pending;
  logic code_pending;
  logic open_pending;
  logic mark;

  logic [3:0] sample_i;
  logic [3:0] sample_q;
  logic first_a;
  logic first_b;
  logic epoch_a;
  logic epoch_b;

  logic [31:0] closed_phase;
  logic [31:0] closed_rate;
  logic [6:0] closed_i;
  logic [6:0] closed_q;
  logic [31:0] open_next_phase;
  logic [6:0] open_i;
  logic [6:0] open_q;
  logic chip_early;
  logic chip_prompt;
  logic chip_late;

  logic load;
  logic [31:0] load_phase;
  logic [31:0] epoch_index;
  logic handover;
  logic [31:0] handover_index;
  logic [31:0] handover_phase;
  logic [31:0] handover_step;

  logic dump_fire;
  logic integration_start;
  logic [15:0] dump_index;
  logic [7:0] overflows;
  logic [23:0] early_i;
  logic [23:0] early_q;
  logic [23:0] prompt_i;
  logic [23:0] prompt_q;
  logic [23:0] late_i;
  logic [23:0] late_q;
  logic [23:0] open_prompt_i;
  logic [23:0] open_prompt_q;

  clock_gate u_gate (
    .clk(clk),
    .en(ctrl_enable),
    .test_en(test_en),
    .gclk(gated_clk)
  );

  // sample counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= COUNT_AT_RESET;
    end else begin
      sample_count <= sample_count + 32'd1;
    end
  end

  // registers written over the crossing
  // the write strobe alone clocks them, so a disabled channel still takes its settings
  assign stop = wr_strobe & (wr_id == WR_COMMAND) & wr_value[1];

  clock_gate u_gate_write (
    .clk(clk),
    .en(wr_strobe),
    .test_en(test_en),
    .gclk(write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_prn <= 5'd0;
    end else if (wr_strobe & (wr_id == WR_CTRL)) begin
      ctrl_enable <= wr_value[0];
      ctrl_prn <= wr_value[12:8];
    end
  end

  // the start compare runs two samples ahead of the NCO state
  always_ff @(posedge write_clk) begin
    if (wr_strobe & (wr_id == WR_START_INDEX)) begin
      start_before <= wr_value - 32'd2;
    end
    if (wr_strobe & (wr_id == WR_CARRIER_RATE)) begin
      carrier_held <= wr_value;
    end
    if (wr_strobe & (wr_id == WR_CODE_RATE)) begin
      code_held <= wr_value;
    end
    if (wr_strobe & (wr_id == WR_OPEN_RATE)) begin
      open_held <= wr_value;
    end
  end

  // start and stop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_armed <= 1'b0;
      start_load <= 1'b0;
      running <= 1'b0;
    end else begin
      if (wr_strobe & (wr_id == WR_COMMAND) & wr_value[0] & ctrl_enable) begin
        start_armed <= 1'b1;
      end else if (start_load | stop | !ctrl_enable) begin
        start_armed <= 1'b0;
      end
      start_load <= start_armed & ctrl_enable & (sample_count == start_before);
      if (stop | !ctrl_enable) begin
        running <= 1'b0;
      end else if (start_load) begin
        running <= 1'b1;
      end
    end
  end

  // a start of a channel that is not running: the epoch of its free code NCO in this cycle is none
  assign start_idle = start_load & !running;

  // a stop in the cycle of an epoch sample still lets the dump of the integration before it through
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_seen <= 1'b0;
    end else begin
      stop_seen <= stop & running;
    end
  end

  // rates wait for the next epoch or the start
  assign mark = running & (first_a | epoch_a);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_pending <= 1'b0;
      code_pending <= 1'b0;
      open_pending <= 1'b0;
    end else begin
      if (wr_strobe & (wr_id == WR_CARRIER_RATE)) begin
        carrier_pending <= 1'b1;
      end else if (mark) begin
        carrier_pending <= 1'b0;
      end
      if (wr_strobe & (wr_id == WR_CODE_RATE)) begin
        code_pending <= 1'b1;
      end else if (mark) begin
        code_pending <= 1'b0;
      end
      if (wr_strobe & (wr_id == WR_OPEN_RATE)) begin
        open_pending <= 1'b1;
      end else if (mark) begin
        open_pending <= 1'b0;
      end
    end
  end

  // sample register and stage flags, gated clock
  always_ff @(posedge gated_clk) begin
    sample_i <= smp_i;
    sample_q <= smp_q;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_a <= 1'b0;
      first_b <= 1'b0;
      epoch_b <= 1'b0;
    end else begin
      first_a <= start_load;
      first_b <= first_a;
      epoch_b <= epoch_a & !start_idle;
    end
  end

  // NCOs and code generator
  chan_smp_carrier u_closed (
    .clk(gated_clk),
    .start(start_load),
    .apply(mark & carrier_pending),
    .held_rate(carrier_held),
    .load(1'b0),
    .load_phase(32'd0),
    .smp_i(sample_i),
    .smp_q(sample_q),
    .phase(closed_phase),
    .rate(closed_rate),
    .next_phase(),
    .wiped_i(closed_i),
    .wiped_q(closed_q)
  );

  chan_smp_carrier u_open (
    .clk(gated_clk),
    .start(start_load),
    .apply(mark & open_pending),
    .held_rate(open_held),
    .load(load),
    .load_phase(load_phase),
    .smp_i(sample_i),
    .smp_q(sample_q),
    .phase(),
    .rate(),
    .next_phase(open_next_phase),
    .wiped_i(open_i),
    .wiped_q(open_q)
  );

  chan_smp_code u_code (
    .clk(gated_clk),
    .rst_n(rst_n),
    .start(start_load),
    .start_idle(start_idle),
    .apply(mark & code_pending),
    .held_rate(code_held),
    .prn(ctrl_prn),
    .epoch(epoch_a),
    .chip_early(chip_early),
    .chip_prompt(chip_prompt),
    .chip_late(chip_late)
  );

  // correlators, cleared by the first sample of an integration
  assign integration_start = first_b | epoch_b;

  chan_smp_acc u_early_i (
    .clk(gated_clk),
    .clear(integration_start),
    .negate(chip_early),
    .value(closed_i),
    .sum(early_i)
  );

  chan_smp_acc u_early_q (
    .clk(gated_clk),
    .clear(integration_start),
    .negate(chip_early),
    .value(closed_q),
    .sum(early_q)
  );

  chan_smp_acc u_prompt_i (
    .clk(gated_clk),
    .clear(integration_start),
    .negate(chip_prompt),
    .value(closed_i),
    .sum(prompt_i)
  );

  chan_smp_acc u_prompt_q (
    .clk(gated_clk),
    .clear(integration_start),
    .negate(chip_prompt),
    .value(closed_q),
    .sum(prompt_q)
  );

  chan_smp_acc u_late_i (
    .clk(gated_clk),
    .clear(integration_start),
    .negate(chip_late),
    .value(closed_i),
    .sum(late_i)
  );

  chan_smp_acc u_late_q (
    .clk(gated_clk),
    .clear(integration_start),
    .negate(chip_late),
    .value(closed_q),
    .sum(late_q)
  );

  chan_smp_acc u_open_i (
    .clk(gated_clk),
    .clear(integration_start),
    .negate(chip_prompt),
    .value(open_i),
    .sum(open_prompt_i)
  );

  chan_smp_acc u_open_q (
    .clk(gated_clk),
    .clear(integration_start),
    .negate(chip_prompt),
    .value(open_q),
    .sum(open_prompt_q)
  );

  // handover
  chan_smp_handover u_handover (
    .clk(gated_clk),
    .rst_n(rst_n),
    .running(running),
    .start(start_load),
    .first(first_a),
    .mark(mark),
    .switch_cmd(switch_cmd),
    .dump_fire(dump_fire),
    .sample_count(sample_count),
    .closed_phase(closed_phase),
    .closed_rate(closed_rate),
    .open_next_phase(open_next_phase),
    .load(load),
    .load_phase(load_phase),
    .epoch_index(epoch_index),
    .handover(handover),
    .handover_index(handover_index),
    .handover_phase(handover_phase),
    .handover_step(handover_step)
  );

  // dump, one cycle after the epoch sample, also when a stop came in the cycle of the epoch
  assign dump_fire = epoch_b & (running | stop_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_index <= 16'd0;
      overflows <= 8'd0;
    end else begin
      if (first_b & running) begin
        dump_index <= 16'd0;
      end else if (dump_fire) begin
        dump_index <= dump_index + 16'd1;
      end
      if (dump_overflow & (overflows != 8'hFF)) begin
        overflows <= overflows + 8'd1;
      end
    end
  end

  assign dump_load = dump_fire;

  always_comb begin
    dump_data.overflows = overflows;
    dump_data.handover = handover;
    dump_data.handover_index = handover_index;
    dump_data.handover_phase = handover_phase;
    dump_data.handover_step = handover_step;
    dump_data.epoch_index = epoch_index;
    dump_data.dump_index = dump_index;
    dump_data.open_q = open_prompt_q;
    dump_data.open_i = open_prompt_i;
    dump_data.late_q = late_q;
    dump_data.late_i = late_i;
    dump_data.prompt_q = prompt_q;
    dump_data.prompt_i = prompt_i;
    dump_data.early_q = early_q;
    dump_data.early_i = early_i;
  end

endmodule
