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
  input  logic                            read_issue,
  output logic                            window_room,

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

  // Three columns beyond the filter's reach, so that a read delayed by a bank write still lands in time at Dx = 3
  // The counts carry one value beyond SLOTS, so that the overfill check still sees an overflow at F = 4.
  localparam int SLOTS = FILTER_TAPS + 3;
  localparam int COUNT_BITS = $clog2(SLOTS + 2);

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
  logic [7:0]              cp_phase;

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

  // Slots are one-hot, and every column offset keeps its own slot register, so that no adder sits in the tap select
  function automatic logic [SLOTS-1:0] rotate(input logic [SLOTS-1:0] slot);
    return {slot[SLOTS-2:0], slot[SLOTS-1]};
  endfunction

  function automatic logic [SLOTS-1:0] first_slot(input int offset);
    return SLOTS'(1) << ((offset + SLOTS) % SLOTS);
  endfunction

  // Take the next symbol from the read side
  assign load = !active && read_loaded && read_symbol.id == finished_id + 2'd1;

  always_ff @(posedge clk) begin
    if (load) begin
      filter_symbol <= read_symbol;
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

  assign issue = active && ready && lag_open;

  // Classify the carrier for est_kind
  assign spacing = grid_spacing(filter_symbol.p2 ? {1'b0, filter_symbol.dp_code} : filter_symbol.dx_code);
  assign last_carrier = carrier + 15'd1 == filter_symbol.carriers;
  assign column_end = phase == spacing - 5'd1 || last_carrier;

  always_comb begin
    if (filter_symbol.p2) begin
      kind = (phase == 5'd0) ? KIND_P2 : KIND_DATA;
    end else if (phase == 5'd0 && column_slot == filter_symbol.slot) begin
      kind = KIND_SCATTERED;
    end else if (filter_symbol.cp_spacing != 8'd0 && cp_phase == filter_symbol.cp_offset) begin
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
      cp_phase <= 8'd0;
      left_reach <= 2'd0;
      write_slot <= first_slot(0);
      for (int tap = 0; tap < FILTER_TAPS; tap++) begin
        offset_slot[tap] <= first_slot(tap - LEFT);
      end
      filled <= '0;
      occupied <= '0;
    end else begin
      if (load) begin
        active <= 1'b1;
        carrier <= 15'd0;
        phase <= 5'd0;
        column_slot <= 4'd0;
        cp_phase <= 8'd0;
      end else if (issue) begin
        carrier <= carrier + 15'd1;
        phase <= column_end ? 5'd0 : phase + 5'd1;
        cp_phase <= (cp_phase == filter_symbol.cp_spacing - 8'd1) ? 8'd0 : cp_phase + 8'd1;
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
      if (window_write) begin
        write_slot <= rotate(write_slot);
      end
      filled <= filled + COUNT_BITS'(window_write) - COUNT_BITS'(issue && column_end);
      occupied <= occupied + COUNT_BITS'(read_issue) - freed;
    end
  end

  assign window_room = occupied < COUNT_BITS'(SLOTS);

  // Check that a filter waiting for a column issues as soon as the column lands
  logic column_wait;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      column_wait <= 1'b0;
    end else begin
      column_wait <= active && lag_open && !ready;
    end
  end

  // Check the window bookkeeping
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(column_wait && ready) || issue)
        else $error("filter held back after its column landed");
      assert (occupied <= COUNT_BITS'(SLOTS))
        else $error("window overfilled");
      assert (!(issue && column_end) || filled != '0)
        else $error("window advanced past its last column");
      assert (!(issue && last_carrier) || ends_here[0])
        else $error("symbol ended away from its last column");
    end
  end

endmodule
