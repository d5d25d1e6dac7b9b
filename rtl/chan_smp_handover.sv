module chan_smp_handover (
  input  logic clk,
  input  logic rst_n,
  input  logic running,
  input  logic start,
  input  logic first,
  input  logic mark,
  input  logic switch_cmd,
  input  logic dump_fire,
  input  logic [31:0] sample_count,
  input  logic [31:0] closed_phase,
  input  logic [31:0] closed_rate,
  input  logic [31:0] open_next_phase,
  output logic load,
  output logic [31:0] load_phase,
  output logic [31:0] epoch_index,
  output logic handover,
  output logic [31:0] handover_index,
  output logic [31:0] handover_phase,
  output logic [31:0] handover_step
);

  logic armed;
  logic load_due;
  logic step_low_due;
  logic step_high_due;
  logic step_borrow;
  logic [5:0] since_epoch;

  // capture at each epoch, load value precomputed so the load is a mux
  always_ff @(posedge clk) begin
    if (mark) begin
      load_phase <= closed_phase + (closed_rate << 5);
      epoch_index <= sample_count;
    end
  end

  // samples since the epoch, load after the 31st
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_epoch <= 6'd0;
      load_due <= 1'b0;
    end else begin
      if (mark) begin
        since_epoch <= 6'd1;
      end else if (since_epoch != 6'd63) begin
        since_epoch <= since_epoch + 6'd1;
      end
      load_due <= armed & running & !mark & (since_epoch == 6'd30);
    end
  end

  // a start in the cycle of the load, or one sample before it, cancels it: the start's mark takes
  // its place as the epoch, and the waiting command loads 32 samples after it
  assign load = load_due & running & !start & !first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      handover <= 1'b0;
      step_low_due <= 1'b0;
      step_high_due <= 1'b0;
    end else begin
      if (!running | load) begin
        armed <= 1'b0;
      end else if (switch_cmd) begin
        armed <= 1'b1;
      end
      if (load) begin
        handover <= 1'b1;
      end else if (dump_fire) begin
        handover <= 1'b0;
      end
      step_low_due <= load;
      step_high_due <= step_low_due;
    end
  end

  // Replaced phase first, then the step in its place, low half before high half to keep each
  // subtraction short. The step is complete two cycles after the load, far ahead of the next dump.
  always_ff @(posedge clk) begin
    if (load) begin
      handover_index <= epoch_index;
      handover_phase <= load_phase;
      handover_step <= open_next_phase;
    end else if (step_low_due) begin
      {step_borrow, handover_step[15:0]} <= {1'b0, handover_phase[15:0]} - {1'b0, handover_step[15:0]};
    end else if (step_high_due) begin
      handover_step[31:16] <= handover_phase[31:16] - handover_step[31:16] - {15'd0, step_borrow};
    end
  end

endmodule
