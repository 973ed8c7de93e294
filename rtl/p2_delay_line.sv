// P2 estimate delay line

module p2_delay_line #(
  parameter int DEPTH = 40
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        push,
  input  logic [19:0] push_value,
  input  logic        reserve,
  output logic        available,
  input  logic        pop,
  output logic [19:0] head
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][19:0] storage;
  logic                   shift_clock;
  logic [COUNT_BITS-1:0]  count;
  logic [COUNT_BITS-1:0]  unreserved;

  // Shift the line only on a push, through one clock gate for all entries
  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (test_enable),
    .gated_clk   (shift_clock)
  );

  always_ff @(posedge shift_clock) begin
    storage <= {storage[DEPTH-2:0], push_value};
  end

  // Read the oldest entry
  assign head = storage[count - 1'b1];
  assign available = unreserved != '0;

  // Count entries twice: a read reserves one at its address edge and takes it three edges later
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      count <= '0;
      unreserved <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      unreserved <= unreserved + COUNT_BITS'(push) - COUNT_BITS'(reserve);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!push || count < COUNT_BITS'(DEPTH) || pop)
        else $error("P2 delay line overflow");
      assert (!reserve || available)
        else $error("P2 delay line read while empty");
    end
  end

endmodule
