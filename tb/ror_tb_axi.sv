`timescale 1ns / 1ps

module ror_tb_axi
  import ror_tb_pkg::*;
(
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  output logic [15:0] axi_awaddr,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  output logic [15:0] axi_araddr,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rvalid,
  output logic        axi_rready
);

  localparam int TIMEOUT = 4000;
  localparam bit [1:0] ABORTED = 2'b11;

  int unsigned write_count = 0;
  int unsigned order_select = 0;
  bit          write_busy = 0;
  bit          read_busy = 0;
  int          errors = 0;

  initial begin
    axi_awaddr = 0;
    axi_awvalid = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
    axi_wvalid = 0;
    axi_bready = 0;
    axi_araddr = 0;
    axi_arvalid = 0;
    axi_rready = 0;
  end

  // drive one nanosecond after the rising edge, sample at the falling edge
  task automatic next_edge();
    @(posedge clk_cfg);
    #1;
  endtask

  task automatic report(string text);
    errors++;
    $display("BENCH FAIL: %s at %0t", text, $time);
    $error("%s", text);
  endtask

  // the address and data go together, address first or data first, in turn
  task automatic write(input bit [15:0] addr, input bit [31:0] data, input bit [3:0] strb,
                       output bit [1:0] resp);
    bit aw_done = 0;
    bit w_done = 0;
    bit aw_shake;
    bit w_shake;
    int unsigned cycles = 0;
    int unsigned order = order_select % 3;

    while (write_busy)
      next_edge();
    write_busy = 1;
    order_select++;
    resp = ABORTED;
    next_edge();
    axi_awaddr = addr;
    axi_wdata = data;
    axi_wstrb = strb;
    axi_awvalid = (order != 2);
    axi_wvalid = (order != 1);
    axi_bready = 1;

    while (!(aw_done && w_done)) begin
      @(negedge clk_cfg);
      aw_shake = axi_awvalid && axi_awready;
      w_shake = axi_wvalid && axi_wready;
      next_edge();
      if (!rst_cfg_n) begin
        axi_awvalid = 0;
        axi_wvalid = 0;
        write_busy = 0;
        return;
      end
      if (aw_shake) begin
        aw_done = 1;
        axi_awvalid = 0;
      end
      if (w_shake) begin
        w_done = 1;
        axi_wvalid = 0;
      end
      if (!aw_done && !axi_awvalid)
        axi_awvalid = 1;
      if (!w_done && !axi_wvalid)
        axi_wvalid = 1;
      if (++cycles > TIMEOUT) begin
        report($sformatf("axi write to 0x%04h not accepted", addr));
        axi_awvalid = 0;
        axi_wvalid = 0;
        write_busy = 0;
        return;
      end
    end

    cycles = 0;
    forever begin
      @(negedge clk_cfg);
      if (axi_bvalid) begin
        resp = axi_bresp;
        next_edge();
        break;
      end
      next_edge();
      if (!rst_cfg_n) begin
        write_busy = 0;
        return;
      end
      if (++cycles > TIMEOUT) begin
        report($sformatf("axi write to 0x%04h got no response", addr));
        break;
      end
    end
    write_count++;
    write_busy = 0;
  endtask

  task automatic read(input bit [15:0] addr, output bit [31:0] data, output bit [1:0] resp);
    bit ar_shake;
    int unsigned cycles = 0;

    while (read_busy)
      next_edge();
    read_busy = 1;
    resp = ABORTED;
    data = 0;
    next_edge();
    axi_araddr = addr;
    axi_arvalid = 1;
    axi_rready = 1;

    forever begin
      @(negedge clk_cfg);
      ar_shake = axi_arvalid && axi_arready;
      next_edge();
      if (!rst_cfg_n) begin
        axi_arvalid = 0;
        read_busy = 0;
        return;
      end
      if (ar_shake)
        break;
      if (++cycles > TIMEOUT) begin
        report($sformatf("axi read of 0x%04h not accepted", addr));
        axi_arvalid = 0;
        read_busy = 0;
        return;
      end
    end
    axi_arvalid = 0;

    cycles = 0;
    forever begin
      @(negedge clk_cfg);
      if (axi_rvalid) begin
        data = axi_rdata;
        resp = axi_rresp;
        next_edge();
        break;
      end
      next_edge();
      if (!rst_cfg_n) begin
        read_busy = 0;
        return;
      end
      if (++cycles > TIMEOUT) begin
        report($sformatf("axi read of 0x%04h got no data", addr));
        break;
      end
    end
    read_busy = 0;
  endtask

  // a read address left standing for a clock edge that the caller gives
  task automatic present_read(input bit [15:0] addr);
    while (read_busy)
      next_edge();
    read_busy = 1;
    axi_araddr = addr;
    axi_arvalid = 1;
    axi_rready = 1;
  endtask

  task automatic withdraw_read();
    axi_arvalid = 0;
  endtask

  task automatic collect_read(output bit [31:0] data, output bit [1:0] resp);
    int unsigned cycles = 0;
    resp = ABORTED;
    data = 0;
    forever begin
      @(negedge clk_cfg);
      if (axi_rvalid) begin
        data = axi_rdata;
        resp = axi_rresp;
        next_edge();
        break;
      end
      if (++cycles > TIMEOUT) begin
        report("axi read data never came");
        break;
      end
    end
    read_busy = 0;
  endtask

  // pipelined traffic

  int unsigned cycle = 0;

  always @(posedge clk_cfg)
    cycle++;

  // A new address follows each handshake in the next cycle, and rready stays high. Each access is
  // logged with the clk_cfg cycles of its handshake and of its response. Responses are matched to
  // log entries by position, so reads and writes must go to separate logs.
  task automatic read_burst(input bit [15:0] addrs [$], ref access_t log [$]);
    int unsigned base = log.size();
    int unsigned sent = 0;
    int unsigned answered = 0;
    int unsigned cycles = 0;
    bit ar_shake;
    bit r_shake;

    while (read_busy)
      next_edge();
    read_busy = 1;
    next_edge();
    axi_araddr = addrs[0];
    axi_arvalid = 1;
    axi_rready = 1;

    while (answered < addrs.size()) begin
      @(negedge clk_cfg);
      ar_shake = axi_arvalid && axi_arready;
      r_shake = axi_rvalid && axi_rready;
      if (r_shake) begin
        log[base + answered].answered = cycle + 1;
        log[base + answered].data = axi_rdata;
        log[base + answered].resp = axi_rresp;
        answered++;
        cycles = 0;
      end
      if (ar_shake) begin
        log.push_back('{write: 0, addr: addrs[sent], data: 0, resp: ABORTED, accepted: cycle + 1, answered: 0});
        sent++;
      end
      next_edge();
      if (ar_shake) begin
        if (sent < addrs.size())
          axi_araddr = addrs[sent];
        else
          axi_arvalid = 0;
      end
      if (++cycles > TIMEOUT) begin
        report($sformatf("axi read burst stalled after %0d of %0d reads", answered, addrs.size()));
        axi_arvalid = 0;
        break;
      end
    end
    read_busy = 0;
  endtask

  // address and data together, the next pair in the cycle after both were taken, bready high
  task automatic write_burst(input bit [15:0] addrs [$], input bit [31:0] data [$], ref access_t log [$]);
    int unsigned base = log.size();
    int unsigned sent = 0;
    int unsigned answered = 0;
    int unsigned cycles = 0;
    bit aw_done = 0;
    bit w_done = 0;
    bit taken;

    while (write_busy)
      next_edge();
    write_busy = 1;
    next_edge();
    axi_awaddr = addrs[0];
    axi_wdata = data[0];
    axi_wstrb = 4'hF;
    axi_awvalid = 1;
    axi_wvalid = 1;
    axi_bready = 1;

    while (answered < addrs.size()) begin
      @(negedge clk_cfg);
      aw_done |= axi_awvalid && axi_awready;
      w_done |= axi_wvalid && axi_wready;
      taken = sent < addrs.size() && aw_done && w_done;
      if (axi_bvalid && axi_bready) begin
        log[base + answered].answered = cycle + 1;
        log[base + answered].resp = axi_bresp;
        answered++;
        write_count++;
        cycles = 0;
      end
      if (taken) begin
        log.push_back('{write: 1, addr: addrs[sent], data: data[sent], resp: ABORTED, accepted: cycle + 1, answered: 0});
        sent++;
      end
      next_edge();
      if (aw_done)
        axi_awvalid = 0;
      if (w_done)
        axi_wvalid = 0;
      if (taken && sent < addrs.size()) begin
        aw_done = 0;
        w_done = 0;
        axi_awaddr = addrs[sent];
        axi_wdata = data[sent];
        axi_awvalid = 1;
        axi_wvalid = 1;
      end
      if (++cycles > TIMEOUT) begin
        report($sformatf("axi write burst stalled after %0d of %0d writes", answered, addrs.size()));
        axi_awvalid = 0;
        axi_wvalid = 0;
        break;
      end
    end
    write_busy = 0;
  endtask

endmodule
