// Port shaping buckets

module voq_shaper
  import voq_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic [PORTS-1:0] shape_enable,
  input  logic [PORTS-1:0][RATE_BITS-1:0] rate,
  input  logic [PORTS-1:0][BURST_BITS-1:0] burst,
  input  logic charge_valid,
  input  logic [PORT_BITS-1:0] charge_port,
  input  logic [BYTES_BITS-1:0] charge_bytes,
  output logic [PORTS-1:0] over_rate,
  output logic [PORTS-1:0] over_rate_sent,
  output logic [PORTS-1:0][BUCKET_BITS-1:0] bucket
);

  localparam int SUM_BITS = BUCKET_BITS + 1;
  localparam int WHOLE_BITS = BUCKET_BITS - 1 - BUCKET_FRACTION_BITS;
  localparam logic signed [BUCKET_BITS-1:0] BUCKET_MAX = {1'b0, {WHOLE_BITS{1'b1}}, {BUCKET_FRACTION_BITS{1'b0}}};
  localparam logic signed [BUCKET_BITS-1:0] BUCKET_MIN = {1'b1, {(BUCKET_BITS-1){1'b0}}};

  logic charge_pending;
  logic [PORT_BITS-1:0] pending_port;
  logic [BYTES_BITS-1:0] pending_bytes;
  logic [PORTS-1:0][BUCKET_BITS-1:0] limit;
  logic [PORTS-1:0][BUCKET_BITS-1:0] next_bucket;

  // Register the pick's charge so that the bucket update starts from flops
  always_ff @(posedge clk) begin
    if (reset) begin
      charge_pending <= 1'b0;
      pending_port <= '0;
      pending_bytes <= '0;
    end else begin
      charge_pending <= charge_valid;
      pending_port <= charge_port;
      pending_bytes <= charge_bytes;
    end
  end

  // Limit each bucket to its burst, clipped to the bucket range
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      if (burst[p][BURST_BITS-1:WHOLE_BITS] != '0) begin
        limit[p] = BUCKET_MAX;
      end else begin
        limit[p] = {1'b0, burst[p][WHOLE_BITS-1:0], {BUCKET_FRACTION_BITS{1'b0}}};
      end
    end
  end

  // Refill by the rate and take the charge of a shaped port
  // Offers exempted at the start of shaping are charged at any bucket level,
  // so the bucket is clamped at the bottom of its range too, to avoid a wrap
  // after many starts at a rate of 0.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic signed [SUM_BITS-1:0] sum;
      logic signed [SUM_BITS-1:0] charge;
      if (charge_pending && pending_port == PORT_BITS'(p) && shape_enable[p]) begin
        charge = SUM_BITS'({pending_bytes, {BUCKET_FRACTION_BITS{1'b0}}});
      end else begin
        charge = '0;
      end
      sum = SUM_BITS'(signed'(bucket[p])) + SUM_BITS'(rate[p]) - charge;
      if (sum > SUM_BITS'(signed'(limit[p]))) begin
        next_bucket[p] = limit[p];
      end else if (sum < SUM_BITS'(signed'(BUCKET_MIN))) begin
        next_bucket[p] = BUCKET_MIN;
      end else begin
        next_bucket[p] = sum[BUCKET_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bucket <= limit;
    end else begin
      bucket <= next_bucket;
    end
  end

  // Flag shaped ports with a negative bucket
  // Also flag the port picked last cycle when its charge, which reaches the
  // bucket only at the end of this cycle, exceeds the bucket. The charge is
  // in whole bytes, so the compare drops the fraction bits.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic charge_short;
      charge_short = charge_pending & (pending_port == PORT_BITS'(p))
                   & (bucket[p][BUCKET_BITS-2:BUCKET_FRACTION_BITS+BYTES_BITS] == '0)
                   & (bucket[p][BUCKET_FRACTION_BITS +: BYTES_BITS] < pending_bytes);
      over_rate[p] = shape_enable[p] & (bucket[p][BUCKET_BITS-1] | charge_short);
    end
  end

  // Send the over-rate flags to the slices from a register
  always_ff @(posedge clk) begin
    if (reset) begin
      over_rate_sent <= '0;
    end else begin
      over_rate_sent <= over_rate;
    end
  end

endmodule
