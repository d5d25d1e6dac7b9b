module chan_core_lock (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_rst,
  input  logic test_en,
  input  logic dump_loaded,
  input  logic first,
  input  logic [23:0] prompt_i,
  input  logic [23:0] prompt_q,
  input  logic [7:0] loss_count,
  input  logic [7:0] reacq_count,
  input  logic [3:0] pli_shift,
  input  logic [31:0] power_min,
  output logic open_loop,
  output logic [7:0] fail_run,
  output logic [7:0] pass_run,
  output logic passed,
  output logic [31:0] nbp,
  output logic [31:0] wbp,
  output logic switch_cmd,
  output logic loss,
  output logic reacq,
  output logic dump_event
);

  // step k is high in the cycle after edge k, edge 0 being the dump register load
  logic [11:1] step;

  logic [15:0] round_i;
  logic [15:0] round_q;
  logic [15:0] magnitude_i;
  logic [15:0] magnitude_q;
  logic [15:0] i16;
  logic [15:0] q16;
  logic [15:0] i16_last;
  logic [15:0] q16_last;
  logic [16:0] sum_i;
  logic [16:0] sum_q;
  logic [15:0] operand [3];
  logic [31:0] product;
  logic [31:0] square_i;
  logic [31:0] square_si;
  logic [31:0] power;
  logic signed [31:0] difference;
  logic [31:0] wide;
  logic [32:0] narrow;
  logic [31:0] power_shifted;
  logic signed [33:0] margin_base;
  logic signed [34:0] margin;
  logic test_pass;
  logic [7:0] fail_next;
  logic [7:0] pass_next;
  logic lose;
  logic regain;
  logic detect_enable;
  logic detect_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[10:1], dump_loaded};
    end
  end

  // The detector registers load from the dump register load to the decision, edges 1 to 10. The
  // multiplier loads every cycle and stays on the free clock.
  assign detect_enable = dump_loaded || (step[9:1] != 9'd0);

  clock_gate u_gate_detect (
    .clk(clk),
    .en(detect_enable),
    .test_en(test_en),
    .gclk(detect_clk)
  );

  // edges 1 and 2: prompt to 16 bits, and its magnitude
  chan_core_round #(.LOW(-16'sd32767)) u_round_i (
    .clk(detect_clk),
    .load(dump_loaded),
    .value(prompt_i),
    .rounded(round_i),
    .magnitude(magnitude_i)
  );

  chan_core_round #(.LOW(-16'sd32767)) u_round_q (
    .clk(detect_clk),
    .load(dump_loaded),
    .value(prompt_q),
    .rounded(round_q),
    .magnitude(magnitude_q)
  );

  // The first dump after a start has no previous dump, so its sums take zero. The previous values
  // are cleared as they are stored, which keeps first off the adders of edge 3.
  always_ff @(posedge detect_clk) begin
    if (step[1]) begin
      i16 <= round_i;
      q16 <= round_q;
      i16_last <= first ? 16'd0 : i16;
      q16_last <= first ? 16'd0 : q16;
    end
  end

  // edge 3: sums
  always_ff @(posedge detect_clk) begin
    if (step[2]) begin
      sum_i <= {i16[15], i16} + {i16_last[15], i16_last};
      sum_q <= {q16[15], q16} + {q16_last[15], q16_last};
    end
  end

  // Edges 2 to 6 queue the magnitudes, so the multiplier reads operand[0] with no select in front.
  // The magnitudes of the sums join the queue at edge 4.
  always_ff @(posedge detect_clk) begin
    if (step[1]) begin
      operand[0] <= magnitude_i;
    end else if (step[3] || step[4] || step[5]) begin
      operand[0] <= operand[1];
    end
    if (step[1]) begin
      operand[1] <= magnitude_q;
    end else if (step[3]) begin
      operand[1] <= sum_i[16] ? 16'(-sum_i) : sum_i[15:0];
    end else if (step[4]) begin
      operand[1] <= operand[2];
    end
    if (step[3]) begin
      operand[2] <= sum_q[16] ? 16'(-sum_q) : sum_q[15:0];
    end
  end

  // edges 4 to 8: one multiplier, one square a cycle
  chan_core_mult u_mult (
    .clk(clk),
    .a(operand[0]),
    .b(operand[0]),
    .product(product)
  );

  // The previous power counts as zero for the first dump too. It is cleared at edge 6, before the
  // wide sum reads it, so first stays off that adder as well.
  always_ff @(posedge detect_clk) begin
    if (step[5]) begin
      square_i <= product;
    end
    if (step[5] && first) begin
      power <= 32'd0;
    end
    if (step[6]) begin
      power <= square_i + product;
      difference <= $signed(square_i) - $signed(product);
      wide <= square_i + product + power;
    end
    if (step[7]) begin
      square_si <= product;
      power_shifted <= power >> pli_shift;
      margin_base <= $signed({2'd0, product}) - $signed({2'd0, wide}) - 34'($signed(power_min));
    end
    if (step[8]) begin
      narrow <= {1'b0, square_si} + {1'b0, product};
      test_pass <= !first && (difference >= $signed(power_shifted)) && (margin >= 35'sd0);
    end
  end

  // P is below 2^31, so WBP fits 32 bits and only NBP saturates
  assign margin = 35'(margin_base) + $signed({3'd0, product});
  assign nbp = narrow[32] ? 32'hFFFFFFFF : narrow[31:0];
  assign wbp = wide;

  // edge 10: decision
  assign fail_next = (fail_run == 8'hFF) ? 8'hFF : fail_run + 8'd1;
  assign pass_next = (pass_run == 8'hFF) ? 8'hFF : pass_run + 8'd1;

  assign lose = step[9] && !open_loop && !test_pass && (fail_next >= loss_count);
  assign regain = step[9] && open_loop && test_pass && (pass_next >= reacq_count);

  always_ff @(posedge detect_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_loop <= 1'b0;
      fail_run <= 8'd0;
      pass_run <= 8'd0;
      passed <= 1'b0;
    end else if (step[9]) begin
      passed <= test_pass;
      if (lose) begin
        open_loop <= 1'b1;
        fail_run <= 8'd0;
        pass_run <= 8'd0;
      end else if (regain) begin
        open_loop <= 1'b0;
        fail_run <= 8'd0;
        pass_run <= 8'd0;
      end else if (test_pass) begin
        fail_run <= 8'd0;
        pass_run <= pass_next;
      end else begin
        fail_run <= fail_next;
        pass_run <= 8'd0;
      end
    end
  end

  // decision pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_cmd <= 1'b0;
      loss <= 1'b0;
      reacq <= 1'b0;
    end else begin
      switch_cmd <= lose && !peer_rst;
      loss <= lose;
      reacq <= regain;
    end
  end

  assign dump_event = step[11];

endmodule
