module loop_engine_divider (
  input  logic clk,
  input  logic rst_n,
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
  logic [4:0] steps_left;
  logic [26:0] remainder;
  logic [25:0] divisor;
  logic [14:0] bits;
  logic result_negative;
  logic divisor_zero;

  logic take;
  logic [25:0] kept;
  logic [15:0] magnitude;

  assign take = remainder[26] || (remainder[25:0] >= divisor);
  assign kept = take ? remainder[25:0] - divisor : remainder[25:0];
  assign magnitude = {bits[14:0], take};

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      steps_left <= 5'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        steps_left <= 5'd16;
      end else if (busy) begin
        steps_left <= steps_left - 5'd1;
        if (steps_left == 5'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // datapath
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= {1'b0, numerator};
      divisor <= denominator;
      bits <= 15'd0;
      result_negative <= negative;
      divisor_zero <= (denominator == 26'd0);
    end else if (busy) begin
      remainder <= {kept, 1'b0};
      bits <= magnitude[14:0];
    end
  end

  // sign, saturation and the zero denominator
  always_ff @(posedge clk) begin
    if (busy && steps_left == 5'd1) begin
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
