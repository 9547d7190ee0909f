// Round-robin arbiter, two-level

module voq_rr_arbiter #(
  parameter int WIDTH = 512,
  parameter int GROUP = 64,
  localparam int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic clk,
  input  logic reset,
  input  logic [WIDTH-1:0] request,
  input  logic advance,
  input  logic start_valid,
  input  logic [INDEX_BITS-1:0] start_index,
  output logic grant_valid,
  output logic [INDEX_BITS-1:0] grant_index
);

  localparam int GROUPS = WIDTH / GROUP;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int OFFSET_BITS = $clog2(GROUP);

  logic [INDEX_BITS-1:0] pointer;
  logic [GROUP_BITS-1:0] pointer_group;
  logic [OFFSET_BITS-1:0] pointer_offset;

  logic [GROUPS-1:0] group_any;
  logic [OFFSET_BITS-1:0] group_first [GROUPS];
  logic [GROUP-1:0] pointer_request;
  logic [GROUP-1:0] above_offset;
  logic upper_any;
  logic [OFFSET_BITS-1:0] upper_first;
  logic [GROUPS-1:0] above_group;
  logic next_any;
  logic [GROUP_BITS-1:0] next_group;
  logic wrap_any;
  logic [GROUP_BITS-1:0] wrap_group;
  logic [GROUP_BITS-1:0] chosen_group;

  // Search from the given start instead of the pointer when asked
  logic [INDEX_BITS-1:0] search_start;

  assign search_start = start_valid ? start_index : pointer;
  assign pointer_group = search_start[INDEX_BITS-1:OFFSET_BITS];
  assign pointer_offset = search_start[OFFSET_BITS-1:0];

  // Find the first request of every group
  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    voq_first_set #(.WIDTH(GROUP)) u_first (
      .bits(request[g*GROUP +: GROUP]),
      .any(group_any[g]),
      .index(group_first[g])
    );
  end

  // Search the pointer's group above the pointer
  always_comb begin
    pointer_request = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (pointer_group == GROUP_BITS'(g)) begin
        pointer_request = request[g*GROUP +: GROUP];
      end
    end
  end

  assign above_offset = ~((GROUP'(2) << pointer_offset) - GROUP'(1));

  voq_first_set #(.WIDTH(GROUP)) u_upper (
    .bits(pointer_request & above_offset),
    .any(upper_any),
    .index(upper_first)
  );

  // Search the groups after the pointer's group, then wrap
  assign above_group = ~((GROUPS'(2) << pointer_group) - GROUPS'(1));

  voq_first_set #(.WIDTH(GROUPS)) u_next (
    .bits(group_any & above_group),
    .any(next_any),
    .index(next_group)
  );

  voq_first_set #(.WIDTH(GROUPS)) u_wrap (
    .bits(group_any),
    .any(wrap_any),
    .index(wrap_group)
  );

  assign chosen_group = next_any ? next_group : wrap_group;

  // Form the grant
  assign grant_valid = wrap_any;

  always_comb begin
    if (upper_any) begin
      grant_index = {pointer_group, upper_first};
    end else begin
      grant_index = {chosen_group, group_first[chosen_group]};
    end
  end

  // Move the pointer past a taken grant
  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= INDEX_BITS'(WIDTH - 1);
    end else if (advance) begin
      pointer <= grant_index;
    end
  end

endmodule
