// -----------------------------------------------------------------------------
// twc_tb_pkg.sv: testbench reference model, texture and shared state
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

package twc_tb_pkg;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int NUM_SLICES   = 6;
  localparam int NUM_LANES    = 8;
  localparam int STRIP_WIDTH  = 96;
  localparam int WINDOW_WIDTH = 128;
  localparam int WINDOW_ROWS  = 32;
  localparam int MAX_ROWS     = 4096;
  localparam int MAX_FAILURES = 20;

  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS    = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h010;
  localparam logic [11:0] REG_LAYER_BASE    = 12'h014;
  localparam logic [11:0] REG_LAYER_PITCH   = 12'h018;
  localparam logic [11:0] REG_LAYER_SIZE    = 12'h01C;
  localparam logic [11:0] REG_MESH_BASE     = 12'h020;
  localparam logic [11:0] REG_OUTPUT_SIZE   = 12'h024;
  localparam logic [11:0] REG_WINDOW_STATUS = 12'h028;

  localparam logic [31:0] ID_VALUE = 32'h5457_4301;

  localparam int IRQ_FRAME_DONE = 0;
  localparam int IRQ_BUS_ERROR  = 1;
  localparam int IRQ_CORE_RESET = 2;

  // ---------------------------------------------------------------------------
  // Types
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [31:0] layer_base;
    logic [31:0] layer_pitch;
    int          layer_width;
    int          layer_height;
    logic [31:0] mesh_base;
    int          num_strips;
    int          out_rows;
  } frame_config_t;

  typedef struct {
    real scale_x;
    real scale_y;
    real roll_deg;
    real disparity;
    real vertical_offset;
    real u_origin;
    real v_origin;
    real position_jitter;
    int  slope_jitter;
  } geometry_t;

  // Affine mesh of one eye, whose start moves by strip_u from one strip to the next
  typedef struct {
    real u_origin;
    real v_origin;
    real strip_u;
    real du_dx;
    real dv_dx;
    real dv_dy;
  } eye_mesh_t;

  // Start and x increments of one strip, the same on every output row. The
  // right eye starts disparity texels to the right of the left eye.
  typedef struct {
    real u_origin;
    real v_origin;
    real du_dx;
    real dv_dx;
  } strip_mesh_t;

  typedef struct {
    logic [63:0] data;
    logic        first;
    logic        last;
    int          band;
    int          row;
    int          column;
  } expected_pair_t;

  typedef struct {
    logic [31:0] address;
    logic [7:0]  length;
    int          band;
    int          row;
  } expected_read_t;

  typedef struct {
    int max_width;
    int overflow_rows;
    int row_clamped;
    int edge_clamped;
    int column_clamped;
    int pairs;
    int rows_fetched;
    int max_row_span;
  } model_stats_t;

  // ---------------------------------------------------------------------------
  // Shared bench state
  // ---------------------------------------------------------------------------

  frame_config_t  active_config = '{default: 0};
  logic [255:0]   mesh_table [];
  expected_pair_t expected_pairs [NUM_LANES][$];
  expected_read_t expected_texel_reads [$];
  expected_read_t expected_mesh_reads [$];

  int             error_count = 0;
  longint         core_cycle = 0;
  longint         last_progress_cycle = 0;
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  // Fabric settings
  int             fabric_latency_min     = 8;
  int             fabric_latency_max     = 8;
  int             fabric_gap_percent     = 0;
  int             fabric_stall_permille  = 0;
  int             fabric_stall_min       = 0;
  int             fabric_stall_max       = 0;
  int             fabric_arready_percent = 100;
  bit             fabric_reorder         = 0;
  longint         fabric_error_beat      = -1;
  int             fabric_reads_accepted = 0;
  longint         fabric_long_stalls = 0;
  longint         fabric_beats_owed = 0;

  // Display settings
  int             sink_ready_percent     = 100;
  int             sink_low_permille      = 0;
  int             sink_low_min           = 0;
  int             sink_low_max           = 0;
  bit             sink_check_burst       = 0;
  int             sink_burst_checks = 0;

  // Lane statistics
  longint         lane_pairs      [NUM_LANES] = '{default: 0};
  longint         lane_first_cycle[NUM_LANES] = '{default: -1};
  longint         lane_last_cycle [NUM_LANES] = '{default: -1};
  longint         pairs_received = 0;

  // Sustained window: pairs of output rows from steady_row_from on, after the
  // window has filled at the start of a band
  int             steady_row_from = 16;
  longint         steady_pairs      [NUM_LANES] = '{default: 0};
  longint         steady_first_cycle[NUM_LANES] = '{default: -1};
  longint         steady_last_cycle [NUM_LANES] = '{default: -1};

  // Model scratch, kept static because of its size
  int             model_row_low   [MAX_ROWS];
  int             model_row_high  [MAX_ROWS];
  int             model_base      [MAX_ROWS][NUM_SLICES];
  int             model_slot_base [NUM_SLICES][MAX_ROWS];
  bit             model_slot_valid[NUM_SLICES][MAX_ROWS];

  // ---------------------------------------------------------------------------
  // Reporting and random numbers
  // ---------------------------------------------------------------------------

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_FAILURES)
      $display("BENCH FAIL: %s (at %0.3f ns)", message, $realtime);
  endfunction

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed} ^ ({32'h0, seed} << 29);
    if (random_state == 0)
      random_state = 1;
  endfunction

  // xorshift64*
  function automatic int unsigned random32();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return int'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic bit random_permille(int permille);
    return int'(random32() % 1000) < permille;
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * real'(random32() % 1000001) / 1000000.0;
  endfunction

  // ---------------------------------------------------------------------------
  // Texture and arithmetic helpers
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] texel_hash(logic [31:0] address);
    logic [31:0] h;
    h = address * 32'h9E37_79B1;
    h = h ^ (h >> 15);
    h = h * 32'h85EB_CA77;
    h = h ^ (h >> 13);
    return h;
  endfunction

  function automatic logic [31:0] texel(frame_config_t c, int row, int column);
    logic [31:0] address;
    address = c.layer_base + 32'(row) * c.layer_pitch + 32'(4 * column);
    return texel_hash(address);
  endfunction

  function automatic int sign_extend(logic [31:0] value, int bits);
    int shift;
    shift = 32 - bits;
    return int'(value << shift) >>> shift;
  endfunction

  function automatic int wrap30(longint value);
    return sign_extend(value[31:0], 30);
  endfunction

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int clamp_int(int value, int low, int high);
    return min_int(max_int(value, low), high);
  endfunction

  // ---------------------------------------------------------------------------
  // Register images of a configuration
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] layer_size_word(frame_config_t c);
    return {3'b0, 13'(c.layer_height), 3'b0, 13'(c.layer_width)};
  endfunction

  function automatic logic [31:0] output_size_word(frame_config_t c);
    return {4'b0, 12'(c.out_rows), 9'b0, 7'(c.num_strips)};
  endfunction

  function automatic int num_bands(frame_config_t c);
    return (c.num_strips + NUM_SLICES - 1) / NUM_SLICES;
  endfunction

  function automatic int pairs_of_frame(frame_config_t c);
    return c.num_strips * c.out_rows * STRIP_WIDTH;
  endfunction

  function automatic frame_config_t make_config(int width, int height, int num_strips, int out_rows,
                                                int pitch_extra);
    frame_config_t c;
    c.layer_width  = width;
    c.layer_height = height;
    c.layer_pitch  = 32'(64 * ((width + 15) / 16) + 64 * pitch_extra);
    c.layer_base   = 32'h1000_0000 + 32'(64 * random_range(0, 4095));
    c.mesh_base    = 32'h0800_0000 + 32'(32 * random_range(0, 4095));
    c.num_strips   = num_strips;
    c.out_rows     = out_rows;
    return c;
  endfunction

  function automatic geometry_t make_geometry(real scale, real roll_deg, real disparity,
                                              real vertical_offset, real u_origin, real v_origin);
    geometry_t g;
    g.scale_x         = scale;
    g.scale_y         = scale;
    g.roll_deg        = roll_deg;
    g.disparity       = disparity;
    g.vertical_offset = vertical_offset;
    g.u_origin        = u_origin;
    g.v_origin        = v_origin;
    g.position_jitter = 0.0;
    g.slope_jitter    = 0;
    return g;
  endfunction

  function automatic eye_mesh_t make_eye_mesh(real u_origin, real v_origin, real strip_u, real du_dx,
                                               real dv_dx, real dv_dy);
    eye_mesh_t e;
    e.u_origin = u_origin;
    e.v_origin = v_origin;
    e.strip_u  = strip_u;
    e.du_dx    = du_dx;
    e.dv_dx    = dv_dx;
    e.dv_dy    = dv_dy;
    return e;
  endfunction

  // ---------------------------------------------------------------------------
  // Mesh table
  // ---------------------------------------------------------------------------

  function automatic logic [29:0] to_position(real value);
    longint fixed;
    fixed = longint'(value * 65536.0);
    return fixed[29:0];
  endfunction

  function automatic logic [19:0] to_slope(real value, int jitter);
    longint fixed;
    fixed = longint'(value * 65536.0) + longint'(random_range(-jitter, jitter));
    return fixed[19:0];
  endfunction

  // Unused record bits carry random values, because the format says they are ignored
  function automatic void build_mesh(frame_config_t c, geometry_t g);
    int   mesh_rows;
    real  cos_roll;
    real  sin_roll;
    real  x;
    real  y;
    real  u;
    real  v;
    logic [255:0] record;

    mesh_rows = (c.out_rows + 15) / 16;
    mesh_table = new[mesh_rows * c.num_strips * 2];
    cos_roll = $cos(g.roll_deg * 3.14159265358979 / 180.0);
    sin_roll = $sin(g.roll_deg * 3.14159265358979 / 180.0);

    for (int m = 0; m < mesh_rows; m++) begin
      for (int strip = 0; strip < c.num_strips; strip++) begin
        for (int eye = 0; eye < 2; eye++) begin
          x = real'(STRIP_WIDTH * strip);
          y = real'(16 * m);
          u = g.u_origin + eye * g.disparity + g.scale_x * cos_roll * x - g.scale_y * sin_roll * y;
          v = g.v_origin + eye * g.vertical_offset + g.scale_x * sin_roll * x + g.scale_y * cos_roll * y;
          u = u + random_real(-g.position_jitter, g.position_jitter);
          v = v + random_real(-g.position_jitter, g.position_jitter);
          for (int k = 0; k < 8; k++)
            record[32*k +: 32] = random32();
          record[29:0]    = to_position(u);
          record[61:32]   = to_position(v);
          record[83:64]   = to_slope(g.scale_x * cos_roll, g.slope_jitter);
          record[115:96]  = to_slope(g.scale_x * sin_roll, g.slope_jitter);
          record[147:128] = to_slope(-g.scale_y * sin_roll, g.slope_jitter);
          record[179:160] = to_slope(g.scale_y * cos_roll, g.slope_jitter);
          mesh_table[(m * c.num_strips + strip) * 2 + eye] = record;
        end
      end
    end
  endfunction

  // Slopes are given per eye, so that one eye can be mirrored or stepped across rows
  function automatic void build_eye_mesh(frame_config_t c, eye_mesh_t eyes [2]);
    int   mesh_rows;
    real  u;
    real  v;
    logic [255:0] record;

    mesh_rows = (c.out_rows + 15) / 16;
    mesh_table = new[mesh_rows * c.num_strips * 2];
    for (int m = 0; m < mesh_rows; m++) begin
      for (int strip = 0; strip < c.num_strips; strip++) begin
        for (int eye = 0; eye < 2; eye++) begin
          u = eyes[eye].u_origin + eyes[eye].strip_u * strip;
          v = eyes[eye].v_origin + eyes[eye].dv_dy * (16 * m);
          for (int k = 0; k < 8; k++)
            record[32*k +: 32] = random32();
          record[29:0]    = to_position(u);
          record[61:32]   = to_position(v);
          record[83:64]   = to_slope(eyes[eye].du_dx, 0);
          record[115:96]  = to_slope(eyes[eye].dv_dx, 0);
          record[147:128] = to_slope(0.0, 0);
          record[179:160] = to_slope(eyes[eye].dv_dy, 0);
          mesh_table[(m * c.num_strips + strip) * 2 + eye] = record;
        end
      end
    end
  endfunction

  function automatic strip_mesh_t make_strip_mesh(real u_origin, real v_origin, real du_dx, real dv_dx);
    strip_mesh_t m;
    m.u_origin = u_origin;
    m.v_origin = v_origin;
    m.du_dx    = du_dx;
    m.dv_dx    = dv_dx;
    return m;
  endfunction

  function automatic void build_strip_mesh(frame_config_t c, strip_mesh_t strips [], real disparity);
    int   mesh_rows;
    logic [255:0] record;

    mesh_rows = (c.out_rows + 15) / 16;
    mesh_table = new[mesh_rows * c.num_strips * 2];
    for (int m = 0; m < mesh_rows; m++) begin
      for (int strip = 0; strip < c.num_strips; strip++) begin
        for (int eye = 0; eye < 2; eye++) begin
          for (int k = 0; k < 8; k++)
            record[32*k +: 32] = random32();
          record[29:0]    = to_position(strips[strip].u_origin + eye * disparity);
          record[61:32]   = to_position(strips[strip].v_origin);
          record[83:64]   = to_slope(strips[strip].du_dx, 0);
          record[115:96]  = to_slope(strips[strip].dv_dx, 0);
          record[147:128] = to_slope(0.0, 0);
          record[179:160] = to_slope(0.0, 0);
          mesh_table[(m * c.num_strips + strip) * 2 + eye] = record;
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Reference model of one frame
  // ---------------------------------------------------------------------------

  // Row start and slopes of one eye of one strip row
  function automatic void row_start(frame_config_t c, int strip, int eye, int row,
                                    output int start_u, output int start_v,
                                    output int slope_u, output int slope_v);
    logic [255:0] record;
    int j;
    record = mesh_table[((row >> 4) * c.num_strips + strip) * 2 + eye];
    j = row & 15;
    slope_u = sign_extend({12'b0, record[83:64]}, 20);
    slope_v = sign_extend({12'b0, record[115:96]}, 20);
    start_u = wrap30(longint'(sign_extend({2'b0, record[29:0]}, 30)) +
                     longint'(j) * longint'(sign_extend({12'b0, record[147:128]}, 20)));
    start_v = wrap30(longint'(sign_extend({2'b0, record[61:32]}, 30)) +
                     longint'(j) * longint'(sign_extend({12'b0, record[179:160]}, 20)));
  endfunction

  function automatic logic [31:0] filter(logic [31:0] t00, logic [31:0] t01, logic [31:0] t10,
                                         logic [31:0] t11, int fx, int fy);
    logic [31:0] result;
    int h0;
    int h1;
    int value;
    for (int ch = 0; ch < 4; ch++) begin
      h0 = int'(t00[8*ch +: 8]) * (256 - fx) + int'(t01[8*ch +: 8]) * fx;
      h1 = int'(t10[8*ch +: 8]) * (256 - fx) + int'(t11[8*ch +: 8]) * fx;
      value = (h0 * (256 - fy) + h1 * fy + 32768) >> 16;
      result[8*ch +: 8] = value[7:0];
    end
    return result;
  endfunction

  function automatic logic [31:0] sample(frame_config_t c, int slice, int acc_u, int acc_v,
                                         int row_low, int row_high, ref model_stats_t stats);
    int xi;
    int yi;
    int fx;
    int fy;
    int x0;
    int x1;
    int y0;
    int y1;
    int b0;
    int b1;
    int x00;
    int x01;
    int x10;
    int x11;
    int y0_edge;
    int y1_edge;

    xi = acc_u >>> 16;
    yi = acc_v >>> 16;
    fx = (acc_u >> 8) & 255;
    fy = (acc_v >> 8) & 255;

    // Edge clamp
    x0 = clamp_int(xi, 0, c.layer_width - 1);
    x1 = clamp_int(xi + 1, 0, c.layer_width - 1);
    y0_edge = clamp_int(yi, 0, c.layer_height - 1);
    y1_edge = clamp_int(yi + 1, 0, c.layer_height - 1);
    if (x0 != xi || x1 != xi + 1 || y0_edge != yi || y1_edge != yi + 1)
      stats.edge_clamped++;

    // Row clamp
    y0 = clamp_int(y0_edge, row_low, row_high);
    y1 = clamp_int(y1_edge, row_low, row_high);
    if (y0 != y0_edge || y1 != y1_edge)
      stats.row_clamped++;

    if (!model_slot_valid[slice][y0] || !model_slot_valid[slice][y1])
      fail($sformatf("model: slice %0d samples rows %0d and %0d that the band never fetched",
                     slice, y0, y1));

    // Column clamp to each row's window
    b0 = model_slot_base[slice][y0];
    b1 = model_slot_base[slice][y1];
    x00 = clamp_int(x0, b0, b0 + WINDOW_WIDTH - 1);
    x01 = clamp_int(x1, b0, b0 + WINDOW_WIDTH - 1);
    x10 = clamp_int(x0, b1, b1 + WINDOW_WIDTH - 1);
    x11 = clamp_int(x1, b1, b1 + WINDOW_WIDTH - 1);
    if (x00 != x0 || x01 != x1 || x10 != x0 || x11 != x1)
      stats.column_clamped++;

    return filter(texel(c, y0, x00), texel(c, y0, x01), texel(c, y1, x10), texel(c, y1, x11), fx, fy);
  endfunction

  // Appends the frame's pairs and reads to the expectation queues
  function automatic model_stats_t model_frame(frame_config_t c);
    model_stats_t stats;
    int first_strip;
    int first_beats;
    int active;
    int row_min;
    int row_max;
    int c0;
    int c1;
    int left;
    int width;
    int next_row;
    int piece;
    int last_column;
    int start_u [NUM_SLICES][2];
    int start_v [NUM_SLICES][2];
    int slope_u [NUM_SLICES][2];
    int slope_v [NUM_SLICES][2];
    int end_u;
    int end_v;
    int acc_u;
    int acc_v;
    logic [31:0] left_pixel;
    logic [31:0] right_pixel;
    bit any_piece;
    expected_pair_t pair;
    expected_read_t read;

    stats = '{default: 0};

    for (int band = 0; band < num_bands(c); band++) begin
      first_strip = band * NUM_SLICES;
      active = min_int(NUM_SLICES, c.num_strips - first_strip);

      // Mesh reads of the band, split at a 4 KB boundary
      for (int m = 0; m < (c.out_rows + 15) / 16; m++) begin
        read.address = c.mesh_base + 32'(((m * c.num_strips + first_strip) * 2) * 32);
        read.band    = band;
        read.row     = 16 * m;
        first_beats  = int'((32'h1000 - (read.address & 32'hFFF)) >> 5);
        if (first_beats < 2 * active) begin
          read.length = 8'(first_beats - 1);
          expected_mesh_reads.push_back(read);
          read.address = read.address + 32'(32 * first_beats);
          read.length  = 8'(2 * active - first_beats - 1);
          expected_mesh_reads.push_back(read);
        end else begin
          read.length = 8'(2 * active - 1);
          expected_mesh_reads.push_back(read);
        end
      end

      // Row records
      for (int y = 0; y < c.out_rows; y++) begin
        row_min = 1 << 30;
        row_max = -(1 << 30);
        for (int s = 0; s < active; s++) begin
          c0 = 1 << 30;
          c1 = -(1 << 30);
          for (int eye = 0; eye < 2; eye++) begin
            row_start(c, first_strip + s, eye, y, start_u[s][eye], start_v[s][eye],
                      slope_u[s][eye], slope_v[s][eye]);
            end_u = wrap30(longint'(start_u[s][eye]) + 95 * longint'(slope_u[s][eye]));
            end_v = wrap30(longint'(start_v[s][eye]) + 95 * longint'(slope_v[s][eye]));
            c0 = min_int(c0, clamp_int(min_int(start_u[s][eye], end_u) >>> 16, 0, c.layer_width - 1));
            c1 = max_int(c1, clamp_int((max_int(start_u[s][eye], end_u) >>> 16) + 1, 0, c.layer_width - 1));
            row_min = min_int(row_min, clamp_int(min_int(start_v[s][eye], end_v) >>> 16, 0, c.layer_height - 1));
            row_max = max_int(row_max, clamp_int((max_int(start_v[s][eye], end_v) >>> 16) + 1, 0, c.layer_height - 1));
          end
          left  = c0 & ~1;
          width = c1 - left + 1;
          stats.max_width = max_int(stats.max_width, width);
          if (width > WINDOW_WIDTH) begin
            stats.overflow_rows++;
            model_base[y][s] = left;
          end else begin
            model_base[y][s] = max_int(0, left - (((WINDOW_WIDTH - width) >> 1) & ~1));
          end
        end
        model_row_low[y]  = (y == 0) ? row_min : max_int(model_row_low[y-1], row_min);
        model_row_high[y] = max_int(model_row_low[y], min_int(model_row_low[y] + WINDOW_ROWS - 1, row_max));
        stats.max_row_span = max_int(stats.max_row_span, row_max - model_row_low[y]);
      end

      // Fetch schedule, which also fixes the window base of every slot
      for (int s = 0; s < NUM_SLICES; s++)
        for (int r = 0; r < MAX_ROWS; r++)
          model_slot_valid[s][r] = 0;
      next_row = model_row_low[0];
      for (int y = 0; y < c.out_rows; y++) begin
        next_row = max_int(next_row, model_row_low[y]);
        while (next_row <= model_row_high[y]) begin
          for (int s = 0; s < active; s++) begin
            model_slot_base[s][next_row]  = model_base[y][s];
            model_slot_valid[s][next_row] = 1;
          end
          piece = 0;
          do begin
            any_piece = 0;
            for (int s = 0; s < active; s++) begin
              last_column = min_int(model_base[y][s] + WINDOW_WIDTH - 1, c.layer_width - 1);
              if ((model_base[y][s] & ~15) + 16 * piece <= last_column) begin
                read.address = c.layer_base + 32'(next_row) * c.layer_pitch +
                               32'(4 * ((model_base[y][s] & ~15) + 16 * piece));
                read.length  = 8'd1;
                read.band    = band;
                read.row     = next_row;
                expected_texel_reads.push_back(read);
                any_piece = 1;
              end
            end
            piece++;
          end while (any_piece);
          stats.rows_fetched++;
          next_row++;
        end
      end

      // Pixel pairs
      for (int y = 0; y < c.out_rows; y++) begin
        for (int s = 0; s < active; s++) begin
          for (int eye = 0; eye < 2; eye++)
            row_start(c, first_strip + s, eye, y, start_u[s][eye], start_v[s][eye],
                      slope_u[s][eye], slope_v[s][eye]);
          for (int x = 0; x < STRIP_WIDTH; x++) begin
            acc_u = wrap30(longint'(start_u[s][0]) + longint'(x) * longint'(slope_u[s][0]));
            acc_v = wrap30(longint'(start_v[s][0]) + longint'(x) * longint'(slope_v[s][0]));
            left_pixel = sample(c, s, acc_u, acc_v, model_row_low[y], model_row_high[y], stats);
            acc_u = wrap30(longint'(start_u[s][1]) + longint'(x) * longint'(slope_u[s][1]));
            acc_v = wrap30(longint'(start_v[s][1]) + longint'(x) * longint'(slope_v[s][1]));
            right_pixel = sample(c, s, acc_u, acc_v, model_row_low[y], model_row_high[y], stats);
            pair.data   = {right_pixel, left_pixel};
            pair.first  = (x == 0);
            pair.last   = (x == STRIP_WIDTH - 1) && (y == c.out_rows - 1);
            pair.band   = band;
            pair.row    = y;
            pair.column = x;
            expected_pairs[s].push_back(pair);
            stats.pairs++;
          end
        end
      end
    end
    return stats;
  endfunction

  // ---------------------------------------------------------------------------
  // Expectation bookkeeping
  // ---------------------------------------------------------------------------

  function automatic void clear_expectations();
    for (int lane = 0; lane < NUM_LANES; lane++)
      expected_pairs[lane].delete();
    expected_texel_reads.delete();
    expected_mesh_reads.delete();
  endfunction

  function automatic int pairs_outstanding();
    int total;
    total = 0;
    for (int lane = 0; lane < NUM_LANES; lane++)
      total += expected_pairs[lane].size();
    return total;
  endfunction

  function automatic void clear_lane_statistics();
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_pairs[lane]       = 0;
      lane_first_cycle[lane] = -1;
      lane_last_cycle[lane]  = -1;
      steady_pairs[lane]       = 0;
      steady_first_cycle[lane] = -1;
      steady_last_cycle[lane]  = -1;
    end
  endfunction

  function automatic string describe_stats(model_stats_t s);
    return $sformatf("pairs %0d, rows fetched %0d, widest footprint %0d, overflow rows %0d, row span %0d, row clamps %0d, edge clamps %0d, column clamps %0d",
                     s.pairs, s.rows_fetched, s.max_width, s.overflow_rows, s.max_row_span,
                     s.row_clamped, s.edge_clamped, s.column_clamped);
  endfunction

endpackage
