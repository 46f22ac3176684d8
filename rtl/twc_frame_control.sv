// -----------------------------------------------------------------------------
// twc_frame_control.sv: core frame state and status word
// -----------------------------------------------------------------------------

module twc_frame_control (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        apb_active,

  // Start from the configuration crossing
  input  logic        config_valid,
  input  logic        config_acknowledge,
  output logic        frame_start,
  output logic        busy,

  // Frame events
  input  logic        frame_done,
  input  logic        bus_error,

  // Status crossing, source side
  input  logic        status_ready,
  output logic        status_load,
  output logic [19:0] status_data
);

  logic [15:0] frame_count;
  logic        started;
  logic [1:0]  pending_events;

  // A configuration is only taken while idle, so every one starts a frame
  assign frame_start = config_valid;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      frame_count <= '0;
    end else begin
      if (config_valid) begin
        busy <= 1'b1;
      end else if (frame_done) begin
        busy <= 1'b0;
      end
      if (frame_done) begin
        frame_count <= frame_count + 1'b1;
      end
    end
  end

  // The started toggle follows the acknowledge of the start that set busy,
  // so one status word never shows the start taken while busy is still low
  always_ff @(posedge clk_core) begin
    if (!rst_n || !apb_active) begin
      started <= 1'b0;
    end else if (config_valid) begin
      started <= config_acknowledge;
    end
  end

  // Events wait here until a status word carries them
  always_ff @(posedge clk_core) begin
    if (!rst_n || !apb_active) begin
      pending_events <= '0;
    end else begin
      pending_events <= (status_load ? 2'b00 : pending_events) | {bus_error, frame_done};
    end
  end

  assign status_load = status_ready;
  assign status_data = {pending_events, started, frame_count, busy};

endmodule
