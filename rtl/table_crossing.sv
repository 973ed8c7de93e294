// Weight table write crossing

module table_crossing (
  input  logic        clk_ring,
  input  logic        clk_dsp,
  input  logic        ring_reset_n,
  input  logic        crossing_reset_n,
  input  logic        dsp_reset_n,
  input  logic        table_start,
  input  logic [8:0]  ring_table_address,
  input  logic [63:0] ring_table_data,
  output logic        table_busy,
  output logic        table_write_valid,
  output logic [8:0]  table_write_address,
  output logic [63:0] table_write_data
);

  logic        landing;
  logic [72:0] held_word;

  handshake_crossing #(
    .WIDTH (73)
  ) u_handshake (
    .source_clk          (clk_ring),
    .source_reset_n      (crossing_reset_n),
    .launch              (table_start),
    .source_data         ({ring_table_address, ring_table_data}),
    .source_busy         (table_busy),
    .destination_clk     (clk_dsp),
    .destination_reset_n (dsp_reset_n),
    .landing             (landing),
    .held_data           (held_word)
  );

  // Register the word and pulse the write once
  always_ff @(posedge clk_dsp or negedge dsp_reset_n) begin
    if (!dsp_reset_n) begin
      table_write_valid <= 1'b0;
      table_write_address <= '0;
      table_write_data <= '0;
    end else begin
      table_write_valid <= landing;
      if (landing) begin
        table_write_address <= held_word[72:64];
        table_write_data <= held_word[63:0];
      end
    end
  end

  // Check that the ring reset stays released from the capture to the edge after it
  logic capture;
  logic check_clean;
  logic check_capture;
  logic check_busy;

  assign capture = table_start && !table_busy;

  always_ff @(posedge clk_ring) begin
    check_clean <= capture ? ring_reset_n : check_clean && ring_reset_n;
    check_capture <= capture;
    check_busy <= table_busy;
    if (crossing_reset_n && table_busy && !check_busy) begin
      assert (check_clean && (ring_reset_n || !check_capture))
        else $error("table write request raised on a word that the ring reset reached");
    end
  end

endmodule
