// Carrier path types

package estimate_pkg;

  // Symbol parameters, latched at the symbol's first carrier
  typedef struct packed {
    logic [1:0]  id;
    logic        p2;
    logic        estimating;
    logic [1:0]  dx_code;
    logic        dp_code;
    logic [1:0]  dy_code;
    logic [14:0] carriers;
    logic [10:0] symbol_words;
    logic        two_bank;
    logic [3:0]  slot;
    logic [3:0]  group_offset;
    logic [3:0]  group;
    logic [1:0]  group_floor;
    logic [14:0] write_base;
    logic        cubic;
    logic        parity;
    logic [3:0]  doppler_shift;
    logic [3:0]  class_shift0;
    logic [3:0]  class_shift1;
    logic [3:0]  class_shift2;
  } symbol_t;

  // One column read, from the read address to the interpolator
  // Tap 0, the column's newest pilot, is read for every column, so only taps 1 to 3 carry a flag. A head column
  // takes its taps from the banks' head copies, at the word that head_slot names.
  typedef struct packed {
    logic       valid;
    logic       p2;
    logic       head;
    logic [1:0] head_slot;
    logic       last;
    logic       carried;
    logic       first;
    logic       two_bank;
    logic       half;
    logic [3:0] group;
    logic [3:1] taps;
    logic [1:0] lane;
    logic [3:0] fraction;
    logic       cubic;
  } column_t;

  function automatic logic [4:0] grid_spacing(input logic [1:0] code);
    case (code)
      2'd0:    return 5'd3;
      2'd1:    return 5'd6;
      2'd2:    return 5'd12;
      default: return 5'd24;
    endcase
  endfunction

  // Dy code 3 is not defined and is taken as 16, as in the extractor
  function automatic logic [3:0] slot_mask(input logic [1:0] code);
    case (code)
      2'd0:    return 4'h1;
      2'd1:    return 4'h3;
      default: return 4'hf;
    endcase
  endfunction

  function automatic logic [2:0] slot_shift(input logic [1:0] code);
    case (code)
      2'd0:    return 3'd1;
      2'd1:    return 3'd2;
      default: return 3'd4;
    endcase
  endfunction

  // Bank of tap i of a column
  function automatic logic [1:0] tap_bank(input column_t column, input int tap);
    logic [3:0] group;
    group = column.group - 4'(tap);
    return column.two_bank ? {group[0], column.half} : group[1:0];
  endfunction

  // Finish rounding by 2^10 a value that already holds the added half, then saturate to 10 bits
  // A negative value that lands exactly on a half is taken one lower here.
  function automatic logic [9:0] saturate_biased(input logic signed [27:0] biased);
    logic signed [17:0] whole;
    logic               borrow;
    whole = biased[27:10];
    borrow = biased[9:0] == 10'd0 && (biased[27] || whole == 18'sd0);
    if (whole > 18'sd511) begin
      return 10'h1ff;
    end else if (whole < -18'sd512 || (whole == -18'sd512 && borrow)) begin
      return 10'h200;
    end else begin
      return whole[9:0] - 10'(borrow);
    end
  endfunction

  // Round half away from zero by 2^10, then saturate to 10 bits
  // The half is added ahead of the shift so that it merges into the caller's adder tree.
  function automatic logic [9:0] round_saturate(input logic signed [27:0] value);
    return saturate_biased(value + 28'sd512);
  endfunction

  // Cubic Lagrange coefficient of tap i at u = n / 16, times 1024, rounded half away from zero
  function automatic logic signed [13:0] cubic_coefficient(input int n, input int tap);
    int numerator;
    int denominator;
    int magnitude;
    numerator = 1;
    denominator = 4;
    for (int j = 0; j < 4; j++) begin
      if (j != tap) begin
        numerator = numerator * (n + 16 * j);
        denominator = denominator * (j - tap);
      end
    end
    magnitude = ((numerator < 0 ? -numerator : numerator) * 2 + (denominator < 0 ? -denominator : denominator))
              / (2 * (denominator < 0 ? -denominator : denominator));
    return 14'(((numerator < 0) != (denominator < 0)) ? -magnitude : magnitude);
  endfunction

endpackage
