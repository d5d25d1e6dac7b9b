module ror_top
  import ror_pkg::*;
(
  input  logic clk_smp,
  input  logic [3:0] smp_i,
  input  logic [3:0] smp_q,
  output logic rec_valid,
  output logic [31:0] rec_data,
  input  logic rec_ready,
  input  logic [15:0] axi_awaddr,
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  input  logic axi_wvalid,
  output logic axi_wready,
  output logic [1:0] axi_bresp,
  output logic axi_bvalid,
  input  logic axi_bready,
  input  logic [15:0] axi_araddr,
  input  logic axi_arvalid,
  output logic axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,
  output logic axi_rvalid,
  input  logic axi_rready,
  input  logic clk_core,
  input  logic clk_cfg,
  input  logic scan_clk,
  input  logic rst_smp_n,
  input  logic rst_core_n,
  input  logic rst_cfg_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [8:0] scan_in,
  output logic [8:0] scan_out
);

  localparam int HALVES = 2 * NUM_CHANNELS;

  logic smp_clk;
  logic core_clk;
  logic cfg_clk;
  logic smp_rst_n;
  logic core_rst_n;
  logic cfg_rst_n;
  logic smp_core_up;
  logic core_smp_up;
  logic cfg_smp_up;
  logic smp_peer_rst;
  logic core_peer_rst;
  logic cfg_core_rst;
  logic cfg_smp_rst;
  logic core_cfg_up;
  logic core_cfg_rst;
  logic core_own_up;
  logic core_sync_rst;
  logic cfg_own_up;
  logic cfg_sync_rst;

  logic [3:0] bcast_i;
  logic [3:0] bcast_q;

  logic [NUM_CHANNELS-1:0] ch_cmd_valid;
  logic [NUM_CHANNELS-1:0] ch_cmd_write;
  logic [NUM_CHANNELS-1:0][3:0] ch_cmd_chan;
  logic [NUM_CHANNELS-1:0][5:0] ch_cmd_addr;
  logic [NUM_CHANNELS-1:0][31:0] ch_cmd_wdata;
  logic [NUM_CHANNELS-1:0] ch_rsp_valid;
  logic [NUM_CHANNELS-1:0][31:0] ch_rsp_data;
  logic [NUM_CHANNELS-1:0] dump_event;
  logic [NUM_CHANNELS-1:0] ring_ready;
  logic [NUM_CHANNELS-1:0] eval_done;

  logic rec_req;
  logic rec_write;
  logic [3:0] rec_chan;
  logic [5:0] rec_addr;
  logic [31:0] rec_wdata;
  logic rec_gnt;
  logic rec_rvalid;
  logic [31:0] rec_rdata;
  logic [9:0] rec_level;
  logic [31:0] rec_words;

  logic loop_req;
  logic loop_write;
  logic [3:0] loop_chan;
  logic [5:0] loop_addr;
  logic [31:0] loop_wdata;
  logic loop_gnt;
  logic loop_rvalid;
  logic [31:0] loop_rdata;

  logic model_req;
  logic model_write;
  logic [3:0] model_chan;
  logic [5:0] model_addr;
  logic [31:0] model_wdata;
  logic model_gnt;
  logic model_rvalid;
  logic [31:0] model_rdata;
  logic model_cs;
  logic [8:0] model_sram_addr;
  logic [31:0] model_sram_rdata;

  logic cfg_req;
  logic cfg_write;
  logic [3:0] cfg_chan;
  logic [5:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  logic cfg_sram_cs;
  logic cfg_sram_we;
  logic [3:0] cfg_sram_wmask;
  logic [8:0] cfg_sram_addr;
  logic [31:0] cfg_sram_wdata;
  logic [31:0] cfg_sram_rdata;

  logic [15:0] kp;
  logic [4:0] kp_shift;
  logic [15:0] ki;
  logic [4:0] ki_shift;
  logic [15:0] kc;
  logic [4:0] kc_shift;
  logic [HALVES-1:0] half_valid;
  logic [HALVES-1:0] half_clear;
  logic [HALVES-1:0] half_active;

  // copies that the reading domain takes through peer_stage
  logic core_cfg_req;
  logic core_cfg_write;
  logic [3:0] core_cfg_chan;
  logic [5:0] core_cfg_addr;
  logic [31:0] core_cfg_wdata;
  logic [15:0] core_kp;
  logic [4:0] core_kp_shift;
  logic [15:0] core_ki;
  logic [4:0] core_ki_shift;
  logic [15:0] core_kc;
  logic [4:0] core_kc_shift;
  logic [HALVES-1:0] core_half_valid;
  logic cfg_cfg_ack;
  logic [31:0] cfg_cfg_rdata;
  logic [HALVES-1:0] cfg_half_clear;
  logic [HALVES-1:0] cfg_half_active;
  logic [9:0] cfg_rec_level;
  logic [31:0] cfg_rec_words;

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // clocks
  clock_ctrl u_clkctrl_smp (
    .clk_func(clk_smp),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_out(smp_clk)
  );

  clock_ctrl u_clkctrl_core (
    .clk_func(clk_core),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_out(core_clk)
  );

  sky130_fd_sc_hd__mux2_4 u_cfg_mux (
    .A0(clk_cfg),
    .A1(scan_clk),
    .S(test_mode),
    .X(cfg_clk)
  );

  // domain resets
  reset_sync u_rst_smp (
    .clk(smp_clk),
    .rst_in_n(rst_smp_n),
    .rst_out_n(smp_rst_n)
  );

  reset_sync u_rst_core (
    .clk(core_clk),
    .rst_in_n(rst_core_n),
    .rst_out_n(core_rst_n)
  );

  reset_sync u_rst_cfg (
    .clk(cfg_clk),
    .rst_in_n(rst_cfg_n),
    .rst_out_n(cfg_rst_n)
  );

  // reset states of the peer domains
  sync_2ff u_smp_peer_sync (
    .clk(smp_clk),
    .rst_n(1'b1),
    .d(rst_core_n),
    .q(smp_core_up)
  );

  sync_2ff u_core_peer_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(rst_smp_n),
    .q(core_smp_up)
  );

  sync_2ff u_cfg_smp_sync (
    .clk(cfg_clk),
    .rst_n(1'b1),
    .d(rst_smp_n),
    .q(cfg_smp_up)
  );

  sync_2ff u_core_cfg_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(rst_cfg_n),
    .q(core_cfg_up)
  );

  assign smp_peer_rst = ~smp_core_up;
  assign core_peer_rst = ~core_smp_up;
  assign cfg_smp_rst = ~cfg_smp_up;
  assign core_cfg_rst = ~core_cfg_up;

  // own reset states of clk_core and clk_cfg, for flops that the other domain reads
  sync_2ff u_core_own_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(rst_core_n),
    .q(core_own_up)
  );

  sync_2ff u_cfg_own_sync (
    .clk(cfg_clk),
    .rst_n(1'b1),
    .d(rst_cfg_n),
    .q(cfg_own_up)
  );

  assign core_sync_rst = ~core_own_up;
  assign cfg_sync_rst = ~cfg_own_up;

  // clk_cfg takes the clk_core reset state from the clk_core copy, a clk_core flop that it reads as it
  // reads the others, because that copy asserts within two clk_core edges of rst_core_n
  assign cfg_core_rst = core_sync_rst;

  // clk_core reads the clk_cfg flops through two clk_core registers, and clk_cfg reads the clk_core
  // flops through one clk_cfg register
  peer_stage #(
    .WIDTH(1 + 1 + 4 + 6 + 32 + 3 * (16 + 5) + HALVES),
    .STAGES(2)
  ) u_cfg_to_core (
    .clk(core_clk),
    .d({cfg_req, cfg_write, cfg_chan, cfg_addr, cfg_wdata, kp, kp_shift, ki, ki_shift, kc, kc_shift, half_valid}),
    .q({core_cfg_req, core_cfg_write, core_cfg_chan, core_cfg_addr, core_cfg_wdata, core_kp, core_kp_shift,
        core_ki, core_ki_shift, core_kc, core_kc_shift, core_half_valid})
  );

  peer_stage #(
    .WIDTH(1 + 32 + HALVES + HALVES + 10 + 32),
    .STAGES(1)
  ) u_core_to_cfg (
    .clk(cfg_clk),
    .d({cfg_ack, cfg_rdata, half_clear, half_active, rec_level, rec_words}),
    .q({cfg_cfg_ack, cfg_cfg_rdata, cfg_half_clear, cfg_half_active, cfg_rec_level, cfg_rec_words})
  );

  // samples
  sample_in u_sample_in (
    .clk(smp_clk),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .bcast_i(bcast_i),
    .bcast_q(bcast_q)
  );

  // channels
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_chan
    ror_channel u_chan (
      .clk_smp(smp_clk),
      .rst_smp_n(smp_rst_n),
      .smp_peer_rst(smp_peer_rst),
      .clk_core(core_clk),
      .rst_core_n(core_rst_n),
      .core_peer_rst(core_peer_rst),
      .test_en(scan_en),
      .chan_id(4'(c)),
      .smp_i(bcast_i),
      .smp_q(bcast_q),
      .cmd_valid(ch_cmd_valid[c]),
      .cmd_write(ch_cmd_write[c]),
      .cmd_chan(ch_cmd_chan[c]),
      .cmd_addr(ch_cmd_addr[c]),
      .cmd_wdata(ch_cmd_wdata[c]),
      .rsp_valid(ch_rsp_valid[c]),
      .rsp_data(ch_rsp_data[c]),
      .dump_event(dump_event[c]),
      .ring_ready(ring_ready[c])
    );
  end

  // channel bus
  chan_bus u_chan_bus (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .sync_rst(core_sync_rst),
    .cfg_rst(core_cfg_rst),
    .rec_req(rec_req),
    .rec_write(rec_write),
    .rec_chan(rec_chan),
    .rec_addr(rec_addr),
    .rec_wdata(rec_wdata),
    .rec_gnt(rec_gnt),
    .rec_rvalid(rec_rvalid),
    .rec_rdata(rec_rdata),
    .loop_req(loop_req),
    .loop_write(loop_write),
    .loop_chan(loop_chan),
    .loop_addr(loop_addr),
    .loop_wdata(loop_wdata),
    .loop_gnt(loop_gnt),
    .loop_rvalid(loop_rvalid),
    .loop_rdata(loop_rdata),
    .model_req(model_req),
    .model_write(model_write),
    .model_chan(model_chan),
    .model_addr(model_addr),
    .model_wdata(model_wdata),
    .model_gnt(model_gnt),
    .model_rvalid(model_rvalid),
    .model_rdata(model_rdata),
    .cfg_req(core_cfg_req),
    .cfg_write(core_cfg_write),
    .cfg_chan(core_cfg_chan),
    .cfg_addr(core_cfg_addr),
    .cfg_wdata(core_cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .ch_cmd_valid(ch_cmd_valid),
    .ch_cmd_write(ch_cmd_write),
    .ch_cmd_chan(ch_cmd_chan),
    .ch_cmd_addr(ch_cmd_addr),
    .ch_cmd_wdata(ch_cmd_wdata),
    .ch_rsp_valid(ch_rsp_valid),
    .ch_rsp_data(ch_rsp_data)
  );

  // hub
  loop_engine u_loop_engine (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .cfg_rst(core_cfg_rst),
    .test_en(scan_en),
    .pending_set(eval_done),
    .kp(core_kp),
    .kp_shift(core_kp_shift),
    .ki(core_ki),
    .ki_shift(core_ki_shift),
    .kc(core_kc),
    .kc_shift(core_kc_shift),
    .m_req(loop_req),
    .m_write(loop_write),
    .m_chan(loop_chan),
    .m_addr(loop_addr),
    .m_wdata(loop_wdata),
    .m_gnt(loop_gnt),
    .m_rvalid(loop_rvalid),
    .m_rdata(loop_rdata)
  );

  model_eval u_model_eval (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .sync_rst(core_sync_rst),
    .cfg_rst(core_cfg_rst),
    .test_en(scan_en),
    .dump_event(dump_event),
    .eval_done(eval_done),
    .half_valid(core_half_valid),
    .half_clear(half_clear),
    .half_active(half_active),
    .sram_cs(model_cs),
    .sram_addr(model_sram_addr),
    .sram_rdata(model_sram_rdata),
    .m_req(model_req),
    .m_write(model_write),
    .m_chan(model_chan),
    .m_addr(model_addr),
    .m_wdata(model_wdata),
    .m_gnt(model_gnt),
    .m_rvalid(model_rvalid),
    .m_rdata(model_rdata)
  );

  recorder u_recorder (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .sync_rst(core_sync_rst),
    .test_en(scan_en),
    .ring_ready(ring_ready),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_ready(rec_ready),
    .level(rec_level),
    .words_sent(rec_words),
    .m_req(rec_req),
    .m_write(rec_write),
    .m_chan(rec_chan),
    .m_addr(rec_addr),
    .m_wdata(rec_wdata),
    .m_gnt(rec_gnt),
    .m_rvalid(rec_rvalid),
    .m_rdata(rec_rdata)
  );

  // AXI slave and global registers
  axi_regs u_axi_regs (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .sync_rst(cfg_sync_rst),
    .core_rst(cfg_core_rst),
    .smp_rst(cfg_smp_rst),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .sram_cs(cfg_sram_cs),
    .sram_we(cfg_sram_we),
    .sram_wmask(cfg_sram_wmask),
    .sram_addr(cfg_sram_addr),
    .sram_wdata(cfg_sram_wdata),
    .sram_rdata(cfg_sram_rdata),
    .bus_req(cfg_req),
    .bus_write(cfg_write),
    .bus_chan(cfg_chan),
    .bus_addr(cfg_addr),
    .bus_wdata(cfg_wdata),
    .bus_ack(cfg_cfg_ack),
    .bus_rdata(cfg_cfg_rdata),
    .kp(kp),
    .kp_shift(kp_shift),
    .ki(ki),
    .ki_shift(ki_shift),
    .kc(kc),
    .kc_shift(kc_shift),
    .half_valid(half_valid),
    .half_clear(cfg_half_clear),
    .half_active(cfg_half_active),
    .rec_level(cfg_rec_level),
    .rec_words(cfg_rec_words)
  );

  // model SRAM: AXI on port 0, model evaluator on port 1
  sram_512x32 u_model_sram (
    .clk0(cfg_clk),
    .cs0(cfg_sram_cs),
    .we0(cfg_sram_we),
    .wmask0(cfg_sram_wmask),
    .addr0(cfg_sram_addr),
    .wdata0(cfg_sram_wdata),
    .rdata0(cfg_sram_rdata),
    .clk1(core_clk),
    .cs1(model_cs),
    .addr1(model_sram_addr),
    .rdata1(model_sram_rdata)
  );

endmodule
