# Ohrid-TWC

Ohrid-TWC is the stereo timewarp compositor of a headset display SoC. It
reprojects the compositor's source layers to both eyes in lockstep, so that
each fetched texel row serves both views, and sends eight RGBA8 pixel pairs per
beat to the display pipe. It is built in ASAP7 at 1.125 GHz as six hardened
`twc_slice` partitions (eight 256x64 SRAMs each, 48 in all) under the shared
top `ohrid_twc`, which holds the APB3 register file, the mesh setup unit, the
fetch engine on a 256-bit AXI4 read master and the output collector on a
512-bit AXI4-Stream.

![Placed ohrid_twc (run T5, 636.9 x 313.7 um): six slices in a row, the north band with mesh setup, fetch engine and the slice-port strip, the output collector in the east band](runs/ohrid_twc_place.png)

**Status: not signed off.** Both levels are placed at full size on their
designed floorplans within 5% of the period at SS: the slice at -2.4 ps with
its conflict check at 82.2 ps (run S3), the top at -19.2 ps on a 2:1 die of
636.9 x 313.7 um (run T5). The slice has its clock tree (run C1) and its global
route and detailed route stages; the top has its clock-tree, route and finish
stages, not yet run on the placement of T5. No level has been routed to GDS
on its current outline, so no whole `signoff run` has been made. The figures
below come from the RTL of commit `c7e884d` (the slice's RTL is unchanged since
`072a346`) with the flow scripts of commit `67929aa`; each names its run in
`runs/`.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| Setup, func, SS, placed, ideal clocks (slice) | -44 ps at placement | -2.4 ps | S3 |
| Setup, func, SS, placed, ideal clocks (top) | -44 ps at placement | -19.2 ps, one endpoint (axis_tvalid) | T5 |
| Setup and hold after the slice's clock tree, SS and FF | 0 ps | setup -13.5 ps at SS, hold +21.9 ps SS and +7.5 ps FF | C1 |
| Conflict-check stage reserve for ECO A (slice) | 80 ps | 82.2 ps placed, 82.4 ps after the tree | S3, C1 |
| Setup and hold, both modes, SS and FF, 5% OCV, routed | 0 ps | not run (no routed database on the current outline) | |
| Sustained throughput, slowest slice | 600 pairs/kcycle | 619 (596 over a whole 160-row band) | B3 |
| Latency, stepper to stream | 11 cycles | 11 cycles by design; RTL assertions hold in every bench run | B3 |
| Slice utilization | 47% | 46.1% placed, 48.2% after the clock tree | S3, C1 |
| Channels between slices | 12 um | 9.9 um in the top floorplan | T5 |
| Die aspect | about 2:1 | 636.9 x 313.7 um, 2.03:1 | T5 |
| SLVT share of cells | 28% | 12.5% on placed inputs (checks/slvt_share.py) | S3 |
| Clock insertion / skew across the hierarchy | 595 ps / 100 ps | slice tree 272 to 328 ps; the whole hierarchy not measured yet | C1 |
| Static IR drop per rail (slice 0.5%, top 2.5%) | 3% | not run | |
| Cells, slice (estimate 25,000) | | 41,188 synthesized, 45,608 placed, 50,745 after the tree | S2, S3, C1 |
| Cells, top without slices (estimate 16,000) | | 39,131 synthesized | T5 |
| Bench on RTL, mutants | every run, 26/30 and 14/20 | 10 of 10 runs pass; mutants pass, with 3 survivors at the top | B3, B4 |
| Coverage, lines and branches | 90% | top 99.5% and 99.4%, slice 100% and 100% | B3 |
| Scan shift through every chain | all chains | pass on the placed slice (4 chains, 5,106 flops) and the placed top (29 chains, 12,414 flops, slices by stand-in); routed netlists not yet run | S3, T5 |
| Four-state simulation after reset | no unknown control output | pass on the synthesized netlists of both levels | checks/four_state.py |

`NUM_SLICES` stays at 6, the lowest count the architects accept. The first
synthesis gave about 41,000 cells a slice and 39,000 for the top, so six
slices already give about 286,000 cells, above the estimate of 166,000; the
count was neither padded nor cut. The slice outline of 92.0 x 278.6 um follows
from its synthesized area at 47% and from a die of 2:1 (Ohrid-TWC
Specification, section 17.1).

## What is closed and what is open

Closed: the specification, interface, review table and integration notes in
`doc/`; the reference model and its throughput study in `model/`; the RTL of
both levels; the top-level testbench with ten passing runs, mutants and
coverage at both levels; the sign-off configurations; constraints of both modes
at both levels; synthesis, floorplan, power grid, scan and placement of both
levels within 5% of the period; the slice's clock tree; the project's own
scripts for scan shift, four-state simulation, flat timing, insertion and
skew, SLVT share, utilization and channels, and IR of the levels (`checks/`,
each seen to fail on a bad input).

Open, each with its figure in `signoff/pending`:

- finish and GDS of the slice on its 2:1 outline, whose detailed route ended
  with 0 router violations (run R3, after the commit of the figures above),
  then its views for the top and its whole sign-off run;
- the top's clock tree on the placement of T5, its routing, GDS and whole
  sign-off run. Trials on the earlier placement T2 reached 517 to 650 ps
  across the hierarchy with 132 ps of skew, against 595 ps and 100 ps (run
  K1), and left 12,861 overflowing gcells in a north band that is crowded
  west of 370 um and nearly empty east of it (run G1);
- the reset pins' bound, which counts from the mean clock arrival and leaves
  about 253 ps to cross the die (run K1);
- flat timing, insertion and skew across the hierarchy, and IR, which need
  the routed levels; the scan shift simulation of the routed netlists;
- the conflict check's reserve after routing (80.0 ps at global route on the
  earlier outline, run R1);
- three surviving mutants at the top, argued equivalent or timing-only in
  `runs/b4_mutant_survivors.rst`, without a formal proof;
- the workload's throughput is met only in the sustained window (from
  output row 16 of a band on); over a whole 160-row band, window fill
  included, the slowest slice gives 596;
- RTL freeze, both ECOs and the hand-off views.

## Using it

    make slice-place          # synthesis, floorplan, power grid, scan, placement of twc_slice
    make slice-cts slice-route slice-finish slice-views
    make top-place            # the same for ohrid_twc, with the slice views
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
