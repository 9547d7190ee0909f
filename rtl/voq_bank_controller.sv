// Queue table bank controller

module voq_bank_controller
  import voq_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  output logic ready,

  // Event sources, indexed by path for grants
  input  logic [1:0] grant_valid,
  input  logic [ROW_BITS-1:0] grant_row [2],
  input  logic [GRANT_SUM_BITS-1:0] grant_bytes [2],
  input  logic [GRANT_COUNT_BITS-1:0] grant_count [2],
  output logic [1:0] grant_issue,
  input  logic enqueue_valid,
  input  logic [ROW_BITS-1:0] enqueue_row,
  input  logic [LENGTH_BITS-1:0] enqueue_length,
  output logic enqueue_issue,
  input  logic table_valid,
  input  logic [ROW_BITS-1:0] table_row,
  input  logic table_write,
  output logic table_issue,
  input  logic fill_start,
  input  logic fill_port_index,
  input  logic request_valid,
  input  logic [ROW_BITS-1:0] request_row,
  output logic request_issue,

  // Dequeue selections
  input  logic [1:0] dequeue_demand,
  input  logic [1:0] dequeue_credit,
  output logic [1:0] dequeue_open,
  output logic [1:0] dequeue_urgent,
  input  logic [1:0] dequeue_win,
  input  logic [ROW_BITS-1:0] dequeue_row [2],

  // Row held in S0
  output logic s0_valid,
  output logic [ROW_BITS-1:0] s0_row,
  output logic s0_dequeue,

  // Fast path
  output logic fast_candidate,
  output logic fast_path,
  input  logic fast_take,

  // S3 results
  output logic s3_valid,
  output logic [ROW_BITS-1:0] s3_row,
  output logic s3_eligible_fabric,
  output logic s3_eligible_local,
  output logic s3_dequeue,
  output logic s3_park,
  output logic shaped_offer,
  input  logic shaped_ahead,
  output logic s3_pending,
  output logic [1:0] s3_credit_return,
  output logic offer_valid,
  output logic offer_path,
  output logic [BYTES_BITS-1:0] offer_bytes,
  output logic [PORT_BITS-1:0] offer_port,
  output logic request_send,
  output logic [STATE_BITS-1:0] request_state,
  output logic request_credit_return,

  // Table access completion
  output logic table_done,
  output entry_t table_entry,
  output logic table_uncorrectable,
  output logic fill_done,

  // Registers
  input  logic [BYTES_BITS-1:0] quantum [2],
  input  logic [QUEUED_BITS-1:0] threshold1,
  input  logic [QUEUED_BITS-1:0] threshold2,
  input  logic [QUEUED_BITS:0] threshold1_quantum [2],
  input  logic [QUEUED_BITS:0] threshold2_quantum [2],
  input  logic [PORTS-1:0] port_shaped,
  input  logic [PORTS-1:0] port_blocked,
  input  entry_t table_data,
  input  logic inject_armed,
  input  logic [WORD_BITS-1:0] inject_mask,
  output logic inject_used,

  // Event counts
  output logic count_corrected,
  output logic [GRANT_COUNT_BITS-1:0] count_uncorrectable,
  output logic [ROW_BITS-1:0] uncorrectable_row,
  output logic [GRANT_COUNT_BITS-1:0] count_dropped,
  output logic count_credit_saturated,
  output logic count_queued_saturated,

  // SRAM
  output logic sram_read_enable,
  output logic [ROW_BITS-1:0] sram_read_row,
  input  logic [WORD_BITS-1:0] sram_read_data,
  output logic sram_write_enable,
  output logic [ROW_BITS-1:0] sram_write_row,
  output logic [WORD_BITS-1:0] sram_write_data
);

  typedef enum logic [2:0] {
    KIND_GRANT,
    KIND_ENQUEUE,
    KIND_DEQUEUE,
    KIND_TABLE,
    KIND_FILL,
    KIND_REQUEST
  } kind_t;

  localparam int WAIT_BITS = $clog2(EVENT_WAIT_LIMIT);
  localparam logic [WAIT_BITS-1:0] WAIT_FULL = WAIT_BITS'(EVENT_WAIT_LIMIT - 1);
  localparam logic signed [CREDIT_BITS:0] CREDIT_MAX = (CREDIT_BITS+1)'(2 ** (CREDIT_BITS - 1) - 1);

  // Invert the check bits of a poisoned entry, so that the stored word stays
  // uncorrectable until a table write replaces it.
  localparam logic [WORD_BITS-1:0] POISON_FLIP = {{CHECK_BITS{1'b1}}, {DATA_BITS{1'b0}}};

  // ==== Table initialisation ====

  logic initialising;
  logic [ROW_BITS-1:0] init_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      initialising <= 1'b1;
      init_row <= '0;
      ready <= 1'b0;
    end else if (initialising) begin
      init_row <= init_row + ROW_BITS'(1);
      if (init_row == ROW_BITS'(ROWS - 1)) begin
        initialising <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  // ==== S0: choose the event ====

  logic [WAIT_BITS-1:0] enqueue_wait;
  logic [WAIT_BITS-1:0] table_wait;
  logic [WAIT_BITS-1:0] request_wait;
  logic [WAIT_BITS-1:0] dequeue_wait [2];
  logic enqueue_urgent;
  logic table_urgent;
  logic request_urgent;
  logic urgent_other;
  logic grant_any;
  logic grant_turn;
  logic grant_path;
  logic choose_grant;
  logic choose_enqueue;
  logic choose_table;
  logic choose_request;
  logic choose_fill;
  logic dequeue_here;
  logic dequeue_path;

  logic s0_load;
  kind_t s0_kind;
  logic [GRANT_SUM_BITS-1:0] s0_amount;
  logic [GRANT_COUNT_BITS-1:0] s0_count;
  logic s0_path;
  logic s0_table_write;
  kind_t s0_kind_next;
  logic [ROW_BITS-1:0] s0_row_next;
  logic [GRANT_SUM_BITS-1:0] s0_amount_next;
  logic s0_path_next;

  // Hold table and request events one cycle behind an event on their row
  logic table_ready;
  logic request_ready;

  assign table_ready = table_valid & ~(s0_valid & (s0_row == table_row));
  assign request_ready = request_valid & ~(s0_valid & (s0_row == request_row));

  // Step a table fill through every row
  // The fill has the bank to itself, so every other source waits in its
  // buffer and the events already in the pipeline finish ahead of it.
  logic fill_active;
  logic [ROW_BITS-1:0] fill_row;
  logic fill_ready;

  assign fill_ready = fill_active & ~(s0_valid & (s0_row == fill_row));
  assign choose_fill = ready & fill_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_active <= 1'b0;
      fill_row <= '0;
    end else if (fill_start) begin
      fill_active <= 1'b1;
      fill_row <= '0;
    end else if (choose_fill) begin
      fill_row <= fill_row + ROW_BITS'(1);
      if (fill_row == ROW_BITS'(ROWS - 1)) begin
        fill_active <= 1'b0;
      end
    end
  end

  assign enqueue_urgent = enqueue_valid & (enqueue_wait == WAIT_FULL);
  assign table_urgent = table_ready & (table_wait == WAIT_FULL);
  assign request_urgent = request_ready & (request_wait == WAIT_FULL);

  // Make a dequeue urgent only while its path holds a source-queue credit,
  // since without one the slot goes unused and the grants starve.
  assign dequeue_urgent[0] = (dequeue_wait[0] == WAIT_FULL) & dequeue_credit[0];
  assign dequeue_urgent[1] = (dequeue_wait[1] == WAIT_FULL) & dequeue_credit[1];

  assign urgent_other = enqueue_urgent | table_urgent | request_urgent;
  assign grant_any = |grant_valid;
  assign grant_path = (grant_valid == 2'b11) ? grant_turn : grant_valid[1];

  // Open the slot to dequeues
  // An urgent dequeue path displaces grants and the other path.
  assign dequeue_open[0] = ready & ~fill_active & ~urgent_other & (dequeue_urgent[0] | (~grant_any & ~dequeue_urgent[1]));
  assign dequeue_open[1] = ready & ~fill_active & ~urgent_other & (dequeue_urgent[1] | (~grant_any & ~dequeue_urgent[0]));

  // Rank the other sources
  always_comb begin
    choose_grant = 1'b0;
    choose_enqueue = 1'b0;
    choose_table = 1'b0;
    choose_request = 1'b0;
    if (ready && !fill_active) begin
      if (enqueue_urgent) begin
        choose_enqueue = 1'b1;
      end else if (table_urgent) begin
        choose_table = 1'b1;
      end else if (request_urgent) begin
        choose_request = 1'b1;
      end else if (grant_any && dequeue_urgent == 2'b00) begin
        choose_grant = 1'b1;
      end else if (enqueue_valid) begin
        choose_enqueue = 1'b1;
      end else if (table_ready) begin
        choose_table = 1'b1;
      end else if (request_ready) begin
        choose_request = 1'b1;
      end
    end
  end

  // Let a dequeue selection take the slot when it arrives
  assign dequeue_here = |dequeue_win;
  assign dequeue_path = dequeue_win[1];

  assign grant_issue[0] = choose_grant & ~grant_path;
  assign grant_issue[1] = choose_grant & grant_path;
  assign enqueue_issue = choose_enqueue & ~dequeue_here;
  assign table_issue = choose_table & ~dequeue_here;
  assign request_issue = choose_request & ~dequeue_here;

  always_comb begin
    s0_kind_next = KIND_REQUEST;
    s0_row_next = request_row;
    s0_amount_next = '0;
    s0_path_next = dequeue_path;
    if (dequeue_here) begin
      s0_kind_next = KIND_DEQUEUE;
      s0_row_next = dequeue_row[dequeue_path];
    end else if (choose_grant) begin
      s0_kind_next = KIND_GRANT;
      s0_row_next = grant_row[grant_path];
      s0_amount_next = grant_bytes[grant_path];
    end else if (choose_enqueue) begin
      s0_kind_next = KIND_ENQUEUE;
      s0_row_next = enqueue_row;
      s0_amount_next = GRANT_SUM_BITS'(enqueue_length);
    end else if (choose_table) begin
      s0_kind_next = KIND_TABLE;
      s0_row_next = table_row;
    end else if (choose_fill) begin
      s0_kind_next = KIND_FILL;
      s0_row_next = fill_row;
    end
  end

  // Age the waiting sources
  always_ff @(posedge clk) begin
    if (reset) begin
      enqueue_wait <= '0;
      table_wait <= '0;
      request_wait <= '0;
      dequeue_wait[0] <= '0;
      dequeue_wait[1] <= '0;
      grant_turn <= 1'b0;
    end else begin
      // Hold the count through cycles in which the waiting event is held back
      // by the row spacing, so that a flood on its own row cannot keep resetting it.
      if (enqueue_issue) begin
        enqueue_wait <= '0;
      end else if (enqueue_valid) begin
        enqueue_wait <= enqueue_wait + WAIT_BITS'(enqueue_wait != WAIT_FULL);
      end
      if (table_issue) begin
        table_wait <= '0;
      end else if (table_valid) begin
        table_wait <= table_wait + WAIT_BITS'(table_wait != WAIT_FULL);
      end
      if (request_issue) begin
        request_wait <= '0;
      end else if (request_valid) begin
        request_wait <= request_wait + WAIT_BITS'(request_wait != WAIT_FULL);
      end
      for (int p = 0; p < 2; p++) begin
        if (dequeue_demand[p] && !dequeue_win[p]) begin
          dequeue_wait[p] <= dequeue_wait[p] + WAIT_BITS'(dequeue_wait[p] != WAIT_FULL);
        end else begin
          dequeue_wait[p] <= '0;
        end
      end
      if (choose_grant && grant_valid == 2'b11) begin
        grant_turn <= ~grant_turn;
      end
    end
  end

  // S0 register
  logic s0_gated_clk;

  assign s0_load = ready & (grant_any | enqueue_valid | table_ready | request_ready | fill_ready | (|dequeue_open));

  voq_clock_gate u_gate_s0 (
    .clk(clk),
    .enable(s0_load),
    .test_enable(test_enable),
    .gated_clk(s0_gated_clk)
  );

  logic s0_valid_next;

  assign s0_valid_next = dequeue_here | choose_grant | choose_enqueue | choose_table | choose_request | choose_fill;

  always_ff @(posedge clk) begin
    if (reset) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= s0_valid_next;
    end
  end

  row_spacing: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(s0_valid && s0_valid_next) || s0_row_next != s0_row);

  always_ff @(posedge s0_gated_clk) begin
    s0_kind <= s0_kind_next;
    s0_row <= s0_row_next;
    s0_amount <= s0_amount_next;
    s0_count <= grant_count[grant_path];
    s0_path <= s0_path_next;
    s0_table_write <= table_write;
  end

  // Read the row, unless S4 writes it in the same cycle
  logic s4_valid;
  logic [ROW_BITS-1:0] s4_row;
  logic s0_from_written;

  assign s0_from_written = s4_valid & (s4_row == s0_row);
  assign sram_read_enable = s0_valid & ~s0_from_written;
  assign sram_read_row = s0_row;
  assign s0_dequeue = s0_valid & (s0_kind == KIND_DEQUEUE);

  // ==== S1: correct the read data ====

  logic s1_valid;
  kind_t s1_kind;
  logic [ROW_BITS-1:0] s1_row;
  logic [GRANT_SUM_BITS-1:0] s1_amount;
  logic [GRANT_COUNT_BITS-1:0] s1_count;
  logic s1_path;
  logic s1_table_write;
  logic s1_from_written;
  logic s1_gated_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  voq_clock_gate u_gate_s1 (
    .clk(clk),
    .enable(s0_valid),
    .test_enable(test_enable),
    .gated_clk(s1_gated_clk)
  );

  always_ff @(posedge s1_gated_clk) begin
    s1_kind <= s0_kind;
    s1_row <= s0_row;
    s1_amount <= s0_amount;
    s1_count <= s0_count;
    s1_path <= s0_path;
    s1_table_write <= s0_table_write;
    s1_from_written <= s0_from_written;
  end

  logic [DATA_BITS-1:0] read_entry;
  logic read_corrected;
  logic read_uncorrectable;

  voq_secded_decode u_decode (
    .word(sram_read_data),
    .data(read_entry),
    .corrected(read_corrected),
    .uncorrectable(read_uncorrectable)
  );

  // Forward from S4 and from the write just done
  entry_t s4_entry;
  logic s4_poison;
  entry_t written_entry;
  logic written_poison;
  logic s1_from_s4;
  logic s1_from_sram;
  entry_t s1_entry;
  logic s1_poison;

  assign s1_from_s4 = s4_valid & (s4_row == s1_row);
  assign s1_from_sram = ~s1_from_s4 & ~s1_from_written;

  always_comb begin
    if (s1_from_s4) begin
      s1_entry = s4_entry;
      s1_poison = s4_poison;
    end else if (s1_from_written) begin
      s1_entry = written_entry;
      s1_poison = written_poison;
    end else begin
      s1_entry = entry_t'(read_entry);
      s1_poison = read_uncorrectable;
    end
  end

  // ==== S2: apply grant, enqueue or table write ====

  logic s2_valid;
  kind_t s2_kind;
  logic [ROW_BITS-1:0] s2_row;
  logic [GRANT_SUM_BITS-1:0] s2_amount;
  logic [GRANT_COUNT_BITS-1:0] s2_count;
  logic s2_path;
  logic s2_table_write;
  entry_t s2_read;
  logic s2_read_poison;
  logic s2_corrected;
  logic s2_gated_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
      s2_corrected <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_corrected <= s1_valid & s1_from_sram & read_corrected;
    end
  end

  voq_clock_gate u_gate_s2 (
    .clk(clk),
    .enable(s1_valid),
    .test_enable(test_enable),
    .gated_clk(s2_gated_clk)
  );

  always_ff @(posedge s2_gated_clk) begin
    s2_kind <= s1_kind;
    s2_row <= s1_row;
    s2_amount <= s1_amount;
    s2_count <= s1_count;
    s2_path <= s1_path;
    s2_table_write <= s1_table_write;
    s2_read <= s1_entry;
    s2_read_poison <= s1_poison;
  end

  // Take the row from S4 when the event two ahead holds it
  entry_t s2_current;
  logic s2_current_poison;

  logic s2_from_s4;

  assign s2_from_s4 = s4_valid & (s4_row == s2_row);

  always_comb begin
    if (s2_from_s4) begin
      s2_current = s4_entry;
      s2_current_poison = s4_poison;
    end else begin
      s2_current = s2_read;
      s2_current_poison = s2_read_poison;
    end
  end

  // Apply the event
  // A grant stands for every grant merged into its buffer entry.
  logic [GRANT_COUNT_BITS-1:0] s2_events;
  logic s2_active;
  logic s2_dropped;
  logic signed [CREDIT_BITS:0] credit_sum;
  logic [QUEUED_BITS:0] queued_sum;
  logic credit_saturated;
  logic queued_saturated;
  entry_t s2_entry;
  logic s2_poison;
  logic s2_eligible;
  logic s2_in_flight;
  logic [PORT_BITS-1:0] fill_port;

  assign s2_events = (s2_kind == KIND_GRANT) ? s2_count : GRANT_COUNT_BITS'(1);
  assign s2_active = s2_current.enabled & ~s2_current_poison;
  assign s2_dropped = s2_valid & ~s2_active & (s2_kind == KIND_GRANT || s2_kind == KIND_ENQUEUE);
  assign credit_sum = (CREDIT_BITS+1)'(s2_current.credit) + $signed({5'b0, s2_amount});
  assign queued_sum = {1'b0, s2_current.queued} + (QUEUED_BITS+1)'(s2_amount[LENGTH_BITS-1:0]);
  assign credit_saturated = credit_sum > CREDIT_MAX;
  assign queued_saturated = queued_sum[QUEUED_BITS];
  assign fill_port = PORT_BITS'(32'(s2_row) * BANKS + BANK);

  always_comb begin
    s2_entry = s2_current;
    s2_poison = s2_current_poison;
    if (s2_kind == KIND_GRANT && s2_active) begin
      s2_entry.credit = credit_saturated ? CREDIT_MAX[CREDIT_BITS-1:0] : credit_sum[CREDIT_BITS-1:0];
    end
    if (s2_kind == KIND_ENQUEUE && s2_active) begin
      s2_entry.queued = queued_saturated ? '1 : queued_sum[QUEUED_BITS-1:0];
    end
    if ((s2_kind == KIND_TABLE && s2_table_write) || s2_kind == KIND_FILL) begin
      s2_entry = table_data;
      s2_poison = 1'b0;
    end
    if (s2_kind == KIND_FILL && fill_port_index) begin
      s2_entry.port = fill_port;
    end
  end

  assign s2_eligible = s2_entry.enabled & ~s2_poison & (s2_entry.credit > 0) & (s2_entry.queued != '0);

  // Offer the queue for the fast path
  // A queue whose dequeue selection sits in S0 is in flight; no earlier
  // selection can still be open, because of the row spacing.
  assign s2_in_flight = s0_valid & (s0_kind == KIND_DEQUEUE) & (s0_row == s2_row);
  assign fast_candidate = s2_valid & s2_active & (s2_kind == KIND_GRANT || s2_kind == KIND_ENQUEUE) & s2_eligible & ~s2_in_flight
                        & ~((s2_entry.path == PATH_LOCAL) & port_blocked[s2_entry.port]);
  assign fast_path = s2_entry.path;

  // ==== S3: debit, eligibility, request state, offer ====

  kind_t s3_kind;
  logic s3_path;
  entry_t s3_entry;
  logic s3_poison;
  logic s3_eligible;
  logic s3_table;
  logic s3_table_write;
  logic s3_fill;
  logic s3_gated_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
      s3_dequeue <= 1'b0;
      count_dropped <= '0;
      count_credit_saturated <= 1'b0;
      count_queued_saturated <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_dequeue <= s2_valid & ((s2_kind == KIND_DEQUEUE) | fast_take);
      count_dropped <= s2_dropped ? s2_events : '0;
      count_credit_saturated <= s2_valid & (s2_kind == KIND_GRANT) & s2_active & credit_saturated;
      count_queued_saturated <= s2_valid & (s2_kind == KIND_ENQUEUE) & s2_active & queued_saturated;
    end
  end

  voq_clock_gate u_gate_s3 (
    .clk(clk),
    .enable(s2_valid),
    .test_enable(test_enable),
    .gated_clk(s3_gated_clk)
  );

  always_ff @(posedge s3_gated_clk) begin
    s3_kind <= s2_kind;
    s3_row <= s2_row;
    s3_path <= (s2_kind == KIND_DEQUEUE) ? s2_path : s2_entry.path;
    s3_entry <= s2_entry;
    s3_poison <= s2_poison;
    s3_eligible <= s2_eligible;
    s3_table <= s2_kind == KIND_TABLE;
    s3_table_write <= s2_table_write;
    s3_fill <= s2_kind == KIND_FILL;
  end

  // Size and debit the dequeue
  // Both debit results and the thresholds already offset by the quantum are
  // formed in parallel, to keep the stage to one subtract.
  logic [BYTES_BITS-1:0] s3_quantum;
  logic [QUEUED_BITS:0] queued_less_quantum;
  logic whole_quantum;
  logic signed [CREDIT_BITS:0] credit_less_quantum;
  logic signed [CREDIT_BITS-1:0] credit_less_queued;
  logic offerable;
  logic port_is_shaped;
  logic refused;
  logic take;
  logic eligible_after;
  logic [STATE_BITS-1:0] state_plain;
  logic [STATE_BITS-1:0] state_after;
  logic [STATE_BITS-1:0] state_new;
  logic s3_active;
  logic state_differs;
  entry_t s3_result;

  assign s3_quantum = quantum[s3_entry.path];
  assign queued_less_quantum = {1'b0, s3_entry.queued} - (QUEUED_BITS+1)'(s3_quantum);
  assign whole_quantum = ~queued_less_quantum[QUEUED_BITS];
  assign credit_less_quantum = (CREDIT_BITS+1)'(s3_entry.credit) - $signed((CREDIT_BITS+1)'(s3_quantum));
  assign credit_less_queued = s3_entry.credit - $signed(CREDIT_BITS'(s3_entry.queued[BYTES_BITS-1:0]));

  assign offerable = s3_valid & s3_dequeue & s3_eligible & (s3_entry.path == s3_path);
  // Refuse a shaped port at its offer limit, and every shaped port after the
  // first in this cycle, so that the slice's offer counts stay exact
  assign port_is_shaped = (s3_entry.path == PATH_LOCAL) & port_shaped[s3_entry.port];
  assign refused = port_is_shaped & (port_blocked[s3_entry.port] | shaped_ahead);
  assign take = offerable & ~refused;
  assign shaped_offer = offerable & port_is_shaped & ~port_blocked[s3_entry.port];

  // Park the queue of a blocked port at every event, and release it at the
  // first event after its port is free again
  assign s3_park = port_is_shaped & port_blocked[s3_entry.port];
  assign eligible_after = whole_quantum & (queued_less_quantum != '0) & (credit_less_quantum > 0);

  // Recompute the request state
  always_comb begin
    if (s3_entry.queued == '0) begin
      state_plain = 2'd0;
    end else if (s3_entry.queued < threshold1) begin
      state_plain = 2'd1;
    end else if (s3_entry.queued < threshold2) begin
      state_plain = 2'd2;
    end else begin
      state_plain = 2'd3;
    end
    if (!whole_quantum || queued_less_quantum == '0) begin
      state_after = 2'd0;
    end else if ({1'b0, s3_entry.queued} < threshold1_quantum[s3_entry.path]) begin
      state_after = 2'd1;
    end else if ({1'b0, s3_entry.queued} < threshold2_quantum[s3_entry.path]) begin
      state_after = 2'd2;
    end else begin
      state_after = 2'd3;
    end
  end

  assign state_new = take ? state_after : state_plain;
  assign s3_active = s3_entry.enabled & ~s3_poison;
  assign state_differs = s3_active & (state_new != s3_entry.req_state);

  always_comb begin
    s3_result = s3_entry;
    if (take) begin
      s3_result.queued = whole_quantum ? queued_less_quantum[QUEUED_BITS-1:0] : '0;
      s3_result.credit = whole_quantum ? credit_less_quantum[CREDIT_BITS-1:0] : credit_less_queued;
    end
    if (request_send) begin
      s3_result.req_state = state_new;
    end
  end

  // Report the outcome
  assign s3_eligible_fabric = (take ? eligible_after : s3_eligible) & (s3_entry.path == PATH_FABRIC);
  assign s3_eligible_local = (take ? eligible_after : s3_eligible) & (s3_entry.path == PATH_LOCAL);
  assign s3_pending = s3_valid & (s3_kind != KIND_REQUEST) & state_differs;
  assign s3_credit_return[0] = s3_dequeue & ~take & (s3_path == PATH_FABRIC);
  assign s3_credit_return[1] = s3_dequeue & ~take & (s3_path == PATH_LOCAL);

  assign offer_valid = take;
  assign offer_path = s3_entry.path;
  assign offer_bytes = whole_quantum ? s3_quantum : s3_entry.queued[BYTES_BITS-1:0];
  assign offer_port = s3_entry.port;

  assign request_send = s3_valid & (s3_kind == KIND_REQUEST) & state_differs;
  assign request_state = state_new;
  assign request_credit_return = s3_valid & (s3_kind == KIND_REQUEST) & ~state_differs;

  // ==== S4: encode and write ====

  logic s4_table;
  logic s4_table_write;
  logic s4_fill;
  logic s4_gated_clk;
  logic [WORD_BITS-1:0] encoded;
  logic [WORD_BITS-1:0] s4_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  voq_clock_gate u_gate_s4 (
    .clk(clk),
    .enable(s3_valid),
    .test_enable(test_enable),
    .gated_clk(s4_gated_clk)
  );

  always_ff @(posedge s4_gated_clk) begin
    s4_row <= s3_row;
    s4_entry <= s3_result;
    s4_poison <= s3_poison;
    s4_table <= s3_table;
    s4_table_write <= s3_table_write;
    s4_fill <= s3_fill;
  end

  voq_secded_encode u_encode (
    .data(s4_entry),
    .word(encoded)
  );

  // Inject only into a table access, since s4_table_write is stale for
  // every other event. A fill never takes the injection.
  assign inject_used = s4_valid & s4_table & s4_table_write & inject_armed;

  always_comb begin
    s4_word = encoded;
    if (s4_poison) begin
      s4_word = s4_word ^ POISON_FLIP;
    end
    if (inject_used) begin
      s4_word = s4_word ^ inject_mask;
    end
  end

  // Write the row, or a zero entry during initialisation
  // The code of an all-zero entry is zero, so the init word needs no encoder.
  assign sram_write_enable = s4_valid | initialising;
  assign sram_write_row = initialising ? init_row : s4_row;
  assign sram_write_data = initialising ? '0 : s4_word;

  // Keep the written entry for one cycle
  logic written_gated_clk;

  voq_clock_gate u_gate_written (
    .clk(clk),
    .enable(s4_valid),
    .test_enable(test_enable),
    .gated_clk(written_gated_clk)
  );

  always_ff @(posedge written_gated_clk) begin
    written_entry <= s4_entry;
    written_poison <= s4_poison;
  end

  // Complete a table access
  assign table_done = s4_valid & s4_table;
  assign table_entry = s4_entry;
  assign table_uncorrectable = s4_poison;

  // Finish the fill once its last row is written
  assign fill_done = s4_valid & s4_fill & (s4_row == ROW_BITS'(ROWS - 1));

  // Count errors found in read data that was used, and every event that
  // meets a poisoned entry, whether read or forwarded
  assign count_corrected = s2_valid & s2_corrected & ~s2_from_s4;
  assign count_uncorrectable = (s2_valid & s2_current_poison) ? s2_events : '0;
  assign uncorrectable_row = s2_row;

endmodule
