module clock_ctrl (
  input  logic clk_func,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  logic scan_en_sync;
  logic scan_en_last;
  logic capture_start;
  logic pulse_en;
  logic pulse_second;
  logic scan_gclk;
  logic pulse_gclk;
  logic test_clk;

  // capture trigger in the functional clock
  sync_2ff u_scan_en_sync (
    .clk(clk_func),
    .rst_n(test_mode),
    .d(scan_en),
    .q(scan_en_sync)
  );

  assign capture_start = scan_en_last & ~scan_en_sync;

  // two-cycle pulse enable
  always_ff @(posedge clk_func or negedge test_mode) begin
    if (!test_mode) begin
      scan_en_last <= 1'b0;
      pulse_en <= 1'b0;
      pulse_second <= 1'b0;
    end else begin
      scan_en_last <= scan_en_sync;
      pulse_en <= capture_start | (pulse_en & ~pulse_second);
      pulse_second <= pulse_en & ~pulse_second;
    end
  end

  // gated clocks
  clock_gate u_scan_gate (
    .clk(scan_clk),
    .en(scan_en),
    .test_en(1'b0),
    .gclk(scan_gclk)
  );

  clock_gate u_pulse_gate (
    .clk(clk_func),
    .en(pulse_en),
    .test_en(1'b0),
    .gclk(pulse_gclk)
  );

  // only one gated clock runs at a time, so the OR gives no runt
  sky130_fd_sc_hd__or2_4 u_or (
    .A(scan_gclk),
    .B(pulse_gclk),
    .X(test_clk)
  );

  sky130_fd_sc_hd__mux2_4 u_mux (
    .A0(clk_func),
    .A1(test_clk),
    .S(test_mode),
    .X(clk_out)
  );

endmodule
