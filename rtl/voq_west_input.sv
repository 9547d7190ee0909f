// West input

module voq_west_input
  import voq_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic reset_next,
  input  logic test_enable,

  input  logic enq_valid,
  output logic enq_ready,
  input  logic [QUEUE_BITS-1:0] enq_queue,
  input  logic [LENGTH_BITS-1:0] enq_length,
  input  logic fgrant_valid,
  input  logic [QUEUE_BITS-1:0] fgrant_queue,
  input  logic [BYTES_BITS-1:0] fgrant_bytes,
  input  logic lgrant_valid,
  input  logic [QUEUE_BITS-1:0] lgrant_queue,
  input  logic [BYTES_BITS-1:0] lgrant_bytes,

  output logic [SLICES-1:0] slice_enq_valid,
  output logic [INDEX_BITS-1:0] slice_enq_index,
  output logic [LENGTH_BITS-1:0] slice_enq_length,
  input  logic [SLICES-1:0] slice_enq_credit,
  output logic [SLICES-1:0] slice_fgrant_valid,
  output logic [INDEX_BITS-1:0] slice_fgrant_index,
  output logic [BYTES_BITS-1:0] slice_fgrant_bytes,
  output logic [SLICES-1:0] slice_lgrant_valid,
  output logic [INDEX_BITS-1:0] slice_lgrant_index,
  output logic [BYTES_BITS-1:0] slice_lgrant_bytes,

  output logic [1:0] range_drops,
  output logic grant_ignored
);

  // The skid queue covers the registered enq_ready and the input register
  localparam int SKID_DEPTH = 4;
  localparam int SKID_COUNT_BITS = $clog2(SKID_DEPTH + 1);
  localparam int ENQ_BITS = QUEUE_BITS + LENGTH_BITS;
  localparam int ENQ_CREDIT_BITS = $clog2(ENQ_BUFFER_DEPTH + 1);

  logic enq_valid_q;
  logic [QUEUE_BITS-1:0] enq_queue_q;
  logic [LENGTH_BITS-1:0] enq_length_q;
  logic fgrant_valid_q;
  logic [QUEUE_BITS-1:0] fgrant_queue_q;
  logic [BYTES_BITS-1:0] fgrant_bytes_q;
  logic lgrant_valid_q;
  logic [QUEUE_BITS-1:0] lgrant_queue_q;
  logic [BYTES_BITS-1:0] lgrant_bytes_q;
  logic grant_open;
  logic grant_taken;
  logic enq_in_range;
  logic fgrant_in_range;
  logic lgrant_in_range;
  logic skid_push;
  logic skid_valid;
  logic skid_ready;
  logic [ENQ_BITS-1:0] skid_data;
  logic [SKID_COUNT_BITS-1:0] skid_count;
  logic [SKID_COUNT_BITS+1:0] skid_claim;
  logic [QUEUE_BITS-1:0] head_queue;
  logic [1:0] head_slice;
  logic [SLICES-1:0][ENQ_CREDIT_BITS-1:0] enq_credits;
  logic [SLICES-1:0] has_credit;
  logic [SLICES-1:0] dispatch;
  logic unused_skid_room;

  // Capture the ports
  always_ff @(posedge clk) begin
    if (reset) begin
      enq_valid_q <= 1'b0;
    end else begin
      enq_valid_q <= enq_valid & enq_ready;
    end
  end

  always_ff @(posedge clk) begin
    enq_queue_q <= enq_queue;
    enq_length_q <= enq_length;
    fgrant_valid_q <= fgrant_valid;
    fgrant_queue_q <= fgrant_queue;
    fgrant_bytes_q <= fgrant_bytes;
    lgrant_valid_q <= lgrant_valid;
    lgrant_queue_q <= lgrant_queue;
    lgrant_bytes_q <= lgrant_bytes;
  end

  // Check the queue range
  assign enq_in_range = index_in_range(queue_index(enq_queue_q));
  assign fgrant_in_range = index_in_range(queue_index(fgrant_queue_q));
  assign lgrant_in_range = index_in_range(queue_index(lgrant_queue_q));

  // Take grants from the edge at which enq_ready is first seen high
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_open <= 1'b0;
    end else if (enq_ready) begin
      grant_open <= 1'b1;
    end
  end

  assign grant_taken = grant_open & ~reset;

  // Drop and count out-of-range events, and ignore grants until the core
  // is ready
  always_comb begin
    range_drops = {1'b0, enq_valid_q & ~enq_in_range};
    range_drops = range_drops + {1'b0, fgrant_valid_q & grant_taken & ~fgrant_in_range};
    range_drops = range_drops + {1'b0, lgrant_valid_q & grant_taken & ~lgrant_in_range};
  end

  assign grant_ignored = ~grant_taken & (fgrant_valid_q | lgrant_valid_q);

  // Send grants to the slice given by the queue number
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      slice_fgrant_valid[k] = fgrant_valid_q & grant_taken & fgrant_in_range
                              & (queue_slice(fgrant_queue_q) == 2'(k));
      slice_lgrant_valid[k] = lgrant_valid_q & grant_taken & lgrant_in_range
                              & (queue_slice(lgrant_queue_q) == 2'(k));
    end
  end

  assign slice_fgrant_index = queue_index(fgrant_queue_q);
  assign slice_fgrant_bytes = fgrant_bytes_q;
  assign slice_lgrant_index = queue_index(lgrant_queue_q);
  assign slice_lgrant_bytes = lgrant_bytes_q;

  // Enqueue skid queue
  assign skid_push = enq_valid_q & enq_in_range;

  voq_out_queue #(
    .WIDTH(ENQ_BITS),
    .DEPTH(SKID_DEPTH)
  ) u_skid (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .in_valid(skid_push),
    .in_data({enq_queue_q, enq_length_q}),
    .room(unused_skid_room),
    .count(skid_count),
    .out_valid(skid_valid),
    .out_data(skid_data),
    .out_ready(skid_ready)
  );

  // Dispatch the head while its slice holds an enqueue credit
  assign head_queue = skid_data[ENQ_BITS-1:LENGTH_BITS];
  assign head_slice = queue_slice(head_queue);
  assign skid_ready = has_credit[head_slice];

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      has_credit[k] = enq_credits[k] != '0;
      dispatch[k] = skid_valid & skid_ready & (head_slice == 2'(k));
    end
  end

  assign slice_enq_valid = dispatch;
  assign slice_enq_index = queue_index(head_queue);
  assign slice_enq_length = skid_data[LENGTH_BITS-1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < SLICES; k++) begin
        enq_credits[k] <= ENQ_CREDIT_BITS'(ENQ_BUFFER_DEPTH);
      end
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        enq_credits[k] <= enq_credits[k] + ENQ_CREDIT_BITS'(slice_enq_credit[k]) - ENQ_CREDIT_BITS'(dispatch[k]);
      end
    end
  end

  // Raise enq_ready only when the skid queue can take the entry in the
  // input register and one more, since both may still arrive.
  assign skid_claim = (SKID_COUNT_BITS + 2)'(skid_count)
                    + (SKID_COUNT_BITS + 2)'(skid_push)
                    - (SKID_COUNT_BITS + 2)'(skid_valid & skid_ready)
                    + (SKID_COUNT_BITS + 2)'(enq_ready)
                    + (SKID_COUNT_BITS + 2)'(1);

  // Lower enq_ready on reset_next, an edge ahead of the rest of the unit,
  // so that no report is taken on the edge at which enq_valid_q and the skid
  // queue clear.
  always_ff @(posedge clk) begin
    if (reset | reset_next) begin
      enq_ready <= 1'b0;
    end else begin
      enq_ready <= skid_claim <= (SKID_COUNT_BITS + 2)'(SKID_DEPTH);
    end
  end

endmodule
