#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# slvt_share.py: SLVT share of the cells of both levels
# ------------------------------------------------------------------------------

import argparse
import collections
import re
import sys
from pathlib import Path

NAME = "slvt_share"
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def give_up(text):
    print(f"{NAME}: FAIL {text}")
    sys.exit(1)


def count(netlist, module):
    """Cells of one level by flavour, and its macros by master."""
    if not netlist.is_file():
        give_up(f"missing netlist {netlist}")
    text = netlist.read_text()
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    if modules != [module]:
        give_up(f"{netlist} holds modules {modules}, expected only {module}")
    cells, macros = collections.Counter(), collections.Counter()
    for master, _ in INSTANCE.findall(text):
        if master == "module":
            continue
        flavour = CELL.search(master)
        if flavour:
            cells[FLAVOURS[flavour.group(1)]] += 1
        else:
            macros[master] += 1
    if not sum(cells.values()):
        give_up(f"no cell found in {netlist}")
    return cells, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-run", type=Path, default=Path("build/signoff_top"))
    parser.add_argument("--slice-run", type=Path, default=Path("build/signoff_slice"))
    parser.add_argument("--limit-pct", type=float, default=28.0)
    options = parser.parse_args()

    top_cells, top_macros = count(options.top_run / "layout/final.v", "ohrid_twc")
    slice_cells, slice_macros = count(options.slice_run / "layout/final.v", "twc_slice")
    copies = top_macros["twc_slice"]
    if not copies:
        give_up("the top netlist holds no twc_slice instance")

    # Levels
    # Macros (SRAMs and slices) have no threshold flavour and stay out of the
    # share. Taps, fillers and decaps are not in the final netlists.
    rows = [("top", 1, top_cells, top_macros), ("slice", copies, slice_cells, slice_macros)]
    total = collections.Counter()
    print(f"{'level':<7} {'copies':>6} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT %':>7}  macros")
    for level, number, cells, macros in rows:
        cell_count = sum(cells.values())
        share = 100 * cells["SLVT"] / cell_count
        listed = ", ".join(f"{number * amount} {master}" for master, amount in sorted(macros.items())) or "none"
        print(f"{level:<7} {number:>6} {cell_count:>8} {cells['RVT']:>8} {cells['LVT']:>8} {cells['SLVT']:>8} {share:>7.2f}  {listed}")
        for flavour, amount in cells.items():
            total[flavour] += number * amount
    cell_count = sum(total.values())
    share = 100 * total["SLVT"] / cell_count
    print(f"{'all':<7} {'':>6} {cell_count:>8} {total['RVT']:>8} {total['LVT']:>8} {total['SLVT']:>8} {share:>7.2f}")
    if total["SRAM"]:
        print(f"SRAM-flavour cells: {total['SRAM']}")

    # Verdict
    words = f"{share:.2f}% SLVT of {cell_count} cells (top plus {copies} slices; at most {options.limit_pct:g}%)"
    if share > options.limit_pct:
        print(f"{NAME}: FAIL {words}")
        return 1
    print(f"{NAME}: PASS {words}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
