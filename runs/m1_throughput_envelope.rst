..
   ----------------------------------------------------------------------------
   m1_throughput_envelope.rst: throughput model and the row envelope
   ----------------------------------------------------------------------------

=====================================
Run M1: Throughput and the Row Window
=====================================

The cycle model of the slice issue rules (model/twc_throughput.py) was swept
over scale 0.8 to 1.25, every disparity residue, vertical offsets of 0 and 0.5
texel and roll up to the row limit, with 40 cycles of fabric latency. Its
worst case inside the first envelope (a union row span of up to 32 rows) was
below the target, and the ten worst cases all sit at a span of exactly 32.

.. code-block:: text

   rank,scale,disparity,...,row_span,slowest_slice,pairs_per_cycle,conflict,fill_stalls,row_waits
   1,1.22,8,0,0.0,2.453,32,4,0.4908,0.6341,0.0000,0.4032
   worst with row span <= 31,1.22,8,0,0.0,2.371,31,5,0.6093,0.6344,0.0000,0.0067
   worst with row span <= 30,1.22,8,0,0.5,2.289,30,3,0.6115,0.6354,0.0000,0.0000

The cause is the window itself. At a span of 32 every row slot is held by the
current output row, so the fetch engine can fetch the next output row's first
new row only after every slice has switched to it, and the slowest slice waits
for that fetch (about 175 cycles) on every strip row. Fill stalls are zero, so
the piece order that rotates over the slices does its job.

The fix is in the specification: the row envelope is a union row span of at
most 30 rows, which keeps two slots free to prefetch. Between 30 and 32 rows the
pixels are still exact but the rate is not guaranteed.

====================  ======  ======
Row span allowed      Before  After
====================  ======  ======
worst pairs/cycle     0.491   0.612
====================  ======  ======

Not covered by the sweep: different horizontal and vertical scales, negative
roll, and horizontal phases other than 0.3125.
