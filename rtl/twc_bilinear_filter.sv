// -----------------------------------------------------------------------------
// twc_bilinear_filter.sv: bilinear filter of one eye
// -----------------------------------------------------------------------------

module twc_bilinear_filter (
  input  logic             clk_core,
  input  logic             scan_en,

  // taps and weights of the horizontal stage
  input  logic             tap_valid,
  input  logic [3:0][31:0] tap_texel,
  input  logic [7:0]       tap_weight_x,
  input  logic [7:0]       tap_weight_y,

  // pair in the vertical sum stage
  input  logic             blend_valid,

  output logic [31:0]      pixel
);

  // ---------------------------------------------------------------------------
  // Adders
  // ---------------------------------------------------------------------------

  // a * (256 - f) + b * f is summed as a + sum of (f[j] ? b : a) << j, which
  // needs no weight subtraction and half the rows of two products. The rows
  // are reduced in carry-save form and end in a prefix adder.
  function automatic logic [1:0][23:0] carry_save(input logic [23:0] first, input logic [23:0] second, input logic [23:0] third);
    carry_save[0] = first ^ second ^ third;
    carry_save[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  function automatic logic [23:0] prefix_add(input logic [23:0] first, input logic [23:0] second);
    logic [23:0] generate_bits;
    logic [23:0] propagate_bits;
    logic [23:0] carry_generate;
    logic [23:0] carry_propagate;
    generate_bits   = first & second;
    propagate_bits  = first ^ second;
    carry_generate  = generate_bits;
    carry_propagate = propagate_bits;
    for (int distance = 1; distance < 24; distance = distance * 2) begin
      for (int index = 23; index >= 0; index--) begin
        if (index >= distance) begin
          carry_generate[index]  = carry_generate[index] | (carry_propagate[index] & carry_generate[index - distance]);
          carry_propagate[index] = carry_propagate[index] & carry_propagate[index - distance];
        end
      end
    end
    prefix_add = propagate_bits ^ {carry_generate[22:0], 1'b0};
  endfunction

  // ---------------------------------------------------------------------------
  // Horizontal interpolation (cycle 5)
  // ---------------------------------------------------------------------------

  logic [1:0][3:0][15:0] horizontal;

  for (genvar row = 0; row < 2; row++) begin : g_row
    for (genvar channel = 0; channel < 4; channel++) begin : g_channel

      logic [7:0]       left;
      logic [7:0]       right;
      logic [8:0][23:0] term;
      logic [1:0][23:0] level_a;
      logic [1:0][23:0] level_b;
      logic [1:0][23:0] level_c;
      logic [1:0][23:0] level_d;
      logic [1:0][23:0] level_e;
      logic [1:0][23:0] level_f;
      logic [1:0][23:0] level_g;
      logic [23:0]      total;

      assign left  = tap_texel[2 * row][8 * channel +: 8];
      assign right = tap_texel[2 * row + 1][8 * channel +: 8];

      for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_term
        assign term[bit_index] = {16'd0, tap_weight_x[bit_index] ? right : left} << bit_index;
      end
      assign term[8] = {16'd0, left};

      assign level_a = carry_save(term[0], term[1], term[2]);
      assign level_b = carry_save(term[3], term[4], term[5]);
      assign level_c = carry_save(term[6], term[7], term[8]);
      assign level_d = carry_save(level_a[0], level_a[1], level_b[0]);
      assign level_e = carry_save(level_b[1], level_c[0], level_c[1]);
      assign level_f = carry_save(level_d[0], level_d[1], level_e[0]);
      assign level_g = carry_save(level_f[0], level_f[1], level_e[1]);
      assign total   = prefix_add(level_g[0], level_g[1]);

      assign horizontal[row][channel] = total[15:0];

    end
  end

  logic                  horizontal_clock;
  logic [1:0][3:0][15:0] horizontal_q;
  logic [7:0]            weight_y_q;

  twc_clock_gate u_horizontal_gate (
    .clk       (clk_core),
    .enable    (tap_valid),
    .scan_en   (scan_en),
    .gated_clk (horizontal_clock)
  );

  always_ff @(posedge horizontal_clock) begin
    horizontal_q <= horizontal;
    weight_y_q   <= tap_weight_y;
  end

  // ---------------------------------------------------------------------------
  // Vertical interpolation in carry-save form (cycle 6)
  // ---------------------------------------------------------------------------

  logic [3:0][1:0][23:0] blend;

  for (genvar channel = 0; channel < 4; channel++) begin : g_blend

    logic [9:0][23:0] term;
    logic [1:0][23:0] level_a;
    logic [1:0][23:0] level_b;
    logic [1:0][23:0] level_c;
    logic [1:0][23:0] level_d;
    logic [1:0][23:0] level_e;
    logic [1:0][23:0] level_f;
    logic [1:0][23:0] level_g;
    logic [1:0][23:0] level_h;

    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_term
      assign term[bit_index] = {8'd0, weight_y_q[bit_index] ? horizontal_q[1][channel] : horizontal_q[0][channel]} << bit_index;
    end
    assign term[8] = {8'd0, horizontal_q[0][channel]};
    assign term[9] = 24'd32768;

    assign level_a = carry_save(term[0], term[1], term[2]);
    assign level_b = carry_save(term[3], term[4], term[5]);
    assign level_c = carry_save(term[6], term[7], term[8]);
    assign level_d = carry_save(level_a[0], level_a[1], level_b[0]);
    assign level_e = carry_save(level_b[1], level_c[0], level_c[1]);
    assign level_f = carry_save(level_d[0], level_d[1], level_e[0]);
    assign level_g = carry_save(level_e[1], term[9], level_f[0]);
    assign level_h = carry_save(level_f[1], level_g[0], level_g[1]);

    assign blend[channel] = level_h;

  end

  logic                  blend_clock;
  logic [3:0][1:0][23:0] blend_q;

  twc_clock_gate u_blend_gate (
    .clk       (clk_core),
    .enable    (blend_valid),
    .scan_en   (scan_en),
    .gated_clk (blend_clock)
  );

  always_ff @(posedge blend_clock) begin
    blend_q <= blend;
  end

  // ---------------------------------------------------------------------------
  // Final sum and rounding (cycle 7)
  // ---------------------------------------------------------------------------

  for (genvar channel = 0; channel < 4; channel++) begin : g_pixel
    logic [23:0] total;
    assign total                    = prefix_add(blend_q[channel][0], blend_q[channel][1]);
    assign pixel[8 * channel +: 8] = total[23:16];
  end

endmodule
