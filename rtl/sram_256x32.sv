module sram_256x32 (
  input  logic clk,
  input  logic cs,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // port 1 is unused and deselected. its clock pin takes the port 0 clock so
  // that no clock pin of the macro is left unclocked
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0(clk),
    .csb0(~cs),
    .web0(~we),
    .wmask0(4'hF),
    .addr0(addr),
    .din0(wdata),
    .dout0(rdata),
    .clk1(clk),
    .csb1(1'b1),
    .addr1(8'h00),
    .dout1()
  );

endmodule
