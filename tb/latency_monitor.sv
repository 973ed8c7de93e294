// Read-to-estimate latency monitor

module latency_monitor (
  input logic        clk,
  input logic        reset_n,

  input logic        read_active,
  input logic        read_p2,
  input logic        read_cubic,
  input logic        read_carried,
  input logic        read_written,
  input logic [3:0]  read_banks,
  input logic [3:0]  write_banks,
  input logic        window_room,
  input logic        read_issue,
  input logic        window_write,

  input logic        filter_issue,
  input logic        column_end,
  input logic [1:0]  right_reach,
  input logic        est_valid
);

  typedef struct {
    longint wanted_edge;
    longint address_edge;
    longint window_edge;
    bit     delayed;
    bit     p2;
    bit     cubic;
  } column_record_t;

  typedef struct {
    column_record_t column;
    longint         issue_edge;
  } carrier_record_t;

  column_record_t  reads [$];
  column_record_t  window [$];
  carrier_record_t carriers [$];
  column_record_t  issued;
  column_record_t  landed;
  carrier_record_t done;

  longint edge_count = 0;
  longint wanted_edge;
  bit     blocked;
  int     dwell;
  int     latency;

  int measured = 0;
  int measured_p2 = 0;
  int measured_cubic = 0;
  int measured_linear = 0;
  int best = -1;
  int worst = -1;
  int waited = 0;
  int waited_worst = -1;
  int longest = -1;
  int delayed_reads = 0;
  int delayed_estimates = 0;
  int delayed_worst = -1;
  int errors = 0;

  function automatic void error(input string text);
    errors++;
    $display("latency_monitor ERROR at %0t: %s", $time, text);
  endfunction

  // Sample the cycle's values at each edge
  // Edge n here is the edge that loads whatever the cycle before it offers, so an est_valid seen
  // high at edge n was registered at edge n - 1.
  always @(posedge clk) begin
    edge_count++;

    if (!reset_n) begin
      reads.delete();
      carriers.delete();
      window.delete();
      blocked = 0;
    end else begin

      // Close the estimate registered at the previous edge
      // The cycles that its newest column sat in the window after it could first be taken are queueing,
      // not latency, so they are taken off. A carrier that waited for its column has none.
      if (est_valid) begin
        if (carriers.size() == 0) begin
          error("an estimate with no carrier behind it");
        end else begin
          done = carriers.pop_front();
          dwell = int'(done.issue_edge - done.column.window_edge - 1);
          latency = int'(edge_count - 1 - done.column.address_edge) - dwell;
          if (done.column.delayed) begin
            delayed_estimates++;
            if (latency + int'(done.column.address_edge - done.column.wanted_edge) > delayed_worst)
              delayed_worst = latency + int'(done.column.address_edge - done.column.wanted_edge);
          end else begin
            measured++;
            if (done.column.p2)
              measured_p2++;
            else if (done.column.cubic)
              measured_cubic++;
            else
              measured_linear++;
            if (latency > worst)
              worst = latency;
            if (best < 0 || latency < best)
              best = latency;
            if (dwell == 0) begin
              waited++;
              if (latency > waited_worst)
                waited_worst = latency;
            end
          end
          if (int'(edge_count - 1 - done.column.address_edge) > longest)
            longest = int'(edge_count - 1 - done.column.address_edge);
        end
      end

      // Follow each issued carrier from its newest column
      // The window queue starts at the filter's current column, so the newest column is right_reach further on.
      if (filter_issue) begin
        if (window.size() <= int'(right_reach) || window[right_reach].window_edge >= edge_count) begin
          error("a carrier issued ahead of its column");
        end else begin
          carriers.push_back('{column: window[right_reach], issue_edge: edge_count});
          if (column_end)
            void'(window.pop_front());
        end
      end

      // Match each window write to its read, in order
      if (window_write) begin
        if (reads.size() == 0) begin
          error("a window write with no read behind it");
        end else begin
          landed = reads.pop_front();
          landed.window_edge = edge_count;
          window.push_back(landed);
        end
      end

      // Count a read held back by a bank write once
      if (read_active && window_room && !read_p2 && (!read_carried || read_written)
          && (read_banks & write_banks) != 4'b0000 && !blocked) begin
        blocked = 1;
        wanted_edge = edge_count;
        delayed_reads++;
      end

      // Stamp each read address with its edge
      if (read_issue) begin
        issued.address_edge = edge_count;
        issued.wanted_edge = blocked ? wanted_edge : edge_count;
        issued.window_edge = 0;
        issued.delayed = blocked;
        issued.p2 = read_p2;
        issued.cubic = read_cubic;
        reads.push_back(issued);
        blocked = 0;
      end
    end
  end

  // Report once the bench finishes
  final begin
    $display("latency_monitor: %0d estimates (P2 %0d, cubic %0d, linear %0d), %0d to %0d cycles from the read address less the window wait",
             measured, measured_p2, measured_cubic, measured_linear, best, worst);
    $display("latency_monitor: %0d estimates waited for their column, worst %0d cycles, longest read to estimate %0d cycles",
             waited, waited_worst, longest);
    $display("latency_monitor: %0d reads delayed by a bank write, %0d estimates took one, worst %0d cycles from the first try",
             delayed_reads, delayed_estimates, delayed_worst);
    $display("LATENCY measured %0d worst %0d p2 %0d cubic %0d linear %0d waited %0d waited_worst %0d delayed_reads %0d delayed_estimates %0d delayed_worst %0d errors %0d",
             measured, worst, measured_p2, measured_cubic, measured_linear, waited, waited_worst, delayed_reads,
             delayed_estimates, delayed_worst, errors);
  end

endmodule

// Watch the estimate path from outside
// The newest column is found from right_reach, not from the unpacked tap_slot array. An early version of this
// monitor that read tap_slot saw the bench's first estimates of each symbol change once, which could not be
// reproduced later and for which no loop or race was found in the RTL.
bind estimate_path latency_monitor u_latency_monitor (
  .clk          (clk),
  .reset_n      (reset_n),
  .read_active  (u_read_sequencer.active),
  .read_p2      (read_symbol.p2),
  .read_cubic   (read_symbol.cubic),
  .read_carried (u_read_sequencer.carried),
  .read_written (u_read_sequencer.written),
  .read_banks   (read_banks),
  .write_banks  (write_banks),
  .window_room  (window_room),
  .read_issue   (read_issue),
  .window_write (window_write),
  .filter_issue (u_tap_network.issue),
  .column_end   (u_tap_network.column_end),
  .right_reach  (u_tap_network.right_reach),
  .est_valid    (est_valid)
);
