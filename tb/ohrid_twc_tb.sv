// -----------------------------------------------------------------------------
// ohrid_twc_tb.sv: self-checking top-level testbench of ohrid_twc
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module ohrid_twc_tb;

  import twc_tb_pkg::*;

  localparam int       SCAN_WIDTH           = 4 * NUM_SLICES + 5;
  localparam realtime  APB_PERIOD           = 10.0;
  localparam realtime  RESET_MINIMUM        = 50.0;
  localparam longint   HANG_CYCLES          = 40000;
  localparam int       GOLDEN_MESH_CAPACITY = 16384;
  localparam int       GOLDEN_PAIR_CAPACITY = 262144;

  // ---------------------------------------------------------------------------
  // Clocks, resets and ports
  // ---------------------------------------------------------------------------

  logic                  clk_core   = 1'b0;
  logic                  clk_apb    = 1'b0;
  logic                  rst_core_n = 1'b1;
  logic                  rst_apb_n  = 1'b1;

  logic [11:0]           apb_paddr   = '0;
  logic                  apb_psel    = 1'b0;
  logic                  apb_penable = 1'b0;
  logic                  apb_pwrite  = 1'b0;
  logic [31:0]           apb_pwdata  = '0;
  logic [31:0]           apb_prdata;
  logic                  apb_pready;
  logic                  apb_pslverr;
  logic                  irq;

  logic                  axi_arvalid;
  logic                  axi_arready;
  logic                  axi_arid;
  logic [31:0]           axi_araddr;
  logic [7:0]            axi_arlen;
  logic                  axi_rvalid;
  logic                  axi_rready;
  logic                  axi_rid;
  logic [255:0]          axi_rdata;
  logic [1:0]            axi_rresp;
  logic                  axi_rlast;

  logic                  axis_tvalid;
  logic                  axis_tready;
  logic [511:0]          axis_tdata;
  logic [63:0]           axis_tkeep;
  logic [15:0]           axis_tuser;

  logic                  scan_en = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  logic [SCAN_WIDTH-1:0] scan_out;

  longint                fabric_beats;
  logic                  fabric_burst_id;
  int                    fabric_burst_beat;
  int                    fabric_burst_length;

  realtime               core_period = 0.888;
  string                 test_name   = "workload";
  int                    seed        = 1;

  // ---------------------------------------------------------------------------
  // Design and models
  // ---------------------------------------------------------------------------

  ohrid_twc dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_apb     (clk_apb),
    .rst_apb_n   (rst_apb_n),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axis_tvalid (axis_tvalid),
    .axis_tready (axis_tready),
    .axis_tdata  (axis_tdata),
    .axis_tkeep  (axis_tkeep),
    .axis_tuser  (axis_tuser),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  twc_axi_fabric u_fabric (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .arvalid      (axi_arvalid),
    .arready      (axi_arready),
    .arid         (axi_arid),
    .araddr       (axi_araddr),
    .arlen        (axi_arlen),
    .rvalid       (axi_rvalid),
    .rready       (axi_rready),
    .rid          (axi_rid),
    .rdata        (axi_rdata),
    .rresp        (axi_rresp),
    .rlast        (axi_rlast),
    .beat_count   (fabric_beats),
    .burst_id     (fabric_burst_id),
    .burst_beat   (fabric_burst_beat),
    .burst_length (fabric_burst_length)
  );

  twc_stream_sink u_display (
    .clk    (clk_core),
    .rst_n  (rst_core_n),
    .tvalid (axis_tvalid),
    .tready (axis_tready),
    .tdata  (axis_tdata),
    .tkeep  (axis_tkeep),
    .tuser  (axis_tuser)
  );

  // ---------------------------------------------------------------------------
  // Cycle counters
  // ---------------------------------------------------------------------------

  longint  apb_edge_count          = 0;
  longint  core_release_edge       = 0;
  longint  apb_waits_allowed_until = 0;
  longint  status_grace_until      = 0;
  bit      apb_reset_seen          = 0;
  bit      check_frame_done_event  = 1;
  longint  frames_since_core_reset = 0;
  realtime apb_clock_start         = 5.0;

  always @(posedge clk_core)
    core_cycle = core_cycle + 1;

  always @(posedge rst_core_n)
    core_release_edge = apb_edge_count;

  // ---------------------------------------------------------------------------
  // Reset pins
  // ---------------------------------------------------------------------------

  // The bench procedures run in a class, and the simulator does not always
  // propagate a class's writes into the design, so pins are driven from here
  logic core_reset_level = 1'b1;
  logic apb_reset_level  = 1'b1;
  event reset_drive;

  initial begin
    forever begin
      @(reset_drive);
      rst_core_n = core_reset_level;
      rst_apb_n  = apb_reset_level;
    end
  end

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  typedef enum int {
    APB_IDLE,
    APB_SETUP,
    APB_ACCESS
  } apb_state_t;

  typedef struct {
    bit          idle;
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
  } apb_command_t;

  typedef struct {
    logic [31:0] data;
    longint      completion_edge;
  } apb_result_t;

  apb_command_t apb_commands [$];
  apb_result_t  apb_results  [$];
  apb_command_t apb_current = '{default: 0};
  apb_state_t   apb_state = APB_IDLE;
  int           apb_waits      = 0;
  longint       apb_start_edge = 0;
  bit           irq_watch      = 0;
  longint       irq_high_edge  = -1;

  always @(posedge clk_apb) begin
    apb_result_t result;

    apb_edge_count = apb_edge_count + 1;

    // Ports in APB reset
    if (!rst_apb_n && apb_reset_seen) begin
      if (apb_pready !== 1'b0)
        fail("apb_pready is not low during APB reset");
      if (irq !== 1'b0)
        fail("irq is not low during APB reset");
    end

    // First edge with irq high, sampled before the edge
    if (irq_watch && irq === 1'b1 && irq_high_edge < 0)
      irq_high_edge = apb_edge_count;

    // Transfer in progress
    case (apb_state)
      APB_SETUP: begin
        apb_penable <= 1'b1;
        apb_state   = APB_ACCESS;
      end
      APB_ACCESS: begin
        if (apb_pready === 1'b1) begin
          if (apb_pslverr !== 1'b0)
            fail($sformatf("apb_pslverr is not low at address %03h", apb_current.address));
          if (apb_waits > 0 && apb_start_edge > apb_waits_allowed_until)
            fail($sformatf("APB transfer at %03h took %0d wait states", apb_current.address, apb_waits));
          result.data            = apb_current.write ? 32'h0 : apb_prdata;
          result.completion_edge = apb_edge_count;
          apb_results.push_back(result);
          apb_state = APB_IDLE;
        end else begin
          apb_waits++;
          if (apb_waits > 100) begin
            fail($sformatf("APB transfer at %03h never completed", apb_current.address));
            result.data            = 32'hxxxx_xxxx;
            result.completion_edge = apb_edge_count;
            apb_results.push_back(result);
            apb_state = APB_IDLE;
          end
        end
      end
      default: ;
    endcase

    // Next command, back to back
    if (apb_state == APB_IDLE) begin
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
      if (apb_commands.size() > 0) begin
        apb_current = apb_commands.pop_front();
        if (!apb_current.idle) begin
          apb_psel       <= 1'b1;
          apb_pwrite     <= apb_current.write;
          apb_paddr      <= apb_current.address;
          apb_pwdata     <= apb_current.data;
          apb_state      = APB_SETUP;
          apb_waits      = 0;
          apb_start_edge = apb_edge_count;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register table and golden case storage
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [11:0] address;
    logic [31:0] mask;
  } register_t;

  register_t read_write [6] = '{
    '{REG_IRQ_ENABLE,  32'h0000_0007},
    '{REG_LAYER_BASE,  32'hFFFF_FFC0},
    '{REG_LAYER_PITCH, 32'h000F_FFC0},
    '{REG_LAYER_SIZE,  32'h1FFF_1FFF},
    '{REG_MESH_BASE,   32'hFFFF_FFE0},
    '{REG_OUTPUT_SIZE, 32'h0FFF_007F}
  };

  logic [11:0] unmapped [10] = '{12'h02C, 12'h030, 12'h03C, 12'h040, 12'h100, 12'h414, 12'h814,
                                 12'h808, 12'hFF0, 12'hFFC};

  logic [31:0]  golden_config [8];
  logic [255:0] golden_mesh   [GOLDEN_MESH_CAPACITY];
  logic [63:0]  golden_pairs  [GOLDEN_PAIR_CAPACITY];

  // ---------------------------------------------------------------------------
  // Bench procedures, kept in a class so that the simulator compiles each once
  // ---------------------------------------------------------------------------

  class bench;

    // ---------------------------------------------------------------------------
    // Test end
    // ---------------------------------------------------------------------------

    static task automatic finish_test();
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      end
      $finish;
    endtask

    static function automatic bit stop_requested();
      return error_count >= MAX_FAILURES;
    endfunction

    // ---------------------------------------------------------------------------
    // APB transfers
    // ---------------------------------------------------------------------------

    // Posedges of clk_apb fall at apb_clock_start + k * APB_PERIOD
    static function automatic bit at_apb_posedge();
      longint offset;
      offset = longint'($realtime * 1000.0) - longint'(apb_clock_start * 1000.0);
      return offset >= 0 && (offset % longint'(APB_PERIOD * 1000.0)) == 0;
    endfunction

    static task automatic apb_queue(input bit idle, input logic write, input logic [11:0] address,
                                    input logic [31:0] data);
      apb_command_t command;
      command.idle    = idle;
      command.write   = write;
      command.address = address;
      command.data    = data;
      apb_commands.push_back(command);
    endtask

    static task automatic apb_result(output logic [31:0] data, output longint completion_edge);
      apb_result_t result;
      while (apb_results.size() == 0)
        @(negedge clk_apb);
      result = apb_results.pop_front();
      data = result.data;
      completion_edge = result.completion_edge;
    endtask

    // Commands queued away from a rising edge start with the next one
    static task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                                       output logic [31:0] read_data);
      longint completion_edge;
      if (at_apb_posedge())
        #(APB_PERIOD / 4.0);
      apb_queue(0, write, address, write_data);
      apb_result(read_data, completion_edge);
    endtask

    static task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] unused;
      apb_transfer(1'b1, address, data, unused);
    endtask

    static task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
      apb_transfer(1'b0, address, '0, data);
    endtask

    static task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
      logic [31:0] data;
      apb_read(address, data);
      if (data !== expected)
        fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
    endtask

    static task automatic apb_idle(input int cycles);
      repeat (cycles) @(negedge clk_apb);
    endtask

    // ---------------------------------------------------------------------------
    // Resets
    // ---------------------------------------------------------------------------

    static function automatic void set_resets(input logic core_level, input logic apb_level);
      core_reset_level = core_level;
      apb_reset_level  = apb_level;
      -> reset_drive;
    endfunction

    static function automatic void set_core_reset(input logic level);
      set_resets(level, apb_reset_level);
    endfunction

    static function automatic void set_apb_reset(input logic level);
      set_resets(core_reset_level, level);
    endfunction

    // A core reset aborts the frame, so nothing more is expected from it
    static task automatic core_reset_assert();
      set_core_reset(1'b0);
      clear_expectations();
      frames_since_core_reset = 0;
      #0.010;
      if (axi_arvalid !== 1'b0 || axi_rready !== 1'b0 || axis_tvalid !== 1'b0)
        fail($sformatf("core outputs not low in the cycle core reset is asserted (arvalid %b rready %b tvalid %b)",
                       axi_arvalid, axi_rready, axis_tvalid));
    endtask

    static task automatic apb_reset_assert();
      set_apb_reset(1'b0);
      apb_reset_seen = 1;
      #0.010;
      if (apb_pready !== 1'b0 || irq !== 1'b0)
        fail($sformatf("APB outputs not low in the cycle APB reset is asserted (pready %b irq %b)",
                       apb_pready, irq));
    endtask

    static task automatic apb_reset_release();
      set_apb_reset(1'b1);
      apb_waits_allowed_until = apb_edge_count + 8;
      status_grace_until      = apb_edge_count + 24;
    endtask

    // Core reset of a given length from a random point inside a core cycle
    static task automatic core_reset_pulse(input realtime length);
      @(posedge clk_core);
      #(random_real(0.05, core_period - 0.05));
      core_reset_assert();
      #(length - 0.010);
      set_core_reset(1'b1);
    endtask

    static task automatic power_on_reset();
      set_resets(1'b0, 1'b0);
      apb_reset_seen = 1;
      clear_expectations();
      frames_since_core_reset = 0;
      #(RESET_MINIMUM + random_real(0.0, 30.0));
      set_core_reset(1'b1);
      #(random_real(0.0, 20.0));
      apb_reset_release();
    endtask

    // ---------------------------------------------------------------------------
    // Frames
    // ---------------------------------------------------------------------------

    static task automatic expect_frame(input frame_config_t c, input string label, output model_stats_t stats);
      active_config = c;
      clear_expectations();
      stats = model_frame(c);
      if (label != "")
        $display("frame %s: %0d strips x %0d rows, layer %0dx%0d, %s", label, c.num_strips, c.out_rows,
                 c.layer_width, c.layer_height, describe_stats(stats));
    endtask

    static task automatic prepare_frame(input frame_config_t c, input geometry_t g, input string label,
                                 output model_stats_t stats);
      build_mesh(c, g);
      expect_frame(c, label, stats);
    endtask

    static task automatic run_eye_frame(input frame_config_t c, input eye_mesh_t eyes [2], input string label,
                                        output model_stats_t stats);
      build_eye_mesh(c, eyes);
      expect_frame(c, label, stats);
      program_config(c);
      start_frame(0);
      wait_frame_done(label);
    endtask

    static task automatic program_config(input frame_config_t c);
      apb_write(REG_LAYER_BASE, c.layer_base);
      apb_write(REG_LAYER_PITCH, c.layer_pitch);
      apb_write(REG_LAYER_SIZE, layer_size_word(c));
      apb_write(REG_MESH_BASE, c.mesh_base);
      apb_write(REG_OUTPUT_SIZE, output_size_word(c));
    endtask

    static task automatic check_config(input frame_config_t c, input string what);
      apb_expect(REG_LAYER_BASE, c.layer_base, what);
      apb_expect(REG_LAYER_PITCH, c.layer_pitch, what);
      apb_expect(REG_LAYER_SIZE, layer_size_word(c), what);
      apb_expect(REG_MESH_BASE, c.mesh_base, what);
      apb_expect(REG_OUTPUT_SIZE, output_size_word(c), what);
    endtask

    // START is legally ignored only while the core is still leaving reset
    static task automatic start_frame(input bit allow_ignore);
      logic [31:0] status;
      int          reads_before;
      int          attempts;

      attempts = 0;
      forever begin
        reads_before = fabric_reads_accepted;
        apb_write(REG_CTRL, 32'h1);
        apb_read(REG_STATUS, status);
        if (status[0] || status[1] || fabric_reads_accepted != reads_before)
          break;
        if (!allow_ignore || apb_edge_count > core_release_edge + 8) begin
          fail($sformatf("START to an idle block was ignored (STATUS %08h, %0d APB cycles after core reset)",
                         status, apb_edge_count - core_release_edge));
          break;
        end
        attempts++;
      end
    endtask

    static task automatic report_outstanding();
      for (int lane = 0; lane < NUM_LANES; lane++)
        if (expected_pairs[lane].size() > 0)
          $display("  lane %0d: %0d pairs outstanding, next band %0d row %0d x %0d", lane,
                   expected_pairs[lane].size(), expected_pairs[lane][0].band,
                   expected_pairs[lane][0].row, expected_pairs[lane][0].column);
      if (expected_texel_reads.size() > 0)
        $display("  %0d texel reads outstanding, next at %08h (band %0d, source row %0d)",
                 expected_texel_reads.size(), expected_texel_reads[0].address, expected_texel_reads[0].band,
                 expected_texel_reads[0].row);
      if (expected_mesh_reads.size() > 0)
        $display("  %0d mesh reads outstanding, next at %08h (band %0d, output row %0d)",
                 expected_mesh_reads.size(), expected_mesh_reads[0].address, expected_mesh_reads[0].band,
                 expected_mesh_reads[0].row);
      $display("  fabric owes %0d beats, display tready %b, stream tvalid %b", fabric_beats_owed, axis_tready,
               axis_tvalid);
    endtask

    static function automatic bit frame_outstanding();
      return pairs_outstanding() > 0 || expected_texel_reads.size() > 0 || expected_mesh_reads.size() > 0;
    endfunction

    // Waits for every expected pair and read, polling STATUS on the way
    static task automatic wait_frame_traffic(input string label, input bit poll_status);
      logic [31:0] status;
      longint      polls;

      polls = 0;
      last_progress_cycle = core_cycle;
      while (frame_outstanding() && !stop_requested()) begin
        @(negedge clk_apb);
        polls++;
        if (poll_status && polls % 32 == 0 && apb_edge_count > status_grace_until) begin
          apb_read(REG_STATUS, status);
          if (pairs_outstanding() > 0) begin
            if (!status[0] && !status[1])
              fail($sformatf("%s: STATUS %08h shows neither BUSY nor START_PENDING with %0d pairs outstanding",
                             label, status, pairs_outstanding()));
            if (status[31:16] != 16'(frames_since_core_reset))
              fail($sformatf("%s: FRAME_COUNT reads %0d before the frame's pairs were carried (expected %0d)",
                             label, status[31:16], 16'(frames_since_core_reset)));
          end
        end
        if (core_cycle - last_progress_cycle > HANG_CYCLES) begin
          fail($sformatf("%s: no AXI or stream progress for %0d core cycles", label, HANG_CYCLES));
          report_outstanding();
          finish_test();
        end
      end
    endtask

    // After the last pair, STATUS must report the frame as done
    static task automatic wait_frame_status(input string label);
      logic [31:0] status;
      int          polls;

      frames_since_core_reset++;
      polls = 0;
      forever begin
        apb_read(REG_STATUS, status);
        if (!status[0] && !status[1] && status[31:16] == 16'(frames_since_core_reset))
          break;
        polls++;
        if (polls > 100) begin
          fail($sformatf("%s: STATUS reads %08h after the last pair, expected BUSY 0 and FRAME_COUNT %0d",
                         label, status, 16'(frames_since_core_reset)));
          break;
        end
      end
      if (check_frame_done_event) begin
        apb_read(REG_IRQ_STATUS, status);
        if (!status[IRQ_FRAME_DONE])
          fail($sformatf("%s: STATUS shows the frame done but IRQ_STATUS reads %08h", label, status));
      end
    endtask

    static task automatic wait_frame_done(input string label);
      wait_frame_traffic(label, 1);
      if (!frame_outstanding())
        wait_frame_status(label);
    endtask

    static task automatic run_frame(input frame_config_t c, input geometry_t g, input string label,
                             output model_stats_t stats);
      prepare_frame(c, g, label, stats);
      program_config(c);
      start_frame(0);
      wait_frame_done(label);
    endtask

    // Waits for a number of pairs of the running frame
    static task automatic wait_pairs(input longint count);
      longint target;
      target = pairs_received + count;
      last_progress_cycle = core_cycle;
      while (pairs_received < target && !stop_requested()) begin
        @(posedge clk_core);
        if (core_cycle - last_progress_cycle > HANG_CYCLES) begin
          fail($sformatf("no progress for %0d core cycles while waiting for pairs", HANG_CYCLES));
          report_outstanding();
          finish_test();
        end
      end
    endtask

    // ---------------------------------------------------------------------------
    // Model settings
    // ---------------------------------------------------------------------------

    static task automatic fabric_settings(input int latency_min, input int latency_max, input int gap_percent,
                                   input int arready_percent, input bit reorder);
      fabric_latency_min     = latency_min;
      fabric_latency_max     = latency_max;
      fabric_gap_percent     = gap_percent;
      fabric_arready_percent = arready_percent;
      fabric_reorder         = reorder;
      fabric_stall_permille  = 0;
      fabric_error_beat      = -1;
    endtask

    static task automatic display_settings(input int ready_percent, input int low_permille, input int low_min,
                                    input int low_max);
      sink_ready_percent = ready_percent;
      sink_low_permille  = low_permille;
      sink_low_min       = low_min;
      sink_low_max       = low_max;
      sink_check_burst   = 0;
    endtask

    static function automatic frame_config_t tiny_config();
      frame_config_t c;
      c = make_config(256, 64, 1, 2, 0);
      c.layer_base = 32'h1000_0000;
      c.mesh_base  = 32'h0800_0000;
      return c;
    endfunction

    static function automatic geometry_t tiny_geometry();
      return make_geometry(1.0, 0.0, 2.5, 0.25, 20.25, 10.5);
    endfunction

    static task automatic run_tiny_frame(input string label);
      model_stats_t stats;
      prepare_frame(tiny_config(), tiny_geometry(), "", stats);
      program_config(tiny_config());
      start_frame(0);
      wait_frame_done(label);
    endtask

    // ---------------------------------------------------------------------------
    // Test: sustained workload and throughput figure
    // ---------------------------------------------------------------------------

    static task automatic test_workload();
      frame_config_t c;
      geometry_t     g;
      model_stats_t  stats;
      longint        start_cycle;
      longint        end_cycle;
      realtime       start_time;
      longint        rate;
      longint        slowest;
      longint        window;
      longint        band_rate;
      longint        band_slowest;
      int            latency_min;
      int            latency_max;

      // A fixed read latency in clk_core cycles may be given with
      // +read_latency=N to measure the rate beyond the outstanding limit.
      latency_min = 32;
      latency_max = 48;
      if ($value$plusargs("read_latency=%d", latency_min))
        latency_max = latency_min;
      fabric_settings(latency_min, latency_max, 0, 100, 0);
      display_settings(99, 0, 0, 0);
      power_on_reset();
      apb_write(REG_IRQ_ENABLE, 32'h7);

      // Worst disparity inside the window envelope: d = 8 at scale 39/32. One
      // band of 160 output rows; the sustained rate is taken from output row 16
      // on, after the window has filled, because a display band has thousands
      // of rows and its start is paid once.
      c = make_config(2048, 1024, NUM_SLICES, 160, 0);
      g = make_geometry(1.21875, 1.0, 8.0, 0.5, 100.3, 50.6);
      prepare_frame(c, g, "workload", stats);
      if (stats.overflow_rows != 0 || stats.max_width < 120)
        fail("workload geometry is not at the edge of the window envelope");
      program_config(c);
      clear_lane_statistics();
      start_cycle = core_cycle;
      start_time  = $realtime;
      start_frame(0);
      wait_frame_done("workload");
      end_cycle = core_cycle;

      slowest      = 1000000;
      band_slowest = 1000000;
      for (int lane = 0; lane < NUM_SLICES; lane++) begin
        window = steady_last_cycle[lane] - steady_first_cycle[lane] + 1;
        if (steady_pairs[lane] == 0 || window <= 0) begin
          fail($sformatf("workload: lane %0d carried no pairs", lane));
          continue;
        end
        rate = (1000 * steady_pairs[lane]) / window;
        band_rate = (1000 * lane_pairs[lane]) / (lane_last_cycle[lane] - lane_first_cycle[lane] + 1);
        $display("lane %0d: %0d pairs in %0d core cycles from row %0d, %0d pairs per 1000 cycles (whole band %0d)",
                 lane, steady_pairs[lane], window, steady_row_from, rate, band_rate);
        if (rate < slowest)
          slowest = rate;
        if (band_rate < band_slowest)
          band_slowest = band_rate;
      end
      $display("FIGURE pairs_per_kcycle %0d", slowest);
      $display("FIGURE band_pairs_per_kcycle %0d", band_slowest);
      $display("FIGURE cycles %0d", end_cycle - start_cycle);
      $display("FIGURE workload_start_ns %0d", longint'(start_time));
      $display("FIGURE workload_end_ns %0d", longint'($realtime));
    endtask

    // ---------------------------------------------------------------------------
    // Test: stream back-pressure
    // ---------------------------------------------------------------------------

    static task automatic test_backpressure();
      frame_config_t c;
      geometry_t     g;
      model_stats_t  stats;

      fabric_settings(8, 40, 20, 70, 1);
      power_on_reset();

      // Random and long tready low over two bands, the second partial
      display_settings(50, 3, 100, 2000);
      c = make_config(1400, 300, NUM_SLICES + 2, 20, 1);
      g = make_geometry(1.0, 0.0, 6.0, -0.4, 30.7, 20.2);
      run_frame(c, g, "random tready", stats);

      // Lane FIFO drains at full rate after a long stop
      display_settings(100, 2, 500, 900);
      sink_check_burst = 1;
      sink_burst_checks = 0;
      c = make_config(512, 256, 1, 40, 0);
      g = make_geometry(0.9, 0.0, 4.0, 0.0, 12.5, 8.25);
      run_frame(c, g, "long tready low", stats);
      sink_check_burst = 0;
      if (sink_burst_checks < 2)
        fail($sformatf("full-rate drain was checked only %0d times", sink_burst_checks));
      else
        $display("full-rate drain checked %0d times", sink_burst_checks);

      // tready always high
      fabric_settings(4, 4, 0, 100, 0);
      display_settings(100, 0, 0, 0);
      c = make_config(1024, 256, NUM_SLICES, 16, 0);
      g = make_geometry(1.0, 0.0, 16.0, 0.0, 40.0, 30.0);
      run_frame(c, g, "tready high", stats);
    endtask

    // ---------------------------------------------------------------------------
    // Test: core reset in mid-traffic
    // ---------------------------------------------------------------------------

    static task automatic wait_beat(input longint beat, input int mesh_beat, input int min_mesh_bursts);
      longint seen_beats;
      int     mesh_bursts;

      seen_beats  = fabric_beats;
      mesh_bursts = 0;
      last_progress_cycle = core_cycle;
      forever begin
        @(negedge clk_core);
        if (fabric_beats != seen_beats) begin
          seen_beats = fabric_beats;
          if (fabric_burst_id && fabric_burst_beat == fabric_burst_length - 1)
            mesh_bursts++;
          if (mesh_beat < 0 && fabric_beats >= beat)
            break;
          if (mesh_beat >= 0 && fabric_burst_id && fabric_burst_beat == mesh_beat && mesh_bursts >= min_mesh_bursts)
            break;
        end
        if (core_cycle - last_progress_cycle > HANG_CYCLES || stop_requested()) begin
          fail("no read beats while waiting for the reset point");
          report_outstanding();
          finish_test();
        end
      end
    endtask

    static task automatic test_core_reset();
      frame_config_t first;
      frame_config_t second;
      geometry_t     g;
      model_stats_t  stats;
      longint        target;
      int            mesh_beat;
      logic [31:0]   status;

      fabric_settings(10, 50, 10, 80, 1);
      display_settings(80, 1, 20, 200);
      power_on_reset();
      apb_write(REG_IRQ_ENABLE, 32'h4);

      // Reset at a random beat of the texel traffic
      first = make_config(1800, 400, NUM_SLICES, 24, 0);
      g = make_geometry(1.1, -2.0, 9.0, 0.3, 60.1, 40.9);
      prepare_frame(first, g, "before core reset", stats);
      program_config(first);
      start_frame(0);
      target = fabric_beats + longint'(random_range(60, 600));
      wait_beat(target, -1, 0);
      $display("core reset after read beat %0d (burst ID %0d, beat %0d of %0d)", fabric_beats, fabric_burst_id,
               fabric_burst_beat, fabric_burst_length);
      #(random_real(0.05, core_period - 0.1));
      core_reset_assert();

      // Registers while the core is in reset, and a START that must be ignored
      #(200.0);
      apb_read(REG_STATUS, status);
      if (status !== 32'h0)
        fail($sformatf("STATUS reads %08h during core reset, expected 0", status));
      apb_expect(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS during core reset");
      if (irq !== 1'b1)
        fail("irq is not raised by CORE_RESET with its enable set");
      apb_write(REG_CTRL, 32'h1);
      apb_idle(2);
      apb_read(REG_STATUS, status);
      if (status[1:0] != 2'b00)
        fail($sformatf("START during core reset was taken (STATUS %08h)", status));
      #(random_real(0.0, 10.0));
      set_core_reset(1'b1);

      // Access in the first cycle after release: configuration kept
      check_config(first, "configuration after core reset");
      apb_expect(REG_STATUS, 32'h0, "STATUS after core reset");
      apb_expect(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after core reset");
      apb_write(REG_IRQ_STATUS, 32'h4);
      apb_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing CORE_RESET");
      apb_idle(40);

      // New frame by APB writes
      second = make_config(900, 500, NUM_SLICES - 1, 40, 2);
      g = make_geometry(0.95, 4.0, 12.0, -0.6, 25.4, 15.3);
      run_frame(second, g, "after core reset", stats);

      // Reset at a random beat of a mesh burst, at the minimum length, then START alone
      prepare_frame(second, g, "", stats);
      start_frame(0);
      mesh_beat = random_range(0, 2 * (NUM_SLICES - 1) - 2);
      wait_beat(0, mesh_beat, 1);
      $display("core reset after mesh beat %0d of %0d", fabric_burst_beat, fabric_burst_length);
      #(random_real(0.05, core_period - 0.1));
      core_reset_assert();
      #(RESET_MINIMUM - 0.010);
      set_core_reset(1'b1);
      prepare_frame(second, g, "START alone after core reset", stats);
      start_frame(1);
      wait_frame_done("START alone after core reset");

      // And the next frame without any write
      prepare_frame(second, g, "", stats);
      start_frame(0);
      wait_frame_done("second START after core reset");
      check_config(second, "configuration after frames");
    endtask

    // ---------------------------------------------------------------------------
    // Test: APB reset alone in mid-frame
    // ---------------------------------------------------------------------------

    static task automatic test_apb_reset();
      frame_config_t c;
      frame_config_t other;
      geometry_t     g;
      model_stats_t  stats;
      logic [31:0]   status;

      fabric_settings(10, 40, 10, 90, 0);
      display_settings(90, 1, 10, 100);
      power_on_reset();

      // Pending FRAME_DONE with its enable, so irq is high before the reset
      apb_write(REG_IRQ_ENABLE, 32'h1);
      run_tiny_frame("tiny frame");
      apb_idle(4);
      if (irq !== 1'b1)
        fail("irq is not high with FRAME_DONE pending and enabled");

      c = make_config(1200, 600, NUM_SLICES, 32, 0);
      g = make_geometry(1.05, 2.0, 10.0, 0.2, 80.6, 70.2);
      prepare_frame(c, g, "across APB reset", stats);
      program_config(c);
      start_frame(0);
      wait_pairs(longint'(stats.pairs / 5) + longint'(random_range(0, stats.pairs / 5)));

      #(random_real(0.1, APB_PERIOD - 0.1));
      apb_reset_assert();
      #(RESET_MINIMUM + random_real(0.0, 150.0));
      apb_reset_release();

      // Access in the first cycle after release: reset values, then a write
      apb_write(REG_IRQ_ENABLE, 32'h1);
      apb_expect(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE written after APB reset");
      apb_expect(REG_ID, ID_VALUE, "ID after APB reset");
      apb_expect(REG_LAYER_BASE, 32'h0, "LAYER_BASE after APB reset");
      apb_expect(REG_OUTPUT_SIZE, 32'h0, "OUTPUT_SIZE after APB reset");
      apb_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after APB reset");
      if (irq !== 1'b0)
        fail("irq is high after APB reset with no event");
      apb_idle(24);
      apb_read(REG_STATUS, status);
      if (pairs_outstanding() > 0 && status[0] !== 1'b1)
        fail($sformatf("STATUS reads %08h after APB reset while the frame runs, expected BUSY", status));

      // The frame completes with its captured configuration
      wait_frame_done("across APB reset");
      apb_idle(4);
      apb_expect(REG_IRQ_STATUS, 32'h1, "FRAME_DONE of the frame across APB reset");
      if (irq !== 1'b1)
        fail("irq is not high after the frame across APB reset");
      apb_write(REG_IRQ_STATUS, 32'h1);

      // Normal operation afterwards
      other = make_config(700, 300, NUM_SLICES + 1, 10, 0);
      g = make_geometry(0.85, -3.0, 5.0, 0.0, 10.0, 12.0);
      run_frame(other, g, "after APB reset", stats);
    endtask

    // ---------------------------------------------------------------------------
    // Test: both resets, and resets swept over the START handshake
    // ---------------------------------------------------------------------------

    static task automatic both_resets();
      realtime core_offset;
      realtime apb_offset;
      core_offset = random_real(0.0, 20.0);
      apb_offset  = random_real(0.0, 20.0);
      $display("both resets for %0.0f ns, core from %0.3f ns, APB from %0.3f ns", RESET_MINIMUM,
               $realtime + core_offset, $realtime + apb_offset);
      fork
        begin
          #(core_offset);
          core_reset_assert();
          #(RESET_MINIMUM - 0.010);
          set_core_reset(1'b1);
        end
        begin
          #(apb_offset);
          apb_reset_assert();
          #(RESET_MINIMUM - 0.010);
          apb_reset_release();
        end
      join
    endtask

    static task automatic test_reset_sweep();
      frame_config_t c;
      geometry_t     g;
      model_stats_t  stats;
      logic [31:0]   status;
      int            reads_before;
      longint        start_edge;
      string         started;

      fabric_settings(6, 20, 10, 90, 1);
      display_settings(90, 0, 0, 0);

      // Both resets from an unreset start, then from random points of traffic
      #(random_real(20.0, 200.0));
      for (int trial = 0; trial < 4; trial++) begin
        @(posedge clk_core);
        both_resets();
        c = make_config(600 + 100 * trial, 200, 1 + trial * 3, 4 + trial, trial);
        g = make_geometry(0.9 + 0.1 * trial, 0.0, 3.0 + trial, 0.1, 15.0, 9.0);
        prepare_frame(c, g, $sformatf("after both resets %0d", trial), stats);
        program_config(c);
        start_frame(1);
        if (trial < 3)
          wait_pairs(longint'(random_range(1, stats.pairs - 1)));
        else
          wait_frame_done("after both resets");
      end

      // APB reset at each core cycle of the START crossing. START is queued at a
      // falling clk_apb edge, so it completes one and a half periods later.
      started = "";
      for (int step = 0; step < 36 && !stop_requested(); step++) begin
        prepare_frame(tiny_config(), tiny_geometry(), "", stats);
        program_config(tiny_config());
        reads_before = fabric_reads_accepted;
        @(negedge clk_apb);
        apb_queue(0, 1'b1, REG_CTRL, 32'h1);
        #(1.5 * APB_PERIOD + 0.05 + step * core_period);
        apb_reset_assert();
        #(RESET_MINIMUM - 0.010);
        apb_reset_release();
        apb_result(status, start_edge);
        apb_idle(12);
        if (fabric_reads_accepted != reads_before) begin
          wait_frame_done($sformatf("APB reset %0d core cycles after START", step));
          started = {started, $sformatf(" %0d", step)};
        end else begin
          clear_expectations();
          apb_idle(40);
          apb_read(REG_STATUS, status);
          if (status[1:0] != 2'b00)
            fail($sformatf("STATUS %08h after a START lost to APB reset, expected idle", status));
          run_tiny_frame($sformatf("after APB reset %0d core cycles after START", step));
        end
      end
      $display("APB reset swept over 36 core cycles after START, the frame ran for steps%s", started);

      // Core reset at each core cycle of the START crossing, from its setup phase on
      program_config(tiny_config());
      for (int step = 0; step < 80 && !stop_requested(); step++) begin
        prepare_frame(tiny_config(), tiny_geometry(), "", stats);
        @(negedge clk_apb);
        apb_queue(0, 1'b1, REG_CTRL, 32'h1);
        #(0.5 * APB_PERIOD + 0.05 + step * core_period);
        core_reset_assert();
        #(RESET_MINIMUM - 0.010);
        set_core_reset(1'b1);
        apb_result(status, start_edge);
        apb_idle(6);
        apb_read(REG_STATUS, status);
        if (status !== 32'h0)
          fail($sformatf("STATUS reads %08h after core reset %0d core cycles into START, expected 0", status, step));
        apb_write(REG_IRQ_STATUS, 32'h4);
        if (step % 10 == 9) begin
          prepare_frame(tiny_config(), tiny_geometry(), "", stats);
          start_frame(0);
          wait_frame_done($sformatf("START alone after core reset %0d core cycles into START", step));
        end
      end
      $display("core reset swept over 80 core cycles from the setup phase of START");

      // APB reset at each APB cycle around the frame-done crossing
      for (int offset = 0; offset < 8 && !stop_requested(); offset++) begin
        prepare_frame(tiny_config(), tiny_geometry(), "", stats);
        program_config(tiny_config());
        start_frame(0);
        wait_frame_traffic("frame before APB reset", 0);
        apb_idle(offset);
        #(random_real(0.1, APB_PERIOD - 0.1));
        apb_reset_assert();
        #(RESET_MINIMUM - 0.010);
        apb_reset_release();
        check_frame_done_event = 0;
        wait_frame_status($sformatf("status after APB reset %0d cycles after the last pair", offset));
        check_frame_done_event = 1;
        apb_write(REG_IRQ_STATUS, 32'h7);
      end
      $display("APB reset swept over 8 APB cycles after the last pair of a frame");
    endtask

    // ---------------------------------------------------------------------------
    // Test: long R stalls and a start in the first cycle after reset
    // ---------------------------------------------------------------------------

    static task automatic test_r_stall();
      frame_config_t c;
      geometry_t     g;
      model_stats_t  stats;
      longint        stalls_before;

      fabric_settings(10, 30, 10, 100, 0);
      display_settings(95, 0, 0, 0);
      power_on_reset();
      c = make_config(1000, 500, NUM_SLICES, 12, 0);
      g = make_geometry(1.0, 1.5, 8.0, 0.5, 33.3, 21.7);
      program_config(c);

      // START in the first cycle after a core reset
      core_reset_pulse(RESET_MINIMUM);
      prepare_frame(c, g, "start after core reset with long R stalls", stats);
      fabric_stall_permille = 4;
      fabric_stall_min      = 1200;
      fabric_stall_max      = 3000;
      stalls_before         = fabric_long_stalls;
      start_frame(1);
      wait_frame_done("long R stalls");
      if (fabric_long_stalls - stalls_before < 2)
        fail($sformatf("only %0d long R stalls happened", fabric_long_stalls - stalls_before));
      else
        $display("%0d long R stalls", fabric_long_stalls - stalls_before);
      fabric_stall_permille = 0;
    endtask

    // ---------------------------------------------------------------------------
    // Test: window envelope edges, layer edges and a tilted layer
    // ---------------------------------------------------------------------------

    // Smallest integer disparity at scale 1 whose widest footprint reaches the given width
    static function automatic real disparity_for_width(frame_config_t c, geometry_t g, int width);
      model_stats_t stats;
      for (int d = 0; d < 64; d++) begin
        g.disparity = real'(d);
        build_mesh(c, g);
        clear_expectations();
        stats = model_frame(c);
        if (stats.max_width >= width) begin
          clear_expectations();
          return real'(d);
        end
      end
      clear_expectations();
      return -1.0;
    endfunction

    static task automatic test_envelope();
      frame_config_t c;
      geometry_t     g;
      model_stats_t  stats;

      fabric_settings(8, 30, 10, 90, 1);
      display_settings(90, 1, 10, 100);
      power_on_reset();

      // Just inside: widest footprint 128 columns
      c = make_config(1024, 256, NUM_SLICES, 8, 0);
      g = make_geometry(1.0, 0.0, 0.0, 0.0, 37.0, 20.5);
      g.disparity = disparity_for_width(c, g, WINDOW_WIDTH);
      run_frame(c, g, $sformatf("envelope inside, d %0.1f", g.disparity), stats);
      if (stats.max_width != WINDOW_WIDTH || stats.overflow_rows != 0)
        fail("envelope inside case does not reach 128 columns");

      // Just outside: 129 columns, clamped to the window
      g.disparity = disparity_for_width(c, g, WINDOW_WIDTH + 1);
      g.u_origin  = 37.5;
      run_frame(c, g, $sformatf("envelope outside, d %0.1f", g.disparity), stats);
      if (stats.overflow_rows == 0 || stats.column_clamped == 0)
        fail("envelope outside case does not overflow the window");

      // Scale 1.25 at d = 8 with an odd left edge
      g = make_geometry(1.25, 0.0, 8.0, 0.0, 51.0, 10.0);
      run_frame(c, g, "scale 1.25, d 8", stats);
      if (stats.overflow_rows == 0)
        fail("scale 1.25 case does not overflow the window");

      // Coordinates outside the layer on every side
      c = make_config(300, 40, NUM_SLICES, 48, 1);
      g = make_geometry(1.0, 0.0, 3.0, 0.5, -20.5, -3.3);
      run_frame(c, g, "outside the layer", stats);
      if (stats.edge_clamped == 0)
        fail("outside-the-layer case has no edge clamp");

      // Tilted layer, 20 degree roll: rows per strip row exceed the window
      c = make_config(2048, 1024, NUM_SLICES, 24, 0);
      g = make_geometry(1.0, 20.0, 0.0, 0.0, 300.0, 100.0);
      run_frame(c, g, "20 degree roll", stats);
      if (stats.row_clamped == 0 || stats.max_row_span < WINDOW_ROWS)
        fail("tilted case does not reach the row clamp");

      // Two bands with a roll, so that slices finish a band at different times, plus
      // odd width, padded pitch, fractional disparity and noisy slopes
      c = make_config(1000, 300, NUM_SLICES + 3, 20, 3);
      g = make_geometry(0.8, -5.0, 11.5, -0.7, 5.3, 60.8);
      g.position_jitter = 0.4;
      g.slope_jitter    = 40;
      run_frame(c, g, "rolled layer over two bands", stats);

      // Frames of s and then s + 1 strips, one band each, after a full band.
      // Slice s then shows the new band's epoch from two bands before, without
      // window_busy, and is the only stale slice of the band.
      c = make_config(800, 64, NUM_SLICES, 2, 0);
      g = make_geometry(1.0, 0.0, 4.0, 0.0, 9.5, 12.25);
      run_frame(c, g, "stale windows, all slices", stats);
      for (int s = 1; s < NUM_SLICES && !stop_requested(); s++) begin
        c.num_strips = s;
        run_frame(c, g, $sformatf("%0d strips before the stale window of slice %0d", s, s), stats);
        c.num_strips = s + 1;
        run_frame(c, g, $sformatf("stale window of slice %0d alone", s), stats);
      end
    endtask

    // ---------------------------------------------------------------------------
    // Test: strip seams at several scales
    // ---------------------------------------------------------------------------

    static task automatic test_seams();
      frame_config_t c;
      geometry_t     g;
      model_stats_t  stats;
      real           scales_x [3] = '{0.8, 1.1, 1.25};
      real           scales_y [3] = '{0.9, 1.1, 1.25};
      real           disparities [3] = '{5.0, 16.0, 8.0};

      fabric_settings(8, 40, 10, 90, 1);
      display_settings(95, 0, 0, 0);
      power_on_reset();
      for (int k = 0; k < 3 && !stop_requested(); k++) begin
        c = make_config(2400, 600, 2 * NUM_SLICES + 1, 17, 0);
        g = make_geometry(scales_x[k], 0.5 * k, disparities[k], 0.25 * k, 7.7, 11.1);
        g.scale_y = scales_y[k];
        g.slope_jitter = 3;
        run_frame(c, g, $sformatf("seams at scale %0.2f", scales_x[k]), stats);
      end
    endtask

    // ---------------------------------------------------------------------------
    // Test: mirrored eyes and steep strip rows
    // ---------------------------------------------------------------------------

    static task automatic test_slopes();
      frame_config_t c;
      eye_mesh_t     eyes [2];
      model_stats_t  stats;

      fabric_settings(8, 30, 10, 90, 1);
      display_settings(95, 0, 0, 0);
      power_on_reset();

      // Right eye mirrored within each strip
      c = make_config(1024, 256, NUM_SLICES, 8, 0);
      eyes[0] = make_eye_mesh(30.3, 20.6, 96.0, 1.0, 0.0, 1.0);
      eyes[1] = make_eye_mesh(125.8, 20.85, 96.0, -1.0, 0.0, 1.0);
      run_eye_frame(c, eyes, "right eye mirrored", stats);

      // Both eyes mirrored at different scales, with a slight roll
      eyes[0] = make_eye_mesh(118.6, 30.2, 96.0, -0.9, -0.03, 1.0);
      eyes[1] = make_eye_mesh(128.1, 30.7, 96.0, -1.1, -0.03, 1.0);
      run_eye_frame(c, eyes, "both eyes mirrored", stats);

      // Right eye four rows down per pixel. Its odd row slot moves from k to k + 4
      // within one word column, so the word held from the previous pixel must not
      // be taken for the new one.
      c = make_config(1024, 1024, NUM_SLICES, 8, 0);
      eyes[0] = make_eye_mesh(30.3, 40.5, 96.0, 1.0, 0.0, 1.0);
      eyes[1] = make_eye_mesh(32.3, 40.5, 96.0, 0.25, 4.0, 1.0);
      run_eye_frame(c, eyes, "right eye four rows per pixel", stats);
      if (stats.row_clamped == 0 || stats.max_row_span < WINDOW_ROWS)
        fail("steep case does not reach the row clamp");

      // On an eight-row layer pixel 0 reads rows 0 and 1, and pixel 1 waits for
      // row 7, the last row fetched. The fill buffer must then drain while no pair
      // is mapped, or the slice waits forever.
      c = make_config(1024, 8, NUM_SLICES, 2, 0);
      eyes[0] = make_eye_mesh(10.3, 0.5, 96.0, 1.0, 7.5, 0.0);
      eyes[1] = make_eye_mesh(12.6, 0.5, 96.0, 1.0, 7.5, 0.0);
      run_eye_frame(c, eyes, "second pixel on the last row", stats);
      if (stats.rows_fetched != 8 || stats.edge_clamped == 0)
        fail("short-layer case does not fetch exactly the layer's eight rows");
    endtask

    // ---------------------------------------------------------------------------
    // Test: row slots of one band reused by the next frame
    // ---------------------------------------------------------------------------

    static task automatic run_strip_frame(input frame_config_t c, input strip_mesh_t strips [], input real disparity,
                                          input string label, output model_stats_t stats);
      build_strip_mesh(c, strips, disparity);
      expect_frame(c, label, stats);
      program_config(c);
      start_frame(0);
      wait_frame_done(label);
    endtask

    // Prints a lane's pair at a place in its queue, as carried and as modelled
    static task automatic show_pair(input int lane, input int index);
      expected_pair_t expected;
      logic [63:0]    data;
      int             seen;

      expected = expected_pairs[lane][index];
      seen = 0;
      forever begin
        @(negedge clk_core);
        if (axis_tvalid === 1'b1 && axis_tready === 1'b1 && axis_tkeep[8*lane] === 1'b1) begin
          if (seen == index)
            break;
          seen++;
        end
      end
      data = axis_tdata[64*lane +: 64];
      $display("lane %0d band %0d row %0d x %0d: L %08h R %08h, model L %08h R %08h", lane, expected.band,
               expected.row, expected.column, data[31:0], data[63:32], expected.data[31:0], expected.data[63:32]);
    endtask

    static function automatic strip_mesh_t climbing_strip(int strip);
      return make_strip_mesh(6.0 + STRIP_WIDTH * (strip % NUM_SLICES), 0.5, 1.0, 25.0 / 95.0);
    endfunction

    static task automatic test_band_reuse();
      frame_config_t c;
      strip_mesh_t   strips [];
      model_stats_t  stats;
      int            last_slice;
      int            strip_count;
      real           scale;
      real           disparity;
      real           u_start;
      real           v_start;
      real           v_end;

      fabric_settings(8, 30, 10, 90, 1);
      display_settings(90, 1, 10, 100);
      power_on_reset();
      last_slice = NUM_SLICES - 1;

      // Two bands, in each of which the first strip climbs from row 0 to row
      // 26 and the others stay on row 0. The last slice finishes band 0 long
      // before the band's last beat, which is its own piece of row 26, and
      // sits out band 1.
      c.layer_width  = STRIP_WIDTH * NUM_SLICES + 64;
      c.layer_height = 64;
      c.layer_pitch  = 32'(4 * c.layer_width);
      c.layer_base   = 32'h0100_0000;
      c.mesh_base    = 32'h0800_0000;
      c.num_strips   = NUM_SLICES + 1;
      c.out_rows     = 1;
      strips = new[c.num_strips];
      for (int strip = 0; strip < c.num_strips; strip++) begin
        strips[strip] = climbing_strip(strip);
        if (strip % NUM_SLICES != 0) begin
          strips[strip].v_origin = -5.0;
          strips[strip].dv_dx    = 0.0;
        end
      end
      run_strip_frame(c, strips, 1.0, "one climbing strip per band", stats);
      if (stats.rows_fetched != 54)
        fail($sformatf("the first frame fetches %0d rows instead of rows 0 to 26 in each band", stats.rows_fetched));

      // One band of the first band's epoch from another layer, every strip
      // climbing. Pairs 94 and 95 of each strip read row 26, which the last
      // slice must not take from the previous frame.
      c.layer_base = 32'h0200_0000;
      c.num_strips = NUM_SLICES;
      strips = new[c.num_strips];
      for (int strip = 0; strip < c.num_strips; strip++)
        strips[strip] = climbing_strip(strip);
      build_strip_mesh(c, strips, 1.0);
      expect_frame(c, "every strip climbing, same epoch", stats);
      fork
        show_pair(last_slice, 94);
      join_none
      program_config(c);
      start_frame(0);
      wait_frame_done("every strip climbing, same epoch");

      // Random frames back to back, each with slices out of its last band.
      // Each strip either reaches source row 15 or stays on rows 0 to 10. A
      // slice that ends a band early and sits out the last band then often
      // needs the band's last row in the next frame's first band, which has
      // the same epoch.
      for (int frame = 0; frame < 8 && !stop_requested(); frame++) begin
        scale       = random_real(0.85, 1.1);
        disparity   = random_real(0.0, 6.0);
        strip_count = NUM_SLICES * random_range(1, 2) + random_range(1, NUM_SLICES - 1);
        c = make_config(int'(STRIP_WIDTH * scale * strip_count) + 48, random_range(16, 64), strip_count,
                        random_range(1, 3), random_range(0, 2));
        strips = new[strip_count];
        for (int strip = 0; strip < strip_count; strip++) begin
          u_start = 8.0 + STRIP_WIDTH * scale * strip + random_real(-2.0, 2.0);
          v_start = random_real(0.0, 9.9);
          v_end   = random_percent(50) ? random_real(14.1, 14.9) : random_real(0.0, 9.9);
          if (random_percent(50))
            strips[strip] = make_strip_mesh(u_start, v_start, scale, (v_end - v_start) / 95.0);
          else
            strips[strip] = make_strip_mesh(u_start, v_end, scale, (v_start - v_end) / 95.0);
        end
        run_strip_frame(c, strips, disparity, $sformatf("random %0d", frame), stats);
        if (stats.overflow_rows != 0 || stats.row_clamped != 0 || stats.column_clamped != 0)
          fail($sformatf("random frame %0d leaves the window envelope", frame));
      end
    endtask

    // ---------------------------------------------------------------------------
    // Test: register file
    // ---------------------------------------------------------------------------

    static task automatic check_register_images(input logic [31:0] values [6], input string what);
      for (int k = 0; k < 6; k++)
        apb_expect(read_write[k].address, values[k] & read_write[k].mask, what);
    endtask

    // Value of FRAME_DONE after a tiny frame, with its clear completing a given
    // number of APB edges after START, or with back-to-back reads to find the event
    static task automatic clear_race_trial(input longint align, input int clear_edge, input int read_parity,
                                           output int event_edge, output bit bit_after);
      model_stats_t stats;
      logic [31:0]  data;
      longint       start_edge;
      longint       completion_edge;
      longint       last_zero_edge;

      while ((apb_edge_count % align) != 0)
        @(negedge clk_apb);
      prepare_frame(tiny_config(), tiny_geometry(), "", stats);
      event_edge    = -1;
      irq_high_edge = -1;
      irq_watch     = (clear_edge < 0);
      apb_queue(0, 1'b1, REG_CTRL, 32'h1);
      if (clear_edge < 0) begin
        if (read_parity != 0)
          apb_queue(1, 1'b0, '0, '0);
        for (int k = 0; k < 100; k++)
          apb_queue(0, 1'b0, REG_IRQ_STATUS, '0);
        apb_result(data, start_edge);
        last_zero_edge = -1;
        for (int k = 0; k < 100; k++) begin
          apb_result(data, completion_edge);
          if (!data[IRQ_FRAME_DONE] && event_edge < 0)
            last_zero_edge = completion_edge - start_edge;
          if (data[IRQ_FRAME_DONE] && event_edge < 0)
            event_edge = int'(completion_edge - start_edge) - 1;
        end

        // irq rises only after the bit is set, so it bounds the event from above
        if (irq_high_edge >= 0 && last_zero_edge > irq_high_edge - start_edge - 1)
          fail($sformatf("APB read of IRQ_STATUS is older than its access cycle: irq was high at edge %0d after START, but a read completing at edge %0d returned FRAME_DONE 0",
                         irq_high_edge - start_edge, last_zero_edge));
        irq_watch = 0;
      end else begin
        for (int k = 0; k < clear_edge - 2; k++)
          apb_queue(1, 1'b0, '0, '0);
        apb_queue(0, 1'b1, REG_IRQ_STATUS, 32'h1);
        apb_result(data, start_edge);
        apb_result(data, completion_edge);
        if (completion_edge - start_edge != longint'(clear_edge))
          fail($sformatf("clear race: the clear completed %0d edges after START instead of %0d",
                         completion_edge - start_edge, clear_edge));
      end
      wait_frame_traffic("clear race frame", 0);
      check_frame_done_event = 0;
      wait_frame_status("clear race frame");
      check_frame_done_event = 1;
      apb_read(REG_IRQ_STATUS, data);
      bit_after = data[IRQ_FRAME_DONE];
      apb_write(REG_IRQ_STATUS, 32'h1);
    endtask

    static task automatic test_registers();
      frame_config_t c;
      frame_config_t other;
      geometry_t     g;
      model_stats_t  stats;
      logic [31:0]   values [6];
      logic [31:0]   data;
      logic [31:0]   status;
      int            reads_before;
      longint        align;
      longint        core_ps;
      int            event_edge [3];
      bit            bit_after;
      int            first_event;

      fabric_settings(10, 10, 0, 100, 0);
      display_settings(100, 0, 0, 0);

      // Reset values, with the core out of reset before the APB side
      set_resets(1'b0, 1'b0);
      apb_reset_seen = 1;
      #(RESET_MINIMUM);
      set_core_reset(1'b1);
      #(100.0);
      apb_reset_release();
      apb_expect(REG_ID, ID_VALUE, "reset value");
      apb_expect(REG_CTRL, 32'h0, "reset value");
      apb_expect(REG_STATUS, 32'h0, "reset value");
      apb_expect(REG_IRQ_STATUS, 32'h0, "reset value");
      for (int k = 0; k < 6; k++)
        apb_expect(read_write[k].address, 32'h0, "reset value");
      apb_expect(REG_WINDOW_STATUS, 32'h0, "reset value");
      for (int k = 0; k < 10; k++)
        apb_expect(unmapped[k], 32'h0, "unmapped address");
      if (irq !== 1'b0)
        fail("irq is high after reset");

      // Masks of every read-write register
      for (int k = 0; k < 6; k++) begin
        apb_write(read_write[k].address, 32'hFFFF_FFFF);
        apb_expect(read_write[k].address, read_write[k].mask, "all ones");
        apb_write(read_write[k].address, 32'h0);
        apb_expect(read_write[k].address, 32'h0, "all zeros");
      end
      for (int pass = 0; pass < 3; pass++) begin
        for (int k = 0; k < 6; k++) begin
          values[k] = random32();
          if (k == 0)
            values[k] = values[k] & 32'hFFFF_FFF8;
          apb_write(read_write[k].address, values[k]);
        end
        check_register_images(values, "distinct values");
      end

      // Read-only, write-only, reserved and unmapped addresses ignore writes
      reads_before = fabric_reads_accepted;
      apb_write(REG_ID, 32'hFFFF_FFFF);
      apb_write(REG_STATUS, 32'hFFFF_FFFF);
      apb_write(REG_WINDOW_STATUS, 32'hFFFF_FFFF);
      apb_write(REG_CTRL, 32'hFFFF_FFFE);
      apb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
      for (int k = 0; k < 10; k++)
        apb_write(unmapped[k], 32'hFFFF_FFFF);
      apb_expect(REG_ID, ID_VALUE, "ID after writes");
      apb_expect(REG_CTRL, 32'h0, "CTRL after writes");
      apb_expect(REG_STATUS, 32'h0, "STATUS after writes");
      apb_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after writes");
      apb_expect(REG_WINDOW_STATUS, 32'h0, "WINDOW_STATUS after writes");
      for (int k = 0; k < 10; k++)
        apb_expect(unmapped[k], 32'h0, "unmapped address after writes");
      check_register_images(values, "registers after ignored writes");
      apb_idle(20);
      if (fabric_reads_accepted != reads_before)
        fail("a write without START bit started a frame");

      // FRAME_DONE, its enable and the irq pin
      apb_write(REG_IRQ_ENABLE, 32'h0);
      run_tiny_frame("FRAME_DONE");
      apb_expect(REG_IRQ_STATUS, 32'h1, "FRAME_DONE");
      if (irq !== 1'b0)
        fail("irq is high with every enable clear");
      apb_write(REG_IRQ_ENABLE, 32'h1);
      apb_idle(2);
      if (irq !== 1'b1)
        fail("irq is low with FRAME_DONE pending and enabled");
      apb_write(REG_IRQ_ENABLE, 32'h6);
      apb_idle(2);
      if (irq !== 1'b0)
        fail("irq is high with only other enables set");
      apb_write(REG_IRQ_ENABLE, 32'h7);
      apb_write(REG_IRQ_STATUS, 32'h6);
      apb_expect(REG_IRQ_STATUS, 32'h1, "FRAME_DONE after clearing other bits");
      apb_write(REG_IRQ_STATUS, 32'h1);
      apb_expect(REG_IRQ_STATUS, 32'h0, "FRAME_DONE after its clear");
      apb_idle(2);
      if (irq !== 1'b0)
        fail("irq stays high after the clear");

      // Two events before a clear read as one
      run_tiny_frame("first of two");
      run_tiny_frame("second of two");
      apb_expect(REG_IRQ_STATUS, 32'h1, "two FRAME_DONE events");
      apb_write(REG_IRQ_STATUS, 32'h1);
      apb_expect(REG_IRQ_STATUS, 32'h0, "one clear after two events");
      apb_expect(REG_STATUS, {16'(frames_since_core_reset), 16'h0}, "FRAME_COUNT");

      // BUS_ERROR from a read response, data used as returned
      fabric_error_beat = fabric_beats + 3;
      run_tiny_frame("bus error");
      fabric_error_beat = -1;
      apb_expect(REG_IRQ_STATUS, 32'h3, "BUS_ERROR and FRAME_DONE");
      apb_write(REG_IRQ_ENABLE, 32'h2);
      apb_write(REG_IRQ_STATUS, 32'h1);
      apb_idle(2);
      if (irq !== 1'b1)
        fail("irq is low with BUS_ERROR pending and enabled");
      apb_write(REG_IRQ_STATUS, 32'h2);
      apb_expect(REG_IRQ_STATUS, 32'h0, "BUS_ERROR after its clear");
      apb_idle(2);
      if (irq !== 1'b0)
        fail("irq stays high after clearing BUS_ERROR");

      // CORE_RESET with configuration kept and the count cleared
      apb_write(REG_IRQ_ENABLE, 32'h4);
      core_reset_pulse(RESET_MINIMUM);
      apb_idle(4);
      apb_expect(REG_IRQ_STATUS, 32'h4, "CORE_RESET");
      apb_expect(REG_STATUS, 32'h0, "STATUS after core reset");
      if (irq !== 1'b1)
        fail("irq is low with CORE_RESET pending and enabled");
      check_config(tiny_config(), "configuration after core reset");
      apb_write(REG_IRQ_STATUS, 32'h4);
      apb_expect(REG_IRQ_STATUS, 32'h0, "CORE_RESET after its clear");
      apb_write(REG_IRQ_ENABLE, 32'h0);

      // START while pending and while busy is ignored
      prepare_frame(tiny_config(), tiny_geometry(), "", stats);
      apb_write(REG_CTRL, 32'h1);
      apb_write(REG_CTRL, 32'h1);
      wait_pairs(20);
      apb_write(REG_CTRL, 32'h1);
      wait_frame_done("START repeated while busy");
      apb_idle(150);
      apb_expect(REG_STATUS, {16'(frames_since_core_reset), 16'h0}, "STATUS after repeated START");

      // Configuration is a snapshot taken at START
      c = make_config(800, 200, NUM_SLICES, 4, 0);
      g = make_geometry(1.0, 2.0, 7.0, 0.0, 21.0, 13.0);
      prepare_frame(c, g, "snapshot", stats);
      program_config(c);
      start_frame(0);
      other = make_config(640, 120, NUM_SLICES - 2, 3, 1);
      apb_idle(3);
      program_config(other);
      wait_frame_done("snapshot");
      check_config(other, "configuration written during a frame");
      g = make_geometry(1.2, 0.0, 4.0, 0.0, 5.0, 5.0);
      prepare_frame(other, g, "configuration written during the previous frame", stats);
      start_frame(0);
      wait_frame_done("configuration written during the previous frame");
      apb_write(REG_IRQ_STATUS, 32'h7);

      // Clear and new event in one cycle, on repeatable trials aligned to both clocks
      program_config(tiny_config());
      apb_write(REG_IRQ_ENABLE, 32'h1);
      core_ps = longint'(core_period * 1000.0);
      align = 0;
      for (longint n = 1; n <= 2000; n++)
        if ((n * 10000) % core_ps == 0) begin
          align = n * 2;
          break;
        end
      if (align == 0 || align < 200) begin
        fail("clock periods give no repeatable trial for the clear race check");
      end else begin
        clear_race_trial(align, -1, 0, event_edge[0], bit_after);
        clear_race_trial(align, -1, 1, event_edge[1], bit_after);
        clear_race_trial(align, -1, 0, event_edge[2], bit_after);
        if (event_edge[0] < 0 || event_edge[1] < 0)
          fail("FRAME_DONE never seen in the clear race calibration");
        else if (event_edge[0] != event_edge[2])
          fail("FRAME_DONE timing is not repeatable, so the clear race check cannot run");
        else begin
          first_event = (event_edge[0] < event_edge[1]) ? event_edge[0] : event_edge[1];
          $display("FRAME_DONE is set at APB edge %0d after START", first_event);
          for (int k = first_event - 3; k <= first_event + 2; k++) begin
            clear_race_trial(align, k, 0, event_edge[2], bit_after);
            if (bit_after != (k <= first_event))
              fail($sformatf("FRAME_DONE cleared at edge %0d after START reads %0d, but reads place the event at edge %0d: either a clear in the event's cycle wins or a read returns the register from before its access cycle",
                             k, bit_after, first_event));
          end
        end
      end
    endtask

    // ---------------------------------------------------------------------------
    // Test: golden case from the Python reference model
    // ---------------------------------------------------------------------------

    static function automatic bit file_exists(string name);
      int handle;
      handle = $fopen(name, "r");
      if (handle == 0)
        return 0;
      $fclose(handle);
      return 1;
    endfunction

    static task automatic test_golden();
      string         case_name;
      string         prefix;
      frame_config_t c;
      model_stats_t  stats;
      int            records;
      int            count;
      int            index;
      int            lane_index [NUM_LANES];
      int            mismatches;

      case_name = "basic";
      void'($value$plusargs("case=%s", case_name));
      prefix = {"tests/cases/", case_name};
      foreach (lane_index[k])
        lane_index[k] = 0;
      if (!file_exists({prefix, "_config.memh"}) || !file_exists({prefix, "_mesh.memh"}) ||
          !file_exists({prefix, "_pairs.memh"})) begin
        fail($sformatf("golden case %s_{config,mesh,pairs}.memh is missing, so the golden check cannot run", prefix));
        return;
      end
      $readmemh({prefix, "_config.memh"}, golden_config);
      c.layer_base   = golden_config[0];
      c.layer_pitch  = golden_config[1];
      c.layer_width  = int'(golden_config[2][12:0]);
      c.layer_height = int'(golden_config[2][28:16]);
      c.mesh_base    = golden_config[3];
      c.num_strips   = int'(golden_config[4][6:0]);
      c.out_rows     = int'(golden_config[4][27:16]);
      count          = int'(golden_config[6]);
      records        = ((c.out_rows + 15) / 16) * c.num_strips * 2;
      if (golden_config[5] != 32'(NUM_SLICES) || count != pairs_of_frame(c) || count > GOLDEN_PAIR_CAPACITY ||
          records > GOLDEN_MESH_CAPACITY || count == 0) begin
        fail($sformatf("golden case %s does not fit: NUM_SLICES %0d, %0d pairs, %0d mesh records", case_name,
                       golden_config[5], count, records));
        return;
      end
      $readmemh({prefix, "_mesh.memh"}, golden_mesh);
      $readmemh({prefix, "_pairs.memh"}, golden_pairs);

      fabric_settings(8, 40, 10, 90, 1);
      display_settings(90, 1, 10, 200);
      power_on_reset();

      mesh_table = new[records];
      for (int k = 0; k < records; k++)
        mesh_table[k] = golden_mesh[k];
      active_config = c;
      clear_expectations();
      stats = model_frame(c);
      $display("golden case %s: %0d strips x %0d rows, %s", case_name, c.num_strips, c.out_rows,
               describe_stats(stats));

      // Cross-check of the bench model, then the golden pairs become the expectation
      mismatches = 0;
      index = 0;
      for (int band = 0; band < num_bands(c); band++)
        for (int y = 0; y < c.out_rows; y++)
          for (int s = 0; s < NUM_SLICES && band * NUM_SLICES + s < c.num_strips; s++)
            for (int x = 0; x < STRIP_WIDTH; x++) begin
              if (expected_pairs[s][lane_index[s]].data !== golden_pairs[index]) begin
                mismatches++;
                if (mismatches <= 5)
                  fail($sformatf("bench model and golden case differ at band %0d row %0d slice %0d x %0d: %016h against %016h",
                                 band, y, s, x, expected_pairs[s][lane_index[s]].data, golden_pairs[index]));
              end
              expected_pairs[s][lane_index[s]].data = golden_pairs[index];
              lane_index[s]++;
              index++;
            end
      if (mismatches > 0)
        fail($sformatf("bench model and golden case differ in %0d pairs", mismatches));

      program_config(c);
      start_frame(0);
      wait_frame_done($sformatf("golden %s", case_name));
    endtask

  endclass

  // ---------------------------------------------------------------------------
  // Run control and watchdog
  // ---------------------------------------------------------------------------

  initial begin
    real     period_ns;
    realtime limit;

    if ($value$plusargs("period_ns=%f", period_ns))
      core_period = period_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    apb_clock_start = real'(random_range(500, 9500)) / 1000.0;

    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #(apb_clock_start);
        forever begin
          clk_apb = ~clk_apb;
          #(APB_PERIOD / 2.0);
        end
      end
    join_none

    // Watchdog at about four times each test's own length
    case (test_name)
      "workload":     limit = 100000.0;
      "apb_reset":    limit = 100000.0;
      "golden":       limit = 200000.0;
      "seams":        limit = 150000.0;
      "band_reuse":   limit = 200000.0;
      "registers":    limit = 150000.0;
      default:        limit = 300000.0;
    endcase
    fork
      begin
        #(limit);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit));
        bench::finish_test();
      end
    join_none

    // Lets the pin drivers start waiting before the first request
    #0.001;

    case (test_name)
      "workload":     bench::test_workload();
      "backpressure": bench::test_backpressure();
      "core_reset":   bench::test_core_reset();
      "apb_reset":    bench::test_apb_reset();
      "reset_sweep":  bench::test_reset_sweep();
      "r_stall":      bench::test_r_stall();
      "envelope":     bench::test_envelope();
      "slopes":       bench::test_slopes();
      "band_reuse":   bench::test_band_reuse();
      "seams":        bench::test_seams();
      "registers":    bench::test_registers();
      "golden":       bench::test_golden();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    // Nothing may follow the last frame
    repeat (200) @(posedge clk_core);
    if (bench::frame_outstanding())
      fail("the test ended with expected traffic outstanding");
    bench::finish_test();
  end

endmodule
