// -----------------------------------------------------------------------------
// twc_mesh_setup.sv: mesh reads, row records and coordinate packets
// -----------------------------------------------------------------------------

module twc_mesh_setup #(
  parameter int NUM_SLICES = 6
) (
  input  logic                     clk_core,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Frame configuration
  input  logic                     frame_start,
  input  logic [31:5]              cfg_mesh_base,
  input  logic [6:0]               cfg_num_strips,
  input  logic [11:0]              cfg_out_rows,
  input  logic [12:0]              cfg_layer_width,
  input  logic [12:0]              cfg_layer_height,

  // Mesh reads through the fetch engine
  output logic                     read_valid,
  output logic [31:5]              read_address,
  output logic [3:0]               read_length,
  input  logic                     read_taken,
  input  logic                     beat_valid,
  // Only the six fields of each record word are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]             beat_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Row record to the fetch engine
  output logic                     record_valid,
  input  logic                     record_ready,
  output logic [NUM_SLICES*12-1:0] record_base,
  output logic [11:0]              record_rlo,
  output logic [11:0]              record_rhi,
  output logic                     record_epoch,
  output logic                     record_first,
  output logic                     record_last,
  output logic [NUM_SLICES-1:0]    record_active,
  output logic                     record_overflow,

  // Band progress to the output collector
  output logic                     band_start,
  output logic [NUM_SLICES-1:0]    band_active,
  output logic                     frame_records_done,

  // Coordinate ports
  output logic [NUM_SLICES-1:0]    coord_valid,
  input  logic [NUM_SLICES-1:0]    coord_ready,
  output logic [NUM_SLICES*16-1:0] coord_data,
  output logic [NUM_SLICES-1:0]    coord_last
);

  localparam int ENTRIES    = 2 * NUM_SLICES;
  localparam int RING       = (ENTRIES > 3) ? ENTRIES : 3;
  localparam int INDEX_BITS = $clog2(RING);
  localparam int SLICE_BITS = (NUM_SLICES > 1) ? $clog2(NUM_SLICES) : 1;

  // Clamp of a signed texel index, or of the index plus one, to 0 .. last
  function automatic logic [11:0] clamp_index(input logic [13:0] value, input logic [11:0] last, input logic plus_one);
    logic [11:0] result;
    if (value[13]) begin
      result = 12'h000;
    end else if (value[12] || value[11:0] > last || (plus_one && value[11:0] == last)) begin
      result = last;
    end else begin
      result = value[11:0] + 12'(plus_one);
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Frame and band sequence
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    S_IDLE,
    S_BAND,
    S_READ,
    S_WAIT,
    S_COMPUTE,
    S_FINISH
  } state_t;

  state_t                state;
  logic [11:0]           width_last;
  logic [11:0]           height_last;
  logic [11:0]           rows_last;
  logic [7:0]            band_strip;
  logic [31:5]           band_address;
  logic [31:5]           row_address;
  logic [31:5]           next_row_address;
  logic [NUM_SLICES-1:0] active;
  logic [4:0]            entry_count;
  logic                  band_epoch;
  logic [11:0]           row;
  logic [7:0]            strips_left;
  logic [7:0]            next_band_strip;
  logic                  all_idle;
  logic                  compute_done;
  logic                  read_done;
  logic [INDEX_BITS-1:0] issue_index;
  logic                  issue_valid;
  logic                  issue_last;
  logic [NUM_SLICES-1:0] serializer_idle;
  logic [NUM_SLICES-1:0] launch;

  logic [4:0]            band_entries;

  assign strips_left     = {1'b0, cfg_num_strips} - band_strip;
  assign band_entries    = (strips_left >= 8'(NUM_SLICES)) ? 5'(ENTRIES) : {strips_left[3:0], 1'b0};
  assign next_band_strip = band_strip + 8'(NUM_SLICES);
  assign all_idle        = &(serializer_idle | ~active);
  assign issue_valid     = (state == S_COMPUTE);
  assign issue_last      = issue_valid && (issue_index == INDEX_BITS'(RING - 1));
  assign launch          = (state == S_FINISH && compute_done) ? active : '0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state              <= S_IDLE;
      band_epoch         <= 1'b0;
      band_start         <= 1'b0;
      frame_records_done <= 1'b0;
      issue_index        <= '0;
    end else begin
      band_start         <= 1'b0;
      frame_records_done <= 1'b0;
      case (state)
        S_IDLE: begin
          if (frame_start) begin
            state <= S_BAND;
          end
        end
        S_BAND: begin
          band_epoch <= ~band_epoch;
          band_start <= 1'b1;
          state      <= S_READ;
        end
        S_READ: begin
          if (read_done) begin
            state <= S_WAIT;
          end
        end
        S_WAIT: begin
          if (all_idle && !record_valid) begin
            issue_index <= '0;
            state       <= S_COMPUTE;
          end
        end
        S_COMPUTE: begin
          issue_index <= issue_index + 1'b1;
          if (issue_last) begin
            state <= S_FINISH;
          end
        end
        S_FINISH: begin
          if (compute_done) begin
            if (row == rows_last) begin
              if (next_band_strip >= {1'b0, cfg_num_strips}) begin
                frame_records_done <= 1'b1;
                state              <= S_IDLE;
              end else begin
                state <= S_BAND;
              end
            end else if (row[3:0] == 4'hF) begin
              state <= S_READ;
            end else begin
              state <= S_WAIT;
            end
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Band, row and address counters
  always_ff @(posedge clk_core) begin
    if (frame_start && state == S_IDLE) begin
      width_last   <= 12'(cfg_layer_width - 1'b1);
      height_last  <= 12'(cfg_layer_height - 1'b1);
      rows_last    <= cfg_out_rows - 1'b1;
      band_strip   <= '0;
      band_address <= cfg_mesh_base;
    end else if (state == S_BAND) begin
      row         <= '0;
      row_address <= band_address;
      entry_count <= band_entries;
      for (int s = 0; s < NUM_SLICES; s++) begin
        active[s]      <= (8'(s) < strips_left);
        band_active[s] <= (8'(s) < strips_left);
      end
    end else if (state == S_FINISH && compute_done) begin
      row <= row + 1'b1;
      if (row == rows_last) begin
        band_strip   <= next_band_strip;
        band_address <= band_address + 27'(2 * NUM_SLICES);
      end else if (row[3:0] == 4'hF) begin
        row_address <= next_row_address;
      end
    end
  end

  // The next mesh row's address is ready long before it is needed
  always_ff @(posedge clk_core) begin
    next_row_address <= row_address + 27'({cfg_num_strips, 1'b0});
  end

  // ---------------------------------------------------------------------------
  // Mesh record reads
  // ---------------------------------------------------------------------------

  // A mesh row's records are one burst of two beats per active slice, split in
  // two where it would cross a 4 KB boundary, so the second part always starts
  // a new page
  logic [4:0]  request_left;
  logic [31:5] request_address;
  logic [7:0]  boundary_room;
  logic [4:0]  request_beats;
  logic [4:0]  load_count;
  logic        pad_shift;

  assign boundary_room = 8'd128 - {1'b0, request_address[11:5]};
  assign request_beats = ({3'b000, request_left} > boundary_room) ? boundary_room[4:0] : request_left;
  assign read_valid    = (state == S_READ) && (request_left != '0);
  assign read_address  = request_address;
  assign read_length   = 4'(request_beats - 1'b1);
  assign read_done     = (request_left == '0) && (load_count == 5'(RING));

  logic        read_start;
  logic [31:5] read_start_address;

  assign read_start         = (state == S_BAND) || (state == S_FINISH && compute_done && row != rows_last && row[3:0] == 4'hF);
  assign read_start_address = (state == S_BAND) ? band_address : next_row_address;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      request_left <= '0;
    end else if (read_start) begin
      request_left <= (state == S_BAND) ? band_entries : entry_count;
    end else if (read_valid && read_taken) begin
      request_left <= request_left - request_beats;
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_start) begin
      request_address <= read_start_address;
    end else if (read_valid && read_taken) begin
      request_address <= {request_address[31:12] + 1'b1, 7'h00};
    end
  end

  // In a band with fewer slices the ring still turns through every entry, so
  // the missing records are padded after the last beat
  assign pad_shift = (state == S_READ) && (load_count >= entry_count) && (load_count != 5'(RING));

  always_ff @(posedge clk_core) begin
    if (!rst_n || read_start) begin
      load_count <= '0;
    end else if (beat_valid || pad_shift) begin
      load_count <= load_count + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Record store, one entry per slice and eye
  // ---------------------------------------------------------------------------

  // The entries form a ring that turns once per row. Position 0 is the operand
  // of the compute pipeline. Its row start steps by du/dy and dv/dy on the way
  // round, the low half in the first tail position and the high half in the
  // second, and mesh beats enter at the first tail position, so no entry needs
  // a read select and no add is wider than 15 bits. Entry fields: dv/dy
  // 139:120, du/dy 119:100, dv/dx 99:80, du/dx 79:60, v 59:30, u 29:0.
  localparam int RECORD_BITS = 140;

  logic                   ring_shift;
  logic [RECORD_BITS-1:0] ring [RING];
  logic [RECORD_BITS-1:0] beat_record;
  logic                   step_stage_1;
  logic [1:0]             step_carry;

  // Stage 1 fields, at the head of the ring
  logic                   valid_1;
  logic                   last_1;
  logic                   active_1;
  logic [INDEX_BITS-1:0]  index_1;
  logic [29:0]            u_1;
  logic [29:0]            v_1;
  logic [19:0]            du_dx_1;
  logic [19:0]            dv_dx_1;
  logic [19:0]            du_dy_1;
  logic [19:0]            dv_dy_1;

  // Fields of the first tail position
  logic [29:0]            tail_u;
  logic [29:0]            tail_v;
  logic [79:0]            tail_slopes;

  assign beat_record = {beat_data[179:160], beat_data[147:128], beat_data[115:96], beat_data[83:64], beat_data[61:32], beat_data[29:0]};
  assign ring_shift  = beat_valid || pad_shift || issue_valid;

  for (genvar k = 0; k < RING; k++) begin : g_entry
    logic                   entry_clk;
    logic [RECORD_BITS-1:0] entry;

    twc_clock_gate u_entry_gate (
      .clk       (clk_core),
      .enable    (ring_shift),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    if (k == RING - 1) begin : g_step_low
      logic [15:0] u_low;
      logic [15:0] v_low;

      assign u_low = {1'b0, u_1[14:0]} + {1'b0, du_dy_1[14:0]};
      assign v_low = {1'b0, v_1[14:0]} + {1'b0, dv_dy_1[14:0]};

      always_ff @(posedge entry_clk) begin
        if (beat_valid) begin
          entry <= beat_record;
        end else begin
          entry <= {dv_dy_1, du_dy_1, dv_dx_1, du_dx_1, v_1[29:15], v_low[14:0], u_1[29:15], u_low[14:0]};
        end
        step_carry   <= issue_valid ? {v_low[15], u_low[15]} : 2'b00;
        step_stage_1 <= issue_valid;
      end
    end else if (k == RING - 2) begin : g_step_high
      logic [14:0] u_high;
      logic [14:0] v_high;

      // Sign extension of the 20-bit steps above bit 14
      assign u_high = tail_u[29:15] + {{10{tail_slopes[59]}}, tail_slopes[59:55]} + 15'(step_carry[0]);
      assign v_high = tail_v[29:15] + {{10{tail_slopes[79]}}, tail_slopes[79:75]} + 15'(step_carry[1]);

      always_ff @(posedge entry_clk) begin
        if (step_stage_1) begin
          entry <= {tail_slopes, v_high, tail_v[14:0], u_high, tail_u[14:0]};
        end else begin
          entry <= ring[RING-1];
        end
      end
    end else begin : g_body
      always_ff @(posedge entry_clk) begin
        entry <= ring[k + 1];
      end
    end

    assign ring[k] = entry;
  end

  // ---------------------------------------------------------------------------
  // Compute pipeline, one slice and eye per cycle
  // ---------------------------------------------------------------------------

  // Stage 1: operand at the head of the ring
  assign valid_1  = issue_valid;
  assign last_1   = issue_last;
  assign index_1  = issue_index;
  assign active_1 = (32'(issue_index) < ENTRIES) && active[SLICE_BITS'(issue_index >> 1)];

  assign {dv_dy_1, du_dy_1, dv_dx_1, du_dx_1, v_1, u_1} = ring[0];
  assign {tail_slopes, tail_v, tail_u}                 = ring[RING-1];

  // Stage 2: start + 128 d - 32 d - d as a carry-save pair. The two ones that
  // complete the negations fill the free low bits of the shifted carries.
  logic [29:0]           u_plus;
  logic [29:0]           u_minus_32;
  logic [29:0]           u_minus_1;
  logic [29:0]           v_plus;
  logic [29:0]           v_minus_32;
  logic [29:0]           v_minus_1;
  logic [29:0]           u_sum_1;
  logic [28:0]           u_carry_1;
  logic [29:0]           v_sum_1;
  logic [28:0]           v_carry_1;
  logic [29:0]           u_sum_2;
  logic [28:0]           u_carry_2;
  logic [29:0]           v_sum_2;
  logic [28:0]           v_carry_2;

  assign u_plus     = 30'($signed(du_dx_1)) << 7;
  assign u_minus_32 = ~(30'($signed(du_dx_1)) << 5);
  assign u_minus_1  = ~30'($signed(du_dx_1));
  assign v_plus     = 30'($signed(dv_dx_1)) << 7;
  assign v_minus_32 = ~(30'($signed(dv_dx_1)) << 5);
  assign v_minus_1  = ~30'($signed(dv_dx_1));

  assign u_sum_1   = u_1 ^ u_plus ^ u_minus_32;
  assign u_carry_1 = (u_1[28:0] & u_plus[28:0]) | (u_1[28:0] & u_minus_32[28:0]) | (u_plus[28:0] & u_minus_32[28:0]);
  assign v_sum_1   = v_1 ^ v_plus ^ v_minus_32;
  assign v_carry_1 = (v_1[28:0] & v_plus[28:0]) | (v_1[28:0] & v_minus_32[28:0]) | (v_plus[28:0] & v_minus_32[28:0]);
  assign u_sum_2   = u_sum_1 ^ {u_carry_1, 1'b1} ^ u_minus_1;
  assign u_carry_2 = (u_sum_1[28:0] & {u_carry_1[27:0], 1'b1}) | (u_sum_1[28:0] & u_minus_1[28:0]) | ({u_carry_1[27:0], 1'b1} & u_minus_1[28:0]);
  assign v_sum_2   = v_sum_1 ^ {v_carry_1, 1'b1} ^ v_minus_1;
  assign v_carry_2 = (v_sum_1[28:0] & {v_carry_1[27:0], 1'b1}) | (v_sum_1[28:0] & v_minus_1[28:0]) | ({v_carry_1[27:0], 1'b1} & v_minus_1[28:0]);

  logic                  valid_2;
  logic                  last_2;
  logic                  active_2;
  logic [INDEX_BITS-1:0] index_2;
  logic [13:0]           start_u_2;
  logic [13:0]           start_v_2;
  logic [29:0]           end_u_sum_2;
  logic [29:0]           end_u_carry_2;
  logic [29:0]           end_v_sum_2;
  logic [29:0]           end_v_carry_2;

  always_ff @(posedge clk_core) begin
    active_2      <= active_1;
    index_2       <= index_1;
    start_u_2     <= u_1[29:16];
    start_v_2     <= v_1[29:16];
    end_u_sum_2   <= u_sum_2;
    end_u_carry_2 <= {u_carry_2, 1'b1};
    end_v_sum_2   <= v_sum_2;
    end_v_carry_2 <= {v_carry_2, 1'b1};
  end

  // Stage 3: carry into the integer part of the row end, as a compare
  logic                  u_fraction_carry;
  logic                  v_fraction_carry;
  logic                  valid_3;
  logic                  last_3;
  logic                  active_3;
  logic [INDEX_BITS-1:0] index_3;
  logic [13:0]           start_u_3;
  logic [13:0]           start_v_3;
  logic [13:0]           end_u_sum_3;
  logic [13:0]           end_u_carry_3;
  logic [13:0]           end_v_sum_3;
  logic [13:0]           end_v_carry_3;
  logic [1:0]            fraction_carry_3;

  assign u_fraction_carry = end_u_sum_2[15:0] > ~end_u_carry_2[15:0];
  assign v_fraction_carry = end_v_sum_2[15:0] > ~end_v_carry_2[15:0];

  always_ff @(posedge clk_core) begin
    active_3         <= active_2;
    index_3          <= index_2;
    start_u_3        <= start_u_2;
    start_v_3        <= start_v_2;
    end_u_sum_3      <= end_u_sum_2[29:16];
    end_u_carry_3    <= end_u_carry_2[29:16];
    end_v_sum_3      <= end_v_sum_2[29:16];
    end_v_carry_3    <= end_v_carry_2[29:16];
    fraction_carry_3 <= {v_fraction_carry, u_fraction_carry};
  end

  // Stage 4: integer part of the row end
  logic                  valid_4;
  logic                  last_4;
  logic                  active_4;
  logic [INDEX_BITS-1:0] index_4;
  logic [13:0]           start_u_4;
  logic [13:0]           start_v_4;
  logic [13:0]           end_u_4;
  logic [13:0]           end_v_4;

  always_ff @(posedge clk_core) begin
    active_4  <= active_3;
    index_4   <= index_3;
    start_u_4 <= start_u_3;
    start_v_4 <= start_v_3;
    end_u_4   <= end_u_sum_3 + end_u_carry_3 + 14'(fraction_carry_3[0]);
    end_v_4   <= end_v_sum_3 + end_v_carry_3 + 14'(fraction_carry_3[1]);
  end

  // Stage 5: lower and upper bounds, compared on the integer parts, which
  // gives the same floor as comparing the whole values
  logic                  valid_5;
  logic                  last_5;
  logic                  active_5;
  logic [INDEX_BITS-1:0] index_5;
  logic [13:0]           low_u_5;
  logic [13:0]           high_u_5;
  logic [13:0]           low_v_5;
  logic [13:0]           high_v_5;
  logic                  u_ascending;
  logic                  v_ascending;

  assign u_ascending = $signed(start_u_4) < $signed(end_u_4);
  assign v_ascending = $signed(start_v_4) < $signed(end_v_4);

  always_ff @(posedge clk_core) begin
    active_5 <= active_4;
    index_5  <= index_4;
    low_u_5  <= u_ascending ? start_u_4 : end_u_4;
    high_u_5 <= u_ascending ? end_u_4 : start_u_4;
    low_v_5  <= v_ascending ? start_v_4 : end_v_4;
    high_v_5 <= v_ascending ? end_v_4 : start_v_4;
  end

  // Stage 6: clamps to the layer
  logic                  valid_6;
  logic                  last_6;
  logic                  active_6;
  logic [INDEX_BITS-1:0] index_6;
  logic [11:0]           left_6;
  logic [11:0]           right_6;
  logic [11:0]           top_6;
  logic [11:0]           bottom_6;

  always_ff @(posedge clk_core) begin
    active_6 <= active_5;
    index_6  <= index_5;
    left_6   <= clamp_index(low_u_5, width_last, 1'b0);
    right_6  <= clamp_index(high_u_5, width_last, 1'b1);
    top_6    <= clamp_index(low_v_5, height_last, 1'b0);
    bottom_6 <= clamp_index(high_v_5, height_last, 1'b1);
  end

  // Stage 7: union of both eyes per slice, row range over all slices
  logic                  valid_7;
  logic                  last_7;
  logic                  active_7;
  logic [SLICE_BITS-1:0] slice_7;
  logic [11:1]           c0_7;
  logic [11:0]           c1_7;
  logic [11:0]           left_held;
  logic [11:0]           right_held;
  logic [11:0]           row_min;
  logic [11:0]           row_max;
  logic                  right_eye_6;

  assign right_eye_6 = index_6[0];

  always_ff @(posedge clk_core) begin
    slice_7  <= SLICE_BITS'(index_6 >> 1);
    active_7 <= active_6;
    if (!right_eye_6) begin
      left_held  <= left_6;
      right_held <= right_6;
    end
    c0_7 <= (left_6 < left_held) ? left_6[11:1] : left_held[11:1];
    c1_7 <= (right_6 > right_held) ? right_6 : right_held;
    if (valid_6 && index_6 == '0) begin
      row_min <= top_6;
      row_max <= bottom_6;
    end else if (valid_6 && active_6) begin
      row_min <= (top_6 < row_min) ? top_6 : row_min;
      row_max <= (bottom_6 > row_max) ? bottom_6 : row_max;
    end
  end

  // Stage 8: even left edge and span
  logic                  valid_8;
  logic                  last_8;
  logic                  active_8;
  logic [SLICE_BITS-1:0] slice_8;
  logic [11:0]           edge_8;
  logic [12:0]           span_8;

  always_ff @(posedge clk_core) begin
    slice_8  <= slice_7;
    active_8 <= active_7;
    edge_8   <= {c0_7, 1'b0};
    span_8   <= {1'b0, c1_7} - {1'b0, c0_7, 1'b0} + 13'd1;
  end

  // Stage 9: window overflow and centring margin
  logic                  valid_9;
  logic                  last_9;
  logic                  active_9;
  logic [SLICE_BITS-1:0] slice_9;
  logic [11:0]           edge_9;
  logic                  overflow_9;
  logic [5:0]            margin_9;
  logic [6:2]            spare_8;

  // (128 - span) / 4 without the low bits that the even rounding drops
  assign spare_8 = 5'd0 - span_8[6:2] - 5'(span_8[1:0] != 2'b00);

  always_ff @(posedge clk_core) begin
    slice_9    <= slice_8;
    active_9   <= active_8;
    edge_9     <= edge_8;
    overflow_9 <= (span_8 > 13'd128);
    margin_9   <= {spare_8, 1'b0};
  end

  // Window base into the record
  logic [12:0] centred_9;
  logic [11:0] base_9;

  assign centred_9 = {1'b0, edge_9} - {7'h00, margin_9};
  assign base_9    = overflow_9 ? edge_9 : (centred_9[12] ? 12'h000 : centred_9[11:0]);

  always_ff @(posedge clk_core) begin
    if (valid_9 && active_9) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (slice_9 == SLICE_BITS'(s)) begin
          record_base[12*s +: 12] <= base_9;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == S_WAIT && all_idle && !record_valid) begin
      record_overflow <= 1'b0;
    end else if (valid_9 && active_9 && overflow_9) begin
      record_overflow <= 1'b1;
    end
  end

  // Pipeline flags, with only right-eye entries valid past stage 6
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      valid_2      <= 1'b0;
      valid_3      <= 1'b0;
      valid_4      <= 1'b0;
      valid_5      <= 1'b0;
      valid_6      <= 1'b0;
      valid_7      <= 1'b0;
      valid_8      <= 1'b0;
      valid_9      <= 1'b0;
      last_2       <= 1'b0;
      last_3       <= 1'b0;
      last_4       <= 1'b0;
      last_5       <= 1'b0;
      last_6       <= 1'b0;
      last_7       <= 1'b0;
      last_8       <= 1'b0;
      last_9       <= 1'b0;
      compute_done <= 1'b0;
    end else begin
      valid_2      <= valid_1;
      valid_3      <= valid_2;
      valid_4      <= valid_3;
      valid_5      <= valid_4;
      valid_6      <= valid_5;
      valid_7      <= valid_6 && right_eye_6;
      valid_8      <= valid_7;
      valid_9      <= valid_8;
      last_2       <= last_1;
      last_3       <= last_2;
      last_4       <= last_3;
      last_5       <= last_4;
      last_6       <= last_5;
      last_7       <= last_6;
      last_8       <= last_7;
      last_9       <= last_8;
      compute_done <= last_9;
    end
  end

  // ---------------------------------------------------------------------------
  // Row range
  // ---------------------------------------------------------------------------

  logic [12:0] rlo_reach;

  always_ff @(posedge clk_core) begin
    if (last_7) begin
      record_rlo <= (row == '0 || row_min > record_rlo) ? row_min : record_rlo;
    end
    if (last_8) begin
      rlo_reach <= {1'b0, record_rlo} + 13'd31;
    end
    if (last_9) begin
      if ({1'b0, row_max} < rlo_reach) begin
        record_rhi <= (row_max > record_rlo) ? row_max : record_rlo;
      end else begin
        record_rhi <= rlo_reach[11:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Row record hand-off
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else if (state == S_FINISH && compute_done) begin
      record_valid <= 1'b1;
    end else if (record_ready) begin
      record_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == S_FINISH && compute_done) begin
      record_epoch  <= band_epoch;
      record_first  <= (row == '0);
      record_last   <= (row == rows_last);
      record_active <= active;
    end
  end

  // ---------------------------------------------------------------------------
  // Coordinate packet serializers
  // ---------------------------------------------------------------------------

  logic [25:0] tail_data;

  assign tail_data = {(row == rows_last), band_epoch, record_rhi, record_rlo};

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_serializer
    logic [1:0] eye_write;

    assign eye_write[0] = valid_1 && active[s] && (index_1 == INDEX_BITS'(2 * s));
    assign eye_write[1] = valid_1 && active[s] && (index_1 == INDEX_BITS'(2 * s + 1));

    twc_coordinate_serializer u_serializer (
      .clk_core    (clk_core),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .eye_write   (eye_write),
      .eye_data    ({dv_dx_1, du_dx_1, v_1, u_1}),
      .launch      (launch[s]),
      .tail_data   (tail_data),
      .idle        (serializer_idle[s]),
      .coord_valid (coord_valid[s]),
      .coord_ready (coord_ready[s]),
      .coord_data  (coord_data[16*s +: 16]),
      .coord_last  (coord_last[s])
    );
  end

endmodule
