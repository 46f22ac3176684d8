#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# ir_levels.py: static IR drop of both levels against their shares
# ------------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

NAME = "ir_levels"
DROP = re.compile(r"^(\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) % \(at most (\S+)\)(?:, (\S+) mV)?")


def give_up(text):
    print(f"{NAME}: FAIL {text}")
    sys.exit(1)


def drops(run):
    """{rail: (percent, millivolts)} from the ir check of one signoff run."""
    path = run / "report.json"
    if not path.is_file():
        give_up(f"missing report {path}")
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        give_up(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        status = check.get("status") if check else "absent"
        give_up(f"{path} has no ir result (check {status})")

    # Items are drop/NET, with text such as "0.41 % (at most 0.5), 2.6 mV at ..."
    found = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"].removeprefix("drop/")
        match = DROP.match(item.get("text", ""))
        if not match:
            give_up(f"{path}: cannot read the drop of {rail}: {item.get('text')!r}")
        found[rail] = (float(match.group(1)), float(match.group(3)) if match.group(3) else None)
    if not found:
        give_up(f"{path}: the ir check lists no rail")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-run", type=Path, default=Path("build/signoff_top"))
    parser.add_argument("--slice-run", type=Path, default=Path("build/signoff_slice"))
    parser.add_argument("--total-pct", type=float, default=3.0)
    parser.add_argument("--top-pct", type=float, default=2.5)
    parser.add_argument("--slice-pct", type=float, default=0.5)
    options = parser.parse_args()

    top, slice_ = drops(options.top_run), drops(options.slice_run)
    if top.keys() != slice_.keys():
        give_up(f"the levels report different rails: top {sorted(top)}, slice {sorted(slice_)}")

    # Rails
    failures = []
    print(f"{'rail':<8} {'top %':>8} {'slice %':>8} {'sum %':>8} {'top mV':>8} {'slice mV':>9}")
    for rail in sorted(top):
        (top_pct, top_mv), (slice_pct, slice_mv) = top[rail], slice_[rail]
        total = top_pct + slice_pct
        millivolts = [f"{value:.2f}" if value is not None else "-" for value in (top_mv, slice_mv)]
        print(f"{rail:<8} {top_pct:>8.3f} {slice_pct:>8.3f} {total:>8.3f} {millivolts[0]:>8} {millivolts[1]:>9}")
        if top_pct > options.top_pct:
            failures.append(f"{rail} top {top_pct:.3f}% over {options.top_pct:g}%")
        if slice_pct > options.slice_pct:
            failures.append(f"{rail} slice {slice_pct:.3f}% over {options.slice_pct:g}%")
        if total > options.total_pct:
            failures.append(f"{rail} sum {total:.3f}% over {options.total_pct:g}%")

    # Verdict
    worst = max(top[rail][0] + slice_[rail][0] for rail in top)
    if failures:
        print(f"{NAME}: FAIL {'; '.join(failures)}")
        return 1
    print(f"{NAME}: PASS worst rail {worst:.3f}% (top at most {options.top_pct:g}%, slice at most "
          f"{options.slice_pct:g}%, sum at most {options.total_pct:g}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
