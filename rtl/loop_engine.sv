module loop_engine
  import ror_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_rst,
  input  logic test_en,
  input  logic [NUM_CHANNELS-1:0] pending_set,
  input  logic [15:0] kp,
  input  logic [4:0] kp_shift,
  input  logic [15:0] ki,
  input  logic [4:0] ki_shift,
  input  logic [15:0] kc,
  input  logic [4:0] kc_shift,
  output logic m_req,
  output logic m_write,
  output logic [CHAN_BITS-1:0] m_chan,
  output logic [5:0] m_addr,
  output logic [31:0] m_wdata,
  input  logic m_gnt,
  input  logic m_rvalid,
  input  logic [31:0] m_rdata
);

  typedef enum logic [3:0] {
    IDLE,
    READ,
    WAIT_DATA,
    SUMS,
    DIVIDE_PLL,
    DIVIDE_DLL,
    MULTIPLY,
    FILTER_ADD,
    RATE_ADD,
    MODEL_ADD,
    WRITE_CARRIER,
    WRITE_CODE
  } state_t;

  localparam int READ_COUNT = 11;

  function automatic logic [5:0] request_address(input logic [3:0] index);
    case (index)
      4'd0: request_address = REG_STATUS;
      4'd1: request_address = REG_EARLY_I;
      4'd2: request_address = REG_EARLY_Q;
      4'd3: request_address = REG_PROMPT_I;
      4'd4: request_address = REG_PROMPT_Q;
      4'd5: request_address = REG_LATE_I;
      4'd6: request_address = REG_LATE_Q;
      4'd7: request_address = REG_LOOP_CTRL;
      4'd8: request_address = REG_CARRIER_RATE;
      4'd9: request_address = REG_OPEN_RATE;
      4'd10: request_address = REG_CODE_NOMINAL;
      default: request_address = REG_DUMP_ACK;
    endcase
  endfunction

  function automatic logic [CHAN_BITS-1:0] next_channel(
    input logic [NUM_CHANNELS-1:0] flags,
    input logic [CHAN_BITS-1:0] last
  );
    next_channel = last;
    for (int step = NUM_CHANNELS; step >= 1; step--) begin
      logic [CHAN_BITS:0] index;
      index = {1'b0, last} + (CHAN_BITS + 1)'(step);
      if (index >= (CHAN_BITS + 1)'(NUM_CHANNELS)) begin
        index = index - (CHAN_BITS + 1)'(NUM_CHANNELS);
      end
      if (flags[index[CHAN_BITS-1:0]]) begin
        next_channel = index[CHAN_BITS-1:0];
      end
    end
  endfunction

  state_t state;
  logic [NUM_CHANNELS-1:0] pending;
  logic [CHAN_BITS-1:0] channel;
  logic [3:0] request_index;
  logic [3:0] return_index;
  logic [2:0] multiply_step;

  // words read from the channel
  logic first_dump;
  logic open_loop;
  logic [23:0] magnitude [6];
  logic prompt_i_negative;
  logic prompt_q_negative;
  logic pll_on;
  logic dll_on;
  logic [31:0] carrier_rate;
  logic [31:0] open_rate;
  logic [31:0] code_nominal;

  // Per-channel loop state. The integrators are a packed array, because a register array without a
  // reset is read as a memory, and readers of the RTL disagree on a memory's write at an index past
  // its last word, which the channel register can hold though it never does.
  logic [NUM_CHANNELS-1:0][31:0] integrator;
  logic [NUM_CHANNELS-1:0] previous_open;

  // discriminator datapath
  logic [24:0] early_sum;
  logic [24:0] late_sum;
  logic [25:0] divide_numerator;
  logic [25:0] divide_denominator;
  logic divide_negative;
  logic divide_start;
  logic divide_done;
  logic signed [15:0] quotient;
  logic signed [15:0] phase_error;
  logic signed [15:0] code_error;

  // filter datapath
  logic signed [15:0] multiplicand;
  logic [15:0] multiplier;
  logic signed [31:0] product;
  logic [31:0] integrator_base;
  logic [31:0] integral_term;
  logic [31:0] proportional_term;
  logic [31:0] code_term;
  logic [31:0] integrator_next;
  logic [31:0] carrier_partial;
  logic [31:0] code_rate;

  logic [15:0] gain_kp;
  logic [4:0] gain_kp_shift;
  logic [15:0] gain_ki;
  logic [4:0] gain_ki_shift;
  logic [15:0] gain_kc;
  logic [4:0] gain_kc_shift;

  logic [23:0] return_magnitude;
  logic [4:0] shift;
  logic [31:0] shifted_product;
  logic [25:0] dll_denominator;
  logic [25:0] dll_difference;

  // clock gates of the update datapath
  logic words_clk;
  logic operand_enable;
  logic operand_clk;
  logic error_clk;
  logic multiply_enable;
  logic multiply_clk;
  logic rate_enable;
  logic rate_clk;

  // gains read as 0 while the clk_cfg domain is in reset
  assign gain_kp = cfg_rst ? 16'd0 : kp;
  assign gain_kp_shift = cfg_rst ? 5'd0 : kp_shift;
  assign gain_ki = cfg_rst ? 16'd0 : ki;
  assign gain_ki_shift = cfg_rst ? 5'd0 : ki_shift;
  assign gain_kc = cfg_rst ? 16'd0 : kc;
  assign gain_kc_shift = cfg_rst ? 5'd0 : kc_shift;

  assign return_magnitude = m_rdata[23] ? 24'd0 - m_rdata[23:0] : m_rdata[23:0];
  assign dll_denominator = {1'b0, early_sum} + {1'b0, late_sum};
  assign dll_difference = (early_sum >= late_sum) ? {1'b0, early_sum - late_sum} : {1'b0, late_sum - early_sum};

  // sequencing and bus requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pending <= '0;
      channel <= '0;
      request_index <= 4'd0;
      multiply_step <= 3'd0;
      divide_start <= 1'b0;
      m_req <= 1'b0;
      m_write <= 1'b0;
      m_chan <= '0;
      m_addr <= '0;
    end else begin
      logic [NUM_CHANNELS-1:0] served;
      served = '0;
      divide_start <= 1'b0;

      case (state)
        IDLE: begin
          if (|pending) begin
            logic [CHAN_BITS-1:0] pick;
            pick = next_channel(pending, channel);
            served[pick] = 1'b1;
            channel <= pick;
            request_index <= 4'd0;
            m_req <= 1'b1;
            m_write <= 1'b0;
            m_chan <= pick;
            m_addr <= request_address(4'd0);
            state <= READ;
          end
        end

        READ: begin
          if (m_gnt) begin
            request_index <= request_index + 4'd1;
            m_addr <= request_address(request_index + 4'd1);
            m_write <= (request_index + 4'd1 == 4'(READ_COUNT));
            if (request_index == 4'(READ_COUNT)) begin
              m_req <= 1'b0;
              m_write <= 1'b0;
              state <= WAIT_DATA;
            end
          end
        end

        WAIT_DATA: begin
          if (return_index == 4'(READ_COUNT)) begin
            state <= SUMS;
          end
        end

        SUMS: begin
          divide_start <= 1'b1;
          state <= DIVIDE_PLL;
        end

        DIVIDE_PLL: begin
          if (divide_done) begin
            divide_start <= 1'b1;
            state <= DIVIDE_DLL;
          end
        end

        DIVIDE_DLL: begin
          if (divide_done) begin
            multiply_step <= 3'd0;
            state <= MULTIPLY;
          end
        end

        MULTIPLY: begin
          multiply_step <= multiply_step + 3'd1;
          if (multiply_step == 3'd6) begin
            state <= FILTER_ADD;
          end
        end

        FILTER_ADD: begin
          state <= RATE_ADD;
        end

        RATE_ADD: begin
          state <= MODEL_ADD;
        end

        MODEL_ADD: begin
          m_write <= 1'b1;
          if (pll_on) begin
            m_req <= 1'b1;
            m_addr <= REG_CARRIER_RATE;
            state <= WRITE_CARRIER;
          end else if (dll_on) begin
            m_req <= 1'b1;
            m_addr <= REG_CODE_RATE;
            state <= WRITE_CODE;
          end else begin
            m_write <= 1'b0;
            state <= IDLE;
          end
        end

        WRITE_CARRIER: begin
          if (m_gnt) begin
            if (dll_on) begin
              m_addr <= REG_CODE_RATE;
              state <= WRITE_CODE;
            end else begin
              m_req <= 1'b0;
              m_write <= 1'b0;
              state <= IDLE;
            end
          end
        end

        WRITE_CODE: begin
          if (m_gnt) begin
            m_req <= 1'b0;
            m_write <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // a new dump of the channel in service stays pending
      pending <= (pending & ~served) | pending_set;
    end
  end

  // returns arrive in issue order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_index <= 4'd0;
    end else if (state == IDLE) begin
      return_index <= 4'd0;
    end else if (m_rvalid) begin
      return_index <= return_index + 4'd1;
    end
  end

  clock_gate u_gate_words (
    .clk(clk),
    .en(m_rvalid),
    .test_en(test_en),
    .gclk(words_clk)
  );

  always_ff @(posedge words_clk) begin
    if (m_rvalid) begin
      case (return_index)
        4'd0: begin
          first_dump <= m_rdata[20];
          open_loop <= m_rdata[16];
        end
        4'd1: magnitude[0] <= return_magnitude;
        4'd2: magnitude[1] <= return_magnitude;
        4'd3: begin
          magnitude[2] <= return_magnitude;
          prompt_i_negative <= m_rdata[23];
        end
        4'd4: begin
          magnitude[3] <= return_magnitude;
          prompt_q_negative <= m_rdata[23];
        end
        4'd5: magnitude[4] <= return_magnitude;
        4'd6: magnitude[5] <= return_magnitude;
        4'd7: begin
          pll_on <= m_rdata[0];
          dll_on <= m_rdata[1];
        end
        4'd8: carrier_rate <= m_rdata;
        4'd9: open_rate <= m_rdata;
        4'd10: code_nominal <= m_rdata;
        default: begin
        end
      endcase
    end
  end

  // operands, loaded in SUMS and DIVIDE_PLL
  assign operand_enable = (state == SUMS) || (state == DIVIDE_PLL);

  clock_gate u_gate_operand (
    .clk(clk),
    .en(operand_enable),
    .test_en(test_en),
    .gclk(operand_clk)
  );

  // integrator at the start of the update; the clear at a switch to open loop wins over the load of
  // the first dump after a start
  always_ff @(posedge operand_clk) begin
    if (state == SUMS) begin
      if (open_loop && !previous_open[channel]) begin
        integrator_base <= 32'd0;
      end else if (first_dump) begin
        integrator_base <= carrier_rate;
      end else if (!open_loop && previous_open[channel]) begin
        integrator_base <= integrator[channel] + open_rate;
      end else begin
        integrator_base <= integrator[channel];
      end
    end
  end

  // magnitudes in the order early I, early Q, prompt I, prompt Q, late I, late Q
  always_ff @(posedge operand_clk) begin
    if (state == SUMS) begin
      early_sum <= {1'b0, magnitude[0]} + {1'b0, magnitude[1]};
      late_sum <= {1'b0, magnitude[4]} + {1'b0, magnitude[5]};
    end
  end

  always_ff @(posedge operand_clk) begin
    if (state == SUMS) begin
      divide_numerator <= {2'b00, magnitude[3]};
      divide_denominator <= {1'b0, {1'b0, magnitude[2]} + {1'b0, magnitude[3]}};
      divide_negative <= prompt_q_negative ^ prompt_i_negative;
    end else if (state == DIVIDE_PLL) begin
      divide_numerator <= dll_difference;
      divide_denominator <= dll_denominator;
      divide_negative <= (late_sum > early_sum);
    end
  end

  loop_engine_divider u_divider (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .start(divide_start),
    .numerator(divide_numerator),
    .denominator(divide_denominator),
    .negative(divide_negative),
    .done(divide_done),
    .quotient(quotient)
  );

  clock_gate u_gate_error (
    .clk(clk),
    .en(divide_done),
    .test_en(test_en),
    .gclk(error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (divide_done && state == DIVIDE_PLL) begin
      phase_error <= quotient;
    end
    if (divide_done && state == DIVIDE_DLL) begin
      code_error <= quotient;
    end
  end

  // filters on one multiplier: KI, KP and KC products in turn
  assign multiply_enable = (state == MULTIPLY);

  clock_gate u_gate_multiply (
    .clk(clk),
    .en(multiply_enable),
    .test_en(test_en),
    .gclk(multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    if (state == MULTIPLY) begin
      case (multiply_step)
        3'd0: begin
          multiplicand <= phase_error;
          multiplier <= gain_ki;
        end
        3'd1: begin
          multiplicand <= phase_error;
          multiplier <= gain_kp;
        end
        3'd2: begin
          multiplicand <= code_error;
          multiplier <= gain_kc;
        end
        3'd4: integral_term <= shifted_product;
        3'd5: proportional_term <= shifted_product;
        3'd6: code_term <= shifted_product;
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    case (multiply_step)
      3'd4: shift = gain_ki_shift;
      3'd5: shift = gain_kp_shift;
      default: shift = gain_kc_shift;
    endcase
  end

  assign shifted_product = 32'(product >>> shift);

  loop_engine_multiplier u_multiplier (
    .clk(clk),
    .multiplicand(multiplicand),
    .multiplier(multiplier),
    .product(product)
  );

  // rates
  assign rate_enable = (state == FILTER_ADD) || (state == RATE_ADD);

  clock_gate u_gate_rate (
    .clk(clk),
    .en(rate_enable),
    .test_en(test_en),
    .gclk(rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    if (state == FILTER_ADD) begin
      integrator_next <= integrator_base + integral_term;
      code_rate <= code_nominal + code_term;
    end
    if (state == RATE_ADD) begin
      carrier_partial <= integrator_next + proportional_term;
    end
  end

  // per-channel loop state, written once per update
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_integrator
    logic integrator_enable;
    logic integrator_clk;
    logic [31:0] integrator_value;
    logic open_value;

    assign integrator_enable = (state == RATE_ADD) && (channel == CHAN_BITS'(c));

    clock_gate u_gate_integrator (
      .clk(clk),
      .en(integrator_enable),
      .test_en(test_en),
      .gclk(integrator_clk)
    );

    always_ff @(posedge integrator_clk or negedge rst_n) begin
      if (!rst_n) begin
        open_value <= 1'b0;
      end else begin
        open_value <= open_loop;
      end
    end

    always_ff @(posedge integrator_clk) begin
      integrator_value <= integrator_next;
    end

    assign integrator[c] = integrator_value;
    assign previous_open[c] = open_value;
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      m_wdata <= 32'd0;
    end else if (state == MODEL_ADD) begin
      if (pll_on) begin
        m_wdata <= open_loop ? carrier_partial + open_rate : carrier_partial;
      end else begin
        m_wdata <= code_rate;
      end
    end else if (state == WRITE_CARRIER && m_gnt) begin
      m_wdata <= code_rate;
    end
  end

endmodule
