// Read-to-estimate latency monitor

module latency_monitor #(
  parameter int FILTER_TAPS = 4
) (
  input logic        clk,
  input logic        reset_n,

  input logic        read_active,
  input logic        read_request,
  input logic        read_issue,
  input logic [3:0]  read_banks,
  input logic [3:0]  write_banks,
  input logic [1:0]  read_id,
  input logic        read_p2,
  input logic        read_cubic,
  input logic [1:0]  read_dx_code,
  input logic        read_dp_code,
  input logic        head_read,

  input logic        est_valid,
  input logic        est_last,
  input logic [14:0] est_carrier
);

  localparam int LEFT = (FILTER_TAPS >= 5) ? 2 : 1;
  localparam int RIGHT = FILTER_TAPS - 1 - LEFT;
  localparam int LIMIT = 9;

  typedef struct {
    int     symbol;
    int     column;
    int     first_carrier;
    longint address_cycle;
    bit     delayed;
    bit     head;
    bit     leading;
    bit     p2;
    bit     cubic;
  } read_record_t;

  read_record_t   pending [$];
  read_record_t   record;

  longint cycle = 0;
  int     read_symbol_count = 0;
  int     est_symbol = 1;
  int     column_count = 0;
  logic [1:0] current_id;
  bit     any_read = 0;
  bit     blocked = 0;
  int     spacing;
  int     latency;

  int planned = 0;
  int planned_worst = -1;
  int head = 0;
  int head_worst = -1;
  int head_over = 0;
  int leading = 0;
  int leading_worst = -1;
  int leading_off = 0;
  int delayed = 0;
  int delayed_worst = -1;
  int p2_reads = 0;
  int p2_worst = -1;
  int cubic_reads = 0;
  int linear_reads = 0;
  int estimates = 0;
  int errors = 0;

  function automatic void error(input string text);
    errors++;
    if (errors <= 10)
      $display("latency_monitor ERROR at %0t: %s", $time, text);
  endfunction

  function automatic int grid_spacing(input logic [1:0] code);
    return 3 << code;
  endfunction

  // Take each read's figure from the first estimate that uses its column
  // Column c is first used by carrier 0 when c <= R, else by the first carrier of column c - R. A head column is
  // counted from the cycle in which its copy is read, as a bank read is from its read address.
  function automatic void close_read(input read_record_t done, input longint est_cycle);
    if (done.address_cycle < 0) begin
      error($sformatf("symbol %0d head column %0d reached an estimate without a copy read", done.symbol, done.column));
      return;
    end
    latency = int'(est_cycle - done.address_cycle - 1);
    if (done.p2) begin
      p2_reads++;
      if (latency > p2_worst)
        p2_worst = latency;
    end else if (done.delayed) begin
      delayed++;
      if (latency > delayed_worst)
        delayed_worst = latency;
    end else if (done.leading) begin
      leading++;
      if (latency > leading_worst)
        leading_worst = latency;
      if (latency != LIMIT + RIGHT - done.column)
        leading_off++;
    end else if (done.head) begin
      head++;
      if (latency > head_worst)
        head_worst = latency;
      if (latency > LIMIT)
        head_over++;
    end else begin
      planned++;
      if (latency > planned_worst)
        planned_worst = latency;
      if (done.cubic)
        cubic_reads++;
      else
        linear_reads++;
    end
  endfunction

  always @(posedge clk) begin
    cycle++;

    if (!reset_n) begin
      pending.delete();
      read_symbol_count = 0;
      est_symbol = 1;
      any_read = 0;
      blocked = 0;
    end else begin

      // Close the reads whose first estimate is seen this cycle
      if (est_valid) begin
        estimates++;
        while (pending.size() > 0 && pending[0].symbol == est_symbol && pending[0].first_carrier == int'(est_carrier))
          close_read(pending.pop_front(), cycle);
        if (pending.size() > 0 && pending[0].symbol == est_symbol && pending[0].first_carrier < int'(est_carrier))
          error($sformatf("symbol %0d column %0d passed without its first estimate", est_symbol, pending[0].column));

        if (est_last)
          est_symbol++;
      end

      // Stamp the oldest head column still waiting for its copy read
      if (head_read) begin
        int index;
        index = -1;
        foreach (pending[position])
          if (index < 0 && pending[position].head && pending[position].address_cycle < 0)
            index = position;
        if (index < 0)
          error("copy read without a head column waiting for it");
        else
          pending[index].address_cycle = cycle;
      end

      // Count a read that a bank write holds back
      if (read_active && read_request && !read_issue && (read_banks & write_banks) != 4'b0000)
        blocked = 1;

      // Stamp each read address with its cycle
      // A bank write that holds back any of a symbol's first R + 1 reads also delays the estimate of the first R.
      if (read_issue) begin
        if (!any_read || read_id != current_id) begin
          any_read = 1;
          current_id = read_id;
          read_symbol_count++;
          column_count = 0;
          spacing = grid_spacing(read_p2 ? {1'b0, read_dp_code} : read_dx_code);
        end
        if (blocked && column_count <= RIGHT)
          foreach (pending[index])
            if (pending[index].symbol == read_symbol_count && pending[index].column < RIGHT)
              pending[index].delayed = 1;
        record.symbol = read_symbol_count;
        record.column = column_count;
        record.first_carrier = column_count <= RIGHT ? 0 : (column_count - RIGHT) * spacing;
        // A head column enables no bank, and one that does is read from the banks because W changed without a P2
        record.head = !read_p2 && column_count < RIGHT && read_banks == 4'b0000;
        record.leading = !read_p2 && column_count < RIGHT && read_banks != 4'b0000;
        record.address_cycle = record.head ? -1 : cycle;
        record.delayed = blocked;
        record.p2 = read_p2;
        record.cubic = read_cubic;
        pending.push_back(record);
        column_count++;
        blocked = 0;
      end
    end
  end

  // Report once the bench finishes
  final begin
    if (pending.size() > 0)
      error($sformatf("%0d reads never saw an estimate", pending.size()));
    $display("latency_monitor: %0d bank reads with a plan (cubic %0d, linear %0d), worst %0d cycles to their first estimate",
             planned, cubic_reads, linear_reads, planned_worst);
    $display("latency_monitor: %0d head columns read from their copies, worst %0d cycles, %0d over %0d",
             head, head_worst, head_over, LIMIT);
    $display("latency_monitor: %0d head columns read from the banks after a change of W, worst %0d cycles, %0d off their 9 + R - c",
             leading, leading_worst, leading_off);
    $display("latency_monitor: %0d reads delayed by a bank write, worst %0d cycles", delayed, delayed_worst);
    $display("latency_monitor: %0d P2 delay-line reads, worst %0d cycles", p2_reads, p2_worst);
    $display("LATENCY planned %0d planned_worst %0d cubic %0d linear %0d head %0d head_worst %0d head_over %0d leading %0d leading_worst %0d leading_off %0d delayed %0d delayed_worst %0d p2 %0d p2_worst %0d estimates %0d errors %0d",
             planned, planned_worst, cubic_reads, linear_reads, head, head_worst, head_over, leading, leading_worst, leading_off, delayed, delayed_worst,
             p2_reads, p2_worst, estimates, errors);
  end

endmodule

// Watch the estimate path from outside
bind estimate_path latency_monitor #(
  .FILTER_TAPS (FILTER_TAPS)
) u_latency_monitor (
  .clk           (clk),
  .reset_n       (reset_n),
  .read_active   (read_active),
  .read_request  (read_request),
  .read_issue    (read_issue),
  .read_banks    (read_banks),
  .write_banks   (write_banks),
  .read_id       (read_symbol.id),
  .read_p2       (read_symbol.p2),
  .read_cubic    (read_symbol.cubic),
  .read_dx_code  (read_symbol.dx_code),
  .read_dp_code  (read_symbol.dp_code),
  .head_read     (u_bank_controller.sampled_valid && u_bank_controller.column_sampled.head),
  .est_valid     (est_valid),
  .est_last      (est_last),
  .est_carrier   (est_carrier)
);
