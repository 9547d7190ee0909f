// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  // Chain lengths and inversions traced from the netlist
  `include "chains.svh"

  localparam int WINDOW = 64;
  localparam real PERIOD_NS = 10.0;

  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [NETLIST_CHAINS-1:0] scan_in = '0;
  logic [NETLIST_CHAINS-1:0] scan_out;
  logic enq_ready;
  logic deq_valid;
  logic [10:0] deq_queue;
  logic [15:0] deq_bytes;
  logic deq_path;
  logic creq_valid;
  logic [10:0] creq_queue;
  logic [1:0] creq_state;
  logic [7:0] ring_out_data;
  logic ring_out_frame;

  // Both clocks run together in shift, because every chain stays within one
  // clock and the bench checks no crossing.
  voq_core dut (
    .core_clk(clock),
    .ring_clk(clock),
    .core_rst_n(1'b1),
    .ring_rst_n(1'b1),
    .enq_valid(1'b0),
    .enq_ready(enq_ready),
    .enq_queue('0),
    .enq_length('0),
    .fgrant_valid(1'b0),
    .fgrant_queue('0),
    .fgrant_bytes('0),
    .lgrant_valid(1'b0),
    .lgrant_queue('0),
    .lgrant_bytes('0),
    .deq_valid(deq_valid),
    .deq_ready(1'b0),
    .deq_queue(deq_queue),
    .deq_bytes(deq_bytes),
    .deq_path(deq_path),
    .creq_valid(creq_valid),
    .creq_ready(1'b0),
    .creq_queue(creq_queue),
    .creq_state(creq_state),
    .ring_in_data('0),
    .ring_in_frame(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2) clock = ~clock;

  bit stimulus [][];
  bit response [][];

  // Return the lag at which a chain's output repeats its input
  // A lag of 0 means that no lag matched, in either polarity.
  function automatic int find_lag(int chain, int cycles, output bit inverted);
    for (int lag = 1; lag + WINDOW <= cycles; lag++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit matched = 1'b1;
        for (int t = lag; t < lag + WINDOW; t++) begin
          if (response[chain][t] != (stimulus[chain][t - lag] ^ polarity[0])) begin
            matched = 1'b0;
            break;
          end
        end
        if (matched) begin
          inverted = polarity[0];
          return lag;
        end
      end
    end
    inverted = 1'b0;
    return 0;
  endfunction

  initial begin
    int longest;
    int cycles;
    int failures;

    longest = 0;
    foreach (CHAIN_LENGTH[k]) begin
      if (CHAIN_LENGTH[k] > longest) begin
        longest = CHAIN_LENGTH[k];
      end
    end
    cycles = longest + 2 * WINDOW;
    $display("scan shift: %0d chains, the longest of %0d flops, %0d shift cycles", NETLIST_CHAINS, longest, cycles);

    // Draw a pattern for every chain
    stimulus = new[NETLIST_CHAINS];
    response = new[NETLIST_CHAINS];
    foreach (stimulus[k]) begin
      stimulus[k] = new[cycles];
      response[k] = new[cycles];
      for (int t = 0; t < cycles; t++) begin
        stimulus[k][t] = 1'($urandom);
      end
    end

    // Shift, sampling each output just before the rising edge
    for (int t = 0; t < cycles; t++) begin
      @(negedge clock);
      for (int k = 0; k < NETLIST_CHAINS; k++) begin
        response[k][t] = scan_out[k] === 1'b1;
        scan_in[k] = stimulus[k][t];
      end
      if (t % 500 == 0) begin
        $display("scan shift: cycle %0d", t);
      end
    end

    // Compare each chain with its traced length and inversion
    failures = 0;
    for (int k = 0; k < NETLIST_CHAINS; k++) begin
      bit inverted;
      int lag;
      lag = find_lag(k, cycles, inverted);
      if (lag == CHAIN_LENGTH[k] && lag != 0 && inverted == CHAIN_INVERTS[k]) begin
        $display("scan shift: chain %2d  %5d flops  %s  pass", k, lag, inverted ? "inverting" : "non-inverting");
      end else if (lag == 0) begin
        $display("scan shift: chain %2d  FAIL, the pattern never arrives (traced length %0d)", k, CHAIN_LENGTH[k]);
        failures++;
      end else begin
        $display("scan shift: chain %2d  FAIL, the pattern arrives after %0d cycles %s, traced %0d %s", k, lag,
                 inverted ? "inverted" : "as sent", CHAIN_LENGTH[k], CHAIN_INVERTS[k] ? "inverting" : "non-inverting");
        failures++;
      end
    end

    // Compare the chain count with the package
    if (NETLIST_CHAINS != voq_pkg::SCAN_CHAINS) begin
      $display("scan shift: FAIL, the netlist has %0d chains and the package asks for %0d", NETLIST_CHAINS,
               voq_pkg::SCAN_CHAINS);
      failures++;
    end

    if (failures != 0) begin
      $display("scan shift: FAIL, %0d faults", failures);
      $fatal(1);
    end
    $display("scan shift: PASS");
    $finish;
  end

endmodule
