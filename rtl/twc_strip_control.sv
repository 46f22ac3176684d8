// -----------------------------------------------------------------------------
// twc_strip_control.sv: pixel issue and strip-row state
// -----------------------------------------------------------------------------

module twc_strip_control (
  input  logic        clk_core,
  input  logic        reset_n,
  input  logic        scan_en,

  // next strip row
  input  logic        packet_ready,
  input  logic [11:0] packet_low,
  input  logic [11:0] packet_high,
  input  logic        packet_epoch,
  input  logic        packet_strip_end,

  // band end marker, passed on after the band's last beat is written
  input  logic        band_marker,

  // pipeline state
  input  logic        rows_ready,
  input  logic        pair_complete,
  input  logic        room_ready,

  // stepper control
  output logic        issue,
  output logic        row_start,
  output logic        row_open,

  // stepper register and mapping register stages
  output logic        pair_first,
  output logic        pair_last,
  output logic        map_load,
  output logic        map_valid,

  // strip row in progress
  output logic [11:0] row_low,
  output logic [11:0] row_high,
  output logic        row_epoch,
  output logic        row_strip_end,
  output logic [31:0] row_low_slot,
  output logic [31:0] row_high_slot,
  output logic [6:0]  row_low_block,
  output logic [6:0]  row_next_block
);

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  // A pair leaves the stepper registers when both eyes' rows are in the window
  // and the mapping registers are free. A new pair is issued into the free
  // stepper registers only with room in the pair buffer for it.
  logic       stepper_valid;
  logic       stepper_free;
  logic       packet_allowed;
  logic [6:0] pixel;

  assign map_load     = stepper_valid && rows_ready && (!map_valid || pair_complete);
  assign stepper_free = !stepper_valid || map_load;
  assign issue        = stepper_free && room_ready && (row_open || (packet_ready && packet_allowed));
  assign row_start    = issue && !row_open;

  // ---------------------------------------------------------------------------
  // Band change
  // ---------------------------------------------------------------------------

  // After a strip_end row the next packet belongs to a new band, and it starts
  // only once this band's end marker has arrived. Otherwise a slice that ends
  // early would show the new epoch to the fetch gate while other slices still
  // wait for rows of the old band.
  logic band_waiting;
  logic band_marker_seen;

  assign packet_allowed = !band_waiting || band_marker_seen;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      band_waiting     <= 1'b0;
      band_marker_seen <= 1'b0;
    end else begin
      if (row_start)
        band_waiting <= packet_strip_end;

      if (row_start && band_waiting)
        band_marker_seen <= 1'b0;
      else if (band_marker)
        band_marker_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      stepper_valid <= 1'b0;
      map_valid     <= 1'b0;
      row_open      <= 1'b0;
    end else begin
      if (issue)
        stepper_valid <= 1'b1;
      else if (map_load)
        stepper_valid <= 1'b0;

      if (map_load)
        map_valid <= 1'b1;
      else if (pair_complete)
        map_valid <= 1'b0;

      if (row_start)
        row_open <= 1'b1;
      else if (issue && (pixel == 7'd94))
        row_open <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Pixel counter
  // ---------------------------------------------------------------------------

  logic issue_clock;

  twc_clock_gate u_issue_gate (
    .clk       (clk_core),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    pixel      <= row_open ? pixel + 7'd1 : 7'd0;
    pair_first <= !row_open;
    pair_last  <= row_open && (pixel == 7'd94);
  end

  // ---------------------------------------------------------------------------
  // Strip-row registers
  // ---------------------------------------------------------------------------

  logic row_clock;

  twc_clock_gate u_row_gate (
    .clk       (clk_core),
    .enable    (row_start),
    .scan_en   (scan_en),
    .gated_clk (row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_low        <= packet_low;
    row_high       <= packet_high;
    row_epoch      <= packet_epoch;
    row_strip_end  <= packet_strip_end;
    row_low_slot   <= 32'd1 << packet_low[4:0];
    row_high_slot  <= 32'd1 << packet_high[4:0];
    row_low_block  <= packet_low[11:5];
    row_next_block <= packet_low[11:5] + 7'd1;
  end

endmodule
