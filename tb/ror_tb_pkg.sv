`timescale 1ns / 1ps

package ror_tb_pkg;

  typedef struct {
    bit          to_open;
    int unsigned dump;
    bit   [31:0] epoch;
    bit   [31:0] loaded;
    bit   [31:0] step;
    bit   [15:0] entry;
  } switch_t;

endpackage
