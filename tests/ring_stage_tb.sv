// Ring confirm against a late synchroniser stage

`timescale 1ns / 1ps

module ring_stage_tb;
  import voq_pkg::*;

  localparam real CORE_PERIOD_NS = 1.111;
  localparam real SLOW_CORE_PERIOD_NS = 1.667;
  localparam real RING_PERIOD_NS = 4.0;
  localparam int SCAN_WIDTH = SCAN_CHAINS;
  localparam logic [31:0] SLICE_ID_VALUE = 32'h564F5301;
  localparam int SLICE_ID = 'h0000;
  localparam int TOP_STATUS = 'h0002;
  localparam int RESPONSE_TIMEOUT = 1000;
  localparam int READY_TIMEOUT = 400;
  localparam int SWEEP_MARGIN = 3;
  localparam int SWEEP_TRIALS = 60;
  localparam int SLICE_QUANTUM_F = 'h0002;
  localparam int SLICE_QUANTUM_L = 'h0003;
  localparam logic [31:0] QUANTUM_RESET = 32'h0800;
  localparam logic [31:0] QUANTUM_WRITTEN = 32'h0123;
  localparam int COPY_TRIALS = 20;
  localparam int COPY_FIRST_OFFSET = 0;
  localparam int COPY_LAST_OFFSET = 1;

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
  real core_period_ns = CORE_PERIOD_NS;

  initial forever #(core_period_ns / 2) core_clk = ~core_clk;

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

  // Ring reset at the core side's copy edge. The copy edge is the core edge
  // at which slice 0's node takes the request and copies the held word. The
  // first core edge after the ring reset reaches the node's ring side gets
  // stage 0 of the request synchroniser forced to the old request and
  // ring_ready for one core cycle, as a first stage that resolves late would
  // hold them.
  bit copy_trial_open = 0;
  realtime last_core_edge_time = 0;
  realtime copy_time = -1;
  realtime ring_reset_time = -1;
  int copy_runs = 0;

  always @(posedge core_clk)
    last_core_edge_time = $realtime;

  always @(negedge core_clk) begin
    if (copy_trial_open && copy_time < 0 && dut.u_slice_sw.u_ring_node.core_state == 2'd1)
      copy_time = last_core_edge_time;
  end

  always @(posedge ring_clk) begin
    if (copy_trial_open && ring_reset_time < 0 && dut.u_slice_sw.u_ring_node.ring_reset === 1'b1) begin
      ring_reset_time = $realtime;
      @(posedge core_clk);
      #0.05;
      force dut.u_slice_sw.u_ring_node.u_sync_to_core.stage[0] = 2'b11;
      #(core_period_ns - 0.1);
      release dut.u_slice_sw.u_ring_node.u_sync_to_core.stage[0];
    end
  end

  // Check every access that slice 0's node runs during a copy-edge trial
  // against the word that was sent, so that no cleared or partly cleared
  // word is run
  always @(negedge core_clk) begin
    if (copy_trial_open && dut.u_slice_sw.u_ring_node.reg_valid === 1'b1) begin
      copy_runs++;
      if (dut.u_slice_sw.u_ring_node.reg_write !== 1'b1 ||
          dut.u_slice_sw.u_ring_node.reg_address !== 16'(SLICE_QUANTUM_L) ||
          dut.u_slice_sw.u_ring_node.reg_wdata !== QUANTUM_WRITTEN)
        fail($sformatf("slice 0 ran write %b address %h data %h after a ring reset at its copy edge",
                       dut.u_slice_sw.u_ring_node.reg_write, dut.u_slice_sw.u_ring_node.reg_address,
                       dut.u_slice_sw.u_ring_node.reg_wdata));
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

  // Drive one packet onto the ring and note the core edge of its last byte
  task automatic send_packet(input logic [1:0] op, input int hop, input int address, input logic [31:0] write_data);
    logic [55:0] packet;
    packet = {op, 2'b00, 4'(hop), 16'(address), write_data};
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
  endtask

  task automatic ring_access(input logic [1:0] op, input int hop, input int address, output int status,
                             output logic [31:0] data, input logic [31:0] write_data = '0);
    int packets_before;
    packets_before = packets;
    send_packet(op, hop, address, write_data);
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
    #(3 * core_period_ns);
    core_rst_n = 1'b1;
  endtask

  // Write a slice 0 register and require status 01
  task automatic slice_write(input int address, input logic [31:0] value);
    int status;
    logic [31:0] data;
    ring_access(RING_OP_WRITE, 1, address, status, data, value);
    if (status != int'(RING_STATUS_OK))
      fail($sformatf("write of %h to slice 0 address %h: status %0d", value, address, status));
  endtask

  // Read a slice 0 register, requiring status 01
  task automatic slice_read(input int address, output logic [31:0] data);
    int status;
    ring_access(RING_OP_READ, 1, address, status, data);
    if (status != int'(RING_STATUS_OK))
      fail($sformatf("read of slice 0 address %h: status %0d", address, status));
  endtask

  // Sweep a ring reset over the copy edge of a QUANTUM_L write to slice 0 at
  // one core clock period. Each trial pulses ring_rst_n 0 or 1 ring edges
  // after the packet's last byte, which puts the reset's first edge in the
  // node at the edge that raises the request or at the next one, and is
  // counted when that edge falls within one core period of the copy edge. A write that
  // ran must have left QUANTUM_L at the written value, and QUANTUM_F must
  // keep its reset value.
  task automatic copy_edge_sweep(input real period_ns, input int first_offset, input int last_offset,
                                 output int early, output int late);
    logic [31:0] data;
    early = 0;
    late = 0;
    core_period_ns = period_ns;
    repeat (20) @(posedge ring_clk);
    for (int trial = 0; trial < COPY_TRIALS; trial++) begin
      int offset;
      realtime distance;
      offset = first_offset + trial % (last_offset - first_offset + 1);

      // Step the phase of the two clocks from one trial to the next. Five
      // ring cycles hold a whole number of core cycles at both clocks.
      repeat (trial / (last_offset - first_offset + 1) % 5) @(posedge ring_clk);
      copy_time = -1;
      ring_reset_time = -1;
      copy_runs = 0;
      copy_trial_open = 1;
      sent_edge = -1;
      fork
        send_packet(RING_OP_WRITE, 1, SLICE_QUANTUM_L, QUANTUM_WRITTEN);
        begin
          wait (sent_edge >= 0);
          repeat (offset) @(posedge ring_clk);
          #0.7;
          ring_rst_n = 1'b0;
          repeat (2) @(posedge ring_clk);
          #1.1;
          ring_rst_n = 1'b1;
        end
      join

      // Let the ring reopen on its 17th edge and the core side settle
      repeat (24) @(posedge ring_clk);
      copy_trial_open = 0;
      sent_edge = -1;
      distance = ring_reset_time - copy_time;
      if (copy_time >= 0 && ring_reset_time >= 0 && distance > -period_ns && distance < 0)
        early++;
      if (copy_time >= 0 && ring_reset_time >= 0 && distance >= 0 && distance < period_ns)
        late++;
      slice_read(SLICE_QUANTUM_L, data);
      if (data != QUANTUM_RESET && data != QUANTUM_WRITTEN)
        fail($sformatf("QUANTUM_L %h after a ring reset at its write's copy edge", data));
      if ((data == QUANTUM_WRITTEN) != (copy_runs != 0))
        fail($sformatf("QUANTUM_L %h after %0d runs of its write", data, copy_runs));
      $display("ring stage: %0.3f ns core clock, reset %0d ring edges after the last byte, %0.3f ns after the copy edge, %0d runs, QUANTUM_L %h",
               period_ns, offset, copy_time >= 0 ? distance : 0.0, copy_runs, data);
      if (data != QUANTUM_RESET)
        slice_write(SLICE_QUANTUM_L, QUANTUM_RESET);
      slice_read(SLICE_QUANTUM_F, data);
      if (data != QUANTUM_RESET)
        fail($sformatf("QUANTUM_F %h after a ring reset at a QUANTUM_L write's copy edge", data));
    end
    core_period_ns = CORE_PERIOD_NS;
    repeat (20) @(posedge ring_clk);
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

    // Ring reset at the core side's copy edge, at the core clock and at
    // 600 MHz. Only at the slower clock can the ring edge fall just before
    // the copy edge, so that the copy takes a cleared word.
    begin
      int early;
      int late;
      copy_edge_sweep(CORE_PERIOD_NS, COPY_FIRST_OFFSET, COPY_LAST_OFFSET, early, late);
      $display("ring stage: at %0.3f ns, %0d trials with the reset just before the copy edge, %0d just after",
               CORE_PERIOD_NS, early, late);
      if (late == 0)
        fail("no trial put the ring reset just after the copy edge at the core clock");
      copy_edge_sweep(SLOW_CORE_PERIOD_NS, COPY_FIRST_OFFSET, COPY_LAST_OFFSET, early, late);
      $display("ring stage: at %0.3f ns, %0d trials with the reset just before the copy edge, %0d just after",
               SLOW_CORE_PERIOD_NS, early, late);
      if (early == 0 || late == 0)
        fail("no trial put the ring reset on both sides of the copy edge at 600 MHz");
    end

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
