// -----------------------------------------------------------------------------
// twc_slice.sv: one slice partition of the compositor
// -----------------------------------------------------------------------------

module twc_slice (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic [12:0]  cfg_layer_width,
  input  logic [12:0]  cfg_layer_height,
  input  logic         coord_valid,
  output logic         coord_ready,
  input  logic [15:0]  coord_data,
  input  logic         coord_last,
  input  logic         fill_valid,
  input  logic         fill_select,
  input  logic         fill_first,
  input  logic         fill_last,
  input  logic [11:0]  fill_row,
  input  logic         fill_epoch,
  input  logic [8:0]   fill_column,
  input  logic [11:0]  fill_base,
  input  logic         fill_band_end,
  input  logic [255:0] fill_data,
  output logic [11:0]  window_low_row,
  output logic         window_epoch,
  output logic         window_busy,
  output logic         pair_valid,
  output logic [63:0]  pair_data,
  output logic         pair_first,
  output logic         pair_end,
  input  logic         pair_credit,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Scan chains are stitched after synthesis.
  assign scan_out = 4'd0;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  logic reset_n;

  twc_slice_reset u_reset (
    .clk_core (clk_core),
    .rst_n    (rst_n),
    .reset_n  (reset_n)
  );

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic         coord_valid_q;
  logic [15:0]  coord_data_q;
  logic         coord_last_q;
  logic         fill_valid_q;
  logic         fill_select_q;
  logic         fill_first_q;
  logic         fill_last_q;
  logic [11:0]  fill_row_q;
  logic         fill_epoch_q;
  logic [8:0]   fill_column_q;
  logic [11:0]  fill_base_q;
  logic         fill_band_end_q;
  logic [255:0] fill_data_q;
  logic         pair_credit_q;
  logic [12:0]  layer_width_q;
  logic [12:0]  layer_height_q;
  logic [11:0]  width_last;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      coord_valid_q <= 1'b0;
      fill_valid_q  <= 1'b0;
      pair_credit_q <= 1'b0;
    end else begin
      coord_valid_q <= coord_valid;
      fill_valid_q  <= fill_valid;
      pair_credit_q <= pair_credit;
    end
  end

  // Layer size is static during a frame, so W - 1 takes a second stage.
  always_ff @(posedge clk_core) begin
    coord_data_q   <= coord_data;
    coord_last_q   <= coord_last;
    layer_width_q  <= cfg_layer_width;
    layer_height_q <= cfg_layer_height;
    width_last     <= 12'(layer_width_q - 13'd1);
  end

  logic fill_port_clock;

  twc_clock_gate u_fill_port_gate (
    .clk       (clk_core),
    .enable    (fill_valid),
    .scan_en   (scan_en),
    .gated_clk (fill_port_clock)
  );

  always_ff @(posedge fill_port_clock) begin
    fill_select_q   <= fill_select;
    fill_first_q    <= fill_first;
    fill_last_q     <= fill_last;
    fill_row_q      <= fill_row;
    fill_epoch_q    <= fill_epoch;
    fill_column_q   <= fill_column;
    fill_base_q     <= fill_base;
    fill_band_end_q <= fill_band_end;
    fill_data_q     <= fill_data;
  end

  // The band end marker carries no data and is never written. The fill
  // buffer passes it on to the row table and the strip control only once
  // every beat that arrived before it is in the bank write stage.
  logic fill_beat;
  logic fill_marker;
  logic band_marker;

  assign fill_beat   = fill_valid_q && fill_select_q && !fill_band_end_q;
  assign fill_marker = fill_valid_q && fill_select_q && fill_band_end_q;

  // ---------------------------------------------------------------------------
  // Coordinate packets
  // ---------------------------------------------------------------------------

  logic         packet_ready;
  logic [225:0] packet;
  logic         row_start;

  twc_coord_receiver u_coord_receiver (
    .clk_core     (clk_core),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .beat_valid   (coord_valid_q),
    .beat_data    (coord_data_q),
    .beat_last    (coord_last_q),
    .take         (row_start),
    .coord_ready  (coord_ready),
    .packet_ready (packet_ready),
    .packet       (packet)
  );

  // ---------------------------------------------------------------------------
  // Issue and steppers
  // ---------------------------------------------------------------------------

  logic        rows_ready;
  logic        pair_complete;
  logic        room_ready;
  logic        issue;
  logic        row_open;
  logic        stepper_first;
  logic        stepper_last;
  logic        map_load;
  logic        map_valid;
  logic [11:0] row_low;
  logic [11:0] row_high;
  logic        row_epoch;
  logic        row_strip_end;
  logic [31:0] row_low_slot;
  logic [31:0] row_high_slot;
  logic [6:0]  row_low_block;
  logic [6:0]  row_next_block;

  twc_strip_control u_strip_control (
    .clk_core         (clk_core),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .packet_ready     (packet_ready),
    .packet_low       (packet[211:200]),
    .packet_high      (packet[223:212]),
    .packet_epoch     (packet[224]),
    .packet_strip_end (packet[225]),
    .band_marker      (band_marker),
    .rows_ready       (rows_ready),
    .pair_complete    (pair_complete),
    .room_ready       (room_ready),
    .issue            (issue),
    .row_start        (row_start),
    .row_open         (row_open),
    .pair_first       (stepper_first),
    .pair_last        (stepper_last),
    .map_load         (map_load),
    .map_valid        (map_valid),
    .row_low          (row_low),
    .row_high         (row_high),
    .row_epoch        (row_epoch),
    .row_strip_end    (row_strip_end),
    .row_low_slot     (row_low_slot),
    .row_high_slot    (row_high_slot),
    .row_low_block    (row_low_block),
    .row_next_block   (row_next_block)
  );

  logic [1:0][7:0]  weight_x;
  logic [1:0][7:0]  weight_y;
  logic [1:0][4:0]  row_index;
  logic [1:0][11:0] column_first;
  logic [1:0][11:0] column_second;
  logic [1:0]       row_below;
  logic [1:0]       row_above;
  logic [1:0][31:0] row_slot;

  // packet fields of the left (0) and right (1) eye
  for (genvar eye = 0; eye < 2; eye++) begin : g_stepper

    localparam int BASE = 100 * eye;

    twc_coordinate_stepper u_stepper (
      .clk_core     (clk_core),
      .scan_en      (scan_en),
      .advance      (issue),
      .row_open     (row_open),
      .start_u      (packet[BASE +: 30]),
      .start_v      (packet[BASE + 30 +: 30]),
      .start_step_u (packet[BASE + 60 +: 20]),
      .start_step_v (packet[BASE + 80 +: 20]),
      .start_low    (packet[211:200]),
      .start_high   (packet[223:212]),
      .row_low      (row_low),
      .row_high     (row_high),
      .width_last   (width_last),
      .weight_x      (weight_x[eye]),
      .weight_y      (weight_y[eye]),
      .row_index     (row_index[eye]),
      .column_first  (column_first[eye]),
      .column_second (column_second[eye]),
      .row_below    (row_below[eye]),
      .row_above    (row_above[eye]),
      .row_slot     (row_slot[eye])
    );

  end

  // ---------------------------------------------------------------------------
  // Window mapping (cycle 1)
  // ---------------------------------------------------------------------------

  logic [31:0][10:0]    slot_base;
  logic [31:0][6:0]     slot_block;
  logic [31:0]          slot_epoch;
  logic [31:0]          slot_valid;
  logic [1:0][7:0]      map_need;
  logic [1:0][7:0][7:0] map_address;
  logic [1:0][3:0][2:0] map_tap_bank;
  logic [1:0][3:0]      map_tap_half;
  logic [1:0][7:0]      map_weight_x;
  logic [1:0][7:0]      map_weight_y;
  logic                 map_first;
  logic                 map_last;
  logic                 map_strip_end;

  twc_window_map u_window_map (
    .clk_core       (clk_core),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .load           (map_load),
    .weight_x       (weight_x),
    .weight_y       (weight_y),
    .row_index      (row_index),
    .column_first   (column_first),
    .column_second  (column_second),
    .row_below      (row_below),
    .row_above      (row_above),
    .row_slot       (row_slot),
    .pair_first     (stepper_first),
    .pair_last      (stepper_last),
    .pair_strip_end (row_strip_end),
    .row_low_index  (row_low[4:0]),
    .row_high_index (row_high[4:0]),
    .row_low_slot   (row_low_slot),
    .row_high_slot  (row_high_slot),
    .row_low_block  (row_low_block),
    .row_next_block (row_next_block),
    .row_epoch      (row_epoch),
    .row_start      (row_start),
    .packet_low     (packet[211:200]),
    .packet_epoch   (packet[224]),
    .slot_base      (slot_base),
    .slot_block     (slot_block),
    .slot_epoch     (slot_epoch),
    .slot_valid     (slot_valid),
    .rows_ready     (rows_ready),
    .map_need       (map_need),
    .map_address    (map_address),
    .map_tap_bank   (map_tap_bank),
    .map_tap_half   (map_tap_half),
    .map_weight_x   (map_weight_x),
    .map_weight_y   (map_weight_y),
    .map_first      (map_first),
    .map_last       (map_last),
    .map_strip_end  (map_strip_end)
  );

  // ---------------------------------------------------------------------------
  // Fill buffer, merge and row table (cycle 2)
  // ---------------------------------------------------------------------------

  logic                 fill_pending;
  logic                 fill_full;
  logic                 fill_parity;
  logic                 fill_write;
  logic                 write_valid;
  logic                 write_parity;
  logic [7:0]           write_address;
  logic [3:0]           write_word_enable;
  logic [4:0]           write_slot;
  logic [6:0]           write_block;
  logic [10:0]          write_base;
  logic                 write_epoch;
  logic                 write_first;
  logic                 write_last;
  logic [255:0]         write_data;
  logic [7:0]           bank_read;
  logic [7:0][7:0]      bank_read_address;
  logic [1:0]           service_load;
  logic                 service_complete;
  logic [1:0][3:0]      service_held;
  logic [1:0][3:0][2:0] service_bank;
  logic [1:0][3:0][1:0] service_slot;
  logic [1:0][3:0]      service_half;
  logic [1:0][7:0]      service_weight_x;
  logic [1:0][7:0]      service_weight_y;
  logic                 service_first;
  logic                 service_end;
  logic                 row_retire;
  logic                 row_retire_band_end;

  twc_fill_buffer u_fill_buffer (
    .clk_core         (clk_core),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .beat_valid       (fill_beat),
    .beat_first       (fill_first_q),
    .beat_last        (fill_last_q),
    .beat_row         (fill_row_q),
    .beat_epoch       (fill_epoch_q),
    .beat_column      (fill_column_q),
    .beat_base        (fill_base_q),
    .beat_data        (fill_data_q),
    .marker_valid     (fill_marker),
    .marker_out       (band_marker),
    .write             (fill_write),
    .head_valid        (fill_pending),
    .full              (fill_full),
    .head_parity       (fill_parity),
    .write_valid       (write_valid),
    .write_parity      (write_parity),
    .write_address     (write_address),
    .write_word_enable (write_word_enable),
    .write_slot        (write_slot),
    .write_block       (write_block),
    .write_base        (write_base),
    .write_epoch       (write_epoch),
    .write_first       (write_first),
    .write_last        (write_last),
    .write_data        (write_data)
  );

  twc_footprint_merge u_footprint_merge (
    .clk_core            (clk_core),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .map_valid           (map_valid),
    .map_need            (map_need),
    .map_address         (map_address),
    .map_tap_bank        (map_tap_bank),
    .map_tap_half        (map_tap_half),
    .map_weight_x        (map_weight_x),
    .map_weight_y        (map_weight_y),
    .map_first           (map_first),
    .map_last            (map_last),
    .map_strip_end       (map_strip_end),
    .fill_pending        (fill_pending),
    .fill_full           (fill_full),
    .fill_arriving       (fill_beat),
    .fill_parity         (fill_parity),
    .pair_complete       (pair_complete),
    .fill_write          (fill_write),
    .bank_read           (bank_read),
    .bank_read_address   (bank_read_address),
    .service_load        (service_load),
    .service_complete    (service_complete),
    .service_held        (service_held),
    .service_bank        (service_bank),
    .service_slot        (service_slot),
    .service_half        (service_half),
    .service_weight_x    (service_weight_x),
    .service_weight_y    (service_weight_y),
    .service_first       (service_first),
    .service_end         (service_end),
    .row_retire          (row_retire),
    .row_retire_band_end (row_retire_band_end)
  );

  twc_row_table u_row_table (
    .clk_core            (clk_core),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .fill_write          (write_valid),
    .fill_slot           (write_slot),
    .fill_block          (write_block),
    .fill_base           (write_base),
    .fill_epoch          (write_epoch),
    .fill_first          (write_first),
    .fill_last           (write_last),
    .row_start           (row_start),
    .row_epoch           (row_epoch),
    .row_low             (row_low),
    .row_retire          (row_retire),
    .row_retire_band_end (row_retire_band_end),
    .band_marker         (band_marker),
    .slot_base           (slot_base),
    .slot_block          (slot_block),
    .slot_epoch          (slot_epoch),
    .slot_valid          (slot_valid),
    .window_low_row      (window_low_row),
    .window_epoch        (window_epoch),
    .window_busy         (window_busy)
  );

  // ---------------------------------------------------------------------------
  // Banks (cycle 3)
  // ---------------------------------------------------------------------------

  logic [7:0][63:0] bank_data;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank

    logic bank_write;

    assign bank_write = write_valid && (write_parity == (bank >= 4)) && write_word_enable[bank % 4];

    twc_bank u_bank (
      .clk_core      (clk_core),
      .read          (bank_read[bank]),
      .read_address  (bank_read_address[bank]),
      .write         (bank_write),
      .write_address (write_address),
      .write_data    (write_data[64 * (bank % 4) +: 64]),
      .read_data     (bank_data[bank])
    );

  end

  // ---------------------------------------------------------------------------
  // Crossbar (cycle 4)
  // ---------------------------------------------------------------------------

  logic [1:0][3:0][31:0] tap_texel;
  logic [1:0][7:0]       tap_weight_x;
  logic [1:0][7:0]       tap_weight_y;
  logic                  tap_valid;
  logic                  tap_first;
  logic                  tap_end;

  twc_read_crossbar u_read_crossbar (
    .clk_core         (clk_core),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .bank_data        (bank_data),
    .service_load     (service_load),
    .service_complete (service_complete),
    .service_held     (service_held),
    .service_bank     (service_bank),
    .service_slot     (service_slot),
    .service_half     (service_half),
    .service_weight_x (service_weight_x),
    .service_weight_y (service_weight_y),
    .service_first    (service_first),
    .service_end      (service_end),
    .tap_texel        (tap_texel),
    .tap_weight_x     (tap_weight_x),
    .tap_weight_y     (tap_weight_y),
    .tap_valid        (tap_valid),
    .tap_first        (tap_first),
    .tap_end          (tap_end)
  );

  // ---------------------------------------------------------------------------
  // Filters (cycles 5 to 7)
  // ---------------------------------------------------------------------------

  // The filter uses the pipeline's spare cycle. Its horizontal sum and its
  // vertical sum each need about 20 gate levels, which two cycles at SS cannot
  // hold, so the vertical sum ends in carry-save form and is added in cycle 7.
  logic             blend_valid;
  logic             blend_first;
  logic             blend_end;
  logic [1:0][31:0] pixel;

  for (genvar eye = 0; eye < 2; eye++) begin : g_filter
    twc_bilinear_filter u_filter (
      .clk_core     (clk_core),
      .scan_en      (scan_en),
      .tap_valid    (tap_valid),
      .tap_texel    (tap_texel[eye]),
      .tap_weight_x (tap_weight_x[eye]),
      .tap_weight_y (tap_weight_y[eye]),
      .blend_valid  (blend_valid),
      .pixel        (pixel[eye])
    );
  end

  logic filter_valid;
  logic filter_first;
  logic filter_end;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      blend_valid  <= 1'b0;
      filter_valid <= 1'b0;
    end else begin
      blend_valid  <= tap_valid;
      filter_valid <= blend_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    blend_first  <= tap_first;
    blend_end    <= tap_end;
    filter_first <= blend_first;
    filter_end   <= blend_end;
  end

  // ---------------------------------------------------------------------------
  // Pair buffer (cycle 8)
  // ---------------------------------------------------------------------------

  twc_pair_buffer u_pair_buffer (
    .clk_core     (clk_core),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .filter_valid (filter_valid),
    .filter_data  ({pixel[1], pixel[0]}),
    .filter_first (filter_first),
    .filter_end   (filter_end),
    .issue        (issue),
    .credit       (pair_credit_q),
    .room_ready   (room_ready),
    .pair_valid   (pair_valid),
    .pair_data    (pair_data),
    .pair_first   (pair_first),
    .pair_end     (pair_end)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // A pair that issues and meets no stall is at the filter output seven
  // cycles later and in the pair port register after eight when it can be sent.
  logic [6:0] unstalled;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      unstalled <= '0;
    end else begin
      unstalled[0] <= issue;
      unstalled[1] <= unstalled[0] && map_load;
      unstalled[2] <= unstalled[1] && pair_complete;
      unstalled[6:3] <= unstalled[5:2];
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset_n) begin
      if (unstalled[6]) begin
        issue_latency : assert (filter_valid);
      end
      for (int index = 0; index < 8; index++) begin
        bank_single_request : assert (!(bank_read[index] && write_valid && (write_parity == (index >= 4))));
      end
      // The row clamp leaves out the height clamp and the slot check assumes
      // at most 32 rows, both of which hold for every row record.
      if (row_start) begin
        packet_rows : assert ((packet[211:200] <= packet[223:212])
                              && ({1'b0, packet[223:212]} < layer_height_q)
                              && ({1'b0, packet[223:212]} <= {1'b0, packet[211:200]} + 13'd31));
      end
    end
  end

endmodule
