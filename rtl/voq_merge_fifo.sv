// Collector FIFO with one write port per bank

module voq_merge_fifo #(
  parameter int WRITERS = 4,
  parameter int DEPTH = 12,
  parameter int WIDTH = 29
) (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  logic [WRITERS-1:0] write_valid,
  input  logic [WIDTH-1:0] write_data [WRITERS],
  output logic out_valid,
  output logic [WIDTH-1:0] out_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int SUM_BITS = $clog2(2 * DEPTH + WRITERS);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [POINTER_BITS-1:0] head;
  logic [COUNT_BITS-1:0] count;
  logic empty;
  logic [$clog2(WRITERS+1)-1:0] ahead [WRITERS];
  logic [$clog2(WRITERS+1)-1:0] write_count;
  logic [WRITERS-1:0] bypass;
  logic [POINTER_BITS-1:0] position [WRITERS];
  logic [COUNT_BITS-1:0] count_next;
  logic [POINTER_BITS-1:0] head_next;

  assign empty = (count == '0);

  // Count the writes ahead of each port
  always_comb begin
    write_count = '0;
    for (int i = 0; i < WRITERS; i++) begin
      ahead[i] = write_count;
      write_count = write_count + write_valid[i];
    end
  end

  // Place each write after the stored entries
  // When the storage is empty the first write goes straight to the output
  // register, so every later write moves up by one place.
  always_comb begin
    logic [SUM_BITS-1:0] sum;
    for (int i = 0; i < WRITERS; i++) begin
      bypass[i] = empty & write_valid[i] & (ahead[i] == '0);
      sum = SUM_BITS'(head) + SUM_BITS'(count) + SUM_BITS'(ahead[i]);
      if (empty && sum != '0) begin
        sum = sum - SUM_BITS'(1);
      end
      if (sum >= SUM_BITS'(2 * DEPTH)) begin
        sum = sum - SUM_BITS'(2 * DEPTH);
      end else if (sum >= SUM_BITS'(DEPTH)) begin
        sum = sum - SUM_BITS'(DEPTH);
      end
      position[i] = POINTER_BITS'(sum);
    end
  end

  // Write the storage
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic [WRITERS-1:0] hit;
    logic [WIDTH-1:0] data;
    logic gated_clk;

    always_comb begin
      data = '0;
      for (int i = 0; i < WRITERS; i++) begin
        hit[i] = write_valid[i] & ~bypass[i] & (position[i] == POINTER_BITS'(e));
        if (hit[i]) begin
          data = write_data[i];
        end
      end
    end

    voq_clock_gate u_gate (
      .clk(clk),
      .enable(|hit),
      .test_enable(test_enable),
      .gated_clk(gated_clk)
    );

    logic [WIDTH-1:0] entry;

    always_ff @(posedge gated_clk) begin
      entry <= data;
    end

    assign storage[e] = entry;
  end

  // Advance the head and count
  always_comb begin
    count_next = count + COUNT_BITS'(write_count);
    head_next = head;
    if (!empty) begin
      count_next = count_next - COUNT_BITS'(1);
      head_next = (head == POINTER_BITS'(DEPTH - 1)) ? '0 : head + POINTER_BITS'(1);
    end else if (write_count != '0) begin
      count_next = count_next - COUNT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      count <= '0;
    end else begin
      head <= head_next;
      count <= count_next;
    end
  end

  // Register the output
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else if (!empty) begin
      out_valid <= 1'b1;
      for (int e = 0; e < DEPTH; e++) begin
        if (head == POINTER_BITS'(e)) begin
          out_data <= storage[e];
        end
      end
    end else begin
      out_valid <= write_count != '0;
      out_data <= '0;
      for (int i = 0; i < WRITERS; i++) begin
        if (bypass[i]) begin
          out_data <= write_data[i];
        end
      end
    end
  end

  // Check the depth
  no_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    32'(count) + 32'(write_count) <= DEPTH + 32'(!empty || write_count != '0));

endmodule
