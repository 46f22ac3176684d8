// -----------------------------------------------------------------------------
// twc_lane_fifo.sv: pair FIFO with a head register and bypass
// -----------------------------------------------------------------------------

module twc_lane_fifo #(
  parameter int WIDTH = 66,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             empty
);

  // The head register is one of the DEPTH places, the rest are storage entries
  localparam int ENTRIES      = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS   = $clog2(ENTRIES + 1);

  logic [WIDTH-1:0]        storage [ENTRIES];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    storage_empty;
  logic                    head_open;
  logic                    head_from_storage;
  logic                    head_from_input;
  logic                    head_load;
  logic                    storage_write;
  logic                    head_clk;

  // Control
  assign storage_empty     = (count == '0);
  assign head_open         = !head_valid || pop;
  assign head_from_storage = head_open && !storage_empty;
  assign head_from_input   = head_open && storage_empty && push;
  assign head_load         = head_from_storage || head_from_input;
  assign storage_write     = push && !head_from_input;
  assign empty             = !head_valid && storage_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (head_open) begin
        head_valid <= head_load;
      end
      if (storage_write) begin
        write_pointer <= (write_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (head_from_storage) begin
        read_pointer <= (read_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(storage_write) - COUNT_BITS'(head_from_storage);
    end
  end

  // Head register
  twc_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= storage_empty ? push_data : storage[read_pointer];
  end

  // Storage entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    twc_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (storage_write && (write_pointer == POINTER_BITS'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign storage[e] = entry;
  end

endmodule
