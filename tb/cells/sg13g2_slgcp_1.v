// Simulation model of sg13g2_slgcp_1, written from the statetable and GCLK function of the IHP SG13G2 Liberty

module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable_latch;

  // Pass GATE or SCE while CLK is low, hold while it is high
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
