// Ring register file

module ring_registers #(
  parameter t2_pkg::config_t RESET_CONFIG = '0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [5:0]       access_write,
  input  logic [5:0][3:0]  access_register,
  input  logic [5:0][15:0] access_data,
  output logic [5:0][15:0] read_value,
  input  logic             apply_busy,
  input  logic             table_busy,
  input  t2_pkg::status_t  ring_status,
  output logic             apply_start,
  output logic             table_start,
  output logic             lost_clear,
  output t2_pkg::config_t  ring_config,
  output logic [8:0]       table_address,
  output logic [63:0]      table_data
);

  import t2_pkg::*;

  // Commands
  assign apply_start = access_write[0] && access_register[0] == 4'h0;
  assign table_start = access_write[4] && access_register[4] == 4'h5;
  assign lost_clear = access_write[0] && access_register[0] == 4'h1 && access_data[0][5];

  // Register writes
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ring_config <= RESET_CONFIG;
      table_address <= '0;
      table_data <= '0;
    end else begin
      if (access_write[1]) begin
        case (access_register[1])
          4'h0: ring_config.carriers <= access_data[1][14:0];
          4'h1: begin
            ring_config.dx_code <= access_data[1][1:0];
            ring_config.dy_code <= access_data[1][3:2];
            ring_config.dp_code <= access_data[1][4];
          end
          4'h3: ring_config.symbol_words <= access_data[1][10:0];
          default: ;
        endcase
      end

      if (access_write[2]) begin
        case (access_register[2])
          4'h0: ring_config.gain_p2 <= access_data[2][11:0];
          4'h1: ring_config.gain_sp <= access_data[2][11:0];
          4'h2: ring_config.gain_cp <= access_data[2][11:0];
          default: ;
        endcase
      end

      if (access_write[3]) begin
        case (access_register[3])
          4'h0: ring_config.mode_force <= access_data[3][1:0];
          4'h1: ring_config.class_force <= access_data[3][2:0];
          4'h2: ring_config.doppler_shift <= access_data[3][3:0];
          4'h3: begin
            ring_config.class_shift0 <= access_data[3][3:0];
            ring_config.class_shift1 <= access_data[3][7:4];
            ring_config.class_shift2 <= access_data[3][11:8];
          end
          default: ;
        endcase
      end

      if (access_write[4]) begin
        case (access_register[4])
          4'h0: table_address <= access_data[4][8:0];
          4'h1: table_data[15:0] <= access_data[4];
          4'h2: table_data[31:16] <= access_data[4];
          4'h3: table_data[47:32] <= access_data[4];
          4'h4: table_data[63:48] <= access_data[4];
          default: ;
        endcase
      end

      if (access_write[5] && access_register[5] == 4'h0) begin
        ring_config.p1_threshold <= access_data[5];
      end
    end
  end

  // Register reads
  always_comb begin
    read_value = '0;

    case (access_register[0])
      4'h0: read_value[0] = {15'd0, apply_busy};
      4'h1: read_value[0] = {ring_status.p1_count, 2'd0, ring_status.continual_lost, ring_status.set_valid,
                             ring_status.seeded, ring_status.cubic, ring_status.symbol_class};
      default: ;
    endcase

    case (access_register[1])
      4'h0: read_value[1] = {1'b0, ring_config.carriers};
      4'h1: read_value[1] = {11'd0, ring_config.dp_code, ring_config.dy_code, ring_config.dx_code};
      4'h3: read_value[1] = {5'd0, ring_config.symbol_words};
      default: ;
    endcase

    case (access_register[2])
      4'h0: read_value[2] = {4'd0, ring_config.gain_p2};
      4'h1: read_value[2] = {4'd0, ring_config.gain_sp};
      4'h2: read_value[2] = {4'd0, ring_config.gain_cp};
      default: ;
    endcase

    case (access_register[3])
      4'h0: read_value[3] = {14'd0, ring_config.mode_force};
      4'h1: read_value[3] = {13'd0, ring_config.class_force};
      4'h2: read_value[3] = {12'd0, ring_config.doppler_shift};
      4'h3: read_value[3] = {4'd0, ring_config.class_shift2, ring_config.class_shift1, ring_config.class_shift0};
      default: ;
    endcase

    case (access_register[4])
      4'h0: read_value[4] = {7'd0, table_address};
      4'h1: read_value[4] = table_data[15:0];
      4'h2: read_value[4] = table_data[31:16];
      4'h3: read_value[4] = table_data[47:32];
      4'h4: read_value[4] = table_data[63:48];
      4'h5: read_value[4] = {15'd0, table_busy};
      default: ;
    endcase

    if (access_register[5] == 4'h0) begin
      read_value[5] = ring_config.p1_threshold;
    end
  end

endmodule
