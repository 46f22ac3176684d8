..
   ----------------------------------------------------------------------------
   integration.rst: notes for placing Ohrid-TWC in the chip
   ----------------------------------------------------------------------------

================================
Ohrid-TWC Integration Notes
================================


1 Block
=======

Ohrid-TWC is delivered as one hard block, ohrid_twc, with NUM_SLICES hardened
twc_slice partitions inside. The chip holds one instance. It sits beside the
display clock generator with its southwest corner, under the fabric with its
north edge, and against the display pipe with its east edge. The die is 636.9
by 323.7 um with six slices. Ports, registers and reset behaviour are given in
the Ohrid-TWC Interface.


2 Clocks and resets
===================

The clocks and resets are connected as listed below.

===========  ===================================================================
Pin          Connection
===========  ===================================================================
clk_core     1.125 GHz from the display clock generator in the func mode, and
             the 100 MHz test clock in the shift mode
clk_apb      100 MHz APB clock, asynchronous to clk_core, also in the shift mode
rst_core_n   the reset shared with the fabric's read port and the display pipe's
             stream input, which use it as ARESETn
rst_apb_n    the reset of the APB segment that serves the block
===========  ===================================================================

Both resets may be asserted asynchronously and are released through
synchronizers inside the block. Each must stay low for at least 50 ns, or four
clk_apb periods plus 9.8 ns when clk_apb runs slower than 100 MHz.

rst_core_n must also reset the fabric's read port that serves the block and the
display pipe's stream input. An accepted AXI read cannot be cancelled. If the
block were reset alone, the fabric would return the rest of a half-answered
read after the release, and the block would take those beats as a new row. The
display pipe, for its part, would keep pairs of an aborted frame. The same
reset, asserted and released together, clears both ends of each interface.
rst_apb_n may be shared with any APB peripherals. Both resets must be held high
during scan shift and capture.


3 Clock arrival at the neighbours
=================================

The registers of the fabric and of the display pipe that face the block's
AXI4 and AXI4-Stream ports must be clocked at the block's mean register clock
arrival, measured from the clk_core pin, at every corner. The block's port
delays (400 ps for AXI4, 320 ps for the stream, minimum 0) are referenced to
that arrival, and they hold in silicon only if the neighbours meet it.

The measured arrival of the routed top is listed for each corner in the
Ohrid-TWC Specification, section 19, and the closure note and the timing model
of each revision give it for that revision. Any difference between a
neighbour's clock arrival and that value must be taken from the external
budgets of 400 ps and 320 ps, for setup and for hold. The timing model of the
block includes the clock insertion, so chip timing with the neighbours' real
clock trees checks the requirement.


4 AXI4 read port
================

The read master has a 1-bit ID, a 32-bit address and 256-bit data. ARSIZE,
ARBURST and the other AR signals that AXI4 defines (ARLOCK, ARCACHE, ARPROT,
ARQOS, ARREGION) are not ports. The interconnect must drive ARSIZE as 32 bytes
and ARBURST as INCR, and it sets the others as the chip's memory map needs. The
fabric must return the reads of one ID in order. The block reads with rready
always high, so it never backpressures the R channel.

The fetch engine keeps at most 32 pieces outstanding, which covers up to
64 clk_core cycles of read latency. The throughput target assumes that the
fabric answers within that. The rate at longer latencies is given in the
Ohrid-TWC Specification, section 13.1.

At scale 1.25 and the target of 0.6 pairs per cycle per slice, the block reads
about 0.84 beats per cycle, or 30 GB/s, and up to one beat per cycle when it
runs faster. The fabric must sustain this to reach the throughput target.


5 Stream and interrupt
======================

The stream carries eight lanes, of which lanes NUM_SLICES and above are never
valid, and has no tlast. The position of each pair follows from its lane and
order, with the flags on axis_tuser. The latency from pair issue to the stream
is at most 11 cycles, and the display pipe sizes its skid buffer on it.

irq is a level interrupt, active high, driven from a clk_apb register. It must
be synchronized if the interrupt controller runs on another clock.


6 Scan
======

The block has 4N + 5 scan chains, 29 with six slices, on scan_in and scan_out,
with scan_en common to all. Chains 4s to 4s + 3 belong to slice s, chains 4N to
4N + 3 to the top's core logic on clk_core, and chain 4N + 4 to the register
file on clk_apb. Shift runs at 100 MHz on both clocks, with 3 ns of input and
output delay on the scan ports. Clock gates pass the clock while scan_en is
high. Chain lengths are reported with each revision.


7 Power
=======

The block uses M1 to M7 for signals and carries its power on an M8 and M9 mesh.
The chip must route no signals over the block on M8 and M9. The block's power
analysis assumes one VDD and one VSS bump every 50 um in each direction over the
block. Chip integration must confirm this pitch, because the top's share of the
static drop, 2.5% of the 3% per rail, depends on it. Each SRAM is counted at
3 mW, 144 mW for the 48 SRAMs of six slices.


8 Effect of NUM_SLICES
======================

NUM_SLICES ranges from 6 to 8 and is 6 by default. The following table lists
what it changes at the chip boundary.

=========================  ====================================================
Item                       Effect of N slices
=========================  ====================================================
die width                  about 92 um per slice and 10 um per channel between
                           slices, plus 35 um of west column and east band
                           (636.9 um at N = 6)
scan_in, scan_out          4N + 5 bits
stream lanes               lanes N and above never valid, axis_tkeep 0
mesh read                  2N beats for a full band
R-channel load             grows with N, about 17.75 beats per slice per source
                           row
throughput                 N times the pairs of one slice, while the R
                           channel keeps up (Ohrid-TWC Specification,
                           section 13.2)
power                      8 SRAMs, 24 mW of them, per slice
=========================  ====================================================


9 Delivered views
=================

Each revision, the base and the ECO revision, is delivered with the views
listed below.

===========================  ==================================================
View                         Content
===========================  ==================================================
GDS                          layout of ohrid_twc with the slices in place
LEF                          abstract of ohrid_twc, and of twc_slice
Liberty                      timing model of ohrid_twc and of twc_slice for each
                             corner, with clock insertion
netlist                      gate-level Verilog of both levels, with scan
SPEF                         parasitics of both levels
SDC                          constraints of each mode, func and shift
pin order                    pin positions of both levels
closure note                 results against the targets, the measured mean
                             clock arrival per corner, and open items
===========================  ==================================================
