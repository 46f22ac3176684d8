// -----------------------------------------------------------------------------
// twc_read_crossbar.sv: bank words and held words to tap registers
// -----------------------------------------------------------------------------

module twc_read_crossbar (
  input  logic                  clk_core,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // bank words of the cycle after the read
  input  logic [7:0][63:0]      bank_data,

  // crossbar control from the merge stage
  input  logic [1:0]            service_load,
  input  logic                  service_complete,
  input  logic [1:0][3:0]       service_held,
  input  logic [1:0][3:0][2:0]  service_bank,
  input  logic [1:0][3:0][1:0]  service_slot,
  input  logic [1:0][3:0]       service_half,
  input  logic [1:0][7:0]       service_weight_x,
  input  logic [1:0][7:0]       service_weight_y,
  input  logic                  service_first,
  input  logic                  service_end,

  // texels of the tap registers, which also hold each eye's previous quad
  output logic [1:0][3:0][31:0] tap_texel,
  output logic [1:0][7:0]       tap_weight_x,
  output logic [1:0][7:0]       tap_weight_y,
  output logic                  tap_valid,
  output logic                  tap_first,
  output logic                  tap_end
);

  // ---------------------------------------------------------------------------
  // Source selects
  // ---------------------------------------------------------------------------

  // One-hot selects are decoded one cycle ahead, because the bank words arrive
  // late in the cycle. Bits 7:0 pick a bank, bits 11:8 a held tap register.
  logic [1:0][3:0][11:0] select;
  logic [1:0]            select_load;
  logic                  select_complete;
  logic [1:0][3:0]       select_half;
  logic [1:0][7:0]       select_weight_x;
  logic [1:0][7:0]       select_weight_y;
  logic                  select_first;
  logic                  select_end;

  for (genvar eye = 0; eye < 2; eye++) begin : g_select
    for (genvar tap = 0; tap < 4; tap++) begin : g_tap
      always_ff @(posedge clk_core) begin
        if (service_held[eye][tap])
          select[eye][tap] <= {4'b0001 << service_slot[eye][tap], 8'd0};
        else
          select[eye][tap] <= {4'd0, 8'b0000_0001 << service_bank[eye][tap]};
      end
    end
  end

  always_ff @(posedge clk_core) begin
    select_half     <= service_half;
    select_weight_x <= service_weight_x;
    select_weight_y <= service_weight_y;
    select_first    <= service_first;
    select_end      <= service_end;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      select_load     <= '0;
      select_complete <= 1'b0;
    end else begin
      select_load     <= service_load;
      select_complete <= service_complete;
    end
  end

  // ---------------------------------------------------------------------------
  // Tap word registers
  // ---------------------------------------------------------------------------

  // Each tap register keeps its tap's texel in bits 31:0 and the other texel
  // of the word in bits 63:32, so the filter needs no half select. A held word
  // is turned back when its stored order differs from the new tap's half.
  for (genvar eye = 0; eye < 2; eye++) begin : g_eye

    logic [3:0][63:0] word_q;
    logic [3:0]       swapped_q;
    logic [3:0][63:0] word_next;
    logic             word_clock;

    for (genvar tap = 0; tap < 4; tap++) begin : g_tap

      logic [11:0] tap_select;
      logic [63:0] source;
      logic        source_swapped;

      assign tap_select = select[eye][tap];

      always_comb begin
        source         = '0;
        source_swapped = 1'b0;
        for (int bank = 0; bank < 8; bank++) begin
          source = source | (bank_data[bank] & {64{tap_select[bank]}});
        end
        for (int held = 0; held < 4; held++) begin
          source         = source | (word_q[held] & {64{tap_select[8 + held]}});
          source_swapped = source_swapped | (swapped_q[held] & tap_select[8 + held]);
        end
      end

      assign word_next[tap] = (select_half[eye][tap] != source_swapped) ? {source[31:0], source[63:32]} : source;

      assign tap_texel[eye][tap] = word_q[tap][31:0];

    end

    twc_clock_gate u_word_gate (
      .clk       (clk_core),
      .enable    (select_load[eye]),
      .scan_en   (scan_en),
      .gated_clk (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word_q    <= word_next;
      swapped_q <= select_half[eye];
    end

  end

  // ---------------------------------------------------------------------------
  // Pair information for the filters
  // ---------------------------------------------------------------------------

  // In a conflict the first eye's words load a cycle early and stay, while
  // these follow the pair's completing cycle.
  always_ff @(posedge clk_core) begin
    tap_weight_x <= select_weight_x;
    tap_weight_y <= select_weight_y;
    tap_first    <= select_first;
    tap_end      <= select_end;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n)
      tap_valid <= 1'b0;
    else
      tap_valid <= select_complete;
  end

endmodule
