..
   ----------------------------------------------------------------------------
   b4_mutant_survivors.rst: surviving mutants of the top-level bench
   ----------------------------------------------------------------------------

====================================
Run B4: Surviving Mutants of the Top
====================================

The sign-off mutant run of ohrid_twc (RTL of commit 576042a, seed of the
configuration) passed, with three survivors in its notes.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 809 s
   survivor 102 (control): rtl/twc_row_table.sv:76: 'fill_write && fill_first' stuck at 1,
     in the logic of g_slice[2].u_slice.u_row_table.g_slot[8].slot_take
   survivor 106 (control): rtl/twc_fetch_engine.sv:271: u_fetch_engine.status_busy[5] stuck at 1
     as the condition of 'stale[s] <= 1'b0;', in the logic of u_fetch_engine.stale
   survivor 108 (control): rtl/twc_fetch_engine.sv:271: u_fetch_engine.status_busy[3] inverted
     as the condition of 'stale[s] <= 1'b0;', in the logic of u_fetch_engine.stale

Each mutant was rebuilt as a netlist bench with a trace of every accepted AR
and every stream beat, and run through all ten runs. Every run passed, and
every trace equalled the unmutated one to the cycle.

Survivor 102 reloads a row slot's base, row and epoch registers on any written
beat of that slot rather than only its first. The write stage's tag always
holds the last written beat, and rows of one slice reach one slot in order
(rows ascend within a band, the fabric returns reads of one ID in order, and
the band end marker separates bands), so a later beat carries the fields of the
first. A write in the cycle of a slice reset clears the slot's valid bit, and
the next beat to the slot is a first beat. A probe over all ten runs, six
slices and 32 slots never saw the mutant load a value other than the slot's
contents. The mutant is taken as equivalent.

Survivors 106 and 108 remove the stale hold of one slice in the fetch gate
(Ohrid-TWC Specification, section 12.1). The hold is conservative, because
slice 0 is active in every band and already bounds the first rows. A scratch
frame sequence that leaves the mutated slice as the only stale one moved the
frame's first texel read six cycles earlier, with the same addresses, the same
pairs and a passing bench:

.. code-block:: text

   unmutated    TRACE AR 2806 0 1003e780 1 / 2807 0 1003e900 1 / 2809 ...
   mutant 106   TRACE AR 2800 0 1003e780 1 / 2801 0 1003e900 1 / 2803 ...

The specification leaves the cycle of the first read free, so no check of the
bench can tell the mutants apart without pinning the implementation's timing.
They stay listed as survivors that the specification allows. The section now
states the hold.

Not done: a formal proof of equivalence for any of the three; the reasoning
above rests on the fetch order, which a proof that cuts the slices out does
not see. RTL assertions in twc_coord_receiver and twc_pair_buffer fire before
the first reset when every register starts at 1 (a Verilator start value),
because their guard reads a register that is not yet reset. The sign-off
benches start from zeros and do not meet it.
