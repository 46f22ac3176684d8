// -----------------------------------------------------------------------------
// twc_coordinate_stepper.sv: steps one eye's sample across a strip row
// -----------------------------------------------------------------------------

module twc_coordinate_stepper (
  input  logic        clk_core,
  input  logic        scan_en,

  // issue of the next pixel, from the row start while no row is open
  input  logic        advance,
  input  logic        row_open,

  // next strip row, from the coordinate packet
  input  logic [29:0] start_u,
  input  logic [29:0] start_v,
  input  logic [19:0] start_step_u,
  input  logic [19:0] start_step_v,
  input  logic [11:0] start_low,
  input  logic [11:0] start_high,

  // strip row in progress and layer
  input  logic [11:0] row_low,
  input  logic [11:0] row_high,
  input  logic [11:0] width_last,

  // issued sample: weights, edge-clamped columns and row flags
  output logic [7:0]  weight_x,
  output logic [7:0]  weight_y,
  output logic [4:0]  row_index,
  output logic [11:0] column_first,
  output logic [11:0] column_second,
  output logic        row_below,
  output logic        row_above,
  output logic [31:0] row_slot
);

  // ---------------------------------------------------------------------------
  // Accumulators
  // ---------------------------------------------------------------------------

  // The lookahead pair holds the next pixel's sample, so the clamps of the
  // issued sample are computed from a register and not after the adder. Of
  // the issued sample only the weights and the row slot are kept.
  logic [15:8] accumulator_u;
  logic [20:8] accumulator_v;
  logic [29:0] lookahead_u;
  logic [29:0] lookahead_v;
  logic [19:0] step_u;
  logic [19:0] step_v;
  logic [29:8] next_u;
  logic [29:8] next_v;
  logic [29:0] lookahead_next_u;
  logic [29:0] lookahead_next_v;

  assign next_u           = row_open ? lookahead_u[29:8] : start_u[29:8];
  assign next_v           = row_open ? lookahead_v[29:8] : start_v[29:8];
  assign lookahead_next_u = row_open ? lookahead_u + {{10{step_u[19]}}, step_u}
                                     : start_u + {{10{start_step_u[19]}}, start_step_u};
  assign lookahead_next_v = row_open ? lookahead_v + {{10{step_v[19]}}, step_v}
                                     : start_v + {{10{start_step_v[19]}}, start_step_v};

  // ---------------------------------------------------------------------------
  // Clamps of the next sample
  // ---------------------------------------------------------------------------

  logic [13:0] next_column;
  logic [13:0] next_row;
  logic [11:0] bound_low;
  logic [11:0] bound_high;
  logic        next_negative;
  logic        next_below_minus_one;
  logic        next_high;
  logic [11:0] next_column_first;
  logic [11:0] next_column_second;
  logic        next_row_below;
  logic        next_row_above;

  assign next_column = next_u[29:16];
  assign next_row    = next_v[29:16];
  assign bound_low   = row_open ? row_low  : start_low;
  assign bound_high  = row_open ? row_high : start_high;

  // edge clamp of x and x + 1
  assign next_negative        = next_column[13];
  assign next_below_minus_one = next_column[13] && !(&next_column);
  assign next_high            = !next_column[13] && (next_column[12:0] >= {1'b0, width_last});

  assign next_column_first  = next_negative        ? 12'd0
                            : next_high            ? width_last
                            :                        next_column[11:0];
  assign next_column_second = next_below_minus_one ? 12'd0
                            : next_high            ? width_last
                            :                        next_column[11:0] + 12'd1;

  // row flags against the strip row's rows
  assign next_row_below = next_row[13] || (next_row[12:0] < {1'b0, bound_low});
  assign next_row_above = !next_row[13] && (next_row[12:0] >= {1'b0, bound_high});

  // ---------------------------------------------------------------------------
  // Stepper registers
  // ---------------------------------------------------------------------------

  logic stepper_clock;

  twc_clock_gate u_stepper_gate (
    .clk       (clk_core),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stepper_clock)
  );

  always_ff @(posedge stepper_clock) begin
    accumulator_u <= next_u[15:8];
    accumulator_v <= next_v[20:8];
    lookahead_u   <= lookahead_next_u;
    lookahead_v   <= lookahead_next_v;
    if (!row_open) begin
      step_u <= start_step_u;
      step_v <= start_step_v;
    end
    column_first  <= next_column_first;
    column_second <= next_column_second;
    row_below     <= next_row_below;
    row_above     <= next_row_above;
    row_slot      <= 32'd1 << next_v[20:16];
  end

  assign weight_x  = accumulator_u[15:8];
  assign weight_y  = accumulator_v[15:8];
  assign row_index = accumulator_v[20:16];

endmodule
