// Wiener frequency filter

module frequency_filter
  import estimate_pkg::*;
#(
  parameter int FILTER_TAPS = 6
) (
  input  logic                         clk,
  input  logic                         reset_n,

  input  logic                         tap_valid,
  input  logic [FILTER_TAPS-1:0][19:0] tap_value,
  input  logic [FILTER_TAPS-1:0][11:0] tap_weight,
  input  logic                         tap_last,
  input  logic [1:0]                   tap_kind,
  input  logic [14:0]                  tap_carrier,
  output logic                         busy,

  output logic                         est_valid,
  output logic                         est_last,
  output logic [1:0]                   est_kind,
  output logic [14:0]                  est_carrier,
  output logic [9:0]                   est_re,
  output logic [9:0]                   est_im
);

  logic                product_valid;
  logic                product_last;
  logic [1:0]          product_kind;
  logic [14:0]         product_carrier;
  logic signed [21:0]  product_re [FILTER_TAPS];
  logic signed [21:0]  product_im [FILTER_TAPS];

  logic                sum_valid;
  logic                sum_last;
  logic [1:0]          sum_kind;
  logic [14:0]         sum_carrier;
  logic signed [24:0]  sum_re;
  logic signed [24:0]  sum_im;
  logic signed [24:0]  sum_re_next;
  logic signed [24:0]  sum_im_next;

  assign busy = tap_valid || product_valid || sum_valid;

  // Multiply each tap by its weight, the data registers following the valid bit without an enable
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      product_valid <= tap_valid;
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_last <= tap_last;
    product_kind <= tap_kind;
    product_carrier <= tap_carrier;
  end

  for (genvar tap = 0; tap < FILTER_TAPS; tap++) begin : g_product
    always_ff @(posedge clk) begin
      product_re[tap] <= $signed(tap_weight[tap]) * $signed(tap_value[tap][9:0]);
      product_im[tap] <= $signed(tap_weight[tap]) * $signed(tap_value[tap][19:10]);
    end
  end

  // Add the products and the rounding half
  // The whole sum is formed here, so the estimate stage keeps only the saturation.
  always_comb begin
    sum_re_next = 25'sd512;
    sum_im_next = 25'sd512;
    for (int tap = 0; tap < FILTER_TAPS; tap++) begin
      sum_re_next = sum_re_next + 25'(product_re[tap]);
      sum_im_next = sum_im_next + 25'(product_im[tap]);
    end
  end

  always_ff @(posedge clk) begin
    sum_last <= product_last;
    sum_kind <= product_kind;
    sum_carrier <= product_carrier;
    sum_re <= sum_re_next;
    sum_im <= sum_im_next;
  end

  // Round and saturate into the estimate register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      est_valid <= 1'b0;
      est_last <= 1'b0;
      est_kind <= 2'd0;
      est_carrier <= 15'd0;
      est_re <= 10'd0;
      est_im <= 10'd0;
    end else begin
      est_valid <= sum_valid;
      if (sum_valid) begin
        est_last <= sum_last;
        est_kind <= sum_kind;
        est_carrier <= sum_carrier;
        est_re <= saturate_biased(28'(sum_re));
        est_im <= saturate_biased(28'(sum_im));
      end
    end
  end

endmodule
