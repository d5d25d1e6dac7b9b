module chan_core_mult (
  input  logic clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] product
);

  // four 16 x 4 slices, summed in the second stage
  logic [19:0] slice [4];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      slice[k] <= {4'b0, a} * {16'b0, b[4*k +: 4]};
    end
  end

  always_ff @(posedge clk) begin
    product <= {12'b0, slice[0]} + {8'b0, slice[1], 4'b0} + {4'b0, slice[2], 8'b0} + {slice[3], 12'b0};
  end

endmodule
