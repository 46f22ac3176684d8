# Ohrid-TWC

Ohrid-TWC is the stereo timewarp compositor of a headset display SoC. It
reprojects the compositor's source layers to both eyes in lockstep, so that
each fetched texel row serves both views, and sends eight RGBA8 pixel pairs per
beat to the display pipe. It is built in ASAP7 at 1.125 GHz as six hardened
`twc_slice` partitions (eight 256x64 SRAMs each, 48 in all) under the shared
top `ohrid_twc`, which holds the APB3 register file, the mesh setup unit, the
fetch engine on a 256-bit AXI4 read master and the output collector on a
512-bit AXI4-Stream.

![Routed ohrid_twc (run N2, 636.9 x 323.7 um): six slices in a row, the north band with mesh setup, fetch engine and the slice-port strip, the output collector in the east band](runs/ohrid_twc_route.png)

**Status: the slice is signed off; the top is not.** The slice passes its
whole sign-off run: `SIGNOFF PASS twc_slice`, 27 checks, setup +5.1 ps and
hold +4.1 ps (run W5, on the closure E4 and the threshold swaps X1). The top
is built, routed in detail, finished and streamed to GDS with the slices'
GDS merged, and its first whole run on a readable netlist (V2) passes 11
checks (bench, coverage, design, grid, macros, placement, corners, mutants,
size, lock, goals) and fails or leaves open the rest. Its router leaves 763
faults, 663 of them in one 40 um corner of the mesh setup region crowded by
716 hold buffers on scan inputs (run D5); setup is -82.6 ps at SS and hold
-106.1 ps at FF from the axis_tready input, as no closure stage was kept
(runs N2, V2). Figures of the slice (E4, X1, W5) come from the flow scripts
of commit `a6ed4aa` and the RTL of `072a346`. Figures of the top's route,
finish and whole run (D5, N2, V2) come from the flow scripts of commit
`e18ca20` and the RTL of `40b8d76`. The hierarchy figures (H1) and the CI
result were added to this README at commit `a18301e`. Each figure names its run; `runs/runs.rst` lists every run. CI (`make
ci`) passed 10 of 10 steps in 22.7 minutes in a fresh clone of `6908b43`
with an empty HOME. The hierarchy checks were run on V2 and W5: SLVT share and
floorplan targets pass; flat timing, clock tree and the IR sum fail.

The routed slice (run X1) is runs/twc_slice_route.png, and the top's global
route congestion (run G5) is runs/ohrid_twc_congestion.png.

![Routed twc_slice (run X1, 92.0 x 278.6 um): eight SRAMs in two columns, the crossbar, merge unit and filters in the central channel](runs/twc_slice_route.png)

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| Setup, func, SS, routed and extracted (slice) | 0 ps | +5.1 ps (sign-off); -4.0 ps after the closure E4, before the threshold swaps | W5, E4, X1 |
| Hold, SS, TT and FF, routed (slice) | 0 ps | +4.1 ps at FF (sign-off), +16.8 ps at TT, +29.0 ps at SS | W5, X1 |
| Setup and hold, shift mode (slice) | 0 ps | met (sign-off slack check, 36 of 36 items) | W5 |
| Setup, func, SS, placed, ideal clocks (top) | -44 ps at placement | -35.4 ps, 3 endpoints | T15 |
| Setup and hold, top, routed and extracted | 0 ps | setup -82.6 ps at SS (110 endpoints), hold -106.1 ps at FF (327 endpoints, from axis_tready); global route read -19.7 and -2.0 ps | V2, G7 |
| Flat timing across the hierarchy | 0 ps | setup -82.6 ps at SS; hold -26.0 ps SS and -92.6 ps FF in func, -468.2 and -340.2 ps in shift | V2, W5 |
| Conflict-check stage reserve for ECO A (slice) | 80 ps | 86.7 ps | X1 |
| Sustained throughput, slowest slice | 600 pairs/kcycle | 619 (596 over a whole 160-row band) | B3, W1 |
| Latency, stepper to stream | 11 cycles | 11 cycles by design; RTL assertions hold in every bench run | B3 |
| Slice utilization | 47% | 48.6% routed (floorplan_targets) | W5 |
| Channels between slices | 12 um | 9.936 um on the routed top (floorplan_targets) | V2 |
| Die aspect | about 2:1 | 636.9 x 323.7 um, 1.97:1 | T9 |
| SLVT share of cells | 28% | 11.61% of 346,933 cells (top and six slices, routed) | V2, W5 |
| Clock insertion / skew across the hierarchy | 595 ps / 100 ps | 529.0 to 728.8 ps, skew 199.9 ps, at SS on the routed netlists; top part 305.3 to 404.3 ps to the slices' pins (K7 on estimates: 499.3 to 596.9 ps) | V2, W5 |
| Static IR drop per rail (slice 0.5%, top 2.5%) | 3% | top VDD 4.26% (29.8 mV at the north edge); slice passes its own limit | V2, W5 |
| Power, workload activity at 888 ps | | slice 68.6 mW; whole chip 444.5 mW, each slice counted with its own run | W5, V2 |
| DRC, LVS and equivalence | clean | slice: pass; top: equivalence and RTL pass, 113 shorts in LVS and 13 of 16 DRC items failing at the router's hotspot | W5, V2 |
| Cells, slice (estimate 25,000; ceiling 50,000) | | 41,180 synthesized, 51,966 routed | W5, E4 |
| Cells, top without slices (estimate 16,000; ceiling 32,000) | | 38,987 synthesized, 61,173 routed | V2, D5 |
| Bench on RTL, mutants | every run, 26/30 and 14/20 | 10 of 10 runs pass; mutants pass (slice 90%), with 3 survivors at the top | B3, B4, W1 |
| Coverage, lines and branches | 90% | top 99.5% and 99.4%, slice 100% and 100%; in CI | B3, W1 |
| Scan shift through every chain | all chains | pass on the routed slice (4 chains, 5,106 flops) and the routed top (29 chains, 12,415 flops, slices by stand-in) | X1, N2 |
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
(specification, section 21.1); the top-level testbench with ten passing runs,
mutants and coverage at both levels, in CI; the sign-off configurations;
constraints of both modes at both levels; the slice, signed off by its whole
run W5 (GDS, views one session a corner, closure and threshold swaps); the
top through detailed route, finish and GDS; scan shift through every chain
of both routed levels; the project's own scripts for scan shift, four-state
simulation, flat timing, insertion and skew, SLVT share, utilization and
channels, and IR of the levels (`checks/`, each seen to fail on a bad input).
`make signoff` builds both levels to GDS and runs both whole sign-off runs and
the hierarchy checks; the top is built on the slice views of the clock-tree
stage up to detailed route, and its finish reads the routed slice's views.

Open, each with its figure in `signoff/pending`:

- the top's routing: 763 router faults after nine passes (D5), nearly all in
  one corner of the mesh setup region where 716 hold buffers on scan inputs
  crowd the scan flops; the likely cause is chains that hop between leaf
  copies of the mesh entries' clock gate, and the next step is to stitch the
  chains within each copy and place and route again. Sign-off's routing, drc
  and lvs (113 shorts) fail on them (V2);
- the top's timing: no closure stage was kept. The finish of D5 on the routed
  slice views reads -82.6 ps of setup and -106.1 ps of hold (V2); the early
  slice views had given -19.7 and -2.0 ps. The closure stage (Z1) repaired to
  -5.0 and +10.0 ps on estimates, stopped on a pin without access point, and
  after routing the whole top again in five passes read -209.0 ps with 9,221
  faults, so it was not kept;
- the top's port skew (107 to 137 ps against 44.4 ps), 63 pins over the slew
  limit, the top's VDD drop of 4.26% against 2.5% (so the IR sum of the
  levels cannot run), and clock insertion across the hierarchy on the routed
  netlists: 529.0 to 728.8 ps with 199.9 ps of skew, the top part reaching
  slice 5's pin 99 ps after slice 0's;
- flat timing across the hierarchy: setup -82.6 ps, hold -92.6 ps at FF in
  func and -468.2 ps in shift;
- gatesim of the top: the slices are simulated as RTL, and their assertions,
  gated only by the slice's own synchronous reset register, fire at time 0
  when registers start at random or at one. The assertions need a qualifier
  that waits for a reset to be seen; that is an RTL change, not made;
- the top's structure and crossings entries: 158 constant outputs, one
  unread input and 145 crossings are not yet listed with their reasons;
- five surviving mutants in the slice and three at the top (the latter argued
  in `runs/b4_mutant_survivors.rst` without a formal proof);
- the workload's throughput is met only in the sustained window (from
  output row 16 of a band on); over a whole 160-row band, window fill
  included, the slowest slice gives 596;
- both ECOs and the hand-off views.

## Using it

    make slice-place          # synthesis, floorplan, power grid, scan, placement of twc_slice
    make slice-cts slice-early-views slice-route slice-closure slice-eco slice-finish slice-views
    make top-place top-cts top-route top-finish   # ohrid_twc on the early, then the routed slice views
    make top-finish TOP_FINISH_FROM=7_3_closure    # through the closure stage, not the default (run Z1)
    make signoff              # both levels to GDS, both whole sign-off runs, hierarchy checks
    make check-scan-shift check-four-state check-hierarchy
    make ci                   # the checks that CI runs (also .ci/run)
    python3 model/twc_throughput.py --scale 1.22 --disparity 8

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
