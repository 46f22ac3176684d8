// -----------------------------------------------------------------------------
// twc_handshake_crossing.sv: toggle handshake crossing with held data
// -----------------------------------------------------------------------------

module twc_handshake_crossing #(
  parameter int WIDTH = 1
) (
  input  logic             scan_en,

  // Source domain
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             source_peer_active,
  input  logic             source_load,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_ready,
  output logic             source_request,

  // Destination domain
  input  logic             dest_clk,
  input  logic             dest_rst_n,
  input  logic             dest_peer_active,
  input  logic             dest_accept,
  output logic             dest_valid,
  output logic [WIDTH-1:0] dest_data,
  output logic             dest_acknowledge
);

  // ---------------------------------------------------------------------------
  // Source side
  // ---------------------------------------------------------------------------

  logic             acknowledge_synced;
  logic             source_take;
  logic             hold_clk;
  logic [WIDTH-1:0] hold_data;

  twc_synchronizer #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (source_clk),
    .data_in  (dest_acknowledge),
    .data_out (acknowledge_synced)
  );

  assign source_ready = (source_request == acknowledge_synced) & source_peer_active;
  assign source_take  = source_load & source_ready;

  // A reset of either domain returns the request to its idle value
  always_ff @(posedge source_clk) begin
    if (!source_rst_n || !source_peer_active) begin
      source_request <= 1'b0;
    end else if (source_take) begin
      source_request <= ~source_request;
    end
  end

  twc_clock_gate u_hold_gate (
    .clk       (source_clk),
    .enable    (source_take),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= source_data;
  end

  // ---------------------------------------------------------------------------
  // Destination side
  // ---------------------------------------------------------------------------

  logic request_synced;
  logic dest_take;
  logic capture_clk;

  twc_synchronizer #(.WIDTH(1)) u_request_sync (
    .clk      (dest_clk),
    .data_in  (source_request),
    .data_out (request_synced)
  );

  assign dest_take = (request_synced != dest_acknowledge) & dest_peer_active & dest_accept;

  always_ff @(posedge dest_clk) begin
    if (!dest_rst_n || !dest_peer_active) begin
      dest_acknowledge <= 1'b0;
      dest_valid       <= 1'b0;
    end else begin
      dest_acknowledge <= dest_acknowledge ^ dest_take;
      dest_valid       <= dest_take;
    end
  end

  // Held data is captured only under the synchronized request
  twc_clock_gate u_capture_gate (
    .clk       (dest_clk),
    .enable    (dest_take),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    dest_data <= hold_data;
  end

endmodule
