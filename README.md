# Ohrid-TWC

Ohrid-TWC is the stereo timewarp compositor of a headset display SoC. It
reprojects the compositor's source layers to both eyes in lockstep, so that
each fetched texel row serves both views, and sends eight RGBA8 pixel pairs per
beat to the display pipe. It is built in ASAP7 at 1.125 GHz as six hardened
`twc_slice` partitions (eight 256x64 SRAMs each, 48 in all) under the shared
top `ohrid_twc`, which holds the APB3 register file, the mesh setup unit, the
fetch engine on a 256-bit AXI4 read master and the output collector on a
512-bit AXI4-Stream.

![Routed ohrid_twc (run N5, 636.9 x 323.7 um): six slices in a row, the north band with mesh setup, fetch engine and the slice-port strip, the output collector in the east band](runs/ohrid_twc_route.png)

**Status: the slice is signed off; the top is not.** The slice passes its
whole sign-off run: `SIGNOFF PASS twc_slice`, 28 checks, setup +5.1 ps and
hold +4.1 ps (run W7, on the closure E4 and the threshold swaps X1, with the
bench's slopes run of B5). The top was built again from its floorplan in this
pass (runs T17 to N5) with a clock trunk 0.16 um wide on M6 and M7, routed in
a corridor of the north band without rails and timed with its own wire RC,
and with the power grid's M2-to-M7 via stacks at a 78 nm cut pitch. Two
routes were finished and judged whole: V5 on N4 and V6 on N5, the build's
present state. Each passes 22 checks (V3: 20). The grid's 60,127 via spacing
markers (V6.S.1-2-3) of V3 are gone. Open in V6 are routing (85 router faults, most at
one spot of the mesh setup region; V5: 57), drc (6 rules at those faults;
V5: one rule, 2 markers), lvs (9 shorts; V5: 2; V3: 48), slack (setup -97.4
ps at SS, hold -97.8 ps at FF), clocks (port skew 127.0 ps at FF against
44.4 ps), electrical (25 slew pins; V5: 5) and ir (VDD 4.76%, V3: 3.48%).
The trunk runs in its corridor only in part; where it leaves it, it steps
down to M2 to M5 around the grid's via stacks and comes out slower than the
tree stage assumed, and the tree, balanced for a wide trunk throughout,
spreads the registers over 181.5 ps at SS on N5's extraction (N3: 103.7 ps).
The global route keeps more of the trunk in the corridor in N5 (436 of 613
um, 273 in N4), which only partly mends it. Figures of the slice (E4, X1,
W7) come from the flow scripts of commit `a6ed4aa`, the RTL of `072a346` and
the bench of `165f434`. Figures of the top come from the RTL of `40b8d76` and
the flow scripts of `9556976` (T17 to N4, V5, H3) and `0d1c4c7` (G12 to N5,
V6); `runs/signoff.csv` holds V6's figures. Each figure names its run;
`runs/runs.rst` lists every run, and `runs/k11_top_trunk.rst` records this
pass. The hierarchy checks H3 (on V5 and W7) pass SLVT share and floorplan
targets; flat timing and clock insertion and skew fail, and the IR sum
cannot run while the top's ir is open. CI (`make ci`) passed 10 of 10 steps
in 18.6 minutes in a fresh clone of `44d1601` with an empty HOME (CI8).

The routed slice (run X1) is runs/twc_slice_route.png, and the top's global
route congestion (run G12) is runs/ohrid_twc_congestion.png.

![Routed twc_slice (run X1, 92.0 x 278.6 um): eight SRAMs in two columns, the crossbar, merge unit and filters in the central channel](runs/twc_slice_route.png)

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| Setup, func, SS, routed and extracted (slice) | 0 ps | +5.1 ps (sign-off); -4.0 ps after the closure E4, before the threshold swaps | W7, E4, X1 |
| Hold, SS, TT and FF, routed (slice) | 0 ps | +4.1 ps at FF (sign-off), +16.8 ps at TT, +29.0 ps at SS | W7, X1 |
| Setup and hold, shift mode (slice) | 0 ps | met (sign-off slack check, 36 of 36 items) | W7 |
| Setup, func, SS, placed, ideal clocks (top) | -44 ps at placement | -16.9 ps, 3 endpoints | T17 |
| Setup and hold, top, routed and extracted | 0 ps | setup -97.4 ps at SS (8 endpoints, mesh setup unit); hold -97.8 ps at FF (202 endpoints, axis_tready into the collector's lane FIFOs), -31.2 ps at SS in shift; V5 on N4: -100.8 and -96.9 ps; V3 on N3: -78.7 and -52.7 ps | V6, V5 |
| Flat timing across the hierarchy | 0 ps | setup -100.8 ps at SS; hold -11.7 ps at SS and -80.7 ps at FF, in func and in shift | H3 |
| Conflict-check stage reserve for ECO A (slice) | 80 ps | 86.7 ps | X1 |
| Sustained throughput, slowest slice | 600 pairs/kcycle | 619 (596 over a whole 160-row band) | B3, W1 |
| Latency, stepper to stream | 11 cycles | 11 cycles by design; RTL assertions hold in every bench run | B3 |
| Slice utilization | 47% | 48.6% routed (floorplan_targets) | H3 |
| Channels between slices | 12 um | 9.936 um on the routed top (floorplan_targets) | H3 |
| Die aspect | about 2:1 | 636.9 x 323.7 um, 1.97:1 | T9 |
| SLVT share of cells | 28% | 11.83% of 340,618 cells (top and six slices, routed) | H3 |
| Clock insertion / skew across the hierarchy | 595 ps / 100 ps | 533.3 to 725.8 ps, skew 192.5 ps, at SS over every register and SRAM clock pin (check_clock_tree on V5; H2 on V3: 624.1 to 714.5 ps, skew 90.4 ps); slice pins at 334.8 to 399.0 ps; on N5 the finish reads 533.9 to 715.4 ps | H3, N5 |
| Static IR drop per rail (slice 0.5%, top 2.5%) | 3% | top VDD 4.76% (33.3 mV at the north edge; 4.74% in V5, 3.48% in V3), VSS passes; slice passes its own limit | V6, W7 |
| Power, workload activity at 888 ps | | slice 68.6 mW; whole chip 443.0 mW, each slice counted with its own run | W7, V6 |
| DRC, LVS and equivalence | clean | slice: pass; top: equivalence and RTL pass; 9 shorts in LVS and 6 DRC rules failing at the router's faults (V5 on N4: 2 shorts, one rule at 2 markers) | W7, V6, V5 |
| Cells, slice (estimate 25,000; ceiling 50,000) | | 41,180 synthesized, 51,966 routed | W7, E4 |
| Cells, top without slices (estimate 16,000; ceiling 32,000) | | 38,987 synthesized, 54,781 routed | V6, N5 |
| Bench on RTL, mutants | every run, 26/30 and 14/20 | 11 of 11 runs pass; mutants pass at both levels (slice 96.7% and 95%, 2 survivors; top 3 survivors) | B4, B5, W7, V3 |
| Coverage, lines and branches | 90% | top 99.5% and 99.4%, slice 100% and 100%; in CI | B3, W1 |
| Scan shift through every chain | all chains | pass on the routed slice (4 chains, 5,106 flops) and the routed top (29 chains, 12,415 flops, slices by stand-in) | X1, N5 |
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

- the top's routing: 85 router faults after nine passes on N5 (D8), most at
  one spot of the mesh setup region near (202.7, 316) um; 57 on N4 (D7; D6:
  194). Sign-off's routing, drc (6 rules; V5: one) and lvs (9 shorts; V5: 2)
  fail on them (V6). The grid's V6 spacing of V3 is fixed by the 78 nm cut
  pitch;
- the top's timing: setup -97.4 ps at SS and hold -97.8 ps at FF after the
  swap stage (V6). The clock trunk is now five times the minimum width in a
  corridor without rails, and the tree is balanced for it. Where the trunk
  leaves its corridor (on N5, wires 4 and 5 run clean in it; wire 3 steps
  down within it, and 6 and 7 run beside it) it steps down around the grid's
  via stacks and comes out slower than assumed, so the registers at its far
  end, the output collector among them, are clocked late: hold from
  axis_tready, port skew (85.3 ps at SS, 127.0 ps at FF, against 44.4 ps)
  and skew across the hierarchy follow. The global router cannot be held to
  the corridor by region adjustments alone (G10, G11); the trunk's cells
  stand in the rows beside it. The closure stage with hold repair has not run
  on this top;
- 25 pins over the slew limit at SS (V5: 5), and the top's VDD drop of 4.76%
  against 2.5% at the north edge (V3: 3.48%; the stacks now have fewer cuts,
  and the cause of the rise was not traced), so the IR sum of the levels
  cannot run;
- clock insertion and skew and flat timing across the hierarchy (H3 on V5);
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
