// ----------------------------------------------------------------------
// sdd_ref_pkg.sv    Reference model of the Annex-SDD decoder
// ----------------------------------------------------------------------

package sdd_ref_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // ====================================================================
  // Constants
  // ====================================================================

  localparam int PATTERNS       = sdd_pkg::TEST_PATTERNS;
  localparam int LRPS           = $clog2(PATTERNS);
  localparam int DECODE_LATENCY = 22;
  localparam int BRANCH_DELAY_0 = 256;
  localparam int BRANCH_DELAY_1 = 128;
  localparam int COUNT_DELAY    = 8;
  localparam int CANDIDATES     = 8;

  typedef logic [511:0]  codeword_t;
  typedef logic [23:0]   stamp_t;
  typedef logic [143:0]  symbols_t;

  localparam stamp_t STAMP_DEFAULT = {7'd10, 4'd10, 4'd6, 4'd3, 4'd12, 1'b0};

  // Register offsets
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CTRL          = 12'h004;
  localparam logic [11:0] ADDR_THRESH        = 12'h008;
  localparam logic [11:0] ADDR_BETA          = 12'h00C;
  localparam logic [11:0] ADDR_STATUS        = 12'h010;
  localparam logic [11:0] ADDR_CORRECTED     = 12'h014;
  localparam logic [11:0] ADDR_UNCORRECTABLE = 12'h018;
  localparam logic [11:0] ADDR_CLEAR         = 12'h01C;
  localparam logic [11:0] ADDR_LIMIT         = 12'h020;

  typedef enum int {ACCESS_PLAIN, ACCESS_COUNTER, ACCESS_CLEAR, ACCESS_UNMAPPED} access_t;

  // ====================================================================
  // Code
  // ====================================================================

  function automatic logic [119:0][6:0] position_table();
    int count;
    count = 0;
    position_table = '0;
    for (int j = 3; j < 128; j++) begin
      if ((j & (j - 1)) != 0) begin
        position_table[count] = 7'(j);
        count++;
      end
    end
  endfunction

  localparam logic [119:0][6:0] DATA_POSITION = position_table();

  function automatic logic [127:0] hard_bits(codeword_t llr);
    for (int j = 0; j < 128; j++) hard_bits[j] = llr[4*j+3];
  endfunction

  function automatic logic [2:0] magnitude(codeword_t llr, int j);
    return llr[4*j +: 3];
  endfunction

  function automatic logic [7:0] check_bits(logic [127:0] bits);
    logic [6:0] syndrome;
    logic       parity;
    syndrome = '0;
    parity   = 1'b0;
    for (int j = 0; j < 128; j++) begin
      if (bits[j]) begin
        syndrome ^= 7'(j);
        parity   ^= 1'b1;
      end
    end
    return {parity, syndrome};
  endfunction

  function automatic logic [127:0] encode(logic [119:0] data);
    logic [127:0] bits;
    logic [7:0]   checks;
    bits = '0;
    for (int i = 0; i < 120; i++) bits[DATA_POSITION[i]] = data[i];
    checks = check_bits(bits);
    for (int b = 0; b < 7; b++) bits[1 << b] = checks[b];
    bits[0] = ^bits[127:1];
    return bits;
  endfunction

  function automatic logic [119:0] data_of(logic [127:0] bits);
    for (int i = 0; i < 120; i++) data_of[i] = bits[DATA_POSITION[i]];
  endfunction

  function automatic codeword_t make_llr(logic [127:0] bits, logic [127:0][2:0] mags);
    for (int j = 0; j < 128; j++) make_llr[4*j +: 4] = {bits[j], mags[j]};
  endfunction

  // ====================================================================
  // Stamp fields
  // ====================================================================

  function automatic logic       stamp_bypass(stamp_t s); return s[0];     endfunction
  function automatic logic [3:0] stamp_beta(stamp_t s);   return s[4:1];   endfunction
  function automatic logic [3:0] stamp_t1(stamp_t s);     return s[8:5];   endfunction
  function automatic logic [3:0] stamp_t2(stamp_t s);     return s[12:9];  endfunction
  function automatic logic [3:0] stamp_t3(stamp_t s);     return s[16:13]; endfunction
  function automatic logic [6:0] stamp_limit(stamp_t s);  return s[23:17]; endfunction

  function automatic logic [1:0] quantize(logic [3:0] value, stamp_t s);
    return 2'(value >= stamp_t1(s)) + 2'(value >= stamp_t2(s)) + 2'(value >= stamp_t3(s));
  endfunction

  // ====================================================================
  // Chase decoding of one codeword
  // ====================================================================

  typedef struct packed {
    logic         uncorrectable;
    logic         corrected;
    logic [23:0]  reliability;
    logic [119:0] data;
  } result_t;

  // Per-codeword detail kept for directed checks and diagnosis
  typedef struct packed {
    logic [4:0][6:0]   lrp;
    logic [6:0]        best_metric;
    logic [5:0]        best_pattern;
    logic [127:0][3:0] extrinsic;
  } detail_t;

  function automatic result_t decode(codeword_t llr, stamp_t stamp, output detail_t detail);
    logic [127:0]      hard;
    logic [127:0][2:0] mags;
    logic [7:0]        checks;
    logic [127:0]      flips [PATTERNS];
    bit                valid [PATTERNS];
    int                metric [PATTERNS];
    int                lrp [LRPS];
    bit                taken [128];
    int                best;
    logic [3:0]        extrinsic [128];
    result_t           result;

    detail = '0;
    hard   = hard_bits(llr);
    for (int j = 0; j < 128; j++) begin
      mags[j]  = magnitude(llr, j);
      taken[j] = 0;
    end
    checks = check_bits(hard);

    // Least-reliable positions
    for (int i = 0; i < LRPS; i++) begin
      int pick;
      pick = -1;
      for (int j = 0; j < 128; j++) begin
        if (!taken[j] && (pick < 0 || mags[j] < mags[pick])) pick = j;
      end
      taken[pick] = 1;
      lrp[i] = pick;
      detail.lrp[i] = 7'(pick);
    end

    // Test patterns
    for (int k = 0; k < PATTERNS; k++) begin
      logic [127:0] test_set;
      logic [6:0]   syndrome;
      logic         parity;
      test_set = '0;
      syndrome = checks[6:0];
      parity   = checks[7];
      for (int i = 0; i < LRPS; i++) begin
        if (k[i]) begin
          test_set[lrp[i]] = 1'b1;
          syndrome ^= 7'(lrp[i]);
          parity   ^= 1'b1;
        end
      end
      valid[k] = 1;
      if (parity) begin
        flips[k] = test_set;
        flips[k][syndrome] = ~flips[k][syndrome];
      end else if (syndrome == 0) begin
        flips[k] = test_set;
      end else begin
        flips[k] = test_set;
        valid[k] = 0;
      end
      metric[k] = 127;
      if (valid[k]) begin
        metric[k] = 0;
        for (int j = 0; j < 128; j++) if (flips[k][j]) metric[k] += mags[j];
        if (metric[k] > 127) metric[k] = 127;
      end
    end

    // Best candidate, lowest pattern on a tie
    best = -1;
    for (int k = 0; k < PATTERNS; k++) begin
      if (valid[k] && (best < 0 || metric[k] < metric[best])) best = k;
    end
    detail.best_metric  = 7'(metric[best]);
    detail.best_pattern = 6'(best);

    // Extrinsic per position
    for (int j = 0; j < 128; j++) begin
      int nearest;
      nearest = -1;
      for (int k = 0; k < PATTERNS; k++) begin
        if (valid[k] && flips[k][j] != flips[best][j]) begin
          int gap;
          gap = metric[k] - metric[best];
          if (nearest < 0 || gap < nearest) nearest = gap;
        end
      end
      if (nearest < 0)
        extrinsic[j] = stamp_beta(stamp);
      else
        extrinsic[j] = (nearest > 15) ? 4'd15 : 4'(nearest);
      detail.extrinsic[j] = extrinsic[j];
    end

    // Result
    result = '0;
    if (stamp_bypass(stamp)) begin
      result.data = data_of(hard);
      for (int t = 0; t < 12; t++) begin
        logic [2:0] lowest;
        lowest = 3'd7;
        for (int b = 0; b < 10; b++) begin
          logic [2:0] m;
          m = mags[DATA_POSITION[10*t + b]];
          if (m < lowest) lowest = m;
        end
        result.reliability[2*t +: 2] = quantize({1'b0, lowest}, stamp);
      end
    end else if (metric[best] > int'(stamp_limit(stamp))) begin
      result.data          = data_of(hard);
      result.uncorrectable = 1'b1;
    end else begin
      result.data      = data_of(hard ^ flips[best]);
      result.corrected = |flips[best];
      for (int t = 0; t < 12; t++) begin
        logic [3:0] lowest;
        lowest = 4'd15;
        for (int b = 0; b < 10; b++) begin
          logic [3:0] e;
          e = extrinsic[DATA_POSITION[10*t + b]];
          if (e < lowest) lowest = e;
        end
        result.reliability[2*t +: 2] = quantize(lowest, stamp);
      end
    end
    return result;
  endfunction

  function automatic result_t decode_plain(codeword_t llr, stamp_t stamp);
    detail_t detail;
    return decode(llr, stamp, detail);
  endfunction

  // Twelve output symbols of one codeword: {reliability, data} per symbol
  function automatic symbols_t symbols_of(result_t result);
    for (int t = 0; t < 12; t++) begin
      symbols_of[12*t +: 10]      = result.data[10*t +: 10];
      symbols_of[12*t + 10 +: 2]  = result.reliability[2*t +: 2];
    end
  endfunction

  // Symbol k of a row (k = 12 * slot + t) leaves on branch k mod 3
  function automatic int branch_of(int k);
    return k % 3;
  endfunction

  function automatic int branch_delay(int branch);
    case (branch)
      0:       return BRANCH_DELAY_0;
      1:       return BRANCH_DELAY_1;
      default: return 0;
    endcase
  endfunction

  // Tile that decodes slot s of accepted beat v since the last core reset
  function automatic int tile_of(int beat, int slot);
    return 2 * (beat % 4) + slot;
  endfunction

  // ====================================================================
  // Pseudo-random source, the same sequence in every simulator
  // ====================================================================

  class sdd_ref_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      void'(next());
    endfunction

    function logic [31:0] next();
      longint unsigned z;
      state += 64'h9E37_79B9_7F4A_7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      z = z ^ (z >> 31);
      return z[31:0];
    endfunction

    // Uniform in lo..hi
    function int range(int lo, int hi);
      return lo + int'(next() % 32'(hi - lo + 1));
    endfunction

    // True with probability percent / 100
    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function logic [127:0] bits128();
      return {next(), next(), next(), next()};
    endfunction

    function logic [511:0] bits512();
      logic [511:0] value;
      for (int w = 0; w < 16; w++) value[32*w +: 32] = next();
      return value;
    endfunction
  endclass

  // ====================================================================
  // Codeword sources
  // ====================================================================

  // Valid codeword sent over a channel: sign errors fall mostly on small
  // magnitudes, about two per codeword, so clean, corrected and
  // miscorrected words all occur.
  function automatic codeword_t noisy_codeword(sdd_ref_random rng);
    logic [127:0]      bits;
    logic [127:0][2:0] mags;
    logic [127:0]      random;
    int                flip_permille [8] = '{60, 30, 15, 5, 0, 0, 0, 0};
    random = rng.bits128();
    bits   = encode(random[119:0]);
    for (int j = 0; j < 128; j++) begin
      mags[j] = 3'(rng.range(0, 7));
      if (int'(rng.next() % 1000) < flip_permille[mags[j]]) bits[j] = ~bits[j];
    end
    return make_llr(bits, mags);
  endfunction

  // Directed recipe, one line of a case file: [119:88] data seed (0 gives
  // all-zero data), [87:84] magnitude of the other positions (0..7, 8 random
  // 0..7, 9 random 3..7), [83:80] count of listed positions, [79:32] six
  // positions, [31:8] their six magnitudes, [7:0] expected best metric (FF
  // unchecked). A listed position is flipped unless bit 7 of its byte is
  // set, which keeps its sign and sets only its magnitude.
  typedef logic [119:0] recipe_t;

  function automatic codeword_t recipe_codeword(recipe_t recipe);
    sdd_ref_random     rng;
    logic [119:0]      data;
    logic [127:0]      bits;
    logic [127:0][2:0] mags;
    int                base;
    int                listed;
    logic [127:0]      random;
    rng    = new(longint'(recipe[119:88]));
    random = rng.bits128();
    data   = (recipe[119:88] == 0) ? '0 : random[119:0];
    bits   = encode(data);
    base   = int'(recipe[87:84]);
    listed = int'(recipe[83:80]);
    for (int j = 0; j < 128; j++) begin
      if (base == 8)      mags[j] = 3'(rng.range(0, 7));
      else if (base == 9) mags[j] = 3'(rng.range(3, 7));
      else                mags[j] = 3'(base);
    end
    for (int e = 0; e < listed && e < 6; e++) begin
      logic [7:0] position;
      logic [3:0] magnitude_value;
      position        = recipe[79 - 8*e -: 8];
      magnitude_value = recipe[31 - 4*e -: 4];
      if (!position[7]) bits[position[6:0]] = ~bits[position[6:0]];
      mags[position[6:0]] = magnitude_value[2:0];
    end
    return make_llr(bits, mags);
  endfunction

  function automatic int recipe_expected_metric(recipe_t recipe);
    return (recipe[7:0] == 8'hFF) ? -1 : int'(recipe[7:0]);
  endfunction

  // ====================================================================
  // Configuration: registers, shadow stamp and the stamps the core may use
  // ====================================================================

  class sdd_ref_config;
    logic       bypass;
    logic [3:0] t1;
    logic [3:0] t2;
    logic [3:0] t3;
    logic [3:0] beta;
    logic [6:0] limit;
    stamp_t     candidates [$];

    function new();
      reset_registers();
      candidates = '{STAMP_DEFAULT};
    endfunction

    function stamp_t stamp();
      return {limit, t3, t2, t1, beta, bypass};
    endfunction

    function void reset_registers();
      {limit, t3, t2, t1, beta, bypass} = STAMP_DEFAULT;
    endfunction

    function void add_candidate(stamp_t s);
      foreach (candidates[i]) if (candidates[i] == s) return;
      if (candidates.size() >= CANDIDATES) candidates.delete(1);
      candidates.push_back(s);
    endfunction

    // APB reset: registers to defaults. The core keeps its stamp while the
    // APB logic is in reset and may take the defaults only from the release.
    function void apb_reset();
      reset_registers();
    endfunction

    function void apb_release();
      add_candidate(stamp());
    endfunction

    // Core reset: the core restarts on the defaults and is sent the
    // registers again, unless the APB side is held in reset.
    function void core_reset(bit apb_held);
      if (apb_held) candidates = '{STAMP_DEFAULT};
      else          add_candidate(STAMP_DEFAULT);
    endfunction

    // STATUS read with CONFIG_PENDING = 0
    function void settled();
      candidates = '{stamp()};
    endfunction

    function access_t access_kind(logic [11:0] address);
      case ({address[11:2], 2'b00})
        ADDR_ID, ADDR_CTRL, ADDR_THRESH, ADDR_BETA, ADDR_STATUS, ADDR_LIMIT: return ACCESS_PLAIN;
        ADDR_CORRECTED, ADDR_UNCORRECTABLE:                                  return ACCESS_COUNTER;
        ADDR_CLEAR:                                                           return ACCESS_CLEAR;
        default:                                                              return ACCESS_UNMAPPED;
      endcase
    endfunction

    // Read value of a plain register; STATUS bits come from the caller
    function logic [31:0] read_value(logic [11:0] address, logic [1:0] status);
      case ({address[11:2], 2'b00})
        ADDR_ID:     return {16'h5DD0, 8'h01, 8'(PATTERNS)};
        ADDR_CTRL:   return {31'd0, bypass};
        ADDR_THRESH: return {20'd0, t3, t2, t1};
        ADDR_BETA:   return {28'd0, beta};
        ADDR_STATUS: return {30'd0, status};
        ADDR_LIMIT:  return {25'd0, limit};
        default:     return 32'd0;
      endcase
    endfunction

    function void write(logic [11:0] address, logic [31:0] value);
      case ({address[11:2], 2'b00})
        ADDR_CTRL:   bypass = value[0];
        ADDR_THRESH: {t3, t2, t1} = value[11:0];
        ADDR_BETA:   beta = value[3:0];
        ADDR_LIMIT:  limit = value[6:0];
        default:     return;
      endcase
      add_candidate(stamp());
    endfunction
  endclass

  // ====================================================================
  // Counters: bounds for a read from the writes and clears around it
  // ====================================================================

  class sdd_ref_counters;
    realtime write_time [$];
    int      low  [2][$];
    int      high [2][$];
    realtime clear_start [2];
    realtime clear_end [2];

    function new();
      core_reset();
    endfunction

    // Core reset: every earlier write is either lost in flight or cleared
    function void core_reset();
      write_time.delete();
      for (int c = 0; c < 2; c++) begin
        low[c].delete();
        high[c].delete();
        clear_start[c] = -1.0e9;
        clear_end[c]   = -1.0e9;
      end
    endfunction

    // Counter 0 is CORRECTED, 1 is UNCORRECTABLE
    function void add_write(realtime at, int low_corrected, int high_corrected,
                            int low_failed, int high_failed);
      write_time.push_back(at);
      low[0].push_back(low_corrected);
      high[0].push_back(high_corrected);
      low[1].push_back(low_failed);
      high[1].push_back(high_failed);
    endfunction

    function void clear(int counter, realtime started, realtime ended);
      clear_start[counter] = started;
      clear_end[counter]   = ended;
    endfunction

    // A write at time w counts at most COUNT_DELAY cycles later. The clear
    // and the snapshot each fall somewhere inside their own handshake.
    function void bounds(int counter, realtime started, realtime ended, realtime cycle,
                         output longint unsigned lowest, output longint unsigned highest);
      lowest  = 0;
      highest = 0;
      foreach (write_time[i]) begin
        realtime w;
        w = write_time[i];
        if (w >= clear_end[counter] && w <= started - COUNT_DELAY * cycle)
          lowest += longint'(low[counter][i]);
        if (w >= clear_start[counter] - COUNT_DELAY * cycle && w <= ended)
          highest += longint'(high[counter][i]);
      end
      if (lowest > 64'hFFFF_FFFF)  lowest  = 64'hFFFF_FFFF;
      if (highest > 64'hFFFF_FFFF) highest = 64'hFFFF_FFFF;
    endfunction
  endclass

  // ====================================================================
  // One accepted beat: both codewords under every stamp they may carry
  // ====================================================================

  class sdd_ref_beat;
    int        index;
    logic      start;
    codeword_t llr [2];
    int        count;
    symbols_t  symbols [2][CANDIDATES];
    bit        corrected [2][CANDIDATES];
    bit        failed [2][CANDIDATES];
    bit        alive [2][CANDIDATES];

    function new(int index, logic [1023:0] llr, logic start, stamp_t candidates [$]);
      this.index = index;
      this.start = start;
      this.llr[0] = llr[511:0];
      this.llr[1] = llr[1023:512];
      count = candidates.size();
      for (int c = 0; c < count; c++) begin
        for (int s = 0; s < 2; s++) begin
          result_t result;
          result          = decode_plain(this.llr[s], candidates[c]);
          symbols[s][c]   = symbols_of(result);
          corrected[s][c] = result.corrected;
          failed[s][c]    = result.uncorrectable;
          alive[s][c]     = 1;
        end
      end
    endfunction

    // Narrow the stamps of codeword `slot` to those giving `seen` for
    // symbol t. Returns 0 when none is left (the stamps are then kept).
    function bit match(int slot, int t, logic [11:0] seen);
      bit any;
      any = 0;
      for (int c = 0; c < count; c++)
        if (alive[slot][c] && symbols[slot][c][12*t +: 12] == seen) any = 1;
      if (!any) return 0;
      for (int c = 0; c < count; c++)
        if (symbols[slot][c][12*t +: 12] != seen) alive[slot][c] = 0;
      return 1;
    endfunction

    function logic [11:0] expected(int slot, int t);
      for (int c = 0; c < count; c++)
        if (alive[slot][c]) return symbols[slot][c][12*t +: 12];
      return symbols[slot][0][12*t +: 12];
    endfunction

    // Fewest and most codewords of this beat flagged corrected (0) or
    // uncorrectable (1) over the stamps still possible
    function void flags(int counter, output int lowest, output int highest);
      lowest  = 0;
      highest = 0;
      for (int s = 0; s < 2; s++) begin
        int low_slot;
        int high_slot;
        low_slot  = 1;
        high_slot = 0;
        for (int c = 0; c < count; c++) begin
          if (alive[s][c]) begin
            int flag;
            flag = (counter == 0) ? int'(corrected[s][c]) : int'(failed[s][c]);
            if (flag < low_slot)  low_slot  = flag;
            if (flag > high_slot) high_slot = flag;
          end
        end
        lowest  += low_slot;
        highest += high_slot;
      end
    endfunction
  endclass

  // ====================================================================
  // Collector and deinterleaver: expected east output per written beat
  // ====================================================================

  class sdd_ref_stream;
    sdd_ref_beat history [512];
    int          written;

    function new();
      reset();
    endfunction

    function void reset();
      written = 0;
      foreach (history[i]) history[i] = null;
    endfunction

    // Record the next beat to be written; returns its index
    function sdd_ref_beat push(logic [1023:0] llr, logic start, stamp_t candidates [$]);
      sdd_ref_beat beat;
      beat = new(written, llr, start, candidates);
      history[written % 512] = beat;
      written++;
      return beat;
    endfunction

    function sdd_ref_beat beat_at(int index);
      if (index < 0 || index >= written) return null;
      if (index < written - 512) return null;
      return history[index % 512];
    endfunction

    // Check the output of beat `index`. Returns the number of wrong
    // symbols and describes the first in `message`.
    function int check(int index, logic [287:0] data, logic start, output string message);
      int          wrong;
      sdd_ref_beat origin;
      logic        expected_start;
      wrong   = 0;
      message = "";
      for (int k = 0; k < 24; k++) begin
        int          source;
        int          slot;
        int          t;
        logic [11:0] seen;
        source = index - branch_delay(branch_of(k));
        slot   = k / 12;
        t      = k % 12;
        seen   = data[12*k +: 12];
        if (source < 0) begin
          if (seen !== 12'd0) begin
            if (wrong == 0)
              message = $sformatf("symbol %0d (branch %0d) during fill: expected 0, seen %03h",
                                  k, branch_of(k), seen);
            wrong++;
          end
        end else begin
          origin = beat_at(source);
          if (origin == null || $isunknown(seen) || !origin.match(slot, t, seen)) begin
            if (wrong == 0)
              message = $sformatf("symbol %0d (branch %0d, beat %0d slot %0d tile %0d): expected %03h, seen %03h%s",
                                  k, branch_of(k), source, slot, tile_of(source, slot),
                                  (origin == null) ? 12'hxxx : origin.expected(slot, t), seen,
                                  locate(index, k, seen));
            wrong++;
          end
        end
      end
      origin         = beat_at(index - BRANCH_DELAY_0);
      expected_start = (origin == null) ? 1'b0 : origin.start;
      if (start !== expected_start) begin
        if (wrong == 0)
          message = $sformatf("out_start expected %0b (beat %0d), seen %0b",
                              expected_start, index - BRANCH_DELAY_0, start);
        wrong++;
      end
      return wrong;
    endfunction

    // Name a nearby beat whose symbol matches, for diagnosis
    function string locate(int index, int k, logic [11:0] seen);
      int slot;
      int t;
      slot = k / 12;
      t    = k % 12;
      for (int offset = -3; offset <= 3; offset++) begin
        for (int b = 0; b < 3; b++) begin
          int          source;
          sdd_ref_beat origin;
          source = index - branch_delay(b) + offset;
          origin = beat_at(source);
          if (origin != null && (b != branch_of(k) || offset != 0)) begin
            for (int c = 0; c < origin.count; c++)
              if (origin.symbols[slot][c][12*t +: 12] == seen)
                return $sformatf(" (matches beat %0d, delay %0d)", source, index - source);
          end
        end
      end
      return "";
    endfunction
  endclass

endpackage
