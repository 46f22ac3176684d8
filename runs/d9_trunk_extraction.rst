..
   ----------------------------------------------------------------------------
   d9_trunk_extraction.rst: trunk guides, a clean route and the trunk's RC
   ----------------------------------------------------------------------------

===============================================================
Runs D9 to V8: Trunk Guides, a Clean Route and the Trunk's RC
===============================================================

Input: the synthesized top of run T16 (RTL of commit ``40b8d76``), slice views
of runs C2 (early) and X1 (routed). D9 to V7 start from G12's global route
(flow scripts of ``0d1c4c7`` up to that stage). T18 to V8 are the top built
again from its floorplan with the flow scripts of ``9b6625e``. All runs use
eight threads. The slice did not change.

Trunk guides (D9)
=================

On N5 the global router had laid the M6 of trunk wires 6 and 7 beside the
corridor, and the detailed router took them down to M2 and M4 around the
rails' via stacks. The detailed-route stage now replaces the guides of every
trunk wire in the band before routing: M6 along the corridor's middle gcell
row (281.58 to 282.15 um) and M5 upright from each pin's gcell to it
(7_route.log: "Trunk guides: 6 wires along the gcell row 281.58 to 282.15
um"). The pass cap was raised from nine to 17, then to 31.

Routed length by layer and width (um), from the finished databases:

=============  =========================================  =========================================
Wire           N5 (D8)                                    N6 (D9)
=============  =========================================  =========================================
clk_trunk_3    M6 0.16: 113.1, M4 0.024: 8.2              M6 0.16: 113.5, M4 0.024: 7.7
clk_trunk_6    M6 0.16: 85.0, M4 0.024: 24.8, M2: 13.7    M6 0.16: 113.3, M4 0.024: 7.8, M2: 1.1
clk_trunk_7    M6 0.16: 58.0, M5 0.12: 61.7, M4: 7.6      M6 0.16: 64.1, M5 0.12: 60.2, M4: 0.3
=============  =========================================  =========================================

D9 took 17 passes (3,286 s): 95 faults after the seventh, 8 after the 15th
and 23 after the 17th, 20 of them the router's recheck markers around (344.5,
287) um. Sign-off V7 on N6 finds 3 of them (two M3 spacings to VSS, one
short), and its drc passes every rule.

The trunk's resistance in extraction
====================================

The routed trunk still put the far slices late in extraction (N6: slice pins
335.6 to 379.7 ps at SS, skew 174.3 ps across the hierarchy). The extracted
resistance of the trunk explains it. V6's parasitics (SS.spef) give the
60 um run of clk_trunk_4 between its driver's and its pad's taps, one 0.16 um
M6 wire, as::

   8 *44055:42 *44055:44 711.82

That is 11.9 ohm/um, the kit's extraction rules' value for M6 at its minimum
width of 0.032 um::

   Metal 6 RESOVER
   WIDTH Table 1 entries:  0.032
   ...
   0 0 0 0.0118795

Every layer's resistance table in the rules has one width, and the extractor
gives a wire of any width that width's resistance. A wire five times as wide
has a fifth of the resistance, so signoff's parasitics, which come from the
same rules, take the trunk's 0.16 um wires at five times their resistance.
The tree stage balances the trunk at 2.85 ohm/um (0.16 um M6 at 1.2 times).
The finish's own extraction shares the fault.

A stand-in, ``flow/scripts/spef_trunk_width.py``, rebuilds the resistor tree
of each net with a non-default rule from its routed shapes, each wire at the
rules' resistance times minimum width over drawn width, each via at its cut
resistance, and spreads the net's extracted capacitance over its wires.
``make -f checks/hierarchy.mk check-trunk-width`` runs the clock tree, flat
timing and port skew scripts on it. The rules' capacitance tables have one
width too, and the stand-in keeps the extracted capacitance, so it leaves
out the wide wire's extra area capacitance and reads the trunk somewhat
fast. On V6's parasitics (TW1):

==============================================  ==================  ==================
Figure                                          V6 parasitics       width-scaled (TW1)
==============================================  ==================  ==================
Insertion across the hierarchy, SS              533.9 to 715.4 ps   477.3 to 580.8 ps
Skew across the hierarchy, SS                   181.5 ps            103.5 ps
Slice pins, SS                                  325 to 384 ps       227 to 262 ps
Flat setup, func, SS                            -100.8 ps (H3)      -73.9 ps
Flat hold, func, FF                             -80.7 ps (H3)       +4.1 ps
Flat hold, shift, SS and FF                     -11.7, -80.7 (H3)   -27.0, -19.3 ps
==============================================  ==================  ==================

The first column's clock figures are the finish's on N5; H3's are on V5.

The port skew script takes the registers on the timed paths from and to the
data ports, and compares their clock arrival with the mean over the top's
registers, as signoff does. It finds fewer port registers than signoff. On
V6's own parasitics at FF it finds 477 on clk_core (signoff: 806), with the
same mean (429.4 ps) and nearly the same worst register
(u_axi_port_enable.enable at 301.6 ps, signoff 302.4 ps), 134 of them over
44.4 ps (signoff: 500).

Rebuild (T18 to N7)
===================

The top was built again from its floorplan with:

- the two rows within 0.8 um of the north edge taken out (2_floorplan.log:
  "North edge: 2 rows taken out"), because the top row's upper rail ran
  0.11 um below the M5 AXI pins and its via stack under each M7 strap broke
  M5.S.2 beside them (V5, V6);
- a second slew and load repair after the last legalization at global
  route, for repeaters moved off the slices (wire14848 drove 461 um with
  1.46 ns of slew at SS in V6);
- the trunk guides and the pass cap of D9.

G13 ran that second repair with a wire length limit of 150 um as well. It
put 479 buffers on 87 nets, and setup at SS on global-route estimates fell
from -50.8 to -255.3 ps (RSZ-0065: "max wire length less than 207u
increases wire delays"). It was stopped before its detailed route, and G14
repairs slew and load only: 54 buffers on 9 nets, setup -57.0 ps, hold at FF
-0.6 ps, no overflow. 13 pins stay over the slew limit on its estimates.

D10 on G14 ends with no fault after 27 passes (3,037 s, 29.6 GB at eight
threads)::

   Start 25th optimization iteration. -> 1
   Start 26th guides tiles iteration. -> 0

=========================================  ==============  ==============  ==============
Figure (N7 is D10's finish)                N5              N6              N7
=========================================  ==============  ==============  ==============
Router faults                              85              23              0
Setup, SS, finish's extraction             -97.4 ps        -62.9 ps        -68.2 ps
Hold, FF, finish's extraction              -97.8 ps        -85.7 ps        -90.9 ps
Skew across the hierarchy, SS, extraction  181.5 ps        174.3 ps        173.0 ps
Skew, SS, width-scaled trunk               116.0 ps        \-              99.6 ps
Skew, FF, width-scaled trunk               110.0 ps        \-              84.7 ps
Insertion, SS, width-scaled trunk          582.7 ps        \-              571.8 ps
=========================================  ==============  ==============  ==============

The width-scaled figures of N5 and N7 come from the finish's database and
SPEF, rebuilt by the stand-in and timed in OpenROAD (not signoff's
parasitics).

Sign-off of the rebuild (V8, TW2, H4)
=====================================

V8, the whole run on N7 with ``--record``, passes 25 checks (V6: 22, V7 on
N6: 22). Routing, drc, lvs and the static drop pass for the first time::

   PASS  lvs          7 of 7 items passed
   PASS  routing      5 of 5 items passed
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row ohrid_twc:ir: remove the row

The VDD drop fell from 4.76% (V6, worst at a clock buffer in the top row,
(300.9, 323.5) um) to 1.31%, and VSS stays at 1.70%, both within the top's
2.5%. The top row's rails had been the weakest point of the grid, and the
row is gone with the fix for M5.S.2. V8's verdict is FAIL only on the stale
ir row, which is now removed; V9, an ``--only ir`` run on N7 without it,
passes 2 of 2 items.

Open in V8:

- slack: setup -68.2 ps at SS on u_mesh_setup/request_left[1] to
  read_address[30] (8 endpoints); hold -91.8 ps at FF from axis_tready to
  u_output_collector/g_lane[5].u_fifo.write_pointer[2] (137 endpoints),
  -48.4 ps at SS in shift from scan_en (39 endpoints);
- clocks: port skew 95.5, 120.0 and 136.5 ps at SS, TT and FF, worst
  u_axi_port_enable.enable, clocked early;
- electrical: 12 pins over the slew limit at SS, worst wire14798/A at
  948 ps (V6: 25, worst 1,465 ps).

The project's checks on V8 and the slice's W7:

=====================================  ============================  ============================
Check                                  signoff's parasitics (H4)     width-scaled trunk (TW2)
=====================================  ============================  ============================
Insertion, SS                          532.3 to 705.3 ps             483.8 to 571.1 ps
Skew, SS                               173.0 ps                      87.4 ps (passes)
Flat setup, func, SS                   -68.2 ps (8 endpoints)        -59.8 ps (57)
Flat hold, func, FF                    -78.4 ps (124)                -2.0 ps (1)
Flat hold, shift, SS and FF            -38.6 and -78.4 ps            -19.0 and -17.8 ps
Port registers over 44.4 ps, SS        77 of 806 (signoff)           56 of 477
Port registers over 44.4 ps, FF        486 of 806 (signoff)          44 of 477
=====================================  ============================  ============================

What the stand-in leaves open is the tree's own: its worst port "register"
at SS, 110.7 ps before the mean, is the clock pin of an output collector lane
gate (u_output_collector/g_lane[2].u_lane_gate), not the AXI port-enable
register as first written here (run PS1 in runs/k13_shift_hold.rst, which
lists every port register; u_axi_port_enable.enable is 9.7 ps after the mean
at SS and 27.2 ps before it at FF). scan_en's paths lack hold delay. The
setup miss is a logic path of the mesh setup unit that runs through the
fetch engine's repeaters.

ECO trial (Z2, not kept)
========================

Z2 put two HB4xp67 delay cells behind scan_en's port buffer on N7's swap
stage database, in a scratch folder, to give the shift-mode hold paths into
the SE pins about 100 ps. The flow's own timing of the unchanged database
reads that hold at -39.3 ps at SS (V8: -48.4 ps). The incremental detailed
route stopped three times on DRT-1231 at pins of untouched nets (first
u_mesh_setup/g_entry[5].entry[117] SE). Freeing the nets of the cells
within 2 um of each such pin took 822 nets' wires, and because they were
freed after the incremental global route they had no guides: ten passes
left 1,976 faults, and the trial was stopped. A retry must run the
incremental global route again after freeing nets.
