from dataclasses import dataclass, field
from functools import lru_cache

LANES = 16
TABLE_WORDS = 256

PKT_TRIANGLE = 1
PKT_CONFIG = 2

COMB_KEEP = 0
COMB_REPLACE = 1
COMB_MIN = 2
COMB_MAX = 3

RATE_1X1 = 0b0000
RATE_1X2 = 0b0001
RATE_2X1 = 0b0100
RATE_2X2 = 0b0101
RATE_2X4 = 0b0110
RATE_4X2 = 0b1001
RATE_4X4 = 0b1010
SUPPORTED_RATES = (RATE_1X1, RATE_1X2, RATE_2X1, RATE_2X2, RATE_2X4, RATE_4X2, RATE_4X4)
TWO_BEAT_RATES = (RATE_1X1, RATE_1X2, RATE_2X1)

SAMPLES_FOUR = ((6, 2), (14, 6), (2, 10), (10, 14))
SAMPLE_ONE = (8, 8)

UNORM24_MAX = (1 << 24) - 1


class UndefinedTableRead(Exception):
    """A tile combined a rate-table word that was never written."""


def field_of(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def wrap48(value):
    return signed(value, 48)


def legal_rate(code):
    return code if code in SUPPORTED_RATES else RATE_1X1


def combine_rate(combiner, draw, table):
    draw = legal_rate(draw)
    if combiner == COMB_KEEP:
        return draw
    table = legal_rate(table)
    if combiner == COMB_REPLACE:
        return table
    pick = min if combiner == COMB_MIN else max
    width = pick(draw >> 2, table >> 2)
    height = pick(draw & 3, table & 3)
    return (width << 2) | height


def rate_size(code):
    return 1 << (code >> 2), 1 << (code & 3)


def unorm16_min(value):
    high = value >> 8
    low = value & 0xFF
    return high - 1 if 257 * low < high else high


def unorm16_max(value):
    high = value >> 8
    low = value & 0xFF
    return high + 1 if 257 * low > high else high


def depth_range(zmin, zmax):
    low = min(max(zmin >> 8, 0), UNORM24_MAX)
    high = min(max(-((-zmax) >> 8), 0), UNORM24_MAX)
    return unorm16_min(low) | (unorm16_max(high) << 16)


def fnv_hash(beats):
    value = 0xCBF29CE484222325
    for beat in beats:
        for word in range(5):
            value ^= (beat >> (64 * word)) & 0xFFFFFFFFFFFFFFFF
            value = (value * 0x00000100000001B3) & 0xFFFFFFFFFFFFFFFF
    return value


# sample index in a block: ((py * 4) + px) * 4 + s
def _coverage_permutation(code):
    width, height = rate_size(code)
    across = 4 // width
    order = [0] * 64
    for py in range(4):
        for px in range(4):
            cx, i = divmod(px, width)
            cy, j = divmod(py, height)
            coarse = cy * across + cx
            for s in range(4):
                order[(py * 4 + px) * 4 + s] = 4 * (coarse * width * height + j * width + i) + s
    return order


def _byte_tables(order):
    tables = []
    for byte in range(8):
        table = []
        for value in range(256):
            mask = 0
            for bit in range(8):
                if value >> bit & 1:
                    mask |= 1 << order[byte * 8 + bit]
            table.append(mask)
        tables.append(table)
    return tables


COVERAGE_ORDER = {code: _coverage_permutation(code) for code in SUPPORTED_RATES}
COVERAGE_TABLES = {code: _byte_tables(order) for code, order in COVERAGE_ORDER.items()}


def reorder_coverage(mask, code):
    tables = COVERAGE_TABLES[code]
    result = 0
    for byte in range(8):
        chunk = (mask >> (8 * byte)) & 0xFF
        if chunk:
            result |= tables[byte][chunk]
    return result


@lru_cache(maxsize=None)
def pixel_mask(first_column, last_column, first_row, last_row, samples4):
    per_pixel = 0xF if samples4 else 0x1
    mask = 0
    for py in range(first_row, last_row + 1):
        for px in range(first_column, last_column + 1):
            mask |= per_pixel << ((py * 4 + px) * 4)
    return mask


@dataclass
class Triangle:
    tag: int
    x0: int
    x1: int
    y0: int
    y1: int
    edges: tuple
    z0: int
    dzx: int
    dzy: int
    samples4: int
    draw_rate: int
    combiner: int
    depth_offsets: dict = field(default_factory=dict)


@dataclass
class TriangleOutcome:
    tag: int
    dropped: bool
    owned_tiles: int
    tiles: int


@dataclass
class Tile:
    triangle: int
    tx: int
    ty: int
    rate: int
    first: bool
    rate_change: bool
    lanes: int


@dataclass
class Segment:
    packets: int = 0
    lanes: list = field(default_factory=lambda: [[] for _ in range(LANES)])
    tiles: list = field(default_factory=list)
    rate_changes: int = 0
    triangles: list = field(default_factory=list)

    def triangles_with_tiles(self):
        return sum(1 for outcome in self.triangles if outcome.tiles)

    def beat_counts(self):
        return [len(beats) for beats in self.lanes]

    def hashes(self):
        return [fnv_hash(beats) for beats in self.lanes]


def decode_triangle(packet):
    edges = []
    for i in range(3):
        base = 96 + 96 * i
        edges.append((
            signed(field_of(packet, base, 24), 24),
            signed(field_of(packet, base + 24, 24), 24),
            signed(field_of(packet, base + 48, 48), 48),
        ))
    return dict(
        tag=field_of(packet, 4, 16),
        x0=field_of(packet, 20, 12),
        x1=field_of(packet, 32, 12),
        y0=field_of(packet, 44, 11),
        y1=field_of(packet, 55, 11),
        edges=tuple(edges),
        z0=signed(field_of(packet, 384, 48), 48),
        dzx=signed(field_of(packet, 432, 32), 32),
        dzy=signed(field_of(packet, 464, 32), 32),
    )


class RastModel:

    def __init__(self, engine_id, exact=False):
        self.engine_id = engine_id & 7
        self.exact = exact
        self.table = [None] * TABLE_WORDS
        self.reset()

    def reset(self):
        self.samples4 = 0
        self.draw_rate = RATE_1X1
        self.combiner = COMB_KEEP
        self.previous_rate = RATE_1X1

    def table_nibble(self, word, nibble):
        data = self.table[word]
        if data is None:
            raise UndefinedTableRead(f"rate-table word {word} read before it was written")
        return (data >> (4 * nibble)) & 0xF

    def run(self, packets):
        segment = Segment()
        for packet in packets:
            segment.packets += 1
            kind = packet & 0xF
            if kind == PKT_CONFIG:
                self.configure(packet)
            elif kind == PKT_TRIANGLE:
                self.triangle(packet, segment)
        return segment

    def configure(self, packet):
        if packet >> 4 & 1:
            self.samples4 = packet >> 5 & 1
        if packet >> 6 & 1:
            self.draw_rate = field_of(packet, 8, 4)
        if packet >> 7 & 1:
            self.combiner = field_of(packet, 12, 2)
        if packet >> 14 & 1:
            address = field_of(packet, 16, 12)
            if address < TABLE_WORDS:
                self.table[address] = field_of(packet, 64, 64)

    # walk and issue
    def triangle(self, packet, segment):
        fields = decode_triangle(packet)
        triangle = Triangle(samples4=self.samples4, draw_rate=self.draw_rate,
                            combiner=self.combiner, **fields)
        index = len(segment.triangles)
        outcome = TriangleOutcome(tag=triangle.tag, dropped=False, owned_tiles=0, tiles=0)
        segment.triangles.append(outcome)
        if triangle.x1 < triangle.x0 or triangle.y1 < triangle.y0:
            outcome.dropped = True
            return

        column = self.engine_id % 4
        row = self.engine_id // 4
        first = True
        for ty in range(triangle.y0 >> 4, (triangle.y1 >> 4) + 1):
            if ty % 2 != row:
                continue
            for tx in range(triangle.x0 >> 4, (triangle.x1 >> 4) + 1):
                if tx % 4 != column:
                    continue
                outcome.owned_tiles += 1
                if not first and not self.corner_test(triangle, tx, ty):
                    continue
                self.issue(triangle, index, tx, ty, first, segment)
                outcome.tiles += 1
                first = False

    def corner_test(self, triangle, tx, ty):
        for a, b, c in triangle.edges:
            value = wrap48(a * 4096 * tx + b * 4096 * ty + c)
            if value + 4096 * (max(a, 0) + max(b, 0)) < 0:
                return False
        return True

    def tile_rate(self, triangle, tx, ty):
        if triangle.combiner == COMB_KEEP:
            return combine_rate(COMB_KEEP, triangle.draw_rate, RATE_1X1)
        u = tx // 4
        v = ty // 2
        nibble = self.table_nibble(4 * v + u // 16, u % 16)
        return combine_rate(triangle.combiner, triangle.draw_rate, nibble)

    def issue(self, triangle, index, tx, ty, first, segment):
        rate = self.tile_rate(triangle, tx, ty)
        change = rate != self.previous_rate
        self.previous_rate = rate
        if change:
            segment.rate_changes += 1

        lanes = 0
        for lane in range(LANES):
            bx = lane % 4
            by = lane // 4
            left = 16 * tx + 4 * bx
            top = 16 * ty + 4 * by
            if left > triangle.x1 or left + 3 < triangle.x0:
                continue
            if top > triangle.y1 or top + 3 < triangle.y0:
                continue
            lanes |= 1 << lane
            beats = self.lane_result(triangle, tx, ty, bx, by, rate, first)
            segment.lanes[lane].extend(beats)
        segment.tiles.append(Tile(index, tx, ty, rate, first, change, lanes))

    # lane
    def block_coverage(self, triangle, left, top):
        mask = pixel_mask(max(triangle.x0 - left, 0), min(triangle.x1 - left, 3),
                          max(triangle.y0 - top, 0), min(triangle.y1 - top, 3), triangle.samples4)
        positions = SAMPLES_FOUR if triangle.samples4 else (SAMPLE_ONE,)
        for a, b, c in triangle.edges:
            if not mask:
                break
            if self.exact:
                mask &= self.edge_mask(a, b, c, left, top, positions)
                continue
            # Bound the block's samples from its corners and test one by one only
            # when the bounds straddle zero or leave the 48-bit range.
            origin = a * 256 * left + b * 256 * top + c
            span = 4 * 256
            low = origin + min(a, 0) * span + min(b, 0) * span
            high = origin + max(a, 0) * span + max(b, 0) * span
            inside48 = -(1 << 47) <= low and high < (1 << 47)
            if inside48 and low >= 0:
                continue
            if inside48 and high < 0:
                mask = 0
                continue
            mask &= self.edge_mask(a, b, c, left, top, positions)
        return mask

    @staticmethod
    def edge_mask(a, b, c, left, top, positions):
        mask = 0
        for py in range(4):
            for px in range(4):
                for s, (sx, sy) in enumerate(positions):
                    x = 256 * (left + px) + 16 * sx
                    y = 256 * (top + py) + 16 * sy
                    if wrap48(a * x + b * y + c) >= 0:
                        mask |= 1 << ((py * 4 + px) * 4 + s)
        return mask

    def lane_result(self, triangle, tx, ty, bx, by, rate, first):
        left = 16 * tx + 4 * bx
        top = 16 * ty + 4 * by
        coverage = self.block_coverage(triangle, left, top)
        if not coverage and not first:
            return []

        if self.exact or not self.depth_linear(triangle, left, top):
            ranges = self.block_ranges(triangle, left, top, rate)
        else:
            ranges = self.block_ranges_linear(triangle, left, top, rate)

        two_beats = rate in TWO_BEAT_RATES
        beat = tx | ty << 8 | rate << 16 | triangle.samples4 << 20
        beat |= int(two_beats) << 21 | int(first) << 22 | triangle.tag << 24
        beat |= (coverage if rate == RATE_1X1 else reorder_coverage(coverage, rate)) << 64
        for r, value in enumerate(ranges[:6]):
            beat |= value << (128 + 32 * r)
        if not two_beats:
            return [beat]
        second = 0
        for r, value in enumerate(ranges[6:]):
            second |= value << (32 * r)
        return [beat, second]

    @staticmethod
    def block_ranges(triangle, left, top, rate):
        width, height = rate_size(rate)
        across = 4 // width
        down = 4 // height
        depth = {}
        for k in range(across + 1):
            for m in range(down + 1):
                x = left + width * k
                y = top + height * m
                depth[k, m] = wrap48(triangle.z0 + triangle.dzx * x + triangle.dzy * y)
        ranges = []
        for cy in range(down):
            for cx in range(across):
                corners = (depth[cx, cy], depth[cx + 1, cy], depth[cx, cy + 1], depth[cx + 1, cy + 1])
                ranges.append(depth_range(min(corners), max(corners)))
        return ranges

    @staticmethod
    def depth_linear(triangle, left, top):
        for x in (left, left + 4):
            for y in (top, top + 4):
                value = triangle.z0 + triangle.dzx * x + triangle.dzy * y
                if not -(1 << 47) <= value < (1 << 47):
                    return False
        return True

    # Without wrap the plane is linear over the block, so each coarse pixel's
    # extremes sit at fixed corner offsets that are worked out once a rate.
    @staticmethod
    def block_ranges_linear(triangle, left, top, rate):
        offsets = triangle.depth_offsets.get(rate)
        if offsets is None:
            width, height = rate_size(rate)
            step_x = triangle.dzx * width
            step_y = triangle.dzy * height
            low = min(step_x, 0) + min(step_y, 0)
            high = max(step_x, 0) + max(step_y, 0)
            offsets = [(step_x * cx + step_y * cy + low, step_x * cx + step_y * cy + high)
                       for cy in range(4 // height) for cx in range(4 // width)]
            triangle.depth_offsets[rate] = offsets
        origin = triangle.z0 + triangle.dzx * left + triangle.dzy * top
        ranges = []
        top_value = UNORM24_MAX
        for low, high in offsets:
            value = (origin + low) >> 8
            if value <= 0:
                minimum = 0
            elif value >= top_value:
                minimum = 0xFFFF
            else:
                above = value >> 8
                minimum = above - 1 if 257 * (value & 0xFF) < above else above
            value = -((-(origin + high)) >> 8)
            if value <= 0:
                maximum = 0
            elif value >= top_value:
                maximum = 0xFFFF
            else:
                above = value >> 8
                maximum = above + 1 if 257 * (value & 0xFF) > above else above
            ranges.append(minimum | maximum << 16)
        return ranges
