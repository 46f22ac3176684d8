..
   ----------------------------------------------------------------------------
   k13_shift_hold.rst: shift-mode hold, port registers and the global route's
   repairs
   ----------------------------------------------------------------------------

=====================================================================
Runs PS1 to G20: Shift-Mode Hold, Port Registers and Repair Estimates
=====================================================================

Input: the placed top of run T18 (RTL of commit ``40b8d76``, flow scripts of
``9b6625e`` up to placement), slice views of runs C2 (early) and X1 (routed).
Every run here starts from that placement (5_place.odb). K13 to G19 ran on
working versions of the scripts; G20 and the runs after it use the flow
scripts of commit ``afad50c``. All runs use eight threads. The slice did not
change.

What the stand-in left open (PS1)
=================================

The port skew stand-in of V8 (TW2) failed 56 clk_core port registers at SS
and 44 at FF. A listing of every port register with its arrival and clock
net (a copy of ``checks/port_skew.tcl`` that prints them, on TW2's
width-scaled parasitics) showed that every one of them was a clock gate's
clock pin: the output collector's lane, head and entry gates (92 to 111 ps
before the mean at SS) and two gates of the fetch engine. No flip-flop was
over: the earliest was 29.5 ps before the mean at SS and 27.2 ps at FF
(u_axi_port_enable.enable, 9.7 ps after the mean at SS). The record of D9
had named the AXI port-enable register as the worst; that was wrong and is
corrected there.

A clock gate is no sink of the tree. The SDC helpers that signoff supplies
(``/opt/signoff/sdc.tcl``, read by both modes' constraints) measure the mean
arrival over register clock pins that launch data, and leave out clock
gates. ``checks/port_skew.tcl`` now leaves out every clock pin that has no
launch edge of its own, by the helpers' own test. PS1, the check run again
on TW2's parasitics with that change:

=========  ==========  =============  =============  ======
Corner     registers   earliest (ps)  mean (ps)      over
=========  ==========  =============  =============  ======
SS         421         505.5          535.0          0
FF         421         301.1          328.3          0
=========  ==========  =============  =============  ======

So on V8, with the trunk's resistance scaled by width, port skew passes.
Signoff counts 806 port registers on clk_core; the stand-in's 421 are fewer,
which stays a weakness of the stand-in.

Gate copies for port-path gates (K13, G15, G16; not kept)
=========================================================

Before the cause above was clear, K13 gave every clock gate whose enable
comes from a data input (57 gates, found by timed paths from the inputs to
each gate's ENA pin) a copy for each cluster of at most 12 of its
registers, each driving them without a tree, so that the gate's clock pin
would stand a gate delay before its registers. K13 made 340 copies, and the
balance then needed 1,164 delay pads (N7: 418). The gates' enable now met
a clock pin at the registers' arrival, so hold on their enables from the
inputs needed delay: the tree stage's hold repair added 1,819 cells (N7:
1,298), some of them 132 ps delay cells on axi_rid's and axi_arready's
shared nets. At global route setup read -157.8 ps (G15, with a hold margin
of 15 ps) and -122.9 ps (G16, 10 ps), both on AXI and stream inputs. Since
signoff does not count clock gates, the copies bought nothing there and
were taken out again (K14).

Scan enable and shift-mode hold (K14)
=====================================

K14 is the tree stage with:

- four HB4xp67 delay cells between scan_en's port and its input buffer,
  kept from resizing (about 240 ps at SS, half at FF, against a shift
  period of 10 ns; scan_en is constant in the functional mode);
- hold repair in a shift view (``flow/scripts/top_shift_hold.tcl``): the
  scan enable free and timed from the mean arrival of each clock, as the
  shift constraints time it, and no hold check between the two clocks.

The tree and its balance equal N7's (418 pads, setup -153.9 ps and hold
+13.5 and +7.4 ps on the placement estimate), and the hold repair added the
same 1,298 cells: with the delay cells in front of its tree, scan_en's
paths needed no more, and the scan hops were already repaired.

Repairs at global route (G17 to G20)
====================================

The global-route stage repairs on a fallback estimate: repair_design stops
with EST-0104 on the global route's parasitics (since run K2), and the
repairs then use placement estimates at the top's signal RC. The stage's
summary and reports use the global route's own estimate.

- G17: the stage's hold repair, now in the shift view, put 140 ps delay
  cells (HB4xp67, RVT) on the shared nets behind axi_rid's and
  axi_arready's input buffers, for a 17 ps miss on the fallback estimate;
  on the global route's estimate those paths had 51 ps of hold slack
  without them, and setup read -125.9 ps (axi_rid to
  u_fetch_engine/tag_read_pointer[1]). N7's G14 had happened to need one
  hold cell there.
- G18: the same with ``-setup_margin 100`` on the hold repair: the same
  cells and -125.9 ps, because the fallback estimate reads those inputs'
  setup over 100 ps better than the global route's.
- G19: the data inputs' buffers are taken out of timing during the stage's
  two hold repairs (set_disable_timing, undone after), so that only the
  scan enable, the scan hops and internal paths are repaired there. Setup
  -31.1 ps; hold on the global route's estimate -45.6 ps at SS and -32.9 ps
  at FF, on five fetch engine registers fed by axi_rid and axi_arready.
- G20 adds a last step on the global route's own estimate: every input
  endpoint with less than 10 ps of hold slack gets delay cells right at its
  pin (none on shared nets), sized from the pad delays at SS (the FF
  deficit counted 1.8 times), where its setup slack at SS exceeds the delay
  by 5 ps. Six endpoints got 7 cells; u_fetch_engine/beat_index (43 ps
  needed, 41.5 ps of setup slack) was left.

The slew repair after the last legalization now repeats until no repeater
stands over a slice (G20: 72 moved in the first round, none in the second),
at a 35% margin, and setup is repaired once more on the legal places before
the stage's last hold repair.

==========  ========  =========  =========  ==========  ========================================
Run         Setup SS  Hold SS    Hold FF    slew pins   worst setup path
==========  ========  =========  =========  ==========  ========================================
G14 (N7)    -57.0     \-         \-         13          axis_tready to the collector's FIFOs
G15         -157.8    +19.7      +3.1       14          axis_tready to lane_end[1]
G16         -122.9    +7.6       -1.5       19          axi_rid to tag_read_pointer[4]
G17         -125.9    +16.9      +1.4       14          axi_rid to tag_read_pointer[1]
G18         -125.9    +16.9      -3.4       \-          axi_rid to tag_read_pointer[1]
G19         -31.1     -45.6      -32.9      \-          record_rlo[5] to next_row[1]
G20         -27.9     -4.1       -14.4      35          request_left[1] to read_address[30]
==========  ========  =========  =========  ==========  ========================================

Times are in ps on the global route's estimate at the end of the stage;
slew pins are those over 320 ps at SS in the stage's drv report (G18's and
G19's reports were overwritten). G20 has more than G14: 32 of its 35 are
pins of output collector nets at 320 to 330 ps, and the worst is
wire14780/A at 385 ps. The wider margin of the repeated slew repair did not
reach them, since that repair sees the placement estimate.

Detailed route, swaps and finish (D11, X7, N8, N9)
==================================================

D11 routed G20 in 30 passes (3,243 s, 35.6 GB at eight threads) and left 2
faults: M3 spacing between VSS and net14897 at (2.49, 41.3) and (2.49,
41.8) um, by the die's west edge. The router's reports after passes 20,
25 and 30 list 5, 2 and 2 faults. The
swap stage X7 swapped 269 cells' thresholds; on the flow's own extraction
(which shares signoff's width fault) setup went from -95.8 to -41.1 ps at
SS. Hold there reads -96.6 ps at FF, for the trunk's far end.

N8, the finish of X7, left the four delay cells of the scan enable on no
supply net: they are dont_touch, and OpenROAD refuses every new connection
to such a cell (ODB-0369), so global_connect passed over their VDD and VSS
pins. The finish now releases dont_touch cells for global_connect and keeps
them again (N9, run on N8's swap stage in a side folder and then put in
place of N8's files; its Verilog netlist is N8's byte for byte, and its
timing summary is the same).

Scan shift on N8 (``make -f checks/checks.mk check-scan-shift-ohrid_twc``):
29 chains and 12,415 flops shift through, the slices by stand-in.

Sign-off V10 (whole run on N8, --record)
========================================

V10 ends "SIGNOFF FAIL ohrid_twc (not signed off): 23 passed; failed:
grid, routing, ir; open: slack, clocks, electrical". drc (423 of 2,112
windows, as signoff draws them) and lvs pass, as in V8.

- slack: setup -41.1 ps at SS, u_mesh_setup/request_left[1] to
  read_address[30] (5 endpoints; V8: -68.2 ps, 8); hold -22.4 ps at SS,
  -60.4 ps at TT and -96.4 ps at FF, axis_tready into the output
  collector (5, 81 and 157 endpoints; V8: -9.9, -54.7 and -91.8 ps). Shift
  mode misses on exactly those paths and no others: the scan enable's hold
  miss (V8: -48.4 ps at SS) is gone.
- clocks: port skew 97.1, 120.7 and 136.7 ps at SS, TT and FF (77, 456 and
  486 of 806 port registers over), worst u_axi_port_enable.enable at
  539.8 ps against a mean of 636.9 ps at SS. The tree and the clock pins'
  slew pass.
- electrical: 17 pins over the 320 ps slew limit (V8: 12), worst
  wire14798/A at 972 ps. wire14798's input is a 462 um net from wire14799
  in the west column (12.4, 115.3 um) to the north band (273.1, 282.7 um),
  between two repeaters of the placement stage; the global route's estimate
  did not list it, so the repeated slew repair never saw it.
- routing: D11's 2 faults.
- grid and ir: the delay cells' 8 supply pins on no net (N8).

V11 ran ``--only grid,ir`` on N9, put in place of N8's finish: grid passes
7 of 7 and ir 2 of 2, VDD 1.315% and VSS 1.696% at the top (V8: 1.31% and
1.70%). check-ir-levels on V11 and W7 gives a worst rail of 2.142% summed
over the levels (VSS), within 3%.

Project checks on V10 and W7
============================

=====================================  ============================  ============================
Check                                  signoff's parasitics (H5)     width-scaled trunk (TW3)
=====================================  ============================  ============================
Insertion, SS                          532.3 to 709.7 ps             482.4 to 569.7 ps
Skew, SS                               177.4 ps                      87.3 ps (passes)
Flat setup, func, SS                   -41.1 ps (6 endpoints)        -63.2 ps (54)
Flat hold, func, SS and FF             -19.1 and -84.1 ps            -18.0 and -12.6 ps
Flat hold, shift, SS and FF            -19.1 and -84.1 ps            -18.0 and -12.6 ps
Port registers over 44.4 ps, SS        77 of 806 (signoff)           0 of 421 (passes)
Port registers over 44.4 ps, FF        486 of 806 (signoff)          0 of 421 (passes)
SLVT share                             11.82% of 340,658 cells       \-
IR summed over the levels (on V11)     2.142% (VSS)                  \-
Slice utilization, widest channel      48.6%, 9.936 um               \-
=====================================  ============================  ============================

With the trunk's resistance scaled by width, the clock tree and port skew
pass, and shift mode misses nothing that functional mode does not. The
width-scaled setup miss is a crossing into slice 5,
u_config_crossing.dest_data[6] to g_slice[5].u_slice/layer_width_q[6]
(-63.2 ps; TW2: -51.1 ps on dest_data[2]): the far slice is clocked
earlier on width-scaled parasitics. The check does not name the worst hold
endpoints at the top.

Trials of the global-route stage (G21, G22; not kept)
=====================================================

Two trials from K14's tree, in a scratch copy of the scripts, looked at the
slew pins and the inputs' hold; neither was routed, for lack of time to
route and judge it in this pass.

- G21: a 300 um wire limit in the repeated slew repair and a 20 ps hold
  target for the inputs' own delay cells (31 cells). Setup -20.8 ps, hold
  -1.0 ps at SS and -11.8 ps at FF on the global route's estimate; the same
  35 slew pins as G20, and the 462 um net into wire14798 unchanged.
- That net lies on the scan enable's inverted tree (scan_enable_inverter,
  wire14800, wire14799, wire14798), which the repeated slew repair never
  touches because scan_en is held low by case analysis there; signoff
  judges slew on it all the same. G22 releases scan_en for that repair, as
  the tree stage already does: 15 slew pins on the global route's estimate
  (G20: 35), the 462 um net split, but one new piece of 215 um from the west
  column to the band (wire17113 to wire17112) at 461 ps; setup -30.8 ps,
  hold -3.8 and -14.3 ps.

CI
==

make ci passed 10 of 10 steps in a fresh clone with an empty HOME: CI10 on
``afad50c`` (26.4 minutes, beside D11) and CI11 on ``9322464`` (19.8
minutes).

Weaknesses found here
=====================

- The global-route stage's repairs still run on a fallback estimate
  (EST-0104), which disagrees with the global route's own estimate by up to
  100 ps on input paths; the input hold step works around it for hold
  only.
- u_fetch_engine/beat_index's input hold was left (43 ps needed at SS
  against 41.5 ps of setup slack).
- The stand-in port skew check finds 421 port registers where signoff
  finds 806.
- D11's 2 faults and the 17 slew pins are regressions against N7. The
  worst slew pin sits on the scan enable's tree, which the global-route
  stage's slew repair skips under case analysis (G22).
