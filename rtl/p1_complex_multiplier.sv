// P1 shared complex multiplier

module p1_complex_multiplier (
  input  logic        clk,
  input  logic [9:0]  a_re,
  input  logic [9:0]  a_im,
  input  logic [11:0] b_re,
  input  logic [11:0] b_im,
  input  logic        correlate,
  output logic [15:0] product_re,
  output logic [15:0] product_im
);

  logic signed [21:0] product_rr;
  logic signed [21:0] product_ii;
  logic signed [21:0] product_ir;
  logic signed [21:0] product_ri;
  logic               correlate_product;

  logic signed [22:0] sum_re;
  logic signed [22:0] sum_im;
  logic               correlate_sum;

  // Round half away from zero, then saturate: by 11 to 10 bits, or by 4 to 16 bits when correlating
  function automatic logic [15:0] round_saturate(input logic signed [22:0] value, input logic wide);
    logic signed [23:0] biased;
    logic signed [23:0] shifted;
    if (wide) begin
      biased = 24'(value) + ((value < 0) ? 24'sd7 : 24'sd8);
      shifted = biased >>> 4;
      if (shifted > 24'sd32767) begin
        round_saturate = 16'h7fff;
      end else if (shifted < -24'sd32768) begin
        round_saturate = 16'h8000;
      end else begin
        round_saturate = shifted[15:0];
      end
    end else begin
      biased = 24'(value) + ((value < 0) ? 24'sd1023 : 24'sd1024);
      shifted = biased >>> 11;
      if (shifted > 24'sd511) begin
        round_saturate = 16'h01ff;
      end else if (shifted < -24'sd512) begin
        round_saturate = 16'hfe00;
      end else begin
        round_saturate = shifted[15:0];
      end
    end
  endfunction

  // Multiply
  always_ff @(posedge clk) begin
    product_rr        <= signed'(a_re) * signed'(b_re);
    product_ii        <= signed'(a_im) * signed'(b_im);
    product_ir        <= signed'(a_im) * signed'(b_re);
    product_ri        <= signed'(a_re) * signed'(b_im);
    correlate_product <= correlate;
  end

  // Combine, with b conjugated when correlating
  always_ff @(posedge clk) begin
    if (correlate_product) begin
      sum_re <= 23'(product_rr) + 23'(product_ii);
      sum_im <= 23'(product_ir) - 23'(product_ri);
    end else begin
      sum_re <= 23'(product_rr) - 23'(product_ii);
      sum_im <= 23'(product_ir) + 23'(product_ri);
    end
    correlate_sum <= correlate_product;
  end

  // Narrow
  always_ff @(posedge clk) begin
    product_re <= round_saturate(sum_re, correlate_sum);
    product_im <= round_saturate(sum_im, correlate_sum);
  end

endmodule
