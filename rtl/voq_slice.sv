// Scheduler slice

module voq_slice
  import voq_pkg::*;
(
  input  logic core_clk,
  input  logic ring_clk,
  input  logic core_reset,
  input  logic ring_reset,

  // Enqueue reports
  input  logic enq_valid,
  input  logic [INDEX_BITS-1:0] enq_index,
  input  logic [LENGTH_BITS-1:0] enq_length,
  output logic enq_credit,

  // Credit grants
  input  logic fgrant_valid,
  input  logic [INDEX_BITS-1:0] fgrant_index,
  input  logic [BYTES_BITS-1:0] fgrant_bytes,
  input  logic lgrant_valid,
  input  logic [INDEX_BITS-1:0] lgrant_index,
  input  logic [BYTES_BITS-1:0] lgrant_bytes,

  // Offers
  output logic foffer_valid,
  output logic [INDEX_BITS-1:0] foffer_index,
  output logic [BYTES_BITS-1:0] foffer_bytes,
  output logic [PORT_BITS-1:0] foffer_port,
  output logic loffer_valid,
  output logic [INDEX_BITS-1:0] loffer_index,
  output logic [BYTES_BITS-1:0] loffer_bytes,
  output logic [PORT_BITS-1:0] loffer_port,
  input  logic fcredit,
  input  logic lcredit,
  input  logic [PORT_BITS-1:0] lcredit_port,
  input  logic [PORTS-1:0] port_shaped,
  input  logic [PORTS-1:0] port_over_rate,

  // Credit requests
  output logic creq_valid,
  output logic [INDEX_BITS-1:0] creq_index,
  output logic [STATE_BITS-1:0] creq_state,
  input  logic creq_credit,

  output logic ready,

  // Register ring
  input  logic [7:0] ring_in_data,
  input  logic ring_in_frame,
  output logic [7:0] ring_out_data,
  output logic ring_out_frame,

  // Scan
  input  logic scan_en,
  input  logic test_mode,
  // The flow stitches the chains from these pins.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0] scan_out
);

  localparam int OFFER_BITS = INDEX_BITS + BYTES_BITS + PORT_BITS;
  localparam int REQUEST_BITS = INDEX_BITS + STATE_BITS;

  logic test_enable;

  // Reset copies, one per unit
  logic core_reset_pins;
  logic core_reset_node;
  logic core_reset_regs;
  logic core_reset_fabric_grants;
  logic core_reset_local_grants;
  logic core_reset_enqueues;
  logic [BANKS-1:0] core_reset_bank;
  logic core_reset_select;
  logic core_reset_request_gen;
  logic core_reset_fabric_offers;
  logic core_reset_local_offers;
  logic core_reset_requests;
  logic ring_reset_pins;
  logic ring_reset_node;

  assign scan_out = '0;
  assign test_enable = scan_en | test_mode;

  // ==== Pin registers ====

  // Register each reset at the pin once for each unit
  always_ff @(posedge core_clk) begin
    core_reset_pins <= core_reset;
    core_reset_node <= core_reset;
    core_reset_regs <= core_reset;
    core_reset_fabric_grants <= core_reset;
    core_reset_local_grants <= core_reset;
    core_reset_enqueues <= core_reset;
    core_reset_bank <= {BANKS{core_reset}};
    core_reset_select <= core_reset;
    core_reset_request_gen <= core_reset;
    core_reset_fabric_offers <= core_reset;
    core_reset_local_offers <= core_reset;
    core_reset_requests <= core_reset;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_pins <= ring_reset;
    ring_reset_node <= ring_reset;
  end

  logic enq_valid_pin;
  logic [INDEX_BITS-1:0] enq_index_pin;
  logic [LENGTH_BITS-1:0] enq_length_pin;
  logic fgrant_valid_pin;
  logic [INDEX_BITS-1:0] fgrant_index_pin;
  logic [BYTES_BITS-1:0] fgrant_bytes_pin;
  logic lgrant_valid_pin;
  logic [INDEX_BITS-1:0] lgrant_index_pin;
  logic [BYTES_BITS-1:0] lgrant_bytes_pin;
  logic [1:0] source_credit_pin;
  logic [PORT_BITS-1:0] credit_port_pin;
  logic [PORTS-1:0] port_shaped_pin;
  logic [PORTS-1:0] port_over_rate_pin;
  logic creq_credit_pin;
  logic [7:0] ring_in_data_pin;
  logic ring_in_frame_pin;

  always_ff @(posedge core_clk) begin
    if (core_reset_pins) begin
      enq_valid_pin <= 1'b0;
      fgrant_valid_pin <= 1'b0;
      lgrant_valid_pin <= 1'b0;
      source_credit_pin <= '0;
      credit_port_pin <= '0;
      port_shaped_pin <= '0;
      port_over_rate_pin <= '0;
      creq_credit_pin <= 1'b0;
    end else begin
      enq_valid_pin <= enq_valid;
      fgrant_valid_pin <= fgrant_valid;
      lgrant_valid_pin <= lgrant_valid;
      source_credit_pin <= {lcredit, fcredit};
      credit_port_pin <= lcredit_port;
      port_shaped_pin <= port_shaped;
      port_over_rate_pin <= port_over_rate;
      creq_credit_pin <= creq_credit;
    end
  end

  always_ff @(posedge core_clk) begin
    enq_index_pin <= enq_index;
    enq_length_pin <= enq_length;
    fgrant_index_pin <= fgrant_index;
    fgrant_bytes_pin <= fgrant_bytes;
    lgrant_index_pin <= lgrant_index;
    lgrant_bytes_pin <= lgrant_bytes;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset_pins) begin
      ring_in_data_pin <= '0;
      ring_in_frame_pin <= 1'b0;
    end else begin
      ring_in_data_pin <= ring_in_data;
      ring_in_frame_pin <= ring_in_frame;
    end
  end

  // ==== Register ring and slice registers ====

  logic reg_valid;
  logic reg_write;
  logic [15:0] reg_address;
  logic [31:0] reg_wdata;
  logic reg_done;
  logic reg_error;
  logic [31:0] reg_rdata;

  voq_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset_node),
    .core_clk(core_clk),
    .core_reset(core_reset_node),
    .ready(ready),
    .ring_in_data(ring_in_data_pin),
    .ring_in_frame(ring_in_frame_pin),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_error(reg_error),
    .reg_rdata(reg_rdata)
  );

  logic [BYTES_BITS-1:0] quantum [2];
  logic [QUEUED_BITS-1:0] threshold1;
  logic [QUEUED_BITS-1:0] threshold2;
  logic [QUEUED_BITS:0] threshold1_quantum [2];
  logic [QUEUED_BITS:0] threshold2_quantum [2];
  logic table_valid;
  logic [INDEX_BITS-1:0] table_index;
  logic table_write;
  entry_t table_data;
  logic table_issue;
  logic table_done;
  entry_t table_entry;
  logic table_uncorrectable;
  logic fill_start;
  logic fill_port_index;
  logic [BANKS-1:0] fill_done;
  logic inject_armed;
  logic [WORD_BITS-1:0] inject_mask;
  logic inject_used;
  logic [BANKS-1:0] bank_ready;
  logic [BANKS-1:0] count_corrected;
  logic [GRANT_COUNT_BITS-1:0] count_uncorrectable [BANKS];
  logic [INDEX_BITS-1:0] uncorrectable_index [BANKS];
  logic [GRANT_COUNT_BITS-1:0] count_dropped [BANKS];
  logic [BANKS-1:0] count_credit_saturated;
  logic [BANKS-1:0] count_queued_saturated;
  logic [1:0] grant_dropped;
  logic [1:0] merge_saturated;

  voq_slice_regs u_regs (
    .clk(core_clk),
    .reset(core_reset_regs),
    .ready(ready),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_error(reg_error),
    .reg_rdata(reg_rdata),
    .quantum(quantum),
    .threshold1(threshold1),
    .threshold2(threshold2),
    .threshold1_quantum(threshold1_quantum),
    .threshold2_quantum(threshold2_quantum),
    .table_valid(table_valid),
    .table_index(table_index),
    .table_write(table_write),
    .table_data(table_data),
    .table_issue(table_issue),
    .table_done(table_done),
    .table_entry(table_entry),
    .table_uncorrectable(table_uncorrectable),
    .fill_start(fill_start),
    .fill_port_index(fill_port_index),
    .fill_done(fill_done),
    .inject_armed(inject_armed),
    .inject_mask(inject_mask),
    .inject_used(inject_used),
    .corrected(count_corrected),
    .uncorrectable(count_uncorrectable),
    .uncorrectable_index(uncorrectable_index),
    .dropped(count_dropped),
    .credit_saturated(count_credit_saturated),
    .queued_saturated(count_queued_saturated),
    .grant_dropped(grant_dropped),
    .merge_saturated(merge_saturated)
  );

  // ==== Event buffers ====

  logic [BANKS-1:0] s0_valid;
  logic [ROW_BITS-1:0] s0_row [BANKS];
  logic [BANKS-1:0] grant_valid [2];
  logic [ROW_BITS-1:0] grant_row [2][BANKS];
  logic [GRANT_SUM_BITS-1:0] grant_bytes [2][BANKS];
  logic [GRANT_COUNT_BITS-1:0] grant_count [2][BANKS];
  logic [BANKS-1:0] grant_issue [2];
  logic [BANKS-1:0] enqueue_valid;
  logic [ROW_BITS-1:0] enqueue_row [BANKS];
  logic [LENGTH_BITS-1:0] enqueue_length [BANKS];
  logic [BANKS-1:0] enqueue_issue;

  voq_event_buffer #(
    .DEPTH(GRANT_BUFFER_DEPTH),
    .AMOUNT_BITS(GRANT_SUM_BITS),
    .COUNT_BITS(GRANT_COUNT_BITS),
    .MERGE(1'b1)
  ) u_fabric_grants (
    .clk(core_clk),
    .reset(core_reset_fabric_grants),
    .test_enable(test_enable),
    .in_valid(fgrant_valid_pin),
    .in_index(fgrant_index_pin),
    .in_amount(GRANT_SUM_BITS'(fgrant_bytes_pin)),
    .block_valid(s0_valid),
    .block_row(s0_row),
    .candidate_valid(grant_valid[0]),
    .candidate_row(grant_row[0]),
    .candidate_amount(grant_bytes[0]),
    .candidate_count(grant_count[0]),
    .issue(grant_issue[0]),
    .dropped(grant_dropped[0]),
    .merge_saturated(merge_saturated[0])
  );

  voq_event_buffer #(
    .DEPTH(GRANT_BUFFER_DEPTH),
    .AMOUNT_BITS(GRANT_SUM_BITS),
    .COUNT_BITS(GRANT_COUNT_BITS),
    .MERGE(1'b1)
  ) u_local_grants (
    .clk(core_clk),
    .reset(core_reset_local_grants),
    .test_enable(test_enable),
    .in_valid(lgrant_valid_pin),
    .in_index(lgrant_index_pin),
    .in_amount(GRANT_SUM_BITS'(lgrant_bytes_pin)),
    .block_valid(s0_valid),
    .block_row(s0_row),
    .candidate_valid(grant_valid[1]),
    .candidate_row(grant_row[1]),
    .candidate_amount(grant_bytes[1]),
    .candidate_count(grant_count[1]),
    .issue(grant_issue[1]),
    .dropped(grant_dropped[1]),
    .merge_saturated(merge_saturated[1])
  );

  logic enqueue_dropped;
  logic enqueue_merge_saturated;
  // Enqueues never merge, so each entry stands for one report.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [GRANT_COUNT_BITS-1:0] enqueue_count [BANKS];
  /* verilator lint_on UNUSEDSIGNAL */

  voq_event_buffer #(
    .DEPTH(ENQ_BUFFER_DEPTH),
    .AMOUNT_BITS(LENGTH_BITS),
    .MERGE(1'b0)
  ) u_enqueues (
    .clk(core_clk),
    .reset(core_reset_enqueues),
    .test_enable(test_enable),
    .in_valid(enq_valid_pin),
    .in_index(enq_index_pin),
    .in_amount(enq_length_pin),
    .block_valid(s0_valid),
    .block_row(s0_row),
    .candidate_valid(enqueue_valid),
    .candidate_row(enqueue_row),
    .candidate_amount(enqueue_length),
    .candidate_count(enqueue_count),
    .issue(enqueue_issue),
    .dropped(enqueue_dropped),
    .merge_saturated(enqueue_merge_saturated)
  );

  // Return one enqueue credit a cycle for every entry freed
  localparam int RETURN_BITS = $clog2(ENQ_BUFFER_DEPTH + BANKS + 1);
  logic [RETURN_BITS-1:0] enqueue_returns;
  logic [RETURN_BITS-1:0] enqueue_returns_total;

  assign enqueue_returns_total = enqueue_returns + RETURN_BITS'($countones(enqueue_issue));

  always_ff @(posedge core_clk) begin
    if (core_reset_enqueues) begin
      enqueue_returns <= '0;
      enq_credit <= 1'b0;
    end else begin
      enq_credit <= enqueue_returns_total != '0;
      enqueue_returns <= enqueue_returns_total - RETURN_BITS'(enqueue_returns_total != '0);
    end
  end

  // The top sends enqueues only against credits, so the buffer never fills
  // and never merges.
  no_enqueue_overrun: assert property (@(posedge core_clk) disable iff (core_reset_enqueues !== 1'b0) !enqueue_dropped && !enqueue_merge_saturated);

  // ==== Banks ====

  logic [BANKS-1:0] table_issue_bank;
  logic [BANKS-1:0] table_done_bank;
  entry_t table_entry_bank [BANKS];
  logic [BANKS-1:0] table_uncorrectable_bank;
  logic [BANKS-1:0] inject_used_bank;
  logic [BANKS-1:0] request_valid;
  logic [ROW_BITS-1:0] request_row [BANKS];
  logic [BANKS-1:0] request_issue;
  logic [1:0] dequeue_demand [BANKS];
  logic [1:0] dequeue_credit;
  logic [1:0] dequeue_open [BANKS];
  logic [1:0] dequeue_urgent [BANKS];
  logic [1:0] dequeue_win [BANKS];
  logic [ROW_BITS-1:0] dequeue_row [2];
  logic [BANKS-1:0] fast_candidate;
  logic [BANKS-1:0] fast_path;
  logic [BANKS-1:0] s0_dequeue;
  logic [BANKS-1:0] fast_take;
  logic [BANKS-1:0] s3_valid;
  logic [ROW_BITS-1:0] s3_row [BANKS];
  logic [BANKS-1:0] s3_eligible_fabric;
  logic [BANKS-1:0] s3_eligible_local;
  logic [BANKS-1:0] s3_dequeue;
  logic [BANKS-1:0] s3_park;
  logic [BANKS-1:0] shaped_offer;
  logic [SLICE_QUEUES-1:0] parked;
  logic revisit;
  logic [BANKS-1:0] shaped_ahead;
  logic [PORTS-1:0] port_blocked;
  logic [BANKS-1:0] s3_pending;
  logic [1:0] s3_credit_return [BANKS];
  logic [BANKS-1:0] offer_valid;
  logic [BANKS-1:0] offer_path;
  logic [BYTES_BITS-1:0] offer_bytes [BANKS];
  logic [PORT_BITS-1:0] offer_port [BANKS];
  logic [BANKS-1:0] offer_write [2];
  logic [BANKS-1:0] request_send;
  logic [STATE_BITS-1:0] request_state [BANKS];
  logic [BANKS-1:0] request_credit_return;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic sram_read_enable;
    logic [ROW_BITS-1:0] sram_read_row;
    logic [WORD_BITS-1:0] sram_read_data;
    logic sram_write_enable;
    logic [ROW_BITS-1:0] sram_write_row;
    logic [WORD_BITS-1:0] sram_write_data;
    logic [ROW_BITS-1:0] uncorrectable_row;
    logic table_here;

    assign table_here = table_valid & (index_bank(table_index) == BANK_BITS'(b));

    voq_bank_controller #(
      .BANK(b)
    ) u_controller (
      .clk(core_clk),
      .reset(core_reset_bank[b]),
      .test_enable(test_enable),
      .ready(bank_ready[b]),
      .grant_valid({grant_valid[1][b], grant_valid[0][b]}),
      .grant_row('{grant_row[0][b], grant_row[1][b]}),
      .grant_bytes('{grant_bytes[0][b], grant_bytes[1][b]}),
      .grant_count('{grant_count[0][b], grant_count[1][b]}),
      .grant_issue({grant_issue[1][b], grant_issue[0][b]}),
      .enqueue_valid(enqueue_valid[b]),
      .enqueue_row(enqueue_row[b]),
      .enqueue_length(enqueue_length[b]),
      .enqueue_issue(enqueue_issue[b]),
      .table_valid(table_here),
      .table_row(index_row(table_index)),
      .table_write(table_write),
      .table_issue(table_issue_bank[b]),
      .fill_start(fill_start),
      .fill_port_index(fill_port_index),
      .request_valid(request_valid[b]),
      .request_row(request_row[b]),
      .request_issue(request_issue[b]),
      .dequeue_demand(dequeue_demand[b]),
      .dequeue_credit(dequeue_credit),
      .dequeue_open(dequeue_open[b]),
      .dequeue_urgent(dequeue_urgent[b]),
      .dequeue_win(dequeue_win[b]),
      .dequeue_row(dequeue_row),
      .s0_valid(s0_valid[b]),
      .s0_row(s0_row[b]),
      .s0_dequeue(s0_dequeue[b]),
      .fast_candidate(fast_candidate[b]),
      .fast_path(fast_path[b]),
      .fast_take(fast_take[b]),
      .s3_valid(s3_valid[b]),
      .s3_row(s3_row[b]),
      .s3_eligible_fabric(s3_eligible_fabric[b]),
      .s3_eligible_local(s3_eligible_local[b]),
      .s3_dequeue(s3_dequeue[b]),
      .s3_park(s3_park[b]),
      .shaped_offer(shaped_offer[b]),
      .shaped_ahead(shaped_ahead[b]),
      .s3_pending(s3_pending[b]),
      .s3_credit_return(s3_credit_return[b]),
      .offer_valid(offer_valid[b]),
      .offer_path(offer_path[b]),
      .offer_bytes(offer_bytes[b]),
      .offer_port(offer_port[b]),
      .request_send(request_send[b]),
      .request_state(request_state[b]),
      .request_credit_return(request_credit_return[b]),
      .table_done(table_done_bank[b]),
      .table_entry(table_entry_bank[b]),
      .table_uncorrectable(table_uncorrectable_bank[b]),
      .fill_done(fill_done[b]),
      .quantum(quantum),
      .threshold1(threshold1),
      .threshold2(threshold2),
      .threshold1_quantum(threshold1_quantum),
      .threshold2_quantum(threshold2_quantum),
      .port_shaped(port_shaped_pin),
      .port_blocked(port_blocked),
      .table_data(table_data),
      .inject_armed(inject_armed),
      .inject_mask(inject_mask),
      .inject_used(inject_used_bank[b]),
      .count_corrected(count_corrected[b]),
      .count_uncorrectable(count_uncorrectable[b]),
      .uncorrectable_row(uncorrectable_row),
      .count_dropped(count_dropped[b]),
      .count_credit_saturated(count_credit_saturated[b]),
      .count_queued_saturated(count_queued_saturated[b]),
      .sram_read_enable(sram_read_enable),
      .sram_read_row(sram_read_row),
      .sram_read_data(sram_read_data),
      .sram_write_enable(sram_write_enable),
      .sram_write_row(sram_write_row),
      .sram_write_data(sram_write_data)
    );

    voq_sram_2p u_sram (
      .clk(core_clk),
      .read_enable(sram_read_enable),
      .read_row(sram_read_row),
      .read_data(sram_read_data),
      .write_enable(sram_write_enable),
      .write_row(sram_write_row),
      .write_data(sram_write_data)
    );

    assign uncorrectable_index[b] = INDEX_BITS'(32'(uncorrectable_row) * BANKS + b);
  end

  // Let the lowest bank commit the cycle's one offer for a shaped port
  always_comb begin
    logic ahead;
    ahead = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      shaped_ahead[b] = ahead;
      ahead = ahead | shaped_offer[b];
    end
  end

  // Collect the table access result
  assign table_issue = |table_issue_bank;
  assign table_done = |table_done_bank;
  assign inject_used = |inject_used_bank;

  always_comb begin
    table_entry = table_entry_bank[0];
    table_uncorrectable = table_uncorrectable_bank[0];
    for (int b = 1; b < BANKS; b++) begin
      if (table_done_bank[b]) begin
        table_entry = table_entry_bank[b];
        table_uncorrectable = table_uncorrectable_bank[b];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset_pins) begin
      ready <= 1'b0;
    end else begin
      ready <= &bank_ready;
    end
  end

  // ==== Dequeue selection ====

  voq_dequeue_select u_select (
    .clk(core_clk),
    .reset(core_reset_select),
    .test_enable(test_enable),
    .s0_valid(s0_valid),
    .s0_row(s0_row),
    .s0_dequeue(s0_dequeue),
    .dequeue_open(dequeue_open),
    .dequeue_urgent(dequeue_urgent),
    .dequeue_demand(dequeue_demand),
    .dequeue_credit(dequeue_credit),
    .dequeue_win(dequeue_win),
    .dequeue_row(dequeue_row),
    .fast_candidate(fast_candidate),
    .fast_path(fast_path),
    .fast_take(fast_take),
    .s3_valid(s3_valid),
    .s3_row(s3_row),
    .s3_eligible_fabric(s3_eligible_fabric),
    .s3_eligible_local(s3_eligible_local),
    .s3_dequeue(s3_dequeue),
    .s3_park(s3_park),
    .s3_credit_return(s3_credit_return),
    .s3_port(offer_port),
    .local_offer(offer_write[1]),
    .source_credit(source_credit_pin),
    .credit_port(credit_port_pin),
    .port_shaped(port_shaped_pin),
    .port_over_rate(port_over_rate_pin),
    .port_blocked(port_blocked),
    .parked(parked),
    .revisit(revisit)
  );

  // ==== Request generator ====

  voq_request_gen u_request_gen (
    .clk(core_clk),
    .reset(core_reset_request_gen),
    .test_enable(test_enable),
    .pending_valid(s3_pending),
    .pending_row(s3_row),
    .request_valid(request_valid),
    .request_row(request_row),
    .request_issue(request_issue),
    .credit_in(creq_credit_pin),
    .credit_return(request_credit_return),
    .parked(parked),
    .revisit(revisit)
  );

  // ==== Offer and request collectors ====

  logic [OFFER_BITS-1:0] offer_data [BANKS];
  logic [OFFER_BITS-1:0] offer_out [2];
  logic [REQUEST_BITS-1:0] request_data [BANKS];
  logic [REQUEST_BITS-1:0] request_out;

  for (genvar b = 0; b < BANKS; b++) begin : gen_collect
    assign offer_data[b] = {INDEX_BITS'(32'(s3_row[b]) * BANKS + b), offer_bytes[b], offer_port[b]};
    assign offer_write[0][b] = offer_valid[b] & (offer_path[b] == PATH_FABRIC);
    assign offer_write[1][b] = offer_valid[b] & (offer_path[b] == PATH_LOCAL);
    assign request_data[b] = {INDEX_BITS'(32'(s3_row[b]) * BANKS + b), request_state[b]};
  end

  voq_merge_fifo #(
    .WRITERS(BANKS),
    .DEPTH(SOURCE_DEPTH),
    .WIDTH(OFFER_BITS)
  ) u_fabric_offers (
    .clk(core_clk),
    .reset(core_reset_fabric_offers),
    .test_enable(test_enable),
    .write_valid(offer_write[0]),
    .write_data(offer_data),
    .out_valid(foffer_valid),
    .out_data(offer_out[0])
  );

  voq_merge_fifo #(
    .WRITERS(BANKS),
    .DEPTH(SOURCE_DEPTH),
    .WIDTH(OFFER_BITS)
  ) u_local_offers (
    .clk(core_clk),
    .reset(core_reset_local_offers),
    .test_enable(test_enable),
    .write_valid(offer_write[1]),
    .write_data(offer_data),
    .out_valid(loffer_valid),
    .out_data(offer_out[1])
  );

  assign {foffer_index, foffer_bytes, foffer_port} = offer_out[0];
  assign {loffer_index, loffer_bytes, loffer_port} = offer_out[1];

  voq_merge_fifo #(
    .WRITERS(BANKS),
    .DEPTH(REQ_CREDITS),
    .WIDTH(REQUEST_BITS)
  ) u_requests (
    .clk(core_clk),
    .reset(core_reset_requests),
    .test_enable(test_enable),
    .write_valid(request_send),
    .write_data(request_data),
    .out_valid(creq_valid),
    .out_data(request_out)
  );

  assign {creq_index, creq_state} = request_out;

endmodule
