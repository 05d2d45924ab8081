from dataclasses import dataclass, replace

COORD_W = 24
LENS_W = 16
LENS_FRAC = 14
HALF_PX_SHIFT = 12
VIEW_REGIONS = 128
REGION_PX = 16
TAG_W = 4
TILES = 16

W_MIN = -(1 << (COORD_W - 1))
W_MAX = (1 << (COORD_W - 1)) - 1
MASK64 = (1 << 64) - 1

KIND_TRIANGLE = 0x1
KIND_CONFIG = 0x2
KIND_MARKER = 0x3

REG_LENS = 0
REG_EXTENT = 1
REG_SCALE_INNER = 2
REG_SCALE_OUTER = 3
REG_VIEW = 4
REG_BIND = 8

CONFIG_BIT = 239
TAG_LSB = 216

# samples across and down a stamp
STAMP_SHAPES = {8: (4, 2), 16: (4, 4), 32: (8, 4)}

# coverage word field code of each grid scale
SCALE_CODES = {1: 0, 2: 1, 4: 2}

# descent: child block size in pixels and children per axis, by level
DESCENT_LEVELS = ((512, 4), (128, 4), (64, 2), (16, 4))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def field(value, lsb, bits):
    return (value >> lsb) & ((1 << bits) - 1)


def sign(value):
    return (value > 0) - (value < 0)


# reset values, rectangles as (x0, x1, y0, y1)
@dataclass
class TileConfig:
    lens_a: int = 0
    lens_b: int = 0
    ext_x: int = 128
    ext_y: int = 128
    neg_x: int = 0
    neg_y: int = 0
    inner: tuple = (0, 127, 0, 127)
    outer: tuple = (0, 127, 0, 127)
    view: int = 0
    half: int = 0

    # reserved register numbers change nothing
    def write(self, reg, data):
        if reg == REG_LENS:
            self.lens_a = to_signed(field(data, 0, LENS_W), LENS_W)
            self.lens_b = to_signed(field(data, 16, LENS_W), LENS_W)
        elif reg == REG_EXTENT:
            self.ext_x = field(data, 0, 8)
            self.ext_y = field(data, 8, 8)
            self.neg_x = field(data, 16, 1)
            self.neg_y = field(data, 17, 1)
        elif reg == REG_SCALE_INNER:
            self.inner = unpack_rect(data)
        elif reg == REG_SCALE_OUTER:
            self.outer = unpack_rect(data)
        elif reg == REG_VIEW:
            self.view = field(data, 0, 4)
            self.half = field(data, 4, 1)

    def copy(self):
        return replace(self)


def unpack_rect(data):
    return (field(data, 0, 7), field(data, 8, 7), field(data, 16, 7), field(data, 24, 7))


def pack_rect(rect):
    x0, x1, y0, y1 = rect
    return x0 | (x1 << 8) | (y0 << 16) | (y1 << 24)


# a and b in 2.14, ties to even, then saturated
def wprime(w, x, y, a, b):
    total = (w << LENS_FRAC) + a * x + b * y
    quotient = total >> LENS_FRAC
    remainder = total - (quotient << LENS_FRAC)
    half = 1 << (LENS_FRAC - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return max(W_MIN, min(W_MAX, quotient))


# det is D before orientation
@dataclass
class Setup:
    A: list
    B: list
    Ceff: list
    det: int
    wp: tuple
    window: tuple


def top_left(a, b):
    return a > 0 or (a == 0 and b > 0)


# oriented edges, or None when culled
def setup(coords, cfg):
    xs = coords[0::3]
    ys = coords[1::3]
    ws = coords[2::3]
    wp = tuple(wprime(ws[i], xs[i], ys[i], cfg.lens_a, cfg.lens_b) for i in range(3))

    a_raw = []
    b_raw = []
    c_raw = []
    for i in range(3):
        j = (i + 1) % 3
        k = (i + 2) % 3
        a_raw.append(ys[j] * wp[k] - ys[k] * wp[j])
        b_raw.append(wp[j] * xs[k] - wp[k] * xs[j])
        c_raw.append(xs[j] * ys[k] - xs[k] * ys[j])
    det = wp[0] * c_raw[0] + wp[1] * c_raw[1] + wp[2] * c_raw[2]

    if det == 0 or max(wp) <= 0:
        return None

    orient = sign(det)
    a_edge = [orient * a for a in a_raw]
    b_edge = [orient * b for b in b_raw]
    ceff = []
    for i in range(3):
        value = (orient * c_raw[i]) << HALF_PX_SHIFT
        value -= cfg.neg_x * (a_edge[i] << HALF_PX_SHIFT)
        value -= cfg.neg_y * (b_edge[i] << HALF_PX_SHIFT)
        if not top_left(a_edge[i], b_edge[i]):
            value -= 1
        ceff.append(value)
    window = (vertex_range(xs, wp, cfg.neg_x), vertex_range(ys, wp, cfg.neg_y))
    return Setup(a_edge, b_edge, ceff, det, wp, window)


# half-open region range of the vertices on one axis, the whole view unless
# every vertex is in front
def vertex_range(coords, wp, negative):
    if min(wp) <= 0:
        return 0, VIEW_REGIONS
    places = [(VIEW_REGIONS * (c + negative * w)) // w for c, w in zip(coords, wp)]
    low = min(max(p, 0) for p in places)
    high = max(min(p + 1, VIEW_REGIONS) for p in places)
    return min(low, VIEW_REGIONS), max(high, 0)


# half-open region range on one axis
def extent_range(ext, negative):
    ext = min(ext, VIEW_REGIONS)
    if negative:
        return VIEW_REGIONS - ext, VIEW_REGIONS
    return 0, ext


def limit_range(first, second):
    low = max(first[0], second[0])
    high = min(first[1], second[1])
    return (low, high) if low < high else (0, 0)


# a region of the tile's half in the block, the extent and the window
def block_holds_half(bx, by, size, x_range, y_range, half):
    x_low = max(bx // REGION_PX, x_range[0])
    x_high = min((bx + size) // REGION_PX, x_range[1])
    y_low = max(by // REGION_PX, y_range[0])
    y_high = min((by + size) // REGION_PX, y_range[1])
    if x_low >= x_high or y_low >= y_high:
        return False
    if x_high - x_low > 1 or y_high - y_low > 1:
        return True
    return (x_low + y_low) % 2 == half


def block_survives_edges(edges, bx, by, size):
    for a, b, c in edges:
        u = 2 * bx
        v = 2 * by
        if a > 0:
            u += 2 * size
        if b > 0:
            v += 2 * size
        if a * u + b * v + c < 0:
            return False
    return True


# surviving regions in walk order
def descent(setup_result, cfg):
    edges = list(zip(setup_result.A, setup_result.B, setup_result.Ceff))
    x_range = limit_range(extent_range(cfg.ext_x, cfg.neg_x), setup_result.window[0])
    y_range = limit_range(extent_range(cfg.ext_y, cfg.neg_y), setup_result.window[1])
    regions = []

    def visit(level, node_x, node_y):
        size, count = DESCENT_LEVELS[level]
        last = level == len(DESCENT_LEVELS) - 1
        for row in range(count):
            for col in range(count):
                bx = node_x + col * size
                by = node_y + row * size
                if not block_holds_half(bx, by, size, x_range, y_range, cfg.half):
                    continue
                if not block_survives_edges(edges, bx, by, size):
                    continue
                if last:
                    regions.append((bx // REGION_PX, by // REGION_PX))
                else:
                    visit(level + 1, bx, by)

    visit(0, 0, 0)
    return regions


def in_rect(rx, ry, rect):
    x0, x1, y0, y1 = rect
    return x0 <= rx <= x1 and y0 <= ry <= y1


def region_scale(rx, ry, cfg):
    if in_rect(rx, ry, cfg.inner):
        return 1
    if in_rect(rx, ry, cfg.outer):
        return 2
    return 4


def stamps_per_region(scale, stamp_samples):
    across, down = STAMP_SHAPES[stamp_samples]
    samples = REGION_PX // scale
    return -(-samples // across) * -(-samples // down)


# [low, high) of i in [0, count) where base + i * step >= 0
def covered_span(base, step, count):
    if step == 0:
        if base >= 0:
            return 0, count
        return 0, 0
    if step > 0:
        return max(0, -(base // step)), count
    if base < 0:
        return 0, 0
    return 0, min(count, base // -step + 1)


# one covered-sample mask per row
def region_rows(edges, rx, ry, scale):
    samples = REGION_PX // scale
    u0 = 2 * REGION_PX * rx + scale
    v0 = 2 * REGION_PX * ry + scale
    row_bases = [a * u0 + b * v0 + c for a, b, c in edges]
    column_steps = [a * 2 * scale for a, _, _ in edges]
    row_steps = [b * 2 * scale for _, b, _ in edges]
    rows = []
    for _ in range(samples):
        low = 0
        high = samples
        for base, step in zip(row_bases, column_steps):
            edge_low, edge_high = covered_span(base, step, samples)
            low = max(low, edge_low)
            high = min(high, edge_high)
        if low < high:
            rows.append(((1 << (high - low)) - 1) << low)
        else:
            rows.append(0)
        row_bases = [base + step for base, step in zip(row_bases, row_steps)]
    return rows


def region_words(edges, rx, ry, scale, stamp_samples, head):
    across, down = STAMP_SHAPES[stamp_samples]
    samples = REGION_PX // scale
    rows = region_rows(edges, rx, ry, scale)
    if not any(rows):
        return []
    row_mask = (1 << across) - 1
    words = []
    for stamp_y in range(-(-samples // down)):
        for stamp_x in range(-(-samples // across)):
            mask = 0
            for j in range(down):
                row = stamp_y * down + j
                if row < samples:
                    bits = (rows[row] >> (stamp_x * across)) & row_mask
                    mask |= bits << (across * j)
            if mask:
                px = REGION_PX * rx + stamp_x * across * scale
                py = REGION_PX * ry + stamp_y * down * scale
                words.append(head | mask | (px << 32) | (py << 43))
    return words


def walk(coords, tag, cfg, stamp_samples=16):
    if stamp_samples not in STAMP_SHAPES:
        raise ValueError(f"stamp_samples must be 8, 16 or 32, not {stamp_samples}")
    result = setup(coords, cfg)
    if result is None:
        return [], 0
    edges = list(zip(result.A, result.B, result.Ceff))
    words = []
    tested = 0
    for rx, ry in descent(result, cfg):
        scale = region_scale(rx, ry, cfg)
        tested += stamps_per_region(scale, stamp_samples)
        head = (cfg.view << 54) | (SCALE_CODES[scale] << 58) | ((tag & 0xF) << 60)
        words += region_words(edges, rx, ry, scale, stamp_samples, head)
    return words, tested


def unpack_coords(beat):
    return tuple(to_signed(field(beat, 24 * n, COORD_W), COORD_W) for n in range(9))


def pack_coords(coords):
    value = 0
    for n, coord in enumerate(coords):
        value |= (coord & ((1 << COORD_W) - 1)) << (24 * n)
    return value


def triangle_beat(coords, tag):
    return pack_coords(coords) | ((tag & 0xF) << TAG_LSB)


def config_beat(reg, data):
    return (1 << CONFIG_BIT) | ((reg & 0xF) << 64) | (data & MASK64)


def triangle_packet(coords, view_mask):
    return (KIND_TRIANGLE << 252) | pack_coords(coords) | ((view_mask & 0xFFFF) << 216)


def config_packet(tile, reg, data):
    return (KIND_CONFIG << 252) | ((tile & 0xF) << 72) | ((reg & 0xF) << 64) | (data & MASK64)


def marker_packet():
    return KIND_MARKER << 252


class TileModel:
    def __init__(self, stamp_samples=16):
        self.stamp_samples = stamp_samples
        self.cfg = TileConfig()
        self.tested = []

    def beat(self, beat):
        if field(beat, CONFIG_BIT, 1):
            self.cfg.write(field(beat, 64, 4), beat & MASK64)
            return []
        coords = unpack_coords(beat)
        tag = field(beat, TAG_LSB, TAG_W)
        words, tested = walk(coords, tag, self.cfg.copy(), self.stamp_samples)
        self.tested.append(tested)
        return words


class TopModel:
    def __init__(self, stamp_samples=16):
        self.tiles = [TileModel(stamp_samples) for _ in range(TILES)]
        self.binding = [(0, 0, 0) for _ in range(TILES)]
        self.tag = 0
        self.streams = [[] for _ in range(TILES)]
        self.beats = [[] for _ in range(TILES)]

    @property
    def tested(self):
        return [tile.tested for tile in self.tiles]

    def issue(self, tile, beat):
        self.beats[tile].append(beat)
        self.streams[tile] += self.tiles[tile].beat(beat)

    def packet(self, packet):
        kind = field(packet, 252, 4)
        if kind == KIND_TRIANGLE:
            self.triangle(packet)
        elif kind == KIND_CONFIG:
            self.config(packet)

    def triangle(self, packet):
        tag = self.tag
        self.tag = (self.tag + 1) % 16
        view_mask = field(packet, 216, 16)
        beat = triangle_beat(unpack_coords(packet), tag)
        for tile, (bound, view, _) in enumerate(self.binding):
            if bound and field(view_mask, view, 1):
                self.issue(tile, beat)

    def config(self, packet):
        reg = field(packet, 64, 4)
        tile = field(packet, 72, 4)
        data = packet & MASK64
        if reg == REG_BIND:
            self.bind(tile, field(data, 0, 1), field(data, 1, 4), field(data, 5, 1))
        elif reg <= REG_VIEW:
            self.issue(tile, config_beat(reg, data))

    def bind(self, tile, bound, view, half):
        drain = {tile}
        if bound:
            for other, entry in enumerate(self.binding):
                if entry == (1, view, half):
                    drain.add(other)
        for member in drain:
            self.binding[member] = (0, 0, 0)
        if bound:
            self.binding[tile] = (1, view, half)
            self.issue(tile, config_beat(REG_VIEW, view | (half << 4)))
