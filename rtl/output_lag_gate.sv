// Output lag gate

module output_lag_gate (
  input  logic [1:0]  filter_id,
  input  logic [14:0] filter_carrier,
  input  logic [1:0]  progress_id,
  input  logic [14:0] progress_carrier,
  input  logic        progress_done,
  output logic        lag_open
);

  logic [1:0] input_lead;

  // Open once carrier k + L of the same symbol is in, or the symbol's input is complete
  assign input_lead = progress_id - filter_id;
  assign lag_open = input_lead != 2'd0
                 || progress_done
                 || 16'(progress_carrier) >= 16'(filter_carrier) + 16'(t2_pkg::OUTPUT_LAG);

endmodule
