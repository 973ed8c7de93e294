// Continual-pilot queue

module continual_queue #(
  parameter int DEPTH = 16
) (
  input  logic                       clk,
  input  logic                       reset_n,

  input  logic                       push,
  input  logic [1:0]                 push_id,
  input  logic [14:0]                push_carrier,
  output logic [$clog2(DEPTH+1)-1:0] level,
  output logic                       lost,

  output logic                       continual_head_valid,
  output logic [1:0]                 continual_head_id,
  output logic [14:0]                continual_head_carrier,
  input  logic                       continual_pop
);

  localparam int LEVEL_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][1:0]  entry_id;
  logic [DEPTH-1:0][14:0] entry_carrier;
  logic [LEVEL_BITS-1:0]  write_slot;

  // Keep the oldest entry in slot 0, so that the head comes straight from flops
  // A pop moves every entry down one slot, and a push in the same cycle lands one slot lower.
  assign write_slot = level - LEVEL_BITS'(continual_pop);

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (push && write_slot == LEVEL_BITS'(slot)) begin
        entry_id[slot] <= push_id;
        entry_carrier[slot] <= push_carrier;
      end else if (continual_pop && slot < DEPTH - 1) begin
        entry_id[slot] <= entry_id[slot + 1];
        entry_carrier[slot] <= entry_carrier[slot + 1];
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      level <= '0;
    end else begin
      level <= level + LEVEL_BITS'(push && !lost) - LEVEL_BITS'(continual_pop);
    end
  end

  // Drop a push that finds every slot taken and none leaving
  assign lost = push && !continual_pop && level == LEVEL_BITS'(DEPTH);

  assign continual_head_valid = level != '0;
  assign continual_head_id = entry_id[0];
  assign continual_head_carrier = entry_carrier[0];

  // Check the fill
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (level <= LEVEL_BITS'(DEPTH))
        else $error("continual queue level beyond its depth");
      assert (!(continual_pop && level == '0))
        else $error("continual queue popped while empty");
    end
  end

endmodule
