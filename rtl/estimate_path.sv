// Carrier path

module estimate_path
  import estimate_pkg::*;
#(
  parameter int FILTER_TAPS = 4
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,
  input  t2_pkg::config_t  dsp_config,
  input  logic             config_ready,
  input  logic             table_write_valid,
  input  logic [8:0]       table_write_address,
  input  logic [63:0]      table_write_data,
  output logic [1:0]       symbol_class,
  output logic             cubic,
  output logic             seeded,
  output logic             set_valid,
  output logic             continual_lost,
  input  logic             status_taken,

  input  logic             fft_valid,
  output logic             fft_ready,
  input  logic             fft_p2,
  input  logic             fft_pn,
  input  logic             fft_cp,
  input  logic [11:0]      fft_symbol,
  input  logic [14:0]      fft_carrier,
  input  logic [11:0]      fft_re,
  input  logic [11:0]      fft_im,

  output logic             est_valid,
  output logic             est_last,
  output logic [1:0]       est_kind,
  output logic [14:0]      est_carrier,
  output logic [9:0]       est_re,
  output logic [9:0]       est_im,

  output logic             est_cp_valid,
  output logic [14:0]      est_cp_carrier,
  output logic [9:0]       est_cp_re,
  output logic [9:0]       est_cp_im,

  output logic [3:0]       bank_enable,
  output logic [3:0]       bank_write,
  output logic [3:0][9:0]  bank_address,
  output logic [3:0][63:0] bank_write_data,
  output logic [3:0][63:0] bank_write_mask,
  input  logic [3:0][63:0] bank_read_data,

  output logic             table_enable,
  output logic             table_write,
  output logic [8:0]       table_address,
  output logic [63:0]      table_sram_write_data,
  output logic [63:0]      table_write_mask,
  input  logic [63:0]      table_read_data
);

  localparam logic [1:0] KIND_CONTINUAL = 2'd2;

  logic            carrier_keep;
  logic            carrier_offered;
  logic            carrier_taken;
  logic            carrier_valid;
  logic            carrier_p2;
  logic            carrier_pn;
  logic            carrier_cp;
  logic [11:0]     carrier_symbol;
  logic [14:0]     carrier_index;
  logic            carrier_first;
  logic [11:0]     carrier_re;
  logic [11:0]     carrier_im;
  t2_pkg::config_t held_config;
  t2_pkg::mode_t   held_mode;

  logic            pilot_valid;
  logic            pilot_p2;
  logic [11:0]     pilot_symbol;
  logic [14:0]     pilot_index;
  logic [1:0]      pilot_kind;
  logic [9:0]      pilot_re;
  logic [9:0]      pilot_im;
  logic [1:0]      continual_flight;

  logic            continual_push;
  logic [$clog2(t2_pkg::CONTINUAL_DEPTH+1)-1:0] continual_level;
  logic            continual_push_lost;
  logic            output_blocked;
  logic            output_behind;
  logic            continual_head_valid;
  logic [1:0]      continual_head_id;
  logic [14:0]     continual_head_carrier;
  logic            continual_pop;

  logic            reload_start;
  logic [3:0]      reload_set;
  logic            reload_busy;
  logic [3:0]      loaded_set;
  logic [24*FILTER_TAPS*12-1:0] weights;

  logic [1:0]      decision_cubic;
  logic [3:0]      decision_class;
  logic            statistics_busy;
  logic            statistics_parity;

  symbol_t         input_symbol;
  logic            symbol_start;
  logic            input_pending;
  logic [1:0]      progress_id;
  logic [14:0]     progress_carrier;
  logic            progress_done;
  logic            output_idle;

  logic [1:0]      written_id;
  logic [14:0]     written_carrier;
  logic            written_done;
  logic            delay_push;
  logic            delay_available;
  logic            delay_pop;
  logic [19:0]     delay_head;
  logic [3:0]      write_banks;
  logic            copy_valid;
  logic [10:0]     copy_words;

  symbol_t         read_symbol;
  logic            read_take;
  logic            read_loaded;
  logic            read_issue;
  logic [3:0]      read_banks;
  logic [9:0]      read_address;
  column_t         read_column;
  logic            column_busy;
  logic            read_active;
  logic            read_request;
  logic            carrier_planned;

  column_t          returned_column;
  logic [3:0]       tap_match;
  logic [3:0][19:0] returned_lanes;
  column_t          center_column;

  logic            product_valid;
  logic            window_write;
  logic            window_last;
  logic [19:0]     window_value;
  logic            column_valid;
  logic            column_first;
  logic [9:0]      tap0_re;
  logic [9:0]      tap0_im;
  logic            tap1_available;
  logic [9:0]      tap1_re;
  logic [9:0]      tap1_im;
  logic            symbol_end;

  logic [1:0]                   finished_id;
  logic                         tap_valid;
  logic [FILTER_TAPS-1:0][19:0] tap_value;
  logic [FILTER_TAPS-1:0][11:0] tap_weight;
  logic                         tap_last;
  logic [1:0]                   tap_kind;
  logic [14:0]                  tap_carrier;
  logic                         filter_busy;

  // Register the carrier
  // The data registers load in every cycle and the valid bit qualifies them, so that the fft_* inputs see no
  // enable multiplexer. The ready side of the accept is registered beside fft_valid and joined after the flops.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      carrier_offered <= 1'b0;
      carrier_taken <= 1'b0;
    end else begin
      carrier_offered <= fft_valid;
      carrier_taken <= fft_ready && carrier_keep;
    end
  end

  assign carrier_valid = carrier_offered && carrier_taken;

  always_ff @(posedge clk) begin
    carrier_p2 <= fft_p2;
    carrier_pn <= fft_pn;
    carrier_cp <= fft_cp;
    carrier_symbol <= fft_symbol;
    carrier_index <= fft_carrier;
    carrier_first <= fft_carrier == 15'd0;
    carrier_re <= fft_re;
    carrier_im <= fft_im;
  end

  // Input side
  symbol_control u_symbol_control (
    .clk               (clk),
    .reset_n           (reset_n),
    .dsp_config        (dsp_config),
    .config_ready      (config_ready),
    .fft_valid         (fft_valid),
    .fft_p2            (fft_p2),
    .fft_carrier       (fft_carrier),
    .fft_ready         (fft_ready),
    .carrier_keep      (carrier_keep),
    .held_config       (held_config),
    .held_mode         (held_mode),
    .carrier_valid     (carrier_valid),
    .carrier_p2        (carrier_p2),
    .carrier_symbol    (carrier_symbol),
    .carrier_index     (carrier_index),
    .continual_level   (continual_level),
    .continual_flight  (continual_flight),
    .output_blocked    (output_blocked),
    .output_behind     (output_behind),
    .reload_start      (reload_start),
    .reload_set        (reload_set),
    .reload_busy       (reload_busy),
    .loaded_set        (loaded_set),
    .loaded_valid      (set_valid),
    .decision_cubic    (decision_cubic),
    .decision_class    (decision_class),
    .statistics_busy   (statistics_busy),
    .statistics_parity (statistics_parity),
    .input_symbol      (input_symbol),
    .symbol_start      (symbol_start),
    .input_pending     (input_pending),
    .read_take         (read_take),
    .progress_id       (progress_id),
    .progress_carrier  (progress_carrier),
    .progress_done     (progress_done),
    .output_idle       (output_idle),
    .symbol_class      (symbol_class),
    .cubic             (cubic),
    .seeded            (seeded)
  );

  pilot_extractor u_pilot_extractor (
    .clk              (clk),
    .reset_n          (reset_n),
    .dsp_config       (held_config),
    .symbol_mode      (held_mode),
    .carrier_valid    (carrier_valid),
    .carrier_p2       (carrier_p2),
    .carrier_pn       (carrier_pn),
    .carrier_cp       (carrier_cp),
    .carrier_symbol   (carrier_symbol),
    .carrier_index    (carrier_index),
    .carrier_first    (carrier_first),
    .carrier_re       (carrier_re),
    .carrier_im       (carrier_im),
    .pilot_valid      (pilot_valid),
    .pilot_p2         (pilot_p2),
    .pilot_symbol     (pilot_symbol),
    .pilot_index      (pilot_index),
    .pilot_kind       (pilot_kind),
    .pilot_re         (pilot_re),
    .pilot_im         (pilot_im),
    .continual_flight (continual_flight),
    .continual_valid  (est_cp_valid),
    .continual_index  (est_cp_carrier),
    .continual_re     (est_cp_re),
    .continual_im     (est_cp_im)
  );

  // Queue the continual pilots of symbols that give estimates, for est_kind
  assign continual_push = pilot_valid && pilot_kind == KIND_CONTINUAL && input_symbol.estimating;

  continual_queue #(
    .DEPTH (t2_pkg::CONTINUAL_DEPTH)
  ) u_continual_queue (
    .clk                    (clk),
    .reset_n                (reset_n),
    .push                   (continual_push),
    .push_id                (input_symbol.id),
    .push_carrier           (pilot_index),
    .level                  (continual_level),
    .lost                   (continual_push_lost),
    .continual_head_valid   (continual_head_valid),
    .continual_head_id      (continual_head_id),
    .continual_head_carrier (continual_head_carrier),
    .continual_pop          (continual_pop)
  );

  // Keep a lost push until a status snapshot has taken it
  // A loss in the cycle of a snapshot stays for the next one, so that no loss goes unseen.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      continual_lost <= 1'b0;
    end else if (continual_push_lost) begin
      continual_lost <= 1'b1;
    end else if (status_taken) begin
      continual_lost <= 1'b0;
    end
  end

  // Pilot history
  bank_controller #(
    .FILTER_TAPS (FILTER_TAPS)
  ) u_bank_controller (
    .clk             (clk),
    .reset_n         (reset_n),
    .input_symbol    (input_symbol),
    .symbol_start    (symbol_start),
    .pilot_valid     (pilot_valid),
    .pilot_kind      (pilot_kind),
    .pilot_index     (pilot_index),
    .pilot_re        (pilot_re),
    .pilot_im        (pilot_im),
    .written_id      (written_id),
    .written_carrier (written_carrier),
    .written_done    (written_done),
    .delay_push      (delay_push),
    .write_banks     (write_banks),
    .copy_valid      (copy_valid),
    .copy_words      (copy_words),
    .read_issue      (read_issue),
    .read_banks      (read_banks),
    .read_address    (read_address),
    .read_column     (read_column),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .bank_write_mask (bank_write_mask),
    .bank_read_data  (bank_read_data),
    .delay_head      (delay_head),
    .delay_pop       (delay_pop),
    .column_busy     (column_busy),
    .returned_column (returned_column),
    .tap_match       (tap_match),
    .returned_lanes  (returned_lanes),
    .center_column   (center_column)
  );

  p2_delay_line u_p2_delay_line (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .push        (delay_push),
    .push_value  ({pilot_im, pilot_re}),
    .reserve     (read_issue && read_symbol.p2),
    .available   (delay_available),
    .pop         (delay_pop),
    .head        (delay_head)
  );

  read_sequencer #(
    .FILTER_TAPS (FILTER_TAPS)
  ) u_read_sequencer (
    .clk             (clk),
    .reset_n         (reset_n),
    .input_symbol    (input_symbol),
    .input_pending   (input_pending),
    .read_take       (read_take),
    .read_symbol     (read_symbol),
    .read_loaded     (read_loaded),
    .read_active     (read_active),
    .written_id      (written_id),
    .written_carrier (written_carrier),
    .written_done    (written_done),
    .write_banks     (write_banks),
    .copy_valid      (copy_valid),
    .copy_words      (copy_words),
    .read_request    (read_request),
    .delay_available (delay_available),
    .pipeline_busy   (column_busy || product_valid),
    .read_issue      (read_issue),
    .read_banks      (read_banks),
    .read_address    (read_address),
    .read_column     (read_column)
  );

  // Interpolation and statistics
  time_interpolator u_time_interpolator (
    .clk            (clk),
    .reset_n        (reset_n),
    .returned_column (returned_column),
    .tap_match      (tap_match),
    .returned_lanes (returned_lanes),
    .center_column  (center_column),
    .product_valid  (product_valid),
    .window_write   (window_write),
    .window_last    (window_last),
    .window_value   (window_value),
    .column_valid   (column_valid),
    .column_first   (column_first),
    .tap0_re        (tap0_re),
    .tap0_im        (tap0_im),
    .tap1_available (tap1_available),
    .tap1_re        (tap1_re),
    .tap1_im        (tap1_im),
    .symbol_end     (symbol_end)
  );

  channel_statistics u_channel_statistics (
    .clk            (clk),
    .reset_n        (reset_n),
    .doppler_shift  (read_symbol.doppler_shift),
    .class_shift0   (read_symbol.class_shift0),
    .class_shift1   (read_symbol.class_shift1),
    .class_shift2   (read_symbol.class_shift2),
    .column_valid   (column_valid),
    .column_first   (column_first),
    .tap0_re        (tap0_re),
    .tap0_im        (tap0_im),
    .tap1_available (tap1_available),
    .tap1_re        (tap1_re),
    .tap1_im        (tap1_im),
    .symbol_end     (symbol_end),
    .symbol_parity  (read_symbol.parity),
    .decision_cubic (decision_cubic),
    .decision_class (decision_class),
    .busy           (statistics_busy),
    .busy_parity    (statistics_parity)
  );

  // Frequency filter
  tap_network #(
    .FILTER_TAPS (FILTER_TAPS)
  ) u_tap_network (
    .clk               (clk),
    .reset_n           (reset_n),
    .read_symbol       (read_symbol),
    .read_loaded       (read_loaded),
    .read_active       (read_active),
    .read_issue        (read_issue),
    .read_request      (read_request),
    .carrier_planned   (carrier_planned),
    .continual_valid   (continual_head_valid),
    .continual_id      (continual_head_id),
    .continual_carrier (continual_head_carrier),
    .continual_taken   (continual_pop),
    .output_blocked    (output_blocked),
    .output_behind     (output_behind),
    .window_write      (window_write),
    .window_last       (window_last),
    .window_value      (window_value),
    .progress_id       (progress_id),
    .progress_carrier  (progress_carrier),
    .progress_done     (progress_done),
    .weights           (weights),
    .finished_id       (finished_id),
    .tap_valid         (tap_valid),
    .tap_value         (tap_value),
    .tap_weight        (tap_weight),
    .tap_last          (tap_last),
    .tap_kind          (tap_kind),
    .tap_carrier       (tap_carrier)
  );

  frequency_filter #(
    .FILTER_TAPS (FILTER_TAPS)
  ) u_frequency_filter (
    .clk         (clk),
    .reset_n     (reset_n),
    .tap_valid   (tap_valid),
    .tap_value   (tap_value),
    .tap_weight  (tap_weight),
    .tap_last    (tap_last),
    .tap_kind    (tap_kind),
    .tap_carrier (tap_carrier),
    .busy        (filter_busy),
    .est_valid   (est_valid),
    .est_last    (est_last),
    .est_kind    (est_kind),
    .est_carrier (est_carrier),
    .est_re      (est_re),
    .est_im      (est_im)
  );

  // Reload only when every accepted symbol has left the filter
  assign output_idle = progress_id == finished_id && !filter_busy;

  weight_store #(
    .FILTER_TAPS (FILTER_TAPS)
  ) u_weight_store (
    .clk                   (clk),
    .reset_n               (reset_n),
    .test_enable           (test_enable),
    .reload_start          (reload_start),
    .reload_set            (reload_set),
    .reload_busy           (reload_busy),
    .loaded_set            (loaded_set),
    .loaded_valid          (set_valid),
    .table_write_valid     (table_write_valid),
    .table_write_address   (table_write_address),
    .table_write_data      (table_write_data),
    .weights               (weights),
    .table_enable          (table_enable),
    .table_write           (table_write),
    .table_address         (table_address),
    .table_sram_write_data (table_sram_write_data),
    .table_write_mask      (table_write_mask),
    .table_read_data       (table_read_data)
  );

  // Hold the 9-cycle bound from a read address to its estimate
  // A read reaches the window exactly 5 edges after its address, and an issued carrier reaches est_* exactly 3 edges
  // after its taps. A read that completes a plan must therefore see the planned carrier's estimate registered at edge 9,
  // which est_valid shows in the cycle after.
  // A head column is read from its copy at edge 2, and meets the bound when the read that completes its symbol's
  // first plan is issued at most 2 cycles after it, unless a bank write holds that read back. That read is the
  // symbol's first column after the head columns, or its last column in a symbol of R columns or fewer.
  logic [4:0] read_history;
  logic [2:0] issue_history;
  logic [9:0] planned_read_history;
  logic       planned_read;
  logic [2:0] head_history;
  logic [2:0] completed_history;
  logic [3:0] held_history;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_history <= '0;
      issue_history <= '0;
      planned_read_history <= '0;
      planned_read <= 1'b0;
      head_history <= '0;
      completed_history <= '0;
      held_history <= '0;
    end else begin
      read_history <= {read_history[3:0], read_issue};
      issue_history <= {issue_history[1:0], tap_valid};
      planned_read_history <= {planned_read_history[8:0], read_issue && carrier_planned};
      planned_read <= read_issue && carrier_planned;
      head_history <= {head_history[1:0], read_column.valid && read_column.head};
      completed_history <= {completed_history[1:0], read_column.valid && (!read_column.head || read_column.last) && planned_read};
      held_history <= {held_history[2:0], read_request && !read_issue && (read_banks & write_banks) != 4'b0000};
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (window_write == read_history[4])
        else $error("column reached the window off its slot");
      assert (est_valid == issue_history[2])
        else $error("estimate registered off its slot");
      assert (!planned_read_history[9] || est_valid)
        else $error("planned read missed its 9-cycle estimate");
      assert (!head_history[2] || completed_history != '0 || held_history[3:1] != '0)
        else $error("head column read more than 9 cycles before its first estimate");
    end
  end

endmodule
