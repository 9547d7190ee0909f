// Unknown control outputs after reset

`timescale 1ns / 1ps

module xprop_tb;

  localparam real CORE_PERIOD_NS = 1.111;
  localparam real RING_PERIOD_NS = 4.0;
  localparam int RESET_CYCLES = 100;
  localparam int SETTLE_CYCLES = 50;
  localparam int RUN_CYCLES = 400;
  localparam int CHAINS = voq_pkg::SCAN_CHAINS;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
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
  wire [CHAINS-1:0] scan_out;

  voq_core dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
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
    .deq_ready(1'b1),
    .deq_queue(deq_queue),
    .deq_bytes(deq_bytes),
    .deq_path(deq_path),
    .creq_valid(creq_valid),
    .creq_ready(1'b1),
    .creq_queue(creq_queue),
    .creq_state(creq_state),
    .ring_in_data('0),
    .ring_in_frame(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;

  // Control outputs of the core and of each slice
  localparam int CONTROLS = 4 + 4 * 6;
  logic [CONTROLS-1:0] controls;
  string names [CONTROLS];

  assign controls = {
    enq_ready, deq_valid, creq_valid, ring_out_frame,
    dut.u_slice_sw.enq_credit, dut.u_slice_sw.foffer_valid, dut.u_slice_sw.loffer_valid,
    dut.u_slice_sw.creq_valid, dut.u_slice_sw.ready, dut.u_slice_sw.ring_out_frame,
    dut.u_slice_se.enq_credit, dut.u_slice_se.foffer_valid, dut.u_slice_se.loffer_valid,
    dut.u_slice_se.creq_valid, dut.u_slice_se.ready, dut.u_slice_se.ring_out_frame,
    dut.u_slice_nw.enq_credit, dut.u_slice_nw.foffer_valid, dut.u_slice_nw.loffer_valid,
    dut.u_slice_nw.creq_valid, dut.u_slice_nw.ready, dut.u_slice_nw.ring_out_frame,
    dut.u_slice_ne.enq_credit, dut.u_slice_ne.foffer_valid, dut.u_slice_ne.loffer_valid,
    dut.u_slice_ne.creq_valid, dut.u_slice_ne.ready, dut.u_slice_ne.ring_out_frame
  };

  initial begin
    static string slices [4] = '{"u_slice_sw", "u_slice_se", "u_slice_nw", "u_slice_ne"};
    static string ports [6] = '{"enq_credit", "foffer_valid", "loffer_valid", "creq_valid", "ready", "ring_out_frame"};
    names[CONTROLS - 1] = "enq_ready";
    names[CONTROLS - 2] = "deq_valid";
    names[CONTROLS - 3] = "creq_valid";
    names[CONTROLS - 4] = "ring_out_frame";
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 6; p++) begin
        names[CONTROLS - 5 - 6 * s - p] = {slices[s], ".", ports[p]};
      end
    end
  end

  // Check every core cycle from the settle point on
  int cycle = 0;
  int unknown_cycles = 0;
  logic [CONTROLS-1:0] reported = '0;

  always @(negedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle >= SETTLE_CYCLES) begin
      if ($isunknown(controls)) begin
        unknown_cycles <= unknown_cycles + 1;
      end
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[i]) && !reported[i]) begin
          $display("xprop: %s is %b at cycle %0d (%s)", names[i], controls[i], cycle,
                   cycle < RESET_CYCLES ? "in reset" : "after reset");
          reported[i] <= 1'b1;
        end
      end
    end
  end

  initial begin
    $display("xprop: both resets asserted for %0d core cycles, checked from cycle %0d", RESET_CYCLES, SETTLE_CYCLES);
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("xprop: resets released at %0.1f ns", $realtime);
    repeat (RUN_CYCLES) begin
      @(posedge core_clk);
      if (cycle % 100 == 0) begin
        $display("xprop: cycle %0d", cycle);
      end
    end
    @(negedge core_clk);
    #0.1;
    $display("xprop: slices ready %b%b%b%b, enq_ready %b", dut.u_slice_ne.ready, dut.u_slice_nw.ready,
             dut.u_slice_se.ready, dut.u_slice_sw.ready, enq_ready);
    if (unknown_cycles != 0) begin
      $error("xprop: FAIL, control outputs unknown in %0d cycles", unknown_cycles);
    end else begin
      $display("xprop: PASS, %0d control outputs known from cycle %0d to %0d", CONTROLS, SETTLE_CYCLES, cycle);
    end
    $finish;
  end

endmodule
