package ror_pkg;

  // size
  localparam int NUM_CHANNELS = 7;
  localparam int CHAN_BITS = 4;

  // floorplan columns: the north row takes the first half, rounded up
  localparam int NUM_COLUMNS = (NUM_CHANNELS + 1) / 2;

  function automatic int column_of(int channel);
    return (channel < NUM_COLUMNS) ? channel : channel - NUM_COLUMNS;
  endfunction

  // channel register words
  localparam logic [5:0] REG_CTRL = 6'h00;
  localparam logic [5:0] REG_START_INDEX = 6'h01;
  localparam logic [5:0] REG_COMMAND = 6'h02;
  localparam logic [5:0] REG_CARRIER_RATE = 6'h03;
  localparam logic [5:0] REG_CODE_RATE = 6'h04;
  localparam logic [5:0] REG_OPEN_RATE = 6'h05;
  localparam logic [5:0] REG_CODE_NOMINAL = 6'h06;
  localparam logic [5:0] REG_LOOP_CTRL = 6'h07;
  localparam logic [5:0] REG_LOCK_CTRL = 6'h08;
  localparam logic [5:0] REG_POWER_MIN = 6'h09;
  localparam logic [5:0] REG_WINDOWS = 6'h0A;
  localparam logic [5:0] REG_STATUS = 6'h10;
  localparam logic [5:0] REG_EARLY_I = 6'h11;
  localparam logic [5:0] REG_EARLY_Q = 6'h12;
  localparam logic [5:0] REG_PROMPT_I = 6'h13;
  localparam logic [5:0] REG_PROMPT_Q = 6'h14;
  localparam logic [5:0] REG_LATE_I = 6'h15;
  localparam logic [5:0] REG_LATE_Q = 6'h16;
  localparam logic [5:0] REG_OPEN_I = 6'h17;
  localparam logic [5:0] REG_OPEN_Q = 6'h18;
  localparam logic [5:0] REG_EPOCH_INDEX = 6'h19;
  localparam logic [5:0] REG_COUNTS = 6'h1A;
  localparam logic [5:0] REG_NBP = 6'h1B;
  localparam logic [5:0] REG_WBP = 6'h1C;
  localparam logic [5:0] REG_LOCK_STATUS = 6'h1D;
  localparam logic [5:0] REG_HANDOVER_INDEX = 6'h1E;
  localparam logic [5:0] REG_HANDOVER_PHASE = 6'h1F;
  localparam logic [5:0] REG_HANDOVER_STEP = 6'h20;
  localparam logic [5:0] REG_RING_STATUS = 6'h21;
  localparam logic [5:0] REG_RING_POP = 6'h30;
  localparam logic [5:0] REG_DUMP_ACK = 6'h31;

  // write crossing identifiers, in sending order
  localparam logic [2:0] WR_CTRL = 3'd0;
  localparam logic [2:0] WR_START_INDEX = 3'd1;
  localparam logic [2:0] WR_CARRIER_RATE = 3'd2;
  localparam logic [2:0] WR_CODE_RATE = 3'd3;
  localparam logic [2:0] WR_OPEN_RATE = 3'd4;
  localparam logic [2:0] WR_COMMAND = 3'd5;

  // ring markers (I field)
  localparam logic [15:0] MARK_INDEX_CLOSED = 16'h8000;
  localparam logic [15:0] MARK_INDEX_OPEN = 16'h8001;
  localparam logic [15:0] MARK_SWITCH_OPEN = 16'h8002;
  localparam logic [15:0] MARK_SWITCH_CLOSED = 16'h8003;

  // record types (header bits 27:26)
  localparam logic [1:0] REC_CLOSED = 2'd0;
  localparam logic [1:0] REC_OPEN = 2'd1;
  localparam logic [1:0] REC_SWITCH_OPEN = 2'd2;
  localparam logic [1:0] REC_SWITCH_CLOSED = 2'd3;

  // ring modes
  localparam logic [1:0] RING_HISTORY = 2'd0;
  localparam logic [1:0] RING_OPEN_DRAIN = 2'd1;
  localparam logic [1:0] RING_POST_DRAIN = 2'd2;

  // dump handed from clk_smp to clk_core
  typedef struct packed {
    logic [7:0] overflows;
    logic handover;
    logic [31:0] handover_index;
    logic [31:0] handover_phase;
    logic [31:0] handover_step;
    logic [31:0] epoch_index;
    logic [15:0] dump_index;
    logic [23:0] open_q;
    logic [23:0] open_i;
    logic [23:0] late_q;
    logic [23:0] late_i;
    logic [23:0] prompt_q;
    logic [23:0] prompt_i;
    logic [23:0] early_q;
    logic [23:0] early_i;
  } dump_t;

  localparam int DUMP_BITS = $bits(dump_t);

  // channel bus: m_rvalid is high this many clk_core cycles after the cycle
  // in which m_gnt took the read
  localparam int BUS_READ_LATENCY = 8;

endpackage
