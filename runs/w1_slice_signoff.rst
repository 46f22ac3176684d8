..
   ----------------------------------------------------------------------------
   w1_slice_signoff.rst: finish, first whole sign-off run and closure of the slice
   ----------------------------------------------------------------------------

=================================================================
Runs F1, W1 and E1: Finish, Sign-off and Closure of the Slice
=================================================================

F1 filled the routed slice of R3, extracted it and wrote its GDS, netlist,
SPEF and views. It wrote one Liberty view per corner, each in a session of its
own, from the SDC without input drivers. Its summary reads as follows:

::

   Cells                 51401 (std cells with taps, no fill), 6529.6 um2
   Utilization           48.4% of the 25103.3 um2 core
   Insertion at SS       registers 258.9 to 323.2 ps, mean 287.1 ps (5106 pins), spread 64.3 ps
   Setup at SS           WNS    -6.3 ps  TNS     -16.7 ps
   Hold at FF            WNS    -0.3 ps  TNS      -0.3 ps
   Conflict-check slack  80.2 ps (reserve 80 ps, margin 0.2 ps)

W1 is the first whole `signoff run` of the slice, on F1. These checks pass:
lock, size, design, bench (13 of 13), mutants (90%), coverage (100% of lines
and branches), gatesim, equivalence (with scan_en at 0), LVS (metal traced
to the cells' pins, no device deck in the kit), DRC (0), routing (0 router
violations), placement, macros, grid, IR (0.48%, 3.39 mV), power (68.2 mW),
corners, parasitics, crossings, sdc, constrained and exceptions. Hold in the
run is +25.0 ps at SS and +0.3 ps at FF, where the flow's own report read
-0.3 ps. These checks failed:

=============  ============================================================
Check          Figure
=============  ============================================================
slack          setup -6.3 ps at SS in func, 5 endpoints from the row slots
               to the window map; -36.5 ns in shift from scan_en
electrical     scan_en drives 5,166 SE pins with no buffer: 86 ns of slew,
               6.3 pF at the port
clocks         clock slew at TT 105.4 ps against 60 ps at 34 pins of one
               crossbar leaf (tap_weight_x); SS and FF pass
structure      cfg_layer_height (13 bits) and cfg_layer_width[12] unread in
               the netlist
record         no run with --record yet
=============  ============================================================

The scan enable was never buffered because the functional SDC holds it
constant, and the flow's repair skips a net under case analysis. The two
unread inputs are read only by an assertion (cfg_layer_height) or lose their
top bit in the width less one (cfg_layer_width[12]). The configuration now
lists both as allowed unread inputs, with those reasons.

E1 is the closure stage on the routed database (flow/scripts/slice_closure.tcl).
It extracts the routed slice in a session of its own, because extraction drops
the router's patches and a router started after it flagged nearly every net
(753,940 violations at 30% of the first pass in a trial). It then buffers
scan_en by area, 80 cluster buffers of BUFx4f on 20 um bins with at most 100
loads each under 8 trunk buffers, and repairs setup with the conflict check's
80 ps reserve held by a path limit and hold with the 10 ps margin. Cells
changed are legalized with the others locked, and the changed nets are routed
again by the detailed router on the existing wiring.

=======================  ===================  ========================
Figure                   F1                   E1
=======================  ===================  ========================
setup at SS              -6.3 ps              +0.7 ps
hold at SS               +25.0 ps             +27.1 ps
hold at FF               -0.3 ps              +5.4 ps
conflict-check slack     80.2 ps              78.0 ps
insertion at SS          258.9 to 323.2 ps    259.5 to 324.2 ps
cells                    51,401               51,627 (226 inserted,
                                              11 resized)
router violations        0                    0 (3,694 after the first
                                              pass, 0 after the seventh)
run time                 \-                   106 minutes
=======================  ===================  ========================

E1 meets setup and hold at both corners on its own extraction, but the
conflict check lost 2.2 ps to the rerouted nets and now keeps 78.0 ps, 2 ps
under the 80 ps that ECO A needs. The clock slew at TT is not repaired by E1.
The second whole run, W2 on E1 with --record, passes 24 checks. Slack and
structure now pass (setup +0.7 ps at SS, hold +5.0 ps at FF, shift +2.74 ns).
Two stay open. Clocks is the same slew at TT (105.7 ps at 34 pins).
Electrical is the scan enable: its slew fell from 86 ns to 566 ps at the trunk
buffers' inputs, still over 320 ps at 4,217 SE pins at SS, because the BUFx4f
cluster buffers drive up to 100 pins each and the port drives the trunk
across the slice. Stronger cluster buffers and a trunk buffer beside the port
are the next closure round.
