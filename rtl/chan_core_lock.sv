module chan_core_lock (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_rst,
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
  logic [10:1] step;

  logic [15:0] round_i;
  logic [15:0] round_q;
  logic [15:0] i16;
  logic [15:0] q16;
  logic [15:0] i16_last;
  logic [15:0] q16_last;
  logic [16:0] sum_i;
  logic [16:0] sum_q;
  logic [15:0] operand [4];
  logic [1:0] select;
  logic [15:0] factor;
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[9:1], dump_loaded};
    end
  end

  // edge 1: prompt to 16 bits
  chan_core_round #(.LOW(-16'sd32767)) u_round_i (
    .value(prompt_i),
    .rounded(round_i)
  );

  chan_core_round #(.LOW(-16'sd32767)) u_round_q (
    .value(prompt_q),
    .rounded(round_q)
  );

  always_ff @(posedge clk) begin
    if (dump_loaded) begin
      i16 <= round_i;
      q16 <= round_q;
      i16_last <= i16;
      q16_last <= q16;
    end
  end

  // edge 2: magnitudes to square
  // the first dump after a start has no previous dump, so its sums take zero
  assign sum_i = {i16[15], i16} + (first ? 17'd0 : {i16_last[15], i16_last});
  assign sum_q = {q16[15], q16} + (first ? 17'd0 : {q16_last[15], q16_last});

  always_ff @(posedge clk) begin
    if (step[1]) begin
      operand[0] <= i16[15] ? 16'(-i16) : i16;
      operand[1] <= q16[15] ? 16'(-q16) : q16;
      operand[2] <= sum_i[16] ? 16'(-sum_i) : sum_i[15:0];
      operand[3] <= sum_q[16] ? 16'(-sum_q) : sum_q[15:0];
    end
  end

  // edges 3 to 7: one multiplier, one square a cycle
  assign select = {step[4] | step[5], step[3] | step[5]};
  assign factor = operand[select];

  chan_core_mult u_mult (
    .clk(clk),
    .a(factor),
    .b(factor),
    .product(product)
  );

  always_ff @(posedge clk) begin
    if (step[4]) begin
      square_i <= product;
    end
    if (step[5]) begin
      power <= square_i + product;
      difference <= $signed(square_i) - $signed(product);
      wide <= square_i + product + (first ? 32'd0 : power);
    end
    if (step[6]) begin
      square_si <= product;
      power_shifted <= power >> pli_shift;
      margin_base <= $signed({2'd0, product}) - $signed({2'd0, wide}) - 34'($signed(power_min));
    end
    if (step[7]) begin
      narrow <= {1'b0, square_si} + {1'b0, product};
      test_pass <= !first && (difference >= $signed(power_shifted)) && (margin >= 35'sd0);
    end
  end

  // P is below 2^31, so WBP fits 32 bits and only NBP saturates
  assign margin = 35'(margin_base) + $signed({3'd0, product});
  assign nbp = narrow[32] ? 32'hFFFFFFFF : narrow[31:0];
  assign wbp = wide;

  // edge 9: decision
  assign fail_next = (fail_run == 8'hFF) ? 8'hFF : fail_run + 8'd1;
  assign pass_next = (pass_run == 8'hFF) ? 8'hFF : pass_run + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_loop <= 1'b0;
      fail_run <= 8'd0;
      pass_run <= 8'd0;
      passed <= 1'b0;
      switch_cmd <= 1'b0;
      loss <= 1'b0;
      reacq <= 1'b0;
    end else begin
      switch_cmd <= 1'b0;
      loss <= 1'b0;
      reacq <= 1'b0;
      if (step[8]) begin
        passed <= test_pass;
        if (!open_loop && !test_pass && (fail_next >= loss_count)) begin
          open_loop <= 1'b1;
          fail_run <= 8'd0;
          pass_run <= 8'd0;
          switch_cmd <= !peer_rst;
          loss <= 1'b1;
        end else if (open_loop && test_pass && (pass_next >= reacq_count)) begin
          open_loop <= 1'b0;
          fail_run <= 8'd0;
          pass_run <= 8'd0;
          reacq <= 1'b1;
        end else if (test_pass) begin
          fail_run <= 8'd0;
          pass_run <= pass_next;
        end else begin
          fail_run <= fail_next;
          pass_run <= 8'd0;
        end
      end
    end
  end

  assign dump_event = step[10];

endmodule
