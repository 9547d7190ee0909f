// Ring confirm against a late synchroniser stage

`timescale 1ns / 1ps

module ring_stage_tb;
  import voq_pkg::*;

  localparam real CORE_PERIOD_NS = 1.111;
  localparam real RING_PERIOD_NS = 4.0;
  localparam int SCAN_WIDTH = SCAN_CHAINS;
  localparam logic [31:0] SLICE_ID_VALUE = 32'h564F5301;
  localparam int SLICE_ID = 'h0000;
  localparam int TOP_STATUS = 'h0002;
  localparam int RESPONSE_TIMEOUT = 1000;
  localparam int READY_TIMEOUT = 400;
  localparam int SWEEP_MARGIN = 3;
  localparam int SWEEP_TRIALS = 60;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // West and east edges, idle with both ready inputs high
  logic enq_valid = 1'b0, fgrant_valid = 1'b0, lgrant_valid = 1'b0;
  logic [QUEUE_BITS-1:0] enq_queue = '0, fgrant_queue = '0, lgrant_queue = '0;
  logic [LENGTH_BITS-1:0] enq_length = '0;
  logic [BYTES_BITS-1:0] fgrant_bytes = '0, lgrant_bytes = '0;
  logic deq_ready = 1'b1, creq_ready = 1'b1;
  logic enq_ready, deq_valid, deq_path, creq_valid;
  logic [QUEUE_BITS-1:0] deq_queue, creq_queue;
  logic [BYTES_BITS-1:0] deq_bytes;
  logic [STATE_BITS-1:0] creq_state;

  // Register ring and scan
  logic [7:0] ring_in_data = '0, ring_out_data;
  logic ring_in_frame = 1'b0, ring_out_frame;
  logic scan_en = 1'b0, test_mode = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0, scan_out;

  voq_core dut (.*);

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endfunction

  // Clocks
  initial forever #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    #1.37;
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // Core edges so far
  longint core_edges = 0;
  always @(posedge core_clk)
    core_edges++;

  // Trial state, shared with the monitors below
  bit trial_open = 0;
  bit force_on = 0;
  longint reset_edge = -1;
  longint stage_edge = -1;

  // Note the first core edge at which slice 0's node is in reset
  always @(negedge core_clk) begin
    if (trial_open && reset_edge < 0 && dut.u_slice_sw.u_ring_node.core_reset === 1'b1)
      reset_edge = core_edges + 1;
  end

  // Find the first ring edge at which the node's ring side sees the
  // acknowledge. Just after that edge, stage 0 of the synchroniser is
  // forced to the old acknowledge and core_ready, as a first stage that
  // resolves late would hold them. The force is released just before the
  // next edge, so that stage 0 keeps the value for exactly one ring cycle.
  always @(negedge ring_clk) begin
    if (trial_open && stage_edge < 0 && dut.u_slice_sw.u_ring_node.acknowledge_sync === 1'b1) begin
      @(posedge ring_clk);
      stage_edge = core_edges;
      if (force_on) begin
        #0.1;
        force dut.u_slice_sw.u_ring_node.u_sync_to_ring.stage[0] = 2'b11;
        #(RING_PERIOD_NS - 0.2);
        release dut.u_slice_sw.u_ring_node.u_sync_to_ring.stage[0];
      end
    end
  end

  // Ring host
  logic [55:0] received;
  int received_count = 0;
  int packets = 0;
  longint sent_edge = -1;
  longint reset_fall_edge = -1;

  always @(negedge ring_clk) begin
    if (ring_rst_n && ring_out_frame === 1'b1) begin
      if (received_count < RING_PACKET_BYTES)
        received[55 - 8 * received_count -: 8] = ring_out_data;
      received_count++;
    end else if (received_count != 0) begin
      if (received_count != RING_PACKET_BYTES)
        fail($sformatf("packet of %0d bytes", received_count));
      packets++;
      received_count = 0;
    end
  end

  task automatic ring_access(input logic [1:0] op, input int hop, input int address, output int status,
                             output logic [31:0] data);
    logic [55:0] packet;
    int packets_before;
    packet = {op, 2'b00, 4'(hop), 16'(address), 32'h0};
    packets_before = packets;
    for (int i = 0; i < RING_PACKET_BYTES; i++) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = packet[55 - 8 * i -: 8];
    end
    @(posedge ring_clk);
    sent_edge = core_edges;
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = '0;
    status = -1;
    data = '0;
    for (int wait_cycles = 0; wait_cycles < RESPONSE_TIMEOUT && packets == packets_before; wait_cycles++)
      @(negedge ring_clk);
    if (packets == packets_before)
      return;
    if (received[55:54] != op || received[51:48] != 4'd0 || received[47:32] != 16'(address)) begin
      fail($sformatf("malformed response %h", received));
      return;
    end
    status = int'(received[53:52]);
    data = received[31:0];
  endtask

  // Wait for enq_ready, then for the top STATUS to report ready
  task automatic wait_ready();
    int status;
    logic [31:0] data;
    for (int waited = 0; enq_ready !== 1'b1; waited++) begin
      if (waited > READY_TIMEOUT) begin
        fail("enq_ready stays low after the reset");
        return;
      end
      @(posedge core_clk);
    end
    for (int tries = 0; tries < 50; tries++) begin
      ring_access(RING_OP_READ, 0, TOP_STATUS, status, data);
      if (status == int'(RING_STATUS_OK) && data[0])
        return;
    end
    fail("top STATUS never reports ready");
  endtask

  // Pulse core_rst_n for three cycles just after a core edge
  task automatic core_reset_pulse();
    @(posedge core_clk);
    #0.05;
    core_rst_n = 1'b0;
    reset_fall_edge = core_edges;
    #(3 * CORE_PERIOD_NS);
    core_rst_n = 1'b1;
  endtask

  initial begin
    int status;
    logic [31:0] data;
    longint reset_latency;
    longint ack_distance;
    int reached[5];
    int first_offset;
    int last_offset;

    // Bring the core up
    repeat (20) @(posedge core_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (20) @(posedge ring_clk);
    wait_ready();

    // Measure the acknowledge without a reset, and the node's reset latency
    trial_open = 1;
    stage_edge = -1;
    ring_access(RING_OP_READ, 1, SLICE_ID, status, data);
    ack_distance = stage_edge - sent_edge;
    if (status != int'(RING_STATUS_OK) || data != SLICE_ID_VALUE || stage_edge < 0)
      fail($sformatf("ID read without a reset: status %0d data %h", status, data));
    reset_edge = -1;
    core_reset_pulse();
    wait (reset_edge >= 0);
    reset_latency = reset_edge - reset_fall_edge;
    trial_open = 0;
    wait_ready();
    $display("ring stage: acknowledge seen %0d core edges after the last byte, node reset %0d edges after core_rst_n",
             ack_distance, reset_latency);

    // Sweep the reset over the core edges before the acknowledge edge. A
    // pulse that starts after the core edge sent_edge + offset + 1 first acts
    // in the node ack_distance - offset - reset_latency edges before it.
    // The phase of the two clocks moves the acknowledge by a few edges from
    // one access to the next, so the sweep repeats until every distance from
    // 1 to 4 has been hit.
    foreach (reached[i])
      reached[i] = 0;
    first_offset = int'(ack_distance - reset_latency) - 4 - SWEEP_MARGIN;
    last_offset = int'(ack_distance - reset_latency) - 1 + SWEEP_MARGIN;
    if (first_offset < 0)
      first_offset = 0;
    for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
      longint distance;
      int offset;
      if (trial > last_offset - first_offset && reached[1] != 0 && reached[2] != 0 && reached[3] != 0 &&
          reached[4] != 0)
        break;
      offset = first_offset + trial % (last_offset - first_offset + 1);
      trial_open = 1;
      force_on = 1;
      reset_edge = -1;
      stage_edge = -1;
      sent_edge = -1;
      fork
        ring_access(RING_OP_READ, 1, SLICE_ID, status, data);
        begin
          wait (sent_edge >= 0);
          repeat (offset) @(posedge core_clk);
          core_reset_pulse();
        end
      join
      trial_open = 0;
      force_on = 0;
      distance = stage_edge >= 0 && reset_edge >= 0 ? stage_edge - reset_edge + 1 : -1;
      $display("ring stage: reset %0d edges after the last byte, %0d before the acknowledge edge, status %0d data %h",
               offset, distance, status, data);
      if (distance >= 1 && distance <= 4)
        reached[distance]++;
      if (!(status == int'(RING_STATUS_ERROR) && data == 0) &&
          !(status == int'(RING_STATUS_OK) && data == SLICE_ID_VALUE))
        fail($sformatf("ID read with the reset %0d edges before the acknowledge edge: status %0d data %h",
                       distance, status, data));
      wait_ready();
    end
    for (int distance = 1; distance <= 4; distance++)
      if (reached[distance] == 0)
        fail($sformatf("no trial put the node's reset %0d edges before the acknowledge edge", distance));

    if (errors == 0)
      $display("ring stage: PASS");
    else
      $display("ring stage: FAIL, %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $display("ring stage: FAIL, watchdog");
    $finish;
  end

endmodule
