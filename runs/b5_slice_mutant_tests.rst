..
   ----------------------------------------------------------------------------
   b5_slice_mutant_tests.rst: bench tests for the slice's surviving mutants
   ----------------------------------------------------------------------------

======================================
Run B5: Surviving Mutants of the Slice
======================================

The sign-off mutant run of twc_slice passed at 90% of the drawn and 90% of the
control mutants, with five survivors in its notes.

.. code-block:: text

   all      pass  90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control  pass  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   survivor 6 (all): rtl/twc_fill_buffer.sv:104: u_fill_buffer.g_entry[1].tag_q[10] stuck at 1
   survivor 17 (all): rtl/twc_footprint_merge.sv:187: u_footprint_merge.g_held[1].address_q[37] stuck at 1
   survivor 29 (all): rtl/twc_coordinate_stepper.sv:112: g_stepper[1].u_stepper.step_u[18] stuck at 0
   survivor 95 (control): rtl/twc_footprint_merge.sv:136: '!map_valid' stuck at 0 in 'fill_forced || !map_valid'
   survivor 100 (control): rtl/twc_footprint_merge.sv:134: u_footprint_merge.fill_clear_first stuck at 0

Three of them were never reached, because every mesh of the bench stepped both
eyes to the right at about unit scale, and in no strip row did pixel 1 wait for
the last row fetched. A new bench run (slopes, seed 10) renders four frames from
meshes given per eye, checked pair by pair against the bench model. The Python
reference model gives the same pairs for all four frames. The frames are listed
below.

===============================  ==========================================  ======
Frame                            Reaches                                     Mutant
===============================  ==========================================  ======
right eye mirrored               du/dx = -1 in the right stepper             29
both eyes mirrored               du/dx = -0.9 and -1.1, dv/dx = -0.03        \-
right eye four rows per pixel    held word of slot k against slot k + 4      17
second pixel on the last row     fill buffer drained with no pair mapped     95
===============================  ==========================================  ======

Mutant 29 clears bit 18 of the right eye's x increment, the bit of weight 4 in
s3.16. The bit is set for every increment from -4 up to 0 and from 4 up, so a
mirrored eye is enough, and the right pixel goes wrong from x = 2, the first
pixel stepped with the register.

Mutant 17 holds bit 5 of the right eye's held address in bank 4 at one. The bit
is k[2] of the row slot, so the word held from slot k is taken for the word of
slot k + 4 in the same word column whenever k[2] is 0. Neighbouring pixels four
rows apart occur only far outside the row envelope, where the strip row is
clamped to Rlo and Rhi and the result is still defined (Ohrid-TWC
Specification, section 9.4). The right eye of the new frame steps four rows per
pixel within one word column.

Mutant 95 keeps a fill beat waiting while the mapping registers are empty. The
merge unit still sees the last mapped pair, whose words are all held, except
after pixel 0 of a strip row, where held words are ignored and the pair appears
to read all its words again. A waiting beat then leaves only when the next beat
arrives at a full buffer. If pixel 1 waits for the last row fetched, the last
piece of that row stays in the buffer and the slice stops. On an eight-row
layer with dv/dx = 7.5, pixel 0 reads rows 0 and 1 and pixel 1 reads row 7.

The mutants' own runs in the new sign-off run failed as follows.

.. code-block:: text

   17  BENCH FAIL: lane 0 band 0 row 0 x 1: got 7e6e87705ea3c0d1 first 0 end 0,
       expected 5879764c5ea3c0d1 first 0 end 0 (at 4078.140 ns)
   29  BENCH FAIL: lane 0 band 0 row 0 x 2: got 612631a2b9a63a8b first 0 end 0,
       expected 3292d878b9a63a8b first 0 end 0 (at 589.188 ns)
   95  BENCH FAIL: second pixel on the last row: no AXI or stream progress for
       40000 core cycles (at 44852.611 ns)

Survivor 6 holds bit 7 of the base in fill buffer entry 1 at one, the bit of
weight 256 texel columns. A base reaches a row slot only from a beat marked
fill_first. Every piece is two beats to one slice, and the first beat of a row
for a slice is beat 0 of its first piece (Ohrid-TWC Specification, section
13.1). The write pointer turns over on every beat and is cleared by the core
reset, which also clears the fetch engine and the fabric, so a first beat is
always written into entry 0 and no base from entry 1 is ever used. The proof in
the mutant check drives the slice's fill port freely, where a lone beat can
come first, so it cannot decide this. A probe over all eleven runs counted
6,691 first beats into the six slices' fill buffers and none into entry 1,
across the core resets at a random texel beat (core_reset) and the resets from
random points of traffic (reset_sweep). The mutant is taken as equivalent.

Survivor 100 never writes a fill beat in the first cycle of a conflict pair, in
which only the left eye's words are read. The beat is written in a later cycle
that does not read its banks, or when the next beat arrives at a full buffer,
so pixels cannot change and the slice cannot stop. A probe counted the cycles in
which the unmutated merge unit writes a beat there: 20 in golden, 18 in
registers and none in the other runs. A scratch frame with the left eye above
the layer, so that its quads read one row slot, gave 1,008. Traces of every
accepted AR and stream beat were compared with those of the mutant. Golden and
the scratch frame matched to the cycle. In registers the mutant carried the
same pairs in 4,251 stream beats instead of 4,252, because lanes were grouped
differently. The specification lets a beat wait for the pair's read, states
that only timing changes, and leaves the order between lanes free (Ohrid-TWC
Interface, section 8). No check of the bench can tell the mutant apart without
pinning the cycle of a fill write, which the specification does not give, so it
stays listed as a survivor that the specification allows.

The new run was added to the bench lists of both levels. The sign-off run of
the slice (design, bench, mutants and coverage) passed, with the same draw.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 123 s
   PASS  coverage     3 of 3 items passed, 124 s
   PASS  mutants      2 of 2 items passed, 292 s
           note: survivor 6 (all): rtl/twc_fill_buffer.sv:104: u_fill_buffer.g_entry[1].tag_q[10] stuck at 1
           note: survivor 100 (control): rtl/twc_footprint_merge.sv:134: u_footprint_merge.fill_clear_first stuck at 0

The figures of the two sign-off runs are compared below.

================================  ===========  ===========
Figure                            Before       After
================================  ===========  ===========
drawn mutants caught              27 of 30     29 of 30
control mutants caught            18 of 20     19 of 20
mutants figure                    90%          96.7%
control mutants figure            90%          95%
line and branch coverage          100%         100%
bench runs                        10           11
bench simulation time             11.0 s       20.6 s
slopes run                        \-           0.60 s
================================  ===========  ===========

The simulation times were taken on a machine shared with placement and
sign-off jobs, so most of the increase is load. The top's design and bench
checks pass with the new run, taking 23.0 s of simulation.

Not done: a formal proof for survivors 6 and 100, the top's mutant check with
the new run, and the new run on netlists (gatesim). The argument for survivor
100 rests on reading the fill rule of the specification per pair, and a reading
per cycle would call for a timing check that the bench does not have.
