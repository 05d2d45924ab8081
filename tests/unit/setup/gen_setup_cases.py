#!/usr/bin/env python3

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import rast_model  # noqa: E402  (the model lives outside this folder)

COORD_W = rast_model.COORD_W
COORD_MIN = -(1 << (COORD_W - 1))
COORD_MAX = (1 << (COORD_W - 1)) - 1
LENS_MIN = -(1 << (rast_model.LENS_W - 1))
LENS_MAX = (1 << (rast_model.LENS_W - 1)) - 1
TAG_W = rast_model.TAG_W

# packed widths of rast_pkg
EDGE_W = 49
EVAL_W = 63
RECT_FIELD_W = 7
CFG_W = 111
COORDS_W = 9 * COORD_W
JOB_W = COORDS_W + TAG_W + CFG_W
EDGE_BITS = 2 * EDGE_W + EVAL_W
RESULT_W = 4 * 8 + 3 * EDGE_BITS + TAG_W + CFG_W

# values that stress the multiplier and the rounding
EXTREME_COORDS = (COORD_MIN, COORD_MIN + 1, -1, 0, 1, COORD_MAX - 1, COORD_MAX)
EXTREME_LENS = (LENS_MIN, LENS_MIN + 1, -1, 0, 1, 1 << 13, LENS_MAX)
HALF_STEP = 1 << (rast_model.LENS_FRAC - 1)

DEFAULT_RANDOM = 6000


# fields go in LSB first, the reverse of the packed struct's order
class Packer:
    def __init__(self):
        self.value = 0
        self.width = 0

    def add(self, value, bits):
        self.value |= (value & ((1 << bits) - 1)) << self.width
        self.width += bits


def pack_rect(rect):
    x0, x1, y0, y1 = rect
    packer = Packer()
    for value in (x0, x1, y0, y1):
        packer.add(value, RECT_FIELD_W)
    return packer.value


# tile_cfg_t: lens_b, lens_a, ext_y, ext_x, neg_y, neg_x, inner, outer, view,
# half
def pack_cfg(cfg):
    packer = Packer()
    packer.add(cfg.half, 1)
    packer.add(cfg.view, 4)
    packer.add(pack_rect(cfg.outer), 4 * RECT_FIELD_W)
    packer.add(pack_rect(cfg.inner), 4 * RECT_FIELD_W)
    packer.add(cfg.neg_x, 1)
    packer.add(cfg.neg_y, 1)
    packer.add(cfg.ext_x, 8)
    packer.add(cfg.ext_y, 8)
    packer.add(cfg.lens_a, 16)
    packer.add(cfg.lens_b, 16)
    assert packer.width == CFG_W
    return packer.value


# setup_job_t: coords, tag, cfg
def pack_job(coords, tag, cfg):
    packer = Packer()
    packer.add(pack_cfg(cfg), CFG_W)
    packer.add(tag, TAG_W)
    packer.add(rast_model.pack_coords(coords), COORDS_W)
    assert packer.width == JOB_W
    return packer.value


# setup_result_t: window, edges[2:0] of {c, b, a}, tag, cfg
def pack_result(result, tag, cfg):
    packer = Packer()
    packer.add(pack_cfg(cfg), CFG_W)
    packer.add(tag, TAG_W)
    for edge in range(3):
        packer.add(result.A[edge], EDGE_W)
        packer.add(result.B[edge], EDGE_W)
        packer.add(result.Ceff[edge], EVAL_W)
    for low, high in result.window:
        packer.add(low, 8)
        packer.add(high, 8)
    assert packer.width == RESULT_W
    return packer.value


# a value that overflows its field voids the case
def check_widths(result):
    for value in result.A + result.B:
        assert -(1 << (EDGE_W - 1)) <= value < (1 << (EDGE_W - 1)), value
    for value in result.Ceff:
        assert -(1 << (EVAL_W - 1)) <= value < (1 << (EVAL_W - 1)), value


def random_cfg(rng, lens_a=None, lens_b=None, neg_x=None, neg_y=None):
    cfg = rast_model.TileConfig()
    cfg.lens_a = rng.randint(LENS_MIN, LENS_MAX) if lens_a is None else lens_a
    cfg.lens_b = rng.randint(LENS_MIN, LENS_MAX) if lens_b is None else lens_b
    cfg.ext_x = rng.randrange(256)
    cfg.ext_y = rng.randrange(256)
    cfg.neg_x = rng.randrange(2) if neg_x is None else neg_x
    cfg.neg_y = rng.randrange(2) if neg_y is None else neg_y
    cfg.inner = tuple(rng.randrange(128) for _ in range(4))
    cfg.outer = tuple(rng.randrange(128) for _ in range(4))
    cfg.view = rng.randrange(16)
    cfg.half = rng.randrange(2)
    return cfg


# x0, y0, w0, x1, y1, w1, x2, y2, w2
def vertices(*triples):
    return tuple(value for triple in triples for value in triple)


# lens sums on, just below and just above a half step
def rounding_cases(rng):
    cases = []
    for lens_a in (HALF_STEP, HALF_STEP - 1, HALF_STEP + 1, -HALF_STEP, -HALF_STEP - 1):
        for w_base in (0, 1, 2, -2, -3, 1000, -1001):
            xs = (1, 3, -1) if w_base % 2 else (-3, 5, 7)
            coords = vertices((xs[0], 40, w_base + 10), (xs[1], -25, w_base + 20), (xs[2], 90, w_base + 31))
            cfg = random_cfg(rng, lens_a=lens_a, lens_b=0)
            cases.append((f"round_a{lens_a}_w{w_base}", coords, cfg))
    for lens_b in (HALF_STEP, -HALF_STEP, 3 * HALF_STEP):
        for y in (1, -1, 3, -5):
            coords = vertices((10, y, 7), (-20, y + 2, 8), (35, y - 4, 9))
            cfg = random_cfg(rng, lens_a=0, lens_b=lens_b)
            cases.append((f"round_b{lens_b}_y{y}", coords, cfg))
    return cases


# w' beyond the 24-bit range in both directions, and at its edge
def saturation_cases(rng):
    cases = []
    big = COORD_MAX
    for name, w, a, x in (
        ("sat_pos", big, LENS_MAX, big),
        ("sat_neg", COORD_MIN, LENS_MAX, COORD_MIN),
        ("sat_pos_b", big, LENS_MIN, COORD_MIN),
        ("sat_edge", big, 0, 0),
        ("sat_min_edge", COORD_MIN, 0, 0),
    ):
        inner_w = w - 1000 if w > 0 else w + 1000
        coords = vertices((x, 5, w), (x // 2, -big, w), (-x // 3, big // 7, inner_w))
        for neg in range(4):
            cfg = random_cfg(rng, lens_a=a, lens_b=LENS_MAX if a == 0 else 0, neg_x=neg & 1, neg_y=neg >> 1)
            cases.append((f"{name}_{neg}", coords, cfg))
    return cases


# zero determinant and triangles wholly behind the eye
def cull_cases(rng):
    cases = []
    flat = rast_model.TileConfig()
    collinear = [
        vertices((0, 0, 1), (1, 1, 1), (2, 2, 1)),
        vertices((5, 5, 9), (5, 5, 9), (100, -3, 9)),
        vertices((7, 7, 7), (7, 7, 7), (7, 7, 7)),
        vertices((3, 4, 5), (6, 8, 10), (-3, -4, -5)),
        vertices((COORD_MAX, COORD_MIN, COORD_MAX), (COORD_MAX, COORD_MIN, COORD_MAX), (1, 2, 3)),
    ]
    for index, coords in enumerate(collinear):
        cases.append((f"det_zero_{index}", coords, flat.copy()))
    behind = [
        vertices((10, 10, 0), (100, 10, 0), (10, 100, 0)),
        vertices((10, 10, -1), (100, 10, -5), (10, 100, -9)),
        vertices((10, 10, 0), (100, 10, -1), (10, 100, COORD_MIN)),
        vertices((10, 10, -1), (100, 10, -1), (10, 100, 1)),
        vertices((10, 10, 0), (100, 10, 0), (10, 100, 1)),
    ]
    for index, coords in enumerate(behind):
        cases.append((f"behind_{index}", coords, flat.copy()))
    for index in range(10):
        w = rng.randint(COORD_MIN, 0)
        coords = vertices(*[(rng.randint(-5000, 5000), rng.randint(-5000, 5000), w) for _ in range(3)])
        cases.append((f"behind_random_{index}", coords, random_cfg(rng, lens_a=0, lens_b=0)))
    return cases


# both windings, axis-aligned edges for the tie bias, and A = B = 0 edges
def orientation_cases(rng):
    cases = []
    shapes = {
        "ccw": ((0, 0), (100, 0), (0, 100)),
        "cw": ((0, 0), (0, 100), (100, 0)),
        "flat_top": ((0, 0), (100, 0), (50, 80)),
        "flat_bottom": ((0, 80), (100, 80), (50, 0)),
        "vertical_left": ((0, 0), (0, 100), (80, 50)),
        "vertical_right": ((80, 0), (80, 100), (0, 50)),
        "unit": ((0, 0), (1, 0), (0, 1)),
    }
    for name, points in shapes.items():
        for reverse in (0, 1):
            ordered = points[::-1] if reverse else points
            for neg in range(4):
                cfg = random_cfg(rng, lens_a=0, lens_b=0, neg_x=neg & 1, neg_y=neg >> 1)
                coords = vertices(*[(x, y, 4) for x, y in ordered])
                cases.append((f"{name}_r{reverse}_n{neg}", coords, cfg))
    for index in range(8):
        w = rng.randint(1, 1000)
        first = (rng.randint(-900, 900), rng.randint(-900, 900), 0)
        second = (rng.randint(-900, 900), rng.randint(-900, 900), 0)
        third = (rng.randint(-900, 900), rng.randint(-900, 900), w)
        coords = vertices(*[[first, second, third][(n + index) % 3] for n in range(3)])
        cases.append((f"edge_at_infinity_{index}", coords, random_cfg(rng, lens_a=0, lens_b=0)))
    return cases


def extreme_cases(rng, count):
    cases = []
    for index in range(count):
        coords = tuple(rng.choice(EXTREME_COORDS) for _ in range(9))
        cfg = random_cfg(rng, lens_a=rng.choice(EXTREME_LENS), lens_b=rng.choice(EXTREME_LENS))
        cases.append((f"extreme_{index}", coords, cfg))
    return cases


def random_cases(rng, count):
    cases = []
    for index in range(count):
        kind = index % 3
        if kind == 0:
            coords = tuple(rng.randint(COORD_MIN, COORD_MAX) for _ in range(9))
            cfg = random_cfg(rng)
            name = "random_full"
        elif kind == 1:
            coords = vertices(*[(rng.randint(-8192, 8192), rng.randint(-8192, 8192), rng.randint(1, 1 << 16))
                                for _ in range(3)])
            cfg = random_cfg(rng, lens_a=rng.randint(-2048, 2048), lens_b=rng.randint(-2048, 2048))
            name = "random_screen"
        else:
            coords = tuple(rng.randint(-(1 << 12), 1 << 12) for _ in range(9))
            cfg = random_cfg(rng)
            name = "random_small"
        cases.append((f"{name}_{index}", coords, cfg))
    return cases


# vertices on and beside region edges and the view's edges, on both kinds of
# axis, with w' from 1 to its largest
def window_cases(rng, count):
    cases = []
    for index in range(count):
        triples = []
        for _ in range(3):
            w = rng.choice((1, 2, 3, 127, 128, 4096, rng.randint(1, COORD_MAX), COORD_MAX))
            place = []
            for _ in range(2):
                region = rng.choice((-1, 0, 1, 63, 64, 126, 127, 128, rng.randint(0, 127)))
                exact = region * w // 128
                place.append(max(COORD_MIN, min(COORD_MAX, exact + rng.choice((-1, 0, 1, 2)) - w * rng.randint(0, 1))))
            triples.append((place[0], place[1], w))
        cfg = random_cfg(rng, lens_a=0, lens_b=0)
        cases.append((f"window_{index}", vertices(*triples), cfg))
    return cases


def all_cases(seed, random_count):
    rng = random.Random(seed)
    cases = []
    cases += rounding_cases(rng)
    cases += saturation_cases(rng)
    cases += cull_cases(rng)
    cases += orientation_cases(rng)
    cases += extreme_cases(rng, random_count // 4)
    cases += window_cases(rng, random_count // 2)
    cases += random_cases(rng, random_count)
    return cases


# name, packed setup_job_t, culled flag and the packed setup_result_t (0 when
# culled), in hex
def case_line(rng, name, coords, cfg):
    for value in coords:
        assert COORD_MIN <= value <= COORD_MAX, f"{name}: coordinate {value} out of range"
    tag = rng.randrange(1 << TAG_W)
    result = rast_model.setup(coords, cfg)
    job = pack_job(coords, tag, cfg)
    if result is None:
        return f"{name} {job:x} 1 0", True
    check_widths(result)
    return f"{name} {job:x} 0 {pack_result(result, tag, cfg):x}", False


def main():
    parser = argparse.ArgumentParser(description="Setup cases for the rast_setup unit bench, from the reference model.")
    parser.add_argument("--out", required=True, type=Path, help="case file to write")
    parser.add_argument("--seed", type=int, default=1, help="random seed")
    parser.add_argument("--random", type=int, default=DEFAULT_RANDOM, help="random cases")
    args = parser.parse_args()

    rng = random.Random(args.seed + 1)
    lines = []
    culled = 0
    for name, coords, cfg in all_cases(args.seed, args.random):
        line, is_culled = case_line(rng, name, coords, cfg)
        lines.append(line)
        culled += is_culled
    args.out.parent.mkdir(parents=True, exist_ok=True)
    # the bench checks the two widths against rast_pkg
    with args.out.open("w") as out:
        out.write(f"{len(lines)} {JOB_W} {RESULT_W}\n")
        out.write("\n".join(lines) + "\n")
    print(f"gen_setup_cases: {len(lines)} cases, {culled} culled, seed {args.seed}, in {args.out}")


if __name__ == "__main__":
    main()
