..
   ----------------------------------------------------------------------------
   t16_top_rebuild.rst: the top rebuilt from its power grid
   ----------------------------------------------------------------------------

=====================================================
Runs Q1 to V3: the Top Rebuilt from Its Power Grid
=====================================================

Input: the floorplan of run T15, slice views of runs C2 (early) and X1
(routed), RTL of commit ``40b8d76``, flow scripts of commits ``165f434`` and
``5ee8cbe``. The top was placed, clocked and routed again once, from the power
grid on, with every fix below in the one run. The slice did not change.

Causes found on the old top
===========================

Clock estimate (Q1)
-------------------

The tree of K7 had balanced the slice clock pins at 263 to 272 ps at SS on an
estimate of half the resistance of M6 and M7. Extraction of N2 put them at
305.5 to 404.4 ps, rising along the trunk. The trunk's routed wire dips to M4
and M5 around the via stacks under each M7 strap, and its extracted
resistance is 1.8 to 3.2 kohm a stage. The finish database N2 was estimated
again with four clock wire resistances:

==========================  ==================  ======================
Clock wire estimate         Slice pins at SS    Top registers at SS
==========================  ==================  ======================
0.5 x M6/M7 (K7's)          262.8 to 271.6 ps   mean 558.4 ps
1.0 x M6/M7                 302.3 to 338.5 ps   mean 614.6 ps
1.4 x M6/M7 (kept)          329.6 to 395.6 ps   mean 658.7 ps
1.5 x M6/M7                 336.5 to 410.3 ps   mean 670.1 ps
extracted                   305.5 to 404.4 ps   mean 652.3 ps
==========================  ==================  ======================

The tree is now built on 1.4 times the layer resistance.

Shared names (Q2)
-----------------

The clock-tree stage names each tap buffer after the net that it drives. A
SPEF of such a database, read back, gave the clock nets other parasitics. The
routed database of D5 read, with the same extraction:

::

   shared names   Setup at slow   WNS  -178.3 ps   Hold at fast   WNS   -36.2 ps
   renamed        Setup at slow   WNS   -82.6 ps   Hold at fast   WNS  -106.4 ps

The renamed figures are those of the finish N2 and of sign-off (V2). This is
the gap of about 100 ps between the closure stage and sign-off that was not
traced before, and the closure Z1 repaired on the wrong figures. Every stage
that reads a SPEF now renames the tap buffers first.

Scan hops
---------

On D5's placement 8,091 of the 12,410 scan hops joined registers on different
clock nets, because the mesh entries' gates interleave their registers and the
chains were ordered by height alone. Each such hop took a hold buffer once
the branches arrived apart. Ordered by clock net within each half strip, 302
hops cross and the hops are 129 mm long instead of 196.

Runs T16 to N3
==============

T16 placed the top with the chains kept per clock net (setup -17.9 ps at 2
endpoints with ideal clocks, against -35.4 ps in T15). The power grid has six
M9 straps a bump column and bump rows 6 um further north, for the VDD drop at
the north edge.

K8 balanced the tree on the new estimate. The targets rose to 690.8 ps at the
top's registers and 410.0 ps at the slice pins, with 464 pads. Hold repair
took 2,072 cells, against 7,279 in K7.

==================================  ==========================  ==========================
Clock tree after repair (K8)        SS                          FF
==================================  ==========================  ==========================
slice pins                          398.9 to 417.8 ps           265.2 to 336.6 ps
top registers                       677.7 to 710.3 ps           378.0 to 527.5 ps
across the hierarchy                635.2 to 743.0 ps (107.7)   378.0 to 568.6 ps (190.6)
==================================  ==========================  ==========================

The pads are delay cells, which are nearly twice as fast at FF as at SS,
while the trunk's wire delay hardly changes. Balanced at SS, the branches
near the start of the trunk carry the most pads and arrive earliest at FF,
and the output collector at the far end latest.

G8 left no congested gcell. D6 routed with the pass cap of eight:

====  ======  =====  =====  ===  ===  ===  ===  ===  ===
Pass  1       2      3      4    5    6    7    8    9
====  ======  =====  =====  ===  ===  ===  ===  ===  ===
D5    34,906  7,716  7,028  \-   \-   \-   \-   \-   763
D6    28,719  5,072  4,037  731  453  352  231  201  194
====  ======  =====  =====  ===  ===  ===  ===  ===  ===

The corner of the mesh setup region is clean now. 91 of the 194 faults lie in
the 20 um square at (180, 280) um and 53 in the one at (80, 280) um, among
the fill and pair repeaters above slices 1 and 0. D6 took 60 minutes and
8.5 GB.

Y1 routed again the 1,552 nets at D6's faults and their neighbours, after new
guides from the incremental global route. The router stopped once on a pin
without access point, freed 442 more nets and started again, and ended with
649 faults after 44 minutes. It is not kept.

X2 is the new swap stage on D6 (224 cells, no wire changed). On a trial on
D5 (Q3) it took setup from -82.6 to -10.6 ps, and the session that swapped
read -1,361 ps where a fresh session read -10.6 ps, so the stage reads its
result in a session of its own.

=====================  =============  =============  =============
Extracted, D6          before X2      after X2       D5 (N2)
=====================  =============  =============  =============
setup at SS            -110.3 ps      -78.7 ps       -82.6 ps
hold at SS             -49.3 ps       -49.1 ps       -20.4 ps
hold at FF             -52.6 ps       -52.7 ps       -106.4 ps
hold TNS at FF         -1,374 ps      -1,036 ps      -10,386 ps
=====================  =============  =============  =============

The setup misses run from the mesh setup unit to the output collector's
ends_owed registers, 600 um across the die, and the hold misses from
axis_tready into the collector's lane FIFOs at FF. Both come from the
collector's clock: at FF it arrives 126 ps after the mean arrival, at SS it
arrives before the mesh setup unit's.

The finish N3 reads the clock on extracted wires:

==================================  ==========================  ==========================
Clock tree, N3 extracted            SS                          FF
==================================  ==========================  ==========================
slice pins                          376.1 to 398.3 ps           242.5 to 323.0 ps
top registers                       642.6 to 714.4 ps           365.8 to 502.5 ps
across the hierarchy                614.7 to 718.4 ps (103.7)   365.8 to 540.0 ps (174.1)
N2 across the hierarchy             529.0 to 728.8 ps (199.9)   293.5 to 557.2 ps (263.7)
==================================  ==========================  ==========================

Sign-off (V3, V4) and hierarchy (H2)
====================================

The whole run V3 on N3 passes 20 checks, gatesim, structure and crossings
among them:

::

   SIGNOFF FAIL ohrid_twc (not signed off): 20 passed; failed: sdc, exceptions, record;
     open: routing, ir, drc, lvs, slack, clocks, electrical
   fail setup/func/SS: -0.078713 ns, u_mesh_setup/active[0]$_DFFE_PP_/QN to
     u_output_collector/ends_owed[0][2]$_SDFF_PN0_/D; 24 of 26974 endpoints miss
   fail hold/func/FF: -0.052696 ns, axis_tready to
     u_output_collector/g_lane[2].u_fifo.count[0]$_SDFF_PN0_/D; 80 of 26836 endpoints miss
   fail port_skew/func/FF/clk_core: 0.080222 ns (at most 0.0444); 65 of 804 port registers over
   fail drop/VDD: 3.4809 % (at most 2.5), 24.4 mV at hold15639 (309.069, 323.46)
   fail shorts: 48 shorts

sdc failed only on its pending row, which V3 showed to be mended. The two
exceptions that took scan_en's delay against the other clock off hold, written
with -through the port, matched no path in sign-off's audit; written for the
clock pair, like the register crossings, they pass in V4, and the slack
figures stay as in V3. The record failed because runs/signoff.csv held V2's
figures.

=====================  ===============  ===============
Figure                 V2 (D5)          V3 (D6, X2)
=====================  ===============  ===============
checks passing         11               20
setup at SS            -82.6 ps         -78.7 ps
hold                   -468.2 ps        -63.1 ps
router faults          763              194
LVS shorts             113              48
VDD drop               4.26%            3.48%
port skew              107 to 137 ps    80.2 ps at FF
pins over slew limit   63               24
=====================  ===============  ===============

H2 ran the hierarchy checks on V3 and W7: SLVT share 11.81% of 341,537 cells
and the floorplan targets pass; clock insertion is 624.1 to 714.5 ps at SS
with 90.4 ps of skew (limit 595 and 100 ps); flat timing reads setup -78.7 ps
and hold -53.5 ps at SS and -40.1 ps at FF; the IR sum cannot run while the
top's ir is open.

Checks without layout (A1 to A3, S5)
====================================

A1 ran the structure and crossings checks on N2 with the new [[allow]] and
[[crossing]] entries: both pass. The reset pins' release into the port
enables is listed as scheme "other" with its reason, because the port enables
feed logic directly.

The gatesim failure of V2 came from the slices' RTL assertions, which fired
from random starts. A2 tried qualifiers on them: armed at the first reset, the
pair_credit_limit check still fired at 2 ns, because the reset pipelines
shift out random values first; armed after sixteen cycles in reset, gatesim
passed, but the qualifier needs an ifdef on the synthesis tool, which the
design check fails ("tool_switches"), and any RTL that synthesis sees changed
the slice's netlist (S5: 41,188 cells became 40,455 and 41,085 in two
variants). The RTL was left as it was. A3 gives the slice its synthesized
netlist as simulation model, which the slice's equivalence check ties to its
routed one: gatesim passes 22 of 22 items. The assertions stay in the RTL
bench, where every run starts from a reset.

Not done
========

- The tree is balanced at SS only. A balance that holds at FF needs pads whose
  delay scales like the trunk's, or a trunk whose branches match without
  pads; neither was tried.
- The closure stage with hold repair and the new pin access retry has not run.
- The repeaters above slices 0 and 1 were not spread, so D6's last faults
  remain.
