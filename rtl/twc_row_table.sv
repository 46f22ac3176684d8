// -----------------------------------------------------------------------------
// twc_row_table.sv: window row slots and window status
// -----------------------------------------------------------------------------

module twc_row_table (
  input  logic              clk_core,
  input  logic              reset_n,
  input  logic              scan_en,

  // fill beat in the bank write stage
  input  logic              fill_write,
  input  logic [4:0]        fill_slot,
  input  logic [6:0]        fill_block,
  input  logic [10:0]       fill_base,
  input  logic              fill_epoch,
  input  logic              fill_first,
  input  logic              fill_last,

  // strip rows
  input  logic              row_start,
  input  logic              row_epoch,
  input  logic [11:0]       row_low,
  input  logic              row_retire,
  input  logic              row_retire_band_end,
  input  logic              band_marker,

  // slots, bases in words (texel column / 2)
  output logic [31:0][10:0] slot_base,
  output logic [31:0][6:0]  slot_block,
  output logic [31:0]       slot_epoch,
  output logic [31:0]       slot_valid,

  // window status bundle
  output logic [11:0]       window_low_row,
  output logic              window_epoch,
  output logic              window_busy
);

  // ---------------------------------------------------------------------------
  // Row slots
  // ---------------------------------------------------------------------------

  // The band ends when its strip_end row has read the banks and its end
  // marker has passed the fill buffer, whichever comes last. Beats of the band
  // are written until the marker, so the slots are cleared only then.
  logic band_retired;
  logic band_marker_seen;
  logic band_end;

  assign band_end = (band_retired || (row_retire && row_retire_band_end))
                 && (band_marker_seen || band_marker);

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      band_retired     <= 1'b0;
      band_marker_seen <= 1'b0;
    end else if (band_end) begin
      band_retired     <= 1'b0;
      band_marker_seen <= 1'b0;
    end else begin
      if (row_retire && row_retire_band_end)
        band_retired <= 1'b1;
      if (band_marker)
        band_marker_seen <= 1'b1;
    end
  end

  for (genvar slot = 0; slot < 32; slot++) begin : g_slot

    logic        slot_take;
    logic        slot_clock;
    logic [10:0] base_q;
    logic [6:0]  block_q;
    logic        epoch_q;

    assign slot_take = fill_write && fill_first && (fill_slot == 5'(slot));

    twc_clock_gate u_slot_gate (
      .clk       (clk_core),
      .enable    (slot_take),
      .scan_en   (scan_en),
      .gated_clk (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      base_q  <= fill_base;
      block_q <= fill_block;
      epoch_q <= fill_epoch;
    end

    assign slot_base[slot]  = base_q;
    assign slot_block[slot] = block_q;
    assign slot_epoch[slot] = epoch_q;

    // A first beat invalidates the slot, a last beat validates it once written.
    // The band end wins: the fill buffer passes the marker on no earlier than
    // the write of its band's last beat, so a beat written with the band end
    // belongs to the old band, and none of the old band is written after it.
    always_ff @(posedge clk_core) begin
      if (!reset_n)
        slot_valid[slot] <= 1'b0;
      else if (band_end)
        slot_valid[slot] <= 1'b0;
      else if (fill_write && (fill_slot == 5'(slot)) && (fill_first || fill_last))
        slot_valid[slot] <= fill_last;
    end

  end

  // ---------------------------------------------------------------------------
  // Strip-row switch
  // ---------------------------------------------------------------------------

  // rows_open counts strip rows started and not yet retired. A started row
  // switches the bundle once every older row has read the banks. The start
  // is registered first, because it ends the issue decision's long path.
  logic [1:0] rows_open;
  logic       switch_pending;
  logic       row_switch;
  logic       row_started;

  always_ff @(posedge clk_core) begin
    if (!reset_n)
      row_started <= 1'b0;
    else
      row_started <= row_start;
  end

  assign row_switch = switch_pending && (rows_open == (row_retire ? 2'd2 : 2'd1));

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      rows_open      <= 2'd0;
      switch_pending <= 1'b0;
    end else begin
      rows_open <= rows_open + 2'(row_started) - 2'(row_retire);
      if (row_started)
        switch_pending <= 1'b1;
      else if (row_switch)
        switch_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      window_low_row <= 12'd0;
      window_epoch   <= 1'b0;
      window_busy    <= 1'b0;
    end else if (row_switch) begin
      window_low_row <= row_low;
      window_epoch   <= row_epoch;
      window_busy    <= 1'b1;
    end else if (band_end) begin
      window_busy    <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (reset_n) begin
      row_single_pending : assert (!(row_started && switch_pending));
      band_single_marker : assert (!(band_marker && band_marker_seen));
      row_retire_open    : assert (!(row_retire && (rows_open == 2'd0)));
      row_open_limit     : assert (!(row_started && (rows_open == 2'd2) && !row_retire));
    end
  end

endmodule
