// Time interpolator

module time_interpolator
  import estimate_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  column_t          returned_column,
  input  logic [3:0]       tap_match,
  input  logic [3:0][19:0] returned_lanes,
  input  column_t          center_column,

  output logic             product_valid,
  output logic             window_write,
  output logic             window_last,
  output logic [19:0]      window_value,

  output logic             column_valid,
  output logic             column_first,
  output logic [9:0]       tap0_re,
  output logic [9:0]       tap0_im,
  output logic             tap1_available,
  output logic [9:0]       tap1_re,
  output logic [9:0]       tap1_im,
  output logic             symbol_end
);

  logic signed [13:0]       cubic [16][4];
  logic                     source_zero;
  logic                     source_second;
  logic signed [13:0]       returned_coefficient [4];
  logic signed [13:0]       coefficient [4];
  logic [19:0]              tap_value [4];

  logic                     product_last;
  logic                     product_zero;
  logic                     product_p2;
  logic signed [23:0]       product_re [4];
  logic signed [23:0]       product_im [4];
  logic signed [25:0]       sum_re;
  logic signed [25:0]       sum_im;

  // Fill the cubic coefficient table
  // The table is a net driven from constant function calls because Icarus takes no array parameter.
  for (genvar fraction = 0; fraction < 16; fraction++) begin : g_fraction
    for (genvar tap = 0; tap < 4; tap++) begin : g_tap
      assign cubic[fraction][tap] = cubic_coefficient(fraction, tap);
    end
  end

  // Look up the Lagrange coefficients of the column
  always_comb begin
    if (returned_column.cubic) begin
      for (int tap = 0; tap < 4; tap++) begin
        returned_coefficient[tap] = cubic[returned_column.fraction][tap];
      end
    end else begin
      returned_coefficient[0] = 14'sd1024 + 14'(returned_column.fraction) * 14'sd64;
      returned_coefficient[1] = -(14'(returned_column.fraction) * 14'sd64);
      returned_coefficient[2] = 14'sd0;
      returned_coefficient[3] = 14'sd0;
    end
  end

  // Stand in the nearest available newer tap for a missing one
  function automatic logic [1:0] stand_in(input logic [3:0] available, input int tap);
    for (int newer = tap; newer > 0; newer--) begin
      if (available[newer]) begin
        return 2'(newer);
      end
    end
    return 2'd0;
  endfunction

  // Register each tap and its coefficient at the center input
  // The tag check, the stand-in and the bank select finish ahead of edge 3, so the product stage is the
  // multiplier alone between two registers.
  always_ff @(posedge clk) begin
    for (int tap = 0; tap < 4; tap++) begin
      coefficient[tap] <= returned_coefficient[tap];
      tap_value[tap] <= returned_lanes[tap_bank(returned_column, int'(stand_in(tap_match, tap)))];
    end
    source_zero <= !tap_match[0];
    source_second <= tap_match[1];
  end

  // Multiply, with the data registers loaded every cycle since only valid columns are used
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
      column_valid <= 1'b0;
    end else begin
      product_valid <= center_column.valid;
      column_valid <= center_column.valid && center_column.carried;
    end
  end

  always_ff @(posedge clk) begin
    product_last <= center_column.last;
    product_zero <= source_zero;
    product_p2 <= center_column.p2;
    for (int tap = 0; tap < 4; tap++) begin
      product_re[tap] <= coefficient[tap] * $signed(tap_value[tap][9:0]);
      product_im[tap] <= coefficient[tap] * $signed(tap_value[tap][19:10]);
    end
  end

  // Hand the carried columns to the statistics
  always_ff @(posedge clk) begin
    column_first <= center_column.first;
    tap0_re <= tap_value[0][9:0];
    tap0_im <= tap_value[0][19:10];
    tap1_available <= source_second;
    tap1_re <= tap_value[1][9:0];
    tap1_im <= tap_value[1][19:10];
  end

  // Sum, round and saturate straight into the window
  assign sum_re = 26'(product_re[0]) + 26'(product_re[1]) + 26'(product_re[2]) + 26'(product_re[3]);
  assign sum_im = 26'(product_im[0]) + 26'(product_im[1]) + 26'(product_im[2]) + 26'(product_im[3]);

  assign window_write = product_valid;
  assign window_last = product_last;
  assign window_value = product_zero ? 20'd0 : {round_saturate(28'(sum_im)), round_saturate(28'(sum_re))};

  // End the symbol's statistics one cycle after its last column
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      symbol_end <= 1'b0;
    end else begin
      symbol_end <= product_valid && product_last && !product_p2;
    end
  end

endmodule
