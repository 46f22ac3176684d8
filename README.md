# Ohrid-TWC

Ohrid-TWC is the stereo timewarp compositor of a headset display SoC. It
reprojects the compositor's source layers to both eyes in lockstep, so that
each fetched texel row serves both views, and sends eight RGBA8 pixel pairs per
beat to the display pipe. It is built in ASAP7 at 1.125 GHz as six hardened
`twc_slice` partitions (eight 256x64 SRAMs each, 48 in all) under the shared
top `ohrid_twc`, which holds the APB3 register file, the mesh setup unit, the
fetch engine on a 256-bit AXI4 read master and the output collector on a
512-bit AXI4-Stream.

![Routed ohrid_twc (run N12, 636.9 x 323.7 um): six slices in a row, the north band with mesh setup, fetch engine and the slice-port strip, the output collector in the east band](runs/ohrid_twc_route.png)

**Status: the slice is signed off; the top is not.** The slice passes its
whole sign-off run: `SIGNOFF PASS twc_slice`, 28 checks, setup +5.1 ps and
hold +4.1 ps (run W7, on the closure E4 and the threshold swaps X1, with the
bench's slopes run of B5). The top now has a closure stage on its routed
database (runs Z3 to Z8, `runs/z3_top_closure.rst`): on extracted
parasitics with the clock trunk's resistance at its drawn width it puts a
buffer at each slice input over 100 ps of slew, places slew repeaters
itself, repairs hold in both modes and setup by sizing, clocks three
late-capturing registers later (useful skew), and routes the top again
whole on its kept guides; the swap stage follows on the same parasitics.
On those parasitics the top meets setup (+3.4 ps) and hold (+5.1 ps at FF)
after the swaps (X10 on N12). The whole sign-off run V12 (on N11, the
closure Z6) passes 25 checks, drc, lvs and routing among them (no router
fault; D11 had 2), and leaves slack, port skew and 3 slew pins open (V10:
17). V13, on N12 (the committed flow), ran the logic, timing and layout groups
with lvs and gate simulation (lock, design, bench, coverage, mutants, drc,
levels, goals and faults were not run): 18 checks pass, routing and lvs
among them; one slew pin is left (324.3 ps); setup misses by 74.1 ps at SS
and hold by 104.9 ps at FF on signoff's parasitics. See "What is closed and what is open" for the rest.

Much of the timing and clock miss is signoff's extraction, not the design.
The kit's extraction rules give every layer's resistance at one width, and
the 0.16 um trunk is extracted at the resistance of a 0.032 um wire, five
times its own (11.9 ohm/um on M6; runs/d9_trunk_extraction.rst). On
signoff's parasitics the far slices' and the output collector's registers
look late: the registers spread over 532.5 to 701.5 ps at SS (H6, on N11), inputs into the
collector miss hold, and slice 5's outputs miss setup. With the trunk's
resistance scaled by its width (`make -f checks/hierarchy.mk
check-trunk-width`) the registers spread over 476.6 to 569.2 ps, skew
92.6 ps, within 595 and 100 ps (TW4 on V12); on N12 they spread over
478.5 to 584.8 ps, skew 106.3 ps (TW5 on V13), because the closure's
useful skew put three registers 44 ps after their leaf.
Those stand-ins are listed with their figures in `signoff/pending`, under
`tool:` rows where they pass. Signoff 1.6d was tried again on these rows
(V12, V13) and reads as before.

Figures of the slice (E4, X1, W7) come from the flow scripts of commit
`a6ed4aa`, the RTL of `072a346` and the bench of `165f434`. Figures of the
top come from the RTL of `40b8d76`; D11 from the flow scripts of `afad50c`;
Z6, X9, N11, V12, TW4 and H6 from those of `f08d67e`; Z8, X10, N12, V13 and
TW5 from those of `13f2d90`; the flow scripts at the README's commit differ
from them only in comments. `runs/signoff.csv` holds
V12's figures. Each figure names its run; `runs/runs.rst` lists every run.
CI (`make ci`) passed 10 of 10 steps in a fresh clone with an empty HOME,
in 19.0 minutes on `f08d67e` (CI12) and in 18.0 minutes on `8d391de`
(CI13), whose later commits change only records.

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
| Setup and hold, top, routed and extracted | 0 ps | on signoff's parasitics: setup -74.1 ps at SS (26 endpoints, slice 5's coord_ready into the mesh setup unit), hold -104.9 ps at FF, -71.8 ps at TT and -37.8 ps at SS (169, 86 and 48 endpoints, axis_tready into the output collector), the same in shift mode; with the trunk's resistance scaled by width, setup +3.4 ps and hold +5.1 ps after the closure and swaps | V13, X10 (V12 on N11: -73.8 and -102.4 ps) |
| Flat timing across the hierarchy | 0 ps | on signoff's parasitics setup -53.0 ps at SS, hold -28.2 ps at SS and -86.8 ps at FF in both modes (N11); with the trunk's resistance scaled by width, setup -17.0 ps at SS on the configuration crossing into slice 5 (8 endpoints), hold +7.7 ps at SS and +2.3 ps at FF (N12) | H6, TW5 |
| Conflict-check stage reserve for ECO A (slice) | 80 ps | 86.7 ps | X1 |
| Sustained throughput, slowest slice | 600 pairs/kcycle | 619 (596 over a whole 160-row band) | B3, W1 |
| Latency, stepper to stream | 11 cycles | 11 cycles by design; RTL assertions hold in every bench run | B3 |
| Slice utilization | 47% | 48.6% routed (floorplan_targets) | H6 |
| Channels between slices | 12 um | 9.936 um on the routed top (floorplan_targets) | H6 |
| Die aspect | about 2:1 | 636.9 x 323.7 um, 1.97:1 | T9 |
| SLVT share of cells | 28% | 11.82% of 340,891 cells (top and six slices, routed) | H6 |
| Clock insertion / skew across the hierarchy | 595 ps / 100 ps | 532.5 to 701.5 ps, skew 169.0 ps, at SS over every register and SRAM clock pin on signoff's parasitics (check_clock_tree, N11); with the trunk's resistance scaled by its width 476.6 to 569.2 ps, skew 92.6 ps on N11, and 478.5 to 584.8 ps, skew 106.3 ps on N12, where useful skew put three registers last | H6, TW4, TW5 |
| Static IR drop per rail (slice 0.5%, top 2.5%) | 3% | top worst rail 1.696% (11.9 mV); slice passes its own limit; worst rail summed over the levels 2.142% | V12, V13, W7, H6 |
| Power, workload activity at 888 ps | | slice 68.6 mW; whole chip 443.2 mW, each slice counted with its own run | W7, V12 |
| DRC, LVS and equivalence | clean | pass at both levels; the top's route has no fault after the closure stage (D11 had 2) | W7, V12, V13 |
| Cells, slice (estimate 25,000; ceiling 50,000) | | 41,180 synthesized, 51,966 routed | W7, E4 |
| Cells, top without slices (estimate 16,000; ceiling 32,000) | | 38,987 synthesized, 48,344 placed (54,792 with taps), 55,037 with taps after the closure stage | V12, N8, N12 |
| Bench on RTL, mutants | every run, 26/30 and 14/20 | 11 of 11 runs pass; mutants pass at both levels (slice 96.7% and 95%, 2 survivors; top 3 survivors) | B4, B5, W7, V3 |
| Coverage, lines and branches | 90% | top 99.5% and 99.4%, slice 100% and 100%; in CI | B3, W1 |
| Scan shift through every chain | all chains | pass on the routed slice (4 chains, 5,106 flops) and the routed top (29 chains, 12,415 flops, slices by stand-in) | X1, N12 |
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
route, closure with routing, threshold swaps, finish and GDS; gate
simulation of the top, with the slices simulated as their synthesized
netlists (V12, V13); scan shift through every chain of both routed levels;
the project's own scripts for scan shift, four-state simulation, flat
timing, insertion and skew, SLVT share, utilization and channels, IR of the
levels, port skew and the trunk's width-scaled parasitics (`checks/`, each
seen to fail on a bad input); the top's DRC (V12), LVS (V12, V13), routing
without a fault (V12, V13), grid and static IR drop (V12, V13), the IR sum
of the levels (H6). `make signoff` builds both levels to GDS and runs both
whole sign-off runs and the hierarchy checks; the top is built on the slice
views of the clock-tree stage up to detailed route, and its closure, swap
stage and finish read the routed slice's views.

Open, each with its figure in `signoff/pending`:

- the top's timing on signoff's parasitics (V13 on N12): setup -74.1 ps at
  SS from slice 5's coord_ready into the mesh setup unit, hold -104.9 ps at
  FF from axis_tready into the output collector, in both modes. On
  width-scaled trunk parasitics the top meets both after the swaps
  (X10: +3.4 ps, +5.1 ps), and flat timing misses setup by 17.0 ps at SS only on the
  configuration crossing into slice 5 (8 endpoints), hold met (TW5);
- port skew (134.7 ps at FF against 44.4 ps on signoff's parasitics, V13),
  a `tool:` row: on width-scaled parasitics every port register stays
  within 28.3 ps of the mean at SS and 25.1 ps at FF (TW5), though the
  stand-in finds 421 port registers where signoff finds 806;
- clock insertion and skew across the hierarchy: on signoff's parasitics
  the registers spread over 532.5 to 701.5 ps, skew 169.0 ps (H6), because
  the kit's rules give each layer one width and the 0.16 um trunk five
  times its resistance. On width-scaled parasitics (`check-trunk-width`,
  which rebuilds the trunk's resistance from its routed shapes and keeps
  the capacitance) N11 passes, 476.6 to 569.2 ps and skew 92.6 ps (TW4),
  but N12 misses skew, 478.5 to 584.8 ps and 106.3 ps (TW5): the three
  registers that the closure clocks later for setup (useful skew on the
  mesh setup unit's read_address[29] to [31]) now come last, 44 ps after
  their leaf's other registers (a probe on X10). The useful-skew step has
  to keep a register within the tree's range; until it does, this row is
  not a `tool:` row;
- one pin over the slew limit (324.3 ps at SS, V13), the input of a buffer
  that the closure put at a slice pin;
- flat timing across the hierarchy (H6, TW4, TW5): on width-scaled
  parasitics the configuration crossing into slice 5 still misses setup
  (-17.0 ps on N12, 8 endpoints), where the top reads it met; by estimate
  (not measured) the gap is the SDC's derates inside the slice, about 20 ps
  on this path, which the slice's scalar timing view leaves out; the buffers at the slice inputs removed the slew part of the
  error (-63.2 ps before them, TW3);
- the whole sign-off run has not been repeated on N12: V12 judged N11
  whole, and V13 left out lock, design, bench, coverage, mutants, drc,
  levels, goals and faults on N12 (the RTL did not change; drc alone took
  72 minutes in V12);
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
    make top-place top-cts top-route top-closure top-eco top-finish   # ohrid_twc on the early, then the routed slice views
    make top-route-repair                                 # not in the default path (run Y1)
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
