// -----------------------------------------------------------------------------
// twc_coord_receiver.sv: assembles coordinate packets from 16-bit beats
// -----------------------------------------------------------------------------

module twc_coord_receiver (
  input  logic         clk_core,
  input  logic         reset_n,
  input  logic         scan_en,

  // beat from the coord port registers
  input  logic         beat_valid,
  input  logic [15:0]  beat_data,
  input  logic         beat_last,

  // packet taken by the steppers
  input  logic         take,

  output logic         coord_ready,
  output logic         packet_ready,
  output logic [225:0] packet
);

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  // coord_ready is a registered output, so a beat may still arrive in the
  // cycle after it is lowered. The count reserves room for that beat.
  logic       ready_seen;
  logic       accepted;
  logic [3:0] beat_count;
  logic [3:0] stored;
  logic [4:0] committed;

  assign accepted  = beat_valid && ready_seen;
  assign stored    = (take ? 4'd0 : beat_count) + 4'(accepted);
  assign committed = {1'b0, stored} + 5'(coord_ready);

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      coord_ready  <= 1'b0;
      ready_seen   <= 1'b0;
      beat_count   <= 4'd0;
      packet_ready <= 1'b0;
    end else begin
      coord_ready  <= (committed < 5'd15);
      ready_seen   <= coord_ready;
      beat_count   <= stored;
      packet_ready <= (packet_ready && !take) || (accepted && beat_last);
    end
  end

  // ---------------------------------------------------------------------------
  // Packet register
  // ---------------------------------------------------------------------------

  // Beats shift in from the top, so beat k ends at bits 16k+15:16k.
  logic         packet_clock;
  logic [239:0] packet_shift;

  twc_clock_gate u_packet_gate (
    .clk       (clk_core),
    .enable    (accepted),
    .scan_en   (scan_en),
    .gated_clk (packet_clock)
  );

  always_ff @(posedge packet_clock) begin
    packet_shift <= {beat_data, packet_shift[239:16]};
  end

  // bits 239:226 of the packet are zero
  assign packet = packet_shift[225:0];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (reset_n) begin
      coord_no_overrun  : assert (!(accepted && packet_ready && !take));
      coord_last_beat   : assert (!(accepted && (beat_last != (beat_count == 4'd14))));
      coord_take_packet : assert (!(take && !packet_ready));
    end
  end

endmodule
