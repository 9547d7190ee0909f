// Event buffer, issued out of order by bank

module voq_event_buffer
  import voq_pkg::*;
#(
  parameter int DEPTH = 8,
  parameter int AMOUNT_BITS = 20,
  parameter int COUNT_BITS = 8,
  parameter bit MERGE = 1'b1
) (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  input  logic in_valid,
  input  logic [INDEX_BITS-1:0] in_index,
  input  logic [AMOUNT_BITS-1:0] in_amount,

  input  logic [BANKS-1:0] block_valid,
  input  logic [ROW_BITS-1:0] block_row [BANKS],

  output logic [BANKS-1:0] candidate_valid,
  output logic [ROW_BITS-1:0] candidate_row [BANKS],
  output logic [AMOUNT_BITS-1:0] candidate_amount [BANKS],
  output logic [COUNT_BITS-1:0] candidate_count [BANKS],
  input  logic [BANKS-1:0] issue,

  output logic dropped,
  output logic merge_saturated
);

  logic [DEPTH-1:0] valid;
  logic [INDEX_BITS-1:0] index [DEPTH];
  logic [AMOUNT_BITS-1:0] amount [DEPTH];
  logic [COUNT_BITS-1:0] count [DEPTH];
  logic [DEPTH-1:0] count_full;
  logic older [DEPTH][DEPTH];

  logic [DEPTH-1:0] eligible [BANKS];
  logic [DEPTH-1:0] pick [BANKS];
  logic [BANKS-1:0] buffered_any;
  logic [BANK_BITS-1:0] in_bank;
  logic [ROW_BITS-1:0] in_row;
  logic in_blocked;
  logic [DEPTH-1:0] match;
  logic match_any;
  logic [BANKS-1:0] in_candidate;
  logic [DEPTH-1:0] issuing;
  logic in_taken;
  logic [DEPTH-1:0] merge_target;
  logic merged;
  logic merge_refused;
  logic full;
  logic [DEPTH-1:0] first_free;
  logic [DEPTH-1:0] replace;
  logic replace_any;
  logic need_entry;
  logic [DEPTH-1:0] allocate;
  logic [DEPTH-1:0] write_new;
  logic [DEPTH-1:0] write_merge;
  logic [DEPTH-1:0] written;
  logic [AMOUNT_BITS-1:0] match_amount;
  logic [AMOUNT_BITS:0] merge_sum;
  logic [COUNT_BITS-1:0] match_count;

  function automatic logic is_older(input int i, input int j);
    return (i < j) ? older[i][j] : ~older[j][i];
  endfunction

  // Find the oldest unblocked entry for each bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < DEPTH; e++) begin
        eligible[b][e] = valid[e] & (index_bank(index[e]) == BANK_BITS'(b))
                         & ~(block_valid[b] & (block_row[b] == index_row(index[e])));
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < DEPTH; e++) begin
        pick[b][e] = eligible[b][e];
        for (int j = 0; j < DEPTH; j++) begin
          if (j != e && eligible[b][j] && is_older(j, e)) begin
            pick[b][e] = 1'b0;
          end
        end
      end
      buffered_any[b] = |eligible[b];
    end
  end

  // Offer the incoming event directly when its bank has nothing buffered
  assign in_bank = index_bank(in_index);
  assign in_row = index_row(in_index);
  assign in_blocked = block_valid[in_bank] & (block_row[in_bank] == in_row);

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      match[e] = MERGE & valid[e] & (index[e] == in_index);
    end
  end

  assign match_any = |match;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      in_candidate[b] = in_valid & (in_bank == BANK_BITS'(b)) & ~in_blocked & ~buffered_any[b] & ~match_any;
      candidate_valid[b] = buffered_any[b] | in_candidate[b];
      candidate_row[b] = in_row;
      candidate_amount[b] = in_amount;
      candidate_count[b] = COUNT_BITS'(1);
      for (int e = 0; e < DEPTH; e++) begin
        if (pick[b][e]) begin
          candidate_row[b] = index_row(index[e]);
          candidate_amount[b] = amount[e];
          candidate_count[b] = count[e];
        end
      end
    end
  end

  // Retire issued entries
  always_comb begin
    in_taken = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      issuing[e] = 1'b0;
    end
    for (int b = 0; b < BANKS; b++) begin
      issuing = issuing | (pick[b] & {DEPTH{issue[b]}});
      in_taken = in_taken | (in_candidate[b] & issue[b]);
    end
  end

  // Merge into a waiting entry of the same queue
  // One queue holds at most one entry, so one adder serves every entry.
  // An entry whose grant count is full takes no more, and the event is dropped
  // instead, so that a later drop of the entry still counts every grant.
  always_comb begin
    match_amount = '0;
    match_count = '0;
    for (int e = 0; e < DEPTH; e++) begin
      count_full[e] = &count[e];
      merge_target[e] = match[e] & ~issuing[e];
      if (match[e]) begin
        match_amount = amount[e];
        match_count = count[e];
      end
    end
  end

  assign merge_sum = {1'b0, match_amount} + {1'b0, in_amount};
  assign merged = in_valid & |merge_target;
  assign merge_refused = in_valid & |(merge_target & count_full);
  assign merge_saturated = merged & ~merge_refused & merge_sum[AMOUNT_BITS];

  // Allocate the lowest free entry
  always_comb begin
    logic found;
    found = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      first_free[e] = ~valid[e] & ~found;
      found = found | ~valid[e];
    end
  end

  assign full = &valid;

  // Reuse the issuing entry of the lowest bank when the buffer is full
  // The free entries still come from the registered valid bits, so only this
  // short priority over the banks waits for the bank arbitration.
  always_comb begin
    replace = '0;
    replace_any = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (issue[b] && buffered_any[b] && !replace_any) begin
        replace = pick[b];
      end
      replace_any = replace_any | (issue[b] & buffered_any[b]);
    end
  end

  assign need_entry = in_valid & ~in_taken & ~merged;
  assign allocate = (first_free | (replace & {DEPTH{full}})) & {DEPTH{need_entry}};
  assign dropped = (need_entry & full & ~replace_any) | merge_refused;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~issuing) | allocate;
    end
  end

  // Choose the entries that take the new event
  // A full buffer writes it into every issuing entry and keeps only the one
  // allocated, because the reused entry is known only after the bank
  // arbitration.
  assign write_new = first_free | (issuing & {DEPTH{full}});
  assign write_merge = merge_target & ~count_full;
  assign written = write_new & {DEPTH{in_valid}};

  // Keep the age order
  // Every written entry becomes the youngest, allocated or not, since an entry
  // left free has no age that matters.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = i + 1; j < DEPTH; j++) begin
        if (reset) begin
          older[i][j] <= 1'b0;
        end else if (written[j]) begin
          older[i][j] <= 1'b1;
        end else if (written[i]) begin
          older[i][j] <= 1'b0;
        end
      end
    end
  end

  // Write the payload
  // A full buffer opens the clock of every entry, so that the clock enable never
  // waits for the bank arbitration, and the entries not written hold.
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic gated_clk;
    logic load;

    assign load = in_valid & (first_free[e] | match[e] | full);

    voq_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(test_enable),
      .gated_clk(gated_clk)
    );

    logic [INDEX_BITS-1:0] entry_index;
    logic [AMOUNT_BITS-1:0] entry_amount;
    logic [COUNT_BITS-1:0] entry_count;

    always_ff @(posedge gated_clk) begin
      if (write_new[e]) begin
        entry_index <= in_index;
        entry_amount <= in_amount;
        entry_count <= COUNT_BITS'(1);
      end else if (write_merge[e]) begin
        entry_amount <= merge_sum[AMOUNT_BITS] ? '1 : merge_sum[AMOUNT_BITS-1:0];
        entry_count <= match_count + COUNT_BITS'(1);
      end
    end

    assign index[e] = entry_index;
    assign amount[e] = entry_amount;
    assign count[e] = entry_count;
  end

endmodule
