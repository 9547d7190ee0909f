// Lowest set bit, tree form

module voq_first_set #(
  parameter int WIDTH = 64,
  localparam int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0] bits,
  output logic any,
  output logic [INDEX_BITS-1:0] index
);

  if (WIDTH == 2) begin : gen_leaf
    assign any = bits[0] | bits[1];
    assign index = ~bits[0];
  end else begin : gen_split
    localparam int HALF = WIDTH / 2;

    logic lower_any;
    logic upper_any;
    logic [INDEX_BITS-2:0] lower_index;
    logic [INDEX_BITS-2:0] upper_index;

    voq_first_set #(.WIDTH(HALF)) u_lower (
      .bits(bits[HALF-1:0]),
      .any(lower_any),
      .index(lower_index)
    );

    voq_first_set #(.WIDTH(HALF)) u_upper (
      .bits(bits[WIDTH-1:HALF]),
      .any(upper_any),
      .index(upper_index)
    );

    assign any = lower_any | upper_any;
    assign index = lower_any ? {1'b0, lower_index} : {1'b1, upper_index};
  end

endmodule
