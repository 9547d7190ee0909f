// Salon-VOQ package

package voq_pkg;

  // Sizing
  // BANKS is a package constant because a hardened slice is instantiated
  // without parameter overrides.
  localparam int BANKS = 4;
  localparam int ROWS = 128;
  localparam int ROW_BITS = 7;
  localparam int SLICES = 4;
  localparam int SLICE_QUEUES = ROWS * BANKS;
  localparam int CORE_QUEUES = SLICES * SLICE_QUEUES;
  localparam int INDEX_BITS = 9;
  localparam int QUEUE_BITS = 11;
  localparam int BANK_BITS = (BANKS > 2) ? 2 : 1;

  // Interface widths
  localparam int LENGTH_BITS = 14;
  localparam int BYTES_BITS = 16;
  localparam int PORTS = 16;
  localparam int PORT_BITS = 4;
  localparam int STATE_BITS = 2;

  // Queue table entry
  localparam int CREDIT_BITS = 24;
  localparam int QUEUED_BITS = 24;
  localparam int DATA_BITS = 56;
  localparam int CHECK_BITS = 8;
  localparam int WORD_BITS = 64;

  typedef struct packed {
    logic enabled;
    logic [STATE_BITS-1:0] req_state;
    logic [PORT_BITS-1:0] port;
    logic path;
    logic [QUEUED_BITS-1:0] queued;
    logic signed [CREDIT_BITS-1:0] credit;
  } entry_t;

  // SEC-DED code
  // Data bit i is covered by the check bits of the i-th weight-3 column in
  // ascending order, so every column is distinct and odd (Hsiao form of the
  // extended Hamming code) and no check bit needs a 57-input parity tree.
  function automatic logic [CHECK_BITS-1:0] secded_column(input int data_bit);
    logic [CHECK_BITS-1:0] column;
    int found;
    int weight;
    column = '0;
    found = 0;
    for (int value = 0; value < 2 ** CHECK_BITS; value++) begin
      weight = 0;
      for (int k = 0; k < CHECK_BITS; k++) begin
        weight += (value >> k) & 1;
      end
      if (weight == 3) begin
        if (found == data_bit) begin
          column = CHECK_BITS'(value);
        end
        found++;
      end
    end
    return column;
  endfunction

  function automatic logic [DATA_BITS-1:0] secded_mask(input int check_bit);
    logic [DATA_BITS-1:0] mask;
    logic [CHECK_BITS-1:0] column;
    mask = '0;
    for (int i = 0; i < DATA_BITS; i++) begin
      column = secded_column(i);
      for (int k = 0; k < CHECK_BITS; k++) begin
        if (k == check_bit) begin
          mask[i] = column[k];
        end
      end
    end
    return mask;
  endfunction

  // Paths
  localparam logic PATH_FABRIC = 1'b0;
  localparam logic PATH_LOCAL = 1'b1;

  // Flow-control depths
  localparam int GRANT_BUFFER_DEPTH = 8;
  localparam int ENQ_BUFFER_DEPTH = 8;
  localparam int SOURCE_DEPTH = 12;
  localparam int SHAPED_PORT_OFFERS = 3;
  localparam int SHAPED_OFFERS = 8;
  localparam int SHAPED_WAITING_OFFERS = 4;
  localparam int REQ_CREDITS = 4;
  localparam int OUT_QUEUE_DEPTH = 4;
  localparam int RESET_STRETCH = 16;
  localparam int GRANT_SUM_BITS = 20;
  localparam int GRANT_COUNT_BITS = 8;
  localparam int EVENT_WAIT_LIMIT = 16;

  // Top registers
  localparam int WEIGHT_BITS = 8;
  localparam int RATE_BITS = 16;
  localparam int BURST_BITS = 24;
  localparam int BUCKET_BITS = 28;
  localparam int BUCKET_FRACTION_BITS = 4;

  // Scan chains
  localparam int SLICE_CHAINS = 8;
  localparam int TOP_CHAINS = 8;
  localparam int SCAN_CHAINS = SLICES * SLICE_CHAINS + TOP_CHAINS;

  // Register ring
  localparam int RING_PACKET_BYTES = 7;
  localparam logic [1:0] RING_OP_READ = 2'b01;
  localparam logic [1:0] RING_OP_WRITE = 2'b10;
  localparam logic [1:0] RING_STATUS_NONE = 2'b00;
  localparam logic [1:0] RING_STATUS_OK = 2'b01;
  localparam logic [1:0] RING_STATUS_ERROR = 2'b10;

  // Queue number to slice, index, bank and row
  function automatic logic [1:0] queue_slice(input logic [QUEUE_BITS-1:0] queue);
    return queue[1:0];
  endfunction

  function automatic logic [INDEX_BITS-1:0] queue_index(input logic [QUEUE_BITS-1:0] queue);
    return queue[QUEUE_BITS-1:2];
  endfunction

  // Split an index into bank and row
  // Take bit fields when BANKS is a power of two, and keep any division at the
  // index width, because a 32-bit divider by a constant is mapped in full by
  // generic netlist readers before it is folded.
  localparam bit BANKS_POWER_OF_TWO = (BANKS == 2 ** BANK_BITS);

  function automatic logic [BANK_BITS-1:0] index_bank(input logic [INDEX_BITS-1:0] index);
    if (BANKS_POWER_OF_TWO) begin
      return index[BANK_BITS-1:0];
    end
    return BANK_BITS'(index % INDEX_BITS'(BANKS));
  endfunction

  function automatic logic [ROW_BITS-1:0] index_row(input logic [INDEX_BITS-1:0] index);
    if (BANKS_POWER_OF_TWO) begin
      return ROW_BITS'(index >> BANK_BITS);
    end
    return ROW_BITS'(index / INDEX_BITS'(BANKS));
  endfunction

  function automatic logic index_in_range(input logic [INDEX_BITS-1:0] index);
    return 32'(index) < SLICE_QUEUES;
  endfunction

endpackage
