module xfer_write (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic core_peer_rst,
  input  logic wr_valid,
  input  logic [2:0] wr_id,
  input  logic [31:0] wr_value,
  output logic wr_ready,
  output logic wr_dropped,
  input  logic clk_smp,
  input  logic rst_smp_n,
  input  logic smp_peer_rst,
  output logic strobe,
  output logic [2:0] id,
  output logic [31:0] value
);

  logic live;
  logic req;
  logic ack;
  logic req_sync;
  logic ack_sync;
  logic take;
  logic [2:0] held_id;
  logic [31:0] held_value;

  // sending end, clk_core
  // live keeps the held data still while this end is in reset
  assign wr_ready = live & !req & !ack_sync & !core_peer_rst;
  assign wr_dropped = core_peer_rst & req & !ack_sync;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      live <= 1'b0;
    end else begin
      live <= 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      req <= 1'b0;
    end else if (core_peer_rst) begin
      req <= 1'b0;
    end else if (wr_valid & wr_ready) begin
      req <= 1'b1;
    end else if (ack_sync) begin
      req <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (wr_valid & wr_ready) begin
      held_id <= wr_id;
      held_value <= wr_value;
    end
  end

  sync_2ff u_ack_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(ack),
    .q(ack_sync)
  );

  // receiving end, clk_smp
  sync_2ff u_req_sync (
    .clk(clk_smp),
    .rst_n(rst_smp_n),
    .d(req),
    .q(req_sync)
  );

  // acknowledge only after the strobe, so a reset before it reports a drop
  assign take = req_sync & !ack & !strobe & !smp_peer_rst;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      ack <= 1'b0;
      strobe <= 1'b0;
    end else if (smp_peer_rst) begin
      ack <= 1'b0;
      strobe <= 1'b0;
    end else begin
      ack <= req_sync & (ack | strobe);
      strobe <= take;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (take) begin
      id <= held_id;
      value <= held_value;
    end
  end

endmodule
