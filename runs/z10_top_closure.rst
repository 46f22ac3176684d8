..
   ----------------------------------------------------------------------------
   z10_top_closure.rst: closure stage Z10, route repair and sign-off run V14
   ----------------------------------------------------------------------------

=====================================================================
Runs Z9 to V14: Bounded Useful Skew, Slice-Input Margin, Last Fault
=====================================================================

Input: the detailed route D11 of the top, as for every closure run since
Z3 (runs/z3_top_closure.rst), and the routed slice's views of run X1. Z9
ran on a working version of ``flow/scripts/top_closure.tcl`` and was
stopped; Z10 and X11 use the flow scripts of commit ``487351f``, Y4, N13,
V14 and the checks after them those of ``b1e9456``. Y2 and Y3 are trials in
a scratch folder. Eight threads throughout; the slice did not change.

What the runs before asked for
==============================

Three findings of N12 and its checks (runs V13 and TW5) led to three
changes of the closure stage, made together in Z10:

- The useful-skew step clocked the mesh setup unit's read_address[29] to
  [31] 44 ps after their leaf, the last registers of the whole tree, and the
  hierarchy's skew rose from 92.6 ps (TW4) to 106.3 ps (TW5), over its
  100 ps. The step now reads the top's latest register clock (616.9 ps on
  D11 in the arrival that it reads) and gives a register only as many
  buffers as fit below it, counted at 26 ps each: on Z8 two buffers put
  the registers 50 to 52 ps after the arrival that the step reads, 43 to
  44 ps after their leaf's other registers once routed (probe Q7), the route
  having moved the leaf itself by about 8 ps. Each of the three registers had 31.6
  to 33.0 ps of room and took one buffer where it asked for two:

  ::

    Useful skew: the top's latest register clock arrives at 616.9 ps
    Useful skew: u_mesh_setup/read_address[30]$_DFFE_PP_/D needs 36.2 ps, hold 55.8 ps, launched 497.7 ps, room 33.0 ps: 1 buffers

- Flat timing missed setup by 17.0 ps on the configuration crossing into
  slice 5 (TW5), where the top, on the slice's view, met it. The slice's
  view leaves out the SDC's 5% derates inside the slice: on this path
  about 274 ps of the slice's clock insertion (13.7 ps early) and 157 ps of
  data path from its pin to layer_width_q (7.9 ps late), 22 ps in all
  (an estimate from the path's own figures when Z10 ran; probe Q10 later
  measured 21.8 ps on the same crossing). The setup
  repair of the closure and the swap stage now hold paths into a slice to
  22 ps more, as setup uncertainty on the slices' clock pins (49 ps over
  the SDC's 27 ps). Probe Q8 saw it move only those paths.

- One pin broke the slew limit on N12: slice_input_5817241/A at 324.3 ps,
  on coord_data[50] from the mesh setup unit to slice 3. At the closure's
  input its slice pin stood at 302.5 ps, over the repair's 290 ps, and was
  in the repair's own report, yet got no repeater: the report's names are
  looked up with their brackets escaped, which finds no bus pin of a slice
  (probe Q9). The lookup now falls back to the name as it stands; Z9, on
  the version without it, was stopped once its log showed 18 repeaters and
  no line for coord_data[50]. The slice-input buffers now come after the
  slew repair.

Z10: the closure
================

Z10 (``make top-closure``, 2,364 s, 34.9 GB at its peak) on D11:

- slew repair: 19 repeaters on 17 nets, coord_data[50] among them
  (``Slew: coord_data\[50\], 1 pins 148 um from the driver: 1 repeaters``);
- 133 buffers at slice inputs over 100 ps; 70 hold buffers;
- setup repair, with the 22 ps margin into the slices: 47 cells resized,
  13 pin swaps, -16.2 ps left on read_address[30] before the useful skew;
- useful skew: one BUFx2 on each of two leaf nets, three delay cells at the
  scan inputs (Z8: four buffers, six delay cells);
- after repair, by the session's estimate: setup -1.1 ps at SS, hold
  +14.6 ps at SS and -2.9 ps at FF;
- detailed route, 30 passes: one fault left, which its last passes kept::

    violation type: Metal Spacing
        srcs: net:VSS net:net14919
        bbox = (186.0840, 322.0790) - (186.1020, 322.0930) on Layer M3

  net14919 is a scan-enable net in the top row of the north band
  (load_slew14924, a BUFx16f, and 13 scan flops of the mesh setup unit).
  Z8 had no fault after 24 passes. The cause was not found: the nearest
  VSS shapes in the database are an M2-to-M5 via stack 0.5 um below the
  fault and the M2 rails.

Y2 to Y4: the last fault routed again
=====================================

``flow/scripts/top_route_repair.tcl`` (written for the route stage, run
Y1) takes the nets at each fault and those of every cell within a reach of
it off, gives them new guides in the global router's incremental mode, and
routes them again in detail around the rest. At a reach of 1 um (Y2, 24
nets) the same fault came back 36 nm further east; at 4 um (Y3, 207 nets)
the router ended without a fault:

::

    Faults read: 1; nets to route again: 207 after 1 s
    Global route overflow: 0 gcells after 8 s
    Detailed route violations: 0 after 597 s

The script now takes its input, output and reach from the environment,
and stage 7_3_fix (``make top-fix``) runs it at 4 um between the closure
and the swaps; an input without a fault passes unchanged. Y4 is that stage
under make: 207 nets, no fault, 574 s.

X11 and N13
===========

The swap stage on Y4, with the same 22 ps margin into the slices: setup
-69.0 ps at SS before, 82 swaps (73 for setup, 9 for hold), then:

=======================  ==============  ===========
X11, width-scaled        before          after
=======================  ==============  ===========
Setup at SS, WNS / TNS   -69.0 / -539.4  -1.5 / -1.5
Hold at SS, WNS          +13.2           +13.2
Hold at FF, WNS          -0.5            +6.4
=======================  ==============  ===========

Left under the margin: read_address[30] at -1.3 ps (no faster flavour
left that helps), cfg_layer_width[4] into slice 5 at -1.3 ps against the
margin, that is +20.7 ps on the view. The finish N13, on the kit's
extraction, reads setup -73.8 ps at SS and hold -105.0 ps at FF, and
reports no pin over its slew, capacitance or fanout limit.

Sign-off runs V14 and V15
=========================

V14, the whole run on N13 (``signoff run signoff/ohrid_twc.toml -j 6
--record``), filled the machine's disk: drc, routing and mutants stopped
with errors (``OSError(28, 'No space left on device')``), and the
trunk-width checks started beside it lost their flat and port-skew
sessions. Old sign-off folders of runs V2 to V11 were removed from the
build folder (their records are in this folder), and the run was repeated
as V15; TW6 was run again on V14's layout and parasitics, which V14 had
written whole before the disk filled. V14's electrical check passed every
limit and failed only on its pending row, which was then removed.

V15 (same command, 3,756 s for drc, about 70 minutes in all)::

    SIGNOFF OPEN ohrid_twc (not signed off): 27 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

- electrical: 13 of 13 items pass (N12: one pin at 324.3 ps);
- routing: 5 of 5 (no open, short or rule fault), drc 3 of 3, lvs 7 of 7;
- slack: setup -73.8 ps at SS (27 endpoints, slice 5's coord_ready into
  the serializer); hold -35.2 ps at SS, -70.0 ps at TT and -106.0 ps at FF
  (42, 87 and 168 endpoints, axis_tready into the output collector), the
  same in shift mode;
- clocks: port skew 92.4, 116.6 and 132.9 ps at SS, TT and FF against
  44.4 ps (77, 465 and 486 of 806 port registers over), worst
  u_axi_port_enable.enable;
- IR: worst rail VSS 1.696% (11.9 mV); power 443.18 mW.

Signoff is still 1.6d, and its extraction still gives the trunk the
resistance of a minimum-width wire.

Checks across the hierarchy
===========================

TW6 (``check-trunk-width`` on V14 and W7):

- clock tree: clk_core over 42,819 register and SRAM clock pins at SS,
  477.4 to 570.1 ps, skew 92.6 ps: pass (TW5: 106.3 ps). The three skewed
  registers no longer come last;
- port skew: 0 of 421 port registers over, the earliest 28.9 ps before the
  mean at SS and 24.0 ps at FF: pass;
- flat timing: setup -5.6 ps at SS, TNS -7.9 ps, 3 endpoints (TW5: -17.0 ps,
  8 endpoints); the crossings among them are dest_data[4] (-5.6 ps) and
  dest_data[6] (-0.8 ps) into slice 5's layer_width_q; hold +9.2 ps at SS
  and +2.8 ps at FF, in func and shift.

On the crossing's worst path the top's view reads +20.7 ps (X11) and flat
timing -5.6 ps: the two readings differ by 26.3 ps. Probe Q10 measured the
part of the SDC's derates inside the slice: in TW6's flat session at SS
(func), with the derates set to 1.0 on the 48,727 cells and 49,374 nets
inside slice 5, the path reads +14.3 ps (cells only) and +16.2 ps (cells
and nets), so those derates cost it 21.8 ps, where the closure keeps
22 ps. The other 4.5 ps between the two readings were not broken down;
the view's scalar setup value at an ideal input transition, and the swap
session's own reading of +20.7 ps, are among their possible sources. The launch
register's clock comes at 602.4 ps and the capture register's inside slice
5 at 484.0 ps (both with the SDC's derates), so the path starts 118 ps
behind. Its top cells are LVT, the slice-input buffer SLVT, and the swap
stage found no further swap on it that passed its tests (a better slack,
and no hold path through the cell worse and under 6 ps).

H7 (``make check-hierarchy`` on V15 and W7, signoff's parasitics): clock
insertion 532.6 to 705.1 ps at SS, skew 172.5 ps (fail; H6: 169.0 ps);
flat timing setup -53.0 ps at SS (27 endpoints, slice 5's coord_ready into
the serializer), hold -33.6 ps at SS (38) and -90.9 ps at FF (139), in func
and shift (fail); SLVT 11.82% of 340,899 cells, slice utilization 48.6%,
widest channel 9.936 um, worst rail summed over the levels 2.142% (pass).

SC2 (``make check-scan-shift-ohrid_twc`` on N13): 29 chains, 12,415 flops,
pass.

CI14 and CI15 (``.ci/run`` in a fresh clone with an empty HOME, on
``5be79ba`` and ``b9ff2fa``): 10 of 10 steps pass, in 16.9 and 16.5
minutes.

Probe Q11: what the swap stage left
===================================

On X11's database and its width-scaled parasitics, each cell of the
crossing's worst path (to cfg_layer_width[4], +20.7 ps on the view) taken
to SLVT alone, and the two useful-skew buffers taken to RVT:

==========================  ======  ===============  ===================
Cell                        Was     Crossing, ps     Hold at its output,
                                    after SLVT       FF, ps
==========================  ======  ===============  ===================
dest_data[4] (launch)       LVT     +20.7            25.9
_721_ (INVx4)               LVT     +26.1            48.3
load_slew12966 (BUFx16f)    LVT     +26.4            59.9
wire12965 (BUFx16f)         LVT     +28.0            122.9
wire12964 (BUFx16f)         LVT     +27.7            155.3
wire14481 (BUFx16f)         LVT     +26.8            229.6
wire14480 (BUFx16f)         LVT     +28.7            305.0
==========================  ======  ===============  ===================

The swap stage took five of these cells from RVT to LVT and no further: it
tries each cell once for each endpoint, and a cell that it has swapped
counts as tried. Swaps of a second step would likely have given the
crossing the margin that the stage aimed at (not run together), with hold
through each of the six cells at 48 ps or more.
With the two useful-skew buffers in RVT, read_address[30] meets setup by
5.1 ps (was -1.5 ps), [29] and [31] by 16.5 and 6.6 ps, their hold at FF
keeps 29.6 ps or more; but their clock then arrives at 622.1 to 623.0 ps
against 613.2 ps for the top's latest other register, past the bound that
the closure keeps. Neither change is in the flow yet; the first is a
change of the swap stage's loop.

X12 to TW7: the swap stage's second step
========================================

The swap stage's setup loop now leaves a swapped cell a candidate for its
next flavour step on the same endpoint, and counts a cell as tried only
when its swap is undone (commit ``2c34fb5``). X12 is that stage on Y4
under make, N14 its finish; the closure and its repair did not run again.

- X12: 78 setup swaps and 9 hold swaps on 70 cells (X11: 73 and 9 on 82);
  the crossing's endpoints into slice 5 read +27.4 to +28.8 ps on the view
  (cfg_layer_width[4], [6], [8] and [9]; X11: +20.7 ps on [4]), and the
  only endpoint under zero is read_address[30] at -1.5 ps, as in X11; hold
  +13.2 ps at SS and +6.4 ps at FF.
- N14: the kit's extraction reads setup -73.8 ps at SS and hold -105.0 ps
  at FF, as N13.
- V16 (``--only timing,layout`` on N14): 12 checks pass (electrical with
  no pin over a limit, routing without a fault, grid, IR 1.696%, power
  443.18 mW); slack and clocks read as in V15: setup -73.8 ps at SS, hold
  -106.0 ps at FF, port skew 92.4 to 132.9 ps.
- V16B (``--only lvs,equiv`` on N14): lvs and equivalence pass.
- TW7 (``check-trunk-width`` on V16 and W7): clock insertion 477.4 to
  570.1 ps, skew 92.6 ps (pass); flat timing setup -1.5 ps at SS on one
  endpoint, the crossing into slice 5 now met (dest_data[4] +2.3 ps, was
  -5.6 ps in TW6), hold +9.2 ps at SS and +2.8 ps at FF in func and
  shift; port skew passes at SS and FF, 0 of 421 port registers over, the
  earliest 28.9 ps before the mean at SS and 24.0 ps at FF.

drc, the function group, mutants, levels and goals were not run on N14;
the swaps change no wire and no cell's footprint.

Weaknesses and next steps
=========================

- Setup on width-scaled parasitics misses by 1.5 ps at SS, on the top and
  in flat timing, on read_address[30] alone (X12, TW7). The useful skew's
  bound leaves it one buffer, and the swap stage found no further swap on
  its path that passed its tests. With the skew buffers in RVT it would
  meet (+5.1 ps, Q11) with its clock 9 ps past the top's latest register;
  the bound would then have to follow the hierarchy's latest sink, the
  slices' registers included, which the top's session does not see.
- The whole sign-off run has not been repeated on N14, the result of the
  committed flow: V15 judged N13 whole; V16 and V16B ran the timing and
  layout groups, lvs and equivalence on N14. The useful
  skew is now held under the tree's latest register and gives
  read_address[29] to [31] one buffer where they asked for two; a second
  buffer would put them past the tree's end again.
- The 22 ps margin into the slices matches the derates' cost on the worst
  crossing (21.8 ps, Q10), but view and flat timing differ by 4.5 ps more
  there, not broken down.
  Views with the slice's derates and transition tables, or a margin taken
  from flat timing per input, would remove both.
- The closure's route ended with one fault in Z10 where Z8 had none, and
  its cause was not found; the repair stage (7_3_fix) routes such faults
  again with their neighbours and passes unchanged when there is none.
- A whole sign-off run of the top writes about 7.6 GB; the build folder
  must keep room for it (V14 stopped on a full disk).
