module chan_bus_stage (
  input  logic clk,
  input  logic rst_n,
  input  logic cmd_in_valid,
  input  logic cmd_in_write,
  input  logic [3:0] cmd_in_chan,
  input  logic [5:0] cmd_in_addr,
  input  logic [31:0] cmd_in_wdata,
  output logic cmd_out_valid,
  output logic cmd_out_write,
  output logic [3:0] cmd_out_chan,
  output logic [5:0] cmd_out_addr,
  output logic [31:0] cmd_out_wdata,
  input  logic rsp_in_valid,
  input  logic [31:0] rsp_in_data,
  output logic rsp_out_valid,
  output logic [31:0] rsp_out_data
);

  // valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_out_valid <= 1'b0;
      rsp_out_valid <= 1'b0;
    end else begin
      cmd_out_valid <= cmd_in_valid;
      rsp_out_valid <= rsp_in_valid;
    end
  end

  // command and return data
  always_ff @(posedge clk) begin
    cmd_out_write <= cmd_in_write;
    cmd_out_chan <= cmd_in_chan;
    cmd_out_addr <= cmd_in_addr;
    cmd_out_wdata <= cmd_in_wdata;
    rsp_out_data <= rsp_in_data;
  end

endmodule
