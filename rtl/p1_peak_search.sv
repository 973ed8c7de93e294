// P1 peak search

module p1_peak_search (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        sample_valid,
  input  logic        warm,
  input  logic [16:0] metric,
  input  logic [15:0] position,
  input  logic [25:0] correlation_re,
  input  logic [25:0] correlation_im,
  input  logic [15:0] threshold,
  output logic        report,
  output logic [15:0] peak_position,
  output logic [25:0] peak_re,
  output logic [25:0] peak_im
);

  localparam int WINDOW = 1024;

  logic        searching;
  logic        holding;
  logic [9:0]  count;
  logic [16:0] best_metric;
  logic        start;
  logic        better;
  logic        peak_clk;

  assign start  = sample_valid && !searching && !holding && warm && (metric >= {1'b0, threshold});
  assign better = sample_valid && searching && (metric > best_metric);

  // Count the window, then the hold-off after a report
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      searching <= 1'b0;
      holding   <= 1'b0;
      count     <= 10'd0;
      report    <= 1'b0;
    end else begin
      report <= 1'b0;
      if (sample_valid) begin
        if (searching) begin
          if (count == 10'(WINDOW - 1)) begin
            searching <= 1'b0;
            holding   <= 1'b1;
            count     <= 10'd0;
            report    <= 1'b1;
          end else begin
            count <= count + 10'd1;
          end
        end else if (holding) begin
          if (count == 10'(WINDOW - 2)) begin
            holding <= 1'b0;
          end
          count <= count + 10'd1;
        end else if (start) begin
          searching <= 1'b1;
          count     <= 10'd1;
        end
      end
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (start | better),
    .test_enable (test_enable),
    .gated_clk   (peak_clk)
  );

  // Keep the first of equal maxima
  always_ff @(posedge peak_clk) begin
    best_metric   <= metric;
    peak_position <= position;
    peak_re       <= correlation_re;
    peak_im       <= correlation_im;
  end

endmodule
