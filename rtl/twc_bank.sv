// -----------------------------------------------------------------------------
// twc_bank.sv: one 256x64 window bank and its request select
// -----------------------------------------------------------------------------

module twc_bank (
  input  logic        clk_core,
  input  logic        read,
  input  logic [7:0]  read_address,
  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // The merge stage never reads a bank that a fill writes in the same cycle.
  logic       access;
  logic [7:0] address;

  assign access  = read || write;
  assign address = write ? write_address : read_address;

  // The macro drives X in a cycle after one without an access, so read_data is
  // only valid in the cycle after a read and is taken by the tap registers then.
  fakeram_256x64 u_ram (
    .clk     (clk_core),
    .ce_in   (access),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
