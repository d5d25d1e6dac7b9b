module chan_bus_cfg (
  input  logic clk,
  input  logic rst_n,
  input  logic sync_rst,
  input  logic cfg_rst,
  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [3:0] cfg_chan,
  input  logic [5:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic m_req,
  output logic m_write,
  output logic [3:0] m_chan,
  output logic [5:0] m_addr,
  output logic [31:0] m_wdata,
  input  logic m_gnt,
  input  logic m_rvalid,
  input  logic [31:0] m_rdata
);

  logic request;
  logic read_wait;
  logic write_taken;
  logic done;

  // The request and command come through the two clk_core registers of peer_stage, so no clk_cfg
  // launch reaches the arbiter. The request is ignored while the clk_cfg domain is in reset.
  assign request = cfg_req & ~cfg_rst;
  assign m_req = request & ~cfg_ack & ~read_wait;
  assign m_write = cfg_write;
  assign m_chan = cfg_chan;
  assign m_addr = cfg_addr;
  assign m_wdata = cfg_wdata;

  assign write_taken = m_req & m_gnt & cfg_write;
  assign done = write_taken | m_rvalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= 1'b0;
    end else if (m_rvalid) begin
      read_wait <= 1'b0;
    end else if (m_req & m_gnt & ~cfg_write) begin
      read_wait <= 1'b1;
    end
  end

  // clk_cfg samples the answer, so it is cleared on the clock only, by the domain's reset state, and
  // otherwise falls only when the request drops. nothing completes while the domain is in reset
  always_ff @(posedge clk) begin
    cfg_ack <= request & ~sync_rst & (cfg_ack | (done & rst_n));
  end

  always_ff @(posedge clk) begin
    if (m_rvalid) begin
      cfg_rdata <= m_rdata;
    end
  end

endmodule
