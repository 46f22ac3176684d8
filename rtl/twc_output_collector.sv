// -----------------------------------------------------------------------------
// twc_output_collector.sv: lane FIFOs, stream beats and credits
// -----------------------------------------------------------------------------

module twc_output_collector #(
  parameter int NUM_SLICES = 6
) (
  input  logic                     clk_core,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     port_enable,

  // Pairs from the repeaters, {pair_end, pair_first, pair_data} per lane
  input  logic [NUM_SLICES-1:0]    pair_valid,
  input  logic [NUM_SLICES*66-1:0] pair_word,
  output logic [NUM_SLICES-1:0]    credit,

  // AXI4-Stream master
  output logic                     axis_tvalid,
  input  logic                     axis_tready,
  output logic [511:0]             axis_tdata,
  output logic [63:0]              axis_tkeep,
  output logic [15:0]              axis_tuser,

  // Frame completion
  input  logic                     band_start,
  input  logic [NUM_SLICES-1:0]    band_active,
  input  logic                     frame_records_done,
  output logic                     frame_done
);

  localparam int LANES = 8;

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic                  output_valid;
  logic                  beat_accept;
  logic                  output_open;
  logic [NUM_SLICES-1:0] head_valid;
  logic [65:0]           head_word [NUM_SLICES];
  logic [NUM_SLICES-1:0] lane_empty;
  logic [NUM_SLICES-1:0] pop;
  logic [NUM_SLICES-1:0] lane_keep;
  logic [NUM_SLICES-1:0] lane_first;
  logic [NUM_SLICES-1:0] lane_end;
  logic [63:0]           lane_data [NUM_SLICES];

  assign axis_tvalid = output_valid && port_enable;
  assign beat_accept = axis_tvalid && axis_tready;
  assign output_open = !output_valid || beat_accept;
  assign pop         = output_open ? head_valid : '0;

  for (genvar i = 0; i < NUM_SLICES; i++) begin : g_lane
    logic        lane_clk;
    logic [63:0] data;

    twc_lane_fifo #(
      .WIDTH (66),
      .DEPTH (8)
    ) u_fifo (
      .clk        (clk_core),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (pair_valid[i]),
      .push_data  (pair_word[66*i +: 66]),
      .pop        (pop[i]),
      .head_valid (head_valid[i]),
      .head_data  (head_word[i]),
      .empty      (lane_empty[i])
    );

    // Output data of a lane without a pair keeps its old value
    twc_clock_gate u_lane_gate (
      .clk       (clk_core),
      .enable    (pop[i]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      data <= head_word[i][63:0];
    end

    assign lane_data[i] = data;

    // A pair that meets an empty lane with tready high reaches the stream two
    // cycles after the repeater, ten after issue
    assert property (@(posedge clk_core) disable iff (!rst_n || !port_enable)
      !($past(pair_valid[i] && lane_empty[i], 2) && $past(axis_tready)) || (axis_tvalid && axis_tkeep[8*i]));
  end

  // ---------------------------------------------------------------------------
  // Stream output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      lane_keep    <= '0;
      lane_first   <= '0;
      lane_end     <= '0;
    end else if (output_open) begin
      output_valid <= |head_valid;
      for (int i = 0; i < NUM_SLICES; i++) begin
        lane_keep[i]  <= head_valid[i];
        lane_first[i] <= head_valid[i] && head_word[i][64];
        lane_end[i]   <= head_valid[i] && head_word[i][65];
      end
    end
  end

  always_comb begin
    axis_tdata = '0;
    axis_tkeep = '0;
    axis_tuser = '0;
    for (int i = 0; i < NUM_SLICES; i++) begin
      axis_tdata[64*i +: 64]   = lane_data[i];
      axis_tkeep[8*i +: 8]     = {8{lane_keep[i]}};
      axis_tuser[i]            = lane_first[i];
      axis_tuser[LANES + i]    = lane_end[i];
    end
  end

  // ---------------------------------------------------------------------------
  // Credits, first of three return stages
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      credit <= pop;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame completion
  // ---------------------------------------------------------------------------

  // Each lane counts the band ends it still owes, so bands that mesh setup
  // has already started ahead of the stream are not lost
  logic [3:0]            ends_owed [NUM_SLICES];
  logic [NUM_SLICES-1:0] lane_clear;
  logic                  waiting;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int i = 0; i < NUM_SLICES; i++) begin
        ends_owed[i] <= '0;
      end
    end else begin
      for (int i = 0; i < NUM_SLICES; i++) begin
        ends_owed[i] <= ends_owed[i] + 4'(band_start && band_active[i]) - 4'(beat_accept && lane_end[i]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_SLICES; i++) begin
      lane_clear[i] = (ends_owed[i] == 4'd0);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      waiting    <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      frame_done <= waiting && (&lane_clear);
      if (frame_records_done) begin
        waiting <= 1'b1;
      end else if (&lane_clear) begin
        waiting <= 1'b0;
      end
    end
  end

endmodule
