// Merged arbiter

module voq_merged_arbiter
  import voq_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic room,
  input  logic [WEIGHT_BITS-1:0] local_weight,
  input  logic [WEIGHT_BITS-1:0] fabric_weight,
  input  logic [PORTS-1:0] over_rate,
  input  logic [SLICES-1:0] fabric_valid,
  input  logic [SLICES-1:0][INDEX_BITS-1:0] fabric_index,
  input  logic [SLICES-1:0][BYTES_BITS-1:0] fabric_bytes,
  input  logic [SLICES-1:0] local_valid,
  input  logic [SLICES-1:0][INDEX_BITS-1:0] local_index,
  input  logic [SLICES-1:0][BYTES_BITS-1:0] local_bytes,
  input  logic [SLICES-1:0][PORT_BITS-1:0] local_port,
  input  logic [SLICES-1:0] local_exempt,
  output logic [SLICES-1:0] fabric_pick,
  output logic [SLICES-1:0] local_pick,
  output logic pick_valid,
  output logic pick_path,
  output logic [QUEUE_BITS-1:0] pick_queue,
  output logic [BYTES_BITS-1:0] pick_bytes,
  output logic [PORT_BITS-1:0] pick_port
);

  localparam int SLICE_BITS = $clog2(SLICES);

  logic [SLICES-1:0] local_request;
  logic [SLICES-1:0] fabric_request;
  logic [SLICES-1:0] local_grant;
  logic [SLICES-1:0] fabric_grant;
  logic has_local;
  logic has_fabric;
  logic take_local;
  logic turn_local;
  logic local_zero;
  logic fabric_zero;
  logic turn_now;
  logic [WEIGHT_BITS-1:0] served;
  logic turn_ends;
  logic other_single;
  logic [SLICE_BITS-1:0] last_local;
  logic [SLICE_BITS-1:0] last_fabric;
  logic [SLICE_BITS-1:0] local_slice;
  logic [SLICE_BITS-1:0] fabric_slice;

  // Grant the first request after the last one served
  function automatic logic [SLICES-1:0] round_robin(
    input logic [SLICES-1:0] request,
    input logic [SLICE_BITS-1:0] last
  );
    logic [SLICES-1:0] grant;
    logic found;
    grant = '0;
    found = 1'b0;
    for (int offset = 1; offset <= SLICES; offset++) begin
      logic [SLICE_BITS-1:0] slice;
      slice = last + SLICE_BITS'(offset);
      if (!found && request[slice]) begin
        grant[slice] = 1'b1;
        found = 1'b1;
      end
    end
    return grant;
  endfunction

  function automatic logic [SLICE_BITS-1:0] encode(input logic [SLICES-1:0] onehot);
    logic [SLICE_BITS-1:0] slice;
    slice = '0;
    for (int k = 0; k < SLICES; k++) begin
      slice = slice | (onehot[k] ? SLICE_BITS'(k) : '0);
    end
    return slice;
  endfunction

  // Hold back local candidates whose port is over rate, unless exempt
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      local_request[k] = local_valid[k] & (local_exempt[k] | ~over_rate[local_port[k]]);
    end
  end

  assign fabric_request = fabric_valid;
  assign has_local = |local_request;
  assign has_fabric = |fabric_request;

  // Give the other path strict priority while one weight is 0
  // The turn is taken from registers only, so the offers' paths to the
  // pick stay as short as in weighted order.
  assign local_zero = local_weight == '0;
  assign fabric_zero = fabric_weight == '0;
  assign turn_now = fabric_zero | (turn_local & ~local_zero);

  // Choose the path, then the slice within it, when the output queue has room
  assign take_local = has_local & (turn_now | ~has_fabric);
  assign pick_valid = room & (has_local | has_fabric);
  assign local_grant = round_robin(local_request, last_local);
  assign fabric_grant = round_robin(fabric_request, last_fabric);
  assign local_pick = (pick_valid & take_local) ? local_grant : '0;
  assign fabric_pick = (pick_valid & ~take_local) ? fabric_grant : '0;
  assign local_slice = encode(local_grant);
  assign fabric_slice = encode(fabric_grant);

  // Multiplex the picked offer
  always_comb begin
    logic [INDEX_BITS-1:0] index;
    logic [BYTES_BITS-1:0] bytes;
    logic [PORT_BITS-1:0] port;
    index = '0;
    bytes = '0;
    port = '0;
    for (int k = 0; k < SLICES; k++) begin
      index = index | (local_pick[k] ? local_index[k] : '0) | (fabric_pick[k] ? fabric_index[k] : '0);
      bytes = bytes | (local_pick[k] ? local_bytes[k] : '0) | (fabric_pick[k] ? fabric_bytes[k] : '0);
      port = port | (local_pick[k] ? local_port[k] : '0);
    end
    pick_path = take_local ? PATH_LOCAL : PATH_FABRIC;
    pick_queue = {index, take_local ? local_slice : fabric_slice};
    pick_bytes = bytes;
    pick_port = port;
  end

  // Decide the end of a path's turn from registers only
  assign turn_ends = (served + 1'b1) >= (turn_now ? local_weight : fabric_weight);
  assign other_single = (turn_now ? fabric_weight : local_weight) <= WEIGHT_BITS'(1);

  // A path with nothing to offer gives its turn to the other one
  always_ff @(posedge clk) begin
    if (reset) begin
      turn_local <= 1'b1;
      served <= '0;
      last_local <= SLICE_BITS'(SLICES - 1);
      last_fabric <= SLICE_BITS'(SLICES - 1);
    end else begin
      // Hold the turn in force, which is the register itself in weighted order
      turn_local <= turn_now;
      if (pick_valid) begin
        if (take_local == turn_now) begin
          if (turn_ends) begin
            turn_local <= ~turn_now;
            served <= '0;
          end else begin
            served <= served + 1'b1;
          end
        end else if (other_single) begin
          served <= '0;
        end else begin
          turn_local <= ~turn_now;
          served <= WEIGHT_BITS'(1);
        end
        if (take_local) begin
          last_local <= local_slice;
        end else begin
          last_fabric <= fabric_slice;
        end
      end
    end
  end

endmodule
