module xfer_switch (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic core_peer_rst,
  input  logic send,
  input  logic clk_smp,
  input  logic rst_smp_n,
  input  logic smp_peer_rst,
  output logic strobe
);

  logic req;
  logic ack;
  logic waiting;
  logic req_sync;
  logic ack_sync;
  logic idle;

  // sending end, clk_core
  // a command that finds the handshake busy waits in its own flag
  assign idle = !req & !ack_sync;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      req <= 1'b0;
      waiting <= 1'b0;
    end else if (core_peer_rst) begin
      req <= 1'b0;
      waiting <= 1'b0;
    end else if (idle) begin
      req <= send | waiting;
      waiting <= 1'b0;
    end else begin
      if (ack_sync) begin
        req <= 1'b0;
      end
      if (send) begin
        waiting <= 1'b1;
      end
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

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      ack <= 1'b0;
      strobe <= 1'b0;
    end else if (smp_peer_rst) begin
      ack <= 1'b0;
      strobe <= 1'b0;
    end else begin
      ack <= req_sync & (ack | strobe);
      strobe <= req_sync & !ack & !strobe;
    end
  end

endmodule
