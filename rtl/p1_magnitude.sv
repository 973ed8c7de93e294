// P1 correlation magnitude

module p1_magnitude (
  input  logic        clk,
  input  logic [25:0] sum_re,
  input  logic [25:0] sum_im,
  output logic [15:0] magnitude
);

  logic [25:0] absolute_re;
  logic [25:0] absolute_im;
  logic [26:0] estimate;
  logic [17:0] rounded;

  // Take absolute values
  always_ff @(posedge clk) begin
    absolute_re <= sum_re[25] ? 26'(-sum_re) : sum_re;
    absolute_im <= sum_im[25] ? 26'(-sum_im) : sum_im;
  end

  // Add the larger part and half the smaller
  always_ff @(posedge clk) begin
    if (absolute_re >= absolute_im) begin
      estimate <= 27'(absolute_re) + 27'(absolute_im[25:1]);
    end else begin
      estimate <= 27'(absolute_im) + 27'(absolute_re[25:1]);
    end
  end

  // Round by 9 bits and clip to 16
  assign rounded = 18'((28'(estimate) + 28'd256) >> 9);

  always_ff @(posedge clk) begin
    magnitude <= (rounded > 18'd65535) ? 16'hffff : rounded[15:0];
  end

endmodule
