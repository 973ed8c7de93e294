// Estimator testbench cases

  function automatic real test_watchdog_ns(string name);
    case (name)
      "workload": return 3.0e6;
      "wrap": return 12.0e6;
      "p1": return 4.0e6;
      "slip_cubic": return 6.0e6;
      "sequence": return 3.0e6;
      "normal_mode": return 6.0e6;
      "extended_mode": return 25.0e6;
      default: return 2.5e6;
    endcase
  endfunction

  // Split a comma-separated list of tests
  function automatic void test_list(string names, output string list[$]);
    int start;
    list.delete();
    start = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        list.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  function automatic real watchdog_ns(string names);
    string list[$];
    real total;
    test_list(names, list);
    total = 0.0;
    foreach (list[i])
      total += test_watchdog_ns(list[i]);
    return total;
  endfunction

  // Run the listed tests in order, in one simulation, and report the continual queue of each
  task automatic run_test(string names);
    string list[$];
    int lost;
    int holds;
    test_list(names, list);
    foreach (list[i]) begin
      lost = queue_model.lost;
      holds = ready_low_holds;
      test_hold_worst = 0;
      run_one_test(list[i]);
      $display("%s: %0d continual pilots lost from est_kind, fft_ready low inside symbols %0d times", list[i],
               queue_model.lost - lost, ready_low_holds - holds);
      if (test_hold_worst != 0)
        $display("%s: longest hold %0d cycles from carrier %0d of symbol l = %0d, bound %0d", list[i],
                 test_hold_worst, test_hold_carrier, test_hold_index, test_hold_bound);
    end
  endtask

  task automatic run_one_test(string name);
    case (name)
      "workload": test_workload();
      "frames": test_frames();
      "patterns_a": test_patterns(0);
      "patterns_b": test_patterns(1);
      "weights": test_weights();
      "reset_dsp": test_reset_dsp();
      "reset_ring": test_reset_ring();
      "table_in_reset": test_table_in_reset();
      "reset_at_request": test_reset_at_request();
      "pp1_16k": test_pp1_16k();
      "wrap": test_wrap();
      "ring": test_ring();
      "p1": test_p1();
      "decisions": test_decisions();
      "continual": test_continual();
      "continual_pressure": test_continual_pressure();
      "continual_overflow": test_continual_overflow();
      "layout": test_layout();
      "slip_p2": test_slip_p2();
      "slip_cubic": test_slip_cubic();
      "sequence": test_sequence();
      "normal_mode": test_normal_mode();
      "extended_mode": test_extended_mode();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic set_threshold(int threshold);
    ring_write(REG_P1_THRESHOLD, threshold);
    apply();
  endtask

  // Check that the model finds the P1 symbols that the stimulus holds
  task automatic check_p1_found(int expected_reports);
    if (p1_reports_seen != expected_reports)
      fail($sformatf("%0d P1 reports seen, %0d expected from the stimulus", p1_reports_seen, expected_reports));
  endtask

  task automatic wait_samples(int count);
    while (p1.count < count)
      dsp_wait(120);
  endtask

  // CP_LOST, read once its last change has crossed, against the model and what the test expects
  task automatic check_cp_lost(bit expected, string where);
    int data;
    int checks;
    drain();
    while (cp_lost_changed >= dsp_cycle - status_age - 2)
      dsp_wait(10);
    checks = cp_lost_checks;
    ring_read(REG_STATUS, data);
    $display("  STATUS %s: %04h, CP_LOST %0d", where, data, (data >> 5) & 1);
    if (cp_lost_checks == checks)
      fail($sformatf("CP_LOST %s could not be compared, since the model does not know it", where));
    else if (cp_lost != expected)
      fail($sformatf("CP_LOST %s is %0d in the model, the test expects %0d", where, cp_lost, expected));
  endtask

  // Wait for the queued symbols while reading STATUS, so that CP_LOST is also compared during traffic
  task automatic stream_reading_status();
    int data;
    while (fft_jobs_done < fft_jobs_issued) begin
      ring_read(REG_STATUS, data);
      dsp_wait(40);
    end
    drain();
  endtask

  localparam int SOME = 1;
  localparam int NONE = 0;
  localparam int ANY = -1;

  // Report the pilots lost and the holds since a step began, and check the losses against the plan
  task automatic step_lost(string what, int lost_from, int holds_from, int plan);
    int lost;
    lost = queue_model.lost - lost_from;
    $display("  %s: %0d continual pilots lost, at most %0d entries in the queue, fft_ready low %0d times", what,
             lost, queue_model.recent_worst, ready_low_holds - holds_from);
    queue_model.recent_worst = 0;
    if (plan == SOME && lost == 0)
      fail($sformatf("%s: no continual pilot was lost", what));
    if (plan == NONE && lost != 0)
      fail($sformatf("%s: %0d continual pilots lost", what, lost));
  endtask

  // Status, read when the datapath is idle
  task automatic check_status(string where);
    int data;
    dsp_wait(60);
    status_known = 1;
    ring_read(REG_STATUS, data);
    status_known = 0;
    $display("  STATUS %s: %04h (class %0d, cubic %0d, seeded %0d, set valid %0d, P1 count %0d)", where, data,
             data & 3, (data >> 2) & 1, (data >> 3) & 1, (data >> 4) & 1, data >> 8);
  endtask

  // 32K PP2 data symbols back to back after a P2, with samples running

  task automatic test_workload();
    int symbols;
    symbols = 3;
    void'($value$plusargs("symbols=%d", symbols));
    $display("workload: 32K PP2, P2 and %0d data symbols back to back", symbols);
    configure(32768, 27841, 1, 0, 1, 0, 0);
    set_threshold(1500);
    load_weights(4'b0010, 0);
    channel = make_channel(12.0, 0.004, 3.0);
    source.add_p1(300, 0.02);
    samples_enable = 1;
    measure_throughput = 1;
    queue_symbol(1, 0, 0.0);
    for (int l = 1; l <= symbols; l++)
      queue_symbol(0, l, real'(l));
    drain();
    stop_samples();
    check_status("after the workload");
  endtask

  // Two frames with different channels, two P2 symbols in the second, P1 symbols alongside

  task automatic test_frames();
    $display("frames: 8K PP3, two frames back to back, P1 at samples 600 and 4300, offsets 0.1 and -0.8 carrier");
    configure(8192, 6817, 1, 1, 1, 0, 0);
    set_threshold(1500);
    load_weights(4'b0010, 0);
    source.add_p1(600, 0.1);
    source.add_p1(4300, -0.8);
    samples_enable = 1;

    // First frame
    channel = make_channel(6.0, 0.01, 3.0);
    queue_symbol(1, 0, 0.0);
    for (int l = 1; l <= 5; l++)
      queue_symbol(0, l, real'(l));

    // Second frame, with another channel and two P2 symbols
    channel = make_channel(20.0, 0.02, 3.0);
    queue_symbol(1, 0, 6.0);
    queue_symbol(1, 1, 7.0);
    for (int l = 2; l <= 5; l++)
      queue_symbol(0, l, real'(6 + l));
    drain();

    wait_samples(7300);
    stop_samples();
    check_p1_found(2);
    check_status("after two frames");
  endtask

  // Every pattern family, by the metric, forced cubic and forced linear, in a time-varying channel

  task automatic run_pattern(string name, int size, int carriers, int dx_code, int dy_code, int dp_code,
                             int symbols, real spread);
    $display("pattern %s", name);
    configure(size, carriers, dx_code, dy_code, dp_code, 0, 0);
    channel = make_channel(spread, 0.12 / dy_of_code(dy_code), 3.0);
    queue_symbol(1, 0, 0.0);
    for (int l = 1; l <= symbols; l++) begin
      if (l == symbols / 2) begin
        wait_symbols();
        set_forces(2, 0);
      end
      if (l == 3 * symbols / 4) begin
        wait_symbols();
        set_forces(1, 0);
      end
      queue_symbol(0, l, real'(l));
    end
    drain();
  endtask

  task automatic test_patterns(int half);
    int gaps;
    load_weights(4'b1111, 0);
    gaps = half ? 10 : 0;
    void'($value$plusargs("gaps=%d", gaps));
    gap_percent = gaps;
    if (half == 0) begin
      run_pattern("PP1 1K", 1024, 853, 0, 1, 0, 20, 3.0);
      run_pattern("PP2 2K", 2048, 1705, 1, 0, 1, 12, 6.0);
      run_pattern("PP3 1K", 1024, 853, 1, 1, 1, 20, 2.0);
      run_pattern("PP4 2K", 2048, 1705, 2, 0, 1, 12, 4.0);
    end else begin
      run_pattern("PP5 1K", 1024, 853, 2, 1, 1, 20, 2.0);
      run_pattern("PP6 2K", 2048, 1705, 3, 0, 1, 12, 3.0);
      run_pattern("PP7 2K", 2048, 1705, 3, 1, 1, 20, 3.0);
      run_pattern("PP8 1K", 1024, 853, 1, 2, 1, 36, 1.0);
    end
    if (cubic_symbols == 0 || linear_symbols == 0)
      fail($sformatf("patterns ran %0d cubic and %0d linear symbols, both are needed", cubic_symbols, linear_symbols));
  endtask

  // Class changes, a rewrite of the loaded set, a reset, and table writes into a set being reloaded

  task automatic test_weights();
    int index;
    int weight[MAX_WEIGHTS];
    bit [63:0] words[32];
    $display("weights: 1K PP7, class changes, table rewrites and a reset");
    configure(1024, 853, 3, 1, 1, 0, 0);
    load_weights(4'b1010, 0);
    channel = make_channel(4.0, 0.01, 3.0);
    send_symbol(1, 0, 0.0);
    send_symbol(0, 1, 1.0);
    send_symbol(0, 2, 2.0);

    // Forced class changes
    set_forces(0, 4 | 1);
    send_symbol(0, 3, 3.0);
    set_forces(0, 4 | 2);
    send_symbol(0, 4, 4.0);

    // Rewrite a word of the loaded set between symbols
    class_weights(2, 24, 5, weight);
    pack_weights(24, weight, words);
    table_write(32 * (4 * 2 + 3) + 3, words[3]);
    drain();
    check_status("after a write into the loaded set");
    send_symbol(0, 5, 5.0);
    send_symbol(0, 6, 6.0);

    // Class 2 is loaded; the ring's copy goes back to the decisions, then rst_dsp_n
    ring_write(REG_CLASS_FORCE, 0);
    drain();
    @(negedge clk_dsp);
    rst_dsp_n = 0;
    dsp_wait(20);
    rst_dsp_n = 1;
    send_symbol(1, 0, 7.0);
    for (int l = 1; l <= 3; l++)
      send_symbol(0, l, real'(7 + l));
    drain();
    check_status("after the reset");

    // Table writes that land around the reload of the set that they write
    index = 4;
    for (int trial = 0; trial < 8; trial++) begin
      int waited;
      set_forces(0, 4 | 1);
      send_symbol(0, index, real'(7 + index));
      index++;
      set_forces(0, 4 | 3);
      class_weights(3, 24, (trial % 2) ? 9 : -9, weight);
      pack_weights(24, weight, words);
      table_stage(32 * (4 * 3 + 3) + 14, words[14]);
      allow_table_overlap = 1;
      queue_symbol(0, index, real'(7 + index));
      index++;
      waited = 0;
      while (!(fft_valid && fft_carrier == 0 && !fft_ready) && waited < 400) begin
        @(negedge clk_dsp);
        waited++;
      end
      repeat (trial)
        @(negedge clk_ring);
      table_trigger();
      wait_symbols();
      allow_table_overlap = 0;
      table_finish();
      send_symbol(0, index, real'(7 + index));
      index++;
    end
    drain();
  endtask

  // rst_dsp_n alone in mid-traffic, with a table write in flight and accesses in the first cycle after release

  task automatic test_reset_dsp();
    int data;
    int weight[MAX_WEIGHTS];
    bit [63:0] words[32];
    $display("reset_dsp: 2K PP4, rst_dsp_n during a data symbol, a table write and a P1");
    configure(2048, 1705, 2, 0, 1, 0, 0);
    set_threshold(1500);
    source.add_p1(100, 0.3);
    source.loud_from = 400;
    source.loud_to = 700;
    samples_enable = 1;
    load_weights(4'b0110, 0);
    channel = make_channel(4.0, 0.01, 3.0);
    send_symbol(1, 0, 0.0);
    send_symbol(0, 1, 1.0);
    send_symbol(0, 2, 2.0);

    // Reset in the middle of symbol 3 and of a P1, with a table write just sent
    class_weights(1, 12, 3, weight);
    pack_weights(12, weight, words);
    table_stage(32 * (4 * 1 + 2) + 1, words[1]);
    queue_symbol(0, 3, 3.0);
    dsp_wait(800);
    samples_enable = 0;
    table_trigger();
    @(negedge clk_dsp);
    rst_dsp_n = 0;
    $display("  rst_dsp_n asserted at cycle %0d, in symbol 3 and at sample %0d", dsp_cycle, p1.count);
    dsp_wait(30);

    // A sample and a carrier in the first cycle after release; the sample is ignored
    source.clear_p1();
    source.add_p1(20, 0.9);
    source.loud_to = 0;
    rst_dsp_n = 1;
    smp_valid = 1;
    smp_re = 10'h155;
    smp_im = 10'h0aa;
    @(negedge clk_dsp);
    smp_valid = 0;
    dsp_wait(11);
    samples_enable = 1;
    wait_symbols();
    $display("  %0d carriers discarded after release", discarded);

    // The table write lands after release, and the ring kept its registers
    table_finish();
    ring_read(REG_CARRIERS, data);
    ring_read(REG_PATTERN, data);
    ring_read(REG_P1_THRESHOLD, data);

    // Unseeded data symbols give nothing and decide nothing, though the first would pick class 3
    queue_symbol(0, 4, 4.0, TUNE_ALTERNATE);
    queue_symbol(0, 5, 5.0);
    queue_symbol(1, 0, 6.0);
    for (int l = 1; l <= 3; l++)
      queue_symbol(0, l, real'(6 + l));
    drain();
    wait_samples(20 + 2047 + 1100);
    stop_samples();
    check_p1_found(1);

    // Reset while idle, carrier 0 in the first cycle after release and the first sample at the third edge
    @(negedge clk_dsp);
    rst_dsp_n = 0;
    dsp_wait(12);
    source.clear_p1();
    source.add_p1(0, -0.3);
    queue_symbol(0, 10, 10.0);
    queue_symbol(1, 0, 11.0);
    queue_symbol(0, 1, 12.0);
    rst_dsp_n = 1;
    dsp_wait(1);
    samples_enable = 1;
    drain();
    wait_samples(2047 + 1100);
    stop_samples();
    check_p1_found(2);
    check_status("after the resets");
  endtask

  // Present three frames from the release of rst_ring_n; only the third is taken
  task automatic ring_release_with_frames(int first, int second, int third);
    int waited;
    int tag;
    ring_manual = 1;
    @(negedge clk_ring);
    rst_ring_n = 1;
    ring_tag++;
    ring_in_valid = 1;
    ring_in_write = 0;
    ring_in_addr = first[7:0];
    @(negedge clk_ring);
    ring_tag++;
    ring_in_addr = second[7:0];
    @(negedge clk_ring);
    ring_tag++;
    tag = ring_tag;
    ring_in_addr = third[7:0];
    @(negedge clk_ring);
    ring_in_valid = 0;
    ring_manual = 0;
    waited = 0;
    while (!ring_result.exists(tag) && waited < 20) begin
      @(posedge clk_ring);
      waited++;
    end
    #1;
    if (!ring_result.exists(tag))
      fail("the frame at the third edge after rst_ring_n rose did not come out");
    ring_result.delete(tag);
    if (ring_result.size() != 0) begin
      fail("a frame presented in the first two cycles after rst_ring_n rose was taken");
      ring_result.delete();
    end
  endtask

  task automatic ring_reset_pulse();
    ring_manual = 1;
    @(negedge clk_ring);
    rst_ring_n = 0;
    $display("  rst_ring_n asserted at ring cycle %0d", ring_cycle);
    ring_tag++;
    ring_in_valid = 1;
    ring_in_write = 1;
    ring_in_addr = REG_GAIN_P2;
    ring_in_data = 16'h0123;
    @(negedge clk_ring);
    ring_in_valid = 0;
    ring_in_write = 0;
    repeat (4)
      @(negedge clk_ring);
  endtask

  // Write back the registers that rst_ring_n returned to their reset values
  task automatic restore_registers(ring_model saved);
    int addresses[11] = '{REG_CARRIERS, REG_PATTERN, REG_SYMBOL_WORDS, REG_GAIN_P2, REG_GAIN_SP, REG_GAIN_CP,
                          REG_MODE_FORCE, REG_CLASS_FORCE, REG_DOPPLER_SHIFT, REG_CLASS_SHIFTS, REG_P1_THRESHOLD};
    foreach (addresses[i])
      ring_burst_frame(1, addresses[i], int'(saved.read(addresses[i])));
    ring_burst_settle();
  endtask

  // rst_ring_n alone in mid-traffic, during a table write and during an apply

  task automatic test_reset_ring();
    int data;
    int weight[MAX_WEIGHTS];
    bit [63:0] words[32];
    ring_model saved;
    $display("reset_ring: 1K PP3, rst_ring_n during a table write and during an apply");
    configure(1024, 853, 1, 1, 1, 0, 4 | 0);
    load_weights(4'b0010, 0);
    channel = make_channel(3.0, 0.01, 3.0);
    saved = new();
    saved.value = ring.value;
    allow_table_overlap = 1;
    queue_symbol(1, 0, 0.0);
    for (int l = 1; l <= 14; l++)
      queue_symbol(0, l, real'(l));
    dsp_wait(2000);

    // Table write into the class 1 set, then rst_ring_n as its frame leaves the ring
    class_weights(1, 6, 11, weight);
    pack_weights(6, weight, words);
    table_stage(32 * (4 * 1 + 1) + 2, words[2]);
    table_trigger();
    ring_reset_pulse();
    ring_release_with_frames(REG_TABLE_ADDRESS, REG_CARRIERS, REG_PATTERN);
    ring_read(REG_TABLE_DATA0, data);
    table_finish();
    restore_registers(saved);

    // The class 1 set holds the word written through the reset
    set_forces(0, 4 | 1);
    saved.value = ring.value;
    dsp_wait(2000);

    // Apply of a new gain, then rst_ring_n as the APPLY frame leaves the ring
    ring_write(REG_GAIN_SP, 1400);
    wait_not_busy(REG_APPLY, "APPLY");
    apply_config = ring.applied();
    apply_pending = 1;
    ring_write(REG_APPLY, 1);
    ring_reset_pulse();
    ring_release_with_frames(REG_GAIN_SP, REG_GAIN_SP, REG_GAIN_SP);
    wait_not_busy(REG_APPLY, "APPLY after rst_ring_n");
    dsp_config = apply_config;
    apply_pending = 0;
    saved.value[REG_GAIN_SP] = 1400;
    restore_registers(saved);
    $display("  gain 1400 applied through rst_ring_n");
    wait_symbols();
    allow_table_overlap = 0;
    drain();

    // Both resets, the ring released last; the apply waits for it and carries the reset values
    ring_manual = 1;
    @(negedge clk_ring);
    rst_ring_n = 0;
    @(negedge clk_dsp);
    rst_dsp_n = 0;
    dsp_wait(20);
    rst_dsp_n = 1;
    fft_size = 32768;
    queue_symbol(1, 0, 20.0);
    repeat (60) begin
      @(negedge clk_dsp);
      if (fft_ready)
        fail("fft_ready rose while rst_ring_n held the apply back");
    end
    @(negedge clk_ring);
    rst_ring_n = 1;
    ring_manual = 0;
    $display("  both resets: rst_dsp_n released first, rst_ring_n 60 cycles later");
    drain();
  endtask

  // Present one write frame by hand, and return just after the edge that takes it at node 0
  task automatic ring_frame_now(int address, int data);
    ring_manual = 1;
    @(negedge clk_ring);
    ring_tag++;
    ring_in_valid = 1;
    ring_in_write = 1;
    ring_in_addr = address[7:0];
    ring_in_data = data[15:0];
    @(posedge clk_ring);
    #1;
    ring_in_valid = 0;
    ring_in_write = 0;
    ring_manual = 0;
  endtask

  // Weight words of sets 0 and 1 (class 0, spacings 3 and 6)
  task automatic class0_words(int variant, output int address[$], output bit [63:0] word[$]);
    int weight[MAX_WEIGHTS];
    bit [63:0] words[32];
    address.delete();
    word.delete();
    for (int code = 0; code < 2; code++) begin
      class_weights(0, spacing_of_code(code), variant, weight);
      pack_weights(spacing_of_code(code), weight, words);
      for (int w = 0; w < weight_store::set_words(spacing_of_code(code)); w++) begin
        address.push_back(32 * code + w);
        word.push_back(words[w]);
      end
    end
  endtask

  // Table writes sent during rst_dsp_n, in the two clk_ring cycles after its release, and cut off in flight

  task automatic test_table_in_reset();
    int address[$];
    bit [63:0] word[$];
    int data;
    int sent;
    int waited;
    int next;
    $display("table_in_reset: 2K PP2, sets 0 and 1 written while rst_dsp_n is asserted and as it is released");
    configure(2048, 1705, 1, 0, 0, 0, 4);
    class0_words(0, address, word);
    foreach (address[i])
      table_write(address[i], word[i]);
    class0_words(3, address, word);

    // Write by the polling sequence in rst_dsp_n, and release after three writes or 200 ring cycles
    @(negedge clk_dsp);
    rst_dsp_n = 0;
    sent = 0;
    fork
      begin
        for (int i = 0; i < 8; i++) begin
          table_stage(address[i], word[i]);
          table_trigger();
          sent++;
          if (!rst_dsp_n) begin
            ring_read(REG_TABLE_WRITE, data);
            $display("  word %0d sent in rst_dsp_n: TABLE_WRITE reads %04h", address[i], data);
            if ((data & 1) == 0)
              fail($sformatf("TABLE_WRITE reads %04h right after a write sent in rst_dsp_n", data));
          end
          table_finish();
        end
      end
      begin
        waited = 0;
        while (sent < 3 && waited < 200) begin
          @(posedge clk_ring);
          waited++;
        end
        @(negedge clk_dsp);
        rst_dsp_n = 1;
        $display("  rst_dsp_n released after %0d words were sent", sent);
      end
    join

    // TABLE_WRITE passes node 4 at the second, then at the first clk_ring edge after rst_dsp_n rises
    next = 8;
    for (int edge_after = 2; edge_after >= 1; edge_after--) begin
      table_stage(address[next], word[next]);
      @(negedge clk_dsp);
      rst_dsp_n = 0;
      dsp_wait(20);
      model.table_issue(ring.read(REG_TABLE_ADDRESS), ring.table_word());
      table_pending = 1;
      ring_frame_now(REG_TABLE_WRITE, 1);
      repeat (4 - edge_after)
        @(posedge clk_ring);
      @(negedge clk_ring);
      rst_dsp_n = 1;
      table_finish();
      $display("  word %0d passed node 4 at clk_ring edge %0d after rst_dsp_n rose", address[next], edge_after);
      next++;
    end

    // rst_dsp_n just after a request has risen, before the word lands
    table_stage(address[next], word[next]);
    model.table_issue(ring.read(REG_TABLE_ADDRESS), ring.table_word());
    table_pending = 1;
    ring_frame_now(REG_TABLE_WRITE, 1);
    repeat (5)
      @(posedge clk_ring);
    #1;
    rst_dsp_n = 0;
    dsp_wait(20);
    rst_dsp_n = 1;
    table_finish();
    $display("  word %0d cut off in flight by rst_dsp_n", address[next]);
    next++;
    for (int i = next; i < address.size(); i++)
      table_write(address[i], word[i]);

    // A P2 and four data symbols, all from the written sets
    wait_not_busy(REG_APPLY, "APPLY after rst_dsp_n");
    channel = make_channel(4.0, 0.01, 3.0);
    queue_symbol(1, 0, 0.0);
    for (int l = 1; l <= 4; l++)
      queue_symbol(0, l, real'(l));
    drain();
    check_status("after the writes around rst_dsp_n");
  endtask

  // rst_ring_n asserted in the clk_ring cycle before or after a request's capture edge, or after its request edge
  // A zero-delay simulation orders the reset against the edge, so a partly reset word shows only through the
  // crossings' checks, which require the ring reset to stay released from the capture to the edge after it.

  task automatic ring_reset_after(int edges);
    repeat (edges)
      @(posedge clk_ring);
    #1;
    rst_ring_n = 0;
    $display("  rst_ring_n asserted at ring cycle %0d", ring_cycle);
    ring_manual = 1;
    ring_in_valid = 0;
    repeat (3)
      @(negedge clk_ring);
    rst_ring_n = 1;
    ring_manual = 0;
    repeat (2)
      @(posedge clk_ring);
  endtask

  task automatic test_reset_at_request();
    int data;
    int address[$];
    bit [63:0] word[$];
    ring_model saved;
    model_config_t written;
    $display("reset_at_request: 1K PP2, rst_ring_n around the capture and request edges of APPLY and TABLE_WRITE");
    configure(1024, 853, 1, 0, 1, 0, 4);
    load_weights(4'b0010, 0);
    channel = make_channel(3.0, 0.01, 3.0);
    saved = new();
    saved.value = ring.value;

    // APPLY: capture five edges after node 0 and request at the sixth
    for (int edges = 4; edges <= 6; edges++) begin
      ring_write(REG_GAIN_SP, 1400 + edges);
      wait_not_busy(REG_APPLY, "APPLY");
      written = ring.applied();
      ring_frame_now(REG_APPLY, 1);
      ring_reset_after(edges);
      ring_read(REG_APPLY, data);
      $display("  APPLY, reset after edge %0d: APPLY reads %04h in the first frame after release", edges, data);
      if (edges <= 5 && (data & 1) == 0)
        fail($sformatf("APPLY reads %04h after rst_ring_n caught its capture edge", data));
      wait_not_busy(REG_APPLY, "APPLY after rst_ring_n");
      dsp_config = (edges <= 5) ? ring.applied() : written;
      fft_size = (edges <= 5) ? 32768 : 1024;
      send_symbol(1, 0, real'(edges));
      drain();
      restore_registers(saved);
      apply();
    end

    // TABLE_WRITE: capture at node 4, four edges after node 0, and request at the fifth
    class0_words(13, address, word);
    for (int edges = 3; edges <= 5; edges++) begin
      int index;
      index = edges - 1 + 4;
      table_stage(address[index], word[index]);
      if (edges == 5) begin
        model.table_issue(ring.read(REG_TABLE_ADDRESS), ring.table_word());
        table_pending = 1;
      end
      ring_frame_now(REG_TABLE_WRITE, 1);
      ring_reset_after(edges);
      wait_not_busy(REG_TABLE_WRITE, "TABLE_WRITE after rst_ring_n");
      table_finish();
      if (edges == 5)
        $display("  TABLE_WRITE of word %0d, reset after edge %0d: lands", address[index], edges);
      else
        $display("  TABLE_WRITE of word %0d, reset after edge %0d: dropped", address[index], edges);
      restore_registers(saved);
    end

    // The set holds the words that landed and keeps the others
    apply();
    queue_symbol(1, 0, 10.0);
    queue_symbol(0, 1, 11.0);
    queue_symbol(0, 2, 12.0);
    drain();
    check_status("after the resets at the request edges");
  endtask

  // 16K PP1 with cubic forced runs linear

  task automatic test_pp1_16k();
    $display("pp1_16k: 16K PP1 with MODE_FORCE cubic");
    configure(16384, 13921, 0, 1, 0, 2, 0);
    load_weights(4'b0001, 0);
    channel = make_channel(8.0, 0.02, 3.0);
    queue_symbol(1, 0, 0.0);
    for (int l = 1; l <= 4; l++)
      queue_symbol(0, l, real'(l));
    drain();
    if (cubic_symbols != 0)
      fail("a 16K PP1 symbol ran cubic in the model");
    check_status("after 16K PP1");
  endtask

  // A change of W between data symbols of one frame, without a P2

  task automatic test_layout();
    $display("layout: 1K PP7 (W 3), then PP5 (W 6) in the same frame, then a new frame, cubic forced");
    load_weights(4'b1111, 0);
    channel = make_channel(3.0, 0.03, 3.0);

    // Write words 0 to 23 of every bank with a PP5 frame first
    // The PP5 symbols after the change read words that the PP7 frame leaves alone, and their power-up contents are
    // not specified.
    $display("layout: a 1K PP5 frame writes the words that W 6 reads");
    configure(1024, 853, 2, 1, 1, 2, 0);
    queue_symbol(1, 0, -13.0);
    for (int l = 1; l <= 12; l++)
      queue_symbol(0, l, real'(l - 13));
    wait_symbols();

    configure(1024, 853, 3, 1, 1, 2, 0);
    queue_symbol(1, 0, 0.0);
    for (int l = 1; l <= 9; l++)
      queue_symbol(0, l, real'(l));
    wait_symbols();
    configure(1024, 853, 2, 1, 1, 2, 0);
    for (int l = 10; l <= 18; l++)
      queue_symbol(0, l, real'(l));
    queue_symbol(1, 0, 19.0);
    for (int l = 1; l <= 6; l++)
      queue_symbol(0, l, real'(19 + l));
    drain();
    check_status("after the change of W");
  endtask

  // 32K PP8 over enough data symbols to wrap the history

  task automatic test_wrap();
    int symbols;
    symbols = 31;
    void'($value$plusargs("symbols=%d", symbols));
    $display("wrap: 32K PP8, P2 and %0d data symbols", symbols);
    configure(32768, 27841, 1, 2, 1, 0, 0);
    load_weights(4'b0010, 0);
    channel = make_channel(10.0, 0.002, 3.0);
    queue_symbol(1, 0, 0.0);
    for (int l = 1; l <= symbols; l++)
      queue_symbol(0, l, real'(l));
    drain();
  endtask

  // Register access, frame order and an apply during a symbol

  task automatic test_ring();
    int data;
    int listed[16] = '{REG_APPLY, REG_CARRIERS, REG_PATTERN, REG_SYMBOL_WORDS, REG_GAIN_P2, REG_GAIN_SP,
                       REG_GAIN_CP, REG_MODE_FORCE, REG_CLASS_FORCE, REG_DOPPLER_SHIFT, REG_CLASS_SHIFTS,
                       REG_TABLE_ADDRESS, REG_TABLE_DATA0, 'h44, REG_TABLE_WRITE, REG_P1_THRESHOLD};
    int unlisted[12] = '{'h02, 'h0f, 'h12, 'h14, 'h15, 'h1f, 'h23, 'h34, 'h3f, 'h46, 'h4f, 'h51};
    $display("ring: registers, frames and an apply during a symbol");

    // Reset values
    check_status("after power-up");
    foreach (listed[i])
      ring_burst_frame(0, listed[i], 0);
    foreach (unlisted[i])
      ring_burst_frame(0, unlisted[i], 0);
    ring_burst_settle();

    // Field masks, and writes that do nothing
    foreach (listed[i]) begin
      if (listed[i] == REG_APPLY || listed[i] == REG_TABLE_WRITE)
        continue;
      ring_burst_frame(1, listed[i], 'hffff);
      ring_burst_frame(0, listed[i], 0);
      ring_burst_frame(1, listed[i], 'h5a5a);
      ring_burst_frame(0, listed[i], 0);
    end
    foreach (unlisted[i]) begin
      ring_burst_frame(1, unlisted[i], 'hffff);
      ring_burst_frame(0, unlisted[i], 0);
    end
    ring_burst_frame(1, REG_STATUS, 'hffff);
    ring_burst_frame(1, 'h9c, 'hbeef);
    ring_burst_frame(0, 'h9c, 'hbeef);
    ring_burst_frame(0, REG_GAIN_SP, 'h1234);
    ring_burst_settle();

    // Back to the reset values
    ring.reset();
    restore_registers(ring);
    ring_burst_frame(1, REG_TABLE_ADDRESS, 0);
    for (int i = 0; i < 4; i++)
      ring_burst_frame(1, REG_TABLE_DATA0 + i, 0);
    ring_burst_settle();

    // An apply during a data symbol takes effect at the next symbol
    configure(1024, 853, 1, 0, 1, 0, 0);
    load_weights(4'b0010, 0);
    channel = make_channel(3.0, 0.01, 3.0);
    queue_symbol(1, 0, 0.0);
    for (int l = 1; l <= 5; l++)
      queue_symbol(0, l, real'(l));
    while (symbols_accepted < 3 || open_symbol == null)
      @(negedge clk_dsp);
    while (open_symbol.carriers_in < 300)
      @(negedge clk_dsp);
    ring_burst_frame(1, REG_GAIN_SP, 1300);
    // Write the reserved address 0x14, which must change nothing
    ring_burst_frame(1, 'h14, 17 | (3 << 8));
    ring_burst_frame(1, REG_MODE_FORCE, 1);
    ring_burst_settle();
    apply();
    if (symbols_accepted != 3)
      fail("the apply did not land inside the symbol");
    if (open_symbol != null)
      $display("  apply landed at carrier %0d of symbol 2", open_symbol.carriers_in);
    drain();
    check_status("after the apply");

    // A second APPLY or TABLE_WRITE while the first is busy is ignored
    busy_write_ignored(REG_APPLY, "APPLY");
    busy_write_ignored(REG_TABLE_WRITE, "TABLE_WRITE");
    dsp_wait(100);
  endtask

  localparam int BUSY_FRAMES = 24;

  // Busy bit after each frame of a burst that starts with a write of the register
  task automatic busy_trace(int address, int second, output bit busy[BUSY_FRAMES]);
    int first_tag;
    first_tag = ring_tag + 1;
    ring_burst_frame(1, address, 1);
    for (int i = 1; i < BUSY_FRAMES; i++)
      ring_burst_frame(i == second, address, (i == second) ? 1 : 0);
    ring_burst_settle();
    for (int i = 0; i < BUSY_FRAMES; i++)
      busy[i] = (i != 0 && i != second && burst_result.exists(first_tag + i)) ? burst_result[first_tag + i][0] : 0;
  endtask

  task automatic busy_write_ignored(int address, string what);
    bit single[BUSY_FRAMES];
    bit twice[BUSY_FRAMES];
    int first;
    int last;
    int second;
    string text;

    // One request alone: the frames that read busy
    if (address == REG_TABLE_WRITE)
      model.table_issue(ring.read(REG_TABLE_ADDRESS), ring.table_word());
    busy_trace(address, -1, single);
    if (address == REG_TABLE_WRITE)
      model.table_land();
    first = -1;
    last = -1;
    for (int i = 0; i < BUSY_FRAMES; i++)
      if (single[i]) begin
        if (first < 0)
          first = i;
        last = i;
      end
    if (first < 0 || last >= BUSY_FRAMES - 8) begin
      fail($sformatf("%s busy from frame %0d to %0d of a burst", what, first, last));
      return;
    end

    // The same with a second write in the middle of the busy time, which must not lengthen it
    second = (first + last) / 2;
    if (address == REG_TABLE_WRITE)
      model.table_issue(ring.read(REG_TABLE_ADDRESS), ring.table_word());
    busy_trace(address, second, twice);
    if (address == REG_TABLE_WRITE)
      model.table_land();
    text = "";
    for (int i = 0; i < BUSY_FRAMES; i++)
      text = {text, (i == 0 || i == second) ? "w" : twice[i] ? "1" : "0"};
    $display("  %s busy after one write from frame %0d to %0d; with a second write at frame %0d: %s", what, first,
             last, second, text);
    if (!twice[second - 1] || !twice[second + 1])
      fail($sformatf("the second %s write did not fall in the busy time", what));
    for (int i = 1; i < BUSY_FRAMES; i++)
      if (i != second && twice[i] != single[i])
        fail($sformatf("%s busy at frame %0d is %0d after a second write, %0d after one", what, i, twice[i],
                       single[i]));
  endtask

  // P1 symbols at full scale and at low SNR, each threshold set at a metric value next to a rounding step

  localparam int P1_COUNT = 5;
  localparam int P1_SAMPLES = 20400;

  task automatic test_p1();
    int start[P1_COUNT] = '{1200, 5300, 9400, 13500, 17600};
    real offset[P1_COUNT] = '{0.35, -0.2, 0.05, -0.45, 0.15};
    real amplitude[P1_COUNT] = '{420.0, 45.0, 110.0, 32.0, 60.0};
    int threshold[P1_COUNT];
    int window_end[P1_COUNT];
    int metric[P1_SAMPLES];
    bit step_down[P1_SAMPLES];
    bit step_up[P1_SAMPLES];
    sample_source probe_source;
    p1_model probe;
    int eligible;
    $display("p1: five P1 symbols, the first at full scale, two at low SNR");

    // Run the same samples through a second model to find the metric
    probe_source = new(seed + 17);
    probe = new();
    foreach (start[i]) begin
      source.add_p1(start[i], offset[i], amplitude[i]);
      probe_source.add_p1(start[i], offset[i], amplitude[i]);
    end
    for (int n = 0; n < P1_SAMPLES; n++) begin
      int re;
      int im;
      int position;
      int ffo;
      probe_source.sample(n, re, im);
      void'(probe.push(re, im, 65535, position, ffo));
      metric[n] = probe.last_metric;
      step_down[n] = probe.last_ab_point <= 1 || probe.last_ca_point <= 1;
      step_up[n] = probe.last_ab_point >= 510 || probe.last_ca_point >= 510;
    end

    // Pick each threshold so that the search starts at a sample whose metric sits next to a rounding step
    eligible = 2047;
    foreach (start[i]) begin
      int running;
      int chosen;
      int fallback;
      running = 0;
      chosen = -1;
      fallback = -1;
      for (int n = eligible; n < start[i] + 2600; n++) begin
        if (n >= start[i] + 1000 && metric[n] > running) begin
          bit below_up;
          below_up = 0;
          for (int m = eligible; m < n; m++)
            if (metric[m] == metric[n] - 1 && step_up[m])
              below_up = 1;
          if (fallback < 0 && n >= start[i] + 1500)
            fallback = n;
          if (step_down[n] || below_up) begin
            chosen = n;
            break;
          end
        end
        if (metric[n] > running)
          running = metric[n];
      end
      if (chosen < 0) begin
        chosen = fallback;
        $display("  P1 %0d: no metric next to a rounding step in the rise", i);
      end
      threshold[i] = metric[chosen];
      window_end[i] = chosen + 1023;
      eligible = window_end[i] + 1024;
      $display("  P1 %0d at sample %0d, level %0.0f: threshold %0d starts the search at sample %0d", i, start[i],
               amplitude[i], threshold[i], chosen);
      if (i + 1 < P1_COUNT && eligible > start[i + 1] + 1000)
        fail("P1 symbols too close for the planned searches");
    end

    // Send the samples, with each threshold applied only while its P1 can be found
    samples_enable = 1;
    foreach (start[i]) begin
      wait_samples(start[i] + 200);
      set_threshold(threshold[i]);
      wait_samples(window_end[i] + 60);
      set_threshold(65535);
    end
    stop_samples();
    check_p1_found(P1_COUNT);
    check_status("after the P1 symbols");
  endtask

  // Mode and class decisions set exactly at their thresholds, each showing in the estimates two symbols later

  task automatic test_decisions();
    $display("decisions: 1K PP3, every data symbol's Doppler or class sum one LSB from its threshold");
    configure(1024, 853, 1, 1, 1, 0, 0);
    ring_burst_frame(1, REG_DOPPLER_SHIFT, 2);
    ring_burst_frame(1, REG_CLASS_SHIFTS, 'h0412);
    ring_burst_settle();
    apply();
    load_weights(4'b0010, 0);

    // A weak channel, so that one pilot can move the sums of a whole symbol
    channel = new();
    channel.add_tap(0.0, 0.3, 0.3, 0.03);
    channel.add_tap(2.4, 0.14, 2.1, -0.018);
    channel.add_tap(6.0, 0.08, -1.2, 0.009);
    channel.noise = 3.0;
    queue_symbol(1, 0, 0.0);
    for (int l = 1; l <= 18; l++)
      queue_symbol(0, l, real'(l), (l < 3) ? TUNE_NONE : (l % 2 == 0) ? TUNE_MODE : TUNE_CLASS);
    drain();
    if (cubic_symbols == 0 || linear_symbols == 0 || class_seen[0] == 0 || class_seen[1] == 0)
      fail("the tuned decisions did not give both modes and both classes");
    check_status("after the tuned decisions");
  endtask

  // Continual pilots at irregular positions, in clusters and gaps, with a GAIN_CP change

  task automatic test_continual();
    // Positions written here, not taken from the standard: runs of neighbours, pilots on the scattered grid and
    // gaps from 1 to 150 carriers, over the whole of a 1K symbol
    int gaps[12] = '{1, 1, 2, 37, 5, 150, 12, 3, 1, 89, 48, 24};
    int positions[$];
    int expected;
    int checked_before;
    for (int position = 7, step = 0; position < 853; position += gaps[step % 12], step++)
      positions.push_back(position);
    $display("continual: 1K PP5 with %0d continual pilots at irregular positions", positions.size());
    configure(1024, 853, 2, 1, 1, 0, 0);
    load_weights(4'b0110, 0);
    channel = make_channel(3.0, 0.01, 3.0);
    checked_before = continual_checked;

    // Flag the positions in every symbol, P2 included
    continual = new();
    foreach (positions[i])
      continual.flag[positions[i]] = 1;

    // Send a P2 and twelve data symbols, with a new GAIN_CP from the seventh
    // Count the flagged carriers that are not scattered pilots, k mod 48 = 12 (l mod 4) at PP5.
    expected = 0;
    queue_symbol(1, 0, 0.0);
    for (int l = 1; l <= 12; l++) begin
      if (l == 7) begin
        wait_symbols();
        ring_write(REG_GAIN_CP, 1100);
        apply();
      end
      queue_symbol(0, l, real'(l));
      foreach (positions[i])
        if (positions[i] % 48 != 12 * (l % 4))
          expected++;
    end
    drain();
    $display("  %0d continual pilots on est_cp, %0d expected from the positions", continual_checked - checked_before,
             expected);
    if (continual_checked - checked_before != expected)
      fail("est_cp did not deliver every flagged continual pilot");
  endtask

  // Runs of flagged carriers that fill the continual queue, and rst_dsp_n while it holds the stream

  task automatic test_continual_pressure();
    int waited;
    bit held;
    int lost_before;
    int holds_before;
    $display("continual_pressure: 2K PP7, a run of 15 flagged carriers every 96");
    configure(2048, 1705, 3, 1, 1, 0, 0);
    load_weights(4'b1010, 0);
    continual = clustered_pattern(15, 96);
    channel = make_channel(3.0, 0.01, 3.0);
    queue_model.recent_worst = 0;
    lost_before = queue_model.lost;
    holds_before = ready_low_holds;
    queue_symbol(1, 0, 0.0);
    for (int l = 1; l <= 4; l++)
      queue_symbol(0, l, real'(l));
    drain();
    step_lost("runs of 15 every 96", lost_before, holds_before, NONE);
    if (ready_low_holds == holds_before)
      fail("the continual queue never held the stream");
    check_cp_lost(0, "after the runs");

    // Reset while the queue holds the stream inside a data symbol
    queue_symbol(1, 0, 5.0);
    queue_symbol(0, 1, 6.0);
    waited = 0;
    held = 0;
    while (!held && waited < 20000) begin
      @(negedge clk_dsp);
      waited++;
      if (open_symbol != null)
        held = !open_symbol.p2 && open_symbol.carriers_in > 400 && !fft_ready;
    end
    if (!held)
      fail("no back-pressure inside the data symbol before the reset");
    rst_dsp_n = 0;
    $display("  rst_dsp_n asserted at cycle %0d, with the stream held", dsp_cycle);
    dsp_wait(20);
    rst_dsp_n = 1;
    wait_symbols();

    // Send a new frame, which must find the queue empty
    lost_before = queue_model.lost;
    holds_before = ready_low_holds;
    queue_symbol(1, 0, 7.0);
    for (int l = 1; l <= 3; l++)
      queue_symbol(0, l, real'(7 + l));
    drain();
    step_lost("the frame after the reset", lost_before, holds_before, NONE);
    check_cp_lost(0, "after the new frame");
  endtask

  // Flag every carrier in [first, first + length)
  function automatic continual_pattern flag_range(continual_pattern pattern, int first, int length);
    for (int k = first; k < first + length && k < MAX_CARRIERS; k++)
      pattern.flag[k] = 1;
    return pattern;
  endfunction

  // Flag patterns beyond the continual queue, with pauses of the FFT stream around them

  task automatic test_continual_overflow();
    int lost_before;
    int holds_before;
    int waited;
    bit reached;
    int lengths[3] = '{16, 17, 20};
    int starts[3] = '{384, 480, 576};
    int pause_before[3] = '{12, 3, 150};
    int pause_inside[3] = '{200, 97, 2};
    int pause_after[3] = '{1, 4, 60};
    int pause_end[3] = '{7, 1, 20};
    int pause_between[3] = '{30, 1, 5};
    int plans[3] = '{ANY, SOME, SOME};
    int pilots;
    ring_model saved;
    $display("continual_overflow: 1K PP1, flag runs and densities beyond the continual queue, with FFT pauses");
    configure(1024, 853, 0, 1, 0, 0, 0);
    load_weights(4'b0001, 0);
    channel = make_channel(3.0, 0.01, 3.0);
    ring_write(REG_STATUS, 'h0020);
    check_cp_lost(0, "after a write of 1 to CP_LOST");
    queue_model.recent_worst = 0;

    // Every carrier flagged in data symbols right after rst_dsp_n, which give no estimates
    continual = regular_pattern(1, 0);
    pause_plan.delete();
    pause_plan[0] = 3;
    pause_plan[400] = 30;
    pause_plan[852] = 5;
    @(negedge clk_dsp);
    rst_dsp_n = 0;
    dsp_wait(12);
    queue_symbol(0, 1, 1.0);
    queue_symbol(0, 2, 2.0);
    rst_dsp_n = 1;
    lost_before = queue_model.lost;
    holds_before = ready_low_holds;
    stream_reading_status();
    step_lost("flagged data symbols without estimates", lost_before, holds_before, NONE);
    check_cp_lost(0, "after symbols without estimates");

    // A P2 with every carrier flagged, then one flag in 9, 8 and 7 carriers
    pause_plan.delete();
    pause_plan[0] = 25;
    pause_plan[500] = 150;
    lost_before = queue_model.lost;
    holds_before = ready_low_holds;
    queue_symbol(1, 0, 3.0);
    pause_plan.delete();
    pause_plan[0] = 3;
    pause_plan[300] = 120;
    pause_plan[851] = 8;
    for (int period = 9; period >= 7; period--) begin
      continual = regular_pattern(period, 2);
      queue_symbol(0, 10 - period, real'(13 - period));
    end
    stream_reading_status();
    step_lost("a flagged P2 and one flag in 9, 8 and 7 carriers", lost_before, holds_before, NONE);
    check_cp_lost(0, "after one flag in 7 carriers");

    // One flag in 6 carriers, which stopped the stream for good in release 1.1
    lost_before = queue_model.lost;
    holds_before = ready_low_holds;
    continual = regular_pattern(6, 1);
    queue_symbol(0, 4, 7.0);
    queue_symbol(0, 5, 8.0);
    stream_reading_status();
    step_lost("one flag in 6 carriers", lost_before, holds_before, SOME);
    check_cp_lost(1, "after one flag in 6 carriers");

    // Neither an apply nor a write of 0 to bit 5 clears CP_LOST, and a write of 1 does
    apply();
    check_cp_lost(1, "after an APPLY");
    ring_write(REG_STATUS, 'hffdf);
    check_cp_lost(1, "after a write of 0 to CP_LOST");
    ring_write(REG_STATUS, 'h0020);
    check_cp_lost(0, "after a write of 1 to CP_LOST");

    // Runs of 16, 17 and 20 every 96 carriers, with pauses before, inside and after a run, before the last carriers
    // and between symbols
    // A run keeps its scattered pilots, one in 12 carriers at PP1, so a run of 16 holds 14 or 15 continual pilots and
    // need not lose any.
    foreach (lengths[i]) begin
      pilots = 0;
      for (int k = 0; k < lengths[i]; k++)
        if (k % 12 != 3 * ((6 + i) % 4))
          pilots++;
      lost_before = queue_model.lost;
      holds_before = ready_low_holds;
      continual = clustered_pattern(lengths[i], 96);
      pause_plan.delete();
      pause_plan[0] = pause_between[i];
      pause_plan[starts[i] - 4] = pause_before[i];
      pause_plan[starts[i] + lengths[i] / 2] = pause_inside[i];
      pause_plan[starts[i] + lengths[i] + 1] = pause_after[i];
      pause_plan[852 - i] = pause_end[i];
      queue_symbol(0, 6 + i, real'(9 + i));
      stream_reading_status();
      step_lost($sformatf("runs of %0d every 96, %0d continual pilots each", lengths[i], pilots), lost_before,
                holds_before, plans[i]);
    end

    // Every carrier flagged, then a run of 20 at the start of the next symbol, with pauses in the dense part
    lost_before = queue_model.lost;
    holds_before = ready_low_holds;
    continual = regular_pattern(1, 0);
    pause_plan.delete();
    pause_plan[100] = 200;
    pause_plan[101] = 2;
    pause_plan[852] = 10;
    queue_symbol(0, 9, 12.0);
    queue_symbol(0, 10, 13.0);
    continual = new();
    continual = flag_range(continual, 0, 20);
    pause_plan.delete();
    queue_symbol(0, 11, 14.0);
    stream_reading_status();
    step_lost("every carrier flagged", lost_before, holds_before, SOME);
    check_cp_lost(1, "after every carrier flagged");

    // rst_dsp_n while idle keeps CP_LOST, which lives on the ring side
    @(negedge clk_dsp);
    rst_dsp_n = 0;
    dsp_wait(20);
    rst_dsp_n = 1;
    dsp_wait(20);
    check_cp_lost(1, "after rst_dsp_n while idle");

    // rst_dsp_n inside a data symbol with every carrier flagged, then a write of 1 to CP_LOST
    lost_before = queue_model.lost;
    holds_before = ready_low_holds;
    continual = regular_pattern(1, 0);
    queue_symbol(1, 0, 15.0);
    queue_symbol(0, 1, 16.0);
    waited = 0;
    reached = 0;
    while (!reached && waited < 20000) begin
      @(negedge clk_dsp);
      waited++;
      if (open_symbol != null)
        reached = !open_symbol.p2 && open_symbol.carriers_in > 500;
    end
    if (!reached)
      fail("the dense data symbol never reached carrier 500 before the reset");
    rst_dsp_n = 0;
    $display("  rst_dsp_n asserted at cycle %0d, with %0d entries in the queue", dsp_cycle,
             queue_model.entry_symbol.size());
    dsp_wait(20);
    rst_dsp_n = 1;
    wait_symbols();
    step_lost("a P2 and a data symbol cut by rst_dsp_n", lost_before, holds_before, SOME);
    ring_write(REG_STATUS, 'h0020);
    check_cp_lost(0, "after rst_dsp_n and a write of 1");

    // A dense symbol before a P2 loses nothing, those after it lose pilots again
    lost_before = queue_model.lost;
    holds_before = ready_low_holds;
    queue_symbol(0, 13, 17.0);
    stream_reading_status();
    step_lost("a flagged data symbol before a P2", lost_before, holds_before, NONE);
    check_cp_lost(0, "before a P2");
    lost_before = queue_model.lost;
    holds_before = ready_low_holds;
    queue_symbol(1, 0, 18.0);
    queue_symbol(0, 1, 19.0);
    queue_symbol(0, 2, 20.0);
    stream_reading_status();
    step_lost("flagged symbols after a P2", lost_before, holds_before, SOME);
    check_cp_lost(1, "after the P2 and its data symbols");

    // rst_ring_n clears CP_LOST
    saved = new();
    saved.value = ring.value;
    @(negedge clk_ring);
    rst_ring_n = 0;
    repeat (4)
      @(negedge clk_ring);
    rst_ring_n = 1;
    repeat (4)
      @(negedge clk_ring);
    restore_registers(saved);
    check_cp_lost(0, "after rst_ring_n");

    // One flag in 9 carriers keeps CP_LOST at 0 throughout
    lost_before = queue_model.lost;
    holds_before = ready_low_holds;
    continual = regular_pattern(9, 4);
    pause_plan.delete();
    pause_plan[0] = 2;
    pause_plan[200] = 100;
    pause_plan[852] = 3;
    for (int l = 3; l <= 5; l++)
      queue_symbol(0, l, real'(18 + l));
    stream_reading_status();
    step_lost("one flag in 9 carriers", lost_before, holds_before, NONE);
    check_cp_lost(0, "after one flag in 9 carriers");
    pause_plan.delete();
    $display("  longest wait of a presented carrier 0: %0d cycles", start_wait_worst);
  endtask

  // 1K PP1 back to back, where about 2.5 reads a symbol meet a bank write

  task automatic test_slip_p2();
    $display("slip_p2: 1K PP1 linear, a P2, 20 data symbols and the next frame's P2, fft_valid high throughout");
    configure(1024, 853, 0, 1, 0, 1, 4);
    load_weights(4'b0001, 0);
    continual = new();
    channel = make_channel(3.0, 0.01, 3.0);
    queue_symbol(1, 0, 0.0);
    for (int l = 1; l <= 20; l++)
      queue_symbol(0, l, real'(l));
    queue_symbol(1, 0, 21.0);
    for (int l = 1; l <= 4; l++)
      queue_symbol(0, l, real'(21 + l));
    drain();
  endtask

  // 1K PP1 cubic over a frame long enough to reach the oldest tap's bank with an unbounded slip

  task automatic test_slip_cubic();
    int symbols;
    symbols = 540;
    void'($value$plusargs("symbols=%d", symbols));
    $display("slip_cubic: 1K PP1 cubic, a P2 and %0d data symbols, fft_valid high throughout", symbols);
    configure(1024, 853, 0, 1, 0, 2, 4);
    load_weights(4'b0001, 0);
    continual = new();
    channel = make_channel(3.0, 0.01, 3.0);
    queue_symbol(1, 0, 0.0);
    for (int l = 1; l <= symbols; l++)
      queue_symbol(0, l, real'(l));
    drain();
    if (cubic_symbols != symbols)
      fail($sformatf("%0d of %0d data symbols ran cubic", cubic_symbols, symbols));
  endtask

  // Reference sequence and carrier modes, checked against the standard's figures rather than the model

  // Bits w(k) of the standard's PRBS x^11 + x^2 + 1, all ones at the first active carrier
  function automatic void standard_sequence(output bit w[MAX_CARRIERS]);
    for (int k = 0; k < MAX_CARRIERS; k++)
      w[k] = (k < 11) ? 1'b1 : w[k - 11] ^ w[k - 9];
  endfunction

  // K_ext of the 8K, 16K and 32K modes, and whether the carrier count is the extended mode's
  function automatic int standard_extension(int carriers, output bit extended);
    extended = 0;
    case (carriers)
      6817: return 48;
      13633: return 144;
      27265: return 288;
      6913: begin
        extended = 1;
        return 48;
      end
      13921: begin
        extended = 1;
        return 144;
      end
      27841: begin
        extended = 1;
        return 288;
      end
      default: return 0;
    endcase
  endfunction

  // Index into w of carrier k, counted from the first active carrier of the mode in use
  function automatic int standard_index(int carriers, int k);
    bit extended;
    int extension;
    extension = standard_extension(carriers, extended);
    return extended ? k : k + extension;
  endfunction

  // Kind of carrier k of symbol l by the standard's pilot rules
  function automatic int standard_kind(int carriers, int dx, int dy, int dp, bit p2, int l, int k, bit flag);
    bit extended;
    int extension;
    int period;
    extension = standard_extension(carriers, extended);
    period = dx * dy;
    if (p2)
      return (k % dp == 0) ? KIND_P2 : KIND_DATA;
    if (((k - (extended ? extension : 0)) % period + period) % period == dx * (l % dy))
      return KIND_SCATTERED;
    return flag ? KIND_CONTINUAL : KIND_DATA;
  endfunction

  // Start again from rst_dsp_n, so that the history is empty and the apply after the release has landed
  task automatic restart_datapath();
    drain();
    @(negedge clk_dsp);
    rst_dsp_n = 0;
    dsp_wait(20);
    rst_dsp_n = 1;
    dsp_wait(60);
  endtask

  // Write every gain as 2048, so that a pilot sent as 800 estimates as 200
  task automatic unit_gains();
    ring_burst_frame(1, REG_GAIN_P2, 2048);
    ring_burst_frame(1, REG_GAIN_SP, 2048);
    ring_burst_frame(1, REG_GAIN_CP, 2048);
    ring_burst_settle();
    apply();
  endtask

  // Check every recorded est_cp estimate against (200, 0), and their count
  task automatic check_continual_record(string what, int expected);
    int off;
    int first_off;
    off = 0;
    first_off = -1;
    foreach (continual_record[i])
      if (continual_record[i].re != 200 || continual_record[i].im != 0) begin
        off++;
        if (first_off < 0)
          first_off = continual_record[i].carrier;
      end
    $display("  %s: %0d of %0d continual-pilot estimates differ from (200, 0), %0d expected from the flags", what, off,
             continual_record.size(), expected);
    if (off != 0)
      fail($sformatf("%s: %0d continual-pilot estimates differ from (200, 0), the first at carrier %0d", what, off,
                     first_off));
    if (continual_record.size() != expected)
      fail($sformatf("%s: %0d continual-pilot estimates, %0d expected", what, continual_record.size(), expected));
    continual_record.delete();
  endtask

  // Two data symbols (l = 3 and 4, PN 0) without a P2, every carrier sent as 800 (1 - 2 w), flags where k mod 29 = 5
  task automatic send_signed_pair(string what, int carriers, int dx, int dy, bit w[MAX_CARRIERS]);
    carrier_values values;
    int expected;
    values = new();
    for (int k = 0; k < carriers; k++) begin
      values.re[k] = w[standard_index(carriers, k)] ? -800 : 800;
      values.im[k] = 0;
    end
    continual = regular_pattern(29, 5);
    expected = 0;
    for (int l = 3; l <= 4; l++)
      for (int k = 0; k < carriers; k++)
        if (standard_kind(carriers, dx, dy, 3, 0, l, k, continual.flag[k]) == KIND_CONTINUAL)
          expected++;
    continual_record.delete();
    record_outputs = 1;
    queue_given(0, 3, 0, values);
    queue_given(0, 4, 0, values);
    drain();
    record_outputs = 0;
    check_continual_record(what, expected);
  endtask

  // A P2 and data symbols through a channel that is flat in frequency and linear in time, every pilot at the
  // standard's places sent with the standard's sign and every other carrier as a random point
  // Scattered pilots of symbol l are sent as 800 + slope l, the P2 and continual pilots as 800. Linear interpolation
  // then gives 200 + slope l / 4 on every carrier of a data symbol whose taps all come from data symbols, which is
  // every symbol from l = 2 Dy on, and 200 on every carrier of the P2. With no slope every estimate is 200.
  task automatic send_flat_frame(string what, int size, int carriers, int dx_code, int dy_code, int dp_code,
                                 int data_symbols, bit w[MAX_CARRIERS], int slope = 0);
    int dx;
    int dy;
    int dp;
    int expected_continual;
    int value_off;
    int kind_off;
    int scattered;
    int judged;
    int first_value_off;
    int first_kind_off;
    dx = spacing_of_code(dx_code);
    dy = dy_of_code(dy_code);
    dp = dp_code ? 6 : 3;
    restart_datapath();
    configure(size, carriers, dx_code, dy_code, dp_code, 1, 4);
    unit_gains();
    load_weights((1 << dx_code) | (1 << dp_code), 0);
    channel = make_channel(0.0, 0.0, 0.0);
    continual = regular_pattern(29, 5);
    expected_continual = 0;
    record_outputs = 1;
    estimate_record.delete();
    continual_record.delete();
    for (int l = 0; l <= data_symbols; l++) begin
      carrier_values values;
      bit pn;
      values = new();
      pn = l % 2;
      for (int k = 0; k < carriers; k++) begin
        int kind;
        kind = standard_kind(carriers, dx, dy, dp, l == 0, l, k, continual.flag[k]);
        if (kind == KIND_DATA) begin
          values.re[k] = (random.next() & 32'h100) ? 500 : -500;
          values.im[k] = (random.next() & 32'h100) ? 500 : -500;
        end else begin
          int level;
          level = (kind == KIND_SCATTERED) ? 800 + slope * l : 800;
          values.re[k] = (w[standard_index(carriers, k)] ^ pn) ? -level : level;
          values.im[k] = 0;
        end
        if (kind == KIND_CONTINUAL)
          expected_continual++;
      end
      queue_given(l == 0, l, pn, values);
    end
    drain();
    record_outputs = 0;

    // Compare the estimates with the channel and every est_kind with the standard's pilot places
    value_off = 0;
    kind_off = 0;
    scattered = 0;
    judged = 0;
    first_value_off = -1;
    first_kind_off = -1;
    foreach (estimate_record[i]) begin
      output_record_t e;
      int kind;
      e = estimate_record[i];
      kind = standard_kind(carriers, dx, dy, dp, e.p2, e.symbol, e.carrier, continual.flag[e.carrier]);
      if (slope == 0 || e.p2 || e.symbol >= 2 * dy) begin
        judged++;
        if (e.re != 200 + (e.p2 ? 0 : slope * e.symbol / 4) || e.im != 0) begin
          value_off++;
          if (first_value_off < 0)
            first_value_off = i;
        end
      end
      if (e.kind != kind) begin
        kind_off++;
        if (first_kind_off < 0)
          first_kind_off = i;
      end
      if (e.kind == KIND_SCATTERED)
        scattered++;
    end
    $display("  %s: %0d estimates, %0d of the %0d judged differ from the channel, %0d est_kind off the standard's, %0d scattered",
             what, estimate_record.size(), value_off, judged, kind_off, scattered);
    if (estimate_record.size() != (data_symbols + 1) * carriers)
      fail($sformatf("%s: %0d estimates, %0d expected", what, estimate_record.size(), (data_symbols + 1) * carriers));
    if (value_off != 0)
      fail($sformatf("%s: %0d estimates differ from the channel, the first l = %0d carrier %0d (%0d, %0d)", what,
                     value_off, estimate_record[first_value_off].symbol, estimate_record[first_value_off].carrier,
                     estimate_record[first_value_off].re, estimate_record[first_value_off].im));
    if (kind_off != 0)
      fail($sformatf("%s: %0d est_kind differ from the standard's pilot places, the first l = %0d carrier %0d kind %0d",
                     what, kind_off, estimate_record[first_kind_off].symbol, estimate_record[first_kind_off].carrier,
                     estimate_record[first_kind_off].kind));
    estimate_record.delete();
    check_continual_record(what, expected_continual);
  endtask

  // The standard's first 40 bits, the model's generator, and 2K continual, scattered and P2 pilots

  task automatic test_sequence();
    string first_bits;
    bit w[MAX_CARRIERS];
    bit model_bits[MAX_CARRIERS];
    int differ;
    int first_differ;
    first_bits = "1111111111100000000011000000011110000011";
    $display("sequence: the standard's PRBS, then 2K PP2 pilots signed by it");

    // Check the bench's generator against the standard's first 40 bits
    standard_sequence(w);
    differ = 0;
    for (int k = 0; k < 40; k++)
      if (w[k] != (first_bits[k] == "1"))
        differ++;
    $display("  the bench's generator differs from the standard's first 40 bits in %0d", differ);
    if (differ != 0)
      fail("the bench's PRBS differs from the standard's first 40 bits");

    // Check the model's generator against it over every carrier index
    reference_bits(MAX_CARRIERS, model_bits);
    differ = 0;
    first_differ = -1;
    for (int k = 0; k < MAX_CARRIERS; k++)
      if (model_bits[k] != w[k]) begin
        differ++;
        if (first_differ < 0)
          first_differ = k;
      end
    $display("  the model's generator differs from the standard's at %0d of %0d indices", differ, MAX_CARRIERS);
    if (differ != 0)
      fail($sformatf("the model's reference sequence differs from the standard's at %0d indices, the first at k = %0d",
                     differ, first_differ));

    // Two data symbols without a P2, every continual pilot at +200
    restart_datapath();
    configure(2048, 1705, 1, 0, 0, 0, 0);
    ring_write(REG_GAIN_CP, 2048);
    apply();
    load_weights(4'b0010, 0);
    send_signed_pair("2K PP2 continual pilots", 1705, 6, 2, w);

    // Scattered and P2 pilots of a seeded frame
    send_flat_frame("2K PP2 frame", 2048, 1705, 1, 0, 0, 4, w);
  endtask

  // Normal carrier mode of 8K, 16K and 32K, the sequence indexed from the extended mode's first carrier

  task automatic test_normal_mode();
    bit w[MAX_CARRIERS];
    $display("normal_mode: 8K, 16K and 32K normal carrier mode, pilots signed by w(k + K_ext)");
    standard_sequence(w);
    restart_datapath();
    configure(16384, 13633, 1, 0, 0, 0, 0);
    ring_write(REG_GAIN_CP, 2048);
    apply();
    load_weights(4'b0010, 0);
    send_signed_pair("16K normal PP2 continual pilots", 13633, 6, 2, w);
    send_flat_frame("8K normal PP7 frame", 8192, 6817, 3, 1, 1, 5, w);
    send_flat_frame("16K normal PP2 frame", 16384, 13633, 1, 0, 0, 2, w);
    send_flat_frame("32K normal PP4 frame", 32768, 27265, 2, 0, 1, 2, w);
  endtask

  // Extended carrier mode of 8K and 16K with PP7 and PP8, whose scattered grid K_ext moves by symbols

  task automatic test_extended_mode();
    bit w[MAX_CARRIERS];
    $display("extended_mode: 8K and 16K extended carrier mode, PP7 and PP8, scattered pilots at (k - K_ext) mod (Dx Dy)");
    standard_sequence(w);

    // A channel linear in time, which the taps extrapolate exactly only from the right symbols
    send_flat_frame("8K extended PP7 frame", 8192, 6913, 3, 1, 1, 10, w, 16);
    send_flat_frame("8K extended PP8 frame", 8192, 6913, 1, 2, 1, 34, w, 16);
    send_flat_frame("16K extended PP7 frame", 16384, 13921, 3, 1, 1, 10, w, 16);
    send_flat_frame("16K extended PP8 frame", 16384, 13921, 1, 2, 1, 34, w, 16);

    // A multipath channel against the model, cubic and linear
    restart_datapath();
    load_weights(4'b1111, 0);
    run_pattern("PP7 8K extended", 8192, 6913, 3, 1, 1, 12, 3.0);
    run_pattern("PP8 8K extended", 8192, 6913, 1, 2, 1, 36, 1.0);
    if (cubic_symbols == 0 || linear_symbols == 0)
      fail($sformatf("extended patterns ran %0d cubic and %0d linear symbols, both are needed", cubic_symbols,
                     linear_symbols));
  endtask
