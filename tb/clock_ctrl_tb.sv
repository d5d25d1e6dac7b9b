`timescale 1ns / 1fs

module clock_ctrl_tb;

  localparam int PHASES = 500;
  localparam int RISE_STRIDE = 263;
  localparam int SHIFT_CYCLES = 3;
  localparam real SMP_PERIOD = 12.218;
  localparam real CORE_PERIOD = 9.433;
  localparam real SCAN_PERIOD = 40.0;
  localparam real CAPTURE_HOLD = 150.0;
  localparam real TOLERANCE = 0.001;
  localparam real RESET_TIME = 50.0;

  logic clk_smp = 1'b0;
  logic clk_core = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b1;
  logic smp_out;
  logic core_out;

  real period [2] = '{SMP_PERIOD, CORE_PERIOD};
  string clock_name [2] = '{"clk_smp", "clk_core"};
  real last_edge [2] = '{0.0, 0.0};
  real shortest [2] = '{1.0e9, 1.0e9};
  int pulses [2] = '{0, 0};
  int good [2] = '{0, 0};
  int runts [2] = '{0, 0};
  int unknowns [2] = '{0, 0};
  int captures = 0;
  bit checking = 1'b0;
  bit in_capture = 1'b0;

  always #(SMP_PERIOD / 2.0) clk_smp = ~clk_smp;
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  clock_ctrl u_smp (
    .clk_func(clk_smp),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_out(smp_out)
  );

  clock_ctrl u_core (
    .clk_func(clk_core),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_out(core_out)
  );

  // every phase of the tree clock, and the capture pulses
  function automatic void phase_end(int index, logic level);
    real width;
    width = $realtime - last_edge[index];
    last_edge[index] = $realtime;
    if (!checking) begin
      return;
    end
    if ($isunknown(level)) begin
      unknowns[index]++;
      $display("%.3f ns, %s: unknown level after a phase of %.3f ns", $realtime, clock_name[index], width);
      return;
    end
    if (width < shortest[index]) begin
      shortest[index] = width;
    end
    if (width < period[index] / 2.0 - TOLERANCE) begin
      runts[index]++;
      if (level) begin
        $display("%.3f ns, %s: low phase of %.3f ns", $realtime, clock_name[index], width);
      end else begin
        $display("%.3f ns, %s: high phase of %.3f ns", $realtime, clock_name[index], width);
      end
    end
    if (in_capture && !level && width > period[index] / 2.0 + TOLERANCE) begin
      runts[index]++;
      $display("%.3f ns, %s: capture pulse of %.3f ns", $realtime, clock_name[index], width);
    end
    if (in_capture && level) begin
      pulses[index]++;
    end
  endfunction

  always @(smp_out) phase_end(0, smp_out);
  always @(core_out) phase_end(1, core_out);

  // delay from time t to the given phase after a rising edge of a functional clock
  function automatic real delay_to_phase(real t, real clock_period, real phase);
    real now_phase;
    real delay;
    now_phase = t - clock_period / 2.0;
    now_phase = now_phase - clock_period * $floor(now_phase / clock_period);
    delay = phase - now_phase;
    if (delay < 0.0) begin
      delay = delay + clock_period;
    end
    return delay;
  endfunction

  task automatic wait_until(real t);
    if (t > $realtime) begin
      #(t - $realtime);
    end
  endtask

  task automatic shift(int cycles);
    repeat (cycles) begin
      #(SCAN_PERIOD / 2.0) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
    end
  endtask

  // scan_en falls and rises in low phases of scan_clk, at the chosen phases of one functional clock
  task automatic capture(bit held_low, int target, int step);
    real target_period;
    real start;
    real fall_at;
    real low_start;
    real rise_at;
    int scan_cycles;

    target_period = period[target];
    start = $realtime;
    fall_at = start + 1.0 + delay_to_phase(start + 1.0, target_period, step * target_period / PHASES);
    scan_cycles = $rtoi($ceil((fall_at + CAPTURE_HOLD - start) / SCAN_PERIOD));
    low_start = start + scan_cycles * SCAN_PERIOD;
    rise_at = low_start + 1.0 + delay_to_phase(low_start + 1.0, target_period,
                                               ((step * RISE_STRIDE) % PHASES) * target_period / PHASES);

    fork
      begin
        wait_until(fall_at);
        pulses = '{0, 0};
        in_capture = 1'b1;
        scan_en = 1'b0;
        wait_until(rise_at);
        in_capture = 1'b0;
        scan_en = 1'b1;
      end
      begin
        if (held_low) begin
          wait_until(low_start);
        end else begin
          shift(scan_cycles);
        end
      end
    join

    captures++;
    for (int index = 0; index < 2; index++) begin
      if (pulses[index] == 2) begin
        good[index]++;
      end else begin
        $display("%.3f ns, %s: %0d pulses in capture %0d", $realtime, clock_name[index], pulses[index], captures);
      end
    end

    wait_until(low_start + SCAN_PERIOD / 2.0);
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
    shift(SHIFT_CYCLES - 1);
  endtask

  initial begin
    int failures;

    // test_mode low is the controller's only reset. Hold it over a few
    // functional edges, or a four-state simulator keeps the pulse enable unknown.
    wait_until(RESET_TIME);
    test_mode = 1'b1;
    shift(SHIFT_CYCLES);
    checking = 1'b1;

    for (int held_low = 0; held_low < 2; held_low++) begin
      for (int target = 0; target < 2; target++) begin
        for (int step = 0; step < PHASES; step++) begin
          capture(held_low[0], target, step);
        end
      end
    end

    failures = runts[0] + runts[1] + unknowns[0] + unknowns[1] + (captures - good[0]) + (captures - good[1]);
    $display("clock_ctrl sweep: %0d captures, %0d phases per clock, scan_clk running and held low; two full pulses: clk_smp %0d, clk_core %0d; shortest phase: clk_smp %.3f ns, clk_core %.3f ns; %0d failures",
             captures, PHASES, good[0], good[1], shortest[0], shortest[1], failures);
    if (failures != 0) begin
      $fatal(1, "clock_ctrl sweep FAILED");
    end
    $display("clock_ctrl sweep PASSED");
    $finish;
  end

endmodule
