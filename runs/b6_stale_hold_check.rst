..
   ----------------------------------------------------------------------------
   b6_stale_hold_check.rst: bench check of the fetch gate's stale hold
   ----------------------------------------------------------------------------

====================================
Run B6: Stale Hold of the Fetch Gate
====================================

Survivors 106 and 108 of the top's mutant check (run B4) clear the stale mark
of slice 5 or slice 3 in the cycle after the band's first record has set it.
At that record the fetch engine marks every active slice that shows the band's
epoch without window_busy as stale, and a stale slice holds the gate, so that
no row of the band is issued, until its window_busy has been seen high
(Ohrid-TWC Specification, section 12.1). No bench run left slice 3 or slice 5
as the only stale slice of a band. Where several slices are stale, their
coordinate packets are launched together and the others hold the gate as long
as the mutated one would have.

The envelope run now ends with eleven short frames of one band each: one of
six strips, then for s = 1 to 5 a frame of s strips and one of s + 1 strips.
In the second frame of each pair slice s shows the band's epoch from two bands
before, without window_busy, and is the only stale slice. Pairs and reads are
checked as in every other frame.

A monitor bound to twc_fetch_engine was written from the section. It marked
the stale slices at the first record from window_epoch and window_busy, and
reported a bench failure for a row issued by the gate or a texel read accepted
while a marked slice had not shown window_busy. On the RTL every run passed,
with 29 stale marks over five runs. In scratch copies of the RTL with each
mutant, the envelope run failed on the new frames.

.. code-block:: text

   106  BENCH FAIL: fetch gate: row 12 of epoch 0 issued at cycle 42652 while window_busy
        was not yet seen from slice 5 (stale since cycle 42635, low row 13) (at 37874.532 ns)
   108  BENCH FAIL: fetch gate: row 12 of epoch 0 issued at cycle 39261 while window_busy
        was not yet seen from slice 3 (stale since cycle 39244, low row 13) (at 34863.324 ns)

The texel read check did not fire in either mutant, because the first read
reached the AXI port only after window_busy had risen. The hold is therefore
visible only at the gate, inside the fetch engine.

The monitor cannot stay in the bench. The design check rejects the bind, and
the top's mutant check simulates a flattened netlist that holds no
twc_fetch_engine, where the simulator places nothing for the bind. With the
monitor bound, the mutant check gave the same three survivors, and the last
run of mutant 106 printed no line of the monitor.

.. code-block:: text

   FAIL  design       13 of 14 items passed, 34 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/ohrid_twc_tb.sv:140 bind twc_fetch_engine
   PASS  bench        15 of 15 items passed, 62 s
   PASS  mutants      2 of 2 items passed, 589 s

The monitor was taken out again and the new frames stay. At the ports the
mutants move only the cycle of a band's first read, which the specification
leaves free, so survivors 106 and 108 remain survivors that the specification
allows, as run B4 found.

Every sign-off run of this record used the RTL of commit 5dc1e83 and the seed
of the configuration. The final bench passed the design and bench checks of
the top. Its mutant check gave the same notes as before, and its coverage
check the same figures.

.. code-block:: text

   PASS  design       14 of 14 items passed, 30 s
   PASS  bench        15 of 15 items passed, 56 s
   PASS  mutants      2 of 2 items passed, 569 s
           note: survivor 102 (control): rtl/twc_row_table.sv:76: 'fill_write && fill_first' stuck at 1, in the logic of g_slice[2].u_slice.u_row_table.g_slot[8].slot_take
           note: survivor 106 (control): rtl/twc_fetch_engine.sv:271: u_fetch_engine.status_busy[5] stuck at 1 as the condition of 'stale[s] <= 1'b0;', in the logic of u_fetch_engine.stale
           note: survivor 108 (control): rtl/twc_fetch_engine.sv:271: u_fetch_engine.status_busy[3] inverted as the condition of 'stale[s] <= 1'b0;', in the logic of u_fetch_engine.stale
   PASS  coverage     3 of 3 items passed, 77 s
   lines     99.492 % (at least 90), 1174 of 1180 covered
   branches  99.378 % (at least 90), 479 of 482 covered

The function checks of the slice (run B6S) passed with the changed bench and
the same two survivors as run B5.

.. code-block:: text

   PASS  design       14 of 14 items passed, 20 s
   PASS  coverage     3 of 3 items passed, 83 s
   PASS  bench        14 of 14 items passed, 86 s
   PASS  mutants      2 of 2 items passed, 193 s
           note: survivor 6 (all): rtl/twc_fill_buffer.sv:104: u_fill_buffer.g_entry[1].tag_q[10] stuck at 1 (Yosys's $dff, pin Q, bit 7 of 11)
           note: survivor 100 (control): rtl/twc_footprint_merge.sv:134: u_footprint_merge.fill_clear_first stuck at 0

The figures before and after are compared below. Before is the last sign-off
run of each level on the unchanged bench.

==================================  ==============  ==============
Figure                              Before          After
==================================  ==============  ==============
top, drawn mutants caught           30 of 30        30 of 30
top, control mutants caught         17 of 20        17 of 20
top, survivors                      102, 106, 108   102, 106, 108
slice, drawn mutants caught         29 of 30        29 of 30
slice, control mutants caught       19 of 20        19 of 20
top, lines covered                  1174 of 1180    1174 of 1180
top, branches covered               479 of 482      479 of 482
slice, lines and branches covered   100%            100%
envelope run, simulated time        31 us           39 us
all runs of the top, wall time      16.6 s          11.8 s
==================================  ==============  ==============

The wall times were taken on a machine shared with other jobs, so they show
load more than the bench.

Both levels' gate simulations ran every bench run on their routed
netlists with the new frames, the top with the slices as their
synthesized netlists (runs B6G and B6SG, on N15 and the slice of X1):

.. code-block:: text

   B6G    PASS  gatesim      22 of 22 items passed, 316 s
   B6SG   PASS  gatesim      22 of 22 items passed, 245 s

Not done: a formal proof for survivors 106 and 108. The scratch runs with the monitor built the bench with
a Verilator command of their own, not through the sign-off command. No bench
check at the ports can see the stale hold, so the new frames check only that
a stale window gives the right pairs and reads.
