# Ohrid-TWC

Ohrid-TWC is the stereo timewarp compositor of a headset display SoC. It
reprojects the compositor's source layers to both eyes in lockstep, so that
each fetched texel row serves both views, and sends eight RGBA8 pixel pairs per
beat to the display pipe. It is built in ASAP7 at 1.125 GHz as six hardened
`twc_slice` partitions (eight 256x64 SRAMs each, 48 in all) under the shared
top `ohrid_twc`, which holds the APB3 register file, the mesh setup unit, the
fetch engine on a 256-bit AXI4 read master and the output collector on a
512-bit AXI4-Stream.

![Routed ohrid_twc (run L2T, 636.9 x 323.7 um): six slices in a row, the north band with mesh setup, fetch engine and the slice-port strip, the output collector in the east band](runs/ohrid_twc_route.png)

## Status

**The slice `twc_slice` is signed off: its whole sign-off run W11 ends in
SIGNOFF PASS. The top `ohrid_twc` is not signed off.**

The slice RTL last changed at `08eb06d` (the band end marker passes the
fill buffer in order with the beats; bench run `band_reuse`). Both levels
were built from a clean checkout of that commit in one `make signoff` (run
L2, `runs/l2_band_marker.rst`), which stopped in the top's route repair.
The slice's clock leaves were then split on L2's closure by the new stage
`make slice-clock` (run L3S, `runs/l3_leaf_split.rst`, flow scripts of
`b051db2` and `cc344ce`). The top's figures come from L2's top, finished by
hand from its closure (L2T), on L2's slice before the split.

- The slice (L3S, W11): the clock leaf stage moved two register clock pins to
  sibling leaves and gave the two farthest registers of a small gated clock a
  copy of their leaf buffer, and routed the slice again whole. Clock slew at
  TT is 53.6 ps at most against 60 ps (98.2 ps on L2's slice, W9). Setup
  +5.0 ps at SS, hold +3.4 ps at FF, conflict check 90.1 ps against its
  80 ps reserve. W11 passes all 27 checks: IR drop 0.471% against the
  slice's 0.5%, 68.3 mW on the workload, drc, lvs, routing, gate simulation,
  mutants and coverage.
- The top is not signed off, and `make signoff` does not finish it: the route
  repair after the top's closure stops on pins without an access point
  (DRT-1231). Three variants of the repair (FX1 to FX3) stopped on the same
  pins or left hundreds of faults in the north band at the mesh setup unit's
  east end, which is too crowded to route; the top must be placed and routed
  again with a less crowded north band. L2T's whole sign-off run V19: setup
  -26.1 ps at SS, hold -72.1 ps at FF and -38.0 ps at TT on signoff's
  parasitics, port skew 92.4 to 132.4 ps against 44.4 ps, three shorts to
  VDD (routing, LVS), and the slice abstract in the top's database differs
  from the slice's LEF (macros). Its drc check, run alone (V20D), passes on
  signoff's default draw of 423 of 2,112 windows. The scan shift check passes
  at both levels (SC4). The hierarchy checks (H9, on signoff's own
  parasitics) fail flat timing (setup -23.8 ps at SS, hold -66.5 ps at FF)
  and the clock tree (insertion 706.7 ps, skew 170.6 ps), and pass the SLVT
  share and the floorplan targets.
- The slice abstract's obstructions now cover the slice's outline
  (`b051db2`), so that the early abstract, which the top's floorplan reads,
  and the final LEF are the same file. The top has not been built on it, so
  V19's macros difference stands until the top is floorplanned again.
- The project's stand-in for signoff's extraction of the 0.16 um clock trunk
  (`make check-trunk-width`) gives the trunk its drawn width's resistance
  and an upper bound of its capacitance at that width (0.878 fF/um2 on M6,
  0.112 fF/um more than the kit's minimum-width figure; the bound is derived
  in `flow/scripts/spef_trunk_width.py`). On it (TW9, on V19's parasitics) the
  clock tree misses: insertion 526.1 to 649.8 ps against 595 ps, skew
  123.7 ps against 100 ps. Flat timing across both levels misses hold at FF by 1.8 ps at two
  endpoints and meets setup at SS by 0.6 ps. So these misses are the design's, and they
  are listed in `signoff/pending` as misses, not as faults of signoff.

![Routed twc_slice (run L3S, 92.0 x 278.6 um): eight SRAMs in two columns, the crossbar, merge unit and filters in the central channel](runs/twc_slice_route.png)

## Targets and results

The following table lists each target with its latest figure and the run that made it.

| target | limit | result | run |
|---|---|---|---|
| Setup, func, SS, routed and extracted (slice) | 0 ps | +5.3 ps (sign-off); -5.0 ps after the clock leaf stage, before the threshold swaps | W11, L3S |
| Hold, SS, TT and FF, routed (slice) | 0 ps | +3.4 ps at FF in func and shift (sign-off); +14.6 ps at TT, +26.8 ps at SS | W11 |
| Clock slew at register clock pins, TT (slice) | 60 ps | 53.6 ps at most, after the clock leaf stage split two long leaves (98.2 ps before, W9) | W11, L3S |
| Setup and hold, top, routed and extracted | 0 ps | on signoff's parasitics setup -26.1 ps at SS (11 endpoints, slice 5's coord_ready into the mesh setup unit's serializer); hold -72.1 ps at FF and -38.0 ps at TT (122 and 38 endpoints, axis_tready into the output collector's lane FIFOs), the same in shift mode, met at SS. On the stand-in's parasitics the swap stage leaves hold -7.9 ps at FF on the same FIFOs | V19, L2T |
| Flat timing across the hierarchy | 0 ps | on the stand-in's parasitics hold -1.8 ps at FF at 2 endpoints in func and shift, missed; setup +0.6 ps at SS (the configuration crossing into slice 5), hold +12.7 ps at SS and +10.0 ps at TT. On signoff's own parasitics setup -23.8 ps at SS, hold -66.5 ps at FF | TW9, H9 |
| Clock insertion / skew across the hierarchy | 595 ps / 100 ps | on the stand-in (trunk at its drawn width's resistance and bounded capacitance) 526.1 to 649.8 ps, skew 123.7 ps at SS, missed; the top's taps reach the slices at 291.2 to 328.6 ps, and each slice spreads its registers over 85.2 ps. On signoff's parasitics 536.1 to 706.7 ps, skew 170.6 ps | TW9, H9 |
| Port skew | 5% of the period (44.4 ps) | on signoff's parasitics 92.4, 116.4 and 132.4 ps at SS, TT and FF, missed; on the stand-in's 52.6 ps at SS (1 of 806 port registers over, the earliest at 556.3 ps against the top's mean of 608.9 ps), missed; at TT and FF the stand-in's sessions were stopped unfinished to land | V19, TW9 |
| Conflict-check stage reserve for ECO A (slice) | 80 ps | 90.1 ps | L3S |
| Sustained throughput, slowest slice | 600 pairs/kcycle | 619 (596 over a whole 160-row band); 619 up to 64 cycles of read latency | W11, M2 |
| Latency, stepper to stream | 11 cycles | 11 cycles by design; RTL assertions hold in every bench run | B3 |
| Slice utilization | 47% | 48.1% routed | W11 |
| Die aspect | about 2:1 | 636.9 x 323.7 um, 1.97:1 | T9 |
| Static IR drop per rail (slice 0.5%, top 2.5%) | 3% | slice 0.471%; top passes its share (V19's ir check); the sum of the levels not run (H9: V19 wrote no report) | W11, V19, H9 |
| Power, workload activity at 888 ps | | slice 68.3 mW; whole chip passes V19's power check, each slice counted with its own 68.3 mW (L2's slice) | W11, V19 |
| DRC, LVS and equivalence | clean | slice: pass. Top: equivalence passes, drc passes on 423 of 2,112 windows; the three route faults that the route repair did not clear leave one short to VDD (u_mesh_setup) in LVS, and three shorts to VDD on M3 in the routing check | W11, V19, V20D |
| Slice abstract in the top | equal to the slice's LEF | 12 differences in the obstructions between the early abstract in L2's top database and the slice's final LEF; one abstract for both from `b051db2`, the top not built on it | V19 |
| Cells, slice (estimate 25,000; ceiling 50,000) | | 40,834 synthesized, 50,170 routed with taps | W11, L3S |
| Cells, top without slices (estimate 16,000; ceiling 32,000) | | 55,363 with taps after the swaps | L2T |
| Bench on RTL, mutants | every run, 26/30 and 14/20 | 12 of 12 runs pass at both levels; mutants pass (slice 96.7% and 95%, top passes, with the top's three survivors), with the survivors of B4 and B5 | W11, V19, CI20 |
| Coverage, lines and branches | 90% | slice 100% and 100%, top passes; in CI | W11, V19 |
| Four-state simulation after reset | no unknown control output | pass on the synthesized netlists of both levels, as a part of `make signoff` | L2 |
| Scan shift through every chain | all chains | pass: slice 4 chains of 5,110 flops, top 29 chains of 12,415 flops (L2's slice and L2T) | SC4 |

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
both levels, frozen at `c7e884d` with the later changes that the
specification lists in section 21.1 (the last, `08eb06d`, the band end
marker); the top-level testbench with twelve passing runs, mutants and
coverage at both levels, in CI; the sign-off configurations and constraints
of both modes at both levels; `make signoff`, which builds both levels and
runs both whole sign-off runs, the four-state simulation, the scan shift
check, the hierarchy checks and the trunk-width stand-in, and gathers their
verdicts; the slice, signed off on L3S (W11); the scan shift check at both levels (SC4); on L2's
top equivalence, gate simulation, mutants, coverage, crossings, electrical
limits, grid, placement and parasitics (V19) and drc on signoff's default
draw of windows (V20D).

Open, each with its figure in `signoff/pending` where signoff judges it:

- the top's route repair after its closure stops on pins without an access
  point (DRT-1231), so `make signoff` does not finish the top, and no
  variant of the repair cleared L2's three route faults (FX1 to FX3): the
  north band at the mesh setup unit's east end is too crowded to route. L2T's
  three route faults leave one short in LVS and three shorts in the routing
  check. The top must be placed and routed again with a less crowded north
  band;
- the top's timing: setup -26.1 ps at SS on signoff's parasitics, which the
  stand-in meets by 0.6 ps (flat, TW9), so it stays a `tool:` row; hold
  -72.1 ps at FF and -38.0 ps at TT from axis_tready into the output
  collector. The stand-in meets hold at TT but misses it at FF (flat -1.8 ps
  at two endpoints; the swap stage's own session -7.9 ps on the collector's
  FIFOs), so hold at FF is a miss of the design;
- clock insertion and skew across the hierarchy (649.8 ps and 123.7 ps on
  the stand-in, TW9; 706.7 ps and 170.6 ps on signoff's parasitics, H9) and
  port skew (132.4 ps at FF on signoff's parasitics, 52.6 ps at SS on the
  stand-in's, V19 and TW9). With the trunk's capacitance bounded at its
  drawn width the late trunk is no longer explained by signoff's extraction
  alone;
- the slice abstract in L2's top database differs from the slice's final
  LEF (V19's macros check). The views script now writes one abstract for
  both (`b051db2`), and the top has not been built on it;
- the top's hierarchy checks on signoff's parasitics (H9): flat timing and
  the clock tree fail as above, and the IR sum of the levels could not run,
  because V19 was stopped before it wrote its report;
- the top has not been built on the slice with the split clock leaves (L3S);
  at the README's commit `make signoff` rebuilds the top from its floorplan
  on the new abstract;
- two surviving mutants in the slice and three at the top, argued in
  `runs/b4_mutant_survivors.rst` and `runs/b5_slice_mutant_tests.rst`
  without a formal proof;
- the slices' RTL assertions, gated only by the slice's reset register, fire
  when registers start at random; the gate simulation of the top does not
  run them, and the RTL bench starts every run from a reset;
- the workload's throughput is met only in the sustained window (from
  output row 16 of a band on); over a whole 160-row band, window fill
  included, the slowest slice gives 596, counting each lane's pairs from its
  first pair to its last;
- both ECOs and the hand-off views.

## Using it

    make slice-place          # synthesis, floorplan, power grid, scan, placement of twc_slice
    make slice-cts slice-early-views slice-route slice-closure slice-clock slice-eco slice-finish slice-views
    make top-place top-cts top-route top-closure top-fix top-eco top-finish   # ohrid_twc on the early, then the routed slice views
    make signoff              # both levels to GDS, both whole sign-off runs and the project's own checks
    make check-scan-shift check-four-state check-hierarchy check-trunk-width check-port-skew
    make ci                   # the checks that CI runs (also .ci/run)
    python3 model/twc_throughput.py --scale 1.22 --disparity 8

`make signoff` is one make of up to four jobs. The top is placed and its
tree built on the slice's early views while the slice routes. The slice's and
the top's detailed route and closure (20 to 35 GB each) run one at a time,
and the slice's sign-off run waits for the top's closure. Each part writes
its status under `build/signoff_status/`, and the verdicts are gathered at
the end: both whole sign-off runs, the hierarchy checks, the trunk-width
stand-in, the scan shift check and the four-state simulation.

`make top-route-repair` (`flow/scripts/top_route_repair.tcl` on the detailed
route) is not in the default path; it ran as run Y1 with the flow scripts of
`165f434` and `5ee8cbe`. The same script repairs the closure route's faults
in `make top-fix`. `flow/trials/top_route_repair_fx.tcl`, outside the flow
and CI, holds the repair variants of runs FX1 to FX3 (see its header); it
runs with the flow scripts of `f5f69f0`, the commit that adds it.

The stages repeat their recorded results exactly only at the thread count
that they ran at, which the makefiles pin: six threads for the slice up to
its detailed route (`THREADS`), seven from its closure on
(`SLICE_CLOSE_THREADS`), eight for every top stage (`TOP_THREADS`).

The test command is `make ci`. It needs these installed tools: `signoff`
(the sign-off command, the only judge of sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog and Python 3 with NumPy and pytest. Results go to `build/`.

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
| `checks/` | the project's own sign-off scripts (scan shift, four-state, hierarchy, trunk width) |
| `runs/` | table of runs, run records and layout pictures |
