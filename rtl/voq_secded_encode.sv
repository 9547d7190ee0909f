// SEC-DED encoder

module voq_secded_encode
  import voq_pkg::*;
(
  input  logic [DATA_BITS-1:0] data,
  output logic [WORD_BITS-1:0] word
);

  logic [CHECK_BITS-1:0] check;

  for (genvar k = 0; k < CHECK_BITS; k++) begin : gen_check
    localparam logic [DATA_BITS-1:0] MASK = secded_mask(k);
    assign check[k] = ^(data & MASK);
  end

  assign word = {check, data};

endmodule
