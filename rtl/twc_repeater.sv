// -----------------------------------------------------------------------------
// twc_repeater.sv: valid-qualified pipeline register with gated data
// -----------------------------------------------------------------------------

module twc_repeater #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             valid_in,
  input  logic [WIDTH-1:0] data_in,
  output logic             valid_out,
  output logic [WIDTH-1:0] data_out
);

  logic data_clk;

  twc_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (valid_in),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= valid_in;
    end
  end

  always_ff @(posedge data_clk) begin
    data_out <= data_in;
  end

endmodule
