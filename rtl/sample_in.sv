module sample_in (
  input  logic clk,
  input  logic [3:0] smp_i,
  input  logic [3:0] smp_q,
  output logic [3:0] bcast_i,
  output logic [3:0] bcast_q
);

  logic [3:0] pin_i;
  logic [3:0] pin_q;

  // pin capture
  always_ff @(posedge clk) begin
    pin_i <= smp_i;
    pin_q <= smp_q;
  end

  // broadcast to the channels
  always_ff @(posedge clk) begin
    bcast_i <= pin_i;
    bcast_q <= pin_q;
  end

endmodule
