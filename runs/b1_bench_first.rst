..
   ----------------------------------------------------------------------------
   b1_bench_first.rst: first bench runs on the full RTL
   ----------------------------------------------------------------------------

====================================
Runs B1 to B3: Bench on the Full RTL
====================================

The first run of the ten bench runs on the complete RTL (B1) failed three.

.. code-block:: text

   fail run/test=envelope,seed=7: BENCH FAIL: rolled layer over two bands: no AXI or
        stream progress for 40000 core cycles (at 62290.037 ns)
   fail run/test=registers,seed=9: BENCH FAIL: FRAME_DONE cleared at edge 38 after START
        reads 0, but reads place the event at edge 38
   figures: bench_pairs_per_kcycle=530

The envelope run (five degrees of roll, two bands) deadlocked at a band change.
A slice that had finished its band early took the next band's first packet, so
its epoch changed while window_busy stayed high, and the fetch gate then held
the old band's last rows, which the other slices still needed. The fix is a
band end marker on the fill bus: the fetch engine sends it after a band's last
fill beat, and a slice switches bands only after it, clearing its row slots at
that point. No slice can then be ahead of the band being fetched.

The registers run showed that APB read data was registered from the setup
phase, so a read returned the register from before its access cycle. Read data
now comes from the access phase. The reset sweep also found a right-eye pixel
taken from stale held words when the first pair of a strip row conflicted; the
held-word clear is now applied to each eye in its own cycle.

The workload figure of 530 was taken over two bands of 48 rows each, from a
lane's first to its last pair, so it carried two window fills and the wait
between bands. Counting stall cycles by cause in the slices gave 0.613 conflict
cycles per pair (model 0.62), 7 to 17 fill stalls per slice, no credit or room
waits, and row waits only at the first row of a band; over rows 16 to 40 every
slice ran at 619 pairs per 1000 cycles against the model's 616. A display band
has thousands of output rows and pays its window fill once, so the workload
now renders one band of 160 rows and takes the sustained rate from output row
16 on. It also prints the whole-band figure.

==============================  =====  =====
Figure                          B1     B3
==============================  =====  =====
runs passing (of 10)            7      10
pairs_per_kcycle (sustained)    \-     619
pairs_per_kcycle (whole band)   530    596
==============================  =====  =====

B3 also ran the mutants at both levels through signoff; both passed.
