# Ohrid-TWC

Ohrid-TWC is the stereo timewarp compositor of a headset display SoC. It
reprojects the compositor's source layers to both eyes in lockstep, so that
each fetched texel row serves both views, and sends eight RGBA8 pixel pairs per
beat to the display pipe. It is built in ASAP7 at 1.125 GHz as six hardened
`twc_slice` partitions (eight 256x64 SRAMs each, 48 in all) under the shared
top `ohrid_twc`, which holds the APB3 register file, the mesh setup unit, the
fetch engine on a 256-bit AXI4 read master and the output collector on a
512-bit AXI4-Stream.

![Placed ohrid_twc (run T12, 636.9 x 323.7 um): six slices in a row, the north band with mesh setup, fetch engine and the slice-port strip, the output collector in the east band](runs/ohrid_twc_place.png)

**Status: not signed off.** Both levels were built again from an empty
build folder in this pass. The slice's earlier build (runs F1 and E1) was
judged whole twice (runs W1 and W2): W2 passed 24 checks, DRC, LVS,
equivalence, IR, power, bench, mutants and coverage among them, and left
clocks (slew at TT on one crossbar leaf) and electrical (the scan enable's
slew) open. The rebuilt slice builds its scan enable tree and smaller clock
clusters in the clock-tree stage (run C2) and routed clean in 76 minutes
(run R5, +1.8 ps setup at SS and -3.3 ps hold at FF on its own extraction,
conflict check 95.9 ps). Its closure stage stopped three times in the router
on flop pins without an access point (runs E2 and E3), so its finish and third
whole run have not been made. The top's tree now keeps its
branches in the bands and balances after legalizing: across the hierarchy
500.0 to 597.6 ps at SS with a skew of 97.6 ps on placement estimates (run
K5), against 459 to 735 ps and 276 ps before (K2). With timing-driven layer
assignment its global route reads -28.6 ps of setup at SS and -0.4 ps of hold
at FF, without overflow (run G5); its detailed route (D3) stalled at about 280 router
violations, nearly all in one corner of the mesh setup region, and was stopped
after 15 passes without a database. A routability-driven placement with the
scan chains stitched after the moves reads -19.7 ps and -2.0 ps at global
route (run G7) and has not been routed in detail. The slice's figures come from the RTL of commit `072a346`; the top's
from T11 on come from commit `40b8d76`, which registers the frame-done pulse
once (specification, section 21.1). The figures of this pass were taken with the flow scripts of commits
`59df584` to `4da4b3b`; each record in `runs/` names the commit of its run,
and the README's figures were last updated at commit `3fd92fe`. Each figure names its run. CI (`make ci`)
passed 10 of 10 steps in a fresh clone of `a023732`; it has not been run on
this pass's commits.

The routed slice (run E1) is runs/twc_slice_route.png, and the top's global
route congestion (run G5) is runs/ohrid_twc_congestion.png.

![Routed twc_slice (run E1, 92.0 x 278.6 um): eight SRAMs in two columns, the crossbar, merge unit and filters in the central channel](runs/twc_slice_route.png)

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| Setup, func, SS, routed and extracted (slice) | 0 ps | -6.3 ps, 5 endpoints (W1); +0.7 ps after closure (E1); rebuilt: +1.8 ps routed | W1, E1, R5 |
| Hold, SS and FF, routed (slice) | 0 ps | +25.0 ps SS, +0.3 ps FF (W1); +27.1 and +5.4 ps after closure (E1); rebuilt: +24.0 and -3.3 ps routed | W1, E1, R5 |
| Setup and hold, shift mode (slice) | 0 ps | setup -36.5 ns on the unbuffered scan enable (W1); +2.74 ns after closure | W1, W2 |
| Setup, func, SS, placed, ideal clocks (top) | -44 ps at placement | -35.4 ps, 3 endpoints | T15 |
| Setup and hold after the top's tree and global route | 0 ps | setup -19.7 ps at SS, hold -2.0 ps at FF | G7 |
| Conflict-check stage reserve for ECO A (slice) | 80 ps | 80.2 ps routed; 78.0 ps after closure, 2 ps short (E1); rebuilt: 95.9 ps routed | F1, E1, R5 |
| Sustained throughput, slowest slice | 600 pairs/kcycle | 619 (596 over a whole 160-row band) | B3, W1 |
| Latency, stepper to stream | 11 cycles | 11 cycles by design; RTL assertions hold in every bench run | B3 |
| Slice utilization | 47% | 48.4% routed, 48.5% after closure | W1, E1 |
| Channels between slices | 12 um | 9.9 um in the top floorplan | T9 |
| Die aspect | about 2:1 | 636.9 x 323.7 um, 1.97:1 | T9 |
| SLVT share of cells | 28% | 12.5% on placed inputs; the routed figure is still to come | S3 |
| Clock insertion / skew across the hierarchy | 595 ps / 100 ps | 499.3 to 596.9 ps, skew 97.6 ps, at SS on placement estimates; one SRAM of the routed slice 30 ps later than its latest register | K7, R5 |
| Static IR drop per rail (slice 0.5%, top 2.5%) | 3% | slice 0.48% (3.39 mV); top not run | W1, W2 |
| Power of the slice, workload activity at 888 ps | | 68.2 mW, of it 49.8 mW in the SRAMs | W1 |
| DRC, LVS and equivalence (slice) | clean | 0 DRC, LVS and equivalence pass | W1, W2 |
| Cells, slice (estimate 25,000; ceiling 50,000) | | 41,180 synthesized, 51,401 routed (48,154 counted by sign-off) (W1); rebuilt: 51,850 routed | W1, R5 |
| Cells, top without slices (estimate 16,000; ceiling 32,000) | | 39,137 synthesized, 61,154 after the tree and hold repair | G5 |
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
both levels, frozen at `c7e884d` with one later change at `40b8d76`
(specification, section 21.1); the top-level testbench with ten passing runs,
mutants and coverage at both levels, in CI; the sign-off configurations;
constraints of both modes at both levels; the slice through routing, GDS,
views (one session a corner) and two whole sign-off runs of its earlier
build; the rebuilt slice through detailed routing; the top through
placement, clock tree and global route; the project's own scripts for scan
shift, four-state simulation, flat timing, insertion and skew, SLVT share,
utilization and channels, and IR of the levels (`checks/`, each seen to fail
on a bad input). `make signoff` builds both levels to GDS and runs both whole
sign-off runs and the hierarchy checks; the top is built on the slice views of
the clock-tree stage up to detailed route and closed on the routed slice's.

Open, each with its figure in `signoff/pending`:

- the slice's closure stage on the rebuild (runs E2 and E3 stopped on
  DRT-1231; the fallback that routes the whole slice again has not run), and
  its third whole run; W2's clocks and electrical rows stand until it passes;
- the slice's clock feed of SRAM 5, taken from a leaf 250 um away: 361 ps of
  slew at its first buffer and the SRAM clocked 30 ps after the latest
  register (run R5);
- the top's detailed route, closure stage, finish, GDS and whole sign-off
  run. D3 stalled at about 280 faults in one corner of the mesh setup region,
  which timing-driven placement packed densely. The routability-driven
  placement (runs T15 to G7) has not been routed in detail;
- the top's input ports (axis_tready, axi_rvalid, axi_arready) at -20 to
  -29 ps at global route, and three mesh-setup paths at -39 ps at placement;
- clock insertion across the hierarchy, 597.6 ps against 595 ps on placement
  estimates (run K5), and the skew on extracted parasitics;
- flat timing, SLVT share and IR of the routed top, and the scan shift of the
  routed top;
- three surviving mutants at the top, argued equivalent or timing-only in
  `runs/b4_mutant_survivors.rst`, without a formal proof;
- the workload's throughput is met only in the sustained window (from
  output row 16 of a band on); over a whole 160-row band, window fill
  included, the slowest slice gives 596;
- both ECOs and the hand-off views.

## Using it

    make slice-place          # synthesis, floorplan, power grid, scan, placement of twc_slice
    make slice-cts slice-early-views slice-route slice-closure slice-finish slice-views
    make top-place top-cts top-route top-closure top-finish   # ohrid_twc on the early, then the routed slice views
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
