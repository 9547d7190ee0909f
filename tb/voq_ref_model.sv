// Salon-VOQ reference model

package voq_ref_model;
  import voq_pkg::*;

  localparam longint CREDIT_MAX = 64'd8388607;
  localparam longint QUEUED_MAX = 64'd16777215;

  class voq_model;

    // Slice registers
    int quantum[SLICES][2];
    int quantum_previous[SLICES][2];
    longint quantum_changed[SLICES][2];
    longint thresh1[SLICES];
    longint thresh2[SLICES];

    // Queue table
    bit enabled[CORE_QUEUES];
    bit path[CORE_QUEUES];
    int port[CORE_QUEUES];
    bit poisoned[CORE_QUEUES];
    bit credit_unknown[CORE_QUEUES];
    longint credit[CORE_QUEUES];
    longint queued[CORE_QUEUES];
    int last_state[CORE_QUEUES];
    longint last_enqueue[CORE_QUEUES];
    longint commands[CORE_QUEUES];

    // Totals
    longint deq_total;
    longint creq_total;
    longint credit_saturations;
    longint queued_saturations;

    // Commands sized within this many cycles of an enqueue may miss it
    longint exact_window = 200;

    int errors;
    int error_limit = 20;

    function new();
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < SLICES; s++) begin
        for (int p = 0; p < 2; p++) begin
          quantum[s][p] = 'h800;
          quantum_previous[s][p] = 'h800;
          quantum_changed[s][p] = -1000000;
        end
        thresh1[s] = 'h1000;
        thresh2[s] = 'h10000;
      end
      for (int q = 0; q < CORE_QUEUES; q++) begin
        enabled[q] = 0;
        path[q] = 0;
        port[q] = 0;
        poisoned[q] = 0;
        credit_unknown[q] = 0;
        credit[q] = 0;
        queued[q] = 0;
        last_state[q] = 0;
        last_enqueue[q] = -1000000;
        commands[q] = 0;
      end
      credit_saturations = 0;
      queued_saturations = 0;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit)
        $display("ERROR %0t model: %s", $time, message);
    endfunction

    // Table writes and fills
    function void write_entry(int q, longint new_credit, longint new_queued, bit new_enabled,
                              bit new_path, int new_port, int new_state);
      enabled[q] = new_enabled;
      path[q] = new_path;
      port[q] = new_port;
      poisoned[q] = 0;
      credit_unknown[q] = 0;
      credit[q] = new_credit;
      queued[q] = new_queued;
      last_state[q] = new_state;
    endfunction

    function void fill(int slice, longint new_credit, longint new_queued, bit new_enabled,
                       bit new_path, int new_port, int new_state, bit port_from_index);
      for (int index = 0; index < SLICE_QUEUES; index++) begin
        int q = index * SLICES + slice;
        write_entry(q, new_credit, new_queued, new_enabled, new_path,
                    port_from_index ? index % PORTS : new_port, new_state);
      end
    endfunction

    function void set_quantum(int slice, bit which, int value, longint cycle);
      if (value == 0)
        return;
      quantum_previous[slice][which] = quantum[slice][which];
      quantum[slice][which] = value;
      quantum_changed[slice][which] = cycle;
    endfunction

    function int state_of(int q);
      int slice = q % SLICES;
      if (queued[q] == 0)
        return 0;
      if (queued[q] < thresh1[slice])
        return 1;
      if (queued[q] < thresh2[slice])
        return 2;
      return 3;
    endfunction

    function bit eligible(int q);
      return enabled[q] && !poisoned[q] && credit[q] > 0 && queued[q] > 0;
    endfunction

    // Events taken at the west edge
    function void enqueue(int q, int length, longint cycle);
      if (q >= CORE_QUEUES || !enabled[q] || poisoned[q])
        return;
      last_enqueue[q] = cycle;
      queued[q] += length;
      if (queued[q] > QUEUED_MAX) begin
        queued[q] = QUEUED_MAX;
        queued_saturations++;
      end
    endfunction

    function void grant(int q, int bytes);
      if (q >= CORE_QUEUES || !enabled[q] || poisoned[q])
        return;
      credit[q] += bytes;
      if (credit[q] > CREDIT_MAX) begin
        credit[q] = CREDIT_MAX;
        credit_saturations++;
      end
    endfunction

    // Dequeue command taken at the east edge
    function void dequeue(int q, int bytes, bit command_path, longint cycle);
      int slice = q % SLICES;
      int limit;
      string where;
      where = $sformatf("cycle %0d queue %0d bytes %0d path %0d (credit %0d queued %0d)",
                        cycle, q, bytes, command_path, credit[q], queued[q]);
      deq_total++;
      commands[q]++;
      if (!enabled[q])
        fail({"command for a disabled queue, ", where});
      if (poisoned[q])
        fail({"command for an uncorrectable entry, ", where});
      if (command_path != path[q])
        fail($sformatf("command on path %0d for a queue of path %0d, %s", command_path, path[q], where));
      if (bytes == 0)
        fail({"command of 0 bytes, ", where});
      limit = quantum[slice][command_path];
      if (cycle - quantum_changed[slice][command_path] < exact_window &&
          quantum_previous[slice][command_path] > limit)
        limit = quantum_previous[slice][command_path];
      if (bytes > limit)
        fail($sformatf("command above the quantum %0d, %s", limit, where));
      if (credit[q] <= 0)
        fail({"command without positive credit, ", where});
      if (queued[q] <= 0)
        fail({"command without queued bytes, ", where});
      if (bytes > queued[q])
        fail({"command larger than the queued bytes, ", where});

      // A short command must take every byte, unless an enqueue may have missed it
      if (bytes < quantum[slice][command_path] && bytes < quantum_previous[slice][command_path] &&
          cycle - last_enqueue[q] > exact_window && bytes != queued[q])
        fail({"short command left bytes queued, ", where});

      credit[q] -= bytes;
      queued[q] -= bytes;
      if (queued[q] < 0)
        queued[q] = 0;
    endfunction

    // Credit request taken at the east edge
    function void request(int q, int state, longint cycle);
      creq_total++;
      if (!enabled[q])
        fail($sformatf("request for a disabled queue, cycle %0d queue %0d state %0d", cycle, q, state));
      if (state == last_state[q])
        fail($sformatf("request repeats the state %0d, cycle %0d queue %0d", state, cycle, q));
      last_state[q] = state;
    endfunction

    // Queues whose entry the model knows
    function bit judged(int q);
      return !credit_unknown[q] && !poisoned[q] && enabled[q];
    endfunction

    // Quiescence: no eligible queue left, every request state current
    // Keep each count in a loop of its own, after the method calls. A count
    // that a later method call in the same loop follows is lost in Verilator
    // 5.046, and the check with it.
    function int check_quiet(string label);
      int stuck = 0;
      int stale = 0;
      for (int q = 0; q < CORE_QUEUES; q++) begin
        if (judged(q) && eligible(q)) begin
          if (stuck < 4)
            $display("%s: queue %0d eligible but not dequeued (credit %0d queued %0d)", label, q, credit[q],
                     queued[q]);
          stuck++;
        end
      end
      if (stuck != 0)
        fail($sformatf("%s: %0d queues eligible but not dequeued", label, stuck));
      for (int q = 0; q < CORE_QUEUES; q++) begin
        if (judged(q) && last_state[q] != state_of(q)) begin
          if (stale < 4)
            $display("%s: queue %0d last request state %0d, state %0d (queued %0d)", label, q, last_state[q],
                     state_of(q), queued[q]);
          stale++;
        end
      end
      if (stale != 0)
        fail($sformatf("%s: %0d queues whose last request is not their state", label, stale));
      return stuck + stale;
    endfunction

  endclass

endpackage
