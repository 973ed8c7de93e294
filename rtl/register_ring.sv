// Register ring and crossings

module register_ring (
  input  logic               clk_ring,
  input  logic               clk_dsp,
  input  logic               ring_reset_n,
  input  logic               crossing_reset_n,
  input  logic               dsp_reset_n,
  input  logic               ring_in_valid,
  input  logic               ring_in_write,
  input  logic [7:0]         ring_in_addr,
  input  logic [15:0]        ring_in_data,
  output logic               ring_out_valid,
  output logic               ring_out_write,
  output logic [7:0]         ring_out_addr,
  output logic [15:0]        ring_out_data,
  output t2_pkg::config_t    dsp_config,
  output logic               config_ready,
  output logic               table_write_valid,
  output logic [8:0]         table_write_address,
  output logic [63:0]        table_write_data,
  input  t2_pkg::status_t    dsp_status,
  output logic               status_taken
);

  import t2_pkg::*;

  localparam int NODES = 6;

  // Register reset values
  function automatic config_t reset_config();
    reset_config = '0;
    reset_config.carriers = 15'd27841;
    reset_config.dx_code = 2'd1;
    reset_config.dy_code = 2'd0;
    reset_config.dp_code = 1'b1;
    reset_config.symbol_words = 11'd774;
    reset_config.gain_p2 = 12'd2048;
    reset_config.gain_sp = 12'd2048;
    reset_config.gain_cp = 12'd2048;
    reset_config.doppler_shift = 4'd3;
    reset_config.class_shift0 = 4'd4;
    reset_config.class_shift1 = 4'd2;
    reset_config.class_shift2 = 4'd1;
    reset_config.p1_threshold = 16'hffff;
  endfunction

  localparam config_t RESET_CONFIG = reset_config();

  logic [NODES:0]           frame_valid;
  logic [NODES:0]           frame_write;
  logic [NODES:0][7:0]      frame_addr;
  logic [NODES:0][15:0]     frame_data;

  logic [NODES-1:0]         access_write;
  logic [NODES-1:0][3:0]    access_register;
  logic [NODES-1:0][15:0]   access_data;
  logic [NODES-1:0][15:0]   read_value;

  logic        apply_start;
  logic        apply_busy;
  logic        table_start;
  logic        table_busy;
  config_t     ring_config;
  logic [8:0]  ring_table_address;
  logic [63:0] ring_table_data;
  status_t     ring_status;
  logic        lost_clear;

  // Ring nodes, west to east
  assign frame_valid[0] = ring_in_valid;
  assign frame_write[0] = ring_in_write;
  assign frame_addr[0] = ring_in_addr;
  assign frame_data[0] = ring_in_data;

  for (genvar node = 0; node < NODES; node++) begin : g_node
    ring_node #(
      .NODE (4'(node)),
      .LAST (node == NODES - 1)
    ) u_node (
      .clk             (clk_ring),
      .reset_n         (ring_reset_n),
      .in_valid        (frame_valid[node]),
      .in_write        (frame_write[node]),
      .in_addr         (frame_addr[node]),
      .in_data         (frame_data[node]),
      .out_valid       (frame_valid[node + 1]),
      .out_write       (frame_write[node + 1]),
      .out_addr        (frame_addr[node + 1]),
      .out_data        (frame_data[node + 1]),
      .access_write    (access_write[node]),
      .access_register (access_register[node]),
      .access_data     (access_data[node]),
      .read_value      (read_value[node])
    );
  end

  assign ring_out_valid = frame_valid[NODES];
  assign ring_out_write = frame_write[NODES];
  assign ring_out_addr = frame_addr[NODES];
  assign ring_out_data = frame_data[NODES];

  // Registers
  ring_registers #(
    .RESET_CONFIG (RESET_CONFIG)
  ) u_registers (
    .clk             (clk_ring),
    .reset_n         (ring_reset_n),
    .access_write    (access_write),
    .access_register (access_register),
    .access_data     (access_data),
    .read_value      (read_value),
    .apply_busy      (apply_busy),
    .table_busy      (table_busy),
    .ring_status     (ring_status),
    .lost_clear      (lost_clear),
    .apply_start     (apply_start),
    .table_start     (table_start),
    .ring_config     (ring_config),
    .table_address   (ring_table_address),
    .table_data      (ring_table_data)
  );

  // Crossings
  apply_crossing #(
    .RESET_CONFIG (RESET_CONFIG)
  ) u_apply (
    .clk_ring         (clk_ring),
    .clk_dsp          (clk_dsp),
    .ring_reset_n     (ring_reset_n),
    .crossing_reset_n (crossing_reset_n),
    .dsp_reset_n      (dsp_reset_n),
    .apply_start      (apply_start),
    .ring_config      (ring_config),
    .apply_busy       (apply_busy),
    .dsp_config       (dsp_config),
    .config_ready     (config_ready)
  );

  table_crossing u_table (
    .clk_ring            (clk_ring),
    .clk_dsp             (clk_dsp),
    .ring_reset_n        (ring_reset_n),
    .crossing_reset_n    (crossing_reset_n),
    .dsp_reset_n         (dsp_reset_n),
    .table_start         (table_start),
    .ring_table_address  (ring_table_address),
    .ring_table_data     (ring_table_data),
    .table_busy          (table_busy),
    .table_write_valid   (table_write_valid),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data)
  );

  status_crossing u_status (
    .clk_dsp          (clk_dsp),
    .clk_ring         (clk_ring),
    .dsp_reset_n      (dsp_reset_n),
    .crossing_reset_n (crossing_reset_n),
    .ring_reset_n     (ring_reset_n),
    .dsp_status       (dsp_status),
    .status_taken     (status_taken),
    .lost_clear       (lost_clear),
    .ring_status      (ring_status)
  );

endmodule
