# -----------------------------------------------------------------------------
# test_model.py: checks of the functional and throughput models
# -----------------------------------------------------------------------------

import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import twc_model as tm
import twc_throughput as tt


def single_frame(width, height, num_strips, out_rows):
    return tm.FrameConfig(
        layer_base=0x0010_0000, layer_pitch=64 * -(-width // 16), width=width, height=height,
        mesh_base=0x0008_0000, num_strips=num_strips, out_rows=out_rows, num_slices=6,
    )


def fixed_14_8(value):
    return np.array([int(round(value * 256))], dtype=np.int64)


# -----------------------------------------------------------------------------
# Bilinear filter
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("taps, fx, fy, expected", [
    ((0x80402010,) * 4,                                   77, 201, 0x80402010),
    ((0x00000000, 0x000000FF, 0x00000000, 0x000000FF),   128,   0, 0x00000080),
    ((0x00000000, 0x00000001, 0x00000000, 0x00000001),   128,   0, 0x00000001),
    ((0x00000000, 0x00000000, 0x000000C8, 0x000000C8),     0,  64, 0x00000032),
    ((0x10203040, 0x50607080, 0x90A0B0C0, 0xD0E0F0FF),    64, 192, 0x8090A0B0),
])
def test_filter_hand_cases(taps, fx, fy, expected):
    assert int(tm.bilinear(*taps, fx, fy)) == expected


def test_texture_hash():
    # 0x40 * 0x9E3779B1 = 0x27_8DDE6C40, then 0x8DDF77FC, 0x57E19E24, 0x57E32128
    assert tm.texture_word(0x40) == 0x57E32128
    assert int(tm.texture_words([0x40])[0]) == 0x57E32128


# -----------------------------------------------------------------------------
# Mesh fields and stepping
# -----------------------------------------------------------------------------

def test_record_fields_are_signed():
    record = tm.MeshRecord(u0=-5 << 16, v0=(8191 << 16) | 0xFFFF, du_dx=-(1 << 16) // 2,
                           dv_dx=7 << 16, du_dy=-1, dv_dy=1)
    value = tm.encode_record(record)
    assert value & 0x3FFFFFFF == (-5 << 16) & 0x3FFFFFFF
    assert tm.decode_record(value) == record
    ignored = (0x3 << 30) | (0x3 << 62) | (0xFFF << 84) | (0xFFFFFFFF << 192)
    assert tm.decode_record(value | ignored) == record


def test_stepping_wraps_in_30_bits():
    record = tm.MeshRecord(u0=(1 << 29) - 1, v0=0, du_dx=1, dv_dx=0, du_dy=0, dv_dy=0)
    row = tm.step_strip_row(record, 0)
    u, _ = tm.sample_coordinates(row)
    assert row.end_u == -(1 << 29) + 94
    assert u[1] == -(1 << 21)


# -----------------------------------------------------------------------------
# Window mapping clamps
# -----------------------------------------------------------------------------

def test_edge_clamps_keep_weights():
    bases = np.zeros(64, dtype=np.int64)
    quad = tm.map_quad(fixed_14_8(-5.0), fixed_14_8(63.5), 0, 63, bases, 700, 64)
    assert (quad.x00[0], quad.x01[0], quad.y0[0], quad.y1[0]) == (0, 0, 63, 63)
    assert (quad.fx[0], quad.fy[0]) == (0, 128)

    bases[:] = 600
    quad = tm.map_quad(fixed_14_8(699.75), fixed_14_8(-0.25), 0, 63, bases, 700, 64)
    assert (quad.x00[0], quad.x01[0], quad.y0[0], quad.y1[0]) == (699, 699, 0, 0)
    assert (quad.fx[0], quad.fy[0]) == (192, 192)


def test_row_and_column_clamps():
    bases = np.full(64, -1, dtype=np.int64)
    bases[12:21] = 100
    bases[20] = 120
    above = tm.map_quad(fixed_14_8(90.5), fixed_14_8(10.5), 12, 20, bases, 700, 64)
    assert (above.y0[0], above.y1[0]) == (12, 12)
    assert (above.x00[0], above.x01[0], above.fy[0]) == (100, 100, 128)

    below = tm.map_quad(fixed_14_8(240.25), fixed_14_8(19.75), 12, 20, bases, 700, 64)
    assert (below.y0[0], below.y1[0]) == (19, 20)
    assert (below.x00[0], below.x01[0]) == (227, 227)
    assert (below.x10[0], below.x11[0]) == (240, 241)
    assert (below.fx[0], below.fy[0]) == (64, 192)


# -----------------------------------------------------------------------------
# Tilted layer
# -----------------------------------------------------------------------------

def test_tilted_20_degrees_completes_and_clamps():
    config = single_frame(512, 256, num_strips=1, out_rows=24)
    mesh = tm.affine_mesh(config, 1.0, 1.0, 20.0, 0.0, 100.25, 20.5)
    band = tm.BandModel(config, mesh, 0)

    clamped = [record for record in band.rows if record.rmax - record.rlo > tm.ROW_SLOTS - 1]
    assert clamped
    assert all(record.rhi - record.rlo == tm.ROW_SLOTS - 1 for record in clamped)

    fetched = [row for _, row in band.fetch_order]
    assert fetched == sorted(set(fetched))

    # a slot keeps the base of the row record that fetched it
    first_rows = [row for y, row in band.fetch_order if y == 0]
    assert len(first_rows) == tm.ROW_SLOTS
    assert band.rows[-1].columns[0].base != band.rows[0].columns[0].base
    assert all(band.row_base[0][row] == band.rows[0].columns[0].base for row in first_rows)

    record = clamped[0]
    quad = band.quad(record.y, 0, 0)
    assert quad.y1[-1] == record.rhi
    assert (quad.y1 <= record.rhi).all() and (quad.y0 >= record.rlo).all()

    pairs = [band.pairs(y, 0) for y in range(config.out_rows)]
    assert sum(len(p) for p in pairs) == config.out_rows * tm.STRIP_WIDTH

    result = tt.simulate_band(band, max_cycles=200_000)
    assert result.row_start[0][config.out_rows] is not None


# -----------------------------------------------------------------------------
# Unaligned window base
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("c0, c1, base, overflow", [
    (5, 132, 4, True),
    (5, 131, 4, False),
    (4, 131, 4, False),
    (7, 100, 0, False),
    (301, 340, 258, False),
])
def test_window_base(c0, c1, base, overflow):
    assert tm.window_base(c0, c1) == (base, overflow)


def test_unaligned_union_fits():
    config = single_frame(512, 64, num_strips=1, out_rows=1)
    mesh = tm.affine_mesh(config, 1.0, 1.0, 0.0, 30.0, 5.0, 8.0)
    band = tm.BandModel(config, mesh, 0)
    columns = band.rows[0].columns[0]
    assert (columns.c0, columns.c1, columns.base, columns.overflow) == (5, 131, 4, False)
    right = band.quad(0, 0, 1)
    assert right.x01[-1] == 131


def test_unaligned_union_overflows():
    config = single_frame(512, 64, num_strips=1, out_rows=1)
    mesh = tm.affine_mesh(config, 1.0, 1.0, 0.0, 31.0, 5.5, 8.0)
    band = tm.BandModel(config, mesh, 0)
    columns = band.rows[0].columns[0]
    assert (columns.c0, columns.c1, columns.base, columns.overflow) == (5, 132, 4, True)
    right = band.quad(0, 0, 1)
    assert (right.x00[-1], right.x01[-1]) == (131, 131)
    left = band.quad(0, 0, 0)
    assert left.x00[0] == 5


# -----------------------------------------------------------------------------
# Scalar cross-check and committed case
# -----------------------------------------------------------------------------

def scalar_pixel(config, band, y, s, eye, x):
    record = band.rows[y]
    strip = record.strips[s][eye]
    u = tm.wrap(strip.start_u + x * strip.du_dx, 30) >> 8
    v = tm.wrap(strip.start_v + x * strip.dv_dx, 30) >> 8
    xi, fx, yi, fy = u >> 8, u & 255, v >> 8, v & 255

    def limit(value, low, high):
        return min(max(value, low), high)

    x0, x1 = limit(xi, 0, config.width - 1), limit(xi + 1, 0, config.width - 1)
    y0 = limit(limit(yi, 0, config.height - 1), record.rlo, record.rhi)
    y1 = limit(limit(yi + 1, 0, config.height - 1), record.rlo, record.rhi)
    b0, b1 = int(band.row_base[s][y0]), int(band.row_base[s][y1])
    texel = lambda row, column: tm.texture_word(config.texel_address(row, column))
    t00 = texel(y0, limit(x0, b0, b0 + 127))
    t01 = texel(y0, limit(x1, b0, b0 + 127))
    t10 = texel(y1, limit(x0, b1, b1 + 127))
    t11 = texel(y1, limit(x1, b1, b1 + 127))
    pixel = 0
    for shift in (0, 8, 16, 24):
        c00, c01, c10, c11 = ((t >> shift) & 255 for t in (t00, t01, t10, t11))
        h0 = c00 * (256 - fx) + c01 * fx
        h1 = c10 * (256 - fx) + c11 * fx
        pixel |= ((h0 * (256 - fy) + h1 * fy + 32768) >> 16) << shift
    return pixel


def test_basic_case_file_matches_model():
    import write_cases
    case = write_cases.CASES["basic"]
    config = case["config"]
    mesh = tm.affine_mesh(config, case["scale"], case["scale"], case["roll"],
                          case["disparity"], case["u_origin"], case["v_origin"])
    band = tm.BandModel(config, mesh, 0)

    path = Path(__file__).resolve().parent.parent / "tests" / "cases" / "basic_pairs.memh"
    lines = [line for line in path.read_text().splitlines() if not line.startswith("//")]
    assert len(lines) == config.out_rows * config.num_slices * tm.STRIP_WIDTH

    for y in (0, 7, config.out_rows - 1):
        for s in range(config.num_slices):
            row = band.pairs(y, s)
            for x in (0, 1, 50, 95):
                index = (y * config.num_slices + s) * tm.STRIP_WIDTH + x
                expected = (scalar_pixel(config, band, y, s, 1, x) << 32) | scalar_pixel(config, band, y, s, 0, x)
                assert int(row[x]) == expected
                assert int(lines[index], 16) == expected
