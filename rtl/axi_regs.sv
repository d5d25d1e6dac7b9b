module axi_regs
  import ror_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic sync_rst,
  input  logic core_rst,
  input  logic smp_rst,

  // AXI4-Lite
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

  // model SRAM port 0
  output logic sram_cs,
  output logic sram_we,
  output logic [3:0] sram_wmask,
  output logic [8:0] sram_addr,
  output logic [31:0] sram_wdata,
  input  logic [31:0] sram_rdata,

  // channel space, held-level handshake to clk_core
  output logic bus_req,
  output logic bus_write,
  output logic [3:0] bus_chan,
  output logic [5:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic bus_ack,
  input  logic [31:0] bus_rdata,

  // loop gains
  output logic [15:0] kp,
  output logic [4:0] kp_shift,
  output logic [15:0] ki,
  output logic [4:0] ki_shift,
  output logic [15:0] kc,
  output logic [4:0] kc_shift,

  // model halves
  output logic [2*NUM_CHANNELS-1:0] half_valid,
  input  logic [2*NUM_CHANNELS-1:0] half_clear,
  input  logic [2*NUM_CHANNELS-1:0] half_active,

  // recorder
  input  logic [9:0] rec_level,
  input  logic [31:0] rec_words
);

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam int HALVES = 2 * NUM_CHANNELS;

  // global register words
  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_CONFIG = 6'h01;
  localparam logic [5:0] WORD_STATUS = 6'h02;
  localparam logic [5:0] WORD_PLL_KP = 6'h04;
  localparam logic [5:0] WORD_PLL_KI = 6'h05;
  localparam logic [5:0] WORD_DLL_KC = 6'h06;
  localparam logic [5:0] WORD_MODEL_VALID = 6'h08;
  localparam logic [5:0] WORD_MODEL_CLEAR = 6'h09;
  localparam logic [5:0] WORD_MODEL_ACTIVE = 6'h0A;
  localparam logic [5:0] WORD_REC_LEVEL = 6'h0C;
  localparam logic [5:0] WORD_REC_WORDS = 6'h0D;

  // a channel word that no register uses
  localparam logic [5:0] WORD_UNUSED = 6'h38;

  typedef enum logic [2:0] {
    IDLE,
    SRAM_ISSUE,
    SRAM_CAPTURE,
    SRAM_RESULT,
    BUS_WAIT
  } state_t;

  state_t state;
  state_t state_next;

  // address and data phases
  logic aw_full;
  logic w_full;
  logic ar_full;
  logic [15:0] aw_addr;
  logic [31:0] w_data;
  logic [3:0] w_strb;
  logic [15:0] ar_addr;

  logic aw_full_next;
  logic w_full_next;
  logic ar_full_next;
  logic bvalid_next;
  logic rvalid_next;
  logic [1:0] bresp_next;
  logic [1:0] rresp_next;
  logic [31:0] rdata_next;
  logic rdata_load;

  // operation in progress
  logic op_write;
  logic op_write_next;
  logic last_read;
  logic last_read_next;
  logic start;
  logic [15:0] op_addr;
  logic [5:0] op_word;
  logic in_global;
  logic in_sram;
  logic in_chan;
  logic full_strobe;

  logic [31:0] sram_data;
  logic sram_cs_next;
  logic bus_req_next;
  logic bus_load;
  logic [5:0] bus_word;
  logic reg_write;
  logic [31:0] reg_rdata;
  logic [HALVES-1:0] valid_set;
  logic [HALVES-1:0] valid_clear;

  // address decode
  assign op_addr = op_write_next ? aw_addr : ar_addr;
  assign op_word = op_addr[7:2];

  // an AXI read of RING_POP goes to the channel as a read of the unused word 0x38, which returns 0 and
  // removes nothing, so that ring words leave only through the recorder
  assign bus_word = (!op_write_next && op_word == REG_RING_POP) ? WORD_UNUSED : op_word;

  assign in_global = (op_addr[15:8] == 8'h00);
  assign in_sram = (op_addr[15:11] == 5'b00010);
  assign in_chan = (op_addr[15:12] == 4'h4) && (int'(op_addr[11:8]) < NUM_CHANNELS);
  assign full_strobe = &w_strb;

  // global register read
  always_comb begin
    reg_rdata = '0;
    case (op_word)
      WORD_ID: reg_rdata = 32'h524F_5231;
      WORD_CONFIG: reg_rdata = 32'(NUM_CHANNELS);
      WORD_STATUS: reg_rdata = {30'd0, smp_rst, core_rst};
      WORD_PLL_KP: reg_rdata = {11'd0, kp_shift, kp};
      WORD_PLL_KI: reg_rdata = {11'd0, ki_shift, ki};
      WORD_DLL_KC: reg_rdata = {11'd0, kc_shift, kc};
      WORD_MODEL_VALID: reg_rdata = 32'(half_valid);
      WORD_MODEL_ACTIVE: reg_rdata = core_rst ? 32'd0 : 32'(half_active);
      WORD_REC_LEVEL: reg_rdata = core_rst ? 32'd0 : {22'd0, rec_level};
      WORD_REC_WORDS: reg_rdata = core_rst ? 32'd0 : rec_words;
      default: reg_rdata = '0;
    endcase
  end

  // reads and writes take turns when both wait
  always_comb begin
    start = 1'b0;
    op_write_next = op_write;
    if (state == IDLE) begin
      if (aw_full && w_full && !axi_bvalid && (!ar_full || axi_rvalid || last_read)) begin
        start = 1'b1;
        op_write_next = 1'b1;
      end else if (ar_full && !axi_rvalid) begin
        start = 1'b1;
        op_write_next = 1'b0;
      end
    end
  end

  // operation
  always_comb begin
    state_next = state;
    aw_full_next = aw_full;
    w_full_next = w_full;
    ar_full_next = ar_full;
    bvalid_next = axi_bvalid;
    rvalid_next = axi_rvalid;
    bresp_next = axi_bresp;
    rresp_next = axi_rresp;
    rdata_next = '0;
    rdata_load = 1'b0;
    last_read_next = last_read;
    sram_cs_next = 1'b0;
    bus_req_next = bus_req;
    bus_load = 1'b0;
    reg_write = 1'b0;

    // address and data capture
    if (axi_awvalid && axi_awready) begin
      aw_full_next = 1'b1;
    end
    if (axi_wvalid && axi_wready) begin
      w_full_next = 1'b1;
    end
    if (axi_arvalid && axi_arready) begin
      ar_full_next = 1'b1;
    end

    // responses
    if (axi_bvalid && axi_bready) begin
      bvalid_next = 1'b0;
    end
    if (axi_rvalid && axi_rready) begin
      rvalid_next = 1'b0;
    end

    case (state)
      IDLE: begin
        // the turn passes to the other side only when an operation is issued, and not while the
        // channel bus still acknowledges the previous transfer
        if (start && op_write_next) begin
          last_read_next = 1'b0;
          if (in_global) begin
            reg_write = full_strobe;
            aw_full_next = 1'b0;
            w_full_next = 1'b0;
            bvalid_next = 1'b1;
            bresp_next = full_strobe ? RESP_OKAY : RESP_SLVERR;
          end else if (in_sram) begin
            sram_cs_next = 1'b1;
            aw_full_next = 1'b0;
            w_full_next = 1'b0;
            bvalid_next = 1'b1;
            bresp_next = RESP_OKAY;
          end else if (in_chan && full_strobe && !core_rst) begin
            if (!bus_ack) begin
              bus_req_next = 1'b1;
              bus_load = 1'b1;
              state_next = BUS_WAIT;
            end else begin
              last_read_next = last_read;
            end
          end else begin
            aw_full_next = 1'b0;
            w_full_next = 1'b0;
            bvalid_next = 1'b1;
            bresp_next = RESP_SLVERR;
          end
        end else if (start) begin
          last_read_next = 1'b1;
          if (in_global) begin
            ar_full_next = 1'b0;
            rvalid_next = 1'b1;
            rresp_next = RESP_OKAY;
            rdata_next = reg_rdata;
            rdata_load = 1'b1;
          end else if (in_sram) begin
            sram_cs_next = 1'b1;
            state_next = SRAM_ISSUE;
          end else if (in_chan && !core_rst) begin
            if (!bus_ack) begin
              bus_req_next = 1'b1;
              bus_load = 1'b1;
              state_next = BUS_WAIT;
            end else begin
              last_read_next = last_read;
            end
          end else begin
            ar_full_next = 1'b0;
            rvalid_next = 1'b1;
            rresp_next = RESP_SLVERR;
            rdata_load = 1'b1;
          end
        end
      end

      SRAM_ISSUE: begin
        state_next = SRAM_CAPTURE;
      end

      SRAM_CAPTURE: begin
        state_next = SRAM_RESULT;
      end

      SRAM_RESULT: begin
        ar_full_next = 1'b0;
        rvalid_next = 1'b1;
        rresp_next = RESP_OKAY;
        rdata_next = sram_data;
        rdata_load = 1'b1;
        state_next = IDLE;
      end

      BUS_WAIT: begin
        if (core_rst || bus_ack) begin
          bus_req_next = 1'b0;
          state_next = IDLE;
          if (op_write) begin
            aw_full_next = 1'b0;
            w_full_next = 1'b0;
            bvalid_next = 1'b1;
            bresp_next = core_rst ? RESP_SLVERR : RESP_OKAY;
          end else begin
            ar_full_next = 1'b0;
            rvalid_next = 1'b1;
            rresp_next = core_rst ? RESP_SLVERR : RESP_OKAY;
            rdata_next = core_rst ? 32'd0 : bus_rdata;
            rdata_load = 1'b1;
          end
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase

    // the domain behind the bus went into reset
    if (core_rst) begin
      bus_req_next = 1'b0;
    end
  end

  // model valid flags, a set wins over the evaluator's clear
  assign valid_set = (reg_write && op_word == WORD_MODEL_VALID) ? w_data[HALVES-1:0] : '0;
  assign valid_clear = (reg_write && op_word == WORD_MODEL_CLEAR) ? w_data[HALVES-1:0] : '0;

  // control state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
      axi_rresp <= RESP_OKAY;
      op_write <= 1'b0;
      last_read <= 1'b0;
      sram_cs <= 1'b0;
    end else begin
      state <= state_next;
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
      axi_awready <= !aw_full_next && !bvalid_next;
      axi_wready <= !w_full_next && !bvalid_next;
      axi_arready <= !ar_full_next && !rvalid_next;
      axi_bvalid <= bvalid_next;
      axi_rvalid <= rvalid_next;
      axi_bresp <= bresp_next;
      axi_rresp <= rresp_next;
      op_write <= op_write_next;
      last_read <= last_read_next;
      sram_cs <= sram_cs_next;
    end
  end

  // cleared on the clock only, because clk_core reads the bus request, the
  // gains and the valid flags
  always_ff @(posedge clk) begin
    if (sync_rst) begin
      bus_req <= 1'b0;
      kp <= '0;
      kp_shift <= '0;
      ki <= '0;
      ki_shift <= '0;
      kc <= '0;
      kc_shift <= '0;
      half_valid <= '0;
    end else begin
      bus_req <= bus_req_next;
      if (reg_write && op_word == WORD_PLL_KP) begin
        kp <= w_data[15:0];
        kp_shift <= w_data[20:16];
      end
      if (reg_write && op_word == WORD_PLL_KI) begin
        ki <= w_data[15:0];
        ki_shift <= w_data[20:16];
      end
      if (reg_write && op_word == WORD_DLL_KC) begin
        kc <= w_data[15:0];
        kc_shift <= w_data[20:16];
      end
      half_valid <= (half_valid & ~(half_clear & {HALVES{!core_rst}}) & ~valid_clear) | valid_set;
    end
  end

  // held transfer data
  always_ff @(posedge clk) begin
    if (axi_awvalid && axi_awready) begin
      aw_addr <= axi_awaddr;
    end
    if (axi_wvalid && axi_wready) begin
      w_data <= axi_wdata;
      w_strb <= axi_wstrb;
    end
    if (axi_arvalid && axi_arready) begin
      ar_addr <= axi_araddr;
    end
    if (rdata_load) begin
      axi_rdata <= rdata_next;
    end
    if (sram_cs_next) begin
      sram_we <= op_write_next;
      sram_wmask <= w_strb;
      sram_addr <= op_addr[10:2];
      sram_wdata <= w_data;
    end
    if (bus_load) begin
      bus_write <= op_write_next;
      bus_chan <= op_addr[11:8];
      bus_addr <= bus_word;
      bus_wdata <= w_data;
    end
  end

  // SRAM read data, captured with no logic in front
  always_ff @(posedge clk) begin
    sram_data <= sram_rdata;
  end

endmodule
