module xfer_dump (
  input  logic clk_smp,
  input  logic rst_smp_n,
  input  logic smp_peer_rst,
  input  logic load,
  input  ror_pkg::dump_t load_data,
  output logic overflow,
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic core_peer_rst,
  input  logic test_en,
  output logic strobe,
  output ror_pkg::dump_t data
);

  logic live;
  logic req;
  logic ack;
  logic req_sync;
  logic ack_sync;
  logic busy;
  logic take;
  logic data_clk;

  // sending end, clk_smp
  // live keeps the held data still while this end is in reset
  assign busy = req | ack_sync;
  assign take = live & load & !busy & !smp_peer_rst;
  assign overflow = live & load & busy & !smp_peer_rst;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      live <= 1'b0;
    end else begin
      live <= 1'b1;
    end
  end

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      req <= 1'b0;
    end else if (smp_peer_rst) begin
      req <= 1'b0;
    end else if (take) begin
      req <= 1'b1;
    end else if (ack_sync) begin
      req <= 1'b0;
    end
  end

  // held dump, clocked only when a dump is taken
  clock_gate u_gate_data (
    .clk(clk_smp),
    .en(take),
    .test_en(test_en),
    .gclk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= load_data;
  end

  sync_2ff u_ack_sync (
    .clk(clk_smp),
    .rst_n(rst_smp_n),
    .d(ack),
    .q(ack_sync)
  );

  // receiving end, clk_core
  sync_2ff u_req_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(req),
    .q(req_sync)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ack <= 1'b0;
    end else if (core_peer_rst) begin
      ack <= 1'b0;
    end else begin
      ack <= req_sync;
    end
  end

  assign strobe = req_sync & !ack & !core_peer_rst;

endmodule
