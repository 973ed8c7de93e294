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

  logic        table_pending;
  logic        capture;
  logic        handshake_busy;
  logic        acknowledged;
  logic        landing;
  logic [72:0] held_word;

  assign table_busy = table_pending || handshake_busy;

  // Capture the word as TABLE_WRITE passes node 4
  assign capture = table_start && !table_busy;

  // Hold the write from its capture until the acknowledge returns
  // Only rst_ring_n clears it. A write sent during rst_dsp_n, or cut by it, is requested after the release, and
  // a ring reset that reaches the word's registers around the capture edge clears it before its request rises.
  always_ff @(posedge clk_ring or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      table_pending <= 1'b0;
    end else if (capture) begin
      table_pending <= 1'b1;
    end else if (acknowledged) begin
      table_pending <= 1'b0;
    end
  end

  handshake_crossing #(
    .WIDTH (73)
  ) u_handshake (
    .source_clk          (clk_ring),
    .source_reset_n      (crossing_reset_n),
    .capture             (capture),
    .launch              (table_pending),
    .source_data         ({ring_table_address, ring_table_data}),
    .source_busy         (handshake_busy),
    .source_acknowledged (acknowledged),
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
  logic check_clean;
  logic check_capture;
  logic check_busy;

  always_ff @(posedge clk_ring) begin
    check_clean <= capture ? ring_reset_n : check_clean && ring_reset_n;
    check_capture <= capture;
    check_busy <= handshake_busy;
    if (crossing_reset_n && handshake_busy && !check_busy) begin
      assert (check_clean && (ring_reset_n || !check_capture))
        else $error("table write request raised on a word that the ring reset reached");
    end
  end

endmodule
