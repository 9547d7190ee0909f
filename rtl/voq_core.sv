// Salon-VOQ core

module voq_core
  import voq_pkg::*;
(
  input  logic core_clk,
  input  logic ring_clk,
  input  logic core_rst_n,
  input  logic ring_rst_n,

  input  logic enq_valid,
  output logic enq_ready,
  input  logic [QUEUE_BITS-1:0] enq_queue,
  input  logic [LENGTH_BITS-1:0] enq_length,

  input  logic fgrant_valid,
  input  logic [QUEUE_BITS-1:0] fgrant_queue,
  input  logic [BYTES_BITS-1:0] fgrant_bytes,

  input  logic lgrant_valid,
  input  logic [QUEUE_BITS-1:0] lgrant_queue,
  input  logic [BYTES_BITS-1:0] lgrant_bytes,

  output logic deq_valid,
  input  logic deq_ready,
  output logic [QUEUE_BITS-1:0] deq_queue,
  output logic [BYTES_BITS-1:0] deq_bytes,
  output logic deq_path,

  output logic creq_valid,
  input  logic creq_ready,
  output logic [QUEUE_BITS-1:0] creq_queue,
  output logic [STATE_BITS-1:0] creq_state,

  input  logic [7:0] ring_in_data,
  input  logic ring_in_frame,
  output logic [7:0] ring_out_data,
  output logic ring_out_frame,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int INBOUND_CONTROL_BITS = 6 + 2 * PORTS + PORT_BITS;
  localparam int INBOUND_DATA_BITS = 1 + 3 * INDEX_BITS + LENGTH_BITS + 2 * BYTES_BITS;
  localparam int OUTBOUND_CONTROL_BITS = 5;
  localparam int OUTBOUND_DATA_BITS = 3 * INDEX_BITS + 2 * BYTES_BITS + PORT_BITS + STATE_BITS;
  localparam int DEQ_BITS = QUEUE_BITS + BYTES_BITS + 1;
  localparam int CREQ_BITS = QUEUE_BITS + STATE_BITS;

  logic test_enable;

  // Reset copies, one per unit
  logic core_reset_next;
  logic [SLICES-1:0] core_reset_station;
  logic core_reset_regs;
  logic core_reset_node;
  logic datapath_reset_next;
  logic datapath_reset_west;
  logic [SLICES-1:0] datapath_reset_source;
  logic datapath_reset_arbiter;
  logic datapath_reset_shaper;
  logic datapath_reset_deq;
  logic datapath_reset_requests;
  logic datapath_reset_status;
  logic ring_reset_next;
  logic ring_reset_ports;
  logic ring_reset_node;
  logic [SLICES-1:0] ring_reset_slice;

  // Slice side of the spine stations
  logic [SLICES-1:0] to_slice_core_reset;
  logic [SLICES-1:0] to_slice_enq_valid;
  logic [SLICES-1:0][INDEX_BITS-1:0] to_slice_enq_index;
  logic [SLICES-1:0][LENGTH_BITS-1:0] to_slice_enq_length;
  logic [SLICES-1:0] to_slice_fgrant_valid;
  logic [SLICES-1:0][INDEX_BITS-1:0] to_slice_fgrant_index;
  logic [SLICES-1:0][BYTES_BITS-1:0] to_slice_fgrant_bytes;
  logic [SLICES-1:0] to_slice_lgrant_valid;
  logic [SLICES-1:0][INDEX_BITS-1:0] to_slice_lgrant_index;
  logic [SLICES-1:0][BYTES_BITS-1:0] to_slice_lgrant_bytes;
  logic [SLICES-1:0] to_slice_fcredit;
  logic [SLICES-1:0] to_slice_lcredit;
  logic [SLICES-1:0][PORT_BITS-1:0] to_slice_lcredit_port;
  logic [SLICES-1:0][PORTS-1:0] to_slice_port_shaped;
  logic [SLICES-1:0][PORTS-1:0] to_slice_port_over_rate;
  logic [SLICES-1:0] to_slice_creq_credit;
  logic [SLICES-1:0] from_slice_enq_credit;
  logic [SLICES-1:0] from_slice_foffer_valid;
  logic [SLICES-1:0][INDEX_BITS-1:0] from_slice_foffer_index;
  logic [SLICES-1:0][BYTES_BITS-1:0] from_slice_foffer_bytes;
  logic [SLICES-1:0][PORT_BITS-1:0] from_slice_foffer_port;
  logic [SLICES-1:0] from_slice_loffer_valid;
  logic [SLICES-1:0][INDEX_BITS-1:0] from_slice_loffer_index;
  logic [SLICES-1:0][BYTES_BITS-1:0] from_slice_loffer_bytes;
  logic [SLICES-1:0][PORT_BITS-1:0] from_slice_loffer_port;
  logic [SLICES-1:0] from_slice_creq_valid;
  logic [SLICES-1:0][INDEX_BITS-1:0] from_slice_creq_index;
  logic [SLICES-1:0][STATE_BITS-1:0] from_slice_creq_state;
  logic [SLICES-1:0] from_slice_ready;

  // Station contents
  logic [SLICES-1:0][INBOUND_CONTROL_BITS-1:0] inbound_control;
  logic [SLICES-1:0][INBOUND_CONTROL_BITS-1:0] inbound_control_q;
  logic [SLICES-1:0][INBOUND_DATA_BITS-1:0] inbound_data;
  logic [SLICES-1:0][INBOUND_DATA_BITS-1:0] inbound_data_q;
  logic [SLICES-1:0][OUTBOUND_CONTROL_BITS-1:0] outbound_control;
  logic [SLICES-1:0][OUTBOUND_CONTROL_BITS-1:0] outbound_control_q;
  logic [SLICES-1:0][OUTBOUND_DATA_BITS-1:0] outbound_data;
  logic [SLICES-1:0][OUTBOUND_DATA_BITS-1:0] outbound_data_q;

  // Top side of the spine stations
  logic [SLICES-1:0] enq_dispatch;
  logic [INDEX_BITS-1:0] enq_dispatch_index;
  logic [LENGTH_BITS-1:0] enq_dispatch_length;
  logic [SLICES-1:0] fgrant_dispatch;
  logic [INDEX_BITS-1:0] fgrant_dispatch_index;
  logic [BYTES_BITS-1:0] fgrant_dispatch_bytes;
  logic [SLICES-1:0] lgrant_dispatch;
  logic [INDEX_BITS-1:0] lgrant_dispatch_index;
  logic [BYTES_BITS-1:0] lgrant_dispatch_bytes;
  logic [SLICES-1:0] fabric_credit;
  logic [SLICES-1:0] local_credit;
  logic [SLICES-1:0][PORT_BITS-1:0] local_credit_port;
  logic [SLICES-1:0] request_credit;
  logic [SLICES-1:0] enq_credit;
  logic [SLICES-1:0] foffer_valid;
  logic [SLICES-1:0][INDEX_BITS-1:0] foffer_index;
  logic [SLICES-1:0][BYTES_BITS-1:0] foffer_bytes;
  logic [SLICES-1:0] loffer_valid;
  logic [SLICES-1:0][INDEX_BITS-1:0] loffer_index;
  logic [SLICES-1:0][BYTES_BITS-1:0] loffer_bytes;
  logic [SLICES-1:0][PORT_BITS-1:0] loffer_port;
  logic [SLICES-1:0] request_valid;
  logic [SLICES-1:0][INDEX_BITS-1:0] request_index;
  logic [SLICES-1:0][STATE_BITS-1:0] request_state;
  logic [SLICES-1:0] slice_ready;

  // Candidates, pick and shaping
  logic [SLICES-1:0] fabric_valid;
  logic [SLICES-1:0][INDEX_BITS-1:0] fabric_index;
  logic [SLICES-1:0][BYTES_BITS-1:0] fabric_bytes;
  logic [SLICES-1:0] fabric_pick;
  logic [SLICES-1:0] local_valid;
  logic [SLICES-1:0][INDEX_BITS-1:0] local_index;
  logic [SLICES-1:0][BYTES_BITS-1:0] local_bytes;
  logic [SLICES-1:0][PORT_BITS-1:0] local_port;
  logic [SLICES-1:0] local_exempt;
  logic [SLICES-1:0] local_pick;
  logic [PORTS-1:0] over_rate;
  logic [PORTS-1:0] over_rate_sent;
  logic pick_valid;
  logic pick_path;
  logic [QUEUE_BITS-1:0] pick_queue;
  logic [BYTES_BITS-1:0] pick_bytes;
  logic [PORT_BITS-1:0] pick_port;
  logic deq_room;
  logic [$clog2(OUT_QUEUE_DEPTH + 1)-1:0] unused_deq_count;

  // Requests
  logic merge_valid;
  logic [QUEUE_BITS-1:0] merge_queue;
  logic [STATE_BITS-1:0] merge_state;
  logic creq_room;
  logic [$clog2(OUT_QUEUE_DEPTH + 1)-1:0] unused_creq_count;

  // Registers
  logic reg_valid;
  logic reg_write;
  logic [15:0] reg_address;
  logic [31:0] reg_wdata;
  logic reg_done;
  logic reg_error;
  logic [31:0] reg_rdata;
  logic [1:0] range_drops;
  logic grant_ignored;
  logic [WEIGHT_BITS-1:0] local_weight;
  logic [WEIGHT_BITS-1:0] fabric_weight;
  logic [PORTS-1:0] shape_enable;
  logic [PORTS-1:0][RATE_BITS-1:0] rate;
  logic [PORTS-1:0][BURST_BITS-1:0] burst;
  logic [PORTS-1:0][BUCKET_BITS-1:0] bucket;

  // Ring and scan
  logic [SLICES-1:0][SLICE_CHAINS-1:0] slice_scan_out;
  logic unused_scan_in;
  logic unused_foffer_port;
  logic [7:0] ring_in_data_q;
  logic ring_in_frame_q;
  logic [SLICES:0][7:0] ring_data;
  logic [SLICES:0] ring_frame;

  assign test_enable = scan_en | test_mode;

  // Reset synchronisers
  voq_reset_sync #(
    .STRETCH(RESET_STRETCH)
  ) u_core_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .reset_next(core_reset_next)
  );

  // Stretch the ring reset by 11 cycles, so that after the 4 synchroniser
  // stages the ring input register takes its first byte on the 16th ring_clk
  // edge after ring_rst_n rises.
  localparam int RING_RESET_STRETCH = 11;

  voq_reset_sync #(
    .STRETCH(RING_RESET_STRETCH)
  ) u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .test_mode(test_mode),
    .reset_next(ring_reset_next)
  );

  // Register the core reset once for each unit
  // Every copy takes the place of the synchroniser's last stage, so all of
  // them leave reset in the same cycle.
  always_ff @(posedge core_clk) begin
    core_reset_station <= {SLICES{core_reset_next}};
    core_reset_regs <= core_reset_next;
    core_reset_node <= core_reset_next;
  end

  // Hold the top's datapath in reset until every slice has initialised its
  // table. The copies take the core reset's next value directly, so that
  // deq_valid and creq_valid fall on the 4th edge after core_rst_n falls.
  // enq_ready takes the next value too and falls on the 3rd.
  assign datapath_reset_next = core_reset_next | ~&slice_ready;

  always_ff @(posedge core_clk) begin
    datapath_reset_west <= datapath_reset_next;
    datapath_reset_source <= {SLICES{datapath_reset_next}};
    datapath_reset_arbiter <= datapath_reset_next;
    datapath_reset_shaper <= datapath_reset_next;
    datapath_reset_deq <= datapath_reset_next;
    datapath_reset_requests <= datapath_reset_next;
    datapath_reset_status <= datapath_reset_next;
  end

  // Register the ring reset once for each unit
  always_ff @(posedge ring_clk) begin
    ring_reset_ports <= ring_reset_next;
    ring_reset_node <= ring_reset_next;
    ring_reset_slice <= {SLICES{ring_reset_next}};
  end

  // West input
  voq_west_input u_west_input (
    .clk(core_clk),
    .reset(datapath_reset_west),
    .reset_next(datapath_reset_next),
    .test_enable(test_enable),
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
    .slice_enq_valid(enq_dispatch),
    .slice_enq_index(enq_dispatch_index),
    .slice_enq_length(enq_dispatch_length),
    .slice_enq_credit(enq_credit),
    .slice_fgrant_valid(fgrant_dispatch),
    .slice_fgrant_index(fgrant_dispatch_index),
    .slice_fgrant_bytes(fgrant_dispatch_bytes),
    .slice_lgrant_valid(lgrant_dispatch),
    .slice_lgrant_index(lgrant_dispatch_index),
    .slice_lgrant_bytes(lgrant_dispatch_bytes),
    .range_drops(range_drops),
    .grant_ignored(grant_ignored)
  );

  // Pack and unpack the station contents, with the core reset among the
  // payload so that the station's own reset does not clear it
  for (genvar k = 0; k < SLICES; k++) begin : g_pack
    assign inbound_control[k] = {
      enq_dispatch[k],
      fgrant_dispatch[k],
      lgrant_dispatch[k],
      fabric_credit[k],
      local_credit[k],
      local_credit_port[k],
      request_credit[k],
      shape_enable,
      over_rate_sent
    };
    assign inbound_data[k] = {
      core_reset_station[k],
      enq_dispatch_index,
      enq_dispatch_length,
      fgrant_dispatch_index,
      fgrant_dispatch_bytes,
      lgrant_dispatch_index,
      lgrant_dispatch_bytes
    };
    assign {
      to_slice_enq_valid[k],
      to_slice_fgrant_valid[k],
      to_slice_lgrant_valid[k],
      to_slice_fcredit[k],
      to_slice_lcredit[k],
      to_slice_lcredit_port[k],
      to_slice_creq_credit[k],
      to_slice_port_shaped[k],
      to_slice_port_over_rate[k]
    } = inbound_control_q[k];
    assign {
      to_slice_core_reset[k],
      to_slice_enq_index[k],
      to_slice_enq_length[k],
      to_slice_fgrant_index[k],
      to_slice_fgrant_bytes[k],
      to_slice_lgrant_index[k],
      to_slice_lgrant_bytes[k]
    } = inbound_data_q[k];

    assign outbound_control[k] = {
      from_slice_enq_credit[k],
      from_slice_foffer_valid[k],
      from_slice_loffer_valid[k],
      from_slice_creq_valid[k],
      from_slice_ready[k]
    };
    assign outbound_data[k] = {
      from_slice_foffer_index[k],
      from_slice_foffer_bytes[k],
      from_slice_loffer_index[k],
      from_slice_loffer_bytes[k],
      from_slice_loffer_port[k],
      from_slice_creq_index[k],
      from_slice_creq_state[k]
    };
    assign {
      enq_credit[k],
      foffer_valid[k],
      loffer_valid[k],
      request_valid[k],
      slice_ready[k]
    } = outbound_control_q[k];
    assign {
      foffer_index[k],
      foffer_bytes[k],
      loffer_index[k],
      loffer_bytes[k],
      loffer_port[k],
      request_index[k],
      request_state[k]
    } = outbound_data_q[k];
  end

  // Spine stations, one pair at each slice
  voq_spine_station #(
    .CONTROL_WIDTH(INBOUND_CONTROL_BITS),
    .DATA_WIDTH(INBOUND_DATA_BITS)
  ) u_inbound_sw (
    .clk(core_clk),
    .reset(core_reset_station[0]),
    .control_d(inbound_control[0]),
    .data_d(inbound_data[0]),
    .control_q(inbound_control_q[0]),
    .data_q(inbound_data_q[0])
  );

  voq_spine_station #(
    .CONTROL_WIDTH(OUTBOUND_CONTROL_BITS),
    .DATA_WIDTH(OUTBOUND_DATA_BITS)
  ) u_outbound_sw (
    .clk(core_clk),
    .reset(core_reset_station[0]),
    .control_d(outbound_control[0]),
    .data_d(outbound_data[0]),
    .control_q(outbound_control_q[0]),
    .data_q(outbound_data_q[0])
  );

  voq_spine_station #(
    .CONTROL_WIDTH(INBOUND_CONTROL_BITS),
    .DATA_WIDTH(INBOUND_DATA_BITS)
  ) u_inbound_se (
    .clk(core_clk),
    .reset(core_reset_station[1]),
    .control_d(inbound_control[1]),
    .data_d(inbound_data[1]),
    .control_q(inbound_control_q[1]),
    .data_q(inbound_data_q[1])
  );

  voq_spine_station #(
    .CONTROL_WIDTH(OUTBOUND_CONTROL_BITS),
    .DATA_WIDTH(OUTBOUND_DATA_BITS)
  ) u_outbound_se (
    .clk(core_clk),
    .reset(core_reset_station[1]),
    .control_d(outbound_control[1]),
    .data_d(outbound_data[1]),
    .control_q(outbound_control_q[1]),
    .data_q(outbound_data_q[1])
  );

  voq_spine_station #(
    .CONTROL_WIDTH(INBOUND_CONTROL_BITS),
    .DATA_WIDTH(INBOUND_DATA_BITS)
  ) u_inbound_nw (
    .clk(core_clk),
    .reset(core_reset_station[2]),
    .control_d(inbound_control[2]),
    .data_d(inbound_data[2]),
    .control_q(inbound_control_q[2]),
    .data_q(inbound_data_q[2])
  );

  voq_spine_station #(
    .CONTROL_WIDTH(OUTBOUND_CONTROL_BITS),
    .DATA_WIDTH(OUTBOUND_DATA_BITS)
  ) u_outbound_nw (
    .clk(core_clk),
    .reset(core_reset_station[2]),
    .control_d(outbound_control[2]),
    .data_d(outbound_data[2]),
    .control_q(outbound_control_q[2]),
    .data_q(outbound_data_q[2])
  );

  voq_spine_station #(
    .CONTROL_WIDTH(INBOUND_CONTROL_BITS),
    .DATA_WIDTH(INBOUND_DATA_BITS)
  ) u_inbound_ne (
    .clk(core_clk),
    .reset(core_reset_station[3]),
    .control_d(inbound_control[3]),
    .data_d(inbound_data[3]),
    .control_q(inbound_control_q[3]),
    .data_q(inbound_data_q[3])
  );

  voq_spine_station #(
    .CONTROL_WIDTH(OUTBOUND_CONTROL_BITS),
    .DATA_WIDTH(OUTBOUND_DATA_BITS)
  ) u_outbound_ne (
    .clk(core_clk),
    .reset(core_reset_station[3]),
    .control_d(outbound_control[3]),
    .data_d(outbound_data[3]),
    .control_q(outbound_control_q[3]),
    .data_q(outbound_data_q[3])
  );

  // Slices
  voq_slice u_slice_sw (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_reset(to_slice_core_reset[0]),
    .ring_reset(ring_reset_slice[0]),
    .enq_valid(to_slice_enq_valid[0]),
    .enq_index(to_slice_enq_index[0]),
    .enq_length(to_slice_enq_length[0]),
    .enq_credit(from_slice_enq_credit[0]),
    .fgrant_valid(to_slice_fgrant_valid[0]),
    .fgrant_index(to_slice_fgrant_index[0]),
    .fgrant_bytes(to_slice_fgrant_bytes[0]),
    .lgrant_valid(to_slice_lgrant_valid[0]),
    .lgrant_index(to_slice_lgrant_index[0]),
    .lgrant_bytes(to_slice_lgrant_bytes[0]),
    .foffer_valid(from_slice_foffer_valid[0]),
    .foffer_index(from_slice_foffer_index[0]),
    .foffer_bytes(from_slice_foffer_bytes[0]),
    .foffer_port(from_slice_foffer_port[0]),
    .loffer_valid(from_slice_loffer_valid[0]),
    .loffer_index(from_slice_loffer_index[0]),
    .loffer_bytes(from_slice_loffer_bytes[0]),
    .loffer_port(from_slice_loffer_port[0]),
    .fcredit(to_slice_fcredit[0]),
    .lcredit(to_slice_lcredit[0]),
    .lcredit_port(to_slice_lcredit_port[0]),
    .port_shaped(to_slice_port_shaped[0]),
    .port_over_rate(to_slice_port_over_rate[0]),
    .creq_valid(from_slice_creq_valid[0]),
    .creq_index(from_slice_creq_index[0]),
    .creq_state(from_slice_creq_state[0]),
    .creq_credit(to_slice_creq_credit[0]),
    .ready(from_slice_ready[0]),
    .ring_in_data(ring_data[0]),
    .ring_in_frame(ring_frame[0]),
    .ring_out_data(ring_data[1]),
    .ring_out_frame(ring_frame[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(slice_scan_out[0])
  );

  voq_slice u_slice_se (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_reset(to_slice_core_reset[1]),
    .ring_reset(ring_reset_slice[1]),
    .enq_valid(to_slice_enq_valid[1]),
    .enq_index(to_slice_enq_index[1]),
    .enq_length(to_slice_enq_length[1]),
    .enq_credit(from_slice_enq_credit[1]),
    .fgrant_valid(to_slice_fgrant_valid[1]),
    .fgrant_index(to_slice_fgrant_index[1]),
    .fgrant_bytes(to_slice_fgrant_bytes[1]),
    .lgrant_valid(to_slice_lgrant_valid[1]),
    .lgrant_index(to_slice_lgrant_index[1]),
    .lgrant_bytes(to_slice_lgrant_bytes[1]),
    .foffer_valid(from_slice_foffer_valid[1]),
    .foffer_index(from_slice_foffer_index[1]),
    .foffer_bytes(from_slice_foffer_bytes[1]),
    .foffer_port(from_slice_foffer_port[1]),
    .loffer_valid(from_slice_loffer_valid[1]),
    .loffer_index(from_slice_loffer_index[1]),
    .loffer_bytes(from_slice_loffer_bytes[1]),
    .loffer_port(from_slice_loffer_port[1]),
    .fcredit(to_slice_fcredit[1]),
    .lcredit(to_slice_lcredit[1]),
    .lcredit_port(to_slice_lcredit_port[1]),
    .port_shaped(to_slice_port_shaped[1]),
    .port_over_rate(to_slice_port_over_rate[1]),
    .creq_valid(from_slice_creq_valid[1]),
    .creq_index(from_slice_creq_index[1]),
    .creq_state(from_slice_creq_state[1]),
    .creq_credit(to_slice_creq_credit[1]),
    .ready(from_slice_ready[1]),
    .ring_in_data(ring_data[1]),
    .ring_in_frame(ring_frame[1]),
    .ring_out_data(ring_data[2]),
    .ring_out_frame(ring_frame[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(slice_scan_out[1])
  );

  voq_slice u_slice_nw (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_reset(to_slice_core_reset[2]),
    .ring_reset(ring_reset_slice[2]),
    .enq_valid(to_slice_enq_valid[2]),
    .enq_index(to_slice_enq_index[2]),
    .enq_length(to_slice_enq_length[2]),
    .enq_credit(from_slice_enq_credit[2]),
    .fgrant_valid(to_slice_fgrant_valid[2]),
    .fgrant_index(to_slice_fgrant_index[2]),
    .fgrant_bytes(to_slice_fgrant_bytes[2]),
    .lgrant_valid(to_slice_lgrant_valid[2]),
    .lgrant_index(to_slice_lgrant_index[2]),
    .lgrant_bytes(to_slice_lgrant_bytes[2]),
    .foffer_valid(from_slice_foffer_valid[2]),
    .foffer_index(from_slice_foffer_index[2]),
    .foffer_bytes(from_slice_foffer_bytes[2]),
    .foffer_port(from_slice_foffer_port[2]),
    .loffer_valid(from_slice_loffer_valid[2]),
    .loffer_index(from_slice_loffer_index[2]),
    .loffer_bytes(from_slice_loffer_bytes[2]),
    .loffer_port(from_slice_loffer_port[2]),
    .fcredit(to_slice_fcredit[2]),
    .lcredit(to_slice_lcredit[2]),
    .lcredit_port(to_slice_lcredit_port[2]),
    .port_shaped(to_slice_port_shaped[2]),
    .port_over_rate(to_slice_port_over_rate[2]),
    .creq_valid(from_slice_creq_valid[2]),
    .creq_index(from_slice_creq_index[2]),
    .creq_state(from_slice_creq_state[2]),
    .creq_credit(to_slice_creq_credit[2]),
    .ready(from_slice_ready[2]),
    .ring_in_data(ring_data[2]),
    .ring_in_frame(ring_frame[2]),
    .ring_out_data(ring_data[3]),
    .ring_out_frame(ring_frame[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(slice_scan_out[2])
  );

  voq_slice u_slice_ne (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_reset(to_slice_core_reset[3]),
    .ring_reset(ring_reset_slice[3]),
    .enq_valid(to_slice_enq_valid[3]),
    .enq_index(to_slice_enq_index[3]),
    .enq_length(to_slice_enq_length[3]),
    .enq_credit(from_slice_enq_credit[3]),
    .fgrant_valid(to_slice_fgrant_valid[3]),
    .fgrant_index(to_slice_fgrant_index[3]),
    .fgrant_bytes(to_slice_fgrant_bytes[3]),
    .lgrant_valid(to_slice_lgrant_valid[3]),
    .lgrant_index(to_slice_lgrant_index[3]),
    .lgrant_bytes(to_slice_lgrant_bytes[3]),
    .foffer_valid(from_slice_foffer_valid[3]),
    .foffer_index(from_slice_foffer_index[3]),
    .foffer_bytes(from_slice_foffer_bytes[3]),
    .foffer_port(from_slice_foffer_port[3]),
    .loffer_valid(from_slice_loffer_valid[3]),
    .loffer_index(from_slice_loffer_index[3]),
    .loffer_bytes(from_slice_loffer_bytes[3]),
    .loffer_port(from_slice_loffer_port[3]),
    .fcredit(to_slice_fcredit[3]),
    .lcredit(to_slice_lcredit[3]),
    .lcredit_port(to_slice_lcredit_port[3]),
    .port_shaped(to_slice_port_shaped[3]),
    .port_over_rate(to_slice_port_over_rate[3]),
    .creq_valid(from_slice_creq_valid[3]),
    .creq_index(from_slice_creq_index[3]),
    .creq_state(from_slice_creq_state[3]),
    .creq_credit(to_slice_creq_credit[3]),
    .ready(from_slice_ready[3]),
    .ring_in_data(ring_data[3]),
    .ring_in_frame(ring_frame[3]),
    .ring_out_data(ring_data[4]),
    .ring_out_frame(ring_frame[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(slice_scan_out[3])
  );

  // Source queues, one per slice and path
  for (genvar k = 0; k < SLICES; k++) begin : g_source
    logic [PORT_BITS-1:0] unused_port;
    logic [PORT_BITS-1:0] unused_credit_port;
    logic unused_exempt;

    voq_source_queue #(
      .LOCAL(1'b0)
    ) u_fabric (
      .clk(core_clk),
      .reset(datapath_reset_source[k]),
      .test_enable(test_enable),
      .in_valid(foffer_valid[k]),
      .in_index(foffer_index[k]),
      .in_bytes(foffer_bytes[k]),
      .in_port('0),
      .over_rate('0),
      .shape_enable('0),
      .pop(fabric_pick[k]),
      .out_valid(fabric_valid[k]),
      .out_index(fabric_index[k]),
      .out_bytes(fabric_bytes[k]),
      .out_port(unused_port),
      .out_exempt(unused_exempt),
      .credit(fabric_credit[k]),
      .credit_port(unused_credit_port)
    );

    voq_source_queue #(
      .LOCAL(1'b1)
    ) u_local (
      .clk(core_clk),
      .reset(datapath_reset_source[k]),
      .test_enable(test_enable),
      .in_valid(loffer_valid[k]),
      .in_index(loffer_index[k]),
      .in_bytes(loffer_bytes[k]),
      .in_port(loffer_port[k]),
      .over_rate(over_rate),
      .shape_enable(shape_enable),
      .pop(local_pick[k]),
      .out_valid(local_valid[k]),
      .out_index(local_index[k]),
      .out_bytes(local_bytes[k]),
      .out_port(local_port[k]),
      .out_exempt(local_exempt[k]),
      .credit(local_credit[k]),
      .credit_port(local_credit_port[k])
    );
  end

  // Merged pick
  voq_merged_arbiter u_arbiter (
    .clk(core_clk),
    .reset(datapath_reset_arbiter),
    .room(deq_room),
    .local_weight(local_weight),
    .fabric_weight(fabric_weight),
    .over_rate(over_rate),
    .fabric_valid(fabric_valid),
    .fabric_index(fabric_index),
    .fabric_bytes(fabric_bytes),
    .local_valid(local_valid),
    .local_index(local_index),
    .local_bytes(local_bytes),
    .local_port(local_port),
    .local_exempt(local_exempt),
    .fabric_pick(fabric_pick),
    .local_pick(local_pick),
    .pick_valid(pick_valid),
    .pick_path(pick_path),
    .pick_queue(pick_queue),
    .pick_bytes(pick_bytes),
    .pick_port(pick_port)
  );

  // Shaping buckets
  voq_shaper u_shaper (
    .clk(core_clk),
    .reset(datapath_reset_shaper),
    .shape_enable(shape_enable),
    .rate(rate),
    .burst(burst),
    .charge_valid(pick_valid & (pick_path == PATH_LOCAL)),
    .charge_port(pick_port),
    .charge_bytes(pick_bytes),
    .over_rate(over_rate),
    .over_rate_sent(over_rate_sent),
    .bucket(bucket)
  );

  // Dequeue command queue
  voq_out_queue #(
    .WIDTH(DEQ_BITS),
    .DEPTH(OUT_QUEUE_DEPTH)
  ) u_deq_queue (
    .clk(core_clk),
    .reset(datapath_reset_deq),
    .test_enable(test_enable),
    .in_valid(pick_valid),
    .in_data({pick_queue, pick_bytes, pick_path}),
    .room(deq_room),
    .count(unused_deq_count),
    .out_valid(deq_valid),
    .out_data({deq_queue, deq_bytes, deq_path}),
    .out_ready(deq_ready)
  );

  // Credit requests
  voq_request_merge u_request_merge (
    .clk(core_clk),
    .reset(datapath_reset_requests),
    .test_enable(test_enable),
    .slice_creq_valid(request_valid),
    .slice_creq_index(request_index),
    .slice_creq_state(request_state),
    .slice_creq_credit(request_credit),
    .room(creq_room),
    .merge_valid(merge_valid),
    .merge_queue(merge_queue),
    .merge_state(merge_state)
  );

  voq_out_queue #(
    .WIDTH(CREQ_BITS),
    .DEPTH(OUT_QUEUE_DEPTH)
  ) u_creq_queue (
    .clk(core_clk),
    .reset(datapath_reset_requests),
    .test_enable(test_enable),
    .in_valid(merge_valid),
    .in_data({merge_queue, merge_state}),
    .room(creq_room),
    .count(unused_creq_count),
    .out_valid(creq_valid),
    .out_data({creq_queue, creq_state}),
    .out_ready(creq_ready)
  );

  // Registers
  voq_core_regs u_regs (
    .clk(core_clk),
    .reset(core_reset_regs),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_error(reg_error),
    .reg_rdata(reg_rdata),
    .core_ready(~datapath_reset_status),
    .range_drops(range_drops),
    .grant_ignored(grant_ignored),
    .deq_sent(deq_valid & deq_ready),
    .creq_sent(creq_valid & creq_ready),
    .bucket(bucket),
    .local_weight(local_weight),
    .fabric_weight(fabric_weight),
    .shape_enable(shape_enable),
    .rate(rate),
    .burst(burst)
  );

  // Register ring: input stage, top node, four slices, output stage
  always_ff @(posedge ring_clk) begin
    if (ring_reset_ports) begin
      ring_in_data_q <= '0;
      ring_in_frame_q <= 1'b0;
    end else begin
      ring_in_data_q <= ring_in_data;
      ring_in_frame_q <= ring_in_frame;
    end
  end

  voq_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset_node),
    .core_clk(core_clk),
    .core_reset(core_reset_node),
    .ready(~datapath_reset_status),
    .ring_in_data(ring_in_data_q),
    .ring_in_frame(ring_in_frame_q),
    .ring_out_data(ring_data[0]),
    .ring_out_frame(ring_frame[0]),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_error(reg_error),
    .reg_rdata(reg_rdata)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_reset_ports) begin
      ring_out_data <= '0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data <= ring_data[SLICES];
      ring_out_frame <= ring_frame[SLICES];
    end
  end

  // Tie off the top's own chains, which are stitched in the layout database
  assign scan_out = {{TOP_CHAINS{1'b0}}, slice_scan_out};
  assign unused_scan_in = ^scan_in[SCAN_CHAINS-1:SLICES*SLICE_CHAINS];
  assign unused_foffer_port = ^from_slice_foffer_port;

endmodule
