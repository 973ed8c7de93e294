// P1 frequency-shift twiddle table

module p1_twiddle_table (
  input  logic        clk,
  input  logic [9:0]  index,
  output logic [11:0] twiddle_re,
  output logic [11:0] twiddle_im
);

  localparam real PI = 3.14159265358979323846;

  // Round half away from zero of 2047 cos and 2047 sin, first eighth of a turn
  function automatic logic [21:0] octant_entry(input int point);
    octant_entry[21:11] = 11'($rtoi($floor(2047.0 * $cos(2.0 * PI * point / 1024.0) + 0.5)));
    octant_entry[10:0]  = 11'($rtoi($floor(2047.0 * $sin(2.0 * PI * point / 1024.0) + 0.5)));
  endfunction

  logic [21:0] octant [129];

  logic [1:0]         quadrant;
  logic [7:0]         offset;
  logic               mirrored;
  logic [7:0]         octant_index;
  logic [21:0]        entry;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;

  for (genvar j = 0; j < 129; j++) begin : g_octant
    assign octant[j] = octant_entry(j);
  end

  // Fold the angle into the first octant
  assign quadrant     = index[9:8];
  assign offset       = index[7:0];
  assign mirrored     = offset > 8'd128;
  assign octant_index = mirrored ? 8'(9'd256 - 9'(offset)) : offset;
  assign entry        = octant[octant_index];

  // Swap cosine and sine past 45 degrees
  assign cosine = mirrored ? {1'b0, entry[10:0]} : {1'b0, entry[21:11]};
  assign sine   = mirrored ? {1'b0, entry[21:11]} : {1'b0, entry[10:0]};

  // Rotate by the quadrant, twiddle = cos - j sin
  always_ff @(posedge clk) begin
    case (quadrant)
      2'd0: begin
        twiddle_re <= cosine;
        twiddle_im <= -sine;
      end
      2'd1: begin
        twiddle_re <= -sine;
        twiddle_im <= -cosine;
      end
      2'd2: begin
        twiddle_re <= -cosine;
        twiddle_im <= sine;
      end
      default: begin
        twiddle_re <= sine;
        twiddle_im <= cosine;
      end
    endcase
  end

endmodule
