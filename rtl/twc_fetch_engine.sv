// -----------------------------------------------------------------------------
// twc_fetch_engine.sv: source row fetch, AXI read master, fill bus
// -----------------------------------------------------------------------------

module twc_fetch_engine #(
  parameter int NUM_SLICES = 6,
  parameter int TAG_DEPTH  = 32
) (
  input  logic                     clk_core,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     port_enable,

  // Frame configuration
  input  logic [31:6]              cfg_layer_base,
  input  logic [19:6]              cfg_layer_pitch,
  input  logic [12:0]              cfg_layer_width,
  output logic                     idle,

  // Row records from mesh setup
  input  logic                     record_valid,
  output logic                     record_ready,
  input  logic [NUM_SLICES*12-1:0] record_base,
  input  logic [11:0]              record_rlo,
  input  logic [11:0]              record_rhi,
  input  logic                     record_epoch,
  input  logic                     record_first,
  input  logic                     record_last,
  input  logic [NUM_SLICES-1:0]    record_active,
  input  logic                     record_overflow,

  // Window status of every slice
  input  logic [NUM_SLICES-1:0]    window_epoch,
  input  logic [NUM_SLICES-1:0]    window_busy,
  input  logic [NUM_SLICES*12-1:0] window_low_row,

  // Mesh reads
  input  logic                     mesh_read_valid,
  input  logic [31:5]              mesh_read_address,
  input  logic [3:0]               mesh_read_length,
  output logic                     mesh_read_taken,
  output logic                     mesh_beat_valid,
  output logic [255:0]             mesh_beat_data,

  // AXI4 read master
  output logic                     axi_arvalid,
  input  logic                     axi_arready,
  output logic                     axi_arid,
  output logic [31:0]              axi_araddr,
  output logic [7:0]               axi_arlen,
  input  logic                     axi_rvalid,
  output logic                     axi_rready,
  input  logic                     axi_rid,
  input  logic [255:0]             axi_rdata,
  input  logic [1:0]               axi_rresp,
  input  logic                     axi_rlast,

  // Fill bus
  output logic                     fill_valid,
  output logic [NUM_SLICES-1:0]    fill_select,
  output logic                     fill_first,
  output logic                     fill_last,
  output logic [11:0]              fill_row,
  output logic                     fill_epoch,
  output logic [8:0]               fill_column,
  output logic [11:0]              fill_base,
  output logic                     fill_band_end,
  output logic [255:0]             fill_data,

  // Events
  output logic                     bus_error,
  output logic                     window_overflow_row
);

  localparam int SLICE_BITS   = (NUM_SLICES > 1) ? $clog2(NUM_SLICES) : 1;
  localparam int TAG_BITS     = $clog2(TAG_DEPTH);
  localparam int TAG_WIDTH    = SLICE_BITS + 12 + 1 + 8 + 12 + 2;

  // ---------------------------------------------------------------------------
  // Window status register and row gate
  // ---------------------------------------------------------------------------

  logic [NUM_SLICES-1:0] status_epoch;
  logic [NUM_SLICES-1:0] status_busy;
  logic [11:0]           status_low_row [NUM_SLICES];

  always_ff @(posedge clk_core) begin
    status_epoch <= window_epoch;
    status_busy  <= window_busy;
    for (int s = 0; s < NUM_SLICES; s++) begin
      status_low_row[s] <= window_low_row[12*s +: 12];
    end
  end

  logic [12:0]           next_row;
  logic [11:0]           band_rlo;
  logic                  band_epoch;
  logic [NUM_SLICES-1:0] active;
  logic [NUM_SLICES-1:0] stale;
  logic [12:0]           band_reach;
  logic [13:0]           row_floor;
  logic [NUM_SLICES-1:0] slice_open;
  logic                  gate_open;

  // Both bounds are registered, so the gate follows a change of the row two
  // cycles later. The row sequence always takes longer than that.
  always_ff @(posedge clk_core) begin
    band_reach <= {1'b0, band_rlo} + 13'd31;
    row_floor  <= {1'b0, next_row} - 14'd31;
  end

  // A slice left out of the last band of the previous frame can show this
  // band's epoch from an older band before it has switched, so it holds the
  // gate until its busy flag is seen
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (!active[s]) begin
        slice_open[s] = 1'b1;
      end else if (stale[s]) begin
        slice_open[s] = 1'b0;
      end else if (status_epoch[s] == band_epoch) begin
        slice_open[s] = $signed({2'b00, status_low_row[s]}) >= $signed(row_floor);
      end else begin
        slice_open[s] = !status_busy[s] && (next_row <= band_reach);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    gate_open <= &slice_open;
  end

  // ---------------------------------------------------------------------------
  // Row sequence
  // ---------------------------------------------------------------------------

  typedef enum logic [3:0] {
    S_TAKE,
    S_SETUP,
    S_CHECK,
    S_STEP,
    S_STEP_HIGH,
    S_MULTIPLY,
    S_BASE,
    S_BASE_HIGH,
    S_GATE,
    S_PIECES,
    S_DRAIN,
    S_MARK
  } state_t;

  state_t      state;
  logic [11:0] base [NUM_SLICES];
  logic [11:0] row_high;
  logic        overflow;
  logic [7:0]  width_pieces;
  logic [3:0]  piece_count [NUM_SLICES];
  logic [25:0] row_address;
  logic [25:8] row_address_next;
  logic [12:0] address_following;
  logic        address_valid;
  logic        address_carry;
  logic [12:0] product_high;
  logic [12:0] product_low;
  logic [1:0]  product_carry;
  logic [11:0] multiplier;
  logic [3:0]  multiply_bit;
  logic        sequential;
  logic        take;
  logic        row_start;
  logic        row_done;
  logic        p1_valid;
  logic        band_last;
  logic        band_marker;

  assign record_ready        = (state == S_TAKE);
  assign take                = record_valid && record_ready;
  assign row_start           = (state == S_GATE) && gate_open;
  assign idle                = (state == S_TAKE) && !record_valid;
  assign window_overflow_row = row_start && overflow;

  assign sequential = address_valid && (next_row == address_following);

  always_ff @(posedge clk_core) begin
    width_pieces <= 8'((cfg_layer_width - 1'b1) >> 4);
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state         <= S_TAKE;
      address_valid <= 1'b0;
      stale         <= '0;
      active        <= '0;
    end else begin
      case (state)
        S_TAKE: begin
          if (take) begin
            state <= S_SETUP;
          end
        end
        S_SETUP: begin
          state <= S_CHECK;
        end
        S_CHECK: begin
          if (next_row > {1'b0, row_high}) begin
            state <= band_last ? S_MARK : S_TAKE;
          end else if (sequential) begin
            state <= S_STEP;
          end else begin
            state <= S_MULTIPLY;
          end
        end
        S_STEP: begin
          state <= S_STEP_HIGH;
        end
        S_STEP_HIGH: begin
          state <= S_GATE;
        end
        S_MULTIPLY: begin
          if (multiply_bit == 4'd0) begin
            state <= S_BASE;
          end
        end
        S_BASE: begin
          state <= S_BASE_HIGH;
        end
        S_BASE_HIGH: begin
          state <= S_GATE;
        end
        S_GATE: begin
          if (gate_open) begin
            state <= S_PIECES;
          end
        end
        S_PIECES: begin
          if (row_done) begin
            state <= S_DRAIN;
          end
        end
        S_DRAIN: begin
          if (!p1_valid) begin
            state <= S_CHECK;
          end
        end
        S_MARK: begin
          if (band_marker) begin
            state <= S_TAKE;
          end
        end
        default: begin
          state <= S_TAKE;
        end
      endcase

      if (take) begin
        active <= record_active;
      end

      // The configuration can change between frames, so every band starts
      // its row address with a multiply
      if (take && record_first) begin
        address_valid <= 1'b0;
      end else if (state == S_BASE_HIGH) begin
        address_valid <= 1'b1;
      end

      for (int s = 0; s < NUM_SLICES; s++) begin
        if (take && record_first) begin
          stale[s] <= record_active[s] && (status_epoch[s] == record_epoch) && !status_busy[s];
        end else if (status_busy[s]) begin
          stale[s] <= 1'b0;
        end
      end
    end
  end

  // Record fields and next row
  always_ff @(posedge clk_core) begin
    if (take) begin
      row_high  <= record_rhi;
      overflow  <= record_overflow;
      band_last <= record_last;
      for (int s = 0; s < NUM_SLICES; s++) begin
        base[s] <= record_base[12*s +: 12];
      end
      if (record_first) begin
        next_row   <= {1'b0, record_rlo};
        band_rlo   <= record_rlo;
        band_epoch <= record_epoch;
      end else if ({1'b0, record_rlo} > next_row) begin
        next_row <= {1'b0, record_rlo};
      end
    end else if (state == S_DRAIN && !p1_valid) begin
      next_row <= next_row + 1'b1;
    end
  end

  // Pieces per slice, one less than the count of 16-texel pieces: seven or
  // eight for the window, fewer where the layer ends first
  logic [7:0] layer_pieces  [NUM_SLICES];
  logic [7:0] window_pieces [NUM_SLICES];

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      layer_pieces[s]  = width_pieces - base[s][11:4];
      window_pieces[s] = (base[s][3:0] != 4'h0) ? 8'd8 : 8'd7;
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == S_SETUP) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        piece_count[s] <= 4'((layer_pieces[s] < window_pieces[s]) ? layer_pieces[s] : window_pieces[s]);
      end
    end
  end

  // Row address in 64-byte units. The next row adds the pitch, any other row
  // multiplies it by the pitch. Every add is split at bit 13, and the multiply
  // keeps the carries out of its low half apart until the end.
  always_ff @(posedge clk_core) begin
    case (state)
      S_CHECK: begin
        product_high  <= '0;
        product_low   <= '0;
        product_carry <= '0;
        multiplier    <= next_row[11:0];
        multiply_bit  <= 4'd11;
      end
      S_STEP: begin
        {address_carry, row_address[12:0]} <= {1'b0, row_address[12:0]} + {1'b0, cfg_layer_pitch[18:6]};
      end
      S_STEP_HIGH: begin
        row_address[25:13] <= row_address[25:13] + {12'h000, cfg_layer_pitch[19]} + 13'(address_carry);
        address_following  <= next_row + 1'b1;
      end
      S_MULTIPLY: begin
        {product_carry, product_low} <= {1'b0, product_low, 1'b0} + (multiplier[11] ? {1'b0, cfg_layer_pitch} : 15'h0000);
        product_high                 <= {product_high[11:0], 1'b0} + {10'h000, product_carry, 1'b0};
        multiplier                   <= multiplier << 1;
        multiply_bit                 <= multiply_bit - 1'b1;
      end
      S_BASE: begin
        {address_carry, row_address[12:0]} <= {1'b0, cfg_layer_base[18:6]} + {1'b0, product_low};
        product_high                       <= product_high + 13'(product_carry);
      end
      S_BASE_HIGH: begin
        row_address[25:13] <= cfg_layer_base[31:19] + product_high + 13'(address_carry);
        address_following  <= next_row + 1'b1;
      end
      default: begin
      end
    endcase
  end

  // Upper address bits plus one, for pieces whose column carries into them
  always_ff @(posedge clk_core) begin
    row_address_next <= row_address[25:8] + 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Piece selection: pieces rotate over the slices, one per slice per round
  // ---------------------------------------------------------------------------

  logic [3:0]            round;
  logic [NUM_SLICES-1:0] round_left;
  logic [NUM_SLICES-1:0] round_last;
  logic [7:0]            column [NUM_SLICES];
  logic [NUM_SLICES-1:0] pick;
  logic [SLICE_BITS-1:0] pick_slice;
  logic [NUM_SLICES-1:0] left_after;
  logic [NUM_SLICES-1:0] next_round;
  logic                  p1_free;
  logic                  p1_move;
  logic                  issue;

  always_comb begin
    pick       = '0;
    pick_slice = '0;
    for (int s = NUM_SLICES - 1; s >= 0; s--) begin
      if (round_left[s]) begin
        pick       = '0;
        pick[s]    = 1'b1;
        pick_slice = SLICE_BITS'(s);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      next_round[s] = active[s] && (piece_count[s] > round);
    end
  end

  assign p1_free    = !p1_valid || p1_move;
  assign issue      = (state == S_PIECES) && p1_free;
  assign left_after = round_left & ~pick;
  assign row_done   = issue && (left_after == '0) && (next_round == '0);

  always_ff @(posedge clk_core) begin
    if (row_start) begin
      round      <= '0;
      round_left <= active;
      for (int s = 0; s < NUM_SLICES; s++) begin
        round_last[s] <= (piece_count[s] == 4'd0);
        column[s]     <= base[s][11:4];
      end
    end else if (issue && left_after == '0) begin
      round      <= round + 1'b1;
      round_left <= next_round;
      for (int s = 0; s < NUM_SLICES; s++) begin
        round_last[s] <= (piece_count[s] == round + 1'b1);
        column[s]     <= column[s] + 1'b1;
      end
    end else if (issue) begin
      round_left <= left_after;
    end
  end

  // Stage P1: the chosen piece
  logic [SLICE_BITS-1:0] p1_slice;
  logic [7:0]            p1_column;
  logic                  p1_first;
  logic                  p1_last;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else if (p1_free) begin
      p1_valid <= issue;
    end
  end

  always_ff @(posedge clk_core) begin
    if (issue) begin
      p1_slice  <= pick_slice;
      p1_column <= column[pick_slice];
      p1_first  <= (round == '0);
      p1_last   <= round_last[pick_slice];
    end
  end

  // ---------------------------------------------------------------------------
  // Read requests: mesh reads first, then pieces
  // ---------------------------------------------------------------------------

  logic        pending_valid;
  logic [31:0] pending_address;
  logic        pending_id;
  logic [3:0]  pending_length;
  logic        pending_free;
  logic        output_valid;
  logic [3:0]  output_length;
  logic        address_accept;
  logic        output_open;
  logic        tag_space;
  logic        tag_push;
  logic        piece_carry;
  logic [7:0]  piece_low;

  assign {piece_carry, piece_low} = {1'b0, row_address[7:0]} + {1'b0, p1_column};

  // Free only on registered state, so axi_arready drives no more than the
  // output register and the pending flag
  assign pending_free    = !pending_valid || !output_valid;
  assign mesh_read_taken = pending_free && mesh_read_valid;
  assign p1_move         = p1_valid && pending_free && !mesh_read_valid && tag_space;
  assign tag_push        = p1_move;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (pending_free) begin
      pending_valid <= mesh_read_valid || p1_move;
    end else if (output_open) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (mesh_read_taken) begin
      pending_address <= {mesh_read_address, 5'h00};
      pending_id      <= 1'b1;
      pending_length  <= mesh_read_length;
    end else if (p1_move) begin
      pending_address <= {piece_carry ? row_address_next : row_address[25:8], piece_low, 6'h00};
      pending_id      <= 1'b0;
      pending_length  <= 4'd1;
    end
  end

  // AXI address output register
  assign axi_arvalid    = output_valid && port_enable;
  assign address_accept = axi_arvalid && axi_arready;
  assign output_open    = !output_valid || address_accept;
  assign axi_arlen      = {4'h0, output_length};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else if (output_open) begin
      output_valid <= pending_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      axi_arid      <= 1'b0;
      output_length <= '0;
    end else if (output_open && pending_valid) begin
      axi_arid      <= pending_id;
      output_length <= pending_length;
    end
  end

  always_ff @(posedge clk_core) begin
    if (output_open && pending_valid) begin
      axi_araddr <= pending_address;
    end
  end

  // ---------------------------------------------------------------------------
  // Tag FIFO, one entry per piece in flight
  // ---------------------------------------------------------------------------

  logic [TAG_WIDTH-1:0] tag_entry [TAG_DEPTH];
  logic [TAG_WIDTH-1:0] tag_in;
  logic [TAG_WIDTH-1:0] tag_head;
  logic [TAG_BITS-1:0]  tag_write_pointer;
  logic [TAG_BITS-1:0]  tag_read_pointer;
  logic [TAG_BITS:0]    tag_count;
  logic                 tag_pop;
  logic [TAG_BITS:0]    tag_count_pushed;

  // The pop follows axi_rvalid late in the cycle, so it only selects
  assign tag_count_pushed = tag_count + (TAG_BITS + 1)'(tag_push);

  assign tag_space = (tag_count != (TAG_BITS + 1)'(TAG_DEPTH));
  assign tag_in    = {p1_slice, next_row[11:0], band_epoch, p1_column, base[p1_slice], p1_first, p1_last};
  assign tag_head  = tag_entry[tag_read_pointer];

  // The band end marker waits for an empty tag FIFO, so it follows the band's
  // last fill beat, and the next band's first read waits for the marker
  assign band_marker = (state == S_MARK) && (tag_count == '0);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tag_write_pointer <= '0;
      tag_read_pointer  <= '0;
      tag_count         <= '0;
    end else begin
      if (tag_push) begin
        tag_write_pointer <= tag_write_pointer + 1'b1;
      end
      if (tag_pop) begin
        tag_read_pointer <= tag_read_pointer + 1'b1;
      end
      tag_count <= tag_pop ? tag_count_pushed - 1'b1 : tag_count_pushed;
    end
  end

  for (genvar e = 0; e < TAG_DEPTH; e++) begin : g_tag
    logic                 tag_clk;
    logic [TAG_WIDTH-1:0] entry;

    twc_clock_gate u_tag_gate (
      .clk       (clk_core),
      .enable    (tag_push && (tag_write_pointer == TAG_BITS'(e))),
      .scan_en   (scan_en),
      .gated_clk (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      entry <= tag_in;
    end

    assign tag_entry[e] = entry;
  end

  // ---------------------------------------------------------------------------
  // Read data: input register, routed by RID
  // ---------------------------------------------------------------------------

  logic                  read_accept;
  logic                  fill_take;
  logic                  beat_index;
  logic                  data_clk;
  logic                  tag_clk_fill;
  logic [SLICE_BITS-1:0] head_slice;
  logic [11:0]           head_row;
  logic                  head_epoch;
  logic [7:0]            head_column;
  logic [11:0]           head_base;
  logic                  head_first;
  logic                  head_last;

  assign axi_rready  = port_enable;
  assign read_accept = axi_rvalid && port_enable;
  assign fill_take   = read_accept && !axi_rid;
  assign tag_pop     = fill_take && beat_index;

  assign {head_slice, head_row, head_epoch, head_column, head_base, head_first, head_last} = tag_head;

  // Every piece is a burst of two beats
  assert property (@(posedge clk_core) disable iff (!rst_n) !fill_take || (axi_rlast == beat_index));

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fill_valid      <= 1'b0;
      mesh_beat_valid <= 1'b0;
      bus_error       <= 1'b0;
      beat_index      <= 1'b0;
    end else begin
      fill_valid      <= fill_take || band_marker;
      mesh_beat_valid <= read_accept && axi_rid;
      bus_error       <= read_accept && (axi_rresp != 2'b00);
      beat_index      <= beat_index ^ fill_take;
    end
  end

  twc_clock_gate u_data_gate (
    .clk       (clk_core),
    .enable    (read_accept),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    fill_data <= axi_rdata;
  end

  assign mesh_beat_data = fill_data;

  // Fill tags from the head of the tag FIFO
  twc_clock_gate u_fill_tag_gate (
    .clk       (clk_core),
    .enable    (fill_take || band_marker),
    .scan_en   (scan_en),
    .gated_clk (tag_clk_fill)
  );

  // The marker goes to every active slice of the band and carries no beat
  always_ff @(posedge tag_clk_fill) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      fill_select[s] <= band_marker ? active[s] : (head_slice == SLICE_BITS'(s));
    end
    fill_row      <= head_row;
    fill_epoch    <= band_marker ? band_epoch : head_epoch;
    fill_column   <= {head_column, beat_index};
    fill_base     <= head_base;
    fill_first    <= head_first && !beat_index && !band_marker;
    fill_last     <= head_last && beat_index && !band_marker;
    fill_band_end <= band_marker;
  end

endmodule
