#!/usr/bin/env python3

import argparse
import pathlib
import random
import sys

REPO = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPO / "model"))

import rast_model as model  # noqa: E402

# w = 4096 puts a vertex at x half pixels in the view's local frame
UNIT_W = 4096
KIND_PLAIN = 0
KIND_RATE = 1
KIND_INTERVAL = 2
KIND_LATENCY = 3
EDGE_W = 49
VALUE_W = 63
COORD_MAX = (1 << 23) - 1
# cycles from a waiting result's acceptance to the next result of the setup unit
SETUP_WAIT = 5


# records C (case), T (setup result and counts), W (expected word) and E
# (end), fields in hex and two's complement in their width
class Writer:
    def __init__(self, samples):
        self.samples = samples
        self.lines = []
        self.tag = 0
        self.triangles = 0
        self.words = 0
        self.stamps = 0

    def case(self, name, kind=KIND_PLAIN):
        self.lines.append(f"C {name} {kind}")

    # gap is the idle cycles before the triangle, and a culled one is left out
    def triangle(self, coords, cfg, gap=0):
        result = model.setup(coords, cfg)
        if result is None:
            return None
        words, stamps = model.walk(coords, self.tag, cfg, self.samples)
        fields = [gap, self.tag]
        for i in range(3):
            fields += [result.A[i] & ((1 << EDGE_W) - 1),
                       result.B[i] & ((1 << EDGE_W) - 1),
                       result.Ceff[i] & ((1 << VALUE_W) - 1)]
        fields += [cfg.ext_x, cfg.ext_y, cfg.neg_x, cfg.neg_y]
        fields += list(cfg.inner) + list(cfg.outer)
        fields += [cfg.view, cfg.half, len(words), stamps]
        fields += [value for axis in result.window for value in axis]
        self.lines.append("T " + " ".join(f"{value:x}" for value in fields))
        self.lines += [f"W {word:016x}" for word in words]
        self.tag = (self.tag + 1) % 16
        self.triangles += 1
        self.words += len(words)
        self.stamps += stamps
        return words, stamps

    def write(self, path):
        self.lines.append("E")
        pathlib.Path(path).write_text("\n".join(self.lines) + "\n")


def unit(points, w=UNIT_W):
    coords = []
    for x, y in points:
        coords += [x, y, w]
    return tuple(coords)


def random_config(rng):
    cfg = model.TileConfig()
    cfg.lens_a = rng.choice([0, 0, rng.randint(-(1 << 15), (1 << 15) - 1)])
    cfg.lens_b = rng.choice([0, 0, rng.randint(-(1 << 15), (1 << 15) - 1)])
    cfg.ext_x = rng.choice([0, 1, 2, 7, 16, 33, 64, 127, 128, 129, 255])
    cfg.ext_y = rng.choice([1, 3, 16, 40, 128, 200])
    cfg.neg_x = rng.randint(0, 1)
    cfg.neg_y = rng.randint(0, 1)
    cfg.inner = random_rect(rng)
    cfg.outer = random_rect(rng)
    cfg.view = rng.randint(0, 15)
    cfg.half = rng.randint(0, 1)
    return cfg


def random_rect(rng):
    x0 = rng.randint(0, 127)
    y0 = rng.randint(0, 127)
    return (x0, rng.randint(0, 127), y0, rng.randint(0, 127))


# half-pixel range of the extent's regions, per axis
def window(cfg):
    x_low, x_high = model.extent_range(cfg.ext_x, cfg.neg_x)
    y_low, y_high = model.extent_range(cfg.ext_y, cfg.neg_y)
    return (32 * x_low, 32 * max(x_high, x_low + 1)), (32 * y_low, 32 * max(y_high, y_low + 1))


def random_points(rng, cfg, size):
    (x_low, x_high), (y_low, y_high) = window(cfg)
    cx = rng.randint(x_low, x_high)
    cy = rng.randint(y_low, y_high)
    return [(cx + rng.randint(-size, size), cy + rng.randint(-size, size)) for _ in range(3)]


def gen_random(out, rng, count):
    out.case("random")
    for _ in range(count):
        cfg = random_config(rng)
        size = rng.choice([3, 8, 20, 64, 200, 700])
        points = random_points(rng, cfg, size)
        w = rng.choice([UNIT_W, UNIT_W, 2048, 8192, 3001])
        coords = tuple(value for x, y in points for value in (x * w // UNIT_W, y * w // UNIT_W, w))
        out.triangle(coords, cfg, gap=rng.choice([0, 0, 0, 1, 5, 30]))


# edges through sample centres at every scale, in every orientation
def gen_fill_rule(out, rng):
    out.case("fill_rule")
    for scale_rect in ((0, 127, 0, 127), (0, 0, 0, 0)):
        for outer in ((0, 127, 0, 127), (0, 0, 0, 0)):
            cfg = model.TileConfig()
            cfg.inner = scale_rect
            cfg.outer = outer
            cfg.ext_x = 8
            cfg.ext_y = 8
            for _ in range(12):
                # vertices on the sample lattice of scale 1 (odd) or 2 and 4 (even)
                step = rng.choice([1, 2, 4])
                base_x = 2 * rng.randint(0, 100) + (1 if step == 1 else 0)
                base_y = 2 * rng.randint(0, 100) + (1 if step == 1 else 0)
                points = [(base_x + 2 * step * rng.randint(-6, 6),
                           base_y + 2 * step * rng.randint(-6, 6)) for _ in range(3)]
                out.triangle(unit(points), cfg, gap=rng.choice([0, 3]))
                out.triangle(unit(points[::-1]), cfg)
            for dx, dy in ((1, 0), (0, 1), (-1, 0), (0, -1), (1, 1), (-1, 1)):
                x0 = 2 * rng.randint(10, 90) + 1
                y0 = 2 * rng.randint(10, 90) + 1
                length = 2 * rng.randint(4, 40)
                points = [(x0, y0), (x0 + dx * length, y0 + dy * length),
                          (x0 - dy * length + dx, y0 + dx * length + dy)]
                out.triangle(unit(points), cfg)


# scale 1, 2 and 4 regions side by side, both halves, both axis signs
def gen_scales(out, rng):
    out.case("scales")
    for half in (0, 1):
        for neg in (0, 1):
            cfg = model.TileConfig()
            cfg.half = half
            cfg.neg_x = neg
            cfg.neg_y = 1 - neg
            cfg.ext_x = 12
            cfg.ext_y = 12
            low = 128 - 12 if neg else 0
            cfg.inner = (low + 2, low + 4, 0, 127)
            cfg.outer = (low + 1, low + 7, 0, 127)
            if not neg:
                cfg.inner = (2, 4, 128 - 9, 128 - 7)
                cfg.outer = (1, 7, 128 - 11, 128 - 4)
            (x_low, x_high), (y_low, y_high) = window(cfg)
            points = [(x_low + 20, y_low + 10), (x_high - 30, y_low + 50),
                      (x_low + 90, y_high - 15)]
            out.triangle(unit(points), cfg)
            out.triangle(unit([(x_low, y_low), (x_high, y_low), (x_low, y_high)]), cfg)
            for _ in range(4):
                out.triangle(unit(random_points(rng, cfg, 120)), cfg)


# large coefficients, w near zero, vertices behind the eye, big views
def gen_extremes(out, rng):
    out.case("extremes")
    cfg = model.TileConfig()
    cfg.inner = (0, 0, 0, 0)
    cfg.outer = (0, 0, 0, 0)
    for _ in range(24):
        coords = []
        for _ in range(3):
            coords += [rng.randint(-COORD_MAX, COORD_MAX), rng.randint(-COORD_MAX, COORD_MAX),
                       rng.choice([1, -1, 7, rng.randint(-COORD_MAX, COORD_MAX)])]
        cfg.ext_x = rng.choice([4, 16, 128])
        cfg.ext_y = rng.choice([4, 16])
        cfg.neg_x = rng.randint(0, 1)
        cfg.neg_y = rng.randint(0, 1)
        cfg.lens_a = rng.randint(-(1 << 15), (1 << 15) - 1)
        cfg.lens_b = rng.randint(-(1 << 15), (1 << 15) - 1)
        out.triangle(tuple(coords), cfg, gap=rng.choice([0, 2]))
    # a triangle over the whole view at scale 4
    cfg = model.TileConfig()
    cfg.inner = (0, 0, 0, 0)
    cfg.outer = (0, 0, 0, 0)
    cfg.half = 1
    out.triangle(unit([(-20000, -20000), (40000, -20000), (-20000, 40000)]), cfg)


# A marker, three row slivers that cover nothing and a marker, as in the
# stamp-rate workload of the specification. No bubble is allowed from the first
# stamp tested to the last.
def gen_rate(out, name="stamp_rate", scale=1):
    out.case(name, KIND_RATE)
    cfg = model.TileConfig()
    if scale > 1:
        cfg.inner = (127, 0, 127, 0)
    if scale > 2:
        cfg.outer = (127, 0, 127, 0)
    # at scale 4 a sliver opens the case, since the marker's two stamps are
    # fewer than the cycles to the first sliver's first region
    marker = unit([(scale - 1, scale - 1), (scale + 2, scale - 1), (scale - 1, scale + 2)])
    if scale < 4:
        out.triangle(marker, cfg)
    for row in range(3):
        v_low = (8 if scale > 1 else 4) + 64 * row
        fine = 8
        w = UNIT_W * fine
        right = 32 * 128 * fine
        out.triangle((0, v_low * fine, w, right, v_low * fine, w, 0, v_low * fine + 4, w), cfg)
    out.triangle(marker, cfg)


# Row slivers at scale 4 with a marker between each two, the next sliver
# coming as late as the setup unit offers it after the marker's acceptance:
# the slivers' blocks queued ahead must cover the triangle changes.
def gen_rate_markers(out):
    out.case("stamp_rate_scale4_markers", KIND_RATE)
    cfg = model.TileConfig()
    cfg.inner = (127, 0, 127, 0)
    cfg.outer = (127, 0, 127, 0)
    marker = unit([(3, 3), (6, 3), (3, 6)])
    fine = 8
    w = UNIT_W * fine
    right = 32 * 128 * fine
    for row in range(4):
        v_low = 8 + 64 * row
        out.triangle((0, v_low * fine, w, right, v_low * fine, w, 0, v_low * fine + 4, w), cfg,
                     gap=SETUP_WAIT if row else 0)
        if row < 3:
            out.triangle(marker, cfg)


def one_region_triangle(rx, ry, rng):
    u0 = 32 * rx
    v0 = 32 * ry
    size = rng.randint(6, 26)
    return unit([(u0, v0), (u0 + size, v0 + rng.randint(0, 3)), (u0 + rng.randint(0, 3), v0 + size)])


def gen_interval(out, rng):
    out.case("setup_interval", KIND_INTERVAL)
    cfg = model.TileConfig()
    cfg.inner = (0, 0, 0, 0)
    cfg.outer = (0, 127, 0, 127)
    count = 0
    while count < 40:
        rx = rng.randrange(1, 127)
        ry = rng.randrange(1, 127)
        if (rx + ry) % 2:
            rx -= 1
        coords = one_region_triangle(rx, ry, rng)
        result = model.setup(coords, cfg)
        if result is None or model.descent(result, cfg) != [(rx, ry)]:
            continue
        out.triangle(coords, cfg)
        count += 1


# One-region triangles across the corners of 64 and 128-pixel blocks, at
# scale 4, as in the setup interval workload of the tile bench: each covers the
# first sample of its region and leaves blocks that pass every edge's corner
# test and hold no region.
def gen_interval_corner(out):
    out.case("setup_interval_corner", KIND_INTERVAL)
    cfg = model.TileConfig()
    cfg.inner = (127, 0, 127, 0)
    cfg.outer = (127, 0, 127, 0)
    w = 4 * UNIT_W
    for i in range(40):
        rx = 2 * (i % 8) + (i // 8) % 2
        ry = i // 8
        u = 4 * (32 * rx + 4)
        v = 4 * (32 * ry + 4)
        out.triangle((u - 2, v - 2, w, u + 3, v - 2, w, u - 2, v + 3, w), cfg)


def gen_latency(out):
    out.case("latency", KIND_LATENCY)
    cfg = model.TileConfig()
    for pixel in ((0, 0), (2032, 2032), (1000, 24)):
        x, y = pixel
        points = [(2 * x, 2 * y), (2 * x + 16, 2 * y), (2 * x, 2 * y + 16)]
        out.triangle(unit(points), cfg, gap=40)


def main():
    parser = argparse.ArgumentParser(description="Cases of the descent and stamp tester bench, from the reference model.")
    parser.add_argument("--samples", type=int, default=16, choices=sorted(model.STAMP_SHAPES))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=150, help="random triangles")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    out = Writer(args.samples)
    gen_latency(out)
    gen_fill_rule(out, rng)
    gen_scales(out, rng)
    gen_extremes(out, rng)
    gen_random(out, rng, args.random)
    gen_rate(out)
    # At 16 and 32 samples a scale-4 region holds one stamp, fewer than the
    # descent's cycles a 64-pixel block, so the case holds at 8 samples only.
    if args.samples == 8:
        gen_rate(out, "stamp_rate_scale4", 4)
        gen_rate_markers(out)
    gen_interval(out, rng)
    gen_interval_corner(out)
    out.write(args.out)
    print(f"gen_walk: {out.triangles} triangles, {out.words} words, {out.stamps} stamps "
          f"at {args.samples} samples")


if __name__ == "__main__":
    main()
