// ----------------------------------------------------------------------------
// corridor_tm_pkg.sv : shared sizes and field layouts
// ----------------------------------------------------------------------------

package corridor_tm_pkg;

  // Block sizes
  localparam int BEARERS         = 512;
  localparam int BEARER_BITS     = 9;
  localparam int CELLS           = 8;
  localparam int CELL_BITS       = 3;
  localparam int MAX_SLICES      = 12;
  localparam int SLICE_BITS      = 4;

  // Descriptor store
  localparam int BANKS           = 16;
  localparam int BANK_BITS       = 4;
  localparam int ROWS            = 256;
  localparam int ROW_BITS        = 8;
  localparam int ENTRIES         = BANKS * ROWS;
  localparam int ENTRY_BITS      = BANK_BITS + ROW_BITS;
  localparam int FRESH_FIRST_ROW = 32;

  // Descriptor fields
  localparam int HANDLE_BITS     = 24;
  localparam int LENGTH_BITS     = 14;
  localparam int STAMP_BITS      = 14;
  localparam int WORD_BITS       = 64;

  // Counts, credit and deficit
  localparam int COUNT_BITS      = 12;
  localparam int CREDIT_BITS     = 26;
  localparam int GRANT_BITS      = 24;
  localparam int DEFICIT_BITS    = 16;
  localparam int QUANTUM_BITS    = 15;
  localparam int SLICE_QUANTUM_BITS = 16;
  localparam int TIMER_BITS      = 13;
  localparam int TICK_DIVIDER_BITS = 16;

  // Bearer tables
  localparam int TABLE_ROWS      = 128;
  localparam int TABLE_ROW_BITS  = 7;
  localparam int INIT_CYCLES     = 128;

  // Queue depths
  localparam int RECYCLE_DEPTH   = 8;
  localparam int POSTED_DEPTH    = 8;
  localparam int RLC_QUEUE_DEPTH = 8;
  localparam int DISCARD_QUEUE_DEPTH = 8;
  localparam int WAIT_LIMIT      = 32;

  typedef logic [BEARER_BITS-1:0] bearer_t;
  typedef logic [ENTRY_BITS-1:0]  entry_t;
  typedef logic [CELL_BITS-1:0]   cell_t;
  typedef logic [SLICE_BITS-1:0]  slice_t;

  // Store word, next pointer in the top bits
  typedef struct packed {
    logic [ENTRY_BITS-1:0]  next;
    logic [HANDLE_BITS-1:0] handle;
    logic [LENGTH_BITS-1:0] length;
    logic [STAMP_BITS-1:0]  arrival;
  } desc_word_t;

  // Two-macro table placement of a bearer
  function automatic logic bearer_parity(input bearer_t bearer);
    return ^bearer;
  endfunction

endpackage
