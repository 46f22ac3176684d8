..
   ----------------------------------------------------------------------------
   e4_slice_closure.rst: the slice's closure, threshold swaps and sign-off
   ----------------------------------------------------------------------------

=============================================================
Runs E4, X1 and W3 to W5: the Slice Closed and Signed Off
=============================================================

Input: the routed slice of run R5 (clean, 51,850 cells), flow scripts of the
commit that adds the stage ``7_4_eco``, RTL of commit ``072a346``. Every run
at seven threads.

E4: closure with SRAM feed repeaters and a full reroute
=======================================================

Two faults of the earlier closure runs were mended:

- **SRAM clock feeds.** On R5's extraction the feed of SRAM 5 ran 248 um from
  the tree's leaf to the buffer beside the clock pin, and read:

  ::

     sram 5: feed A arr 172.4 | _1/A slew 361.3 arr 315.3 | _1/Y arr 380.0 slew 40.3
     g_bank\[5\].u_bank.u_ram clk arr 384.0 slew 31.2

  The clock-tree stage counts 0.15 ps a um of feed wire, which held up to
  about 100 um (banks 0, 1, 3: 55 to 73 ps of slew) and not beyond. The
  closure stage now splits every feed longer than 120 um into equal segments
  with BUFx16f repeaters on the wire's path (feed 4: 150.7 um, one repeater;
  feed 5: 248.3 um, two; feed 6: 142.9 um, one). The SRAM clock pins then
  span 254.1 to 321.2 ps at SS, against 253.3 to 359.5 ps on the same
  extraction before.
- **Router stop on pin access (DRT-1231).** E2 and E3 routed the ECO's nets
  incrementally and stopped 40 minutes in, on flop pins of nets that the ECO
  itself had rerouted. E4 routes the whole slice again on the guides after
  the ECO: 18,141 faults after the first pass, 3,608, 3,217, 199, 1 and 0
  after the sixth, 73 minutes and 22.4 GB in all.

=============================  ===================  ===================
Figure (own extraction)        R5 (closure input)   E4
=============================  ===================  ===================
setup at SS                    -19.9 ps (-89.4)     -4.0 ps (-16.6)
hold at SS                     +20.2 ps             +20.9 ps
hold at FF                     -29.0 ps (-383.2)    -5.3 ps (-5.3)
conflict-check slack           76.2 ps              80.4 ps
registers' insertion at SS     269.1 to 320.0 ps    270.0 to 322.5 ps
SRAM clock pins at SS          253.3 to 359.5 ps    254.1 to 321.2 ps
cells                          51,850               51,966
router faults                  0                    0
=============================  ===================  ===================

E4 inserted 116 cells (4 feed repeaters, 6 slew buffers of repair_design, 106
hold buffers) and resized 112 (100 of them threshold swaps).

W3: whole sign-off run on E4
============================

``signoff run signoff/twc_slice.toml -j 7 --record`` on the finish of E4, 16
minutes: 24 checks passed; slack, clocks and electrical failed. Clocks and
electrical failed only on their pending rows:

::

   FAIL  electrical   13 of 14 items passed, 196 s
           fail pending/*: nothing fails under the pending row twc_slice:electrical: remove the row
   FAIL  slack        33 of 36 items passed, 197 s
           fail setup/func/SS: -0.003986 ns (at least 0), g_stepper[1].u_stepper.row_slot[17]$_SDFF_PN0_/QN to u_window_map.map_address[65]$_DFF_P_/D; 9 of 10863 endpoints miss, by 0.01626 ns in all
           fail hold/func/FF: -0.005302 ns (at least 0), u_read_crossbar.g_eye[1].g_tap[2].tap_select[2]$_SDFF_PP0_/QN to u_read_crossbar.g_eye[1].swapped_q[1]$_DFF_P_/SI; 1 of 10863 endpoints miss, by 0.005302 ns in all
   FAIL  clocks       10 of 11 items passed, 732 s
           fail pending/*: nothing fails under the pending row twc_slice:clocks: remove the row

The scan enable (W2: 566 ps at the trunk buffers, 4,217 SE pins over 320 ps)
and the clock slew at TT (W2: 105.7 ps at 34 pins) are thereby closed by the
clock-tree stage of C2 and E4's repair. Sign-off's setup and hold figures
equal the closure stage's own to 0.1 ps.

X1: threshold swaps (stage 7_4_eco)
===================================

A further closure round would route the whole slice again. The new stage
``slice_eco.tcl`` changes only flavours, which keep each cell's footprint and
pins, so no wire moves and the closure's parasitics stay valid. It loads SS,
TT and FF:

- setup at SS: each path short of a 5 ps margin gets its cells one flavour
  faster (RVT to LVT, LVT to SLVT), the cell with the largest delay first,
  until it meets the margin; a swap that does not help, or that leaves a hold
  path through the cell under 6 ps and worse than before, is undone. 22 cells
  were swapped;
- hold at TT and FF: a path under 6 ps (the margin that flat timing may take,
  per the tool notes on partitions) gets a cell of its data path one flavour
  slower, the launching flop first, if the setup slack through the cell stays
  over 20 ps. Three flops went from LVT to RVT:

  ::

     Hold swap  u_read_crossbar.g_eye[1].g_tap[2].tap_select[2]$_SDFF_PP0_   SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, hold -5.3 to 4.1 ps, setup through it 192.2 ps
     Hold swap  u_footprint_merge.bank_read_address[48]$_DFF_P_              SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, hold 3.4 to 11.0 ps, setup through it 513.5 ps
     Hold swap  u_footprint_merge.bank_read_address[52]$_DFF_P_              SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, hold 4.7 to 12.2 ps, setup through it 505.8 ps

  The first path is a direct QN to SI hop with nothing else to slow, so it
  stays at 4.1 ps, under the 6 ps aim but met.

=============================  ===================  ===================
Figure (E4's extraction)       E4                   X1
=============================  ===================  ===================
setup at SS                    -4.0 ps (-16.6)      +5.1 ps (0)
hold at SS                     +20.9 ps             +29.0 ps
hold at TT                     +5.1 ps              +16.8 ps
hold at FF                     -5.3 ps              +4.1 ps
setup at FF                    +98.6 ps             +101.1 ps
conflict-check slack           80.4 ps              86.7 ps
cells changed                  \-                   25 swapped, none added
=============================  ===================  ===================

The stage's first version went wrong three ways, each seen on a run:

- the session crashed (signal 11) in the global router's callback when a
  swap marked nets with no incremental global route open; the stage now opens
  one;
- path objects went stale after a swap and crashed the session; endpoints are
  now named first and each path is found again;
- ``repair_timing -setup -sequence vt_swap`` left 82 nets without their
  detailed wiring, and ``global_route -end_incremental`` 12 more. W4, the
  whole run on that version, failed routing (94 open nets), parasitics,
  slack (hold at TT and FF on the unwired nets) and lvs and drc (the GDS was
  left from E4, because KLayout, which also reads the LEF files beside a DEF,
  found the slice's new views there and stopped on the macro twc_slice
  defined twice). The stage now swaps cells itself and leaves the incremental
  global route open, and the GDS is streamed from a folder of its own.
  Counted by script after the stage: no net without wiring.

W5: whole sign-off run on X1
============================

``signoff run signoff/twc_slice.toml -j 7 --record`` on the finish of X1, 14
minutes:

::

   PASS  electrical   13 of 13 items passed, 116 s
   PASS  slack        36 of 36 items passed, 118 s
   PASS  clocks       10 of 10 items passed, 437 s
   PASS  routing      5 of 5 items passed, 631 s
   PASS  drc          3 of 3 items passed, 745 s
   PASS  mutants      2 of 2 items passed, 828 s
   SIGNOFF PASS twc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Sign-off reads setup +5.12 ps and hold +4.07 ps, 27,063 timed endpoints,
68.6 mW on the workload's activity and 412,817 um of wire. The mutant check
passes with five survivors named in its notes (fill buffer tag bit, merge
held address bit, stepper step bit, and two in the merge unit's fill write
logic); they have not yet been given sharper tests.

Notes on the runs
=================

- The closure stage's own log of E4 was overwritten when an edit of
  ``slice_closure.tcl`` (the fault report's file name, below) made make start
  the stage again; that session was stopped within two minutes. E4's figures
  above come from its summary, its router log (``7_3_closure_route_1.log``)
  and the console of the run. The restarted session rewrote the input's
  extraction, from the same database, before it was stopped.
- E4's router wrote its fault report to a file named ``$drc_report`` in the
  working folder, because ``tee`` was given the command in braces and passed
  its variables unsubstituted. The router's own log shows 0 faults after the
  sixth pass, and W5's routing and drc checks pass. The closure scripts of
  both levels now give ``tee`` a list. The stage was not run again for that
  change, whose only effect is the report's name.
