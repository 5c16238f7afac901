#!/usr/bin/env python3
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rast_model as rm
from gen_cases import config_packet, table_word, triangle_packet

INSIDE = (0, 0, 1)
FULL_SCREEN = (0, 4095, 0, 2047)


def flat(level):
    return (level, 0, 0)


def ranges_of(beats):
    first = beats[0] >> 128
    values = [(first >> (32 * r)) & 0xFFFFFFFF for r in range(6)]
    if len(beats) > 1:
        values += [(beats[1] >> (32 * r)) & 0xFFFFFFFF for r in range(10)]
    return values


def coverage_of(beat):
    return (beat >> 64) & 0xFFFFFFFFFFFFFFFF


def header_rate(beat):
    return (beat >> 16) & 0xF


class DepthRounding(unittest.TestCase):

    def lane_range(self, value):
        model = rm.RastModel(0)
        packets = [config_packet(rate=rm.RATE_4X4),
                   triangle_packet(1, (0, 15, 0, 15), (INSIDE,) * 3, flat(value << 8))]
        beats = model.run(packets).lanes[0]
        self.assertEqual(len(beats), 1)
        entry = ranges_of(beats)[0]
        return entry & 0xFFFF, entry >> 16

    def test_all_ones(self):
        self.assertEqual(self.lane_range(0xFFFFFF), (0xFFFF, 0xFFFF))

    def test_just_above_last_step(self):
        self.assertEqual(self.lane_range(0xFFFF01), (0xFFFE, 0xFFFF))

    def test_half(self):
        self.assertEqual(self.lane_range(0x800000), (0x7FFF, 0x8000))

    def test_rescale_matches_division(self):
        values = list(range(0, 1 << 24, 4099)) + [0, 1, 255, 256, 257, 0x7FFFFF, 0x800000, 0xFFFEFF, 0xFFFF00, 0xFFFFFF]
        values += [257 * k + d for k in range(0, 65536, 97) for d in (-1, 0, 1) if 0 <= 257 * k + d < (1 << 24)]
        for value in values:
            self.assertEqual(rm.unorm16_min(value), value * 65535 // 16777215, hex(value))
            self.assertEqual(rm.unorm16_max(value), -((-value * 65535) // 16777215), hex(value))

    def test_clamps_both_ends(self):
        # corner (0,0) at -1, far corner 2^32 - 3: floor gives -1 and ceil gives 2^24
        steep = (1 << 31) - 1
        model = rm.RastModel(0)
        beats = model.run([triangle_packet(1, (0, 15, 0, 15), (INSIDE,) * 3, (-1, steep, steep))]).lanes[0]
        self.assertEqual(ranges_of(beats)[0], 0xFFFF << 16)


class Coverage(unittest.TestCase):

    def test_sample_on_edge(self):
        # sample 0 of pixel 10 lies at X = 2656; E = X - 2656 holds it, E = 2656 - X - 1 does not
        model = rm.RastModel(0)
        left_edge = ((1, 0, -2656), INSIDE, INSIDE)
        right_edge = ((-1, 0, 2656 - 1), INSIDE, INSIDE)
        box = (10, 10, 0, 0)
        packets = [config_packet(samples4=1, rate=rm.RATE_1X1),
                   triangle_packet(1, box, left_edge, flat(0)),
                   triangle_packet(2, box, right_edge, flat(0))]
        lane = model.run(packets).lanes[2]
        self.assertEqual(coverage_of(lane[0]), 0b1011 << (4 * 2))
        self.assertEqual(coverage_of(lane[2]), 0b0100 << (4 * 2))

    def test_one_sample_at_centre(self):
        model = rm.RastModel(0)
        edges = ((1, 0, -(256 * 5 + 128)), INSIDE, INSIDE)
        packets = [triangle_packet(1, (4, 7, 0, 0), edges, flat(0))]
        beat = model.run(packets).lanes[1][0]
        self.assertEqual(coverage_of(beat), 0x1 << (4 * 1) | 0x1 << (4 * 2) | 0x1 << (4 * 3))

    def test_coarse_order(self):
        # at 2x2, pixel (2, 1) of the block is coarse pixel 1, position j = 1, i = 0
        model = rm.RastModel(0)
        packets = [config_packet(samples4=1, rate=rm.RATE_2X2),
                   triangle_packet(1, (2, 2, 1, 1), (INSIDE,) * 3, flat(0))]
        beat = model.run(packets).lanes[0][0]
        self.assertEqual(coverage_of(beat), 0xF << 24)
        self.assertEqual(header_rate(beat), rm.RATE_2X2)

    def test_first_tile_always_issued(self):
        # only the right half of the screen is inside, so tile (0, 0) fails its test
        model = rm.RastModel(0)
        edges = ((1, 0, -256 * 2048), INSIDE, INSIDE)
        segment = model.run([triangle_packet(9, (0, 4095, 0, 31), edges, flat(0))])
        self.assertEqual([(tile.tx, tile.ty) for tile in segment.tiles[:2]], [(0, 0), (128, 0)])
        self.assertTrue(segment.tiles[0].first)
        self.assertEqual(len(segment.tiles), 1 + 32)
        first = segment.lanes[5][0]
        self.assertEqual(coverage_of(first), 0)
        self.assertEqual((first >> 22) & 1, 1)
        self.assertEqual((first >> 24) & 0xFFFF, 9)


class Ownership(unittest.TestCase):

    def walk(self, engine):
        model = rm.RastModel(engine)
        segment = model.run([triangle_packet(1, (0, 127, 0, 63), (INSIDE,) * 3, flat(0))])
        return [(tile.tx, tile.ty) for tile in segment.tiles]

    def test_engine_0(self):
        self.assertEqual(self.walk(0), [(0, 0), (4, 0), (0, 2), (4, 2)])

    def test_engine_7(self):
        self.assertEqual(self.walk(7), [(3, 1), (7, 1), (3, 3), (7, 3)])

    def test_no_owned_tile(self):
        model = rm.RastModel(7)
        segment = model.run([triangle_packet(1, (0, 47, 0, 15), (INSIDE,) * 3, flat(0))])
        self.assertEqual(segment.tiles, [])
        self.assertEqual(segment.triangles_with_tiles(), 0)


class Rates(unittest.TestCase):

    def test_combiner_table(self):
        cases = (
            (rm.COMB_KEEP, rm.RATE_4X4, rm.RATE_1X2, rm.RATE_4X4),
            (rm.COMB_REPLACE, rm.RATE_4X4, rm.RATE_1X2, rm.RATE_1X2),
            (rm.COMB_MIN, rm.RATE_2X4, rm.RATE_4X2, rm.RATE_2X2),
            (rm.COMB_MAX, rm.RATE_2X4, rm.RATE_4X2, rm.RATE_4X4),
            (rm.COMB_MIN, rm.RATE_1X2, rm.RATE_2X1, rm.RATE_1X1),
            (rm.COMB_MAX, rm.RATE_1X2, rm.RATE_2X1, rm.RATE_2X2),
            (rm.COMB_MAX, rm.RATE_1X2, rm.RATE_4X4, rm.RATE_4X4),
            (rm.COMB_KEEP, 0b0011, rm.RATE_4X4, rm.RATE_1X1),
            (rm.COMB_MAX, 0b1111, rm.RATE_2X2, rm.RATE_2X2),
            (rm.COMB_MIN, rm.RATE_4X4, 0b1011, rm.RATE_1X1),
        )
        for combiner, draw, table, expected in cases:
            self.assertEqual(rm.combine_rate(combiner, draw, table), expected, (combiner, draw, table))

    def test_table_nibble_and_rewrite(self):
        # engine 0, tile (68, 0) is u = 17, nibble 1 of word 1
        model = rm.RastModel(0)
        box = (16 * 68, 16 * 68 + 3, 0, 3)
        word = table_word([rm.RATE_1X1] * 16)
        packets = [
            config_packet(write=(1, word | rm.RATE_4X4 << 4), combiner=rm.COMB_REPLACE),
            triangle_packet(1, box, (INSIDE,) * 3, flat(0)),
            config_packet(write=(1, table_word([rm.RATE_1X2] * 16))),
            triangle_packet(2, box, (INSIDE,) * 3, flat(0)),
            config_packet(write=(0x101, table_word([rm.RATE_2X2] * 16))),
            triangle_packet(3, box, (INSIDE,) * 3, flat(0)),
        ]
        segment = model.run(packets)
        self.assertEqual([tile.rate for tile in segment.tiles], [rm.RATE_4X4, rm.RATE_1X2, rm.RATE_1X2])
        self.assertEqual(segment.rate_changes, 2)
        self.assertEqual([header_rate(beat) for beat in segment.lanes[0]], [rm.RATE_4X4, rm.RATE_1X2, 0, rm.RATE_1X2, 0])

    def test_unwritten_word_is_an_error(self):
        model = rm.RastModel(0)
        packets = [config_packet(combiner=rm.COMB_MAX), triangle_packet(1, (0, 3, 0, 3), (INSIDE,) * 3, flat(0))]
        with self.assertRaises(rm.UndefinedTableRead):
            model.run(packets)

    def test_reset_keeps_table(self):
        model = rm.RastModel(0)
        model.run([config_packet(write=(0, table_word([rm.RATE_2X4] * 16)), samples4=1, rate=rm.RATE_4X4)])
        model.reset()
        segment = model.run([triangle_packet(1, (0, 3, 0, 3), (INSIDE,) * 3, flat(0))])
        self.assertEqual(segment.tiles[0].rate, rm.RATE_1X1)
        self.assertEqual((segment.lanes[0][0] >> 20) & 1, 0)
        segment = model.run([config_packet(combiner=rm.COMB_REPLACE), triangle_packet(2, (0, 3, 0, 3), (INSIDE,) * 3, flat(0))])
        self.assertEqual(segment.tiles[0].rate, rm.RATE_2X4)


class Shortcuts(unittest.TestCase):
    """The model's block bounds must agree with testing every sample and corner."""

    @staticmethod
    def random_packets(rng, count):
        packets = []
        for tag in range(count):
            packets.append(config_packet(samples4=rng.randrange(2), rate=rng.choice(rm.SUPPORTED_RATES)))

            # every third triangle sits on the 48-bit boundary, so values wrap
            near = (1 << 47) - rng.randrange(1 << 36)
            edges = []
            for _ in range(3):
                a = rng.randrange(-(1 << 23), 1 << 23) >> rng.randrange(24)
                b = rng.randrange(-(1 << 23), 1 << 23) >> rng.randrange(24)
                c = rng.randrange(-(1 << 47), 1 << 47) >> rng.randrange(10)
                if tag % 3 == 0:
                    c = rng.choice((near, -near))
                edges.append((a, b, c))
            z0 = rng.randrange(-(1 << 47), 1 << 47) >> rng.randrange(20)
            if tag % 3 == 1:
                z0 = rng.choice((near, -near))
            plane = (z0, rng.randrange(-(1 << 31), 1 << 31) >> rng.randrange(12),
                     rng.randrange(-(1 << 31), 1 << 31) >> rng.randrange(12))

            x0 = rng.randrange(4096)
            y0 = rng.randrange(2048)
            box = (x0, min(4095, x0 + rng.randrange(40)), y0, min(2047, y0 + rng.randrange(40)))
            packets.append(triangle_packet(tag, box, edges, plane))
        return packets

    def test_against_exact(self):
        packets = self.random_packets(random.Random(31), 150)
        fast = rm.RastModel(3).run(packets)
        exact = rm.RastModel(3, exact=True).run(packets)
        self.assertEqual(fast.lanes, exact.lanes)
        self.assertGreater(sum(len(beats) for beats in fast.lanes), 100)


class Hash(unittest.TestCase):

    def test_empty_and_one_beat(self):
        self.assertEqual(rm.fnv_hash([]), 0xCBF29CE484222325)
        value = 0xCBF29CE484222325
        for word in (5, 0, 0, 0, 1 << 63):
            value = ((value ^ word) * 0x100000001B3) % (1 << 64)
        self.assertEqual(rm.fnv_hash([5 | 1 << 319]), value)


if __name__ == "__main__":
    unittest.main()
