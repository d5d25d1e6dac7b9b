// A reset asserted in the sending domain can leave a sent flop unsettled at that domain's first
// edge. The stages hold such a value back until the reading domain's view of that reset state has
// asserted, and the first stage takes the sent flops with no logic in front of it.
module peer_stage #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES-1:0][WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= d;
    for (int s = 1; s < STAGES; s++) begin
      stage[s] <= stage[s-1];
    end
  end

  assign q = stage[STAGES-1];

endmodule
