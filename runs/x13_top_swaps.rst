..
   ----------------------------------------------------------------------------
   x13_top_swaps.rst: SLVT logic swaps, the whole run on N15, checks at TT
   ----------------------------------------------------------------------------

====================================================================
Runs Q13 to V18: SLVT Logic Swaps and the Whole Sign-off Runs on N15
====================================================================

Input: the closure route Y4 (runs/z10_top_closure.rst), which did not run
again, and the routed slice's views of run X1; the slice's sign-off run W7
for the hierarchy checks. Q13 is a probe on N14; X13, N15, SC3 and V17 use
the flow scripts of commit ``50f3abe``, and the checks after them those of
``8be456b`` (see TW8 for the one exception); Q14 is a probe on TW8's
parasitics, and TW8P and TW8N use the port skew check of ``c506489``.
Eight threads for the stages and sign-off, three for each hierarchy check.

What the runs before asked for
==============================

After X12 and TW7 one endpoint missed setup on width-scaled parasitics:
the mesh setup unit's read_address[30], -1.5 ps at SS on the top and in
flat timing. Its useful skew had reached the bound that the closure keeps
(the top's latest register clock), and the swap stage had found no swap on
its path that passed its tests.

Probe Q13: why the swap stage stopped
=====================================

Probe Q13 took each cell of read_address[30]'s worst path on N14 (-1.5 ps at
SS on width-scaled parasitics) one flavour step faster, as the swap stage
does. Every logic cell on the path was in LVT (AND5x2, NOR2x2, OAI21x1, two
OR5, four OR3, XNOR2x2, AO21x1, OA21x2), and none of them changed the
endpoint's slack when taken to SLVT: the top's sessions read the SLVT
library of inverters and buffers only, for the clock trunk, so the swap
stage had no timing view of an SLVT logic cell. The path's inverters and
buffers were SLVT already. Its launching register, request_left[3], has its
clock at 588.9 ps and the capturing register at 515.9 ps in the report's
terms (its useful-skew buffer in place); the NOR2x2 in the mesh setup unit
drives 20.7 fF into the fetch engine with a slew of 136.8 ps.

X13 to TW8T: SLVT logic cells in the swap stage
===============================================

The swap stage and the finish now also read the SLVT logic views (AO, OA and
SIMPLE; ``flow/scripts/top_slvt_logic.tcl``, commit ``50f3abe``), and a
flavour step needs a timing view, so flip-flops stay in LVT and RVT (their
scan paths are timed in shift mode, which the swap stage does not read). X13
is the swap stage on Y4 under make, N15 its finish; the closure and its
repair did not run again. The stage's own lines (7_4_eco.log):

.. code-block:: text

   Setup endpoints under 5 ps: 29
   Setup swaps: 81; endpoints not mended: 1
     setup left {u_reset_collector/rst_out_n$_DFF_P_/D} 4.1
   Hold endpoints under 6 ps: 8
   Hold swaps: 9; endpoints not mended: 0
   ECO swaps: 73 cells, no cell added, moved or removed

- X13: 81 setup swaps and 9 hold swaps, 73 cells in all, 46 of them to
  SLVT (X12: 78 and 9 on 70 cells); setup +4.1 ps at SS, the least on the
  reset collector's rst_out_n (the stage's margin is 5 ps), read_address[30]
  +6.2 ps (was -1.5 ps); hold +13.2 ps at SS and +6.4 ps at FF.
- N15: the kit's extraction reads setup -73.8 ps at SS and hold -105.0 ps
  at FF, as N14.
- SC3 (``check-scan-shift`` on N15): 29 chains, 12,415 flops, the six
  slices by stand-in, pass.
- V17, the whole sign-off run on N15: ``SIGNOFF OPEN``, 28 checks pass
  (drc, lvs, routing without a fault, electrical, grid, IR 1.696%, power
  443.18 mW, gate simulation, mutants and coverage among them); slack and
  clocks are open, as in V15: setup -73.8 ps at SS (24 endpoints, slice 5's
  coord_ready into the mesh setup unit's serializer), hold -106.0 ps at FF,
  -70.0 ps at TT and -35.2 ps at SS from axis_tready into the output
  collector, in both modes; port skew 92.4, 116.6 and 132.9 ps at SS, TT
  and FF against 44.4 ps. The run took 54 minutes at ``-j 8``.
- TW8 (``check-trunk-width`` on V17 and W7): clock insertion 477.4 to
  570.1 ps, skew 92.6 ps (pass); flat timing passes in func and shift at
  SS and FF: setup +2.3 ps at SS (the configuration crossing into slice
  5, dest_data[4]; read_address[30] is no longer the worst), hold +9.2 ps
  at SS and +2.8 ps at FF (slice 0's pair_data into its pair repeater);
  port skew passes at SS, TT and FF, 0 of 421 port registers over, the
  earliest 28.9, 17.2 and 24.0 ps before the mean. The clock tree and flat
  timing ran with the checks of commit ``50f3abe`` (SS and FF), port skew
  with those of ``8be456b``, which add TT; the width-scaled parasitics at
  TT were written into TW8's folder by spef_trunk_width.py, run alone as
  the check runs it, before that session.
- TW8T (``check-flat-timing`` at TT on TW8's parasitics): setup +137.8 ps,
  hold +4.0 ps, in func and shift; pass.

With the trunk's resistance scaled by its width, the routed top and flat
timing across both levels now meet setup and hold in both modes at every
corner, and the clock tree and port skew pass. The width-scaled parasitics
differ from signoff's only in the resistance of the trunk's ten nets, so
what signoff reads against them follows from its extraction of the 0.16 um
trunk, and the slack and flat_timing rows in signoff/pending are now
``tool:`` rows, as the clocks and clock_insertion_skew rows were.

Sign-off's slack lines on N15 (V17, shortened):

.. code-block:: text

   OPEN  slack        29 of 36 items passed, 741 s
     fail setup/func/SS: -0.073842 ns (at least 0), g_slice[5].u_slice/coord_ready to
       u_mesh_setup/g_serializer[5].u_serializer.index[3]$_SDFFE_PP0P_/D; 24 of 26957 endpoints miss
     fail hold/func/FF: -0.106 ns (at least 0), axis_tready to
       u_output_collector/lane_end[5]$_SDFFE_PN0P_/D; 168 of 26819 endpoints miss
   SIGNOFF OPEN ohrid_twc (not signed off): 28 passed; open: slack, clocks; not applicable:
     frozen, antenna, rebuilt, faults

and the stand-ins' verdicts on width-scaled parasitics (TW8, TW8T):

.. code-block:: text

   clock_tree: PASS insertion at most 595 ps and skew at most 100 ps on clk_core and clk_apb
   flat_timing: PASS setup and hold at least 0 ps in func and shift at SS and FF
   flat_timing: PASS setup and hold at least 0 ps in func and shift at TT
   port_skew: PASS every port register within its limit of the mean at SS
   port_skew: PASS every port register within its limit of the mean at TT
   port_skew: PASS every port register within its limit of the mean at FF

H8 (``check-hierarchy`` on V17 and W7, signoff's parasitics) reads as H7
on N13: the clock tree fails at 532.6 to 705.1 ps, skew 172.5 ps, and flat
timing fails; SLVT share, floorplan targets and IR of the levels pass.

.. code-block:: text

   mode   corner check      WNS ps       TNS ps  negative    crossing ps
   func   SS     setup       -53.0       -388.9        24          -53.0
   func   SS     hold        -33.6       -504.3        38            7.8
   func   TT     hold        -61.0      -2724.4        82            0.2
   func   FF     hold        -90.9      -5703.9       139          -35.9
   clock_tree: FAIL clk_core insertion 705.1 ps, clk_core skew 172.5 ps (insertion at most 595, skew at most 100)
   slvt_share: PASS 11.82% SLVT of 340899 cells (top plus 6 slices; at most 28%)
   floorplan_targets: PASS slice utilization 48.6% (+1.6 points from 47%), widest channel 9.936 um (at most 12)
   ir_levels: PASS worst rail 2.142% (top at most 2.5%, slice at most 0.5%, sum at most 3%)

The shift mode reads as func at every corner. The top's SLVT cells are 107
of 48,585 (0.22%), the trunk's inverters and the swapped cells.

CI16 (``make ci`` in a fresh clone of ``8be456b`` with an empty HOME)
passed 10 of 10 steps in 18.3 minutes.

V18 repeated the whole sign-off run on N15 at commit ``09c0eee``, whose
bench has the frames of run B6 (runs/b6_stale_hold_check.rst) and whose
pending rows are the ``tool:`` rows above. It reads as V17, every figure
equal but the bench's simulation time, in 67 minutes at ``-j 6``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4032 s
   SIGNOFF OPEN ohrid_twc (not signed off): 28 passed; open: slack, clocks; not applicable:
     frozen, antenna, rebuilt, faults

CI17 (``make ci`` in a fresh clone of ``09c0eee``) passed 10 of 10 steps in
18.1 minutes beside V18.

Probe Q14 and TW8P: the port skew check's registers
===================================================

The port skew check found 421 port registers on clk_core where signoff's
clocks check finds 806. Probe Q14, in TW8's flat session at SS, compared the
registers that the check took from the ports' timed paths with those in the
ports' fan-in and fan-out through logic up to the first register: 558
against 965, both clocks together. The 407 that the timed paths missed are
most of the output collector's lane data registers and the status
crossing's registers; among them the earliest clock came 30.5 ps before the
mean (g_lane[2].data, 502.0 ps against 532.4 ps), inside the limit.

.. code-block:: text

   Q14 timed 558 topological 965
   Q14 extra u_output_collector/g_lane[2].data[63]$_DFF_P_/CLK via axis_tdata[191] clk_core 501.9 dev -30.4
   Q14 extra 407 worst deviation -30.5

The check now takes the registers by connectivity (commit ``c506489``).
TW8P ran it on TW8's width-scaled parasitics, one session a corner, and
TW8N at SS with a limit of 2% of the period as its bad input:

=======  ==========  ==========  ======  =====================
Run      Corner      clk_core    Over    Earliest before mean
                     registers
=======  ==========  ==========  ======  =====================
TW8      SS, TT, FF  421         0       28.9, 17.2, 24.0 ps
TW8P     SS, TT, FF  808         0       30.5, 17.2, 24.0 ps
TW8N     SS (2%)     808         718     30.5 ps (limit 17.8)
=======  ==========  ==========  ======  =====================

The check then found two clk_core port registers more than signoff (and
two clk_apb ones, 157 against 155). Probe Q15, in a flat session at SS on
V18's netlists and parasitics, listed every port register with the pin
through which the port reaches it: four are reached only at their
asynchronous clear (RESETN), the two stages of each reset synchronizer
from rst_core_n and rst_apb_n, and no other register is reached at a
clear or set alone.

.. code-block:: text

   Q15 registers 965
   Q15 NONDATA u_apb_reset_sync.rst_sync_n$_DFF_PN0_/CLK RESETN<-rst_apb_n
   Q15 NONDATA u_apb_reset_sync.stage_first$_DFF_PN0_/CLK RESETN<-rst_apb_n
   Q15 NONDATA u_core_reset_sync.rst_sync_n$_DFF_PN0_/CLK RESETN<-rst_core_n
   Q15 NONDATA u_core_reset_sync.stage_first$_DFF_PN0_/CLK RESETN<-rst_core_n

The check now leaves out a register that an input reaches only at an
asynchronous set or clear. Q16 ran it at SS on TW8's width-scaled
parasitics (the same SPEF as TW8P): 806 clk_core and 155 clk_apb port
registers, the counts of signoff's clocks check, with the same earliest,
mean and latest arrivals as TW8P (501.9, 532.4 and 556.8 ps), and passes.

.. code-block:: text

   Port registers: 550 from inputs, 411 more to outputs, 961 in all
   clock     registers       min      mean       max     limit   over
   clk_apb         155     172.1     178.9     188.4     500.0      0
   clk_core        806     501.9     532.4     556.8      44.4      0
   port_skew: PASS every port register within its limit of the mean at SS

Weaknesses and next steps
=========================

- The top is not signed off: signoff's slack and clocks checks stay open on
  its own extraction, which gives the 0.16 um trunk five times its
  resistance. The stand-ins pass, but they are the project's own scripts
  on a SPEF that the project rebuilds (spef_trunk_width.py); signoff
  itself has not judged the design on width-scaled parasitics.
- The margins on width-scaled parasitics are thin: hold +2.8 ps at FF in
  flat timing on slice 0's pair repeater, setup +2.3 ps at SS on the
  configuration crossing into slice 5 and +4.1 ps at SS on the top alone.
  The 22 ps kept for the slice's derates on paths into a slice matches
  their cost on the worst crossing (21.8 ps, Q10), but view and flat timing
  differ by 4.5 ps more there, not broken down.
- 73 cells were swapped on X13, 46 of them to SLVT, six of those logic
  cells; the SLVT share of all levels' cells barely moves (H8), but the
  top's leakage at SS was not read apart from signoff's power at TT.
- The closure and its route repair did not run again: Y4 is Z10's route
  with its one fault routed again (runs/z10_top_closure.rst).
