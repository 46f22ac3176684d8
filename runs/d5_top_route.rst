..
   ----------------------------------------------------------------------------
   d5_top_route.rst: the top's detailed route on the routability-driven placement
   ----------------------------------------------------------------------------

=========================================================
Runs D4 to V2: the Top Routed, Finished and Judged Whole
=========================================================

Input: the global route of run G7 (placement T15, tree K7), early slice views
of run C2, flow scripts of commit ``a6ed4aa``, RTL of commit ``40b8d76``.

D4 and D5
=========

D4 ran the route stage uncapped at eight threads; D5 ran it with
``TOP_DROUTE_END_ITER=8`` at seven threads, in a folder of its own, once D4's
later passes were seen to run on one core. Both gave the same counts pass by
pass:

====  =======  =======  =======  =======  =======  =======  =======  =======  =======
Pass  1        2        3        6        9        12       13       14       15
====  =======  =======  =======  =======  =======  =======  =======  =======  =======
D4    34,906   7,716    \-       1,116    763      498      357      291      254
D5    34,906   7,716    7,028    1,116    763      \-       \-       \-       \-
====  =======  =======  =======  =======  =======  =======  =======  =======  =======

D4 was stopped during its 16th pass, without a database; its passes from the
ninth on took 13 to 19 minutes each with the router on about one core. D5
ended after 62 minutes with 763 faults, 8.2 GB, and reads at SS on its own
extraction:

::

   Cells                 61173 (std cells with taps), 9725.8 um2
   Setup at slow         WNS   -19.7 ps  TNS    -392.6 ps
   Hold  at slow         WNS    10.6 ps  TNS       0.0 ps
   Setup at fast         WNS   206.3 ps  TNS       0.0 ps
   Hold  at fast         WNS    -2.0 ps  TNS      -5.3 ps

Where the faults are
====================

663 of D5's 763 faults lie in a box of 40 x 40 um at (180 to 220, 285 to 325)
um, the corner of the mesh setup region where D3 stalled too. Mostly M2 and
M4 end-of-line keep-out (287), shorts (236) and spacing (98). The global
route database holds in a 30 x 30 um box there 3,276 cells on 546 um2 (61%):
817 scan flops, 751 HB4xp67 hold buffers and 564 inverters. 716 of the hold
buffers drive a flop's SI pin. The likely cause, not yet confirmed by a
report of the clock arrival on each hop: the mesh entries' registers hang on
leaf copies of a spread clock gate (at most 16 registers a copy), and the scan
chains, stitched by location, hop between copies whose insertion differs, so
nearly every shift hop takes a hold buffer. Routability-driven placement (T15)
did not spread them, since the buffers come after placement.

The cause points at the next fix rather than at more passes: stitch the
chains within each leaf copy's registers (or order them by clock arrival),
which removes the hold buffers from the SI hops, and then place and route
again. That has not been done in this pass.

Z1: closure stage on D5 (not kept)
==================================

``make top-closure`` with ``TOP_DROUTE_END_ITER=4`` at six threads, on the
routed slice's views. Its repair, on its own extraction of D5, took setup
from -178.3 to -5.0 ps at SS and hold from -36.2 to +10.0 ps at FF on
estimates (165 slew buffers, 238 cells resized, 371 hold buffers: 536
inserted, 241 resized, 1,631 nets to route). The incremental route stopped
in its first pass:

::

   [ERROR DRT-1231] Pin u_mesh_setup/g_serializer\[5\].u_serializer.left_fields\[4\]$_DFF_P_/SE does not have access point
   Pin access failed on a rerouted net: 53514 nets are routed again

The fallback routed the whole top again on the guides; after five passes it
left 9,221 faults and read -209.0 ps of setup at SS and -7.4 ps of hold at
FF on extraction, 69 minutes in all. It is not kept, and the finish reads the
detailed route's database by default (``TOP_FINISH_FROM``).

N1, N2: finish of D5 on the routed slice views
==============================================

The finish times the top on the routed slice's views of run X1, where the
route stage had the early views of C2. On OpenROAD's extraction it reads
-178.3 ps of setup at SS (the output collector's owed-ends counters from the
mesh setup, launched at 462.8 ps and captured at 297.1 ps of clock network
delay) and -36.2 ps of hold at FF.

V1, the whole run on N1, was stopped after 26 minutes: Yosys could not read
the netlist that sign-off writes, because 562 tap buffers of the top's tree
carry the names of the nets they drive (``clk_apb_root``, ``clk_trunk_0``),
and every check on the netlist was open. The finish now renames such cells
with a suffix (N2).

V2: whole sign-off run on N2
============================

``signoff run signoff/ohrid_twc.toml -j 8 --record``, about an hour:

::

   SIGNOFF FAIL ohrid_twc (not signed off): 11 passed; failed: equiv, rtl, power, parasitics, constrained, exceptions, levels, record; open: gatesim, structure, crossings, routing, ir, drc, lvs, slack, clocks, electrical, sdc

The eight failures other than those listed open are pending rows that no
longer fail (equivalence, RTL, power, parasitics and the rest now pass); the
rows were removed. The open items, each with its figure in the pending list:

- slack: setup -82.6 ps at SS (fetch engine to a mesh entry's clock gate
  enable), hold -106.1 ps at FF from axis_tready, shift-mode hold -468 ps
  from scan_en to the slices' reset stages;
- routing, drc, lvs: the router's 763 faults, 113 shorts;
- clocks: port skew 107 to 137 ps against 44.4 ps;
- ir: VDD 4.26% at the die's north edge, against 2.5%;
- gatesim: the slices' RTL assertions at time 0 with random initial state;
- structure, crossings, sdc: entries not yet written.

Sign-off's own timing (-82.6 ps) and OpenROAD's extraction in the finish
(-178.3 ps) differ by about 100 ps on this top; which of the two the
difference comes from was not found in this pass.

H1: hierarchy checks on V2 and W5
=================================

``make check-hierarchy HIER_THREADS=6``, 46 minutes, on the whole runs V2
(top) and W5 (slice):

::

   flat_timing: FAIL 5 checks below 0 ps slack: setup func SS -82.6 ps, hold func SS -26.0 ps, hold shift SS -468.2 ps, hold func FF -92.6 ps, hold shift FF -340.2 ps
   clock_tree: FAIL clk_core insertion 728.8 ps, clk_core skew 199.9 ps (insertion at most 595, skew at most 100)
   slvt_share: PASS 11.61% SLVT of 346933 cells (top plus 6 slices; at most 28%)
   floorplan_targets: PASS slice utilization 48.6% (+1.6 points from 47%), widest channel 9.936 um (at most 12)
   ir_levels: FAIL /work/main/build/signoff_top/report.json has no ir result (check open)

The top part of the tree reaches the slices' clock pins at 305.3 ps (slice 0)
to 404.3 ps (slice 5); on placement estimates (K7) the whole tree spanned
499.3 to 596.9 ps.
