// Reset synchroniser

module voq_reset_sync #(
  parameter int STRETCH = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_next
);

  logic clear_n;
  logic [1:0] release_stage;
  logic reset_source;
  logic [1:0] clocked_stage;

  // Hold the asynchronous clear inactive in test mode, so scan controls these flops
  assign clear_n = rst_n | test_mode;

  // Assert at once, release on the clock
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      release_stage <= 2'b11;
    end else begin
      release_stage <= {release_stage[0], 1'b0};
    end
  end

  // Take the reset straight from the pin in test mode
  assign reset_source = test_mode ? ~rst_n : release_stage[1];

  // Bring the assertion onto the clock too
  always_ff @(posedge clk) begin
    clocked_stage <= {clocked_stage[0], reset_source};
  end

  // Count down from the last cycle the reset was seen
  localparam int COUNT_BITS = $clog2(STRETCH + 1);

  logic [COUNT_BITS-1:0] count;

  always_ff @(posedge clk) begin
    if (clocked_stage[1]) begin
      count <= COUNT_BITS'(STRETCH - 1);
    end else if (count != '0) begin
      count <= count - 1'b1;
    end
  end

  // Leave the last stage to the user, which registers this value once for
  // each unit, so that no single flop drives every reset of the domain.
  assign reset_next = clocked_stage[1] | (count != '0);

endmodule
