# -----------------------------------------------------------------------------
# twc_model.py: bit-exact functional model of one frame
# -----------------------------------------------------------------------------

from dataclasses import dataclass
from typing import NamedTuple

import numpy as np

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

STRIP_WIDTH   = 96
WINDOW_WIDTH  = 128
ROW_SLOTS     = 32
MESH_ROW_STEP = 16
RECORD_BYTES  = 32
PIECE_TEXELS  = 16
BEAT_TEXELS   = 8
WORD_MASK     = 0xFFFFFFFF


# -----------------------------------------------------------------------------
# Fixed point
# -----------------------------------------------------------------------------

def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def integer_part(value):
    return value >> 16


def clamp(value, low, high):
    return np.minimum(np.maximum(value, low), high)


# -----------------------------------------------------------------------------
# Texture
# -----------------------------------------------------------------------------

def texture_word(address):
    h = (address * 0x9E3779B1) & WORD_MASK
    h ^= h >> 15
    h = (h * 0x85EBCA77) & WORD_MASK
    h ^= h >> 13
    return h


def texture_words(addresses):
    h = (np.asarray(addresses, dtype=np.uint64) * np.uint64(0x9E3779B1)) & np.uint64(WORD_MASK)
    h ^= h >> np.uint64(15)
    h = (h * np.uint64(0x85EBCA77)) & np.uint64(WORD_MASK)
    h ^= h >> np.uint64(13)
    return h


# -----------------------------------------------------------------------------
# Frame configuration
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class FrameConfig:
    layer_base:  int
    layer_pitch: int
    width:       int
    height:      int
    mesh_base:   int
    num_strips:  int
    out_rows:    int
    num_slices:  int = 6

    def __post_init__(self):
        if self.layer_base % 64 or self.layer_pitch % 64:
            raise ValueError("layer base and pitch must be multiples of 64 bytes")
        if not (1 <= self.width <= 4096 and 1 <= self.height <= 4096):
            raise ValueError("layer size out of range")
        if self.layer_pitch < 64 * -(-self.width // 16):
            raise ValueError("layer pitch shorter than a row of 64-byte pieces")
        if not (1 <= self.num_strips <= 127 and 1 <= self.out_rows <= 4095):
            raise ValueError("output size out of range")
        if not 1 <= self.num_slices <= 8:
            raise ValueError("slice count out of range")

    @property
    def num_bands(self):
        return -(-self.num_strips // self.num_slices)

    @property
    def mesh_rows(self):
        return -(-self.out_rows // MESH_ROW_STEP)

    @property
    def layer_size(self):
        return (self.height << 16) | self.width

    @property
    def output_size(self):
        return (self.out_rows << 16) | self.num_strips

    def active_slices(self, band):
        return min(self.num_slices, self.num_strips - band * self.num_slices)

    def texel_address(self, row, column):
        return (self.layer_base + row * self.layer_pitch + 4 * column) & WORD_MASK


# -----------------------------------------------------------------------------
# Mesh records
# -----------------------------------------------------------------------------

class MeshRecord(NamedTuple):
    u0:    int
    v0:    int
    du_dx: int
    dv_dx: int
    du_dy: int
    dv_dy: int


def record_index(mesh_row, strip, eye, num_strips):
    return (mesh_row * num_strips + strip) * 2 + eye


def decode_record(value):
    words = [(value >> (32 * k)) & WORD_MASK for k in range(8)]
    return MeshRecord(
        u0=wrap(words[0], 30),
        v0=wrap(words[1], 30),
        du_dx=wrap(words[2], 20),
        dv_dx=wrap(words[3], 20),
        du_dy=wrap(words[4], 20),
        dv_dy=wrap(words[5], 20),
    )


def encode_record(record):
    fields = [
        (record.u0, 30), (record.v0, 30),
        (record.du_dx, 20), (record.dv_dx, 20),
        (record.du_dy, 20), (record.dv_dy, 20),
    ]
    value = 0
    for k, (field, bits) in enumerate(fields):
        if wrap(field, bits) != field:
            raise ValueError(f"mesh field {k} does not fit {bits} bits")
        value |= (field & ((1 << bits) - 1)) << (32 * k)
    return value


# -----------------------------------------------------------------------------
# Strip-row stepping
# -----------------------------------------------------------------------------

class StripRow(NamedTuple):
    start_u: int
    start_v: int
    end_u:   int
    end_v:   int
    du_dx:   int
    dv_dx:   int


def step_strip_row(record, y):
    j = y & (MESH_ROW_STEP - 1)
    start_u = wrap(record.u0 + j * record.du_dy, 30)
    start_v = wrap(record.v0 + j * record.dv_dy, 30)
    end_u = wrap(start_u + (STRIP_WIDTH - 1) * record.du_dx, 30)
    end_v = wrap(start_v + (STRIP_WIDTH - 1) * record.dv_dx, 30)
    return StripRow(start_u, start_v, end_u, end_v, record.du_dx, record.dv_dx)


def sample_coordinates(strip_row):
    x = np.arange(STRIP_WIDTH, dtype=np.int64)
    acc_u = wrap(strip_row.start_u + x * strip_row.du_dx, 30)
    acc_v = wrap(strip_row.start_v + x * strip_row.dv_dx, 30)
    return acc_u >> 8, acc_v >> 8


# -----------------------------------------------------------------------------
# Row records
# -----------------------------------------------------------------------------

@dataclass
class SliceColumns:
    c0:       int
    c1:       int
    base:     int
    overflow: bool


@dataclass
class RowRecord:
    y:        int
    rmin:     int
    rmax:     int
    rlo:      int
    rhi:      int
    strips:   list
    columns:  list
    epoch:    int
    first:    bool
    last:     bool


def window_base(c0, c1):
    left = c0 & ~1
    span = c1 - left + 1
    overflow = span > WINDOW_WIDTH
    if overflow:
        return left, True
    return max(0, left - (((WINDOW_WIDTH - span) >> 1) & ~1)), False


def band_row_records(config, mesh, band, epoch=1):
    active = config.active_slices(band)
    width, height = config.width, config.height
    records = []
    rlo = None
    for y in range(config.out_rows):
        mesh_row = y >> 4
        strips = []
        columns = []
        rmin, rmax = None, None
        for s in range(active):
            strip = band * config.num_slices + s
            eyes = []
            c0, c1 = None, None
            for eye in (0, 1):
                record = decode_record(mesh[record_index(mesh_row, strip, eye, config.num_strips)])
                row = step_strip_row(record, y)
                eyes.append(row)
                lo_u, hi_u = min(row.start_u, row.end_u), max(row.start_u, row.end_u)
                lo_v, hi_v = min(row.start_v, row.end_v), max(row.start_v, row.end_v)
                left = min(max(integer_part(lo_u), 0), width - 1)
                right = min(max(integer_part(hi_u) + 1, 0), width - 1)
                top = min(max(integer_part(lo_v), 0), height - 1)
                bottom = min(max(integer_part(hi_v) + 1, 0), height - 1)
                c0 = left if c0 is None else min(c0, left)
                c1 = right if c1 is None else max(c1, right)
                rmin = top if rmin is None else min(rmin, top)
                rmax = bottom if rmax is None else max(rmax, bottom)
            base, overflow = window_base(c0, c1)
            strips.append(eyes)
            columns.append(SliceColumns(c0, c1, base, overflow))
        rlo = rmin if y == 0 else max(rlo, rmin)
        rhi = max(rlo, min(rlo + ROW_SLOTS - 1, rmax))
        records.append(RowRecord(
            y=y, rmin=rmin, rmax=rmax, rlo=rlo, rhi=rhi,
            strips=strips, columns=columns, epoch=epoch,
            first=(y == 0), last=(y == config.out_rows - 1),
        ))
    return records


# -----------------------------------------------------------------------------
# Fetch order
# -----------------------------------------------------------------------------

def fetched_rows(row_records):
    order = []
    next_row = row_records[0].rlo
    for record in row_records:
        next_row = max(next_row, record.rlo)
        while next_row <= record.rhi:
            order.append((record.y, next_row))
            next_row += 1
    return order


def slice_pieces(config, base):
    last = min(base + WINDOW_WIDTH - 1, config.width - 1)
    start = base & ~(PIECE_TEXELS - 1)
    return list(range(start, last + 1, PIECE_TEXELS))


def row_pieces(config, record):
    per_slice = [slice_pieces(config, columns.base) for columns in record.columns]
    order = []
    for p in range(max(len(pieces) for pieces in per_slice)):
        for s, pieces in enumerate(per_slice):
            if p < len(pieces):
                order.append((s, pieces[p]))
    return order


# -----------------------------------------------------------------------------
# Window mapping
# -----------------------------------------------------------------------------

class Quad(NamedTuple):
    y0:  np.ndarray
    y1:  np.ndarray
    x00: np.ndarray
    x01: np.ndarray
    x10: np.ndarray
    x11: np.ndarray
    fx:  np.ndarray
    fy:  np.ndarray


def map_quad(u, v, rlo, rhi, row_base, width, height):
    xi, fx = u >> 8, u & 0xFF
    yi, fy = v >> 8, v & 0xFF

    x0 = clamp(xi, 0, width - 1)
    x1 = clamp(xi + 1, 0, width - 1)
    y0 = clamp(clamp(yi, 0, height - 1), rlo, rhi)
    y1 = clamp(clamp(yi + 1, 0, height - 1), rlo, rhi)

    b0 = row_base[y0]
    b1 = row_base[y1]
    if (b0 < 0).any() or (b1 < 0).any():
        raise RuntimeError("sample reads a row that was never fetched")

    return Quad(
        y0=y0, y1=y1,
        x00=clamp(x0, b0, b0 + WINDOW_WIDTH - 1),
        x01=clamp(x1, b0, b0 + WINDOW_WIDTH - 1),
        x10=clamp(x0, b1, b1 + WINDOW_WIDTH - 1),
        x11=clamp(x1, b1, b1 + WINDOW_WIDTH - 1),
        fx=fx, fy=fy,
    )


# -----------------------------------------------------------------------------
# Bilinear filter
# -----------------------------------------------------------------------------

def bilinear(t00, t01, t10, t11, fx, fy):
    t00, t01, t10, t11 = (np.asarray(t, dtype=np.int64) for t in (t00, t01, t10, t11))
    fx = np.asarray(fx, dtype=np.int64)
    fy = np.asarray(fy, dtype=np.int64)
    pixel = np.zeros(np.broadcast(t00, fx, fy).shape, dtype=np.int64)
    for shift in (0, 8, 16, 24):
        h0 = ((t00 >> shift) & 0xFF) * (256 - fx) + ((t01 >> shift) & 0xFF) * fx
        h1 = ((t10 >> shift) & 0xFF) * (256 - fx) + ((t11 >> shift) & 0xFF) * fx
        channel = (h0 * (256 - fy) + h1 * fy + 32768) >> 16
        pixel |= channel << shift
    return pixel


# -----------------------------------------------------------------------------
# Band and frame
# -----------------------------------------------------------------------------

class BandModel:
    def __init__(self, config, mesh, band, epoch=1):
        self.config = config
        self.band = band
        self.active = config.active_slices(band)
        self.rows = band_row_records(config, mesh, band, epoch)
        self.fetch_order = fetched_rows(self.rows)
        self.row_base = []
        for s in range(self.active):
            bases = np.full(config.height, -1, dtype=np.int64)
            for y, r in self.fetch_order:
                bases[r] = self.rows[y].columns[s].base
            self.row_base.append(bases)

    def quad(self, y, s, eye):
        record = self.rows[y]
        u, v = sample_coordinates(record.strips[s][eye])
        return map_quad(u, v, record.rlo, record.rhi, self.row_base[s],
                        self.config.width, self.config.height)

    def slice_quad(self, s, eye):
        u = np.concatenate([sample_coordinates(r.strips[s][eye])[0] for r in self.rows])
        v = np.concatenate([sample_coordinates(r.strips[s][eye])[1] for r in self.rows])
        rlo = np.repeat([r.rlo for r in self.rows], STRIP_WIDTH)
        rhi = np.repeat([r.rhi for r in self.rows], STRIP_WIDTH)
        return map_quad(u, v, rlo, rhi, self.row_base[s], self.config.width, self.config.height)

    def texel(self, rows, columns):
        return texture_words(self.config.texel_address(rows, columns)).astype(np.int64)

    def pixels(self, y, s, eye):
        q = self.quad(y, s, eye)
        return bilinear(
            self.texel(q.y0, q.x00), self.texel(q.y0, q.x01),
            self.texel(q.y1, q.x10), self.texel(q.y1, q.x11),
            q.fx, q.fy,
        )

    def pairs(self, y, s):
        left = self.pixels(y, s, 0).astype(np.uint64)
        right = self.pixels(y, s, 1).astype(np.uint64)
        return (right << np.uint64(32)) | left


def render_frame(config, mesh):
    for band in range(config.num_bands):
        model = BandModel(config, mesh, band, epoch=1 - (band & 1))
        for y in range(config.out_rows):
            for s in range(model.active):
                yield band, y, s, model.pairs(y, s)


# -----------------------------------------------------------------------------
# Affine test meshes
# -----------------------------------------------------------------------------

def to_fixed(value):
    return int(round(value * 65536))


def affine_mesh(config, scale_x, scale_y, roll_degrees, disparity, u_origin, v_origin):
    angle = np.radians(roll_degrees)
    cos_a, sin_a = float(np.cos(angle)), float(np.sin(angle))
    du_dx, du_dy = scale_x * cos_a, -scale_x * sin_a
    dv_dx, dv_dy = scale_y * sin_a, scale_y * cos_a
    mesh = [0] * (config.mesh_rows * config.num_strips * 2)
    for m in range(config.mesh_rows):
        for strip in range(config.num_strips):
            x, y = STRIP_WIDTH * strip, MESH_ROW_STEP * m
            for eye in (0, 1):
                u = u_origin + du_dx * x + du_dy * y + eye * disparity
                v = v_origin + dv_dx * x + dv_dy * y
                record = MeshRecord(
                    u0=to_fixed(u), v0=to_fixed(v),
                    du_dx=to_fixed(du_dx), dv_dx=to_fixed(dv_dx),
                    du_dy=to_fixed(du_dy), dv_dy=to_fixed(dv_dy),
                )
                mesh[record_index(m, strip, eye, config.num_strips)] = encode_record(record)
    return mesh
