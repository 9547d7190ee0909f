// Slice registers

module voq_slice_regs
  import voq_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic ready,

  // Register access
  input  logic reg_valid,
  input  logic reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_wdata,
  output logic reg_done,
  output logic reg_error,
  output logic [31:0] reg_rdata,

  // Settings
  output logic [BYTES_BITS-1:0] quantum [2],
  output logic [QUEUED_BITS-1:0] threshold1,
  output logic [QUEUED_BITS-1:0] threshold2,
  output logic [QUEUED_BITS:0] threshold1_quantum [2],
  output logic [QUEUED_BITS:0] threshold2_quantum [2],

  // Table access
  output logic table_valid,
  output logic [INDEX_BITS-1:0] table_index,
  output logic table_write,
  output entry_t table_data,
  input  logic table_issue,
  input  logic table_done,
  input  entry_t table_entry,
  input  logic table_uncorrectable,
  output logic fill_start,
  output logic fill_port_index,
  input  logic [BANKS-1:0] fill_done,

  // Error injection
  output logic inject_armed,
  output logic [WORD_BITS-1:0] inject_mask,
  input  logic inject_used,

  // Events to count
  input  logic [BANKS-1:0] corrected,
  input  logic [GRANT_COUNT_BITS-1:0] uncorrectable [BANKS],
  input  logic [INDEX_BITS-1:0] uncorrectable_index [BANKS],
  input  logic [GRANT_COUNT_BITS-1:0] dropped [BANKS],
  input  logic [BANKS-1:0] credit_saturated,
  input  logic [BANKS-1:0] queued_saturated,
  input  logic [1:0] grant_dropped,
  input  logic [1:0] merge_saturated
);

  localparam logic [31:0] SLICE_ID = 32'h564F_5301;
  localparam logic [15:0] QUANTUM_RESET = 16'h0800;
  localparam logic [QUEUED_BITS-1:0] THRESHOLD1_RESET = 24'h00_1000;
  localparam logic [QUEUED_BITS-1:0] THRESHOLD2_RESET = 24'h01_0000;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0001;
  localparam logic [15:0] ADDRESS_QUANTUM_F = 16'h0002;
  localparam logic [15:0] ADDRESS_QUANTUM_L = 16'h0003;
  localparam logic [15:0] ADDRESS_THRESH1 = 16'h0004;
  localparam logic [15:0] ADDRESS_THRESH2 = 16'h0005;
  localparam logic [15:0] ADDRESS_SBE_COUNT = 16'h0006;
  localparam logic [15:0] ADDRESS_DBE_COUNT = 16'h0007;
  localparam logic [15:0] ADDRESS_DBE_QUEUE = 16'h0008;
  localparam logic [15:0] ADDRESS_DROP_COUNT = 16'h0009;
  localparam logic [15:0] ADDRESS_GDROP_COUNT = 16'h000A;
  localparam logic [15:0] ADDRESS_SAT_COUNT = 16'h000B;
  localparam logic [15:0] ADDRESS_INJECT_LO = 16'h0010;
  localparam logic [15:0] ADDRESS_INJECT_HI = 16'h0011;
  localparam logic [15:0] ADDRESS_INJECT_ARM = 16'h0012;
  localparam logic [15:0] ADDRESS_TBL_CMD = 16'h0020;
  localparam logic [15:0] ADDRESS_TBL_CREDIT = 16'h0021;
  localparam logic [15:0] ADDRESS_TBL_QUEUED = 16'h0022;
  localparam logic [15:0] ADDRESS_TBL_CONTROL = 16'h0023;
  localparam logic [15:0] ADDRESS_TBL_FILL = 16'h0024;

  localparam int STATUS_FABRIC_GRANT_DROPPED = 8;
  localparam int STATUS_LOCAL_GRANT_DROPPED = 9;
  localparam int STATUS_CREDIT_SATURATED = 10;
  localparam int STATUS_QUEUED_SATURATED = 11;
  localparam int STATUS_CORRECTED = 12;
  localparam int STATUS_UNCORRECTABLE = 13;
  localparam int STATUS_QUANTUM_REFUSED = 14;
  localparam int STATUS_EVENT_DROPPED = 15;
  localparam int STATUS_MERGE_SATURATED = 16;

  logic write_access;
  logic read_access;
  logic [16:8] status_flags;
  logic [15:0] sbe_count;
  logic [15:0] dbe_count;
  logic dbe_queue_valid;
  logic [INDEX_BITS-1:0] dbe_queue;
  logic [15:0] drop_count;
  logic [15:0] gdrop_count;
  logic [15:0] sat_count;
  logic table_busy;
  logic table_uncorrectable_seen;
  logic [BYTES_BITS-1:0] quantum_next [2];
  logic [QUEUED_BITS-1:0] threshold1_next;
  logic [QUEUED_BITS-1:0] threshold2_next;
  logic quantum_refused;

  assign write_access = reg_valid & reg_write;
  assign read_access = reg_valid & ~reg_write;

  // Settings, refusing a zero quantum
  always_comb begin
    quantum_next = quantum;
    threshold1_next = threshold1;
    threshold2_next = threshold2;
    quantum_refused = 1'b0;
    if (write_access) begin
      case (reg_address)
        ADDRESS_QUANTUM_F: begin
          if (reg_wdata[15:0] == '0) begin
            quantum_refused = 1'b1;
          end else begin
            quantum_next[0] = reg_wdata[15:0];
          end
        end
        ADDRESS_QUANTUM_L: begin
          if (reg_wdata[15:0] == '0) begin
            quantum_refused = 1'b1;
          end else begin
            quantum_next[1] = reg_wdata[15:0];
          end
        end
        ADDRESS_THRESH1: threshold1_next = reg_wdata[QUEUED_BITS-1:0];
        ADDRESS_THRESH2: threshold2_next = reg_wdata[QUEUED_BITS-1:0];
        default: ;
      endcase
    end
  end

  // Keep the thresholds offset by each quantum in step with the settings
  always_ff @(posedge clk) begin
    if (reset) begin
      quantum[0] <= QUANTUM_RESET;
      quantum[1] <= QUANTUM_RESET;
      threshold1 <= THRESHOLD1_RESET;
      threshold2 <= THRESHOLD2_RESET;
      for (int p = 0; p < 2; p++) begin
        threshold1_quantum[p] <= {1'b0, THRESHOLD1_RESET} + (QUEUED_BITS+1)'(QUANTUM_RESET);
        threshold2_quantum[p] <= {1'b0, THRESHOLD2_RESET} + (QUEUED_BITS+1)'(QUANTUM_RESET);
      end
    end else begin
      quantum <= quantum_next;
      threshold1 <= threshold1_next;
      threshold2 <= threshold2_next;
      for (int p = 0; p < 2; p++) begin
        threshold1_quantum[p] <= {1'b0, threshold1_next} + (QUEUED_BITS+1)'(quantum_next[p]);
        threshold2_quantum[p] <= {1'b0, threshold2_next} + (QUEUED_BITS+1)'(quantum_next[p]);
      end
    end
  end

  // Saturating event counters
  localparam int EVENTS_BITS = GRANT_COUNT_BITS + $clog2(BANKS);

  function automatic logic [15:0] count_up(input logic [15:0] count, input logic [EVENTS_BITS-1:0] events);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(events);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // Add the events of every bank, a merged grant entry counting each grant
  logic [BANKS-1:0] uncorrectable_seen;
  logic [BANKS-1:0] dropped_seen;
  logic [EVENTS_BITS-1:0] uncorrectable_events;
  logic [EVENTS_BITS-1:0] dropped_events;

  always_comb begin
    uncorrectable_events = '0;
    dropped_events = '0;
    for (int b = 0; b < BANKS; b++) begin
      uncorrectable_seen[b] = uncorrectable[b] != '0;
      dropped_seen[b] = dropped[b] != '0;
      uncorrectable_events = uncorrectable_events + EVENTS_BITS'(uncorrectable[b]);
      dropped_events = dropped_events + EVENTS_BITS'(dropped[b]);
    end
  end

  logic clear_sbe;
  logic clear_dbe;
  logic clear_dbe_queue;
  logic clear_drop;
  logic clear_gdrop;
  logic clear_sat;

  assign clear_sbe = write_access & (reg_address == ADDRESS_SBE_COUNT);
  assign clear_dbe = write_access & (reg_address == ADDRESS_DBE_COUNT);
  assign clear_dbe_queue = write_access & (reg_address == ADDRESS_DBE_QUEUE);
  assign clear_drop = write_access & (reg_address == ADDRESS_DROP_COUNT);
  assign clear_gdrop = write_access & (reg_address == ADDRESS_GDROP_COUNT);
  assign clear_sat = write_access & (reg_address == ADDRESS_SAT_COUNT);

  always_ff @(posedge clk) begin
    if (reset || clear_sbe) begin
      sbe_count <= '0;
    end else begin
      sbe_count <= count_up(sbe_count, EVENTS_BITS'($countones(corrected)));
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear_dbe) begin
      dbe_count <= '0;
    end else begin
      dbe_count <= count_up(dbe_count, uncorrectable_events);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear_drop) begin
      drop_count <= '0;
    end else begin
      drop_count <= count_up(drop_count, dropped_events);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear_gdrop) begin
      gdrop_count <= '0;
    end else begin
      gdrop_count <= count_up(gdrop_count, EVENTS_BITS'($countones(grant_dropped)));
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear_sat) begin
      sat_count <= '0;
    end else begin
      sat_count <= count_up(sat_count, EVENTS_BITS'($countones(credit_saturated) + $countones(queued_saturated)));
    end
  end

  // Record the first uncorrectable entry, lowest bank first
  always_ff @(posedge clk) begin
    if (reset || clear_dbe_queue) begin
      dbe_queue_valid <= 1'b0;
      dbe_queue <= '0;
    end else if (!dbe_queue_valid && uncorrectable_seen != '0) begin
      dbe_queue_valid <= 1'b1;
      for (int b = BANKS - 1; b >= 0; b--) begin
        if (uncorrectable_seen[b]) begin
          dbe_queue <= uncorrectable_index[b];
        end
      end
    end
  end

  // Sticky status flags
  logic [16:8] status_events;
  logic [16:8] status_clear;

  always_comb begin
    status_events = '0;
    status_events[STATUS_FABRIC_GRANT_DROPPED] = grant_dropped[0];
    status_events[STATUS_LOCAL_GRANT_DROPPED] = grant_dropped[1];
    status_events[STATUS_CREDIT_SATURATED] = |credit_saturated;
    status_events[STATUS_QUEUED_SATURATED] = |queued_saturated;
    status_events[STATUS_CORRECTED] = |corrected;
    status_events[STATUS_UNCORRECTABLE] = |uncorrectable_seen;
    status_events[STATUS_QUANTUM_REFUSED] = quantum_refused;
    status_events[STATUS_EVENT_DROPPED] = |dropped_seen;
    status_events[STATUS_MERGE_SATURATED] = |merge_saturated;
    status_clear = (write_access && reg_address == ADDRESS_STATUS) ? reg_wdata[16:8] : '0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      status_flags <= '0;
    end else begin
      status_flags <= (status_flags & ~status_clear) | status_events;
    end
  end

  // Error injection
  always_ff @(posedge clk) begin
    if (reset) begin
      inject_mask <= '0;
      inject_armed <= 1'b0;
    end else begin
      if (write_access && reg_address == ADDRESS_INJECT_LO) begin
        inject_mask[31:0] <= reg_wdata;
      end
      if (write_access && reg_address == ADDRESS_INJECT_HI) begin
        inject_mask[63:32] <= reg_wdata;
      end
      if (write_access && reg_address == ADDRESS_INJECT_ARM) begin
        inject_armed <= reg_wdata[0];
      end else if (inject_used) begin
        inject_armed <= 1'b0;
      end
    end
  end

  // Table access registers
  logic table_command;
  logic table_in_range;
  logic fill_command;
  logic [BANKS-1:0] fill_waiting;
  logic fill_finished;
  logic table_idle;

  assign table_command = write_access & (reg_address == ADDRESS_TBL_CMD);
  assign table_in_range = index_in_range(reg_wdata[INDEX_BITS-1:0]);
  assign fill_command = write_access & (reg_address == ADDRESS_TBL_FILL) & reg_wdata[0];
  assign fill_finished = (fill_waiting != '0) & ((fill_waiting & ~fill_done) == '0);
  assign table_idle = ~table_busy & (fill_waiting == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      table_data <= '0;
      table_uncorrectable_seen <= 1'b0;
    end else if (table_done && !table_write) begin
      table_data <= table_entry;
      table_uncorrectable_seen <= table_uncorrectable;
    end else if (write_access) begin
      case (reg_address)
        ADDRESS_TBL_CREDIT: table_data.credit <= reg_wdata[CREDIT_BITS-1:0];
        ADDRESS_TBL_QUEUED: table_data.queued <= reg_wdata[QUEUED_BITS-1:0];
        ADDRESS_TBL_CONTROL: begin
          table_data.enabled <= reg_wdata[0];
          table_data.path <= reg_wdata[1];
          table_data.port <= reg_wdata[5:2];
          table_data.req_state <= reg_wdata[7:6];
        end
        default: ;
      endcase
    end
  end

  // Hold a table access until its bank has written it
  always_ff @(posedge clk) begin
    if (reset) begin
      table_valid <= 1'b0;
      table_busy <= 1'b0;
      table_index <= '0;
      table_write <= 1'b0;
    end else if (table_command && table_in_range && table_idle) begin
      table_valid <= 1'b1;
      table_busy <= 1'b1;
      table_index <= reg_wdata[INDEX_BITS-1:0];
      table_write <= reg_wdata[9];
    end else begin
      if (table_issue) begin
        table_valid <= 1'b0;
      end
      if (table_done) begin
        table_busy <= 1'b0;
      end
    end
  end

  // Start a fill in every bank and wait for the last row of each
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_start <= 1'b0;
      fill_port_index <= 1'b0;
      fill_waiting <= '0;
    end else begin
      fill_start <= 1'b0;
      if (fill_command && table_idle) begin
        fill_start <= 1'b1;
        fill_port_index <= reg_wdata[1];
        fill_waiting <= '1;
      end else begin
        fill_waiting <= fill_waiting & ~fill_done;
      end
    end
  end

  // Read data
  logic [31:0] read_data;
  logic mapped;

  always_comb begin
    read_data = '0;
    mapped = 1'b1;
    case (reg_address)
      ADDRESS_ID: read_data = SLICE_ID;
      ADDRESS_STATUS: read_data = {15'b0, status_flags, 7'b0, ready};
      ADDRESS_QUANTUM_F: read_data = 32'(quantum[0]);
      ADDRESS_QUANTUM_L: read_data = 32'(quantum[1]);
      ADDRESS_THRESH1: read_data = 32'(threshold1);
      ADDRESS_THRESH2: read_data = 32'(threshold2);
      ADDRESS_SBE_COUNT: read_data = 32'(sbe_count);
      ADDRESS_DBE_COUNT: read_data = 32'(dbe_count);
      ADDRESS_DBE_QUEUE: read_data = {dbe_queue_valid, 22'b0, dbe_queue};
      ADDRESS_DROP_COUNT: read_data = 32'(drop_count);
      ADDRESS_GDROP_COUNT: read_data = 32'(gdrop_count);
      ADDRESS_SAT_COUNT: read_data = 32'(sat_count);
      ADDRESS_INJECT_LO: read_data = inject_mask[31:0];
      ADDRESS_INJECT_HI: read_data = inject_mask[63:32];
      ADDRESS_INJECT_ARM: read_data = 32'(inject_armed);
      ADDRESS_TBL_CMD: read_data = '0;
      ADDRESS_TBL_CREDIT: read_data = 32'(unsigned'(table_data.credit));
      ADDRESS_TBL_QUEUED: read_data = 32'(table_data.queued);
      ADDRESS_TBL_CONTROL: read_data = {23'b0, table_uncorrectable_seen, table_data.req_state, table_data.port, table_data.path, table_data.enabled};
      ADDRESS_TBL_FILL: read_data = '0;
      default: mapped = 1'b0;
    endcase
  end

  // Answer the access
  // A table command answers once its bank has passed S4, and a fill once
  // every bank has passed S4 with its last row. Every other access answers in
  // the next cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      reg_done <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_done <= 1'b0;
      reg_error <= 1'b0;
      if (table_busy && table_done) begin
        reg_done <= 1'b1;
        reg_rdata <= '0;
      end else if (fill_finished) begin
        reg_done <= 1'b1;
        reg_rdata <= '0;
      end else if (table_command && table_in_range && table_idle) begin
        reg_done <= 1'b0;
      end else if (fill_command && table_idle) begin
        reg_done <= 1'b0;
      end else if (reg_valid) begin
        reg_done <= 1'b1;
        reg_error <= ~mapped | (table_command & ~table_in_range) | ((table_command | fill_command) & ~table_idle);
        reg_rdata <= read_access ? read_data : '0;
      end
    end
  end

endmodule
