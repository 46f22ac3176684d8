// -----------------------------------------------------------------------------
// four_state_tb.sv: control outputs of the top known after reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

  // Slice count, scan width and the slice probes
  `include "four_state_probes.svh"

  localparam real CORE_HALF_NS  = 0.444;
  localparam real APB_HALF_NS   = 5.0;
  localparam real APB_PHASE_NS  = 3.1;
  localparam real DRIVE_NS      = 0.1;
  localparam int  READ_LATENCY  = 24;
  localparam int  QUEUE_DEPTH   = 64;
  localparam int  MESH_CAPACITY = 1024;
  localparam int  REPORT_LIMIT  = 40;

  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] ADDR_LAYER_BASE  = 12'h014;
  localparam logic [11:0] ADDR_LAYER_PITCH = 12'h018;
  localparam logic [11:0] ADDR_LAYER_SIZE  = 12'h01C;
  localparam logic [11:0] ADDR_MESH_BASE   = 12'h020;
  localparam logic [11:0] ADDR_OUTPUT_SIZE = 12'h024;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic                  clk_core    = 1'b0;
  logic                  clk_apb     = 1'b0;
  logic                  rst_core_n  = 1'b0;
  logic                  rst_apb_n   = 1'b0;

  logic [11:0]           apb_paddr   = 'x;
  logic                  apb_psel    = 1'b0;
  logic                  apb_penable = 1'b0;
  logic                  apb_pwrite  = 1'bx;
  logic [31:0]           apb_pwdata  = 'x;
  wire  [31:0]           apb_prdata;
  wire                   apb_pready;
  wire                   apb_pslverr;
  wire                   irq;

  wire                   axi_arvalid;
  logic                  axi_arready = 1'bx;
  wire                   axi_arid;
  wire  [31:0]           axi_araddr;
  wire  [7:0]            axi_arlen;
  logic                  axi_rvalid  = 1'b0;
  wire                   axi_rready;
  logic                  axi_rid     = 1'bx;
  logic [255:0]          axi_rdata   = 'x;
  logic [1:0]            axi_rresp   = 'x;
  logic                  axi_rlast   = 1'bx;

  wire                   axis_tvalid;
  logic                  axis_tready = 1'bx;
  wire  [511:0]          axis_tdata;
  wire  [63:0]           axis_tkeep;
  wire  [15:0]           axis_tuser;

  logic                  scan_en     = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in     = 'x;
  wire  [SCAN_WIDTH-1:0] scan_out;

  ohrid_twc dut (.*);

  always #(CORE_HALF_NS) clk_core = ~clk_core;

  initial begin
    #(APB_PHASE_NS);
    forever #(APB_HALF_NS) clk_apb = ~clk_apb;
  end

  // ---------------------------------------------------------------------------
  // Unknown values
  // ---------------------------------------------------------------------------

  logic   checking      = 1'b0;
  longint core_cycles   = 0;
  longint apb_cycles    = 0;
  longint samples       = 0;
  longint unknown_count = 0;

  task automatic check(input string name, input logic value);
    samples++;
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown_count++;
      if (unknown_count <= REPORT_LIMIT)
        $display("unknown %0.3f %s %b", $realtime, name, value);
    end
  endtask

  // Sampled mid-cycle, away from the edges of zero-delay gates
  always @(negedge clk_core) begin
    if (checking) begin
      core_cycles++;
      check("axi_arvalid", axi_arvalid);
      check("axi_rready", axi_rready);
      check("axis_tvalid", axis_tvalid);
      check_slices();
    end
  end

  always @(negedge clk_apb) begin
    if (checking) begin
      apb_cycles++;
      check("apb_pready", apb_pready);
      check("apb_pslverr", apb_pslverr);
      check("irq", irq);
    end
  end

  // ---------------------------------------------------------------------------
  // Fabric: reads answered in order after a fixed latency
  // ---------------------------------------------------------------------------

  logic [255:0] mesh [MESH_CAPACITY];
  logic [31:0]  configuration [8];
  logic [31:0]  mesh_base;
  int           mesh_records;

  logic [31:0]  queue_address [QUEUE_DEPTH];
  logic [7:0]   queue_length  [QUEUE_DEPTH];
  logic         queue_id      [QUEUE_DEPTH];
  longint       queue_ready   [QUEUE_DEPTH];
  int           queue_head    = 0;
  int           queue_tail    = 0;
  int           beat          = 0;
  longint       fabric_cycle  = 0;
  longint       reads         = 0;
  longint       stream_beats  = 0;
  logic         fabric_live   = 1'b0;

  function automatic logic [255:0] beat_data(input logic [31:0] address);
    logic [31:0] offset;
    logic [255:0] data;
    offset = address - mesh_base;
    if (address >= mesh_base && (offset >> 5) < mesh_records)
      return mesh[offset >> 5];
    for (int k = 0; k < 8; k++)
      data[32*k +: 32] = address + 32'(4 * k);
    return data;
  endfunction

  always @(posedge clk_core) begin
    if (fabric_live) begin
      fabric_cycle++;
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
        queue_address[queue_tail % QUEUE_DEPTH] = axi_araddr;
        queue_length[queue_tail % QUEUE_DEPTH]  = axi_arlen;
        queue_id[queue_tail % QUEUE_DEPTH]      = axi_arid;
        queue_ready[queue_tail % QUEUE_DEPTH]   = fabric_cycle + READ_LATENCY;
        queue_tail++;
        reads++;
      end
      if (axis_tvalid === 1'b1 && axis_tready === 1'b1)
        stream_beats++;
      if (!axi_rvalid || axi_rready === 1'b1) begin
        if (queue_head != queue_tail && queue_ready[queue_head % QUEUE_DEPTH] <= fabric_cycle) begin
          axi_rvalid <= #(DRIVE_NS) 1'b1;
          axi_rid    <= #(DRIVE_NS) queue_id[queue_head % QUEUE_DEPTH];
          axi_rdata  <= #(DRIVE_NS) beat_data(queue_address[queue_head % QUEUE_DEPTH] + 32'(32 * beat));
          axi_rresp  <= #(DRIVE_NS) 2'b00;
          axi_rlast  <= #(DRIVE_NS) (beat == queue_length[queue_head % QUEUE_DEPTH]);
          if (beat == queue_length[queue_head % QUEUE_DEPTH]) begin
            beat = 0;
            queue_head++;
          end else begin
            beat++;
          end
        end else begin
          axi_rvalid <= #(DRIVE_NS) 1'b0;
          axi_rid    <= #(DRIVE_NS) 1'bx;
          axi_rdata  <= #(DRIVE_NS) 'x;
          axi_rresp  <= #(DRIVE_NS) 'x;
          axi_rlast  <= #(DRIVE_NS) 1'bx;
        end
      end
      axis_tready <= #(DRIVE_NS) (fabric_cycle % 7 != 3);
    end
  end

  // ---------------------------------------------------------------------------
  // APB transfers
  // ---------------------------------------------------------------------------

  logic [31:0] read_data;

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge clk_apb);
    #(DRIVE_NS);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : 'x;
    @(posedge clk_apb);
    #(DRIVE_NS);
    apb_penable = 1'b1;
    do
      @(posedge clk_apb);
    while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    #(DRIVE_NS);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'bx;
    apb_paddr   = 'x;
    apb_pwdata  = 'x;
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  real    core_reset_ns = 50.0;
  real    apb_reset_ns  = 50.0;
  int     run_cycles    = 400;
  int     out_rows      = 0;
  bit     start         = 0;
  string  config_file;
  string  mesh_file;
  string  run_name;
  logic [31:0] status;

  initial begin
    if (!$value$plusargs("core_reset_ns=%f", core_reset_ns))
      core_reset_ns = 50.0;
    if (!$value$plusargs("apb_reset_ns=%f", apb_reset_ns))
      apb_reset_ns = 50.0;
    if (!$value$plusargs("cycles=%d", run_cycles))
      run_cycles = 400;
    if (!$value$plusargs("out_rows=%d", out_rows))
      out_rows = 0;
    if (!$value$plusargs("run=%s", run_name))
      run_name = "idle";
    start = $value$plusargs("config=%s", config_file) && $value$plusargs("mesh=%s", mesh_file);

    // Both resets asserted from the start, then released on their own
    fork
      #(core_reset_ns) rst_core_n = 1'b1;
      #(apb_reset_ns) rst_apb_n = 1'b1;
    join

    // Inputs that are ignored in reset leave X now
    @(posedge clk_core);
    #(DRIVE_NS);
    axi_arready = 1'b1;
    axis_tready = 1'b1;
    fabric_live = 1'b1;
    checking    = 1'b1;

    if (start) begin
      $readmemh(config_file, configuration);
      mesh_base = configuration[3];
      mesh_records = ((int'(configuration[4][27:16]) + 15) / 16) * int'(configuration[4][6:0]) * 2;
      $readmemh(mesh_file, mesh, 0, mesh_records - 1);
      if (out_rows > 0)
        configuration[4][27:16] = 12'(out_rows);
      apb_transfer(1'b1, ADDR_LAYER_BASE, configuration[0]);
      apb_transfer(1'b1, ADDR_LAYER_PITCH, configuration[1]);
      apb_transfer(1'b1, ADDR_LAYER_SIZE, configuration[2]);
      apb_transfer(1'b1, ADDR_MESH_BASE, configuration[3]);
      apb_transfer(1'b1, ADDR_OUTPUT_SIZE, configuration[4]);
      apb_transfer(1'b1, ADDR_IRQ_ENABLE, 32'h7);
      apb_transfer(1'b1, ADDR_CTRL, 32'h1);
    end

    while (core_cycles < run_cycles)
      @(posedge clk_core);
    apb_transfer(1'b0, ADDR_STATUS, 'x);
    status = read_data;
    apb_transfer(1'b0, ADDR_IRQ_STATUS, 'x);
    $display("run %s core_cycles=%0d apb_cycles=%0d samples=%0d unknown=%0d reads=%0d stream_beats=%0d status=%h irq_status=%h",
             run_name, core_cycles, apb_cycles, samples, unknown_count, reads, stream_beats, status, read_data);
    $finish;
  end

endmodule
