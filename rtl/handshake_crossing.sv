// Four-phase handshake crossing

module handshake_crossing #(
  parameter int WIDTH = 1
) (
  input  logic             source_clk,
  input  logic             source_reset_n,
  input  logic             capture,
  input  logic             launch,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_busy,
  output logic             source_acknowledged,
  input  logic             destination_clk,
  input  logic             destination_reset_n,
  output logic             landing,
  output logic [WIDTH-1:0] held_data
);

  logic start;
  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;

  // Source side
  assign source_busy = request || acknowledge_sync;
  assign source_acknowledged = acknowledge_sync;
  assign start = launch && !source_busy;

  always_ff @(posedge source_clk or negedge source_reset_n) begin
    if (!source_reset_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // Load the held data when the sender captures it
  // It has no reset, so a reset of either domain never changes a word that is in flight.
  always_ff @(posedge source_clk) begin
    if (capture) begin
      held_data <= source_data;
    end
  end

  synchronizer #(
    .RESET_VALUE (0)
  ) u_acknowledge_sync (
    .clk      (source_clk),
    .reset_n  (source_reset_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // Destination side
  synchronizer #(
    .RESET_VALUE (0)
  ) u_request_sync (
    .clk      (destination_clk),
    .reset_n  (destination_reset_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  always_ff @(posedge destination_clk or negedge destination_reset_n) begin
    if (!destination_reset_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  assign landing = request_sync && !acknowledge;

endmodule
