// Shared types and sizes

package t2_pkg;

  localparam int OUTPUT_LAG = 96;
  localparam int MAX_PHASES = 24;
  localparam int TABLE_STRIDE = 6;
  localparam int CONTINUAL_DEPTH = 16;

  typedef struct packed {
    logic [14:0] carriers;
    logic [1:0]  dx_code;
    logic [1:0]  dy_code;
    logic        dp_code;
    logic [10:0] symbol_words;
    logic [11:0] gain_p2;
    logic [11:0] gain_sp;
    logic [11:0] gain_cp;
    logic [1:0]  mode_force;
    logic [2:0]  class_force;
    logic [3:0]  doppler_shift;
    logic [3:0]  class_shift0;
    logic [3:0]  class_shift1;
    logic [3:0]  class_shift2;
    logic [15:0] p1_threshold;
  } config_t;

  // Carrier mode of a symbol, decoded from its carrier count and pattern
  typedef struct packed {
    logic [10:0] sequence_start;
    logic [3:0]  grid_shift;
    logic [3:0]  origin_slot;
  } mode_t;

  // Decode the carrier mode
  // The normal mode of 8K, 16K and 32K starts the reference sequence at index K_ext, so carrier 0 takes the register
  // after 48, 144 or 288 steps from all ones. The extended mode moves the scattered grid by K_ext carriers, which is
  // K_ext / Dx symbols, K_ext / 24 shifted up by the Dx code's distance from 24. The origin slot is the l mod Dy
  // whose grid starts at carrier 0.
  function automatic mode_t carrier_mode(input config_t setting);
    mode_t      mode;
    logic [6:0] base;
    logic [3:0] mask;
    case (setting.carriers)
      15'd6817:  mode.sequence_start = 11'h7f6;
      15'd13633: mode.sequence_start = 11'h45c;
      15'd27265: mode.sequence_start = 11'h5ef;
      default:   mode.sequence_start = 11'h7ff;
    endcase
    case (setting.carriers)
      15'd6913:  base = 7'd2;
      15'd13921: base = 7'd6;
      15'd27841: base = 7'd12;
      default:   base = 7'd0;
    endcase
    case (setting.dy_code)
      2'd0:    mask = 4'h1;
      2'd1:    mask = 4'h3;
      default: mask = 4'hf;
    endcase
    mode.grid_shift = 4'(base << (2'd3 - setting.dx_code));
    mode.origin_slot = (4'd0 - mode.grid_shift) & mask;
    return mode;
  endfunction

  typedef struct packed {
    logic       continual_lost;
    logic [1:0] symbol_class;
    logic       cubic;
    logic       seeded;
    logic       set_valid;
    logic [7:0] p1_count;
  } status_t;

endpackage
