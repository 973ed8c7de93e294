// Column read sequencer

module read_sequencer
  import estimate_pkg::*;
#(
  parameter int FILTER_TAPS = 4
) (
  input  logic        clk,
  input  logic        reset_n,

  input  symbol_t     input_symbol,
  input  logic        input_pending,
  output logic        read_take,
  output symbol_t     read_symbol,
  output logic        read_loaded,
  output logic        read_active,

  input  logic [1:0]  written_id,
  input  logic [14:0] written_carrier,
  input  logic        written_done,
  input  logic [3:0]  write_banks,
  input  logic        copy_valid,
  input  logic [10:0] copy_words,
  input  logic        read_request,
  input  logic        delay_available,
  input  logic        pipeline_busy,

  output logic        read_issue,
  output logic [3:0]  read_banks,
  output logic [9:0]  read_address,
  output column_t     read_column
);

  localparam int LEFT = (FILTER_TAPS >= 5) ? 2 : 1;
  localparam int RIGHT = FILTER_TAPS - 1 - LEFT;

  logic        active;
  logic        issued_valid;
  logic [1:0]  head_count;
  logic        leading;
  logic        head;
  logic [3:0]  column_slot;
  logic [1:0]  column_lane;
  logic [9:0]  column_word;
  logic [10:0] slot_base;
  logic [14:0] column_carrier;
  logic        first_pending;

  logic [3:0]  mask;
  logic [3:0]  half_mask;
  logic [3:0]  base_mask;
  logic [2:0]  shift;
  logic [4:0]  spacing;
  logic [3:0]  distance;
  logic        in_group;
  logic [2:0]  group_depth;
  logic [2:0]  tap_count;
  logic        carried;
  logic        last;
  logic [1:0]  written_lead;
  logic        written;
  logic [3:0]  taps;
  column_t     column;
  column_t     issued_fields;

  // Take the next symbol once the previous one has left the interpolator
  // The statistics take the parity and the shifts from this register at the symbol end, and the gap keeps
  // one symbol's end apart from the next symbol's first column.
  assign read_take = !active && input_pending && !pipeline_busy && !issued_valid;
  assign read_active = active;

  always_ff @(posedge clk) begin
    if (read_take) begin
      read_symbol <= input_symbol;
    end
  end

  // Describe the column at the counters
  assign mask = slot_mask(read_symbol.dy_code);
  assign half_mask = mask ^ (mask >> 1);
  assign base_mask = read_symbol.two_bank ? (mask >> 1) : mask;
  assign shift = slot_shift(read_symbol.dy_code);
  assign spacing = grid_spacing(read_symbol.p2 ? {1'b0, read_symbol.dp_code} : read_symbol.dx_code);
  assign distance = (read_symbol.slot - column_slot) & mask;
  assign in_group = distance <= read_symbol.group_offset;
  assign group_depth = 3'(read_symbol.group_floor) + 3'(in_group);
  assign tap_count = read_symbol.cubic ? 3'd4 : 3'd2;
  assign carried = !read_symbol.p2 && distance == 4'd0;
  assign leading = !read_symbol.p2 && head_count < 2'(RIGHT);
  assign head = leading && copy_valid && read_symbol.symbol_words == copy_words;
  assign last = 16'(column_carrier) + 16'(spacing) >= 16'(read_symbol.carriers);

  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      taps[tap] = read_symbol.p2 ? (tap == 0) : (3'(tap) < tap_count && group_depth >= 3'(tap));
    end
  end

  always_comb begin
    column.valid = 1'b1;
    column.p2 = read_symbol.p2;
    column.head = head;
    column.head_slot = 2'(column_slot & base_mask);
    column.last = last;
    column.carried = carried;
    column.first = carried && first_pending;
    column.two_bank = read_symbol.two_bank;
    column.half = !read_symbol.p2 && |(column_slot & half_mask);
    column.group = read_symbol.p2 ? 4'd0 : read_symbol.group + 4'(in_group);
    column.lane = read_symbol.p2 ? 2'd0 : column_lane;
    column.fraction = read_symbol.p2 ? 4'd0 : 4'(distance << (3'd4 - shift));
    column.cubic = read_symbol.cubic;
    column.taps = taps[3:1];
  end

  // Enable no bank for a head column, which takes its taps from the head copies
  always_comb begin
    read_banks = 4'b0000;
    if (!read_symbol.p2 && !head) begin
      for (int tap = 0; tap < 4; tap++) begin
        if (taps[tap]) begin
          read_banks[tap_bank(column, tap)] = 1'b1;
        end
      end
    end
  end

  assign read_address = 10'(slot_base) + column_word;

  // Wait for the current pilot of a carried column to be written
  assign written_lead = written_id - read_symbol.id;
  assign written = (written_lead == 2'd1 || written_lead == 2'd2)
                || (written_lead == 2'd0 && (written_done || written_carrier >= column_carrier));

  // Issue when the filter asks for the column and no write takes one of the banks
  always_comb begin
    if (!active || !read_request) begin
      read_issue = 1'b0;
    end else if (read_symbol.p2) begin
      read_issue = delay_available;
    end else begin
      read_issue = (!carried || written) && (read_banks & write_banks) == 4'b0000;
    end
  end

  // Step through the columns
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
      read_loaded <= 1'b0;
      column_slot <= 4'd0;
      column_lane <= 2'd0;
      column_word <= 10'd0;
      slot_base <= 11'd0;
      column_carrier <= 15'd0;
      first_pending <= 1'b0;
      head_count <= 2'd0;
    end else if (read_take) begin
      active <= 1'b1;
      read_loaded <= 1'b1;
      column_slot <= 4'd0;
      column_lane <= 2'd0;
      column_word <= 10'd0;
      slot_base <= 11'd0;
      column_carrier <= 15'd0;
      first_pending <= 1'b1;
      head_count <= 2'd0;
    end else if (read_issue) begin
      column_slot <= (column_slot == mask) ? 4'd0 : column_slot + 4'd1;
      slot_base <= ((column_slot & base_mask) == base_mask) ? 11'd0 : slot_base + read_symbol.symbol_words;
      if (column_slot == mask) begin
        column_lane <= (column_lane == 2'd2) ? 2'd0 : column_lane + 2'd1;
        column_word <= (column_lane == 2'd2) ? column_word + 10'd1 : column_word;
      end
      column_carrier <= column_carrier + 15'(spacing);
      if (leading) begin
        head_count <= head_count + 2'd1;
      end
      if (carried) begin
        first_pending <= 1'b0;
      end
      if (last) begin
        active <= 1'b0;
      end
    end
  end

  // Register the column at the read address
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      issued_valid <= 1'b0;
    end else begin
      issued_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      issued_fields <= column;
    end
  end

  always_comb begin
    read_column = issued_fields;
    read_column.valid = issued_valid;
  end

endmodule
