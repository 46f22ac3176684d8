// -----------------------------------------------------------------------------
// twc_fill_buffer.sv: two-entry queue of fill beats
// -----------------------------------------------------------------------------

module twc_fill_buffer (
  input  logic         clk_core,
  input  logic         reset_n,
  input  logic         scan_en,

  // beat from the fill port registers
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [11:0]  beat_row,
  input  logic         beat_epoch,
  input  logic [8:0]   beat_column,
  input  logic [11:0]  beat_base,
  input  logic [255:0] beat_data,

  // band end marker from the fill port registers, and the same marker passed
  // on once every beat that arrived before it has reached the bank write stage
  input  logic         marker_valid,
  output logic         marker_out,

  // oldest beat leaves for the banks
  input  logic         write,

  output logic         head_valid,
  output logic         full,
  output logic         head_parity,

  // bank write stage, word i to banks i and 4 + i
  output logic         write_valid,
  output logic         write_parity,
  output logic [7:0]   write_address,
  output logic [3:0]   write_word_enable,
  output logic [4:0]   write_slot,
  output logic [6:0]   write_block,
  output logic [10:0]  write_base,
  output logic         write_epoch,
  output logic         write_first,
  output logic         write_last,
  output logic [255:0] write_data
);

  // ---------------------------------------------------------------------------
  // Word enables
  // ---------------------------------------------------------------------------

  // A word is written only when both its texels lie in base .. base + 127.
  // The base and the word's first texel are even, so offset <= 126 is enough.
  logic [3:0] word_enable;

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      logic [11:0] texel;
      logic [12:0] offset;
      texel             = {beat_column, 2'(word), 1'b0};
      offset            = {1'b0, texel} - {1'b0, beat_base};
      word_enable[word] = !offset[12] && (offset[11:7] == 5'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [3:0]  word_enable;
    logic [4:0]  slot;
    logic [6:0]  block;
    logic [3:0]  column;
    logic [10:0] base;
    logic        epoch;
    logic        first;
    logic        last;
  } fill_tag_t;

  fill_tag_t        beat_tag;
  fill_tag_t [1:0]  entry_tag;
  logic [1:0][255:0] entry_data;
  fill_tag_t        head_tag;
  logic [1:0]       count;
  logic             write_pointer;
  logic             read_pointer;

  assign beat_tag = {word_enable,
                     beat_row[4:0],
                     beat_row[11:5],
                     beat_column[3:0],
                     beat_base[11:1],
                     beat_epoch,
                     beat_first,
                     beat_last};

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry

    logic         entry_clock;
    fill_tag_t    tag_q;
    logic [255:0] data_q;

    twc_clock_gate u_entry_gate (
      .clk       (clk_core),
      .enable    (beat_valid && (write_pointer == 1'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      tag_q  <= beat_tag;
      data_q <= beat_data;
    end

    assign entry_tag[entry]  = tag_q;
    assign entry_data[entry] = data_q;

  end

  // ---------------------------------------------------------------------------
  // Queue pointers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      count         <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      count <= count + 2'(beat_valid) - 2'(write);
      if (beat_valid)
        write_pointer <= !write_pointer;
      if (write)
        read_pointer <= !read_pointer;
    end
  end

  assign head_valid  = (count != 2'd0);
  assign full        = (count == 2'd2);
  assign head_tag    = entry_tag[read_pointer];
  assign head_parity = head_tag.slot[0];

  // ---------------------------------------------------------------------------
  // Band end marker
  // ---------------------------------------------------------------------------

  // The marker keeps its place behind the beats that arrived before it. It
  // leaves in the cycle in which the last of them is in the bank write stage,
  // or at once with the queue empty, so that no beat of its band is written
  // after it. marker_ahead counts the beats of its band still in the queue;
  // writes leave in order, so the next marker_ahead writes are theirs.
  logic       marker_held;
  logic [1:0] marker_ahead;
  logic [1:0] marker_ahead_next;
  logic       marker_due;

  assign marker_ahead_next = (marker_held ? marker_ahead : count) - 2'(write);

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      marker_held  <= 1'b0;
      marker_ahead <= 2'd0;
      marker_due   <= 1'b0;
    end else begin
      marker_due <= 1'b0;
      if (marker_held || (marker_valid && (count != 2'd0))) begin
        marker_ahead <= marker_ahead_next;
        marker_held  <= (marker_ahead_next != 2'd0);
        marker_due   <= (marker_ahead_next == 2'd0);
      end
    end
  end

  assign marker_out = (marker_valid && (count == 2'd0)) || marker_due;

  // ---------------------------------------------------------------------------
  // Bank write stage
  // ---------------------------------------------------------------------------

  logic      write_clock;
  fill_tag_t write_tag;

  twc_clock_gate u_write_gate (
    .clk       (clk_core),
    .enable    (write),
    .scan_en   (scan_en),
    .gated_clk (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_tag  <= head_tag;
    write_data <= entry_data[read_pointer];
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n)
      write_valid <= 1'b0;
    else
      write_valid <= write;
  end

  assign write_parity      = write_tag.slot[0];
  assign write_address     = {write_tag.slot[4:1], write_tag.column};
  assign write_word_enable = write_tag.word_enable;
  assign write_slot        = write_tag.slot;
  assign write_block       = write_tag.block;
  assign write_base        = write_tag.base;
  assign write_epoch       = write_tag.epoch;
  assign write_first       = write_tag.first;
  assign write_last        = write_tag.last;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (reset_n) begin
      fill_no_overflow  : assert (!(beat_valid && full && !write));
      fill_no_underflow : assert (!(write && !head_valid));
      marker_single     : assert (!(marker_valid && (marker_held || marker_due)));
    end
  end

endmodule
