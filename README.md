# Ohrid-TWC

Ohrid-TWC is the stereo timewarp compositor of a headset display SoC. It
reprojects the compositor's source layers to both eyes in lockstep, so that
each fetched texel row serves both views, and sends eight RGBA8 pixel pairs per
beat to the display pipe. It is built in ASAP7 at 1.125 GHz as six hardened
`twc_slice` partitions (eight 256x64 SRAMs each, 48 in all) under the shared
top `ohrid_twc`, which holds the APB3 register file, the mesh setup unit, the
fetch engine on a 256-bit AXI4 read master and the output collector on a
512-bit AXI4-Stream.

![Placed twc_slice: SRAMs in two columns facing the central channel, ports on the north edge](runs/twc_slice_place.png)

**Status: not signed off.** The slice is synthesized and placed at full size on
its designed floorplan and meets setup at placement. The top is synthesized and
reaches global placement on its floorplan with provisional slice views of the
planned 77 um width; its repair and detailed placement did not complete in this
pass, and its die must widen for the real 103.7 um slices. Clock trees,
routing, GDS, the ECOs and the hand-off views are not built yet, so no whole
`signoff run` has been made. The
figures below come from commit `072a346` (RTL and bench) with the flow scripts
of the commit that adds this README; each names its run in `runs/`.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| Setup, func, SS, placed, ideal clocks (slice) | 0 ps | +24.6 ps | P2 |
| Conflict-check stage reserve for ECO A (slice) | 80 ps | 85.1 ps | P2 |
| Setup and hold, both modes, SS and FF, 5% OCV, routed | 0 ps | not run (no routed database) | |
| Sustained throughput, slowest slice | 600 pairs/kcycle | 619 (596 over a whole 160-row band) | B3 |
| Latency, stepper to stream | 11 cycles | 11 cycles by design; RTL assertions hold in every bench run | B3 |
| Slice utilization | 47% | 45.8% | P2 |
| Channels between slices | 12 um | 10 um in the top floorplan script (global placement only) | T1 |
| SLVT share of cells | 28% | 13.5% of the placed slice | P2 |
| Clock insertion / skew across the hierarchy | 595 ps / 100 ps | not run (no clock tree) | |
| Static IR drop per rail (slice 0.5%, top 2.5%) | 3% | not run | |
| Cells, slice (estimate 25,000) | | 41,188 synthesized, 44,825 placed with taps and repair | S2, P2 |
| Cells, top without slices (estimate 16,000) | | 36,659 synthesized | T1 |
| Bench on RTL, mutants | every run, 26/30 and 14/20 | 10 of 10 runs pass; mutants pass at both levels | B3 |
| Coverage, lines and branches | 90% | top 99.5% and 99.4%, slice 100% and 100% | B3 |
| Slice outline | 77 x 248 um planned | 103.7 x 248 um, from the synthesized area | P2 |

`NUM_SLICES` stays at 6, the lowest count the architects accept. The first
synthesis gave about 41,000 cells a slice and 37,000 for the top, so six slices
already give about 284,000 cells, above the estimate of 166,000; the count was
neither padded nor cut.

## What is closed and what is open

Closed: the specification, interface, review table and integration notes in
`doc/`; the reference model and its throughput study in `model/`; the RTL of
both levels; the top-level testbench with ten passing runs, mutants and
coverage at both levels; the sign-off configurations; constraints of both modes at both levels;
synthesis, floorplan, power grid, scan swap and stitching, and placement of the
slice (early sign-off run passes on its placed database); synthesis of the top
(its early sign-off run passes on the netlist).

Open, each with its figure in `signoff/pending`: clock trees, routing, GDS and
every check that needs them; the top's placement (setup repair stopped at
-1,392 ps on provisional slice views, run T1; global placement only, on
provisional views; the die must widen to about 707 um for slices of 103.7 um,
which moves it from 2:1 to 2.5:1); the scan shift and four-state
simulations; flat timing, insertion and skew, IR; both ECOs and the hand-off
views. The workload's throughput is met only in the sustained window (from
output row 16 of a band on); over a whole 160-row band, window fill included,
the slowest slice gives 596.

## Using it

    make slice-place          # synthesis, floorplan, power grid, scan, placement of twc_slice
    make top-place            # the same for ohrid_twc, with the slice views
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
| `runs/` | table of runs, run records and layout pictures |
