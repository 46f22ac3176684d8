# Ohrid-TWC

Ohrid-TWC is the stereo timewarp compositor of a headset display SoC. It
reprojects the compositor's source layers to both eyes in lockstep, so that
each fetched texel row serves both views, and sends eight RGBA8 pixel pairs per
beat to the display pipe. It is built in ASAP7 at 1.125 GHz as six hardened
`twc_slice` partitions (eight 256x64 SRAMs each, 48 in all) under the shared
top `ohrid_twc`, which holds the APB3 register file, the mesh setup unit, the
fetch engine on a 256-bit AXI4 read master and the output collector on a
512-bit AXI4-Stream.

![Routed ohrid_twc (run N8, 636.9 x 323.7 um): six slices in a row, the north band with mesh setup, fetch engine and the slice-port strip, the output collector in the east band](runs/ohrid_twc_route.png)

**Status: the slice is signed off; the top is not.** The slice passes its
whole sign-off run: `SIGNOFF PASS twc_slice`, 28 checks, setup +5.1 ps and
hold +4.1 ps (run W7, on the closure E4 and the threshold swaps X1, with the
bench's slopes run of B5). The top was built again from its placement in
this pass (runs K14 to N9, `runs/k13_shift_hold.rst`): four delay cells in
front of scan_en's tree and hold repair that sees shift mode, the data
inputs' hold mended at their own pins, and the slew repair after the last
legalization repeated until no repeater stands over a slice. Its whole run
V10 (on N8) puts setup at -41.1 ps at SS (V8 on N7: -68.2 ps), and shift
mode no longer misses hold on scan_en (V8: -48.4 ps); hold in both modes is
now the functional paths' only. It also loses ground: the detailed route
left 2 faults after 30 passes (D11; D10: none), and 17 pins break the slew
limit (V8: 12), the worst a 462 um wire between two placement repeaters.
N8 left the scan enable's four delay cells on no supply net (they were kept
from resizing, and such cells refuse new connections), which failed
signoff's grid and ir checks in V10; the finish now joins them (N9), and
an `--only grid,ir` run on N9 (V11) passes both, VDD 1.315% and VSS 1.696%. See "What is closed and what is open"
for the rest.

Much of the clock miss is signoff's extraction, not the tree. The kit's
extraction rules give every layer's resistance at one width, and the 0.16 um
trunk is extracted at the resistance of a 0.032 um wire, five times its own
(11.9 ohm/um on M6; runs/d9_trunk_extraction.rst). On signoff's parasitics
the registers spread over 532.3 to 709.7 ps at SS (H5); with the trunk's
resistance scaled by its width (`make -f checks/hierarchy.mk
check-trunk-width`, run TW3) they spread over 482.4 to 569.7 ps, skew
87.3 ps, within 595 and 100 ps, and the port registers stay within 44.4 ps
of the mean at SS and FF. Those stand-ins are listed with their figures in
`signoff/pending` under `tool:` rows.

Figures of the slice (E4, X1, W7) come from the flow scripts of commit
`a6ed4aa`, the RTL of `072a346` and the bench of `165f434`. Figures of the
top come from the RTL of `40b8d76` and the flow scripts of `afad50c` (G20 to
N8, V10), with the finish of `2230b03` for N9 and V11, and the checks of
`afad50c` (TW3, H5). N7, V8, TW2 and H4 came from the flow scripts of
`9b6625e` and the checks of `1047b92`. `runs/signoff.csv` holds V10's
figures. Each figure names its run; `runs/runs.rst` lists every run. CI
(`make ci`) passed 10 of 10 steps in a fresh clone with an empty HOME, in
26.4 minutes on `afad50c` (CI10) and in 19.8 minutes on `9322464` (CI11).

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
| Setup and hold, top, routed and extracted | 0 ps | setup -41.1 ps at SS (5 endpoints, mesh setup unit); hold -96.4 ps at FF, -60.4 ps at TT and -22.4 ps at SS (157, 81 and 5 endpoints, axis_tready into the output collector), the same in shift mode, where scan_en no longer misses; V8 on N7: -68.2 and -91.8 ps, shift -48.4 ps | V10, V8 |
| Flat timing across the hierarchy | 0 ps | setup -41.1 ps at SS; hold -19.1 ps at SS and -84.1 ps at FF in func, -19.1 ps at SS in shift (FF in shift: see H5 in the run record); with the trunk's resistance scaled by width, setup -63.2 ps (config crossing into slice 5), hold -18.0 ps at SS and -12.6 ps at FF in both modes | H5, TW3 |
| Conflict-check stage reserve for ECO A (slice) | 80 ps | 86.7 ps | X1 |
| Sustained throughput, slowest slice | 600 pairs/kcycle | 619 (596 over a whole 160-row band) | B3, W1 |
| Latency, stepper to stream | 11 cycles | 11 cycles by design; RTL assertions hold in every bench run | B3 |
| Slice utilization | 47% | 48.6% routed (floorplan_targets) | H5 |
| Channels between slices | 12 um | 9.936 um on the routed top (floorplan_targets) | H5 |
| Die aspect | about 2:1 | 636.9 x 323.7 um, 1.97:1 | T9 |
| SLVT share of cells | 28% | 11.82% of 340,658 cells (top and six slices, routed) | H5 |
| Clock insertion / skew across the hierarchy | 595 ps / 100 ps | 532.3 to 709.7 ps, skew 177.4 ps, at SS over every register and SRAM clock pin on signoff's parasitics (check_clock_tree); 482.4 to 569.7 ps, skew 87.3 ps, with the trunk's resistance scaled by its width (check-trunk-width); slice pins at 231.7 to 251.5 ps there | H5, TW3 |
| Static IR drop per rail (slice 0.5%, top 2.5%) | 3% | top VDD 1.315% and VSS 1.696%; slice passes its own limit; worst rail summed over the levels 2.142% | V11, W7, H5 |
| Power, workload activity at 888 ps | | slice 68.6 mW; whole chip 443.2 mW, each slice counted with its own run | W7, V10 |
| DRC, LVS and equivalence | clean | pass at both levels; the top's route has 2 router faults (D11; D10 had none) | W7, V10 |
| Cells, slice (estimate 25,000; ceiling 50,000) | | 41,180 synthesized, 51,966 routed | W7, E4 |
| Cells, top without slices (estimate 16,000; ceiling 32,000) | | 38,987 synthesized, 48,344 placed (54,792 with taps) | V10, N8 |
| Bench on RTL, mutants | every run, 26/30 and 14/20 | 11 of 11 runs pass; mutants pass at both levels (slice 96.7% and 95%, 2 survivors; top 3 survivors) | B4, B5, W7, V3 |
| Coverage, lines and branches | 90% | top 99.5% and 99.4%, slice 100% and 100%; in CI | B3, W1 |
| Scan shift through every chain | all chains | pass on the routed slice (4 chains, 5,106 flops) and the routed top (29 chains, 12,415 flops, slices by stand-in) | X1, N8 |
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
utilization and channels, IR of the levels, port skew and the trunk's
width-scaled parasitics (`checks/`, each seen to fail on a bad input); the
top's DRC and LVS (V10), its grid and static IR drop (V11 on N9), the IR
sum of the levels (H5 on V11), and hold in shift mode apart from the
functional paths that shift mode shares (V10). `make signoff` builds both levels to GDS and runs both whole
sign-off runs and the hierarchy checks; the top is built on the slice views
of the clock-tree stage up to detailed route, and its swap stage and finish
read the routed slice's views.

Open, each with its figure in `signoff/pending`:

- the top's timing after the swap stage (V10): setup -41.1 ps at SS on one
  logic path of the mesh setup unit, which runs through the fetch engine's
  repeaters; hold -96.4 ps at FF from axis_tready into the output
  collector's registers, which sit at the clock trunk's far end, in both
  modes. With the trunk's resistance scaled by width these holds shrink to
  -12.6 ps at FF (TW3). The closure stage with hold repair on extracted
  parasitics has not run on this top;
- port skew (136.7 ps at FF against 44.4 ps), listed as a `tool:` row: on
  width-scaled parasitics every port register is within 30.3 ps of the
  mean at SS and 26.2 ps at FF (TW3), though the stand-in finds 421 port
  registers where signoff finds 806;
- signoff's extraction of the clock trunk: the kit's rules give each layer
  one width, so the 0.16 um trunk is extracted at five times its resistance.
  Clock insertion and skew across the hierarchy pass on width-scaled
  parasitics (482.4 to 569.7 ps, skew 87.3 ps) and fail on signoff's (532.3
  to 709.7 ps, 177.4 ps). The stand-in is `check-trunk-width`, which rebuilds
  the trunk's resistance from its routed shapes; it does not change the
  capacitance. This stays a `tool:` row until the extraction honours width;
- 17 pins over the slew limit at SS (V8: 12), the worst at the end of a
  462 um net of the scan enable's tree, which the global-route stage's slew
  repair skips while scan_en is held by case analysis (trial G22, not
  routed, releases it);
- 2 router faults by the west edge (D11), where D10 had none;
- flat timing across the hierarchy (H5, TW3): on width-scaled parasitics
  setup misses by 63.2 ps on a configuration crossing into slice 5, and
  hold by 18.0 ps at SS and 12.6 ps at FF;
- the whole run has not been repeated on N9: V10 judged N8, whose grid and
  ir failed on the delay cells' supply pins, and V11 ran only grid and ir
  on N9;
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
