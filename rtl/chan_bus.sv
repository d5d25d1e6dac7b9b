module chan_bus
  import ror_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic sync_rst,
  input  logic cfg_rst,

  // recorder
  input  logic rec_req,
  input  logic rec_write,
  input  logic [3:0] rec_chan,
  input  logic [5:0] rec_addr,
  input  logic [31:0] rec_wdata,
  output logic rec_gnt,
  output logic rec_rvalid,
  output logic [31:0] rec_rdata,

  // loop engine
  input  logic loop_req,
  input  logic loop_write,
  input  logic [3:0] loop_chan,
  input  logic [5:0] loop_addr,
  input  logic [31:0] loop_wdata,
  output logic loop_gnt,
  output logic loop_rvalid,
  output logic [31:0] loop_rdata,

  // model evaluator
  input  logic model_req,
  input  logic model_write,
  input  logic [3:0] model_chan,
  input  logic [5:0] model_addr,
  input  logic [31:0] model_wdata,
  output logic model_gnt,
  output logic model_rvalid,
  output logic [31:0] model_rdata,

  // AXI slave, held-level handshake from clk_cfg
  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [3:0] cfg_chan,
  input  logic [5:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,

  // channels
  output logic [NUM_CHANNELS-1:0] ch_cmd_valid,
  output logic [NUM_CHANNELS-1:0] ch_cmd_write,
  output logic [NUM_CHANNELS-1:0][3:0] ch_cmd_chan,
  output logic [NUM_CHANNELS-1:0][5:0] ch_cmd_addr,
  output logic [NUM_CHANNELS-1:0][31:0] ch_cmd_wdata,
  input  logic [NUM_CHANNELS-1:0] ch_rsp_valid,
  input  logic [NUM_CHANNELS-1:0][31:0] ch_rsp_data
);

  localparam int MASTERS = 4;
  localparam int TAG_DEPTH = BUS_READ_LATENCY;

  logic axi_req;
  logic axi_write;
  logic [3:0] axi_chan;
  logic [5:0] axi_addr;
  logic [31:0] axi_wdata;
  logic axi_rvalid;

  logic [MASTERS-1:0] req;
  logic [MASTERS-1:0] write;
  logic [MASTERS-1:0][3:0] chan;
  logic [MASTERS-1:0][5:0] addr;
  logic [MASTERS-1:0][31:0] wdata;
  logic [MASTERS-1:0] gnt;
  logic [1:0] gnt_index;
  logic [1:0] last;

  logic cmd_valid;
  logic cmd_write;
  logic [3:0] cmd_chan;
  logic [5:0] cmd_addr;
  logic [31:0] cmd_wdata;

  logic [TAG_DEPTH-1:0][1:0] tag;
  logic ret_valid;
  logic [31:0] ret_data;

  logic far_cmd_valid;
  logic far_cmd_write;
  logic [3:0] far_cmd_chan;
  logic [5:0] far_cmd_addr;
  logic [31:0] far_cmd_wdata;
  logic far_rsp_valid;
  logic [31:0] far_rsp_data;
  logic far_ret_valid;
  logic [31:0] far_ret_data;

  logic near_cmd_valid;
  logic near_cmd_write;
  logic [3:0] near_cmd_chan;
  logic [5:0] near_cmd_addr;
  logic [31:0] near_cmd_wdata;
  logic near_rsp_valid;
  logic [31:0] near_rsp_data;
  logic near_ret_valid;
  logic [31:0] near_ret_data;

  // the west half of the columns is the far half
  function automatic logic is_far(int c);
    return column_of(c) < (NUM_COLUMNS / 2);
  endfunction

  chan_bus_cfg u_cfg_port (
    .clk(clk),
    .rst_n(rst_n),
    .sync_rst(sync_rst),
    .cfg_rst(cfg_rst),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_chan(cfg_chan),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .m_req(axi_req),
    .m_write(axi_write),
    .m_chan(axi_chan),
    .m_addr(axi_addr),
    .m_wdata(axi_wdata),
    .m_gnt(gnt[3]),
    .m_rvalid(axi_rvalid),
    .m_rdata(ret_data)
  );

  // masters in arbitration order
  assign req = {axi_req, model_req, loop_req, rec_req};
  assign write = {axi_write, model_write, loop_write, rec_write};
  assign chan = {axi_chan, model_chan, loop_chan, rec_chan};
  assign addr = {axi_addr, model_addr, loop_addr, rec_addr};
  assign wdata = {axi_wdata, model_wdata, loop_wdata, rec_wdata};

  // round robin, starting after the last grant
  always_comb begin
    gnt = '0;
    gnt_index = last;
    for (int offset = MASTERS; offset >= 1; offset--) begin
      if (req[2'(last + offset)]) begin
        gnt = '0;
        gnt[2'(last + offset)] = 1'b1;
        gnt_index = 2'(last + offset);
      end
    end
  end

  assign rec_gnt = gnt[0];
  assign loop_gnt = gnt[1];
  assign model_gnt = gnt[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= 2'd3;
      cmd_valid <= 1'b0;
    end else begin
      if (|req) begin
        last <= gnt_index;
      end
      cmd_valid <= |req;
    end
  end

  // hub command register
  always_ff @(posedge clk) begin
    cmd_write <= write[gnt_index];
    cmd_chan <= chan[gnt_index];
    cmd_addr <= addr[gnt_index];
    cmd_wdata <= wdata[gnt_index];
  end

  // issuing master of each read in flight
  always_ff @(posedge clk) begin
    tag[0] <= gnt_index;
    for (int stage = 1; stage < TAG_DEPTH; stage++) begin
      tag[stage] <= tag[stage - 1];
    end
  end

  // middle stage for the far half, matched stage for the near half
  chan_bus_stage u_far_stage (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_in_valid(cmd_valid),
    .cmd_in_write(cmd_write),
    .cmd_in_chan(cmd_chan),
    .cmd_in_addr(cmd_addr),
    .cmd_in_wdata(cmd_wdata),
    .cmd_out_valid(far_cmd_valid),
    .cmd_out_write(far_cmd_write),
    .cmd_out_chan(far_cmd_chan),
    .cmd_out_addr(far_cmd_addr),
    .cmd_out_wdata(far_cmd_wdata),
    .rsp_in_valid(far_rsp_valid),
    .rsp_in_data(far_rsp_data),
    .rsp_out_valid(far_ret_valid),
    .rsp_out_data(far_ret_data)
  );

  chan_bus_stage u_near_stage (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_in_valid(cmd_valid),
    .cmd_in_write(cmd_write),
    .cmd_in_chan(cmd_chan),
    .cmd_in_addr(cmd_addr),
    .cmd_in_wdata(cmd_wdata),
    .cmd_out_valid(near_cmd_valid),
    .cmd_out_write(near_cmd_write),
    .cmd_out_chan(near_cmd_chan),
    .cmd_out_addr(near_cmd_addr),
    .cmd_out_wdata(near_cmd_wdata),
    .rsp_in_valid(near_rsp_valid),
    .rsp_in_data(near_rsp_data),
    .rsp_out_valid(near_ret_valid),
    .rsp_out_data(near_ret_data)
  );

  // command fan-out by half
  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (is_far(c)) begin
        ch_cmd_valid[c] = far_cmd_valid;
        ch_cmd_write[c] = far_cmd_write;
        ch_cmd_chan[c] = far_cmd_chan;
        ch_cmd_addr[c] = far_cmd_addr;
        ch_cmd_wdata[c] = far_cmd_wdata;
      end else begin
        ch_cmd_valid[c] = near_cmd_valid;
        ch_cmd_write[c] = near_cmd_write;
        ch_cmd_chan[c] = near_cmd_chan;
        ch_cmd_addr[c] = near_cmd_addr;
        ch_cmd_wdata[c] = near_cmd_wdata;
      end
    end
  end

  // returns are OR-combined, an idle channel drives 0
  always_comb begin
    far_rsp_valid = 1'b0;
    far_rsp_data = '0;
    near_rsp_valid = 1'b0;
    near_rsp_data = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (is_far(c)) begin
        far_rsp_valid = far_rsp_valid | ch_rsp_valid[c];
        far_rsp_data = far_rsp_data | ch_rsp_data[c];
      end else begin
        near_rsp_valid = near_rsp_valid | ch_rsp_valid[c];
        near_rsp_data = near_rsp_data | ch_rsp_data[c];
      end
    end
  end

  // hub return register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= far_ret_valid | near_ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    ret_data <= far_ret_data | near_ret_data;
  end

  // read data back to the issuing master
  assign rec_rvalid = ret_valid & (tag[TAG_DEPTH-1] == 2'd0);
  assign loop_rvalid = ret_valid & (tag[TAG_DEPTH-1] == 2'd1);
  assign model_rvalid = ret_valid & (tag[TAG_DEPTH-1] == 2'd2);
  assign axi_rvalid = ret_valid & (tag[TAG_DEPTH-1] == 2'd3);
  assign rec_rdata = ret_data;
  assign loop_rdata = ret_data;
  assign model_rdata = ret_data;

endmodule
