// -----------------------------------------------------------------------------
// twc_register_file.sv: APB3 registers, interrupt and start request
// -----------------------------------------------------------------------------

module twc_register_file (
  input  logic         clk_apb,
  input  logic         rst_n,
  input  logic         port_enable,

  // APB3 slave
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  // Core state seen in this domain
  input  logic         core_active,

  // Configuration crossing, source side
  output logic         config_load,
  output logic [111:0] config_data,
  input  logic         config_ready,
  input  logic         config_request,

  // Status crossing, destination side
  input  logic         status_valid,
  input  logic [19:0]  status_data
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CTRL          = 12'h004;
  localparam logic [11:0] ADDR_STATUS        = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS    = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE    = 12'h010;
  localparam logic [11:0] ADDR_LAYER_BASE    = 12'h014;
  localparam logic [11:0] ADDR_LAYER_PITCH   = 12'h018;
  localparam logic [11:0] ADDR_LAYER_SIZE    = 12'h01C;
  localparam logic [11:0] ADDR_MESH_BASE     = 12'h020;
  localparam logic [11:0] ADDR_OUTPUT_SIZE   = 12'h024;
  localparam logic [11:0] ADDR_WINDOW_STATUS = 12'h028;

  localparam logic [31:0] ID_VALUE           = 32'h5457_4301;

  localparam int          IRQ_BITS           = 3;

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------

  logic        write_access;
  logic        read_continue;
  logic        read_access;
  logic [11:0] read_address;

  assign write_access  = apb_psel && apb_penable && apb_pwrite && port_enable;
  assign read_continue = apb_psel && !apb_pwrite && !(apb_penable && port_enable);

  // APB holds the address from the setup phase to the end of the access
  // phase, so the access phase reads the registers through a registered
  // select and no APB input reaches prdata. A read that waits for pready
  // after a reset keeps its select.
  always_ff @(posedge clk_apb) begin
    if (!rst_n) begin
      read_access  <= 1'b0;
      read_address <= '0;
    end else begin
      read_access  <= read_continue;
      read_address <= apb_paddr;
    end
  end

  assign apb_pready  = port_enable;
  assign apb_pslverr = 1'b0;

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  logic [31:6] layer_base;
  logic [19:6] layer_pitch;
  logic [12:0] layer_width;
  logic [12:0] layer_height;
  logic [31:5] mesh_base;
  logic [6:0]  num_strips;
  logic [11:0] out_rows;
  logic [IRQ_BITS-1:0] irq_enable;

  always_ff @(posedge clk_apb) begin
    if (!rst_n) begin
      layer_base   <= '0;
      layer_pitch  <= '0;
      layer_width  <= '0;
      layer_height <= '0;
      mesh_base    <= '0;
      num_strips   <= '0;
      out_rows     <= '0;
      irq_enable   <= '0;
    end else if (write_access) begin
      case (apb_paddr)
        ADDR_IRQ_ENABLE: begin
          irq_enable <= apb_pwdata[IRQ_BITS-1:0];
        end
        ADDR_LAYER_BASE: begin
          layer_base <= apb_pwdata[31:6];
        end
        ADDR_LAYER_PITCH: begin
          layer_pitch <= apb_pwdata[19:6];
        end
        ADDR_LAYER_SIZE: begin
          layer_width  <= apb_pwdata[12:0];
          layer_height <= apb_pwdata[28:16];
        end
        ADDR_MESH_BASE: begin
          mesh_base <= apb_pwdata[31:5];
        end
        ADDR_OUTPUT_SIZE: begin
          num_strips <= apb_pwdata[6:0];
          out_rows   <= apb_pwdata[27:16];
        end
        default: begin
        end
      endcase
    end
  end

  // Snapshot handed to the core by the start handshake
  assign config_data = {mesh_base, layer_base, layer_pitch, out_rows, num_strips, layer_height, layer_width};

  // ---------------------------------------------------------------------------
  // Status from the core
  // ---------------------------------------------------------------------------

  logic        status_fresh;
  logic        status_busy;
  logic [15:0] status_frame_count;
  logic        status_started;
  logic [1:0]  status_events;

  assign status_busy        = status_data[0];
  assign status_frame_count = status_data[16:1];
  assign status_started     = status_data[17];
  assign status_events      = status_data[19:18];

  // Status reads zero from a core reset until the core reports again
  always_ff @(posedge clk_apb) begin
    if (!rst_n || !core_active) begin
      status_fresh <= 1'b0;
    end else if (status_valid) begin
      status_fresh <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Start request
  // ---------------------------------------------------------------------------

  logic start_write;
  logic start_pending;
  logic busy_view;

  assign busy_view   = status_fresh && status_busy;
  assign start_write = write_access && (apb_paddr == ADDR_CTRL) && apb_pwdata[0];
  assign config_load = start_write && core_active && status_fresh && !busy_view && !start_pending && config_ready;

  // Pending until a status word shows that the core has taken this start
  always_ff @(posedge clk_apb) begin
    if (!rst_n || !core_active) begin
      start_pending <= 1'b0;
    end else if (config_load) begin
      start_pending <= 1'b1;
    end else if (status_valid && (status_started == config_request)) begin
      start_pending <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Interrupt
  // ---------------------------------------------------------------------------

  logic [IRQ_BITS-1:0] irq_status;
  logic [IRQ_BITS-1:0] irq_events;
  logic [IRQ_BITS-1:0] irq_clear;
  logic                irq_line;

  // An event in the cycle of a clear keeps the bit set
  assign irq_events = {!core_active, status_valid ? status_events : 2'b00};
  assign irq_clear  = (write_access && (apb_paddr == ADDR_IRQ_STATUS)) ? apb_pwdata[IRQ_BITS-1:0] : '0;

  always_ff @(posedge clk_apb) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_line   <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq_line   <= |(irq_status & irq_enable);
    end
  end

  assign irq = irq_line && port_enable;

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [15:0] frame_count_view;
  logic [31:0] status_word;
  logic [31:0] window_status;
  logic [31:0] read_value;

  assign frame_count_view = status_fresh ? status_frame_count : 16'h0000;
  assign status_word      = {frame_count_view, 14'h0000, start_pending, busy_view};
  assign window_status    = 32'h0000_0000;

  always_comb begin
    case (read_address)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_STATUS:        read_value = status_word;
      ADDR_IRQ_STATUS:    read_value = {29'h0, irq_status};
      ADDR_IRQ_ENABLE:    read_value = {29'h0, irq_enable};
      ADDR_LAYER_BASE:    read_value = {layer_base, 6'h00};
      ADDR_LAYER_PITCH:   read_value = {12'h000, layer_pitch, 6'h00};
      ADDR_LAYER_SIZE:    read_value = {3'h0, layer_height, 3'h0, layer_width};
      ADDR_MESH_BASE:     read_value = {mesh_base, 5'h00};
      ADDR_OUTPUT_SIZE:   read_value = {4'h0, out_rows, 9'h000, num_strips};
      ADDR_WINDOW_STATUS: read_value = window_status;
      default:            read_value = 32'h0000_0000;
    endcase
  end

  assign apb_prdata = read_access ? read_value : 32'h0000_0000;

endmodule
