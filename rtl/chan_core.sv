module chan_core (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_rst,
  input  logic test_en,
  input  logic [3:0] chan_id,
  input  logic cmd_valid,
  input  logic cmd_write,
  input  logic [3:0] cmd_chan,
  input  logic [5:0] cmd_addr,
  input  logic [31:0] cmd_wdata,
  output logic rsp_valid,
  output logic [31:0] rsp_data,
  input  logic dump_strobe,
  input  ror_pkg::dump_t dump_data,
  output logic wr_valid,
  output logic [2:0] wr_id,
  output logic [31:0] wr_value,
  input  logic wr_ready,
  input  logic wr_dropped,
  output logic switch_cmd,
  output logic dump_event,
  output logic ring_ready
);

  import ror_pkg::*;

  logic command_valid;
  logic command_write;
  logic [3:0] command_chan;
  logic [5:0] command_addr;
  logic [31:0] command_data;
  logic selected;
  logic write_hit;
  logic read_hit;
  logic pop_request;
  logic dump_ack;

  logic read_valid_1;
  logic [5:0] read_addr_1;
  logic read_valid_2;
  logic [31:0] read_data_2;
  logic [31:0] read_value;

  logic enable;
  logic [4:0] prn;
  logic [31:0] start_index;
  logic [31:0] carrier_rate;
  logic [31:0] code_rate;
  logic [31:0] open_rate;
  logic [31:0] code_nominal;
  logic [1:0] loop_ctrl;
  logic [7:0] loss_count;
  logic [7:0] reacq_count;
  logic [3:0] pli_shift;
  logic [31:0] power_min;
  logic [7:0] pre_window;
  logic [7:0] post_window;

  logic dump_loaded;
  logic first;
  logic unacknowledged;
  logic [7:0] overruns;
  logic [15:0] dump_index;
  logic [31:0] epoch_index;
  logic [7:0] overflows;
  logic [23:0] early_i;
  logic [23:0] early_q;
  logic [23:0] prompt_i;
  logic [23:0] prompt_q;
  logic [23:0] late_i;
  logic [23:0] late_q;
  logic [23:0] open_i;
  logic [23:0] open_q;
  logic handover;
  logic [31:0] handover_index;
  logic [31:0] handover_phase;
  logic [31:0] handover_step;

  logic open_loop;
  logic [7:0] fail_run;
  logic [7:0] pass_run;
  logic passed;
  logic [31:0] nbp;
  logic [31:0] wbp;
  logic loss;
  logic reacq;

  logic pop_valid;
  logic [31:0] pop_data;
  logic [1:0] ring_mode;
  logic [8:0] ring_words;
  logic [15:0] drops;
  logic sram_cs;
  logic sram_we;
  logic [7:0] sram_addr;
  logic [31:0] sram_wdata;
  logic [31:0] sram_rdata;

  // command input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    command_write <= cmd_write;
    command_chan <= cmd_chan;
    command_addr <= cmd_addr;
    command_data <= cmd_wdata;
  end

  // decode
  assign selected = command_valid && (command_chan == chan_id);
  assign write_hit = selected && command_write;
  assign read_hit = selected && !command_write;
  assign pop_request = read_hit && (command_addr == REG_RING_POP);
  assign dump_ack = write_hit && (command_addr == REG_DUMP_ACK);

  // registers and write crossing sender
  chan_core_regs u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .peer_rst(peer_rst),
    .test_en(test_en),
    .write(write_hit),
    .addr(command_addr),
    .wdata(command_data),
    .enable(enable),
    .prn(prn),
    .start_index(start_index),
    .carrier_rate(carrier_rate),
    .code_rate(code_rate),
    .open_rate(open_rate),
    .code_nominal(code_nominal),
    .loop_ctrl(loop_ctrl),
    .loss_count(loss_count),
    .reacq_count(reacq_count),
    .pli_shift(pli_shift),
    .power_min(power_min),
    .pre_window(pre_window),
    .post_window(post_window),
    .wr_valid(wr_valid),
    .wr_id(wr_id),
    .wr_value(wr_value),
    .wr_ready(wr_ready),
    .wr_dropped(wr_dropped)
  );

  // dump registers
  chan_core_dump u_dump (
    .clk(clk),
    .rst_n(rst_n),
    .peer_rst(peer_rst),
    .test_en(test_en),
    .dump_strobe(dump_strobe),
    .dump_data(dump_data),
    .dump_ack(dump_ack),
    .dump_loaded(dump_loaded),
    .first(first),
    .unacknowledged(unacknowledged),
    .overruns(overruns),
    .dump_index(dump_index),
    .epoch_index(epoch_index),
    .overflows(overflows),
    .early_i(early_i),
    .early_q(early_q),
    .prompt_i(prompt_i),
    .prompt_q(prompt_q),
    .late_i(late_i),
    .late_q(late_q),
    .open_i(open_i),
    .open_q(open_q),
    .handover(handover),
    .handover_index(handover_index),
    .handover_phase(handover_phase),
    .handover_step(handover_step)
  );

  // lock detector
  chan_core_lock u_lock (
    .clk(clk),
    .rst_n(rst_n),
    .peer_rst(peer_rst),
    .test_en(test_en),
    .dump_loaded(dump_loaded),
    .first(first),
    .prompt_i(prompt_i),
    .prompt_q(prompt_q),
    .loss_count(loss_count),
    .reacq_count(reacq_count),
    .pli_shift(pli_shift),
    .power_min(power_min),
    .open_loop(open_loop),
    .fail_run(fail_run),
    .pass_run(pass_run),
    .passed(passed),
    .nbp(nbp),
    .wbp(wbp),
    .switch_cmd(switch_cmd),
    .loss(loss),
    .reacq(reacq),
    .dump_event(dump_event)
  );

  // ring control
  chan_core_ring u_ring_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .dump_loaded(dump_loaded),
    .first(first),
    .open_loop(open_loop),
    .open_i(open_i),
    .open_q(open_q),
    .dump_index(dump_index),
    .epoch_index(epoch_index),
    .handover(handover),
    .handover_index(handover_index),
    .handover_phase(handover_phase),
    .handover_step(handover_step),
    .loss(loss),
    .reacq(reacq),
    .pre_window(pre_window),
    .post_window(post_window),
    .pop_request(pop_request),
    .pop_valid(pop_valid),
    .pop_data(pop_data),
    .mode(ring_mode),
    .words(ring_words),
    .drops(drops),
    .ring_ready(ring_ready),
    .sram_cs(sram_cs),
    .sram_we(sram_we),
    .sram_addr(sram_addr),
    .sram_wdata(sram_wdata),
    .sram_rdata(sram_rdata)
  );

  sram_256x32 u_ring (
    .clk(clk),
    .cs(sram_cs),
    .we(sram_we),
    .addr(sram_addr),
    .wdata(sram_wdata),
    .rdata(sram_rdata)
  );

  // register read
  always_comb begin
    case (read_addr_1)
      REG_CTRL: read_value = {19'd0, prn, 7'd0, enable};
      REG_START_INDEX: read_value = start_index;
      REG_CARRIER_RATE: read_value = carrier_rate;
      REG_CODE_RATE: read_value = code_rate;
      REG_OPEN_RATE: read_value = open_rate;
      REG_CODE_NOMINAL: read_value = code_nominal;
      REG_LOOP_CTRL: read_value = {30'd0, loop_ctrl};
      REG_LOCK_CTRL: read_value = {12'd0, pli_shift, reacq_count, loss_count};
      REG_POWER_MIN: read_value = power_min;
      REG_WINDOWS: read_value = {16'd0, post_window, pre_window};
      REG_STATUS: read_value = {11'd0, first, unacknowledged, ring_mode, open_loop, dump_index};
      REG_EARLY_I: read_value = {{8{early_i[23]}}, early_i};
      REG_EARLY_Q: read_value = {{8{early_q[23]}}, early_q};
      REG_PROMPT_I: read_value = {{8{prompt_i[23]}}, prompt_i};
      REG_PROMPT_Q: read_value = {{8{prompt_q[23]}}, prompt_q};
      REG_LATE_I: read_value = {{8{late_i[23]}}, late_i};
      REG_LATE_Q: read_value = {{8{late_q[23]}}, late_q};
      REG_OPEN_I: read_value = {{8{open_i[23]}}, open_i};
      REG_OPEN_Q: read_value = {{8{open_q[23]}}, open_q};
      REG_EPOCH_INDEX: read_value = epoch_index;
      REG_COUNTS: read_value = {overflows, overruns, drops};
      REG_NBP: read_value = nbp;
      REG_WBP: read_value = wbp;
      REG_LOCK_STATUS: read_value = {15'd0, passed, pass_run, fail_run};
      REG_HANDOVER_INDEX: read_value = handover_index;
      REG_HANDOVER_PHASE: read_value = handover_phase;
      REG_HANDOVER_STEP: read_value = handover_step;
      REG_RING_STATUS: read_value = {21'd0, ring_mode, ring_words};
      default: read_value = 32'd0;
    endcase
  end

  // read pipeline, response registered at the third edge after the command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_data <= 32'd0;
    end else begin
      read_valid_1 <= read_hit;
      read_valid_2 <= read_valid_1;
      rsp_valid <= read_valid_2;
      if (read_valid_2) begin
        rsp_data <= pop_valid ? pop_data : read_data_2;
      end else begin
        rsp_data <= 32'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_addr_1 <= command_addr;
    read_data_2 <= read_value;
  end

endmodule
