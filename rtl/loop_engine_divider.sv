module loop_engine_divider (
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,
  input  logic start,
  input  logic [25:0] numerator,
  input  logic [25:0] denominator,
  input  logic negative,
  output logic done,
  output logic signed [15:0] quotient
);

  // restoring division of magnitudes, numerator never above denominator,
  // so the quotient magnitude is at most 2^15 and takes 16 steps
  logic busy;
  logic select_phase;
  logic [4:0] steps_left;
  logic [26:0] remainder;
  logic [25:0] divisor;
  logic [14:0] bits;
  logic result_negative;
  logic divisor_zero;

  // Each step takes two cycles, because the subtraction and the select do not fit one at the
  // slow corner. The difference is registered first, and its borrow picks the next remainder.
  logic [26:0] difference;
  logic take;
  logic [25:0] kept;
  logic [15:0] magnitude;

  assign take = !difference[26];
  assign kept = take ? difference[25:0] : remainder[25:0];
  assign magnitude = {bits[14:0], take};

  // datapath clock, running from start to done
  logic datapath_enable;
  logic datapath_clk;

  assign datapath_enable = start || busy;

  clock_gate u_gate_datapath (
    .clk(clk),
    .en(datapath_enable),
    .test_en(test_en),
    .gclk(datapath_clk)
  );

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      select_phase <= 1'b0;
      steps_left <= 5'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        select_phase <= 1'b0;
        steps_left <= 5'd16;
      end else if (busy) begin
        select_phase <= !select_phase;
        if (select_phase) begin
          steps_left <= steps_left - 5'd1;
          if (steps_left == 5'd1) begin
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      end
    end
  end

  // the remainder stays below twice the divisor, so bit 26 of the difference is the borrow
  always_ff @(posedge datapath_clk) begin
    if (busy && !select_phase) begin
      difference <= remainder - {1'b0, divisor};
    end
  end

  // datapath
  always_ff @(posedge datapath_clk) begin
    if (start) begin
      remainder <= {1'b0, numerator};
      divisor <= denominator;
      bits <= 15'd0;
      result_negative <= negative;
      divisor_zero <= (denominator == 26'd0);
    end else if (busy && select_phase) begin
      remainder <= {kept, 1'b0};
      bits <= magnitude[14:0];
    end
  end

  // sign, saturation and the zero denominator
  always_ff @(posedge datapath_clk) begin
    if (busy && select_phase && steps_left == 5'd1) begin
      if (divisor_zero) begin
        quotient <= 16'sd0;
      end else if (result_negative) begin
        quotient <= -$signed(magnitude);
      end else if (magnitude[15]) begin
        quotient <= 16'sd32767;
      end else begin
        quotient <= $signed(magnitude);
      end
    end
  end

endmodule
