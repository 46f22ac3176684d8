// -----------------------------------------------------------------------------
// twc_port_enable.sv: port-enable flip-flop with asynchronous clear
// -----------------------------------------------------------------------------

module twc_port_enable (
  input  logic clk,
  input  logic rst_n,
  input  logic tree_rst_n,
  output logic enable
);

  // Cleared at once by the synchronizer output, so the port falls in the cycle
  // reset is asserted, and set one cycle after the reset tree leaf releases.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= tree_rst_n;
    end
  end

endmodule
