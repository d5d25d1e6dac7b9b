module ror_channel (
  input  logic clk_smp,
  input  logic rst_smp_n,
  input  logic smp_peer_rst,
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic core_peer_rst,
  input  logic test_en,
  input  logic [3:0] chan_id,
  input  logic [3:0] smp_i,
  input  logic [3:0] smp_q,
  input  logic cmd_valid,
  input  logic cmd_write,
  input  logic [3:0] cmd_chan,
  input  logic [5:0] cmd_addr,
  input  logic [31:0] cmd_wdata,
  output logic rsp_valid,
  output logic [31:0] rsp_data,
  output logic dump_event,
  output logic ring_ready
);

  logic dump_load;
  ror_pkg::dump_t dump_load_data;
  logic dump_overflow;
  logic dump_strobe;
  ror_pkg::dump_t dump_data;

  logic wr_valid;
  logic [2:0] wr_id;
  logic [31:0] wr_value;
  logic wr_ready;
  logic wr_dropped;
  logic smp_wr_strobe;
  logic [2:0] smp_wr_id;
  logic [31:0] smp_wr_value;

  logic switch_cmd;
  logic smp_switch_cmd;

  chan_smp u_chan_smp (
    .clk(clk_smp),
    .rst_n(rst_smp_n),
    .test_en(test_en),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .wr_strobe(smp_wr_strobe),
    .wr_id(smp_wr_id),
    .wr_value(smp_wr_value),
    .switch_cmd(smp_switch_cmd),
    .dump_load(dump_load),
    .dump_data(dump_load_data),
    .dump_overflow(dump_overflow)
  );

  xfer_dump u_xfer_dump (
    .clk_smp(clk_smp),
    .rst_smp_n(rst_smp_n),
    .smp_peer_rst(smp_peer_rst),
    .load(dump_load),
    .load_data(dump_load_data),
    .overflow(dump_overflow),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .core_peer_rst(core_peer_rst),
    .test_en(test_en),
    .strobe(dump_strobe),
    .data(dump_data)
  );

  xfer_write u_xfer_write (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .core_peer_rst(core_peer_rst),
    .wr_valid(wr_valid),
    .wr_id(wr_id),
    .wr_value(wr_value),
    .wr_ready(wr_ready),
    .wr_dropped(wr_dropped),
    .clk_smp(clk_smp),
    .rst_smp_n(rst_smp_n),
    .smp_peer_rst(smp_peer_rst),
    .strobe(smp_wr_strobe),
    .id(smp_wr_id),
    .value(smp_wr_value)
  );

  xfer_switch u_xfer_switch (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .core_peer_rst(core_peer_rst),
    .send(switch_cmd),
    .clk_smp(clk_smp),
    .rst_smp_n(rst_smp_n),
    .smp_peer_rst(smp_peer_rst),
    .strobe(smp_switch_cmd)
  );

  chan_core u_chan_core (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .peer_rst(core_peer_rst),
    .test_en(test_en),
    .chan_id(chan_id),
    .cmd_valid(cmd_valid),
    .cmd_write(cmd_write),
    .cmd_chan(cmd_chan),
    .cmd_addr(cmd_addr),
    .cmd_wdata(cmd_wdata),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .dump_strobe(dump_strobe),
    .dump_data(dump_data),
    .wr_valid(wr_valid),
    .wr_id(wr_id),
    .wr_value(wr_value),
    .wr_ready(wr_ready),
    .wr_dropped(wr_dropped),
    .switch_cmd(switch_cmd),
    .dump_event(dump_event),
    .ring_ready(ring_ready)
  );

endmodule
