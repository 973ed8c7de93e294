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

  localparam int LOWER = (FILTER_TAPS + 1) / 2;

  logic                product_valid;
  logic                product_last;
  logic [1:0]          product_kind;
  logic [14:0]         product_carrier;
  logic signed [21:0]  product_re [FILTER_TAPS];
  logic signed [21:0]  product_im [FILTER_TAPS];

  logic                partial_valid;
  logic                partial_last;
  logic [1:0]          partial_kind;
  logic [14:0]         partial_carrier;
  logic signed [24:0]  lower_re;
  logic signed [24:0]  lower_im;
  logic signed [24:0]  upper_re;
  logic signed [24:0]  upper_im;
  logic signed [24:0]  lower_re_next;
  logic signed [24:0]  lower_im_next;
  logic signed [24:0]  upper_re_next;
  logic signed [24:0]  upper_im_next;

  assign busy = tap_valid || product_valid || partial_valid;

  // Multiply each tap by its weight, the data registers following the valid bit without an enable
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
      partial_valid <= 1'b0;
    end else begin
      product_valid <= tap_valid;
      partial_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_last <= tap_last;
    product_kind <= tap_kind;
    product_carrier <= tap_carrier;
    for (int tap = 0; tap < FILTER_TAPS; tap++) begin
      product_re[tap] <= $signed(tap_weight[tap]) * $signed(tap_value[tap][9:0]);
      product_im[tap] <= $signed(tap_weight[tap]) * $signed(tap_value[tap][19:10]);
    end
  end

  // Add the products in two halves
  always_comb begin
    lower_re_next = '0;
    lower_im_next = '0;
    upper_re_next = '0;
    upper_im_next = '0;
    for (int tap = 0; tap < FILTER_TAPS; tap++) begin
      if (tap < LOWER) begin
        lower_re_next = lower_re_next + 25'(product_re[tap]);
        lower_im_next = lower_im_next + 25'(product_im[tap]);
      end else begin
        upper_re_next = upper_re_next + 25'(product_re[tap]);
        upper_im_next = upper_im_next + 25'(product_im[tap]);
      end
    end
  end

  always_ff @(posedge clk) begin
    partial_last <= product_last;
    partial_kind <= product_kind;
    partial_carrier <= product_carrier;
    lower_re <= lower_re_next;
    lower_im <= lower_im_next;
    upper_re <= upper_re_next;
    upper_im <= upper_im_next;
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
      est_valid <= partial_valid;
      if (partial_valid) begin
        est_last <= partial_last;
        est_kind <= partial_kind;
        est_carrier <= partial_carrier;
        est_re <= round_saturate(28'(lower_re) + 28'(upper_re));
        est_im <= round_saturate(28'(lower_im) + 28'(upper_im));
      end
    end
  end

endmodule
