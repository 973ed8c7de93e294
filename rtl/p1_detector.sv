// P1 detector

module p1_detector (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,

  input  logic        smp_valid,
  input  logic [9:0]  smp_re,
  input  logic [9:0]  smp_im,
  input  logic [15:0] threshold,

  output logic        p1_valid,
  output logic [15:0] p1_position,
  output logic [11:0] p1_ffo,
  output logic [7:0]  report_count,

  output logic        sample_enable,
  output logic        sample_write,
  output logic [9:0]  sample_address,
  output logic [31:0] sample_write_data,
  output logic [31:0] sample_write_mask,
  // The sample word holds 20 bits, the upper 12 are written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] sample_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        product_enable,
  output logic        product_write,
  output logic [9:0]  product_address,
  output logic [31:0] product_write_data,
  output logic [31:0] product_write_mask,
  input  logic [31:0] product_read_data
);

  // Step k of a sample runs k cycles after its port register loads. Each SRAM and the multiplier
  // serve a sample within fewer than 12 consecutive steps, and no register is read more than
  // 12 steps after it loads, so samples that arrive 12 or more cycles apart never collide.
  localparam int LAST_STEP = 18;

  logic [LAST_STEP:0] step;

  logic [9:0]  sample_re;
  logic [9:0]  sample_im;

  logic        context_clk;
  logic        started;
  logic [15:0] sample_number;
  logic [9:0]  slot_542;
  logic [9:0]  slot_964;
  logic [10:0] history_fill;
  logic        have_482;
  logic        have_542;
  logic        have_964;
  logic        warm;

  logic [9:0]  twiddle_index;
  logic [11:0] twiddle_re;
  logic [11:0] twiddle_im;

  logic        sample_read_clk;
  logic [19:0] sample_newer;
  logic [19:0] sample_older;
  logic [9:0]  newer_re;
  logic [9:0]  newer_im;
  logic [9:0]  older_re;
  logic [9:0]  older_im;

  logic [9:0]  multiplier_a_re;
  logic [9:0]  multiplier_a_im;
  logic [11:0] multiplier_b_re;
  logic [11:0] multiplier_b_im;
  logic        correlate;
  logic [15:0] product_re;
  logic [15:0] product_im;

  logic        writing_magnitude;
  logic        write_upper;
  logic        write_lower;
  logic        product_read_clk;
  logic [31:0] product_read;
  logic [15:0] leaving_re;
  logic [15:0] leaving_im;

  logic        sum_1_clk;
  logic        sum_2_clk;
  logic signed [25:0] sum_1_re;
  logic signed [25:0] sum_1_im;
  logic signed [25:0] sum_2_re;
  logic signed [25:0] sum_2_im;

  logic [15:0] late_number;
  logic [9:0]  late_slot;
  logic        late_have_964;
  logic        late_warm;

  logic [25:0] magnitude_re;
  logic [25:0] magnitude_im;
  logic [15:0] magnitude;
  logic [15:0] delayed_magnitude;
  logic        metric_clk;
  logic [16:0] metric;

  logic        report;
  logic [15:0] peak_position;
  logic [25:0] peak_re;
  logic [25:0] peak_im;
  logic        angle_done;
  logic [11:0] angle;

  // Sequence the steps of each sample
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      step <= '0;
    end else begin
      step <= {step[LAST_STEP-1:0], smp_valid};
    end
  end

  // Check the sample spacing
  always @(posedge clk) begin
    if (smp_valid) begin
      sample_spacing : assert (step[10:0] == '0);
    end
  end

  // Register the sample port
  always_ff @(posedge clk) begin
    if (smp_valid) begin
      sample_re <= smp_re;
      sample_im <= smp_im;
    end
  end

  // Count samples since reset
  clock_gate u_context_gate (
    .clk         (clk),
    .enable      (step[0]),
    .test_enable (test_enable),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk or negedge reset_n) begin
    if (!reset_n) begin
      started       <= 1'b0;
      sample_number <= 16'd0;
      slot_542      <= 10'd0;
      slot_964      <= 10'd0;
      history_fill  <= 11'd0;
    end else if (!started) begin
      started <= 1'b1;
    end else begin
      sample_number <= sample_number + 16'd1;
      slot_542      <= (slot_542 == 10'd541) ? 10'd0 : slot_542 + 10'd1;
      slot_964      <= (slot_964 == 10'd963) ? 10'd0 : slot_964 + 10'd1;
      history_fill  <= (&history_fill) ? history_fill : history_fill + 11'd1;
    end
  end

  // History before sample 0 reads as zero, whatever the SRAMs hold
  assign have_482 = history_fill >= 11'd482;
  assign have_542 = history_fill >= 11'd542;
  assign have_964 = history_fill >= 11'd964;
  assign warm     = &history_fill;

  // Look up tw(n), tw(n - 542) and tw(n - 482) for steps 3, 4 and 5
  always_ff @(posedge clk) begin
    if (step[1]) begin
      twiddle_index <= sample_number[9:0];
    end else if (step[2]) begin
      twiddle_index <= sample_number[9:0] + 10'd482;
    end else if (step[3]) begin
      twiddle_index <= sample_number[9:0] + 10'd542;
    end
  end

  p1_twiddle_table u_twiddle (
    .clk        (clk),
    .index      (twiddle_index),
    .twiddle_re (twiddle_re),
    .twiddle_im (twiddle_im)
  );

  // Schedule the sample SRAM: read s(n - 542), s(n - 482), s(n - 964) at steps 2 to 4, write s(n) at step 5
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_enable <= 1'b0;
      sample_write  <= 1'b0;
    end else begin
      sample_enable <= step[1] | step[2] | step[3] | step[4];
      sample_write  <= step[4];
    end
  end

  always_ff @(posedge clk) begin
    if (step[1]) begin
      sample_address <= sample_number[9:0] + 10'd482;
    end else if (step[2]) begin
      sample_address <= sample_number[9:0] + 10'd542;
    end else if (step[3]) begin
      sample_address <= sample_number[9:0] + 10'd60;
    end else begin
      sample_address <= sample_number[9:0];
    end
  end

  assign sample_write_data = {12'd0, sample_im, sample_re};
  assign sample_write_mask = '1;

  // Capture the three reads through a two-deep shift
  clock_gate u_sample_read_gate (
    .clk         (clk),
    .enable      (step[3] | step[4] | step[5]),
    .test_enable (test_enable),
    .gated_clk   (sample_read_clk)
  );

  always_ff @(posedge sample_read_clk) begin
    sample_newer <= sample_read_data[19:0];
    sample_older <= sample_newer;
  end

  assign newer_re = sample_newer[9:0];
  assign newer_im = sample_newer[19:10];
  assign older_re = sample_older[9:0];
  assign older_im = sample_older[19:10];

  // Share the multiplier, one operand pair a step, each result four steps later:
  //   3  ss(n)       = s(n) tw(n)
  //   4  ss(n - 542) = s(n - 542) tw(n - 542)
  //   5  ss(n - 482) = s(n - 482) tw(n - 482)
  //   7  x2(n)       = ss(n) conj(s(n - 482))
  //   8  x1(n)       = s(n) conj(ss(n - 542))
  //   9  x2(n - 482) = ss(n - 482) conj(s(n - 964))
  always_ff @(posedge clk) begin
    multiplier_a_re <= sample_re;
    multiplier_a_im <= sample_im;
    multiplier_b_re <= twiddle_re;
    multiplier_b_im <= twiddle_im;
    correlate       <= 1'b0;
    if (step[4]) begin
      multiplier_a_re <= have_542 ? newer_re : 10'd0;
      multiplier_a_im <= have_542 ? newer_im : 10'd0;
    end else if (step[5]) begin
      multiplier_a_re <= have_482 ? newer_re : 10'd0;
      multiplier_a_im <= have_482 ? newer_im : 10'd0;
    end else if (step[7]) begin
      multiplier_a_re <= product_re[9:0];
      multiplier_a_im <= product_im[9:0];
      multiplier_b_re <= have_482 ? 12'(signed'(older_re)) : 12'd0;
      multiplier_b_im <= have_482 ? 12'(signed'(older_im)) : 12'd0;
      correlate       <= 1'b1;
    end else if (step[8]) begin
      multiplier_b_re <= 12'(signed'(product_re[9:0]));
      multiplier_b_im <= 12'(signed'(product_im[9:0]));
      correlate       <= 1'b1;
    end else if (step[9]) begin
      multiplier_a_re <= product_re[9:0];
      multiplier_a_im <= product_im[9:0];
      multiplier_b_re <= have_964 ? 12'(signed'(newer_re)) : 12'd0;
      multiplier_b_im <= have_964 ? 12'(signed'(newer_im)) : 12'd0;
      correlate       <= 1'b1;
    end
  end

  p1_complex_multiplier u_multiplier (
    .clk        (clk),
    .a_re       (multiplier_a_re),
    .a_im       (multiplier_a_im),
    .b_re       (multiplier_b_re),
    .b_im       (multiplier_b_im),
    .correlate  (correlate),
    .product_re (product_re),
    .product_im (product_im)
  );

  // Schedule the product SRAM: read x1(n - 542) at step 10, write x1(n) at 12,
  // read the M1 word at 15 and write M1(n) into its half at 16
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      product_enable <= 1'b0;
      product_write  <= 1'b0;
    end else begin
      product_enable <= step[9] | step[11] | step[14] | step[15];
      product_write  <= step[11] | step[15];
    end
  end

  always_ff @(posedge clk) begin
    if (step[14] | step[15]) begin
      product_address <= 10'd542 + 10'(late_slot[9:1]);
    end else begin
      product_address <= slot_542;
    end
    writing_magnitude <= step[15];
    write_upper       <= !step[15] || late_slot[0];
    write_lower       <= !step[15] || !late_slot[0];
  end

  // Write data comes straight from the multiplier or the magnitude, which hold it for the access cycle
  assign product_write_data = writing_magnitude ? {magnitude, magnitude} : {product_im, product_re};
  assign product_write_mask = {{16{write_upper}}, {16{write_lower}}};

  clock_gate u_product_read_gate (
    .clk         (clk),
    .enable      (step[11] | step[16]),
    .test_enable (test_enable),
    .gated_clk   (product_read_clk)
  );

  always_ff @(posedge product_read_clk) begin
    product_read <= product_read_data;
  end

  assign leaving_re = have_542 ? product_read[15:0] : 16'd0;
  assign leaving_im = have_542 ? product_read[31:16] : 16'd0;

  // Update S1 and keep a late copy of the sample context at step 12
  clock_gate u_sum_1_gate (
    .clk         (clk),
    .enable      (step[12]),
    .test_enable (test_enable),
    .gated_clk   (sum_1_clk)
  );

  always_ff @(posedge sum_1_clk or negedge reset_n) begin
    if (!reset_n) begin
      sum_1_re <= 26'sd0;
      sum_1_im <= 26'sd0;
    end else begin
      sum_1_re <= sum_1_re + 26'(signed'(product_re)) - 26'(signed'(leaving_re));
      sum_1_im <= sum_1_im + 26'(signed'(product_im)) - 26'(signed'(leaving_im));
    end
  end

  always_ff @(posedge sum_1_clk) begin
    late_number   <= sample_number;
    late_slot     <= slot_964;
    late_have_964 <= have_964;
    late_warm     <= warm;
  end

  // Update S2: add x2(n) at step 11, subtract x2(n - 482) at step 13
  clock_gate u_sum_2_gate (
    .clk         (clk),
    .enable      (step[11] | step[13]),
    .test_enable (test_enable),
    .gated_clk   (sum_2_clk)
  );

  always_ff @(posedge sum_2_clk or negedge reset_n) begin
    if (!reset_n) begin
      sum_2_re <= 26'sd0;
      sum_2_im <= 26'sd0;
    end else if (step[13]) begin
      sum_2_re <= sum_2_re - 26'(signed'(product_re));
      sum_2_im <= sum_2_im - 26'(signed'(product_im));
    end else begin
      sum_2_re <= sum_2_re + 26'(signed'(product_re));
      sum_2_im <= sum_2_im + 26'(signed'(product_im));
    end
  end

  // Share the magnitude: S1 enters at step 13, S2 at step 14, each leaves three steps later
  assign magnitude_re = step[13] ? sum_1_re : sum_2_re;
  assign magnitude_im = step[13] ? sum_1_im : sum_2_im;

  p1_magnitude u_magnitude (
    .clk       (clk),
    .sum_re    (magnitude_re),
    .sum_im    (magnitude_im),
    .magnitude (magnitude)
  );

  // Add M1(n - 964) and M2(n)
  assign delayed_magnitude = !late_have_964 ? 16'd0 : late_slot[0] ? product_read[31:16] : product_read[15:0];

  clock_gate u_metric_gate (
    .clk         (clk),
    .enable      (step[17]),
    .test_enable (test_enable),
    .gated_clk   (metric_clk)
  );

  always_ff @(posedge metric_clk) begin
    metric <= 17'(delayed_magnitude) + 17'(magnitude);
  end

  // Search for the peak at step 18
  p1_peak_search u_peak (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_enable    (test_enable),
    .sample_valid   (step[18]),
    .warm           (late_warm),
    .metric         (metric),
    .position       (late_number),
    .correlation_re (sum_2_re),
    .correlation_im (sum_2_im),
    .threshold      (threshold),
    .report         (report),
    .peak_position  (peak_position),
    .peak_re        (peak_re),
    .peak_im        (peak_im)
  );

  // Measure the angle of S2 at the peak
  p1_cordic u_cordic (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .start       (report),
    .vector_re   (peak_re),
    .vector_im   (peak_im),
    .done        (angle_done),
    .angle       (angle)
  );

  // Register the results at the port
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      p1_valid     <= 1'b0;
      p1_position  <= 16'd0;
      p1_ffo       <= 12'd0;
      report_count <= 8'd0;
    end else begin
      p1_valid <= angle_done;
      if (angle_done) begin
        p1_position  <= peak_position;
        p1_ffo       <= angle;
        report_count <= report_count + 8'd1;
      end
    end
  end

endmodule
