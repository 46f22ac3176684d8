..
   ----------------------------------------------------------------------------
   z3_top_closure.rst: the closure stage on the routed top
   ----------------------------------------------------------------------------

==========================================
Runs Z3 to Z6: Closure on the Routed Top
==========================================

Input: the detailed route D11 of the top (RTL of commit ``40b8d76``, flow
scripts of ``afad50c`` up to detailed route), and the routed slice's views
of run X1. Every run here starts from D11's database (7_route.odb); Z3 to Z5
ran on working versions of ``flow/scripts/top_closure.tcl``, Z6 and the runs
after it on the scripts of commit ``f08d67e``. All runs use eight threads.
The slice did not change.

The stage (``make top-closure``) has two sessions. The first renames the
clock tree's tap buffers apart from their nets (run Q2), writes the
database and extracts it with the kit's rules. The make rule then rebuilds
the resistance of the ten nets with a non-default rule (the 0.16 um clock
trunk) at their drawn width (``flow/scripts/spef_trunk_width.py``), because
the kit's rules give every layer one width and the trunk five times its
resistance (runs/d9_trunk_extraction.rst). The second session repairs on
those parasitics, legalizes the changed cells with every other cell locked,
routes the changed nets globally in the router's incremental mode and the
top in detail. The swap stage after it (``make top-eco``) now reads the same
width-scaled parasitics.

Why width-scaled parasitics
===========================

On the kit's parasitics hold at FF misses by 96.6 ps on D11 (axis_tready
into the output collector, 157 endpoints), on width-scaled ones by 24.2 ps
(axi_rid into the fetch engine's beat_index). A repair to the first would
put about 100 ps at FF, some 200 ps at SS, on input paths whose real miss
is a quarter of that. Setup reads the other way: -70.2 ps on width-scaled
parasitics, where the kit's read -95.8 ps before the swaps of X7.

========================  =================  =================
D11, extracted            kit's rules        trunk by width
========================  =================  =================
Setup at SS, WNS / TNS    -95.8 / -958.9     -70.2 / -998.2
Hold at SS, WNS           -32.1              -14.0
Hold at FF, WNS / TNS     -100.7 / -7147.9   -24.2 / -89.8
========================  =================  =================

The first column is X7's extraction before its swaps
(7_4_eco_before_summary.txt), the second the closure's
(7_3_closure_before_summary.txt).

The slice's scalar view (found on Z3's input)
=============================================

Flat timing on V10 (TW3) failed setup by 63.2 ps from
u_config_crossing.dest_data[6] into slice 5's layer_width_q[6], where the
top, timed on the slice's view, read -9.3 ps for the same path on Z3's
input. The slice's Liberty gives each input one setup and one hold value:

::

    pin("cfg_layer_width[6]") ...
        timing_type : setup_rising;
        rise_constraint(scalar) { values("-131.79385"); }
        fall_constraint(scalar) { values("-124.16926"); }

write_timing_model took them at an ideal transition at the pin (the views'
SDC leaves the inputs undriven), while the top brings 222.5 ps of slew to
that pin after five repeaters. Flat, the slice's first input buffer
(hold10868, a BUFx2 SLVT) then takes 120.6 ps with its wire; the view's
value is 54 ps short, about 0.24 ps for each ps of slew. Of the slices'
2,076 data inputs, 133 see more than 100 ps at SS on D11 and the worst
300 ps. A BUFx2 at the pin costs about 25 ps at SS, which is what the
view's error reaches at 100 ps, so the closure gives each input over 100 ps
a buffer at its pin (Z4 on).

Z3: incremental detailed route (not kept)
=========================================

Repair on width-scaled parasitics: repair_design with the scan enable
released (43 slew pins, 32 buffers), hold in both modes with a margin of
8 ps (114 endpoints, 93 delay cells; none left in shift mode's view), setup
by the repair's default moves (92 endpoints; 47 cells resized, 13 pin
swaps). Its own estimate after repair: setup -15.0 ps at SS (4 endpoints),
hold +14.6 ps at SS and -2.9 ps at FF. 139 cells added, 41 resized, 407
nets to route; the incremental global route had no overflow.

The detailed router stopped in its first pass on an untouched scan flop's
SE pin:

::

    [ERROR DRT-1231] Pin u_output_collector/g_lane\[3\].u_fifo.g_entry\[0\].entry\[64\]$_DFF_P_/SE does not have access point
    Pin access failed on 1 pins: 446 more nets lose their wires (attempt 1)

With the nets of the cells within 2 um unrouted too, it ran all 30 passes:
3,441, 717, 665, 531, 520 faults, and 518 to 520 from the fifth pass to the
thirtieth, mostly shorts (M2 170, M6 85, M4 57) between new and kept wires,
several every 4 um along the north band at gcell edges. The stage took
948 s and 9.9 GB. Z4, the same repair with the slice-input buffers, was
stopped in its incremental route.

Z5: the top routed again whole
==============================

The guides are kept: those of the changed nets come from the incremental
global route, the trunk's from the route stage (the incremental global route
left all 213 trunk guides as they were). Every signal and clock wire is
taken off (47,889 nets) and the detailed router runs with the route stage's
pass count.

- Repair as in Z4: 133 slice-input buffers, 43 slew pins (32 buffers), 93
  hold cells, setup 91 endpoints (46 resized); 272 cells added, 40 resized,
  658 nets changed; no global-route overflow.
- Detailed route: 28,613 faults after the first pass, none after the 21st;
  2,558 s for the stage, 31.5 GB.
- Swaps X8 on Z5, on width-scaled parasitics: setup -109.8 ps at SS before
  (TNS -651.3 ps, 37 endpoints under 5 ps), 53 swaps; left setup -29.0 ps at
  SS (u_mesh_setup request_left[3] to read_address[30], where the setup
  check's launching clock arrives at 590.4 ps and its capturing clock at
  487.2 ps), -23.9 ps on the configuration crossing's
  capture gate enable; hold +10.8 ps at SS and +5.5 ps at FF.
- Finish N10, on the kit's parasitics: setup -77.6 ps at SS (slice 5's
  coord_ready into the mesh setup unit's serializer), hold -35.9 ps at SS
  and -108.1 ps at FF (axis_tready), and 18 pins over the slew limit, the
  worst wire17332/A at 772.6 ps.

Diagnosis of the slew: repair_design, on a database whose parasitics come
from a SPEF, has none for the nets that it makes (EST-0027, "no estimated
parasitics. Using wire load models", and the kit's libraries have no wire
load). It split the scan enable's 462 um net into pieces and drove a 288 um
piece with a BUFx2 (wire17333). A trial on Z5's input (Q5) with placement
estimates loaded under the SPEF left the routed nets to those estimates:
repair_design then added 8 buffers for 43 pins and left wire14780/A at
448 ps on a 220 um net that runs on M2 to M4.

Z6: slew repeaters placed by the script
=======================================

Each pin over 290 ps at SS (the limit less 30 ps), with the scan enable
released, is mended by the stage itself: the pins of one net that break it
get BUFx12f repeaters on the straight line from the driver, one every 150 um
of Manhattan distance and at least one, the last taking those pins. On D11
that is 16 nets and 18 repeaters (the scan enable's 427 and 365 um pieces
take two each). The setup repair keeps to sizing and swaps, since a buffer
or clone that it adds would have no parasitics either.

- Repair: 133 slice-input buffers, 18 slew repeaters on 16 nets, 70 hold
  cells in the functional view (114 endpoints; shift mode's view found
  none under its 8 ps margin that needed a cell), setup by sizing (91
  endpoints, 46 resized); its estimate after repair: setup -16.2 ps at SS,
  hold +14.6 ps at SS and -2.9 ps at FF. 233 cells added, 42 resized, 585
  nets changed; no global-route overflow.
- Detailed route: 28,538 faults after the first pass, 36 after the ninth,
  none after the 24th; 2,506 s for the stage, 27.8 GB.
- Swaps X9 on width-scaled parasitics: setup -78.5 ps at SS before (TNS
  -623.2 ps, 26 endpoints under 5 ps), 56 setup and 5 hold swaps; left
  read_address[30], [31], [29] and [28] of the mesh setup unit at -27.4,
  -23.1, -10.9 and -4.0 ps, the configuration crossing's capture gate
  enable at -8.0 ps and the reset collector's rst_out_n at -0.1 ps. After
  the swaps: setup -27.6 ps at SS (TNS -74.4 ps), hold +10.4 ps at SS and
  +6.4 ps at FF.
- Finish N11, on the kit's parasitics: setup -73.8 ps at SS (slice 5's
  coord_ready into the serializer), hold -29.3 ps at SS and -101.6 ps at FF
  (axis_tready), 3 pins over the slew limit in the functional view:
  slew_repeater_017316/A at 560.9 ps, slew_repeater_217317/A at 435.8 ps
  and slice_input_5917242/A at 331.9 ps.

Two faults of Z6's slew repair are seen in its log. insert_buffer appends
a number to the name that it is given, so the second repeater of the two
nets that take two was asked for the pins of "slew_repeater_0/A", which did
not exist (STA-0363), and took the net's loads as they stood. And the
repeaters were placed on the straight line from driver to pin: from the
west column to the north band that line crosses the slices, and the
legalizer moved the repeaters to the bands' edges. The two slew pins left
are the first repeaters of those two nets.

Z7 and Z8: useful skew and L-shaped repeater paths
==================================================

Both start from D11 with the scripts of Z6 changed in three ways:

- the slew repeaters follow an L-shaped path from driver to pins, turning
  at the corner that lies outside the slices' row, and the next repeater
  takes the input of the one just placed, found as the driver of its pin;
- useful skew: a flip-flop whose D still misses setup after the repair, by
  the stage's estimate, is clocked later by BUFx2 cells (counted at 20 ps
  at SS and 12 ps at FF) between its leaf clock net and its clock pin, aimed
  20 ps over the miss, if its D keeps 10 ps of hold and the paths that it
  launches 50 ps of setup, and never more than three;
- in Z7 a second hold repair of the whole top followed. It put a delay on
  axis_tready's fanout: setup -106.5 ps at SS into the output collector's
  entry gates, by the stage's estimate. Z7 was stopped in its detailed
  route. In Z8 the scan input of each skewed flip-flop gets one HB1 delay
  cell for each clock buffer instead, since the later clock takes the same
  hold room from it in shift mode (read_address[30] kept 19.6 ps there on
  X9).

A trial of the useful-skew step on X9's database (Q6) crashed OpenROAD
(Path::vertex) when a pin's slack was read while path objects from
find_timing_paths were still held; the step now reads all endpoints and
slacks first.

Z8:

- Repair: 133 slice-input buffers, 18 slew repeaters on 16 nets, 70 hold
  cells, 46 cells resized for setup; useful skew on read_address[30],
  [31] and [29] (2 buffers each, on 2 leaf clock nets, 4 cells) with 6
  delay cells at their scan inputs. Estimate after repair: setup +0.9 ps
  at SS, hold +14.6 ps at SS and -2.9 ps at FF. 245 cells added, 42
  resized, 602 nets changed; no global-route overflow.
- Detailed route: 28,371 faults after the first pass, none after the
  24th; 2,757 s, 30.6 GB.
- Swaps X10 on width-scaled parasitics: setup -68.6 ps at SS before (TNS
  -513.3 ps, 25 endpoints under 5 ps), 60 setup and 9 hold swaps. After:
  setup +3.4 ps at SS (read_address[28], under the swap stage's 5 ps
  margin), hold +15.2 ps at SS and +5.1 ps at FF. On width-scaled
  parasitics the top meets setup and hold.
- Finish N12, on the kit's parasitics: setup -74.1 ps at SS (slice 5's
  coord_ready into the serializer, as N11), hold -35.4 ps at SS and
  -106.1 ps at FF (axis_tready), one pin over the slew limit in the
  functional view, slice_input_5817241/A at 324.3 ps.

Sign-off
========

V12, the whole run on N11 (Z6), with --record: 25 checks pass, drc, lvs
and routing among them (no router fault; the run fails only because the
pending row for routing had become stale, and the row is removed). Open:

- slack: setup -73.8 ps at SS (27 endpoints, slice 5's coord_ready into
  the mesh setup unit's serializer); hold -29.6 ps at SS, -67.5 ps at TT
  and -102.4 ps at FF (40, 85 and 166 endpoints, axis_tready into the
  output collector), the same in shift mode;
- clocks: port skew 91.7 ps at SS, 116.0 ps at TT and 132.2 ps at FF
  against 44.4 ps (77, 243 and 486 of 806 port registers over), worst
  u_axi_port_enable.enable;
- electrical: 3 pins over the slew limit at SS, 2 at TT and FF, in both
  modes: slew_repeater_017316/A at 560.9 ps and slew_repeater_217317/A at
  435.8 ps (the two-repeater nets of Z6's fault above) and a slice-input
  buffer's input (V10: 17 pins, worst 972 ps).

Signoff's version is still 1.6d, and its extraction still gives the
trunk the resistance of a minimum-width wire: the clocks and slack items
read as in V10. Its configuration takes a corner's own extraction rules
(rcx); rules with a second width on M6 and M7 would have to be derived
from the kit's rules file, which the project does not copy, or fitted to a
field solver, which this machine lacks.

V13, an --only run on N12 (the committed flow; logic, timing and layout
groups, lvs and gatesim; lock, design, bench, coverage, mutants, drc,
levels, goals and faults not run): 18 checks pass, routing (no fault) and
lvs among them. Open:

- slack: setup -74.1 ps at SS (26 endpoints, slice 5's coord_ready into
  the serializer); hold -37.8 ps at SS, -71.8 ps at TT and -104.9 ps at FF
  (48, 86 and 169 endpoints, axis_tready), the same in shift mode;
- clocks: port skew 94.4, 118.5 and 134.7 ps at SS, TT and FF (77, 480 and
  486 of 806 port registers over), worst u_axi_port_enable.enable;
- electrical: one pin, slice_input_5817241/A at 324.3 ps at SS, in both
  modes.

Hierarchy checks
================

H6 (``make check-hierarchy`` on V12 and W7, signoff's parasitics): SLVT
11.82% of 340,891 cells; slice utilization 48.6% and widest channel
9.936 um; worst rail summed over the levels 2.142%: these pass. Clock
insertion 532.5 to 701.5 ps at SS, skew 169.0 ps; flat timing: setup
-53.0 ps at SS (26 endpoints), hold -28.2 ps at SS and -86.8 ps at FF (135
endpoints), in func and in shift: these fail.

TW4 (``check-trunk-width`` on V12 and W7): clock insertion 476.6 to
569.2 ps at SS, skew 92.6 ps (pass). Flat timing: setup -27.6 ps at SS
(14 endpoints, the mesh setup unit's read_address; the configuration
crossing into slice 5 at -16.4 ps, where TW3 read -63.2 ps before the
slice-input buffers), hold +10.4 ps at SS and +4.1 ps at FF in both
modes; port skew passes at SS and FF, 0 of 421 port registers over, the earliest 30.9 ps before the mean at SS and 23.1 ps at FF.

TW5 (``check-trunk-width`` on V13 and W7): clock insertion 478.5 to
584.8 ps at SS, skew 106.3 ps (fail). The three registers that Z8 clocks
later for setup now come last: on X10's width-scaled parasitics their
clock arrives at 635.4 to 635.6 ps (late, with the SDC's derate), their
leaf's other registers at 591.5 to 592.2 ps, and the next latest register
of the top at 611.2 ps (probe Q7 on X10). Flat timing: setup -17.0 ps at
SS (8 endpoints, all from u_config_crossing.dest_data into slice 5's
layer_width_q), hold +7.7 ps at SS and +2.3 ps at FF; shift mode at SS
passes, and at FF hold +2.3 ps. Port skew passes at SS and FF, 0 of 421 port registers over, the
earliest 28.3 ps before the mean at SS and 25.1 ps at FF.

The crossing into slice 5 now arrives at the slice pin with 25 ps of slew
(slice_input_11217295, a BUFx2 SLVT), yet flat timing reads it 20 ps or
more worse than the top (which meets setup after X10). Inside the slice
the path takes 165.2 ps through six buffers to layer_width_q[9], whose
clock comes about 250 ps after the slice pin. Flat timing derates those cells,
wires and that clock by the SDC's 5%, about 8 ps late on the data and
13 ps early on the clock; the slice's view gives the pin one scalar setup
value without them. By this estimate, which no run has measured, the gap
is the derate of the slice's inside, which the top cannot see through the
view.

Scan shift on N12, SC1 (``make check-scan-shift-ohrid_twc``): 29 chains,
12,415 flops, pass, with the six delay cells at the skewed registers'
scan inputs.

Weaknesses and next steps
=========================

- The useful-skew step must keep each register within the tree's range;
  on N12 it breaks the hierarchy's skew limit by 6.3 ps on width-scaled
  parasitics (TW5). Mended in Z10 (runs/z10_top_closure.rst).
- The setup repair in the closure keeps to sizing, since new nets have no
  parasitics in its session; buffering there needs placement estimates
  for new nets only, which the tools here do not give beside a SPEF.
- The slice's timing view is scalar at an ideal input transition and
  without the SDC's derates inside the slice; the buffers at the slice
  inputs only bound the slew error (100 ps of slew, about 25 ps), and the
  derates cost about 20 ps more on a long path into the slice (TW5). Views
  with transition tables, an input transition in the views' SDC with a
  matching limit at the top, and a derate margin on the slice's inputs
  would remove them.
- The whole sign-off run has not been repeated on N12 (V13 left out drc
  and the function group); V15 ran it whole on N13.
