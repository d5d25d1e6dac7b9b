module chan_core_dump (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_rst,
  input  logic test_en,
  input  logic dump_strobe,
  input  ror_pkg::dump_t dump_data,
  input  logic dump_ack,
  output logic dump_loaded,
  output logic first,
  output logic unacknowledged,
  output logic [7:0] overruns,
  output logic [15:0] dump_index,
  output logic [31:0] epoch_index,
  output logic [7:0] overflows,
  output logic [23:0] early_i,
  output logic [23:0] early_q,
  output logic [23:0] prompt_i,
  output logic [23:0] prompt_q,
  output logic [23:0] late_i,
  output logic [23:0] late_q,
  output logic [23:0] open_i,
  output logic [23:0] open_q,
  output logic handover,
  output logic [31:0] handover_index,
  output logic [31:0] handover_phase,
  output logic [31:0] handover_step
);

  logic dump_enable;
  logic dump_clk;
  logic seen;

  // Every register on dump_clk loads only with the strobe. The handover words keep their own
  // condition inside, because the flag is held clk_smp data that the reset does not clear.
  assign dump_enable = dump_strobe;

  clock_gate u_gate_dump (
    .clk(clk),
    .en(dump_enable),
    .test_en(test_en),
    .gclk(dump_clk)
  );

  // dump registers
  always_ff @(posedge dump_clk) begin
    if (dump_strobe) begin
      dump_index <= dump_data.dump_index;
      epoch_index <= dump_data.epoch_index;
      early_i <= dump_data.early_i;
      early_q <= dump_data.early_q;
      prompt_i <= dump_data.prompt_i;
      prompt_q <= dump_data.prompt_q;
      late_i <= dump_data.late_i;
      late_q <= dump_data.late_q;
      open_i <= dump_data.open_i;
      open_q <= dump_data.open_q;
      handover <= dump_data.handover;
    end
  end

  always_ff @(posedge dump_clk) begin
    if (dump_strobe && dump_data.handover) begin
      handover_index <= dump_data.handover_index;
      handover_phase <= dump_data.handover_phase;
      handover_step <= dump_data.handover_step;
    end
  end

  // first dump after a start
  // index 0 that follows index 0xFFFF is a wrap, not a start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= 1'b0;
      first <= 1'b0;
    end else if (dump_strobe) begin
      seen <= 1'b1;
      first <= (dump_data.dump_index == 16'h0000) && !(seen && (dump_index == 16'hFFFF));
    end else if (peer_rst) begin
      seen <= 1'b0;
    end
  end

  // acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_loaded <= 1'b0;
      unacknowledged <= 1'b0;
    end else begin
      dump_loaded <= dump_strobe;
      if (dump_strobe) begin
        unacknowledged <= 1'b1;
      end else if (dump_ack) begin
        unacknowledged <= 1'b0;
      end
    end
  end

  // counts
  always_ff @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      overruns <= 8'h00;
      overflows <= 8'h00;
    end else begin
      if (dump_strobe) begin
        overflows <= dump_data.overflows;
      end
      if (dump_strobe && unacknowledged && !dump_ack) begin
        overruns <= overruns + 8'h01;
      end
    end
  end

endmodule
