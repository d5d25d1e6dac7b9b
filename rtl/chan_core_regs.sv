module chan_core_regs (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_rst,
  input  logic test_en,
  input  logic write,
  input  logic [5:0] addr,
  input  logic [31:0] wdata,
  output logic enable,
  output logic [4:0] prn,
  output logic [31:0] start_index,
  output logic [31:0] carrier_rate,
  output logic [31:0] code_rate,
  output logic [31:0] open_rate,
  output logic [31:0] code_nominal,
  output logic [1:0] loop_ctrl,
  output logic [7:0] loss_count,
  output logic [7:0] reacq_count,
  output logic [3:0] pli_shift,
  output logic [31:0] power_min,
  output logic [7:0] pre_window,
  output logic [7:0] post_window,
  output logic wr_valid,
  output logic [2:0] wr_id,
  output logic [31:0] wr_value,
  input  logic wr_ready,
  input  logic wr_dropped
);

  import ror_pkg::*;

  logic [1:0] command;
  logic [5:0] pending;
  logic [5:0] written;
  logic [2:0] in_flight;
  logic [2:0] next_id;
  logic [31:0] next_value;
  logic accepted;
  logic load;
  logic resetting;
  logic registers_enable;
  logic registers_clk;

  // Several registers reset to values other than 0. The gate also opens in reset and on the first
  // edge after it, from a local flop rather than the reset tree, because a simulation that starts
  // with the reset already low sees no reset edge and loads the reset values only on a clock edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resetting <= 1'b1;
    end else begin
      resetting <= 1'b0;
    end
  end

  assign registers_enable = write || resetting;

  clock_gate u_gate_registers (
    .clk(clk),
    .en(registers_enable),
    .test_en(test_en),
    .gclk(registers_clk)
  );

  // register writes
  always_ff @(posedge registers_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      prn <= 5'd0;
      start_index <= 32'd0;
      command <= 2'd0;
      carrier_rate <= 32'd0;
      code_rate <= 32'd0;
      open_rate <= 32'd0;
      code_nominal <= 32'd0;
      loop_ctrl <= 2'd0;
      loss_count <= 8'd5;
      reacq_count <= 8'd5;
      pli_shift <= 4'd2;
      power_min <= 32'd0;
      pre_window <= 8'h80;
      post_window <= 8'h80;
    end else if (write) begin
      case (addr)
        REG_CTRL: begin
          enable <= wdata[0];
          prn <= wdata[12:8];
        end
        REG_START_INDEX: start_index <= wdata;
        REG_COMMAND: command <= wdata[1:0];
        REG_CARRIER_RATE: carrier_rate <= wdata;
        REG_CODE_RATE: code_rate <= wdata;
        REG_OPEN_RATE: open_rate <= wdata;
        REG_CODE_NOMINAL: code_nominal <= wdata;
        REG_LOOP_CTRL: loop_ctrl <= wdata[1:0];
        REG_LOCK_CTRL: begin
          loss_count <= wdata[7:0];
          reacq_count <= wdata[15:8];
          pli_shift <= wdata[19:16];
        end
        REG_POWER_MIN: power_min <= wdata;
        REG_WINDOWS: begin
          pre_window <= wdata[7:0];
          post_window <= wdata[15:8];
        end
        default: ;
      endcase
    end
  end

  // pending flags, indexed by crossing identifier
  always_comb begin
    written = 6'b0;
    if (write) begin
      case (addr)
        REG_CTRL: written[WR_CTRL] = 1'b1;
        REG_START_INDEX: written[WR_START_INDEX] = 1'b1;
        REG_CARRIER_RATE: written[WR_CARRIER_RATE] = 1'b1;
        REG_CODE_RATE: written[WR_CODE_RATE] = 1'b1;
        REG_OPEN_RATE: written[WR_OPEN_RATE] = 1'b1;
        REG_COMMAND: written[WR_COMMAND] = 1'b1;
        default: ;
      endcase
    end
  end

  // lowest pending identifier goes first
  always_comb begin
    next_id = WR_COMMAND;
    for (int k = 5; k >= 0; k--) begin
      if (pending[k]) begin
        next_id = 3'(k);
      end
    end
  end

  always_comb begin
    case (next_id)
      WR_CTRL: next_value = {19'd0, prn, 7'd0, enable};
      WR_START_INDEX: next_value = start_index;
      WR_CARRIER_RATE: next_value = carrier_rate;
      WR_CODE_RATE: next_value = code_rate;
      WR_OPEN_RATE: next_value = open_rate;
      default: next_value = {30'd0, command};
    endcase
  end

  // sender
  assign accepted = wr_valid && wr_ready;
  assign load = (!wr_valid || accepted) && (pending != 6'b0) && !peer_rst;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 6'b0;
      wr_valid <= 1'b0;
      in_flight <= 3'd0;
    end else begin
      for (int k = 0; k < 6; k++) begin
        if (written[k]) begin
          pending[k] <= 1'b1;
        end else if (wr_dropped && (in_flight == 3'(k))) begin
          pending[k] <= 1'b1;
        end else if (peer_rst && wr_valid && !accepted && (wr_id == 3'(k))) begin
          pending[k] <= 1'b1;
        end else if (load && (next_id == 3'(k))) begin
          pending[k] <= 1'b0;
        end
      end
      if (accepted) begin
        in_flight <= wr_id;
      end
      if (peer_rst) begin
        wr_valid <= 1'b0;
      end else if (load) begin
        wr_valid <= 1'b1;
      end else if (accepted) begin
        wr_valid <= 1'b0;
      end
    end
  end

  // held copy
  always_ff @(posedge clk) begin
    if (load) begin
      wr_id <= next_id;
      wr_value <= next_value;
    end
  end

endmodule
