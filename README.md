# Ohrid-TWC

Ohrid-TWC is the stereo timewarp compositor of a headset display SoC. It
reprojects the compositor's source layers to both eyes in lockstep, so that
each fetched texel row serves both views, and sends eight RGBA8 pixel pairs per
beat to the display pipe. It is built in ASAP7 at 1.125 GHz as six hardened
`twc_slice` partitions (eight 256x64 SRAMs each, 48 in all) under the shared
top `ohrid_twc`, which holds the APB3 register file, the mesh setup unit, the
fetch engine on a 256-bit AXI4 read master and the output collector on a
512-bit AXI4-Stream.

![Routed ohrid_twc (run N3, 636.9 x 323.7 um): six slices in a row, the north band with mesh setup, fetch engine and the slice-port strip, the output collector in the east band](runs/ohrid_twc_route.png)

**Status: the slice is signed off; the top is not.** The slice passes its
whole sign-off run: `SIGNOFF PASS twc_slice`, 28 checks, setup +5.1 ps and
hold +4.1 ps (run W7, on the closure E4 and the threshold swaps X1, with the
bench's slopes run of B5). The top was rebuilt from its power grid in this
pass (runs T16 to N3): scan chains kept per clock net, the clock tree balanced
on an estimate fitted to extraction, and a stage of threshold swaps after the
detailed route. Its whole run V3 passes 20 checks, among them gatesim,
structure and crossings, which V2 left open; sdc and exceptions, which V3
failed on a pending row and on two exceptions that matched no path, pass in
a later run of those checks (so_exc) on the present constraints. Open are
routing (194 router faults, 144 of them among the repeaters above slices 0
and 1), drc, lvs (48 shorts), slack (setup -78.7 ps at SS, hold -52.7 ps at
FF), clocks (port skew at FF and TT), electrical (24 pins over the slew limit)
and ir (VDD 3.48%). The tree is balanced at SS only, and its delay pads shrink
at FF where the trunk's wire does not, so the far end of the trunk arrives
126 ps after the mean at FF; that is the cause of the hold and port skew
misses, and it is not fixed. Figures of the slice (E4, X1, W7) come from the
flow scripts of commit `a6ed4aa`, the RTL of `072a346` and the bench of
`165f434`. Figures of the top (T16 to N3, V3) come from the flow scripts of
`5ee8cbe` and the RTL of `40b8d76`; the constraints of the sdc and exceptions
figures are those of `47e38f8`. Each figure names its run; `runs/runs.rst`
lists every run, and `runs/t16_top_rebuild.rst` records this pass. The hierarchy checks (H2, on V3 and W7) pass SLVT share and floorplan
targets; flat timing and clock insertion fail, and the IR sum cannot run
while the top's ir is open. CI (`make ci`) passed 10 of 10 steps in 25.0
minutes in a fresh clone of `5ee8cbe` with an empty HOME.

The routed slice (run X1) is runs/twc_slice_route.png, and the top's global
route congestion (run G5) is runs/ohrid_twc_congestion.png.

![Routed twc_slice (run X1, 92.0 x 278.6 um): eight SRAMs in two columns, the crossbar, merge unit and filters in the central channel](runs/twc_slice_route.png)

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| Setup, func, SS, routed and extracted (slice) | 0 ps | +5.1 ps (sign-off); -4.0 ps after the closure E4, before the threshold swaps | W7, E4, X1 |
| Hold, SS, TT and FF, routed (slice) | 0 ps | +4.1 ps at FF (sign-off), +16.8 ps at TT, +29.0 ps at SS | W7, X1 |
| Setup and hold, shift mode (slice) | 0 ps | met (sign-off slack check, 36 of 36 items) | W7 |
| Setup, func, SS, placed, ideal clocks (top) | -44 ps at placement | -17.9 ps, 2 endpoints | T16 |
| Setup and hold, top, routed and extracted | 0 ps | setup -78.7 ps at SS (24 endpoints, mesh setup unit to the collector); hold -63.1 ps at SS (axi_rid), -52.7 ps at FF (80 endpoints, axis_tready into the collector), -45.6 ps at TT in shift (scan_en) | V3, X2 |
| Flat timing across the hierarchy | 0 ps | setup -78.7 ps at SS; hold -53.5 ps at SS and -40.1 ps at FF, in func and in shift | H2 |
| Conflict-check stage reserve for ECO A (slice) | 80 ps | 86.7 ps | X1 |
| Sustained throughput, slowest slice | 600 pairs/kcycle | 619 (596 over a whole 160-row band) | B3, W1 |
| Latency, stepper to stream | 11 cycles | 11 cycles by design; RTL assertions hold in every bench run | B3 |
| Slice utilization | 47% | 48.6% routed (floorplan_targets) | H2 |
| Channels between slices | 12 um | 9.936 um on the routed top (floorplan_targets) | H2 |
| Die aspect | about 2:1 | 636.9 x 323.7 um, 1.97:1 | T9 |
| SLVT share of cells | 28% | 11.81% of 341,537 cells (top and six slices, routed) | H2 |
| Clock insertion / skew across the hierarchy | 595 ps / 100 ps | 624.1 to 714.5 ps, skew 90.4 ps, at SS over every register and SRAM clock pin (check_clock_tree; V2: 529.0 to 728.8 ps, skew 199.9 ps); at FF the finish reads 365.8 to 540.0 ps | H2, N3 |
| Static IR drop per rail (slice 0.5%, top 2.5%) | 3% | top VDD 3.48% (24.4 mV at the north edge; 4.26% in V2), VSS passes; slice passes its own limit | V3, W7 |
| Power, workload activity at 888 ps | | slice 68.6 mW; whole chip 443.3 mW, each slice counted with its own run | W7, V3 |
| DRC, LVS and equivalence | clean | slice: pass; top: equivalence and RTL pass, 48 shorts in LVS and 10 of 13 DRC items failing at the router's faults | W7, V3 |
| Cells, slice (estimate 25,000; ceiling 50,000) | | 41,180 synthesized, 51,966 routed | W7, E4 |
| Cells, top without slices (estimate 16,000; ceiling 32,000) | | 38,987 synthesized, 55,777 routed | V3, N3 |
| Bench on RTL, mutants | every run, 26/30 and 14/20 | 11 of 11 runs pass; mutants pass at both levels (slice 96.7% and 95%, 2 survivors; top 3 survivors) | B4, B5, W7, V3 |
| Coverage, lines and branches | 90% | top 99.5% and 99.4%, slice 100% and 100%; in CI | B3, W1 |
| Scan shift through every chain | all chains | pass on the routed slice (4 chains, 5,106 flops) and the routed top (29 chains, 12,415 flops, slices by stand-in) | X1, N3 |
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
route, threshold swaps, finish and GDS; gate simulation of the top, with the
slices simulated as their synthesized netlists; scan shift through every
chain of both routed levels; the project's own scripts for scan shift,
four-state simulation, flat timing, insertion and skew, SLVT share,
utilization and channels, and IR of the levels (`checks/`, each seen to fail
on a bad input). `make signoff` builds both levels to GDS and runs both whole
sign-off runs and the hierarchy checks; the top is built on the slice views
of the clock-tree stage up to detailed route, and its swap stage and finish
read the routed slice's views.

Open, each with its figure in `signoff/pending`:

- the top's routing: 194 router faults after nine passes (D6), 144 of them
  among the fill and pair repeaters above slices 0 and 1. Routing the nets at
  the faults again left 649 (Y1). Sign-off's routing, drc (10 of 13 items)
  and lvs (48 shorts) fail on them (V3). drc also finds V6 spacing at 60,127
  places, in the power grid's M2-to-M7 via stacks, whose V6 arrays take no
  cut pitch; it was in V2 too (59,037) and is not yet fixed;
- the top's timing: setup -78.7 ps at SS and hold -52.7 ps at FF after the
  swap stage (V3). The tree is balanced at SS with delay cells, which are
  nearly twice as fast at FF while the trunk's wire is not, so the output
  collector at the trunk's far end is clocked 126 ps after the mean at FF.
  That gives the hold misses from axis_tready, the port skew at FF (80.2 ps
  against 44.4 ps) and TT (52.2 ps), and the setup misses into the collector.
  A balance that holds at both corners, with pads that scale like the trunk or
  branches that match without pads, has not been built. The closure stage
  with hold repair has not run on this top;
- 24 pins over the slew limit at SS, the top's VDD drop of 3.48% against 2.5%
  at the north edge (so the IR sum of the levels cannot run), and clock
  insertion across the hierarchy: 624.1 to 714.5 ps at SS against 595 ps,
  with the skew of 90.4 ps now within its 100 ps (H2). The trunk's routed
  wire is 1.4 times slower than plain M6 and M7, and the slices' pins are
  reached at 376 to 398 ps;
- flat timing across the hierarchy: setup -78.7 ps, hold -53.5 ps at SS and
  -40.1 ps at FF (H2); SLVT share (11.81%) and floorplan targets pass;
- two surviving mutants in the slice and three at the top, argued in
  `runs/b4_mutant_survivors.rst` and `runs/b5_slice_mutant_tests.rst`
  without a formal proof;
- the slices' RTL assertions, gated only by the slice's reset register, fire
  when registers start at random; the gate simulation of the top no longer
  runs them, and the RTL bench starts every run from a reset;
- the workload's throughput is met only in the sustained window (from
  output row 16 of a band on); over a whole 160-row band, window fill
  included, the slowest slice gives 596;
- both ECOs and the hand-off views.

## Using it

    make slice-place          # synthesis, floorplan, power grid, scan, placement of twc_slice
    make slice-cts slice-early-views slice-route slice-closure slice-eco slice-finish slice-views
    make top-place top-cts top-route top-eco top-finish   # ohrid_twc on the early, then the routed slice views
    make top-route-repair top-closure                     # not in the default path (runs Y1, Z1)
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
