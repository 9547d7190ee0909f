// Salon-VOQ testbench

module voq_tb;
  import voq_pkg::*;
  import voq_ref_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Register addresses
  localparam int TOP_ID = 'h0000;
  localparam int TOP_ARB_WEIGHT = 'h0001;
  localparam int TOP_STATUS = 'h0002;
  localparam int TOP_RANGE_DROPS = 'h0003;
  localparam int TOP_DEQ_COUNT = 'h0004;
  localparam int TOP_CREQ_COUNT = 'h0005;
  localparam int TOP_SHAPE_ENABLE = 'h0006;
  localparam int TOP_RATE = 'h0100;
  localparam int TOP_BURST = 'h0110;
  localparam int TOP_BUCKET = 'h0120;
  localparam int SL_ID = 'h0000;
  localparam int SL_STATUS = 'h0001;
  localparam int SL_QUANTUM_F = 'h0002;
  localparam int SL_QUANTUM_L = 'h0003;
  localparam int SL_THRESH1 = 'h0004;
  localparam int SL_THRESH2 = 'h0005;
  localparam int SL_SBE_COUNT = 'h0006;
  localparam int SL_DBE_COUNT = 'h0007;
  localparam int SL_DBE_QUEUE = 'h0008;
  localparam int SL_DROP_COUNT = 'h0009;
  localparam int SL_GDROP_COUNT = 'h000A;
  localparam int SL_SAT_COUNT = 'h000B;
  localparam int SL_INJECT_LO = 'h0010;
  localparam int SL_INJECT_HI = 'h0011;
  localparam int SL_INJECT_ARM = 'h0012;
  localparam int SL_TBL_CMD = 'h0020;
  localparam int SL_TBL_CREDIT = 'h0021;
  localparam int SL_TBL_QUEUED = 'h0022;
  localparam int SL_TBL_CONTROL = 'h0023;
  localparam int SL_TBL_FILL = 'h0024;
  localparam logic [31:0] TOP_ID_VALUE = 32'h564F5102;
  localparam logic [31:0] SLICE_ID_VALUE = 32'h564F5301;

  localparam int RING_TIMEOUT = 1000;
  localparam int RING_OPEN_EDGE = 17;
  localparam int RING_REGISTER_CYCLES = 27;
  localparam int STATUS_TIMEOUT = -1;
  localparam int STATUS_MALFORMED = -2;
  localparam int STATUS_ABORTED = -3;

  // Idle edges at the ports that mark the end of traffic
  localparam int QUIET_CYCLES = 64;

  // Clocks and resets
  real period_ns = 1.111;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // Ports
  logic enq_valid = 1'b0;
  logic enq_ready;
  logic [QUEUE_BITS-1:0] enq_queue = '0;
  logic [LENGTH_BITS-1:0] enq_length = '0;
  logic fgrant_valid = 1'b0;
  logic [QUEUE_BITS-1:0] fgrant_queue = '0;
  logic [BYTES_BITS-1:0] fgrant_bytes = '0;
  logic lgrant_valid = 1'b0;
  logic [QUEUE_BITS-1:0] lgrant_queue = '0;
  logic [BYTES_BITS-1:0] lgrant_bytes = '0;
  logic deq_valid;
  logic deq_ready = 1'b1;
  logic [QUEUE_BITS-1:0] deq_queue;
  logic [BYTES_BITS-1:0] deq_bytes;
  logic deq_path;
  logic creq_valid;
  logic creq_ready = 1'b1;
  logic [QUEUE_BITS-1:0] creq_queue;
  logic [STATE_BITS-1:0] creq_state;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  voq_core dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .enq_valid(enq_valid),
    .enq_ready(enq_ready),
    .enq_queue(enq_queue),
    .enq_length(enq_length),
    .fgrant_valid(fgrant_valid),
    .fgrant_queue(fgrant_queue),
    .fgrant_bytes(fgrant_bytes),
    .lgrant_valid(lgrant_valid),
    .lgrant_queue(lgrant_queue),
    .lgrant_bytes(lgrant_bytes),
    .deq_valid(deq_valid),
    .deq_ready(deq_ready),
    .deq_queue(deq_queue),
    .deq_bytes(deq_bytes),
    .deq_path(deq_path),
    .creq_valid(creq_valid),
    .creq_ready(creq_ready),
    .creq_queue(creq_queue),
    .creq_state(creq_state),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  voq_model model = new();

  // Rising edges of core_clk so far
  longint cycle = 0;
  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Errors and the verdict
  int errors = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t cycle %0d: %s", $time, cycle, message);
  endfunction

  function automatic int total_errors();
    return errors + model.errors;
  endfunction

  task automatic finish_run();
    if (model.errors > model.error_limit)
      $display("(%0d model errors in all)", model.errors);
    if (total_errors() == 0) begin
      $display("%s: done at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Random numbers of the bench's own, so a seed repeats in every simulator
  logic [31:0] random_state = 32'h1234_5678;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5ns);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #1.37ns;
    forever begin
      #2.0ns;
      ring_clk = ~ring_clk;
    end
  end

  // West and east edge driver

  typedef struct {
    int queue;
    int amount;
  } event_t;

  typedef struct {
    longint taken_edge;
    int queue;
    int bytes;
    bit path;
  } command_t;

  event_t enq_pending[$];
  event_t fgrant_pending[$];
  event_t lgrant_pending[$];

  // Traffic generator settings
  bit traffic_on = 0;
  int enq_percent = 100;
  int fgrant_percent = 100;
  int lgrant_percent = 100;
  int enq_pool[$];
  int fgrant_pool[$];
  int lgrant_pool[$];
  int enq_min = 64;
  int enq_max = 1500;
  int grant_min = 100;
  int grant_max = 200;
  int deq_ready_percent = 100;
  int creq_ready_percent = 100;

  // Observed transfers
  bit core_ready = 0;
  bit trace = 0;
  bit command_log_on = 0;
  command_t command_log[$];
  longint deq_taken = 0;
  longint creq_taken = 0;
  longint enq_taken = 0;
  longint last_activity = 0;
  longint last_command_edge[CORE_QUEUES];
  int command_count[CORE_QUEUES];
  int request_count[CORE_QUEUES];
  int request_state[CORE_QUEUES];
  int watch_queue = -1;
  int watch_states[$];
  bit deq_waiting = 0;
  logic [27:0] deq_waiting_payload;
  bit creq_waiting = 0;
  logic [12:0] creq_waiting_payload;
  bit enq_holding = 0;
  longint enq_taken_for[CORE_QUEUES];
  longint events_after_ready[SLICES];
  longint fgrant_edge = 0;
  longint lgrant_edge = 0;

  function automatic void clear_counts();
    for (int s = 0; s < SLICES; s++)
      events_after_ready[s] = 0;
    deq_taken = 0;
    creq_taken = 0;
    for (int q = 0; q < CORE_QUEUES; q++) begin
      last_command_edge[q] = -1;
      command_count[q] = 0;
      request_count[q] = 0;
      enq_taken_for[q] = 0;
    end
  endfunction

  function automatic int pick(ref int pool[$]);
    return pool[random_range(0, pool.size() - 1)];
  endfunction

  // Grants a generator sent to each bank in the last 16 cycles, kept at 10 or
  // fewer so that the random traffic stays inside the grant-drop limit
  int grant_window[16][SLICES * BANKS];
  int grant_window_total[SLICES * BANKS];

  function automatic int bank_key(int queue);
    return (queue % SLICES) * BANKS + (queue / SLICES) % BANKS;
  endfunction

  function automatic bit grant_allowed(int queue);
    return grant_window_total[bank_key(queue)] < 10;
  endfunction

  function automatic void count_grant(int queue);
    grant_window[cycle % 16][bank_key(queue)]++;
    grant_window_total[bank_key(queue)]++;
  endfunction

  function automatic void generate_traffic();
    for (int key = 0; key < SLICES * BANKS; key++) begin
      grant_window_total[key] -= grant_window[cycle % 16][key];
      grant_window[cycle % 16][key] = 0;
    end
    if (!traffic_on)
      return;
    if (enq_pool.size() != 0 && enq_pending.size() == 0 && !enq_holding && chance(enq_percent))
      enq_pending.push_back('{pick(enq_pool), random_range(enq_min, enq_max)});
    if (fgrant_pool.size() != 0 && fgrant_pending.size() == 0 && chance(fgrant_percent)) begin
      int queue;
      queue = pick(fgrant_pool);
      if (grant_allowed(queue)) begin
        count_grant(queue);
        fgrant_pending.push_back('{queue, random_range(grant_min, grant_max)});
      end
    end
    if (lgrant_pool.size() != 0 && lgrant_pending.size() == 0 && chance(lgrant_percent)) begin
      int queue;
      queue = pick(lgrant_pool);
      if (grant_allowed(queue)) begin
        count_grant(queue);
        lgrant_pending.push_back('{queue, random_range(grant_min, grant_max)});
      end
    end
  endfunction

  function automatic void apply_grant(int queue, int bytes);
    if (core_ready) begin
      model.grant(queue, bytes);
      events_after_ready[queue % SLICES]++;
    end
  endfunction

  // Shaping buckets, in 1/16 byte
  longint bucket_model;
  longint bucket_limit;
  int shaped_rate;
  int shaped_port;
  bit bucket_on = 0;
  longint shaped_bytes;
  longint other_commands;
  int shaped_slice;

  // Called from the edge driver once a cycle, after the command transfer is known
  function automatic void bucket_step(bit taken);
    if (!bucket_on)
      return;
    if (bucket_model < bucket_limit) begin
      bucket_model += shaped_rate;
      if (bucket_model > bucket_limit)
        bucket_model = bucket_limit;
    end
    if (taken && deq_path && int'(deq_queue) % SLICES == shaped_slice) begin
      if (model.port[deq_queue] == shaped_port) begin
        // Allow 8 cycles of refill between the pick and the port
        if (bucket_model < -8 * shaped_rate)
          fail($sformatf("command of %0d bytes for shaped port %0d with the bucket at %0d/16",
                         deq_bytes, shaped_port, bucket_model));
        bucket_model -= 16 * longint'(deq_bytes);
        shaped_bytes += deq_bytes;
      end else begin
        other_commands++;
      end
    end
  endfunction

  // Core reset tracking: 1 pin low before the 5th edge, 2 in reset, 3 initialising
  // Outputs before the first reset has acted come from the power-up state and
  // are not judged.
  int reset_phase = 1;
  bit reset_acted = 0;

  // The design's own assertions are judged from the same point on: before the
  // first reset has acted, its registers hold power-up values, and in a
  // netlist from a random start its reset itself may pulse for a cycle.
  initial $assertoff(0, dut);
  longint reset_fall_cycle = 0;
  longint ready_cycle = 0;
  bit reset_seen_low = 1;

  // Inputs change at the falling edge and every transfer is decided there
  // for the next rising edge, since every output of the core is a flop.
  always @(negedge core_clk) begin
    longint edge_number;
    edge_number = cycle + 1;

    if ((reset_phase == 1 || reset_phase == 2) && enq_ready === 1'b0 && !reset_seen_low) begin
      reset_seen_low = 1;
      $display("%s: enq_ready low %0d edges after core_rst_n fell", test_name, cycle - reset_fall_cycle);
    end
    if (reset_phase == 1 && cycle >= reset_fall_cycle + 5) begin
      reset_phase = 2;
      reset_acted = 1;
      model.reset();
      clear_counts();
      forget_table_registers();
      deq_waiting = 0;
      creq_waiting = 0;
    end
    if (reset_phase == 2 && core_rst_n === 1'b1)
      reset_phase = 3;
    if (reset_phase == 2 || reset_phase == 3) begin
      if (reset_phase == 2 && enq_ready !== 1'b0)
        fail($sformatf("enq_ready high %0d edges after core_rst_n fell", cycle - reset_fall_cycle));
      if (deq_valid !== 1'b0)
        fail($sformatf("deq_valid high %0d edges after core_rst_n fell, before ready", cycle - reset_fall_cycle));
      if (creq_valid !== 1'b0)
        fail($sformatf("creq_valid high %0d edges after core_rst_n fell, before ready", cycle - reset_fall_cycle));
      if (reset_phase == 3 && enq_ready === 1'b1) begin
        $asserton(0, dut);
        reset_phase = 0;
        core_ready = 1;
        ready_cycle = edge_number;
      end
    end

    generate_traffic();

    // Enqueue reports
    if (!enq_holding) begin
      if (enq_pending.size() != 0) begin
        event_t item;
        item = enq_pending.pop_front();
        enq_valid = 1'b1;
        enq_queue = QUEUE_BITS'(item.queue);
        enq_length = LENGTH_BITS'(item.amount);
      end else begin
        enq_valid = 1'b0;
      end
    end
    if (enq_valid && enq_ready === 1'b1) begin
      if (core_ready)
        events_after_ready[int'(enq_queue) % SLICES]++;
      enq_taken++;
      enq_taken_for[enq_queue]++;
      model.enqueue(int'(enq_queue), int'(enq_length), edge_number);
      enq_holding = 0;
    end else begin
      enq_holding = enq_valid;
    end

    // Grants
    if (fgrant_pending.size() != 0) begin
      event_t item;
      item = fgrant_pending.pop_front();
      fgrant_valid = 1'b1;
      fgrant_queue = QUEUE_BITS'(item.queue);
      fgrant_bytes = BYTES_BITS'(item.amount);
      apply_grant(item.queue, item.amount);
      fgrant_edge = edge_number;
    end else begin
      fgrant_valid = 1'b0;
    end
    if (lgrant_pending.size() != 0) begin
      event_t item;
      item = lgrant_pending.pop_front();
      lgrant_valid = 1'b1;
      lgrant_queue = QUEUE_BITS'(item.queue);
      lgrant_bytes = BYTES_BITS'(item.amount);
      apply_grant(item.queue, item.amount);
      lgrant_edge = edge_number;
    end else begin
      lgrant_valid = 1'b0;
    end

    // Dequeue commands
    deq_ready = chance(deq_ready_percent);
    if (deq_waiting && reset_phase == 0) begin
      if (deq_valid !== 1'b1)
        fail("deq_valid fell before the command was taken");
      else if ({deq_queue, deq_bytes, deq_path} !== deq_waiting_payload)
        fail("dequeue command changed before it was taken");
    end
    if (deq_valid === 1'b1 && deq_ready && reset_acted) begin
      int queue;
      queue = int'(deq_queue);
      deq_taken++;
      command_count[queue]++;
      last_command_edge[queue] = edge_number;
      if (command_log_on)
        command_log.push_back('{edge_number, queue, int'(deq_bytes), deq_path});
      if (trace)
        $display("trace: edge %0d command queue %0d bytes %0d path %0d", edge_number, queue, deq_bytes, deq_path);
      model.dequeue(queue, int'(deq_bytes), deq_path, edge_number);
      if (^{deq_queue, deq_bytes, deq_path} === 1'bx)
        fail("dequeue command with unknown bits");
    end
    bucket_step(deq_valid === 1'b1 && deq_ready);
    deq_waiting = deq_valid === 1'b1 && !deq_ready;
    deq_waiting_payload = {deq_queue, deq_bytes, deq_path};

    // Credit requests
    creq_ready = chance(creq_ready_percent);
    if (creq_waiting && reset_phase == 0) begin
      if (creq_valid !== 1'b1)
        fail("creq_valid fell before the request was taken");
      else if ({creq_queue, creq_state} !== creq_waiting_payload)
        fail("credit request changed before it was taken");
    end
    if (creq_valid === 1'b1 && creq_ready && reset_acted) begin
      creq_taken++;
      if (trace)
        $display("trace: edge %0d request queue %0d state %0d", edge_number, creq_queue, creq_state);
      model.request(int'(creq_queue), int'(creq_state), edge_number);
      request_count[creq_queue]++;
      request_state[creq_queue] = int'(creq_state);
      if (int'(creq_queue) == watch_queue)
        watch_states.push_back(int'(creq_state));
    end
    creq_waiting = creq_valid === 1'b1 && !creq_ready;
    creq_waiting_payload = {creq_queue, creq_state};

    if (enq_valid || fgrant_valid || lgrant_valid || deq_valid === 1'b1 || creq_valid === 1'b1)
      last_activity = cycle;
  end

  // Register ring host

  typedef struct {
    int length;
    logic [55:0] bytes;
  } packet_t;

  packet_t ring_received[$];
  bit ring_abort = 0;

  // Register accesses are timed only from the second access after any reset
  // falls, since an access abandoned by a ring reset can hold the node's
  // core side
  int reset_falls = 0;
  bit ring_settled = 0;
  int ring_timed = 0;

  always @(negedge core_rst_n or negedge ring_rst_n)
    reset_falls++;
  int ring_count = 0;
  logic [55:0] ring_bytes;

  // Ring edge that samples the last byte of the packet being sent
  event ring_sent;

  // Each byte of that packet as it is driven onto ring_in_data
  event ring_byte;

  // Skip the power-up state of ring_out until the ring reset has acted
  int ring_edges_seen = 0;

  // Rising edges of ring_clk so far, and the one that drove the first byte of
  // the last packet at ring_out
  longint ring_edge = 0;
  longint response_edge = 0;

  always @(posedge ring_clk)
    ring_edge <= ring_edge + 1;

  always @(negedge ring_clk) begin
    if (ring_edges_seen < 6)
      ring_edges_seen++;
    if (ring_out_frame === 1'b1 && ring_edges_seen >= 6) begin
      if (ring_count == 0)
        response_edge = ring_edge;
      if (ring_count < RING_PACKET_BYTES)
        ring_bytes[55 - 8 * ring_count -: 8] = ring_out_data;
      ring_count++;
    end else if (ring_count != 0) begin
      ring_received.push_back('{ring_count, ring_bytes});
      ring_count = 0;
      ring_bytes = '0;
    end
  end

  // Send one packet and return its status, or a negative code for no or a bad response
  task automatic ring_access(input logic [1:0] op, input int hop, input int address,
                             input logic [31:0] write_data, output logic [31:0] read_data,
                             output int status);
    logic [55:0] packet;
    longint first_edge;
    int falls_before;
    bit timed;
    packet = {op, 2'b00, 4'(hop), 16'(address), write_data};
    falls_before = reset_falls;
    timed = ring_settled && core_ready && !(hop != 0 && (address == SL_TBL_CMD || address == SL_TBL_FILL));

    // Report a response that arrived with no access outstanding, since it
    // is a repeated or stale one
    if (ring_received.size() != 0)
      fail($sformatf("ring: %0d packets with no access outstanding, the first %0d bytes %h",
                     ring_received.size(), ring_received[0].length, ring_received[0].bytes));
    ring_received.delete();
    status = STATUS_TIMEOUT;
    read_data = '0;
    for (int i = 0; i < RING_PACKET_BYTES && !ring_abort; i++) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = packet[55 - 8 * i -: 8];
      if (i == 0)
        first_edge = ring_edge + 1;
      -> ring_byte;
    end
    if (!ring_abort) begin
      @(posedge ring_clk);
      -> ring_sent;
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = '0;
    for (int wait_cycles = 0; wait_cycles < RING_TIMEOUT; wait_cycles++) begin
      if (ring_received.size() != 0 || ring_abort)
        break;
      @(negedge ring_clk);
    end
    if (ring_abort) begin
      status = STATUS_ABORTED;
    end else if (ring_received.size() != 0) begin
      packet_t response;
      response = ring_received.pop_front();
      if (response.length != RING_PACKET_BYTES || response.bytes[55:54] != op ||
          response.bytes[51:48] != 4'd0 || response.bytes[47:32] != 16'(address)) begin
        $display("ring: malformed response of %0d bytes %h to op %0d hop %0d address %h",
                 response.length, response.bytes, op, hop, address);
        status = STATUS_MALFORMED;
      end else begin
        status = int'(response.bytes[53:52]);
        read_data = response.bytes[31:0];
        if (op == RING_OP_WRITE && status == int'(RING_STATUS_OK) && read_data != write_data) begin
          $display("ring: write response echoes %h, sent %h", read_data, write_data);
          status = STATUS_MALFORMED;
        end
      end
    end

    // Time a register access that no reset met, from the edge that takes its
    // first byte at ring_in to the edge that drives its response at ring_out
    if (reset_falls != falls_before || status != int'(RING_STATUS_OK)) begin
      ring_settled = 0;
    end else begin
      if (timed) begin
        ring_timed++;
        if (response_edge - first_edge != RING_REGISTER_CYCLES)
          fail($sformatf("ring: access to hop %0d address %h took %0d ring cycles, expected %0d", hop, address,
                         response_edge - first_edge, RING_REGISTER_CYCLES));
      end
      ring_settled = 1;
    end
  endtask

  task automatic reg_write(int hop, int address, logic [31:0] data);
    logic [31:0] unused;
    int status;
    ring_access(RING_OP_WRITE, hop, address, data, unused, status);
    if (status != int'(RING_STATUS_OK))
      fail($sformatf("ring write hop %0d address %h data %h: status %0d", hop, address, data, status));
  endtask

  task automatic reg_read(int hop, int address, output logic [31:0] data);
    int status;
    ring_access(RING_OP_READ, hop, address, 32'h0, data, status);
    if (status != int'(RING_STATUS_OK))
      fail($sformatf("ring read hop %0d address %h: status %0d", hop, address, status));
  endtask

  task automatic reg_expect(int hop, int address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(hop, address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: hop %0d address %h reads %h, expected %h (mask %h)", what, hop, address,
                     data, expected, mask));
  endtask

  // Table access
  logic [31:0] table_shadow[SLICES][3];
  bit table_shadow_valid[SLICES];

  logic [31:0] inject_shadow[SLICES][2];

  // Table and injection registers reset to 0 with the core
  function automatic void forget_table_registers();
    for (int s = 0; s < SLICES; s++) begin
      table_shadow_valid[s] = 1;
      for (int i = 0; i < 3; i++)
        table_shadow[s][i] = '0;
      inject_shadow[s] = '{'0, '0};
    end
  endfunction

  // Write the injection mask, skipping a half that already holds its value
  task automatic set_inject(int slice, logic [63:0] mask);
    if (inject_shadow[slice][0] != mask[31:0])
      reg_write(slice + 1, SL_INJECT_LO, mask[31:0]);
    if (inject_shadow[slice][1] != mask[63:32])
      reg_write(slice + 1, SL_INJECT_HI, mask[63:32]);
    inject_shadow[slice] = '{mask[31:0], mask[63:32]};
  endtask

  function automatic logic [31:0] control_word(bit enabled, bit path, int port, int state);
    return {24'd0, 2'(state), 4'(port), path, enabled};
  endfunction

  task automatic set_table_registers(int slice, longint credit, longint queued, logic [31:0] control);
    logic [31:0] values[3];
    values[0] = {8'd0, 24'(credit)};
    values[1] = {8'd0, 24'(queued)};
    values[2] = control;
    for (int i = 0; i < 3; i++) begin
      if (!table_shadow_valid[slice] || table_shadow[slice][i] != values[i]) begin
        reg_write(slice + 1, SL_TBL_CREDIT + i, values[i]);
        table_shadow[slice][i] = values[i];
      end
    end
    table_shadow_valid[slice] = 1;
  endtask

  task automatic table_write(int queue, longint credit, longint queued, bit enabled, bit path,
                             int port, int state);
    int slice;
    slice = queue % SLICES;
    set_table_registers(slice, credit, queued, control_word(enabled, path, port, state));
    model.write_entry(queue, credit, queued, enabled, path, port, state);
    reg_write(slice + 1, SL_TBL_CMD, 32'(1 << 9) | 32'(queue / SLICES));
  endtask

  task automatic table_read(int queue, output longint credit, output longint queued,
                            output logic [31:0] control);
    int slice;
    logic [31:0] data;
    slice = queue % SLICES;
    reg_write(slice + 1, SL_TBL_CMD, 32'(queue / SLICES));
    reg_read(slice + 1, SL_TBL_CREDIT, data);
    credit = longint'(signed'(data[23:0]));
    reg_read(slice + 1, SL_TBL_QUEUED, data);
    queued = longint'(data[23:0]);
    reg_read(slice + 1, SL_TBL_CONTROL, control);
    table_shadow_valid[slice] = 0;
  endtask

  task automatic fill_slice(int slice, longint credit, longint queued, bit enabled, bit path, int state);
    set_table_registers(slice, credit, queued, control_word(enabled, path, 0, state));
    model.fill(slice, credit, queued, enabled, path, 0, state, 1);
    reg_write(slice + 1, SL_TBL_FILL, 32'h3);
  endtask

  // Compare one entry with the model
  task automatic check_entry(int queue);
    longint credit;
    longint queued;
    logic [31:0] control;
    table_read(queue, credit, queued, control);
    if (control[8] !== model.poisoned[queue]) begin
      fail($sformatf("queue %0d uncorrectable flag %0d, expected %0d", queue, control[8], model.poisoned[queue]));
      return;
    end
    if (model.poisoned[queue])
      return;
    if (!model.credit_unknown[queue] && credit != model.credit[queue])
      fail($sformatf("queue %0d credit %0d, model %0d", queue, credit, model.credit[queue]));
    if (queued != model.queued[queue])
      fail($sformatf("queue %0d queued %0d, model %0d", queue, queued, model.queued[queue]));
    if (control[0] !== model.enabled[queue] || control[1] !== model.path[queue] ||
        int'(control[5:2]) != model.port[queue] || int'(control[7:6]) != model.last_state[queue])
      fail($sformatf("queue %0d control %h, model enabled %0d path %0d port %0d req_state %0d", queue,
                     control, model.enabled[queue], model.path[queue], model.port[queue],
                     model.last_state[queue]));
  endtask

  task automatic set_quantum(int slice, bit which, int value);
    reg_write(slice + 1, which ? SL_QUANTUM_L : SL_QUANTUM_F, value);
    model.set_quantum(slice, which, value, cycle);
  endtask

  // Sequencing helpers

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Wait for the core to be ready after a core reset, then for the top STATUS
  task automatic wait_ready(int limit);
    longint start;
    logic [31:0] data;
    int status;
    start = cycle;
    while (!core_ready) begin
      if (cycle - start > limit) begin
        fail($sformatf("enq_ready not high %0d cycles after the reset", limit));
        return;
      end
      @(posedge core_clk);
    end
    for (int tries = 0; tries < 50; tries++) begin
      ring_access(RING_OP_READ, 0, TOP_STATUS, 32'h0, data, status);
      if (status == int'(RING_STATUS_OK) && data[0])
        return;
    end
    fail("top STATUS never reports ready");
  endtask

  task automatic bring_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    cycles(20);
    #0.3ns;
    ring_rst_n = 1'b1;
    cycles(3);
    #0.2ns;
    core_rst_n = 1'b1;
    ring_cycles(20);
    wait_ready(200);
    clear_counts();
    $display("%s: core ready at cycle %0d", test_name, cycle);
  endtask

  // Stop the generator and wait until no transfer has been seen for a while
  task automatic wait_quiet(int idle, int limit, string label);
    longint start;
    traffic_on = 0;
    start = cycle;
    while (enq_pending.size() != 0 || enq_holding || fgrant_pending.size() != 0 ||
           lgrant_pending.size() != 0 || cycle - last_activity < idle) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: traffic still running %0d cycles after the stop", label, limit));
        return;
      end
      @(posedge core_clk);
    end
  endtask

  // Send events directly, one a cycle each, in the next free cycles
  task automatic send_enqueue(int queue, int length);
    enq_pending.push_back('{queue, length});
  endtask

  task automatic send_fgrant(int queue, int bytes);
    fgrant_pending.push_back('{queue, bytes});
  endtask

  task automatic send_lgrant(int queue, int bytes);
    lgrant_pending.push_back('{queue, bytes});
  endtask

  task automatic drain_inputs();
    while (enq_pending.size() != 0 || enq_holding || fgrant_pending.size() != 0 || lgrant_pending.size() != 0)
      @(posedge core_clk);
  endtask

  function automatic int queue_of(int slice, int bank, int row);
    return (row * BANKS + bank) * SLICES + slice;
  endfunction

  // Common set-up: every queue enabled and empty, port from index
  task automatic setup_slices(bit path_of_slice[SLICES], int quantum);
    for (int s = 0; s < SLICES; s++) begin
      if (quantum != model.quantum[s][0])
        set_quantum(s, 0, quantum);
      if (quantum != model.quantum[s][1])
        set_quantum(s, 1, quantum);
      fill_slice(s, 0, 0, 1, path_of_slice[s], 0);
    end
    $display("%s: %0d queues enabled at cycle %0d", test_name, CORE_QUEUES, cycle);
  endtask

  // Slice STATUS flags that a run expects at its end
  logic [31:0] status_expected[SLICES] = '{default: 32'h0};

  // Final checks of every run
  task automatic final_checks(int sample_count);
    logic [31:0] data;
    int checked;
    wait_quiet(QUIET_CYCLES, 20000, "final");
    void'(model.check_quiet("quiescence"));
    reg_read(0, TOP_DEQ_COUNT, data);
    if (longint'(data) != (deq_taken & 64'hFFFF_FFFF))
      fail($sformatf("DEQ_COUNT %0d, commands taken %0d", data, deq_taken));
    reg_read(0, TOP_CREQ_COUNT, data);
    if (longint'(data) != (creq_taken & 64'hFFFF_FFFF))
      fail($sformatf("CREQ_COUNT %0d, requests taken %0d", data, creq_taken));
    // Check every slice flag, grant drops included, against the run's own events
    for (int s = 0; s < SLICES; s++)
      reg_expect(s + 1, SL_STATUS, 32'h0001_FF00, status_expected[s], "slice STATUS flags at the end of the run");
    checked = 0;
    for (int tries = 0; tries < 4 * CORE_QUEUES && checked < sample_count; tries++) begin
      int queue;
      queue = random_range(0, CORE_QUEUES - 1);
      if (command_count[queue] == 0 && enq_taken_for[queue] == 0)
        continue;
      check_entry(queue);
      checked++;
    end
    $display("%s: %0d commands, %0d requests, %0d reports, %0d entries compared, %0d register accesses timed",
             test_name, deq_taken, creq_taken, enq_taken, checked, ring_timed);
  endtask

  function automatic void pool_all(ref int pool[$], input int low, input int high);
    pool.delete();
    for (int q = low; q <= high; q++)
      pool.push_back(q);
  endfunction

  function automatic void pool_slices(ref int pool[$], input bit use_slice[SLICES], input int low,
                                      input int high);
    pool.delete();
    for (int q = low; q <= high; q++)
      if (use_slice[q % SLICES])
        pool.push_back(q);
  endfunction

  // Arbiter sweep: every queue of every slice filled with one command's worth of
  // bytes and credit on one path. A fill makes a slice's queues eligible
  // together, so each round-robin arbiter must serve its 512 queues once each,
  // in ascending index order from wherever its pointer stood.
  task automatic sweep_arbiters(bit path);
    int order[SLICES][$];
    longint start;
    command_log.delete();
    command_log_on = 1;
    for (int s = 0; s < SLICES; s++) begin
      if (model.quantum[s][path] < 64)
        set_quantum(s, path, 64);
      for (int i = 0; i < SLICE_QUEUES; i++)
        command_count[i * SLICES + s] = 0;
      fill_slice(s, 64, 64, 1, path, 1);
    end
    start = cycle;
    while (command_log.size() < CORE_QUEUES && cycle - start < 4 * CORE_QUEUES)
      @(posedge core_clk);
    wait_quiet(QUIET_CYCLES, 5000, "arbiter sweep");
    command_log_on = 0;
    foreach (command_log[i])
      order[command_log[i].queue % SLICES].push_back(command_log[i].queue / SLICES);
    for (int s = 0; s < SLICES; s++) begin
      int descents;
      int missing;
      descents = 0;
      missing = 0;
      for (int i = 1; i < order[s].size(); i++)
        if (order[s][i] < order[s][i - 1])
          descents++;
      if (descents > 1 || (descents == 1 && order[s][order[s].size() - 1] > order[s][0]))
        fail($sformatf("arbiter sweep: slice %0d path %0d served its queues out of round-robin order", s, path));
      for (int i = 0; i < SLICE_QUEUES; i++) begin
        if (command_count[i * SLICES + s] != 1) begin
          if (missing < 4)
            $display("arbiter sweep: queue %0d got %0d commands", i * SLICES + s, command_count[i * SLICES + s]);
          missing++;
        end
      end
      if (missing != 0)
        fail($sformatf("arbiter sweep: %0d queues of slice %0d path %0d without exactly one command", missing, s,
                       path));
    end
    command_log.delete();
    for (int q = 0; q < CORE_QUEUES; q++) begin
      command_count[q] = 0;
      last_command_edge[q] = -1;
    end
    $display("%s: arbiter sweep of path %0d over %0d queues done at cycle %0d", test_name, path, CORE_QUEUES, cycle);
  endtask

  // Lone queues after a sweep: each one is written eligible while no other
  // queue of its slice and path is, so the arbiter has to find it from a
  // pointer in another group of 64
  localparam int LONE_INDEX[SLICES][2] = '{'{37, 301}, '{6, 455}, '{59, 170}, '{10, 233}};

  task automatic lone_queues(bit path);
    for (int k = 0; k < 2; k++) begin
      for (int s = 0; s < SLICES; s++) begin
        int queue;
        queue = LONE_INDEX[s][k] * SLICES + s;
        command_count[queue] = 0;
        table_write(queue, 64, 64, 1, path, 0, 1);
      end
      cycles(20);
      for (int s = 0; s < SLICES; s++) begin
        int queue;
        queue = LONE_INDEX[s][k] * SLICES + s;
        if (command_count[queue] != 1)
          fail($sformatf("lone queue %0d (slice %0d index %0d path %0d) got %0d commands", queue, s,
                         LONE_INDEX[s][k], path, command_count[queue]));
      end
    end
    $display("%s: lone queues of path %0d served", test_name, path);
  endtask

  // Local sweep with one port held. Port 3 is shaped at rate 0 with no burst,
  // so after its first pick every slice parks the queues of port 3 that it
  // selects. Every other queue must still be served once, in round-robin
  // order from the pointer that the lone queues left, which is in a middle
  // group in three of the slices. Port 3's queues follow once shaping stops.
  localparam int HELD_SWEEP_PORT = 3;

  task automatic sweep_held_port();
    int order[SLICES][$];
    int missing;
    reg_write(0, TOP_RATE + HELD_SWEEP_PORT, 0);
    reg_write(0, TOP_BURST + HELD_SWEEP_PORT, 0);
    reg_write(0, TOP_SHAPE_ENABLE, 1 << HELD_SWEEP_PORT);
    command_log.delete();
    command_log_on = 1;
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < SLICE_QUEUES; i++)
        command_count[i * SLICES + s] = 0;
      fill_slice(s, 64, 64, 1, 1, 1);
    end
    wait_quiet(QUIET_CYCLES, 6000, "sweep with port 3 held");
    $display("%s: %0d commands with port %0d held, at cycle %0d", test_name, command_log.size(), HELD_SWEEP_PORT,
             cycle);
    reg_write(0, TOP_SHAPE_ENABLE, 0);
    wait_quiet(QUIET_CYCLES, 3000, "sweep with port 3 released");
    command_log_on = 0;
    reg_write(0, TOP_RATE + HELD_SWEEP_PORT, 32'h100);
    reg_write(0, TOP_BURST + HELD_SWEEP_PORT, 32'hFFFF);

    // Check the order of the open ports and one command for every queue
    foreach (command_log[i])
      if (model.port[command_log[i].queue] != HELD_SWEEP_PORT)
        order[command_log[i].queue % SLICES].push_back(command_log[i].queue / SLICES);
    for (int s = 0; s < SLICES; s++) begin
      int descents;
      descents = 0;
      for (int i = 1; i < order[s].size(); i++)
        if (order[s][i] < order[s][i - 1])
          descents++;
      if (descents > 1 || (descents == 1 && order[s][order[s].size() - 1] > order[s][0]))
        fail($sformatf("sweep with port %0d held: slice %0d served its other queues out of round-robin order",
                       HELD_SWEEP_PORT, s));
    end
    missing = 0;
    for (int q = 0; q < CORE_QUEUES; q++)
      if (command_count[q] != 1) begin
        if (missing < 4)
          $display("%s: queue %0d (port %0d) got %0d commands in the sweep with port %0d held", test_name, q,
                   model.port[q], command_count[q], HELD_SWEEP_PORT);
        missing++;
      end
    if (missing != 0)
      fail($sformatf("sweep with port %0d held: %0d queues without exactly one command", HELD_SWEEP_PORT, missing));
    command_log.delete();
    for (int q = 0; q < CORE_QUEUES; q++) begin
      command_count[q] = 0;
      last_command_edge[q] = -1;
    end
    $display("%s: sweep with port %0d held done at cycle %0d", test_name, HELD_SWEEP_PORT, cycle);
  endtask

  // Report to a queue that holds credit, and require its command within a bound
  task automatic probe_report(int queue, int length, int limit);
    longint taken_before;
    int commands_before;
    longint taken_edge;
    taken_before = enq_taken_for[queue];
    commands_before = command_count[queue];
    send_enqueue(queue, length);
    while (enq_taken_for[queue] == taken_before)
      @(posedge core_clk);
    taken_edge = cycle;
    while (command_count[queue] == commands_before && cycle - taken_edge <= limit)
      @(posedge core_clk);
    if (command_count[queue] == commands_before)
      fail($sformatf("report to queue %0d under a grant flood gave no command within %0d cycles", queue, limit));
  endtask

  // Drain a queue completely and leave it 1 byte of credit. Commands of a
  // 64-byte quantum that end in a 1-byte command show a lost report or grant
  // as a queue that stays eligible.
  task automatic drain_exact(int queue);
    longint credit;
    longint queued;
    longint report;
    credit = model.credit[queue];
    queued = model.queued[queue];
    report = ((1 - queued) % 64 + 64) % 64;
    while (credit > queued + report)
      report += 64;
    if (report != 0)
      send_enqueue(queue, int'(report));
    send_fgrant(queue, int'(queued + report + 1 - credit));
  endtask

  // Runs

  localparam bit FABRIC_LOCAL[SLICES] = '{1'b0, 1'b1, 1'b0, 1'b1};
  localparam bit ALL_FABRIC[SLICES] = '{1'b0, 1'b0, 1'b0, 1'b0};
  localparam bit FABRIC_SLICES[SLICES] = '{1'b1, 1'b0, 1'b1, 1'b0};
  localparam bit LOCAL_SLICES[SLICES] = '{1'b0, 1'b1, 1'b0, 1'b1};

  // Reset sweeps across ring accesses, in core edges after the last byte
  localparam int CORE_CUT_OFFSETS[7] = '{0, 5, 10, 15, 20, 28, 38};
  localparam int WRITE_CUT_NS[3] = '{90, 110, 130};
  localparam int DOUBLE_RESET_LEAD = 40;
  localparam int DOUBLE_RESET_POINTS[8][2] = '{'{20, -3}, '{23, -2}, '{26, -1}, '{22, 0}, '{25, 1}, '{21, 2},
                                               '{24, 4}, '{22, 6}};
  localparam int FILL_CUT_OFFSETS[7] = '{0, 12, 24, 40, 80, 120, 160};
  localparam int WEIGHT_CUT_OFFSETS[5] = '{0, 3, 6, 9, 12};

  // Full load: one report and one grant per path every cycle
  task automatic start_workload(int low, int high);
    pool_all(enq_pool, low, high);
    pool_slices(fgrant_pool, FABRIC_SLICES, low, high);
    pool_slices(lgrant_pool, LOCAL_SLICES, low, high);
    enq_percent = 100;
    fgrant_percent = 100;
    lgrant_percent = 100;
    enq_min = 1000;
    enq_max = 4200;
    grant_min = 1200;
    grant_max = 1800;
    traffic_on = 1;
  endtask

  // Count the commands of a window
  task automatic steady_window(int window, string label, output real rate);
    longint start_taken;
    longint start_cycle;
    start_taken = deq_taken;
    start_cycle = cycle;
    cycles(window);
    rate = real'(deq_taken - start_taken) / real'(cycle - start_cycle);
    $display("%s: %0d commands in %0d cycles (%0.4f a cycle) %s", test_name, deq_taken - start_taken,
             cycle - start_cycle, rate, label);
  endtask

  task automatic test_workload();
    real rate_spread;
    real rate_low;
    real figure;
    bring_up();
    setup_slices(FABRIC_LOCAL, 2048);

    // Load every queue
    start_workload(0, CORE_QUEUES - 1);
    cycles(1000);
    steady_window(1500, "on every queue", rate_spread);

    // Load queues 0 to 511 only
    start_workload(0, 511);
    cycles(400);
    steady_window(1500, "on queues 0 to 511", rate_low);

    figure = rate_spread < rate_low ? rate_spread : rate_low;
    $display("FIGURE dequeue_per_cycle %0.4f", figure);
    if (figure < 1.0)
      fail($sformatf("dequeue rate %0.4f is below one command a cycle", figure));
    final_checks(3);
  endtask

  // Urgent banks in turn. Every slice has five queues in each bank on one
  // path, each with six quanta, and the other path is idle, so each slice's
  // path gets one pick, and so one source-queue credit, every 4 cycles. Its
  // banks then become urgent in turn, and each urgent bank is searched from
  // its own last selection. Banks 0 and 2 hold their queues on low rows and
  // banks 1 and 3 on high rows, so that a search from the shared pointer
  // would wrap in every turn and find the same queue of each bank again.
  localparam int TURN_QUEUES = 5;
  localparam int TURN_QUANTA = 6;
  localparam int TURN_ROWS[BANKS] = '{20, 112, 26, 118};

  // Each queue is reached within five turns of its bank, 16 cycles apart
  localparam int TURN_FIRST_LIMIT = 140;

  task automatic urgent_banks_in_turn(bit path);
    longint granted_edge;
    int latest;
    int latest_queue;
    int slow;
    wait_quiet(QUIET_CYCLES, 5000, "before the urgent banks");
    for (int s = 0; s < SLICES; s++)
      for (int b = 0; b < BANKS; b++)
        for (int k = 0; k < TURN_QUEUES; k++) begin
          int queue;
          queue = queue_of(s, b, TURN_ROWS[b] + k);
          command_count[queue] = 0;
          last_command_edge[queue] = -1;
          send_enqueue(queue, TURN_QUANTA * model.quantum[s][path]);
        end
    drain_inputs();
    cycles(12);
    for (int k = 0; k < TURN_QUEUES; k++)
      for (int b = 0; b < BANKS; b++)
        for (int s = 0; s < SLICES; s++) begin
          int queue;
          queue = queue_of(s, b, TURN_ROWS[b] + k);
          if (s % 2 == 0)
            send_fgrant(queue, TURN_QUANTA * model.quantum[s][path]);
          else
            send_lgrant(queue, TURN_QUANTA * model.quantum[s][path]);
        end
    drain_inputs();
    granted_edge = cycle;

    // Every queue's first command, from the last grant
    command_log.delete();
    command_log_on = 1;
    cycles(TURN_FIRST_LIMIT + 20);
    command_log_on = 0;
    latest = 0;
    latest_queue = -1;
    slow = 0;
    for (int s = 0; s < SLICES; s++)
      for (int b = 0; b < BANKS; b++)
        for (int k = 0; k < TURN_QUEUES; k++) begin
          int queue;
          int first;
          queue = queue_of(s, b, TURN_ROWS[b] + k);
          first = -1;
          foreach (command_log[i])
            if (command_log[i].queue == queue && first < 0)
              first = int'(command_log[i].taken_edge - granted_edge);
          if (first < 0 && command_count[queue] == 0)
            first = TURN_FIRST_LIMIT + 20;
          if (first > latest) begin
            latest = first;
            latest_queue = queue;
          end
          if (first > TURN_FIRST_LIMIT)
            slow++;
        end
    command_log.delete();
    $display("%s: urgent banks in turn on path %0d, the last queue (%0d) first served %0d cycles after the grants",
             test_name, path, latest_queue, latest);
    if (slow != 0)
      fail($sformatf("urgent banks in turn on path %0d: %0d queues without a command %0d cycles after their grants",
                     path, slow, TURN_FIRST_LIMIT));
    wait_quiet(QUIET_CYCLES, 5000, "urgent banks drained");
    for (int s = 0; s < SLICES; s++)
      for (int b = 0; b < BANKS; b++)
        for (int k = 0; k < TURN_QUEUES; k++)
          if (command_count[queue_of(s, b, TURN_ROWS[b] + k)] != TURN_QUANTA)
            fail($sformatf("urgent banks in turn: queue %0d got %0d of %0d commands", queue_of(s, b, TURN_ROWS[b] + k),
                           command_count[queue_of(s, b, TURN_ROWS[b] + k)], TURN_QUANTA));
  endtask

  // A queue of an open port beside a parked queue of its 64-queue group. In
  // slice 0, port 4 is shaped at rate 0 with no burst and keeps one offer
  // waiting, so it stays blocked. With deq_ready low every local credit is
  // held, queue index 432 (port 0) becomes eligible without being selected,
  // and an event for queue index 404 of port 4 in the same group parks 404.
  // Once deq_ready returns, 432 must get its commands while port 4 stays
  // blocked, since nothing would revisit it if it had been parked too.
  localparam int NEIGHBOUR_PORT = 4;

  task automatic parked_neighbour();
    int open_queue;
    int spent_queue;
    int parked_queue;
    int filler;
    int quantum;
    open_queue = queue_of(0, 0, 108);
    spent_queue = queue_of(0, 0, 9);
    parked_queue = queue_of(0, 0, 101);
    filler = queue_of(0, 1, 16);
    quantum = model.quantum[0][1];
    wait_quiet(QUIET_CYCLES, 5000, "before the parked neighbour");
    reg_write(0, TOP_RATE + NEIGHBOUR_PORT, 0);
    reg_write(0, TOP_BURST + NEIGHBOUR_PORT, 0);
    reg_write(0, TOP_SHAPE_ENABLE, 1 << NEIGHBOUR_PORT);

    // Spend the bucket of port 4 on one command and leave its next offer waiting
    command_count[open_queue] = 0;
    command_count[spent_queue] = 0;
    send_enqueue(spent_queue, 3 * quantum);
    send_lgrant(spent_queue, 3 * quantum);
    cycles(60);
    if (command_count[spent_queue] != 1)
      fail($sformatf("queue %0d of port %0d at rate 0 got %0d commands, expected 1", spent_queue, NEIGHBOUR_PORT,
                     command_count[spent_queue]));

    // Hold every local credit of slice 0 with offers of an open port
    deq_ready_percent = 0;
    repeat (4)
      send_enqueue(filler, 4 * quantum);
    send_lgrant(filler, 16 * quantum);
    cycles(120);
    send_enqueue(open_queue, 3 * quantum);
    send_lgrant(open_queue, 3 * quantum);
    cycles(20);
    send_lgrant(parked_queue, 100);
    cycles(20);
    deq_ready_percent = 100;
    cycles(150);
    if (command_count[open_queue] != 3)
      fail($sformatf("queue %0d got %0d of 3 commands after a queue of its group was parked", open_queue,
                     command_count[open_queue]));

    // Lift shaping, which releases the parked queues
    reg_write(0, TOP_SHAPE_ENABLE, 0);
    reg_write(0, TOP_RATE + NEIGHBOUR_PORT, 32'h100);
    reg_write(0, TOP_BURST + NEIGHBOUR_PORT, 32'hFFFF);
    wait_quiet(QUIET_CYCLES, 5000, "parked neighbour");
    $display("%s: open queue beside a parked queue of its group done at cycle %0d", test_name, cycle);
  endtask

  task automatic test_latency();
    int worst;
    worst = 0;
    bring_up();
    sweep_arbiters(1);
    lone_queues(1);
    sweep_held_port();
    parked_neighbour();
    urgent_banks_in_turn(1);
    check_entry(queue_of(3, 3, ROWS - 1));
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int path = 0; path < 2; path++) begin
        int queue;
        longint grant_edge;
        int latency;
        queue = queue_of(slice, (slice + path) % BANKS, 5 + path);
        table_write(queue, 0, 1000, 1, path, 0, 1);
        cycles(12);
        if (path == 0)
          send_fgrant(queue, 500);
        else
          send_lgrant(queue, 500);
        drain_inputs();
        grant_edge = path == 0 ? fgrant_edge : lgrant_edge;
        for (int wait_cycles = 0; wait_cycles < 100 && command_count[queue] == 0; wait_cycles++)
          @(posedge core_clk);
        if (command_count[queue] == 0) begin
          fail($sformatf("no command for queue %0d (slice %0d path %0d) after its grant", queue, slice, path));
          continue;
        end
        latency = int'(last_command_edge[queue] - grant_edge);
        $display("latency: slice %0d path %0d queue %0d: %0d cycles", slice, path, queue, latency);
        if (latency > worst)
          worst = latency;
      end
    end
    $display("FIGURE grant_to_dequeue_cycles %0d", worst);
    if (worst > 12)
      fail($sformatf("grant to dequeue takes %0d cycles, above 12", worst));

    // Hold requests, then release them: every queue reported to sends one request of state 1
    begin
      int requests_before[SLICES][BANKS][16];
      int moved_before[SLICES];
      int alone_before[SLICES][BANKS];
      int wrong;

      // Send state 1 for row 80 of bank 1, so that it is the bank's last request before the hold
      for (int s = 0; s < SLICES; s++)
        send_enqueue(queue_of(s, 1, 80), 16);
      wait_quiet(QUIET_CYCLES, 5000, "latency");

      // Report to bank 1 last, so that its rows find the request credits used up
      creq_ready_percent = 0;
      for (int s = 0; s < SLICES; s++)
        for (int k = 0; k < BANKS; k++)
          for (int row = 0; row < 16; row++) begin
            int b;
            b = (k + 2) % BANKS;
            requests_before[s][b][row] = request_count[queue_of(s, b, row)];
            send_enqueue(queue_of(s, b, row), 16);
          end

      // Move row 80 of bank 1 to state 2 once the request credits are used up
      for (int s = 0; s < SLICES; s++) begin
        moved_before[s] = request_count[queue_of(s, 1, 80)];
        send_enqueue(queue_of(s, 1, 80), 5000);
      end
      drain_inputs();
      cycles(40);
      creq_ready_percent = 100;
      wait_quiet(QUIET_CYCLES, 5000, "held requests");
      wrong = 0;
      for (int s = 0; s < SLICES; s++)
        for (int b = 0; b < BANKS; b++)
          for (int row = 0; row < 16; row++) begin
            int queue;
            queue = queue_of(s, b, row);
            if (request_count[queue] - requests_before[s][b][row] != 1 || request_state[queue] != 1) begin
              if (wrong < 4)
                $display("latency: queue %0d sent %0d requests after the release, last state %0d", queue,
                         request_count[queue] - requests_before[s][b][row], request_state[queue]);
              wrong++;
            end
          end
      if (wrong != 0)
        fail($sformatf("%0d queues without exactly one request of state 1 after held requests", wrong));
      for (int s = 0; s < SLICES; s++) begin
        int queue;
        queue = queue_of(s, 1, 80);
        if (request_count[queue] - moved_before[s] != 1 || request_state[queue] != 2)
          fail($sformatf("queue %0d moved to state 2 during the hold sent %0d requests, last state %0d", queue,
                         request_count[queue] - moved_before[s], request_state[queue]));
      end
      $display("latency: held requests done");

      // Report to one queue a bank with no other request in that bank after it
      for (int s = 0; s < SLICES; s++)
        for (int b = 0; b < BANKS; b++) begin
          alone_before[s][b] = request_count[queue_of(s, b, 127 - 8 * b)];
          send_enqueue(queue_of(s, b, 127 - 8 * b), 16);
        end
      final_checks(3);
      for (int s = 0; s < SLICES; s++)
        for (int b = 0; b < BANKS; b++) begin
          int queue;
          queue = queue_of(s, b, 127 - 8 * b);
          if (request_count[queue] - alone_before[s][b] != 1 || request_state[queue] != 1)
            fail($sformatf("queue %0d reported alone in its bank sent %0d requests, last state %0d", queue,
                           request_count[queue] - alone_before[s][b], request_state[queue]));
        end
    end
  endtask

  // Both paths in one bank behind short grant bursts. A fabric queue and a
  // local queue of one bank wait while a burst of grants holds the bank, so
  // that both arbiters select that bank on the edge after each burst. The
  // paths must take turns there, and each queue gets exactly the commands of
  // its bytes. The local queue is the one on the last row that the local
  // loop pairs above left enabled.
  task automatic bursts_on_both_paths();
    for (int s = 0; s < SLICES; s++) begin
      int bank;
      int queues[2];
      bank = (2 * s + 1) % BANKS;
      queues[0] = queue_of(s, bank, 90);
      queues[1] = queue_of(s, bank, ROWS - 1);
      foreach (queues[k]) begin
        command_count[queues[k]] = 0;
        repeat (5)
          send_enqueue(queues[k], 16383);
      end
      drain_inputs();
      cycles(10);
      send_fgrant(queues[0], 41000);
      send_lgrant(queues[1], 41000);
      send_fgrant(queues[0], 41000);
      send_lgrant(queues[1], 41000);
      for (int burst = 0; burst < 16; burst++) begin
        for (int i = 0; i < 6; i++)
          send_fgrant(queue_of(s, bank, 91 + i % 4), 10);
        drain_inputs();
        cycles(4);
      end
      wait_quiet(QUIET_CYCLES, 2000, "bursts on both paths");
      foreach (queues[k])
        if (command_count[queues[k]] != 40)
          fail($sformatf("queue %0d of path %0d behind grant bursts got %0d of 40 commands", queues[k], k,
                         command_count[queues[k]]));
    end
    $display("loop: both paths behind grant bursts done");
  endtask

  // Two queues of one 64-queue group of the in-flight mask, in banks 3 and 0,
  // loop side by side on the fabric path in every slice, so that each one's
  // in-flight bit is held while the other's is written in the same group
  function automatic int group_pair(int slice, int k);
    return k == 0 ? queue_of(slice, 3, 14) : queue_of(slice, 0, 15);
  endfunction

  task automatic group_pairs();
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < 2; k++) begin
        command_count[group_pair(s, k)] = 0;
        send_enqueue(group_pair(s, k), 8192);
        send_enqueue(group_pair(s, k), 8192);
      end
    drain_inputs();
    cycles(12);
    command_log.delete();
    command_log_on = 1;

    // One slice at a time, so that every offer is picked at once
    for (int s = 0; s < SLICES; s++) begin
      send_fgrant(group_pair(s, 0), 16384);
      send_lgrant(group_pair(s, 1), 16384);
      cycles(60);
    end
    command_log_on = 0;
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < 2; k++) begin
        int queue;
        longint previous;
        int shortest;
        queue = group_pair(s, k);
        previous = -1;
        shortest = 1000;
        foreach (command_log[i]) begin
          if (command_log[i].queue != queue)
            continue;
          if (previous >= 0 && command_log[i].taken_edge - previous < shortest)
            shortest = int'(command_log[i].taken_edge - previous);
          previous = command_log[i].taken_edge;
        end
        if (command_count[queue] != 8 || shortest < 5)
          fail($sformatf("queue %0d looping beside a queue of its group: %0d of 8 commands, shortest interval %0d cycles",
                         queue, command_count[queue], shortest));
      end
    command_log.delete();
    $display("loop: pairs in one group of the in-flight mask done");
  endtask

  task automatic test_loop();
    int worst;
    int queue;
    int shortest;
    worst = 0;
    shortest = 1000;
    bring_up();
    sweep_arbiters(0);
    command_log_on = 1;

    // Two queues of one bank loop side by side, the second on a lower row
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int path = 0; path < 2; path++) begin
        int pair[2];
        pair[0] = queue_of(slice, (2 * slice + path) % BANKS, ROWS - 2 + path);
        pair[1] = queue_of(slice, (2 * slice + path) % BANKS, 30 + 11 * ((slice + 2) % SLICES) + 17 * path);
        foreach (pair[k])
          table_write(pair[k], 0, 8 * 2048, 1, path, 0, 2);
        cycles(12);
        command_log.delete();
        send_fgrant(pair[0], 8 * 2048);
        send_lgrant(pair[1], 8 * 2048);
        cycles(70);
        foreach (pair[k]) begin
          longint previous;
          int count;
          previous = -1;
          count = 0;
          foreach (command_log[i]) begin
            if (command_log[i].queue != pair[k])
              continue;
            count++;
            if (previous >= 0 && command_log[i].taken_edge - previous > worst)
              worst = int'(command_log[i].taken_edge - previous);
            if (previous >= 0 && command_log[i].taken_edge - previous < shortest)
              shortest = int'(command_log[i].taken_edge - previous);
            previous = command_log[i].taken_edge;
          end
          $display("loop: slice %0d path %0d queue %0d: %0d commands", slice, path, pair[k], count);
          if (count != 8)
            fail($sformatf("queue %0d with 8 quanta got %0d commands", pair[k], count));
        end
      end
    end
    $display("FIGURE eligibility_loop_cycles %0d", worst);
    if (worst > 6)
      fail($sformatf("eligibility loop of %0d cycles, above 6", worst));

    // A queue is selected again 5 cycles after its last selection at the earliest
    $display("loop: shortest interval %0d cycles", shortest);
    if (shortest < 5)
      fail($sformatf("two commands for one queue %0d cycles apart, below 5", shortest));

    // Grants at every phase of the loop, each bank of slice 0 in turn. A grant
    // that meets the queue's next selection must not start a second dequeue.
    for (int bank = 0; bank < BANKS; bank++) begin
      longint previous;
      int count;
      queue = queue_of(0, bank, 100 + bank);
      send_enqueue(queue, 6 * 2048);
      send_enqueue(queue, 6 * 2048);
      cycles(12);
      command_log.delete();
      send_fgrant(queue, 12 * 2048);
      cycles(12);
      for (int step = 0; step < 8; step++) begin
        send_lgrant(queue, 8 + step);
        cycles(7);
      end
      cycles(20);
      previous = -1;
      count = 0;
      shortest = 1000;
      foreach (command_log[i]) begin
        if (command_log[i].queue != queue)
          continue;
        count++;
        if (previous >= 0 && command_log[i].taken_edge - previous < shortest)
          shortest = int'(command_log[i].taken_edge - previous);
        previous = command_log[i].taken_edge;
      end
      if (count != 12 || shortest < 5)
        fail($sformatf("queue %0d looping under grants: %0d of 12 commands, shortest interval %0d cycles", queue,
                       count, shortest));
    end
    $display("loop: grants against the loop done");

    // Exactly one quantum of bytes, ample credit, on a queue that the sweep left empty
    queue = queue_of(1, 3, 30);
    send_enqueue(queue, 2048);
    cycles(12);
    send_fgrant(queue, 60000);
    cycles(40);
    if (command_count[queue] != 1)
      fail($sformatf("queue %0d holding one quantum got %0d commands", queue, command_count[queue]));

    // Exactly one quantum of credit, ample bytes
    queue = queue_of(2, 1, 31);
    table_write(queue, 0, 50000, 1, 1, 0, 2);
    cycles(12);
    send_lgrant(queue, 2048);
    cycles(40);
    if (command_count[queue] != 1)
      fail($sformatf("queue %0d with one quantum of credit got %0d commands", queue, command_count[queue]));

    // One quantum reported to a queue that already has credit
    queue = queue_of(3, 2, 32);
    send_fgrant(queue, 60000);
    cycles(12);
    send_enqueue(queue, 2048);
    cycles(40);
    if (command_count[queue] != 1)
      fail($sformatf("queue %0d given one quantum got %0d commands", queue, command_count[queue]));
    $display("loop: single-quantum queues done");
    bursts_on_both_paths();
    group_pairs();
    urgent_banks_in_turn(0);
    final_checks(3);
  endtask

  // Offers of one path that finish together. Two queues of slice 2 loop in
  // banks 0 and 1, which leaves the fabric arbiter idle three cycles in five.
  // Runs of three 64-byte reports to queues of banks 2 and 3 that already
  // hold credit, placed at every phase of that loop, are taken by the fast
  // path in the idle cycles, so that two offers of the path finish in one
  // cycle on two cycles running and wait in the collector.
  task automatic collector_bursts();
    int loopers[2];
    int singles[12];
    wait_quiet(QUIET_CYCLES, 5000, "before the collector bursts");
    set_quantum(2, 0, 256);
    for (int b = 0; b < 2; b++) begin
      loopers[b] = queue_of(2, b, 120);
      command_count[loopers[b]] = 0;
      send_enqueue(loopers[b], 16000);
      send_enqueue(loopers[b], 16000);
    end
    foreach (singles[k]) begin
      singles[k] = queue_of(2, 2 + k % 2, k / 2);
      command_count[singles[k]] = 0;
      send_fgrant(singles[k], 15 * 64);
    end
    drain_inputs();
    cycles(10);
    foreach (loopers[b])
      send_fgrant(loopers[b], 32000);
    cycles(20);
    for (int run = 0; run < 60; run++) begin
      longint seen;
      seen = last_command_edge[loopers[0]];
      for (int wait_cycles = 0; wait_cycles < 20 && last_command_edge[loopers[0]] == seen; wait_cycles++)
        @(posedge core_clk);
      cycles(run % 5);
      for (int k = 0; k < 3; k++)
        send_enqueue(singles[(3 * run + k) % 12], 64);
      drain_inputs();
    end
    wait_quiet(QUIET_CYCLES, 5000, "collector bursts");
    foreach (loopers[b])
      if (command_count[loopers[b]] != 125)
        fail($sformatf("looping queue %0d got %0d of 125 commands", loopers[b], command_count[loopers[b]]));
    foreach (singles[k])
      if (command_count[singles[k]] != 15)
        fail($sformatf("queue %0d got %0d of 15 commands for 15 reports", singles[k], command_count[singles[k]]));
    $display("hazards: collector bursts done");
  endtask

  // Reports and table reads behind a grant flood. Both grant interfaces
  // flood one bank, four queues each, so the grants merge and none is
  // dropped, but a grant waits in every cycle. A report and a table access of
  // that bank then wait behind the grants until they are urgent, after 15
  // counted cycles. Three reports follow each other, the last one edge later
  // than the second, so that the waits start on both parities of the edge.
  localparam int URGENT_WAIT = EVENT_WAIT_LIMIT - 1;

  // Report to a queue that holds credit, and return the edges from the
  // report to its command
  task automatic timed_report(int queue, output int delay);
    longint reports_before;
    int commands_before;
    longint taken_edge;
    reports_before = enq_taken_for[queue];
    commands_before = command_count[queue];
    send_enqueue(queue, 100);
    while (enq_taken_for[queue] == reports_before)
      @(posedge core_clk);
    taken_edge = cycle;
    while (command_count[queue] == commands_before && cycle - taken_edge < 100)
      @(posedge core_clk);
    delay = command_count[queue] == commands_before ? -1 : int'(cycle - taken_edge);
  endtask

  // Read a table entry and return the core edges that the access took
  task automatic timed_table_read(int queue, output int duration);
    longint started;
    started = cycle;
    reg_write(queue % SLICES + 1, SL_TBL_CMD, 32'(queue / SLICES));
    duration = int'(cycle - started);
    table_shadow_valid[queue % SLICES] = 0;
  endtask

  task automatic flooded_bank_priority();
    int report_delay[SLICES][BANKS];
    int read_duration[SLICES][BANKS];
    int idle_report;
    int idle_read[SLICES];
    for (int s = 0; s < SLICES; s++)
      for (int b = 0; b < BANKS; b++) begin
        send_fgrant(queue_of(s, b, 118), 1000);
        send_fgrant(queue_of(s, b, 119), 1000);
      end
    drain_inputs();
    cycles(20);

    // Flood each bank in turn
    for (int s = 0; s < SLICES; s++)
      for (int b = 0; b < BANKS; b++) begin
        bit flooding;
        flooding = 1;
        fork
          for (int i = 0; flooding; i++) begin
            send_fgrant(queue_of(s, b, 110 + i % 4), 8);
            send_lgrant(queue_of(s, b, 114 + i % 4), 8);
            cycles(1);
          end
          begin
            cycles(10);
            fork
              for (int k = 0; k < 3; k++) begin
                int delay;
                cycles(k == 2 ? 1 : 0);
                timed_report(queue_of(s, b, 118), delay);
                if (k == 0 || delay < report_delay[s][b])
                  report_delay[s][b] = delay;
              end
              timed_table_read(queue_of(s, b, 119), read_duration[s][b]);
            join
            flooding = 0;
          end
        join
        cycles(20);
      end

    // The same report and read with the banks idle
    timed_report(queue_of(0, 0, 119), idle_report);
    for (int s = 0; s < SLICES; s++)
      timed_table_read(queue_of(s, 0, 119), idle_read[s]);
    $display("hazards: report to command %0d edges idle, table read %0d %0d %0d %0d edges idle", idle_report,
             idle_read[0], idle_read[1], idle_read[2], idle_read[3]);

    // Ring timing quantises a read to whole ring cycles, so allow 7 edges
    for (int s = 0; s < SLICES; s++)
      for (int b = 0; b < BANKS; b++) begin
        $display("hazards: slice %0d bank %0d flooded: report to command %0d edges at least, table read %0d edges", s, b,
                 report_delay[s][b], read_duration[s][b]);
        if (report_delay[s][b] < 0 || report_delay[s][b] - idle_report < URGENT_WAIT)
          fail($sformatf("report to slice %0d bank %0d under a grant flood: %0d edges to its command, %0d idle",
                         s, b, report_delay[s][b], idle_report));
        if (read_duration[s][b] - idle_read[s] < URGENT_WAIT - 7)
          fail($sformatf("table read of slice %0d bank %0d under a grant flood took %0d edges, %0d idle", s, b,
                         read_duration[s][b], idle_read[s]));
      end
    $display("hazards: reports and table reads behind grant floods done");
  endtask

  // Events on one queue at chosen distances, and fast paths against selections
  // Three 1-byte reports on consecutive cycles to one queue of slice 0, with
  // THRESH1 3 and THRESH2 4. The third report's request event follows the
  // first while that one is still in the bank pipeline.
  task automatic second_request_event();
    int queue;
    string states;
    queue = queue_of(0, 1, 120);
    drain_inputs();
    reg_write(1, SL_THRESH1, 32'd3);
    reg_write(1, SL_THRESH2, 32'd4);
    model.thresh1[0] = 3;
    model.thresh2[0] = 4;
    watch_queue = queue;
    watch_states.delete();
    repeat (3)
      send_enqueue(queue, 1);
    drain_inputs();
    cycles(60);
    states = "";
    foreach (watch_states[i])
      states = {states, $sformatf(" %0d", watch_states[i])};
    if (!(watch_states.size() == 2 && watch_states[0] == 1 && watch_states[1] == 2) &&
        !(watch_states.size() == 1 && watch_states[0] == 2))
      fail($sformatf("queue %0d requests carry states%s, expected 1 then 2, or 2 alone", queue, states));
    if (watch_states.size() != 0 && watch_states[$] != model.state_of(queue))
      fail($sformatf("queue %0d last request state %0d, model state %0d", queue, watch_states[$],
                     model.state_of(queue)));
    check_entry(queue);
    $display("hazards: second request event, queue %0d requests carry states%s", queue, states);

    // Restore the thresholds and empty the queue
    watch_queue = -1;
    reg_write(1, SL_THRESH1, 32'h1000);
    reg_write(1, SL_THRESH2, 32'h10000);
    model.thresh1[0] = 'h1000;
    model.thresh2[0] = 'h10000;
    table_write(queue, 0, 0, 1, 0, 0, 0);
  endtask

  task automatic test_hazards();
    int checked[$];
    int queue;
    int other;
    bring_up();
    setup_slices(ALL_FABRIC, 2048);
    flooded_bank_priority();
    set_quantum(0, 0, 1500);

    // Grant after a dequeue, 1 to 8 cycles apart (credit 1000, queued 3000, quantum 1500)
    for (int distance = 1; distance <= 8; distance++) begin
      queue = queue_of(0, distance % BANKS, 10 + distance);
      send_enqueue(queue, 3000);
      cycles(20);
      send_fgrant(queue, 1000);
      cycles(distance);
      send_fgrant(queue, 2000);
      cycles(30);
      if (command_count[queue] != 2)
        fail($sformatf("dequeue then grant %0d cycles apart: queue %0d got %0d commands", distance, queue,
                       command_count[queue]));
      checked.push_back(queue);
    end
    $display("hazards: dequeue then grant done");

    // A second grant 1 cycle after a fast-path dequeue, every bank of every
    // slice and each grant interface (credit 1000, queued 3000, quantum 2048
    // outside slice 0). The four slices run together, each pair of grants two
    // edges after the previous slice's pair.
    for (int local_grant = 0; local_grant < 2; local_grant++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int slice = 0; slice < SLICES; slice++)
          send_enqueue(queue_of(slice, bank, 100 + 4 * local_grant + bank), 3000);
        cycles(20);
        for (int slice = 0; slice < SLICES; slice++) begin
          queue = queue_of(slice, bank, 100 + 4 * local_grant + bank);
          if (local_grant == 1)
            send_lgrant(queue, 1000);
          else
            send_fgrant(queue, 1000);
          cycles(1);
          if (local_grant == 1)
            send_lgrant(queue, 2000);
          else
            send_fgrant(queue, 2000);
          cycles(1);
        end
        cycles(30);
        for (int slice = 0; slice < SLICES; slice++) begin
          queue = queue_of(slice, bank, 100 + 4 * local_grant + bank);
          if (command_count[queue] != 2)
            fail($sformatf("slice %0d bank %0d grant 1 cycle after a dequeue on interface %0d: queue %0d got %0d commands",
                           slice, bank, local_grant, queue, command_count[queue]));
        end
      end
    end
    $display("hazards: dequeue then grant in every slice done");

    // Report after a dequeue, 0 to 8 cycles apart
    for (int distance = 0; distance <= 8; distance++) begin
      queue = queue_of(0, distance % BANKS, 30 + distance);
      send_fgrant(queue, 5000);
      cycles(20);
      send_enqueue(queue, 1500);
      cycles(distance);
      send_enqueue(queue, 1500);
      cycles(30);
      if (command_count[queue] != 2)
        fail($sformatf("dequeue then report %0d cycles apart: queue %0d got %0d commands", distance, queue,
                       command_count[queue]));
      checked.push_back(queue);
    end
    $display("hazards: dequeue then report done");

    // Reports and grants every cycle against a queue that the arbiter selects every loop, every slice
    for (int slice = 0; slice < SLICES; slice++) begin
      queue = queue_of(slice, 0, 20);
      send_fgrant(queue, 60000);
      send_enqueue(queue, 16000);
      cycles(12);
      for (int i = 0; i < 14; i++)
        send_enqueue(queue, 100 + i);
      if (slice == 1)
        checked.push_back(queue);
      other = queue_of(slice, 1, 20);
      send_enqueue(other, 16000);
      cycles(30);
      send_fgrant(other, 9000);
      cycles(8);
      for (int i = 0; i < 16; i++) begin
        if (i % 2 == 0)
          send_fgrant(other, 300 + i);
        else
          send_lgrant(other, 300 + i);
      end
      if (slice == 1)
        checked.push_back(other);
      cycles(slice == SLICES - 1 ? 120 : 30);
    end
    $display("hazards: events against selections done");

    // Single grants 7 cycles apart against a queue in its eligibility loop,
    // every slice, so that each grant meets a different stage of a selection
    for (int slice = 0; slice < SLICES; slice++) begin
      queue = queue_of(slice, slice % BANKS, 24);
      for (int k = 0; k < 3; k++)
        send_enqueue(queue, 13000);
    end
    drain_inputs();
    cycles(10);
    for (int slice = 0; slice < SLICES; slice++)
      send_fgrant(queue_of(slice, slice % BANKS, 24), 60000);
    cycles(12);
    for (int step = 0; step < 14; step++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (step % 2 == 0)
          send_lgrant(queue_of(slice, slice % BANKS, 24), 100 + step);
        else
          send_fgrant(queue_of(slice, slice % BANKS, 24), 100 + step);
      end
      cycles(7);
    end
    cycles(60);
    $display("hazards: single grants against selections done");

    // Two queues of one slice becoming eligible on one edge, or one apart
    for (int pair = 0; pair < 3; pair++) begin
      for (int offset = -1; offset <= 1; offset++) begin
        int first;
        int second;
        first = queue_of(2, pair, 40 + 3 * pair + offset + 1);
        second = queue_of(2, pair + 1, 40 + 3 * pair + offset + 1);
        send_enqueue(first, 1000);
        send_enqueue(second, 1000);
        cycles(20);
        if (offset < 0) begin
          send_fgrant(first, 800);
          cycles(1);
          send_lgrant(second, 800);
        end else if (offset == 0) begin
          send_fgrant(first, 800);
          send_lgrant(second, 800);
        end else begin
          send_lgrant(second, 800);
          cycles(1);
          send_fgrant(first, 800);
        end
        cycles(30);
        if (command_count[first] != 1 || command_count[second] != 1)
          fail($sformatf("queues %0d and %0d eligible together got %0d and %0d commands", first, second,
                         command_count[first], command_count[second]));
      end
    end
    $display("hazards: two queues eligible together done");

    // Fast paths in other banks while selections of bank 0 are in flight, every slice
    for (int slice = 0; slice < SLICES; slice++) begin
      queue = queue_of(slice, 0, 60);
      send_enqueue(queue, 16000);
      for (int k = 0; k < 12; k++) begin
        send_enqueue(queue_of(slice, 1 + k % 3, 61 + k), 700);
        send_enqueue(queue_of(slice, 1 + (k + 1) % 3, 80 + k), 700);
      end
      cycles(60);
      send_fgrant(queue, 60000);
      cycles(7);
      for (int k = 0; k < 12; k++) begin
        send_fgrant(queue_of(slice, 1 + k % 3, 61 + k), 500);
        send_lgrant(queue_of(slice, 1 + (k + 1) % 3, 80 + k), 500);
      end
      if (slice == SLICES - 1) begin
        checked.push_back(queue);
        checked.push_back(queue_of(slice, 1, 61));
        checked.push_back(queue_of(slice, 2, 80));
      end
      cycles(slice == SLICES - 1 ? 150 : 60);
    end
    cycles(60);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int k = 0; k < 12; k++) begin
        int first;
        int second;
        first = queue_of(slice, 1 + k % 3, 61 + k);
        second = queue_of(slice, 1 + (k + 1) % 3, 80 + k);
        if (command_count[first] != 1 || command_count[second] != 1)
          fail($sformatf("slice %0d fast-path pair %0d against selections: %0d and %0d commands", slice, k,
                         command_count[first], command_count[second]));
      end
    end
    $display("hazards: fast paths against selections done");
    collector_bursts();
    second_request_event();

    final_checks(0);
    foreach (checked[i])
      check_entry(checked[i]);
  endtask

  task automatic test_backpressure();
    real rate;
    longint stalled_from;
    bring_up();
    setup_slices(FABRIC_LOCAL, 2048);

    // Every queue of one slice and one path
    $display("backpressure: slice 2 fabric only");
    pool_slices(enq_pool, '{1'b0, 1'b0, 1'b1, 1'b0}, 0, CORE_QUEUES - 1);
    fgrant_pool = enq_pool;
    lgrant_pool = enq_pool;
    enq_percent = 50;
    enq_min = 3000;
    enq_max = 10000;
    fgrant_percent = 50;
    lgrant_percent = 50;
    grant_min = 2000;
    grant_max = 4000;
    traffic_on = 1;
    cycles(800);
    steady_window(1000, "on one slice and path", rate);
    $display("FIGURE single_path_dequeue_per_cycle %0.4f", rate);
    if (rate < 1.0)
      fail($sformatf("one slice and path gives %0.4f commands a cycle, below one", rate));
    reg_expect(3, SL_GDROP_COUNT, 32'hFFFF, 0, "GDROP_COUNT of slice 2 after one slice and path");

    // Swap the paths of slices 1 and 2, so that every slice's local path is held once
    wait_quiet(QUIET_CYCLES, 20000, "one slice and path");
    fill_slice(1, 0, 0, 1, 0, 0);
    fill_slice(2, 0, 0, 1, 1, 0);

    // Hold both outputs for 1,000 cycles under full load
    start_workload(0, CORE_QUEUES - 1);
    cycles(400);
    model.exact_window = 3000;
    deq_ready_percent = 0;
    creq_ready_percent = 0;
    stalled_from = deq_taken;
    $display("backpressure: deq_ready and creq_ready low at cycle %0d", cycle);
    cycles(1000);
    if (deq_taken != stalled_from)
      fail("commands taken while deq_ready was low");
    deq_ready_percent = 100;
    creq_ready_percent = 100;
    $display("backpressure: released at cycle %0d", cycle);
    cycles(400);
    steady_window(600, "after the release", rate);
    if (rate < 1.0)
      fail($sformatf("dequeue rate %0.4f after the release, below one a cycle", rate));
    wait_quiet(QUIET_CYCLES, 20000, "stall");
    for (int s = 0; s < SLICES; s++)
      reg_expect(s + 1, SL_GDROP_COUNT, 32'hFFFF, 0, "GDROP_COUNT after the stall");
    void'(model.check_quiet("after the stall"));

    // Random ready patterns on both outputs
    deq_ready_percent = 60;
    creq_ready_percent = 30;
    start_workload(0, CORE_QUEUES - 1);
    cycles(1000);
    deq_ready_percent = 100;
    creq_ready_percent = 100;
    final_checks(3);
  endtask

  task automatic test_shaping();
    logic [31:0] data;
    longint start_other;
    longint start_shaped;
    longint start_cycle;
    real other_rate;
    real shaped_rate_bytes;
    bring_up();
    setup_slices('{1'b0, 1'b1, 1'b0, 1'b0}, 2048);
    set_quantum(1, 1, 256);

    // Shape port 3 to 2 bytes a cycle with a 512-byte burst
    shaped_port = 3;
    shaped_slice = 1;
    shaped_rate = 32;
    reg_write(0, TOP_RATE + shaped_port, shaped_rate);
    reg_write(0, TOP_BURST + shaped_port, 512);
    reg_write(0, TOP_SHAPE_ENABLE, 1 << shaped_port);
    reg_read(0, TOP_BUCKET + shaped_port, data);
    bucket_model = longint'(signed'(data[27:0]));
    $display("shaping: port %0d bucket starts at %0d/16", shaped_port, bucket_model);
    bucket_on = 1;
    bucket_limit = 512 * 16;

    // Load every port of slice 1
    model.exact_window = 100000;
    pool_slices(enq_pool, '{1'b0, 1'b1, 1'b0, 1'b0}, 0, CORE_QUEUES - 1);
    fgrant_pool = enq_pool;
    lgrant_pool = enq_pool;
    enq_percent = 100;
    enq_min = 64;
    enq_max = 1500;
    grant_min = 200;
    grant_max = 300;
    traffic_on = 1;
    cycles(400);
    start_other = other_commands;
    start_shaped = shaped_bytes;
    start_cycle = cycle;
    cycles(1200);
    other_rate = real'(other_commands - start_other) / real'(cycle - start_cycle);
    shaped_rate_bytes = real'(shaped_bytes - start_shaped) / real'(cycle - start_cycle);
    $display("shaping: other ports %0.4f commands a cycle, port %0d %0.3f bytes a cycle", other_rate,
             shaped_port, shaped_rate_bytes);
    if (other_rate < 0.9)
      fail($sformatf("other ports of the slice fall to %0.4f commands a cycle", other_rate));
    if (shaped_rate_bytes < 1.0)
      fail($sformatf("shaped port starved at %0.3f bytes a cycle", shaped_rate_bytes));
    if (shaped_rate_bytes > 2.0 + 256.0 / 1200.0 + 512.0 / 1200.0)
      fail($sformatf("shaped port ran at %0.3f bytes a cycle", shaped_rate_bytes));

    // Drain with shaping on, then check the bucket refilled to its burst
    traffic_on = 0;
    drain_inputs();
    bucket_on = 0;
    reg_write(0, TOP_SHAPE_ENABLE, 0);
    bucket_exact();
    final_checks(3);
    reg_write(0, TOP_SHAPE_ENABLE, 1 << shaped_port);
    cycles(600);
    reg_expect(0, TOP_BUCKET + shaped_port, 32'h0FFF_FFFF, 512 * 16, "bucket after idle");

    // Shaped ports beside a paused or slow port
    pause_one_shaped_port();
    slow_port_beside_free_port();
    shaped_total_limit();
    final_checks(0);
  endtask

  // Port 2 of slice 0 shaped at rate 0 with a 200-byte bucket, and four
  // commands of 100 bytes granted on consecutive edges. The first three are
  // picked on consecutive cycles, the third with the bucket exactly covering
  // the charge still in flight, and the fourth waits until shaping stops.
  task automatic bucket_exact();
    int queues[4];
    int edges[$];
    wait_quiet(QUIET_CYCLES, 5000, "before the exact bucket");
    for (int b = 0; b < BANKS; b++) begin
      queues[b] = queue_of(0, b, 120);
      table_write(queues[b], 0, 100, 1, 1, 2, 1);
    end
    reg_write(0, TOP_RATE + 2, 0);
    reg_write(0, TOP_BURST + 2, 200);
    reg_write(0, TOP_SHAPE_ENABLE, 1 << 2);
    reg_expect(0, TOP_BUCKET + 2, 32'h0FFF_FFFF, 200 * 16, "bucket of port 2 at its burst");
    command_log.delete();
    command_log_on = 1;
    foreach (queues[b])
      send_lgrant(queues[b], 150);
    cycles(40);
    foreach (command_log[i])
      edges.push_back(int'(command_log[i].taken_edge));
    if (edges.size() != 3)
      fail($sformatf("port 2 with a 200-byte bucket gave %0d commands of 100 bytes, expected 3", edges.size()));
    else if (edges[1] != edges[0] + 1 || edges[2] != edges[1] + 1)
      fail($sformatf("port 2 commands at edges %0d, %0d and %0d, expected on consecutive edges", edges[0],
                     edges[1], edges[2]));
    reg_expect(0, TOP_BUCKET + 2, 32'h0FFF_FFFF, 32'h0FFF_FFFF & 32'(-100 * 16), "bucket of port 2 after three picks");
    reg_write(0, TOP_SHAPE_ENABLE, 0);
    cycles(20);
    command_log_on = 0;
    if (command_log.size() != 4)
      fail($sformatf("port 2 gave %0d of 4 commands once shaping stopped", command_log.size()));
    command_log.delete();
    $display("shaping: exact bucket of port 2 done");
  endtask

  // Many ports of one slice shaped to rate 0

  localparam int HELD_SLICE = 2;
  localparam int OPEN_PORT = 5;
  localparam int HELD_PHASES = 3;
  localparam int HELD_PORTS[HELD_PHASES] = '{2, 8, 15};
  localparam int SHAPE_ORDER[PORTS - 1] = '{3, 12, 0, 7, 9, 14, 1, 10, 2, 4, 6, 8, 11, 13, 15};

  // Commands that wait when a port becomes shaped are picked within its
  // burst, which must therefore hold 12 quanta of the default 2,048 bytes
  localparam int HELD_BURST = 12 * 2048;

  // Each slice takes a quarter of the picks while only local offers wait
  localparam real OPEN_RATE = 0.25;
  localparam real OPEN_RATE_LOW = 0.24;

  int open_queues[$];
  bit feeding = 0;
  int feed_report = 16000;
  int feed_grant = 40000;

  // Queue k of a port in the shaped slice
  function automatic int port_queue(int port, int k);
    return (port + PORTS * k) * SLICES + HELD_SLICE;
  endfunction

  // Keep every open queue backlogged and in credit
  task automatic feed_open_queues();
    int next;
    next = 0;
    while (feeding) begin
      int queue;
      queue = open_queues[next];
      next = (next + 1) % open_queues.size();
      if (enq_pending.size() == 0 && !enq_holding && model.queued[queue] < feed_report * 3 / 2)
        send_enqueue(queue, feed_report);
      if (lgrant_pending.size() == 0 && model.credit[queue] < feed_grant)
        send_lgrant(queue, feed_grant);
      cycles(1);
    end
  endtask

  // Commands a cycle of each slice on ports that are not shaped, from the
  // window's start to now, and the lowest rate so far
  function automatic real close_window(longint start, bit held[PORTS], int shaped, real worst);
    int count[SLICES];
    real rate[SLICES];
    count = '{default: 0};
    foreach (command_log[i]) begin
      int queue;
      queue = command_log[i].queue;
      if (command_log[i].taken_edge < start)
        continue;
      if (queue % SLICES == HELD_SLICE && held[model.port[queue]])
        continue;
      count[queue % SLICES]++;
    end
    for (int s = 0; s < SLICES; s++) begin
      rate[s] = real'(count[s]) / real'(cycle - start);
      if (rate[s] < worst)
        worst = rate[s];
    end
    $display("shaping_ports: %0d ports shaped, cycles %0d to %0d, open ports %0.4f %0.4f %0.4f %0.4f a cycle",
             shaped, start, cycle, rate[0], rate[1], rate[2], rate[3]);
    return worst;
  endfunction

  // Rate 0 and a burst of 12 quanta for ports that are not yet shaped
  task automatic shape_at_rate_zero(int first, int last);
    for (int k = first; k < last; k++) begin
      reg_write(0, TOP_RATE + SHAPE_ORDER[k], 0);
      reg_write(0, TOP_BURST + SHAPE_ORDER[k], HELD_BURST);
    end
  endtask

  // Bytes of the shaped slice's commands for one port, over a window
  function automatic longint port_bytes(int port, longint start, longint stop);
    longint bytes;
    bytes = 0;
    foreach (command_log[i])
      if (command_log[i].taken_edge >= start && command_log[i].taken_edge < stop &&
          command_log[i].queue % SLICES == HELD_SLICE && model.port[command_log[i].queue] == port)
        bytes += command_log[i].bytes;
    return bytes;
  endfunction

  // Last command of the shaped slice for any of the given ports
  function automatic longint last_port_command(bit ports[PORTS]);
    for (int i = command_log.size() - 1; i >= 0; i--)
      if (command_log[i].queue % SLICES == HELD_SLICE && ports[model.port[command_log[i].queue]])
        return command_log[i].taken_edge;
    return -1;
  endfunction

  // Every queue enabled and local, the shaped slice with its port from the index
  task automatic fill_shaped_slices();
    fill_slice(HELD_SLICE, 0, 0, 1, 1, 0);
    for (int s = 0; s < SLICES; s++) begin
      if (s == HELD_SLICE)
        continue;
      set_table_registers(s, 0, 0, control_word(1, 1, OPEN_PORT, 0));
      model.fill(s, 0, 0, 1, 1, OPEN_PORT, 0, 0);
      reg_write(s + 1, SL_TBL_FILL, 32'h1);
    end
  endtask

  // Four queues of the open port in each slice
  task automatic add_open_queues();
    for (int k = 0; k < 4; k++) begin
      open_queues.push_back(port_queue(OPEN_PORT, k));
      for (int s = 0; s < SLICES; s++)
        if (s != HELD_SLICE)
          open_queues.push_back(queue_of(s, k, 10));
    end
  endtask

  // Fifteen ports of one slice shaped to rate 0 with a burst of one quantum
  // before any traffic for them, then backlogged on six queues each. Once
  // their burst is spent every offer for them waits, so the open port keeps
  // its share only while the shaped ports' offers are bounded.
  localparam int FIRST_QUEUES[6] = '{0, 1, 3, 4, 5, 6};

  task automatic shape_before_traffic();
    bit held[PORTS];
    logic [31:0] mask;
    longint silent_start;
    longint held_bytes;
    longint window_start;
    longint lift_edge;
    real worst;

    // Shape every port but the open one before its traffic
    mask = '0;
    held = '{default: 0};
    for (int k = 0; k < PORTS - 1; k++) begin
      reg_write(0, TOP_RATE + SHAPE_ORDER[k], 0);
      reg_write(0, TOP_BURST + SHAPE_ORDER[k], 2048);
      mask[SHAPE_ORDER[k]] = 1;
      held[SHAPE_ORDER[k]] = 1;
    end
    reg_write(0, TOP_SHAPE_ENABLE, mask);

    // Backlog the shaped ports' queues
    cycles(200);
    for (int k = 0; k < PORTS - 1; k++)
      foreach (FIRST_QUEUES[j]) begin
        send_enqueue(port_queue(SHAPE_ORDER[k], FIRST_QUEUES[j]), 8000);
        send_lgrant(port_queue(SHAPE_ORDER[k], FIRST_QUEUES[j]), 20000);
      end
    $display("shaping_ports: ports shaped before their traffic, backlogged by cycle %0d", cycle);

    // Let the shaped ports spend their burst and fall silent, as in the
    // phases below, so that the window holds no command of theirs
    silent_start = cycle;
    while ((last_port_command(held) < 0 || cycle - last_port_command(held) < 64) && cycle - silent_start < 3000)
      cycles(8);
    $display("shaping_ports: shaped ports silent from cycle %0d", cycle);
    cycles(200);
    window_start = cycle;
    cycles(600);
    worst = close_window(window_start, held, PORTS - 1, 1.0);
    held_bytes = 0;
    for (int k = 0; k < PORTS - 1; k++)
      held_bytes += port_bytes(SHAPE_ORDER[k], window_start, cycle);
    $display("shaping_ports: %0d bytes of the shaped ports in the window", held_bytes);
    $display("FIGURE shaping_first_open_port_per_cycle %0.4f", worst);
    if (worst < OPEN_RATE_LOW)
      fail($sformatf("ports shaped before their traffic: an open port fell to %0.4f commands a cycle, expected %0.2f",
                     worst, OPEN_RATE));
    for (int k = 0; k < PORTS - 1; k++)
      if (port_bytes(SHAPE_ORDER[k], 0, cycle) > 2 * 2048)
        fail($sformatf("port %0d of slice %0d at rate 0 with a burst of one quantum got %0d bytes",
                       SHAPE_ORDER[k], HELD_SLICE, port_bytes(SHAPE_ORDER[k], 0, cycle)));

    // Lift shaping: every held port resumes
    reg_write(0, TOP_SHAPE_ENABLE, 0);
    lift_edge = cycle;
    cycles(400);
    for (int k = 0; k < PORTS - 1; k++)
      if (port_bytes(SHAPE_ORDER[k], lift_edge, cycle) == 0)
        fail($sformatf("port %0d of slice %0d got no command after shaping was lifted", SHAPE_ORDER[k],
                       HELD_SLICE));
  endtask

  task automatic test_shaping_ports();
    bit held[PORTS];
    bit fresh[PORTS];
    longint window_start;
    longint enabled_edge[PORTS];
    longint silent_edge[PORTS];
    longint lift_edge;
    real worst;
    int late_queues[$];
    int shaped;
    bring_up();

    fill_shaped_slices();

    // Offers for a held port can wait in a source queue for the whole run
    model.exact_window = 100000;

    add_open_queues();
    command_log.delete();
    command_log_on = 1;
    feeding = 1;
    fork
      feed_open_queues();
    join_none
    shape_before_traffic();
    held = '{default: 0};
    worst = 1.0;
    shaped = 0;
    cycles(200);
    window_start = cycle;
    $display("shaping_ports: open queues backlogged from cycle %0d", cycle);
    shape_at_rate_zero(0, HELD_PORTS[0]);
    cycles(100);
    worst = close_window(window_start, held, shaped, worst);

    for (int phase = 0; phase < HELD_PHASES; phase++) begin
      logic [31:0] mask;
      int first;
      longint start;
      longint silent;
      first = shaped;
      fresh = '{default: 0};
      for (int k = first; k < HELD_PORTS[phase]; k++)
        fresh[SHAPE_ORDER[k]] = 1;

      // Backlog beyond the burst on the ports about to be shaped, so that
      // they are being selected as shaping starts
      for (int k = first; k < HELD_PORTS[phase]; k++)
        for (int j = 0; j < 2; j++) begin
          send_enqueue(port_queue(SHAPE_ORDER[k], j), 16000);
          send_enqueue(port_queue(SHAPE_ORDER[k], j), 16000);
          send_lgrant(port_queue(SHAPE_ORDER[k], j), 40000);
        end
      cycles(20);
      shaped = HELD_PORTS[phase];
      mask = '0;
      for (int p = 0; p < PORTS; p++) begin
        held[p] = held[p] | fresh[p];
        mask[p] = held[p];
      end
      reg_write(0, TOP_SHAPE_ENABLE, mask);
      $display("shaping_ports: SHAPE_ENABLE %h written at cycle %0d", mask, cycle);
      for (int k = first; k < shaped; k++)
        enabled_edge[SHAPE_ORDER[k]] = cycle;

      // Wait for the new ports to spend their burst and fall silent, while
      // the ports of the next phase get their rate
      start = cycle;
      fork
        begin
          while (cycle - last_port_command(fresh) < 64 && cycle - start < 3000)
            cycles(8);
          silent = cycle;
        end
        if (phase + 1 < HELD_PHASES)
          shape_at_rate_zero(shaped, HELD_PORTS[phase + 1]);
      join
      for (int k = first; k < shaped; k++)
        silent_edge[SHAPE_ORDER[k]] = silent;
      $display("shaping_ports: ports of phase %0d silent from cycle %0d", phase + 1, silent);

      // Bytes and credit that arrive while a port is held
      if (phase != 1)
        late_queues.push_back(port_queue(SHAPE_ORDER[first], 2));
      send_enqueue(port_queue(SHAPE_ORDER[first], 2), 3000);
      send_lgrant(port_queue(SHAPE_ORDER[first], 2), 4000);
      cycles(10);
      window_start = cycle;
      if (phase + 1 < HELD_PHASES) begin
        cycles(400);
        worst = close_window(window_start, held, shaped, worst);
      end
    end

    // The held queues keep their credit and bytes
    foreach (late_queues[k])
      check_entry(late_queues[k]);
    cycles(100);
    worst = close_window(window_start, held, shaped, worst);
    $display("FIGURE shaping_open_port_per_cycle %0.4f", worst);
    if (worst < OPEN_RATE_LOW)
      fail($sformatf("an open port fell to %0.4f commands a cycle, expected %0.2f", worst, OPEN_RATE));

    // Within the rate bound after shaping starts, and nothing once silent
    for (int k = 0; k < shaped; k++) begin
      int port;
      longint bytes;
      longint late;
      port = SHAPE_ORDER[k];
      bytes = port_bytes(port, enabled_edge[port], cycle);
      late = port_bytes(port, silent_edge[port], cycle);
      if (bytes > HELD_BURST + 2048 || late != 0)
        fail($sformatf("port %0d of slice %0d at rate 0 got %0d bytes after SHAPE_ENABLE, %0d of them while held",
                       port, HELD_SLICE, bytes, late));
    end

    // Lift shaping: every held port resumes
    reg_write(0, TOP_SHAPE_ENABLE, 0);
    lift_edge = cycle;
    cycles(300);
    for (int k = 0; k < shaped; k++)
      if (port_bytes(SHAPE_ORDER[k], lift_edge, cycle) == 0)
        fail($sformatf("port %0d of slice %0d got no command after shaping was lifted", SHAPE_ORDER[k],
                       HELD_SLICE));
    $display("shaping_ports: shaping lifted at cycle %0d", lift_edge);
    feeding = 0;
    command_log_on = 0;
    command_log.delete();
    final_checks(0);
  endtask

  // Every local port shaped and four queues of every port backlogged in
  // every slice. Port 0 is paused at rate 0 with offers for it waiting in
  // every slice, and ports 1 to 15 at the reset rate ask for about half the
  // core's output. Each of them must keep its rate in every slice, and port
  // 0 must get nothing beyond its burst.
  localparam int PAUSED_PORT = 0;
  localparam int PAUSE_QUANTUM = 512;
  localparam int PAUSE_RATE = 'h100;
  localparam int PAUSE_BURST = 2048;
  localparam int PAUSE_QUEUES = 4;
  localparam int PAUSE_WINDOW = 2000;

  // Dequeue command queue entries, the output register included
  localparam int COMMAND_ENTRIES = 4;

  // Queue k of a port in one slice, with the port taken from the index
  function automatic int indexed_queue(int slice, int port, int k);
    return (port + PORTS * k) * SLICES + slice;
  endfunction

  task automatic pause_one_shaped_port();
    longint window_start;
    longint window_cycles;
    longint lift_edge;
    longint bytes[PORTS];
    int commands[PORTS][SLICES];
    int resumed[SLICES];
    longint least_bytes;
    longint most_bytes;
    longint floor_bytes;
    longint paused_bytes;
    int short_ports;
    int worst_port;
    int fewest;
    int fewest_port;
    int fewest_slice;
    real worst;
    int late_queue;

    // Every slice local, with the port from the index
    wait_quiet(QUIET_CYCLES, 5000, "before the paused port");
    reg_write(0, TOP_SHAPE_ENABLE, 0);
    for (int s = 0; s < SLICES; s++) begin
      if (model.quantum[s][1] != PAUSE_QUANTUM)
        set_quantum(s, 1, PAUSE_QUANTUM);
      fill_slice(s, 0, 0, 1, 1, 0);
    end
    for (int p = 0; p < PORTS; p++) begin
      reg_write(0, TOP_RATE + p, p == PAUSED_PORT ? 0 : PAUSE_RATE);
      reg_write(0, TOP_BURST + p, p == PAUSED_PORT ? PAUSE_QUANTUM : PAUSE_BURST);
    end

    // Commit one command on each port 0 queue with deq_ready low and port 0
    // not yet shaped, so that offers for it wait in every slice once its
    // bucket is spent
    command_log.delete();
    command_log_on = 1;
    deq_ready_percent = 0;
    for (int k = 0; k < PAUSE_QUEUES; k++)
      for (int s = 0; s < SLICES; s++) begin
        send_enqueue(indexed_queue(s, PAUSED_PORT, k), PAUSE_QUANTUM);
        send_lgrant(indexed_queue(s, PAUSED_PORT, k), PAUSE_QUANTUM);
      end
    cycles(100);
    reg_expect(0, TOP_BUCKET + PAUSED_PORT, 32'h0FFF_FFFF, PAUSE_QUANTUM * 16, "bucket of port 0 at its burst");
    reg_write(0, TOP_SHAPE_ENABLE, 32'hFFFF);
    deq_ready_percent = 100;
    $display("shaping: every port shaped, port %0d at rate 0, at cycle %0d", PAUSED_PORT, cycle);

    // Backlog ports 1 to 15
    open_queues.delete();
    for (int k = 0; k < PAUSE_QUEUES; k++)
      for (int p = 0; p < PORTS; p++)
        for (int s = 0; s < SLICES; s++)
          if (p != PAUSED_PORT)
            open_queues.push_back(indexed_queue(s, p, k));
    feed_report = 1024;
    feed_grant = 1536;
    feeding = 1;
    fork
      feed_open_queues();
    join_none
    cycles(500);
    window_start = cycle;
    $display("shaping: %0d queues backlogged, window from cycle %0d", open_queues.size(), window_start);
    cycles(PAUSE_WINDOW);

    // Count the window's commands by port and slice
    window_cycles = cycle - window_start;
    bytes = '{default: 0};
    commands = '{default: '{default: 0}};
    foreach (command_log[i]) begin
      int queue;
      queue = command_log[i].queue;
      if (command_log[i].taken_edge < window_start)
        continue;
      bytes[model.port[queue]] += command_log[i].bytes;
      commands[model.port[queue]][queue % SLICES]++;
    end

    // A port served whenever its bucket allows gets its rate times the
    // window less the change of its bucket, which starts above minus one
    // quantum and ends at most at the burst.
    floor_bytes = longint'(PAUSE_RATE) * window_cycles / 16 - PAUSE_BURST - PAUSE_QUANTUM;
    least_bytes = bytes[1];
    most_bytes = bytes[1];
    worst_port = 1;
    short_ports = 0;
    fewest = commands[1][0];
    fewest_port = 1;
    fewest_slice = 0;
    for (int p = 1; p < PORTS; p++) begin
      if (bytes[p] < least_bytes) begin
        least_bytes = bytes[p];
        worst_port = p;
      end
      if (bytes[p] > most_bytes)
        most_bytes = bytes[p];
      if (bytes[p] < floor_bytes)
        short_ports++;
      for (int s = 0; s < SLICES; s++)
        if (commands[p][s] < fewest) begin
          fewest = commands[p][s];
          fewest_port = p;
          fewest_slice = s;
        end
    end
    worst = real'(least_bytes) * 16.0 / (real'(PAUSE_RATE) * real'(window_cycles));
    $display("shaping: ports 1 to 15 got %0d to %0d bytes in %0d cycles, at least %0d expected", least_bytes,
             most_bytes, window_cycles, floor_bytes);
    $display("shaping: fewest commands of one port in one slice %0d (port %0d, slice %0d), port %0d %0d bytes",
             fewest, fewest_port, fewest_slice, PAUSED_PORT, bytes[PAUSED_PORT]);
    $display("FIGURE shaping_paused_port_others_of_rate %0.4f", worst);
    if (short_ports != 0)
      fail($sformatf("with port %0d paused, %0d other ports below %0d bytes in %0d cycles, port %0d at %0d",
                     PAUSED_PORT, short_ports, floor_bytes, window_cycles, worst_port, least_bytes));
    if (fewest == 0)
      fail($sformatf("with port %0d paused, port %0d got no command in slice %0d for %0d cycles", PAUSED_PORT,
                     fewest_port, fewest_slice, window_cycles));

    // Report and grant a port 0 queue while it is paused
    late_queue = indexed_queue(1, PAUSED_PORT, PAUSE_QUEUES);
    send_enqueue(late_queue, 3000);
    send_lgrant(late_queue, 4000);
    cycles(100);

    // The command queue holds 4 commands picked before port 0 was shaped,
    // and its bucket then allows the burst and one quantum more
    feeding = 0;
    paused_bytes = 0;
    foreach (command_log[i])
      if (model.port[command_log[i].queue] == PAUSED_PORT)
        paused_bytes += command_log[i].bytes;
    if (paused_bytes > (COMMAND_ENTRIES + 2) * PAUSE_QUANTUM)
      fail($sformatf("port %0d at rate 0 with a burst of %0d bytes got %0d bytes", PAUSED_PORT, PAUSE_QUANTUM,
                     paused_bytes));

    // Lift shaping: the paused port resumes in every slice and keeps its
    // bytes and credit. Take the edge before the write, whose response
    // returns after the first commands.
    lift_edge = cycle;
    reg_write(0, TOP_SHAPE_ENABLE, 0);
    cycles(200);
    resumed = '{default: 0};
    foreach (command_log[i])
      if (command_log[i].taken_edge >= lift_edge && model.port[command_log[i].queue] == PAUSED_PORT)
        resumed[command_log[i].queue % SLICES]++;
    for (int s = 0; s < SLICES; s++)
      if (resumed[s] == 0)
        fail($sformatf("port %0d got no command in slice %0d after shaping was lifted", PAUSED_PORT, s));
    wait_quiet(QUIET_CYCLES, 10000, "paused port drained");
    command_log_on = 0;
    command_log.delete();
    void'(model.check_quiet("paused port drained"));
    check_entry(late_queue);
    $display("shaping: paused port done at cycle %0d, %0d bytes of it before shaping was lifted", cycle,
             paused_bytes);
  endtask

  // Offers of shaped ports against the slice's shaped total. Ports 8 to 11
  // of slice 1 are shaped at the largest rate and burst, so they are never
  // over rate, and have three backlogged queues each. Port 12 is not shaped
  // and has one backlogged queue. With deq_ready low every local credit of
  // the slice is held, the command queue holds four commands, and the
  // slice's 12 source entries may hold at most 8 offers of shaped ports,
  // although the ports' own limits of 3 would allow 12. No port is over
  // rate, so the source queue picks in age order and makes no offer exempt
  // early, and the 12 commands after the first four show those entries.
  localparam int TOTAL_SLICE = 1;
  localparam int TOTAL_PORTS[4] = '{8, 9, 10, 11};
  localparam int TOTAL_OPEN_PORT = 12;

  task automatic shaped_total_limit();
    int quantum;
    int shaped_queues[$];
    int open_queue;
    int slice_commands;
    int shaped_seen;
    logic [31:0] mask;
    wait_quiet(QUIET_CYCLES, 5000, "before the shaped total");
    quantum = model.quantum[TOTAL_SLICE][1];
    mask = '0;
    foreach (TOTAL_PORTS[k]) begin
      reg_write(0, TOP_RATE + TOTAL_PORTS[k], 32'hFFFF);
      reg_write(0, TOP_BURST + TOTAL_PORTS[k], 32'h7F_FFFF);
      mask[TOTAL_PORTS[k]] = 1;
      for (int j = 0; j < 3; j++)
        shaped_queues.push_back(indexed_queue(TOTAL_SLICE, TOTAL_PORTS[k], j));
    end
    open_queue = indexed_queue(TOTAL_SLICE, TOTAL_OPEN_PORT, 3);
    reg_write(0, TOP_SHAPE_ENABLE, mask);

    // Commit offers with deq_ready low until every credit is held
    deq_ready_percent = 0;
    foreach (shaped_queues[k]) begin
      send_enqueue(shaped_queues[k], 8 * quantum);
      send_lgrant(shaped_queues[k], 8 * quantum);
    end
    send_enqueue(open_queue, 8 * quantum);
    send_lgrant(open_queue, 8 * quantum);
    drain_inputs();
    cycles(150);

    // The four commands of the command queue, then the 12 source entries
    command_log.delete();
    command_log_on = 1;
    deq_ready_percent = 100;
    cycles(40);
    command_log_on = 0;
    slice_commands = 0;
    shaped_seen = 0;
    foreach (command_log[i]) begin
      if (command_log[i].queue % SLICES != TOTAL_SLICE)
        continue;
      slice_commands++;
      if (slice_commands > COMMAND_ENTRIES && slice_commands <= COMMAND_ENTRIES + SOURCE_DEPTH &&
          model.port[command_log[i].queue] != TOTAL_OPEN_PORT)
        shaped_seen++;
    end
    command_log.delete();
    $display("shaping: %0d of the %0d offers held in slice %0d's local source queue were for shaped ports",
             shaped_seen, SOURCE_DEPTH, TOTAL_SLICE);
    if (slice_commands < COMMAND_ENTRIES + SOURCE_DEPTH)
      fail($sformatf("slice %0d gave %0d commands after deq_ready returned, expected %0d or more", TOTAL_SLICE,
                     slice_commands, COMMAND_ENTRIES + SOURCE_DEPTH));
    if (shaped_seen > SHAPED_OFFERS)
      fail($sformatf("slice %0d held %0d offers of shaped ports in its local source queue, above %0d", TOTAL_SLICE,
                     shaped_seen, SHAPED_OFFERS));

    // Stop shaping and drain
    reg_write(0, TOP_SHAPE_ENABLE, 0);
    wait_quiet(QUIET_CYCLES, 10000, "shaped total drained");
    $display("shaping: shaped total done at cycle %0d", cycle);
  endtask

  // Slice 0 alone. Port 1 is shaped to 1 byte a cycle and over rate on 509
  // backlogged queues, port 2 is shaped to the largest rate and never over
  // rate, and port 3 is not shaped, each of the last two on one backlogged
  // queue. Port 3 must keep close to the one-queue rate of the eligibility
  // loop, a selection in 5 cycles.
  localparam int SLOW_PORT = 1;
  localparam int FAST_PORT = 2;
  localparam int FREE_PORT = 3;
  localparam int SLOW_QUANTUM = 2048;
  localparam int SLOW_RATE = 16;
  localparam int FAST_RATE = 'hFFFF;
  localparam int SLOW_WINDOW = 1000;
  localparam real FREE_RATE_LOW = 0.15;

  task automatic slow_port_beside_free_port();
    int fast_queue;
    int free_queue;
    int first_commands;
    int commands[PORTS];
    longint spent_edge;
    longint window_start;
    longint window_cycles;
    real free_rate;

    // Shape ports 1 and 2, port 1 without a burst
    wait_quiet(QUIET_CYCLES, 5000, "before the slow port");
    if (model.quantum[0][1] != SLOW_QUANTUM)
      set_quantum(0, 1, SLOW_QUANTUM);
    reg_write(0, TOP_RATE + SLOW_PORT, SLOW_RATE);
    reg_write(0, TOP_BURST + SLOW_PORT, 0);
    reg_write(0, TOP_RATE + FAST_PORT, FAST_RATE);
    reg_write(0, TOP_BURST + FAST_PORT, PAUSE_BURST);
    reg_write(0, TOP_SHAPE_ENABLE, (1 << SLOW_PORT) | (1 << FAST_PORT));

    // Fill slice 0 for port 1 without credit, then write the queues of ports 2 and 3
    set_table_registers(0, 0, SLOW_QUANTUM, control_word(1, 1, SLOW_PORT, 1));
    model.fill(0, 0, SLOW_QUANTUM, 1, 1, SLOW_PORT, 1, 0);
    reg_write(1, SL_TBL_FILL, 32'h1);
    fast_queue = queue_of(0, 1, 40);
    free_queue = queue_of(0, 2, 90);
    table_write(fast_queue, 0, 0, 1, 1, FAST_PORT, 0);
    table_write(free_queue, 0, 0, 1, 1, FREE_PORT, 0);

    // Spend the bucket of port 1 on one command, which leaves it over rate
    // for 2,048 cycles, before any other queue of port 1 can be selected
    command_log.delete();
    command_log_on = 1;
    first_commands = command_count[0];
    send_lgrant(0, SLOW_QUANTUM);
    while (command_count[0] == first_commands)
      cycles(1);
    spent_edge = cycle;

    // Grant the other port 1 queues and backlog ports 2 and 3
    for (int i = 1; i < SLICE_QUEUES; i++)
      if (i * SLICES != fast_queue && i * SLICES != free_queue)
        send_lgrant(i * SLICES, SLOW_QUANTUM);
    open_queues = '{fast_queue, free_queue};
    feed_report = 8192;
    feed_grant = 8192;
    feeding = 1;
    fork
      feed_open_queues();
    join_none
    while (lgrant_pending.size() > 1)
      cycles(1);
    cycles(200);
    window_start = cycle;
    $display("shaping: port %0d over rate from cycle %0d on %0d queues of slice 0, window from cycle %0d",
             SLOW_PORT, spent_edge, SLICE_QUEUES - 3, window_start);
    cycles(SLOW_WINDOW);

    // Commands a cycle of the port that is not shaped
    window_cycles = cycle - window_start;
    commands = '{default: 0};
    foreach (command_log[i])
      if (command_log[i].taken_edge >= window_start)
        commands[model.port[command_log[i].queue]]++;
    free_rate = real'(commands[FREE_PORT]) / real'(window_cycles);
    $display("shaping: in %0d cycles port %0d got %0d commands, port %0d %0d and port %0d %0d", window_cycles,
             FREE_PORT, commands[FREE_PORT], FAST_PORT, commands[FAST_PORT], SLOW_PORT, commands[SLOW_PORT]);
    $display("FIGURE shaping_free_port_beside_slow_port_per_cycle %0.4f", free_rate);
    if (free_rate < FREE_RATE_LOW)
      fail($sformatf("port %0d, not shaped, got %0.4f commands a cycle beside port %0d at 1 byte a cycle",
                     FREE_PORT, free_rate, SLOW_PORT));

    // Lift shaping and drain port 1
    feeding = 0;
    reg_write(0, TOP_SHAPE_ENABLE, 0);
    wait_quiet(QUIET_CYCLES, 10000, "slow port drained");
    command_log_on = 0;
    command_log.delete();
    $display("shaping: slow port done at cycle %0d", cycle);
  endtask

  // Flood every bank in turn, fabric grants into even banks and local grants
  // into odd ones, one grant a cycle over four queues. The grants of four
  // queues merge in the 8-entry buffers, so none may be dropped. A report to
  // a fifth queue of the flooded bank, which already holds credit, must still
  // become a command within 80 cycles, and a burst of reports must wait at
  // enq_ready rather than be lost.
  task automatic flood_every_bank();
    int flooded[$];
    for (int s = 0; s < SLICES; s++)
      if (model.quantum[s][0] != 64)
        set_quantum(s, 0, 64);
    for (int period = 0; period < 2 * SLICES; period++) begin
      int slice;
      int fabric_bank;
      int local_bank;
      slice = period / 2;
      fabric_bank = 2 * (period % 2);
      local_bank = fabric_bank + 1;
      for (int k = 0; k < 5; k++) begin
        flooded.push_back(queue_of(slice, fabric_bank, 64 + k));
        flooded.push_back(queue_of(slice, local_bank, 64 + k));
      end
      send_fgrant(queue_of(slice, fabric_bank, 68), 100);
      send_lgrant(queue_of(slice, local_bank, 68), 100);
      cycles(1);
      fork
        for (int i = 0; i < 200; i++) begin
          send_fgrant(queue_of(slice, fabric_bank, 64 + i % 4), 8 + i % 9);
          send_lgrant(queue_of(slice, local_bank, 64 + (i + 2) % 4), 8 + (5 * i) % 9);
          cycles(1);
        end
        begin
          cycles(20);
          fork
            probe_report(queue_of(slice, fabric_bank, 68), 40, 80);
            probe_report(queue_of(slice, local_bank, 68), 40, 80);
          join
          for (int k = 0; k < 24; k++)
            send_enqueue(queue_of(slice, k % 2 == 0 ? fabric_bank : local_bank, 64 + k % 4), 16 + k);
        end
      join
      cycles(30);
    end
    wait_quiet(QUIET_CYCLES, 5000, "bank floods");
    foreach (flooded[k])
      drain_exact(flooded[k]);
    wait_quiet(QUIET_CYCLES, 5000, "bank flood drain");
    $display("grant_flood: every bank flooded in turn, %0d queues drained exactly", flooded.size());
  endtask

  // Flood one queue with grants on both paths, one a cycle each. They merge,
  // so the bank takes that row every second cycle and holds every other event
  // of the row back in the cycles between. A report, a request and a table
  // read of the same queue must still get through while the flood runs.
  task automatic flood_own_row();
    int queue;
    bit flooding;
    longint started;
    longint taken_edge;
    int commands_before;
    int requests_before;
    longint reports_before;
    int command_delay;
    int request_delay;
    int idle_read;
    int flood_read;
    queue = queue_of(3, 1, 90);

    // Time a table read of the idle slice
    started = cycle;
    reg_write(4, SL_TBL_CMD, 32'(queue / SLICES));
    idle_read = int'(cycle - started);
    table_shadow_valid[3] = 0;

    flooding = 1;
    command_delay = -1;
    request_delay = -1;
    flood_read = -1;
    fork
      begin
        for (int i = 0; i < 600 && flooding; i++) begin
          send_fgrant(queue, 50);
          send_lgrant(queue, 50);
          cycles(1);
        end
        flooding = 0;
      end
      begin
        cycles(30);
        commands_before = command_count[queue];
        requests_before = request_count[queue];
        reports_before = enq_taken_for[queue];
        send_enqueue(queue, 1000);
        while (enq_taken_for[queue] == reports_before)
          @(posedge core_clk);
        taken_edge = cycle;
        while ((command_delay < 0 || request_delay < 0) && cycle - taken_edge <= 100) begin
          @(posedge core_clk);
          if (command_delay < 0 && command_count[queue] != commands_before)
            command_delay = int'(cycle - taken_edge);
          if (request_delay < 0 && request_count[queue] != requests_before)
            request_delay = int'(cycle - taken_edge);
        end

        // Time a table read of the flooded queue
        started = cycle;
        reg_write(4, SL_TBL_CMD, 32'(queue / SLICES));
        flood_read = flooding ? int'(cycle - started) : -1;
        table_shadow_valid[3] = 0;
        flooding = 0;
      end
    join
    $display("grant_flood: queue %0d under a flood of its own row: command %0d and request %0d cycles after its report,",
             queue, command_delay, request_delay);
    $display("grant_flood: table read %0d cycles (idle %0d)", flood_read, idle_read);
    // A waiting event is urgent after 15 counted cycles, and here its count
    // can advance only in every second cycle
    if (command_delay < 0 || command_delay > 60)
      fail($sformatf("report to queue %0d under a flood of its own row gave no command within 60 cycles", queue));
    if (request_delay < 0)
      fail($sformatf("report to queue %0d under a flood of its own row gave no request within 100 cycles", queue));
    if (flood_read < 0)
      fail($sformatf("table read of queue %0d not answered while its own row was flooded", queue));
    else if (flood_read > idle_read + 60)
      fail($sformatf("table read of queue %0d under a flood of its own row took %0d cycles, idle %0d", queue,
                     flood_read, idle_read));
    wait_quiet(QUIET_CYCLES, 5000, "own row flood");
    check_entry(queue);
  endtask

  // Refill each slice while grants wait for it. Each 8-entry grant buffer
  // takes grants for 8 queues, merges a repeated grant and drops the grant
  // for a ninth queue, so every slice counts exactly one drop a path.
  task automatic grant_buffer_capacity();
    int granted[$];
    for (int s = 0; s < SLICES; s++) begin
      logic [31:0] data;
      int status;
      set_table_registers(s, 0, 0, control_word(1, 0, 0, 0));
      model.fill(s, 0, 0, 1, 0, 0, 0, 1);
      fork
        ring_access(RING_OP_WRITE, s + 1, SL_TBL_FILL, 32'h3, data, status);
        begin
          @(ring_sent);
          cycles(90);
          for (int k = 0; k < 8; k++) begin
            send_fgrant(queue_of(s, k % BANKS, 70 + k), 100 + k);
            send_lgrant(queue_of(s, (k + 2) % BANKS, 80 + k), 100 + k);
            granted.push_back(queue_of(s, k % BANKS, 70 + k));
            granted.push_back(queue_of(s, (k + 2) % BANKS, 80 + k));
          end
          send_fgrant(queue_of(s, 0, 70), 50);
          send_lgrant(queue_of(s, 3, 81), 50);
          send_fgrant(queue_of(s, 2, 78), 60);
          send_lgrant(queue_of(s, 3, 88), 60);
          drain_inputs();
          model.credit[queue_of(s, 2, 78)] -= 60;
          model.credit[queue_of(s, 3, 88)] -= 60;
        end
      join
      if (status != int'(RING_STATUS_OK))
        fail($sformatf("fill of slice %0d with grants waiting: status %0d", s, status));
      reg_expect(s + 1, SL_GDROP_COUNT, 32'hFFFF, 2, "GDROP_COUNT after grants for nine queues wait on a fill");
      status_expected[s] = 32'h0000_0300;
    end

    // Drain with a 64-byte quantum, so that a grant left in a buffer shows as a queue that stays eligible
    for (int s = 0; s < SLICES; s++)
      set_quantum(s, 0, 64);
    foreach (granted[k])
      drain_exact(granted[k]);
    wait_quiet(QUIET_CYCLES, 5000, "grant buffers");
    $display("grant_flood: grant buffers of every slice full at 8 queues");
  endtask

  // Eight queues of slice 3 bank 0 take a local and a fabric grant on every
  // edge, from inside a fill until 80 cycles after its response. Edge k
  // carries local queue k mod 8 and fabric queue (k + 3) mod 8. A buffer then
  // never holds grants for more than these eight queues, so none may be
  // dropped, also when a grant meets the issue of its own queue's entry. With
  // all eight in one bank the buffers stay full after the fill as well. The
  // fill sets every credit to -5,000,000, so no command spends the grants.
  localparam longint FILL_END_CREDIT = -5000000;

  task automatic grants_across_fill_end();
    int queues[8];
    longint expected[8];
    bit filling;
    int edge_index;
    int after;
    logic [31:0] data;
    for (int k = 0; k < 8; k++) begin
      queues[k] = queue_of(3, 0, 40 + k);
      expected[k] = FILL_END_CREDIT;
    end

    // Clear the drops left by the capacity check
    reg_write(4, SL_GDROP_COUNT, 0);
    reg_write(4, SL_STATUS, 32'h0000_0300);
    status_expected[3] = 32'h0;

    // Fill the slice while grants arrive on both paths
    set_table_registers(3, FILL_END_CREDIT, 0, control_word(1, 0, 0, 0));
    model.fill(3, FILL_END_CREDIT, 0, 1, 0, 0, 0, 1);
    $display("grant_flood: grants for eight queues across the end of a fill of slice 3 from cycle %0d", cycle);
    filling = 1;
    edge_index = 0;
    fork
      begin
        reg_write(4, SL_TBL_FILL, 32'h3);
        filling = 0;
      end
      begin
        @(ring_sent);
        cycles(88);
        after = 0;
        while (after < 80) begin
          int local_queue;
          int fabric_queue;
          int local_bytes;
          int fabric_bytes;
          local_queue = edge_index % 8;
          fabric_queue = (edge_index + 3) % 8;
          local_bytes = 1 + (997 * edge_index) % 5000;
          fabric_bytes = 1 + (1231 * edge_index + 2500) % 5000;
          send_lgrant(queues[local_queue], local_bytes);
          send_fgrant(queues[fabric_queue], fabric_bytes);
          expected[local_queue] += local_bytes;
          expected[fabric_queue] += fabric_bytes;
          cycles(1);
          edge_index++;
          if (!filling)
            after++;
        end
      end
    join
    drain_inputs();
    cycles(30);

    // Check that every grant was applied
    reg_read(4, SL_GDROP_COUNT, data);
    if (data[15:0] != 0)
      fail($sformatf("GDROP_COUNT %0d after %0d grants for eight queues across the end of a fill", data[15:0],
                     2 * edge_index));
    reg_read(4, SL_STATUS, data);
    if (data[9:8] != 2'b00)
      fail($sformatf("slice 3 STATUS %h flags a drop of grants for eight queues", data));
    for (int k = 0; k < 8; k++) begin
      longint credit;
      reg_write(4, SL_TBL_CMD, 32'(queues[k] / SLICES));
      reg_read(4, SL_TBL_CREDIT, data);
      credit = longint'(signed'(data[23:0]));
      if (credit != expected[k])
        fail($sformatf("queue %0d credit %0d after grants across the end of a fill, expected %0d", queues[k],
                       credit, expected[k]));
    end
    table_shadow_valid[3] = 0;
    $display("grant_flood: %0d grants for eight queues across the end of a fill done", 2 * edge_index);
  endtask

  task automatic test_grant_flood();
    int flood[$];
    int others[$];
    int single;
    longint granted;
    longint flood_enqueues;
    longint other_commands_start;
    longint enq_start;
    longint sum_model;
    longint sum_read;
    logic [31:0] data;
    logic [31:0] drops;
    int other_flow;
    bring_up();

    // The capacity check fills every slice with enabled, empty fabric queues
    grant_buffer_capacity();
    reg_write(2, SL_GDROP_COUNT, 0);
    reg_write(2, SL_STATUS, 32'h0001_FF00);
    set_quantum(1, 0, 256);

    // Sixteen queues of slice 1 bank 2 to flood, eight queues in its other banks
    for (int k = 0; k < 16; k++)
      flood.push_back(queue_of(1, 2, k));
    for (int k = 0; k < 8; k++)
      others.push_back(queue_of(1, k % 3 == 2 ? 3 : k % 3, 20 + k));
    foreach (flood[k])
      send_enqueue(flood[k], 4000);
    foreach (others[k]) begin
      send_enqueue(others[k], 16000);
      send_enqueue(others[k], 16000);
      send_fgrant(others[k], 40000);
    end
    drain_inputs();
    cycles(10);

    // Both grant interfaces on bank 2 every cycle for 200 cycles, reports alternating
    foreach (flood[k])
      model.credit_unknown[flood[k]] = 1;
    other_commands_start = 0;
    foreach (others[k])
      other_commands_start += command_count[others[k]];
    flood_enqueues = 0;
    foreach (flood[k])
      flood_enqueues -= enq_taken_for[flood[k]];
    $display("grant_flood: flooding slice 1 bank 2 at cycle %0d", cycle);
    granted = 0;
    for (int i = 0; i < 200; i++) begin
      send_fgrant(flood[i % 16], 64);
      send_lgrant(flood[(i + 8) % 16], 64);
      granted += 2;
      if (enq_pending.size() < 2)
        send_enqueue(i % 2 == 0 ? flood[i % 16] : others[i % 8], 100);
      cycles(1);
    end
    other_flow = 0;
    foreach (others[k])
      other_flow += command_count[others[k]];
    other_flow -= int'(other_commands_start);
    foreach (flood[k])
      flood_enqueues += enq_taken_for[flood[k]];
    $display("grant_flood: other banks %0d commands, %0d reports to the flooded bank taken", other_flow,
             flood_enqueues);
    if (other_flow < 100)
      fail($sformatf("other banks gave only %0d commands during the flood", other_flow));
    if (flood_enqueues < 5)
      fail($sformatf("only %0d reports to the flooded bank taken during the flood", flood_enqueues));
    wait_quiet(QUIET_CYCLES, 20000, "flood");

    // Drops are counted, and the credits add up with them
    reg_read(2, SL_GDROP_COUNT, drops);
    reg_read(2, SL_STATUS, data);
    $display("grant_flood: %0d grants, GDROP_COUNT %0d, STATUS %h", granted, drops, data);
    if (drops == 0)
      fail("no grant drop counted for two grants a cycle into one bank");
    if (data[9:8] != 2'b11)
      fail($sformatf("slice STATUS %h does not flag drops on both grant paths", data));
    sum_model = 0;
    sum_read = 0;
    foreach (flood[k]) begin
      longint credit;
      longint queued;
      reg_write(2, SL_TBL_CMD, 32'(flood[k] / SLICES));
      reg_read(2, SL_TBL_CREDIT, data);
      credit = longint'(signed'(data[23:0]));
      reg_read(2, SL_TBL_QUEUED, data);
      queued = longint'(data[23:0]);
      table_shadow_valid[1] = 0;
      sum_model += model.credit[flood[k]];
      sum_read += credit;
      if (queued != model.queued[flood[k]])
        fail($sformatf("flooded queue %0d queued %0d, model %0d", flood[k], queued, model.queued[flood[k]]));
      model.credit[flood[k]] = credit;
      model.credit_unknown[flood[k]] = 0;
    end
    if (sum_read != sum_model - 64 * longint'(drops))
      fail($sformatf("flooded credits add to %0d, expected %0d less %0d drops of 64 bytes", sum_read, sum_model,
                     drops));

    // Grants for one queue on 5 cycles of 8 never drop
    reg_write(2, SL_GDROP_COUNT, 0);
    reg_write(2, SL_STATUS, 32'h0001_FF00);
    single = queue_of(1, 0, 100);
    $display("grant_flood: one queue at 5 grants in 8 cycles from cycle %0d", cycle);
    for (int i = 0; i < 500; i++) begin
      if (i % 8 < 5)
        send_fgrant(single, 100);
      if (enq_pending.size() < 2)
        send_enqueue(queue_of(1, 0, 101 + i % 16), 50);
      if (i % 8 == 2)
        send_lgrant(queue_of(1, 0, 120 + (i / 8) % 4), 10);
      cycles(1);
    end
    wait_quiet(QUIET_CYCLES, 20000, "single queue");
    reg_expect(2, SL_GDROP_COUNT, 32'hFFFF, 0, "GDROP_COUNT for grants to one queue");
    reg_expect(2, SL_STATUS, 32'h0001_0300, 0, "STATUS drop flags for grants to one queue");
    status_expected[1] = 32'h0;
    check_entry(single);
    foreach (others[k])
      check_entry(others[k]);
    flood_own_row();
    flood_every_bank();
    grants_across_fill_end();
    final_checks(0);
  endtask

  // Request events beside uncorrectable entries. Row 36 of every bank of
  // slice 0 is written uncorrectable, and reports to rows 37 and 100 of the
  // same bank send a request each. A request event reads its own row alone,
  // so no double-bit error may be counted.
  task automatic requests_beside_poisoned_rows();
    int requests_before[BANKS][2];
    set_inject(0, 64'h3);
    for (int bank = 0; bank < BANKS; bank++) begin
      reg_write(1, SL_INJECT_ARM, 1);
      table_write(queue_of(0, bank, 36), 0, 0, 1, 0, 0, 0);
      model.poisoned[queue_of(0, bank, 36)] = 1;
      table_write(queue_of(0, bank, 37), 0, 0, 1, 0, 0, 0);
      table_write(queue_of(0, bank, 100), 0, 0, 1, 0, 0, 0);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      requests_before[bank][0] = request_count[queue_of(0, bank, 37)];
      requests_before[bank][1] = request_count[queue_of(0, bank, 100)];
      send_enqueue(queue_of(0, bank, 37), 16);
      send_enqueue(queue_of(0, bank, 100), 16);
    end
    drain_inputs();
    cycles(40);
    for (int bank = 0; bank < BANKS; bank++)
      if (request_count[queue_of(0, bank, 37)] != requests_before[bank][0] + 1 ||
          request_count[queue_of(0, bank, 100)] != requests_before[bank][1] + 1)
        fail($sformatf("reports to rows 37 and 100 of slice 0 bank %0d sent %0d and %0d requests", bank,
                       request_count[queue_of(0, bank, 37)] - requests_before[bank][0],
                       request_count[queue_of(0, bank, 100)] - requests_before[bank][1]));
    reg_expect(1, SL_DBE_COUNT, 32'hFFFF, 0, "DBE_COUNT of slice 0 after requests beside uncorrectable rows");
    $display("errors: requests beside uncorrectable rows done");
  endtask

  // Send 100-byte grants for one queue, fabric on every edge and local on
  // every third, and let them drain
  task automatic grants_to_one_queue(int queue, int edges, output int sent);
    sent = 0;
    for (int i = 0; i < edges; i++) begin
      send_fgrant(queue, 100);
      sent++;
      if (i % 3 == 0) begin
        send_lgrant(queue, 100);
        sent++;
      end
      cycles(1);
    end
    drain_inputs();
    cycles(20);
  endtask

  // Grants for one disabled queue of slice 1 while a fill of disabled entries
  // holds the banks, fabric on every edge and local on every third. Those
  // that wait merge in the buffers, and each one must count as a drop.
  task automatic merged_grants_on_disabled_queue();
    int queue;
    int sent;
    logic [31:0] data;
    queue = queue_of(1, 2, 45);
    set_table_registers(1, 0, 0, control_word(0, 0, 0, 0));
    model.fill(1, 0, 0, 0, 0, 0, 0, 1);
    fork
      reg_write(2, SL_TBL_FILL, 32'h3);
      begin
        @(ring_sent);
        cycles(88);
        grants_to_one_queue(queue, 80, sent);
      end
    join
    reg_read(2, SL_DROP_COUNT, data);
    if (data[15:0] != sent)
      fail($sformatf("DROP_COUNT %0d after %0d grants for a disabled queue during a fill", data[15:0], sent));
    $display("errors: %0d grants for a disabled queue during a fill, DROP_COUNT %0d", sent, data[15:0]);
  endtask

  // The same for an uncorrectable entry, without a fill, which would replace
  // it. Grants of both paths for the one queue keep its row busy, so they
  // merge as they wait. Each one counts in DBE_COUNT and in DROP_COUNT.
  task automatic merged_grants_on_uncorrectable_entry();
    int queue;
    int sent;
    logic [31:0] data;
    queue = queue_of(1, 3, 46);
    set_inject(1, 64'h0000_0000_0000_0101);
    reg_write(2, SL_INJECT_ARM, 1);
    table_write(queue, 0, 0, 1, 0, 0, 0);
    model.poisoned[queue] = 1;
    reg_write(2, SL_DROP_COUNT, 0);
    grants_to_one_queue(queue, 60, sent);
    reg_read(2, SL_DBE_COUNT, data);
    if (data[15:0] != sent)
      fail($sformatf("DBE_COUNT %0d after %0d grants for an uncorrectable entry", data[15:0], sent));
    reg_read(2, SL_DROP_COUNT, data);
    if (data[15:0] != sent)
      fail($sformatf("DROP_COUNT %0d after %0d grants for an uncorrectable entry", data[15:0], sent));

    // Clear the flags, since the run's last check expects others in slice 1
    reg_write(2, SL_STATUS, 32'h0000_A000);
    $display("errors: %0d grants for an uncorrectable entry done", sent);
  endtask

  // Injected bit per slice: credit, queued, port, a check bit
  localparam int SINGLE_BIT_POSITION[SLICES] = '{22, 29, 49, 60};

  task automatic test_errors();
    int queue;
    int poisoned_queue;
    int recovery;
    logic [31:0] data;
    logic [31:0] dropped;
    longint credit;
    longint queued;
    logic [31:0] control;
    bring_up();
    merged_grants_on_disabled_queue();
    merged_grants_on_uncorrectable_entry();

    // Enable slice 2 alone, since the other slices see only table writes
    fill_slice(2, 0, 0, 1, 0, 0);

    // Single-bit error: corrected on the next event
    queue = queue_of(2, 1, 10);
    set_inject(2, 64'h20);
    reg_write(3, SL_INJECT_ARM, 1);
    table_write(queue, 0, 0, 1, 0, 0, 0);
    reg_expect(3, SL_INJECT_ARM, 32'h1, 0, "INJECT_ARM after the table write");
    send_enqueue(queue, 3000);
    send_fgrant(queue, 3000);
    cycles(60);
    reg_read(3, SL_SBE_COUNT, data);
    if (data[15:0] == 0)
      fail("single-bit error not counted");
    reg_expect(3, SL_STATUS, 32'h1000, 32'h1000, "STATUS[12] after a single-bit error");
    if (command_count[queue] != 2)
      fail($sformatf("queue %0d with a corrected entry got %0d commands", queue, command_count[queue]));
    check_entry(queue);
    $display("errors: single-bit error done");

    // Double-bit error, then back-to-back events on the poisoned entry
    poisoned_queue = queue_of(2, 2, 11);
    reg_write(3, SL_DBE_QUEUE, 0);
    reg_write(3, SL_DBE_COUNT, 0);
    reg_write(3, SL_DROP_COUNT, 0);
    set_inject(2, 64'h4000_0008);
    reg_write(3, SL_INJECT_ARM, 1);
    table_write(poisoned_queue, 0, 0, 1, 0, 0, 0);
    model.poisoned[poisoned_queue] = 1;
    for (int i = 0; i < 3; i++) begin
      send_enqueue(poisoned_queue, 500);
      send_fgrant(poisoned_queue, 500);
      send_lgrant(poisoned_queue, 500);
    end
    cycles(60);
    // Grants of one path for one queue may merge, so 9 events count as 5 to 9
    reg_read(3, SL_DBE_COUNT, data);
    reg_read(3, SL_DROP_COUNT, dropped);
    $display("errors: DBE_COUNT %0d, DROP_COUNT %0d after 9 events on an uncorrectable entry", data[15:0],
             dropped[15:0]);
    if (data[15:0] < 5 || data[15:0] > 9)
      fail($sformatf("DBE_COUNT %0d after 9 events on an uncorrectable entry", data[15:0]));
    if (dropped[15:0] != data[15:0])
      fail($sformatf("DROP_COUNT %0d and DBE_COUNT %0d differ for drops on an uncorrectable entry",
                     dropped[15:0], data[15:0]));
    reg_expect(3, SL_DBE_QUEUE, 32'h8000_01FF, 32'h8000_0000 | 32'(poisoned_queue / SLICES), "DBE_QUEUE");
    reg_expect(3, SL_STATUS, 32'hA000, 32'hA000, "STATUS[13] and [15] after a double-bit error");
    check_entry(poisoned_queue);

    // Rewrite the entry and use it again
    table_write(poisoned_queue, 0, 0, 1, 0, 0, 0);
    send_enqueue(poisoned_queue, 1000);
    send_fgrant(poisoned_queue, 1000);
    cycles(60);
    if (command_count[poisoned_queue] != 1)
      fail($sformatf("rewritten queue %0d got %0d commands", poisoned_queue, command_count[poisoned_queue]));
    $display("errors: double-bit error done");

    // Twenty uncorrectable entries written eligible; the path must go on
    set_inject(2, 64'h3);
    for (int k = 0; k < 20; k++) begin
      queue = queue_of(2, k % BANKS, 50 + k);
      reg_write(3, SL_INJECT_ARM, 1);
      table_write(queue, 4000, 4000, 1, 0, 0, 1);
      model.poisoned[queue] = 1;
    end
    recovery = queue_of(2, 3, 90);
    send_enqueue(recovery, 16000);
    send_enqueue(recovery, 16000);
    send_fgrant(recovery, 32000);
    cycles(200);
    if (command_count[recovery] != 16)
      fail($sformatf("after 20 uncorrectable entries the path gave %0d of 16 commands", command_count[recovery]));
    $display("errors: twenty uncorrectable entries done");

    // Quantum of 0 is refused
    reg_write(3, SL_STATUS, 32'h0001_FF00);
    reg_write(3, SL_QUANTUM_F, 0);
    reg_expect(3, SL_QUANTUM_F, 32'hFFFF, 2048, "QUANTUM_F after a write of 0");
    reg_expect(3, SL_STATUS, 32'h4000, 32'h4000, "STATUS[14] after a write of 0");

    // One weight of 0 is taken, two are refused as a whole
    reg_write(0, TOP_ARB_WEIGHT, 32'h0000_0003);
    reg_expect(0, TOP_ARB_WEIGHT, 32'hFFFF, 32'h0003, "ARB_WEIGHT after a fabric weight of 0");
    reg_expect(0, TOP_STATUS, 32'h200, 32'h000, "top STATUS[9] after one weight of 0");
    reg_write(0, TOP_ARB_WEIGHT, 32'h0000_0000);
    reg_expect(0, TOP_ARB_WEIGHT, 32'hFFFF, 32'h0003, "ARB_WEIGHT after two weights of 0");
    reg_expect(0, TOP_STATUS, 32'h200, 32'h200, "top STATUS[9] after two weights of 0");
    reg_write(0, TOP_ARB_WEIGHT, 32'h0000_0101);
    queue = queue_of(2, 0, 91);
    send_enqueue(queue, 5000);
    send_fgrant(queue, 5000);
    cycles(60);
    if (command_count[queue] != 3)
      fail($sformatf("queue %0d after the refused quantum got %0d commands", queue, command_count[queue]));
    $display("errors: quantum and weights of 0 done");

    // Out-of-range queue numbers
    if (CORE_QUEUES < (1 << QUEUE_BITS)) begin
      reg_write(0, TOP_RANGE_DROPS, 0);
      send_enqueue(CORE_QUEUES, 100);
      send_fgrant(CORE_QUEUES, 100);
      send_lgrant((1 << QUEUE_BITS) - 1, 100);
      cycles(40);
      reg_expect(0, TOP_RANGE_DROPS, 32'hFFFF, 3, "RANGE_DROPS");
      reg_expect(0, TOP_STATUS, 32'h100, 32'h100, "top STATUS[8]");
    end else begin
      $display("errors: every queue number is in range with %0d banks", BANKS);
    end

    // Disabled queue
    queue = queue_of(2, 1, 92);
    table_write(queue, 0, 0, 0, 0, 0, 0);
    reg_write(3, SL_DROP_COUNT, 0);
    send_enqueue(queue, 700);
    send_fgrant(queue, 700);
    send_lgrant(queue, 700);
    cycles(40);
    reg_expect(3, SL_DROP_COUNT, 32'hFFFF, 3, "DROP_COUNT after three events for a disabled queue");
    check_entry(queue);

    // Credit and queued saturation
    reg_write(3, SL_SAT_COUNT, 0);
    queue = queue_of(2, 2, 93);
    table_write(queue, 64'h7FFF00, 0, 1, 0, 0, 0);
    send_fgrant(queue, 200);
    cycles(3);
    send_fgrant(queue, 200);
    cycles(40);
    check_entry(queue);
    queue = queue_of(2, 3, 94);
    table_write(queue, 0, 64'hFFFF00, 1, 0, 0, 3);
    send_enqueue(queue, 200);
    cycles(3);
    send_enqueue(queue, 200);
    cycles(40);
    check_entry(queue);
    reg_expect(3, SL_SAT_COUNT, 32'hFFFF, 2, "SAT_COUNT after two saturations");
    reg_expect(3, SL_STATUS, 32'h0C00, 32'h0C00, "STATUS[10] and [11] after saturation");
    $display("errors: saturation done");

    // Single-bit errors in every bank, one bit position a slice: the events
    // that follow correct each entry once and dequeue its exact bytes
    reg_write(3, SL_SBE_COUNT, 0);
    for (int slice = 0; slice < SLICES; slice++) begin
      int position;
      position = SINGLE_BIT_POSITION[slice];
      set_inject(slice, 64'(1) << position);
      for (int bank = 0; bank < BANKS; bank++) begin
        reg_write(slice + 1, SL_INJECT_ARM, 1);

        // Read the entry just written while armed: the read leaves the table
        // registers as they were and must not take the injection
        if (slice == 0 && bank == 1) begin
          reg_write(slice + 1, SL_TBL_CMD, 32'(queue_of(slice, 0, 110) / SLICES));
          reg_expect(slice + 1, SL_INJECT_ARM, 32'h1, 32'h1, "INJECT_ARM after a table read");
        end
        table_write(queue_of(slice, bank, 110), 0, 0, 1, 0, 0, 0);
      end
      for (int bank = 0; bank < BANKS; bank++)
        send_enqueue(queue_of(slice, bank, 110), 700 + bank);
      cycles(12);
      for (int bank = 0; bank < BANKS; bank++)
        send_fgrant(queue_of(slice, bank, 110), 500);
    end
    cycles(40);
    for (int slice = 0; slice < SLICES; slice++) begin
      reg_expect(slice + 1, SL_SBE_COUNT, 32'hFFFF, BANKS, "SBE_COUNT after one single-bit error in each bank");
      for (int bank = 0; bank < BANKS; bank++)
        if (command_count[queue_of(slice, bank, 110)] != 1)
          fail($sformatf("queue %0d with a corrected entry got %0d commands", queue_of(slice, bank, 110),
                         command_count[queue_of(slice, bank, 110)]));
      status_expected[slice] = 32'h0000_1000;
    end
    check_entry(queue_of(0, 3, 110));
    $display("errors: single-bit errors in every bank done");
    requests_beside_poisoned_rows();
    status_expected[2] = 32'h0000_DC00;
    final_checks(3);
  endtask

  // Core reset pulse starting just after a rising edge, so a short one spans no edge
  task automatic core_reset_pulse(real width_ns);
    @(posedge core_clk);
    #0.05ns;
    core_rst_n = 1'b0;
    core_ready = 0;
    reset_fall_cycle = cycle;
    reset_phase = 1;
    reset_seen_low = 0;
    #(width_ns * 1ns);
    core_rst_n = 1'b1;
    $display("%s: core reset from cycle %0d, %0.1f ns", test_name, reset_fall_cycle, width_ns);
  endtask

  task automatic check_reset_timing();
    if (ready_cycle - reset_fall_cycle < RESET_STRETCH + ROWS)
      fail($sformatf("core ready %0d cycles after the reset, before the tables can be initialised",
                     ready_cycle - reset_fall_cycle));
  endtask

  // Any response but a well-formed one with status 01 or 10 fails
  function automatic void check_reset_status(int status, string what);
    if (status != int'(RING_STATUS_OK) && status != int'(RING_STATUS_ERROR))
      fail($sformatf("%s: status %0d", what, status));
  endfunction

  // Wait for the ready edge alone, so that the next access starts in the
  // first ring cycle after it
  task automatic wait_ready_edge(int limit);
    longint start;
    start = cycle;
    while (!core_ready) begin
      if (cycle - start > limit) begin
        fail($sformatf("enq_ready not high %0d cycles after the reset", limit));
        return;
      end
      @(posedge core_clk);
    end
  endtask

  // Send an access to slice 0 and pulse core_rst_n a number of core edges
  // after the ring edge that samples its last byte
  task automatic access_cut_by_core_reset(logic [1:0] op, int address, logic [31:0] write_data, int offset,
                                          output logic [31:0] read_data, output int status);
    fork
      ring_access(op, 1, address, write_data, read_data, status);
      begin
        @(ring_sent);
        repeat (offset) @(posedge core_clk);
        core_reset_pulse(3 * period_ns);
      end
    join
  endtask

  // A cut access is answered once, with status 01, or with status 10 and no data
  function automatic void check_cut_response(int status, logic [31:0] data, string what);
    check_reset_status(status, what);
    if (status == int'(RING_STATUS_ERROR) && data != 0)
      fail($sformatf("%s: status 10 with data %h", what, data));
  endfunction

  // Short core resets during a ring write

  // Core edges from the drive of the first byte to the reset. Slice 0 takes
  // the first byte about 12 core cycles after it is driven and the top node
  // about 5, so these cover a packet still on the ring and one being captured.
  // Resets that reach the node after its capture are answered with status 10
  // and are covered by the sweeps above.
  localparam int SLICE_WRITE_CUT_EDGES[2] = '{0, 5};
  localparam int TOP_WRITE_CUT_EDGES[2] = '{0, 2};

  // Send a write and hold core_rst_n low for one cycle, a number of core edges
  // after its first byte is driven, or from before that byte for a negative
  // number. Every such write was sent before the reset ended, and no
  // acknowledge can have been confirmed by then, so it must be answered with
  // status 10 and never run after the reset.
  task automatic write_across_short_reset(int hop, int address, logic [31:0] write_data,
                                          logic [31:0] reset_value, bit read_back, int offset);
    logic [31:0] data;
    int status;
    string what;
    if (offset < 0)
      what = $sformatf("write of %h to hop %0d address %h sent during a core reset", write_data, hop, address);
    else
      what = $sformatf("write of %h to hop %0d address %h with a core reset %0d edges after its first byte",
                       write_data, hop, address, offset);

    // Start the reset a ring cycle early for the negative case, so that the
    // first byte is driven while core_rst_n is low
    fork
      begin
        if (offset < 0)
          @(negedge core_rst_n);
        ring_access(RING_OP_WRITE, hop, address, write_data, data, status);
      end
      begin
        if (offset >= 0) begin
          @(ring_byte);
          repeat (offset) @(posedge core_clk);
        end
        core_reset_pulse(offset < 0 ? 4.5 : period_ns);
      end
    join

    // Wait for the core, through the top STATUS, then check the register
    wait_ready(250);
    if (status != int'(RING_STATUS_ERROR) || data != 0)
      fail($sformatf("%s: status %0d with data %h, expected status 10 and no data", what, status, data));
    if (read_back) begin
      reg_read(hop, address, data);
      if (data != reset_value) begin
        fail($sformatf("%s: the register reads %h after the reset, expected its reset value %h", what, data,
                       reset_value));
        reg_write(hop, address, reset_value);
      end
    end
    $display("core_reset: %s, status %0d", what, status);
  endtask

  task automatic writes_across_short_resets();
    foreach (SLICE_WRITE_CUT_EDGES[i])
      write_across_short_reset(1, SL_QUANTUM_F, 32'h0123, 32'h0800, 1, SLICE_WRITE_CUT_EDGES[i]);
    foreach (TOP_WRITE_CUT_EDGES[i])
      write_across_short_reset(0, TOP_ARB_WEIGHT, 32'h0305, 32'h0101, 1, TOP_WRITE_CUT_EDGES[i]);

    // Cover the other slices once each, with a fill of zeroed table registers
    // at hop 3, which leaves the table as the reset does whether it runs or not
    write_across_short_reset(2, SL_QUANTUM_F, 32'h0123, 32'h0800, 1, 10);
    write_across_short_reset(3, SL_TBL_FILL, 32'h1, 32'h0, 0, 15);
    write_across_short_reset(4, SL_QUANTUM_F, 32'h0123, 32'h0800, 1, -1);
    $display("core_reset: writes across short resets done");
  endtask

  // Reports across the fall of core_rst_n

  // The top's reset copies are set on the 3rd edge after core_rst_n falls
  // between two edges, so the west input's capture register and skid queue
  // take their reset on the 4th. A report taken on that edge or later would
  // be lost inside the core, so enq_ready must be sampled low from that edge
  // on. The watch below covers the edges up to the 8th, and the checks at
  // every edge during a reset cover the rest.
  localparam int WEST_RESET_EDGE = 4;
  localparam int REPORT_WATCH_EDGES = 8;

  task automatic reports_across_reset_fall();
    bit valid_at[REPORT_WATCH_EDGES + 1];
    bit taken_at[REPORT_WATCH_EDGES + 1];
    longint taken_start;
    string taken_edges;

    // Offer a report on every edge, spread over the slices
    for (int i = 0; i < 3 * REPORT_WATCH_EDGES; i++)
      send_enqueue(i, 64);
    taken_start = enq_taken;
    cycles(4);
    if (enq_taken == taken_start)
      fail("reports not taken before the reset, so its fall cannot be judged");

    // Sample both handshake signals half a cycle before each edge after the
    // fall, once the driver has set enq_valid for that edge
    fork
      core_reset_pulse(4 * period_ns);
      begin
        @(negedge core_rst_n);
        for (int k = 1; k <= REPORT_WATCH_EDGES; k++) begin
          @(negedge core_clk);
          #0.1ns;
          valid_at[k] = enq_valid;
          taken_at[k] = enq_valid && enq_ready === 1'b1;
        end
      end
    join

    // Withdraw the report still offered
    @(posedge core_clk);
    enq_pending.delete();
    enq_holding = 0;

    taken_edges = "";
    for (int k = 1; k <= REPORT_WATCH_EDGES; k++) begin
      if (!valid_at[k])
        fail($sformatf("no report offered at edge %0d after core_rst_n fell", k));
      if (taken_at[k]) begin
        taken_edges = {taken_edges, $sformatf(" %0d", k)};
        if (k >= WEST_RESET_EDGE)
          fail($sformatf("report taken at edge %0d after core_rst_n fell, %s (edge %0d)", k,
                         "on or after the edge at which the west input takes its reset", WEST_RESET_EDGE));
      end
    end
    $display("core_reset: reports taken at edges%s after core_rst_n fell", taken_edges);
    wait_ready(250);
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    int status;
    int queue;
    longint events_start[SLICES];
    bring_up();
    setup_slices(FABRIC_LOCAL, 2048);
    reg_write(0, TOP_ARB_WEIGHT, 32'h0203);

    // Reset in mid-traffic; the generator keeps running through it
    start_workload(0, CORE_QUEUES - 1);
    cycles(400);
    core_reset_pulse(20 * period_ns);
    wait_ready(200);
    check_reset_timing();
    cycles(30);
    wait_quiet(QUIET_CYCLES, 5000, "reset in traffic");
    reg_expect(0, TOP_STATUS, 32'h401, 32'h401, "top STATUS after grants during initialisation");
    reg_expect(0, TOP_ARB_WEIGHT, 32'hFFFF, 32'h0101, "ARB_WEIGHT after a core reset");
    reg_expect(1, SL_QUANTUM_F, 32'hFFFF, 32'h0800, "QUANTUM_F after a core reset");
    for (int s = 0; s < SLICES; s++)
      reg_expect(s + 1, SL_DROP_COUNT, 32'hFFFF, 32'(events_after_ready[s]), "DROP_COUNT of events taken from the ready edge on");
    check_entry(queue_of(0, 0, 0));
    check_entry(queue_of(3, 3, 127));
    reg_read(0, TOP_DEQ_COUNT, data);
    if (data != 0 || deq_taken != 0)
      fail($sformatf("%0d commands (DEQ_COUNT %0d) after a core reset with every queue disabled", deq_taken, data));
    $display("core_reset: reset in traffic done");

    // Reset during a table fill of slice 3
    for (int k = 0; k < 2; k++) begin
      reg_write(4, SL_TBL_CONTROL, control_word(1, 0, 0, 0));
      fork
        ring_access(RING_OP_WRITE, 4, SL_TBL_FILL, 32'h1, data, status);
        begin
          #((80 + 60 * k) * 1ns);
          core_reset_pulse(10 * period_ns);
        end
      join
      check_reset_status(status, "fill cut by a core reset");
      $display("core_reset: fill cut by a reset answered with status %0d", status);
      wait_ready(200);
      check_entry(queue_of(3, 1, 7));
      check_entry(queue_of(3, 2, 100));
    end

    // Reset in each ring cycle of a QUANTUM_L write's packet. The write can
    // only run after such a reset, so status 01 must leave the new value.
    for (int byte_index = 0; byte_index < RING_PACKET_BYTES; byte_index++) begin
      logic [31:0] expected;
      fork
        ring_access(RING_OP_WRITE, 1, SL_QUANTUM_L, 32'h0123, data, status);
        begin
          repeat (byte_index + 1) @(ring_byte);
          core_reset_pulse(3 * period_ns);
        end
      join
      check_cut_response(status, data, $sformatf("QUANTUM_L write cut in byte %0d", byte_index));
      wait_ready(200);
      expected = status == int'(RING_STATUS_OK) ? 32'h0123 : 32'h0800;
      reg_read(1, SL_QUANTUM_L, data);
      if (data != expected)
        fail($sformatf("QUANTUM_L %h after a reset in byte %0d of its write, status %0d", data, byte_index, status));
      if (data != 32'h0800)
        reg_write(1, SL_QUANTUM_L, 32'h0800);
      $display("core_reset: QUANTUM_L write, reset in byte %0d, status %0d, QUANTUM_L %h", byte_index, status, data);
    end

    // Reset at later points of a register write, outside the window that
    // the QUANTUM_F sweep below covers
    foreach (WRITE_CUT_NS[i]) begin
      int offset;
      offset = WRITE_CUT_NS[i];
      fork
        ring_access(RING_OP_WRITE, 1, SL_QUANTUM_L, 32'h0123, data, status);
        begin
          #(offset * 1ns);
          core_reset_pulse(8 * period_ns);
        end
      join
      check_reset_status(status, "register write cut by a core reset");
      wait_ready(200);
      reg_expect(1, SL_QUANTUM_L, 32'hFFFF, 32'h0800, $sformatf("QUANTUM_L after a reset %0d ns into its write", offset));
    end
    $display("core_reset: resets during ring accesses done");

    // Slice write and read cut by a core reset
    foreach (CORE_CUT_OFFSETS[i]) begin
      int offset;
      offset = CORE_CUT_OFFSETS[i];
      access_cut_by_core_reset(RING_OP_WRITE, SL_QUANTUM_F, 32'h0123, offset, data, status);
      check_cut_response(status, data, $sformatf("QUANTUM_F write cut at edge %0d", offset));
      wait_ready_edge(250);
      check_reset_timing();
      reg_expect(1, SL_QUANTUM_F, 32'hFFFF_FFFF, 32'h0800,
                 $sformatf("first access after a reset at edge %0d of a QUANTUM_F write", offset));
      $display("core_reset: QUANTUM_F write, reset at edge %0d, status %0d", offset, status);

      offset = offset + 2;
      access_cut_by_core_reset(RING_OP_READ, SL_ID, 32'h0, offset, data, status);
      check_cut_response(status, data, $sformatf("ID read cut at edge %0d", offset));
      if (status == int'(RING_STATUS_OK) && data != SLICE_ID_VALUE)
        fail($sformatf("ID read cut at edge %0d: status 01 with %h", offset, data));
      wait_ready_edge(250);
      reg_expect(1, SL_ID, 32'hFFFF_FFFF, SLICE_ID_VALUE,
                 $sformatf("first access after a reset at edge %0d of an ID read", offset));
      $display("core_reset: ID read, reset at edge %0d, status %0d", offset, status);
    end

    // Second reset as the first one's stretch ends, with a QUANTUM_L write
    // whose last byte arrives around the second pulse. The sweep starts three
    // ring cycles early, because the packet takes that long to reach slice 0.
    foreach (DOUBLE_RESET_POINTS[i]) begin
      int gap;
      int ring_offset;
      gap = DOUBLE_RESET_POINTS[i][0];
      ring_offset = DOUBLE_RESET_POINTS[i][1];
      @(posedge core_clk);
      fork
        begin
          repeat (DOUBLE_RESET_LEAD) @(posedge core_clk);
          core_reset_pulse(1.0);
          repeat (gap - 1) @(posedge core_clk);
          core_reset_pulse(1.0);
        end
        begin
          #(((DOUBLE_RESET_LEAD + 1 + gap) * period_ns + 0.05 + 4.0 * ring_offset - 28.0) * 1ns);
          ring_access(RING_OP_WRITE, 1, SL_QUANTUM_L, 32'h0123, data, status);
        end
      join
      check_cut_response(status, data, $sformatf("QUANTUM_L write around two resets %0d edges apart", gap));
      wait_ready_edge(300);
      check_reset_timing();

      // A write answered with status 10 never runs after the reset, and one
      // answered with status 01 may have run after it, exactly once
      reg_read(1, SL_QUANTUM_L, data);
      if (data != 32'h0800 && !(status == int'(RING_STATUS_OK) && data == 32'h0123))
        fail($sformatf("QUANTUM_L %h after two resets %0d edges apart, write %0d ring cycles after the second, status %0d",
                       data, gap, ring_offset, status));
      reg_expect(1, SL_ID, 32'hFFFF_FFFF, SLICE_ID_VALUE, $sformatf("ID after two resets %0d edges apart", gap));
      if (data != 32'h0800)
        reg_write(1, SL_QUANTUM_L, 32'h0800);
      $display("core_reset: resets %0d edges apart, write %0d ring cycles after the second, status %0d, QUANTUM_L %h",
               gap, ring_offset, status, data);
    end
    $display("core_reset: counterexample sweeps done");

    writes_across_short_resets();
    reports_across_reset_fall();

    // Short pulse between two edges
    reg_write(0, TOP_ARB_WEIGHT, 32'h0202);
    queue = queue_of(2, 1, 3);
    table_write(queue, 100, 0, 1, 1, 5, 0);
    cycles(10);
    core_reset_pulse(1.0);
    wait_ready(200);
    check_reset_timing();
    reg_expect(0, TOP_ARB_WEIGHT, 32'hFFFF, 32'h0101, "ARB_WEIGHT after a short reset pulse");
    reg_expect(3, SL_DROP_COUNT, 32'hFFFF, 0, "DROP_COUNT after a reset with no traffic");
    check_entry(queue);
    $display("core_reset: short pulse done");

    // First access after the end of a reset is served
    reg_write(4, SL_QUANTUM_F, 32'h0300);
    reg_expect(4, SL_QUANTUM_F, 32'hFFFF, 32'h0300, "QUANTUM_F written right after a reset");
    model.set_quantum(3, 0, 'h300, cycle);

    // Traffic again after the resets
    setup_slices(FABRIC_LOCAL, 2048);
    start_workload(0, CORE_QUEUES - 1);
    cycles(800);
    final_checks(3);
  endtask

  task automatic ring_reset_pulse(int width_cycles);
    @(posedge ring_clk);
    #0.7ns;
    ring_abort = 1;
    ring_rst_n = 1'b0;
    ring_cycles(width_cycles);
    #1.1ns;
    ring_rst_n = 1'b1;
    $display("%s: ring reset released at cycle %0d", test_name, cycle);
    // Send the next first byte on the 17th rising edge after the release
    repeat (RING_OPEN_EDGE - 1) @(posedge ring_clk);
    ring_received.delete();
    ring_count = 0;
    ring_abort = 0;
  endtask

  // Ring reset from now, not aligned to ring_clk
  task automatic ring_reset_now(real width_ns);
    ring_abort = 1;
    ring_rst_n = 1'b0;
    #(width_ns * 1ns);
    ring_rst_n = 1'b1;
    repeat (RING_OPEN_EDGE - 1) @(posedge ring_clk);
    ring_received.delete();
    ring_count = 0;
    ring_abort = 0;
  endtask

  // Send an access and pulse ring_rst_n for one ring cycle a number of core
  // edges after the ring edge that samples its last byte
  task automatic access_cut_by_ring_reset(int hop, int address, logic [31:0] write_data, int offset,
                                          output int status);
    logic [31:0] data;
    fork
      ring_access(RING_OP_WRITE, hop, address, write_data, data, status);
      begin
        @(ring_sent);
        repeat (offset) @(posedge core_clk);
        #0.05ns;
        ring_reset_now(4.0);
      end
    join
  endtask

  // Compare every read-write register of the top and of slice 0 with the value last written
  task automatic check_read_write_registers(string what);
    reg_expect(0, TOP_ARB_WEIGHT, 32'hFFFF_FFFF, 32'h0101, what);
    reg_expect(0, TOP_SHAPE_ENABLE, 32'hFFFF_FFFF, 0, what);
    for (int p = 0; p < PORTS; p++) begin
      reg_expect(0, TOP_RATE + p, 32'hFFFF_FFFF, 32'h0100, what);
      reg_expect(0, TOP_BURST + p, 32'hFFFF_FFFF, 32'hFFFF, what);
    end
    reg_expect(0, TOP_STATUS, 32'h0200, 0, {what, ", weight write refused"});
    reg_expect(1, SL_QUANTUM_F, 32'hFFFF_FFFF, 32'(model.quantum[0][0]), what);
    reg_expect(1, SL_QUANTUM_L, 32'hFFFF_FFFF, 32'(model.quantum[0][1]), what);
    reg_expect(1, SL_THRESH1, 32'hFFFF_FFFF, 32'h1000, what);
    reg_expect(1, SL_THRESH2, 32'hFFFF_FFFF, 32'h10000, what);
    reg_expect(1, SL_INJECT_LO, 32'hFFFF_FFFF, 0, what);
    reg_expect(1, SL_INJECT_HI, 32'hFFFF_FFFF, 0, what);
    reg_expect(1, SL_INJECT_ARM, 32'hFFFF_FFFF, 0, what);
    if (table_shadow_valid[0]) begin
      reg_expect(1, SL_TBL_CREDIT, 32'hFFFF_FFFF, table_shadow[0][0], what);
      reg_expect(1, SL_TBL_QUEUED, 32'hFFFF_FFFF, table_shadow[0][1], what);
      reg_expect(1, SL_TBL_CONTROL, 32'h0000_00FF, table_shadow[0][2], what);
    end
  endtask

  task automatic test_ring_reset();
    logic [31:0] data;
    logic [31:0] written;
    logic [31:0] previous[2];
    int status;
    real rate;
    longint start_taken;
    longint start_cycle;
    bring_up();
    setup_slices(FABRIC_LOCAL, 2048);

    // Ring reset alone in mid-traffic
    start_workload(0, CORE_QUEUES - 1);
    cycles(1000);
    start_taken = deq_taken;
    start_cycle = cycle;
    ring_reset_pulse(6);
    reg_expect(4, SL_ID, 32'hFFFF_FFFF, SLICE_ID_VALUE, "first access after a ring reset");
    cycles(200);
    rate = real'(deq_taken - start_taken) / real'(cycle - start_cycle);
    $display("ring_reset: %0.4f commands a cycle across the ring reset", rate);
    if (rate < 1.0)
      fail($sformatf("scheduling slowed to %0.4f commands a cycle across a ring reset", rate));

    // Ring reset at several points of an access, slice 3 and top. Each point
    // starts from the value that the point before it left.
    reg_read(4, SL_INJECT_LO, previous[1]);
    reg_read(0, TOP_RATE + 9, previous[0]);
    for (int offset = 10; offset <= 190; offset += 20) begin
      int hop;
      int address;
      logic [31:0] previous_value;
      hop = (offset / 20) % 2 == 0 ? 4 : 0;
      address = hop == 4 ? SL_INJECT_LO : TOP_RATE + 9;
      previous_value = previous[hop == 4];
      written = 32'h0000_0100 + offset;
      fork
        ring_access(RING_OP_WRITE, hop, address, written, data, status);
        begin
          #(offset * 1ns);
          ring_reset_pulse(4);
        end
      join
      if (status != -3 && status != int'(RING_STATUS_OK))
        fail($sformatf("write cut by a ring reset at %0d ns: status %0d", offset, status));
      reg_expect(hop, hop == 4 ? SL_ID : TOP_ID, 32'hFFFF_FFFF, hop == 4 ? SLICE_ID_VALUE : TOP_ID_VALUE,
                 $sformatf("first access after a ring reset %0d ns into a write", offset));
      reg_read(hop, address, data);
      if (data != previous_value && data != written)
        fail($sformatf("register %h holds %h after a cut write of %h over %h", address, data, written, previous_value));
      previous[hop == 4] = data;
    end
    reg_write(4, SL_INJECT_LO, 32'h0);
    reg_write(0, TOP_RATE + 9, 32'h100);
    $display("ring_reset: resets during ring accesses done");
    wait_quiet(QUIET_CYCLES, 20000, "before the counterexample sweeps");

    // Ring reset right after an ARB_WEIGHT write
    foreach (WEIGHT_CUT_OFFSETS[i]) begin
      int offset;
      offset = WEIGHT_CUT_OFFSETS[i];
      access_cut_by_ring_reset(0, TOP_ARB_WEIGHT, 32'h0302, offset, status);
      reg_read(0, TOP_ARB_WEIGHT, data);
      if (data != 32'h0101 && data != 32'h0302)
        fail($sformatf("ARB_WEIGHT %h after a ring reset at edge %0d of its write", data, offset));
      if (status == int'(RING_STATUS_OK) && data != 32'h0302)
        fail($sformatf("ARB_WEIGHT write answered with status 01 but reads %h", data));
      if (status != STATUS_ABORTED && status != int'(RING_STATUS_OK))
        fail($sformatf("ARB_WEIGHT write cut at edge %0d: status %0d", offset, status));
      reg_write(0, TOP_ARB_WEIGHT, 32'h0101);
      $display("ring_reset: ARB_WEIGHT write, reset at edge %0d, reads %h", offset, data);
    end
    check_read_write_registers("read-write register after ring resets cut an ARB_WEIGHT write");

    // Ring reset during a fill of slice 0, which writes the entries that the
    // slice already holds, so the reference model is right whether it runs or not
    fill_slice(0, 0, 0, 1, FABRIC_LOCAL[0], 0);
    foreach (FILL_CUT_OFFSETS[i]) begin
      int offset;
      offset = FILL_CUT_OFFSETS[i];
      access_cut_by_ring_reset(1, SL_TBL_FILL, 32'h3, offset, status);
      if (status != STATUS_ABORTED && status != int'(RING_STATUS_OK))
        fail($sformatf("fill cut at edge %0d: status %0d", offset, status));
      reg_expect(1, SL_ID, 32'hFFFF_FFFF, SLICE_ID_VALUE,
                 $sformatf("first access after a ring reset at edge %0d of a fill", offset));
      $display("ring_reset: fill, reset at edge %0d, ID read served", offset);
    end

    // Wait out a fill that completes without a response
    ring_cycles(80);
    if (ring_received.size() != 0)
      fail($sformatf("%0d extra packets after the fill sweep", ring_received.size()));
    $display("ring_reset: counterexample sweeps done");
    final_checks(3);
  endtask

  // Ring traffic alongside the random mix
  task automatic random_ring_traffic(int accesses);
    logic [31:0] data;
    logic [31:0] last_count;
    last_count = 0;
    for (int i = 0; i < accesses; i++) begin
      int choice;
      int hop;
      choice = random_range(0, 4);
      hop = random_range(0, SLICES);
      case (choice)
        0: reg_expect(hop, 0, 32'hFFFF_FFFF, hop == 0 ? TOP_ID_VALUE : SLICE_ID_VALUE, "ID");
        1: begin
          reg_read(0, TOP_DEQ_COUNT, data);
          if (data < last_count)
            fail($sformatf("DEQ_COUNT went back from %0d to %0d", last_count, data));
          last_count = data;
        end
        2: begin
          logic [31:0] weight;
          weight = {16'd0, 8'(random_range(1, 4)), 8'(random_range(1, 4))};
          reg_write(0, TOP_ARB_WEIGHT, weight);
          reg_expect(0, TOP_ARB_WEIGHT, 32'hFFFF, weight, "ARB_WEIGHT");
        end
        3: reg_expect(random_range(1, SLICES), SL_STATUS, 32'h1, 32'h1, "slice ready");
        default: reg_expect(random_range(1, SLICES), SL_GDROP_COUNT, 32'hFFFF, 0, "GDROP_COUNT");
      endcase
    end
  endtask

  task automatic test_random();
    bit paths[SLICES];
    int quantum;
    bring_up();
    for (int s = 0; s < SLICES; s++) begin
      paths[s] = random_range(0, 1) == 1;
      quantum = random_range(64, 3000);
      set_quantum(s, 0, quantum);
      set_quantum(s, 1, random_range(64, 3000));
      fill_slice(s, 0, 0, 1, paths[s], 0);
    end
    model.exact_window = 5000;
    for (int phase = 0; phase < 8; phase++) begin
      int kind;
      int slice;
      kind = random_range(0, 5);
      slice = random_range(0, SLICES - 1);
      enq_pool.delete();
      case (kind)
        0: pool_all(enq_pool, 0, CORE_QUEUES - 1);
        1: pool_all(enq_pool, 0, 511);
        2: for (int i = 0; i < SLICE_QUEUES; i++) enq_pool.push_back(i * SLICES + slice);
        3: for (int row = 0; row < ROWS; row++) enq_pool.push_back(queue_of(slice, slice % BANKS, row));
        4: for (int i = 0; i < 8; i++) enq_pool.push_back(random_range(0, CORE_QUEUES - 1));
        default: enq_pool.push_back(random_range(0, CORE_QUEUES - 1));
      endcase
      fgrant_pool = enq_pool;
      lgrant_pool = enq_pool;
      enq_percent = random_range(30, 100);
      // Keep grants into one bank under the drop limit
      fgrant_percent = kind >= 2 && kind <= 3 ? random_range(10, 30) : random_range(30, 100);
      lgrant_percent = kind >= 2 && kind <= 3 ? random_range(10, 30) : random_range(30, 100);
      enq_min = random_range(0, 200);
      enq_max = enq_min + random_range(0, 8000);
      grant_min = random_range(1, 300);
      grant_max = grant_min + random_range(0, 3000);
      deq_ready_percent = random_range(0, 3) == 0 ? random_range(10, 90) : 100;
      creq_ready_percent = random_range(0, 2) == 0 ? random_range(5, 90) : 100;
      $display("random: phase %0d kind %0d slice %0d, %0d%% reports, ready %0d%%/%0d%%", phase, kind, slice,
               enq_percent, deq_ready_percent, creq_ready_percent);
      traffic_on = 1;
      fork
        cycles(500);
        random_ring_traffic(2);
      join
    end
    deq_ready_percent = 100;
    creq_ready_percent = 100;
    final_checks(3);
  endtask

  // Strict priority by a weight of 0

  // Queues of each path in every slice, in three banks, kept backlogged
  // while their path is fed. Three queues give a slice up to 3 offers in 5
  // cycles on a path, against the 1 in 4 that a path with every pick takes
  // from each slice.
  localparam int PRIORITY_QUEUES = 3;
  localparam int PRIORITY_LOW_QUANTA = 6;
  localparam int ALONE_CYCLES = 60;
  localparam real PRIORITY_WATCHDOG_NS = 15000.0;

  bit priority_running = 0;
  bit priority_feed[2] = '{1'b0, 1'b0};
  int priority_queue[SLICES][2][PRIORITY_QUEUES];
  int window_weight[2];
  longint write_first;
  longint window_first;

  function automatic bit priority_chosen(int queue);
    foreach (priority_queue[s, path, k])
      if (priority_queue[s][path][k] == queue)
        return 1;
    return 0;
  endfunction

  // Take an empty queue that the last test left enabled on the path, so that
  // few table writes are needed, else rewrite one
  task automatic choose_priority_queues();
    foreach (priority_queue[s, path, k])
      priority_queue[s][path][k] = -1;
    for (int s = 0; s < SLICES; s++)
      for (int path = 0; path < 2; path++)
        for (int k = 0; k < PRIORITY_QUEUES; k++) begin
          int bank;
          int found;
          bank = (k + path) % BANKS;
          found = -1;
          for (int row = 0; row < ROWS && found < 0; row++) begin
            int queue;
            queue = queue_of(s, bank, (40 + row) % ROWS);
            if (model.enabled[queue] && model.path[queue] == path && !model.poisoned[queue] &&
                !model.credit_unknown[queue] && model.queued[queue] == 0 && !priority_chosen(queue))
              found = queue;
          end
          for (int row = 0; row < ROWS && found < 0; row++) begin
            int queue;
            queue = queue_of(s, bank, (40 + row) % ROWS);
            if (!model.poisoned[queue] && !model.credit_unknown[queue] && !priority_chosen(queue)) begin
              found = queue;
              table_write(queue, 0, 0, 1, path, 0, 0);
            end
          end
          priority_queue[s][path][k] = found;
        end
  endtask

  function automatic bit path_backlogged(int path);
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < PRIORITY_QUEUES; k++)
        if (!model.eligible(priority_queue[s][path][k]))
          return 0;
    return 1;
  endfunction

  function automatic bit path_empty(int path);
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < PRIORITY_QUEUES; k++)
        if (model.eligible(priority_queue[s][path][k]))
          return 0;
    return 1;
  endfunction

  // Top up each fed queue that runs low with one report and the credit for
  // it, once the events sent before have reached the model
  task automatic feed_priority_queues();
    while (priority_running) begin
      if (enq_pending.size() == 0 && !enq_holding && fgrant_pending.size() == 0 && lgrant_pending.size() == 0) begin
        for (int s = 0; s < SLICES; s++)
          for (int path = 0; path < 2; path++)
            for (int k = 0; k < PRIORITY_QUEUES; k++) begin
              int queue;
              int quantum;
              int chunk;
              longint grant;
              queue = priority_queue[s][path][k];
              quantum = model.quantum[s][path];
              if (!priority_feed[path] || model.queued[queue] >= longint'(PRIORITY_LOW_QUANTA) * quantum)
                continue;
              chunk = ((1 << LENGTH_BITS) - 1) / quantum * quantum;
              if (chunk == 0)
                chunk = (1 << LENGTH_BITS) - 1;
              send_enqueue(queue, chunk);
              grant = model.queued[queue] + chunk - model.credit[queue];
              while (grant > 0) begin
                int bytes;
                bytes = grant >= (1 << BYTES_BITS) ? (1 << BYTES_BITS) - 1 : int'(grant);
                if (path == 1)
                  send_lgrant(queue, bytes);
                else
                  send_fgrant(queue, bytes);
                grant -= bytes;
              end
            end
      end
      cycles(8);
    end
  endtask

  // Write the weights and open a window from the response on. The register
  // changes before the top node sends the response, and the response's 7
  // bytes take about 25 core cycles to arrive, while a pick reaches the port
  // at most OUT_QUEUE_DEPTH edges after it with deq_ready high. Every command
  // taken from the window's first edge on was therefore picked under the new
  // weights, and the window closes before the next write's first byte, so
  // the windows need no tolerance for the write's latency or for commands
  // left in the output queue. Commands taken during the write are counted
  // apart and not judged. No port is shaped here, so a slice never lacks a
  // local offer for a change of a bucket, and a window under strict priority
  // allows no command of the path of weight 0.
  task automatic set_weights(int local_weight, int fabric_weight);
    write_first = cycle + 1;
    reg_write(0, TOP_ARB_WEIGHT, {16'd0, 8'(fabric_weight), 8'(local_weight)});
    window_first = cycle + 1;
    window_weight = '{fabric_weight, local_weight};
  endtask

  // Count the commands of a window by path, its edges without a command, the
  // spread of each path's commands over the slices, and the turns whose
  // length differs from the weight (the window's first and last turn can be
  // cut short)
  function automatic void measure_window(longint first, longint last, output int count[2], output int idle,
                                         output int spread[2], output int bad_turns);
    int slice_count[2][SLICES];
    longint next_edge;
    int run_path;
    int run_length;
    bit first_turn;
    count = '{0, 0};
    for (int path = 0; path < 2; path++)
      for (int s = 0; s < SLICES; s++)
        slice_count[path][s] = 0;
    idle = 0;
    bad_turns = 0;
    next_edge = first;
    run_path = -1;
    run_length = 0;
    first_turn = 1;
    foreach (command_log[i]) begin
      int path;
      if (command_log[i].taken_edge < first || command_log[i].taken_edge > last)
        continue;
      path = int'(command_log[i].path);
      idle += int'(command_log[i].taken_edge - next_edge);
      next_edge = command_log[i].taken_edge + 1;
      count[path]++;
      slice_count[path][command_log[i].queue % SLICES]++;
      if (path != run_path) begin
        if (run_path >= 0 && (run_length > window_weight[run_path] ||
                              (!first_turn && run_length != window_weight[run_path])))
          bad_turns++;
        if (run_path >= 0)
          first_turn = 0;
        run_path = path;
        run_length = 0;
      end
      run_length++;
    end
    idle += int'(last + 1 - next_edge);
    if (run_path >= 0 && run_length > window_weight[run_path])
      bad_turns++;
    for (int path = 0; path < 2; path++) begin
      int low;
      int high;
      low = slice_count[path][0];
      high = low;
      for (int s = 1; s < SLICES; s++) begin
        low = slice_count[path][s] < low ? slice_count[path][s] : low;
        high = slice_count[path][s] > high ? slice_count[path][s] : high;
      end
      spread[path] = high - low;
    end
  endfunction

  // Judge a window against the weights written last
  task automatic judge_window(string label);
    int count[2];
    int idle;
    int spread[2];
    int bad_turns;
    int write_count[2];
    int write_spread[2];
    int write_idle;
    int write_turns;
    bit strict;
    measure_window(window_first, cycle, count, idle, spread, bad_turns);
    measure_window(write_first, window_first - 1, write_count, write_idle, write_spread, write_turns);
    strict = window_weight[0] == 0 || window_weight[1] == 0;
    $display("priority: %s, weights %0d:%0d (local:fabric), %0d local and %0d fabric commands in %0d edges",
             label, window_weight[1], window_weight[0], count[1], count[0], cycle + 1 - window_first);
    $display("priority: %s, local share %0.3f, %0d local and %0d fabric commands during the write", label,
             real'(count[1]) / real'(count[0] + count[1] > 0 ? count[0] + count[1] : 1), write_count[1],
             write_count[0]);
    if (idle != 0)
      fail($sformatf("%s: %0d edges without a command while offers wait", label, idle));
    if (spread[0] > 1 || spread[1] > 1)
      fail($sformatf("%s: commands of a path spread unevenly over the slices (by %0d fabric, %0d local)", label,
                     spread[0], spread[1]));
    if (strict) begin
      int zero_path;
      longint last_edge;
      zero_path = window_weight[0] == 0 ? 0 : 1;
      last_edge = write_first - 1;
      foreach (command_log[i])
        if (command_log[i].taken_edge >= write_first && command_log[i].taken_edge < window_first &&
            command_log[i].path == zero_path)
          last_edge = command_log[i].taken_edge;
      $display("priority: %s, the last command of the path of weight 0 came %0d edges into the write of %0d edges",
               label, last_edge + 1 - write_first, window_first - write_first);
      if (count[zero_path] != 0)
        fail($sformatf("%s: %0d commands of the path of weight 0 while the other path was backlogged", label,
                       count[zero_path]));
      if (!path_backlogged(1 - zero_path))
        fail($sformatf("%s: the priority path ran out of offers, so the window proves nothing", label));
    end else begin
      if (bad_turns != 0)
        fail($sformatf("%s: %0d turns off the weights %0d:%0d (local:fabric)", label, bad_turns,
                       window_weight[1], window_weight[0]));
      if (!path_backlogged(0) || !path_backlogged(1))
        fail($sformatf("%s: a path ran out of offers, so the window proves nothing", label));
    end
  endtask

  // Let one path drain under the weights written last, then require a
  // command on every edge from the other path alone
  task automatic path_alone(int path, string label);
    longint start;
    int count[2];
    int idle;
    int spread[2];
    int bad_turns;
    start = cycle;
    while (!path_empty(1 - path) && cycle - start < 3000)
      @(posedge core_clk);
    if (!path_empty(1 - path))
      fail($sformatf("%s: path %0d not drained after %0d cycles", label, 1 - path, cycle - start));

    // Start an edge later, because the model counts a command at the falling
    // edge before the one that takes it
    cycles(1);
    window_first = cycle + 1;
    cycles(ALONE_CYCLES);
    measure_window(window_first, cycle, count, idle, spread, bad_turns);
    $display("priority: %s, %0d edges after the other path drained in %0d cycles, %0d commands, %0d edges without one",
             label, cycle + 1 - window_first, window_first - 1 - start, count[path], idle);
    if (idle != 0 || count[1 - path] != 0)
      fail($sformatf("%s: %0d edges without a command, %0d commands of the drained path", label, idle,
                     count[1 - path]));
    if (!path_backlogged(path))
      fail($sformatf("%s: the path ran out of offers, so the window proves nothing", label));
  endtask

  // Local commands held by shaping under local priority
  localparam int SHAPED_CYCLES = 100;

  // Every command in the 12 source entries of each slice when SHAPE_ENABLE
  // changes can still be picked, as an exempt command or on the last cover of
  // a bucket of 0, one an edge at most. The fabric window therefore opens
  // SLICES x 12 edges after the response, plus OUT_QUEUE_DEPTH for commands
  // still in the output queue. What a slice sizes before it sees the write (3
  // cycles) and the over-rate state (3 to 4 cycles more) is covered by the
  // 25 cycles or more that the response takes after the register changes.
  localparam int SHAPED_SETTLE = SLICES * SOURCE_DEPTH + OUT_QUEUE_DEPTH;

  // Shape every port of the fed local queues to a rate of 0 under local
  // priority, require a fabric command on every edge once their buckets have
  // run out, then lift shaping and require the local path on every edge again
  task automatic shape_local_path();
    logic [PORTS-1:0] ports;
    int count[2];
    int idle;
    int spread[2];
    int bad_turns;
    longint shape_first;
    longint response_edge;
    longint last_local;

    // Collect the ports of the local queues
    ports = '0;
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < PRIORITY_QUEUES; k++)
        ports[model.port[priority_queue[s][1][k]]] = 1'b1;

    // Empty their buckets, then shape them
    for (int port = 0; port < PORTS; port++)
      if (ports[port]) begin
        reg_write(0, TOP_RATE + port, 0);
        reg_write(0, TOP_BURST + port, 0);
      end
    write_first = cycle + 1;
    shape_first = write_first;
    reg_write(0, TOP_SHAPE_ENABLE, 32'(ports));
    response_edge = cycle + 1;
    cycles(SHAPED_SETTLE);

    // Judge the fabric path alone
    window_first = cycle + 1;
    cycles(SHAPED_CYCLES);
    measure_window(window_first, cycle, count, idle, spread, bad_turns);
    last_local = write_first - 1;
    foreach (command_log[i])
      if (command_log[i].taken_edge >= write_first && command_log[i].taken_edge < window_first &&
          command_log[i].path == 1'b1)
        last_local = command_log[i].taken_edge;
    $display("priority: local ports %h shaped to 0, %0d fabric and %0d local commands in %0d edges", ports,
             count[0], count[1], cycle + 1 - window_first);
    $display("priority: the last local command came %0d edges into the write of %0d edges", last_local + 1 - write_first,
             response_edge - write_first);
    if (count[1] != 0 || idle != 0)
      fail($sformatf("shaped local ports: %0d local commands and %0d edges without a command", count[1], idle));
    if (spread[0] > 1)
      fail($sformatf("shaped local ports: fabric commands spread unevenly over the slices (by %0d)", spread[0]));
    if (!path_backlogged(0) || !path_backlogged(1))
      fail("shaped local ports: a path ran out of offers, so the window proves nothing");

    // Lift shaping. A slice presents its next local command one cycle after
    // the change, so the fabric path can take that cycle, but its command
    // reaches the port within OUT_QUEUE_DEPTH edges, long before the
    // response. The window therefore opens at the response, as after a weight
    // write. RATE and BURST are restored inside the window, because they hold
    // no command of a port that is not shaped.
    write_first = cycle + 1;
    reg_write(0, TOP_SHAPE_ENABLE, 0);
    window_first = cycle + 1;
    for (int port = 0; port < PORTS; port++)
      if (ports[port]) begin
        reg_write(0, TOP_RATE + port, 32'h100);
        reg_write(0, TOP_BURST + port, 32'hFFFF);
      end
    judge_window("shaping lifted under fabric weight 0");

    // Require a command on every edge from the shaping write on, changes of
    // shaping included, because fabric offers wait throughout
    measure_window(shape_first, cycle, count, idle, spread, bad_turns);
    $display("priority: %0d local and %0d fabric commands in %0d edges from the shaping write on", count[1], count[0],
             cycle + 1 - shape_first);
    if (idle != 0)
      fail($sformatf("shaped local ports: %0d edges without a command from the shaping write on", idle));
  endtask

  task automatic test_priority();
    $display("priority: start at cycle %0d", cycle);
    wait_quiet(QUIET_CYCLES, 20000, "before the priority cases");

    choose_priority_queues();
    reg_expect(0, TOP_ID, 32'hFFFF_FFFF, TOP_ID_VALUE, "top ID");

    // Clear STATUS[9], which the refused write below must set
    reg_write(0, TOP_STATUS, 32'h200);

    // Keep both paths backlogged in every slice
    command_log.delete();
    command_log_on = 1;
    priority_running = 1;
    priority_feed = '{1'b1, 1'b1};
    fork
      feed_priority_queues();
    join_none
    $display("priority: %0d queues of each path fed from cycle %0d", SLICES * PRIORITY_QUEUES, cycle);

    // Equal turns first, for the contrast
    set_weights(1, 1);
    cycles(120);
    judge_window("equal weights");

    // Enter local priority in mid-traffic, then refuse two weights of 0
    set_weights(1, 0);
    reg_expect(0, TOP_ARB_WEIGHT, 32'hFFFF_FFFF, 32'h0001, "ARB_WEIGHT after a fabric weight of 0");
    reg_expect(0, TOP_STATUS, 32'h200, 32'h000, "top STATUS[9] after a fabric weight of 0");
    reg_write(0, TOP_ARB_WEIGHT, 32'h00FF_0000);
    reg_expect(0, TOP_ARB_WEIGHT, 32'hFFFF_FFFF, 32'h0001, "ARB_WEIGHT after two weights of 0");
    reg_expect(0, TOP_STATUS, 32'h200, 32'h200, "top STATUS[9] after two weights of 0");
    judge_window("fabric weight 0, through a refused write");

    // Swap to fabric priority
    set_weights(0, 1);
    reg_expect(0, TOP_ARB_WEIGHT, 32'hFFFF_FFFF, 32'h0100, "ARB_WEIGHT after a local weight of 0");
    judge_window("local weight 0");

    // Leave strict priority, enter it again and leave it the other way
    set_weights(1, 3);
    cycles(120);
    judge_window("after fabric priority");
    set_weights(3, 0);
    cycles(100);
    judge_window("fabric weight 0 after weighted turns");
    shape_local_path();
    set_weights(3, 1);
    cycles(120);
    judge_window("after local priority");

    // Each path alone under the other path's priority
    set_weights(0, 1);
    priority_feed = '{1'b0, 1'b1};
    path_alone(1, "local path alone under fabric priority");
    set_weights(1, 0);
    priority_feed = '{1'b1, 1'b0};
    path_alone(0, "fabric path alone under local priority");

    // Drain with equal weights
    priority_feed = '{1'b0, 1'b0};
    priority_running = 0;
    set_weights(1, 1);
    final_checks(0);
    command_log_on = 0;
    command_log.delete();
    $display("priority: done at cycle %0d", cycle);
  endtask

  // Run selection

  task automatic run_selected();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "loop": test_loop();
      "hazards": test_hazards();
      "backpressure": test_backpressure();
      "shaping": test_shaping();
      "shaping_ports": test_shaping_ports();
      "grant_flood": test_grant_flood();
      "errors": test_errors();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "random": test_random();
      default: fail({"unknown test ", test_name});
    endcase
  endtask

  // Watchdog limits in ns of simulated time
  function automatic real watchdog_limit(string name);
    case (name)
      "workload": return 20000.0;
      "latency": return 30000.0;
      "loop": return 20000.0;
      "hazards": return 40000.0;
      "backpressure": return 20000.0;
      "shaping": return 50000.0;
      "grant_flood": return 30000.0;
      "errors": return 40000.0;
      "core_reset": return 50000.0;
      "ring_reset": return 50000.0;
      default: return 30000.0;
    endcase
  endfunction

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1;
    if (random_state == 0)
      random_state = 1;
    clear_counts();
    forget_table_registers();
    $display("%s: start, core period %0.3f ns", test_name, period_ns);
    run_selected();
    if ($test$plusargs("priority"))
      test_priority();
    finish_run();
  end

  initial begin
    real limit_ns;
    #1ps;
    limit_ns = watchdog_limit(test_name);
    if ($test$plusargs("priority"))
      limit_ns += PRIORITY_WATCHDOG_NS;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns * 1ns);
    fail($sformatf("watchdog: no verdict after %0.0f ns", limit_ns));
    finish_run();
  end

  initial begin
    wait (total_errors() > 40);
    fail("too many errors, stopping");
    finish_run();
  end

endmodule
