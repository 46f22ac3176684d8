// -----------------------------------------------------------------------------
// twc_slice_reset.sv: slice reset register
// -----------------------------------------------------------------------------

module twc_slice_reset (
  input  logic clk_core,
  input  logic rst_n,
  output logic reset_n
);

  // rst_n is already synchronous, so one plain register stage places the
  // slice's reset tree at the pin and drives its fan-out.
  always_ff @(posedge clk_core) begin
    reset_n <= rst_n;
  end

endmodule
