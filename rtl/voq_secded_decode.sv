// SEC-DED decoder

module voq_secded_decode
  import voq_pkg::*;
(
  input  logic [WORD_BITS-1:0] word,
  output logic [DATA_BITS-1:0] data,
  output logic corrected,
  output logic uncorrectable
);

  logic [DATA_BITS-1:0] received;
  logic [CHECK_BITS-1:0] syndrome;
  logic [DATA_BITS-1:0] flip;
  logic odd_weight;
  logic data_error;
  logic check_error;

  assign received = word[DATA_BITS-1:0];

  // Form the syndrome
  for (genvar k = 0; k < CHECK_BITS; k++) begin : gen_syndrome
    localparam logic [DATA_BITS-1:0] MASK = secded_mask(k);
    assign syndrome[k] = word[DATA_BITS+k] ^ (^(received & MASK));
  end

  // Locate a single data-bit error
  for (genvar i = 0; i < DATA_BITS; i++) begin : gen_locate
    localparam logic [CHECK_BITS-1:0] COLUMN = secded_column(i);
    assign flip[i] = (syndrome == COLUMN);
  end

  assign data = received ^ flip;

  // Classify the syndrome
  // An odd syndrome that matches no column comes from three or more flips.
  assign odd_weight = ^syndrome;
  assign data_error = |flip;
  assign check_error = odd_weight & ($countones(syndrome) == 1);
  assign corrected = data_error | check_error;
  assign uncorrectable = (syndrome != '0) & ~corrected;

endmodule
