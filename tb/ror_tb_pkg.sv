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

  typedef struct {
    bit          write;
    bit   [15:0] addr;
    bit   [31:0] data;
    bit    [1:0] resp;
    int unsigned accepted;
    int unsigned answered;
  } access_t;

endpackage
