module chan_smp_carrier (
  input  logic clk,
  input  logic start,
  input  logic apply,
  input  logic [31:0] held_rate,
  input  logic load,
  input  logic [31:0] load_phase,
  input  logic [3:0] smp_i,
  input  logic [3:0] smp_q,
  output logic [31:0] phase,
  output logic [31:0] rate,
  output logic [31:0] next_phase,
  output logic [6:0] wiped_i,
  output logic [6:0] wiped_q
);

  logic [31:0] rate_q;
  logic [2:0] octant;
  logic cos_negative;
  logic cos_double;
  logic sin_negative;
  logic sin_double;
  logic [6:0] i_cos;
  logic [6:0] q_sin;
  logic [6:0] q_cos;
  logic [6:0] i_sin;

  function automatic logic [6:0] scale(input logic [3:0] x, input logic negative, input logic double);
    logic [6:0] wide;
    logic [6:0] magnitude;
    wide = {{3{x[3]}}, x};
    magnitude = double ? {wide[5:0], 1'b0} : wide;
    scale = negative ? -magnitude : magnitude;
  endfunction

  // phase accumulator, where apply selects between two sums because it arrives late from the epoch decode
  assign rate = apply ? held_rate : rate_q;
  assign next_phase = apply ? phase + held_rate : phase + rate_q;

  always_ff @(posedge clk) begin
    rate_q <= rate;
    if (start) begin
      phase <= 32'd0;
    end else if (load) begin
      phase <= load_phase;
    end else begin
      phase <= next_phase;
    end
  end

  // carrier wipe-off from the three top phase bits
  // cos is 2 1 -1 -2 -2 -1 1 2 and sin is 1 2 2 1 -1 -2 -2 -1 over the octants
  assign octant = phase[31:29];
  assign cos_negative = octant[2] ^ octant[1];
  assign cos_double = !(octant[1] ^ octant[0]);
  assign sin_negative = octant[2];
  assign sin_double = octant[1] ^ octant[0];

  assign i_cos = scale(smp_i, cos_negative, cos_double);
  assign q_sin = scale(smp_q, sin_negative, sin_double);
  assign q_cos = scale(smp_q, cos_negative, cos_double);
  assign i_sin = scale(smp_i, !sin_negative, sin_double);

  always_ff @(posedge clk) begin
    wiped_i <= i_cos + q_sin;
    wiped_q <= q_cos + i_sin;
  end

endmodule
