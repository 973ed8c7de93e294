// Estimator reference model

package t2_model_pkg;

  localparam int OUTPUT_LAG = 96;
  localparam int FILTER_TAPS = 4;
  localparam int TAPS_LEFT = (FILTER_TAPS >= 5) ? 2 : 1;
  localparam int WEIGHT_STRIDE = 6;
  localparam int MAX_WEIGHTS = 144;
  localparam int MAX_CANDIDATES = 2;
  localparam int MAX_CARRIERS = 32768;
  localparam int MAX_COLUMNS = 8192;
  localparam int CONTINUAL_DEPTH = 16;

  localparam int KIND_DATA = 0;
  localparam int KIND_SCATTERED = 1;
  localparam int KIND_CONTINUAL = 2;
  localparam int KIND_P2 = 3;

  // Narrowing

  function automatic longint round_shift(longint x, int s);
    longint half;
    if (s == 0)
      return x;
    half = longint'(1) <<< (s - 1);
    if (x >= 0)
      return (x + half) >>> s;
    return -((-x + half) >>> s);
  endfunction

  function automatic longint saturate(longint x, int b);
    longint high;
    longint low;
    high = (longint'(1) <<< (b - 1)) - 1;
    low = -(longint'(1) <<< (b - 1));
    if (x > high)
      return high;
    if (x < low)
      return low;
    return x;
  endfunction

  function automatic longint narrow(longint x, int s, int b);
    return saturate(round_shift(x, s), b);
  endfunction

  function automatic longint round_real(real x);
    if (x >= 0.0)
      return longint'($floor(x + 0.5));
    return -longint'($floor(-x + 0.5));
  endfunction

  // Round half away from zero of a quotient, exactly
  function automatic longint round_ratio(longint numerator, longint denominator);
    longint magnitude;
    bit negative;
    negative = (numerator < 0) != (denominator < 0);
    if (numerator < 0)
      numerator = -numerator;
    if (denominator < 0)
      denominator = -denominator;
    magnitude = (2 * numerator + denominator) / (2 * denominator);
    return negative ? -magnitude : magnitude;
  endfunction

  function automatic longint sign_extend(longint value, int bits);
    value = value & ((longint'(1) <<< bits) - 1);
    if (value >= (longint'(1) <<< (bits - 1)))
      value = value - (longint'(1) <<< bits);
    return value;
  endfunction

  // Configuration as applied to the datapath

  typedef struct {
    int carriers;
    int dx_code;
    int dy_code;
    int dp_code;
    int dx;
    int dy;
    int dp;
    int columns;
    int symbol_words;
    int gain_p2;
    int gain_sp;
    int gain_cp;
    int mode_force;
    int class_force;
    int doppler_shift;
    int class_shift0;
    int class_shift1;
    int class_shift2;
    int p1_threshold;
  } model_config_t;

  function automatic int spacing_of_code(int code);
    case (code)
      0: return 3;
      1: return 6;
      2: return 12;
      default: return 24;
    endcase
  endfunction

  function automatic int spacing_code(int spacing);
    case (spacing)
      3: return 0;
      6: return 1;
      12: return 2;
      default: return 3;
    endcase
  endfunction

  function automatic int dy_of_code(int code);
    case (code)
      0: return 2;
      1: return 4;
      default: return 16;
    endcase
  endfunction

  // Register ring

  localparam int REG_APPLY = 'h00;
  localparam int REG_STATUS = 'h01;
  localparam int REG_CARRIERS = 'h10;
  localparam int REG_PATTERN = 'h11;
  localparam int REG_SYMBOL_WORDS = 'h13;
  localparam int REG_GAIN_P2 = 'h20;
  localparam int REG_GAIN_SP = 'h21;
  localparam int REG_GAIN_CP = 'h22;
  localparam int REG_MODE_FORCE = 'h30;
  localparam int REG_CLASS_FORCE = 'h31;
  localparam int REG_DOPPLER_SHIFT = 'h32;
  localparam int REG_CLASS_SHIFTS = 'h33;
  localparam int REG_TABLE_ADDRESS = 'h40;
  localparam int REG_TABLE_DATA0 = 'h41;
  localparam int REG_TABLE_WRITE = 'h45;
  localparam int REG_P1_THRESHOLD = 'h50;

  class ring_model;
    int unsigned value[256];

    function new();
      reset();
    endfunction

    static function int unsigned field_mask(int address);
      case (address)
        REG_CARRIERS: return 'h7fff;
        REG_PATTERN: return 'h001f;
        REG_SYMBOL_WORDS: return 'h07ff;
        REG_GAIN_P2, REG_GAIN_SP, REG_GAIN_CP: return 'h0fff;
        REG_MODE_FORCE: return 'h0003;
        REG_CLASS_FORCE: return 'h0007;
        REG_DOPPLER_SHIFT: return 'h000f;
        REG_CLASS_SHIFTS: return 'h0fff;
        REG_TABLE_ADDRESS: return 'h01ff;
        'h41, 'h42, 'h43, 'h44: return 'hffff;
        REG_P1_THRESHOLD: return 'hffff;
        default: return 0;
      endcase
    endfunction

    // Busy bits and STATUS come from the datapath, not from here
    static function bit is_register(int address);
      return field_mask(address) != 0 || address == REG_APPLY || address == REG_STATUS ||
             address == REG_TABLE_WRITE;
    endfunction

    function void reset();
      foreach (value[a])
        value[a] = 0;
      value[REG_CARRIERS] = 27841;
      value[REG_PATTERN] = 'h0011;
      value[REG_SYMBOL_WORDS] = 774;
      value[REG_GAIN_P2] = 2048;
      value[REG_GAIN_SP] = 2048;
      value[REG_GAIN_CP] = 2048;
      value[REG_DOPPLER_SHIFT] = 3;
      value[REG_CLASS_SHIFTS] = 'h0124;
      value[REG_P1_THRESHOLD] = 65535;
    endfunction

    function void write(int address, int unsigned data);
      value[address & 'hff] = data & field_mask(address & 'hff);
    endfunction

    function int unsigned read(int address);
      return value[address & 'hff];
    endfunction

    function bit [63:0] table_word();
      return {value['h44][15:0], value['h43][15:0], value['h42][15:0], value['h41][15:0]};
    endfunction

    function model_config_t applied();
      model_config_t c;
      c.carriers = value[REG_CARRIERS];
      c.dx_code = value[REG_PATTERN] & 3;
      c.dy_code = (value[REG_PATTERN] >> 2) & 3;
      c.dp_code = (value[REG_PATTERN] >> 4) & 1;
      c.dx = spacing_of_code(c.dx_code);
      c.dy = dy_of_code(c.dy_code);
      c.dp = (c.dp_code != 0) ? 6 : 3;
      c.columns = (c.carriers - 1) / c.dx + 1;
      c.symbol_words = value[REG_SYMBOL_WORDS];
      c.gain_p2 = value[REG_GAIN_P2];
      c.gain_sp = value[REG_GAIN_SP];
      c.gain_cp = value[REG_GAIN_CP];
      c.mode_force = value[REG_MODE_FORCE];
      c.class_force = value[REG_CLASS_FORCE];
      c.doppler_shift = value[REG_DOPPLER_SHIFT];
      c.class_shift0 = value[REG_CLASS_SHIFTS] & 'hf;
      c.class_shift1 = (value[REG_CLASS_SHIFTS] >> 4) & 'hf;
      c.class_shift2 = (value[REG_CLASS_SHIFTS] >> 8) & 'hf;
      c.p1_threshold = value[REG_P1_THRESHOLD];
      return c;
    endfunction
  endclass

  // Reset values of the datapath copy
  function automatic model_config_t reset_config();
    ring_model ring;
    ring = new();
    return ring.applied();
  endfunction

  // Pilot extractor

  // Index of the reference sequence at carrier 0, K_ext in the normal carrier mode of 8K, 16K and 32K
  function automatic int sequence_start(int carriers);
    case (carriers)
      6817: return 48;
      13633: return 144;
      27265: return 288;
      default: return 0;
    endcase
  endfunction

  // Carriers by which the scattered grid moves, K_ext in the extended carrier mode of 8K, 16K and 32K
  function automatic int grid_offset(int carriers);
    case (carriers)
      6913: return 48;
      13921: return 144;
      27841: return 288;
      default: return 0;
    endcase
  endfunction

  // Symbol index that places the carried columns, l + K_ext / Dx in the extended carrier mode
  function automatic int grid_symbol(model_config_t c, int symbol);
    return symbol + grid_offset(c.carriers) / c.dx;
  endfunction

  // A flagged carrier of a data symbol is a continual pilot unless it is a scattered pilot, and P2 ignores the flag
  function automatic int carrier_kind(model_config_t c, bit p2, int symbol, int k, bit continual_flag);
    int period;
    period = c.dx * c.dy;
    if (p2)
      return (k % c.dp == 0) ? KIND_P2 : KIND_DATA;
    if (((k - grid_offset(c.carriers)) % period + period) % period == c.dx * (symbol % c.dy))
      return KIND_SCATTERED;
    if (continual_flag)
      return KIND_CONTINUAL;
    return KIND_DATA;
  endfunction

  // Reference sequence before the PN bit, w(k) for k = 0 .. count - 1
  function automatic void reference_bits(int count, output bit bits[MAX_CARRIERS]);
    bit [10:0] x;
    x = 11'h7ff;
    for (int k = 0; k < count; k++) begin
      bits[k] = x[10];
      x = {x[9:0], x[10] ^ x[8]};
    end
  endfunction

  function automatic int kind_gain(model_config_t c, int kind);
    case (kind)
      KIND_SCATTERED: return c.gain_sp;
      KIND_CONTINUAL: return c.gain_cp;
      default: return c.gain_p2;
    endcase
  endfunction

  function automatic int least_squares(int y, int gain, bit negate);
    longint product;
    product = longint'(y) * gain;
    if (negate)
      product = -product;
    return int'(narrow(product, 13, 10));
  endfunction

  // Time interpolation coefficients, exact rational Lagrange values

  function automatic int lagrange_coefficient(bit cubic, int d, int dy, int i);
    longint numerator;
    longint denominator;
    if (!cubic) begin
      if (i == 0)
        return int'(round_ratio(1024 * longint'(dy + d), dy));
      return int'(round_ratio(-1024 * longint'(d), dy));
    end
    numerator = 1024;
    denominator = 1;
    for (int j = 0; j < 4; j++) begin
      if (j != i) begin
        numerator = numerator * (d + j * dy);
        denominator = denominator * (j - i) * dy;
      end
    end
    return int'(round_ratio(numerator, denominator));
  endfunction

  // Place of a column of one group in the banks
  function automatic void history_place(model_config_t c, int group, int column,
                                        output int bank, output int address, output int lane);
    int slot;
    int index;
    slot = column % c.dy;
    index = column / c.dy;
    lane = index % 3;
    if (c.dy * c.symbol_words <= 1024) begin
      bank = group % 4;
      address = slot * c.symbol_words + index / 3;
    end else begin
      bank = 2 * (group % 2) + ((slot >= c.dy / 2) ? 1 : 0);
      address = (slot % (c.dy / 2)) * c.symbol_words + index / 3;
    end
  endfunction

  function automatic bit cubic_allowed(model_config_t c);
    return c.dy * c.symbol_words <= 1024;
  endfunction

  // One symbol, from its first carrier to its expected estimates

  class symbol_record;
    model_config_t cfg;
    bit p2;
    bit pn;
    int index;
    int data_number;
    int parity;
    bit seeded;
    bit cubic;
    int symbol_class;
    int carriers_in;
    int re[MAX_CARRIERS];
    int im[MAX_CARRIERS];
    bit continual_flag[MAX_CARRIERS];
    int candidates;
    int weight[MAX_CANDIDATES][MAX_WEIGHTS];
    int candidate_class[MAX_CANDIDATES];
    bit computed;
    byte kind[MAX_CARRIERS];
    shortint expected_re[MAX_CANDIDATES][MAX_CARRIERS];
    shortint expected_im[MAX_CANDIDATES][MAX_CARRIERS];
    longint power;
    longint time_correlation;
    longint frequency_correlation;
    bit decided_cubic;
    int decided_class;

    function new(model_config_t c, bit p2_symbol, bit pn_bit, int symbol_index);
      cfg = c;
      p2 = p2_symbol;
      pn = pn_bit;
      index = symbol_index;
      carriers_in = 0;
      candidates = 0;
      computed = 0;
    endfunction

    function int spacing();
      return p2 ? cfg.dp : cfg.dx;
    endfunction
  endclass

  // Weight table and the loaded set

  class weight_store;
    bit [63:0] table_word[512];
    bit table_known[512];
    int loaded_class;
    int loaded_spacing;
    bit loaded_valid;
    int loaded[MAX_WEIGHTS];
    int reloads;

    function new();
      foreach (table_known[a])
        table_known[a] = 0;
      loaded_valid = 0;
      reloads = 0;
    endfunction

    static function int set_words(int spacing);
      return (6 * spacing + 4) / 5;
    endfunction

    static function int weight_of(bit [63:0] word, int e);
      return int'(sign_extend(longint'(word >> (12 * (e % 5))), 12));
    endfunction

    function bit set_known(int set, int spacing);
      for (int w = 0; w < set_words(spacing); w++)
        if (!table_known[32 * set + w])
          return 0;
      return 1;
    endfunction

    function void write(int address, bit [63:0] data);
      table_word[address] = data;
      table_known[address] = 1;
      if (loaded_valid && address / 32 == 4 * loaded_class + spacing_code(loaded_spacing))
        loaded_valid = 0;
    endfunction

    function void reset();
      loaded_valid = 0;
    endfunction

    function void read_set(int set, int spacing, output int weights[MAX_WEIGHTS]);
      for (int e = 0; e < MAX_WEIGHTS; e++)
        weights[e] = 0;
      for (int e = 0; e < 6 * spacing; e++)
        weights[e] = weight_of(table_word[32 * set + e / 5], e);
    endfunction

    // The set wanted at a symbol's first carrier, reloaded when it differs or is invalid
    function void select(int symbol_class, int spacing);
      if (!loaded_valid || loaded_class != symbol_class || loaded_spacing != spacing) begin
        read_set(4 * symbol_class + spacing_code(spacing), spacing, loaded);
        loaded_class = symbol_class;
        loaded_spacing = spacing;
        loaded_valid = 1;
        reloads++;
      end
    endfunction
  endclass

  // Pilot history, interpolator, filter and statistics

  class estimator_model;
    weight_store weights;
    bit [63:0] bank_word[4][1024];
    bit bank_written[4][1024];
    bit seeded;
    bit have_first_data;
    int first_data;
    int data_count;
    bit decision_cubic[2];
    int decision_class[2];
    int status_class;
    bit status_cubic;
    bit status_data;
    int pending_address[$];
    bit [63:0] pending_data[$];
    string error_text;
    bit reference_bit[MAX_CARRIERS];
    int ls_re[MAX_CARRIERS];
    int ls_im[MAX_CARRIERS];
    int column_re[MAX_COLUMNS];
    int column_im[MAX_COLUMNS];
    int carried_count;
    int carried_column[MAX_COLUMNS];
    int carried_re[MAX_COLUMNS];
    int carried_im[MAX_COLUMNS];
    bit carried_has_tap1[MAX_COLUMNS];
    int carried_tap1_re[MAX_COLUMNS];
    int carried_tap1_im[MAX_COLUMNS];

    function new();
      weights = new();
      foreach (bank_written[b, a])
        bank_written[b][a] = 0;
      reference_bits(MAX_CARRIERS, reference_bit);
      reset();
    endfunction

    // Reference bit of carrier k before the PN bit
    function bit reference(model_config_t c, int k);
      return reference_bit[k + sequence_start(c.carriers)];
    endfunction

    function void reset();
      seeded = 0;
      have_first_data = 0;
      data_count = 0;
      decision_cubic[0] = 0;
      decision_cubic[1] = 0;
      decision_class[0] = 0;
      decision_class[1] = 0;
      status_class = 0;
      status_cubic = 0;
      status_data = 0;
      weights.reset();
    endfunction

    // Table writes seen from the ring: issued, then certainly landed
    function void table_issue(int address, bit [63:0] data);
      pending_address.push_back(address);
      pending_data.push_back(data);
    endfunction

    function void table_land();
      if (pending_address.size() == 0)
        return;
      weights.write(pending_address.pop_front(), pending_data.pop_front());
    endfunction

    // Decide the symbol's mode, class and weight candidates at its first carrier
    function void begin_symbol(symbol_record s);
      int spacing;
      int symbol_class;
      int set;
      spacing = s.spacing();

      // Mode and class, with P2 taking the class of the next data symbol
      if (s.p2) begin
        seeded = 1;
        have_first_data = 0;
        s.seeded = 1;
        s.cubic = 0;
        symbol_class = decision_class[data_count % 2];
      end else begin
        if (seeded && !have_first_data) begin
          have_first_data = 1;
          first_data = s.index;
        end
        // Only data symbols after a P2 are counted, and only they decide
        s.seeded = seeded;
        s.data_number = seeded ? s.index - first_data : 0;
        s.parity = data_count % 2;
        if (seeded)
          data_count++;
        case (s.cfg.mode_force)
          1: s.cubic = 0;
          2: s.cubic = 1;
          default: s.cubic = decision_cubic[s.parity];
        endcase
        if (!cubic_allowed(s.cfg))
          s.cubic = 0;
        symbol_class = decision_class[s.parity];
      end
      if (s.cfg.class_force[2])
        symbol_class = s.cfg.class_force & 3;
      s.symbol_class = symbol_class;
      status_class = symbol_class;
      status_cubic = s.cubic;
      status_data = !s.p2;

      // Loaded set first, then the set that a table write in flight could give
      set = 4 * symbol_class + spacing_code(spacing);
      weights.select(symbol_class, spacing);
      s.candidates = 1;
      s.weight[0] = weights.loaded;
      s.candidate_class[0] = symbol_class;
      if (pending_address.size() != 0) begin
        int trial[MAX_WEIGHTS];
        bit [63:0] saved[$];
        foreach (pending_address[p]) begin
          saved.push_back(weights.table_word[pending_address[p]]);
          weights.table_word[pending_address[p]] = pending_data[p];
        end
        weights.read_set(set, spacing, trial);
        for (int p = pending_address.size() - 1; p >= 0; p--)
          weights.table_word[pending_address[p]] = saved.pop_back();
        if (trial != s.weight[0]) begin
          s.weight[1] = trial;
          s.candidate_class[1] = symbol_class;
          s.candidates = 2;
        end
      end
      if (!weights.set_known(set, spacing))
        error_text = $sformatf("symbol %0d wants weight set %0d, which was never written", s.index, set);
    endfunction

    function bit history_read(model_config_t c, int group, int column, output int re, output int im);
      int bank;
      int address;
      int lane;
      bit [63:0] word;
      re = 0;
      im = 0;
      if (group < 0)
        return 0;
      history_place(c, group, column, bank, address, lane);
      // Report a word that no symbol has written, since its tag and lanes are whatever the SRAM powered up with
      if (!bank_written[bank][address]) begin
        if (error_text == "")
          error_text = $sformatf("group %0d of column %0d is read at bank %0d address %0d, which was never written",
                                 group, column, bank, address);
        return 0;
      end
      word = bank_word[bank][address];
      if (word[63:60] != 4'(group))
        return 0;
      re = int'(sign_extend(longint'(word >> (20 * lane)), 10));
      im = int'(sign_extend(longint'(word >> (20 * lane + 10)), 10));
      return 1;
    endfunction

    function void history_write(model_config_t c, int group, int column, int re, int im);
      int bank;
      int address;
      int lane;
      bit [63:0] word;
      history_place(c, group, column, bank, address, lane);
      if (address > 1023) begin
        error_text = $sformatf("configuration places column %0d at address %0d", column, address);
        return;
      end
      word = bank_written[bank][address] ? bank_word[bank][address] : 64'd0;
      word[20 * lane +: 10] = 10'(re);
      word[20 * lane + 10 +: 10] = 10'(im);
      word[63:60] = 4'(group);
      bank_word[bank][address] = word;
      bank_written[bank][address] = 1;
    endfunction

    // Continual-pilot estimate of carrier k, as est_cp_* delivers it once the carrier is accepted
    // It needs no history, so every data symbol gives it, with or without estimates on est_*.
    function bit continual_estimate(symbol_record s, int k, output int re, output int im);
      bit negate;
      re = 0;
      im = 0;
      if (carrier_kind(s.cfg, s.p2, s.index, k, s.continual_flag[k]) != KIND_CONTINUAL)
        return 0;
      negate = reference(s.cfg, k) ^ s.pn;
      re = least_squares(s.re[k], s.cfg.gain_cp, negate);
      im = least_squares(s.im[k], s.cfg.gain_cp, negate);
      return 1;
    endfunction

    // Pilots of a data symbol's carried columns, each with its tap 1 from the group before
    function void gather_carried(symbol_record s, int group);
      model_config_t c;
      c = s.cfg;
      carried_count = 0;
      for (int column = grid_symbol(c, s.index) % c.dy; column < c.columns; column += c.dy) begin
        int k;
        int n;
        k = column * c.dx;
        n = carried_count;
        carried_column[n] = column;
        carried_re[n] = least_squares(s.re[k], c.gain_sp, reference(c, k) ^ s.pn);
        carried_im[n] = least_squares(s.im[k], c.gain_sp, reference(c, k) ^ s.pn);
        carried_has_tap1[n] = s.seeded && history_read(c, group - 1, column, carried_tap1_re[n], carried_tap1_im[n]);
        carried_count++;
      end
    endfunction

    // Power, time and frequency correlation over the gathered columns, saturating as the hardware does
    function void carried_sums(output longint p, output longint rt, output longint rf);
      p = 0;
      rt = 0;
      rf = 0;
      for (int n = 0; n < carried_count; n++) begin
        longint h_re;
        longint h_im;
        h_re = carried_re[n];
        h_im = carried_im[n];
        if (carried_has_tap1[n]) begin
          p = p + h_re * h_re + h_im * h_im;
          if (p > 64'hffff_ffff)
            p = 64'hffff_ffff;
          rt = saturate(rt + h_re * carried_tap1_re[n] + h_im * carried_tap1_im[n], 32);
        end
        if (n > 0)
          rf = saturate(rf + h_re * carried_re[n - 1] + h_im * carried_im[n - 1], 32);
      end
    endfunction

    // Group that the next data symbol will write, as begin_symbol will find it
    function int next_group(model_config_t c, int index);
      int number;
      number = (seeded && have_first_data) ? index - first_data : 0;
      return number / c.dy + 1;
    endfunction

    // Expected estimates and statistics once every carrier of the symbol is in
    function void end_symbol(symbol_record s);
      model_config_t c;
      int spacing;
      int column_count;
      c = s.cfg;
      if (c.carriers > MAX_CARRIERS || c.columns > MAX_COLUMNS || (c.carriers - 1) / c.dp + 1 > MAX_COLUMNS) begin
        error_text = $sformatf("symbol %0d has more carriers or columns than the model holds", s.index);
        return;
      end

      // Classify and remove the reference
      for (int k = 0; k < c.carriers; k++) begin
        int kind;
        kind = carrier_kind(c, s.p2, s.index, k, s.continual_flag[k]);
        s.kind[k] = byte'(kind);
        ls_re[k] = 0;
        ls_im[k] = 0;
        if (kind != KIND_DATA) begin
          bit negate;
          negate = reference(c, k) ^ s.pn;
          ls_re[k] = least_squares(s.re[k], kind_gain(c, kind), negate);
          ls_im[k] = least_squares(s.im[k], kind_gain(c, kind), negate);
        end
      end

      spacing = s.spacing();
      if (s.p2) begin
        // Seed group 0 and filter on the P2 grid
        for (int column = 0; column < c.columns; column++)
          if (column * c.dx < c.carriers)
            history_write(c, 0, column, ls_re[column * c.dx], ls_im[column * c.dx]);
        column_count = (c.carriers - 1) / c.dp + 1;
        for (int column = 0; column < column_count; column++) begin
          column_re[column] = ls_re[column * c.dp];
          column_im[column] = ls_im[column * c.dp];
        end
      end else begin
        int group;
        int slot;
        int q;
        int t;
        longint p;
        longint rt;
        longint rf;
        q = s.data_number / c.dy;
        t = s.data_number % c.dy;
        group = q + 1;
        slot = grid_symbol(c, s.index) % c.dy;
        column_count = c.columns;

        // Store the carried columns
        if (s.seeded)
          for (int column = slot; column < c.columns; column += c.dy)
            history_write(c, group, column, ls_re[column * c.dx], ls_im[column * c.dx]);

        // Interpolate every column in time
        for (int column = 0; column < c.columns; column++) begin
          int d;
          int first_group;
          int taps;
          int tap_re[4];
          int tap_im[4];
          bit available[4];
          longint sum_re;
          longint sum_im;
          d = ((grid_symbol(c, s.index) - column) % c.dy + c.dy) % c.dy;
          first_group = (d <= t) ? q + 1 : q;
          taps = s.cubic ? 4 : 2;
          for (int i = 0; i < taps; i++)
            available[i] = s.seeded && history_read(c, first_group - i, column, tap_re[i], tap_im[i]);
          if (!available[0]) begin
            column_re[column] = 0;
            column_im[column] = 0;
            continue;
          end
          for (int i = 1; i < taps; i++)
            if (!available[i]) begin
              tap_re[i] = tap_re[i - 1];
              tap_im[i] = tap_im[i - 1];
            end
          sum_re = 0;
          sum_im = 0;
          for (int i = 0; i < taps; i++) begin
            int coefficient;
            coefficient = lagrange_coefficient(s.cubic, d, c.dy, i);
            sum_re += longint'(coefficient) * tap_re[i];
            sum_im += longint'(coefficient) * tap_im[i];
          end
          column_re[column] = int'(narrow(sum_re, 10, 10));
          column_im[column] = int'(narrow(sum_im, 10, 10));
        end

        // Accumulate the statistics over the carried columns
        gather_carried(s, group);
        carried_sums(p, rt, rf);
        s.power = p;
        s.time_correlation = rt;
        s.frequency_correlation = rf;
        s.decided_cubic = (p - rt) > (p >>> c.doppler_shift);
        s.decided_class = (((p - rf) > (p >>> c.class_shift0)) ? 1 : 0) +
                          (((p - rf) > (p >>> c.class_shift1)) ? 1 : 0) +
                          (((p - rf) > (p >>> c.class_shift2)) ? 1 : 0);
        if (s.seeded) begin
          decision_cubic[s.parity] = s.decided_cubic;
          decision_class[s.parity] = s.decided_class;
        end
      end

      // Filter in frequency
      for (int candidate = 0; candidate < s.candidates; candidate++) begin
        for (int k = 0; k < c.carriers; k++) begin
          int column;
          int phase;
          longint sum_re;
          longint sum_im;
          column = k / spacing;
          phase = k % spacing;
          sum_re = 0;
          sum_im = 0;
          for (int i = 0; i < FILTER_TAPS; i++) begin
            int tap;
            int w;
            tap = column - TAPS_LEFT + i;
            if (tap < 0)
              tap = 0;
            if (tap > column_count - 1)
              tap = column_count - 1;
            w = s.weight[candidate][WEIGHT_STRIDE * phase + i];
            sum_re += longint'(w) * column_re[tap];
            sum_im += longint'(w) * column_im[tap];
          end
          s.expected_re[candidate][k] = shortint'(narrow(sum_re, 10, 10));
          s.expected_im[candidate][k] = shortint'(narrow(sum_im, 10, 10));
        end
      end
      s.computed = 1;
    endfunction
  endclass

  // P1 detector

  class p1_model;
    int twiddle_re[1024];
    int twiddle_im[1024];
    longint arctangent[14];
    int count;
    int sample_re[2048];
    int sample_im[2048];
    int shifted_re[2048];
    int shifted_im[2048];
    longint ca_re[1024];
    longint ca_im[1024];
    longint ab_re[1024];
    longint ab_im[1024];
    longint ca_sum_re;
    longint ca_sum_im;
    longint ab_sum_re;
    longint ab_sum_im;
    int ca_metric[1024];
    bit searching;
    int search_start;
    int best_metric;
    int best_number;
    longint best_re;
    longint best_im;
    int next_search;
    int reports;
    int last_metric;
    int ca_point[1024];
    int last_ab_point;
    int last_ca_point;

    function new();
      real pi;
      pi = 3.14159265358979323846;
      for (int n = 0; n < 1024; n++) begin
        twiddle_re[n] = int'(round_real(2047.0 * $cos(2.0 * pi * n / 1024.0)));
        twiddle_im[n] = int'(round_real(-2047.0 * $sin(2.0 * pi * n / 1024.0)));
      end
      for (int i = 0; i < 14; i++)
        arctangent[i] = round_real(65536.0 * $atan(1.0 / real'(longint'(1) <<< i)) / pi);
      reports = 0;
      reset();
    endfunction

    function void reset();
      count = 0;
      ca_sum_re = 0;
      ca_sum_im = 0;
      ab_sum_re = 0;
      ab_sum_im = 0;
      searching = 0;
      next_search = 0;
    endfunction

    static function longint magnitude(longint re, longint im);
      longint a;
      longint b;
      a = (re < 0) ? -re : re;
      b = (im < 0) ? -im : im;
      if (a > b)
        return a + b / 2;
      return b + a / 2;
    endfunction

    // Place of a magnitude between two metric steps; 0 and 511 lie next to a step
    static function int rounding_point(longint re, longint im);
      return int'((magnitude(re, im) + 256) % 512);
    endfunction

    static function int metric(longint re, longint im);
      longint m;
      m = round_shift(magnitude(re, im), 9);
      return (m > 65535) ? 65535 : int'(m);
    endfunction

    function int angle(longint re, longint im);
      longint x;
      longint y;
      longint z;
      if (re < 0) begin
        x = -re;
        y = -im;
        z = (im >= 0) ? 65536 : -65536;
      end else begin
        x = re;
        y = im;
        z = 0;
      end
      for (int i = 0; i < 14; i++) begin
        longint next_x;
        if (y >= 0) begin
          next_x = x + (y >>> i);
          y = y - (x >>> i);
          z = z + arctangent[i];
        end else begin
          next_x = x - (y >>> i);
          y = y + (x >>> i);
          z = z - arctangent[i];
        end
        x = next_x;
      end
      return int'(narrow(z, 5, 12));
    endfunction

    // Take one sample, and give a report when a search ends with it
    function bit push(int re, int im, int threshold, output int position, output int ffo);
      int n;
      int older_re;
      int older_im;
      int older_shifted_re;
      int older_shifted_im;
      longint x1_re;
      longint x1_im;
      longint x2_re;
      longint x2_im;
      longint leaving_re;
      longint leaving_im;
      int m;
      n = count;
      position = 0;
      ffo = 0;

      // Shift the sample down by one carrier
      sample_re[n % 2048] = re;
      sample_im[n % 2048] = im;
      shifted_re[n % 2048] = int'(narrow(longint'(re) * twiddle_re[n % 1024] -
                                         longint'(im) * twiddle_im[n % 1024], 11, 10));
      shifted_im[n % 2048] = int'(narrow(longint'(re) * twiddle_im[n % 1024] +
                                         longint'(im) * twiddle_re[n % 1024], 11, 10));

      // C-A product
      older_shifted_re = (n >= 542) ? shifted_re[(n - 542) % 2048] : 0;
      older_shifted_im = (n >= 542) ? shifted_im[(n - 542) % 2048] : 0;
      x1_re = narrow(longint'(re) * older_shifted_re + longint'(im) * older_shifted_im, 4, 16);
      x1_im = narrow(longint'(im) * older_shifted_re - longint'(re) * older_shifted_im, 4, 16);

      // A-B product
      older_re = (n >= 482) ? sample_re[(n - 482) % 2048] : 0;
      older_im = (n >= 482) ? sample_im[(n - 482) % 2048] : 0;
      x2_re = narrow(longint'(shifted_re[n % 2048]) * older_re +
                     longint'(shifted_im[n % 2048]) * older_im, 4, 16);
      x2_im = narrow(longint'(shifted_im[n % 2048]) * older_re -
                     longint'(shifted_re[n % 2048]) * older_im, 4, 16);

      // Moving sums
      leaving_re = (n >= 542) ? ca_re[(n - 542) % 1024] : 0;
      leaving_im = (n >= 542) ? ca_im[(n - 542) % 1024] : 0;
      ca_sum_re = ca_sum_re + x1_re - leaving_re;
      ca_sum_im = ca_sum_im + x1_im - leaving_im;
      ca_re[n % 1024] = x1_re;
      ca_im[n % 1024] = x1_im;
      leaving_re = (n >= 482) ? ab_re[(n - 482) % 1024] : 0;
      leaving_im = (n >= 482) ? ab_im[(n - 482) % 1024] : 0;
      ab_sum_re = ab_sum_re + x2_re - leaving_re;
      ab_sum_im = ab_sum_im + x2_im - leaving_im;
      ab_re[n % 1024] = x2_re;
      ab_im[n % 1024] = x2_im;

      // Combined metric, C-A delayed by 964 samples
      m = ((n >= 964) ? ca_metric[(n - 964) % 1024] : 0) + metric(ab_sum_re, ab_sum_im);
      ca_metric[n % 1024] = metric(ca_sum_re, ca_sum_im);
      last_metric = m;
      last_ab_point = rounding_point(ab_sum_re, ab_sum_im);
      last_ca_point = (n >= 964) ? ca_point[(n - 964) % 1024] : 256;
      ca_point[n % 1024] = rounding_point(ca_sum_re, ca_sum_im);
      count++;

      // Peak search
      if (!searching) begin
        if (n >= 2047 && n >= next_search && m >= threshold) begin
          searching = 1;
          search_start = n;
          best_metric = m;
          best_number = n;
          best_re = ab_sum_re;
          best_im = ab_sum_im;
        end
      end else if (m > best_metric) begin
        best_metric = m;
        best_number = n;
        best_re = ab_sum_re;
        best_im = ab_sum_im;
      end
      if (searching && n == search_start + 1023) begin
        searching = 0;
        next_search = n + 1024;
        position = best_number % 65536;
        ffo = angle(best_re, best_im);
        reports++;
        return 1;
      end
      return 0;
    endfunction
  endclass

endpackage
