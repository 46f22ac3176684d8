// -----------------------------------------------------------------------------
// twc_stream_sink.sv: display pipe model and pair checker
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module twc_stream_sink
  import twc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tvalid,
  output logic         tready,
  input  logic [511:0] tdata,
  input  logic [63:0]  tkeep,
  input  logic [15:0]  tuser
);

  localparam int BURST_LOW_CYCLES = 500;
  localparam int BURST_BEATS      = 8;

  bit           seen_reset = 0;
  bit           held       = 0;
  logic [511:0] held_data;
  logic [63:0]  held_keep;
  logic [15:0]  held_user;
  int           low_remaining   = 0;
  int           low_run         = 0;
  int           burst_remaining = 0;

  initial tready = 1'b0;

  // ---------------------------------------------------------------------------
  // Pair check of one lane
  // ---------------------------------------------------------------------------

  function automatic void check_lane(int lane);
    expected_pair_t expected;
    logic [63:0]    data;
    logic           first;
    logic           last;

    data  = tdata[64*lane +: 64];
    first = tuser[lane];
    last  = tuser[8+lane];
    if (expected_pairs[lane].size() == 0) begin
      fail($sformatf("lane %0d carries pair %016h that no frame expects", lane, data));
      return;
    end
    expected = expected_pairs[lane].pop_front();
    if (data !== expected.data || first !== expected.first || last !== expected.last)
      fail($sformatf("lane %0d band %0d row %0d x %0d: got %016h first %b end %b, expected %016h first %b end %b",
                     lane, expected.band, expected.row, expected.column, data, first, last,
                     expected.data, expected.first, expected.last));
    if (lane_first_cycle[lane] < 0)
      lane_first_cycle[lane] = core_cycle;
    lane_last_cycle[lane] = core_cycle;
    lane_pairs[lane]++;
    if (expected.row >= steady_row_from) begin
      if (steady_first_cycle[lane] < 0)
        steady_first_cycle[lane] = core_cycle;
      steady_last_cycle[lane] = core_cycle;
      steady_pairs[lane]++;
    end
    pairs_received++;
  endfunction

  // ---------------------------------------------------------------------------
  // Beat checks and ready pattern, reset with the block's core reset (ARESETn)
  // ---------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    bit next_ready;

    if (!rst_n) begin
      seen_reset      <= 1;
      tready          <= 1'b1;
      held            <= 0;
      low_remaining   = 0;
      low_run         = 0;
      burst_remaining = 0;
    end else if (seen_reset) begin

      // Stream rules
      if (held && (tvalid !== 1'b1 || tdata !== held_data || tkeep !== held_keep || tuser !== held_user))
        fail("AXI-Stream beat changed or was withdrawn before it was accepted");
      if (tvalid === 1'b1) begin
        if (tkeep == '0)
          fail("axis_tvalid with no lane kept");
        for (int lane = 0; lane < NUM_LANES; lane++) begin
          if (tkeep[8*lane +: 8] != 8'h00 && tkeep[8*lane +: 8] != 8'hFF)
            fail($sformatf("lane %0d tkeep %02h is neither 00 nor FF", lane, tkeep[8*lane +: 8]));
          if (lane >= NUM_SLICES && tkeep[8*lane +: 8] != 8'h00)
            fail($sformatf("lane %0d has no slice but is kept", lane));
        end
      end else if (tvalid !== 1'b0) begin
        fail("axis_tvalid is unknown");
      end

      // Pairs
      if (tvalid === 1'b1 && tready) begin
        last_progress_cycle = core_cycle;
        for (int lane = 0; lane < NUM_SLICES; lane++)
          if (tkeep[8*lane +: 8] == 8'hFF)
            check_lane(lane);
      end

      // Full rate from a full lane FIFO
      if (burst_remaining > 0) begin
        if (!(tvalid === 1'b1 && tready && tkeep[7:0] == 8'hFF))
          fail($sformatf("lane 0 did not deliver its eight buffered pairs on consecutive beats (beat %0d)",
                         BURST_BEATS - burst_remaining));
        burst_remaining = burst_remaining - 1;
      end

      held      <= (tvalid === 1'b1) && !tready;
      held_data <= tdata;
      held_keep <= tkeep;
      held_user <= tuser;

      // Ready for the next cycle
      if (burst_remaining > 0) begin
        next_ready = 1;
      end else if (low_remaining > 0) begin
        low_remaining = low_remaining - 1;
        next_ready = 0;
      end else if (random_permille(sink_low_permille)) begin
        low_remaining = random_range(sink_low_min, sink_low_max) - 1;
        next_ready = 0;
      end else begin
        next_ready = random_percent(sink_ready_percent);
      end

      if (!next_ready) begin
        low_run = low_run + 1;
      end else begin
        if (!tready && sink_check_burst && low_run >= BURST_LOW_CYCLES && lane_pairs[0] >= longint'(STRIP_WIDTH) &&
            expected_pairs[0].size() >= BURST_BEATS &&
            expected_pairs[0][BURST_BEATS-1].band == expected_pairs[0][0].band) begin
          burst_remaining = BURST_BEATS;
          sink_burst_checks++;
        end
        low_run = 0;
      end
      tready <= next_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Stream in reset
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n && seen_reset && tvalid !== 1'b0)
      fail("axis_tvalid is not low during core reset");
  end

endmodule
