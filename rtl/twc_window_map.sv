// -----------------------------------------------------------------------------
// twc_window_map.sv: map both eyes' quads into the window
// -----------------------------------------------------------------------------

module twc_window_map (
  input  logic                 clk_core,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 load,

  // issued pair (weights, edge-clamped columns and row flags)
  input  logic [1:0][7:0]      weight_x,
  input  logic [1:0][7:0]      weight_y,
  input  logic [1:0][4:0]      row_index,
  input  logic [1:0][11:0]     column_first,
  input  logic [1:0][11:0]     column_second,
  input  logic [1:0]           row_below,
  input  logic [1:0]           row_above,
  input  logic [1:0][31:0]     row_slot,
  input  logic                 pair_first,
  input  logic                 pair_last,
  input  logic                 pair_strip_end,

  // strip row and layer
  input  logic [4:0]           row_low_index,
  input  logic [4:0]           row_high_index,
  input  logic [31:0]          row_low_slot,
  input  logic [31:0]          row_high_slot,
  input  logic [6:0]           row_low_block,
  input  logic [6:0]           row_next_block,
  input  logic                 row_epoch,

  // next strip row, taken when a row starts
  input  logic                 row_start,
  input  logic [11:0]          packet_low,
  input  logic                 packet_epoch,

  // row table, bases in words (texel column / 2)
  input  logic [31:0][10:0]    slot_base,
  input  logic [31:0][6:0]     slot_block,
  input  logic [31:0]          slot_epoch,
  input  logic [31:0]          slot_valid,

  output logic                 rows_ready,

  // mapping registers
  output logic [1:0][7:0]      map_need,
  output logic [1:0][7:0][7:0] map_address,
  output logic [1:0][3:0][2:0] map_tap_bank,
  output logic [1:0][3:0]      map_tap_half,
  output logic [1:0][7:0]      map_weight_x,
  output logic [1:0][7:0]      map_weight_y,
  output logic                 map_first,
  output logic                 map_last,
  output logic                 map_strip_end
);

  // ---------------------------------------------------------------------------
  // Column clamp into a row's window
  // ---------------------------------------------------------------------------

  // Returns bits 6:0 of clamp(column, base, base + 127), which select word,
  // bank and half. The compares are split at bit 7, so that the decrements
  // fall on the early column and only short compares follow the slot lookup.
  // The base is even, so base + 127 ends in base[6:0] - 1.
  function automatic logic [6:0] window_column(input logic [11:0] column, input logic [11:0] base);
    logic [4:0] high;
    logic [6:0] low;
    logic [4:0] base_high;
    logic [6:0] base_low;
    logic       below;
    logic       above;
    high      = column[11:7];
    low       = column[6:0];
    base_high = base[11:7];
    base_low  = base[6:0];
    below     = (high < base_high) || ((high == base_high) && (low < base_low));
    above     = ((high >= 5'd2) && ((high - 5'd2) >= base_high))
             || ((high >= 5'd1) && ((high - 5'd1) == base_high) && (low >= base_low));
    if (below)
      window_column = base_low;
    else if (above)
      window_column = base_low - 7'd1;
    else
      window_column = low;
  endfunction

  // ---------------------------------------------------------------------------
  // Slot readiness for the strip row
  // ---------------------------------------------------------------------------

  // Rows low .. low + 31 fill every slot once, so slot k must hold the row of
  // block low_block, or the next block where k lies below low's own slot.
  function automatic logic [31:0] ready_slots(input logic [4:0] low_index, input logic epoch, input logic [6:0] low_block, input logic [6:0] next_block);
    for (int slot = 0; slot < 32; slot++) begin
      ready_slots[slot] = slot_valid[slot]
                        & (slot_epoch[slot] == epoch)
                        & (slot_block[slot] == ((5'(slot) < low_index) ? next_block : low_block));
    end
  endfunction

  // Readiness is registered for the row that the stepper registers will hold,
  // to keep the table compares off the issue decision. A slot therefore shows
  // valid a cycle late. It shows a refill a cycle late too, which is safe
  // because a slot is refilled only after every pair needing its row has read.
  logic [31:0] slot_ready;

  always_ff @(posedge clk_core) begin
    if (!reset_n)
      slot_ready <= '0;
    else if (row_start)
      slot_ready <= ready_slots(packet_low[4:0], packet_epoch, packet_low[11:5], packet_low[11:5] + 7'd1);
    else
      slot_ready <= ready_slots(row_low_index, row_epoch, row_low_block, row_next_block);
  end

  // ---------------------------------------------------------------------------
  // Strip-row slot candidates
  // ---------------------------------------------------------------------------

  // A clamped row is the strip row's first or last row. Bases are looked up
  // for every candidate and the clamp selects among finished column results,
  // so the row flags do not sit in front of the lookups.
  logic [10:0] base_low_word;
  logic [10:0] base_high_word;
  logic        ready_low;
  logic        ready_high;

  always_comb begin
    base_low_word  = '0;
    base_high_word = '0;
    for (int slot = 0; slot < 32; slot++) begin
      base_low_word  = base_low_word  | (slot_base[slot] & {11{row_low_slot[slot]}});
      base_high_word = base_high_word | (slot_base[slot] & {11{row_high_slot[slot]}});
    end
  end

  assign ready_low  = |(row_low_slot & slot_ready);
  assign ready_high = |(row_high_slot & slot_ready);

  // ---------------------------------------------------------------------------
  // Per-eye mapping
  // ---------------------------------------------------------------------------

  logic [1:0]           eye_ready;
  logic [1:0][7:0]      need;
  logic [1:0][7:0][7:0] address;
  logic [1:0][3:0][2:0] tap_bank;
  logic [1:0][3:0]      tap_half;

  for (genvar eye = 0; eye < 2; eye++) begin : g_eye

    logic            row_inside;
    logic [31:0]     next_slot;
    logic [4:0]      slot_first;
    logic [4:0]      slot_second;
    logic [10:0]     base_sample_word;
    logic [10:0]     base_next_word;
    logic [3:0][6:0] column_sample;
    logic [1:0][6:0] column_low;
    logic [1:0][6:0] column_high;
    logic [3:0][6:0] tap_column;
    logic [3:0][7:0] tap_address;

    // row clamp to the strip row's rows, as slots
    assign row_inside = !row_below[eye] && !row_above[eye];
    assign next_slot  = {row_slot[eye][30:0], row_slot[eye][31]};

    assign slot_first  = row_below[eye] ? row_low_index
                       : row_above[eye] ? row_high_index
                       :                  row_index[eye];
    assign slot_second = row_inside ? row_index[eye] + 5'd1 : slot_first;

    // slot lookup of the sample's row and the next
    always_comb begin
      base_sample_word = '0;
      base_next_word   = '0;
      for (int slot = 0; slot < 32; slot++) begin
        base_sample_word = base_sample_word | (slot_base[slot] & {11{row_slot[eye][slot]}});
        base_next_word   = base_next_word   | (slot_base[slot] & {11{next_slot[slot]}});
      end
    end

    assign eye_ready[eye] = row_below[eye] ? ready_low
                          : row_above[eye] ? ready_high
                          :                  (|(row_slot[eye] & slot_ready) && |(next_slot & slot_ready));

    // column clamp against every candidate base
    assign column_sample[0] = window_column(column_first[eye],  {base_sample_word, 1'b0});
    assign column_sample[1] = window_column(column_second[eye], {base_sample_word, 1'b0});
    assign column_sample[2] = window_column(column_first[eye],  {base_next_word, 1'b0});
    assign column_sample[3] = window_column(column_second[eye], {base_next_word, 1'b0});
    assign column_low[0]    = window_column(column_first[eye],  {base_low_word, 1'b0});
    assign column_low[1]    = window_column(column_second[eye], {base_low_word, 1'b0});
    assign column_high[0]   = window_column(column_first[eye],  {base_high_word, 1'b0});
    assign column_high[1]   = window_column(column_second[eye], {base_high_word, 1'b0});

    // taps: 0 = (y0, x0), 1 = (y0, x1), 2 = (y1, x0), 3 = (y1, x1)
    for (genvar tap = 0; tap < 4; tap++) begin : g_column
      assign tap_column[tap] = row_below[eye] ? column_low[tap % 2]
                             : row_above[eye] ? column_high[tap % 2]
                             :                  column_sample[tap];
    end

    for (genvar tap = 0; tap < 4; tap++) begin : g_tap
      logic [4:0] tap_slot;
      assign tap_slot            = (tap < 2) ? slot_first : slot_second;
      assign tap_bank[eye][tap]  = {tap_slot[0], tap_column[tap][2:1]};
      assign tap_address[tap]    = {tap_slot[4:1], tap_column[tap][6:3]};
      assign tap_half[eye][tap]  = tap_column[tap][0];
    end

    // words by bank
    always_comb begin
      for (int bank = 0; bank < 8; bank++) begin
        need[eye][bank]    = 1'b0;
        address[eye][bank] = '0;
        for (int tap = 0; tap < 4; tap++) begin
          if (tap_bank[eye][tap] == 3'(bank)) begin
            need[eye][bank]    = 1'b1;
            address[eye][bank] = address[eye][bank] | tap_address[tap];
          end
        end
      end
    end

    // one eye's quad never needs two words of one bank
    always_ff @(posedge clk_core) begin
      if (load) begin
        for (int tap = 0; tap < 4; tap++) begin
          for (int other = 0; other < 4; other++) begin
            if ((other > tap) && (tap_bank[eye][tap] == tap_bank[eye][other])) begin
              quad_bank_unique : assert (tap_address[tap] == tap_address[other]);
            end
          end
        end
      end
    end

  end

  assign rows_ready = &eye_ready;

  // ---------------------------------------------------------------------------
  // Mapping registers
  // ---------------------------------------------------------------------------

  logic map_clock;

  twc_clock_gate u_map_gate (
    .clk       (clk_core),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (map_clock)
  );

  always_ff @(posedge map_clock) begin
    map_need      <= need;
    map_address   <= address;
    map_tap_bank  <= tap_bank;
    map_tap_half  <= tap_half;
    map_first     <= pair_first;
    map_last      <= pair_last;
    map_strip_end <= pair_strip_end;
    map_weight_x  <= weight_x;
    map_weight_y  <= weight_y;
  end

endmodule
