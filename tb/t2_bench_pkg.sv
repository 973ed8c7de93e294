// Testbench stimulus and bookkeeping

package t2_bench_pkg;

  import t2_model_pkg::*;

  localparam real PI = 3.14159265358979323846;

  // Unit amplitude of a carrier in FFT counts
  localparam real UNIT = 900.0;

  // Pilot boosts, with the gains that remove them
  localparam real BOOST_P2 = 1.30;
  localparam real BOOST_SP = 4.0 / 3.0;
  localparam real BOOST_CP = 1.50;

  function automatic int gain_of_boost(real boost);
    return int'(round_real(2048.0 / boost));
  endfunction

  // Reproducible random numbers, independent of the simulator's own
  class random_source;
    int unsigned state;

    function new(int unsigned seed);
      state = (seed == 0) ? 32'h1234_5678 : seed;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    // Sum of four uniforms, scaled to unit variance
    function real gaussian();
      int unsigned a;
      int unsigned b;
      a = next();
      b = next();
      return (real'(a[15:0]) + real'(a[31:16]) + real'(b[15:0]) + real'(b[31:16]) - 131070.0) / 37837.0;
    endfunction
  endclass

  // Multipath channel whose taps turn slowly from symbol to symbol
  class channel_model;
    int taps;
    real delay[8];
    real gain_re[8];
    real gain_im[8];
    real doppler[8];
    real noise;
    real response_re[MAX_CARRIERS];
    real response_im[MAX_CARRIERS];

    function new();
      taps = 0;
      noise = 0.0;
    endfunction

    function void add_tap(real tap_delay, real magnitude, real phase, real tap_doppler);
      delay[taps] = tap_delay;
      gain_re[taps] = magnitude * $cos(phase);
      gain_im[taps] = magnitude * $sin(phase);
      doppler[taps] = tap_doppler;
      taps++;
    endfunction

    // Response at every carrier of a symbol, by rotating each tap from carrier to carrier
    function void symbol_response(int fft_size, int carriers, real time_index);
      for (int k = 0; k < carriers; k++) begin
        response_re[k] = 0.0;
        response_im[k] = 0.0;
      end
      for (int p = 0; p < taps; p++) begin
        real angle;
        real tap_re;
        real tap_im;
        real step_re;
        real step_im;
        real next_re;
        angle = 2.0 * PI * doppler[p] * time_index + 2.0 * PI * delay[p] * real'(carriers / 2) / real'(fft_size);
        tap_re = gain_re[p] * $cos(angle) - gain_im[p] * $sin(angle);
        tap_im = gain_re[p] * $sin(angle) + gain_im[p] * $cos(angle);
        step_re = $cos(2.0 * PI * delay[p] / real'(fft_size));
        step_im = -$sin(2.0 * PI * delay[p] / real'(fft_size));
        for (int k = 0; k < carriers; k++) begin
          response_re[k] += tap_re;
          response_im[k] += tap_im;
          next_re = tap_re * step_re - tap_im * step_im;
          tap_im = tap_re * step_im + tap_im * step_re;
          tap_re = next_re;
        end
      end
    endfunction
  endclass

  function automatic int clip(real x, int bits);
    return int'(saturate(round_real(x), bits));
  endfunction

  // Received carriers of one symbol, with pilots, boosts and noise
  function automatic void make_symbol(model_config_t c, bit p2, bit pn, int index, int fft_size,
                                      real time_index, channel_model channel, random_source random,
                                      symbol_record s);
    bit reference_bit[MAX_CARRIERS];
    int start;
    start = sequence_start(c.carriers);
    reference_bits(c.carriers + start, reference_bit);
    channel.symbol_response(fft_size, c.carriers, time_index);
    for (int k = 0; k < c.carriers; k++) begin
      real x_re;
      real x_im;
      real y_re;
      real y_im;
      int kind;
      kind = carrier_kind(c, p2, index, k, s.continual_flag[k]);
      case (kind)
        KIND_DATA: begin
          x_re = (random.next() & 32'h100) ? 0.7071 : -0.7071;
          x_im = (random.next() & 32'h100) ? 0.7071 : -0.7071;
        end
        KIND_SCATTERED: begin
          x_re = (reference_bit[k + start] ^ pn) ? -BOOST_SP : BOOST_SP;
          x_im = 0.0;
        end
        KIND_CONTINUAL: begin
          x_re = (reference_bit[k + start] ^ pn) ? -BOOST_CP : BOOST_CP;
          x_im = 0.0;
        end
        default: begin
          x_re = (reference_bit[k + start] ^ pn) ? -BOOST_P2 : BOOST_P2;
          x_im = 0.0;
        end
      endcase
      y_re = UNIT * (x_re * channel.response_re[k] - x_im * channel.response_im[k]) + channel.noise * random.gaussian();
      y_im = UNIT * (x_re * channel.response_im[k] + x_im * channel.response_re[k]) + channel.noise * random.gaussian();
      s.re[k] = clip(y_re, 12);
      s.im[k] = clip(y_im, 12);
    end
  endfunction

  // Lagrange weight of node i at x, over the nodes first .. last
  function automatic real lagrange(real x, int i, int first, int last);
    real value;
    value = 1.0;
    for (int j = first; j <= last; j++)
      if (j != i)
        value = value * (x - real'(j)) / real'(i - j);
    return value;
  endfunction

  // Frequency interpolation weights of one class and spacing, for the filter's taps
  function automatic void class_weights(int symbol_class, int spacing, int variant,
                                        output int weight[MAX_WEIGHTS]);
    for (int e = 0; e < MAX_WEIGHTS; e++)
      weight[e] = 0;
    for (int phase = 0; phase < spacing; phase++) begin
      real x;
      real value[WEIGHT_STRIDE];
      x = real'(phase) / real'(spacing);
      for (int i = 0; i < WEIGHT_STRIDE; i++)
        value[i] = 0.0;

      // Tap i filters column c + i - TAPS_LEFT
      for (int i = 0; i < FILTER_TAPS; i++) begin
        int node;
        node = i - TAPS_LEFT;
        case (symbol_class)
          0: value[i] = (node == 0) ? 1.0 - x : (node == 1) ? x : 0.0;
          1: value[i] = (node >= -1 && node <= 1) ? lagrange(x, node, -1, 1) : 0.0;
          2: value[i] = lagrange(x, node, -TAPS_LEFT, FILTER_TAPS - 1 - TAPS_LEFT);
          default: begin
            // Linear, smoothed over the neighbouring columns
            case (node)
              -1: value[i] = 0.25 * (1.0 - x);
              0: value[i] = 0.5 * (1.0 - x) + 0.25 * x;
              1: value[i] = 0.25 * (1.0 - x) + 0.5 * x;
              2: value[i] = 0.25 * x;
              default: value[i] = 0.0;
            endcase
          end
        endcase
      end
      for (int i = 0; i < FILTER_TAPS; i++)
        weight[WEIGHT_STRIDE * phase + i] = int'(round_real(1024.0 * value[i])) + ((i == TAPS_LEFT) ? variant : 0);
    end
  endfunction

  // Pack the weights of a set into its table words
  function automatic void pack_weights(int spacing, input int weight[MAX_WEIGHTS], output bit [63:0] words[32]);
    for (int w = 0; w < 32; w++)
      words[w] = 64'd0;
    for (int e = 0; e < 6 * spacing; e++)
      words[e / 5][12 * (e % 5) +: 12] = 12'(weight[e]);
  endfunction

  // Time-domain samples with P1 symbols at known positions and a frequency offset
  class sample_source;
    int p1_start[$];
    real p1_offset[$];
    real p1_level[$];
    int loud_from;
    int loud_to;
    real offset;
    real level;
    real noise;
    real a_re[1024];
    real a_im[1024];
    random_source random;
    int current_p1;

    function new(int unsigned seed);
      random = new(seed);
      offset = 0.0;
      loud_from = 0;
      loud_to = 0;
      level = 110.0;
      noise = 8.0;
      current_p1 = -1;
    endfunction

    function void new_p1_symbol(real amplitude);
      for (int i = 0; i < 1024; i++) begin
        a_re[i] = amplitude * random.gaussian();
        a_im[i] = amplitude * random.gaussian();
      end
    endfunction

    function void add_p1(int start, real p1_frequency_offset, real amplitude = -1.0);
      p1_start.push_back(start);
      p1_offset.push_back(p1_frequency_offset);
      p1_level.push_back((amplitude < 0.0) ? level : amplitude);
    endfunction

    function void clear_p1();
      p1_start.delete();
      p1_offset.delete();
      p1_level.delete();
      current_p1 = -1;
    endfunction

    // Sample n of the stream, counted from the detector's sample 0
    function void sample(int n, output int re, output int im);
      real s_re;
      real s_im;
      real angle;
      real r_re;
      real r_im;
      real stream_offset;
      int position;

      // Each P1 brings its own frequency offset, kept until the next
      stream_offset = offset;
      foreach (p1_start[p])
        if (n >= p1_start[p])
          stream_offset = p1_offset[p];

      // Noise, clipped to full scale in the loud stretch
      s_re = level * random.gaussian();
      s_im = level * random.gaussian();
      if (n >= loud_from && n < loud_to) begin
        s_re = 30.0 * s_re;
        s_im = 30.0 * s_im;
      end
      foreach (p1_start[p]) begin
        position = n - p1_start[p];
        if (position >= 0 && position < 2048) begin
          if (current_p1 != p) begin
            new_p1_symbol(p1_level[p]);
            current_p1 = p;
          end
          if (position < 542) begin
            angle = 2.0 * PI * n / 1024.0;
            s_re = a_re[position] * $cos(angle) - a_im[position] * $sin(angle);
            s_im = a_re[position] * $sin(angle) + a_im[position] * $cos(angle);
          end else if (position < 1566) begin
            s_re = a_re[position - 542];
            s_im = a_im[position - 542];
          end else begin
            angle = 2.0 * PI * n / 1024.0;
            s_re = a_re[position - 1024] * $cos(angle) - a_im[position - 1024] * $sin(angle);
            s_im = a_re[position - 1024] * $sin(angle) + a_im[position - 1024] * $cos(angle);
          end
        end
      end
      angle = 2.0 * PI * stream_offset * n / 1024.0;
      r_re = s_re * $cos(angle) - s_im * $sin(angle) + noise * random.gaussian();
      r_im = s_re * $sin(angle) + s_im * $cos(angle) + noise * random.gaussian();
      re = clip(r_re, 10);
      im = clip(r_im, 10);
    endfunction
  endclass

  // Carriers that the frame controller flags on fft_cp, the same in every symbol
  class continual_pattern;
    bit flag[MAX_CARRIERS];
  endclass

  // Every period-th carrier from offset
  function automatic continual_pattern regular_pattern(int period, int offset);
    continual_pattern pattern;
    pattern = new();
    for (int k = offset; k < MAX_CARRIERS; k += period)
      pattern.flag[k] = 1;
    return pattern;
  endfunction

  // Runs of length flagged carriers, one run starting every period carriers
  function automatic continual_pattern clustered_pattern(int length, int period);
    continual_pattern pattern;
    pattern = new();
    for (int start = 0; start < MAX_CARRIERS; start += period)
      for (int k = start; k < start + length && k < MAX_CARRIERS; k++)
        pattern.flag[k] = 1;
    return pattern;
  endfunction

  // Carrier values that a test gives in place of the channel's
  class carrier_values;
    int re[MAX_CARRIERS];
    int im[MAX_CARRIERS];
  endclass

  // A symbol for the FFT driver to send, with the cycles that fft_valid stays low before some of its carriers
  class symbol_job;
    bit p2;
    bit pn;
    int index;
    real time_index;
    channel_model channel;
    continual_pattern continual;
    int tune;
    carrier_values given;
    int pause[int];

    function new(bit p2_symbol, int symbol_index, real symbol_time, channel_model symbol_channel,
                 continual_pattern symbol_continual, int tune_kind);
      p2 = p2_symbol;
      pn = symbol_index % 2;
      index = symbol_index;
      time_index = symbol_time;
      channel = symbol_channel;
      continual = symbol_continual;
      tune = tune_kind;
      given = null;
    endfunction
  endclass

  // A symbol whose estimates are due, and what has come out of it
  class tracked_symbol;
    symbol_record record;
    int outputs;
    longint accepted_at[MAX_CARRIERS];
    shortint got_re[MAX_CARRIERS];
    shortint got_im[MAX_CARRIERS];
    int alive;
    int mismatches;
    longint first_cycle;
    bit measured;
    int serial;
    bit lost[int];

    function new(symbol_record r, longint cycle, int symbol_serial);
      record = r;
      serial = symbol_serial;
      outputs = 0;
      alive = (1 << r.candidates) - 1;
      mismatches = 0;
      first_cycle = cycle;
      measured = 0;
    endfunction
  endclass

  // Continual queue, cycle by cycle
  // A pilot is pushed 3 cycles after its carrier is accepted and popped in the cycle in which its carrier's taps are
  // registered. A push that finds every entry taken, with no pop in the same cycle, is lost.
  class continual_queue_model;
    tracked_symbol entry_symbol[$];
    int entry_carrier[$];
    longint push_cycle[$];
    tracked_symbol push_symbol[$];
    int push_carrier[$];
    int worst;
    int recent_worst;
    int lost;
    int full_with_pop;
    longint last_lost_cycle;
    string error_text;

    function new();
      worst = 0;
      recent_worst = 0;
      lost = 0;
      full_with_pop = 0;
      last_lost_cycle = -1;
      error_text = "";
    endfunction

    function void reset();
      entry_symbol.delete();
      entry_carrier.delete();
      push_cycle.delete();
      push_symbol.delete();
      push_carrier.delete();
    endfunction

    function void schedule(longint cycle, tracked_symbol t, int k);
      push_cycle.push_back(cycle);
      push_symbol.push_back(t);
      push_carrier.push_back(k);
    endfunction

    // Take one cycle, with the carrier whose taps are registered in it; 1 when that carrier pops the head
    function bit step(longint cycle, tracked_symbol t, int k);
      bit pop;
      pop = t != null && entry_symbol.size() != 0 && entry_symbol[0] == t && entry_carrier[0] == k;
      while (push_cycle.size() != 0 && push_cycle[0] <= cycle) begin
        tracked_symbol s;
        int carrier;
        if (push_cycle[0] < cycle && error_text == "")
          error_text = $sformatf("queue model: push of carrier %0d due at cycle %0d, stepped at %0d", push_carrier[0],
                                 push_cycle[0], cycle);
        s = push_symbol.pop_front();
        carrier = push_carrier.pop_front();
        void'(push_cycle.pop_front());
        if (entry_symbol.size() >= CONTINUAL_DEPTH && pop)
          full_with_pop++;
        if (entry_symbol.size() - int'(pop) >= CONTINUAL_DEPTH) begin
          s.lost[carrier] = 1;
          lost++;
          last_lost_cycle = cycle;
        end else begin
          entry_symbol.push_back(s);
          entry_carrier.push_back(carrier);
        end
      end
      if (pop) begin
        void'(entry_symbol.pop_front());
        void'(entry_carrier.pop_front());
      end
      if (entry_symbol.size() > worst)
        worst = entry_symbol.size();
      if (entry_symbol.size() > recent_worst)
        recent_worst = entry_symbol.size();
      return pop;
    endfunction
  endclass

endpackage
