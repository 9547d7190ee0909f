// Credit request merge

module voq_request_merge
  import voq_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  logic [SLICES-1:0] slice_creq_valid,
  input  logic [SLICES-1:0][INDEX_BITS-1:0] slice_creq_index,
  input  logic [SLICES-1:0][STATE_BITS-1:0] slice_creq_state,
  output logic [SLICES-1:0] slice_creq_credit,
  input  logic room,
  output logic merge_valid,
  output logic [QUEUE_BITS-1:0] merge_queue,
  output logic [STATE_BITS-1:0] merge_state
);

  localparam int SLICE_BITS = $clog2(SLICES);
  localparam int REQUEST_BITS = INDEX_BITS + STATE_BITS;

  logic [SLICES-1:0] head_valid;
  logic [SLICES-1:0][REQUEST_BITS-1:0] head_request;
  logic [SLICES-1:0] grant;
  logic [SLICE_BITS-1:0] last;
  logic [SLICE_BITS-1:0] granted_slice;
  logic [REQUEST_BITS-1:0] granted_request;

  // One buffer per slice, sized by the slice's request credits
  for (genvar k = 0; k < SLICES; k++) begin : g_buffer
    logic unused_room;
    logic [$clog2(REQ_CREDITS + 1)-1:0] unused_count;

    voq_out_queue #(
      .WIDTH(REQUEST_BITS),
      .DEPTH(REQ_CREDITS)
    ) u_buffer (
      .clk(clk),
      .reset(reset),
      .test_enable(test_enable),
      .in_valid(slice_creq_valid[k]),
      .in_data({slice_creq_index[k], slice_creq_state[k]}),
      .room(unused_room),
      .count(unused_count),
      .out_valid(head_valid[k]),
      .out_data(head_request[k]),
      .out_ready(grant[k])
    );
  end

  // Take the first waiting slice after the last one served
  always_comb begin
    logic found;
    grant = '0;
    found = 1'b0;
    granted_slice = '0;
    for (int offset = 1; offset <= SLICES; offset++) begin
      logic [SLICE_BITS-1:0] slice;
      slice = last + SLICE_BITS'(offset);
      if (room && !found && head_valid[slice]) begin
        grant[slice] = 1'b1;
        granted_slice = slice;
        found = 1'b1;
      end
    end
  end

  always_comb begin
    granted_request = '0;
    for (int k = 0; k < SLICES; k++) begin
      granted_request = granted_request | (grant[k] ? head_request[k] : '0);
    end
  end

  assign merge_valid = |grant;
  assign merge_queue = {granted_request[REQUEST_BITS-1:STATE_BITS], granted_slice};
  assign merge_state = granted_request[STATE_BITS-1:0];

  // Pointer and credit return
  always_ff @(posedge clk) begin
    if (reset) begin
      last <= SLICE_BITS'(SLICES - 1);
      slice_creq_credit <= '0;
    end else begin
      if (merge_valid) begin
        last <= granted_slice;
      end
      slice_creq_credit <= grant;
    end
  end

endmodule
