// Pilot bank controller

module bank_controller
  import estimate_pkg::*;
#(
  parameter int FILTER_TAPS = 4
) (
  input  logic             clk,
  input  logic             reset_n,

  input  symbol_t          input_symbol,
  input  logic             symbol_start,
  input  logic             pilot_valid,
  input  logic [1:0]       pilot_kind,
  input  logic [14:0]      pilot_index,
  input  logic [9:0]       pilot_re,
  input  logic [9:0]       pilot_im,
  output logic [1:0]       written_id,
  output logic [14:0]      written_carrier,
  output logic             written_done,
  output logic             delay_push,

  output logic [3:0]       write_banks,
  output logic             copy_valid,
  output logic [10:0]      copy_words,
  input  logic             read_issue,
  input  logic [3:0]       read_banks,
  input  logic [9:0]       read_address,
  input  column_t          read_column,

  output logic [3:0]       bank_enable,
  output logic [3:0]       bank_write,
  output logic [3:0][9:0]  bank_address,
  output logic [3:0][63:0] bank_write_data,
  output logic [3:0][63:0] bank_write_mask,
  input  logic [3:0][63:0] bank_read_data,

  input  logic [19:0]      delay_head,
  output logic             delay_pop,

  output logic             column_busy,
  output column_t          returned_column,
  output logic [3:0]       tap_match,
  output logic [3:0][19:0] returned_lanes,
  output column_t          center_column
);

  localparam logic [1:0] KIND_SCATTERED = 2'd1;
  localparam logic [1:0] KIND_P2 = 2'd3;

  // Head copies hold word 0 of slots 0 to R - 1, whose lane 1 only a third head column can use
  localparam int LEFT = (FILTER_TAPS >= 5) ? 2 : 1;
  localparam int HEAD_WORDS = FILTER_TAPS - 1 - LEFT;
  localparam int HEAD_LANES = (HEAD_WORDS > 2) ? 2 : 1;

  logic [4:0]  grid_phase;
  logic [3:0]  write_slot;
  logic [1:0]  write_lane;
  logic [9:0]  write_word;
  logic [10:0] slot_base;

  logic [3:0]  mask;
  logic [3:0]  half_mask;
  logic [3:0]  base_mask;
  logic        data_write;
  logic        p2_write;
  logic        write_valid;
  logic [3:0]  write_group;
  logic [1:0]  write_bank;
  logic [9:0]  write_address;
  logic [3:0]  write_tag;

  logic [3:0]  write_hit;
  logic [3:0]  read_hit;
  logic [3:0]  held_tag;
  logic [19:0] held_pilot;
  logic [2:0]  held_lanes;
  logic [3:0]  write_head_slot;
  logic [4*HEAD_WORDS-1:0] head_write;

  logic [19:0] head_lane [4][HEAD_WORDS][HEAD_LANES];
  logic [3:0]  head_tag [4][HEAD_WORDS];
  logic [63:0] head_word [4];
  logic [63:0] returned_word [4];

  logic             sampled_valid;
  logic             returned_valid;
  logic             center_valid;
  column_t          column_sampled;
  column_t          column_returned;
  column_t          center_fields;
  logic [63:0]      bank_output [4];
  logic [2:0]       lane_select;

  // Classify the pilot for the history
  assign mask = slot_mask(input_symbol.dy_code);
  assign half_mask = mask ^ (mask >> 1);
  assign base_mask = input_symbol.two_bank ? (mask >> 1) : mask;
  assign data_write = pilot_valid && input_symbol.estimating && !input_symbol.p2 && pilot_kind == KIND_SCATTERED;
  assign p2_write = pilot_valid && input_symbol.p2 && pilot_kind == KIND_P2 && grid_phase == 5'd0;
  assign write_valid = data_write || p2_write;
  assign delay_push = pilot_valid && input_symbol.p2 && pilot_kind == KIND_P2;

  // Place it in the current group, or in group 0 during P2
  assign write_group = input_symbol.group + 4'd1;

  always_comb begin
    if (input_symbol.p2) begin
      write_bank = input_symbol.two_bank ? {1'b0, |(write_slot & half_mask)} : 2'd0;
      write_address = 10'(slot_base) + write_word;
      write_tag = 4'd0;
    end else begin
      write_bank = input_symbol.two_bank ? {write_group[0], |(input_symbol.slot & half_mask)} : write_group[1:0];
      write_address = 10'(input_symbol.write_base) + write_word;
      write_tag = write_group;
    end
  end

  assign write_banks = write_valid ? (4'b0001 << write_bank) : 4'b0000;

  // Find the slot's place in its bank, as the address's multiple of the symbol's words
  assign write_head_slot = (input_symbol.p2 ? write_slot : input_symbol.slot) & base_mask;

  // Step through the columns, one slot after another for P2
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      grid_phase <= 5'd0;
      write_slot <= 4'd0;
      write_lane <= 2'd0;
      write_word <= 10'd0;
      slot_base <= 11'd0;
    end else if (symbol_start) begin
      grid_phase <= 5'd0;
      write_slot <= 4'd0;
      write_lane <= 2'd0;
      write_word <= 10'd0;
      slot_base <= 11'd0;
    end else begin
      if (pilot_valid) begin
        grid_phase <= (grid_phase == grid_spacing(input_symbol.dx_code) - 5'd1) ? 5'd0 : grid_phase + 5'd1;
      end
      if (write_valid) begin
        if (input_symbol.p2) begin
          write_slot <= (write_slot == mask) ? 4'd0 : write_slot + 4'd1;
          slot_base <= ((write_slot & base_mask) == base_mask) ? 11'd0 : slot_base + input_symbol.symbol_words;
        end
        if (!input_symbol.p2 || write_slot == mask) begin
          write_lane <= (write_lane == 2'd2) ? 2'd0 : write_lane + 2'd1;
          write_word <= (write_lane == 2'd2) ? write_word + 10'd1 : write_word;
        end
      end
    end
  end

  // Report how far the history has been written
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      written_id <= 2'd0;
      written_carrier <= 15'd0;
      written_done <= 1'b1;
    end else if (pilot_valid && input_symbol.estimating) begin
      written_id <= input_symbol.id;
      written_carrier <= pilot_index;
      written_done <= pilot_index + 15'd1 == input_symbol.carriers;
    end
  end

  // Give each bank its own address register, a write ahead of a read
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      write_hit[bank] = write_valid && write_bank == 2'(bank);
      read_hit[bank] = read_issue && read_banks[bank];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bank_enable <= 4'b0000;
      bank_write <= 4'b0000;
    end else begin
      bank_enable <= write_hit | read_hit;
      bank_write <= write_hit;
    end
  end

  // Load an address only with an access, so that a head column leaves the address registers alone
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (write_hit[bank] || read_hit[bank]) begin
        bank_address[bank] <= write_hit[bank] ? write_address : read_address;
      end
    end
  end

  // Share one write word between the banks, the mask picks the lane and the tag
  always_ff @(posedge clk) begin
    if (write_valid) begin
      held_tag <= write_tag;
      held_pilot <= {pilot_im, pilot_re};
      held_lanes <= 3'b001 << write_lane;
    end
  end

  // Trust the head copies while every write since the last P2 has used its W
  // A head word lies at address k W, so a data symbol that changes W without a P2 would find the copies holding
  // other addresses. Its head columns and those of the symbols after it are then read from the banks.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      copy_valid <= 1'b0;
      copy_words <= 11'd0;
    end else if (p2_write) begin
      copy_valid <= 1'b1;
      copy_words <= input_symbol.symbol_words;
    end else if (data_write && input_symbol.symbol_words != copy_words) begin
      copy_valid <= 1'b0;
    end
  end

  // Write the head copies with the SRAM, from the same held word
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head_write <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int slot = 0; slot < HEAD_WORDS; slot++) begin
          head_write[HEAD_WORDS * bank + slot] <= write_hit[bank] && write_word == 10'd0 && write_head_slot == 4'(slot);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int slot = 0; slot < HEAD_WORDS; slot++) begin
        if (head_write[HEAD_WORDS * bank + slot]) begin
          head_tag[bank][slot] <= held_tag;
          for (int lane = 0; lane < HEAD_LANES; lane++) begin
            if (held_lanes[lane]) begin
              head_lane[bank][slot][lane] <= held_pilot;
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_write_data[bank] = {held_tag, held_pilot, held_pilot, held_pilot};
      bank_write_mask[bank] = {4'hf, {20{held_lanes[2]}}, {20{held_lanes[1]}}, {20{held_lanes[0]}}};
    end
  end

  // Follow the read through the macros, the data registers following the valid bits
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sampled_valid <= 1'b0;
      returned_valid <= 1'b0;
      center_valid <= 1'b0;
    end else begin
      sampled_valid <= read_column.valid;
      returned_valid <= sampled_valid;
      center_valid <= returned_valid;
    end
  end

  always_ff @(posedge clk) begin
    column_sampled <= read_column;
    column_returned <= column_sampled;
    center_fields <= column_returned;
    lane_select <= 3'b001 << column_sampled.lane;
  end

  assign column_busy = sampled_valid || returned_valid || center_valid;

  always_comb begin
    center_column = center_fields;
    center_column.valid = center_valid;
  end

  // Register each bank output right at the macro
  // The macro holds its output between reads, so the register needs no enable.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_output[bank] <= bank_read_data[bank];
    end
  end

  // Take a head column's words from the head copies, in place of the bank outputs
  // The copy is read here at edge 2, so a head column's taps include every write that the SRAM has made by then.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      head_word[bank] = '0;
      for (int slot = 0; slot < HEAD_WORDS; slot++) begin
        if (column_returned.head_slot == 2'(slot)) begin
          head_word[bank][63:60] = head_tag[bank][slot];
          for (int lane = 0; lane < HEAD_LANES; lane++) begin
            head_word[bank][20 * lane +: 20] = head_lane[bank][slot][lane];
          end
        end
      end
      returned_word[bank] = column_returned.head ? head_word[bank] : bank_output[bank];
    end
  end

  // Check each tap's tag against its group
  always_comb begin
    returned_column = column_returned;
    returned_column.valid = returned_valid;
  end

  for (genvar tap = 0; tap < 4; tap++) begin : g_tag
    if (tap == 0) begin : g_newest
      always_comb begin
        tap_match[tap] = column_returned.p2 || returned_word[tap_bank(column_returned, tap)][63:60] == column_returned.group;
      end
    end else begin : g_older
      always_comb begin
        tap_match[tap] = !column_returned.p2 && column_returned.taps[tap]
                      && returned_word[tap_bank(column_returned, tap)][63:60] == column_returned.group - 4'(tap);
      end
    end
  end

  // Select the column's lane of each word, with the P2 estimate in bank 0
  // The select is a one-hot copy of the lane loaded at edge 2, and the multiplexer sits at the bank side of the
  // bus, so only 20 bits of each bank travel to the center input register in the interpolator.
  assign delay_pop = returned_valid && column_returned.p2;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      returned_lanes[bank] = ({20{lane_select[0]}} & returned_word[bank][19:0])
                           | ({20{lane_select[1]}} & returned_word[bank][39:20])
                           | ({20{lane_select[2]}} & returned_word[bank][59:40]);
    end
    if (column_returned.p2) begin
      returned_lanes[0] = delay_head;
    end
  end

  // Check the arbitration
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!read_issue || (read_banks & write_banks) == 4'b0000)
        else $error("read issued into a bank that is being written");
    end
  end

  // Check that no write changes a head word between a head column's edge 0 and its read at edge 2
  function automatic logic head_uses(input column_t column, input logic valid, input int bank, input int slot);
    logic       uses;
    logic [3:1] taps;
    taps = column.taps;
    uses = valid && column.head && column.head_slot == 2'(slot) && tap_bank(column, 0) == 2'(bank);
    for (int tap = 1; tap < 4; tap++) begin
      uses |= valid && column.head && column.head_slot == 2'(slot) && taps[tap] && tap_bank(column, tap) == 2'(bank);
    end
    return uses;
  endfunction

  always_ff @(posedge clk) begin
    if (reset_n) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int slot = 0; slot < HEAD_WORDS; slot++) begin
          if (head_write[HEAD_WORDS * bank + slot] && head_uses(read_column, read_column.valid, bank, slot)) begin
            assert (held_tag == head_tag[bank][slot] && !held_lanes[read_column.lane])
              else $error("head word of bank %0d slot %0d written while a head column reads it", bank, slot);
          end
          if (head_write[HEAD_WORDS * bank + slot] && head_uses(column_sampled, sampled_valid, bank, slot)) begin
            assert (held_tag == head_tag[bank][slot] && !held_lanes[column_sampled.lane])
              else $error("head word of bank %0d slot %0d written while a head column reads it", bank, slot);
          end
        end
      end
    end
  end

endmodule
