module chan_core_round #(
  parameter logic signed [15:0] LOW = -16'sd32767
) (
  input  logic clk,
  input  logic load,
  input  logic [23:0] value,
  output logic [15:0] rounded,
  output logic [15:0] magnitude
);

  localparam logic signed [16:0] UNDER = 17'(LOW) - 17'sd1;
  localparam logic [15:0] LOW_MAGNITUDE = 16'(-LOW);

  logic signed [16:0] upper;
  logic carry_in;
  logic [7:0] flipped;
  logic negative;
  logic [7:0] high_byte;
  logic [8:0] low_sum;
  logic [8:0] low_magnitude;
  logic high;
  logic low;

  // Rounding half away from zero adds 128 to a non-negative value and 127 to a negative one, so the
  // quotient by 256 is bits 23:8 plus the carry out of the low byte. That carry goes through bits
  // 15:8 at the load and through bits 23:16 at the next edge, so each edge holds one byte of it.
  assign upper = $signed({value[23], value[23:8]});
  assign carry_in = value[23] ? (value[7] && (value[6:0] != 7'd0)) : value[7];

  // A negative quotient q = t + c has the magnitude ~t + !c, which takes the same two byte steps.
  assign flipped = value[15:8] ^ {8{value[23]}};

  // The saturation flags are taken from the raw value beside the carry. The quotient exceeds 32767
  // only from 0x7FFF with a carry, and falls below LOW from under LOW - 1, or from LOW - 1 without
  // a carry.
  always_ff @(posedge clk) begin
    if (load) begin
      negative <= value[23];
      high_byte <= value[23:16];
      low_sum <= {1'b0, value[15:8]} + {8'd0, carry_in};
      low_magnitude <= {1'b0, flipped} + {8'd0, carry_in ^ value[23]};
      high <= (value[23:8] == 16'h7FFF) && carry_in;
      low <= (upper < UNDER) || ((upper == UNDER) && !carry_in);
    end
  end

  // upper byte and saturation
  always_comb begin
    if (high) begin
      rounded = 16'h7FFF;
      magnitude = 16'h7FFF;
    end else if (low) begin
      rounded = LOW;
      magnitude = LOW_MAGNITUDE;
    end else begin
      rounded = {high_byte + {7'd0, low_sum[8]}, low_sum[7:0]};
      magnitude = {(high_byte ^ {8{negative}}) + {7'd0, low_magnitude[8]}, low_magnitude[7:0]};
    end
  end

endmodule
