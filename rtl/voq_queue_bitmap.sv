// Queue bitmap, clock gated by group

module voq_queue_bitmap #(
  parameter int WIDTH = 512,
  parameter int GROUP = 64
) (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  logic [WIDTH/GROUP-1:0] group_enable,
  input  logic [WIDTH-1:0] write_enable,
  input  logic [WIDTH-1:0] write_data,
  input  logic clear_all,
  output logic [WIDTH-1:0] bits
);

  localparam int GROUPS = WIDTH / GROUP;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    logic gated_clk;

    voq_clock_gate u_gate (
      .clk(clk),
      .enable(reset | clear_all | group_enable[g]),
      .test_enable(test_enable),
      .gated_clk(gated_clk)
    );

    logic [GROUP-1:0] group_bits;

    always_ff @(posedge gated_clk) begin
      if (reset || clear_all) begin
        group_bits <= '0;
      end else begin
        for (int i = 0; i < GROUP; i++) begin
          if (write_enable[g*GROUP + i]) begin
            group_bits[i] <= write_data[g*GROUP + i];
          end
        end
      end
    end

    assign bits[g*GROUP +: GROUP] = group_bits;
  end

endmodule
