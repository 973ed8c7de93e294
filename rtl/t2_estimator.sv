// DVB-T2 P1 detector and channel estimator

module t2_estimator #(
  parameter int FILTER_TAPS = 4
) (
  input  logic        clk_dsp,
  input  logic        clk_ring,
  input  logic        rst_dsp_n,
  input  logic        rst_ring_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        smp_valid,
  input  logic [9:0]  smp_re,
  input  logic [9:0]  smp_im,
  output logic        p1_valid,
  output logic [15:0] p1_position,
  output logic [11:0] p1_ffo,

  input  logic        fft_valid,
  output logic        fft_ready,
  input  logic        fft_p2,
  input  logic        fft_pn,
  input  logic        fft_cp,
  input  logic [11:0] fft_symbol,
  input  logic [14:0] fft_carrier,
  input  logic [11:0] fft_re,
  input  logic [11:0] fft_im,

  output logic        est_valid,
  output logic        est_last,
  output logic [1:0]  est_kind,
  output logic [14:0] est_carrier,
  output logic [9:0]  est_re,
  output logic [9:0]  est_im,
  output logic        est_cp_valid,
  output logic [14:0] est_cp_carrier,
  output logic [9:0]  est_cp_re,
  output logic [9:0]  est_cp_im,

  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic [7:0]  ring_in_addr,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic [7:0]  ring_out_addr,
  output logic [15:0] ring_out_data
);

  import t2_pkg::*;

  logic dsp_reset_n;
  logic ring_reset_n;
  logic crossing_reset_n;

  config_t dsp_config;
  logic    config_ready;
  status_t dsp_status;
  logic    status_taken;

  logic        table_write_valid;
  logic [8:0]  table_write_address;
  logic [63:0] table_write_data;

  logic [7:0]  p1_count;

  logic        sample_enable;
  logic        sample_write;
  logic [9:0]  sample_address;
  logic [31:0] sample_write_data;
  logic [31:0] sample_write_mask;
  logic [31:0] sample_read_data;

  logic        product_enable;
  logic        product_write;
  logic [9:0]  product_address;
  logic [31:0] product_write_data;
  logic [31:0] product_write_mask;
  logic [31:0] product_read_data;

  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][9:0]  bank_address;
  logic [3:0][63:0] bank_write_data;
  logic [3:0][63:0] bank_write_mask;
  logic [3:0][63:0] bank_read_data;

  logic        table_enable;
  logic        table_write;
  logic [8:0]  table_address;
  logic [63:0] table_sram_write_data;
  logic [63:0] table_write_mask;
  logic [63:0] table_read_data;

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // Reset synchronizers
  reset_synchronizer u_reset_dsp (
    .clk         (clk_dsp),
    .reset_in_n  (rst_dsp_n),
    .scan_mode   (scan_mode),
    .reset_out_n (dsp_reset_n)
  );

  reset_synchronizer u_reset_ring (
    .clk         (clk_ring),
    .reset_in_n  (rst_ring_n),
    .scan_mode   (scan_mode),
    .reset_out_n (ring_reset_n)
  );

  reset_synchronizer u_reset_crossing (
    .clk         (clk_ring),
    .reset_in_n  (rst_dsp_n),
    .scan_mode   (scan_mode),
    .reset_out_n (crossing_reset_n)
  );

  // Control ring and crossings
  register_ring u_ring (
    .clk_ring            (clk_ring),
    .clk_dsp             (clk_dsp),
    .ring_reset_n        (ring_reset_n),
    .crossing_reset_n    (crossing_reset_n),
    .dsp_reset_n         (dsp_reset_n),
    .ring_in_valid       (ring_in_valid),
    .ring_in_write       (ring_in_write),
    .ring_in_addr        (ring_in_addr),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_write      (ring_out_write),
    .ring_out_addr       (ring_out_addr),
    .ring_out_data       (ring_out_data),
    .dsp_config          (dsp_config),
    .config_ready        (config_ready),
    .table_write_valid   (table_write_valid),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .dsp_status          (dsp_status),
    .status_taken        (status_taken)
  );

  // P1 detector
  p1_detector u_p1 (
    .clk                (clk_dsp),
    .reset_n            (dsp_reset_n),
    .test_enable        (scan_mode),
    .smp_valid          (smp_valid),
    .smp_re             (smp_re),
    .smp_im             (smp_im),
    .threshold          (dsp_config.p1_threshold),
    .p1_valid           (p1_valid),
    .p1_position        (p1_position),
    .p1_ffo             (p1_ffo),
    .report_count       (p1_count),
    .sample_enable      (sample_enable),
    .sample_write       (sample_write),
    .sample_address     (sample_address),
    .sample_write_data  (sample_write_data),
    .sample_write_mask  (sample_write_mask),
    .sample_read_data   (sample_read_data),
    .product_enable     (product_enable),
    .product_write      (product_write),
    .product_address    (product_address),
    .product_write_data (product_write_data),
    .product_write_mask (product_write_mask),
    .product_read_data  (product_read_data)
  );

  sram_1024x32 u_p1_sample_ram (
    .clk        (clk_dsp),
    .enable     (sample_enable),
    .write      (sample_write),
    .address    (sample_address),
    .write_data (sample_write_data),
    .write_mask (sample_write_mask),
    .read_data  (sample_read_data)
  );

  sram_1024x32 u_p1_product_ram (
    .clk        (clk_dsp),
    .enable     (product_enable),
    .write      (product_write),
    .address    (product_address),
    .write_data (product_write_data),
    .write_mask (product_write_mask),
    .read_data  (product_read_data)
  );

  // Carrier path
  estimate_path #(
    .FILTER_TAPS (FILTER_TAPS)
  ) u_estimate (
    .clk                 (clk_dsp),
    .reset_n             (dsp_reset_n),
    .test_enable         (scan_mode),
    .dsp_config          (dsp_config),
    .config_ready        (config_ready),
    .table_write_valid   (table_write_valid),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .symbol_class        (dsp_status.symbol_class),
    .cubic               (dsp_status.cubic),
    .seeded              (dsp_status.seeded),
    .set_valid           (dsp_status.set_valid),
    .continual_lost      (dsp_status.continual_lost),
    .status_taken        (status_taken),
    .fft_valid           (fft_valid),
    .fft_ready           (fft_ready),
    .fft_p2              (fft_p2),
    .fft_pn              (fft_pn),
    .fft_cp              (fft_cp),
    .fft_symbol          (fft_symbol),
    .fft_carrier         (fft_carrier),
    .fft_re              (fft_re),
    .fft_im              (fft_im),
    .est_valid           (est_valid),
    .est_last            (est_last),
    .est_kind            (est_kind),
    .est_carrier         (est_carrier),
    .est_re              (est_re),
    .est_im              (est_im),
    .est_cp_valid        (est_cp_valid),
    .est_cp_carrier      (est_cp_carrier),
    .est_cp_re           (est_cp_re),
    .est_cp_im           (est_cp_im),
    .bank_enable         (bank_enable),
    .bank_write          (bank_write),
    .bank_address        (bank_address),
    .bank_write_data     (bank_write_data),
    .bank_write_mask     (bank_write_mask),
    .bank_read_data      (bank_read_data),
    .table_enable        (table_enable),
    .table_write         (table_write),
    .table_address       (table_address),
    .table_sram_write_data (table_sram_write_data),
    .table_write_mask    (table_write_mask),
    .table_read_data     (table_read_data)
  );

  assign dsp_status.p1_count = p1_count;

  sram_1024x64 u_bank0 (
    .clk        (clk_dsp),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .write_mask (bank_write_mask[0]),
    .read_data  (bank_read_data[0])
  );

  sram_1024x64 u_bank1 (
    .clk        (clk_dsp),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .write_mask (bank_write_mask[1]),
    .read_data  (bank_read_data[1])
  );

  sram_1024x64 u_bank2 (
    .clk        (clk_dsp),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .write_mask (bank_write_mask[2]),
    .read_data  (bank_read_data[2])
  );

  sram_1024x64 u_bank3 (
    .clk        (clk_dsp),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .write_mask (bank_write_mask[3]),
    .read_data  (bank_read_data[3])
  );

  sram_512x64 u_weight_table (
    .clk        (clk_dsp),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_sram_write_data),
    .write_mask (table_write_mask),
    .read_data  (table_read_data)
  );

endmodule
