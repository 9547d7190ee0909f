// Dequeue selection for both paths

module voq_dequeue_select
  import voq_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  // Rows held in S0
  input  logic [BANKS-1:0] s0_valid,
  input  logic [ROW_BITS-1:0] s0_row [BANKS],
  input  logic [BANKS-1:0] s0_dequeue,

  // Bank slots
  input  logic [1:0] dequeue_open [BANKS],
  input  logic [1:0] dequeue_urgent [BANKS],
  output logic [1:0] dequeue_demand [BANKS],
  output logic [1:0] dequeue_credit,
  output logic [1:0] dequeue_win [BANKS],
  output logic [ROW_BITS-1:0] dequeue_row [2],

  // Fast path
  input  logic [BANKS-1:0] fast_candidate,
  input  logic [BANKS-1:0] fast_path,
  output logic [BANKS-1:0] fast_take,

  // S3 results
  input  logic [BANKS-1:0] s3_valid,
  input  logic [ROW_BITS-1:0] s3_row [BANKS],
  input  logic [BANKS-1:0] s3_eligible_fabric,
  input  logic [BANKS-1:0] s3_eligible_local,
  input  logic [BANKS-1:0] s3_dequeue,
  input  logic [BANKS-1:0] s3_park,
  input  logic [1:0] s3_credit_return [BANKS],
  input  logic [PORT_BITS-1:0] s3_port [BANKS],
  input  logic [BANKS-1:0] local_offer,

  // Source-queue credits and shaped-offer limits
  input  logic [1:0] source_credit,
  input  logic [PORT_BITS-1:0] credit_port,
  input  logic [PORTS-1:0] port_shaped,
  input  logic [PORTS-1:0] port_over_rate,
  output logic [PORTS-1:0] port_blocked,

  // Parked queues and their revisit
  output logic [SLICE_QUEUES-1:0] parked,
  output logic revisit
);

  localparam int WIDTH = SLICE_QUEUES;
  localparam int GROUP = 64;
  localparam int GROUPS = WIDTH / GROUP;
  localparam int CREDIT_COUNT_BITS = $clog2(SOURCE_DEPTH + 1);
  localparam int OFFER_COUNT_BITS = $clog2(SOURCE_DEPTH + 1);

  logic [WIDTH-1:0] eligible_fabric;
  logic [WIDTH-1:0] eligible_local;
  logic [WIDTH-1:0] in_flight;

  // Decode the rows of S0 and S3
  logic [WIDTH-1:0] busy;
  logic [WIDTH-1:0] s3_hit;
  logic [WIDTH-1:0] s3_fabric_data;
  logic [WIDTH-1:0] s3_local_data;
  logic [WIDTH-1:0] in_flight_clear;
  logic [WIDTH-1:0] in_flight_set;
  logic [WIDTH-1:0] s3_park_data;

  for (genvar i = 0; i < WIDTH; i++) begin : gen_decode
    localparam int BANK = i % BANKS;
    localparam logic [ROW_BITS-1:0] ROW = ROW_BITS'(i / BANKS);
    assign busy[i] = s0_valid[BANK] & (s0_row[BANK] == ROW);
    assign s3_hit[i] = s3_valid[BANK] & (s3_row[BANK] == ROW);
    assign s3_fabric_data[i] = s3_eligible_fabric[BANK];
    assign s3_local_data[i] = s3_eligible_local[BANK];
    assign in_flight_clear[i] = s3_hit[i] & s3_dequeue[BANK];
    assign s3_park_data[i] = s3_park[BANK];
    assign in_flight_set[i] = busy[i] & s0_dequeue[BANK];
  end

  // Eligibility bitmaps
  logic [GROUPS-1:0] s3_group;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_s3_group
    assign s3_group[g] = |s3_hit[g*GROUP +: GROUP];
  end

  voq_queue_bitmap #(.WIDTH(WIDTH), .GROUP(GROUP)) u_eligible_fabric (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .group_enable(s3_group),
    .write_enable(s3_hit),
    .write_data(s3_fabric_data),
    .clear_all(1'b0),
    .bits(eligible_fabric)
  );

  voq_queue_bitmap #(.WIDTH(WIDTH), .GROUP(GROUP)) u_eligible_local (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .group_enable(s3_group),
    .write_enable(s3_hit),
    .write_data(s3_local_data),
    .clear_all(1'b0),
    .bits(eligible_local)
  );

  // Parked mask, written by every event that reaches S3
  voq_queue_bitmap #(.WIDTH(WIDTH), .GROUP(GROUP)) u_parked (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .group_enable(s3_group),
    .write_enable(s3_hit),
    .write_data(s3_park_data),
    .clear_all(1'b0),
    .bits(parked)
  );

  // Local offers outstanding for each port, from S3 until the source-queue
  // credit comes back with the port
  // The credits bound every count and their sum to SOURCE_DEPTH, so one
  // spare bit covers the commits and the credit of one cycle.
  logic [OFFER_COUNT_BITS-1:0] offer_count [PORTS];
  logic [OFFER_COUNT_BITS:0] next_offers [PORTS];
  logic [OFFER_COUNT_BITS:0] next_shaped;
  logic [OFFER_COUNT_BITS:0] next_waiting;

  always_comb begin
    next_shaped = '0;
    next_waiting = '0;
    for (int p = 0; p < PORTS; p++) begin
      next_offers[p] = (OFFER_COUNT_BITS+1)'(offer_count[p]);
      for (int b = 0; b < BANKS; b++) begin
        next_offers[p] = next_offers[p] + (OFFER_COUNT_BITS+1)'(local_offer[b] && s3_port[b] == PORT_BITS'(p));
      end
      next_offers[p] = next_offers[p] - (OFFER_COUNT_BITS+1)'(source_credit[1] && credit_port == PORT_BITS'(p));
      if (port_shaped[p]) begin
        next_shaped = next_shaped + next_offers[p];
      end
      if (port_shaped[p] && port_over_rate[p]) begin
        next_waiting = next_waiting + next_offers[p];
      end
    end
  end

  // Block a shaped port at its own limit or at the slice's shaped limit
  // A port that is over rate is also blocked at one offer, and at none once
  // the offers of such ports reach half the shaped limit, so that offers
  // waiting on a spent bucket leave the other half to ports that can be
  // picked at once.
  logic [PORTS-1:0] next_blocked;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      next_blocked[p] = port_shaped[p] & ((next_offers[p] >= (OFFER_COUNT_BITS+1)'(SHAPED_PORT_OFFERS))
                                        | (next_shaped >= (OFFER_COUNT_BITS+1)'(SHAPED_OFFERS))
                                        | (port_over_rate[p] & ((next_offers[p] != '0)
                                                                | (next_waiting >= (OFFER_COUNT_BITS+1)'(SHAPED_WAITING_OFFERS)))));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_blocked <= '0;
      for (int p = 0; p < PORTS; p++) begin
        offer_count[p] <= '0;
      end
    end else begin
      port_blocked <= next_blocked;
      for (int p = 0; p < PORTS; p++) begin
        offer_count[p] <= next_offers[p][OFFER_COUNT_BITS-1:0];
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : gen_offer_check
    offers_in_range: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      next_offers[p] <= (OFFER_COUNT_BITS+1)'(SOURCE_DEPTH));
  end

  shaped_in_range: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    next_shaped <= (OFFER_COUNT_BITS+1)'(SOURCE_DEPTH));

  // Revisit every parked queue when a port with parked queues is released
  // The release is taken from the blocked register and its copy, a cycle
  // late, to keep the offer counts out of the path. A queue parked in the
  // last cycle in which its port was blocked has its port flagged by then.
  // The revisit's own events flag again the ports that are still blocked.
  logic [PORTS-1:0] parked_ports;
  logic [PORTS-1:0] park_now;
  logic [PORTS-1:0] port_blocked_previous;
  logic release_parked;

  always_comb begin
    park_now = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (s3_valid[b] && s3_park[b]) begin
        park_now[s3_port[b]] = 1'b1;
      end
    end
  end

  assign release_parked = |(parked_ports & port_blocked_previous & ~port_blocked);

  always_ff @(posedge clk) begin
    if (reset) begin
      port_blocked_previous <= '0;
      parked_ports <= '0;
      revisit <= 1'b0;
    end else begin
      port_blocked_previous <= port_blocked;
      revisit <= release_parked;
      if (release_parked) begin
        parked_ports <= park_now;
      end else begin
        parked_ports <= parked_ports | park_now;
      end
    end
  end

  // Candidate masks
  logic [WIDTH-1:0] open_fabric;
  logic [WIDTH-1:0] open_local;
  logic [1:0] credit_ok;
  logic [1:0] allow [BANKS];
  logic [1:0] urgent_any;

  // A selection is masked as busy while in S0 and in flight from S1 to S3. A
  // fast-path dequeue is masked only in its S3, which is the one cycle after
  // its selection.
  assign open_fabric = eligible_fabric & ~in_flight & ~busy & ~in_flight_clear;
  assign open_local = eligible_local & ~in_flight & ~parked & ~busy & ~in_flight_clear;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      dequeue_demand[b] = '0;
    end
    for (int i = 0; i < WIDTH; i++) begin
      dequeue_demand[i % BANKS][0] = dequeue_demand[i % BANKS][0] | open_fabric[i];
      dequeue_demand[i % BANKS][1] = dequeue_demand[i % BANKS][1] | open_local[i];
    end
  end

  // Restrict a path to the banks where it waited too long
  always_comb begin
    urgent_any = '0;
    for (int b = 0; b < BANKS; b++) begin
      urgent_any = urgent_any | (dequeue_urgent[b] & dequeue_open[b]);
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < 2; p++) begin
        allow[b][p] = dequeue_open[b][p] & credit_ok[p] & (~urgent_any[p] | dequeue_urgent[b][p]);
      end
    end
  end

  logic [WIDTH-1:0] request_fabric;
  logic [WIDTH-1:0] request_local;

  for (genvar i = 0; i < WIDTH; i++) begin : gen_request
    assign request_fabric[i] = open_fabric[i] & allow[i % BANKS][0];
    assign request_local[i] = open_local[i] & allow[i % BANKS][1];
  end

  // Arbiters
  logic [1:0] select_valid;
  logic [INDEX_BITS-1:0] select_index [2];
  logic [1:0] commit;

  // Start a path with an urgent bank after the last selection of its first
  // urgent bank. The urgent banks of a path that is short of credits take
  // turns, and from the shared pointer each lap would skip the same queues
  // of every bank. The start leaves out whether the bank is open, which is
  // late, so it can name a bank that is held this cycle. A selection from the
  // shared pointer moves every bank's start with it, so that the order stays
  // ascending where no queue was skipped.
  logic [INDEX_BITS-1:0] bank_last [2][BANKS];
  logic [1:0] start_valid;
  logic [INDEX_BITS-1:0] start_index [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      start_valid[p] = 1'b0;
      start_index[p] = '0;
      for (int b = BANKS - 1; b >= 0; b--) begin
        if (dequeue_urgent[b][p]) begin
          start_valid[p] = 1'b1;
          start_index[p] = bank_last[p][b];
        end
      end
    end
  end

  voq_rr_arbiter #(.WIDTH(WIDTH), .GROUP(GROUP)) u_arbiter_fabric (
    .clk(clk),
    .reset(reset),
    .request(request_fabric),
    .advance(commit[0]),
    .start_valid(start_valid[0]),
    .start_index(start_index[0]),
    .grant_valid(select_valid[0]),
    .grant_index(select_index[0])
  );

  voq_rr_arbiter #(.WIDTH(WIDTH), .GROUP(GROUP)) u_arbiter_local (
    .clk(clk),
    .reset(reset),
    .request(request_local),
    .advance(commit[1]),
    .start_valid(start_valid[1]),
    .start_index(start_index[1]),
    .grant_valid(select_valid[1]),
    .grant_index(select_index[1])
  );

  // Settle two selections in one bank, alternating the paths
  logic [BANK_BITS-1:0] select_bank [2];
  logic conflict;
  logic [BANKS-1:0] local_turn;

  assign select_bank[0] = index_bank(select_index[0]);
  assign select_bank[1] = index_bank(select_index[1]);
  assign conflict = select_valid[0] & select_valid[1] & (select_bank[0] == select_bank[1]);
  assign commit[0] = select_valid[0] & ~(conflict & local_turn[select_bank[0]]);
  assign commit[1] = select_valid[1] & ~(conflict & ~local_turn[select_bank[1]]);

  always_ff @(posedge clk) begin
    if (reset) begin
      local_turn <= '0;
    end else if (conflict) begin
      local_turn[select_bank[0]] <= ~local_turn[select_bank[0]];
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      dequeue_win[b][0] = commit[0] & (select_bank[0] == BANK_BITS'(b));
      dequeue_win[b][1] = commit[1] & (select_bank[1] == BANK_BITS'(b));
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (reset) begin
          bank_last[p][b] <= INDEX_BITS'(WIDTH - 1);
        end else if (commit[p] && (!start_valid[p] || select_bank[p] == BANK_BITS'(b))) begin
          bank_last[p][b] <= select_index[p];
        end
      end
    end
  end

  assign dequeue_row[0] = index_row(select_index[0]);
  assign dequeue_row[1] = index_row(select_index[1]);

  // Fast path, one bank per path and only when that path selected nothing
  always_comb begin
    logic [1:0] found;
    found = '0;
    for (int b = 0; b < BANKS; b++) begin
      fast_take[b] = 1'b0;
      if (fast_candidate[b] && credit_ok[fast_path[b]] && !found[fast_path[b]] && !commit[fast_path[b]]) begin
        fast_take[b] = 1'b1;
      end
      if (fast_candidate[b]) begin
        found[fast_path[b]] = 1'b1;
      end
    end
  end

  // In-flight mask
  logic [GROUPS-1:0] in_flight_group;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_in_flight_group
    assign in_flight_group[g] = |(in_flight_set[g*GROUP +: GROUP] | in_flight_clear[g*GROUP +: GROUP]);
  end

  voq_queue_bitmap #(.WIDTH(WIDTH), .GROUP(GROUP)) u_in_flight (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .group_enable(in_flight_group),
    .write_enable(in_flight_set | in_flight_clear),
    .write_data(in_flight_set),
    .clear_all(1'b0),
    .bits(in_flight)
  );

  // Source-queue credits
  logic [CREDIT_COUNT_BITS-1:0] credit_count [2];

  for (genvar p = 0; p < 2; p++) begin : gen_credit
    logic taken;
    logic [CREDIT_COUNT_BITS+2:0] next_count;

    assign taken = commit[p] | (|(fast_take & (p == 1 ? fast_path : ~fast_path)));

    always_comb begin
      next_count = (CREDIT_COUNT_BITS+3)'(credit_count[p]) + (CREDIT_COUNT_BITS+3)'(source_credit[p]);
      for (int b = 0; b < BANKS; b++) begin
        next_count = next_count + (CREDIT_COUNT_BITS+3)'(s3_credit_return[b][p]);
      end
      next_count = next_count - (CREDIT_COUNT_BITS+3)'(taken);
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        credit_count[p] <= CREDIT_COUNT_BITS'(SOURCE_DEPTH);
      end else begin
        credit_count[p] <= next_count[CREDIT_COUNT_BITS-1:0];
      end
    end

    assign credit_ok[p] = credit_count[p] != '0;
    assign dequeue_credit[p] = credit_ok[p];

    no_excess: assert property (@(posedge clk) disable iff (reset !== 1'b0) next_count <= (CREDIT_COUNT_BITS+3)'(SOURCE_DEPTH));
  end

endmodule
