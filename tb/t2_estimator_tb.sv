// Estimator top-level testbench

module t2_estimator_tb;

  import t2_model_pkg::*;
  import t2_bench_pkg::*;

  // Ports

  logic        clk_dsp = 0;
  logic        clk_ring = 0;
  logic        rst_dsp_n = 0;
  logic        rst_ring_n = 0;
  logic        scan_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;
  logic        smp_valid = 0;
  logic [9:0]  smp_re = 0;
  logic [9:0]  smp_im = 0;
  logic        p1_valid;
  logic [15:0] p1_position;
  logic [11:0] p1_ffo;
  logic        fft_valid = 0;
  logic        fft_ready;
  logic        fft_p2 = 0;
  logic        fft_pn = 0;
  logic        fft_cp = 0;
  logic [11:0] fft_symbol = 0;
  logic [14:0] fft_carrier = 0;
  logic [11:0] fft_re = 0;
  logic [11:0] fft_im = 0;
  logic        est_valid;
  logic        est_last;
  logic [1:0]  est_kind;
  logic [14:0] est_carrier;
  logic [9:0]  est_re;
  logic [9:0]  est_im;
  logic        est_cp_valid;
  logic [14:0] est_cp_carrier;
  logic [9:0]  est_cp_re;
  logic [9:0]  est_cp_im;
  logic        ring_in_valid = 0;
  logic        ring_in_write = 0;
  logic [7:0]  ring_in_addr = 0;
  logic [15:0] ring_in_data = 0;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic [7:0]  ring_out_addr;
  logic [15:0] ring_out_data;

  t2_estimator dut (
    .clk_dsp        (clk_dsp),
    .clk_ring       (clk_ring),
    .rst_dsp_n      (rst_dsp_n),
    .rst_ring_n     (rst_ring_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .smp_valid      (smp_valid),
    .smp_re         (smp_re),
    .smp_im         (smp_im),
    .p1_valid       (p1_valid),
    .p1_position    (p1_position),
    .p1_ffo         (p1_ffo),
    .fft_valid      (fft_valid),
    .fft_ready      (fft_ready),
    .fft_p2         (fft_p2),
    .fft_pn         (fft_pn),
    .fft_cp         (fft_cp),
    .fft_symbol     (fft_symbol),
    .fft_carrier    (fft_carrier),
    .fft_re         (fft_re),
    .fft_im         (fft_im),
    .est_valid      (est_valid),
    .est_last       (est_last),
    .est_kind       (est_kind),
    .est_carrier    (est_carrier),
    .est_re         (est_re),
    .est_im         (est_im),
    .est_cp_valid   (est_cp_valid),
    .est_cp_carrier (est_cp_carrier),
    .est_cp_re      (est_cp_re),
    .est_cp_im      (est_cp_im),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data)
  );

  // Test selection and clocks

  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 9.114;

  initial begin
    #1;
    forever begin
      #(period_ns / 2.0);
      clk_dsp = ~clk_dsp;
    end
  end

  initial begin
    #3;
    forever begin
      #20;
      clk_ring = ~clk_ring;
    end
  end

  // Models and bench state

  ring_model ring = new();
  estimator_model model = new();
  p1_model p1 = new();
  random_source random;
  channel_model channel;
  continual_pattern continual;
  sample_source source;
  model_config_t dsp_config;
  model_config_t apply_config;

  int errors = 0;
  longint dsp_cycle = 0;
  longint ring_cycle = 0;
  int dsp_edges = 0;
  int ring_edges = 0;
  int dsp_reset_edges = 0;
  int ring_reset_edges = 0;

  bit apply_pending = 0;
  bit table_pending = 0;
  bit allow_table_overlap = 0;
  bit status_known = 0;
  int fft_size = 32768;
  int gap_percent = 0;
  int tuned_symbols[4] = '{0, 0, 0, 0};

  function automatic void fail(string text);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, text);
    if (errors >= 30) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // FFT stream monitor and estimate checker

  bit fft_taken = 0;
  bit ready_low_due = 0;
  symbol_record open_symbol = null;
  tracked_symbol open_tracked = null;
  tracked_symbol due[$];
  int discarded = 0;
  int symbols_accepted = 0;
  int symbols_checked = 0;
  int estimates_checked = 0;
  int unseeded_symbols = 0;
  longint figure_cycles = -1;
  int lag_errors = 0;
  int ready_low_run = 0;
  int ready_low_cycles = 0;
  int ready_low_holds = 0;
  int ready_low_index = 0;
  int ready_low_carrier = 0;
  int ready_low_bound = 0;
  int hold_worst = 0;
  int hold_worst_index = 0;
  int hold_worst_carrier = 0;
  int hold_worst_bound = 0;
  int test_hold_worst = 0;
  int test_hold_index = 0;
  int test_hold_carrier = 0;
  int test_hold_bound = 0;
  int slips_at_previous_start = 0;
  int slips_at_start = 0;
  int start_wait = 0;
  int start_wait_worst = 0;
  int start_wait_cycles = 0;
  int kind_seen[4] = '{0, 0, 0, 0};
  int class_seen[4] = '{0, 0, 0, 0};
  int cubic_symbols = 0;
  int linear_symbols = 0;
  bit measure_throughput = 0;

  // Estimate of carrier k registered at least 11 cycles after carrier k + L is accepted, seen by the monitor one edge
  // later. The design runs with its default of four filter taps, two of them right of the center.
  localparam int FILTER_TAPS = 4;
  localparam int RIGHT_TAPS = FILTER_TAPS - 1 - ((FILTER_TAPS >= 5) ? 2 : 1);
  localparam int ESTIMATE_DELAY = 12;
  longint previous_estimate_cycle = -1;
  int slips = 0;

  // Estimates of earlier symbols still to come when a carrier 0 is accepted, at most L + R + 10
  localparam int START_BOUND = OUTPUT_LAG + RIGHT_TAPS + 10;
  int start_outstanding_worst = 0;
  int start_bound_errors = 0;

  // Outputs kept for the tests that check them against figures of their own
  typedef struct {
    int symbol;
    bit p2;
    bit pn;
    int carrier;
    int kind;
    int re;
    int im;
  } output_record_t;

  bit record_outputs = 0;
  output_record_t estimate_record[$];
  output_record_t continual_record[$];

  function automatic void compare_estimate(tracked_symbol t, int k);
    symbol_record r;
    int still;
    r = t.record;
    still = 0;
    for (int c = 0; c < r.candidates; c++)
      if (t.alive[c] && r.expected_re[c][k] == t.got_re[k] && r.expected_im[c][k] == t.got_im[k])
        still |= 1 << c;
    if (still == 0) begin
      string kind_text;
      kind_text = r.p2 ? "P2" : "data";
      t.mismatches++;
      if (t.mismatches <= 3)
        fail($sformatf("symbol %0d (%s, l = %0d) carrier %0d kind %0d: expected (%0d, %0d), got (%0d, %0d)",
                       t.serial, kind_text, r.index, k, r.kind[k], r.expected_re[0][k], r.expected_im[0][k],
                       t.got_re[k], t.got_im[k]));
      return;
    end
    t.alive = still;
  endfunction

  function automatic void finish_symbol(tracked_symbol t);
    symbol_record r;
    r = t.record;
    symbols_checked++;
    if (t.mismatches > 3)
      $display("  symbol %0d: %0d mismatching estimates in all", t.serial, t.mismatches);
    if (t.lost.size() != 0)
      $display("  symbol %0d (l = %0d): %0d continual pilots lost from est_kind, the first at carrier %0d", t.serial,
               r.index, t.lost.size(), first_lost(t));
    if (r.candidates > 1)
      $display("  symbol %0d (l = %0d) matched weight candidates %0b of %0d", t.serial, r.index, t.alive,
               r.candidates);
  endfunction

  function automatic int first_lost(tracked_symbol t);
    int k;
    void'(t.lost.first(k));
    return k;
  endfunction

  function automatic void take_estimate();
    tracked_symbol t;
    symbol_record r;
    int k;
    int last;
    int kind;
    bit popped;
    longint due_cycle;
    due_cycle = -1;
    if (due.size() == 0) begin
      fail($sformatf("estimate for carrier %0d with none due", est_carrier));
      void'(step_queue(null, 0));
      return;
    end
    t = due[0];
    r = t.record;
    k = t.outputs;
    popped = step_queue(t, k);

    // Order and flags
    if (est_carrier != k)
      fail($sformatf("symbol %0d: estimate for carrier %0d, expected carrier %0d", r.index, est_carrier, k));

    // Check the lag from the edge at which carrier k + L, or the last carrier, was accepted
    last = r.cfg.carriers - 1;
    if (k + OUTPUT_LAG <= last) begin
      if (r.carriers_in <= k + OUTPUT_LAG)
        fail($sformatf("symbol %0d: estimate of carrier %0d registered with only %0d carriers accepted",
                       r.index, k, r.carriers_in));
      else
        due_cycle = t.accepted_at[k + OUTPUT_LAG] + ESTIMATE_DELAY;
    end else begin
      if (r.carriers_in <= last)
        fail($sformatf("symbol %0d: estimate of carrier %0d registered before the last carrier was accepted",
                       r.index, k));
      else
        due_cycle = t.accepted_at[last] + ESTIMATE_DELAY + (k + OUTPUT_LAG - last);
    end
    // Allow the slips of reads that a bank write delayed
    // After its lag, an estimate follows the one before it by a cycle, or by two when its read slipped. A symbol's
    // first estimate waits R cycles more for its first reads, and can take a slip for each of its first R + 1 reads.
    if (due_cycle >= 0) begin
      if (previous_estimate_cycle >= 0 && previous_estimate_cycle + 1 > due_cycle)
        due_cycle = previous_estimate_cycle + 1;
      if (dsp_cycle < due_cycle || dsp_cycle > due_cycle + ((k == 0) ? 2 * RIGHT_TAPS + 1 : 1)) begin
        lag_errors++;
        if (lag_errors <= 3)
          fail($sformatf("symbol %0d: estimate of carrier %0d at cycle %0d, due at cycle %0d", r.index, k, dsp_cycle,
                         due_cycle));
      end else if (k > 0) begin
        slips += int'(dsp_cycle - due_cycle);
      end
    end
    previous_estimate_cycle = dsp_cycle;
    if (est_last != (k == r.cfg.carriers - 1))
      fail($sformatf("symbol %0d carrier %0d: est_last %0d", r.index, k, est_last));
    kind_seen[est_kind]++;
    kind = carrier_kind(r.cfg, r.p2, r.index, k, r.continual_flag[k]);
    if (kind == KIND_CONTINUAL)
      continual_outstanding--;

    // A continual pilot whose push was lost leaves as data
    if (kind == KIND_CONTINUAL && !popped) begin
      if (!t.lost.exists(k))
        fail($sformatf("symbol %0d carrier %0d: continual pilot neither lost nor at the head of the queue", r.index,
                       k));
      kind = KIND_DATA;
    end
    if (est_kind != kind) begin
      kind_errors++;
      if (kind_errors <= 3)
        fail($sformatf("symbol %0d carrier %0d: est_kind %0d, expected %0d", r.index, k, est_kind, kind));
    end

    if (record_outputs)
      estimate_record.push_back('{r.index, r.p2, r.pn, k, int'(est_kind), int'($signed(est_re)), int'($signed(est_im))});

    // Values, now or once the symbol is complete
    t.got_re[k] = shortint'($signed(est_re));
    t.got_im[k] = shortint'($signed(est_im));
    if (r.computed)
      compare_estimate(t, k);
    estimates_checked++;
    t.outputs++;
    if (t.outputs == r.cfg.carriers) begin
      if (t.measured) begin
        longint cycles;
        cycles = dsp_cycle - 1 - t.first_cycle;
        if (cycles > figure_cycles)
          figure_cycles = cycles;
        $display("  symbol %0d: %0d cycles from its first accepted carrier to its last estimate", r.index, cycles);
      end
      finish_symbol(t);
      void'(due.pop_front());
    end
  endfunction

  // Continual-pilot monitor

  typedef struct {
    int carrier;
    int re;
    int im;
    longint cycle;
  } continual_due_t;

  continual_due_t continual_due[$];
  int continual_checked = 0;
  int continual_errors = 0;
  int kind_errors = 0;
  int continual_outstanding = 0;
  bit continual_held_known = 0;
  logic [14:0] continual_held_carrier;
  logic [9:0] continual_held_re;
  logic [9:0] continual_held_im;

  // Continual-pilot estimate registered 3 cycles after its carrier is accepted, seen by the monitor one edge later
  localparam int CONTINUAL_DELAY = 4;

  // Taps registered 3 cycles before their estimate, which the monitor sees one edge later
  localparam int TAPS_DELAY = 4;

  // Expect est_cp for an accepted carrier, and queue it for est_kind if its symbol gives estimates
  function automatic void expect_continual(symbol_record s, int k, tracked_symbol t);
    continual_due_t d;
    if (!model.continual_estimate(s, k, d.re, d.im))
      return;
    d.carrier = k;
    d.cycle = dsp_cycle + CONTINUAL_DELAY;
    continual_due.push_back(d);
    if (t != null) begin
      queue_model.schedule(dsp_cycle + CONTINUAL_DELAY - 1, t, k);
      continual_outstanding++;
    end
  endfunction

  // Continual queue and CP_LOST

  continual_queue_model queue_model = new();
  bit cp_lost = 0;
  bit cp_lost_known = 1;
  longint cp_lost_changed = 0;
  longint clear_from = -1;
  longint clear_to = -1;
  int cp_lost_checks = 0;
  int cp_lost_reads_high = 0;

  // A loss has reached STATUS after this many clk_dsp cycles, the 10 clk_ring cycles in which its snapshot lands
  longint status_age = 44;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  // Clear the model's CP_LOST; a loss from clear_from on may land before or after the clear
  function automatic void clear_cp_lost(longint from, longint to);
    clear_from = from;
    clear_to = to;
    if (queue_model.last_lost_cycle >= from) begin
      cp_lost_known = 0;
    end else begin
      cp_lost = 0;
      cp_lost_known = 1;
    end
    cp_lost_changed = to;
  endfunction

  // Step the queue through the cycle whose taps the monitor sees now
  function automatic bit step_queue(tracked_symbol t, int k);
    int lost_before;
    bit popped;
    longint cycle;
    cycle = dsp_cycle - TAPS_DELAY;
    lost_before = queue_model.lost;
    popped = queue_model.step(cycle, t, k);
    if (queue_model.error_text != "") begin
      fail(queue_model.error_text);
      queue_model.error_text = "";
    end
    if (queue_model.lost != lost_before) begin
      if (cycle >= clear_from && cycle <= clear_to) begin
        cp_lost_known = 0;
      end else begin
        cp_lost = 1;
        cp_lost_known = 1;
      end
      if (cp_lost_changed < cycle)
        cp_lost_changed = cycle;
    end
    return popped;
  endfunction

  function automatic void take_continual();
    continual_due_t d;
    if (continual_due.size() == 0) begin
      fail($sformatf("est_cp for carrier %0d with none due", est_cp_carrier));
      return;
    end
    d = continual_due.pop_front();
    if (record_outputs)
      continual_record.push_back('{-1, 0, 0, int'(est_cp_carrier), KIND_CONTINUAL, int'($signed(est_cp_re)),
                                   int'($signed(est_cp_im))});
    if (est_cp_carrier != d.carrier || int'($signed(est_cp_re)) != d.re || int'($signed(est_cp_im)) != d.im ||
        dsp_cycle != d.cycle) begin
      continual_errors++;
      if (continual_errors <= 3)
        fail($sformatf("est_cp: expected carrier %0d (%0d, %0d) at cycle %0d, got carrier %0d (%0d, %0d) at cycle %0d",
                       d.carrier, d.re, d.im, d.cycle, est_cp_carrier, $signed(est_cp_re), $signed(est_cp_im),
                       dsp_cycle));
    end
    continual_checked++;
  endfunction

  function automatic void watch_continual();
    if (est_cp_valid) begin
      take_continual();
      continual_held_known = 1;
      continual_held_carrier = est_cp_carrier;
      continual_held_re = est_cp_re;
      continual_held_im = est_cp_im;
    end else if (continual_held_known && (est_cp_carrier != continual_held_carrier ||
                                          est_cp_re != continual_held_re || est_cp_im != continual_held_im)) begin
      fail("est_cp_carrier, est_cp_re or est_cp_im changed without est_cp_valid");
      continual_held_known = 0;
    end
    if (continual_due.size() != 0 && dsp_cycle > continual_due[0].cycle) begin
      fail($sformatf("est_cp for carrier %0d missing at cycle %0d", continual_due[0].carrier, continual_due[0].cycle));
      void'(continual_due.pop_front());
    end
  endfunction

  // Check that the output has won back its slip before a symbol starts
  function automatic void check_start_slip();
    int outstanding;
    outstanding = 0;
    foreach (due[i])
      outstanding += due[i].record.cfg.carriers - due[i].outputs;
    if (outstanding > start_outstanding_worst)
      start_outstanding_worst = outstanding;
    if (outstanding > START_BOUND) begin
      start_bound_errors++;
      if (start_bound_errors <= 3)
        fail($sformatf("carrier 0 of symbol l = %0d accepted with %0d estimates of earlier symbols to come, bound %0d",
                       fft_symbol, outstanding, START_BOUND));
    end
  endfunction

  function automatic void take_carrier();
    int k;
    k = fft_carrier;
    if (k == 0) begin
      if (open_symbol != null)
        fail($sformatf("symbol %0d restarted at carrier %0d", open_symbol.index, open_symbol.carriers_in));
      check_start_slip();
      open_symbol = new(dsp_config, fft_p2, fft_pn, fft_symbol);
      model.begin_symbol(open_symbol);
      if (model.error_text != "") begin
        fail(model.error_text);
        model.error_text = "";
      end
      symbols_accepted++;
      slips_at_previous_start = slips_at_start;
      slips_at_start = slips;
      begin
        string text;
        text = open_symbol.p2 ? "P2" : (open_symbol.cubic ? "data, cubic" : "data, linear");
        if (!open_symbol.seeded)
          text = {text, ", unseeded"};
        $display("  symbol %0d: l = %0d, %s, class %0d, weight candidates %0d", symbols_accepted, open_symbol.index,
                 text, open_symbol.symbol_class, open_symbol.candidates);
      end
      if (!open_symbol.p2) begin
        class_seen[open_symbol.symbol_class]++;
        if (open_symbol.cubic)
          cubic_symbols++;
        else
          linear_symbols++;
      end
      open_tracked = null;
      if (open_symbol.seeded) begin
        open_tracked = new(open_symbol, dsp_cycle, symbols_accepted);
        open_tracked.measured = measure_throughput && !open_symbol.p2;
        due.push_back(open_tracked);
      end else begin
        unseeded_symbols++;
      end
    end
    if (open_symbol == null) begin
      discarded++;
      return;
    end
    if (k != open_symbol.carriers_in)
      fail($sformatf("symbol %0d: carrier %0d accepted after %0d", open_symbol.index, k, open_symbol.carriers_in));
    open_symbol.re[k] = int'($signed(fft_re));
    open_symbol.im[k] = int'($signed(fft_im));
    open_symbol.continual_flag[k] = fft_cp;
    if (open_tracked != null)
      open_tracked.accepted_at[k] = dsp_cycle;
    expect_continual(open_symbol, k, open_tracked);
    open_symbol.carriers_in++;
    if (open_symbol.carriers_in == open_symbol.cfg.carriers) begin
      ready_low_due = 1;
      model.end_symbol(open_symbol);
      if (model.error_text != "") begin
        fail(model.error_text);
        model.error_text = "";
      end
      foreach (due[i])
        if (due[i].record == open_symbol)
          for (int j = 0; j < due[i].outputs; j++)
            compare_estimate(due[i], j);
      open_symbol = null;
      open_tracked = null;
    end
  endfunction

  // P1 monitor

  int p1_due_position[$];
  int p1_due_ffo[$];
  longint p1_due_cycle[$];
  int p1_reports_seen = 0;
  int p1_reports_since_reset = 0;
  bit p1_held_known = 0;
  logic [15:0] p1_held_position;
  logic [11:0] p1_held_ffo;

  // Report registered 49 cycles after the window's last sample, seen by the monitor one edge later
  localparam int P1_REPORT_DELAY = 50;

  function automatic void take_sample();
    int position;
    int ffo;
    if (p1.push(int'($signed(smp_re)), int'($signed(smp_im)), dsp_config.p1_threshold, position, ffo)) begin
      p1_due_position.push_back(position);
      p1_due_ffo.push_back(ffo);
      p1_due_cycle.push_back(dsp_cycle);
      $display("  P1 expected at sample %0d: position %0d, ffo %0d", p1.count - 1, position, ffo);
    end
  endfunction

  function automatic void take_p1_report();
    if (p1_due_position.size() == 0) begin
      fail($sformatf("p1_valid with no report due (position %0d, ffo %0d)", p1_position, $signed(p1_ffo)));
    end else begin
      int position;
      int ffo;
      position = p1_due_position.pop_front();
      ffo = p1_due_ffo.pop_front();
      if (dsp_cycle - p1_due_cycle[0] != P1_REPORT_DELAY)
        fail($sformatf("P1 report %0d cycles after the window's last sample", dsp_cycle - p1_due_cycle[0]));
      void'(p1_due_cycle.pop_front());
      if (p1_position != position || $signed(p1_ffo) != ffo)
        fail($sformatf("P1 report: expected position %0d ffo %0d, got position %0d ffo %0d",
                       position, ffo, p1_position, $signed(p1_ffo)));
      else
        $display("  P1 report matches: position %0d, ffo %0d", position, ffo);
    end
    p1_reports_seen++;
    p1_reports_since_reset++;
  endfunction

  always @(posedge clk_dsp) begin
    dsp_cycle++;
    fft_taken = 0;
    if (!rst_dsp_n) begin
      dsp_edges = 0;
      dsp_reset_edges++;
      if (dsp_reset_edges > 2 && (fft_ready || est_valid || est_cp_valid || p1_valid))
        fail("fft_ready, est_valid, est_cp_valid or p1_valid high in reset");
    end else begin
      dsp_edges++;
      dsp_reset_edges = 0;
      if (est_valid)
        take_estimate();
      else
        void'(step_queue(null, 0));
      watch_continual();
      if (dsp_edges <= 2 && fft_ready)
        fail($sformatf("fft_ready high at edge %0d after release", dsp_edges));

      // Inside a symbol fft_ready never drops
      watch_ready(open_symbol);

      // Time the waits before a carrier 0
      if (fft_valid && fft_carrier == 0 && open_symbol == null) begin
        if (fft_ready) begin
          if (start_wait > start_wait_worst)
            start_wait_worst = start_wait;
          start_wait = 0;
        end else begin
          start_wait++;
          start_wait_cycles++;
        end
      end
      if (ready_low_due && fft_ready)
        fail("fft_ready high in the cycle after a symbol's last carrier");
      ready_low_due = 0;
      if (fft_valid && fft_ready) begin
        fft_taken = 1;
        take_carrier();
      end
      if (smp_valid && dsp_edges >= 3)
        take_sample();
      if (p1_valid) begin
        take_p1_report();
        p1_held_known = 1;
        p1_held_position = p1_position;
        p1_held_ffo = p1_ffo;
      end else if (p1_held_known && (p1_position != p1_held_position || p1_ffo != p1_held_ffo)) begin
        fail("p1_position or p1_ffo changed without a report");
        p1_held_known = 0;
      end
      if (p1_due_cycle.size() != 0 && dsp_cycle - p1_due_cycle[0] >= P1_REPORT_DELAY) begin
        fail($sformatf("P1 report at sample position %0d missing %0d cycles after the window's last sample",
                       p1_due_position[0], P1_REPORT_DELAY));
        void'(p1_due_cycle.pop_front());
        void'(p1_due_position.pop_front());
        void'(p1_due_ffo.pop_front());
      end
    end
  end

  // fft_ready low inside a symbol for at most L + R + 9 cycles, and one more for each read that a bank write delays
  localparam int HOLD_BOUND = OUTPUT_LAG + RIGHT_TAPS + 9;
  int hold_errors = 0;

  // Time a hold from its first cycle
  // Copy the symbol's fields under the null test. Read inside the hold's message, they made a Verilator build
  // dereference a null symbol.
  function automatic void watch_ready(symbol_record s);
    bit held;
    int index;
    int carrier;
    held = 0;
    index = 0;
    carrier = 0;
    if (s != null) begin
      index = s.index;
      carrier = s.carriers_in;
      held = carrier > 0 && !fft_ready;
    end
    if (held) begin
      if (ready_low_run == 0) begin
        ready_low_holds++;
        ready_low_index = index;
        ready_low_carrier = carrier;
      end
      ready_low_run++;
      ready_low_cycles++;

      // Only a nearly full continual queue holds the stream
      if (continual_outstanding < CONTINUAL_DEPTH - 4) begin
        hold_errors++;
        if (hold_errors <= 3)
          fail($sformatf("fft_ready low at carrier %0d of symbol l = %0d with %0d continual pilots outstanding",
                         carrier, index, continual_outstanding));
      end

      // Check the bound, with the reads delayed since the previous symbol started
      ready_low_bound = HOLD_BOUND + slips - slips_at_previous_start;
      if (ready_low_run == ready_low_bound + 1)
        fail($sformatf("fft_ready low for more than %0d cycles from carrier %0d of symbol l = %0d",
                       ready_low_bound, ready_low_carrier, ready_low_index));
    end else if (ready_low_run != 0) begin
      end_hold();
    end
  endfunction

  function automatic void end_hold();
    if (ready_low_run > hold_worst) begin
      hold_worst = ready_low_run;
      hold_worst_index = ready_low_index;
      hold_worst_carrier = ready_low_carrier;
      hold_worst_bound = ready_low_bound;
    end
    if (ready_low_run > test_hold_worst) begin
      test_hold_worst = ready_low_run;
      test_hold_index = ready_low_index;
      test_hold_carrier = ready_low_carrier;
      test_hold_bound = ready_low_bound;
    end
    ready_low_run = 0;
  endfunction

  // Datapath reset, as the bench sees it
  always @(negedge rst_dsp_n) begin
    #0.1;
    if (fft_ready || est_valid || est_cp_valid || p1_valid)
      fail("fft_ready, est_valid, est_cp_valid or p1_valid still high just after rst_dsp_n fell");
    if (due.size() != 0)
      $display("  rst_dsp_n: estimates of %0d symbols lost", due.size());
    due.delete();
    continual_due.delete();
    // A loss not yet taken by a snapshot is cleared, and a recent one may not have been taken
    if (queue_model.last_lost_cycle >= dsp_cycle - status_age ||
        queue_model.entry_symbol.size() + queue_model.push_cycle.size() > CONTINUAL_DEPTH)
      cp_lost_known = 0;
    cp_lost_changed = NEVER;
    queue_model.reset();
    continual_outstanding = 0;
    if (ready_low_run != 0)
      end_hold();
    start_wait = 0;
    continual_held_known = 0;
    open_symbol = null;
    open_tracked = null;
    ready_low_due = 0;
    model.reset();
    p1.reset();
    p1_due_position.delete();
    p1_due_ffo.delete();
    p1_due_cycle.delete();
    p1_held_known = 0;
    p1_reports_since_reset = 0;
    status_known = 0;
    dsp_config = reset_config();
  end

  // The apply after release carries the ring's copy
  always @(posedge rst_dsp_n) begin
    dsp_config = ring.applied();
    cp_lost_changed = dsp_cycle;
  end

  // Ring monitor

  typedef struct {
    bit write;
    int address;
    int data;
    int mask;
    longint cycle;
    longint dsp_taken;
    int tag;
  } frame_t;

  frame_t ring_due[$];
  int ring_result[int];
  int ring_tag = 0;
  int ring_latency = -1;
  int ring_frames = 0;

  function automatic void take_frame();
    frame_t f;
    f.write = ring_in_write;
    f.address = ring_in_addr;
    f.cycle = ring_cycle;
    f.dsp_taken = dsp_cycle;
    f.tag = ring_tag;
    if (ring_in_write) begin
      f.data = ring_in_data;
      f.mask = 'hffff;
      ring.write(ring_in_addr, ring_in_data);

      // A write of 1 to bit 5 of STATUS clears CP_LOST as it passes node 0, a cycle or two later
      if (ring_in_addr == REG_STATUS && ring_in_data[5])
        clear_cp_lost(dsp_cycle - status_age, dsp_cycle + 12);
    end else begin
      f.data = ring.read(ring_in_addr);
      f.mask = 'hffff;
      if (ring_in_addr == REG_APPLY || ring_in_addr == REG_TABLE_WRITE)
        f.mask = 'hfffe;
      if (ring_in_addr == REG_STATUS)
        f.mask = status_known ? status_mask() : 0;
      if (ring_in_addr == REG_STATUS)
        f.data = status_value();
    end
    ring_due.push_back(f);
  endfunction

  function automatic int status_value();
    return model.status_class | (int'(model.status_cubic) << 2) | (int'(model.seeded) << 3) |
           (int'(model.weights.loaded_valid) << 4) | ((p1_reports_since_reset & 'hff) << 8);
  endfunction

  // Compare CP_LOST when it has not changed for long enough to have crossed
  function automatic void status_cp_lost(inout frame_t f);
    f.mask = f.mask & ~(1 << 5);
    if (cp_lost_known && cp_lost_changed < f.dsp_taken - status_age) begin
      f.mask = f.mask | (1 << 5);
      f.data = (f.data & ~(1 << 5)) | (int'(cp_lost) << 5);
      cp_lost_checks++;
      if (cp_lost)
        cp_lost_reads_high++;
    end
  endfunction

  // The cubic bit is compared only after a data symbol
  function automatic int status_mask();
    return model.status_data ? 'hff1f : 'hff1b;
  endfunction

  always @(posedge clk_ring) begin
    ring_cycle++;
    if (!rst_ring_n) begin
      ring_edges = 0;
      ring_reset_edges++;
      if (ring_reset_edges > 2 && ring_out_valid)
        fail("ring_out_valid high in ring reset");
      ring_due.delete();
    end else begin
      ring_edges++;
      ring_reset_edges = 0;
      if (ring_out_valid) begin
        if (ring_due.size() == 0) begin
          fail($sformatf("ring frame out with none due (address %02h)", ring_out_addr));
        end else begin
          frame_t f;
          int latency;
          f = ring_due.pop_front();
          latency = int'(ring_cycle - f.cycle);
          if (ring_latency < 0)
            ring_latency = latency;
          if (latency != ring_latency || latency < 5 || latency > 7)
            fail($sformatf("ring frame to %02h took %0d cycles, earlier %0d", f.address, latency, ring_latency));
          if (!f.write && f.address == REG_STATUS)
            status_cp_lost(f);
          if (ring_out_write != f.write || ring_out_addr != f.address[7:0] ||
              ((ring_out_data ^ f.data) & f.mask) != 0)
            fail($sformatf("ring frame out: expected %s %02h data %04h (mask %04h), got %s %02h data %04h",
                           f.write ? "write" : "read", f.address, f.data, f.mask,
                           ring_out_write ? "write" : "read", ring_out_addr, ring_out_data));
          ring_result[f.tag] = ring_out_data;
          ring_frames++;
        end
      end
      if (ring_in_valid && ring_edges >= 3)
        take_frame();
    end
  end

  // rst_ring_n clears CP_LOST, and a snapshot that lands during the reset is lost
  always @(negedge rst_ring_n) begin
    ring.reset();
    clear_cp_lost(dsp_cycle - status_age, NEVER);
  end

  always @(posedge rst_ring_n) begin
    clear_to = dsp_cycle;
    if (rst_dsp_n)
      cp_lost_changed = dsp_cycle;
  end

  // Ring driver, one operation at a time from a queue

  localparam int RING_WRITE = 0;
  localparam int RING_READ = 1;
  localparam int RING_FRAME = 2;
  localparam int RING_SETTLE = 3;

  int ring_op_kind[$];
  bit ring_op_write[$];
  int ring_op_address[$];
  int ring_op_data[$];
  int ring_ops_issued = 0;
  int ring_ops_done = 0;
  int ring_reply = 0;
  int burst_result[int];
  int ring_last_tag = 0;
  bit ring_manual = 0;

  initial begin : ring_driver
    forever begin
      @(negedge clk_ring);
      if (ring_op_kind.size() == 0) begin
        if (!ring_manual) begin
          ring_in_valid = 0;
          ring_in_write = 0;
        end
      end else begin
        int kind;
        int waited;
        kind = ring_op_kind.pop_front();

        // Present a frame for one cycle, except when only settling a burst
        if (kind != RING_SETTLE) begin
          ring_tag++;
          ring_last_tag = ring_tag;
          ring_in_valid = 1;
          ring_in_write = ring_op_write[0];
          ring_in_addr = ring_op_address[0][7:0];
          ring_in_data = ring_op_data[0][15:0];
        end
        void'(ring_op_write.pop_front());
        void'(ring_op_address.pop_front());
        void'(ring_op_data.pop_front());

        // Wait for the frame to leave the ring
        if (kind != RING_FRAME) begin
          if (kind != RING_SETTLE) begin
            @(negedge clk_ring);
            ring_in_valid = 0;
            ring_in_write = 0;
          end
          waited = 0;
          while (!ring_result.exists(ring_last_tag) && waited < 40) begin
            @(posedge clk_ring);
            waited++;
          end
          #1;
          if (ring_result.exists(ring_last_tag)) begin
            ring_reply = ring_result[ring_last_tag];
            burst_result = ring_result;
            ring_result.delete();
          end else begin
            fail($sformatf("ring frame %0d never came out", ring_last_tag));
            ring_reply = 0;
          end
        end
        ring_ops_done++;
      end
    end
  end

  // Queue a ring operation and wait for it
  task automatic ring_call(int kind, int address, int data);
    int id;
    ring_ops_issued++;
    id = ring_ops_issued;
    ring_op_kind.push_back(kind);
    ring_op_write.push_back(kind == RING_WRITE);
    ring_op_address.push_back(address);
    ring_op_data.push_back(data);
    while (ring_ops_done < id)
      @(posedge clk_ring);
  endtask

  task automatic ring_write(int address, int data);
    ring_call(RING_WRITE, address, data);
  endtask

  task automatic ring_read(int address, output int data);
    ring_call(RING_READ, address, 0);
    data = ring_reply;
  endtask

  // Frames back to back, then settle on the last
  task automatic ring_burst_frame(bit write, int address, int data);
    ring_ops_issued++;
    ring_op_kind.push_back(RING_FRAME);
    ring_op_write.push_back(write);
    ring_op_address.push_back(address);
    ring_op_data.push_back(data);
  endtask

  task automatic ring_burst_settle();
    ring_call(RING_SETTLE, 0, 0);
  endtask

  task automatic wait_not_busy(int address, string what);
    int data;
    int tries;
    data = 1;
    tries = 0;
    while ((data & 1) != 0 && tries < 50) begin
      ring_read(address, data);
      tries++;
    end
    if ((data & 1) != 0)
      fail($sformatf("%s stays busy", what));
  endtask

  task automatic apply();
    wait_not_busy(REG_APPLY, "APPLY");
    apply_config = ring.applied();
    apply_pending = 1;
    ring_write(REG_APPLY, 1);
    wait_not_busy(REG_APPLY, "APPLY");
    dsp_config = apply_config;
    apply_pending = 0;
  endtask

  task automatic table_stage(int address, bit [63:0] word);
    wait_not_busy(REG_TABLE_WRITE, "TABLE_WRITE");
    ring_burst_frame(1, REG_TABLE_ADDRESS, address);
    ring_burst_frame(1, REG_TABLE_DATA0, int'(word[15:0]));
    ring_burst_frame(1, REG_TABLE_DATA0 + 1, int'(word[31:16]));
    ring_burst_frame(1, REG_TABLE_DATA0 + 2, int'(word[47:32]));
    ring_burst_frame(1, REG_TABLE_DATA0 + 3, int'(word[63:48]));
    ring_burst_settle();
  endtask

  task automatic table_trigger();
    model.table_issue(ring.read(REG_TABLE_ADDRESS), ring.table_word());
    table_pending = 1;
    ring_write(REG_TABLE_WRITE, 1);
  endtask

  task automatic table_finish();
    wait_not_busy(REG_TABLE_WRITE, "TABLE_WRITE");
    if (table_pending)
      model.table_land();
    table_pending = 0;
  endtask

  task automatic table_write(int address, bit [63:0] word);
    table_stage(address, word);
    table_trigger();
    table_finish();
  endtask

  // Write every set of the given spacing codes, for all four classes
  task automatic load_weights(int codes, int variant);
    for (int code = 0; code < 4; code++) begin
      for (int symbol_class = 0; symbol_class < 4; symbol_class++) begin
        int weight[MAX_WEIGHTS];
        bit [63:0] words[32];
        int spacing;
        if (!codes[code])
          continue;
        spacing = spacing_of_code(code);
        class_weights(symbol_class, spacing, variant, weight);
        pack_weights(spacing, weight, words);
        for (int w = 0; w < weight_store::set_words(spacing); w++)
          table_write(32 * (4 * symbol_class + code) + w, words[w]);
      end
    end
  endtask

  // Write the pattern registers of an FFT size and pattern, then apply
  task automatic configure(int size, int carriers, int dx_code, int dy_code, int dp_code, int mode_force,
                           int class_force);
    int dx;
    int dy;
    int columns;
    fft_size = size;
    dx = spacing_of_code(dx_code);
    dy = dy_of_code(dy_code);
    columns = (carriers - 1) / dx + 1;
    ring_burst_frame(1, REG_CARRIERS, carriers);
    ring_burst_frame(1, REG_PATTERN, dx_code | (dy_code << 2) | (dp_code << 4));
    ring_burst_frame(1, REG_SYMBOL_WORDS, ((columns + dy - 1) / dy + 2) / 3);
    ring_burst_frame(1, REG_GAIN_P2, gain_of_boost(BOOST_P2));
    ring_burst_frame(1, REG_GAIN_SP, gain_of_boost(BOOST_SP));
    ring_burst_frame(1, REG_GAIN_CP, gain_of_boost(BOOST_CP));
    ring_burst_frame(1, REG_MODE_FORCE, mode_force);
    ring_burst_frame(1, REG_CLASS_FORCE, class_force);
    ring_burst_settle();
    apply();
    continual = regular_pattern(dx * dy + 5, 7);
    $display("  configured FFT %0d, Nc %0d, Dx %0d, Dy %0d, Dp %0d, C %0d, W %0d", size, carriers, dx, dy,
             dp_code ? 6 : 3, columns, ((columns + dy - 1) / dy + 2) / 3);
  endtask

  task automatic set_forces(int mode_force, int class_force);
    ring_burst_frame(1, REG_MODE_FORCE, mode_force);
    ring_burst_frame(1, REG_CLASS_FORCE, class_force);
    ring_burst_settle();
    apply();
  endtask

  // Symbols whose statistics sit exactly at a decision threshold

  localparam int TUNE_NONE = 0;
  localparam int TUNE_MODE = 1;
  localparam int TUNE_CLASS = 2;
  localparam int TUNE_ALTERNATE = 3;
  localparam int TUNE_LIMIT = 380;

  // Carrier value whose least-squares estimate is the wanted one
  function automatic int carrier_for(int wanted, int gain, bit negate);
    int guess;
    guess = int'(round_real(real'(wanted) * 8192.0 / real'(gain)));
    if (negate)
      guess = -guess;
    for (int step = 0; step < 16; step++)
      for (int sign = -1; sign <= 1; sign += 2) begin
        int y;
        y = guess + sign * step;
        if (y >= -2048 && y <= 2047 && least_squares(y, gain, negate) == wanted)
          return y;
      end
    fail($sformatf("no carrier value gives the estimate %0d", wanted));
    return 0;
  endfunction

  // Distance of the symbol's decision quantity above its threshold
  function automatic longint decision_margin(model_config_t c, int kind);
    longint p;
    longint rt;
    longint rf;
    model.carried_sums(p, rt, rf);
    if (kind == TUNE_MODE)
      return (p - rt) - (p >>> c.doppler_shift);
    return (p - rf) - (p >>> c.class_shift0);
  endfunction

  // Move one scattered pilot so that the mode or class decision of the symbol sits exactly at its threshold:
  // the margin is 0 (not taken) or 1 (taken) in turn, so a change of one LSB in any sum flips the decision
  function automatic void tune_symbol(model_config_t c, symbol_job job, symbol_record s);
    int kind;
    int margin;
    int n;
    int best_re;
    int best_im;
    longint best_cost;
    longint p0;
    longint rt0;
    longint rf0;
    int tap_re;
    int tap_im;
    int side_re;
    int side_im;
    int k;
    bit negate;
    kind = job.tune;
    s.seeded = model.seeded;
    model.gather_carried(s, model.next_group(c, job.index));

    // Alternate the sign of the pilots from column to column, for a negative frequency correlation
    if (kind == TUNE_ALTERNATE) begin
      for (n = 0; n < model.carried_count; n++) begin
        k = model.carried_column[n] * c.dx;
        negate = model.reference(c, k) ^ s.pn;
        s.re[k] = carrier_for((n % 2) ? -120 : 120, c.gain_sp, negate);
        s.im[k] = carrier_for(0, c.gain_sp, negate);
      end
      model.gather_carried(s, model.next_group(c, job.index));
      model.carried_sums(p0, rt0, rf0);
      $display("  symbol l = %0d: pilots of alternate sign, frequency correlation %0d", job.index, rf0);
      return;
    end
    margin = tuned_symbols[kind] % 2;
    tuned_symbols[kind]++;

    // Try the columns from the middle out, each with tap 1 and both neighbours
    best_cost = -1;
    for (int trial = 0; trial < model.carried_count && best_cost < 0; trial++) begin
      int original_re;
      int original_im;
      n = model.carried_count / 2 + ((trial % 2) ? -(trial + 1) / 2 : trial / 2);
      if (n <= 0 || n >= model.carried_count - 1 || !model.carried_has_tap1[n])
        continue;

      // Take the column's own part out of the sums
      tap_re = model.carried_tap1_re[n];
      tap_im = model.carried_tap1_im[n];
      side_re = model.carried_re[n - 1] + model.carried_re[n + 1];
      side_im = model.carried_im[n - 1] + model.carried_im[n + 1];
      original_re = model.carried_re[n];
      original_im = model.carried_im[n];
      model.carried_re[n] = 0;
      model.carried_im[n] = 0;
      model.carried_sums(p0, rt0, rf0);
      model.carried_re[n] = original_re;
      model.carried_im[n] = original_im;

      // Search the pilot value nearest the channel that puts the margin where it is wanted
      for (int re = -TUNE_LIMIT; re <= TUNE_LIMIT; re++)
        for (int im = -TUNE_LIMIT; im <= TUNE_LIMIT; im++) begin
          longint p;
          longint value;
          longint cost;
          p = p0 + re * re + im * im;
          if (kind == TUNE_MODE)
            value = (p - (rt0 + re * tap_re + im * tap_im)) - (p >>> c.doppler_shift);
          else
            value = (p - (rf0 + re * side_re + im * side_im)) - (p >>> c.class_shift0);
          if (value != margin)
            continue;
          cost = (re - original_re) * (re - original_re) + (im - original_im) * (im - original_im);
          if (best_cost < 0 || cost < best_cost) begin
            best_cost = cost;
            best_re = re;
            best_im = im;
          end
        end
    end
    if (best_cost < 0) begin
      fail($sformatf("symbol %0d: no pilot value puts the decision at its threshold", job.index));
      return;
    end

    // Write the carrier and check the margin with the whole symbol
    k = model.carried_column[n] * c.dx;
    negate = model.reference(c, k) ^ s.pn;
    s.re[k] = carrier_for(best_re, c.gain_sp, negate);
    s.im[k] = carrier_for(best_im, c.gain_sp, negate);
    model.gather_carried(s, model.next_group(c, job.index));
    if (decision_margin(c, kind) != margin)
      fail($sformatf("symbol %0d: tuned margin %0d, wanted %0d", job.index, decision_margin(c, kind), margin));
    if (kind == TUNE_MODE)
      $display("  symbol l = %0d: Doppler margin %0d with carrier %0d set to (%0d, %0d)", job.index, margin, k,
               s.re[k], s.im[k]);
    else
      $display("  symbol l = %0d: class margin %0d with carrier %0d set to (%0d, %0d)", job.index, margin, k,
               s.re[k], s.im[k]);
  endfunction

  // FFT driver, sending queued symbols back to back on the falling edge

  symbol_job fft_jobs[$];
  int fft_jobs_issued = 0;
  int fft_jobs_done = 0;

  initial begin : fft_driver
    symbol_record source_symbol;
    symbol_job job;
    model_config_t c;
    @(negedge clk_dsp);
    forever begin
      if (fft_jobs.size() == 0) begin
        fft_valid = 0;
        @(negedge clk_dsp);
      end else begin
        job = fft_jobs.pop_front();
        c = apply_pending ? apply_config : dsp_config;
        source_symbol = new(c, job.p2, job.pn, job.index);
        for (int k = 0; k < c.carriers; k++)
          source_symbol.continual_flag[k] = job.continual.flag[k];
        make_symbol(c, job.p2, job.pn, job.index, fft_size, job.time_index, job.channel, random,
                    source_symbol);
        if (job.tune != TUNE_NONE)
          tune_symbol(c, job, source_symbol);
        if (job.given != null)
          for (int k = 0; k < c.carriers; k++) begin
            source_symbol.re[k] = job.given.re[k];
            source_symbol.im[k] = job.given.im[k];
          end
        for (int k = 0; k < c.carriers; k++) begin
          if (k == 0)
            while (apply_pending || (table_pending && !allow_table_overlap)) begin
              fft_valid = 0;
              @(negedge clk_dsp);
            end

          // Pause where the test asks, with random values on the other inputs
          if (job.pause.exists(k)) begin
            fft_valid = 0;
            repeat (job.pause[k]) begin
              {fft_p2, fft_pn, fft_cp} = 3'(random.next());
              fft_symbol = 12'(random.next());
              fft_carrier = 15'(random.next());
              fft_re = 12'(random.next());
              fft_im = 12'(random.next());
              @(negedge clk_dsp);
            end
          end

          // Drive random values on the other FFT inputs in a gap, which the estimator must ignore
          if (gap_percent != 0 && random.below(100) < gap_percent) begin
            fft_valid = 0;
            repeat (1 + random.below(4)) begin
              {fft_p2, fft_pn, fft_cp} = 3'(random.next());
              fft_symbol = 12'(random.next());
              fft_carrier = 15'(random.next());
              fft_re = 12'(random.next());
              fft_im = 12'(random.next());
              @(negedge clk_dsp);
            end
          end
          fft_valid = 1;
          fft_p2 = job.p2;
          fft_pn = job.pn;
          fft_cp = source_symbol.continual_flag[k];
          fft_symbol = job.index[11:0];
          fft_carrier = k[14:0];
          fft_re = source_symbol.re[k][11:0];
          fft_im = source_symbol.im[k][11:0];
          do
            @(negedge clk_dsp);
          while (!fft_taken);
        end
        fft_valid = 0;
        fft_jobs_done++;
      end
    end
  end

  // Pauses before given carriers of the symbols queued next
  int pause_plan[int];

  task automatic queue_symbol(bit p2, int index, real time_index, int tune = TUNE_NONE);
    symbol_job job;
    job = new(p2, index, time_index, channel, continual, tune);
    job.pause = pause_plan;
    fft_jobs.push_back(job);
    fft_jobs_issued++;
  endtask

  task automatic wait_symbols();
    while (fft_jobs_done < fft_jobs_issued)
      @(negedge clk_dsp);
  endtask

  // A symbol with the given carrier values and PN bit
  task automatic queue_given(bit p2, int index, bit pn, carrier_values values);
    symbol_job job;
    job = new(p2, index, 0.0, channel, continual, TUNE_NONE);
    job.pn = pn;
    job.given = values;
    job.pause = pause_plan;
    fft_jobs.push_back(job);
    fft_jobs_issued++;
  endtask

  task automatic send_symbol(bit p2, int index, real time_index);
    queue_symbol(p2, index, time_index);
    wait_symbols();
  endtask

  task automatic dsp_wait(int cycles);
    repeat (cycles)
      @(negedge clk_dsp);
  endtask

  // Wait until every due estimate has left
  task automatic drain();
    int waited;
    wait_symbols();
    waited = 0;
    while ((due.size() != 0 || continual_due.size() != 0 || open_symbol != null) && waited < 3000) begin
      @(negedge clk_dsp);
      waited++;
    end
    if (due.size() != 0 || continual_due.size() != 0 || open_symbol != null) begin
      fail($sformatf("estimates stopped with %0d symbols and %0d continual pilots due", due.size(),
                     continual_due.size()));
      due.delete();
      continual_due.delete();
    end
    dsp_wait(20);
  endtask

  // Sample driver, one sample every 12 cycles while enabled
  bit samples_enable = 0;

  initial begin : sample_driver
    forever begin
      @(negedge clk_dsp);
      if (samples_enable && rst_dsp_n) begin
        int re;
        int im;
        source.sample(p1.count, re, im);
        smp_valid = 1;
        smp_re = re[9:0];
        smp_im = im[9:0];
        @(negedge clk_dsp);
        smp_valid = 0;
        repeat (10)
          @(negedge clk_dsp);
      end
    end
  end

  task automatic stop_samples();
    samples_enable = 0;
    dsp_wait(12);
  endtask

  // Channels

  function automatic channel_model make_channel(real spread, real doppler, real noise);
    channel_model ch;
    ch = new();
    ch.add_tap(0.0, 0.75, 0.3, doppler);
    ch.add_tap(spread * 0.4, 0.35, 2.1, -0.6 * doppler);
    ch.add_tap(spread, 0.2, -1.2, 0.3 * doppler);
    ch.noise = noise;
    return ch;
  endfunction


  `include "t2_estimator_tests.svh"

  // Run one test with a watchdog

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    status_age = longint'($ceil(10.0 * 40.0 / period_ns));
    random = new(seed);
    source = new(seed + 17);
    channel = make_channel(4.0, 0.002, 3.0);
    continual = regular_pattern(17, 7);
    dsp_config = reset_config();
    apply_config = dsp_config;
    $display("test %s, seed %0d, clk_dsp period %0.3f ns", test_name, seed, period_ns);

    fork
      begin
        #(watchdog_ns(test_name));
        if (ready_low_run != 0)
          $display("  fft_ready has been low for %0d cycles inside a symbol, from carrier %0d of symbol l = %0d",
                   ready_low_run, ready_low_carrier, ready_low_index);
        fail("watchdog expired");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // Release both resets at the falling edges
    #100;
    @(negedge clk_ring);
    rst_ring_n = 1;
    @(negedge clk_dsp);
    rst_dsp_n = 1;
    dsp_config = ring.applied();
    repeat (4)
      @(negedge clk_ring);

    run_test(test_name);

    // Final checks
    drain();
    if (p1_due_position.size() != 0)
      fail($sformatf("%0d P1 reports never came", p1_due_position.size()));
    repeat (10)
      @(negedge clk_ring);
    if (ring_due.size() != 0)
      fail($sformatf("%0d ring frames never came out", ring_due.size()));
    $display("summary: %0d symbols accepted, %0d unseeded, %0d checked, %0d estimates, %0d carriers discarded",
             symbols_accepted, unseeded_symbols, symbols_checked, estimates_checked, discarded);
    $display("summary: %0d cycles of output slip behind bank writes", slips);
    $display("summary: at most %0d estimates of earlier symbols to come at an accepted carrier 0, bound %0d",
             start_outstanding_worst, START_BOUND);
    if (start_bound_errors > 3)
      $display("summary: %0d carriers 0 accepted beyond the bound", start_bound_errors);
    $display("summary: classes %0d %0d %0d %0d, cubic %0d, linear %0d, weight reloads %0d, P1 reports %0d, ring frames %0d",
             class_seen[0], class_seen[1], class_seen[2], class_seen[3], cubic_symbols, linear_symbols,
             model.weights.reloads, p1_reports_seen, ring_frames);
    $display("summary: estimates of kind data %0d, scattered %0d, continual %0d, P2 %0d", kind_seen[0], kind_seen[1],
             kind_seen[2], kind_seen[3]);
    $display("summary: %0d estimates on est_cp, at most %0d entries in the continual queue, %0d lost from est_kind",
             continual_checked, queue_model.worst, queue_model.lost);
    if (queue_model.full_with_pop != 0)
      $display("summary: %0d pushes found the continual queue full with a pop in the same cycle",
               queue_model.full_with_pop);
    $display("summary: fft_ready low inside symbols %0d times for %0d cycles", ready_low_holds, ready_low_cycles);
    $display("summary: presented carriers 0 waited %0d cycles in all, at most %0d at once", start_wait_cycles,
             start_wait_worst);
    if (hold_worst != 0)
      $display("summary: longest hold %0d cycles from carrier %0d of symbol l = %0d, bound %0d", hold_worst,
               hold_worst_carrier, hold_worst_index, hold_worst_bound);
    $display("summary: CP_LOST compared in %0d STATUS reads, %0d of them 1", cp_lost_checks, cp_lost_reads_high);
    if (kind_errors > 3 || continual_errors > 3)
      $display("summary: %0d est_kind mismatches and %0d est_cp mismatches in all", kind_errors, continual_errors);
    if (figure_cycles >= 0)
      $display("FIGURE symbol_cycles %0d", figure_cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
