// Tap network

module tap_network
  import estimate_pkg::*;
#(
  parameter int FILTER_TAPS = 6
) (
  input  logic                            clk,
  input  logic                            reset_n,

  input  symbol_t                         read_symbol,
  input  logic                            read_loaded,
  input  logic                            read_active,
  input  logic                            read_issue,
  output logic                            read_request,
  output logic                            carrier_planned,

  input  logic                            continual_valid,
  input  logic [1:0]                      continual_id,
  input  logic [14:0]                     continual_carrier,
  output logic                            continual_taken,
  output logic                            output_blocked,
  output logic                            output_behind,

  input  logic                            window_write,
  input  logic                            window_last,
  input  logic [19:0]                     window_value,

  input  logic [1:0]                      progress_id,
  input  logic [14:0]                     progress_carrier,
  input  logic                            progress_done,
  input  logic [24*FILTER_TAPS*12-1:0]    weights,

  output logic [1:0]                      finished_id,
  output logic                            tap_valid,
  output logic [FILTER_TAPS-1:0][19:0]    tap_value,
  output logic [FILTER_TAPS-1:0][11:0]    tap_weight,
  output logic                            tap_last,
  output logic [1:0]                      tap_kind,
  output logic [14:0]                     tap_carrier
);

  localparam int LEFT = (FILTER_TAPS >= 5) ? 2 : 1;
  localparam int RIGHT = FILTER_TAPS - 1 - LEFT;

  // Carriers are planned this many cycles before their taps are registered, the time from a read address to the window
  localparam int PLAN_LEAD = 6;

  // R columns beyond the reach of the carrier being registered: at Dx = 3 the plans of the next six carriers read two,
  // and at a symbol's end the next symbol's first R columns arrive while the last carriers still hold F.
  // The counts carry one value beyond SLOTS, so that the overfill check still sees an overflow.
  localparam int SLOTS = FILTER_TAPS + RIGHT;
  localparam int COUNT_BITS = $clog2(SLOTS + 2);

  // Carriers left to plan in the cycle in which a symbol's last carrier is accepted, with the output on time
  localparam int ON_TIME_LEFT = t2_pkg::OUTPUT_LAG + RIGHT + 3;

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_SCATTERED = 2'd1;
  localparam logic [1:0] KIND_CONTINUAL = 2'd2;
  localparam logic [1:0] KIND_P2 = 2'd3;

  logic [SLOTS-1:0][19:0]  window_data;
  logic [SLOTS-1:0]        window_end;
  logic [SLOTS-1:0]        write_slot;
  logic [FILTER_TAPS-1:0][SLOTS-1:0] offset_slot;
  logic [COUNT_BITS-1:0]   filled;
  logic [COUNT_BITS-1:0]   occupied;
  logic [1:0]              left_reach;

  symbol_t                 filter_symbol;
  logic                    active;
  logic [14:0]             carrier;
  logic [4:0]              phase;
  logic [3:0]              column_slot;
  logic                    continual_match;

  symbol_t                 plan_symbol;
  logic [1:0]              plan_id;
  logic                    plan_load;
  logic                    plan_active;
  logic [14:0]             plan_carrier;
  logic [4:0]              plan_phase;
  logic [2:0]              ahead;
  logic [2:0]              fill_count;
  logic                    read_planned;
  logic [2:0]              read_count;
  logic                    fill_lag_open;
  logic                    tail_short;
  logic                    plan_lag_open;
  logic                    plan_last;
  logic                    plan_column_end;
  logic                    plan;
  logic [PLAN_LEAD-1:0]    plan_history;
  logic [PLAN_LEAD-1:0]    first_history;

  logic                    load;
  logic [4:0]              spacing;
  logic [RIGHT:0]          present;
  logic [RIGHT:0]          ends_here;
  logic                    ready;
  logic [1:0]              right_reach;
  logic [SLOTS-1:0]        tap_slot [FILTER_TAPS];
  logic                    lag_open;
  logic                    issue;
  logic                    last_carrier;
  logic                    column_end;
  logic [1:0]              kind;
  logic [COUNT_BITS-1:0]   freed;
  logic [FILTER_TAPS-1:0][11:0] phase_weight;
  logic [FILTER_TAPS-1:0][19:0] selected_value;

  function automatic logic [4:0] spacing_of(input symbol_t symbol);
    return grid_spacing(symbol.p2 ? {1'b0, symbol.dp_code} : symbol.dx_code);
  endfunction

  // Slots are one-hot, and every column offset keeps its own slot register, so that no adder sits in the tap select
  function automatic logic [SLOTS-1:0] rotate(input logic [SLOTS-1:0] slot);
    return {slot[SLOTS-2:0], slot[SLOTS-1]};
  endfunction

  function automatic logic [SLOTS-1:0] first_slot(input int offset);
    return SLOTS'(1) << ((offset + SLOTS) % SLOTS);
  endfunction

  // Plan the carriers in order, one symbol after another
  // A carrier is planned once the lag lets it go and its columns are read, the newest of them in the same cycle,
  // so that the read reaches the window just before the carrier's taps are registered.
  assign plan_last = plan_carrier + 15'd1 == plan_symbol.carriers;
  assign plan_column_end = plan_phase == spacing_of(plan_symbol) - 5'd1 || plan_last;
  assign plan_load = (!plan_active || (plan && plan_last)) && read_loaded && read_symbol.id == plan_id + 2'd1;

  output_lag_gate u_plan_lag_gate (
    .filter_id        (plan_id),
    .filter_carrier   (plan_carrier),
    .progress_id      (progress_id),
    .progress_carrier (progress_carrier),
    .progress_done    (progress_done),
    .lag_open         (plan_lag_open)
  );

  // Read the first R columns of a symbol one cycle apart, just ahead of its first plan
  // Column c < R is read once the lag lets carrier 0 go and at most R - c carriers of the previous symbol remain to be
  // planned, so that column R follows exactly R - c cycles later unless a bank write holds it. Reading them before
  // the lag opens would save R cycles of output lag but leave them in the window for as long as the FFT pauses.
  assign read_planned = plan_active && read_symbol.id == plan_id;
  assign read_count = read_planned ? ahead : fill_count;
  assign fill_lag_open = progress_id != read_symbol.id || progress_done
                      || 16'(progress_carrier) >= 16'(t2_pkg::OUTPUT_LAG);
  assign tail_short = !plan_active || read_planned
                   || 16'(plan_symbol.carriers) <= 16'(plan_carrier) + 16'(RIGHT) - 16'(read_count);

  always_comb begin
    if (!read_active) begin
      read_request = 1'b0;
    end else if (read_count < 3'(RIGHT)) begin
      read_request = fill_lag_open && tail_short;
    end else begin
      read_request = read_planned && read_count == 3'(RIGHT) && plan_lag_open;
    end
  end

  assign plan = plan_active && plan_lag_open
             && (!(read_active && read_planned) || ahead > 3'(RIGHT) || (ahead == 3'(RIGHT) && read_issue));

  always_ff @(posedge clk) begin
    if (plan_load) begin
      plan_symbol <= read_symbol;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      plan_active <= 1'b0;
      plan_id <= 2'd0;
      plan_carrier <= 15'd0;
      plan_phase <= 5'd0;
      ahead <= 3'd0;
      fill_count <= 3'd0;
      plan_history <= '0;
      first_history <= '0;
    end else begin
      if (plan) begin
        plan_carrier <= plan_carrier + 15'd1;
        plan_phase <= plan_column_end ? 5'd0 : plan_phase + 5'd1;
        if (plan_last) begin
          plan_active <= 1'b0;
        end
      end
      if (read_planned) begin
        ahead <= ahead + 3'(read_issue) - 3'(plan && plan_column_end && !plan_last);
      end else begin
        fill_count <= fill_count + 3'(read_issue);
      end
      if (plan_load) begin
        plan_active <= 1'b1;
        plan_id <= read_symbol.id;
        plan_carrier <= 15'd0;
        plan_phase <= 5'd0;
        ahead <= fill_count + 3'(read_issue);
        fill_count <= 3'd0;
      end
      plan_history <= {plan_history[PLAN_LEAD-2:0], plan};
      first_history <= {first_history[PLAN_LEAD-2:0], plan && plan_carrier == 15'd0};
    end
  end

  assign carrier_planned = plan;

  // Take each symbol one cycle ahead of its first planned carrier, as the previous symbol's last carrier leaves
  assign load = first_history[PLAN_LEAD-2];

  always_ff @(posedge clk) begin
    if (load) begin
      filter_symbol <= plan_symbol;
    end
  end

  // Write the interpolated columns in order
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (window_write && write_slot[slot]) begin
        window_data[slot] <= window_value;
        window_end[slot] <= window_last;
      end
    end
  end

  // Find how far right the window reaches, stopping at the symbol's last column
  always_comb begin
    for (int offset = 0; offset <= RIGHT; offset++) begin
      present[offset] = filled > COUNT_BITS'(offset);
      ends_here[offset] = present[offset] && |(window_end & offset_slot[LEFT + offset]);
    end
    ready = present[RIGHT];
    right_reach = 2'(RIGHT);
    for (int offset = RIGHT - 1; offset >= 0; offset--) begin
      if (ends_here[offset]) begin
        ready = 1'b1;
        right_reach = 2'(offset);
      end
    end
  end

  // Clamp the taps at both edges of the symbol
  always_comb begin
    for (int tap = 0; tap < FILTER_TAPS; tap++) begin
      tap_slot[tap] = offset_slot[tap];
      if (tap < LEFT && int'(left_reach) < LEFT - tap) begin
        tap_slot[tap] = offset_slot[LEFT - int'(left_reach)];
      end
      if (tap > LEFT && int'(right_reach) < tap - LEFT) begin
        tap_slot[tap] = offset_slot[LEFT + int'(right_reach)];
      end
    end
  end

  output_lag_gate u_lag_gate (
    .filter_id        (filter_symbol.id),
    .filter_carrier   (carrier),
    .progress_id      (progress_id),
    .progress_carrier (progress_carrier),
    .progress_done    (progress_done),
    .lag_open         (lag_open)
  );

  // Register the carrier planned six cycles before
  assign issue = plan_history[PLAN_LEAD-1];

  // Flag a plan that waits at the lag of the symbol being input with nothing in flight
  // No entry can leave the continual queue then until another carrier is accepted.
  assign output_blocked = plan_active && !plan_lag_open && plan_id == progress_id && !progress_done
                       && plan_history == '0;

  // Flag an output that has slipped behind the input
  // Symbol control holds the next carrier 0 while the flag is set, because only a pause of the input wins back the
  // cycles that delayed reads and a late symbol start have cost the plans. The flag follows the plan a cycle late,
  // which the limit allows for.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      output_behind <= 1'b0;
    end else begin
      output_behind <= plan_id != progress_id
                    || (plan_active && 16'(plan_symbol.carriers) > 16'(plan_carrier) + 16'(ON_TIME_LEFT));
    end
  end

  // Classify the carrier for est_kind, taking continual pilots from the head of their queue
  assign continual_match = continual_valid && continual_id == filter_symbol.id && continual_carrier == carrier;
  assign continual_taken = issue && continual_match;

  assign spacing = spacing_of(filter_symbol);
  assign last_carrier = carrier + 15'd1 == filter_symbol.carriers;
  assign column_end = phase == spacing - 5'd1 || last_carrier;

  always_comb begin
    if (filter_symbol.p2) begin
      kind = (phase == 5'd0) ? KIND_P2 : KIND_DATA;
    end else if (phase == 5'd0 && column_slot == filter_symbol.slot) begin
      kind = KIND_SCATTERED;
    end else if (continual_match) begin
      kind = KIND_CONTINUAL;
    end else begin
      kind = KIND_DATA;
    end
  end

  // Select the weights of the carrier's phase
  always_comb begin
    phase_weight = '0;
    for (int phase_index = 0; phase_index < t2_pkg::MAX_PHASES; phase_index++) begin
      if (phase == 5'(phase_index)) begin
        for (int tap = 0; tap < FILTER_TAPS; tap++) begin
          phase_weight[tap] = weights[(phase_index * FILTER_TAPS + tap) * 12 +: 12];
        end
      end
    end
  end

  always_comb begin
    for (int tap = 0; tap < FILTER_TAPS; tap++) begin
      selected_value[tap] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        selected_value[tap] = selected_value[tap] | (tap_slot[tap][slot] ? window_data[slot] : 20'd0);
      end
    end
  end

  // Register the aligned taps and the weights
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < FILTER_TAPS; tap++) begin
      tap_value[tap] <= selected_value[tap];
      tap_weight[tap] <= phase_weight[tap];
    end
    tap_last <= last_carrier;
    tap_kind <= kind;
    tap_carrier <= carrier;
  end

  // Step through the carriers and release the columns left behind
  always_comb begin
    freed = '0;
    if (issue && column_end) begin
      if (last_carrier) begin
        freed = COUNT_BITS'(left_reach) + 1'b1;
      end else if (int'(left_reach) == LEFT) begin
        freed = COUNT_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
      finished_id <= 2'd0;
      carrier <= 15'd0;
      phase <= 5'd0;
      column_slot <= 4'd0;
      left_reach <= 2'd0;
      write_slot <= first_slot(0);
      for (int tap = 0; tap < FILTER_TAPS; tap++) begin
        offset_slot[tap] <= first_slot(tap - LEFT);
      end
      filled <= '0;
      occupied <= '0;
    end else begin
      if (issue) begin
        carrier <= carrier + 15'd1;
        phase <= column_end ? 5'd0 : phase + 5'd1;
        if (column_end) begin
          column_slot <= (column_slot == slot_mask(filter_symbol.dy_code)) ? 4'd0 : column_slot + 4'd1;
          for (int tap = 0; tap < FILTER_TAPS; tap++) begin
            offset_slot[tap] <= rotate(offset_slot[tap]);
          end
          if (last_carrier) begin
            active <= 1'b0;
            finished_id <= filter_symbol.id;
            left_reach <= 2'd0;
          end else if (int'(left_reach) < LEFT) begin
            left_reach <= left_reach + 2'd1;
          end
        end
      end
      if (load) begin
        active <= 1'b1;
        carrier <= 15'd0;
        phase <= 5'd0;
        column_slot <= 4'd0;
      end
      if (window_write) begin
        write_slot <= rotate(write_slot);
      end
      filled <= filled + COUNT_BITS'(window_write) - COUNT_BITS'(issue && column_end);
      occupied <= occupied + COUNT_BITS'(read_issue) - freed;
    end
  end

  // Check that every planned carrier finds its symbol, its columns and an open lag
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!issue || (active && ready && lag_open))
        else $error("planned carrier not ready when registered");
      assert (!read_issue || read_request)
        else $error("column read without a plan");
      assert (!load || !issue || last_carrier)
        else $error("next symbol loaded before the last carrier");
      assert (occupied <= COUNT_BITS'(SLOTS))
        else $error("window overfilled");
      assert (!(issue && column_end) || filled != '0)
        else $error("window advanced past its last column");
      assert (!(issue && last_carrier) || ends_here[0])
        else $error("symbol ended away from its last column");
    end
  end

endmodule
