..
   ----------------------------------------------------------------------------
   specification.rst: function, floorplan and clocking of Ohrid-TWC
   ----------------------------------------------------------------------------

=========================
Ohrid-TWC Specification
=========================


1 Design
========

Ohrid-TWC is the stereo timewarp compositor of a headset display SoC, and the
chip holds one instance of it. It reprojects a source layer into the left and
right display images in lockstep. For every output position it produces one
pixel pair, the RGBA8 pixels of both eyes, each filtered bilinearly from one
window of source texels that the two eyes share. Each source row is therefore
fetched once and serves both views. Firmware starts one frame per layer.

The output image of each eye is cut into strips 96 columns wide. NUM_SLICES
identical slices, planned at six, each render one strip at a time. A shared top
reads the warp mesh and the source rows over a 256-bit AXI4 read master, sends
each slice its coordinates and rows, and merges the pairs of all slices onto a
512-bit AXI4-Stream to the display pipe. A slice retires one pair per cycle
when nothing conflicts.

The core runs on clk_core at 1.125 GHz (period 888 ps) at the SS corner
(0.63 V, 100 C). The APB3 register file runs on clk_apb at 100 MHz,
asynchronous to clk_core. In the scan shift mode both clocks run at 100 MHz.

The targets of the block are listed in the following table. Cell counts are
estimates until the first synthesis.

=========================  ====================================================
Item                       Target
=========================  ====================================================
Core clock                 1.125 GHz at SS, uncertainty 27 ps setup, 8 ps hold
Modes                      func, and shift (scan shift at 100 MHz)
Timing                     setup and hold clean in both modes at SS, hold also
                           at FF, with 5% OCV
Throughput                 at least 0.6 pairs per cycle per slice, fills and
                           conflicts included (4.05 G pairs/s with six slices)
Latency                    at most 11 cycles from stepper issue to stream
Size                       about 166,000 placed cells and 48 SRAMs with six
                           slices (estimate)
Slice utilization          47%
Channels between slices    at most 12 um
SLVT cells                 at most 28%
Clock insertion            at most 595 ps across the hierarchy
Clock skew                 at most 100 ps across the hierarchy
Static IR drop             at most 3% per rail
=========================  ====================================================


2 Units
=======

The block has two levels. The top, ohrid_twc, holds four units and NUM_SLICES
instances of the slice, twc_slice (u_slice_0 to u_slice_5), which is hardened
once and placed NUM_SLICES times. The slice takes no parameters. NUM_SLICES
ranges from 6 to 8 and is 6 by default, and the floorplan follows it.

The units of the top are listed below.

=======================  =========  ===========================================
Unit                     Clock      Function
=======================  =========  ===========================================
twc_register_file        clk_apb    APB3 registers, interrupt, and the crossings
                                    to and from the core
twc_mesh_setup           clk_core   reads the mesh records, interpolates them per
                                    output row, computes the row records and sends
                                    each slice one coordinate packet per strip row
twc_fetch_engine         clk_core   reads each slice's window of every needed
                                    source row in 64-byte pieces and broadcasts the
                                    returning beats on the fill bus
twc_output_collector     clk_core   holds a FIFO of eight pairs per lane, returns
                                    credits and drives the stream output register
=======================  =========  ===========================================

The units of the slice are listed below.

=============================  ================================================
Unit                           Function
=============================  ================================================
twc_coordinate_stepper (two)   steps (u, v) of one eye along the strip row
twc_footprint_merge            maps both quads into the window, drops words held
                               from the previous quad, merges equal words, and
                               stalls both steppers on inter-eye bank conflicts,
                               fill collisions and rows not yet valid
twc_bank (eight)               one fakeram_256x64 and a register holding its
                               last read word
twc_read_crossbar              routes eight bank words and the held words of each
                               eye to eight filter taps
twc_bilinear_filter (two)      one filter per eye
twc_pair_buffer                holds finished pairs and sends them to the top
                               against credits
=============================  ================================================

A slice is estimated at 25,000 cells and the top at 16,000. The lane FIFOs add
about 3,200 flip-flops to the top (six lanes of eight 66-bit entries). SRAMs,
clock gates (twc_clock_gate) and synchronizers (twc_synchronizer) are used only
through their wrappers.


3 Frame, bands and strips
=========================

A frame reprojects one source layer of W by H RGBA8 texels (W and H from 1 to
4096) into an output image per eye of NUM_STRIPS strips of 96 columns (1 to
127 strips) and OUT_ROWS rows (1 to 4095). The memory layout of the layer and
of the mesh is given in the Ohrid-TWC Interface, section 3.

The strips are processed in bands of N = NUM_SLICES strips, and a frame has
ceil(NUM_STRIPS / N) bands. In band b, slice s renders strip b*N + s. A slice
whose strip index is NUM_STRIPS or more is inactive in that band. Within a band
every active slice renders the output rows y = 0 to OUT_ROWS-1 of its strip.
One output row of one strip is a strip row of 96 pairs, x = 0 to 95, left to
right. The active slices of a band work on nearly the same source rows at the
same time, because they share one fill bus.


4 Mesh and stepping
===================

4.1 Number formats
------------------

Coordinates are signed two's complement numbers in the formats listed below.

=========================================  ========  ====  =======================
Quantity                                   Format    Bits  Range
=========================================  ========  ====  =======================
u0, v0, row starts, stepper accumulators   s13.16    30    -8192 to 8192 - 2^-16
du/dx, dv/dx, du/dy, dv/dy                 s3.16     20    -8 to 8 - 2^-16
sample coordinate u, v                     14.8      22    -8192 to 8192 - 2^-8
integer texel index xi, yi                 signed    14    -8192 to 8191
fractions fx, fy                           unsigned  8     0 to 255/256
=========================================  ========  ====  =======================

Every addition wraps modulo 2^30 in two's complement, without saturation. A
mesh whose coordinates wrap gives a defined but useless image. Increments and
accumulators keep 16 fraction bits so that stepping adds no rounding error. A
14.8 increment at scale 1.1 would be 282/256 and leave the last pixel of a
strip 0.148 texel off, and neighbouring strips would not meet at their seam.

4.2 Mesh interpolation
----------------------

The mesh holds one record per mesh row m, strip and eye, with a mesh row every
16 output rows. For output row y, m = y >> 4 and j = y & 15, and each eye's
row start is computed from record (m, strip, eye) as follows.

.. code-block:: text

   start_u(y) = u0 + j * sext(du/dy)    mod 2^30
   start_v(y) = v0 + j * sext(dv/dy)    mod 2^30

The increments du/dx and dv/dx of the record apply to all 16 output rows. At
the first output row of each mesh row the mesh setup reads the 2*Nact records
of the band (Nact active slices) in one read with ARID 1, strips b*N to
b*N + Nact - 1 and both eyes, in address order. A read that would cross a
4 KB boundary is split there into two reads (Ohrid-TWC Interface, section 4).

4.3 Stepping along a strip row
------------------------------

Each stepper starts at acc(0) = start and adds the x increment once per pixel.

.. code-block:: text

   acc_u(x + 1) = acc_u(x) + sext(du/dx)    mod 2^30
   acc_v(x + 1) = acc_v(x) + sext(dv/dx)    mod 2^30

The sample coordinate of pixel x is the 14.8 value acc[29:8]. The last pixel
gives end_u = acc_u(95) = start_u + 95 * sext(du/dx), and end_v likewise. The
mesh setup computes the starts and ends of both eyes for the row records and
sends the starts and x increments to the slice in the coordinate packet
(Ohrid-TWC Interface, section 10).


5 Row records
=============

For each output row of a band the mesh setup computes one row record, which the
fetch engine and every slice use. In this section fl(a) = a >>> 16 is the
signed 14-bit integer part of a 30-bit value, clampW(x) = min(max(x, 0), W-1),
and clampH is the same with H. Compares are signed. For active slice s and eye
e, lo_u = min(start_u, end_u) and hi_u = max(start_u, end_u), and lo_v and hi_v
are formed the same way.

5.1 Columns and window base
---------------------------

The columns that slice s needs in the strip row, and the window placed over
them, are computed as follows.

.. code-block:: text

   C0_s       = min over e of clampW(fl(lo_u))
   C1_s       = max over e of clampW(fl(hi_u) + 1)
   Cl         = C0_s & ~1
   w          = C1_s - Cl + 1
   overflow_s = (w > 128)
   B_s        = overflow_s ? Cl : max(0, Cl - (((128 - w) >> 1) & ~1))

C0_s to C1_s include the second tap of the right-most quad. The window of the
row is the 128 texel columns B_s to B_s + 127. B_s is even because a bank word
holds two texels, and w is measured from that even base. When the footprint
fits, the window is placed near its centre.

5.2 Rows
--------

The rows are common to all slices of the band and are computed as follows.

.. code-block:: text

   Rmin   = min over active s and e of clampH(fl(lo_v))
   Rmax   = max over active s and e of clampH(fl(hi_v) + 1)
   Rlo(0) = Rmin
   Rlo(y) = max(Rlo(y - 1), Rmin)                  for y > 0
   Rhi(y) = max(Rlo(y), min(Rlo(y) + 31, Rmax))

Rlo never decreases within a band, and Rhi - Rlo is at most 31, so a strip row
never needs more than the 32 rows that the window holds.

5.3 Record contents
-------------------

Besides Rlo, Rhi and each slice's B_s and overflow_s, a record carries the band
epoch E, the flags first_row (y = 0) and last_row (y = OUT_ROWS-1), and the mask
of active slices. E is one bit that toggles at the start of every band,
including the first after reset, so the first band after a reset has E = 1. The
overflow_s bits of every fetched row record are ORed into a per-row overflow
indication. The base revision uses overflow_s only to choose B_s, and ECO B
adds a sticky flag driven by the indication (section 21).


6 Window storage
================

6.1 Row slots
-------------

Each slice holds a window of 32 row slots of 128 texel columns, 16 KB in eight
banks of 256 words of 64 bits. Source row r lives in slot k = r mod 32. Each
slot keeps its row number (12 bits), its base (12 bits, even), its epoch
(1 bit) and a valid bit. The base is kept per slot because the footprint
drifts from row to row.

6.2 Bank mapping
----------------

Texel column x of a row in slot k lies in word column c = (x >> 1) mod 64. It
takes the low half of the word (bits 31:0) when x is even and the high half
when x is odd. The word is placed as follows.

.. code-block:: text

   bank    = {k[0], c[1:0]}
   address = {k[4:1], c[5:2]}

Because the base is even, the 128 columns of a window fill 64 word columns,
and every word of the window has its own location.

6.3 One quad reads at most one word per bank
--------------------------------------------

One eye's quad reads two columns of row y0 and two columns of row y1. The
clamps of section 7 keep the two columns of each row equal or adjacent, and
keep y1 equal to y0 or y0 + 1.

Within one row, equal or adjacent columns lie in word columns c and c or c + 1
(mod 64). Consecutive word columns differ in c[1:0], also across the column
wrap from 63 (c[1:0] = 3) to 0 (c[1:0] = 0), so they lie in different banks. An
equal word column is the same word and is read once.

When y1 = y0 + 1, the slots y0 mod 32 and y1 mod 32 differ in k[0], also across
the slot wrap from 31 to 0, so the two rows use disjoint halves of the banks.
When y1 = y0, both rows are one slot with one base, and the second row's words
equal the first row's.

One eye's quad therefore needs at most four words from four different banks,
and never two different words of one bank. Only the other eye can conflict
with it.

6.4 Fill beats
--------------

A fill beat carries the eight texels of beat column j (columns 8j to 8j + 7)
of one row. They form word columns 4j to 4j + 3 (mod 64), which share the
address {k[4:1], j mod 16} in the four banks {k[0], 0 to 3}. A beat is
therefore written in one cycle to four banks at one address. Only the words
whose two texels both lie inside the slot's window, base to base + 127, are
written. The base is even, so no word straddles the edge of the window, and
fakeram_256x64, which has no write mask, is only ever written in whole words.

A beat marked fill_first loads the slot's row, base and epoch and clears its
valid bit. The valid bit is set after the beat marked fill_last has been
written.


7 Sample mapping
================

Each eye's sample (u, v) in 14.8 is mapped to a quad of four texels. The
mapping applies, in order, the edge clamp to the layer, the row clamp to the
strip row's Rlo and Rhi, and the column clamp to the window of each row.

.. code-block:: text

   xi  = u >>> 8                        fx  = u[7:0]
   yi  = v >>> 8                        fy  = v[7:0]

   x0  = clampW(xi)                     x1  = clampW(xi + 1)
   y0  = clampH(yi)                     y1  = clampH(yi + 1)

   y0  = min(max(y0, Rlo), Rhi)         y1  = min(max(y1, Rlo), Rhi)

   k0  = y0 mod 32                      b0  = base[k0]
   k1  = y1 mod 32                      b1  = base[k1]
   x00 = clamp(x0, b0, b0 + 127)        x01 = clamp(x1, b0, b0 + 127)
   x10 = clamp(x0, b1, b1 + 127)        x11 = clamp(x1, b1, b1 + 127)

   t00 = T(y0, x00)                     t01 = T(y0, x01)
   t10 = T(y1, x10)                     t11 = T(y1, x11)

No clamp changes the weights fx and fy. The edge clamp repeats the border
texels of the layer. A coordinate outside the layer, such as u = -5 at the
leading edge or v = H - 0.5 on the last row, therefore reads the nearest border
texel, and no pair ever needs a row or column that does not exist. The row and
column clamps change nothing inside the window envelope of section 9.


8 Issue rules
=============

8.1 Issue
---------

The two steppers issue one pair per cycle while all of the following hold:

- for both eyes, the rows of the quad are valid in the window (section 8.5)
- the pair buffer has room for the pair and every pair already in flight
- no inter-eye conflict and no full fill buffer holds the pair in cycle 2

The conflict check and the stall that it raises to both steppers and the
mapping stage are computed in one cycle, cycle 2 of the pipeline.

8.2 Word reuse
--------------

Each eye holds the words of its previous quad, up to four, in registers beside
the crossbar. They are cleared at the start of every strip row. A word that the
eye holds is not read again. At scale 1 an eye needs a new word column about
every second pixel, which leaves cycles without reads for fills.

8.3 Merge and inter-eye conflicts
---------------------------------

The words that both eyes still need are merged, and a bank needed by both eyes
at the same address is read once. A bank needed at two different addresses is
an inter-eye conflict. The base revision then reads the left eye's words in the
first cycle and the right eye's in the next, so the pair takes two cycles. ECO A
alternates the first eye from one output row to the next. The order changes
only timing, never a pixel.

8.4 Fills against reads
-----------------------

Fill beats wait in a two-entry fill buffer in arrival order. The oldest entry
is written in a cycle in which the pair being read uses none of its four banks.
When a beat arrives while the buffer is full, the oldest entry is written in
that cycle and the pair stalls for that cycle. The fill bus therefore never
waits for a slice.

A fill never writes a slot that a pair is reading, because the fetch gate of
section 12.1 releases row r + 32 into slot r mod 32 only after every slice has
finished with row r.

8.5 Row validity and band epochs
--------------------------------

A pair issues only when, for both eyes, slots k0 and k1 are valid, hold rows y0
and y1, and hold the epoch of the strip row. A pair therefore never reads a
slot that is not filled, after reset or while the R channel stalls.

After the last fill beat of a band, and before any read of the next band is
issued, the fetch engine sends a band end marker: one fill-bus cycle with
fill_band_end set and fill_select high for every active slice of the band. It
writes nothing. A slice acts on the marker only after every fill beat that
arrived before it has been written. It switches from the strip_end row of a
band to the next band's first packet only after it has acted on the marker of
its current band, and the valid bits of all its slots clear at that switch.
Beats of the band can still arrive after a slice has finished its last strip
row, because Rhi is common to all slices, but none arrives after the marker and
none is written after the slice acts on it, so no slot of the new band holds
an old row. Without the marker a slice that finished early moved to the next
band, its epoch changed, and the fetch gate held the rows that the other
slices still needed (bench run envelope, a 5 degree roll over two bands). The
epoch stays in every slot as a second guard.

8.6 Window status and the strip-row switch
------------------------------------------

Each slice reports window_epoch, window_busy and window_low_row as one
registered bundle. The steppers load the next coordinate packet right after the
last pair of the current strip row has issued, or at once when idle. The switch
reaches the bundle when the last pair of the previous strip row has read the
banks, a fixed few cycles later, or at once when idle. window_epoch then takes
the packet's epoch, window_busy is set and window_low_row takes the new strip
row's Rlo.

The switch never waits for a pair of the new strip row to issue. The rows that
the new strip row needs may only be fetched after window_low_row has risen, so
waiting would leave the slice and the fetch engine each waiting for the other.

At the end of a band, when the last pair of the strip_end row has read the
banks and the slice has acted on the band end marker, all slot valid bits clear
and window_busy falls. It stays set when a packet of the next band is switched
to in the same cycle.


9 Window envelope
=================

The window holds 128 columns and 32 rows. A frame is inside the window envelope
when every strip row fits the three conditions of this section. Inside it,
every pixel is the bilinear sample of the layer with the edge clamp. Outside
it, every pair still issues and the frame completes, with the clamped result
that section 7 defines. The reference model applies the same clamps.

9.1 Columns
-----------

Let the horizontal scale s be the magnitude of du/dx, and d the disparity, the
distance in texels between the footprints of the two eyes. One eye's footprint
over 95 steps spans fewer than 95s + 3 columns including its second tap, and
the union of both eyes fewer than 95s + d + 3. The even base adds at most one
column, so w < 95s + d + 4. The rule

.. code-block:: text

   96s + d + 3 <= 128

therefore gives w <= 128 for every s > 0. It admits a disparity of up to 29
texels at scale 1 and up to 5 at scale 1.25. At scale 1 and disparity 30 with
the union starting at column 5, the even base is 4 and w = 129, so overflow_s
is set and column 132 reads column 131.

9.2 Rows
--------

The rows of one output row are common to all active slices. Rows are exact
while the union row span Rmax - Rlo + 1 over every active slice and both eyes
is at most 32, because Rhi then equals Rmax. The envelope asks for two rows
less, a span of at most 30, so that two slots stay free for the new rows of the
next output row while the current one is read. At a span of 32 every slot is
held by the current output row, the fetch engine can fetch the next output
row's first new row only after every slice has switched to it, and the slowest
slice waits for that fetch on every strip row. The throughput model gives 0.49
pairs per cycle there and 0.61 at a span of 30 (scale 1.22, disparity 8, 40
cycles of fabric latency).

For a layer at scale s rolled by the angle theta, v changes by ``s * |sin
theta|`` per output column across the 96N columns of a band, and the second tap
and the fraction add two rows.

.. code-block:: text

   96 * N * s * |sin theta| + 2 <= 30

With six slices this is ``576 * s * |sin theta| + 2 <= 30``, a roll of at most
2.79 degrees at scale 1 and 2.23 degrees at scale 1.25. A vertical offset
between the eyes adds to the span. Rmin must also not decrease from one output
row to the next within a band, because Rlo never does.

9.3 Drift
---------

The base of each slot is set by the row record at which the row was fetched.
A later strip row that reads the row must find its footprint inside that
window. With the window centred, this holds while the footprint moves sideways
by less than about (128 - w) / 2 columns over the strip rows that read one
source row.

9.4 Outside the envelope
------------------------

Outside the envelope the same rules give a defined result. When a union is
wider than the window, the window starts at the even base Cl and texels to the
right of Cl + 127 read column Cl + 127. When the rows of an output row span
more than 32, the quads read rows Rlo to Rhi, and rows beyond them read the
nearest of the two. A 20 degree roll at scale 1, whose strip rows descend 32.5
source rows each, therefore completes with clamped rows instead of waiting for
rows that the window cannot hold.


10 Filter arithmetic
====================

Each eye's filter works on integers, for each channel c of R, G, B and A.

.. code-block:: text

   h0    = t00.c * (256 - fx) + t01.c * fx
   h1    = t10.c * (256 - fx) + t11.c * fx
   out.c = (h0 * (256 - fy) + h1 * fy + 32768) >> 16

h0 and h1 are at most 65,280 (16 bits), and the sum before the shift is at most
16,744,448 (24 bits). The result lies in 0 to 255 and is rounded half up. With
fx = fy = 0 the output equals t00.


11 Pipeline and latency
=======================

The stages of one pair without conflicts are listed in the following table.
Cycle 0 is the cycle in which the steppers issue the pair. The latency ends in
the cycle in which axis_tvalid carries the pair, with the lane FIFO empty and
axis_tready high.

=====  =====  =================================================================
Cycle  Level  Stage
=====  =====  =================================================================
0      slice  stepper registers (u, v) of each eye
1      slice  window mapping (clamps, slot, base, columns, words, banks,
              addresses, row validity)
2      slice  word reuse, merge and conflict check, stall to both steppers and
              the mapping stage, bank address registers
3      slice  SRAM read
4      slice  crossbar to eight tap registers (the taps hold the read words)
5      slice  horizontal interpolation
6      slice  vertical interpolation in carry-save form
7      slice  final addition and rounding
8      slice  pair buffer output register at the slice boundary
9      top    repeater register in the north band
10     top    collector lane register (FIFO bypassed when empty)
11     top    axis_tdata output register
=====  =====  =================================================================

The latency is 11 cycles, the specification's limit, on which the display pipe
sizes its skid buffer. The spare cycle of the plan is used by the filter: each
of its two sums is about 20 gate levels, which does not fit one cycle at SS, so
the vertical sum is kept in carry-save form and added in a cycle of its own.
Assertions in the slice (issue to pair port in 8 cycles when nothing stalls) and
in the collector (pair at the repeater to axis_tvalid in 2 cycles with the lane
empty and axis_tready high) check it in every bench run. An inter-eye conflict
or a fill stall delays the pair and every later pair of the slice by one cycle.

Two stages carry margins. The conflict check in cycle 2 must keep at least 80 ps
of setup slack at SS in the base revision, because ECO A adds about 60 gates
there. The SRAM read in cycle 3 rests on a typical-only view of fakeram_256x64
(218 ps from clock to output at 0.7 V and 25 C), which is derated by 10%, so
its timing figures are estimates. The SRAM drives X in a cycle after one
without a read. The read word is therefore captured in the crossbar's tap
registers in the cycle after the read, and each eye keeps its last quad's words
there, so nothing reads the SRAM output after an idle cycle.


12 Flow control and credits
===========================

The block has three points of flow control: the fetch gate, which lets the fill
bus run without backpressure, the pair credits between the slices and the
collector, and axis_tready. No pair is dropped, repeated or reordered within
its lane.

12.1 Fetch gate
---------------

The fetch engine keeps next_row. At the first row record of a band next_row is
set to Rlo(0), and at every record to max(next_row, Rlo(y)). While next_row is
at most Rhi(y), the engine fetches row next_row and increments it, so each row
is fetched once per band. Row r of epoch E is issued only when every active
slice's window status allows it.

.. code-block:: text

   window_epoch == E ?  r <= window_low_row + 31
                     :  !window_busy && r <= Rlo(0) + 31

Here Rlo(0) is the first row record of the band. The condition ensures that
slot r mod 32 holds no row that the slice will read again, because Rlo never
decreases and the row clamp keeps every quad at or above Rlo. A slice therefore
never refuses a fill beat, the fill bus has no ready signal, and axi_rready is
high whenever the core is out of reset.

A slice that sat out the last band of the previous frame can still show this
band's epoch from an older band. At the band's first record the engine marks
every active slice that shows the band's epoch without window_busy as stale,
and a stale slice holds the gate until its window_busy has been seen high. The
hold is conservative, because slice 0 is active in every band and already
limits the first rows to Rlo(0) + 31. It can change the cycle of a band's first
read, never the rows fetched or their order.

The gate cannot deadlock. A row that the engine fetches for record y is at most
Rlo(y) + 31, so it passes the gate for every slice at strip row y or later. A
slice at an earlier strip row y' needs only rows up to Rhi(y'), which the engine
fetched before it left record y', so that slice finishes its strip row and
raises its window_low_row.

12.2 Pair credits
-----------------

The pair buffer sends a pair only with a credit. Each slice starts with
8 credits after reset, one for each entry of its lane FIFO. When the collector
pops a lane, a credit returns to the slice through three register stages as one
pulse on pair_credit. The following table follows one credit with axis_tready
high.

=========  ====================================================================
Cycle      Event
=========  ====================================================================
n          the pair buffer sends a pair and its credit count falls
n + 1      pair on the slice's pair port (pipeline cycle 7)
n + 2      top repeater register
n + 3      collector lane register
n + 4      stream output register, beat accepted, lane popped
n + 5      credit in the first return stage
n + 6      credit in the second return stage
n + 7      credit in the third return stage, inside the slice
n + 8      the credit count has risen and the credit can be spent again
=========  ====================================================================

The round trip is 8 cycles, so 8 credits let a lane carry one pair in every
cycle. When axis_tready falls, a lane has at most 8 pairs between its pair
buffer and the stream, and its FIFO of eight entries holds every one of them.
A credit returned and a credit spent in the same cycle leave the count
unchanged. The round trip must not exceed 8 cycles, or a lane falls below one
pair per cycle.

12.3 Stream
-----------

The collector raises axis_tvalid when at least one lane holds a pair. When the
beat is accepted, every lane that carries a pair in it pops one. Lanes are not
aligned, so one beat can carry pairs of different pixel positions or strip
rows. The lanes, flags and the end of a frame are defined in the Ohrid-TWC
Interface, section 5.


13 Fetch order and read load
============================

13.1 Piece order
----------------

For source row r the fetch engine reads the window of each active slice in
64-byte pieces of two beats (ARLEN = 1, ARID = 0). Piece p of slice s starts at
column P = (B_s & ~15) + 16p and exists while P <= min(B_s + 127, W - 1). The
engine takes the pieces with p in the outer loop and the active slices in
ascending order in the inner loop, skipping a slice whose pieces are done. No
slice therefore receives more than two consecutive beats of a row while other
slices still have pieces pending.

Beat k of a piece carries columns P + 8k to P + 8k + 7 and goes to slice s
alone (fill_select). It is tagged with the row, the band epoch, the beat column
(P + 8k) / 8, the base B_s, and the flags that mark the first and last beat of
the row for that slice. Pieces are 64-byte aligned and never cross a 4 KB
boundary, and LAYER_PITCH >= 64 * ceil(W / 16) keeps the last piece of a row
inside the row's pitch.

The rotation gives each slice about one beat in every N cycles while a row is
being fetched, so that its two-entry fill buffer finds cycles without reads for
them. A whole row of 16 beats sent to one slice back to back would stall an
estimated 12 of its pairs per source row, because every pair that reads uses
banks of both row parities.

The fetch engine keeps at most 32 pieces outstanding, which covers up to
64 clk_core cycles of read latency, from a piece's AR handshake to its first
R beat, at one piece for every two cycles. The throughput target assumes that
the fabric answers within that. At a longer latency the R channel idles. The
workload run of the testbench (section 22) with a fixed read latency
(+read_latency) gives the rates of the slowest slice listed below (run M2).

=============================  ==============================  ==========
Read latency, clk_core cycles  Pairs per 1000 cycles, from     Whole band
                               output row 16
=============================  ==============================  ==========
32 to 48 (the workload run)    619                             596
64                             619                             593
80                             552                             526
100                            450                             429
160                            287                             275
=============================  ==============================  ==========


13.2 Read load
--------------

The rotation costs reads. Each slice fetches its whole window, so columns in
which the windows of neighbouring slices overlap are fetched once for each
slice. A window takes 8 pieces when B_s mod 16 = 0 and 9 otherwise, that is 16
or 18 beats per source row, or 17.75 on average over the eight even residues.
Six slices take 96 to 108 beats per source row, 106.5 on average. An output row
advances about s source rows at scale s, and the mesh adds 12 beats every 16
output rows. A strip row of 96 pairs at the target of 0.6 pairs per cycle takes
160 cycles, in which the R channel carries at most 160 beats.

The R-channel load per output row for six slices is given in the following
table. The bound assumes that the fabric returns one beat in every cycle.

=====  ===========  ============  ============  ============  ============
Scale  Source rows  R beats,      R beats,      Bound, pairs  R channel
       per output   mean          worst         per cycle,    busy at 0.6,
       row                                      mean          mean
=====  ===========  ============  ============  ============  ============
1.00   1.00         107.3         108.8         0.895         67%
1.25   1.25         133.9         135.8         0.717         84%
=====  ===========  ============  ============  ============  ============

At the worst residues the bound is 0.883 at scale 1 and 0.707 at scale 1.25.

With N slices an output row takes N * (17.75s + 0.125) beats on average,
17.75s for each slice's window and 0.125 for its two mesh beats every
16 output rows, and the bound is 96 pairs divided by that. At the workload's
scale of 39/32 one slice takes 17.75 * 39/32 + 0.125 = 21.76 beats per output
row, and 22.06 at the worst residues. The bounds for six to eight slices, in
pairs per cycle per slice, are given in the following table.

======  =============  =============  =============  =============
Slices  R beats per    Bound at       Bound at       Bound at
        output row at  39/32, mean    39/32, worst   1.25, mean
        39/32, mean
======  =============  =============  =============  =============
6       130.5          0.735          0.725          0.717
7       152.3          0.630          0.622          0.615
8       174.1          0.552          0.544          0.538
======  =============  =============  =============  =============

Each slice fetches its whole window, so the load on the R channel grows in
proportion to N. With seven slices the mean bound stays above the target of
0.6 pairs per cycle up to scale 1.28, and with eight only up to scale 1.12, so
with eight slices the R channel holds a slice below the target at the
workload's scale.

Fetching the union of all slices once would take about 74.8 beats per output
row at scale 1 and 115.8 at scale 1.25 with a disparity of 8, so the rotation
reads about 43% more at scale 1 and 16% more at scale 1.25. At scale 1.25 and
0.6 pairs per cycle the fabric must deliver about 0.84 beats per cycle, or
30 GB/s. The sustained throughput, with conflicts and fills, is measured by the
throughput model and by the bench's workload run, and the slowest slice at the
worst disparity inside the envelope sets it. The workload renders one band of
160 output rows at scale 39/32, disparity 8, a roll of 1 degree and a vertical
offset of half a texel, and counts each lane's pairs from output row 16 on,
after the window has filled. A display band has thousands of output rows, so
its window fill (about 2,000 cycles with six slices) is paid once per band and
is left out of the sustained rate. The run also prints the rate over the whole
band. The whole-band rate counts each lane's pairs from its first pair to its
last.


14 Clocks and clock domains
===========================

clk_core and clk_apb are asynchronous. clk_core clocks the mesh setup, the
fetch engine, the collector, the slices and the core side of every crossing.
clk_apb clocks the register file. The crossings are listed below. Every
synchronizer is a twc_synchronizer of two flip-flops on a control bit, and
the data of a handshake is held stable from request to acknowledge.

=================================  ====================  =====================
Crossing                           Direction             Method
=================================  ====================  =====================
configuration snapshot with START  clk_apb to clk_core   request and
                                                         acknowledge
status and events                  clk_core to clk_apb   request and
                                                         acknowledge
core in reset                      clk_core to clk_apb   synchronized level
APB side in reset                  clk_apb to clk_core   synchronized level
=================================  ====================  =====================

The core keeps no configuration between frames. Every START carries a complete
snapshot of the configuration registers, so after a core-only reset the
registers read what the next frame will use.

The core takes the snapshot within three clk_core cycles of the request once
every read of the previous frame has been answered, and START_PENDING stays 1
until then. The snapshot is held in clk_apb registers that have no reset and
load only when a START is accepted. The next START is accepted only after the
core has acknowledged the request, or after an APB reset that the core has
seen through its synchronized level. The core takes no snapshot while it sees
the APB side in reset, and the reset returns both ends of the handshake to
idle, so the request of a START from before the reset is never taken once the
core has seen the reset. A reset of the APB side during a crossing therefore
lets the core take either the whole snapshot or none of it, however long the
core waits for owed reads.


15 Resets
=========

15.1 Structure
--------------

Each domain has its own reset pin, rst_core_n and rst_apb_n. A reset is
asserted asynchronously and released through a reset synchronizer in its own
domain. The logic uses synchronous reset from a pipelined reset tree, because
the ASAP7 scan flip-flops have no asynchronous reset. Only the reset
synchronizers and the port enables clear asynchronously (DFFASRHQNx1 with a
scan multiplexer of their own). The slices receive rst_n from the top's core
reset tree.

Each domain's valid, ready and interrupt outputs are gated by a port-enable
flip-flop. The reset pin clears it asynchronously, so the outputs fall in the
cycle the reset is asserted rather than after the reset tree has run, and it
sets one cycle after the domain's reset tree has released. The core's port
enable gates axi_arvalid, axi_rready and axis_tvalid. The APB side's port
enable gates apb_pready and irq.

rst_core_n is also the ARESETn of the fabric's read port and of the display
pipe's stream input. AXI cannot cancel an accepted read, so a reset of the
block alone would leave beats owed that a later read would take as its own.

15.2 Minimum length
-------------------

Each reset must stay low for at least 50 ns. The figure covers the work that
must finish while a reset is held:

- the core reset pipeline, a synchronizer and tree of at most 11 clk_core
  stages (9.8 ns), which brings every core flip-flop, including the core side
  of every handshake, to its reset state
- four clk_apb cycles (40 ns), in which the APB side sees the core in reset
  through its two-flop synchronizer (one cycle of phase and two stages) and
  returns its own side of every handshake to idle in the fourth.

The sum, 49.8 ns, is rounded up to 50 ns. The synchronizer and tree of the APB
side also fit in four clk_apb cycles. The same 50 ns applies when both resets
are asserted together. The figure assumes clk_apb at 100 MHz, and a slower
clk_apb lengthens it by four of its periods.

15.3 Behaviour
--------------

A core reset alone aborts the frame. The core logic and the slices go idle with
their valid bits clear, every slice's credits return to 8 and the lane FIFOs
empty. The APB side clears START_PENDING, reads BUSY and FRAME_COUNT as 0, and
sets the CORE_RESET event. The configuration registers keep their values.

An APB reset alone returns the registers to their reset values and holds
apb_pready and irq low. The core finishes its frame with the snapshot it took.
The handshakes on both sides return to idle, and the status crosses again after
the APB side leaves reset.

Both resets together bring every flip-flop of the block to its reset state. The
behaviour at the ports, and the first access after each reset, are given in the
Ohrid-TWC Interface, section 9.


16 Scan and clock gating
========================

Every flip-flop is on a scan chain, and each chain has one clock. Scan is
inserted after synthesis, and scan_out is tied low in the RTL. scan_in and
scan_out are 4N + 5 bits wide, 29 with six slices. The chains are assigned as
follows.

=========  ================  ========  ========================================
Chains     Bits              Clock     Contents
=========  ================  ========  ========================================
slice s    4s to 4s + 3      clk_core  flip-flops of slice s, on its scan ports
top core   4N to 4N + 3      clk_core  flip-flops of the top's core logic
APB        4N + 4            clk_apb   flip-flops of the register file
=========  ================  ========  ========================================

No chain ends on the first stage of a synchronizer. In the shift mode both
clocks run at 100 MHz and scan_en is timed as an input, so capture is timed
too. In the func mode scan_en is held at 0. The reset pins must be held high
during shift, because the reset synchronizers and port enables clear
asynchronously.

Every clock gate is an ICGx1_ASAP7_75t_R behind twc_clock_gate. Its SE input is
driven by scan_en, so the gate passes the clock during shift. The RTL uses
scan_en only at the clock gates.


17 Floorplan
============

17.1 Size
---------

The first synthesis gave 41,188 cells per slice (5,340 um2), against the
estimate of 25,000, and eight SRAMs of 16.72 by 42.0 um (5,618 um2). With the
scan flip-flops, an allowance of 6% for repair and the tap cells, a slice
places about 11,800 um2, and at the target utilization of 47%, counted with
the SRAMs, it needs a core of 25,100 um2.

The slice outline is chosen so that the die comes out at 2:1. Six slices stand
in one row with five channels of 10 um, a west column of 15 um and an east band
of 20 um, under a north band of 35 um. A slice of w by h um then gives a die of
6w + 85 by h + 35 um, and an aspect of 2 requires h = 3w + 7.5. With the core
area above, the slice is 92.0 by 278.6 um. The plan's outline of 77 by 248 um
came from the cell estimate and would have given a die of 2.5:1 at the
synthesized size.

The north band was raised to 45 um once the slice was fixed, because the top's
first global route (run G1) overflowed in a band of 35 um whose western half
held the mesh setup and the fetch engine at 42 to 55% cell utilization. The die
is 636.9 by 323.7 um (0.206 mm2), an aspect of 1.97.

17.2 Regions
------------

The regions of the die are listed below, as the floorplan script places them.

====================  ====================  ==================================
Region                Size                  Contents
====================  ====================  ==================================
die                   636.9 x 323.7 um
slice                 92.0 x 278.6 um, six  8 SRAMs and about 6,000 um2 of
                      in a row on the       cells
                      south edge
channel               9.9 um (at most 12)   clock and repeater cells only
north band            636.9 x 45.1 um       fetch engine at the centre under
                                            the AXI pins, mesh setup west of
                                            it, a fill repeater, reset stage
                                            and credit stages above each
                                            slice, pair transport eastward
east band             20.0 x 278.6 um       output collector and lane FIFOs
                                            beside the stream pins
west column           15.1 x 278.6 um       clock entry, register file beside
                                            the APB pins at the southwest
                                            corner
====================  ====================  ==================================

The fetch engine and the mesh setup are held in regions 14 um clear of the
slices' north edges, where the registers facing the slice ports stand. The
fetch engine's region is sized for its synthesized cells to fill 25% of it,
and the mesh setup's takes the band west of it, 29% full. The register file
region is sized for its cells to fill 35% of it. Regions that shared the whole
band between the fetch engine and the mesh setup, each 17% full, made global
placement diverge (runs T6 and T7).

17.3 Slice
----------

The eight SRAMs stand in two columns of four against the west and east edges of
the slice, from the south edge up. The SRAM pins lie on its west edge on M4, so
the west column is mirrored about the vertical axis and every pin edge faces the
central channel. With 2 um halos the channel is about 54 um wide and the stack
about 249 um high, with 27 um between the SRAMs of one column. The crossbar,
merge unit and filters fill the channel, and the steppers, pair buffer and port
registers sit at its north end. No other
macro enters the channel, because pin access there under the end-of-line, cut,
corner and minimum-area rules decides whether detailed routing converges (ISPD
2019 Initial Detailed Routing Contest, sections on design rules and pin
access). The slice routes on M1 to M6.

17.4 Pins
---------

Pins follow the data flow, as listed below.

===============================  ======  ======  ==============================
Group                            Pins    Edge    Position
===============================  ======  ======  ==============================
AXI4 read master                 305     north   centred over the fetch engine
AXI4-Stream                      594     east    spread over the full height on
                                                 M4 and M6
clocks, resets, APB, irq         86      west    within 60 um of the southwest
                                                 corner
scan_en, scan_in, scan_out       59      west    above the APB group
slice ports                      432     slice   north edge of the slice, each
                                         north   registered within 10 um of
                                                 its pin
===============================  ======  ======  ==============================

17.5 North-band track budget
----------------------------

A slice blocks M1 to M6 and M7 runs vertically, so all east-west wiring of the
top runs in the north band on M4 and M6, with M2 left to the band's cells. The
busiest cut lies between the last two slices, east of the fetch engine. Its
wires are counted below.

===================================================  =====
Bundle                                               Wires
===================================================  =====
pair ports and credits of five slices (5 x 68)       340
fill bus to the last slice (293 shared, 1 select)    294
cfg_layer_width and cfg_layer_height                 26
coordinate port of the last slice                    19
window status of the last slice                      14
scan ports of the last slice and scan_en             9
reset of the last slice                              1
total                                                703
===================================================  =====

The 45 um band has 939 M4 tracks and 704 M6 tracks. With three quarters of
them usable after power, vias and the band's own cells, 1,232 remain, and the
cut takes 57% of them. These are estimates that the global route of the top
confirms.


18 Power grid
=============

M1 and M2 carry the standard-cell rails. A slice has M5 and M6 straps that
cross the M4 power pins of its SRAMs and end in the slice's power pins on M6.
The top has M7 straps over the slices that reach those pins, and an M8 and M9
mesh fed from the chip's bumps. M8 and M9 carry only power, so signals use M1
to M6 in a slice and M1 to M7 at the top.

The static drop of 3% per rail is shared between the levels, because their
drops add. A slice may drop 0.5% (3.2 mV at 0.63 V) and the top 2.5%
(15.8 mV). Each SRAM counts as 3 mW, 24 mW per slice and 144 mW for 48 SRAMs,
about 0.93 W/mm2 over the die from the SRAMs alone. The power of the cells
comes from the activity of the bench's workload run.

The bumps are an assumption of this specification, not a fact of the chip:
one VDD and one VSS bump every 50 um in each direction, each modelled as its
16 um pad on the M9 straps rather than as a point. Chip integration must
confirm the pitch, since the top's share of the drop depends on it.


19 Clock tree
=============

clk_core enters at the southwest corner and must reach the clock pin of the
farthest slice about 850 um away, 280 um up the west column and 570 um east
along the north band. The top builds its own trunk 0.16 um wide (0.12 um on M5), on
M7 up the west column and on M6 east along the north band, with balanced taps
to each slice's clock pin at the centre of its north edge. The registers of the
bands hang on the same trunk. Clock buffers are LVT, except the trunk's
inverters (INVx13), which are SLVT. In LVT, a trial trunk reached the farthest
slice pin at about 320 ps (run K1), while the routed slice's own tree takes up
to 323 ps (run R3), so the trunk may take at most 272 ps.

The insertion budget at SS is split as follows. The split is an estimate until
a trial tree on the first placed slice confirms it.

===========================================  ========
Part                                         Delay
===========================================  ========
top trunk, clk_core pin to slice clock pin   270 ps
slice tree, clock pin to registers           280 ps
margin                                       45 ps
total                                        595 ps
===========================================  ========

Skew across the hierarchy is held to 100 ps by balancing each slice's tap
against the slice's own insertion from its Liberty view, and by balancing the
top's registers to the same arrival. The mean register clock arrival is the
reference of the port delays (section 20.3). SRAM clock pins are balanced with
the registers around them rather than as a macro group, about 30 ps ahead of
the registers' mean, which meets most of the macro's 50 ps hold without
buffers. A clock gate of the top whose registers span more than 150 um gets a
copy for each tap point near them, so that no gated branch spans the die.
clk_apb has its own small tree in the west column.

The measured mean register clock arrival of clk_core, from the clk_core pin,
is listed below for each corner of the routed top L2T. The sign-off
extraction gives the trunk the resistance and capacitance of a minimum-width
wire, so the arrival is also given with the trunk's resistance at its drawn
width and its capacitance at an upper bound for that width (the stand-in of
the flow), at SS over every register and SRAM clock pin.

======  ===========  ============  ===========
Corner  Extraction   Mean arrival  Run
======  ===========  ============  ===========
SS      sign-off     634.8 ps      V19
TT      sign-off     503.0 ps      V19
FF      sign-off     434.4 ps      V19
SS      stand-in     600.6 ps      TW9
======  ===========  ============  ===========


20 Timing budgets
=================

20.1 Clocks and modes
---------------------

The clocks of each mode are listed below. Uncertainty is 27 ps for setup and
8 ps for hold on every clock in every mode. OCV is 5% early and late on cells
and nets, and 10% on the typical-only SRAM view. Setup and hold are checked at
SS and hold also at FF.

========  ==========  ==========
Clock     func        shift
========  ==========  ==========
clk_core  888 ps      10 ns
clk_apb   10 ns       10 ns
========  ==========  ==========

20.2 Port delays
----------------

The port delays of the top are listed below. Minimum delays are 0.

============  =====  ======================  ==================================
Ports         Mode   Input and output delay  Reference
============  =====  ======================  ==================================
axi\_         func   400 ps                  clk_core at the mean register
                                             clock arrival
axis\_        func   320 ps                  clk_core at the mean register
                                             clock arrival
apb\_, irq    func   5 ns                    clk_apb
scan\_        shift  3 ns                    the clock of the chain
============  =====  ======================  ==================================

20.3 Reference arrival of clk_core
----------------------------------

The clock reaches the registers more than 500 ps after the clk_core pin at SS
(section 19). Referenced to the pin, an AXI output would need that insertion
and 400 ps outside the block, more than 900 ps before any clock-to-output or
wire delay, against 888 - 27 = 861 ps. The port delays are therefore
referenced to the mean register clock arrival of the block. Once the clock tree
is built, the constraints reference them to the clock pin of the register whose
arrival stays nearest that mean at every corner, and before that to the ideal
clock.

This holds only if the registers of the fabric and the display pipe that face
these ports are clocked at the same arrival. Chip integration must provide that
(Ohrid-TWC Integration Notes, section 3). An AXI port then has 888 - 400 - 27 =
461 ps inside the block and a stream port 541 ps, less the difference between
its register's clock and the mean arrival. For hold, the inputs' minimum delay
of 0 is counted from the same arrival.

20.4 Slice ports
----------------

Paths between the levels run from register to register, and every slice input
and output is registered close to its pin. A slice port may use at most 30% of
the period inside the slice (266 ps in func), and the top takes the rest
(622 ps). The slice's constraints set input and output delays of 70% of the
period, referenced to the slice's own mean register clock arrival, because the
top balances its registers on these paths to the same arrival.

20.5 Reserves
-------------

The conflict check of cycle 2 keeps 80 ps of setup slack at SS in the base
revision for ECO A. Placed timing of each level is reported with scan flops,
clock gates, 5% OCV and uncertainty in.


21 Late changes
===============

21.1 RTL freeze
---------------

The RTL is frozen at commit c7e884d. Both levels are placed, given their clock
trees and routed from it with the changes listed below, and the base revision of
the hand-off is built from the same. A later change to rtl/ must name the
report line, review finding or failing test that calls for it. The two ECOs
below are the planned exceptions.

The changes made after the freeze are listed in the table below.

=========  =====================================================  ==============================================
Module     Change                                                 Report that called for it
=========  =====================================================  ==============================================
ohrid_twc  frame_done is registered once between the output       clock tree of the top (run K3): setup -181.3 ps
           collector and the frame control, so BUSY, FRAME_COUNT  at SS from u_output_collector/frame_done to
           and IRQ_STATUS.FRAME_DONE change one clk_core cycle    u_frame_control.frame_count, seven BUFx16f
           later                                                  repeaters across the die; -227.7 ps at global
                                                                  route (run G3)
twc_slice  the fill buffer passes the band end marker on to the   testbench run band_reuse: a slice that sat out
           row table and the strip control only once every beat   a band kept a slot of the previous frame
           that arrived before it is in the bank write stage      valid, and pairs were filtered from the old
                                                                  layer's row
=========  =====================================================  ==============================================

21.2 ECOs
---------

Both ECOs come after netlist freeze, as scripts on the routed databases, and the
base revision is prepared for them. Each adds or moves at most 200 cells per
level. New flip-flops join existing clock leaves and scan chains, and placement
and the clock tree stay as in the base.

ECO A changes the slice. On an inter-eye bank conflict it alternates which eye
is read first from one output row to the next, so that both eyes see the same
worst-case stall. It adds about 60 gates and 2 flip-flops to the conflict check
of cycle 2, which keeps 80 ps of slack and free sites beside it for them. No
pixel changes.

ECO B changes the top. It adds a sticky window-overflow flag, set when a
fetched row record has overflow_s for any active slice, readable and clearable
over APB and driving the existing interrupt. It adds about 40 gates and
5 flip-flops. The base keeps the address of the flag, 0x028, reserved and
reading 0, keeps the overflow compare that already drives the clamp, and
leaves bit 3 of IRQ_STATUS and IRQ_ENABLE reading 0 for the new source.
Placement leaves free sites beside the register file and the fetch engine for
up to 200 new cells.


22 Verification scope
=====================

The reference model (model/twc_model.py) gives bit-exact pairs for a frame from
the mesh and the procedural texture, with every clamp of section 7. The
throughput model (model/twc_throughput.py) follows the issue rules of the slice
cycle by cycle, with word reuse, conflicts, fills in the piece order of section
13 and row validity, and reports throughput over scale, disparity, vertical
offset and rotation with its worst case.

The top-level testbench (tb/ohrid_twc_tb.sv) is written from this specification
by someone other than the RTL's author. It checks every pair against the
reference model, once and in the order of its lane, and every read address
against the rules of the Ohrid-TWC Interface. Its runs are listed below.

============  =================================================================
Run           Cases
============  =================================================================
workload      sustained frames that include the worst disparity inside the
              envelope, printing FIGURE pairs_per_kcycle of the slowest slice
              and giving the activity for power
backpressure  random and long axis_tready low, and full rate with axis_tready
              high
core_reset    rst_core_n alone in mid-traffic and at each beat of a burst, at
              the minimum length, with the fabric and display models reset with
              it, and an access in the first cycle after release
apb_reset     rst_apb_n alone in mid-traffic and in each cycle of a crossing,
              at the minimum length, and an access in the first cycle after
              release
both_resets   both resets together from a random start state at the minimum
              length
rstall        long stalls of the R channel, and a START in the first cycle after
              reset
envelope      columns and rows just inside and just outside the envelope, an
              unaligned left edge, coordinates outside the layer, and a large
              roll
seams         strip seams at several scales, bit exact
registers     every register, access type and reset value, clears against
              events, and ignored STARTs
golden        whole frames against the reference model
============  =================================================================

Sign-off covers the bench on RTL and netlists with coverage and mutants,
equivalence, clock-domain crossings, timing in both modes at both corners,
physical checks and static IR. The project's own scripts add a scan shift
simulation through every chain, a four-state simulation in which no control
output is unknown after reset, flat timing across the hierarchy, and the clock
insertion and skew across the hierarchy.
