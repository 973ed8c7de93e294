// Symbol control

module symbol_control
  import estimate_pkg::*;
(
  input  logic            clk,
  input  logic            reset_n,
  input  t2_pkg::config_t dsp_config,
  input  logic            config_ready,

  input  logic            fft_valid,
  input  logic            fft_p2,
  input  logic [14:0]     fft_carrier,
  output logic            fft_ready,
  output logic            carrier_keep,
  output t2_pkg::config_t held_config,
  output t2_pkg::mode_t   held_mode,

  input  logic            carrier_valid,
  input  logic            carrier_p2,
  input  logic [11:0]     carrier_symbol,
  input  logic [14:0]     carrier_index,

  input  logic [$clog2(t2_pkg::CONTINUAL_DEPTH+1)-1:0] continual_level,
  input  logic [1:0]      continual_flight,
  input  logic            output_blocked,
  input  logic            output_behind,

  output logic            reload_start,
  output logic [3:0]      reload_set,
  input  logic            reload_busy,
  input  logic [3:0]      loaded_set,
  input  logic            loaded_valid,

  input  logic [1:0]      decision_cubic,
  input  logic [3:0]      decision_class,
  input  logic            statistics_busy,
  input  logic            statistics_parity,

  output symbol_t         input_symbol,
  output logic            symbol_start,
  output logic            input_pending,
  input  logic            read_take,
  output logic [1:0]      progress_id,
  output logic [14:0]     progress_carrier,
  output logic            progress_done,
  input  logic            output_idle,

  output logic [1:0]      symbol_class,
  output logic            cubic,
  output logic            seeded
);

  typedef enum logic [1:0] {
    WAIT_CONFIG,
    EXAMINE,
    OPEN
  } input_state_t;

  input_state_t state;
  logic         accept;
  logic         discarding;
  logic         next_last;
  logic [14:0]  expected_index;
  logic         following_last;
  logic [14:0]  last_index;
  logic         presented_other;
  logic         taken_last;
  logic         carrier_last;
  logic         continual_full;

  logic         data_parity;
  logic [1:0]   outstanding;
  logic [1:0]   finished;
  logic         statistics_busy_last;
  logic         statistics_parity_last;
  logic [11:0]  first_data_symbol;
  logic [1:0]   last_id;

  logic         presented_start;
  logic [1:0]   wanted_class;
  logic [3:0]   data_set;
  logic [3:0]   p2_set;
  logic         data_reload_needed;
  logic         p2_reload_needed;
  logic         reload_needed;
  logic         statistics_wait;
  logic         mode_cubic;
  logic         cubic_allowed;
  logic         ready_to_open;
  logic [1:0]   pending_class;
  logic         pending_cubic;

  logic [3:0]   start_mask;
  logic [2:0]   start_shift;
  logic [11:0]  start_data_index;
  logic [11:0]  start_quotient;
  logic [3:0]   start_grid_symbol;
  logic [3:0]   start_slot;
  logic         start_two_bank;
  logic [3:0]   start_write_slot;
  logic         start_estimating;
  logic         current_estimating;

  assign accept = fft_valid && fft_ready;
  assign carrier_keep = !discarding;

  // Decide on the presented carrier 0 from the applied configuration
  // Both candidate sets are compared from registers, and the presented carrier only picks one of the results,
  // because the fft_* inputs arrive late in the cycle.
  assign presented_start = fft_valid && fft_carrier == 15'd0;
  assign presented_other = fft_valid && fft_carrier != 15'd0;
  assign wanted_class = dsp_config.class_force[2] ? dsp_config.class_force[1:0] : decision_class[2 * data_parity +: 2];
  assign data_set = {wanted_class, dsp_config.dx_code};
  assign p2_set = {wanted_class, 1'b0, dsp_config.dp_code};
  assign data_reload_needed = !loaded_valid || loaded_set != data_set;
  assign p2_reload_needed = !loaded_valid || loaded_set != p2_set;
  assign reload_set = fft_p2 ? p2_set : data_set;
  assign reload_needed = fft_p2 ? p2_reload_needed : data_reload_needed;
  assign statistics_wait = seeded && outstanding[data_parity];

  always_comb begin
    case (dsp_config.mode_force)
      2'd1:    mode_cubic = 1'b0;
      2'd2:    mode_cubic = 1'b1;
      default: mode_cubic = decision_cubic[data_parity];
    endcase
  end

  // Cubic needs four groups in the store, so only the one-bank layout
  assign cubic_allowed = (23'(dsp_config.symbol_words) << slot_shift(dsp_config.dy_code)) <= 23'd1024;

  assign ready_to_open = state == EXAMINE && presented_start && !statistics_wait && !reload_busy && !output_behind;
  assign reload_start = ready_to_open && reload_needed && output_idle;

  // Find the last carrier of the symbol from registers
  assign last_index = dsp_config.carriers - 15'd1;
  assign following_last = expected_index + 15'd2 == held_config.carriers;

  // Hold the stream while the continual queue could fill
  // The count takes the flagged carriers already accepted and one more that the current fft_ready can still let in,
  // so every push finds room even when no entry leaves meanwhile. A full queue whose pops wait for input that the
  // hold keeps out would hold the stream for good, so the stream is let in then, and pushes that find no room are
  // lost.
  assign continual_full = 7'(continual_level) + 7'(continual_flight) + 7'(fft_ready) >= 7'(t2_pkg::CONTINUAL_DEPTH)
                       && !(output_blocked && continual_level == 5'(t2_pkg::CONTINUAL_DEPTH));

  // Sequence the input stream
  // fft_ready drops after every last carrier, because a registered ready cannot hold a carrier 0 that needs a
  // reload, older statistics or a slipped output to catch up unless it has been seen first.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= WAIT_CONFIG;
      fft_ready <= 1'b0;
      discarding <= 1'b1;
    end else begin
      case (state)
        WAIT_CONFIG: begin
          if (config_ready) begin
            state <= EXAMINE;
          end
        end
        EXAMINE: begin
          if (presented_other) begin
            state <= OPEN;
            fft_ready <= !continual_full;
            discarding <= 1'b1;
          end else if (ready_to_open && !reload_needed) begin
            state <= OPEN;
            fft_ready <= !continual_full;
            discarding <= 1'b0;
          end
        end
        default: begin
          if (accept && next_last) begin
            state <= EXAMINE;
            fft_ready <= 1'b0;
          end else begin
            fft_ready <= !continual_full;
          end
        end
      endcase
    end
  end

  // Count the carriers up to the symbol's last
  // While examining, the counter loads the presented index in every cycle, whether the symbol opens or not. An
  // opening carrier 0 loads the same values as a reset count would, and the index never waits for the decision.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      next_last <= 1'b0;
      expected_index <= 15'd0;
    end else if (state == EXAMINE) begin
      expected_index <= fft_carrier;
      next_last <= fft_carrier == last_index;
    end else if (state == OPEN && accept && !next_last) begin
      expected_index <= expected_index + 15'd1;
      next_last <= following_last;
    end
  end

  // Hold the configuration that the next symbol takes
  // It is sampled in every examining cycle, so the last sample is the one that the decision to open used.
  always_ff @(posedge clk) begin
    if (state == EXAMINE) begin
      held_config <= dsp_config;
      held_mode <= t2_pkg::carrier_mode(dsp_config);
      pending_class <= wanted_class;
      pending_cubic <= !fft_p2 && mode_cubic && cubic_allowed;
    end
  end

  // Mark the last carrier from the ready side alone, since carrier_valid already holds fft_valid
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      taken_last <= 1'b0;
    end else begin
      taken_last <= fft_ready && next_last;
    end
  end

  assign carrier_last = carrier_valid && taken_last;

  // Derive the group position of a data symbol
  assign symbol_start = carrier_valid && carrier_index == 15'd0;
  assign start_mask = slot_mask(held_config.dy_code);
  assign start_shift = slot_shift(held_config.dy_code);
  assign start_data_index = carrier_symbol - first_data_symbol;
  assign start_quotient = start_data_index >> start_shift;
  assign start_grid_symbol = carrier_symbol[3:0] + held_mode.grid_shift;
  assign start_slot = start_grid_symbol & start_mask;
  assign start_two_bank = (23'(held_config.symbol_words) << start_shift) > 23'd1024;
  assign start_write_slot = start_two_bank ? (start_slot & (start_mask >> 1)) : start_slot;
  assign start_estimating = carrier_p2 || seeded;

  always_ff @(posedge clk) begin
    if (symbol_start) begin
      input_symbol.id <= start_estimating ? last_id + 2'd1 : last_id;
      input_symbol.p2 <= carrier_p2;
      input_symbol.estimating <= start_estimating;
      input_symbol.dx_code <= held_config.dx_code;
      input_symbol.dp_code <= held_config.dp_code;
      input_symbol.dy_code <= held_config.dy_code;
      input_symbol.carriers <= held_config.carriers;
      input_symbol.symbol_words <= held_config.symbol_words;
      input_symbol.two_bank <= start_two_bank;
      input_symbol.slot <= start_slot;
      input_symbol.group_offset <= start_data_index[3:0] & start_mask;
      input_symbol.group <= start_quotient[3:0];
      input_symbol.group_floor <= (start_quotient > 12'd3) ? 2'd3 : start_quotient[1:0];
      input_symbol.write_base <= 15'(start_write_slot * held_config.symbol_words);
      input_symbol.cubic <= pending_cubic;
      input_symbol.parity <= data_parity;
      input_symbol.doppler_shift <= held_config.doppler_shift;
      input_symbol.class_shift0 <= held_config.class_shift0;
      input_symbol.class_shift1 <= held_config.class_shift1;
      input_symbol.class_shift2 <= held_config.class_shift2;
    end
  end

  // Number the symbols that give estimates and hand them to the read side
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      last_id <= 2'd0;
      input_pending <= 1'b0;
      seeded <= 1'b0;
      first_data_symbol <= 12'd0;
      data_parity <= 1'b0;
      symbol_class <= 2'd0;
      cubic <= 1'b0;
    end else begin
      if (read_take) begin
        input_pending <= 1'b0;
      end
      if (symbol_start) begin
        symbol_class <= pending_class;
        cubic <= pending_cubic;
        if (carrier_p2) begin
          seeded <= 1'b1;
          first_data_symbol <= carrier_symbol + 12'd1;
        end else if (seeded) begin
          data_parity <= !data_parity;
        end
        if (start_estimating) begin
          last_id <= last_id + 2'd1;
          input_pending <= 1'b1;
        end
      end
    end
  end

  // Track input progress of the latest symbol that gives estimates
  assign current_estimating = symbol_start ? start_estimating : input_symbol.estimating;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      progress_id <= 2'd0;
      progress_carrier <= 15'd0;
      progress_done <= 1'b1;
    end else if (carrier_valid && current_estimating) begin
      if (symbol_start) begin
        progress_id <= last_id + 2'd1;
      end
      progress_carrier <= carrier_index;
      progress_done <= carrier_last;
    end
  end

  // Follow the statistics of each parity from the symbol start to its decisions
  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      finished[parity] = statistics_busy_last && statistics_parity_last == 1'(parity)
                      && !(statistics_busy && statistics_parity == 1'(parity));
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      statistics_busy_last <= 1'b0;
      statistics_parity_last <= 1'b0;
      outstanding <= 2'b00;
    end else begin
      statistics_busy_last <= statistics_busy;
      statistics_parity_last <= statistics_parity;
      for (int parity = 0; parity < 2; parity++) begin
        if (symbol_start && !carrier_p2 && seeded && data_parity == 1'(parity)) begin
          outstanding[parity] <= 1'b1;
        end else if (finished[parity]) begin
          outstanding[parity] <= 1'b0;
        end
      end
    end
  end

  // Check the hand-off
  always_ff @(posedge clk) begin
    if (reset_n && symbol_start && start_estimating) begin
      assert (!input_pending || read_take)
        else $error("symbol started before the read side took the previous one");
    end
  end

endmodule
