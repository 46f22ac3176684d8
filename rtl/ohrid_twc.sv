// -----------------------------------------------------------------------------
// ohrid_twc.sv: stereo timewarp compositor top level
// -----------------------------------------------------------------------------

module ohrid_twc #(
  parameter int NUM_SLICES = 6
) (
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  input  logic                      clk_apb,
  input  logic                      rst_apb_n,

  // APB3 slave
  input  logic [11:0]               apb_paddr,
  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  input  logic [31:0]               apb_pwdata,
  output logic [31:0]               apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr,
  output logic                      irq,

  // AXI4 read master
  output logic                      axi_arvalid,
  input  logic                      axi_arready,
  output logic                      axi_arid,
  output logic [31:0]               axi_araddr,
  output logic [7:0]                axi_arlen,
  input  logic                      axi_rvalid,
  output logic                      axi_rready,
  input  logic                      axi_rid,
  input  logic [255:0]              axi_rdata,
  input  logic [1:0]                axi_rresp,
  input  logic                      axi_rlast,

  // AXI4-Stream master
  output logic                      axis_tvalid,
  input  logic                      axis_tready,
  output logic [511:0]              axis_tdata,
  output logic [63:0]               axis_tkeep,
  output logic [15:0]               axis_tuser,

  // Scan
  input  logic                      scan_en,
  // The top's own chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4*NUM_SLICES+4:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4*NUM_SLICES+4:0]   scan_out
);

  localparam int FILL_WIDTH  = 293;

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Reset trees
  // ---------------------------------------------------------------------------

  logic                  core_reset_sync_n;
  logic                  core_reset_root_n;
  logic                  reset_control_n;
  logic                  reset_mesh_n;
  logic                  reset_fetch_n;
  logic                  reset_collector_n;
  logic                  apb_reset_sync_n;
  logic                  apb_reset_root_n;
  logic                  apb_reset_n;

  twc_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .rst_sync_n (core_reset_sync_n)
  );

  twc_reset_sync u_apb_reset_sync (
    .clk        (clk_apb),
    .rst_n      (rst_apb_n),
    .rst_sync_n (apb_reset_sync_n)
  );

  always_ff @(posedge clk_core) begin
    core_reset_root_n <= core_reset_sync_n;
  end

  // Leaf stages, one for each unit and one for each slice (in g_slice). Each
  // is its own module so that synthesis keeps equal stages apart and each
  // lands beside its loads.
  twc_reset_stage u_reset_control (
    .clk       (clk_core),
    .rst_in_n  (core_reset_root_n),
    .rst_out_n (reset_control_n)
  );

  twc_reset_stage u_reset_mesh (
    .clk       (clk_core),
    .rst_in_n  (core_reset_root_n),
    .rst_out_n (reset_mesh_n)
  );

  twc_reset_stage u_reset_fetch (
    .clk       (clk_core),
    .rst_in_n  (core_reset_root_n),
    .rst_out_n (reset_fetch_n)
  );

  twc_reset_stage u_reset_collector (
    .clk       (clk_core),
    .rst_in_n  (core_reset_root_n),
    .rst_out_n (reset_collector_n)
  );

  always_ff @(posedge clk_apb) begin
    apb_reset_root_n <= apb_reset_sync_n;
    apb_reset_n      <= apb_reset_root_n;
  end

  // ---------------------------------------------------------------------------
  // Port enables and the other domain's state
  // ---------------------------------------------------------------------------

  logic axi_port_enable;
  logic stream_port_enable;
  logic apb_port_enable;
  logic core_active;
  logic apb_active;

  // The reset pins clear the port enables directly. The synchronizer's output
  // is a scan flop, and during shift it would clear them and break the chains.
  twc_port_enable u_axi_port_enable (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .tree_rst_n (reset_fetch_n),
    .enable     (axi_port_enable)
  );

  twc_port_enable u_stream_port_enable (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .tree_rst_n (reset_collector_n),
    .enable     (stream_port_enable)
  );

  twc_port_enable u_apb_port_enable (
    .clk        (clk_apb),
    .rst_n      (rst_apb_n),
    .tree_rst_n (apb_reset_n),
    .enable     (apb_port_enable)
  );

  twc_synchronizer #(.WIDTH(1)) u_core_active_sync (
    .clk      (clk_apb),
    .data_in  (axi_port_enable),
    .data_out (core_active)
  );

  twc_synchronizer #(.WIDTH(1)) u_apb_active_sync (
    .clk      (clk_core),
    .data_in  (apb_port_enable),
    .data_out (apb_active)
  );

  // ---------------------------------------------------------------------------
  // Register file and crossings
  // ---------------------------------------------------------------------------

  logic         config_load;
  logic [111:0] config_snapshot;
  logic         config_ready;
  logic         config_request;
  logic         config_accept;
  logic         config_valid;
  logic [111:0] core_config;
  logic         config_acknowledge;
  logic         status_load;
  logic [19:0]  status_word;
  logic         status_ready;
  logic         status_valid;
  logic [19:0]  status_data;

  twc_register_file u_register_file (
    .clk_apb        (clk_apb),
    .rst_n          (apb_reset_n),
    .port_enable    (apb_port_enable),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .core_active    (core_active),
    .config_load    (config_load),
    .config_data    (config_snapshot),
    .config_ready   (config_ready),
    .config_request (config_request),
    .status_valid   (status_valid),
    .status_data    (status_data)
  );

  twc_handshake_crossing #(.WIDTH(112)) u_config_crossing (
    .scan_en            (scan_en),
    .source_clk         (clk_apb),
    .source_rst_n       (apb_reset_n),
    .source_peer_active (core_active),
    .source_load        (config_load),
    .source_data        (config_snapshot),
    .source_ready       (config_ready),
    .source_request     (config_request),
    .dest_clk           (clk_core),
    .dest_rst_n         (reset_control_n),
    .dest_peer_active   (apb_active),
    .dest_accept        (config_accept),
    .dest_valid         (config_valid),
    .dest_data          (core_config),
    .dest_acknowledge   (config_acknowledge)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  twc_handshake_crossing #(.WIDTH(20)) u_status_crossing (
    .scan_en            (scan_en),
    .source_clk         (clk_core),
    .source_rst_n       (reset_control_n),
    .source_peer_active (apb_active),
    .source_load        (status_load),
    .source_data        (status_word),
    .source_ready       (status_ready),
    .source_request     (),
    .dest_clk           (clk_apb),
    .dest_rst_n         (apb_reset_n),
    .dest_peer_active   (core_active),
    .dest_accept        (1'b1),
    .dest_valid         (status_valid),
    .dest_data          (status_data),
    .dest_acknowledge   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Frame configuration held in the core
  logic [31:5]  cfg_mesh_base;
  logic [31:6]  cfg_layer_base;
  logic [19:6]  cfg_layer_pitch;
  logic [11:0]  cfg_out_rows;
  logic [6:0]   cfg_num_strips;
  logic [12:0]  cfg_layer_height;
  logic [12:0]  cfg_layer_width;

  assign {cfg_mesh_base, cfg_layer_base, cfg_layer_pitch, cfg_out_rows, cfg_num_strips, cfg_layer_height, cfg_layer_width} = core_config;

  // ---------------------------------------------------------------------------
  // Frame control
  // ---------------------------------------------------------------------------

  logic frame_start;
  logic frame_busy;
  logic frame_done;
  logic frame_done_collector;
  logic bus_error;
  logic fetch_idle;

  // A new configuration waits until the fetch engine has left the last frame
  assign config_accept = !frame_busy && fetch_idle;

  // The output collector stands in the east band, some 600 um from the frame
  // control, so its frame-done pulse is registered once on the way.
  always_ff @(posedge clk_core) begin
    if (!reset_control_n) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= frame_done_collector;
    end
  end

  twc_frame_control u_frame_control (
    .clk_core           (clk_core),
    .rst_n              (reset_control_n),
    .apb_active         (apb_active),
    .config_valid       (config_valid),
    .config_acknowledge (config_acknowledge),
    .frame_start        (frame_start),
    .busy               (frame_busy),
    .frame_done         (frame_done),
    .bus_error          (bus_error),
    .status_ready       (status_ready),
    .status_load        (status_load),
    .status_data        (status_word)
  );

  // ---------------------------------------------------------------------------
  // Mesh setup
  // ---------------------------------------------------------------------------

  logic                     mesh_read_valid;
  logic [31:5]              mesh_read_address;
  logic [3:0]               mesh_read_length;
  logic                     mesh_read_taken;
  logic                     mesh_beat_valid;
  logic [255:0]             mesh_beat_data;
  logic                     record_valid;
  logic                     record_ready;
  logic [NUM_SLICES*12-1:0] record_base;
  logic [11:0]              record_rlo;
  logic [11:0]              record_rhi;
  logic                     record_epoch;
  logic                     record_first;
  logic                     record_last;
  logic [NUM_SLICES-1:0]    record_active;
  logic                     record_overflow;
  logic                     band_start;
  logic [NUM_SLICES-1:0]    band_active;
  logic                     frame_records_done;
  logic [NUM_SLICES-1:0]    coord_valid;
  logic [NUM_SLICES-1:0]    coord_ready;
  logic [NUM_SLICES*16-1:0] coord_data;
  logic [NUM_SLICES-1:0]    coord_last;

  twc_mesh_setup #(.NUM_SLICES(NUM_SLICES)) u_mesh_setup (
    .clk_core           (clk_core),
    .rst_n              (reset_mesh_n),
    .scan_en            (scan_en),
    .frame_start        (frame_start),
    .cfg_mesh_base      (cfg_mesh_base),
    .cfg_num_strips     (cfg_num_strips),
    .cfg_out_rows       (cfg_out_rows),
    .cfg_layer_width    (cfg_layer_width),
    .cfg_layer_height   (cfg_layer_height),
    .read_valid         (mesh_read_valid),
    .read_address       (mesh_read_address),
    .read_length        (mesh_read_length),
    .read_taken         (mesh_read_taken),
    .beat_valid         (mesh_beat_valid),
    .beat_data          (mesh_beat_data),
    .record_valid       (record_valid),
    .record_ready       (record_ready),
    .record_base        (record_base),
    .record_rlo         (record_rlo),
    .record_rhi         (record_rhi),
    .record_epoch       (record_epoch),
    .record_first       (record_first),
    .record_last        (record_last),
    .record_active      (record_active),
    .record_overflow    (record_overflow),
    .band_start         (band_start),
    .band_active        (band_active),
    .frame_records_done (frame_records_done),
    .coord_valid        (coord_valid),
    .coord_ready        (coord_ready),
    .coord_data         (coord_data),
    .coord_last         (coord_last)
  );

  // ---------------------------------------------------------------------------
  // Fetch engine
  // ---------------------------------------------------------------------------

  logic [NUM_SLICES-1:0]    window_epoch;
  logic [NUM_SLICES-1:0]    window_busy;
  logic [NUM_SLICES*12-1:0] window_low_row;
  logic                     fill_valid;
  logic [NUM_SLICES-1:0]    fill_select;
  logic                     fill_first;
  logic                     fill_last;
  logic [11:0]              fill_row;
  logic                     fill_epoch;
  logic [8:0]               fill_column;
  logic [11:0]              fill_base;
  logic                     fill_band_end;
  logic [255:0]             fill_data;
  // Read by nothing until the window-overflow flag is added
  /* verilator lint_off UNUSEDSIGNAL */
  logic                     window_overflow_row;
  /* verilator lint_on UNUSEDSIGNAL */

  twc_fetch_engine #(.NUM_SLICES(NUM_SLICES)) u_fetch_engine (
    .clk_core            (clk_core),
    .rst_n               (reset_fetch_n),
    .scan_en             (scan_en),
    .port_enable         (axi_port_enable),
    .cfg_layer_base      (cfg_layer_base),
    .cfg_layer_pitch     (cfg_layer_pitch),
    .cfg_layer_width     (cfg_layer_width),
    .idle                (fetch_idle),
    .record_valid        (record_valid),
    .record_ready        (record_ready),
    .record_base         (record_base),
    .record_rlo          (record_rlo),
    .record_rhi          (record_rhi),
    .record_epoch        (record_epoch),
    .record_first        (record_first),
    .record_last         (record_last),
    .record_active       (record_active),
    .record_overflow     (record_overflow),
    .window_epoch        (window_epoch),
    .window_busy         (window_busy),
    .window_low_row      (window_low_row),
    .mesh_read_valid     (mesh_read_valid),
    .mesh_read_address   (mesh_read_address),
    .mesh_read_length    (mesh_read_length),
    .mesh_read_taken     (mesh_read_taken),
    .mesh_beat_valid     (mesh_beat_valid),
    .mesh_beat_data      (mesh_beat_data),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_arid            (axi_arid),
    .axi_araddr          (axi_araddr),
    .axi_arlen           (axi_arlen),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rid             (axi_rid),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .axi_rlast           (axi_rlast),
    .fill_valid          (fill_valid),
    .fill_select         (fill_select),
    .fill_first          (fill_first),
    .fill_last           (fill_last),
    .fill_row            (fill_row),
    .fill_epoch          (fill_epoch),
    .fill_column         (fill_column),
    .fill_base           (fill_base),
    .fill_band_end       (fill_band_end),
    .fill_data           (fill_data),
    .bus_error           (bus_error),
    .window_overflow_row (window_overflow_row)
  );

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------

  logic [NUM_SLICES-1:0]    pair_valid;
  logic [NUM_SLICES*66-1:0] pair_word;
  logic [NUM_SLICES-1:0]    credit_first;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    logic        slice_reset_n;
    logic        slice_fill_valid;
    logic        slice_fill_select;
    logic        slice_fill_first;
    logic        slice_fill_last;
    logic [11:0] slice_fill_row;
    logic        slice_fill_epoch;
    logic [8:0]  slice_fill_column;
    logic [11:0] slice_fill_base;
    logic        slice_fill_band_end;
    logic [255:0] slice_fill_data;
    logic        slice_pair_valid;
    logic [63:0] slice_pair_data;
    logic        slice_pair_first;
    logic        slice_pair_end;
    logic        credit_second;
    logic        slice_pair_credit;

    // The slice's reset stage also serves the repeaters and credit stages
    // beside it
    twc_reset_stage u_reset_stage (
      .clk       (clk_core),
      .rst_in_n  (core_reset_root_n),
      .rst_out_n (slice_reset_n)
    );

    // Fill repeater above the slice
    twc_repeater #(.WIDTH(1 + FILL_WIDTH)) u_fill_repeater (
      .clk       (clk_core),
      .rst_n     (slice_reset_n),
      .scan_en   (scan_en),
      .valid_in  (fill_valid),
      .data_in   ({fill_select[s], fill_first, fill_last, fill_row, fill_epoch, fill_column, fill_base, fill_band_end, fill_data}),
      .valid_out (slice_fill_valid),
      .data_out  ({slice_fill_select, slice_fill_first, slice_fill_last, slice_fill_row, slice_fill_epoch, slice_fill_column, slice_fill_base, slice_fill_band_end, slice_fill_data})
    );

    /* verilator lint_off PINCONNECTEMPTY */
    twc_slice u_slice (
      .clk_core         (clk_core),
      .rst_n            (slice_reset_n),
      .cfg_layer_width  (cfg_layer_width),
      .cfg_layer_height (cfg_layer_height),
      .coord_valid      (coord_valid[s]),
      .coord_ready      (coord_ready[s]),
      .coord_data       (coord_data[16*s +: 16]),
      .coord_last       (coord_last[s]),
      .fill_valid       (slice_fill_valid),
      .fill_select      (slice_fill_select),
      .fill_first       (slice_fill_first),
      .fill_last        (slice_fill_last),
      .fill_row         (slice_fill_row),
      .fill_epoch       (slice_fill_epoch),
      .fill_column      (slice_fill_column),
      .fill_base        (slice_fill_base),
      .fill_band_end    (slice_fill_band_end),
      .fill_data        (slice_fill_data),
      .window_low_row   (window_low_row[12*s +: 12]),
      .window_epoch     (window_epoch[s]),
      .window_busy      (window_busy[s]),
      .pair_valid       (slice_pair_valid),
      .pair_data        (slice_pair_data),
      .pair_first       (slice_pair_first),
      .pair_end         (slice_pair_end),
      .pair_credit      (slice_pair_credit),
      .scan_en          (scan_en),
      .scan_in          (scan_in[4*s +: 4]),
      .scan_out         ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Pair repeater, cycle 8 of the pair pipeline
    twc_repeater #(.WIDTH(66)) u_pair_repeater (
      .clk       (clk_core),
      .rst_n     (slice_reset_n),
      .scan_en   (scan_en),
      .valid_in  (slice_pair_valid),
      .data_in   ({slice_pair_end, slice_pair_first, slice_pair_data}),
      .valid_out (pair_valid[s]),
      .data_out  (pair_word[66*s +: 66])
    );

    // Second and third credit stages
    always_ff @(posedge clk_core) begin
      if (!slice_reset_n) begin
        credit_second     <= 1'b0;
        slice_pair_credit <= 1'b0;
      end else begin
        credit_second     <= credit_first[s];
        slice_pair_credit <= credit_second;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output collector
  // ---------------------------------------------------------------------------

  twc_output_collector #(.NUM_SLICES(NUM_SLICES)) u_output_collector (
    .clk_core           (clk_core),
    .rst_n              (reset_collector_n),
    .scan_en            (scan_en),
    .port_enable        (stream_port_enable),
    .pair_valid         (pair_valid),
    .pair_word          (pair_word),
    .credit             (credit_first),
    .axis_tvalid        (axis_tvalid),
    .axis_tready        (axis_tready),
    .axis_tdata         (axis_tdata),
    .axis_tkeep         (axis_tkeep),
    .axis_tuser         (axis_tuser),
    .band_start         (band_start),
    .band_active        (band_active),
    .frame_records_done (frame_records_done),
    .frame_done         (frame_done_collector)
  );

endmodule
