`timescale 1ns / 1ps

module ror_tb_stream (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rec_valid,
  input  logic [31:0] rec_data,
  output logic        rec_ready
);

  // ready pattern: stalled, or high with the given percentage
  bit          stall = 0;
  int unsigned ready_percent = 100;

  // words let through a stall, counted down as they are taken
  int unsigned allow = 0;

  // received words; bit 32 marks a reset of the clk_core domain
  bit [32:0]   words [$];
  longint unsigned word_count = 0;
  longint unsigned cycles = 0;
  int          errors = 0;

  bit          held_valid = 0;
  bit [31:0]   held_data = 0;

  // while paused the test drives rec_ready itself and accounts for the words it transfers
  bit          paused = 0;

  task automatic pause(bit ready);
    paused = 1;
    held_valid = 0;
    rec_ready = ready;
  endtask

  task automatic take_word(bit [31:0] data);
    words.push_back({1'b0, data});
    word_count++;
  endtask

  initial rec_ready = 0;

  // rec_ready changes at the falling edge, so the handshake is known before the rising edge
  always @(negedge clk_core) begin
    cycles++;
    if (!paused) begin
      rec_ready = (!stall || allow != 0) && ($urandom_range(99) < ready_percent);
      if (!rst_core_n) begin
        if (rec_valid) begin
          errors++;
          $display("BENCH FAIL: rec_valid high while rst_core_n is asserted at %0t", $time);
          $error("rec_valid high in reset");
        end
        if (held_valid || words.size() == 0 || !words[words.size() - 1][32])
          words.push_back({1'b1, 32'h0});
        held_valid = 0;
      end else begin
        if (held_valid && !(rec_valid && rec_data == held_data)) begin
          errors++;
          $display("BENCH FAIL: rec_valid fell or rec_data changed before the transfer at %0t", $time);
          $error("stream word withdrawn");
        end
        if (rec_valid && rec_ready) begin
          words.push_back({1'b0, rec_data});
          word_count++;
          held_valid = 0;
          if (stall && allow != 0)
            allow--;
        end else begin
          held_valid = rec_valid;
          held_data = rec_data;
        end
      end
    end
  end

endmodule
