--- a/tb/ror_tb.sv
+++ b/tb/ror_tb.sv
@@ -35,6 +35,7 @@
   localparam int HANDOVER_PHASE = 'h1F;
   localparam int HANDOVER_STEP = 'h20;
   localparam int RING_STATUS = 'h21;
+  localparam int RING_POP = 'h30;
 
   // global registers
   localparam bit [15:0] G_ID = 16'h0000;
@@ -424,6 +425,15 @@
 
   bit   [31:0] record_words [$];
 
+  // Channels 0 and 1 of the ring_pop run get the same samples, settings and start, so their rings
+  // and records are the same word for word. Only channel 0 is read, and channel 1 gives its stream
+  // as it is without the reads, in the same run and with no model of the ring's timing.
+  localparam int POP_CHANNEL = 0;
+  localparam int TWIN_CHANNEL = 1;
+
+  bit          twin_capture = 0;
+  bit   [31:0] twin_words [2][$];
+
   // channels of the closed-loop records, in stream order, while order_on is set
   bit          order_on = 0;
   int          record_order [$];
@@ -485,6 +495,9 @@
       fail($sformatf("record header 0x%08h names channel %0d", header, c));
       return;
     end
+    if (twin_capture && (c == POP_CHANNEL || c == TWIN_CHANNEL))
+      foreach (record_words[k])
+        twin_words[c].push_back((k == 0) ? {4'h0, record_words[k][27:0]} : record_words[k]);
     if (c == trace_channel)
       $display("bench: channel %0d record 0x%08h 0x%08h at %0d us", c, header, record_words[1], $time / 1000);
     if (vector_compare) begin
@@ -1604,6 +1617,223 @@
       check_all_switches_streamed(c);
   endtask
 
+  // AXI reads of RING_POP while words wait in the rings
+
+  localparam int POP_PRE_WINDOW = 13;
+
+  function automatic bit [31:0] ring_status(int mode, int unsigned words);
+    return {21'd0, 2'(mode), 9'(words)};
+  endfunction
+
+  task automatic ring_pop_check(string where, bit [31:0] wanted);
+    bit [31:0] status_before;
+    bit [31:0] status_after;
+    bit [31:0] data;
+    chan_read(POP_CHANNEL, RING_STATUS, status_before);
+    reg_read(chan_addr(POP_CHANNEL, RING_POP), data);
+    chan_read(POP_CHANNEL, RING_STATUS, status_after);
+    note($sformatf("ring_pop: %s, RING_STATUS 0x%03h, RING_POP read 0x%08h, then RING_STATUS 0x%03h",
+                   where, status_before, data, status_after));
+    expect_equal({"ring_pop: RING_STATUS ", where}, status_before, wanted);
+    expect_equal({"ring_pop: RING_POP read ", where}, data, 0);
+    expect_equal({"ring_pop: RING_STATUS after the read ", where}, status_after, status_before);
+  endtask
+
+  // Lets stream words through two at a time until the recorder starts a burst, then waits until
+  // the level holds still. The burst leaves the level too high for another one.
+  task automatic release_burst();
+    bit [31:0] level;
+    bit [31:0] seen;
+    int unsigned released = 0;
+    reg_read(G_REC_LEVEL, level);
+    forever begin
+      u_stream.allow = 2;
+      wait (u_stream.allow == 0);
+      wait_core(4);
+      reg_read(G_REC_LEVEL, seen);
+      if (seen[9:0] > level[9:0] - 2)
+        break;
+      level = seen;
+      released += 2;
+      if (released > 64) begin
+        fail("ring_pop: the recorder started no burst");
+        return;
+      end
+    end
+    do begin
+      level = seen;
+      wait_core(40);
+      reg_read(G_REC_LEVEL, seen);
+    end while (seen != level);
+  endtask
+
+  task automatic compare_twins();
+    int unsigned length = twin_words[POP_CHANNEL].size();
+    int unsigned kinds [4] = '{0, 0, 0, 0};
+    if (twin_words[TWIN_CHANNEL].size() < length)
+      length = twin_words[TWIN_CHANNEL].size();
+    for (int k = 0; k < int'(length); k++) begin
+      if (twin_words[POP_CHANNEL][k] !== twin_words[TWIN_CHANNEL][k]) begin
+        fail($sformatf("ring_pop: stream word %0d of channel %0d is 0x%08h, channel %0d sent 0x%08h", k,
+                       POP_CHANNEL, twin_words[POP_CHANNEL][k], TWIN_CHANNEL, twin_words[TWIN_CHANNEL][k]));
+        break;
+      end
+    end
+    if (twin_words[POP_CHANNEL].size() != twin_words[TWIN_CHANNEL].size())
+      fail($sformatf("ring_pop: channel %0d sent %0d stream words, channel %0d sent %0d", POP_CHANNEL,
+                     twin_words[POP_CHANNEL].size(), TWIN_CHANNEL, twin_words[TWIN_CHANNEL].size()));
+    for (int k = 0; k < twin_words[TWIN_CHANNEL].size(); k += 1 + body_length(twin_words[TWIN_CHANNEL][k]))
+      kinds[twin_words[TWIN_CHANNEL][k][27:26]]++;
+    note($sformatf("ring_pop: channel %0d sent %0d stream words, %0d records and %0d switch entries", TWIN_CHANNEL,
+                   twin_words[TWIN_CHANNEL].size(), kinds[0] + kinds[1], kinds[2] + kinds[3]));
+    if (kinds[2] == 0 || kinds[3] == 0 || kinds[0] < POP_PRE_WINDOW)
+      fail("ring_pop: the twins' streams lack the kept history or a switch entry");
+  endtask
+
+  // The staging FIFO stops the recorder only when nearly all of its 512 words are taken, and a
+  // channel that switches at every dump adds at most six a dump. The channels other than the twins
+  // switch at every dump to fill it in about 16 dumps, where the twins alone would take 40.
+  task automatic test_ring_pop();
+    bit [31:0] start;
+    bit [31:0] level;
+    bit [31:0] status;
+    bit [31:0] data;
+    bit [1:0] resp;
+    bit [31:0] last_level = 0;
+    int unsigned fill_dump = 0;
+    int unsigned waiting;
+    int loss = -1;
+    int back = -1;
+
+    check_channel_resets(POP_CHANNEL);
+    channel_prn[TWIN_CHANNEL] = channel_prn[POP_CHANNEL];
+    for (int c = 0; c < num_channels; c++) begin
+      if (c == POP_CHANNEL || c == TWIN_CHANNEL)
+        setup_channel(c, 0, 32'h0001_0000, 0, 32'h0002_0102, 100, {16'h0, 8'd1, 8'(POP_PRE_WINDOW)});
+      else
+        setup_channel(c, 0, 32'h0000_4000 * (c + 1), 0, 32'h0002_0101, 100, 32'h0101);
+    end
+
+    // every channel dumps in the same cycle, behind a stalled stream
+    start = next_start(800);
+    u_stream.stall = 1;
+    twin_capture = 1;
+    for (int c = 0; c < num_channels; c++)
+      start_channel(c, start);
+    u_model.signal_gain_q[TWIN_CHANNEL] = 0;
+
+    // the others lose lock at their first dump and switch at every dump after it
+    for (int d = 1; fill_dump == 0; d++) begin
+      wait_dump(POP_CHANNEL, d);
+      wait_safe(POP_CHANNEL);
+      reg_read(G_REC_LEVEL, level);
+
+      // the recorder has stopped once the level holds still for a dump in which the others switch
+      if (d >= POP_PRE_WINDOW && level == last_level && level[9:0] > 256)
+        fill_dump = d;
+      last_level = level;
+      for (int c = TWIN_CHANNEL + 1; c < num_channels; c++)
+        safe_write(c, POWER_MIN, (d % 2 == 1 && fill_dump == 0) ? 32'h7FFF_FFFF : 32'd100);
+      if (d > 40) begin
+        fail($sformatf("ring_pop: staging FIFO at %0d words after %0d dumps", level[9:0], d));
+        return;
+      end
+    end
+    note($sformatf("ring_pop: staging FIFO at %0d words after dump %0d", level[9:0], fill_dump - 1));
+
+    // the twins lose lock at the next dump and keep POP_PRE_WINDOW records
+    for (int c = POP_CHANNEL; c <= TWIN_CHANNEL; c++) begin
+      safe_write(c, LOCK_CTRL, 32'h0002_0101);
+      safe_write(c, POWER_MIN, 32'h7FFF_FFFF);
+    end
+    wait_dump(POP_CHANNEL, fill_dump + 1);
+    wait_safe(POP_CHANNEL);
+    if (!u_model.open_loop[POP_CHANNEL])
+      fail("ring_pop: the twins did not lose lock");
+    chan_read(TWIN_CHANNEL, RING_STATUS, status);
+    expect_equal("ring_pop: RING_STATUS of the twin after the loss", status, ring_status(1, POP_PRE_WINDOW + 1));
+    ring_pop_check("in open-loop drain at the index marker", ring_status(1, POP_PRE_WINDOW + 1));
+
+    // The next dump adds the switch entry and a record, and one burst of 16 words from the front
+    // ends after the entry's marker and epoch index. Bursts are let through one at a time until
+    // one has been channel 0's.
+    wait_dump(POP_CHANNEL, fill_dump + 2);
+    wait_safe(POP_CHANNEL);
+    chan_read(POP_CHANNEL, RING_STATUS, status);
+    waiting = status[8:0];
+    expect_equal("ring_pop: RING_STATUS after the switch entry", status, ring_status(1, POP_PRE_WINDOW + 6));
+    for (int k = 0; k < 2 * num_channels && status[8:0] >= waiting; k++) begin
+      release_burst();
+      chan_read(POP_CHANNEL, RING_STATUS, status);
+    end
+    ring_pop_check("in open-loop drain inside the switch entry", ring_status(1, 3));
+
+    // back in closed loop, the switch entry and the records behind it wait in post drain
+    for (int c = POP_CHANNEL; c <= TWIN_CHANNEL; c++)
+      safe_write(c, POWER_MIN, 32'd100);
+    wait (!u_model.open_loop[POP_CHANNEL]);
+    wait_safe(POP_CHANNEL);
+    for (int k = 0; k < u_model.switch_count[POP_CHANNEL]; k++) begin
+      switch_t s = u_model.switches[POP_CHANNEL][k];
+      if (s.to_open)
+        loss = s.dump;
+      else
+        back = s.dump;
+    end
+    ring_pop_check("in post drain", ring_status(2, back - loss + 6));
+
+    // the rings drain and return to history after the post window
+    u_stream.stall = 0;
+    wait_dump(POP_CHANNEL, back + 3);
+    wait_safe(POP_CHANNEL);
+    ring_pop_check("in history", ring_status(0, 0));
+    stop_all();
+    drain_stream(1000, 100000);
+    twin_capture = 0;
+    compare_twins();
+    for (int c = 0; c < num_channels; c++)
+      check_all_switches_streamed(c);
+
+    // a read in flight across a clk_core reset, and one presented in the first cycle after it
+    fork
+      begin
+        bit [31:0] in_flight;
+        reg_read(chan_addr(POP_CHANNEL, RING_POP), in_flight, SLVERR);
+        expect_equal("ring_pop: RING_POP read across rst_core_n", in_flight, 0);
+      end
+    join_none
+    do
+      @(negedge clk_cfg);
+    while (!(axi_arvalid && axi_arready));
+
+    // after the channel has taken the read and before its data is back
+    wait_core(11);
+    @(negedge clk_core);
+    rst_core_n = 0;
+    note("ring_pop: rst_core_n asserted with a RING_POP read in flight");
+    repeat (6) @(posedge clk_cfg);
+    wait (!u_axi.read_busy);
+    for (int c = 0; c < num_channels; c++)
+      u_model.reset_core(c);
+    @(negedge clk_core);
+    rst_core_n = 1;
+    u_axi.present_read(chan_addr(POP_CHANNEL, RING_POP));
+    if (!axi_arready)
+      fail("ring_pop: axi_arready low in the first cycle after rst_core_n");
+    @(posedge clk_cfg);
+    #1;
+    if (axi_arready)
+      fail("ring_pop: the RING_POP read of the first cycle after rst_core_n was not taken");
+    u_axi.withdraw_read();
+    u_axi.collect_read(data, resp);
+    expect_equal("ring_pop: response of the RING_POP read in the first cycle after rst_core_n", 32'(resp), 32'(OKAY));
+    expect_equal("ring_pop: RING_POP read in the first cycle after rst_core_n", data, 0);
+    for (int c = POP_CHANNEL; c <= TWIN_CHANNEL; c++) begin
+      chan_read(c, RING_STATUS, status);
+      expect_equal($sformatf("ring_pop: channel %0d RING_STATUS after rst_core_n", c), status, 0);
+    end
+  endtask
+
   // vectors from the reference model
 
   bit [31:0] expected [MAX_CHANNELS][int unsigned];
@@ -1974,6 +2204,7 @@
           "resets": test_resets();
           "collide": test_collide();
           "stall": test_stall();
+          "ring_pop": test_ring_pop();
           "vectors": test_vectors();
 `ifdef ROR_TB_CAPTURE
           "capture": test_capture();
--- a/tb/ror_tb_stream.sv
+++ b/tb/ror_tb_stream.sv
@@ -12,6 +12,9 @@
   bit          stall = 0;
   int unsigned ready_percent = 100;
 
+  // words let through a stall, counted down as they are taken
+  int unsigned allow = 0;
+
   // received words; bit 32 marks a reset of the clk_core domain
   bit [32:0]   words [$];
   longint unsigned word_count = 0;
@@ -41,7 +44,7 @@
   always @(negedge clk_core) begin
     cycles++;
     if (!paused) begin
-      rec_ready = !stall && ($urandom_range(99) < ready_percent);
+      rec_ready = (!stall || allow != 0) && ($urandom_range(99) < ready_percent);
       if (!rst_core_n) begin
         if (rec_valid) begin
           errors++;
@@ -61,6 +64,8 @@
           words.push_back({1'b0, rec_data});
           word_count++;
           held_valid = 0;
+          if (stall && allow != 0)
+            allow--;
         end else begin
           held_valid = rec_valid;
           held_data = rec_data;
