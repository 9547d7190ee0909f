// Register ring node

module voq_ring_node
  import voq_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_reset,
  input  logic core_clk,
  input  logic core_reset,
  input  logic ready,

  input  logic [7:0] ring_in_data,
  input  logic ring_in_frame,
  output logic [7:0] ring_out_data,
  output logic ring_out_frame,

  output logic reg_valid,
  output logic reg_write,
  output logic [15:0] reg_address,
  output logic [31:0] reg_wdata,
  input  logic reg_done,
  input  logic reg_error,
  input  logic [31:0] reg_rdata
);

  localparam int SYNC_STAGES = 2;
  localparam int BODY_BYTES = RING_PACKET_BYTES - 1;
  localparam int BODY_BITS = 8 * BODY_BYTES;

  // Domain-crossing signals
  logic request;
  logic ring_ready;
  logic [1:0] packet_op;
  logic [BODY_BITS-1:0] packet_body;
  logic acknowledge;
  logic core_ready;
  logic reply_error;
  logic [31:0] reply_data;

  // ==== Ring side ====

  typedef enum logic [2:0] {
    RING_IDLE,
    RING_CAPTURE,
    RING_REQUEST,
    RING_RESPOND,
    RING_SEND
  } ring_state_t;

  typedef enum logic [1:0] {
    PASS_FORWARD,
    PASS_TAKE,
    PASS_DROP
  } pass_t;

  ring_state_t ring_state;
  pass_t incoming_pass;
  pass_t pass_now;
  logic frame_previous;
  logic packet_start;
  logic [1:0] in_op;
  logic [1:0] in_status;
  logic [3:0] in_hop;
  logic [7:0] start_byte;
  logic sending;
  logic [7:0] send_byte;
  logic [2:0] byte_count;
  logic overlong;
  logic [1:0] response_status;
  logic [1:0] ring_confirm;
  logic [1:0] from_core;
  logic acknowledge_sync;
  logic core_ready_sync;
  logic [SYNC_STAGES-1:0] ring_settle;
  logic ring_settled;
  logic core_not_ready;
  logic not_ready_seen;

  voq_sync #(.WIDTH(2), .STAGES(SYNC_STAGES)) u_sync_to_ring (
    .clk(ring_clk),
    .reset(ring_reset),
    .d({acknowledge, core_ready}),
    .q(from_core)
  );

  assign acknowledge_sync = from_core[1];
  assign core_ready_sync = from_core[0];

  // Ignore the synchronised ready for two cycles after a ring reset, so that a
  // cleared synchroniser does not fail the first access
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_settle <= '0;
    end else begin
      ring_settle <= {ring_settle[SYNC_STAGES-2:0], 1'b1};
    end
  end

  assign ring_settled = ring_settle[SYNC_STAGES-1];
  assign core_not_ready = ring_settled & ~core_ready_sync;

  // Decode the first byte of a packet
  assign packet_start = ring_in_frame & ~frame_previous;
  assign in_op = ring_in_data[7:6];
  assign in_status = ring_in_data[5:4];
  assign in_hop = ring_in_data[3:0];
  assign sending = (ring_state == RING_SEND) | ((ring_state == RING_RESPOND) & ~ring_in_frame);

  // Choose what happens to the incoming packet
  always_comb begin
    start_byte = ring_in_data;
    if (sending) begin
      pass_now = PASS_DROP;
    end else if (in_status == RING_STATUS_NONE && in_hop == 4'd0 && ring_state == RING_IDLE) begin
      pass_now = PASS_TAKE;
    end else begin
      pass_now = PASS_FORWARD;
      if (in_status == RING_STATUS_NONE && in_hop != 4'd0) begin
        start_byte = {in_op, in_status, in_hop - 4'd1};
      end else if (in_status == RING_STATUS_NONE) begin
        // Mark a packet for this node as failed while an access is open, because
        // the next node would otherwise take it with hop 0.
        start_byte = {in_op, RING_STATUS_ERROR, in_hop};
      end
    end
    if (!packet_start) begin
      pass_now = incoming_pass;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      frame_previous <= 1'b0;
      incoming_pass <= PASS_FORWARD;
    end else begin
      frame_previous <= ring_in_frame;
      if (packet_start) begin
        incoming_pass <= pass_now;
      end
    end
  end

  // Select the outgoing response byte
  always_comb begin
    if (ring_state == RING_RESPOND) begin
      send_byte = {packet_op, response_status, 4'd0};
    end else begin
      send_byte = packet_body[BODY_BITS-1 -: 8];
    end
  end

  // Register the ring output
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_frame <= 1'b0;
      ring_out_data <= '0;
    end else if (sending) begin
      ring_out_frame <= 1'b1;
      ring_out_data <= send_byte;
    end else if (ring_in_frame && pass_now == PASS_FORWARD) begin
      ring_out_frame <= 1'b1;
      ring_out_data <= packet_start ? start_byte : ring_in_data;
    end else begin
      ring_out_frame <= 1'b0;
      ring_out_data <= '0;
    end
  end

  // Capture, cross and answer an access
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_state <= RING_IDLE;
      ring_ready <= 1'b0;
      request <= 1'b0;
      packet_op <= '0;
      packet_body <= '0;
      byte_count <= '0;
      overlong <= 1'b0;
      response_status <= RING_STATUS_NONE;
      ring_confirm <= '0;
      not_ready_seen <= 1'b0;
    end else begin
      ring_ready <= 1'b1;
      case (ring_state)
        RING_IDLE: begin
          if (packet_start && pass_now == PASS_TAKE) begin
            packet_op <= in_op;
            byte_count <= 3'd1;
            overlong <= 1'b0;
            not_ready_seen <= core_not_ready;
            ring_state <= RING_CAPTURE;
          end
        end

        RING_CAPTURE: begin
          if (core_not_ready) begin
            not_ready_seen <= 1'b1;
          end
          if (ring_in_frame) begin
            if (byte_count == 3'(RING_PACKET_BYTES)) begin
              overlong <= 1'b1;
            end else begin
              packet_body <= {packet_body[BODY_BITS-9:0], ring_in_data};
              byte_count <= byte_count + 3'd1;
            end
          end else if (byte_count != 3'(RING_PACKET_BYTES) || overlong
                       || (packet_op != RING_OP_READ && packet_op != RING_OP_WRITE)) begin
            response_status <= RING_STATUS_ERROR;
            packet_body[31:0] <= '0;
            ring_state <= RING_RESPOND;
          end else begin
            ring_state <= RING_REQUEST;
          end
        end

        RING_REQUEST: begin
          // Fail the access when the core domain has been seen not ready since
          // its first byte, or when its reply is withdrawn. A core reset keeps
          // the core domain not ready through the initialisation, so an access
          // that meets a short reset never runs after it.
          if (not_ready_seen || !core_ready_sync
              || (request && ring_confirm != '0 && !acknowledge_sync)) begin
            request <= 1'b0;
            response_status <= RING_STATUS_ERROR;
            packet_body[31:0] <= '0;
            ring_state <= RING_RESPOND;
          end else if (!request) begin
            // Raise a new request only once the previous acknowledge has fallen
            if (!acknowledge_sync) begin
              request <= 1'b1;
              ring_confirm <= '0;
            end
          end else if (acknowledge_sync) begin
            if (ring_confirm == '0) begin
              response_status <= reply_error ? RING_STATUS_ERROR : RING_STATUS_OK;
              if (reply_error) begin
                packet_body[31:0] <= '0;
              end else if (packet_op == RING_OP_READ) begin
                packet_body[31:0] <= reply_data;
              end
            end
            // Hold the request until the acknowledge has been seen for three
            // more cycles, so a core reset during the capture above is never
            // missed, even when the first synchroniser stage resolves to the
            // old acknowledge on the edge after the reset.
            if (ring_confirm == 2'(SYNC_STAGES + 1)) begin
              request <= 1'b0;
              ring_state <= RING_RESPOND;
            end else begin
              ring_confirm <= ring_confirm + 2'd1;
            end
          end
        end

        RING_RESPOND: begin
          if (!ring_in_frame) begin
            byte_count <= 3'd1;
            ring_state <= RING_SEND;
          end
        end

        RING_SEND: begin
          packet_body <= packet_body << 8;
          if (byte_count == 3'(BODY_BYTES)) begin
            ring_state <= RING_IDLE;
          end else begin
            byte_count <= byte_count + 3'd1;
          end
        end

        default: begin
          ring_state <= RING_IDLE;
        end
      endcase
    end
  end

  // ==== Core side ====

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_CONFIRM,
    CORE_RUN,
    CORE_ACKNOWLEDGE
  } core_state_t;

  core_state_t core_state;
  logic [1:0] from_ring;
  logic request_sync;
  logic ring_ready_sync;
  logic [SYNC_STAGES-1:0] settle;
  logic settled;
  logic seen_low;
  logic [1:0] core_confirm;
  logic ring_present;

  voq_sync #(.WIDTH(2), .STAGES(SYNC_STAGES)) u_sync_to_core (
    .clk(core_clk),
    .reset(core_reset),
    .d({request, ring_ready}),
    .q(from_ring)
  );

  assign request_sync = from_ring[1];
  assign ring_ready_sync = from_ring[0];
  assign ring_present = request_sync & ring_ready_sync;

  // Wait until the synchronisers hold real samples after a core reset
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      settle <= '0;
    end else begin
      settle <= {settle[SYNC_STAGES-2:0], 1'b1};
    end
  end

  assign settled = settle[SYNC_STAGES-1];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_ready <= 1'b0;
      core_state <= CORE_IDLE;
      seen_low <= 1'b0;
      core_confirm <= '0;
      reg_valid <= 1'b0;
      reg_write <= 1'b0;
      reg_address <= '0;
      reg_wdata <= '0;
      acknowledge <= 1'b0;
      reply_error <= 1'b0;
      reply_data <= '0;
    end else begin
      reg_valid <= 1'b0;

      // Hold the core domain not ready until its level has initialised. Only
      // the reset clears it, so it falls together with the acknowledge.
      if (ready) begin
        core_ready <= 1'b1;
      end

      // Note every low request, so that a stale or abandoned one is never taken
      if (settled && !request_sync) begin
        seen_low <= 1'b1;
      end

      case (core_state)
        CORE_IDLE: begin
          if (core_ready && settled && seen_low && ring_present) begin
            reg_write <= packet_op[1];
            reg_address <= packet_body[BODY_BITS-1 -: 16];
            reg_wdata <= packet_body[31:0];
            seen_low <= 1'b0;
            core_confirm <= '0;
            core_state <= CORE_CONFIRM;
          end
        end

        // Run the access only once the request has stayed up for three edges
        // past the capture, because a ring reset clears the held address and
        // data with it and the first stage can take the old request once more.
        CORE_CONFIRM: begin
          if (!ring_present) begin
            core_state <= CORE_IDLE;
          end else if (core_confirm == 2'(SYNC_STAGES + 1)) begin
            reg_valid <= 1'b1;
            core_state <= CORE_RUN;
          end else begin
            core_confirm <= core_confirm + 2'd1;
          end
        end

        CORE_RUN: begin
          if (reg_done) begin
            if (seen_low || !ring_present) begin
              core_state <= CORE_IDLE;
            end else begin
              reply_error <= reg_error;
              reply_data <= reg_rdata;
              acknowledge <= 1'b1;
              core_state <= CORE_ACKNOWLEDGE;
            end
          end
        end

        CORE_ACKNOWLEDGE: begin
          if (!ring_present) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end

        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

endmodule
