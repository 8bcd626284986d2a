// ----------------------------------------------------------------------
// sdd_tile_pkg.sv    Derived sizes and code tables of the tile
// ----------------------------------------------------------------------

package sdd_tile_pkg;

  import sdd_pkg::*;

  // ----------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------

  localparam int POSITION_BITS     = $clog2(CODE_BITS);
  localparam int LEVELS            = 1 << MAG_BITS;
  localparam int THRESHOLDS        = 3;
  localparam int SYMBOL_INDEX_BITS = $clog2(SYMBOLS + 1);
  localparam int CODEWORD_CYCLES   = 4;

  // Each odd-weight pattern pair k = 2q, 2q+1 gives one candidate q.
  localparam int CANDIDATES        = TEST_PATTERNS / 2;
  localparam int CANDIDATE_BITS    = $clog2(CANDIDATES);
  localparam int SLOTS             = LRP_COUNT + CANDIDATES;
  localparam int LOOKUP_UNITS      = CANDIDATES / CODEWORD_CYCLES;

  // Least-reliable positions found from the input register, one per cycle,
  // and those found one cycle later from the decode stage
  localparam int EARLY_LRPS        = (LRP_COUNT < CODEWORD_CYCLES) ? LRP_COUNT : CODEWORD_CYCLES;
  localparam int LATE_LRPS         = LRP_COUNT - EARLY_LRPS;

  // Largest metric: LRP_COUNT flips and an error position at magnitude 7
  localparam int SUM_BITS          = $clog2((LRP_COUNT + 1) * (LEVELS - 1) + 1);

  // Payload of the output stages: data, reliabilities, corrected, uncorrectable
  localparam int PAYLOAD_BITS      = RESULT_BITS - 1;

  // Settings fields
  localparam int BYPASS_BIT        = CFG_BYPASS;
  localparam int BETA_LSB          = CFG_BETA;
  localparam int LIMIT_LSB         = CFG_LIMIT;
  localparam int LIMIT_BITS        = CFG_BITS - CFG_LIMIT;

  // ----------------------------------------------------------------------
  // Code tables
  // ----------------------------------------------------------------------

  function automatic bit is_data_position(int position);
    return position != 0 && (position & (position - 1)) != 0;
  endfunction

  function automatic int data_position(int index);
    int count;
    int found;
    count = 0;
    found = 0;
    for (int position = 0; position < CODE_BITS; position++) begin
      if (is_data_position(position)) begin
        if (count == index) begin
          found = position;
        end
        count++;
      end
    end
    return found;
  endfunction

  // Symbol of each position, SYMBOLS for a parity position
  function automatic logic [CODE_BITS*SYMBOL_INDEX_BITS-1:0] symbol_table();
    logic [CODE_BITS*SYMBOL_INDEX_BITS-1:0] table_bits;
    int count;
    count = 0;
    for (int position = 0; position < CODE_BITS; position++) begin
      if (is_data_position(position)) begin
        table_bits[SYMBOL_INDEX_BITS*position +: SYMBOL_INDEX_BITS] = SYMBOL_INDEX_BITS'(count / SYMBOL_BITS);
        count++;
      end
      else begin
        table_bits[SYMBOL_INDEX_BITS*position +: SYMBOL_INDEX_BITS] = SYMBOL_INDEX_BITS'(SYMBOLS);
      end
    end
    return table_bits;
  endfunction

  localparam logic [CODE_BITS*SYMBOL_INDEX_BITS-1:0] SYMBOL_TABLE = symbol_table();

  // ----------------------------------------------------------------------
  // Test patterns
  // ----------------------------------------------------------------------

  // Whether least-reliable position i is in the test set of candidate q.
  // Candidate q takes the odd-parity pattern of the pair 2q, 2q+1, which
  // holds r0 when the hard decisions have even overall parity.
  function automatic logic in_test_set(logic parity, int candidate, int lrp);
    logic pair_parity;
    pair_parity = 1'(^candidate);
    if (lrp == 0) begin
      return ~(parity ^ pair_parity);
    end
    return 1'(candidate >> (lrp - 1));
  endfunction

  // Error position of candidate q: syndrome of the test pattern
  function automatic logic [POSITION_BITS-1:0] error_of(
    logic [POSITION_BITS-1:0]           syndrome,
    logic                               parity,
    logic [LRP_COUNT*POSITION_BITS-1:0] lrp_position,
    int                                 candidate
  );
    logic [POSITION_BITS-1:0] error;
    error = syndrome;
    for (int i = 0; i < LRP_COUNT; i++) begin
      if (in_test_set(parity, candidate, i)) begin
        error = error ^ lrp_position[POSITION_BITS*i +: POSITION_BITS];
      end
    end
    return error;
  endfunction

  // The error positions of two candidates differ by the sum of the
  // positions in the symmetric difference of their test sets, which only
  // depends on the XOR of their indices. So candidate q meets r_i exactly
  // when candidate q ^ lrp_toggle(i) meets r0, and candidates a and b meet
  // exactly when candidates 0 and a ^ b do.
  function automatic int lrp_toggle(int lrp);
    return (lrp == 0) ? 0 : 1 << (lrp - 1);
  endfunction

  function automatic logic error_on_lrp(logic [CANDIDATES-1:0] on_first_lrp, int candidate, int lrp);
    return on_first_lrp[candidate ^ lrp_toggle(lrp)];
  endfunction

  function automatic logic errors_equal(logic [CANDIDATES-1:1] on_first_error, int first, int second);
    return on_first_error[first ^ second];
  endfunction

endpackage
