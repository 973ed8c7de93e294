// P1 angle CORDIC, vectoring mode

module p1_cordic (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic [25:0] vector_re,
  input  logic [25:0] vector_im,
  output logic        done,
  output logic [11:0] angle
);

  localparam int LAST_ITERATION = 13;

  logic        active;
  logic        adding;
  logic        cordic_clk;
  logic [3:0]  iteration;
  logic signed [27:0] x;
  logic signed [27:0] y;
  logic signed [18:0] z;
  logic signed [27:0] x_shifted;
  logic signed [27:0] y_shifted;
  logic signed [18:0] arctangent;
  logic signed [19:0] z_biased;
  logic signed [19:0] z_rounded;

  // Arctangent of 2^-i in units of pi / 65536
  always_comb begin
    case (iteration)
      4'd0:    arctangent = 19'sd16384;
      4'd1:    arctangent = 19'sd9672;
      4'd2:    arctangent = 19'sd5110;
      4'd3:    arctangent = 19'sd2594;
      4'd4:    arctangent = 19'sd1302;
      4'd5:    arctangent = 19'sd652;
      4'd6:    arctangent = 19'sd326;
      4'd7:    arctangent = 19'sd163;
      4'd8:    arctangent = 19'sd81;
      4'd9:    arctangent = 19'sd41;
      4'd10:   arctangent = 19'sd20;
      4'd11:   arctangent = 19'sd10;
      4'd12:   arctangent = 19'sd5;
      4'd13:   arctangent = 19'sd3;
      default: arctangent = 19'sd0;
    endcase
  end

  // Sequence the iterations, each a shift cycle then an add cycle
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
      adding <= 1'b0;
      done   <= 1'b0;
    end else begin
      done <= active && adding && (iteration == 4'(LAST_ITERATION));
      if (start) begin
        active <= 1'b1;
        adding <= 1'b0;
      end else if (active) begin
        adding <= !adding;
        if (adding && (iteration == 4'(LAST_ITERATION))) begin
          active <= 1'b0;
        end
      end
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (start | active),
    .test_enable (test_enable),
    .gated_clk   (cordic_clk)
  );

  // Load into the right half plane, then rotate towards the real axis
  always_ff @(posedge cordic_clk) begin
    if (start) begin
      iteration <= 4'd0;
      if (vector_re[25]) begin
        x <= -(28'(signed'(vector_re)));
        y <= -(28'(signed'(vector_im)));
        z <= vector_im[25] ? -19'sd65536 : 19'sd65536;
      end else begin
        x <= 28'(signed'(vector_re));
        y <= 28'(signed'(vector_im));
        z <= 19'sd0;
      end
    end else if (!adding) begin
      // Register the shifted copies so that the barrel shift and the add each get a cycle
      x_shifted <= x >>> iteration;
      y_shifted <= y >>> iteration;
    end else begin
      iteration <= iteration + 4'd1;
      if (y >= 0) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + arctangent;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - arctangent;
      end
    end
  end

  // Round by 5 bits and saturate to 12
  assign z_biased  = 20'(z) + ((z < 0) ? 20'sd15 : 20'sd16);
  assign z_rounded = z_biased >>> 5;
  assign angle     = (z_rounded > 20'sd2047) ? 12'h7ff : (z_rounded < -20'sd2048) ? 12'h800 : z_rounded[11:0];

endmodule
