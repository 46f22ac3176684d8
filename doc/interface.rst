..
   ----------------------------------------------------------------------------
   interface.rst: ports, registers and reset behaviour of Ohrid-TWC
   ----------------------------------------------------------------------------

=====================
Ohrid-TWC Interface
=====================


1 Interfaces
============

Ohrid-TWC reads a source layer and a warp mesh from memory over a 256-bit AXI4
read master and sends pixel pairs for both eyes over a 512-bit AXI4-Stream to
the display pipe. Firmware configures it and starts each frame through an APB3
register file, and the block signals completed frames and errors on one
interrupt. The core interfaces run on clk_core and the APB interface and
interrupt on clk_apb, which is asynchronous to clk_core. NUM_SLICES (N below)
is the only parameter of the top. It ranges from 6 to 8 and is 6 by default.
The function behind the ports is given in the Ohrid-TWC Specification.


2 Top ports
===========

The ports of ohrid_twc are listed below. A port without a clock is
asynchronous.

============  ===  =======  ========  =========================================
Name          Dir  Width    Clock     Description
============  ===  =======  ========  =========================================
clk_core      in   1                  core clock, 1.125 GHz in func and
                                      100 MHz in shift
rst_core_n    in   1                  core reset, active low, also the ARESETn
                                      of the AXI4 and AXI4-Stream interfaces
clk_apb       in   1                  APB clock, 100 MHz
rst_apb_n     in   1                  APB reset, active low
apb_paddr     in   12       clk_apb   byte address
apb_psel      in   1        clk_apb   select
apb_penable   in   1        clk_apb   enable, high in the access phase
apb_pwrite    in   1        clk_apb   1 for a write
apb_pwdata    in   32       clk_apb   write data
apb_prdata    out  32       clk_apb   read data, valid in the access phase of a
                                      read
apb_pready    out  1        clk_apb   high in the access phase while out of
                                      reset, low in reset
apb_pslverr   out  1        clk_apb   always 0
irq           out  1        clk_apb   interrupt, level, active high
axi_arvalid   out  1        clk_core  read address valid
axi_arready   in   1        clk_core  read address ready
axi_arid      out  1        clk_core  0 for fill pieces, 1 for mesh reads
axi_araddr    out  32       clk_core  byte address, 32-byte aligned
axi_arlen     out  8        clk_core  beats minus one
axi_rvalid    in   1        clk_core  read data valid
axi_rready    out  1        clk_core  high whenever the core is out of reset
axi_rid       in   1        clk_core  ID of the read that the beat answers
axi_rdata     in   256      clk_core  read data
axi_rresp     in   2        clk_core  response, OKAY expected
axi_rlast     in   1        clk_core  last beat of a read
axis_tvalid   out  1        clk_core  at least one lane carries a pair
axis_tready   in   1        clk_core  the display pipe takes the beat
axis_tdata    out  512      clk_core  eight lanes of one pair each
axis_tkeep    out  64       clk_core  eight bits per lane, all ones when the
                                      lane carries a pair, else 0
axis_tuser    out  16       clk_core  first and end flags per lane
scan_en       in   1                  scan enable, 0 in func, timed in shift
scan_in       in   4N + 5   chain     chain inputs, one per chain
scan_out      out  4N + 5   chain     chain outputs, tied low before scan
                                      insertion
============  ===  =======  ========  =========================================

The chains on scan_in and scan_out are assigned in the Ohrid-TWC
Specification, section 16.


3 Data in memory
================

3.1 Source layer
----------------

Texel (x, y) of the layer is the 32-bit little-endian word at byte address
LAYER_BASE + y * LAYER_PITCH + 4x, with R in bits 7:0, G in 15:8, B in 23:16
and A in 31:24. W and H range from 1 to 4096. LAYER_BASE and LAYER_PITCH are
multiples of 64 bytes, and LAYER_PITCH must be at least 64 * ceil(W / 16),
because the block reads whole 64-byte pieces and may read up to 15 texels past
column W - 1. Addresses wrap modulo 2^32.

3.2 Mesh records
----------------

The mesh has one record for each mesh row m (0 to ceil(OUT_ROWS / 16) - 1),
strip and eye (0 for the left eye, 1 for the right), at byte address
MESH_BASE + ((m * NUM_STRIPS + strip) * 2 + eye) * 32. A record is one 256-bit
beat of eight 32-bit words, word k in bits 32k + 31 to 32k. Its fields are
listed below. All other bits are ignored.

=====  ======  ========  ======================================================
Word   Bits    Field     Format
=====  ======  ========  ======================================================
0      29:0    u0        s13.16, 30 bits
1      29:0    v0        s13.16, 30 bits
2      19:0    du/dx     s3.16, 20 bits
3      19:0    dv/dx     s3.16, 20 bits
4      19:0    du/dy     s3.16, 20 bits
5      19:0    dv/dy     s3.16, 20 bits
=====  ======  ========  ======================================================


4 AXI4 read master
==================

4.1 Reads
---------

The block issues the two kinds of read listed below. ARSIZE and ARBURST are not
ports. The interconnect takes the AXI4 defaults, full bus width (32 bytes) and
INCR.

=============  =====  ===============  ========================================
Read           ARID   ARLEN            Address
=============  =====  ===============  ========================================
fill piece     0      1 (64 bytes)     LAYER_BASE + r * LAYER_PITCH + 4P, with
                                       P a multiple of 16
mesh records   1      2 * Nact - 1     MESH_BASE + (m * NUM_STRIPS + b * N) * 64
=============  =====  ===============  ========================================

Fill pieces are 64-byte aligned and never cross a 4 KB boundary. A mesh read
covers the records of both eyes of the Nact active strips of band b in mesh row
m, in address order. When it would cross a 4 KB boundary it is issued as two
reads with ARID 1, split at the boundary, the lower part first. The order of
pieces and rows is given in the Ohrid-TWC Specification, section 13.

4.2 Ordering and responses
--------------------------

The address outputs stay stable while axi_arvalid is high and axi_arready low.
The order in which reads of the two IDs are issued is free. The fabric must
return the reads of one ID in the order they were issued, and may interleave
the beats of the two IDs in any way. axi_rready is high whenever the core is
out of reset, so the block takes every beat in the cycle it is offered, and the
fabric may answer with any latency. The fabric must mark the last beat of every
read with axi_rlast. A beat that answers no issued read is a protocol error,
and the result is undefined.

A beat with axi_rresp other than OKAY is used as returned, and it sets the
BUS_ERROR event (section 7). The frame goes on.

FRAME_DONE can be set while fill reads of the frame are still owed. Their beats
are taken and dropped, and a BUS_ERROR on them is set after FRAME_DONE.


5 AXI4-Stream
=============

The stream has eight lanes of 64 bits, and lane i carries the pairs of slice i.
Lanes N and above are never valid. The bits of one lane are listed below.

==========================  ===================================================
Bits                        Content
==========================  ===================================================
axis_tdata[64i+31:64i]      left pixel, RGBA8 (R in the low byte)
axis_tdata[64i+63:64i+32]   right pixel, RGBA8
axis_tkeep[8i+7:8i]         8'hFF when lane i carries a pair, else 0
axis_tuser[i]               first pair of a strip row (x = 0)
axis_tuser[8+i]             last pair of the slice in the band (x = 95 of the
                            last strip row)
==========================  ===================================================

axis_tvalid is high when at least one lane carries a pair. A beat does not
change while axis_tvalid is high and axis_tready low. When the beat is accepted,
every lane that carries a pair has delivered it, and a lane that had no pair in
the beat waits for the next one. The axis_tdata bits of a lane with axis_tkeep
low are undefined, and its axis_tuser bits are 0. There is no tlast, tstrb, tid
or tdest.

Each lane delivers its pairs in order, with none dropped or repeated. In band
b, lane i carries strip b * N + i, strip row by strip row from y = 0, each from
x = 0 to 95, and the bands follow in order. The position of every pair follows
from its lane and its place in the lane's sequence. Pairs of different lanes
in one beat need not share a position. A frame ends with the beat that carries
the last of the axis_tuser[8+i] pairs of the active slices of the last band.

The latency from the issue of a pair to the beat that carries it is at most
11 cycles without conflicts, with the lane FIFO empty and axis_tready high.


6 APB register map
==================

6.1 Protocol
------------

The register file is an APB3 completer with a 12-bit byte address and 32-bit
data. It inserts no wait states, and apb_pslverr is always 0. All 12 address
bits are decoded. An address not listed reads 0 and ignores writes, and so do
reserved bits. Every write writes the whole register.

6.2 Registers
-------------

The registers and their fields are listed below. The reset value is the value
after rst_apb_n.

======  ============  =====  =============  ======  ==========  ==============================
Addr    Register      Bits   Field          Access  Reset       Description
======  ============  =====  =============  ======  ==========  ==============================
0x000   ID            31:0   ID             RO      0x54574301  identifies the block
0x004   CTRL          0      START          WO      0           write 1 to start a frame
                                                                (section 6.3), reads 0
0x008   STATUS        0      BUSY           RO      0           a frame is running
0x008   STATUS        1      START_PENDING  RO      0           an accepted START is crossing
                                                                to the core
0x008   STATUS        31:16  FRAME_COUNT    RO      0           frames completed since the
                                                                last core reset, mod 2^16
0x00C   IRQ_STATUS    0      FRAME_DONE     RW1C    0           a frame has completed
0x00C   IRQ_STATUS    1      BUS_ERROR      RW1C    0           a read returned a response
                                                                other than OKAY
0x00C   IRQ_STATUS    2      CORE_RESET     RW1C    0           the core was reset
0x010   IRQ_ENABLE    2:0    IRQ_ENABLE     RW      0           enables of IRQ_STATUS bits
                                                                2:0
0x014   LAYER_BASE    31:6   LAYER_BASE     RW      0           byte address of texel (0, 0)
0x018   LAYER_PITCH   19:6   LAYER_PITCH    RW      0           bytes from one row to the
                                                                next
0x01C   LAYER_SIZE    12:0   WIDTH          RW      0           W, 1 to 4096
0x01C   LAYER_SIZE    28:16  HEIGHT         RW      0           H, 1 to 4096
0x020   MESH_BASE     31:5   MESH_BASE      RW      0           byte address of the first
                                                                mesh record
0x024   OUTPUT_SIZE   6:0    NUM_STRIPS     RW      0           strips per eye, 1 to 127
0x024   OUTPUT_SIZE   27:16  OUT_ROWS       RW      0           output rows, 1 to 4095
0x028   reserved      31:0                  RO      0           kept for the window-overflow
                                                                flag of ECO B
======  ============  =====  =============  ======  ==========  ==============================

RO fields ignore writes.
In IRQ_STATUS a write of 1 clears a bit and a write of 0 leaves it. A
configuration outside the listed ranges is not supported, and the frame it
starts may give any pixels or not complete. A core reset recovers from it.

6.3 Frame start and status
--------------------------

A write of 1 to CTRL.START is accepted when STATUS.BUSY and
STATUS.START_PENDING are 0, the register file sees the core out of reset and,
after an APB reset, STATUS again shows the core's BUSY and FRAME_COUNT
(section 9.6). Any other START is ignored and leaves every register unchanged,
so firmware reads STATUS after a START to learn whether it was taken. Until the
core's status has crossed after an APB reset, BUSY reads 0 even while a frame
runs.

An accepted START takes a snapshot of LAYER_BASE, LAYER_PITCH, LAYER_SIZE,
MESH_BASE and OUTPUT_SIZE and carries it to the core. The core keeps no
configuration between frames, so each frame uses exactly the snapshot of its
own START. A configuration write takes effect in the register at once, at any
time, and affects only the next frame.

From the accepted START until the frame is done, every read of STATUS returns
START_PENDING = 1 or BUSY = 1, or both. START_PENDING clears when the core has
taken the snapshot, and BUSY is 1 from then on. The core takes the snapshot
only once every read of the previous frame has been answered, so a START soon
after FRAME_DONE keeps START_PENDING at 1 for the fabric's remaining latency.
When the frame is done, BUSY falls, FRAME_COUNT increments and
IRQ_STATUS.FRAME_DONE is set in the same clk_apb cycle, so no read sees one of
these changes without the others.

FRAME_DONE with BUSY and FRAME_COUNT, and BUS_ERROR, reach the registers at
most 8 clk_apb cycles after the beat that causes them, and START_PENDING clears
at most 8 clk_apb cycles after the core takes the snapshot.


7 Interrupt
===========

irq is high when a bit is set in both IRQ_STATUS and IRQ_ENABLE, and low
otherwise. It follows a change of either register within one clk_apb cycle.
It is low while the APB side is in reset. The events are listed below.

===========  ===  ==============================================================
Event        Bit  Set when
===========  ===  ==============================================================
FRAME_DONE   0    the stream has carried the last pair of a frame
BUS_ERROR    1    a beat of either ID returns with axi_rresp other than OKAY,
                  also a beat owed after FRAME_DONE (section 4.2)
CORE_RESET   2    the APB side, itself out of reset, sees the core in reset
===========  ===  ==============================================================

FRAME_DONE and BUS_ERROR reach IRQ_STATUS within the time given in
section 6.3.

Bit 3 of IRQ_STATUS and IRQ_ENABLE reads 0 in the base revision and is kept for
ECO B.


8 Concurrent requests
=====================

The outcome of every case in which two requests can meet on one address or
resource is given below. Where the order is free, each outcome listed is
allowed, and a checker must accept all of them.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Both eyes need one bank at two addresses
     - The base revision reads the left eye's words first and the right eye's
       in the next cycle. Only timing changes, and the pixels are the same in
       either order.
   * - A fill beat and a pair read need one bank
     - The read goes first and the beat waits in the fill buffer. When a beat
       arrives while the buffer is full, the oldest beat is written and the
       pair stalls for one cycle. Only timing changes.
   * - A fill and a pair on one row slot
     - Cannot happen. A slot is refilled only after every slice has finished
       with the row it held.
   * - A credit returns in the cycle a pair is sent
     - Both count, and the slice's credit count is unchanged.
   * - Reads of the two IDs on the AR channel
     - The order is free.
   * - Beats of the two IDs on the R channel
     - Any interleaving is accepted.
   * - Pairs of different lanes
     - The order between lanes is free. Within a lane the order is fixed.
   * - Two events on one IRQ_STATUS bit before it is cleared
     - The bit reads as one event. Events are not counted.
   * - A write of 1 to an IRQ_STATUS bit in the cycle a new event sets it
     - The bit stays set. The event wins.
   * - Two different events in one cycle
     - Both bits are set.
   * - START while STATUS.BUSY is 1
     - Ignored.
   * - START while START_PENDING is 1, during the crossing of an earlier START
     - Ignored.
   * - START after FRAME_DONE while fill reads of the finished frame are still
       owed
     - Accepted. START_PENDING stays 1 until every read of the finished frame
       has been answered, and the core then takes the snapshot.
   * - START held across the release of rst_apb_n alone, or issued after it
       before STATUS again shows the core's BUSY and FRAME_COUNT
     - Ignored, with the core idle or a frame running. START_PENDING stays 0
       and no read is issued for it (section 9.6).
   * - START while the core is in reset, or before the register file sees it
       out of reset
     - Ignored. The register file sees the core out of reset at most
       5 clk_apb cycles after rst_core_n rises.
   * - A configuration write while a frame runs or a START is crossing
     - The register changes at once. The running frame keeps its snapshot.
   * - An APB read in the cycle the core's status or an event arrives
     - The read returns the register as it stands in its access cycle. An
       update at the end of that cycle is seen by the next read. BUSY,
       FRAME_COUNT and FRAME_DONE change in one cycle.
   * - rst_apb_n asserted while a START is crossing
     - The core either takes the whole snapshot and runs the frame, or takes
       none of it. Both are allowed. When the frame runs, STATUS shows BUSY
       again once the status crosses after the reset.
   * - rst_core_n asserted while a START is crossing
     - The frame does not start. START_PENDING clears and CORE_RESET is set.
   * - rst_core_n asserted while an event or status is crossing
     - An event in flight may be lost. CORE_RESET is set in any case, and
       STATUS reads BUSY = 0 and FRAME_COUNT = 0.
   * - Both resets released together
     - CORE_RESET reads 1 when the APB side, once out of reset, still sees the
       core in reset, and 0 otherwise. Both are allowed.


9 Resets
========

9.1 Length and release
----------------------

Each reset pin must stay low for at least 50 ns, alone or together with the
other, with clk_apb at 100 MHz. With a slower clk_apb the minimum is four
clk_apb periods plus 9.8 ns. The derivation is in the Ohrid-TWC Specification,
section 15.2. Assertion is asynchronous, and release is synchronized inside the
block.

No port accepts a transfer while the logic behind it is in reset. The valid,
ready and interrupt outputs of a domain fall in the cycle its reset is
asserted, and they are enabled again by a port enable that sets at most
12 clk_core cycles after rst_core_n rises, or at most 5 clk_apb cycles after
rst_apb_n rises.

9.2 Ports in reset
------------------

The ports of each domain while its reset is low are listed below.

================================  ============================================
Port                              While its domain is in reset
================================  ============================================
axi_arvalid, axi_rready           low from the cycle rst_core_n falls
axis_tvalid                       low from the cycle rst_core_n falls
other axi\_ and axis\_ outputs    undefined
axi_arready, axi_rvalid, tready   ignored
apb_pready                        low from the cycle rst_apb_n falls, so a
                                  transfer in its access phase waits
apb_prdata                        undefined
irq                               low from the cycle rst_apb_n falls
================================  ============================================

During a core reset alone the APB interface works, and irq follows IRQ_STATUS,
in which CORE_RESET is set. During an APB reset alone the core interfaces work.

9.3 Core reset alone
--------------------

A core reset aborts the running frame. Reads in flight are abandoned, which is
safe only because the fabric's read port is reset by the same rst_core_n. The
stream stops, and pairs not yet delivered are lost. The display pipe's input
is reset with the block. Every slice goes idle with its window empty and its
credits full, and the lane FIFOs empty.

On the APB side, START_PENDING clears, STATUS reads BUSY = 0 and
FRAME_COUNT = 0, and IRQ_STATUS.CORE_RESET is set. The configuration registers
and IRQ_ENABLE keep their values, and the next START carries them to the core
without being written again.

9.4 APB reset alone
-------------------

An APB reset returns every register to its reset value and holds apb_pready
and irq low. Events that arrive before the APB port enable sets again are
lost. The core finishes a running frame with its snapshot, and the stream goes
on. The handshakes on both sides return to idle. At most 8 clk_apb cycles after
the APB port enable sets, STATUS again shows the core's BUSY and FRAME_COUNT.

9.5 Both resets together
------------------------

Both resets together, from any state, leave every register at its reset value
and the core idle. CORE_RESET may read 1 after the release (section 8).

9.6 First cycle after reset
---------------------------

An APB transfer whose access phase is pending when the APB port enable sets
completes in that cycle, with pready high. A read returns the reset value, and
a write takes effect. After an APB reset alone, a START is ignored until STATUS
again shows the core's BUSY and FRAME_COUNT, at most 8 clk_apb cycles after the
APB port enable sets.

After a core reset, a START is accepted once the register file sees the core
out of reset, at most 5 clk_apb cycles after rst_core_n rises, and a START
before that is ignored. The core issues no read before a START, and it takes an
R beat in the first cycle in which axi_rready is high. axis_tready is observed
from the first cycle in which the core port enable is set, and axis_tvalid
rises only with the first pair of a new frame.


10 Slice ports
==============

10.1 Port list
--------------

The ports of twc_slice are listed below. Every port is on clk_core, and every
input and output is registered inside the slice close to its pin.

=================  ===  =====  ==================================================
Name               Dir  Width  Description
=================  ===  =====  ==================================================
clk_core           in   1      core clock
rst_n              in   1      reset, synchronous, active low, from the top's core
                               reset tree
cfg_layer_width    in   13     W, stable during a frame
cfg_layer_height   in   13     H, stable during a frame
coord_valid        in   1      coordinate beat valid
coord_ready        out  1      the slice takes the beat, low in reset
coord_data         in   16     coordinate beat
coord_last         in   1      last beat of a packet (beat 14)
fill_valid         in   1      fill beat valid
fill_select        in   1      the beat is for this slice
fill_first         in   1      first beat of the row for this slice
fill_last          in   1      last beat of the row for this slice
fill_row           in   12     source row
fill_epoch         in   1      band epoch of the row
fill_column        in   9      beat column, texel column divided by 8
fill_base          in   12     window base of the row, even
fill_band_end      in   1      band end marker: with fill_valid and fill_select, no data
fill_data          in   256    eight texels, column 8j in bits 31:0
window_low_row     out  12     Rlo of the current strip row
window_epoch       out  1      epoch of the current strip row
window_busy        out  1      the slice is working on a band
pair_valid         out  1      pair valid
pair_data          out  64     left pixel in bits 31:0, right pixel in bits 63:32
pair_first         out  1      pixel x = 0 of a strip row
pair_end           out  1      pixel x = 95 of the strip row marked strip_end
pair_credit        in   1      one credit returned per cycle high
scan_en            in   1      scan enable
scan_in            in   4      chain inputs
scan_out           out  4      chain outputs, tied low before scan insertion
=================  ===  =====  ==================================================

A beat moves on the coordinate port in a cycle in which coord_valid and
coord_ready are both high. The fill port has no ready signal, because the fetch
gate ensures that the slice can always take the beat (Ohrid-TWC Specification,
section 12.1). A beat with fill_select low is ignored. window_low_row,
window_epoch and window_busy change together, as one registered bundle. A
slice sends a pair only with a credit and starts with 8 credits after reset.

While rst_n is low, from the first clock edge, coord_ready, pair_valid and
window_busy are low and fill beats are ignored. After reset the slice holds
8 credits and an empty window.

10.2 Coordinate packet
----------------------

The mesh setup sends one packet per strip row, 15 beats of 16 bits, with
coord_last on beat 14. Beat k carries bits 16k + 15 to 16k of the 240-bit
packet, whose fields are listed below. The slice holds one complete packet
ahead of the strip row in progress.

=======  ==================  ====================================================
Bits     Field               Format
=======  ==================  ====================================================
29:0     left start_u        s13.16
59:30    left start_v        s13.16
79:60    left du/dx          s3.16
99:80    left dv/dx          s3.16
129:100  right start_u       s13.16
159:130  right start_v       s13.16
179:160  right du/dx         s3.16
199:180  right dv/dx         s3.16
211:200  Rlo                 unsigned, 12 bits
223:212  Rhi                 unsigned, 12 bits
224      epoch               band epoch
225      strip_end           last strip row of this slice in the band
239:226  zero
=======  ==================  ====================================================
