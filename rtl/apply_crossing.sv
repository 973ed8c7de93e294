// Configuration apply crossing

module apply_crossing #(
  parameter t2_pkg::config_t RESET_CONFIG = '0
) (
  input  logic            clk_ring,
  input  logic            clk_dsp,
  input  logic            ring_reset_n,
  input  logic            crossing_reset_n,
  input  logic            dsp_reset_n,
  input  logic            apply_start,
  input  t2_pkg::config_t ring_config,
  output logic            apply_busy,
  output t2_pkg::config_t dsp_config,
  output logic            config_ready
);

  import t2_pkg::*;

  logic [3:0] apply_delay;
  logic       apply_pending;
  logic       apply_armed;
  logic       capture;
  logic       handshake_busy;
  logic       landing;
  config_t    held_config;

  assign apply_busy = apply_pending || (|apply_delay) || handshake_busy;

  // Delay the apply until earlier frames have passed nodes 1 to 5
  // APPLY sits in node 0, so a register write sent just before it lands up to four cycles later.
  // The pending flag resets to 1 because every rst_dsp_n release is followed by one apply. It clears once the
  // request is seen, and rst_ring_n leaves it set.
  always_ff @(posedge clk_ring or negedge crossing_reset_n) begin
    if (!crossing_reset_n) begin
      apply_delay <= '0;
      apply_pending <= 1'b1;
    end else begin
      apply_delay <= {apply_delay[2:0], apply_start && !apply_busy};
      if (apply_delay[3]) begin
        apply_pending <= 1'b1;
      end else if (handshake_busy) begin
        apply_pending <= 1'b0;
      end
    end
  end

  // Capture the configuration at one edge and raise the request at the next
  // rst_ring_n clears the armed flag, so a ring reset that reaches the ring's registers around the capture edge
  // stops the request, and the apply is captured again after the release.
  assign capture = apply_pending && !handshake_busy && !apply_armed;

  always_ff @(posedge clk_ring or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      apply_armed <= 1'b0;
    end else begin
      apply_armed <= capture;
    end
  end

  handshake_crossing #(
    .WIDTH ($bits(config_t))
  ) u_handshake (
    .source_clk          (clk_ring),
    .source_reset_n      (crossing_reset_n),
    .capture             (capture),
    .launch              (apply_armed),
    .source_data         (ring_config),
    .source_busy         (handshake_busy),
    .source_acknowledged (),
    .destination_clk     (clk_dsp),
    .destination_reset_n (dsp_reset_n),
    .landing             (landing),
    .held_data           (held_config)
  );

  // Applied configuration
  always_ff @(posedge clk_dsp or negedge dsp_reset_n) begin
    if (!dsp_reset_n) begin
      dsp_config <= RESET_CONFIG;
      config_ready <= 1'b0;
    end else if (landing) begin
      dsp_config <= held_config;
      config_ready <= 1'b1;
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
        else $error("apply request raised on a configuration that the ring reset reached");
    end
  end

endmodule
