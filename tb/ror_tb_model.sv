`timescale 1ns / 1ps

module ror_tb_model
  import ror_tb_pkg::*;
(
  input  logic       clk_smp,
  input  logic       rst_smp_n,
  output logic [3:0] smp_i,
  output logic [3:0] smp_q
);

  localparam int MAX_CHANNELS = 13;
  localparam int CHIPS = 1023;

  // c/a codes, one bit per chip, bit 1 multiplies by -1
  bit code_table [1:32][0:CHIPS-1];

  // signal generator settings
  bit          vector_mode = 0;
  bit    [7:0] vector_data [int unsigned];
  int unsigned vector_count = 0;
  bit          signal_on [MAX_CHANNELS];
  int          signal_gain_i [MAX_CHANNELS];
  int          signal_gain_q [MAX_CHANNELS];
  int unsigned signal_prn [MAX_CHANNELS];
  bit   [31:0] signal_start [MAX_CHANNELS];
  bit   [31:0] signal_code_rate;
  bit   [31:0] fade_from [MAX_CHANNELS][2];
  bit   [31:0] fade_to [MAX_CHANNELS][2];

  // sample index as the design counts it, held while a capture runs
  int unsigned smp_edges = 0;
  bit   [31:0] smp_index = 0;
  bit          test_hold = 0;

  // clk_smp side of each channel
  bit          enabled [MAX_CHANNELS];
  int unsigned prn [MAX_CHANNELS];
  bit          start_armed [MAX_CHANNELS];
  bit   [31:0] start_index [MAX_CHANNELS];
  bit          running [MAX_CHANNELS];
  bit   [31:0] theta_cl [MAX_CHANNELS];
  bit   [31:0] theta_ol [MAX_CHANNELS];
  int unsigned chip [MAX_CHANNELS];
  bit   [31:0] fraction [MAX_CHANNELS];
  bit          boundary_seen [MAX_CHANNELS];
  bit          epoch_next [MAX_CHANNELS];
  bit          code_known [MAX_CHANNELS];
  int unsigned idle_epoch_starts [MAX_CHANNELS];
  bit   [31:0] rate_cl [MAX_CHANNELS];
  bit   [31:0] rate_code [MAX_CHANNELS];
  bit   [31:0] rate_ol [MAX_CHANNELS];
  bit   [31:0] pend_cl [MAX_CHANNELS];
  bit   [31:0] pend_code [MAX_CHANNELS];
  bit   [31:0] pend_ol [MAX_CHANNELS];
  bit          pend_cl_set [MAX_CHANNELS];
  bit          pend_code_set [MAX_CHANNELS];
  bit          pend_ol_set [MAX_CHANNELS];
  bit   [23:0] acc [MAX_CHANNELS][8];
  int unsigned dump_count [MAX_CHANNELS];
  int unsigned dump_serial [MAX_CHANNELS];
  bit   [31:0] capture_theta [MAX_CHANNELS];
  bit   [31:0] capture_rate [MAX_CHANNELS];
  bit   [31:0] last_epoch [MAX_CHANNELS];
  bit          load_armed [MAX_CHANNELS];
  bit   [31:0] load_at [MAX_CHANNELS];
  bit   [31:0] handover_step [MAX_CHANNELS];
  bit          handover_flag [MAX_CHANNELS];
  int unsigned load_switch [MAX_CHANNELS];

  // clk_core side, as far as the bench can predict it
  bit   [31:0] lock_ctrl [MAX_CHANNELS];
  bit   [31:0] power_min [MAX_CHANNELS];
  bit   [31:0] windows [MAX_CHANNELS];
  bit   [31:0] loop_ctrl [MAX_CHANNELS];
  bit   [31:0] carrier_shadow [MAX_CHANNELS];
  bit   [31:0] code_nominal [MAX_CHANNELS];
  bit   [31:0] integrator [MAX_CHANNELS];
  bit          open_loop [MAX_CHANNELS];
  bit          engine_open [MAX_CHANNELS];
  int unsigned fail_run [MAX_CHANNELS];
  int unsigned pass_run [MAX_CHANNELS];
  bit          have_previous [MAX_CHANNELS];
  int          previous_i [MAX_CHANNELS];
  int          previous_q [MAX_CHANNELS];
  bit          last_pass [MAX_CHANNELS];
  bit          lock_known [MAX_CHANNELS];
  longint      last_nbp [MAX_CHANNELS];
  longint      last_wbp [MAX_CHANNELS];
  bit          certain [MAX_CHANNELS];
  bit          closed_known [MAX_CHANNELS];

  // model evaluator halves: start, length, rate, step, step of step
  bit   [31:0] model_words [MAX_CHANNELS][2][4];
  bit          half_valid [MAX_CHANNELS][2];
  int          half_active [MAX_CHANNELS];
  bit   [31:0] active_words [MAX_CHANNELS][4];

  // results per dump, indexed by the 16-bit dump index
  bit   [31:0] dump_epoch [MAX_CHANNELS][65536];
  bit   [31:0] dump_record [MAX_CHANNELS][65536];
  bit   [23:0] dump_corr [MAX_CHANNELS][8];
  switch_t     switches [MAX_CHANNELS][int unsigned];
  int unsigned switch_count [MAX_CHANNELS];
  bit   [31:0] last_dump_index [MAX_CHANNELS];
  bit          previous_run [MAX_CHANNELS];
  bit   [31:0] previous_last [MAX_CHANNELS];
  bit   [31:0] open_shadow [MAX_CHANNELS];

  bit codes_built = 0;

  // g2 phase-selector taps of prn 1 to 32
  localparam int TAP_A [1:32] = '{2, 3, 4, 5, 1, 2, 1, 2, 3, 2, 3, 5, 6, 7, 8, 9,
                                 1, 2, 3, 4, 5, 6, 1, 4, 5, 6, 7, 8, 1, 2, 3, 4};
  localparam int TAP_B [1:32] = '{6, 7, 8, 9, 9, 10, 8, 9, 10, 3, 4, 6, 7, 8, 9, 10,
                                 4, 5, 6, 7, 8, 9, 3, 6, 7, 8, 9, 10, 6, 7, 8, 9};

  function automatic void build_codes();
    for (int p = 1; p <= 32; p++) begin
      bit [10:1] g1 = '1;
      bit [10:1] g2 = '1;
      for (int k = 0; k < CHIPS; k++) begin
        bit f1;
        bit f2;
        code_table[p][k] = g1[10] ^ g2[TAP_A[p]] ^ g2[TAP_B[p]];
        f1 = g1[3] ^ g1[10];
        f2 = g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10];
        g1 = {g1[9:1], f1};
        g2 = {g2[9:1], f2};
      end
    end
    codes_built = 1;
  endfunction

  initial begin
    if (!codes_built)
      build_codes();
    for (int c = 0; c < MAX_CHANNELS; c++) begin
      reset_core(c);
      half_active[c] = -1;
      certain[c] = 1;
      signal_on[c] = 0;
      signal_gain_i[c] = 1;
      signal_gain_q[c] = 0;
      lock_known[c] = 1;
      enabled[c] = 0;
      start_armed[c] = 0;
      running[c] = 0;
      epoch_next[c] = 0;
      code_known[c] = 0;
      idle_epoch_starts[c] = 0;
      load_armed[c] = 0;
      handover_flag[c] = 0;
      pend_cl_set[c] = 0;
      pend_code_set[c] = 0;
      pend_ol_set[c] = 0;
      dump_count[c] = 0;
      dump_serial[c] = 0;
      switch_count[c] = 0;
      last_epoch[c] = 0;
      last_dump_index[c] = 0;
      previous_run[c] = 0;
      open_shadow[c] = 0;
      for (int h = 0; h < 2; h++) begin
        fade_from[c][h] = 0;
        fade_to[c][h] = 0;
        half_valid[c][h] = 0;
      end
    end
    signal_code_rate = 32'h4000_0000;
  end

  // the first ten chips of prn 1 are 1100100000
  function automatic bit codes_ok();
    bit [9:0] first;
    if (!codes_built)
      build_codes();
    for (int k = 0; k < 10; k++)
      first[9 - k] = code_table[1][k];
    return first == 10'b1100100000;
  endfunction

  function automatic void reset_core(int c);
    lock_ctrl[c] = 32'h0002_0505;
    power_min[c] = 0;
    windows[c] = 32'h8080;
    loop_ctrl[c] = 0;
    carrier_shadow[c] = 0;
    code_nominal[c] = 0;
    open_loop[c] = 0;
    engine_open[c] = 0;
    fail_run[c] = 0;
    pass_run[c] = 0;
    have_previous[c] = 0;
    last_pass[c] = 0;
    closed_known[c] = 1;
    lock_known[c] = 0;
  endfunction

  // signal

  function automatic int signal_chip(int c, bit [31:0] n);
    bit [63:0] phase = 64'(n - signal_start[c]) * 64'(signal_code_rate);
    int unsigned k = int'((phase >> 32) % CHIPS);
    return code_table[signal_prn[c]][k] ? -1 : 1;
  endfunction

  function automatic bit faded(int c, bit [31:0] n);
    for (int k = 0; k < 2; k++)
      if (n >= fade_from[c][k] && n < fade_to[c][k])
        return 1;
    return 0;
  endfunction

  function automatic bit [7:0] make_sample(bit [31:0] n);
    int i = 0;
    int q = 0;
    if (vector_mode)
      return (n < vector_count && vector_data.exists(n)) ? vector_data[n] : 8'h00;
    for (int c = 0; c < MAX_CHANNELS; c++) begin
      if (signal_on[c] && !faded(c, n)) begin
        int x = signal_chip(c, n);
        i += signal_gain_i[c] * x;
        q += signal_gain_q[c] * x;
      end
    end
    if (i > 7) i = 7;
    if (i < -8) i = -8;
    if (q > 7) q = 7;
    if (q < -8) q = -8;
    return {4'(i), 4'(q)};
  endfunction

  // sample index 0 is captured at the third rising edge after rst_smp_n rises
  always @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n)
      smp_edges <= 0;
    else if (!test_hold)
      smp_edges <= smp_edges + 1;
  end

  bit in_reset = 0;

  // bench writes made during the reset survive it, so clear only on its assertion
  always @(negedge clk_smp) begin
    if (rst_smp_n)
      in_reset = 0;
    if (!rst_smp_n && !in_reset) begin
      in_reset = 1;
      for (int c = 0; c < MAX_CHANNELS; c++) begin
        running[c] = 0;
        start_armed[c] = 0;
        load_armed[c] = 0;
        handover_flag[c] = 0;
        previous_run[c] = 0;
        epoch_next[c] = 0;
        code_known[c] = 0;
        lock_known[c] = 0;
      end
    end
    if (!test_hold)
      {smp_i, smp_q} <= next_sample();
  end

  function automatic bit [7:0] next_sample();
    bit [7:0] sample;
    if (!rst_smp_n || smp_edges < 2)
      return {4'(smp_edges * 3), 4'(smp_edges * 5)};
    smp_index = smp_edges - 2;
    sample = make_sample(smp_index);
    for (int c = 0; c < MAX_CHANNELS; c++)
      channel_sample(c, smp_index, 32'(signed'(sample[7:4])), 32'(signed'(sample[3:0])));
    return sample;
  endfunction

  // The first capture pulse takes the sample driven before the hold, and the second takes the same
  // pins again because nothing is driven while held. Call it with clk_smp low.
  task automatic resume(int unsigned pulses);
    bit [31:0] held_i = 32'(signed'(smp_i));
    bit [31:0] held_q = 32'(signed'(smp_q));
    for (int unsigned k = 1; k < pulses; k++)
      for (int c = 0; c < MAX_CHANNELS; c++)
        channel_sample(c, smp_edges - 2 + k, held_i, held_q);
    smp_edges += pulses;
    test_hold = 0;
    {smp_i, smp_q} = next_sample();
  endtask

  // clk_smp side of one channel

  localparam int COS_TABLE [8] = '{2, 1, -1, -2, -2, -1, 1, 2};
  localparam int SIN_TABLE [8] = '{1, 2, 2, 1, -1, -2, -2, -1};

  function automatic void apply_pending(int c);
    if (pend_cl_set[c]) rate_cl[c] = pend_cl[c];
    if (pend_code_set[c]) rate_code[c] = pend_code[c];
    if (pend_ol_set[c]) rate_ol[c] = pend_ol[c];
    pend_cl_set[c] = 0;
    pend_code_set[c] = 0;
    pend_ol_set[c] = 0;
  endfunction

  function automatic void channel_sample(int c, bit [31:0] n, int i, int q);
    int sign_e;
    int sign_p;
    int sign_l;
    int bi;
    int bq;
    bit [2:0] p;
    bit early;
    bit late;
    bit this_chip;

    // a restart at the epoch sample still dumps the integration that ended before it
    if (start_armed[c] && n == start_index[c]) begin
      if (running[c] && epoch_next[c])
        channel_epoch(c, n);
      if (!running[c] && code_known[c] && epoch_next[c])
        idle_epoch_starts[c]++;
      previous_run[c] = running[c] && dump_count[c] > 0;
      previous_last[c] = last_dump_index[c];
      start_armed[c] = 0;
      running[c] = 1;
      theta_cl[c] = 0;
      theta_ol[c] = 0;
      chip[c] = 0;
      fraction[c] = 0;
      code_known[c] = 1;
      boundary_seen[c] = 0;
      epoch_next[c] = 0;
      dump_count[c] = 0;
      for (int k = 0; k < 8; k++)
        acc[c][k] = 0;
      apply_pending(c);
      capture_theta[c] = 0;
      capture_rate[c] = rate_cl[c];
      core_start(c);

      // the start counts as an epoch for a switch that still waits for its load
      if (load_armed[c])
        load_at[c] = n + 32;
    end

    // the code NCO of an idle channel runs on, and only its epoch at a start is looked at
    if (!running[c]) begin
      if (enabled[c] && code_known[c]) begin
        epoch_next[c] = 0;
        code_step(c);
      end
      return;
    end

    if (load_armed[c] && n == load_at[c]) begin
      bit [31:0] loaded = capture_theta[c] + 32 * capture_rate[c];
      switch_t s = switches[c][load_switch[c]];
      load_armed[c] = 0;
      handover_flag[c] = 1;
      handover_step[c] = loaded - theta_ol[c];
      theta_ol[c] = loaded;
      s.epoch = n - 32;
      s.loaded = loaded;
      s.step = handover_step[c];
      switches[c][load_switch[c]] = s;
    end

    if (epoch_next[c])
      channel_epoch(c, n);

    this_chip = code_table[prn[c]][chip[c]];
    if (fraction[c][31]) begin
      early = code_table[prn[c]][(chip[c] + 1) % CHIPS];
      late = this_chip;
    end else begin
      early = this_chip;
      late = boundary_seen[c] ? code_table[prn[c]][(chip[c] + CHIPS - 1) % CHIPS] : 1'b0;
    end
    sign_e = early ? -1 : 1;
    sign_p = this_chip ? -1 : 1;
    sign_l = late ? -1 : 1;

    p = theta_cl[c][31:29];
    bi = i * COS_TABLE[p] + q * SIN_TABLE[p];
    bq = q * COS_TABLE[p] - i * SIN_TABLE[p];
    acc[c][0] += 24'(sign_e * bi);
    acc[c][1] += 24'(sign_e * bq);
    acc[c][2] += 24'(sign_p * bi);
    acc[c][3] += 24'(sign_p * bq);
    acc[c][4] += 24'(sign_l * bi);
    acc[c][5] += 24'(sign_l * bq);

    p = theta_ol[c][31:29];
    bi = i * COS_TABLE[p] + q * SIN_TABLE[p];
    bq = q * COS_TABLE[p] - i * SIN_TABLE[p];
    acc[c][6] += 24'(sign_p * bi);
    acc[c][7] += 24'(sign_p * bq);

    theta_cl[c] += rate_cl[c];
    theta_ol[c] += rate_ol[c];
    code_step(c);
  endfunction

  function automatic void code_step(int c);
    bit [32:0] sum = {1'b0, fraction[c]} + {1'b0, rate_code[c]};
    fraction[c] = sum[31:0];
    if (sum[32]) begin
      boundary_seen[c] = 1;
      if (chip[c] == CHIPS - 1) begin
        chip[c] = 0;
        epoch_next[c] = 1;
      end else begin
        chip[c] = chip[c] + 1;
      end
    end
  endfunction

  // rates written after the last dump arrived take effect at this epoch
  function automatic void channel_epoch(int c, bit [31:0] n);
    epoch_next[c] = 0;
    apply_pending(c);
    capture_theta[c] = theta_cl[c];
    capture_rate[c] = rate_cl[c];
    last_epoch[c] = n;
    channel_dump(c, n);
  endfunction

  // dump of integration d at epoch sample n
  function automatic void channel_dump(int c, bit [31:0] n);
    int unsigned d = dump_count[c] & 16'hFFFF;
    if (handover_flag[c]) begin
      switch_t s = switches[c][load_switch[c]];
      s.entry = 16'(d);
      switches[c][load_switch[c]] = s;
      handover_flag[c] = 0;
    end
    for (int k = 0; k < 8; k++)
      dump_corr[c][k] = acc[c][k];
    dump_epoch[c][d] = n;
    dump_record[c][d] = {round_record(acc[c][6]), round_record(acc[c][7])};
    last_dump_index[c] = d;
    for (int k = 0; k < 8; k++)
      acc[c][k] = 0;
    dump_serial[c]++;
    core_dump(c, d, n);
    dump_count[c]++;
  endfunction

  function automatic bit [15:0] round_record(bit [23:0] value);
    int v = int'(signed'(value));
    int r = (v >= 0) ? ((v + 128) >>> 8) : -((-v + 128) >>> 8);
    if (r > 32767) r = 32767;
    if (r < -32764) r = -32764;
    return 16'(r);
  endfunction

  function automatic int round_lock(bit [23:0] value);
    int v = int'(signed'(value));
    int r = (v >= 0) ? ((v + 128) >>> 8) : -((-v + 128) >>> 8);
    if (r > 32767) r = 32767;
    if (r < -32767) r = -32767;
    return r;
  endfunction

  // clk_core side: lock detector, handover command, evaluator and engine

  function automatic void core_start(int c);
    have_previous[c] = 0;
  endfunction

  function automatic void core_dump(int c, int unsigned d, bit [31:0] n);
    int i16 = round_lock(dump_corr[c][2]);
    int q16 = round_lock(dump_corr[c][3]);
    longint pw = longint'(i16) * i16 + longint'(q16) * q16;
    longint dd = longint'(i16) * i16 - longint'(q16) * q16;
    bit pass = 0;
    int unsigned loss_count = lock_ctrl[c][7:0];
    int unsigned reacq_count = lock_ctrl[c][15:8];
    int unsigned shift = lock_ctrl[c][19:16];
    bit forced_fail = signed'(power_min[c]) > 32'sd1_000_000_000;

    // the first dump after a start sees a previous dump of zero
    last_nbp[c] = pw;
    last_wbp[c] = pw;
    if (have_previous[c]) begin
      longint si = i16 + previous_i[c];
      longint sq = q16 + previous_q[c];
      longint pp = longint'(previous_i[c]) * previous_i[c] + longint'(previous_q[c]) * previous_q[c];
      last_nbp[c] = si * si + sq * sq;
      last_wbp[c] = pw + pp;
      pass = (last_nbp[c] - last_wbp[c] >= longint'(signed'(power_min[c]))) && (dd >= (pw >>> shift));
    end
    if (!closed_known[c] && !forced_fail)
      certain[c] = 0;
    if (forced_fail)
      pass = 0;
    have_previous[c] = 1;
    previous_i[c] = i16;
    previous_q[c] = q16;
    last_pass[c] = pass;

    if (pass) begin
      pass_run[c] = (pass_run[c] < 255) ? pass_run[c] + 1 : 255;
      fail_run[c] = 0;
    end else begin
      fail_run[c] = (fail_run[c] < 255) ? fail_run[c] + 1 : 255;
      pass_run[c] = 0;
    end

    if (!open_loop[c] && fail_run[c] >= loss_count) begin
      switch_t s;
      if (!closed_known[c])
        certain[c] = 0;
      open_loop[c] = 1;
      fail_run[c] = 0;
      pass_run[c] = 0;
      load_armed[c] = 1;
      load_at[c] = n + 32;
      load_switch[c] = switch_count[c];
      s.to_open = 1;
      s.dump = d;
      s.epoch = n;
      s.loaded = capture_theta[c] + 32 * capture_rate[c];
      s.step = 0;
      s.entry = 16'(d + 1);
      switches[c][switch_count[c]++] = s;
    end else if (open_loop[c] && pass_run[c] >= reacq_count) begin
      switch_t s;
      open_loop[c] = 0;
      fail_run[c] = 0;
      pass_run[c] = 0;
      s.to_open = 0;
      s.dump = d;
      s.epoch = n;
      s.loaded = 0;
      s.step = 0;
      s.entry = 16'(d + 1);
      switches[c][switch_count[c]++] = s;
    end

    evaluate_model(c, d);
    engine_update(c, d);
  endfunction

  function automatic void evaluate_model(int c, int unsigned d);
    int unsigned target = d + 2;
    if (half_active[c] < 0) begin
      for (int h = 0; h < 2; h++) begin
        if (half_active[c] < 0 && half_valid[c][h]) begin
          half_active[c] = h;
          active_words[c] = model_words[c][h];
        end
      end
    end
    if (half_active[c] < 0)
      return;
    if (target == active_words[c][0][15:0] + active_words[c][0][31:16]) begin
      int other = 1 - half_active[c];
      if (half_valid[c][other]) begin
        half_valid[c][half_active[c]] = 0;
        half_active[c] = other;
        active_words[c] = model_words[c][other];
      end
    end
    begin
      int unsigned s = active_words[c][0][15:0];
      int unsigned length = active_words[c][0][31:16];
      if (target >= s && target < s + length) begin
        bit [31:0] k = target - s;
        bit [31:0] rate = active_words[c][1] + k * active_words[c][2] + ((k * (k - 1)) >> 1) * active_words[c][3];
        pend_ol[c] = rate;
        pend_ol_set[c] = 1;
        open_shadow[c] = rate;
      end
    end
  endfunction

  // with zero gains the loop engine writes back known values
  function automatic void engine_update(int c, int unsigned d);
    if (loop_ctrl[c][0]) begin
      // a loss declared by the first dump after a start clears the integrator instead of loading it
      if (open_loop[c] && !engine_open[c])
        integrator[c] = 0;
      else if (d == 0)
        integrator[c] = carrier_shadow[c];
      if (open_loop[c]) begin
        closed_known[c] = 0;
      end else begin
        pend_cl[c] = integrator[c];
        pend_cl_set[c] = 1;
        carrier_shadow[c] = integrator[c];
      end
    end
    if (loop_ctrl[c][1]) begin
      pend_code[c] = code_nominal[c];
      pend_code_set[c] = 1;
    end
    engine_open[c] = open_loop[c];
  endfunction

  // bench writes that reach the channel

  function automatic void channel_write(int c, int unsigned word, bit [31:0] value);
    case (word)
      'h00: begin
        enabled[c] = value[0];
        prn[c] = (value[12:8] == 0) ? 32 : value[12:8];
        if (!value[0]) begin
          channel_stop(c);
          code_known[c] = 0;
        end
      end
      'h01: start_index[c] = value;

      // with both bits the stop ends the run and the start is armed for START_INDEX
      'h02: begin
        if (value[1])
          channel_stop(c);
        if (value[0] && enabled[c])
          start_armed[c] = 1;
      end
      'h03: begin
        pend_cl[c] = value;
        pend_cl_set[c] = 1;
        carrier_shadow[c] = value;
      end
      'h04: begin
        pend_code[c] = value;
        pend_code_set[c] = 1;
      end
      'h05: begin
        open_shadow[c] = value;
        pend_ol[c] = value;
        pend_ol_set[c] = 1;
      end
      'h06: code_nominal[c] = value;
      'h07: loop_ctrl[c] = value;
      'h08: lock_ctrl[c] = value;
      'h09: power_min[c] = value;
      'h0A: windows[c] = value;
      default: ;
    endcase
  endfunction

  // a switch that waits for its load is dropped, a handover flag already set is kept
  function automatic void channel_stop(int c);
    running[c] = 0;
    start_armed[c] = 0;
    load_armed[c] = 0;
  endfunction

  // records of the run before a restart may still be on their way after it
  function automatic bit dump_done(int c, bit [15:0] index);
    if (dump_count[c] > 0)
      return int'(index) <= int'(last_dump_index[c]);
    return previous_run[c] && int'(index) <= int'(previous_last[c]);
  endfunction

  function automatic bit [31:0] nbp_register(int c);
    return (last_nbp[c] > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : 32'(last_nbp[c]);
  endfunction

  function automatic bit [31:0] lock_status(int c);
    return {15'b0, last_pass[c], 8'(pass_run[c]), 8'(fail_run[c])};
  endfunction

  function automatic int unsigned pre_window(int c);
    return windows[c][7:0];
  endfunction

  // sample index of the next epoch of a running channel at its present code rate
  function automatic bit [31:0] epoch_ahead(int c);
    bit [63:0] left = 64'(CHIPS - 1 - chip[c]) * 64'h1_0000_0000 + (64'h1_0000_0000 - fraction[c]);
    if (epoch_next[c])
      return smp_index + 1;
    return smp_index + 1 + 32'((left + rate_code[c] - 1) / rate_code[c]);
  endfunction

  function automatic int unsigned samples_to_epoch(int c);
    bit [63:0] left = 64'(CHIPS - 1 - chip[c]) * 64'h1_0000_0000 + (64'h1_0000_0000 - fraction[c]);
    if (!running[c] || rate_code[c] == 0)
      return 32'hFFFF_FFFF;
    return int'(left / rate_code[c]);
  endfunction

endmodule
