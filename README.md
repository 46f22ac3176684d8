# Ohrid-TWC

Ohrid-TWC is the stereo timewarp compositor of a headset display SoC. It
reprojects the compositor's source layers to both eyes in lockstep, so that
each fetched texel row serves both views, and sends eight RGBA8 pixel pairs per
beat to the display pipe. It is built in ASAP7 at 1.125 GHz as six hardened
`twc_slice` partitions (eight 256x64 SRAMs each, 48 in all) under the shared
top `ohrid_twc`, which holds the APB3 register file, the mesh setup unit, the
fetch engine on a 256-bit AXI4 read master and the output collector on a
512-bit AXI4-Stream.

![Routed ohrid_twc (run N7, 636.9 x 323.7 um): six slices in a row, the north band with mesh setup, fetch engine and the slice-port strip, the output collector in the east band](runs/ohrid_twc_route.png)

**Status: the slice is signed off; the top is not.** The slice passes its
whole sign-off run: `SIGNOFF PASS twc_slice`, 28 checks, setup +5.1 ps and
hold +4.1 ps (run W7, on the closure E4 and the threshold swaps X1, with the
bench's slopes run of B5). The top was built again from its floorplan in this
pass (runs T18 to N7). Its whole run V8 passes 25 checks (V6: 22): routing
(no router fault after 27 passes, D10), drc, lvs and the power grid's static
drop (VDD 1.31%, VSS 1.70%, against 2.5%) now pass. Two changes did this:
the two rows at the north edge hold no cells, so no rail and no via stack
stands beside the AXI pins and the edge row's weak supply is gone (V6: VDD
4.76%), and the clock trunk's wires get their own guides along the corridor,
with the pass cap raised. V8 ends in FAIL only because its ir row in
`signoff/pending` was stale; the row is now removed, and an `--only ir` run
on the same database (V9) passes. Open in V8 are
slack (setup -68.2 ps at SS in the mesh setup unit; hold -91.8 ps at FF from
axis_tready into the collector's lane FIFOs and -48.4 ps at SS in shift from
scan_en), clocks (port skew 136.5 ps at FF against 44.4 ps) and electrical
(12 slew pins at SS).

Much of the clock miss is signoff's extraction, not the tree. The kit's
extraction rules give every layer's resistance at one width, and the 0.16 um
trunk is extracted at the resistance of a 0.032 um wire, five times its own
(11.9 ohm/um on M6; runs/d9_trunk_extraction.rst). On signoff's parasitics
the registers spread over 532.3 to 705.3 ps at SS (H4); with the trunk's
resistance scaled by its width (`make -f checks/hierarchy.mk
check-trunk-width`, run TW2) they spread over 483.8 to 571.1 ps, skew
87.4 ps, within 595 and 100 ps. That stand-in is listed with its figures in
`signoff/pending` under a `tool:` row.

Figures of the slice (E4, X1, W7) come from the flow scripts of commit
`a6ed4aa`, the RTL of `072a346` and the bench of `165f434`. Figures of the
top come from the RTL of `40b8d76` and the flow scripts of `9b6625e` (T18 to
N7, V8) and `1047b92` (the stand-in checks TW1, TW2 and the hierarchy checks
H4); `runs/signoff.csv` holds V8's figures. Each figure names its run;
`runs/runs.rst` lists every run. CI (`make ci`) passed 10 of 10 steps in
27.6 minutes in a fresh clone of `1047b92` with an empty HOME (CI9).

The routed slice (run X1) is runs/twc_slice_route.png, and the top's global
route congestion (run G14) is runs/ohrid_twc_congestion.png.

![Routed twc_slice (run X1, 92.0 x 278.6 um): eight SRAMs in two columns, the crossbar, merge unit and filters in the central channel](runs/twc_slice_route.png)

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| Setup, func, SS, routed and extracted (slice) | 0 ps | +5.1 ps (sign-off); -4.0 ps after the closure E4, before the threshold swaps | W7, E4, X1 |
| Hold, SS, TT and FF, routed (slice) | 0 ps | +4.1 ps at FF (sign-off), +16.8 ps at TT, +29.0 ps at SS | W7, X1 |
| Setup and hold, shift mode (slice) | 0 ps | met (sign-off slack check, 36 of 36 items) | W7 |
| Setup, func, SS, placed, ideal clocks (top) | -44 ps at placement | -16.9 ps, 3 endpoints | T17 |
| Setup and hold, top, routed and extracted | 0 ps | setup -68.2 ps at SS (8 endpoints, mesh setup unit); hold -91.8 ps at FF (137 endpoints, axis_tready into the collector's lane FIFOs), -48.4 ps at SS in shift (scan_en); V6 on N5: -97.4 and -97.8 ps | V8, V6 |
| Flat timing across the hierarchy | 0 ps | setup -68.2 ps at SS; hold -0.1 ps at SS and -78.4 ps at FF in func, -38.6 and -78.4 ps in shift; with the trunk's resistance scaled by width, setup -59.8 ps, hold -2.0 ps at FF, -19.0 and -17.8 ps in shift | H4, TW2 |
| Conflict-check stage reserve for ECO A (slice) | 80 ps | 86.7 ps | X1 |
| Sustained throughput, slowest slice | 600 pairs/kcycle | 619 (596 over a whole 160-row band) | B3, W1 |
| Latency, stepper to stream | 11 cycles | 11 cycles by design; RTL assertions hold in every bench run | B3 |
| Slice utilization | 47% | 48.6% routed (floorplan_targets) | H4 |
| Channels between slices | 12 um | 9.936 um on the routed top (floorplan_targets) | H4 |
| Die aspect | about 2:1 | 636.9 x 323.7 um, 1.97:1 | T9 |
| SLVT share of cells | 28% | 11.82% of 340,581 cells (top and six slices, routed) | H4 |
| Clock insertion / skew across the hierarchy | 595 ps / 100 ps | 532.3 to 705.3 ps, skew 173.0 ps, at SS over every register and SRAM clock pin on signoff's parasitics (check_clock_tree); 483.8 to 571.1 ps, skew 87.4 ps, with the trunk's resistance scaled by its width (check-trunk-width); slice pins at 232.9 to 251.5 ps there | H4, TW2 |
| Static IR drop per rail (slice 0.5%, top 2.5%) | 3% | top VDD 1.31% and VSS 1.70% (V6: VDD 4.76% at the north edge row); slice passes its own limit; worst rail summed over the levels 2.142% | V8, W7, H4 |
| Power, workload activity at 888 ps | | slice 68.6 mW; whole chip 443.2 mW, each slice counted with its own run | W7, V8 |
| DRC, LVS and equivalence | clean | pass at both levels (top: no router fault after D10; V6: 9 shorts and 6 DRC rules) | W7, V8 |
| Cells, slice (estimate 25,000; ceiling 50,000) | | 41,180 synthesized, 51,966 routed | W7, E4 |
| Cells, top without slices (estimate 16,000; ceiling 32,000) | | 38,987 synthesized, 54,715 routed | V8, N7 |
| Bench on RTL, mutants | every run, 26/30 and 14/20 | 11 of 11 runs pass; mutants pass at both levels (slice 96.7% and 95%, 2 survivors; top 3 survivors) | B4, B5, W7, V3 |
| Coverage, lines and branches | 90% | top 99.5% and 99.4%, slice 100% and 100%; in CI | B3, W1 |
| Scan shift through every chain | all chains | pass on the routed slice (4 chains, 5,106 flops) and the routed top (29 chains, 12,415 flops, slices by stand-in) | X1, N7 |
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
top's routing, DRC, LVS and static IR drop (V8), and the IR sum of the levels
(H4). `make signoff` builds both levels to GDS and runs both whole
sign-off runs and the hierarchy checks; the top is built on the slice views
of the clock-tree stage up to detailed route, and its swap stage and finish
read the routed slice's views.

Open, each with its figure in `signoff/pending`:

- the top's timing after the swap stage (V8): setup -68.2 ps at SS on one
  logic path of the mesh setup unit, which runs through the fetch engine's
  repeaters; hold -91.8 ps at FF from axis_tready into the output
  collector's lane FIFOs, which sit at the clock trunk's far end; hold
  -48.4 ps at SS in shift from scan_en, whose tree the hold repair never sees
  because scan_en is held by case analysis there. The closure stage with hold
  repair has not run on this top, and a trial of delay cells at scan_en's
  root with incremental routing (Z2) lost pin access and was not kept;
- port skew (136.5 ps at FF against 44.4 ps). With the trunk's resistance
  scaled by width, the AXI port-enable register is still 110.7 ps before the
  mean at SS and the worst port register 55.1 ps at FF (TW2), so this is a fault of the tree's balance as well as of
  extraction;
- signoff's extraction of the clock trunk: the kit's rules give each layer
  one width, so the 0.16 um trunk is extracted at five times its resistance.
  Clock insertion and skew across the hierarchy pass on width-scaled
  parasitics (483.8 to 571.1 ps, skew 87.4 ps) and fail on signoff's (532.3
  to 705.3 ps, 173.0 ps). The stand-in is `check-trunk-width`, which rebuilds
  the trunk's resistance from its routed shapes; it does not change the
  capacitance. This stays a `tool:` row until the extraction honours width;
- 12 pins over the slew limit at SS (V6: 25), repeaters that legalization
  moved off the slices onto long wires;
- flat timing across the hierarchy (H4), for the same paths;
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
