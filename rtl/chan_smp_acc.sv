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

  // The clear selects between two sums instead of masking the operand, because it fans out to
  // every accumulator bit and would otherwise start the carry chain.
  always_ff @(posedge clk) begin
    if (clear) begin
      sum <= addend + {23'd0, negate};
    end else begin
      sum <= sum + addend + {23'd0, negate};
    end
  end

endmodule
