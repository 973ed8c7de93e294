// Status crossing

module status_crossing (
  input  logic            clk_dsp,
  input  logic            clk_ring,
  input  logic            dsp_reset_n,
  input  logic            crossing_reset_n,
  input  logic            ring_reset_n,
  input  t2_pkg::status_t dsp_status,
  output logic            status_taken,
  input  logic            lost_clear,
  output t2_pkg::status_t ring_status
);

  import t2_pkg::*;

  logic    landing;
  logic    busy;
  status_t held_status;

  // Send a new snapshot as soon as the last one is acknowledged
  handshake_crossing #(
    .WIDTH ($bits(status_t))
  ) u_handshake (
    .source_clk          (clk_dsp),
    .source_reset_n      (dsp_reset_n),
    .capture             (status_taken),
    .launch              (1'b1),
    .source_data         (dsp_status),
    .source_busy         (busy),
    .source_acknowledged (),
    .destination_clk     (clk_ring),
    .destination_reset_n (crossing_reset_n),
    .landing             (landing),
    .held_data           (held_status)
  );

  // Mark the cycles in which a snapshot is taken, which the launch makes every idle cycle
  assign status_taken = !busy;

  // STATUS register
  // CP_LOST gathers every snapshot that carried it, until a write of 1 clears it.
  always_ff @(posedge clk_ring or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_status <= '0;
    end else begin
      if (landing) begin
        ring_status <= held_status;
      end
      ring_status.continual_lost <= (ring_status.continual_lost && !lost_clear) || (landing && held_status.continual_lost);
    end
  end

endmodule
