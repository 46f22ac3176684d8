// -----------------------------------------------------------------------------
// twc_pair_buffer.sv: output queue of pixel pairs sent against credits
// -----------------------------------------------------------------------------

module twc_pair_buffer (
  input  logic        clk_core,
  input  logic        reset_n,
  input  logic        scan_en,

  // pair from the filters
  input  logic        filter_valid,
  input  logic [63:0] filter_data,
  input  logic        filter_first,
  input  logic        filter_end,

  // issue reservation and returned credits
  input  logic        issue,
  input  logic        credit,
  output logic        room_ready,

  // pair port registers
  output logic        pair_valid,
  output logic [63:0] pair_data,
  output logic        pair_first,
  output logic        pair_end
);

  // ---------------------------------------------------------------------------
  // Reservation
  // ---------------------------------------------------------------------------

  // Every pair from issue until it is sent holds an entry, so the queue can
  // take the whole pipeline when credits stop.
  localparam int DEPTH = 8;

  logic       send;
  logic [3:0] reserved;

  assign room_ready = (reserved < 4'(DEPTH));

  always_ff @(posedge clk_core) begin
    if (!reset_n)
      reserved <= 4'd0;
    else
      reserved <= reserved + 4'(issue) - 4'(send);
  end

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0][65:0] entry;
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic [3:0]             count;
  logic [3:0]             credits;
  logic                   queue_empty;
  logic                   push;

  assign queue_empty = (count == 4'd0);
  assign send        = (credits != 4'd0) && (!queue_empty || filter_valid);
  assign push        = filter_valid && !(queue_empty && send);

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry

    logic        entry_clock;
    logic [65:0] entry_q;

    twc_clock_gate u_entry_gate (
      .clk       (clk_core),
      .enable    (push && (write_pointer == 3'(index))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= {filter_end, filter_first, filter_data};
    end

    assign entry[index] = entry_q;

  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
      credits       <= 4'd8;
    end else begin
      count   <= count + 4'(push) - 4'(send && !queue_empty);
      credits <= credits - 4'(send) + 4'(credit);
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (send && !queue_empty)
        read_pointer <= read_pointer + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Pair port registers
  // ---------------------------------------------------------------------------

  logic port_clock;

  twc_clock_gate u_port_gate (
    .clk       (clk_core),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (port_clock)
  );

  always_ff @(posedge port_clock) begin
    if (queue_empty)
      {pair_end, pair_first, pair_data} <= {filter_end, filter_first, filter_data};
    else
      {pair_end, pair_first, pair_data} <= entry[read_pointer];
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n)
      pair_valid <= 1'b0;
    else
      pair_valid <= send;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // A pair that finds the queue empty and a credit left is sent in the next
  // cycle, which completes the issue-to-port latency of eight cycles.
  logic bypass_expected;

  always_ff @(posedge clk_core) begin
    if (!reset_n)
      bypass_expected <= 1'b0;
    else
      bypass_expected <= filter_valid && queue_empty && (credits != 4'd0);
  end

  always_ff @(posedge clk_core) begin
    if (reset_n) begin
      pair_bypass        : assert (!bypass_expected || pair_valid);
      pair_no_overflow   : assert (!(push && !(send && !queue_empty) && (count == 4'(DEPTH))));
      pair_reserve_limit : assert (reserved <= 4'(DEPTH));
      pair_credit_limit  : assert (!(credit && (credits == 4'd8) && !send));
    end
  end

endmodule
