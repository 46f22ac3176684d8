// -----------------------------------------------------------------------------
// twc_footprint_merge.sv: word reuse, merge, conflict check and bank requests
// -----------------------------------------------------------------------------

module twc_footprint_merge (
  input  logic                 clk_core,
  input  logic                 reset_n,
  input  logic                 scan_en,

  // pair in the mapping registers
  input  logic                 map_valid,
  input  logic [1:0][7:0]      map_need,
  input  logic [1:0][7:0][7:0] map_address,
  input  logic [1:0][3:0][2:0] map_tap_bank,
  input  logic [1:0][3:0]      map_tap_half,
  input  logic [1:0][7:0]      map_weight_x,
  input  logic [1:0][7:0]      map_weight_y,
  input  logic                 map_first,
  input  logic                 map_last,
  input  logic                 map_strip_end,

  // fill buffer
  input  logic                 fill_pending,
  input  logic                 fill_full,
  input  logic                 fill_arriving,
  input  logic                 fill_parity,

  output logic                 pair_complete,
  output logic                 fill_write,

  // bank reads
  output logic [7:0]           bank_read,
  output logic [7:0][7:0]      bank_read_address,

  // crossbar control
  output logic [1:0]           service_load,
  output logic                 service_complete,
  output logic [1:0][3:0]      service_held,
  output logic [1:0][3:0][2:0] service_bank,
  output logic [1:0][3:0][1:0] service_slot,
  output logic [1:0][3:0]      service_half,
  output logic [1:0][7:0]      service_weight_x,
  output logic [1:0][7:0]      service_weight_y,
  output logic                 service_first,
  output logic                 service_end,

  // strip-row retirement
  output logic                 row_retire,
  output logic                 row_retire_band_end
);

  // ---------------------------------------------------------------------------
  // Held words of each eye's previous quad
  // ---------------------------------------------------------------------------

  logic [1:0][7:0]      held_valid;
  logic [1:0][7:0][7:0] held_address;
  logic [1:0][7:0][1:0] held_slot;
  logic                 second_service;
  logic                 serve_right_first;

  // Held words are ignored at a strip-row start. After a conflict the first
  // eye's words are held, so only the eye served second still ignores its
  // words in the pair's second cycle, because they belong to an earlier strip
  // row or to the time before a reset.
  logic [1:0]           held_cleared;

  assign held_cleared[0] = map_first && !(second_service && !serve_right_first);
  assign held_cleared[1] = map_first && !(second_service && serve_right_first);

  // ---------------------------------------------------------------------------
  // Reuse, merge and conflict check
  // ---------------------------------------------------------------------------

  logic [1:0][7:0] reuse;
  logic [1:0][7:0] read;
  logic [7:0]      clash;
  logic            conflict;

  for (genvar eye = 0; eye < 2; eye++) begin : g_reuse
    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
      assign reuse[eye][bank] = !held_cleared[eye]
                              && held_valid[eye][bank]
                              && (held_address[eye][bank] == map_address[eye][bank]);
      assign read[eye][bank]  = map_need[eye][bank] && !reuse[eye][bank];
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_clash
    assign clash[bank] = read[0][bank] && read[1][bank] && (map_address[0][bank] != map_address[1][bank]);
  end

  assign conflict = |clash;

  // ---------------------------------------------------------------------------
  // Eye order on a conflict
  // ---------------------------------------------------------------------------

  // The base revision serves the left eye first. Only this signal, the held
  // word clear and the two service masks below depend on the order.
  assign serve_right_first = 1'b0;

  // ---------------------------------------------------------------------------
  // Service of the pair and fill write choice
  // ---------------------------------------------------------------------------

  logic       fill_forced;
  logic       serving;
  logic [1:0] serve;
  logic [7:0] read_banks;
  logic [7:0] fill_banks;
  logic [7:0] read_left;

  // A beat arriving at a full buffer takes this cycle's banks from the pair.
  assign fill_forced = fill_full && fill_arriving;
  assign serving     = map_valid && !fill_forced;

  assign serve[0]      = serving && !(conflict && serve_right_first);
  assign serve[1]      = serving && !(conflict && !serve_right_first);
  assign pair_complete = serving && !conflict;

  for (genvar bank = 0; bank < 8; bank++) begin : g_service
    assign read_left[bank]  = serve[0] && read[0][bank];
    assign read_banks[bank] = read_left[bank] || (serve[1] && read[1][bank]);
    assign fill_banks[bank] = ((bank >= 4) == fill_parity);
  end

  // The beat's banks are checked against both service outcomes, and the
  // conflict only selects between them, to keep the fill choice short.
  logic fill_clear_both;
  logic fill_clear_first;

  assign fill_clear_both  = !(|(fill_banks & (read[0] | read[1])));
  assign fill_clear_first = !(|(fill_banks & (serve_right_first ? read[1] : read[0])));
  assign fill_write       = fill_pending
                         && (fill_forced || !map_valid || (conflict ? fill_clear_first : fill_clear_both));

  // ---------------------------------------------------------------------------
  // Bank read registers
  // ---------------------------------------------------------------------------

  // The fill write joins these in the bank stage, so the fill choice ends here
  // at its own register and not at the bank address multiplexer.
  always_ff @(posedge clk_core) begin
    if (!reset_n)
      bank_read <= '0;
    else
      bank_read <= read_banks;
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_address
    always_ff @(posedge clk_core) begin
      bank_read_address[bank] <= read_left[bank] ? map_address[0][bank] : map_address[1][bank];
    end
  end

  // ---------------------------------------------------------------------------
  // Held word update
  // ---------------------------------------------------------------------------

  // The lowest tap that uses a bank names the tap register holding its word.
  logic [1:0][7:0][1:0] quad_slot;

  for (genvar eye = 0; eye < 2; eye++) begin : g_quad
    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
      assign quad_slot[eye][bank] = (map_tap_bank[eye][0] == 3'(bank)) ? 2'd0
                                  : (map_tap_bank[eye][1] == 3'(bank)) ? 2'd1
                                  : (map_tap_bank[eye][2] == 3'(bank)) ? 2'd2
                                  :                                      2'd3;
    end
  end

  for (genvar eye = 0; eye < 2; eye++) begin : g_held

    logic            held_clock;
    logic [7:0]      valid_q;
    logic [7:0][7:0] address_q;
    logic [7:0][1:0] slot_q;

    twc_clock_gate u_held_gate (
      .clk       (clk_core),
      .enable    (serve[eye]),
      .scan_en   (scan_en),
      .gated_clk (held_clock)
    );

    always_ff @(posedge held_clock) begin
      valid_q   <= map_need[eye];
      address_q <= map_address[eye];
      slot_q    <= quad_slot[eye];
    end

    assign held_valid[eye]   = valid_q;
    assign held_address[eye] = address_q;
    assign held_slot[eye]    = slot_q;

  end

  always_ff @(posedge clk_core) begin
    if (!reset_n)
      second_service <= 1'b0;
    else if (pair_complete)
      second_service <= 1'b0;
    else if (serving)
      second_service <= 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Crossbar control registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      service_load     <= '0;
      service_complete <= 1'b0;
      row_retire       <= 1'b0;
    end else begin
      service_load     <= serve;
      service_complete <= pair_complete;
      row_retire       <= pair_complete && map_last;
    end
  end

  for (genvar eye = 0; eye < 2; eye++) begin : g_source
    logic [7:0]      eye_reuse;
    logic [7:0][1:0] eye_slot;
    assign eye_reuse = reuse[eye];
    assign eye_slot  = held_slot[eye];
    for (genvar tap = 0; tap < 4; tap++) begin : g_tap
      always_ff @(posedge clk_core) begin
        service_held[eye][tap] <= eye_reuse[map_tap_bank[eye][tap]];
        service_slot[eye][tap] <= eye_slot[map_tap_bank[eye][tap]];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    service_bank        <= map_tap_bank;
    service_half        <= map_tap_half;
    service_weight_x    <= map_weight_x;
    service_weight_y    <= map_weight_y;
    service_first       <= map_first;
    service_end         <= map_last && map_strip_end;
    row_retire_band_end <= map_strip_end;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The first eye's words are held after its cycle, so the second cycle of a
  // conflict reads only the other eye's words and cannot conflict again.
  always_ff @(posedge clk_core) begin
    if (reset_n && second_service && serving) begin
      conflict_second_free : assert (!conflict);
    end
  end

endmodule
