// Queue table SRAM wrapper

module voq_sram_2p
  import voq_pkg::*;
(
  input  logic clk,
  input  logic read_enable,
  input  logic [ROW_BITS-1:0] read_row,
  output logic [WORD_BITS-1:0] read_data,
  input  logic write_enable,
  input  logic [ROW_BITS-1:0] write_row,
  input  logic [WORD_BITS-1:0] write_data
);

  fakeregfile_128x64 u_macro (
    .rclk(clk),
    .wclk(clk),
    .ren_in(read_enable),
    .raddr_in(read_row),
    .rdata_out(read_data),
    .wen_in(write_enable),
    .waddr_in(write_row),
    .wdata_in(write_data),
    .wmask_in({WORD_BITS{1'b1}})
  );

endmodule
