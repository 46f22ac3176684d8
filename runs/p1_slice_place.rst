..
   ----------------------------------------------------------------------------
   p1_slice_place.rst: placement of the slice
   ----------------------------------------------------------------------------

======================================
Runs P1 and P2: Placement of the Slice
======================================

The slice was synthesized with LVT, RVT and SLVT cells at the WC corner, with
the adder map left empty, and placed on an outline derived from its
synthesized area for 47% utilization with its eight SRAMs at the plan's height
of 248 um (100.7 um wide in P1, 103.7 um in P2, with a 6% allowance for repair
and later buffers; placement repair added about 2%, so P2 reads 45.8%). The SRAMs stand
in two columns of four against the west and east edges, the west column
mirrored, so every pin edge faces the central channel, and every port sits on
the north edge.

P1 met setup at placement (+14.2 ps), but the project's flow check on its
database failed:

.. code-block:: text

   check: supply pin place3584/VDD is not connected
   check: supply pin place3584/VSS is not connected
   ...
   check: 7360 problems

The buffers and resized cells that repair added after the power grid had no
supply connection. Placement now ends with global_connect, and the check
(flow/scripts/check_flow.tcl, make slice-flowcheck) runs in CI.

P2 is the same flow on the RTL of commit 072a346 (band end marker and held-word
fix).

=========================  ======  ======
Figure                     P1      P2
=========================  ======  ======
die width, um              100.7   103.7
worst setup slack, ps      +14.2   +24.6
conflict-check slack, ps   \-      85.1
utilization                46.0%   45.8%
cells with taps            43,926  44,825
SLVT share                 14.1%   13.5%
placement run time, s      504     529
=========================  ======  ======

The conflict check's worst path in P2 runs from u_window_map.map_first through
the held-word clear that gates the 16 reuse compares, the conflict logic and the
stall back to the mapping stage (19 levels). It was at 67.6 ps before a repair
pass that targets those paths with an 80 ps tighter limit; computing the clear
one cycle earlier would gain about 100 ps. The conflict-check figure of P1 was
not measured (its path query matched no
register). Not checked at this stage: clock tree, hold, routing congestion and
DRC.
