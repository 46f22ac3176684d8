// -----------------------------------------------------------------------------
// twc_axi_fabric.sv: AXI4 read slave model of the fabric
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module twc_axi_fabric
  import twc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         arvalid,
  output logic         arready,
  input  logic         arid,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,

  output logic         rvalid,
  input  logic         rready,
  output logic         rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,

  output longint       beat_count,
  output logic         burst_id,
  output int           burst_beat,
  output int           burst_length
);

  typedef struct {
    logic        id;
    logic [31:0] address;
    int          length;
    longint      ready_cycle;
    longint      order;
  } burst_t;

  burst_t  pending [2][$];
  burst_t  current [2];
  bit      current_busy [2] = '{0, 0};
  int      current_beat [2] = '{0, 0};
  int      stall_remaining = 0;
  longint  order_count     = 0;
  longint  cycle           = 0;
  bit      seen_reset      = 0;

  bit          held_valid = 0;
  logic        held_id;
  logic [31:0] held_address;
  logic [7:0]  held_length;

  initial begin
    arready = 1'b0;
    rvalid  = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Read data from the mesh table or the procedural texture
  // ---------------------------------------------------------------------------

  function automatic logic [255:0] beat_data(logic [31:0] address);
    logic [255:0] data;
    logic [31:0]  word_address;
    logic [31:0]  offset;
    for (int k = 0; k < 8; k++) begin
      word_address = address + 32'(4 * k);
      offset = word_address - active_config.mesh_base;
      if (word_address >= active_config.mesh_base && (offset >> 5) < 32'(mesh_table.size()))
        data[32*k +: 32] = mesh_table[offset >> 5][32*(offset[4:2]) +: 32];
      else
        data[32*k +: 32] = texel_hash(word_address);
    end
    return data;
  endfunction

  // ---------------------------------------------------------------------------
  // Checks of one accepted read address
  // ---------------------------------------------------------------------------

  function automatic void check_address(logic id, logic [31:0] address, logic [7:0] length);
    expected_read_t expected;
    logic [31:0]    layer_end;
    if (address[4:0] != 0)
      fail($sformatf("AXI read address %08h is not aligned to the bus width", address));
    if ((address & 32'hFFF) + 32 * (32'(length) + 1) > 32'h1000)
      fail($sformatf("AXI read at %08h with ARLEN %0d crosses 4 KB", address, length));
    if (id == 1'b0) begin
      layer_end = active_config.layer_base + 32'(active_config.layer_height) * active_config.layer_pitch;
      if (address < active_config.layer_base || address >= layer_end)
        fail($sformatf("texel read at %08h outside the layer %08h..%08h", address,
                       active_config.layer_base, layer_end));
      if (expected_texel_reads.size() == 0) begin
        fail($sformatf("unexpected texel read at %08h (ARLEN %0d)", address, length));
      end else begin
        expected = expected_texel_reads.pop_front();
        if (expected.address != address || expected.length != length)
          fail($sformatf("texel read %08h ARLEN %0d, expected %08h ARLEN %0d", address, length,
                         expected.address, expected.length));
      end
    end else begin
      if (expected_mesh_reads.size() == 0) begin
        fail($sformatf("unexpected mesh read at %08h (ARLEN %0d)", address, length));
      end else begin
        expected = expected_mesh_reads.pop_front();
        if (expected.address != address || expected.length != length)
          fail($sformatf("mesh read %08h ARLEN %0d, expected %08h ARLEN %0d", address, length,
                         expected.address, expected.length));
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Next beat to answer: in order per ID, interleaved across IDs when allowed
  // ---------------------------------------------------------------------------

  function automatic int choose_id();
    for (int id = 0; id < 2; id++)
      if (!current_busy[id] && pending[id].size() > 0 && pending[id][0].ready_cycle <= cycle) begin
        current[id]      = pending[id].pop_front();
        current_busy[id] = 1;
        current_beat[id] = 0;
      end
    if (current_busy[0] && current_busy[1]) begin
      if (fabric_reorder)
        return random_percent(50) ? 1 : 0;
      return (current[0].order < current[1].order) ? 0 : 1;
    end
    if (current_busy[0])
      return 0;
    if (current_busy[1])
      return 1;
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Channel model, reset with the block's core reset (ARESETn)
  // ---------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    burst_t accepted;
    int     chosen;

    if (!rst_n) begin
      seen_reset      <= 1;
      arready         <= 1'b1;
      rvalid          <= 1'b0;
      rid             <= 1'b0;
      rdata           <= '0;
      rresp           <= 2'b00;
      rlast           <= 1'b0;
      pending[0].delete();
      pending[1].delete();
      fabric_beats_owed = 0;
      current_busy    = '{0, 0};
      current_beat    = '{0, 0};
      stall_remaining = 0;
      beat_count      <= 0;
      burst_beat      <= 0;
      burst_length    <= 0;
      burst_id        <= 1'b0;
      held_valid      <= 0;
    end else if (seen_reset) begin
      cycle = cycle + 1;

      // Address channel
      if (held_valid && (!arvalid || arid != held_id || araddr != held_address || arlen != held_length))
        fail("AXI AR changed or was withdrawn before it was accepted");
      if (arvalid && arready) begin
        check_address(arid, araddr, arlen);
        accepted.id          = arid;
        accepted.address     = araddr;
        accepted.length      = int'(arlen) + 1;
        accepted.ready_cycle = cycle + longint'(random_range(fabric_latency_min, fabric_latency_max));
        accepted.order       = order_count;
        order_count          = order_count + 1;
        pending[arid].push_back(accepted);
        fabric_reads_accepted++;
        fabric_beats_owed = fabric_beats_owed + longint'(accepted.length);
        last_progress_cycle = core_cycle;
      end
      held_valid   <= arvalid && !arready;
      held_id      <= arid;
      held_address <= araddr;
      held_length  <= arlen;
      arready      <= random_percent(fabric_arready_percent);

      // Data channel
      if (rvalid && rready) begin
        fabric_beats_owed = fabric_beats_owed - 1;
        beat_count   <= beat_count + 1;
        burst_id     <= rid;
        burst_beat   <= current_beat[rid];
        burst_length <= current[rid].length;
        last_progress_cycle = core_cycle;
        if (current_beat[rid] + 1 == current[rid].length) begin
          current_busy[rid] = 0;
          current_beat[rid] = 0;
        end else begin
          current_beat[rid] = current_beat[rid] + 1;
        end
      end

      if (!(rvalid && !rready)) begin
        rvalid <= 1'b0;
        chosen = choose_id();
        if (stall_remaining > 0) begin
          stall_remaining = stall_remaining - 1;
        end else if (chosen >= 0 && random_permille(fabric_stall_permille)) begin
          stall_remaining = random_range(fabric_stall_min, fabric_stall_max);
          fabric_long_stalls++;
        end else if (chosen >= 0 && !random_percent(fabric_gap_percent)) begin
          rvalid <= 1'b1;
          rid    <= chosen[0];
          rdata  <= beat_data(current[chosen].address + 32'(32 * current_beat[chosen]));
          rlast  <= (current_beat[chosen] + 1 == current[chosen].length);
          rresp  <= (beat_count + ((rvalid && rready) ? 1 : 0) == fabric_error_beat) ? 2'b10 : 2'b00;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ports of the block in reset
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n && seen_reset) begin
      if (arvalid !== 1'b0)
        fail("axi_arvalid is not low during core reset");
      if (rready !== 1'b0)
        fail("axi_rready is not low during core reset");
    end
  end

endmodule
