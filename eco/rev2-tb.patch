diff --git a/tb/voq_tb.sv b/tb/voq_tb.sv
index 0b99eb4..295f2b6 100644
--- a/tb/voq_tb.sv
+++ b/tb/voq_tb.sv
@@ -38,7 +38,7 @@ module voq_tb;
   localparam int SL_TBL_QUEUED = 'h0022;
   localparam int SL_TBL_CONTROL = 'h0023;
   localparam int SL_TBL_FILL = 'h0024;
-  localparam logic [31:0] TOP_ID_VALUE = 32'h564F5101;
+  localparam logic [31:0] TOP_ID_VALUE = 32'h564F5102;
   localparam logic [31:0] SLICE_ID_VALUE = 32'h564F5301;
 
   localparam int RING_TIMEOUT = 1000;
@@ -3243,21 +3243,27 @@ module voq_tb;
       fail($sformatf("after 20 uncorrectable entries the path gave %0d of 16 commands", command_count[recovery]));
     $display("errors: twenty uncorrectable entries done");
 
-    // Quantum and weight of 0 are refused
+    // Quantum of 0 is refused
     reg_write(3, SL_STATUS, 32'h0001_FF00);
     reg_write(3, SL_QUANTUM_F, 0);
     reg_expect(3, SL_QUANTUM_F, 32'hFFFF, 2048, "QUANTUM_F after a write of 0");
     reg_expect(3, SL_STATUS, 32'h4000, 32'h4000, "STATUS[14] after a write of 0");
+
+    // One weight of 0 is taken, two are refused as a whole
     reg_write(0, TOP_ARB_WEIGHT, 32'h0000_0003);
-    reg_expect(0, TOP_ARB_WEIGHT, 32'hFFFF, 32'h0101, "ARB_WEIGHT after a write of 0");
-    reg_expect(0, TOP_STATUS, 32'h200, 32'h200, "top STATUS[9] after a weight of 0");
+    reg_expect(0, TOP_ARB_WEIGHT, 32'hFFFF, 32'h0003, "ARB_WEIGHT after a fabric weight of 0");
+    reg_expect(0, TOP_STATUS, 32'h200, 32'h000, "top STATUS[9] after one weight of 0");
+    reg_write(0, TOP_ARB_WEIGHT, 32'h0000_0000);
+    reg_expect(0, TOP_ARB_WEIGHT, 32'hFFFF, 32'h0003, "ARB_WEIGHT after two weights of 0");
+    reg_expect(0, TOP_STATUS, 32'h200, 32'h200, "top STATUS[9] after two weights of 0");
+    reg_write(0, TOP_ARB_WEIGHT, 32'h0000_0101);
     queue = queue_of(2, 0, 91);
     send_enqueue(queue, 5000);
     send_fgrant(queue, 5000);
     cycles(60);
     if (command_count[queue] != 3)
       fail($sformatf("queue %0d after the refused quantum got %0d commands", queue, command_count[queue]));
-    $display("errors: quantum of 0 done");
+    $display("errors: quantum and weights of 0 done");
 
     // Out-of-range queue numbers
     if (CORE_QUEUES < (1 << QUEUE_BITS)) begin
@@ -3821,6 +3827,424 @@ module voq_tb;
     final_checks(3);
   endtask
 
+  // Strict priority by a weight of 0
+
+  // Queues of each path in every slice, in three banks, kept backlogged
+  // while their path is fed. Three queues give a slice up to 3 offers in 5
+  // cycles on a path, against the 1 in 4 that a path with every pick takes
+  // from each slice.
+  localparam int PRIORITY_QUEUES = 3;
+  localparam int PRIORITY_LOW_QUANTA = 6;
+  localparam int ALONE_CYCLES = 60;
+  localparam real PRIORITY_WATCHDOG_NS = 15000.0;
+
+  bit priority_running = 0;
+  bit priority_feed[2] = '{1'b0, 1'b0};
+  int priority_queue[SLICES][2][PRIORITY_QUEUES];
+  int window_weight[2];
+  longint write_first;
+  longint window_first;
+
+  function automatic bit priority_chosen(int queue);
+    foreach (priority_queue[s, path, k])
+      if (priority_queue[s][path][k] == queue)
+        return 1;
+    return 0;
+  endfunction
+
+  // Take an empty queue that the last test left enabled on the path, so that
+  // few table writes are needed, else rewrite one
+  task automatic choose_priority_queues();
+    foreach (priority_queue[s, path, k])
+      priority_queue[s][path][k] = -1;
+    for (int s = 0; s < SLICES; s++)
+      for (int path = 0; path < 2; path++)
+        for (int k = 0; k < PRIORITY_QUEUES; k++) begin
+          int bank;
+          int found;
+          bank = (k + path) % BANKS;
+          found = -1;
+          for (int row = 0; row < ROWS && found < 0; row++) begin
+            int queue;
+            queue = queue_of(s, bank, (40 + row) % ROWS);
+            if (model.enabled[queue] && model.path[queue] == path && !model.poisoned[queue] &&
+                !model.credit_unknown[queue] && model.queued[queue] == 0 && !priority_chosen(queue))
+              found = queue;
+          end
+          for (int row = 0; row < ROWS && found < 0; row++) begin
+            int queue;
+            queue = queue_of(s, bank, (40 + row) % ROWS);
+            if (!model.poisoned[queue] && !model.credit_unknown[queue] && !priority_chosen(queue)) begin
+              found = queue;
+              table_write(queue, 0, 0, 1, path, 0, 0);
+            end
+          end
+          priority_queue[s][path][k] = found;
+        end
+  endtask
+
+  function automatic bit path_backlogged(int path);
+    for (int s = 0; s < SLICES; s++)
+      for (int k = 0; k < PRIORITY_QUEUES; k++)
+        if (!model.eligible(priority_queue[s][path][k]))
+          return 0;
+    return 1;
+  endfunction
+
+  function automatic bit path_empty(int path);
+    for (int s = 0; s < SLICES; s++)
+      for (int k = 0; k < PRIORITY_QUEUES; k++)
+        if (model.eligible(priority_queue[s][path][k]))
+          return 0;
+    return 1;
+  endfunction
+
+  // Top up each fed queue that runs low with one report and the credit for
+  // it, once the events sent before have reached the model
+  task automatic feed_priority_queues();
+    while (priority_running) begin
+      if (enq_pending.size() == 0 && !enq_holding && fgrant_pending.size() == 0 && lgrant_pending.size() == 0) begin
+        for (int s = 0; s < SLICES; s++)
+          for (int path = 0; path < 2; path++)
+            for (int k = 0; k < PRIORITY_QUEUES; k++) begin
+              int queue;
+              int quantum;
+              int chunk;
+              longint grant;
+              queue = priority_queue[s][path][k];
+              quantum = model.quantum[s][path];
+              if (!priority_feed[path] || model.queued[queue] >= longint'(PRIORITY_LOW_QUANTA) * quantum)
+                continue;
+              chunk = ((1 << LENGTH_BITS) - 1) / quantum * quantum;
+              if (chunk == 0)
+                chunk = (1 << LENGTH_BITS) - 1;
+              send_enqueue(queue, chunk);
+              grant = model.queued[queue] + chunk - model.credit[queue];
+              while (grant > 0) begin
+                int bytes;
+                bytes = grant >= (1 << BYTES_BITS) ? (1 << BYTES_BITS) - 1 : int'(grant);
+                if (path == 1)
+                  send_lgrant(queue, bytes);
+                else
+                  send_fgrant(queue, bytes);
+                grant -= bytes;
+              end
+            end
+      end
+      cycles(8);
+    end
+  endtask
+
+  // Write the weights and open a window from the response on. The register
+  // changes before the top node sends the response, and the response's 7
+  // bytes take about 25 core cycles to arrive, while a pick reaches the port
+  // at most OUT_QUEUE_DEPTH edges after it with deq_ready high. Every command
+  // taken from the window's first edge on was therefore picked under the new
+  // weights, and the window closes before the next write's first byte, so
+  // the windows need no tolerance for the write's latency or for commands
+  // left in the output queue. Commands taken during the write are counted
+  // apart and not judged. No port is shaped here, so a slice never lacks a
+  // local offer for a change of a bucket, and a window under strict priority
+  // allows no command of the path of weight 0.
+  task automatic set_weights(int local_weight, int fabric_weight);
+    write_first = cycle + 1;
+    reg_write(0, TOP_ARB_WEIGHT, {16'd0, 8'(fabric_weight), 8'(local_weight)});
+    window_first = cycle + 1;
+    window_weight = '{fabric_weight, local_weight};
+  endtask
+
+  // Count the commands of a window by path, its edges without a command, the
+  // spread of each path's commands over the slices, and the turns whose
+  // length differs from the weight (the window's first and last turn can be
+  // cut short)
+  function automatic void measure_window(longint first, longint last, output int count[2], output int idle,
+                                         output int spread[2], output int bad_turns);
+    int slice_count[2][SLICES];
+    longint next_edge;
+    int run_path;
+    int run_length;
+    bit first_turn;
+    count = '{0, 0};
+    for (int path = 0; path < 2; path++)
+      for (int s = 0; s < SLICES; s++)
+        slice_count[path][s] = 0;
+    idle = 0;
+    bad_turns = 0;
+    next_edge = first;
+    run_path = -1;
+    run_length = 0;
+    first_turn = 1;
+    foreach (command_log[i]) begin
+      int path;
+      if (command_log[i].taken_edge < first || command_log[i].taken_edge > last)
+        continue;
+      path = int'(command_log[i].path);
+      idle += int'(command_log[i].taken_edge - next_edge);
+      next_edge = command_log[i].taken_edge + 1;
+      count[path]++;
+      slice_count[path][command_log[i].queue % SLICES]++;
+      if (path != run_path) begin
+        if (run_path >= 0 && (run_length > window_weight[run_path] ||
+                              (!first_turn && run_length != window_weight[run_path])))
+          bad_turns++;
+        if (run_path >= 0)
+          first_turn = 0;
+        run_path = path;
+        run_length = 0;
+      end
+      run_length++;
+    end
+    idle += int'(last + 1 - next_edge);
+    if (run_path >= 0 && run_length > window_weight[run_path])
+      bad_turns++;
+    for (int path = 0; path < 2; path++) begin
+      int low;
+      int high;
+      low = slice_count[path][0];
+      high = low;
+      for (int s = 1; s < SLICES; s++) begin
+        low = slice_count[path][s] < low ? slice_count[path][s] : low;
+        high = slice_count[path][s] > high ? slice_count[path][s] : high;
+      end
+      spread[path] = high - low;
+    end
+  endfunction
+
+  // Judge a window against the weights written last
+  task automatic judge_window(string label);
+    int count[2];
+    int idle;
+    int spread[2];
+    int bad_turns;
+    int write_count[2];
+    int write_spread[2];
+    int write_idle;
+    int write_turns;
+    bit strict;
+    measure_window(window_first, cycle, count, idle, spread, bad_turns);
+    measure_window(write_first, window_first - 1, write_count, write_idle, write_spread, write_turns);
+    strict = window_weight[0] == 0 || window_weight[1] == 0;
+    $display("priority: %s, weights %0d:%0d (local:fabric), %0d local and %0d fabric commands in %0d edges",
+             label, window_weight[1], window_weight[0], count[1], count[0], cycle + 1 - window_first);
+    $display("priority: %s, local share %0.3f, %0d local and %0d fabric commands during the write", label,
+             real'(count[1]) / real'(count[0] + count[1] > 0 ? count[0] + count[1] : 1), write_count[1],
+             write_count[0]);
+    if (idle != 0)
+      fail($sformatf("%s: %0d edges without a command while offers wait", label, idle));
+    if (spread[0] > 1 || spread[1] > 1)
+      fail($sformatf("%s: commands of a path spread unevenly over the slices (by %0d fabric, %0d local)", label,
+                     spread[0], spread[1]));
+    if (strict) begin
+      int zero_path;
+      longint last_edge;
+      zero_path = window_weight[0] == 0 ? 0 : 1;
+      last_edge = write_first - 1;
+      foreach (command_log[i])
+        if (command_log[i].taken_edge >= write_first && command_log[i].taken_edge < window_first &&
+            command_log[i].path == zero_path)
+          last_edge = command_log[i].taken_edge;
+      $display("priority: %s, the last command of the path of weight 0 came %0d edges into the write of %0d edges",
+               label, last_edge + 1 - write_first, window_first - write_first);
+      if (count[zero_path] != 0)
+        fail($sformatf("%s: %0d commands of the path of weight 0 while the other path was backlogged", label,
+                       count[zero_path]));
+      if (!path_backlogged(1 - zero_path))
+        fail($sformatf("%s: the priority path ran out of offers, so the window proves nothing", label));
+    end else begin
+      if (bad_turns != 0)
+        fail($sformatf("%s: %0d turns off the weights %0d:%0d (local:fabric)", label, bad_turns,
+                       window_weight[1], window_weight[0]));
+      if (!path_backlogged(0) || !path_backlogged(1))
+        fail($sformatf("%s: a path ran out of offers, so the window proves nothing", label));
+    end
+  endtask
+
+  // Let one path drain under the weights written last, then require a
+  // command on every edge from the other path alone
+  task automatic path_alone(int path, string label);
+    longint start;
+    int count[2];
+    int idle;
+    int spread[2];
+    int bad_turns;
+    start = cycle;
+    while (!path_empty(1 - path) && cycle - start < 3000)
+      @(posedge core_clk);
+    if (!path_empty(1 - path))
+      fail($sformatf("%s: path %0d not drained after %0d cycles", label, 1 - path, cycle - start));
+
+    // Start an edge later, because the model counts a command at the falling
+    // edge before the one that takes it
+    cycles(1);
+    window_first = cycle + 1;
+    cycles(ALONE_CYCLES);
+    measure_window(window_first, cycle, count, idle, spread, bad_turns);
+    $display("priority: %s, %0d edges after the other path drained in %0d cycles, %0d commands, %0d edges without one",
+             label, cycle + 1 - window_first, window_first - 1 - start, count[path], idle);
+    if (idle != 0 || count[1 - path] != 0)
+      fail($sformatf("%s: %0d edges without a command, %0d commands of the drained path", label, idle,
+                     count[1 - path]));
+    if (!path_backlogged(path))
+      fail($sformatf("%s: the path ran out of offers, so the window proves nothing", label));
+  endtask
+
+  // Local commands held by shaping under local priority
+  localparam int SHAPED_CYCLES = 100;
+
+  // Every command in the 12 source entries of each slice when SHAPE_ENABLE
+  // changes can still be picked, as an exempt command or on the last cover of
+  // a bucket of 0, one an edge at most. The fabric window therefore opens
+  // SLICES x 12 edges after the response, plus OUT_QUEUE_DEPTH for commands
+  // still in the output queue. What a slice sizes before it sees the write (3
+  // cycles) and the over-rate state (3 to 4 cycles more) is covered by the
+  // 25 cycles or more that the response takes after the register changes.
+  localparam int SHAPED_SETTLE = SLICES * SOURCE_DEPTH + OUT_QUEUE_DEPTH;
+
+  // Shape every port of the fed local queues to a rate of 0 under local
+  // priority, require a fabric command on every edge once their buckets have
+  // run out, then lift shaping and require the local path on every edge again
+  task automatic shape_local_path();
+    logic [PORTS-1:0] ports;
+    int count[2];
+    int idle;
+    int spread[2];
+    int bad_turns;
+    longint shape_first;
+    longint response_edge;
+    longint last_local;
+
+    // Collect the ports of the local queues
+    ports = '0;
+    for (int s = 0; s < SLICES; s++)
+      for (int k = 0; k < PRIORITY_QUEUES; k++)
+        ports[model.port[priority_queue[s][1][k]]] = 1'b1;
+
+    // Empty their buckets, then shape them
+    for (int port = 0; port < PORTS; port++)
+      if (ports[port]) begin
+        reg_write(0, TOP_RATE + port, 0);
+        reg_write(0, TOP_BURST + port, 0);
+      end
+    write_first = cycle + 1;
+    shape_first = write_first;
+    reg_write(0, TOP_SHAPE_ENABLE, 32'(ports));
+    response_edge = cycle + 1;
+    cycles(SHAPED_SETTLE);
+
+    // Judge the fabric path alone
+    window_first = cycle + 1;
+    cycles(SHAPED_CYCLES);
+    measure_window(window_first, cycle, count, idle, spread, bad_turns);
+    last_local = write_first - 1;
+    foreach (command_log[i])
+      if (command_log[i].taken_edge >= write_first && command_log[i].taken_edge < window_first &&
+          command_log[i].path == 1'b1)
+        last_local = command_log[i].taken_edge;
+    $display("priority: local ports %h shaped to 0, %0d fabric and %0d local commands in %0d edges", ports,
+             count[0], count[1], cycle + 1 - window_first);
+    $display("priority: the last local command came %0d edges into the write of %0d edges", last_local + 1 - write_first,
+             response_edge - write_first);
+    if (count[1] != 0 || idle != 0)
+      fail($sformatf("shaped local ports: %0d local commands and %0d edges without a command", count[1], idle));
+    if (spread[0] > 1)
+      fail($sformatf("shaped local ports: fabric commands spread unevenly over the slices (by %0d)", spread[0]));
+    if (!path_backlogged(0) || !path_backlogged(1))
+      fail("shaped local ports: a path ran out of offers, so the window proves nothing");
+
+    // Lift shaping. A slice presents its next local command one cycle after
+    // the change, so the fabric path can take that cycle, but its command
+    // reaches the port within OUT_QUEUE_DEPTH edges, long before the
+    // response. The window therefore opens at the response, as after a weight
+    // write. RATE and BURST are restored inside the window, because they hold
+    // no command of a port that is not shaped.
+    write_first = cycle + 1;
+    reg_write(0, TOP_SHAPE_ENABLE, 0);
+    window_first = cycle + 1;
+    for (int port = 0; port < PORTS; port++)
+      if (ports[port]) begin
+        reg_write(0, TOP_RATE + port, 32'h100);
+        reg_write(0, TOP_BURST + port, 32'hFFFF);
+      end
+    judge_window("shaping lifted under fabric weight 0");
+
+    // Require a command on every edge from the shaping write on, changes of
+    // shaping included, because fabric offers wait throughout
+    measure_window(shape_first, cycle, count, idle, spread, bad_turns);
+    $display("priority: %0d local and %0d fabric commands in %0d edges from the shaping write on", count[1], count[0],
+             cycle + 1 - shape_first);
+    if (idle != 0)
+      fail($sformatf("shaped local ports: %0d edges without a command from the shaping write on", idle));
+  endtask
+
+  task automatic test_priority();
+    $display("priority: start at cycle %0d", cycle);
+    wait_quiet(QUIET_CYCLES, 20000, "before the priority cases");
+
+    choose_priority_queues();
+    reg_expect(0, TOP_ID, 32'hFFFF_FFFF, TOP_ID_VALUE, "top ID");
+
+    // Clear STATUS[9], which the refused write below must set
+    reg_write(0, TOP_STATUS, 32'h200);
+
+    // Keep both paths backlogged in every slice
+    command_log.delete();
+    command_log_on = 1;
+    priority_running = 1;
+    priority_feed = '{1'b1, 1'b1};
+    fork
+      feed_priority_queues();
+    join_none
+    $display("priority: %0d queues of each path fed from cycle %0d", SLICES * PRIORITY_QUEUES, cycle);
+
+    // Equal turns first, for the contrast
+    set_weights(1, 1);
+    cycles(120);
+    judge_window("equal weights");
+
+    // Enter local priority in mid-traffic, then refuse two weights of 0
+    set_weights(1, 0);
+    reg_expect(0, TOP_ARB_WEIGHT, 32'hFFFF_FFFF, 32'h0001, "ARB_WEIGHT after a fabric weight of 0");
+    reg_expect(0, TOP_STATUS, 32'h200, 32'h000, "top STATUS[9] after a fabric weight of 0");
+    reg_write(0, TOP_ARB_WEIGHT, 32'h00FF_0000);
+    reg_expect(0, TOP_ARB_WEIGHT, 32'hFFFF_FFFF, 32'h0001, "ARB_WEIGHT after two weights of 0");
+    reg_expect(0, TOP_STATUS, 32'h200, 32'h200, "top STATUS[9] after two weights of 0");
+    judge_window("fabric weight 0, through a refused write");
+
+    // Swap to fabric priority
+    set_weights(0, 1);
+    reg_expect(0, TOP_ARB_WEIGHT, 32'hFFFF_FFFF, 32'h0100, "ARB_WEIGHT after a local weight of 0");
+    judge_window("local weight 0");
+
+    // Leave strict priority, enter it again and leave it the other way
+    set_weights(1, 3);
+    cycles(120);
+    judge_window("after fabric priority");
+    set_weights(3, 0);
+    cycles(100);
+    judge_window("fabric weight 0 after weighted turns");
+    shape_local_path();
+    set_weights(3, 1);
+    cycles(120);
+    judge_window("after local priority");
+
+    // Each path alone under the other path's priority
+    set_weights(0, 1);
+    priority_feed = '{1'b0, 1'b1};
+    path_alone(1, "local path alone under fabric priority");
+    set_weights(1, 0);
+    priority_feed = '{1'b1, 1'b0};
+    path_alone(0, "fabric path alone under local priority");
+
+    // Drain with equal weights
+    priority_feed = '{1'b0, 1'b0};
+    priority_running = 0;
+    set_weights(1, 1);
+    final_checks(0);
+    command_log_on = 0;
+    command_log.delete();
+    $display("priority: done at cycle %0d", cycle);
+  endtask
+
   // Run selection
 
   task automatic run_selected();
@@ -3870,6 +4294,8 @@ module voq_tb;
     forget_table_registers();
     $display("%s: start, core period %0.3f ns", test_name, period_ns);
     run_selected();
+    if ($test$plusargs("priority"))
+      test_priority();
     finish_run();
   end
 
@@ -3877,6 +4303,8 @@ module voq_tb;
     real limit_ns;
     #1ps;
     limit_ns = watchdog_limit(test_name);
+    if ($test$plusargs("priority"))
+      limit_ns += PRIORITY_WATCHDOG_NS;
     void'($value$plusargs("watchdog_ns=%f", limit_ns));
     #(limit_ns * 1ns);
     fail($sformatf("watchdog: no verdict after %0.0f ns", limit_ns));
