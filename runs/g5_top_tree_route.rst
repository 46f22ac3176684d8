..
   ----------------------------------------------------------------------------
   g5_top_tree_route.rst: the top's tree balanced in the bands, global route
   ----------------------------------------------------------------------------

===========================================================
Runs T10 to G5: the Top's Clock Tree and Global Route Again
===========================================================

Run K2 left the configuration crossing's capture branch about 190 ps late
after legalization, with a skew of 276 ps across the hierarchy and setup of
-361.8 ps at global route (run G2). The top was built again from an empty
build folder on the slice views of the clock-tree stage (run C1 for T10 to
G3, run C2 from T11 on), with these changes to the flow:

- The capture gate gets a copy for each tap point near its registers (five
  copies in K3), each placed among its registers.
- The tree is moved into the bands and legalized before it is balanced, and
  balanced a second time after the pads are legalized.
- Cells are legalized one site apart, because D1's router spent its passes on
  M2 end-of-line and spacing faults between abutting cells.

The tree of K3 came out as below (SS, placement estimates, the stage's own
clock report):

=========================================  ================  ================
Sinks                                      K2 after repair   K3 after repair
=========================================  ================  ================
slice clock pins                           262.8 to 271.4    263.1 to 271.8
slice registers (pin plus view)            473.5 to 593.6    488.6 to 598.4
top clk_core registers                     459.0 to 735.1    534.7 to 570.8
across the hierarchy, skew                 276.0             109.8
=========================================  ================  ================

The remaining setup misses of K3 and G3 were the frame-done pulse of the
output collector, which crosses the die to the frame control with seven
BUFx16f repeaters:

::

   u_output_collector/frame_done$_SDFF_PN0_ -> u_frame_control.frame_count[12]
   -181.3 ps (K3), -227.7 ps (G3)

The pulse is now registered once on the way (commit 40b8d76), which the
specification's freeze section lists. The new netlist placed at -45.9 ps
(T11), and its tree read -381.4 ps (K4): global placement had left the
output collector's reset stage some 300 um of wire from its credit registers.
T12 moves every reset leaf stage to its loads, and with it the scan
multiplexer of the stream port enable, which had stayed in the west while its
flop moved east (-388.5 ps in a first try, the path crossing the die twice).
T12 placed at -39.1 ps on three mesh-setup endpoints, and its tree (K5) spans
500.0 to 597.6 ps across the hierarchy, a skew of 97.6 ps.

G4 routed K5 globally and read -238.0 ps after repair. The worst paths were
long wires on the lower layers: the scan hop from the moved stream port
enable to its chain neighbour in the west (scan inputs are timed in
functional mode), the capture gate's enable to its far copies (-135.5 ps),
and band_start from the mesh setup to the output collector (-93.8 ps). G5
routed the same database with the router's timing-driven layer assignment
(-critical_nets_percentage 10) and its resistance-aware mode:

======================  ==============  ==============
Global route of K5      G4              G5
======================  ==============  ==============
setup at SS, before     -273.3 ps       -153.8 ps
setup at SS, after      -238.0 ps       -28.6 ps
TNS at SS, after        -2,306 ps       -502 ps
hold at FF, after       -31.4 ps        -0.4 ps
overflow                0               0
run time                334 s (6 thr.)  678 s (2 thr.)
======================  ==============  ==============

G5's worst paths are input ports with their 400 ps and 320 ps budgets
(axis_tready into the lane FIFOs -28.6 ps, axi_rvalid and axi_arready into
the fetch engine), which the closure stage on extracted parasitics takes
next. G5 ran in a scratch folder at two threads with the route script of
commit 0ae3616, and its database was then copied into the build folder; a
rebuild at the make file's thread count may differ in its last digits.

Not done here: the scan chains are still stitched before the moves of T12, so
the stream port enable's hop stays long; it is not among the ten worst paths
of G5's report, which is all that was read. Flat timing and the hierarchy's insertion check on extracted
parasitics wait for the routed top. The clock figures are on placement
estimates.

Run D3 routed G5 in detail at eight threads, about ten minutes a pass. The
router's faults went 33,287, 7,710, 6,564, 1,861, 1,260, 1,008, 888, 813, 815,
717, 584, 426, 378, 282 and 286 over fifteen passes. The report of the tenth
pass placed 482 of its 584 faults in one box of 25 x 30 um at about
(210, 305) um, inside the mesh setup region near the die's north edge:

::

   209 Lef58EolKeepOut   188 Short   101 Metal Spacing
    45 Lef58SpacingEndOfLine   35 Lef58CutSpacingTable
   by layer: M2 236, M3 89, M4 162, M5 33, M6 26, vias 38

The run was stopped there without a database. Timing-driven placement alone
had packed that corner, so the next placement is to be routability-driven as
well.

Runs T14 to G7 placed the same netlist again with the flow changes that G4
and D3 called for:

- Global placement is routability-driven as well as timing-driven.
- The stream port enable, the reset leaf stages and the frame-done register
  are moved before the chains are stitched, so that no long scan hop is left
  behind. The frame-done register and the gate in front of its D input go
  halfway from the collector's frame-done register to its loads; the first
  version looked only one cell back and left it in the west (T14).
- A spread clock gate gets a copy for each cluster of at most 16 registers
  near one tap point, and the copies drive their registers without a tree,
  so that they are clocked only a gate delay ahead of them.

=========================  ==============  ==============  ==============
Run                        T12, K5, G5     T14, K6, G6     T15, K7, G7
=========================  ==============  ==============  ==============
placement, ideal clocks    -39.1 ps        -35.4 ps        -35.4 ps
tree, setup at SS          -179.8 ps       -150.1 ps       -126.6 ps
hierarchy at SS, skew      500.0 to 597.6  499.3 to 596.9  499.3 to 596.9
                           97.6 ps         97.6 ps         97.6 ps
global route, setup SS     -28.6 ps        -26.2 ps        -19.7 ps
global route, hold FF      -0.4 ps         -2.1 ps         -2.0 ps
overflow                   0               0               0
=========================  ==============  ==============  ==============

G7's worst paths are the fetch engine's tag clock gates (-19.7 ps from
tag_count), input ports (axi_rvalid, axis_tready) and one configuration bit
into the mesh setup. The congestion map of G6 looks much like G5's, so whether
the routability-driven placement clears D3's corner is known only from a
detailed route, which has not been run on T14 or T15. These runs used a build
folder of their own (TOP_DIR=build/ohrid_twc_next) and the scripts of the
commit that follows this record.
