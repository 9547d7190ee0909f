// Core registers

module voq_core_regs
  import voq_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic reg_valid,
  input  logic reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_wdata,
  output logic reg_done,
  output logic reg_error,
  output logic [31:0] reg_rdata,

  input  logic core_ready,
  input  logic [1:0] range_drops,
  input  logic grant_ignored,
  input  logic deq_sent,
  input  logic creq_sent,
  input  logic [PORTS-1:0][BUCKET_BITS-1:0] bucket,

  output logic [WEIGHT_BITS-1:0] local_weight,
  output logic [WEIGHT_BITS-1:0] fabric_weight,
  output logic [PORTS-1:0] shape_enable,
  output logic [PORTS-1:0][RATE_BITS-1:0] rate,
  output logic [PORTS-1:0][BURST_BITS-1:0] burst
);

  // Register map
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_ARB_WEIGHT = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_RANGE_DROPS = 16'h0003;
  localparam logic [15:0] ADDRESS_DEQ_COUNT = 16'h0004;
  localparam logic [15:0] ADDRESS_CREQ_COUNT = 16'h0005;
  localparam logic [15:0] ADDRESS_SHAPE_ENABLE = 16'h0006;
  localparam logic [11:0] PAGE_RATE = 12'h010;
  localparam logic [11:0] PAGE_BURST = 12'h011;
  localparam logic [11:0] PAGE_BUCKET = 12'h012;

  localparam logic [31:0] CORE_ID = 32'h564F_5102;
  localparam logic [WEIGHT_BITS-1:0] WEIGHT_RESET = WEIGHT_BITS'(1);
  localparam logic [RATE_BITS-1:0] RATE_RESET = RATE_BITS'(16'h0100);
  localparam logic [BURST_BITS-1:0] BURST_RESET = BURST_BITS'(24'h00_FFFF);
  localparam int DROP_BITS = 16;
  localparam int COUNT_BITS = 32;

  logic reg_valid_q;
  logic access;
  logic write;
  logic [PORT_BITS-1:0] port;
  logic [11:0] page;
  logic mapped;
  logic [31:0] read_data;
  logic weight_write;
  logic weight_refused;
  logic status_write;
  logic drops_clear;
  logic deq_clear;
  logic creq_clear;
  logic [2:0] status_sticky;
  logic [DROP_BITS-1:0] range_drop_count;
  logic [COUNT_BITS-1:0] deq_count;
  logic [COUNT_BITS-1:0] creq_count;
  logic deq_sent_q;
  logic creq_sent_q;
  logic [DROP_BITS:0] drops_sum;

  // Run an access once, on the rising edge of reg_valid
  always_ff @(posedge clk) begin
    if (reset) begin
      reg_valid_q <= 1'b0;
    end else begin
      reg_valid_q <= reg_valid;
    end
  end

  assign access = reg_valid & ~reg_valid_q;
  assign write = access & reg_write;
  assign port = reg_address[PORT_BITS-1:0];
  assign page = reg_address[15:4];

  // Decode and read
  always_comb begin
    mapped = 1'b1;
    read_data = '0;
    if (reg_address == ADDRESS_ID) begin
      read_data = CORE_ID;
    end else if (reg_address == ADDRESS_ARB_WEIGHT) begin
      read_data = 32'({fabric_weight, local_weight});
    end else if (reg_address == ADDRESS_STATUS) begin
      read_data = 32'({status_sticky, 7'b0, core_ready});
    end else if (reg_address == ADDRESS_RANGE_DROPS) begin
      read_data = 32'(range_drop_count);
    end else if (reg_address == ADDRESS_DEQ_COUNT) begin
      read_data = deq_count;
    end else if (reg_address == ADDRESS_CREQ_COUNT) begin
      read_data = creq_count;
    end else if (reg_address == ADDRESS_SHAPE_ENABLE) begin
      read_data = 32'(shape_enable);
    end else if (page == PAGE_RATE) begin
      read_data = 32'(rate[port]);
    end else if (page == PAGE_BURST) begin
      read_data = 32'(burst[port]);
    end else if (page == PAGE_BUCKET) begin
      read_data = 32'(bucket[port]);
    end else begin
      mapped = 1'b0;
    end
  end

  // Answer one cycle after the access. Writes to ID or BUCKET are ignored,
  // and only unmapped addresses are answered with an error.
  always_ff @(posedge clk) begin
    if (reset) begin
      reg_done <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_done <= access;
      reg_error <= access & ~mapped;
      if (access) begin
        reg_rdata <= reg_write ? reg_wdata : read_data;
      end
    end
  end

  // Arbiter weights, refusing a write with both weights 0
  assign weight_write = write & (reg_address == ADDRESS_ARB_WEIGHT);
  assign weight_refused = weight_write & (reg_wdata[7:0] == '0) & (reg_wdata[15:8] == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      local_weight <= WEIGHT_RESET;
      fabric_weight <= WEIGHT_RESET;
    end else if (weight_write & ~weight_refused) begin
      local_weight <= reg_wdata[7:0];
      fabric_weight <= reg_wdata[15:8];
    end
  end

  // Shaping registers
  always_ff @(posedge clk) begin
    if (reset) begin
      shape_enable <= '0;
    end else if (write & (reg_address == ADDRESS_SHAPE_ENABLE)) begin
      shape_enable <= reg_wdata[PORTS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (reset) begin
        rate[p] <= RATE_RESET;
        burst[p] <= BURST_RESET;
      end else begin
        if (write & (page == PAGE_RATE) & (port == PORT_BITS'(p))) begin
          rate[p] <= reg_wdata[RATE_BITS-1:0];
        end
        if (write & (page == PAGE_BURST) & (port == PORT_BITS'(p))) begin
          burst[p] <= reg_wdata[BURST_BITS-1:0];
        end
      end
    end
  end

  // Set sticky status bits. An event in the cycle of a clear sets the bit again.
  assign status_write = write & (reg_address == ADDRESS_STATUS);

  always_ff @(posedge clk) begin
    if (reset) begin
      status_sticky <= '0;
    end else begin
      status_sticky <= (status_sticky & ~(status_write ? reg_wdata[10:8] : 3'b0))
                     | {grant_ignored, weight_refused, range_drops != 2'd0};
    end
  end

  // Count events. Any write clears a counter, and an event in the same cycle
  // counts from zero.
  assign drops_clear = write & (reg_address == ADDRESS_RANGE_DROPS);
  assign deq_clear = write & (reg_address == ADDRESS_DEQ_COUNT);
  assign creq_clear = write & (reg_address == ADDRESS_CREQ_COUNT);
  assign drops_sum = (DROP_BITS + 1)'(drops_clear ? '0 : range_drop_count) + (DROP_BITS + 1)'(range_drops);

  always_ff @(posedge clk) begin
    if (reset) begin
      deq_sent_q <= 1'b0;
      creq_sent_q <= 1'b0;
      range_drop_count <= '0;
      deq_count <= '0;
      creq_count <= '0;
    end else begin
      deq_sent_q <= deq_sent;
      creq_sent_q <= creq_sent;
      range_drop_count <= drops_sum[DROP_BITS] ? '1 : drops_sum[DROP_BITS-1:0];
      deq_count <= (deq_clear ? '0 : deq_count) + COUNT_BITS'(deq_sent_q);
      creq_count <= (creq_clear ? '0 : creq_count) + COUNT_BITS'(creq_sent_q);
    end
  end

endmodule
