module loop_engine_multiplier (
  input  logic clk,
  input  logic signed [15:0] multiplicand,
  input  logic [15:0] multiplier,
  output logic signed [31:0] product
);

  // three stages: four 16 x 4 partial products, pairs, sum
  logic signed [20:0] partial [4];
  logic signed [24:0] low_pair;
  logic signed [24:0] high_pair;

  always_ff @(posedge clk) begin
    for (int nibble = 0; nibble < 4; nibble++) begin
      partial[nibble] <= multiplicand * $signed({1'b0, multiplier[4*nibble +: 4]});
    end
  end

  always_ff @(posedge clk) begin
    low_pair <= 25'(partial[0]) + (25'(partial[1]) <<< 4);
    high_pair <= 25'(partial[2]) + (25'(partial[3]) <<< 4);
  end

  always_ff @(posedge clk) begin
    product <= 32'(low_pair) + (32'(high_pair) <<< 8);
  end

endmodule
