..
   ----------------------------------------------------------------------------
   k11_top_trunk.rst: the top's clock trunk made wide, in a corridor
   ----------------------------------------------------------------------------

=================================================================
Runs K9 to V6: a Wide Clock Trunk in a Corridor of the North Band
=================================================================

Input: the synthesized top of run T16 (RTL of commit ``40b8d76``), slice views
of runs C2 (early) and X1 (routed), flow scripts of commit ``9556976``. The top
was built again from its floorplan, with every fix below in the one run. The
slice did not change.

Cause
=====

After run V3 the tree was balanced at SS only, and at FF the collector, at
the far end of the trunk, was clocked 126 ps after the mean. Insertion
across the hierarchy was 624.1 to 714.5 ps against 595 ps (H2). Both came
from the trunk:

- Its stages were wire, not gates. On N3's tree, each 120 um stage took
  42.6 to 58.6 ps at SS and 36.9 to 51.2 ps at FF (report to the slice pins on
  the tree stage's database), so the trunk shrank by about a tenth from SS to
  FF, while the delay-cell pads that balance the near branches shrank by
  nearly half (HB4xp67: 116.8 to 81.8 ps; HB2xp67: 35.7 to 18.7 ps).
- Its wire was not the one the tree stage had asked for. N3's net clk_trunk_4
  (120 um) is routed in 28 pieces of M6, 80 of M5 and 54 of M4, all at
  single width: the rails of the north band take a via stack up to each M7
  strap every 5.4 um, and the trunk stepped down around each. Its double-width
  rule (0.064 um) is not a width that the kit's tables allow for M6 and M7
  (0.032, 0.16, 0.288 um and so on), and the pieces that were routed at double
  width are sign-off's M6.W.3 and M7.W.3 markers in V3.

Changes
=======

- Floorplan: the seven rows under the trunk's path along the north band, 3 um
  above the slices, are taken out (2_floorplan.log: "Clock trunk corridor: 7
  rows taken out"). No rail and so no via stack stands there.
- Clock tree: the trunk's rule is 0.16 um on M6 and M7 and 0.12 um on M5, five
  times the minimum width and the first width the tables allow; spacing
  0.072 um.
- Estimate: the trunk is timed with its own wire RC (2.85 and 3.0 ohm/um, 1.2
  times the layers' resistance at that width), the branches with the
  fitted one of run Q1. On placement estimates the tool takes one clock RC
  for all wires, so every pin that a trunk wire feeds is timed with both and
  every register and slice pin below it is taken earlier by the difference.
  Repair after the tree times all clock wires with the trunk's RC.
- Slice taps: an inverter under an inverted trunk wire, a BUFx2 under an
  upright one (a BUFx8 took 41 ps there); the slice pins are balanced to
  within 4 ps where the pads allow, with BUFx2 among the pads.
- Tap buffers, pads, hubs and trunk inverters are renamed apart from their
  nets at the tree stage (426 instances), not first in the later stages.
- Power grid: the rails' stacks up to M7 are made at a cut pitch of 78 nm.
  The V6 arrays of 3_pdn.odb now stand 46 nm apart (34 nm before, where the
  deck asks 45 nm).

Trials on the old placement
===========================

K9 built the new trunk on T16's placement (scratch folder, four threads).
Before balance the latest slice pin came at 280.9 ps at SS (K8: 410.0 ps), a
trunk stage at 22.5 to 35.8 ps. After balance, on placement estimates:

=========  ======================  ======================  ===========
Run        SS across hierarchy     FF across hierarchy     Slice pins
=========  ======================  ======================  ===========
K8 (old)   635.2 to 743.0 ps       378.0 to 568.7 ps       FF 265.2 to
                                                           336.6 ps
K9         510.3 to 610.4 ps       306.8 to 410.7 ps       FF 170.3 to
                                                           178.4 ps
=========  ======================  ======================  ===========

K10 joined the slice pins under upright trunk wires to the trunk itself,
without a tap. The placement estimate then gave each such trunk wire a pi
model of 2.86 kohm (0.22 kohm on the others), and the inverter driving the
next stage 108.9 ps (report_dcalc, input slew 183 ps). K10 was stopped; every
slice pin keeps a tap.

Q4 timed K9's tree, after a global route in a scratch session, three ways
(report_checks to slice 5's clock pin at SS, the falling edge):

===============================================  ======================
Estimate                                         Slice 5 pin
===============================================  ======================
placement, trunk RC (the tree stage's)           743.2 ps
global route                                     729.5 ps (-13.7 ps)
placement, single-width M6 RC for every wire     839.5 ps (+96.3 ps)
===============================================  ======================

The global route's estimate takes the trunk's width, so repair at global
route times the trunk as built.

The pass
========

T17 placed the top on the new floorplan: setup -16.9 ps at SS with ideal
clocks (T16: -17.9 ps).

K11 built the tree. Before balance the latest slice pin came at 279.5 ps and
the latest register branch at 502.2 ps (K8: 410.0 and 643.0 ps). Hold repair
added 1,418 cells (K8: 2,072). On placement estimates after balance:

- SS: slice pins 271.2 to 287.3 ps, top registers 544.5 to 583.0 ps, across
  the hierarchy 507.6 to 612.5 ps (skew 104.9 ps);
- FF: slice pins 169.7 to 177.9 ps, top registers 309.0 to 357.7 ps, across
  the hierarchy 309.0 to 410.0 ps (skew 100.9 ps; K8: 190.6 ps).

G9, global route: no overflow; after repair setup -50.9 ps at SS and hold
+0.3 ps at FF (G8: -63.5 and -80.6 ps). On the global route's estimates
(7_1_clock.rpt), SS spans 493.0 to 618.8 ps, where slice 0's pin comes at
293.6 ps against 256.6 to 272.2 ps for the others, and FF spans 314.5 to
407.8 ps (skew 93.3 ps).

D7, detailed route of G9, nine passes: 57 router faults (D6: 194). The
route stage's own extraction, on the slice views of the tree stage, read setup
-43.4 ps at SS and hold +0.3 ps at FF.

X3, the swap stage on D7, times the top on the routed slice's views from an
extraction in a session of its own. Before its swaps it read setup -189.3 ps
at SS and hold -100.7 ps at FF; after 730 swaps, -100.8 ps and -96.0 ps (hold
-11.7 ps at SS). N4 is X3 filled and streamed (8_finish.gds, 258 MB).

The trunk as routed (N4)
------------------------

The finish's clock report on extracted wires:

======  ======================  ======================  ===================
Run     SS across hierarchy     FF across hierarchy     Slice pins at SS
======  ======================  ======================  ===================
N3      614.7 to 718.4 ps       365.8 to 540.0 ps       376.1 to 398.3 ps
N4      533.3 to 725.8 ps       296.3 to 555.7 ps       335.0 to 399.7 ps
======  ======================  ======================  ===================

On N4's extraction the trunk's stages take 37.1 to 65.8 ps at SS and 30.4 to
55.4 ps at FF, no faster than N3's. The wide wire is in the corridor only in
part: clk_trunk_4 (inverter 4 at x = 203.6 um to inverter 5 at 323.4 um) runs
at 0.16 um on M6 in the corridor from x = 263.8 um on, but its first 60 um stay
in the rows of its pins, below the corridor, in 42 pieces of M4, 23 of M3 and
18 of M2 between short M5 and M6 pieces around the via stacks. The global
router had put that part of the wire in the gcells of the pins. The tree was
balanced for a wide trunk, so the slice pins spread over 64.7 ps at SS and the
hierarchy over 192.5 ps (N3: 103.7 ps).

Steering the global router
--------------------------

The global route's guides show where the trunk's M6 was put. Of its 613 um
along the band, the length in the gcells of the corridor (gcells are 0.57 um
tall here; the one that holds the corridor's upper edge is mostly corridor
and is counted in):

====  ==========================================  =============
Run   M6 beside the corridor                      In corridor
====  ==========================================  =============
G9    as is                                       273 um
G10   5% left in two strips of rows beside it     459 um
G11   none left in two rows of gcells beside it   304 um
====  ==========================================  =============

A region adjustment did not keep the trunk's wide wires out: in G11 trunk
wire 3 ran 80 um in the gcell row just above the corridor (282.72 to 283.29
um), which its adjustment from 282.73 um was meant to close. Whether the
router applies an adjustment to a gcell that the region only partly covers
was not found out. G10's
detailed route was stopped for G11, and G11's at its start. G12 repeats
G10's setting, which top_route.tcl now holds.

G12 to N5
---------

G12 holds 436 of the 613 um of trunk M6 in the corridor's gcells; trunk
wires 2 to 5 run there, 6 runs in the gcell row above the corridor and 7 in
the one below. D8, nine passes: 85 router faults (D7: 57). On N5's extraction
trunk wires 4 and 5 are each one 0.16 um piece of M6 from inverter to
inverter; trunk wire 3 keeps twelve M6 pieces between 62 of M5 and 38 of M4.

===============  ===============  ===============  ==================  ==================
Run              Setup SS         Hold FF          SS across           FF across
===============  ===============  ===============  ==================  ==================
X3 / N4          -100.8 ps        -96.0 ps         533.3 to 725.8 ps   296.3 to 555.7 ps
X4 / N5          -97.4 ps         -97.8 ps         533.9 to 715.4 ps   297.1 to 545.8 ps
===============  ===============  ===============  ==================  ==================

(X4 before its 525 swaps: -109.0 ps and -102.8 ps.) At FF, slice 2's pin
(on trunk wire 4) and slice 3's (on wire 5), both under clean wires, come
10.3 ps apart; slice 1 (wire 3) to slice 2, 17.3 ps; slice 3 to slice 4
(wire 6) and slice 4 to slice 5 (wire 7), 27.5 and 31.3 ps. Where the trunk runs in its corridor, its delay is what the
tree stage assumed; where it does not, the far end comes late, and the
balance, made for a wide trunk throughout, leaves the skew of the table.

Sign-off of N4 (V5)
===================

Whole run, ``signoff run signoff/ohrid_twc.toml -j 6 --record``, on N4:
``SIGNOFF OPEN ohrid_twc (not signed off): 22 passed; open: routing, ir, drc,
lvs, slack, clocks, electrical``. Against V3 (on N3):

- drc: one rule fails, M5.S.2 at two markers at (304.91, 323.22) um, the die's
  north edge by the AXI pins (V3: ten rules, V6.S.1-2-3 at 60,127 places).
  The grid's V6 spacing is gone.
- lvs: 2 shorts (V3: 48); routing: 25 M3 shorts to VDD and VSS, among them
  the two of lvs, and pin spacing at the north edge.
- electrical: 5 pins over the slew limit at SS, worst wire14847/A at 1,144 ps
  (V3: 24).
- slack: setup -100.8 ps at SS (mesh setup unit to its read_address), hold
  -96.9 ps at FF (axis_tready into the collector's lane FIFOs, 275
  endpoints), -11.7 ps at SS.
- clocks: port skew 91.7 ps at SS, 119.2 ps at TT and 137.7 ps at FF, against
  44.4 ps (V3: SS passed, FF 80.2 ps).
- ir: VDD drops 4.74% (33.2 mV at (300.9, 323.5) um) against 2.5% (V3:
  3.48%). The rails' stacks now have fewer cuts at the 78 nm pitch (V4 arrays
  of 7 cuts where they had 9, V6 arrays of 7 where they had 8); whether that
  or the corridor's missing rails make the difference was not traced.

--record wrote V5's figures to runs/signoff.csv.

Hierarchy checks (H3)
=====================

``make check-hierarchy`` on V5 and W7 (HIER_TOP_RUN=build/signoff_top_v5):

- flat timing fails: setup -100.8 ps at SS in func, hold -11.7 ps at SS and
  -80.7 ps at FF in func and shift;
- clock tree fails: clk_core over 42,819 sinks at SS from 533.3 to 725.8 ps,
  skew 192.5 ps (H2: 624.1 to 714.5 ps, 90.4 ps). The top part to the slices'
  clock entries is 334.8 to 399.0 ps; the slices add 247.5 to 319.4 ps. The
  insertion's low end moved below the limit, its high end did not, and the
  skew doubled;
- SLVT share passes: 11.83% of 340,618 cells;
- floorplan targets pass: slice utilization 48.6%, channels 9.936 um;
- the IR sum cannot run: V5 leaves the top's ir open.

Sign-off of N5 (V6)
===================

Whole run, ``signoff run signoff/ohrid_twc.toml -j 8 --record``, on N5, the
build's present state: ``SIGNOFF OPEN ohrid_twc (not signed off): 22 passed;
open: routing, ir, drc, lvs, slack, clocks, electrical``. Against V5:

- routing: D8's faults lie mostly at one spot of the mesh setup region near
  (202.7, 316) um; sign-off counts 28 shorts. drc fails six rules there and
  at the north edge (V5: one), lvs finds 9 shorts (V5: 2);
- electrical: 25 pins over the slew limit at SS, worst wire14847/A at 1,465
  ps (V5: 5);
- slack: setup -97.4 ps at SS, hold -97.8 ps at FF (202 endpoints); hold at
  SS in func passes, in shift it is -31.2 ps (scan_en);
- clocks: port skew 85.3 ps at SS, 108.9 ps at TT and 127.0 ps at FF;
- ir: VDD 4.76%.

N5 mends part of the clock (skew 181.5 ps at SS on extraction against N4's
192.5 ps) and loses part of the routing. Neither is signed off. --record
wrote V6's figures to runs/signoff.csv. The hierarchy checks were not run on
V6; H3 judges V5.

Next
====

- Put the trunk's cells on the trunk's line inside the corridor, or give the
  trunk's M6 its guides by hand, so that every trunk wire runs wide and
  straight; then balance at both corners and rebuild from the tree.
- The mesh setup hotspot of D8 and the north-edge pin spacing by the AXI
  pins.
- The VDD drop's rise from 3.48% to 4.76% has not been traced.
