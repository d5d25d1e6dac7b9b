module chan_core_round #(
  parameter logic signed [15:0] LOW = -16'sd32767
) (
  input  logic [23:0] value,
  output logic [15:0] rounded
);

  logic signed [24:0] biased;
  logic signed [16:0] quotient;

  // round half away from zero, then divide by 256
  assign biased = $signed({value[23], value}) + (value[23] ? 25'sd127 : 25'sd128);
  assign quotient = 17'(biased >>> 8);

  always_comb begin
    if (quotient > 17'sd32767) begin
      rounded = 16'h7FFF;
    end else if (quotient < 17'(LOW)) begin
      rounded = LOW;
    end else begin
      rounded = quotient[15:0];
    end
  end

endmodule
