// Four-state reset check
`timescale 1ps/1ps

module four_state_tb;

  localparam int DSP_HALF = 4557;
  localparam int RING_HALF = 20000;
  localparam int MAX_REPORTS = 20;

  logic        clk_dsp = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_dsp_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;

  logic        smp_valid = 1'b0;
  logic [9:0]  smp_re = 10'd0;
  logic [9:0]  smp_im = 10'd0;
  logic        p1_valid;
  logic [15:0] p1_position;
  logic [11:0] p1_ffo;

  logic        fft_valid = 1'b0;
  logic        fft_ready;
  logic        fft_p2 = 1'b0;
  logic        fft_pn = 1'b0;
  logic        fft_cp = 1'b0;
  logic [11:0] fft_symbol = 12'd0;
  logic [14:0] fft_carrier = 15'd0;
  logic [11:0] fft_re = 12'd0;
  logic [11:0] fft_im = 12'd0;

  logic        est_valid;
  logic        est_last;
  logic [1:0]  est_kind;
  logic [14:0] est_carrier;
  logic [9:0]  est_re;
  logic [9:0]  est_im;
  logic        est_cp_valid;
  logic [14:0] est_cp_carrier;
  logic [9:0]  est_cp_re;
  logic [9:0]  est_cp_im;

  logic        ring_in_valid = 1'b0;
  logic        ring_in_write = 1'b0;
  logic [7:0]  ring_in_addr = 8'd0;
  logic [15:0] ring_in_data = 16'd0;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic [7:0]  ring_out_addr;
  logic [15:0] ring_out_data;

  t2_estimator dut (.*);

  // Clocks, with clk_ring offset from clk_dsp
  always #DSP_HALF clk_dsp = !clk_dsp;

  initial begin
    #1234;
    forever #RING_HALF clk_ring = !clk_ring;
  end

  // Control outputs
  logic        checking = 1'b0;
  int          failures = 0;
  int          dsp_edges = 0;
  int          ring_edges = 0;

  task automatic check_controls(input string clock_name);
    logic [16:0] controls;

    controls = {fft_ready, est_valid, est_last, est_kind, est_cp_valid, p1_valid, ring_out_valid, ring_out_write,
                scan_out};
    if ($isunknown(controls)) begin
      failures++;
      if (failures <= MAX_REPORTS) begin
        $display("FAIL at %0t ps (%s edge): fft_ready %b est_valid %b est_last %b est_kind %b est_cp_valid %b p1_valid %b ring_out_valid %b ring_out_write %b scan_out %b",
                 $time, clock_name, fft_ready, est_valid, est_last, est_kind, est_cp_valid, p1_valid,
                 ring_out_valid, ring_out_write, scan_out);
      end
    end
  endtask

  always @(negedge clk_dsp) begin
    if (checking) begin
      check_controls("clk_dsp");
      dsp_edges++;
    end
  end

  always @(negedge clk_ring) begin
    if (checking) begin
      check_controls("clk_ring");
      ring_edges++;
    end
  end

  // Ring frames
  task automatic ring_frame(input logic write, input logic [7:0] addr, input logic [15:0] data);
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_addr = addr;
    ring_in_data = data;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_addr = 8'd0;
    ring_in_data = 16'd0;
  endtask

  always @(negedge clk_ring) begin
    if (ring_out_valid === 1'b1 && ring_out_write === 1'b0) begin
      $display("four_state: read %h returned %h", ring_out_addr, ring_out_data);
    end
  end

  initial begin
    $display("four_state: resets asserted");
    repeat (8) @(negedge clk_ring);

    rst_dsp_n = 1'b1;
    rst_ring_n = 1'b1;
    checking = 1'b1;
    $display("four_state: resets released at %0t ps", $time);

    // Idle
    repeat (20) @(negedge clk_ring);

    // Configure, apply and write one table word
    $display("four_state: ring frames");
    ring_frame(1'b1, 8'h21, 16'd2048);
    ring_frame(1'b1, 8'h00, 16'd1);
    ring_frame(1'b1, 8'h40, 16'd5);
    ring_frame(1'b1, 8'h41, 16'h1234);
    ring_frame(1'b1, 8'h45, 16'd1);
    ring_frame(1'b0, 8'h00, 16'd0);
    ring_frame(1'b0, 8'h01, 16'd0);
    ring_frame(1'b0, 8'h45, 16'd0);

    // Idle
    repeat (80) @(negedge clk_ring);

    $display("four_state: fft_ready %b after %0d clk_dsp edges", fft_ready, dsp_edges);
    if (failures == 0) begin
      $display("PASS four_state: control outputs known on %0d clk_dsp and %0d clk_ring edges after reset",
               dsp_edges, ring_edges);
    end else begin
      $display("FAIL four_state: %0d edges with an unknown control output", failures);
    end
    $finish;
  end

endmodule
