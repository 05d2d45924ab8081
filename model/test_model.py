import random

import pytest

import rast_model as model

# with a = b = 0 this w puts coordinates in half pixels, and the sample of
# pixel p at 2p + s (s the scale)
UNIT_W = 4096


def unit_triangle(points):
    coords = []
    for x, y in points:
        coords += [x, y, UNIT_W]
    return tuple(coords)


def covered(coords, cfg, px, py, scale=1):
    result = model.setup(coords, cfg)
    u = 2 * px + scale
    v = 2 * py + scale
    return all(a * u + b * v + c >= 0 for a, b, c in zip(result.A, result.B, result.Ceff))


def word_fields(word):
    return {
        "mask": word & 0xFFFFFFFF,
        "px": (word >> 32) & 0x7FF,
        "py": (word >> 43) & 0x7FF,
        "view": (word >> 54) & 0xF,
        "scale": (word >> 58) & 0x3,
        "tag": (word >> 60) & 0xF,
    }


def config(**fields):
    cfg = model.TileConfig()
    for name, value in fields.items():
        setattr(cfg, name, value)
    return cfg


FULL_VIEW = unit_triangle([(-10000, -10000), (30000, -10000), (-10000, 30000)])


# w' rounding

@pytest.mark.parametrize(
    "x, expected",
    [
        (8192, 0),
        (24576, 2),
        (-8192, 0),
        (-24576, -2),
        (8193, 1),
        (8191, 0),
        (-8193, -1),
        (-8191, 0),
    ],
)
def test_wprime_rounding_ties(x, expected):
    assert model.wprime(0, x, 0, 1, 0) == expected


def test_wprime_uses_b_and_y():
    assert model.wprime(10, 0, 3 * 8192, 0, 1) == 12


def test_wprime_saturates_high():
    assert model.wprime(model.W_MAX, model.W_MAX, model.W_MAX, 32767, 32767) == model.W_MAX
    assert model.wprime(model.W_MAX, 16384, 0, 1, 0) == model.W_MAX


def test_wprime_saturates_low():
    assert model.wprime(model.W_MIN, model.W_MAX, model.W_MAX, -32768, -32768) == model.W_MIN
    assert model.wprime(model.W_MIN, -16384, 0, 1, 0) == model.W_MIN


def test_wprime_exact_limits_do_not_saturate():
    assert model.wprime(model.W_MAX, 0, 0, 0, 0) == model.W_MAX
    assert model.wprime(model.W_MIN, 0, 0, 0, 0) == model.W_MIN


# tile registers

def test_register_reset_values():
    cfg = model.TileConfig()
    assert (cfg.lens_a, cfg.lens_b) == (0, 0)
    assert (cfg.ext_x, cfg.ext_y, cfg.neg_x, cfg.neg_y) == (128, 128, 0, 0)
    assert cfg.inner == (0, 127, 0, 127)
    assert cfg.outer == (0, 127, 0, 127)
    assert (cfg.view, cfg.half) == (0, 0)


def test_register_writes():
    cfg = model.TileConfig()
    cfg.write(model.REG_LENS, 0xFFFF_FFFF_8000_4000)
    assert (cfg.lens_a, cfg.lens_b) == (16384, -32768)
    cfg.write(model.REG_LENS, 0x7FFF_FFFF)
    assert (cfg.lens_a, cfg.lens_b) == (-1, 32767)
    cfg.write(model.REG_EXTENT, 0x3_05_C8)
    assert (cfg.ext_x, cfg.ext_y, cfg.neg_x, cfg.neg_y) == (200, 5, 1, 1)
    cfg.write(model.REG_SCALE_INNER, 0x8102_0304)
    assert cfg.inner == (4, 3, 2, 1)
    cfg.write(model.REG_SCALE_OUTER, 0x7F7F_7F7F)
    assert cfg.outer == (127, 127, 127, 127)
    cfg.write(model.REG_VIEW, 0x3A)
    assert (cfg.view, cfg.half) == (10, 1)


def test_reserved_register_changes_nothing():
    cfg = model.TileConfig()
    for reg in (5, 6, 7, 8, 15):
        cfg.write(reg, model.MASK64)
    assert cfg == model.TileConfig()


# fill rule

def test_left_edge_tie_is_covered():
    coords = unit_triangle([(33, 1), (33, 201), (151, 101)])
    result = model.setup(coords, model.TileConfig())
    assert result.A[2] > 0 and result.B[2] == 0
    assert covered(coords, model.TileConfig(), 16, 50)
    assert not covered(coords, model.TileConfig(), 15, 50)


def test_right_edge_tie_is_not_covered():
    coords = unit_triangle([(199, 1), (199, 201), (51, 101)])
    result = model.setup(coords, model.TileConfig())
    assert min(result.A) < 0 and 0 in result.B
    assert not covered(coords, model.TileConfig(), 99, 50)
    assert covered(coords, model.TileConfig(), 98, 50)


def test_top_edge_tie_is_covered():
    coords = unit_triangle([(1, 33), (201, 33), (101, 151)])
    result = model.setup(coords, model.TileConfig())
    assert result.A[2] == 0 and result.B[2] > 0
    assert covered(coords, model.TileConfig(), 50, 16)
    assert not covered(coords, model.TileConfig(), 50, 15)


def test_bottom_edge_tie_is_not_covered():
    coords = unit_triangle([(1, 199), (201, 199), (101, 51)])
    result = model.setup(coords, model.TileConfig())
    assert result.A[2] == 0 and result.B[2] < 0
    assert not covered(coords, model.TileConfig(), 50, 99)
    assert covered(coords, model.TileConfig(), 50, 98)


def test_tie_bias_values():
    coords = unit_triangle([(33, 1), (33, 201), (151, 101)])
    cfg = model.TileConfig()
    result = model.setup(coords, cfg)
    for i in range(3):
        j = (i + 1) % 3
        k = (i + 2) % 3
        raw_c = coords[3 * j] * coords[3 * k + 1] - coords[3 * k] * coords[3 * j + 1]
        bias = 0 if model.top_left(result.A[i], result.B[i]) else 1
        oriented_c = model.sign(result.det) * raw_c
        assert result.Ceff[i] == oriented_c * 4096 - bias


def test_edge_at_infinity_has_bias_and_never_rejects():
    # two vertices at w' = 0: edge 0 is the line at infinity with A = B = 0
    coords = (0, 0, UNIT_W, 1, 0, 0, 0, 1, 0)
    cfg = model.TileConfig()
    result = model.setup(coords, cfg)
    assert result.A[0] == 0 and result.B[0] == 0
    assert result.det == UNIT_W
    assert result.Ceff[0] == 4096 - 1
    words, tested = model.walk(coords, 0, cfg)
    assert tested == 8192 * 16
    assert len(words) == 8192 * 16
    assert all(word & 0xFFFF == 0xFFFF for word in words)


def test_shared_edge_covers_each_sample_once():
    left = unit_triangle([(1, 1), (201, 201), (1, 201)])
    right = unit_triangle([(1, 1), (201, 1), (201, 201)])
    cfg = config(ext_x=8, ext_y=8)
    samples = {}
    for coords in (left, right):
        for half in (0, 1):
            cfg.half = half
            for word in model.walk(coords, 0, cfg)[0]:
                fields = word_fields(word)
                for bit in range(16):
                    if fields["mask"] >> bit & 1:
                        key = (fields["px"] + bit % 4, fields["py"] + bit // 4)
                        samples[key] = samples.get(key, 0) + 1
    assert max(samples.values()) == 1
    assert (50, 50) in samples and (10, 10) in samples


# cull and orientation

def test_zero_determinant_culls():
    coords = unit_triangle([(0, 0), (100, 100), (200, 200)])
    assert model.setup(coords, model.TileConfig()) is None
    assert model.walk(coords, 0, model.TileConfig()) == ([], 0)


def test_all_w_not_positive_culls():
    coords = (0, 0, -4096, 100, 0, -4096, 0, 100, 0)
    assert model.setup(coords, model.TileConfig()) is None


def test_one_positive_w_is_kept():
    coords = (0, 0, -4096, 100, 0, -4096, 0, 100, 1)
    assert model.setup(coords, model.TileConfig()) is not None


def test_orientation_flip_gives_same_words():
    cfg = model.TileConfig()
    forward = unit_triangle([(0, 0), (101, 0), (0, 101)])
    backward = unit_triangle([(0, 0), (0, 101), (101, 0)])
    assert model.setup(forward, cfg).det == -model.setup(backward, cfg).det
    assert model.walk(forward, 5, cfg) == model.walk(backward, 5, cfg)


def test_small_triangle_words():
    cfg = model.TileConfig()
    coords = unit_triangle([(0, 0), (100, 0), (0, 100)])
    words, tested = model.walk(coords, 3, cfg)
    assert model.descent(model.setup(coords, cfg), cfg) == [(0, 0), (2, 0), (1, 1), (0, 2)]
    assert tested == 64
    assert len(words) == 55
    # region (0, 2), stamp (3, 0) is px 12..15, py 32..35, and U + V < 100 leaves bits 0 and 1
    # V = 69 keeps U = 25, 27, 29 and V = 71 keeps U = 25, 27
    assert 0x3001000C000037FF in words


# quadrant offset

def test_negative_x_mirrors_positive_x():
    positive = unit_triangle([(0, 0), (101, 0), (0, 101)])
    negative = unit_triangle([(0, 0), (-101, 0), (0, 101)])
    cfg_positive = model.TileConfig()
    cfg_negative = config(neg_x=1)
    expected = set()
    for word in model.walk(positive, 0, cfg_positive)[0]:
        fields = word_fields(word)
        for bit in range(16):
            if fields["mask"] >> bit & 1:
                expected.add((2047 - (fields["px"] + bit % 4), fields["py"] + bit // 4))
    got = set()
    for half in (0, 1):
        cfg_negative.half = half
        cfg_positive.half = half
        for word in model.walk(negative, 0, cfg_negative)[0]:
            fields = word_fields(word)
            for bit in range(16):
                if fields["mask"] >> bit & 1:
                    got.add((fields["px"] + bit % 4, fields["py"] + bit // 4))
    cfg_positive.half = 1
    for word in model.walk(positive, 0, cfg_positive)[0]:
        fields = word_fields(word)
        for bit in range(16):
            if fields["mask"] >> bit & 1:
                expected.add((2047 - (fields["px"] + bit % 4), fields["py"] + bit // 4))
    assert got == expected
    assert (2047, 0) in got


def test_negative_quadrant_offset_in_ceff():
    coords = unit_triangle([(0, 0), (-101, 0), (0, -101)])
    plain = model.setup(coords, model.TileConfig())
    shifted = model.setup(coords, config(neg_x=1, neg_y=1))
    for i in range(3):
        assert shifted.Ceff[i] == plain.Ceff[i] - plain.A[i] * 4096 - plain.B[i] * 4096
    # true region k from the lens centre has its nearest sample at -(32 k + 1)
    regions = model.descent(shifted, config(neg_x=1, neg_y=1))
    assert regions == [(127, 125), (126, 126), (125, 127), (127, 127)]


def test_negative_extent_range():
    cfg = config(neg_x=1, neg_y=1, ext_x=2, ext_y=2)
    regions = model.descent(model.setup(FULL_VIEW, cfg), cfg)
    assert regions == [(126, 126), (127, 127)]


# scale map

def test_scale_map():
    cfg = config(inner=(0, 0, 0, 0), outer=(0, 2, 0, 2), ext_x=6, ext_y=1)
    words, tested = model.walk(FULL_VIEW, 7, cfg)
    assert model.descent(model.setup(FULL_VIEW, cfg), cfg) == [(0, 0), (2, 0), (4, 0)]
    assert tested == 16 + 4 + 1
    fields = [word_fields(w) for w in words]
    assert [f["scale"] for f in fields] == [0] * 16 + [1] * 4 + [2]
    assert [(f["px"], f["py"]) for f in fields[16:]] == [(32, 0), (40, 0), (32, 8), (40, 8), (64, 0)]
    assert all(f["mask"] == 0xFFFF and f["tag"] == 7 for f in fields)


def test_scale_sample_positions():
    # left edge at U = 12: samples at 4 i + 2 (scale 2) and 8 i + 4 (scale 4, a tie at i = 1)
    coords = unit_triangle([(12, -1000), (12, 1000), (3000, 0)])
    cfg = config(ext_x=1, ext_y=1, inner=(1, 1, 1, 1), outer=(0, 0, 0, 0))
    words = model.walk(coords, 0, cfg)[0]
    assert word_fields(words[0])["scale"] == 1
    assert [word_fields(w)["mask"] for w in words] == [0x8888, 0xFFFF, 0x8888, 0xFFFF]
    assert [word_fields(w)["px"] for w in words] == [0, 8, 0, 8]
    cfg.outer = (1, 1, 1, 1)
    words = model.walk(coords, 0, cfg)[0]
    assert [word_fields(w)["mask"] for w in words] == [0xEEEE]


# half parity and extent

def test_half_parity():
    cfg = config(ext_x=2, ext_y=2)
    assert model.descent(model.setup(FULL_VIEW, cfg), cfg) == [(0, 0), (1, 1)]
    cfg.half = 1
    assert model.descent(model.setup(FULL_VIEW, cfg), cfg) == [(1, 0), (0, 1)]


@pytest.mark.parametrize("ext, regions", [(0, 0), (1, 1), (128, 8192), (200, 8192)])
def test_extent(ext, regions):
    cfg = config(ext_x=ext, ext_y=ext)
    assert len(model.descent(model.setup(FULL_VIEW, cfg), cfg)) == regions


def test_descent_order_is_depth_first():
    cfg = config(ext_x=128, ext_y=128)
    regions = model.descent(model.setup(FULL_VIEW, cfg), cfg)
    assert regions[:4] == [(0, 0), (2, 0), (1, 1), (3, 1)]
    assert regions[8] == (4, 0)
    assert regions[16] == (0, 4)
    assert regions[32] == (8, 0)
    assert regions[512] == (32, 0)



# vertex window

def words_in_range(result, cfg, window, stamp_samples=8):
    limited = model.Setup(result.A, result.B, result.Ceff, result.det, result.wp, window)
    edges = list(zip(result.A, result.B, result.Ceff))
    words = []
    for rx, ry in model.descent(limited, cfg):
        words += model.region_words(edges, rx, ry, model.region_scale(rx, ry, cfg), stamp_samples, 0)
    return words


def test_vertex_window_changes_no_word():
    rng = random.Random(7)
    whole = ((0, model.VIEW_REGIONS), (0, model.VIEW_REGIONS))
    checked = 0
    pruned = 0
    while checked < 300:
        cfg = config(ext_x=128, ext_y=128, neg_x=rng.randint(0, 1), neg_y=rng.randint(0, 1),
                     lens_a=rng.randint(-3000, 3000), lens_b=rng.randint(-3000, 3000),
                     inner=(127, 0, 127, 0), outer=(127, 0, 127, 0))
        size = rng.choice((40, 400, 4000, 40000))
        centre = [rng.randint(-4096, 4096) for _ in range(2)]
        coords = []
        for _ in range(3):
            w = rng.choice((UNIT_W, UNIT_W * rng.randint(2, 64), rng.randint(-UNIT_W, 8 * UNIT_W)))
            for axis in range(2):
                coords.append((centre[axis] + rng.randint(-size, size)) * w // UNIT_W)
            coords.append(w)
        result = model.setup(tuple(coords), cfg)
        if result is None:
            continue
        assert words_in_range(result, cfg, result.window) == words_in_range(result, cfg, whole)
        limited = model.Setup(result.A, result.B, result.Ceff, result.det, result.wp, whole)
        if model.descent(result, cfg) != model.descent(limited, cfg):
            pruned += 1
        checked += 1
    assert pruned > 30


def test_vertex_window_of_a_small_triangle():
    cfg = config(ext_x=128, ext_y=128)
    u = 32 * 5 + 4
    v = 32 * 9 + 4
    w = 4 * UNIT_W
    coords = (4 * u - 2, 4 * v - 2, w, 4 * u + 3, 4 * v - 2, w, 4 * u - 2, 4 * v + 3, w)
    result = model.setup(coords, cfg)
    assert result.window == ((5, 6), (9, 10))
    assert model.descent(result, cfg) == [(5, 9)]


def test_vertex_window_on_negative_axes():
    cfg = config(ext_x=128, ext_y=128, neg_x=1, neg_y=1)
    # local half pixel U = 4096 x / w' + 4096
    coords = unit_triangle([(-4096 + 40, -4096 + 70), (-4096 + 100, -4096 + 70), (-4096 + 40, -4096 + 130)])
    assert model.setup(coords, cfg).window == ((1, 4), (2, 5))


def test_vertex_window_outside_the_extent_leaves_no_region():
    cfg = config(ext_x=16, ext_y=128)
    coords = unit_triangle([(32 * 20 + 4, 100), (32 * 21 + 20, 100), (32 * 20 + 4, 140)])
    result = model.setup(coords, cfg)
    assert result.window[0] == (20, 22)
    assert model.descent(result, cfg) == []
    assert model.limit_range(model.extent_range(16, 0), result.window[0]) == (0, 0)


def test_vertex_window_is_the_view_with_a_vertex_behind():
    cfg = config(ext_x=128, ext_y=128)
    coords = (0, 0, 4096, 100, 0, 4096, 0, 100, -4096)
    assert model.setup(coords, cfg).window == ((0, 128), (0, 128))


def test_vertex_window_clamps_to_the_view():
    cfg = config(ext_x=128, ext_y=128)
    below = unit_triangle([(-900, 10), (-800, 10), (-900, 40)])
    above = unit_triangle([(5000, 10), (5100, 10), (5000, 40)])
    across = unit_triangle([(-900, 10), (5100, 10), (-900, 40)])
    assert model.setup(below, cfg).window[0] == (0, 0)
    assert model.setup(above, cfg).window[0] == (128, 128)
    assert model.setup(across, cfg).window[0] == (0, 128)


# stamp masks

@pytest.mark.parametrize(
    "samples, scale, count, mask",
    [
        (8, 1, 32, 0xFF),
        (8, 2, 8, 0xFF),
        (8, 4, 2, 0xFF),
        (16, 1, 16, 0xFFFF),
        (16, 2, 4, 0xFFFF),
        (16, 4, 1, 0xFFFF),
        (32, 1, 8, 0xFFFFFFFF),
        (32, 2, 2, 0xFFFFFFFF),
        (32, 4, 1, 0x0F0F0F0F),
    ],
)
def test_full_stamp_masks(samples, scale, count, mask):
    rect = {1: (0, 0, 0, 0), 2: (1, 1, 1, 1), 4: (1, 1, 1, 1)}[scale]
    outer = {1: (0, 0, 0, 0), 2: (0, 0, 0, 0), 4: (1, 1, 1, 1)}[scale]
    cfg = config(ext_x=1, ext_y=1, inner=rect, outer=outer)
    words, tested = model.walk(FULL_VIEW, 0, cfg, samples)
    assert tested == count
    assert [word_fields(w)["mask"] for w in words] == [mask] * count


def test_stamp_8_positions():
    cfg = config(ext_x=1, ext_y=1, inner=(1, 1, 1, 1), outer=(1, 1, 1, 1))
    words = model.walk(FULL_VIEW, 0, cfg, 8)[0]
    assert [(word_fields(w)["px"], word_fields(w)["py"]) for w in words] == [(0, 0), (0, 8)]


def test_stamp_32_scale_4_beside_scale_2():
    # region (0, 0) at scale 4, its neighbour (1, 1) of the same half at scale 2
    coords = unit_triangle([(-1000, -1000), (1070, -1000), (-1000, 1070)])
    cfg = config(ext_x=2, ext_y=2, inner=(1, 1, 0, 0), outer=(1, 1, 1, 1))
    words, tested = model.walk(coords, 0, cfg, 32)
    fields = [word_fields(w) for w in words]
    assert tested == 1 + 2
    assert fields[0]["scale"] == 2 and (fields[0]["px"], fields[0]["py"]) == (0, 0)
    assert fields[0]["mask"] == 0x0F0F0F0F
    # region (1, 1) at scale 2 has U + V = 68 + 4 (i + j) < 70 only at its first sample
    assert fields[1]["scale"] == 1 and (fields[1]["px"], fields[1]["py"]) == (16, 16)
    assert fields[1]["mask"] == 0x1
    assert len(fields) == 2


def test_stamp_32_scale_4_masks_partial_region():
    coords = unit_triangle([(-1000, -1000), (1020, -1000), (-1000, 1020)])
    cfg = config(ext_x=1, ext_y=1, inner=(1, 1, 1, 1), outer=(1, 1, 1, 1))
    words = model.walk(coords, 0, cfg, 32)[0]
    # samples at U = 8 i + 4: U + V < 20 keeps (0,0), (1,0), (0,1)
    assert [word_fields(w)["mask"] for w in words] == [0x103]


# tile and top models

def test_tile_model_config_applies_in_order():
    tile = model.TileModel(16)
    first = tile.beat(model.triangle_beat(FULL_VIEW, 1))
    tile.beat(model.config_beat(model.REG_EXTENT, 0x0101))
    second = tile.beat(model.triangle_beat(FULL_VIEW, 2))
    assert len(first) == 8192 * 16
    assert len(second) == 16
    assert tile.tested == [8192 * 16, 16]
    assert word_fields(second[0])["tag"] == 2


def test_top_tags_and_selection():
    top = model.TopModel(16)
    small = unit_triangle([(0, 0), (101, 0), (0, 101)])
    top.packet(model.config_packet(5, model.REG_BIND, 1 | (3 << 1)))
    top.packet(model.triangle_packet(small, 1 << 2))
    top.packet(model.marker_packet())
    top.packet(model.triangle_packet(small, 1 << 3))
    assert top.binding[5] == (1, 3, 0)
    assert top.streams[5] and all(word_fields(w)["tag"] == 1 for w in top.streams[5])
    assert all(word_fields(w)["view"] == 3 for w in top.streams[5])
    assert top.tiles[5].tested[0] > 0
    assert len(top.tiles[5].tested) == 1
    assert top.beats[5][0] == model.config_beat(model.REG_VIEW, 3)


def test_top_bind_drains_old_owner():
    top = model.TopModel(16)
    top.packet(model.config_packet(1, model.REG_BIND, 1 | (2 << 1) | (1 << 5)))
    top.packet(model.config_packet(9, model.REG_BIND, 1 | (2 << 1) | (1 << 5)))
    assert top.binding[1] == (0, 0, 0)
    assert top.binding[9] == (1, 2, 1)
    top.packet(model.config_packet(9, model.REG_BIND, 0))
    assert top.binding[9] == (0, 0, 0)
    assert top.beats[9] == [model.config_beat(model.REG_VIEW, 2 | 16)]


def test_top_forwards_tile_writes_and_ignores_reserved():
    top = model.TopModel(16)
    top.packet(model.config_packet(4, model.REG_EXTENT, 0x0202))
    top.packet(model.config_packet(4, 6, 1))
    top.packet(model.config_packet(4, 12, 1))
    assert top.tiles[4].cfg.ext_x == 2
    assert top.beats[4] == [model.config_beat(model.REG_EXTENT, 0x0202)]


# exact widths

def test_extreme_coefficients_fit_their_widths():
    low = model.W_MIN
    high = model.W_MAX
    coords = (low, high, high, high, low, high, low, low, high)
    cfg = config(neg_x=1, neg_y=1)
    result = model.setup(coords, cfg)
    for value in result.A + result.B:
        assert -(1 << 48) <= value < (1 << 48)
    assert -(1 << 73) <= result.det < (1 << 73)
    for u in (0, 4096):
        for v in (0, 4096):
            for a, b, c in zip(result.A, result.B, result.Ceff):
                assert -(1 << 62) <= a * u + b * v + c < (1 << 62)


# independent per-sample evaluation

def walk_order_key(region):
    rx, ry = region
    return (ry // 32, rx // 32, ry % 32 // 8, rx % 32 // 8, ry % 8 // 4, rx % 8 // 4, ry % 4, rx % 4)


def reference_words(coords, tag, cfg, samples):
    result = model.setup(coords, cfg)
    if result is None:
        return []
    across, down = model.STAMP_SHAPES[samples]
    x_range = model.extent_range(cfg.ext_x, cfg.neg_x)
    y_range = model.extent_range(cfg.ext_y, cfg.neg_y)
    regions = [
        (rx, ry)
        for ry in range(*y_range)
        for rx in range(*x_range)
        if (rx + ry) % 2 == cfg.half
    ]
    words = []
    for rx, ry in sorted(regions, key=walk_order_key):
        scale = model.region_scale(rx, ry, cfg)
        count = 16 // scale
        for stamp_y in range(-(-count // down)):
            for stamp_x in range(-(-count // across)):
                mask = 0
                for j in range(down):
                    for i in range(across):
                        col = stamp_x * across + i
                        row = stamp_y * down + j
                        if col >= count or row >= count:
                            continue
                        u = 2 * (16 * rx + col * scale) + scale
                        v = 2 * (16 * ry + row * scale) + scale
                        values = [a * u + b * v + c for a, b, c in zip(result.A, result.B, result.Ceff)]
                        if min(values) >= 0:
                            mask |= 1 << (i + across * j)
                if mask:
                    px = 16 * rx + stamp_x * across * scale
                    py = 16 * ry + stamp_y * down * scale
                    words.append(
                        mask
                        | px << 32
                        | py << 43
                        | cfg.view << 54
                        | model.SCALE_CODES[scale] << 58
                        | tag << 60
                    )
    return words


def random_case(rng):
    ext_x = rng.randint(1, 6)
    ext_y = rng.randint(1, 6)
    cfg = config(
        lens_a=rng.choice([0, 0, rng.randint(-64, 64), rng.randint(-32768, 32767)]),
        lens_b=rng.choice([0, 0, rng.randint(-64, 64), rng.randint(-32768, 32767)]),
        ext_x=ext_x,
        ext_y=ext_y,
        neg_x=rng.randint(0, 1),
        neg_y=rng.randint(0, 1),
        view=rng.randint(0, 15),
        half=rng.randint(0, 1),
    )
    x_range = model.extent_range(ext_x, cfg.neg_x)
    y_range = model.extent_range(ext_y, cfg.neg_y)
    rx = rng.randrange(*x_range)
    ry = rng.randrange(*y_range)
    cfg.inner = (rx, rx + rng.randint(0, 2), ry, ry + rng.randint(0, 2))
    cfg.outer = (max(0, rx - 2), min(127, rx + 3), max(0, ry - 2), min(127, ry + 3))
    coords = []
    for _ in range(3):
        w = rng.choice([4096, 2048, 8192, rng.randint(1000, 9000), rng.randint(-2000, 9000)])
        u = rng.randint(-16, 32 * ext_x + 16) - 32 * ext_x * cfg.neg_x
        v = rng.randint(-16, 32 * ext_y + 16) - 32 * ext_y * cfg.neg_y
        coords += [u * w // 4096, v * w // 4096, w]
    return tuple(coords), cfg


def test_walk_matches_per_sample_evaluation():
    rng = random.Random(7)
    checked = 0
    for case in range(300):
        coords, cfg = random_case(rng)
        samples = (8, 16, 32)[case % 3]
        words, tested = model.walk(coords, case % 16, cfg, samples)
        assert words == reference_words(coords, case % 16, cfg, samples), f"case {case}"
        checked += len(words)
    assert checked > 2000
