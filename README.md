# Ohrid-TWC

Ohrid-TWC is the stereo timewarp compositor of a headset display SoC. It
reprojects the compositor's source layers to both eyes in lockstep, so that
each fetched texel row serves both views, and sends eight RGBA8 pixel pairs per
beat to the display pipe. It is built in ASAP7 at 1.125 GHz as six hardened
`twc_slice` partitions (eight 256x64 SRAMs each, 48 in all) under the shared
top `ohrid_twc`, which holds the APB3 register file, the mesh setup unit, the
fetch engine on a 256-bit AXI4 read master and the output collector on a
512-bit AXI4-Stream.

![Routed ohrid_twc (run N15, 636.9 x 323.7 um): six slices in a row, the north band with mesh setup, fetch engine and the slice-port strip, the output collector in the east band](runs/ohrid_twc_route.png)

**Status at this commit: the slice RTL changed at `08eb06d` (the band end
marker now passes the fill buffer in order with the beats, bench run
`band_reuse`), and run L2, one `make signoff` of that commit from a clean
checkout, is building both levels again (`runs/l2_band_marker.rst`). Its
slice misses one item of the whole sign-off run W9: clock slew 98.2 ps at
TT at 4 of 5,110 register clock pins against 60 ps, listed in
`signoff/pending`; every other check passes (setup +5.0 ps, hold +1.2 ps,
IR 0.471%). The figures below, of the slice before the change (W7) and of
the top N15, are those of the layout before the change.**

Before the change: the slice was signed off; the top was not, and what kept it open
was signoff's extraction of the clock trunk. The slice passes its whole
sign-off run: `SIGNOFF PASS twc_slice`, 28 checks, setup +5.1 ps and hold
+4.1 ps (run W7, on the closure E4 and the threshold swaps X1, with the
bench's slopes run of B5). The top has a closure stage on its routed
database (runs Z3 to Z10, `runs/z3_top_closure.rst` and
`runs/z10_top_closure.rst`): on extracted parasitics with the clock trunk's
resistance at its drawn width it places slew repeaters itself, puts a
buffer at each slice input over 100 ps of slew, repairs hold in both modes
and setup by sizing (paths into a slice with 22 ps more for the derates
that the slice's view leaves out), clocks three late-capturing registers
later within the tree's range (useful skew), and routes the top again
whole on its kept guides; a repair stage then routes the last faults
again, and the swap stage follows on the same parasitics, taking cells
between the kit's threshold flavours, SLVT logic cells included since X13
(`runs/x13_top_swaps.rst`). The whole sign-off runs V17 and V18, on N15
(the committed flow's result; V18 with the bench of run B6), read
`SIGNOFF OPEN`: 28 checks pass, drc, lvs,
routing (no fault), electrical (no pin over a limit), gate simulation and
mutants among them, and slack and clocks are open in `signoff/pending`, both
as `tool:` rows. On signoff's parasitics setup misses by 73.8 ps at SS and
hold by 106.0 ps at FF.

The timing and clock misses come from signoff's extraction, not from the
design. The kit's extraction rules give every layer's resistance at one
width, and the 0.16 um trunk is extracted at the resistance of a 0.032 um
wire, five times its own (11.9 ohm/um on M6; runs/d9_trunk_extraction.rst).
On signoff's parasitics the far slices' and the output collector's
registers look late: the registers spread over 532.6 to 705.1 ps at SS,
skew 172.5 ps (H8, on N15), inputs into the collector miss hold, and slice
5's outputs miss setup. With the trunk's resistance scaled by its width
(`make check-trunk-width`, which rebuilds only the trunk's ten nets) the
registers spread over 477.4 to 570.1 ps, skew 92.6 ps, within 595 and 100
ps; every port register stays within 30.5 ps of the mean at SS, TT and FF
(TW8P); flat timing across both levels meets setup and hold in func and
shift at SS, TT and FF (setup +2.3 ps at SS on the configuration crossing
into slice 5, hold +9.2, +4.0 and +2.8 ps at SS, TT and FF; TW8 and TW8T on
V17); and the top alone meets setup by 4.1 ps at SS and hold by 6.4 ps at
FF (X13). Those stand-ins are listed with their figures in
`signoff/pending` under `tool:` rows. Signoff 1.6d was tried again on these
rows (V17, and L1 below) and reads as before.

**`make signoff` from a clean checkout (run L1,
`runs/l1_clean_build.rst`).** In a fresh clone of `1d3cc16` with an empty
build folder, one `make signoff` built both levels to GDS in 4 h 30 min and
then ran the slice's whole sign-off run (`SIGNOFF PASS`, the figures of
W7), the scan shift check (pass at both levels), the top's whole sign-off
run (SIGNOFF FAIL: drc and lvs on a GDS that held the slice as an empty cell, one slew pin over, slack and clocks open as on N15) and the hierarchy checks (SLVT share, utilization, channels and IR pass; clock tree and flat timing fail as on N15); it took 5 h 34 min in
all. Every database and view of the slice came out byte for byte the
recorded one, and its GDS the same layout. The top did not: its scan
stage removed unloaded tie buffers in the order of their object handles,
which carry addresses, so the database's instance order, and from it the
placement, followed the length of the build folder's path (probe Q17).
Commit `9f92e46` removes them in the order of their names, and two folders
with paths of different lengths then give the same scan database; no built
top comes from that flow yet. L1's top is another placement of the same
netlist: after its swaps setup +6.1 ps at SS and hold +6.1 ps at FF on
width-scaled trunk parasitics (N15: +4.1 and +6.4 ps).

Figures of the slice (E4, X1, W7) come from the flow scripts of commit
`a6ed4aa`, the RTL of `072a346` and the bench of `165f434`; the slice's
function checks passed again on the bench with B6's frames (B6S). Figures of the
top come from the RTL of `40b8d76`; D11 from the flow scripts of `afad50c`;
Z6, X9, N11, V12, TW4 and H6 from those of `f08d67e`; Z8, X10, N12, V13 and
TW5 from those of `13f2d90`; Z10 and X11 from those of `487351f`; Y4, N13,
V14, V15, TW6, H7 and SC2 from those of `b1e9456`; X12, N14, V16, V16B and
TW7 from those of `2c34fb5`; X13, N15, SC3, V17 and V18 from those of
`50f3abe`, which the flow scripts at the README's commit equal apart from
the default thread counts (`c2d334e`), now pinned to the counts that the
recorded runs used; TW8 from
the checks of `50f3abe` (clock tree, flat timing at SS and FF) and
`8be456b` (port skew at SS, TT and FF), TW8T and H8 from those of
`8be456b`; TW8P and TW8N from those of `c506489`, which the checks at the
README's commit equal, and whose port skew script finds the port registers
by connectivity.
`runs/signoff.csv` holds V15's figures, and V17's record check finds its
figures within 2% of them. Each figure names its run; `runs/runs.rst` lists
every run. CI (`make ci`) passed 10 of 10 steps in a fresh clone with an
empty HOME in 18.3 minutes on `8be456b` (CI16), in 18.1 minutes on
`09c0eee` (CI17, beside V18) and in 18.7 minutes on `9f92e46` (CI18, beside
L1); of the later commits `a61a7af` changes the top's GDS rule, which CI
does not run, and the others records and the README. L1 ran the flow
scripts and checks of `1d3cc16`, which those at the README's commit equal
apart from the top's scan stage (`9f92e46`), the top's GDS rule (`a61a7af`)
and the port skew check (`95f9c8e`, which `make signoff` does not run).

The routed slice (run X1) is runs/twc_slice_route.png, and the top's global
route congestion (run G20) is runs/ohrid_twc_congestion.png.

![Routed twc_slice (run X1, 92.0 x 278.6 um): eight SRAMs in two columns, the crossbar, merge unit and filters in the central channel](runs/twc_slice_route.png)

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| Setup, func, SS, routed and extracted (slice) | 0 ps | +5.1 ps (sign-off); -4.0 ps after the closure E4, before the threshold swaps | W7, E4, X1 |
| Hold, SS, TT and FF, routed (slice) | 0 ps | +4.1 ps at FF (sign-off), +16.8 ps at TT, +29.0 ps at SS | W7, X1 |
| Setup and hold, shift mode (slice) | 0 ps | met (sign-off slack check, 36 of 36 items) | W7 |
| Setup, func, SS, placed, ideal clocks (top) | -44 ps at placement | -16.9 ps, 3 endpoints | T17 |
| Setup and hold, top, routed and extracted | 0 ps | on signoff's parasitics: setup -73.8 ps at SS (24 endpoints, slice 5's coord_ready into the mesh setup unit), hold -106.0 ps at FF, -70.0 ps at TT and -35.2 ps at SS (168, 87 and 42 endpoints, axis_tready into the output collector), the same in shift mode; with the trunk's resistance scaled by width, setup +4.1 ps at SS and hold +6.4 ps at FF after the closure and swaps | V17, X13 (V15 on N13 alike) |
| Flat timing across the hierarchy | 0 ps | on signoff's parasitics setup -53.0 ps at SS, hold -33.6 ps at SS, -61.0 ps at TT and -90.9 ps at FF in both modes (N15); with the trunk's resistance scaled by width met in both modes at every corner: setup +2.3 ps at SS (the configuration crossing into slice 5), hold +9.2 ps at SS, +4.0 ps at TT and +2.8 ps at FF | H8, TW8, TW8T |
| Conflict-check stage reserve for ECO A (slice) | 80 ps | 86.7 ps | X1 |
| Sustained throughput, slowest slice | 600 pairs/kcycle | 619 (596 over a whole 160-row band) | B3, W1 |
| Latency, stepper to stream | 11 cycles | 11 cycles by design; RTL assertions hold in every bench run | B3 |
| Slice utilization | 47% | 48.6% routed (floorplan_targets) | H8 |
| Channels between slices | 12 um | 9.936 um on the routed top (floorplan_targets) | H8 |
| Die aspect | about 2:1 | 636.9 x 323.7 um, 1.97:1 | T9 |
| SLVT share of cells | 28% | 11.82% of 340,899 cells (top and six slices, routed) | H8 |
| Clock insertion / skew across the hierarchy | 595 ps / 100 ps | 532.6 to 705.1 ps, skew 172.5 ps, at SS over every register and SRAM clock pin on signoff's parasitics (check_clock_tree, N15); with the trunk's resistance scaled by its width 477.4 to 570.1 ps, skew 92.6 ps (N13 to N15) | H8, TW8 |
| Static IR drop per rail (slice 0.5%, top 2.5%) | 3% | top worst rail 1.696% (11.9 mV); slice passes its own limit; worst rail summed over the levels 2.142% | V17, W7, H8 |
| Power, workload activity at 888 ps | | slice 68.6 mW; whole chip 443.2 mW, each slice counted with its own run | W7, V17 |
| DRC, LVS and equivalence | clean | pass at both levels; the top's route has no fault after the closure stage and its repair stage (Z10 left 1, Y4 none) | W7, V17 |
| Cells, slice (estimate 25,000; ceiling 50,000) | | 41,180 synthesized, 51,966 routed | W7, E4 |
| Cells, top without slices (estimate 16,000; ceiling 32,000) | | 38,987 synthesized; 48,344 placed (54,792 with taps); 48,585 routed, 55,033 with taps, after the closure and swaps | V17, N8, N15 |
| Bench on RTL, mutants | every run, 26/30 and 14/20 | 11 of 11 runs pass; mutants pass at both levels (slice 96.7% and 95%, 2 survivors; top 100% and 85%, 3 survivors), the same with the frames of B6 | B4, B5, B6, B6S, W7, V17 |
| Coverage, lines and branches | 90% | top 99.5% and 99.4%, slice 100% and 100%; in CI | B3, W1 |
| Scan shift through every chain | all chains | pass on the routed slice (4 chains, 5,106 flops) and the routed top (29 chains, 12,415 flops, slices by stand-in) | X1, SC3 |
| Four-state simulation after reset | no unknown control output | pass on the synthesized netlists of both levels; Icarus cannot read the RTL (an enum assigned from a conditional in twc_fetch_engine) | checks/four_state.py |

`NUM_SLICES` stays at 6, the lowest count the architects accept. The first
synthesis gave about 41,000 cells a slice and 39,000 for the top, so six
slices already give about 286,000 cells, above the estimate of 166,000; the
count was neither padded nor cut. Both levels are over their cell ceilings
(slice 50,000, top 32,000). The slice outline of 92.0 x 278.6 um follows from
its synthesized area at 47% and from a die of 2:1 (Ohrid-TWC Specification,
section 17.1). The north band was then raised from 35 to 45 um, so the die is
1.97:1.

## What is closed and what is open

Closed: the specification, interface, review table and integration notes in
`doc/`; the reference model and its throughput study in `model/`; the RTL of
both levels, frozen at `c7e884d` with one later change at `40b8d76`
(specification, section 21.1); the top-level testbench with eleven passing
runs, mutants and coverage at both levels, in CI; the sign-off configurations,
with the top's [[allow]] and [[crossing]] entries; constraints of both modes
at both levels; the slice, signed off by its whole run W7 (GDS, views one
session a corner, closure and threshold swaps); the top through detailed
route, closure with routing, the closure's route repair, threshold swaps,
finish and GDS; gate simulation of the top, with the slices simulated as
their synthesized netlists (V17); scan shift through every chain of both
routed levels (X1, SC3); the project's own scripts for scan shift,
four-state simulation, flat timing, insertion and skew, SLVT share,
utilization and channels, IR of the levels, port skew and the trunk's
width-scaled parasitics (`checks/`, each seen to fail on a bad input); in
the top's whole sign-off runs V17 and V18 on N15, 28 checks, among them DRC, LVS,
routing without a fault, electrical limits (no pin over), grid and static
IR drop, power, gate simulation, crossings, mutants and the record of its
figures; the IR sum of the levels, SLVT share, utilization and channels
(H8); on width-scaled trunk parasitics the clock tree's insertion and
skew (477.4 to 570.1 ps, skew 92.6 ps), port skew at SS, TT and FF, and
flat timing in both modes at SS, TT and FF (TW8, TW8T). `make signoff`
builds both levels to GDS and runs both whole sign-off runs and the
hierarchy checks; the top is built on the slice views of the clock-tree
stage up to detailed route, and its closure, route repair, swap stage and
finish read the routed slice's views. One `make signoff` ran from a clean
checkout of `1d3cc16` to GDS at both levels, both whole sign-off runs, the
scan shift check and the hierarchy checks (L1), and the slice came out
byte for byte the recorded one.

Open, each with its figure in `signoff/pending`:

- the top's timing on signoff's parasitics (V17 on N15), a `tool:` row:
  setup -73.8 ps at SS from slice 5's coord_ready into the mesh setup
  unit, hold -106.0 ps at FF, -70.0 ps at TT and -35.2 ps at SS from
  axis_tready into the output collector, in both modes. On width-scaled
  trunk parasitics the top meets setup by 4.1 ps and hold by 6.4 ps (X13),
  and flat timing across both levels meets both in both modes at every
  corner (TW8, TW8T);
- port skew (132.9 ps at FF against 44.4 ps on signoff's parasitics, V17),
  a `tool:` row: on width-scaled parasitics every port register stays
  within 30.5 ps of the mean at SS, TT and FF (TW8P); the stand-in finds
  the 806 clk_core and 155 clk_apb port registers that signoff counts
  (Q16: it had counted the reset synchronizers' four registers, reached
  only at their asynchronous clear, probe Q15; and 421 from the ports'
  timed paths up to TW8, probe Q14);
- clock insertion and skew across the hierarchy, a `tool:` row: on
  signoff's parasitics the registers spread over 532.6 to 705.1 ps, skew
  172.5 ps (H8), because the kit's rules give each layer one width and the
  0.16 um trunk five times its resistance. On width-scaled parasitics
  (`check-trunk-width`, which rebuilds the trunk's resistance from its
  routed shapes and keeps the capacitance) N13 to N15 pass, 477.4 to
  570.1 ps and skew 92.6 ps (TW6 to TW8);
- flat timing across the hierarchy, a `tool:` row: on signoff's
  parasitics setup -53.0 ps at SS and hold -90.9 ps at FF (H8); on
  width-scaled parasitics met in both modes at SS, TT and FF, with thin
  margins: setup +2.3 ps at SS on the configuration crossing into slice 5
  and hold +2.8 ps at FF on slice 0's pair repeater (TW8, TW8T). On the
  crossing the SDC's derates inside the slice, which the slice's scalar
  view leaves out, cost 21.8 ps (probe Q10), close to the 22 ps that the
  closure and the swap stage keep for them; view and flat timing differed
  by 4.5 ps more there, not broken down;
- the stand-ins for the four rows above are the project's own scripts on
  parasitics that the project rebuilds; signoff itself has not judged the
  top on width-scaled parasitics, so the top is not signed off. Signoff can
  read a project's own extraction rules for a corner, but the kit's rules
  hold capacitance and resistance tables for one width a layer, and rules
  for the trunk's widths would need capacitance data that the kit does not
  carry, so none were written;
- two surviving mutants in the slice and three at the top, argued in
  `runs/b4_mutant_survivors.rst` and `runs/b5_slice_mutant_tests.rst`
  without a formal proof. A monitor of the fetch gate's stale hold
  (specification, section 12.1) caught the top's survivors 106 and 108 on
  scratch copies of the RTL, but it has to reach inside the fetch engine,
  which signoff's design check does not allow, and at the ports those
  mutants only move the cycle of a band's first read (run B6,
  `runs/b6_stale_hold_check.rst`);
- the slices' RTL assertions, gated only by the slice's reset register, fire
  when registers start at random; the gate simulation of the top no longer
  runs them, and the RTL bench starts every run from a reset;
- the workload's throughput is met only in the sustained window (from
  output row 16 of a band on); over a whole 160-row band, window fill
  included, the slowest slice gives 596, counting each lane's pairs from its
  first pair to its last;
- no built top comes from the flow at the README's commit: the scan
  stage's fix of `9f92e46` changes the top's instance order, so N15 (the
  figures above) and L1 both come from the flow before it, and the top is
  to be built again from its scan stage;
- L1's top: its GDS held the slice as an empty cell, so its drc and lvs
  failed (the makefile took the slice's GDS by a wildcard when make started;
  fixed in `a61a7af`), and one slice input's slew is over its limit at SS
  (341.1 ps against 320 ps, slice_input_7017543/A), which N15 does not have;
  a clean `make signoff` of the README's commit has not run;
- both ECOs and the hand-off views.

## Using it

    make slice-place          # synthesis, floorplan, power grid, scan, placement of twc_slice
    make slice-cts slice-early-views slice-route slice-closure slice-eco slice-finish slice-views
    make top-place top-cts top-route top-closure top-fix top-eco top-finish   # ohrid_twc on the early, then the routed slice views
    make top-route-repair                                 # not in the default path (run Y1)
    make signoff              # one make, four jobs: both levels to GDS, both whole sign-off runs, hierarchy checks, scan shift
    make check-scan-shift check-four-state check-hierarchy
    make ci                   # the checks that CI runs (also .ci/run)
    python3 model/twc_throughput.py --scale 1.22 --disparity 8

The stages repeat their recorded results exactly only at the thread count
that they ran at, which the makefiles pin: six threads for the slice up to
its detailed route (`THREADS`), seven from its closure on
(`SLICE_CLOSE_THREADS`), eight for every top stage (`TOP_THREADS`).

The test command is `make ci`. It needs these installed tools: `signoff`
(the sign-off command, the only judge of sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
Verilator and Python 3 with NumPy and pytest. Results go to `build/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench; `tb/models/` simulation models of the SRAM and clock gate |
| `model/` | Python reference model and throughput model |
| `tests/cases/` | golden bench case written by `model/write_cases.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the Tcl stages of both levels, CI script |
| `signoff/` | sign-off configurations, locked limits, open items |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, interface, design review, integration notes |
| `checks/` | the project's own sign-off scripts (scan shift, four-state, hierarchy) |
| `runs/` | table of runs, run records and layout pictures |
