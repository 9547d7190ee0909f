// Source queue

module voq_source_queue
  import voq_pkg::*;
#(
  parameter bit LOCAL = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  logic in_valid,
  input  logic [INDEX_BITS-1:0] in_index,
  input  logic [BYTES_BITS-1:0] in_bytes,
  input  logic [PORT_BITS-1:0] in_port,
  input  logic [PORTS-1:0] over_rate,
  input  logic [PORTS-1:0] shape_enable,
  input  logic pop,
  output logic out_valid,
  output logic [INDEX_BITS-1:0] out_index,
  output logic [BYTES_BITS-1:0] out_bytes,
  output logic [PORT_BITS-1:0] out_port,
  output logic out_exempt,
  output logic credit,
  output logic [PORT_BITS-1:0] credit_port
);

  localparam int DEPTH = SOURCE_DEPTH;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int OFFER_BITS = INDEX_BITS + BYTES_BITS;

  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0][OFFER_BITS-1:0] slot_offer;
  logic [DEPTH-1:0] read_select;
  logic [OFFER_BITS-1:0] head_offer;

  // Offer slots, each written through its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic slot_clk;
    logic [OFFER_BITS-1:0] offer;

    voq_clock_gate u_gate (
      .clk(clk),
      .enable(write_select[i]),
      .test_enable(test_enable),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      offer <= {in_index, in_bytes};
    end

    assign slot_offer[i] = offer;
  end

  // Read the presented offer
  always_comb begin
    head_offer = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_offer = head_offer | (read_select[i] ? slot_offer[i] : '0);
    end
  end

  assign out_index = head_offer[OFFER_BITS-1:BYTES_BITS];
  assign out_bytes = head_offer[BYTES_BITS-1:0];

  // Return a credit for every freed slot
  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

  if (LOCAL) begin : g_local
    logic [DEPTH-1:0] slot_valid;
    logic [DEPTH-1:0][PORT_BITS-1:0] slot_port;
    logic [DEPTH-1:0] free_select;
    wire [DEPTH-1:0][DEPTH-1:0] older;
    logic [DEPTH-1:0] slot_eligible;
    logic [DEPTH-1:0] slot_exempt;
    logic in_eligible;
    logic [DEPTH-1:0] keep_select;
    logic [DEPTH-1:0] next_select;
    logic keep_in;
    logic next_in;
    logic [DEPTH-1:0] popped;
    logic [PORT_BITS-1:0] keep_port;
    logic [PORT_BITS-1:0] next_port;
    logic [DEPTH-1:0] candidate_select;
    logic candidate_valid;
    logic [PORT_BITS-1:0] candidate_port;
    logic candidate_exempt;
    logic keep_exempt;
    logic next_exempt;

    // Port of each slot, kept beside the offer
    for (genvar i = 0; i < DEPTH; i++) begin : g_port
      logic port_clk;
      logic [PORT_BITS-1:0] port;

      voq_clock_gate u_gate (
        .clk(clk),
        .enable(write_select[i]),
        .test_enable(test_enable),
        .gated_clk(port_clk)
      );

      always_ff @(posedge port_clk) begin
        port <= in_port;
      end

      assign slot_port[i] = port;
    end

    // Take the lowest free slot, since the credits guarantee one
    always_comb begin
      free_select = '0;
      for (int i = DEPTH - 1; i >= 0; i--) begin
        if (!slot_valid[i]) begin
          free_select = '0;
          free_select[i] = 1'b1;
        end
      end
    end

    assign write_select = in_valid ? free_select : '0;

    // Keep the age order, where older[i][j] is set when slot i was written first
    for (genvar i = 0; i < DEPTH; i++) begin : g_age_row
      assign older[i][i] = 1'b0;
      for (genvar j = i + 1; j < DEPTH; j++) begin : g_age
        logic i_older;

        always_ff @(posedge clk) begin
          if (reset) begin
            i_older <= 1'b0;
          end else if (write_select[j]) begin
            i_older <= 1'b1;
          end else if (write_select[i]) begin
            i_older <= 1'b0;
          end
        end

        assign older[i][j] = i_older;
        assign older[j][i] = ~i_older;
      end
    end

    // Hold the waiting offers of shaped ports to the slice's limits
    // The slice limits the offers that it commits for a shaped port, but the
    // offers that it committed before it saw the port shaped can be more.
    // Each cycle the youngest slot beyond the limits is made exempt from the
    // bucket, so that ports that are not shaped always keep the rest of the
    // queue. The youngest is taken because the excess comes from the offers
    // of ports whose shaping has just started.
    logic [DEPTH-1:0] slot_waiting;
    logic [DEPTH-1:0] slot_over;
    logic [DEPTH-1:0] exempt_select;
    logic [COUNT_BITS-1:0] waiting_count;

    always_comb begin
      waiting_count = '0;
      for (int i = 0; i < DEPTH; i++) begin
        slot_waiting[i] = slot_valid[i] & ~slot_exempt[i] & shape_enable[slot_port[i]];
        waiting_count = waiting_count + COUNT_BITS'(slot_waiting[i]);
      end
      for (int i = 0; i < DEPTH; i++) begin
        logic [COUNT_BITS-1:0] port_count;
        port_count = '0;
        for (int j = 0; j < DEPTH; j++) begin
          port_count = port_count + COUNT_BITS'(slot_waiting[j] && slot_port[j] == slot_port[i]);
        end
        slot_over[i] = slot_waiting[i] & ((port_count > COUNT_BITS'(SHAPED_PORT_OFFERS))
                                        | (waiting_count > COUNT_BITS'(SHAPED_OFFERS)));
      end
      for (int i = 0; i < DEPTH; i++) begin
        logic younger_over;
        younger_over = 1'b0;
        for (int j = 0; j < DEPTH; j++) begin
          younger_over = younger_over | (slot_over[j] & older[i][j]);
        end
        exempt_select[i] = slot_over[i] & ~younger_over;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_exempt <= '0;
      end else begin
        slot_exempt <= (slot_exempt & ~write_select) | exempt_select;
      end
    end

    // Mark valid slots whose port is under rate or that are exempt
    always_comb begin
      for (int i = 0; i < DEPTH; i++) begin
        slot_eligible[i] = slot_valid[i] & (slot_exempt[i] | ~over_rate[slot_port[i]]);
      end
      in_eligible = in_valid & ~over_rate[in_port];
    end

    // Find the oldest eligible offer twice, with and without the current
    // candidate, and let the late pop choose between the two results.
    always_comb begin
      logic [DEPTH-1:0] pop_eligible;
      logic keep_blocked;
      logic pop_blocked;
      logic [DEPTH-1:0] pop_select;
      logic pop_in;
      logic [PORT_BITS-1:0] pop_port;
      logic pop_exempt;

      pop_eligible = slot_eligible & ~candidate_select;
      keep_select = '0;
      pop_select = '0;
      for (int i = 0; i < DEPTH; i++) begin
        keep_blocked = 1'b0;
        pop_blocked = 1'b0;
        for (int j = 0; j < DEPTH; j++) begin
          keep_blocked = keep_blocked | (slot_eligible[j] & older[j][i]);
          pop_blocked = pop_blocked | (pop_eligible[j] & older[j][i]);
        end
        keep_select[i] = slot_eligible[i] & ~keep_blocked;
        pop_select[i] = pop_eligible[i] & ~pop_blocked;
      end
      keep_in = in_eligible & ~|slot_eligible;
      pop_in = in_eligible & ~|pop_eligible;

      keep_port = keep_in ? in_port : '0;
      pop_port = pop_in ? in_port : '0;
      keep_exempt = 1'b0;
      pop_exempt = 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        keep_port = keep_port | (keep_select[i] ? slot_port[i] : '0);
        pop_port = pop_port | (pop_select[i] ? slot_port[i] : '0);
        keep_exempt = keep_exempt | (keep_select[i] & slot_exempt[i]);
        pop_exempt = pop_exempt | (pop_select[i] & slot_exempt[i]);
      end

      next_select = pop ? pop_select : keep_select;
      next_in = pop ? pop_in : keep_in;
      next_port = pop ? pop_port : keep_port;
      next_exempt = pop ? pop_exempt : keep_exempt;
    end

    assign popped = pop ? candidate_select : '0;

    // Slot state and the registered candidate
    always_ff @(posedge clk) begin
      if (reset) begin
        slot_valid <= '0;
        candidate_select <= '0;
        candidate_valid <= 1'b0;
        candidate_port <= '0;
        candidate_exempt <= 1'b0;
      end else begin
        slot_valid <= (slot_valid & ~popped) | write_select;
        candidate_select <= next_select | (next_in ? free_select : '0);
        candidate_valid <= |next_select | next_in;
        candidate_port <= next_port;
        candidate_exempt <= next_exempt;
      end
    end

    // Return the freed offer's port with its credit
    always_ff @(posedge clk) begin
      if (reset) begin
        credit_port <= '0;
      end else if (pop) begin
        credit_port <= candidate_port;
      end
    end

    assign read_select = candidate_select;
    assign out_valid = candidate_valid;
    assign out_port = candidate_port;
    assign out_exempt = candidate_exempt;
  end else begin : g_fabric
    logic [DEPTH-1:0] write_pointer;
    logic [DEPTH-1:0] read_pointer;
    logic [COUNT_BITS-1:0] count;
    logic unused_inputs;

    assign write_select = in_valid ? write_pointer : '0;

    // Plain FIFO order, fabric offers are never held
    always_ff @(posedge clk) begin
      if (reset) begin
        write_pointer <= DEPTH'(1);
        read_pointer <= DEPTH'(1);
        count <= '0;
      end else begin
        if (in_valid) begin
          write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
        end
        if (pop) begin
          read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
        end
        count <= count + COUNT_BITS'(in_valid) - COUNT_BITS'(pop);
      end
    end

    assign read_select = read_pointer;
    assign out_valid = count != '0;
    assign out_port = '0;
    assign out_exempt = 1'b0;
    assign credit_port = '0;
    assign unused_inputs = ^{in_port, over_rate, shape_enable};
  end

endmodule
