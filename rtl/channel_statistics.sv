// Channel statistics

module channel_statistics (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [3:0]  doppler_shift,
  input  logic [3:0]  class_shift0,
  input  logic [3:0]  class_shift1,
  input  logic [3:0]  class_shift2,
  input  logic        column_valid,
  input  logic        column_first,
  input  logic [9:0]  tap0_re,
  input  logic [9:0]  tap0_im,
  input  logic        tap1_available,
  input  logic [9:0]  tap1_re,
  input  logic [9:0]  tap1_im,
  input  logic        symbol_end,
  input  logic        symbol_parity,
  output logic [1:0]  decision_cubic,
  output logic [3:0]  decision_class,
  output logic        busy,
  output logic        busy_parity
);

  localparam logic signed [31:0] SIGNED_MAX = 32'sh7fffffff;
  localparam logic signed [31:0] SIGNED_MIN = 32'sh80000000;

  logic               real_pass;
  logic               add_power;
  logic               add_frequency;
  logic signed [9:0]  latest_re;
  logic signed [9:0]  latest_im;
  logic signed [9:0]  held_time_im;
  logic signed [9:0]  held_previous_im;

  logic signed [9:0]  operand;
  logic signed [9:0]  operand_time;
  logic signed [9:0]  operand_previous;
  logic signed [19:0] power_product;
  logic signed [19:0] time_product;
  logic signed [19:0] frequency_product;

  logic               imaginary_pass;
  logic               pass_power;
  logic               pass_frequency;
  logic signed [19:0] power_real;
  logic signed [19:0] time_real;
  logic signed [19:0] frequency_real;

  logic               accumulate;
  logic               accumulate_power;
  logic               accumulate_frequency;
  logic signed [19:0] power_imaginary;
  logic signed [19:0] time_imaginary;
  logic signed [19:0] frequency_imaginary;

  logic [20:0]        power_term;
  logic signed [20:0] time_term;
  logic signed [20:0] frequency_term;
  logic [32:0]        power_next;
  logic signed [32:0] time_next;
  logic signed [32:0] frequency_next;
  logic [31:0]        power_saturated;
  logic signed [31:0] time_saturated;
  logic signed [31:0] frequency_saturated;

  logic [31:0]        power_sum;
  logic signed [31:0] time_sum;
  logic signed [31:0] frequency_sum;

  logic [2:0]         end_delay;
  logic               end_parity;
  logic [3:0]         end_doppler_shift;
  logic [3:0]         end_class_shift0;
  logic [3:0]         end_class_shift1;
  logic [3:0]         end_class_shift2;

  logic               decide;
  logic [31:0]        decide_power;
  logic signed [33:0] time_distance;
  logic signed [33:0] frequency_distance;
  logic               cubic_wanted;
  logic [1:0]         delay_class;

  logic               first_parity;
  logic [1:0]         open_mask;
  logic [1:0]         remaining;
  logic [1:0]         pending;

  // Capture the column
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      real_pass <= 1'b0;
    end else begin
      real_pass <= column_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (column_valid) begin
      add_power <= tap1_available;
      add_frequency <= !column_first;
      latest_re <= tap0_re;
      latest_im <= tap0_im;
      held_time_im <= tap1_im;
      held_previous_im <= latest_im;
    end
  end

  // Load the real parts, then the imaginary parts, so that no select sits in front of the multipliers
  always_ff @(posedge clk) begin
    if (column_valid) begin
      operand <= tap0_re;
      operand_time <= tap1_re;
      operand_previous <= latest_re;
    end else if (real_pass) begin
      operand <= latest_im;
      operand_time <= held_time_im;
      operand_previous <= held_previous_im;
    end
  end

  // Share three multipliers between the two passes
  assign power_product = operand * operand;
  assign time_product = operand * operand_time;
  assign frequency_product = operand * operand_previous;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      imaginary_pass <= 1'b0;
      accumulate <= 1'b0;
    end else begin
      imaginary_pass <= real_pass;
      accumulate <= imaginary_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (real_pass) begin
      pass_power <= add_power;
      pass_frequency <= add_frequency;
      power_real <= power_product;
      time_real <= time_product;
      frequency_real <= frequency_product;
    end
  end

  always_ff @(posedge clk) begin
    if (imaginary_pass) begin
      accumulate_power <= pass_power;
      accumulate_frequency <= pass_frequency;
      power_imaginary <= power_product;
      time_imaginary <= time_product;
      frequency_imaginary <= frequency_product;
    end
  end

  // Add the column terms with saturation
  assign power_term = 21'(power_real) + 21'(power_imaginary);
  assign time_term = 21'(time_real) + 21'(time_imaginary);
  assign frequency_term = 21'(frequency_real) + 21'(frequency_imaginary);

  assign power_next = {1'b0, power_sum} + 33'(power_term);
  assign time_next = 33'(time_sum) + 33'(time_term);
  assign frequency_next = 33'(frequency_sum) + 33'(frequency_term);

  assign power_saturated = power_next[32] ? 32'hffffffff : power_next[31:0];

  always_comb begin
    if (time_next > 33'(SIGNED_MAX)) begin
      time_saturated = SIGNED_MAX;
    end else if (time_next < 33'(SIGNED_MIN)) begin
      time_saturated = SIGNED_MIN;
    end else begin
      time_saturated = time_next[31:0];
    end
  end

  always_comb begin
    if (frequency_next > 33'(SIGNED_MAX)) begin
      frequency_saturated = SIGNED_MAX;
    end else if (frequency_next < 33'(SIGNED_MIN)) begin
      frequency_saturated = SIGNED_MIN;
    end else begin
      frequency_saturated = frequency_next[31:0];
    end
  end

  // Delay the symbol end to the sums that hold its last column
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      end_delay <= 3'd0;
    end else begin
      end_delay <= {end_delay[1:0], symbol_end};
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_end) begin
      end_parity <= symbol_parity;
      end_doppler_shift <= doppler_shift;
      end_class_shift0 <= class_shift0;
      end_class_shift1 <= class_shift1;
      end_class_shift2 <= class_shift2;
    end
  end

  // Start the sums again after the symbol end, keeping a column of the next symbol that arrives with it
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      power_sum <= 32'd0;
      time_sum <= 32'sd0;
      frequency_sum <= 32'sd0;
    end else if (end_delay[2]) begin
      power_sum <= (accumulate && accumulate_power) ? 32'(power_term) : 32'd0;
      time_sum <= (accumulate && accumulate_power) ? 32'(time_term) : 32'sd0;
      frequency_sum <= (accumulate && accumulate_frequency) ? 32'(frequency_term) : 32'sd0;
    end else if (accumulate) begin
      if (accumulate_power) begin
        power_sum <= power_saturated;
        time_sum <= time_saturated;
      end
      if (accumulate_frequency) begin
        frequency_sum <= frequency_saturated;
      end
    end
  end

  // Compare the sums in the cycle after the symbol end
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      decide <= 1'b0;
    end else begin
      decide <= end_delay[2];
    end
  end

  always_ff @(posedge clk) begin
    if (end_delay[2]) begin
      decide_power <= power_sum;
      time_distance <= $signed({2'b00, power_sum}) - 34'(time_sum);
      frequency_distance <= $signed({2'b00, power_sum}) - 34'(frequency_sum);
    end
  end

  assign cubic_wanted = time_distance > $signed({2'b00, decide_power >> end_doppler_shift});
  assign delay_class = 2'(frequency_distance > $signed({2'b00, decide_power >> end_class_shift0}))
                     + 2'(frequency_distance > $signed({2'b00, decide_power >> end_class_shift1}))
                     + 2'(frequency_distance > $signed({2'b00, decide_power >> end_class_shift2}));

  // Keep the decisions by parity
  // The class halves are written with constant selects. Yosys writes a variable part-select back out with a negative
  // base for odd parity, and Verilator reads that select as zero, so the written netlist would lose odd-parity classes.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      decision_cubic <= 2'b00;
      decision_class <= 4'd0;
    end else if (decide) begin
      decision_cubic[end_parity] <= cubic_wanted;
      if (end_parity) begin
        decision_class[3:2] <= delay_class;
      end else begin
        decision_class[1:0] <= delay_class;
      end
    end
  end

  // Mark a symbol open from its first column or its end
  // A first column in the cycle of the previous symbol's end takes the other parity, since symbol_parity belongs to the end.
  assign first_parity = symbol_end ? !symbol_parity : symbol_parity;
  assign open_mask = (symbol_end ? (2'b01 << symbol_parity) : 2'b00)
                   | ((column_valid && column_first) ? (2'b01 << first_parity) : 2'b00);
  assign remaining = pending & ~(decide ? (2'b01 << end_parity) : 2'b00);

  // Report the oldest symbol whose decisions are still open
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pending <= 2'b00;
      busy_parity <= 1'b0;
    end else begin
      pending <= remaining | open_mask;
      if (remaining == 2'b01 || remaining == 2'b10) begin
        busy_parity <= remaining[1];
      end else if (remaining == 2'b00 && symbol_end) begin
        busy_parity <= symbol_parity;
      end else if (remaining == 2'b00 && column_valid && column_first) begin
        busy_parity <= first_parity;
      end
    end
  end

  assign busy = pending != 2'b00;

endmodule
