// Output queue

module voq_out_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  logic in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic room,
  output logic [COUNT_BITS-1:0] count,
  output logic out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic out_ready
);

  // The output register holds the oldest entry, the rest wait in storage
  localparam int STORE = DEPTH - 1;

  logic [STORE-1:0] write_pointer;
  logic [STORE-1:0] read_pointer;
  logic [COUNT_BITS-1:0] stored;
  logic [STORE-1:0][WIDTH-1:0] entry_read;
  logic [WIDTH-1:0] store_head;
  logic pop;
  logic load;
  logic store_empty;
  logic from_store;
  logic store_write;

  // Handshake and storage control
  assign pop = out_valid & out_ready;
  assign load = ~out_valid | pop;
  assign store_empty = stored == '0;
  assign from_store = load & ~store_empty;
  assign store_write = in_valid & ~(load & store_empty);

  // Report space from registers only, so that the pick does not wait for out_ready
  assign room = ~out_valid | (stored != COUNT_BITS'(STORE));
  assign count = stored + COUNT_BITS'(out_valid);

  // Write the entry at the write pointer on every push, and advance the
  // pointer only when the push is not bypassed to the output register.
  for (genvar i = 0; i < STORE; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] entry;

    voq_clock_gate u_gate (
      .clk(clk),
      .enable(in_valid & write_pointer[i]),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= in_data;
    end

    assign entry_read[i] = read_pointer[i] ? entry : '0;
  end

  // Select the storage head
  always_comb begin
    store_head = '0;
    for (int i = 0; i < STORE; i++) begin
      store_head = store_head | entry_read[i];
    end
  end

  // Pointers and fill level
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= STORE'(1);
      read_pointer <= STORE'(1);
      stored <= '0;
    end else begin
      if (store_write) begin
        write_pointer <= (write_pointer << 1) | (write_pointer >> (STORE - 1));
      end
      if (from_store) begin
        read_pointer <= (read_pointer << 1) | (read_pointer >> (STORE - 1));
      end
      stored <= stored + COUNT_BITS'(store_write) - COUNT_BITS'(from_store);
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else if (load) begin
      out_valid <= in_valid | ~store_empty;
      out_data <= store_empty ? in_data : store_head;
    end
  end

endmodule
