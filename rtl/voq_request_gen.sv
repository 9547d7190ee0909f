// Credit request generator

module voq_request_gen
  import voq_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  // Pending requests found in S3
  input  logic [BANKS-1:0] pending_valid,
  input  logic [ROW_BITS-1:0] pending_row [BANKS],

  // Request events toward the banks
  output logic [BANKS-1:0] request_valid,
  output logic [ROW_BITS-1:0] request_row [BANKS],
  input  logic [BANKS-1:0] request_issue,

  // Request credits
  input  logic credit_in,
  input  logic [BANKS-1:0] credit_return,

  // Parked queues to visit again
  input  logic [SLICE_QUEUES-1:0] parked,
  input  logic revisit
);

  localparam int WIDTH = SLICE_QUEUES;
  localparam int GROUP = 64;
  localparam int GROUPS = WIDTH / GROUP;
  localparam int COUNT_BITS = $clog2(REQ_CREDITS + 1);

  logic [WIDTH-1:0] pending;
  logic [WIDTH-1:0] pending_set;
  logic [WIDTH-1:0] candidate;
  logic [COUNT_BITS-1:0] credit_count;
  logic pick_valid;
  logic [INDEX_BITS-1:0] pick_index;
  logic [BANK_BITS-1:0] pick_bank;
  logic [BANKS-1:0] loaded;
  logic [WIDTH-1:0] pending_clear;

  // Pick a pending queue whose bank slot is free, while a credit is held
  // A revisit sends a request event to every parked queue, whose S3 parks
  // it again or releases it.
  for (genvar i = 0; i < WIDTH; i++) begin : gen_queue
    localparam int BANK = i % BANKS;
    localparam logic [ROW_BITS-1:0] ROW = ROW_BITS'(i / BANKS);
    assign pending_set[i] = (pending_valid[BANK] & (pending_row[BANK] == ROW)) | (revisit & parked[i]);
    assign pending_clear[i] = loaded[BANK] & (request_row[BANK] == ROW);
    assign candidate[i] = pending[i] & ~request_valid[BANK] & (credit_count != '0);
  end

  voq_rr_arbiter #(.WIDTH(WIDTH), .GROUP(GROUP)) u_arbiter (
    .clk(clk),
    .reset(reset),
    .request(candidate),
    .advance(pick_valid),
    .start_valid(1'b0),
    .start_index('0),
    .grant_valid(pick_valid),
    .grant_index(pick_index)
  );

  assign pick_bank = index_bank(pick_index);

  // Pending bitmap
  // Clear a bit in the cycle after its pick, while the full slot keeps the
  // arbiter off its bank. A set in that cycle wins, so the later event sends
  // the newer state or nothing.
  logic [GROUPS-1:0] pending_group;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    assign pending_group[g] = |(pending_set[g*GROUP +: GROUP] | pending_clear[g*GROUP +: GROUP]);
  end

  voq_queue_bitmap #(.WIDTH(WIDTH), .GROUP(GROUP)) u_pending (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .group_enable(pending_group),
    .write_enable(pending_set | pending_clear),
    .write_data(pending_set),
    .clear_all(1'b0),
    .bits(pending)
  );

  // Bank slots
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (reset) begin
        request_valid[b] <= 1'b0;
        request_row[b] <= '0;
        loaded[b] <= 1'b0;
      end else if (pick_valid && pick_bank == BANK_BITS'(b)) begin
        request_valid[b] <= 1'b1;
        request_row[b] <= index_row(pick_index);
        loaded[b] <= 1'b1;
      end else begin
        loaded[b] <= 1'b0;
        if (request_issue[b]) begin
          request_valid[b] <= 1'b0;
        end
      end
    end
  end

  // Request credits
  logic [COUNT_BITS+2:0] next_count;

  always_comb begin
    next_count = (COUNT_BITS+3)'(credit_count) + (COUNT_BITS+3)'(credit_in);
    for (int b = 0; b < BANKS; b++) begin
      next_count = next_count + (COUNT_BITS+3)'(credit_return[b]);
    end
    next_count = next_count - (COUNT_BITS+3)'(pick_valid);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count <= COUNT_BITS'(REQ_CREDITS);
    end else begin
      credit_count <= next_count[COUNT_BITS-1:0];
    end
  end

  no_excess: assert property (@(posedge clk) disable iff (reset !== 1'b0) next_count <= (COUNT_BITS+3)'(REQ_CREDITS));

endmodule
