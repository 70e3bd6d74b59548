// Wrapper of one fakeregfile_128x64 table macro
module table_ram (
  input  logic        read_clk,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data,
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic write_clk_inverted;

  // The macro writes on the falling edge of the write-gated clock, half a cycle after the
  // write port loads, so a read and a write of one row never meet on one edge.
  assign write_clk_inverted = ~write_clk;

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (1'b1),
    .raddr_in  (read_row),
    .rdata_out (read_data),
    .wclk      (write_clk_inverted),
    .wen_in    (write_enable),
    .waddr_in  (write_row),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
