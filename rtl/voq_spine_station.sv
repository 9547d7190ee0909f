// Spine station

module voq_spine_station #(
  parameter int CONTROL_WIDTH = 1,
  parameter int DATA_WIDTH = 1
) (
  input  logic clk,
  input  logic reset,
  input  logic [CONTROL_WIDTH-1:0] control_d,
  input  logic [DATA_WIDTH-1:0] data_d,
  output logic [CONTROL_WIDTH-1:0] control_q,
  output logic [DATA_WIDTH-1:0] data_q
);

  // Valids and credits are reset, payload is not
  always_ff @(posedge clk) begin
    if (reset) begin
      control_q <= '0;
    end else begin
      control_q <= control_d;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= data_d;
  end

endmodule
