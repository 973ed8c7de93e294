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

  typedef struct packed {
    logic       continual_lost;
    logic [1:0] symbol_class;
    logic       cubic;
    logic       seeded;
    logic       set_valid;
    logic [7:0] p1_count;
  } status_t;

endpackage
