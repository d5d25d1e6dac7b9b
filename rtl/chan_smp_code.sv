module chan_smp_code (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic start_idle,
  input  logic apply,
  input  logic [31:0] held_rate,
  input  logic [4:0] prn,
  output logic epoch,
  output logic chip_early,
  output logic chip_prompt,
  output logic chip_late
);

  // G1 and G2 one chip after the all-ones state of chip 0
  localparam logic [10:1] CHIP1_STATE = 10'b11_1111_1110;

  logic [31:0] rate_q;
  logic [31:0] rate;
  logic [31:0] fraction;
  logic [31:0] fraction_sum;
  logic carry;
  logic [9:0] chip_index;
  logic last_chip;
  logic [10:1] g1;
  logic [10:1] g2;
  logic [10:1] tap_a;
  logic [10:1] tap_b;
  logic chip_now;
  logic chip_before;
  logic chip_after;
  logic [7:0] taps;

  // G2 phase-selector taps of IS-GPS-200 table 3-Ia, PRN 32 coded as 0
  function automatic logic [7:0] prn_taps(input logic [4:0] number);
    case (number)
      5'd1: prn_taps = {4'd2, 4'd6};
      5'd2: prn_taps = {4'd3, 4'd7};
      5'd3: prn_taps = {4'd4, 4'd8};
      5'd4: prn_taps = {4'd5, 4'd9};
      5'd5: prn_taps = {4'd1, 4'd9};
      5'd6: prn_taps = {4'd2, 4'd10};
      5'd7: prn_taps = {4'd1, 4'd8};
      5'd8: prn_taps = {4'd2, 4'd9};
      5'd9: prn_taps = {4'd3, 4'd10};
      5'd10: prn_taps = {4'd2, 4'd3};
      5'd11: prn_taps = {4'd3, 4'd4};
      5'd12: prn_taps = {4'd5, 4'd6};
      5'd13: prn_taps = {4'd6, 4'd7};
      5'd14: prn_taps = {4'd7, 4'd8};
      5'd15: prn_taps = {4'd8, 4'd9};
      5'd16: prn_taps = {4'd9, 4'd10};
      5'd17: prn_taps = {4'd1, 4'd4};
      5'd18: prn_taps = {4'd2, 4'd5};
      5'd19: prn_taps = {4'd3, 4'd6};
      5'd20: prn_taps = {4'd4, 4'd7};
      5'd21: prn_taps = {4'd5, 4'd8};
      5'd22: prn_taps = {4'd6, 4'd9};
      5'd23: prn_taps = {4'd1, 4'd3};
      5'd24: prn_taps = {4'd4, 4'd6};
      5'd25: prn_taps = {4'd5, 4'd7};
      5'd26: prn_taps = {4'd6, 4'd8};
      5'd27: prn_taps = {4'd7, 4'd9};
      5'd28: prn_taps = {4'd8, 4'd10};
      5'd29: prn_taps = {4'd1, 4'd6};
      5'd30: prn_taps = {4'd2, 4'd7};
      5'd31: prn_taps = {4'd3, 4'd8};
      default: prn_taps = {4'd4, 4'd9};
    endcase
  endfunction

  function automatic logic [10:1] one_hot(input logic [3:0] stage);
    one_hot = 10'd0;
    for (int s = 1; s <= 10; s++) begin
      if (stage == 4'(s)) begin
        one_hot[s] = 1'b1;
      end
    end
  endfunction

  assign taps = prn_taps(prn);

  // code phase
  assign rate = apply ? held_rate : rate_q;
  assign {carry, fraction_sum} = {1'b0, fraction} + {1'b0, rate};
  assign last_chip = chip_index == 10'd1022;

  // chip k+1 from the generator state
  assign chip_after = g1[10] ^ (|(g2 & tap_a)) ^ (|(g2 & tap_b));

  always_ff @(posedge clk) begin
    rate_q <= rate;
    if (start) begin
      fraction <= 32'd0;
      chip_index <= 10'd0;
      g1 <= CHIP1_STATE;
      g2 <= CHIP1_STATE;
      chip_now <= 1'b1;
      chip_before <= 1'b0;
      tap_a <= one_hot(taps[7:4]);
      tap_b <= one_hot(taps[3:0]);
    end else begin
      fraction <= fraction_sum;
      if (carry) begin
        chip_index <= last_chip ? 10'd0 : chip_index + 10'd1;
        g1 <= {g1[9:1], g1[3] ^ g1[10]};
        g2 <= {g2[9:1], g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10]};
        chip_now <= chip_after;
        chip_before <= chip_now;
      end
    end
  end

  // The code NCO of an enabled channel runs while the channel is idle, so its epoch in the cycle of a
  // start from idle is not the channel's. A running channel keeps its epoch: the integration that
  // ends with the sample before the start is dumped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch <= 1'b0;
    end else begin
      epoch <= !start_idle & carry & last_chip;
    end
  end

  // replicas, second half of a chip leads by one chip
  always_ff @(posedge clk) begin
    chip_early <= fraction[31] ? chip_after : chip_now;
    chip_prompt <= chip_now;
    chip_late <= fraction[31] ? chip_now : chip_before;
  end

endmodule
