# Ohrid-TWC

Ohrid-TWC is the stereo timewarp compositor of a headset display SoC. It
reprojects the compositor's source layers to both eyes in lockstep, so that
each fetched texel row serves both views, and sends eight RGBA8 pixel pairs per
beat to the display pipe. It is built in ASAP7 at 1.125 GHz as six hardened
`twc_slice` partitions (eight 256x64 SRAMs each, 48 in all) under the shared
top `ohrid_twc`, which holds the APB3 register file, the mesh setup unit, the
fetch engine on a 256-bit AXI4 read master and the output collector on a
512-bit AXI4-Stream.

![Placed ohrid_twc (run T9, 636.9 x 323.7 um): six slices in a row, the north band with mesh setup, fetch engine and the slice-port strip, the output collector in the east band](runs/ohrid_twc_place.png)

**Status: not signed off.** The slice is routed to GDS on its 2:1 outline,
closed by a scripted stage on its routed database, and judged whole by
`signoff run` twice. The first run (run W1) missed slack, electrical, clocks,
structure and record, on an unbuffered scan enable, setup of -6.3 ps at SS,
clock slew at TT on one leaf, and two configuration inputs that only
assertions read (now listed as allowed). The closure stage (run E1) then
buffered the scan enable and repaired setup and hold. It routed clean and
reads +0.7 ps setup at SS and +5.4 ps hold at FF, with the conflict check at
78.0 ps, 2 ps under its reserve. The second run (run W2, on E1) passes 24
checks, DRC, LVS, equivalence, IR, power, bench, mutants and coverage among
them, and leaves two open: clocks (slew at TT on one leaf) and electrical (the
scan enable's slew). The top is placed on a 45 um north band (run T9),
has its clock tree with an SLVT trunk (run K2) and a global route without
overflow (run G2), and its detailed route was still running when these figures
were taken. The figures below come from the RTL of commit `c7e884d`, frozen
(the slice's RTL is unchanged since `072a346`), with the flow scripts of commit
`a023732`. Each figure names its run in `runs/`. CI (`make ci`) passed 10 of
10 steps in a fresh clone of `a023732`.

The routed slice (run E1) is runs/twc_slice_route.png, and the top's global
route congestion (run G2) is runs/ohrid_twc_congestion.png.

![Routed twc_slice (run E1, 92.0 x 278.6 um): eight SRAMs in two columns, the crossbar, merge unit and filters in the central channel](runs/twc_slice_route.png)

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| Setup, func, SS, routed and extracted (slice) | 0 ps | -6.3 ps, 5 endpoints (W1); +0.7 ps after closure | W1, E1 |
| Hold, SS and FF, routed (slice) | 0 ps | +25.0 ps SS, +0.3 ps FF (W1); +27.1 and +5.4 ps after closure | W1, E1 |
| Setup and hold, shift mode (slice) | 0 ps | setup -36.5 ns on the unbuffered scan enable (W1); +2.74 ns after closure | W1, W2 |
| Setup, func, SS, placed, ideal clocks (top) | -44 ps at placement | -7.9 ps, 6 endpoints | T9 |
| Setup and hold after the top's tree and global route | 0 ps | setup -361.8 ps at SS, hold -161.9 ps at FF | G2 |
| Conflict-check stage reserve for ECO A (slice) | 80 ps | 80.2 ps routed; 78.0 ps after closure, 2 ps short | F1, E1 |
| Sustained throughput, slowest slice | 600 pairs/kcycle | 619 (596 over a whole 160-row band) | B3, W1 |
| Latency, stepper to stream | 11 cycles | 11 cycles by design; RTL assertions hold in every bench run | B3 |
| Slice utilization | 47% | 48.4% routed, 48.5% after closure | W1, E1 |
| Channels between slices | 12 um | 9.9 um in the top floorplan | T9 |
| Die aspect | about 2:1 | 636.9 x 323.7 um, 1.97:1 | T9 |
| SLVT share of cells | 28% | 12.5% on placed inputs; the routed figure is still to come | S3 |
| Clock insertion / skew across the hierarchy | 595 ps / 100 ps | 459 to 735 ps, skew 276 ps, at SS on placement estimates; the slices' registers 474 to 594 ps | K2 |
| Static IR drop per rail (slice 0.5%, top 2.5%) | 3% | slice 0.48% (3.39 mV); top not run | W1, W2 |
| Power of the slice, workload activity at 888 ps | | 68.2 mW, of it 49.8 mW in the SRAMs | W1 |
| DRC, LVS and equivalence (slice) | clean | 0 DRC, LVS and equivalence pass | W1, W2 |
| Cells, slice (estimate 25,000; ceiling 50,000) | | 41,180 synthesized, 51,401 routed (48,154 counted by sign-off) | W1 |
| Cells, top without slices (estimate 16,000; ceiling 32,000) | | 39,137 synthesized, 61,067 after the tree and hold repair | G2 |
| Bench on RTL, mutants | every run, 26/30 and 14/20 | 10 of 10 runs pass; mutants pass (slice 90%), with 3 survivors at the top | B3, B4, W1 |
| Coverage, lines and branches | 90% | top 99.5% and 99.4%, slice 100% and 100%; in CI | B3, W1 |
| Scan shift through every chain | all chains | pass on the routed slice (4 chains, 5,106 flops) and the placed top (29 chains, 12,414 flops, slices by stand-in) | F1, E1, T5 |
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
both levels, frozen at `c7e884d` (specification, section 21.1); the top-level
testbench with ten passing runs, mutants and coverage at both levels, in CI;
the sign-off configurations; constraints of both modes at both levels, with
the reset pins' bound now counted from the clock edge; the slice through
routing, GDS, views (one session a corner) and a whole sign-off run; the top
through placement, clock tree and global route; the project's own scripts for
scan shift, four-state simulation, flat timing, insertion and skew, SLVT
share, utilization and channels, and IR of the levels (`checks/`, each seen to
fail on a bad input). `make signoff` builds both levels to GDS and runs both
whole sign-off runs and the hierarchy checks.

Open, each with its figure in `signoff/pending`:

- the slice's scan enable: the closure stage's buffer tree (run E1) brought
  its slew from 86 ns to 566 ps, still over the 320 ps limit at 4,217 SE pins
  at SS, because its BUFx4f cluster buffers drive up to 100 pins each;
- the slice's clock slew at TT of 105 ps on one leaf of the crossbar (34
  pins) against 60 ps, and the conflict check's reserve, 78.0 ps against
  80 ps after the closure stage (run E1);
- the top's detailed route, finish, GDS and whole sign-off run;
- the top's clock tree: the configuration crossing's capture branch came out
  about 190 ps late after legalization (run K2), which gives setup -361.8 ps
  and hold -161.9 ps at global route and a skew of 276 ps across the
  hierarchy. The tree must be balanced again after legalization, with a clone
  of the capture gate in each band;
- flat timing, insertion and skew across the hierarchy on extracted
  parasitics, SLVT share and IR of the routed top, and the scan shift of the
  routed top;
- three surviving mutants at the top, argued equivalent or timing-only in
  `runs/b4_mutant_survivors.rst`, without a formal proof;
- the workload's throughput is met only in the sustained window (from
  output row 16 of a band on); over a whole 160-row band, window fill
  included, the slowest slice gives 596;
- both ECOs and the hand-off views.

## Using it

    make slice-place          # synthesis, floorplan, power grid, scan, placement of twc_slice
    make slice-cts slice-route slice-closure slice-finish slice-views
    make top-place top-cts top-route top-finish   # the same for ohrid_twc, with the slice views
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
