// -----------------------------------------------------------------------------
// twc_coordinate_serializer.sv: one slice's coordinate packet sender
// -----------------------------------------------------------------------------

module twc_coordinate_serializer (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,

  // Packet fields from mesh setup
  input  logic [1:0]  eye_write,
  input  logic [99:0] eye_data,
  input  logic        launch,
  input  logic [25:0] tail_data,
  output logic        idle,

  // Coordinate port
  output logic        coord_valid,
  input  logic        coord_ready,
  output logic [15:0] coord_data,
  output logic        coord_last
);

  localparam int          BEATS      = 15;
  localparam logic [3:0]  LAST_INDEX = 4'(BEATS - 1);

  // ---------------------------------------------------------------------------
  // Packet register
  // ---------------------------------------------------------------------------

  logic [99:0]  left_fields;
  logic [99:0]  right_fields;
  logic [25:0]  tail_fields;
  logic [255:0] packet;

  for (genvar e = 0; e < 2; e++) begin : g_eye
    logic eye_clk;

    twc_clock_gate u_eye_gate (
      .clk       (clk_core),
      .enable    (eye_write[e]),
      .scan_en   (scan_en),
      .gated_clk (eye_clk)
    );

    if (e == 0) begin : g_left
      always_ff @(posedge eye_clk) begin
        left_fields <= eye_data;
      end
    end else begin : g_right
      always_ff @(posedge eye_clk) begin
        right_fields <= eye_data;
      end
    end
  end

  logic tail_clk;

  twc_clock_gate u_tail_gate (
    .clk       (clk_core),
    .enable    (launch),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_fields <= tail_data;
  end

  assign packet = {30'h0000_0000, tail_fields, right_fields, left_fields};

  // ---------------------------------------------------------------------------
  // Beat sequence
  // ---------------------------------------------------------------------------

  logic       sending;
  logic [3:0] index;
  logic       advance;
  logic       send;
  logic       data_clk;

  assign advance = !coord_valid || coord_ready;
  assign send    = sending && advance;
  assign idle    = !sending;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      sending     <= 1'b0;
      index       <= '0;
      coord_valid <= 1'b0;
      coord_last  <= 1'b0;
    end else begin
      if (launch) begin
        sending <= 1'b1;
        index   <= '0;
      end else if (send) begin
        sending <= (index != LAST_INDEX);
        index   <= index + 1'b1;
      end
      if (send) begin
        coord_valid <= 1'b1;
        coord_last  <= (index == LAST_INDEX);
      end else if (coord_ready) begin
        coord_valid <= 1'b0;
        coord_last  <= 1'b0;
      end
    end
  end

  // Output beat register
  twc_clock_gate u_data_gate (
    .clk       (clk_core),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    coord_data <= packet[16*index +: 16];
  end

endmodule
