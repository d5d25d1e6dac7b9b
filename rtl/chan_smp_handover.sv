module chan_smp_handover (
  input  logic clk,
  input  logic rst_n,
  input  logic running,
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
  logic step_due;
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

  assign load = load_due & running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      handover <= 1'b0;
      step_due <= 1'b0;
    end else begin
      if (!running | first | load) begin
        armed <= 1'b0;
      end else if (switch_cmd) begin
        armed <= 1'b1;
      end
      if (load) begin
        handover <= 1'b1;
      end else if (first | dump_fire) begin
        handover <= 1'b0;
      end
      step_due <= load;
    end
  end

  // replaced phase first, then the step in its place
  always_ff @(posedge clk) begin
    if (load) begin
      handover_index <= epoch_index;
      handover_phase <= load_phase;
      handover_step <= open_next_phase;
    end else if (step_due) begin
      handover_step <= handover_phase - handover_step;
    end
  end

endmodule
