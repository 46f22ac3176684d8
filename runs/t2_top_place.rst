..
   ----------------------------------------------------------------------------
   t2_top_place.rst: placement of the top on the 2:1 die
   ----------------------------------------------------------------------------

===================================
Runs T2 to T5: Placement of the Top
===================================

The top was synthesized from the RTL of commit c7e884d (39,137 cells with six
slices; every reset-tree leaf, fill repeater and pair repeater kept as its own
module) and floorplanned on the 2:1 die of 636.9 x 313.7 um, with the slice
abstract of 92.0 x 278.6 um. Scan swapped 12,407 flops and muxed 7
asynchronous ones. Four causes were found and fixed in turn.

Global placement diverged. With the fetch engine and mesh setup regions
filling the north band down to the slice edges, the repeaters, reset and
credit stages of slices 1 to 3 had no room above their slices, because the
placer keeps every other cell out of a region. A run without timing weights
showed the same: the wire length rose from 0.58 to 1.01 m as the overflow fell
from 0.43 to 0.10, and 75,000 um of it was inside the fill repeater of slice 2.

.. code-block:: text

   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
   increasing relative to minimum,and the HPWL has significantly worsened.

The regions now end 14 um above the slices. Global placement then converged
(overflow 0.097, 2,124 s at 6 threads).

The slice views from the placed slice carried clock-tree-path arcs of 732 and
1,945 ps, computed on its unbuffered clock net, and every slice input read
-730 ps of macro clock tree delay. The top now reads views written from the
slice after its clock tree (210 to 324 ps at SS).

repair_design then ran for over 15 minutes without a line of progress. A stack
sample showed the timer reducing one parasitic tree again and again
(sta::ReduceToPi::reducePiDfs), the scan enable's 12,562 loads on one net. The
net is now split into one buffer per 40 um square of its loads (40 buffers)
before repair, and repair_design takes a minute.

The placed setup slack was -1,874 ps. The worst path ran from the pair
repeater of slice 0 to lane 0 of the collector, about 850 um, with one
buffer driving 98 fF (about 490 um) after the moves that take cells off the
slices. repair_design now runs again after each legalization (T3, -734 ps). The
remaining loss lay in three stretches of about 250 um at 240 to 300 ps each,
estimated with the platform's signal resistance of 32 ohm/um. These nets are
routed on M4 to M7 (12 to 20 ohm/um), and T4 estimates them at 16 ohm/um.

T4 read -200 ps, still on lane 0. The stream pins ran lane by lane from the
south, so the pairs of the westernmost slice crossed the north band and then
ran down the whole east band. T5 puts lane 0 at the north end of the east edge
and the unused lanes 6 and 7 at the south, which keeps every pair path to
about one band length. It also leaves the scan enable out of the placer's
trial buffering, which did not shorten global placement (2,122 s).

.. code-block:: text

   Placed timing at SS, functional mode, ideal clocks
   worst setup slack    -19.2 ps
   total negative slack    -19.2 ps
   setup violations 1

The runs and their worst paths are listed below.

====  ===================================  =========  ========  ========================
Run   Change                               WNS ps     Failing   Worst endpoint
====  ===================================  =========  ========  ========================
T2    regions clear of the port strip      -1,874     913       lane 0, pair of slice 0
T3    repair after each legalization       -734       594       the same
T4    top signal wires at M4 to M7 RC      -200       577       the same
T5    lane 0 at the north end of the edge  -19.2      1         axis_tvalid
====  ===================================  =========  ========  ========================

T5 is within 5% of the period (-44 ps). Its only failing endpoint is
axis_tvalid, gated by the stream port enable, whose flip-flop is cleared from
rst_core_n at the southwest corner and drives both the AXI and the stream
ports. The slice-boundary paths of T5 all pass: fill inputs +532 to +598 ps,
coordinate inputs +312 ps (slice 5) to +572 ps, pair outputs +605 ps or more,
window status +447 ps or more.

Not measured here: hold, the shift mode, congestion and IR. The top's clock
tree, routing and the rest of the flow start from T5.
