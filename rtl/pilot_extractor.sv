// Pilot extractor

module pilot_extractor (
  input  logic            clk,
  input  logic            reset_n,
  input  t2_pkg::config_t dsp_config,
  input  t2_pkg::mode_t   symbol_mode,
  input  logic            carrier_valid,
  input  logic            carrier_p2,
  input  logic            carrier_pn,
  input  logic            carrier_cp,
  input  logic [11:0]     carrier_symbol,
  input  logic [14:0]     carrier_index,
  input  logic            carrier_first,
  input  logic [11:0]     carrier_re,
  input  logic [11:0]     carrier_im,
  output logic            pilot_valid,
  output logic            pilot_p2,
  output logic [11:0]     pilot_symbol,
  output logic [14:0]     pilot_index,
  output logic [1:0]      pilot_kind,
  output logic [9:0]      pilot_re,
  output logic [9:0]      pilot_im,
  output logic [1:0]      continual_flight,
  output logic            continual_valid,
  output logic [14:0]     continual_index,
  output logic [9:0]      continual_re,
  output logic [9:0]      continual_im
);

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_SCATTERED = 2'd1;
  localparam logic [1:0] KIND_CONTINUAL = 2'd2;
  localparam logic [1:0] KIND_P2 = 2'd3;

  logic        first;
  logic [1:0]  held_dx_code;
  logic [1:0]  held_dy_code;
  logic        held_dp_code;
  logic [11:0] held_gain_p2;
  logic [11:0] held_gain_sp;
  logic [11:0] held_gain_cp;
  logic [3:0]  held_grid_shift;

  logic [1:0]  dx_code;
  logic [1:0]  dy_code;
  logic        dp_code;
  logic [11:0] gain_p2;
  logic [11:0] gain_sp;
  logic [11:0] gain_cp;
  logic [3:0]  grid_symbol;

  logic [4:0]  phase;
  logic [3:0]  column;
  logic [2:0]  p2_phase;
  logic [10:0] sequence_state;

  logic [4:0]  phase_now;
  logic [3:0]  column_now;
  logic [2:0]  p2_phase_now;
  logic [10:0] sequence_now;

  logic [4:0]  dx_last;
  logic [2:0]  dp_last;
  logic [3:0]  dy_mask;
  logic [3:0]  first_dy_mask;
  logic [4:0]  phase_next;
  logic [3:0]  column_next;
  logic        grid_first;
  logic        grid_next;
  logic        grid_now;
  logic        scattered;
  logic        continual;
  logic        p2_pilot;
  logic [1:0]  kind;
  logic [11:0] gain;
  logic        negate;

  logic                valid_1;
  logic [1:0]          kind_1;
  logic                negate_1;
  logic                p2_1;
  logic [11:0]         symbol_1;
  logic [14:0]         index_1;
  logic signed [23:0]  product_re_1;
  logic signed [23:0]  product_im_1;

  logic                pilot_continual;

  // The index decode is registered with the carrier, off the gain path
  assign first = carrier_first;

  // Hold the pattern and gains of the symbol
  always_ff @(posedge clk) begin
    if (carrier_valid && first) begin
      held_dx_code <= dsp_config.dx_code;
      held_dy_code <= dsp_config.dy_code;
      held_dp_code <= dsp_config.dp_code;
      held_gain_p2 <= dsp_config.gain_p2;
      held_gain_sp <= dsp_config.gain_sp;
      held_gain_cp <= dsp_config.gain_cp;
      held_grid_shift <= symbol_mode.grid_shift;
    end
  end

  // Use the fresh configuration at carrier 0
  assign dx_code = first ? dsp_config.dx_code : held_dx_code;
  assign dy_code = first ? dsp_config.dy_code : held_dy_code;
  assign dp_code = first ? dsp_config.dp_code : held_dp_code;
  assign gain_p2 = first ? dsp_config.gain_p2 : held_gain_p2;
  assign gain_sp = first ? dsp_config.gain_sp : held_gain_sp;
  assign gain_cp = first ? dsp_config.gain_cp : held_gain_cp;

  // Move the symbol index of the scattered grid in the extended carrier mode
  assign grid_symbol = carrier_symbol[3:0] + (first ? symbol_mode.grid_shift : held_grid_shift);

  // Restart the position counters at carrier 0
  assign phase_now = first ? 5'd0 : phase;
  assign column_now = first ? 4'd0 : column;
  assign p2_phase_now = first ? 3'd0 : p2_phase;
  assign sequence_now = first ? symbol_mode.sequence_start : sequence_state;

  // Decode the spacings
  always_comb begin
    case (dx_code)
      2'd0:    dx_last = 5'd2;
      2'd1:    dx_last = 5'd5;
      2'd2:    dx_last = 5'd11;
      default: dx_last = 5'd23;
    endcase
  end

  // Dy code 3 is not defined and is taken as 16
  function automatic logic [3:0] symbol_mask(input logic [1:0] code);
    case (code)
      2'd0:    return 4'h1;
      2'd1:    return 4'h3;
      default: return 4'hf;
    endcase
  endfunction

  assign dy_mask = symbol_mask(dy_code);
  assign first_dy_mask = symbol_mask(dsp_config.dy_code);
  assign dp_last = dp_code ? 3'd5 : 3'd2;

  // Classify the carrier
  // The grid test of the next carrier is registered with this one, so the
  // gain select ahead of the multiplier waits only for carrier_first. At
  // carrier 0 the phase and column are 0, so the test needs the symbol alone,
  // against the origin slot that symbol control decoded with the mode.
  assign grid_first = (carrier_symbol[3:0] & first_dy_mask) == symbol_mode.origin_slot;
  assign grid_now = first ? grid_first : grid_next;
  assign scattered = !carrier_p2 && grid_now;
  assign continual = !carrier_p2 && !scattered && carrier_cp;
  assign p2_pilot = carrier_p2 && p2_phase_now == 3'd0;

  always_comb begin
    if (p2_pilot) begin
      kind = KIND_P2;
    end else if (scattered) begin
      kind = KIND_SCATTERED;
    end else if (continual) begin
      kind = KIND_CONTINUAL;
    end else begin
      kind = KIND_DATA;
    end
  end

  // Pick the gain from the symbol type and the scattered test alone to keep the multiplier input short
  assign gain = carrier_p2 ? gain_p2 : (scattered ? gain_sp : gain_cp);

  assign negate = sequence_now[10] ^ carrier_pn;

  // Advance the counters and the reference sequence
  assign phase_next = (phase_now == dx_last) ? 5'd0 : phase_now + 5'd1;
  assign column_next = (phase_now == dx_last) ? column_now + 4'd1 : column_now;

  always_ff @(posedge clk) begin
    if (carrier_valid) begin
      phase <= phase_next;
      column <= column_next;
      grid_next <= phase_next == 5'd0 && (column_next & dy_mask) == (grid_symbol & dy_mask);
      p2_phase <= (p2_phase_now == dp_last) ? 3'd0 : p2_phase_now + 3'd1;
      sequence_state <= {sequence_now[9:0], sequence_now[10] ^ sequence_now[8]};
    end
  end

  // Multiply by the gain
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= carrier_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (carrier_valid) begin
      kind_1 <= kind;
      negate_1 <= negate;
      p2_1 <= carrier_p2;
      symbol_1 <= carrier_symbol;
      index_1 <= carrier_index;
      product_re_1 <= 24'($signed(carrier_re) * $signed({1'b0, gain}));
      product_im_1 <= 24'($signed(carrier_im) * $signed({1'b0, gain}));
    end
  end

  // Round, apply the sign and saturate
  function automatic logic [9:0] scale(input logic signed [23:0] product, input logic negate_value);
    logic signed [23:0] biased;
    logic signed [11:0] rounded;
    logic signed [11:0] signed_value;
    biased = product + 24'sd4096 - 24'(product[23]);
    rounded = 12'(biased >>> 13);
    signed_value = negate_value ? -rounded : rounded;
    if (signed_value > 12'sd511) begin
      return 10'h1ff;
    end else if (signed_value < -12'sd512) begin
      return 10'h200;
    end else begin
      return signed_value[9:0];
    end
  endfunction

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pilot_valid <= 1'b0;
      pilot_kind <= KIND_DATA;
    end else begin
      pilot_valid <= valid_1;
      if (valid_1) begin
        pilot_kind <= kind_1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_1) begin
      pilot_p2 <= p2_1;
      pilot_symbol <= symbol_1;
      pilot_index <= index_1;
      pilot_re <= (kind_1 == KIND_DATA) ? 10'd0 : scale(product_re_1, negate_1);
      pilot_im <= (kind_1 == KIND_DATA) ? 10'd0 : scale(product_im_1, negate_1);
    end
  end

  // Count the flagged carriers that have not reached the continual queue
  // The count can exceed the pushes that follow, because a flag on a scattered pilot is counted at the first stage
  // and the continual pilots of a symbol that gives no estimates are counted but never pushed.
  assign pilot_continual = pilot_valid && pilot_kind == KIND_CONTINUAL;
  assign continual_flight = 2'(carrier_valid && carrier_cp && !carrier_p2)
                          + 2'(valid_1 && kind_1 == KIND_CONTINUAL)
                          + 2'(pilot_continual);

  // Register the continual-pilot estimate for est_cp_*
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      continual_valid <= 1'b0;
      continual_index <= 15'd0;
      continual_re <= 10'd0;
      continual_im <= 10'd0;
    end else begin
      continual_valid <= pilot_continual;
      if (pilot_continual) begin
        continual_index <= pilot_index;
        continual_re <= pilot_re;
        continual_im <= pilot_im;
      end
    end
  end

endmodule
