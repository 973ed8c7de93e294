// Register ring node

module ring_node #(
  parameter logic [3:0] NODE = 4'd0,
  parameter bit         LAST = 1'b0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        in_valid,
  input  logic        in_write,
  input  logic [7:0]  in_addr,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic        out_write,
  output logic [7:0]  out_addr,
  output logic [15:0] out_data,
  output logic        access_write,
  output logic [3:0]  access_register,
  output logic [15:0] access_data,
  input  logic [15:0] read_value
);

  logic addressed;
  logic unclaimed;

  // Decode the incoming frame
  // The node 0 input comes straight from the port, so reset_n also gates the decode.
  assign addressed = reset_n && in_valid && in_addr[7:4] == NODE;
  assign access_write = addressed && in_write;
  assign access_register = in_addr[3:0];
  assign access_data = in_data;

  // Answer reads of nodes beyond the last one with 0
  assign unclaimed = LAST && in_valid && !in_write && in_addr[7:4] > NODE;

  // Register the frame
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_write <= 1'b0;
      out_addr <= '0;
      out_data <= '0;
    end else begin
      out_valid <= in_valid;
      out_write <= in_write;
      out_addr <= in_addr;
      if (addressed && !in_write) begin
        out_data <= read_value;
      end else if (unclaimed) begin
        out_data <= '0;
      end else begin
        out_data <= in_data;
      end
    end
  end

endmodule
