// Frequency-filter weight store

module weight_store #(
  parameter int FILTER_TAPS = 6
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        reload_start,
  input  logic [3:0]  reload_set,
  output logic        reload_busy,
  output logic [3:0]  loaded_set,
  output logic        loaded_valid,
  input  logic        table_write_valid,
  input  logic [8:0]  table_write_address,
  input  logic [63:0] table_write_data,
  output logic [24*FILTER_TAPS*12-1:0] weights,
  output logic        table_enable,
  output logic        table_write,
  output logic [8:0]  table_address,
  output logic [63:0] table_sram_write_data,
  output logic [63:0] table_write_mask,
  input  logic [63:0] table_read_data
);

  localparam int PHASES = t2_pkg::MAX_PHASES;
  localparam int STRIDE = t2_pkg::TABLE_STRIDE;
  localparam int FIELDS = 5;
  localparam int SET_WEIGHTS = PHASES * STRIDE;
  localparam int WORDS = (SET_WEIGHTS + FIELDS - 1) / FIELDS;

  logic        write_hits_set;
  logic        restart;
  logic        issue;
  logic        finish;
  logic [4:0]  read_count;
  logic [4:0]  word_count;

  logic        returned_valid;
  logic [4:0]  returned_word;
  logic        read_valid;
  logic [4:0]  read_index;
  logic [59:0] read_word;

  // Count the words of a set, ceil(6 D / 5)
  always_comb begin
    case (loaded_set[1:0])
      2'd0:    word_count = 5'd4;
      2'd1:    word_count = 5'd8;
      2'd2:    word_count = 5'd15;
      default: word_count = 5'd29;
    endcase
  end

  // Check table writes against the set held or being loaded
  assign write_hits_set = table_write_valid && table_write_address[8:5] == loaded_set;
  assign restart = reload_busy && write_hits_set;

  // Issue a read only when no table write takes the port
  assign issue = reload_busy && read_count != word_count && !table_write_valid;
  assign finish = reload_busy && read_valid && read_index == word_count - 5'd1 && !restart;

  // Track the reload and the loaded set
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reload_busy <= 1'b0;
      loaded_set <= 4'd0;
      loaded_valid <= 1'b0;
      read_count <= 5'd0;
    end else begin
      if (reload_start) begin
        reload_busy <= 1'b1;
        loaded_set <= reload_set;
        loaded_valid <= 1'b0;
        read_count <= 5'd0;
      end else if (restart) begin
        read_count <= 5'd0;
      end else if (finish) begin
        reload_busy <= 1'b0;
        loaded_valid <= 1'b1;
      end else begin
        if (write_hits_set) begin
          loaded_valid <= 1'b0;
        end
        if (issue) begin
          read_count <= read_count + 5'd1;
        end
      end
    end
  end

  // Drive the table port from registers, a ring write ahead of a reload read
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      table_enable <= 1'b0;
      table_write <= 1'b0;
    end else begin
      table_enable <= table_write_valid || issue;
      table_write <= table_write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (table_write_valid) begin
      table_address <= table_write_address;
      table_sram_write_data <= table_write_data;
    end else if (issue) begin
      table_address <= {loaded_set, read_count};
    end
  end

  assign table_write_mask = '1;

  // Follow each read through the macro and drop it on a restart
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      returned_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      returned_valid <= table_enable && !table_write && !restart;
      read_valid <= returned_valid && !restart;
    end
  end

  always_ff @(posedge clk) begin
    returned_word <= table_address[4:0];
    read_index <= returned_word;
  end

  // Register the word at the table before it crosses to the weights
  always_ff @(posedge clk) begin
    if (returned_valid) begin
      read_word <= table_read_data[59:0];
    end
  end

  // Load each word into its weights through its own clock gate
  for (genvar word = 0; word < WORDS; word++) begin : g_word
    logic word_enable;
    logic word_clock;

    assign word_enable = read_valid && read_index == 5'(word);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (test_enable),
      .gated_clk   (word_clock)
    );

    for (genvar field = 0; field < FIELDS; field++) begin : g_field
      localparam int ELEMENT = FIELDS * word + field;
      localparam int PHASE = ELEMENT / STRIDE;
      localparam int TAP = ELEMENT % STRIDE;

      // Skip table fields beyond the filter length
      if (ELEMENT < SET_WEIGHTS && TAP < FILTER_TAPS) begin : g_weight
        logic [11:0] weight;

        always_ff @(posedge word_clock) begin
          weight <= read_word[12 * field +: 12];
        end

        assign weights[(PHASE * FILTER_TAPS + TAP) * 12 +: 12] = weight;
      end
    end
  end

endmodule
