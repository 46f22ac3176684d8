#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# twc_throughput.py: cycle model of pair issue and fills
# -----------------------------------------------------------------------------

import os

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "1"

import argparse
import csv
import sys
import time
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import twc_model as tm

# -----------------------------------------------------------------------------
# Timing assumptions
# -----------------------------------------------------------------------------

FABRIC_LATENCY = 40     # AR accepted to its first R beat
STATUS_DELAY   = 3      # strip-row switch to the fetch engine's gate
FILL_DELAY     = 2      # R beat to the slice's fill buffer
VALID_DELAY    = 2      # last beat of a row written to a pair reading it
FILL_DEPTH     = 2      # fill buffer entries

SWEEP_ROWS       = 48
MEASURE_FROM     = 16
HORIZONTAL_PHASE = 0.3125


# -----------------------------------------------------------------------------
# Per-pair bank use
# -----------------------------------------------------------------------------

def quad_words(quad):
    rows = np.stack([quad.y0, quad.y0, quad.y1, quad.y1], axis=1)
    columns = np.stack([quad.x00, quad.x01, quad.x10, quad.x11], axis=1) >> 1
    keys = rows * 4096 + columns
    banks = ((rows & 1) << 2) | (columns & 3)
    return keys, banks


def new_word_banks(keys, banks):
    count = keys.shape[0]
    held = np.full((count, 4), -1, dtype=np.int64)
    held[1:] = keys[:-1]
    held[::tm.STRIP_WIDTH] = -1
    per_bank = np.full((count, 8), -1, dtype=np.int64)
    for i in range(4):
        fresh = (keys[:, i, None] != held).all(axis=1)
        for j in range(i):
            fresh &= keys[:, i] != keys[:, j]
        rows = np.nonzero(fresh)[0]
        occupied = per_bank[rows, banks[rows, i]]
        if ((occupied >= 0) & (occupied != keys[rows, i])).any():
            raise RuntimeError("one eye's quad needs two words of one bank")
        per_bank[rows, banks[rows, i]] = keys[rows, i]
    return per_bank


def bank_bits(present):
    return (present.astype(np.int64) << np.arange(8)).sum(axis=1)


def slice_reads(band_model, s):
    quads = [band_model.slice_quad(s, eye) for eye in (0, 1)]
    left, right = (new_word_banks(*quad_words(quad)) for quad in quads)
    both = (left >= 0) & (right >= 0)
    conflict = (both & (left != right)).any(axis=1)
    merged = bank_bits((left >= 0) | (right >= 0))
    first = np.where(conflict, bank_bits(left >= 0), merged)
    second = np.where(conflict, bank_bits((right >= 0) & ~(both & (left == right))), 0)
    need = np.maximum(np.maximum(quads[0].y0, quads[0].y1), np.maximum(quads[1].y0, quads[1].y1))
    return first, second, conflict, need


# -----------------------------------------------------------------------------
# Fill beats
# -----------------------------------------------------------------------------

def beat_banks(row, base, column):
    parity = (row & 1) << 2
    mask = 0
    for word in range(4):
        texel = column + 2 * word
        if base <= texel and texel + 1 <= base + tm.WINDOW_WIDTH - 1:
            mask |= 1 << (parity | ((texel >> 1) & 3))
    return mask


# -----------------------------------------------------------------------------
# Slice state
# -----------------------------------------------------------------------------

@dataclass
class SliceState:
    first:           list
    second:          list
    conflict:        list
    need:            list
    out_rows:        int
    index:           int   = 0
    phase:           int   = 0
    valid:           int   = -1
    buffer:          deque = field(default_factory=deque)
    arrivals:        deque = field(default_factory=deque)
    pending:         deque = field(default_factory=deque)
    row_start:       list  = None
    conflict_cycles: list  = None
    fill_stalls:     list  = None
    row_waits:       list  = None

    def __post_init__(self):
        self.row_start = [0] + [None] * self.out_rows
        self.conflict_cycles = [0] * self.out_rows
        self.fill_stalls = [0] * self.out_rows
        self.row_waits = [0] * self.out_rows


# -----------------------------------------------------------------------------
# Band simulation
# -----------------------------------------------------------------------------

@dataclass
class BandResult:
    cycles:     int
    row_start:  list
    conflict:   list
    fill_stall: list
    row_wait:   list
    last_beat:  int
    beats:      int

    def slice_rate(self, s, first_row, last_row):
        span = self.row_start[s][last_row] - self.row_start[s][first_row]
        return tm.STRIP_WIDTH * (last_row - first_row) / span

    def slice_stalls(self, s, first_row, last_row):
        pairs = tm.STRIP_WIDTH * (last_row - first_row)
        parts = (self.conflict, self.fill_stall, self.row_wait)
        return tuple(sum(part[s][first_row:last_row]) / pairs for part in parts)


def simulate_band(band_model, max_cycles=10_000_000):
    config = band_model.config
    rows = band_model.rows
    active = band_model.active
    out_rows = config.out_rows
    total = out_rows * tm.STRIP_WIDTH

    # per-pair reads
    slices = []
    for s in range(active):
        first, second, conflict, need = (part.tolist() for part in slice_reads(band_model, s))
        slices.append(SliceState(first, second, conflict, need, out_rows))
    switch_times = [[0] for _ in range(active)]

    # fetch engine
    record = 0
    next_row = rows[0].rlo
    pieces = deque()
    piece_row = None
    piece_record = None
    r_free = 0
    beats = 0
    fetch_finished = False
    mesh_rows_read = 0
    low_visible = [0] * active

    t = 0
    finished = 0
    while finished < active:
        if t > max_cycles:
            raise RuntimeError("band did not finish: a pair or a fill waits forever")

        # gate view of each slice
        for s in range(active):
            times = switch_times[s]
            y_seen = low_visible[s]
            while (y_seen + 1 < min(len(times), out_rows)
                   and times[y_seen + 1] + STATUS_DELAY <= t):
                y_seen += 1
            low_visible[s] = y_seen

        # fetch engine, one AR per cycle
        if not pieces and not fetch_finished:
            while record < out_rows and next_row > rows[record].rhi:
                record += 1
                if record < out_rows:
                    next_row = max(next_row, rows[record].rlo)

                    # The mesh burst of each new mesh row takes its beats from the R channel.
                    if record % tm.MESH_ROW_STEP == 0 and record // tm.MESH_ROW_STEP > mesh_rows_read:
                        mesh_rows_read += 1
                        r_free = max(r_free, t + FABRIC_LATENCY) + 2 * active
            if record >= out_rows:
                fetch_finished = True
            else:
                limit = min(rows[y].rlo for y in low_visible) + tm.ROW_SLOTS - 1
                if next_row <= limit:
                    piece_row, piece_record = next_row, record
                    pieces.extend(tm.row_pieces(config, rows[record]))
                    next_row += 1
        if pieces:
            s, column = pieces.popleft()
            base = rows[piece_record].columns[s].base
            last_column = tm.slice_pieces(config, base)[-1]
            for k in (0, 1):
                arrival = max(t + FABRIC_LATENCY + k, r_free)
                r_free = arrival + 1
                beat_column = column + tm.BEAT_TEXELS * k
                is_last = column == last_column and k == 1
                mask = beat_banks(piece_row, base, beat_column)
                slices[s].arrivals.append((arrival + FILL_DELAY, mask, piece_row if is_last else -1))
                beats += 1

        # slices, with at most one fill write per cycle
        for s, st in enumerate(slices):
            if st.arrivals and st.arrivals[0][0] == t:
                _, mask, row_done = st.arrivals.popleft()
                st.buffer.append((mask, row_done))
            while st.pending and st.pending[0][0] <= t:
                st.valid = st.pending.popleft()[1]
            i = st.index
            if i >= total:
                if st.buffer:
                    mask, row_done = st.buffer.popleft()
                    if row_done >= 0:
                        st.pending.append((t + VALID_DELAY, row_done))
                continue

            y = i // tm.STRIP_WIDTH
            reading = st.need[i] <= st.valid
            read = (st.second[i] if st.phase else st.first[i]) if reading else 0
            # A full buffer writes its oldest beat at once and the pair waits only if
            # that beat shares a bank with the pair's read.
            if st.buffer:
                mask, row_done = st.buffer[0]
                if mask & read == 0 or len(st.buffer) > FILL_DEPTH:
                    if mask & read:
                        reading = False
                        st.fill_stalls[y] += 1
                    st.buffer.popleft()
                    if row_done >= 0:
                        st.pending.append((t + VALID_DELAY, row_done))
            if not reading:
                if st.need[i] > st.valid:
                    st.row_waits[y] += 1
                continue
            if st.conflict[i] and st.phase == 0:
                st.phase = 1
                st.conflict_cycles[y] += 1
                continue
            st.phase = 0
            st.index = i + 1
            if st.index % tm.STRIP_WIDTH == 0:
                st.row_start[y + 1] = t + 1
                switch_times[s].append(t + 1)
                if st.index == total:
                    finished += 1
        t += 1

    return BandResult(
        cycles=t,
        row_start=[st.row_start for st in slices],
        conflict=[st.conflict_cycles for st in slices],
        fill_stall=[st.fill_stalls for st in slices],
        row_wait=[st.row_waits for st in slices],
        last_beat=r_free + FILL_DELAY,
        beats=beats,
    )


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

@dataclass
class Case:
    scale:     float
    disparity: int
    offset:    float
    roll:      float


def case_frame(case, out_rows=SWEEP_ROWS, num_slices=6):
    config = tm.FrameConfig(
        layer_base=0, layer_pitch=4096 * 4, width=4096, height=4096,
        mesh_base=0, num_strips=num_slices, out_rows=out_rows, num_slices=num_slices,
    )
    mesh = tm.affine_mesh(config, case.scale, case.scale, case.roll, case.disparity,
                          256 + HORIZONTAL_PHASE, 64 + case.offset)
    return config, mesh


def row_span(band_model):
    return max(record.rmax - record.rlo + 1 for record in band_model.rows)


def inside_envelope(band_model, span_limit=tm.ROW_SLOTS):
    if row_span(band_model) > span_limit:
        return False
    return not any(columns.overflow for record in band_model.rows for columns in record.columns)


def largest_roll(scale, disparity, offset, out_rows, span_limit=tm.ROW_SLOTS):
    low, high = 0.0, 8.0
    for _ in range(14):
        middle = (low + high) / 2
        config, mesh = case_frame(Case(scale, disparity, offset, middle), out_rows)
        if inside_envelope(tm.BandModel(config, mesh, 0), span_limit):
            low = middle
        else:
            high = middle
    return low


def measure(case, out_rows=SWEEP_ROWS, measure_from=MEASURE_FROM):
    config, mesh = case_frame(case, out_rows)
    band_model = tm.BandModel(config, mesh, 0)
    inside = inside_envelope(band_model)
    span = row_span(band_model)
    result = simulate_band(band_model)

    # steady rows end where the last fill beat has been taken
    last_row = out_rows
    while last_row > measure_from + 8 and any(
            start[last_row] > result.last_beat for start in result.row_start):
        last_row -= 1
    rates = [result.slice_rate(s, measure_from, last_row) for s in range(band_model.active)]
    slowest = int(np.argmin(rates))
    stalls = result.slice_stalls(slowest, measure_from, last_row)
    whole = [out_rows * tm.STRIP_WIDTH / start[out_rows] for start in result.row_start]
    return {
        "inside": inside,
        "span": span,
        "rates": rates,
        "slowest": slowest,
        "rate": rates[slowest],
        "stalls": stalls,
        "rows": (measure_from, last_row),
        "whole_band": min(whole),
        "beats": result.beats,
        "cycles": result.cycles,
    }


# -----------------------------------------------------------------------------
# Sweep
# -----------------------------------------------------------------------------

SCALES  = (0.8, 0.9, 1.0, 1.1, 1.2, 1.22, 1.25)
OFFSETS = (0.0, 0.5)


def largest_disparity(scale):
    disparity = int(tm.WINDOW_WIDTH - tm.STRIP_WIDTH * scale)
    while disparity >= 0:
        config, mesh = case_frame(Case(scale, disparity, 0.0, 0.0), out_rows=16)
        if inside_envelope(tm.BandModel(config, mesh, 0)):
            return disparity
        disparity -= 1
    return -1


def sweep_cases():
    for scale in SCALES:
        top = largest_disparity(scale)
        disparities = sorted(set(range(0, min(top, 7) + 1))
                             | set(range(max(0, top - 7), top + 1))
                             | set(range(0, top + 1, 8)))
        for disparity in disparities:
            for offset in OFFSETS:
                rolls = {0.0}
                for spare_slots in (0, 1, 2):
                    limit = tm.ROW_SLOTS - spare_slots
                    rolls.add(round(largest_roll(scale, disparity, offset, SWEEP_ROWS, limit), 3))
                for roll in sorted(rolls):
                    yield Case(scale, disparity, offset, roll)


CSV_HEADER = ["rank", "scale", "disparity", "disparity_mod8", "vertical_offset", "roll_deg",
              "row_span", "slowest_slice", "pairs_per_cycle", "conflict_cycles_per_pair",
              "fill_stalls_per_pair", "row_waits_per_pair"]


def run_sweep(csv_path, worst_count=10):
    started = time.process_time()
    results = []
    outside = 0
    for case in sweep_cases():
        figures = measure(case)
        if not figures["inside"]:
            outside += 1
            continue
        results.append((case, figures))
        print(f"scale {case.scale:5.2f}  d {case.disparity:3d}  offset {case.offset:4.2f}  "
              f"roll {case.roll:6.3f}  span {figures['span']:2d}  "
              f"slowest {figures['rate']:.3f} (slice {figures['slowest']})", flush=True)
    elapsed = time.process_time() - started

    results.sort(key=lambda item: item[1]["rate"])
    mean = sum(figures["rate"] for _, figures in results) / len(results)
    mean_stalls = [sum(figures["stalls"][k] for _, figures in results) / len(results) for k in range(3)]
    rows = [(str(rank), case, figures) for rank, (case, figures) in enumerate(results[:worst_count], 1)]
    for span_limit in (tm.ROW_SLOTS - 1, tm.ROW_SLOTS - 2):
        case, figures = next(item for item in results if item[1]["span"] <= span_limit)
        rows.append((f"worst with row span <= {span_limit}", case, figures))

    with open(csv_path, "w", newline="") as handle:
        handle.write("# generated by model/twc_throughput.py, rerun with: "
                     "python3 model/twc_throughput.py --sweep model/throughput_worst.csv\n")
        writer = csv.writer(handle)
        writer.writerow(CSV_HEADER)
        for label, case, figures in rows:
            writer.writerow([label, case.scale, case.disparity, case.disparity % 8, case.offset,
                             case.roll, figures["span"], figures["slowest"], f"{figures['rate']:.4f}",
                             *(f"{value:.4f}" for value in figures["stalls"])])
        writer.writerow([f"mean of {len(results)}", "", "", "", "", "", "", "", f"{mean:.4f}",
                         *(f"{value:.4f}" for value in mean_stalls)])

    print(f"{len(results)} cases inside the envelope ({outside} outside skipped), "
          f"worst {results[0][1]['rate']:.4f}, mean {mean:.4f}, {elapsed:.0f} s CPU")
    for label, case, figures in rows[worst_count:]:
        print(f"{label}: {figures['rate']:.4f} at scale {case.scale}, disparity {case.disparity}, "
              f"roll {case.roll}")
    return results


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def report(case, figures):
    first, last = figures["rows"]
    print(f"scale {case.scale}  disparity {case.disparity}  offset {case.offset}  roll {case.roll}"
          f"  row span {figures['span']}  {'inside' if figures['inside'] else 'OUTSIDE'} the envelope")
    print(f"rows {first} to {last}, pairs per cycle per slice: "
          + " ".join(f"{rate:.3f}" for rate in figures["rates"]))
    conflict, fill, wait = figures["stalls"]
    print(f"slowest slice {figures['slowest']} at {figures['rate']:.4f}, per pair: "
          f"{conflict:.3f} conflict cycles, {fill:.3f} fill stalls, {wait:.3f} row waits")
    print(f"whole band including start: {figures['whole_band']:.4f}, "
          f"{figures['beats']} fill beats in {figures['cycles']} cycles")


def main():
    parser = argparse.ArgumentParser(description="Ohrid-TWC band throughput model")
    parser.add_argument("--sweep", metavar="CSV", help="run the envelope sweep and write the worst cases")
    parser.add_argument("--scale", type=float, default=1.22)
    parser.add_argument("--disparity", type=int, default=8)
    parser.add_argument("--offset", type=float, default=0.0)
    parser.add_argument("--roll", type=float, default=0.0)
    parser.add_argument("--rows", type=int, default=SWEEP_ROWS)
    arguments = parser.parse_args()

    if arguments.sweep:
        run_sweep(arguments.sweep)
        return
    case = Case(arguments.scale, arguments.disparity, arguments.offset, arguments.roll)
    started = time.process_time()
    report(case, measure(case, arguments.rows))
    print(f"{time.process_time() - started:.1f} s CPU")


if __name__ == "__main__":
    main()
