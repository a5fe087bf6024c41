#!/usr/bin/env python3
import argparse
import os
import sys
from collections import Counter
from dataclasses import dataclass

# Keep numpy's math library to one thread so that runs repeat exactly.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

WIDTH = 640
HEIGHT = 480
WORDS = WIDTH // 2

# REGISTER MAP
ADDRESS = {
    "ID": 0x000,
    "CTRL": 0x004,
    "COMMIT": 0x008,
    "STATUS": 0x00C,
    "RAY0_X": 0x010,
    "RAY0_Y": 0x014,
    "RAY0_Z": 0x018,
    "DCOL_X": 0x01C,
    "DCOL_Y": 0x020,
    "DCOL_Z": 0x024,
    "DROW_X": 0x028,
    "DROW_Y": 0x02C,
    "DROW_Z": 0x030,
    "BASE_X": 0x034,
    "BASE_Y": 0x038,
    "BASE_Z": 0x03C,
    "CENTER_X": 0x040,
    "CENTER_Y": 0x044,
    "K1": 0x048,
    "K2": 0x04C,
    "K3": 0x050,
    "OCCLUSION": 0x054,
    "PAIRING": 0x058,
}

# Configuration registers in the order they are written. CTRL goes last so
# that ENABLE is set only once the rest of the set is in place.
CONFIG_ORDER = [
    "RAY0_X", "RAY0_Y", "RAY0_Z",
    "DCOL_X", "DCOL_Y", "DCOL_Z",
    "DROW_X", "DROW_Y", "DROW_Z",
    "BASE_X", "BASE_Y", "BASE_Z",
    "CENTER_X", "CENTER_Y",
    "K1", "K2", "K3",
    "OCCLUSION", "PAIRING",
    "CTRL",
]


# FIXED-POINT HELPERS

def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def clip(x, low, high, hits=None, name=None):
    x = np.asarray(x, dtype=np.int64)
    if hits is not None:
        hits[name + " low"] += int(np.count_nonzero(x < low))
        hits[name + " high"] += int(np.count_nonzero(x > high))
    return np.clip(x, low, high)


def sat(x, width, hits=None, name=None):
    return clip(x, -(1 << (width - 1)), (1 << (width - 1)) - 1, hits, name)


def usat(x, width, hits=None, name=None):
    return clip(x, 0, (1 << width) - 1, hits, name)


def clipped_by(x, width):
    x = np.asarray(x, dtype=np.int64)
    return (x < -(1 << (width - 1))) | (x > (1 << (width - 1)) - 1)


def sat_int(x, width, hits=None, name=None):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if hits is not None and (x < low or x > high):
        hits[name + (" low" if x < low else " high")] += 1
    return min(max(x, low), high)


# CONFIGURATION

@dataclass
class Config:
    enable: int = 0
    ray0: tuple = (0, 0, 0)          # Q11.20
    dcol: tuple = (0, 0, 0)          # Q11.20
    drow: tuple = (0, 0, 0)          # Q11.20
    base: tuple = (0, 0, 0)          # Q19.12
    center_x: int = 0                # unsigned Q12.8
    center_y: int = 0                # unsigned Q12.8
    k: tuple = (0, 0, 0)             # Q1.16
    disp_shift: int = 0
    margin: int = 0
    pair_rows: int = 0
    radial_terms: int = 2

    def register_values(self):
        values = {"CTRL": self.enable & 1}
        for prefix, triple in (("RAY0", self.ray0), ("DCOL", self.dcol),
                               ("DROW", self.drow), ("BASE", self.base)):
            for axis, value in zip("XYZ", triple):
                values[prefix + "_" + axis] = value & 0xFFFFFFFF
        values["CENTER_X"] = self.center_x & 0xFFFFF
        values["CENTER_Y"] = self.center_y & 0xFFFFF
        for index, value in enumerate(self.k):
            values["K%d" % (index + 1)] = signed(value, 18) & 0xFFFFFFFF
        values["OCCLUSION"] = (self.disp_shift & 31) | ((self.margin & 255) << 8)
        values["PAIRING"] = self.pair_rows & 511
        return values

    def register_writes(self):
        values = self.register_values()
        return [(ADDRESS[name], values[name]) for name in CONFIG_ORDER]

    @classmethod
    def from_registers(cls, values, radial_terms=2):
        def triple(prefix):
            return tuple(signed(values[prefix + "_" + axis], 32) for axis in "XYZ")

        return cls(
            enable=values["CTRL"] & 1,
            ray0=triple("RAY0"),
            dcol=triple("DCOL"),
            drow=triple("DROW"),
            base=triple("BASE"),
            center_x=values["CENTER_X"] & 0xFFFFF,
            center_y=values["CENTER_Y"] & 0xFFFFF,
            k=tuple(signed(values["K%d" % t], 18) for t in (1, 2, 3)),
            disp_shift=values["OCCLUSION"] & 31,
            margin=(values["OCCLUSION"] >> 8) & 255,
            pair_rows=values["PAIRING"] & 511,
            radial_terms=radial_terms,
        )


# RAY GENERATION

def generate_rays(cfg, rows, hits=None):
    rays = np.zeros((rows, WIDTH, 3), dtype=np.int64)
    row_start = list(cfg.ray0)
    for j in range(rows):
        if j > 0:
            row_start = [sat_int(r + d, 32, hits, "ray")
                         for r, d in zip(row_start, cfg.drow)]
        ray = row_start
        for i in range(WIDTH):
            if i > 0:
                ray = [sat_int(r + d, 32, hits, "ray")
                       for r, d in zip(ray, cfg.dcol)]
            rays[j, i] = ray
    return rays


# PROJECTION

def project(depth, rays, base):
    d = np.asarray(depth, dtype=np.int64)
    return tuple(d * (rays[..., axis] >> 8) + base[axis] for axis in range(3))


# RECIPROCAL

SEED = np.array([((1 << 24) // (129 + 2 * k) + 1) >> 1 for k in range(64)],
                dtype=np.int64)


def leading_one(z):
    z = np.asarray(z, dtype=np.int64)
    n = np.zeros_like(z)
    for bit in range(1, 63):
        n += z >= (1 << bit)
    return n


def reciprocal(z):
    z = np.asarray(z, dtype=np.int64)
    n = leading_one(z)
    m = np.where(n >= 15,
                 z >> np.maximum(n - 15, 0),
                 z << np.maximum(15 - n, 0))
    y0 = SEED[(m >> 9) & 63]
    e = (m * y0) >> 15
    y1 = (y0 * (131072 - e)) >> 16
    return n, y1


# PERSPECTIVE DIVISION

def perspective(x, y, n, y1, hits=None):
    s = n - 11
    xs = sat(x >> s, 24, hits, "Xs")
    ys = sat(y >> s, 24, hits, "Ys")
    du = sat((xs * y1) >> 19, 20, hits, "du")
    dv = sat((ys * y1) >> 19, 20, hits, "dv")
    clipped = (clipped_by(x >> s, 24) | clipped_by(y >> s, 24)
               | clipped_by((xs * y1) >> 19, 20) | clipped_by((ys * y1) >> 19, 20))
    return du, dv, clipped


# LENS DISTORTION

def distort(du, dv, cfg, hits=None):
    sum_of_squares = (du * du + dv * dv) >> 20
    r2 = usat(sum_of_squares, 19, hits, "r2")
    clipped = sum_of_squares > (1 << 19) - 1
    terms = cfg.radial_terms
    p = np.full_like(r2, cfg.k[terms - 1])
    for index in range(terms - 2, -1, -1):
        term = ((p * r2) >> 16) + cfg.k[index]
        clipped = clipped | clipped_by(term, 22)
        p = sat(term, 22, hits, "p")
    scale_sum = 65536 + ((p * r2) >> 16)
    clipped = clipped | (scale_sum < 0) | (scale_sum > (1 << 20) - 1)
    scale = usat(scale_sum, 20, hits, "scale")
    clipped = clipped | clipped_by((du * scale) >> 16, 20) | clipped_by((dv * scale) >> 16, 20)
    ud = sat((du * scale) >> 16, 20, hits, "ud")
    vd = sat((dv * scale) >> 16, 20, hits, "vd")
    return ud + cfg.center_x, vd + cfg.center_y, clipped


# COORDINATES AND LOOKUP

def lookup(u, v):
    xi = u >> 8
    fx = (u >> 4) & 15
    yi = v >> 8
    fy = (v >> 4) & 15
    inside = (xi >= 0) & (xi <= WIDTH - 2) & (yi >= 0) & (yi <= HEIGHT - 2)
    return xi, fx, yi, fy, inside


# BILINEAR FILTER

def bilinear(color, xi, fx, yi, fy):
    color = np.asarray(color, dtype=np.int64)
    w = xi >> 1
    o = xi & 1
    w_next = np.minimum(w + 1, WORDS - 1)
    fc = ((o << 4) | fx) >> 1

    rows = []
    for row in (yi, yi + 1):
        a = color[row, w]
        b = color[row, w_next]
        l0 = np.where(o == 0, a & 255, (a >> 16) & 255)
        l1 = np.where(o == 0, (a >> 16) & 255, b & 255)
        h_y = l0 * (16 - fx) + l1 * fx
        h_cb = ((a >> 8) & 255) * (16 - fc) + ((b >> 8) & 255) * fc
        h_cr = ((a >> 24) & 255) * (16 - fc) + ((b >> 24) & 255) * fc
        rows.append((h_y, h_cb, h_cr))

    return tuple((h0 * (16 - fy) + h1 * fy + 128) >> 8
                 for h0, h1 in zip(rows[0], rows[1]))


# OCCLUSION

def disparity(n, y1, disp_shift, hits=None):
    t = n + 4 - disp_shift
    shifted = y1 >> np.clip(t, 0, 62)
    if hits is not None:
        hits["disp t<8"] += int(np.count_nonzero(t < 8))
        hits["disp min"] += int(np.count_nonzero((t >= 8) & (shifted > 255)))
    return np.where(t < 8, 255, np.minimum(255, shifted))


def occlusion_row(columns, disparities, active, margin):
    store = {}
    occluded = np.zeros(len(columns), dtype=np.int64)
    stored_before = np.full(len(columns), -1, dtype=np.int64)
    for i, (column, disp, take) in enumerate(zip(columns, disparities, active)):
        if not take:
            continue
        stored = store.get(int(column), 0)
        stored_before[i] = stored
        occluded[i] = stored > disp + margin
        store[int(column)] = max(stored, int(disp))
    return occluded, stored_before


# FRAME

@dataclass
class Geometry:
    valid: np.ndarray
    inside: np.ndarray
    active: np.ndarray
    z: np.ndarray
    xi: np.ndarray
    fx: np.ndarray
    yi: np.ndarray
    fy: np.ndarray
    disp: np.ndarray


def locate(cfg, depth, hits=None, rays=None):
    depth = np.asarray(depth, dtype=np.int64)
    if rays is None:
        rays = generate_rays(cfg, depth.shape[0], hits)
    x, y, z = project(depth, rays, cfg.base)
    valid = (depth != 0) & (z >= 4096)

    n, y1 = reciprocal(z[valid])
    du, dv, clipped = perspective(x[valid], y[valid], n, y1, hits)
    u, v, distort_clipped = distort(du, dv, cfg, hits)
    xi, fx, yi, fy, inside = lookup(u, v)
    inside = inside & ~clipped & ~distort_clipped
    disp = disparity(n, y1, cfg.disp_shift, hits)

    def scatter(values):
        full = np.zeros(depth.shape, dtype=np.int64)
        full[valid] = values
        return full

    inside_full = np.zeros(depth.shape, dtype=bool)
    inside_full[valid] = inside
    active = inside_full & bool(cfg.enable)
    return Geometry(valid, inside_full, active, z, scatter(xi), scatter(fx),
                    scatter(yi), scatter(fy), scatter(disp))


def occlusion(geometry, margin):
    occluded = np.zeros(geometry.xi.shape, dtype=np.int64)
    stored = np.zeros(geometry.xi.shape, dtype=np.int64)
    for j in range(geometry.xi.shape[0]):
        occluded[j], stored[j] = occlusion_row(
            geometry.xi[j], geometry.disp[j], geometry.active[j], margin)
    return occluded, stored


def output_word(depth, y, cb, cr, occluded, no_color):
    return ((depth << 26) | (y << 18) | (cb << 10) | (cr << 2)
            | (occluded << 1) | no_color)


@dataclass
class Result:
    geometry: Geometry
    occluded: np.ndarray
    stored: np.ndarray
    out_data: np.ndarray
    expect: np.ndarray


def run(cfg, depth, color, hits=None):
    depth = np.asarray(depth, dtype=np.int64)
    geometry = locate(cfg, depth, hits)
    occluded, stored = occlusion(geometry, cfg.margin)

    active = geometry.active
    y = np.zeros(depth.shape, dtype=np.int64)
    cb = np.zeros(depth.shape, dtype=np.int64)
    cr = np.zeros(depth.shape, dtype=np.int64)
    if active.any():
        needed = int(geometry.yi[active].max()) + 2
        if np.asarray(color).shape[0] < needed:
            raise ValueError("color image has %d rows, pixels need %d"
                             % (np.asarray(color).shape[0], needed))
        y[active], cb[active], cr[active] = bilinear(
            color, geometry.xi[active], geometry.fx[active],
            geometry.yi[active], geometry.fy[active])

    # An occluded pixel has no color of its own, resident rows or not.
    no_color = ~active | (occluded == 1)
    y[no_color] = 0
    cb[no_color] = 0
    cr[no_color] = 0
    out_data = output_word(depth, y, cb, cr, occluded, no_color.astype(np.int64))
    needs = active.astype(np.int64)
    expect = out_data | (np.where(active, geometry.yi, 0) << 42) | (needs << 51)
    return Result(geometry, occluded, stored, out_data, expect)


# SELF-TEST

class SelfTest:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def equal(self, name, actual, expected):
        actual = np.asarray(actual).tolist()
        expected = np.asarray(expected).tolist()
        if actual == expected:
            self.passed += 1
        else:
            self.failed += 1
            print("FAIL %s: got %s, expected %s" % (name, actual, expected))

    def truth(self, name, condition, detail=""):
        self.equal(name + (" " + detail if detail else ""), bool(condition), True)


def point_config(**changes):
    fields = dict(enable=1, ray0=(0, 0, 1 << 20), center_x=82048,
                  center_y=61568, k=(-16384, 6554, 1311), disp_shift=17,
                  margin=4, pair_rows=32)
    fields.update(changes)
    return Config(**fields)


def scalar_pixel(cfg, d, ray):
    x, y, z = (d * (r >> 8) + b for r, b in zip(ray, cfg.base))
    if d == 0 or z < 4096:
        return None
    n = z.bit_length() - 1
    m = z >> (n - 15) if n >= 15 else z << (15 - n)
    y0 = ((1 << 24) // (129 + 2 * ((m >> 9) & 63)) + 1) >> 1
    y1 = (y0 * (131072 - ((m * y0) >> 15))) >> 16
    s = n - 11
    trace = []

    def limit(value, low, high):
        trace.append(value < low or value > high)
        return min(max(value, low), high)

    def limit_signed(value, width):
        return limit(value, -(1 << (width - 1)), (1 << (width - 1)) - 1)

    du = limit_signed((limit_signed(x >> s, 24) * y1) >> 19, 20)
    dv = limit_signed((limit_signed(y >> s, 24) * y1) >> 19, 20)
    r2 = limit((du * du + dv * dv) >> 20, 0, (1 << 19) - 1)
    p = cfg.k[cfg.radial_terms - 1]
    for k in range(cfg.radial_terms - 2, -1, -1):
        p = limit_signed(((p * r2) >> 16) + cfg.k[k], 22)
    scale = limit(65536 + ((p * r2) >> 16), 0, (1 << 20) - 1)
    u = limit_signed((du * scale) >> 16, 20) + cfg.center_x
    v = limit_signed((dv * scale) >> 16, 20) + cfg.center_y
    t = n + 4 - cfg.disp_shift
    disp = 255 if t < 8 else min(255, y1 >> t)
    xi = u >> 8
    yi = v >> 8
    inside = 0 <= xi <= WIDTH - 2 and 0 <= yi <= HEIGHT - 2 and not any(trace)
    return xi, (u >> 4) & 15, yi, (v >> 4) & 15, disp, inside


def scalar_check(check, terms, seed):
    rng = np.random.default_rng(seed)
    spread = [1 << 20, 1 << 24, 1 << 28, 1 << 31]
    cfg = Config(enable=1,
                 base=tuple(int(v) for v in rng.integers(-(1 << 31), 1 << 31, 3) >> rng.integers(0, 24, 3)),
                 center_x=int(rng.integers(0, 1 << 20)), center_y=int(rng.integers(0, 1 << 20)),
                 k=tuple(int(v) for v in rng.integers(-(1 << 17), 1 << 17, 3)),
                 disp_shift=int(rng.integers(0, 32)), radial_terms=terms)
    count = 4000
    rays = np.zeros((1, count, 3), dtype=np.int64)
    for axis in range(3):
        limit = np.array(spread)[rng.integers(0, 4, count)]
        rays[0, :, axis] = rng.integers(-limit, limit)
    rays[0, :, 2] = np.abs(rays[0, :, 2])
    depth = rng.integers(0, 1 << 16, (1, count)) >> rng.integers(0, 16, (1, count))
    geometry = locate(cfg, depth, rays=rays)
    mismatches = 0
    for i in range(count):
        expected = scalar_pixel(cfg, int(depth[0, i]), [int(r) for r in rays[0, i]])
        if expected is None:
            mismatches += bool(geometry.valid[0, i])
            continue
        actual = (geometry.xi[0, i], geometry.fx[0, i], geometry.yi[0, i],
                  geometry.fy[0, i], geometry.disp[0, i], geometry.inside[0, i])
        mismatches += not geometry.valid[0, i] or tuple(int(a) for a in actual) != expected
    check.equal("scalar cross-check, %d terms" % terms, mismatches, 0)
    return int(np.count_nonzero(geometry.valid))


def selftest():
    check = SelfTest()

    # seed table
    check.equal("SEED length", len(SEED), 64)
    check.equal("SEED[0]", SEED[0], 65028)
    check.equal("SEED[63]", SEED[63], 32897)

    # reciprocal over every mantissa
    m = np.arange(32768, 65536, dtype=np.int64)
    n, y1 = reciprocal(m)
    check.equal("mantissa n", np.unique(n), [15])
    check.truth("y1 range", (y1.min() >= 32768) & (y1.max() <= 65536),
                "%d..%d" % (y1.min(), y1.max()))
    error = y1 - (1 << 31) / m
    check.truth("y1 error", (error.max() < 1) & (error.min() > -5),
                "%.3f..%.3f" % (error.min(), error.max()))
    largest = 65535 * ((1 << 23) - 1) + (1 << 31) - 1
    check.equal("n at Z = 4096 and largest Z", leading_one([4096, largest]), [12, 39])

    # principal point at 1000 mm
    cfg = point_config()
    depth = np.zeros((1, WIDTH), dtype=np.int64)
    depth[0, 0] = 1000
    hits = Counter()
    geometry = locate(cfg, depth, hits)
    n, y1 = reciprocal(geometry.z[0, :1])
    check.equal("Z at 1000 mm", geometry.z[0, 0], 4096000)
    check.equal("n at 1000 mm", n, [21])
    check.equal("y1 at 1000 mm", y1, [33554])
    check.equal("xi fx yi fy at 1000 mm",
                [geometry.xi[0, 0], geometry.fx[0, 0], geometry.yi[0, 0], geometry.fy[0, 0]],
                [320, 8, 240, 8])
    check.equal("disp at 1000 mm", geometry.disp[0, 0], 131)
    check.equal("no saturation at 1000 mm", sum(hits.values()), 0)

    # saturation chain at 1 mm
    n, y1 = reciprocal([4096])
    check.equal("y1 at 1 mm", y1, [65532])
    hits = Counter()
    du, dv, clipped = perspective(np.array([-(1 << 31)]), np.array([-(1 << 31)]), n, y1, hits)
    check.equal("du dv at 1 mm", [du[0], dv[0]], [-524288, -524288])
    check.equal("Xs and du clipped", [hits["Xs low"], hits["du low"]], [1, 1])
    check.equal("clipped perspective flagged", bool(clipped[0]), True)
    u, v, clipped = distort(du, dv, cfg, hits)
    check.equal("r2 clipped", hits["r2 high"], 1)
    check.equal("clipped distortion flagged", bool(clipped[0]), True)
    check.equal("ud clipped to the left edge", u[0], 82048 - 524288)
    check.equal("scale not clipped", hits["scale high"] + hits["scale low"], 0)
    p = ((6554 * 524287) >> 16) - 16384
    check.equal("hand p", p, 36047)
    check.equal("hand scale", 65536 + ((p * 524287) >> 16), 353911)

    # validity edge
    depth = np.array([[1, 1, 0, 1000] + [0] * (WIDTH - 4)], dtype=np.int64)
    cfg = point_config(dcol=(0, 0, -1), base=(0, 0, 0))
    geometry = locate(cfg, depth)
    check.equal("valid at Z = 4096 and 4095", geometry.valid[0, :4],
                [True, False, False, True])

    # ray saturation
    cfg = point_config(ray0=((1 << 31) - 100, -(1 << 31) + 10, 0),
                       dcol=(64, -3, 0), drow=(-(1 << 31), 0, 0))
    hits = Counter()
    rays = generate_rays(cfg, 2, hits)
    check.equal("ray x saturates high", rays[0, :4, 0],
                [(1 << 31) - 100, (1 << 31) - 36, (1 << 31) - 1, (1 << 31) - 1])
    check.equal("ray y saturates low", rays[0, :5, 1],
                [-(1 << 31) + 10, -(1 << 31) + 7, -(1 << 31) + 4,
                 -(1 << 31) + 1, -(1 << 31)])
    check.equal("row start", rays[1, 0, 0], -100)

    # bilinear
    color = np.zeros((2, WORDS), dtype=np.int64)
    color[0, 2] = 20 | (100 << 8) | (30 << 16) | (10 << 24)
    color[0, 3] = 60 | (200 << 8) | (70 << 16) | (50 << 24)
    color[1, 2] = 40 | (100 << 8) | (50 << 16) | (10 << 24)
    color[1, 3] = 80 | (200 << 8) | (90 << 16) | (50 << 24)
    color[0, 319] = 5 | (17 << 8) | (9 << 16) | (33 << 24)
    color[1, 319] = 5 | (17 << 8) | (9 << 16) | (33 << 24)
    y, cb, cr = bilinear(color, np.array([4]), np.array([8]), np.array([0]), np.array([4]))
    check.equal("bilinear even x", [y[0], cb[0], cr[0]], [30, 125, 20])
    y, cb, cr = bilinear(color, np.array([5]), np.array([4]), np.array([0]), np.array([0]))
    check.equal("bilinear odd x", [y[0], cb[0], cr[0]], [38, 163, 35])
    y, cb, cr = bilinear(color, np.array([638]), np.array([12]), np.array([0]), np.array([9]))
    check.equal("bilinear last word", [y[0], cb[0], cr[0]], [8, 17, 33])

    # disparity branches
    check.equal("disparity", disparity(np.array([21, 22, 22, 39]),
                                       np.array([40000, 65532, 40000, 65532]), 18),
                [255, 255, 156, 0])

    # occlusion order and margin
    occluded, stored = occlusion_row([10, 10, 10, 11, 10, 10, 10, 10],
                                     [100, 95, 93, 50, 120, 113, 114, 0],
                                     [1, 1, 1, 1, 1, 1, 1, 0], 6)
    check.equal("occlusion flags", occluded, [0, 0, 1, 0, 0, 1, 0, 0])
    check.equal("occlusion store", stored, [0, 100, 100, 0, 100, 120, 120, -1])
    occluded, stored = occlusion_row([10, 10, 10], [200, 100, 150], [1, 1, 1], 0)
    check.equal("store kept by an occluded pixel", [list(occluded), list(stored)], [[0, 1, 1], [0, 200, 200]])

    # output fields of occluded pixels
    # Every pixel takes the same ray with no baseline, so all land on one
    # point and only the disparity tells them apart.
    cfg = point_config()
    depth = np.zeros((2, WIDTH), dtype=np.int64)
    depth[0, :4] = [1000, 2000, 1000, 0]
    depth[0, WIDTH - 1] = 500
    depth[1, :2] = [2000, 3000]
    color = np.zeros((242, WORDS), dtype=np.int64)
    color[240, 160] = 20 | (100 << 8) | (30 << 16) | (10 << 24)
    color[241, 160] = 40 | (100 << 8) | (50 << 16) | (10 << 24)
    color[240, 161] = 60 | (200 << 8) | (70 << 16) | (50 << 24)
    color[241, 161] = 80 | (200 << 8) | (90 << 16) | (50 << 24)
    result = run(cfg, depth, color)
    word = result.out_data
    colored = output_word(1000, 35, 125, 20, 0, 0)
    check.equal("colored pixel", word[0, 0], colored)
    check.equal("occluded pixel", word[0, 1], output_word(2000, 0, 0, 0, 1, 1))
    check.equal("pixel the store does not occlude", word[0, 2], colored)
    check.equal("pixel without depth", word[0, 3], output_word(0, 0, 0, 0, 0, 1))
    check.equal("first pixel of the next row", word[1, 0], output_word(2000, 35, 125, 20, 0, 0))
    check.equal("occluded pixel of the next row", word[1, 1], output_word(3000, 0, 0, 0, 1, 1))
    check.equal("occluded pixel keeps its rows", [result.expect[0, 1] >> 51, (result.expect[0, 1] >> 42) & 511],
                [1, 240])

    # register round trip
    cfg = point_config(k=(-16384, 131071, -131072), base=(-5, 7, -(1 << 31)),
                       margin=200, disp_shift=31, pair_rows=480)
    values = cfg.register_values()
    check.equal("K1 written sign-extended", values["K1"], 0xFFFFC000)
    check.equal("register round trip", Config.from_registers(values), cfg)

    # vector model against a plain scalar transcription
    for terms in (1, 2, 3):
        scalar_check(check, terms, 17 + terms)

    print("selftest: %d passed, %d failed" % (check.passed, check.failed))
    return check.failed == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        sys.exit(0 if selftest() else 1)
    parser.print_usage()
    sys.exit(2)


if __name__ == "__main__":
    main()
