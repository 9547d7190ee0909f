// Queue table SRAM, behavioural model

module fakeregfile_128x64 (
  input  logic rclk,
  input  logic wclk,
  input  logic ren_in,
  input  logic [6:0] raddr_in,
  output logic [63:0] rdata_out,
  input  logic wen_in,
  input  logic [6:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  // Flip two bits of a read that meets a write to its own row, so that the
  // word decodes as uncorrectable and any missed forwarding shows up in a test.
  localparam logic [63:0] COLLISION_FLIP = 64'h0000_0000_0000_0003;

  logic [63:0] memory [128];
  logic collision;

  assign collision = ren_in & wen_in & (raddr_in == waddr_in);

  // Read
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (collision) begin
        rdata_out <= memory[raddr_in] ^ COLLISION_FLIP;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  // Write under the bit mask
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
