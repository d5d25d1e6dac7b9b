module chan_smp_acc (
  input  logic clk,
  input  logic clear,
  input  logic negate,
  input  logic [6:0] value,
  output logic [23:0] sum
);

  logic [23:0] addend;

  // chip bit 1 negates through the carry-in
  assign addend = {{17{value[6]}}, value} ^ {24{negate}};

  always_ff @(posedge clk) begin
    sum <= (clear ? 24'd0 : sum) + addend + {23'd0, negate};
  end

endmodule
