// Scan shift testbench
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int HALF_PERIOD = 20;
  localparam int MINIMUM_OVERLAP = 64;
  localparam int MAXIMUM_CYCLES = 1 << 16;

  logic        clk_dsp = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_dsp_n = 1'b1;
  logic        rst_ring_n = 1'b1;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;

  t2_estimator dut (
    .clk_dsp(clk_dsp),
    .clk_ring(clk_ring),
    .rst_dsp_n(rst_dsp_n),
    .rst_ring_n(rst_ring_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .smp_valid(1'b0),
    .smp_re(10'd0),
    .smp_im(10'd0),
    .p1_valid(),
    .p1_position(),
    .p1_ffo(),
    .fft_valid(1'b0),
    .fft_ready(),
    .fft_p2(1'b0),
    .fft_pn(1'b0),
    .fft_cp(1'b0),
    .fft_symbol(12'd0),
    .fft_carrier(15'd0),
    .fft_re(12'd0),
    .fft_im(12'd0),
    .est_valid(),
    .est_last(),
    .est_carrier(),
    .est_kind(),
    .est_re(),
    .est_im(),
    .est_cp_valid(),
    .est_cp_carrier(),
    .est_cp_re(),
    .est_cp_im(),
    .ring_in_valid(1'b0),
    .ring_in_write(1'b0),
    .ring_in_addr(8'd0),
    .ring_in_data(16'd0),
    .ring_out_valid(),
    .ring_out_write(),
    .ring_out_addr(),
    .ring_out_data()
  );

  // Run both clocks at the shift period, in phase
  always #HALF_PERIOD begin
    clk_dsp = ~clk_dsp;
    clk_ring = ~clk_ring;
  end

  int          length [CHAINS];
  int          longest;
  int          cycles;
  logic [7:0]  sent [MAXIMUM_CYCLES];
  logic [7:0]  seen [MAXIMUM_CYCLES];
  logic [31:0] state = 32'h2545f491;

  // Count the output bits that differ from the input delay cycles earlier
  function automatic int mismatches(int chain, int delay);
    int count = 0;
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (seen[cycle][chain] !== sent[cycle - delay][chain]) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    int value;
    int failed;
    int errors;
    int unknown;
    int observed;

    // Read the traced chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("FAIL scan_shift: no length for chain %0d", chain);
        $finish(0);
      end
      length[chain] = value;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = 2 * longest + MINIMUM_OVERLAP;
    if (cycles > MAXIMUM_CYCLES) begin
      $display("FAIL scan_shift: %0d cycles exceed the testbench's %0d", cycles, MAXIMUM_CYCLES);
      $finish(0);
    end
    $display("scan_shift: shifting %0d bits through every chain", cycles);
    $fflush;

    // Sample each output and drive the next bit between rising edges
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_dsp);
      seen[cycle] = scan_out;
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      sent[cycle] = state[7:0];
      scan_in = sent[cycle];
      if (cycle > 0 && cycle % 500 == 0) begin
        $display("scan_shift: %0d of %0d bits shifted", cycle, cycles);
        $fflush;
      end
    end

    // Compare every chain after it has been flushed
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = mismatches(chain, length[chain]);
      unknown = 0;
      observed = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (seen[cycle][chain] !== 1'b0 && seen[cycle][chain] !== 1'b1) begin
          unknown++;
        end
      end
      if (errors == 0) begin
        $display("chain %0d: length %0d, %0d bits compared, pass", chain, length[chain], cycles - length[chain]);
        continue;
      end
      failed++;
      for (int delay = 0; delay <= cycles - MINIMUM_OVERLAP && observed < 0; delay++) begin
        if (mismatches(chain, delay) == 0) begin
          observed = delay;
        end
      end
      $display("chain %0d: length %0d, %0d of %0d bits differ, %0d unknown, fail", chain, length[chain],
               errors, cycles - length[chain], unknown);
      if (observed >= 0) begin
        $display("chain %0d: the output follows the input %0d cycles late", chain, observed);
      end else begin
        $display("chain %0d: the output matches the input at no delay", chain);
      end
    end

    if (failed == 0) begin
      $display("PASS scan_shift: %0d chains, longest %0d flops", CHAINS, longest);
    end else begin
      $display("FAIL scan_shift: %0d of %0d chains fail", failed, CHAINS);
    end
    $finish(0);
  end

endmodule
