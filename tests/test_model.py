import dataclasses
import filecmp
import math
import random
import subprocess
import sys
import tempfile
import unittest
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))

import make_cases
import render_model as model


def round_half_away(numerator, denominator):
    quotient = Fraction(abs(numerator), denominator)
    magnitude = math.floor(quotient + Fraction(1, 2))
    return magnitude if numerator >= 0 else -magnitude


def flat_table(value=0, slope=0):
    return [[(value, slope)] * model.ENTRIES for _ in range(model.ANGLES)]


def record(x0, y0, x1, y1, depth=0x1000, angle=0, layer=0, tile_last=False, band=None):
    return model.EdgeRecord(x0, y0, x1, y1, depth, angle, layer, tile_last, band)


def random_band(generator):
    rows = sorted(generator.randint(0, 31) for _ in range(2))
    columns = sorted(generator.randint(0, 63) for _ in range(2))
    if generator.randint(0, 3) == 0:
        rows.reverse()
    if generator.randint(0, 3) == 0:
        columns.reverse()
    return model.Band(*rows, *columns)


TABLE = make_cases.build_table()


# walls, rectangles and fills

def split_walls():
    walls = [
        (make_cases.wall((2, 1), (22, 31), 0x1000, 30, 0), [(10, 13)]),
        (make_cases.wall((60, 3), (40, 29), -0x0A00, 12, 1), [(55, 9.5), (50, 16)]),
        (make_cases.wall((-4, 20), (70, 6), 0x7FFF, 45, 0), [(33, 13)]),
        (make_cases.wall((30, -5), (30, 40), -0x8000, 3, 1), [(30, 12.5), (30, 20)]),
        (make_cases.wall((5, 16), (60, 16), 0x0800, 58, 0), [(30, 16)]),
    ]
    pairs = [(edge, make_cases.split_wall(edge, [make_cases.pixel_point(vertex) for vertex in vertices]))
             for edge, vertices in walls]

    generator = random.Random(17)
    while len(pairs) < 40:
        x0, x1 = generator.randint(-1500, 17500), generator.randint(-1500, 17500)
        y0, y1 = generator.randint(-1500, 9500), generator.randint(-1500, 9500)
        if (x0, y0) == (x1, y1):
            continue
        edge = record(x0, y0, x1, y1, generator.randint(-32768, 32767), generator.randint(0, 63),
                      generator.randint(0, 1))
        if generator.randint(0, 1):
            edge = dataclasses.replace(edge, band=model.edge_band(edge))
        steps = generator.randint(2, 4)
        vertices = [(x0 + (x1 - x0) * step // steps, y0 + (y1 - y0) * step // steps) for step in range(1, steps)]
        pairs.append((edge, make_cases.split_wall(edge, vertices)))
    return pairs


RECTANGLES = [
    ((12, 4, 52, 28), 0x1400, 0),
    ((6, 2, 40, 26), -0x0C00, 1),
    ((0, 0, 64, 32), 0x7FFF, 0),
    ((3, 3, 60, 29), -0x8000, 1),
    ((20, 10, 45, 31), 0x0321, 0),
]

CHROME_DEPTHS = (1, -1, 0x1234, -0x1234, 0x7FFF, -0x8000, 0x7FFE, -0x7FFF)


def wall_height(table, start, end, depth, x, y):
    nx, ny = model.edge_normal(end[0] - start[0], end[1] - start[1])
    offset = model.edge_offset(nx, ny, *start)
    entry, fraction = model.table_position(model.pixel_distance(nx, ny, offset, x, y))
    value, slope = table[make_cases.WALL_ANGLE][entry]
    return model.scale_depth(model.interpolate(value, slope, fraction), depth)


def in_grown_box(start, end, x, y):
    centre_x, centre_y = 256 * x + 128, 256 * y + 128
    return (min(start[0], end[0]) - 2048 <= centre_x <= max(start[0], end[0]) + 2048
            and min(start[1], end[1]) - 2048 <= centre_y <= max(start[1], end[1]) + 2048)


def beyond_span(start, end, x, y):
    centre_x, centre_y = 256 * x + 128, 256 * y + 128
    dx, dy = end[0] - start[0], end[1] - start[1]
    along = Fraction((centre_x - start[0]) * dx + (centre_y - start[1]) * dy, dx * dx + dy * dy)
    along = min(max(along, Fraction(0)), Fraction(1))
    return (centre_x - start[0] - along * dx) ** 2 + (centre_y - start[1] - along * dy) ** 2 > 2048 ** 2


def rectangle_map(corners, depth):
    left, top, right, bottom = corners
    points = [(256 * x, 256 * y) for x, y in ((left, top), (right, top), (right, bottom), (left, bottom))]
    walls = [(points[i], points[(i + 1) % 4]) for i in range(4)]
    heights = {}
    for y in range(32):
        for x in range(64):
            inside = 256 * left < 256 * x + 128 < 256 * right and 256 * top < 256 * y + 128 < 256 * bottom
            far = inside and all(beyond_span(start, end, x, y) for start, end in walls)
            near = [wall_height(TABLE, start, end, depth, x, y)
                    for start, end in walls if in_grown_box(start, end, x, y)]
            heights[x, y] = (far, near)
    return heights


def band_records():
    return [
        make_cases.wall((13, 8), (21, 11), 0x1100, 25, 1, model.Band(9, 9, 14, 19)),
        make_cases.wall((1, 4), (14, 8), 0x0C00, 40, 0, model.Band(5, 6, 2, 13)),
        make_cases.wall((40, 0), (41, 31), -0x2000, 7, 0, model.Band(0, 31, 33, 48)),
        make_cases.wall((0, 0), (63, 31), 0x4000, 50, 1, model.Band(3, 30, 1, 62)),
        make_cases.wall((50, 20), (60, 25), 0x1000, 20, 0, model.Band(20, 25, 59, 63)),
    ]


class Rounding(unittest.TestCase):
    def test_ties_away_from_zero(self):
        cases = [
            (1, 1, 1), (-1, 1, -1), (3, 1, 2), (-3, 1, -2),
            (2, 2, 1), (-2, 2, -1), (6, 2, 2), (-6, 2, -2),
            (1, 2, 0), (-1, 2, 0), (3, 2, 1), (-3, 2, -1), (-5, 2, -1),
            (64, 7, 1), (-64, 7, -1), (192, 7, 2), (-192, 7, -2),
            (0, 15, 0), (-16384, 15, -1), (16383, 15, 0), (-16383, 15, 0),
        ]
        for value, shift, expected in cases:
            with self.subTest(value=value, shift=shift):
                self.assertEqual(model.rnd(value, shift), expected)

    def test_matches_exact_rounding(self):
        generator = random.Random(7)
        for _ in range(20000):
            shift = generator.randint(1, 27)
            value = generator.randint(-(1 << 40), 1 << 40)
            self.assertEqual(model.rnd(value, shift), round_half_away(value, 1 << shift))


class Saturation(unittest.TestCase):
    def test_limits(self):
        self.assertEqual(model.sat16(32767), 32767)
        self.assertEqual(model.sat16(32768), 32767)
        self.assertEqual(model.sat16(1 << 40), 32767)
        self.assertEqual(model.sat16(-32768), -32768)
        self.assertEqual(model.sat16(-32769), -32768)
        self.assertEqual(model.sat16(-(1 << 40)), -32768)

    def test_accumulate(self):
        self.assertEqual(model.accumulate(32000, 767), 32767)
        self.assertEqual(model.accumulate(32000, 768), 32767)
        self.assertEqual(model.accumulate(32767, 32767), 32767)
        self.assertEqual(model.accumulate(32767, -1), 32766)
        self.assertEqual(model.accumulate(-32000, -768), -32768)
        self.assertEqual(model.accumulate(-32000, -769), -32768)
        self.assertEqual(model.accumulate(-32768, -32768), -32768)
        self.assertEqual(model.accumulate(-32768, 1), -32767)


class Clamp(unittest.TestCase):
    def test_lane_distances(self):
        cases = [
            (-32768, 0, 0), (-2048, 0, 0), (-1, 7, 255), (0, 8, 0),
            (2047, 15, 255), (2048, 15, 255), (32767, 15, 255),
            (-2047, 0, 1), (-1793, 0, 255), (-1792, 1, 0), (255, 8, 255), (256, 9, 0),
        ]
        for distance, entry, fraction in cases:
            with self.subTest(distance=distance):
                self.assertEqual(model.table_position(distance), (entry, fraction))


class PixelSteps(unittest.TestCase):
    def test_interpolation(self):
        self.assertEqual(model.interpolate(40000, 1000, 128), 41000)
        self.assertEqual(model.interpolate(100, -1, 64), 99)
        self.assertEqual(model.interpolate(100, 1, 64), 101)
        self.assertEqual(model.interpolate(100, -3, 64), 98)
        self.assertEqual(model.interpolate(65535, 32767, 255), 65535)
        self.assertEqual(model.interpolate(65000, 600, 255), 65535)
        self.assertEqual(model.interpolate(0, -32768, 255), 0)
        self.assertEqual(model.interpolate(500, -300, 255), 0)
        self.assertEqual(model.interpolate(65535, -32768, 255), 255)

    def test_depth_scaling(self):
        self.assertEqual(model.scale_depth(41000, 4096), 2563)
        self.assertEqual(model.scale_depth(41000, -4096), -2563)
        self.assertEqual(model.scale_depth(65535, 32767), 32767)
        self.assertEqual(model.scale_depth(65535, -32768), -32768)
        self.assertEqual(model.scale_depth(0, -32768), 0)
        self.assertEqual(model.scale_depth(1, -32768), -1)
        self.assertEqual(model.scale_depth(1, 32768 // 2), 0)


class Normal(unittest.TestCase):
    def test_table(self):
        self.assertEqual(len(model.RSQRT), 96)
        self.assertEqual(min(model.RSQRT), 32)
        self.assertEqual(max(model.RSQRT), 127)
        self.assertEqual(model.RSQRT[32], 32515)
        self.assertEqual(model.RSQRT[64], 23080)
        self.assertEqual(model.RSQRT[127], 16416)
        for index, value in model.RSQRT.items():
            self.assertEqual(value, (math.isqrt(2**38 // (2 * index + 1)) + 1) // 2)

    def test_axis_aligned(self):
        self.assertEqual(model.edge_normal(256, 0), (0, 32765))
        self.assertEqual(model.edge_normal(-256, 0), (0, -32765))
        self.assertEqual(model.edge_normal(0, 256), (-32765, 0))
        self.assertEqual(model.edge_normal(0, -256), (32765, 0))
        self.assertEqual(model.edge_normal(1, 0), (0, 32765))
        self.assertEqual(model.edge_normal(65535, 0), (0, 32767))
        self.assertEqual(model.edge_normal(-65535, 0), (0, -32768))

    def test_diagonal(self):
        self.assertEqual(model.edge_normal(256, 256), (-23170, 23170))
        self.assertEqual(model.edge_normal(1, 1), (-23170, 23170))
        self.assertEqual(model.edge_normal(-256, 256), (-23170, -23170))
        self.assertEqual(model.edge_normal(-65535, -65535), (23170, -23170))
        self.assertEqual(model.edge_normal(3, 4), (-26214, 19660))

    def test_newton_steps(self):
        self.assertEqual(model.normal_exponent(65536), 8)
        self.assertEqual(model.normal_exponent(1), 16)
        self.assertEqual(model.normal_exponent(1 << 32), 0)
        self.assertEqual(model.normal_exponent((1 << 32) - 1), 1)
        self.assertEqual(model.rsqrt_newton(1 << 14), 131060)

    def test_zero_length(self):
        self.assertIsNone(model.edge_normal(0, 0))
        zero = record(500, 700, 500, 700, tile_last=True)
        self.assertEqual(model.edge_lanes(zero, flat_table(30000, 0)), [])
        self.assertEqual(model.issue_slots([zero]), (0, 1))

    def test_unit_length_and_direction(self):
        generator = random.Random(11)
        for _ in range(5000):
            dx = generator.randint(-65535, 65535) >> generator.randint(0, 16)
            dy = generator.randint(-65535, 65535) >> generator.randint(0, 16)
            normal = model.edge_normal(dx, dy)
            if dx == 0 and dy == 0:
                self.assertIsNone(normal)
                continue
            length = math.hypot(dx, dy)
            self.assertLessEqual(abs(normal[0] + dy / length * 32768), 4)
            self.assertLessEqual(abs(normal[1] - dx / length * 32768), 4)


class Band(unittest.TestCase):
    def brute_band(self, edge):
        low_x = min(edge.x0, edge.x1) - 2048
        high_x = max(edge.x0, edge.x1) + 2048
        low_y = min(edge.y0, edge.y1) - 2048
        high_y = max(edge.y0, edge.y1) + 2048
        columns = [x for x in range(64) if low_x <= 256 * x + 128 <= high_x]
        rows = [y for y in range(32) if low_y <= 256 * y + 128 <= high_y]
        if not columns or not rows:
            return None
        return model.Band(rows[0], rows[-1], columns[0], columns[-1])

    def test_inside(self):
        edge = record(4000, 3000, 6000, 5000)
        self.assertEqual(model.edge_band(edge), model.Band(4, 27, 8, 30))
        segments = model.edge_segments(model.edge_band(edge), lanes=8)
        self.assertEqual(len(segments), 24 * 3)
        self.assertEqual(segments[:4], [(4, 1), (4, 2), (4, 3), (5, 1)])
        self.assertEqual(segments[-1], (27, 3))

    def test_clipped_on_every_side(self):
        edge = record(20000, 12000, -5000, -5000)
        self.assertEqual(model.edge_band(edge), model.Band(0, 31, 0, 63))
        self.assertEqual(len(model.edge_segments(model.edge_band(edge), lanes=8)), 256)
        self.assertEqual(len(model.edge_segments(model.edge_band(edge), lanes=12)), 192)

    def test_wholly_outside(self):
        outside = [
            record(20000, 1000, 30000, 2000),
            record(-9000, 1000, -2200, 2000),
            record(1000, -9000, 2000, -2200),
            record(1000, 10200, 2000, 20000),
            record(-30000, -30000, -2200, -2200),
        ]
        for edge in outside:
            with self.subTest(edge=edge):
                self.assertIsNone(model.edge_band(edge))
                self.assertEqual(model.edge_lanes(edge, flat_table(30000, 0)), [])

    def test_edges_of_the_band(self):
        self.assertEqual(model.edge_band(record(-1920, 0, -1920, 0)), model.Band(0, 7, 0, 0))
        self.assertIsNone(model.edge_band(record(-1921, 0, -1921, 0)))
        self.assertEqual(model.edge_band(record(18304, 0, 18304, 0)), model.Band(0, 7, 63, 63))
        self.assertIsNone(model.edge_band(record(18305, 0, 18305, 0)))
        self.assertEqual(model.edge_band(record(0, 10112, 0, 10112)), model.Band(31, 31, 0, 7))
        self.assertIsNone(model.edge_band(record(0, 10113, 0, 10113)))

    def test_matches_pixel_centres(self):
        generator = random.Random(3)
        for _ in range(3000):
            coordinates = [generator.randint(-6000, 20000) for _ in range(4)]
            edge = record(*coordinates)
            self.assertEqual(model.edge_band(edge), self.brute_band(edge))

    def test_segment_width_follows_lanes(self):
        band = model.Band(0, 0, 5, 60)
        self.assertEqual(len(model.edge_segments(band, 4)), 15)
        self.assertEqual(len(model.edge_segments(band, 12)), 6)
        lanes = model.edge_lanes(record(2000, -1700, 16000, -1700), flat_table(1000, 0), lanes=12)
        self.assertEqual(max(lane.x for lane in lanes), 63)


class Pixel(unittest.TestCase):
    def setUp(self):
        self.table = flat_table()
        self.table[5][9] = (40000, 1000)
        self.table[5][4] = (10000, -3000)

    def test_simple_edge(self):
        edge = record(0, 1024, 3000, 1024, depth=4096, angle=5, layer=1, tile_last=True)
        tiles = model.render_tiles([edge], self.table)
        self.assertEqual(len(tiles), 1)
        quartz = tiles[0][1]
        self.assertEqual(quartz[5][2], 2563)
        self.assertEqual(quartz[5][19], 2563)
        self.assertEqual(quartz[5][20], 0)
        self.assertEqual(quartz[0][2], 438)
        self.assertEqual(quartz[12][2], 0)
        self.assertTrue(all(value == 0 for row in tiles[0][0] for value in row))

        beats = model.drain_tile(tiles[0])
        self.assertEqual((beats[128 + 20].tdata >> 32) & 0xFFFF, 2563)
        self.assertEqual((beats[128 + 21].tdata >> 48) & 0xFFFF, 2563)
        self.assertEqual((beats[128 + 21].tdata >> 64) & 0xFFFF, 0)
        self.assertEqual(beats[128].tdata & 0xFFFF, 438)

    def test_negative_depth(self):
        edge = record(0, 1024, 3000, 1024, depth=-4096, angle=5, tile_last=True)
        chrome = model.render_tiles([edge], self.table)[0][0]
        self.assertEqual(chrome[5][2], -2563)
        self.assertEqual(chrome[0][2], -438)
        beats = model.drain_tile(model.render_tiles([edge], self.table)[0])
        self.assertEqual((beats[20].tdata >> 32) & 0xFFFF, 0x10000 - 2563)

    def test_lane_trace(self):
        edge = record(0, 1024, 3000, 1024, depth=4096, angle=5)
        lanes = model.edge_lanes(edge, self.table)
        self.assertEqual(len(lanes), 20 * 12)
        self.assertEqual({lane.x for lane in lanes}, set(range(20)))
        lane = next(lane for lane in lanes if lane.row == 5 and lane.x == 2)
        self.assertEqual((lane.distance, lane.entry, lane.fraction), (384, 9, 128))
        self.assertEqual((lane.profile, lane.height), (41000, 2563))


class Tiles(unittest.TestCase):
    def test_arrival_order_matters_at_saturation(self):
        table = flat_table(65535, 0)
        up = record(0, 1024, 3000, 1024, depth=32767)
        down = record(0, 1024, 3000, 1024, depth=-20000)
        last_up = record(0, 1024, 3000, 1024, depth=32767, tile_last=True)
        last_down = record(0, 1024, 3000, 1024, depth=-20000, tile_last=True)
        self.assertEqual(model.render_tiles([up, up, last_down], table)[0][0][3][3], 12767)
        self.assertEqual(model.render_tiles([down, up, last_up], table)[0][0][3][3], 32767)

    def test_empty_tile_and_missing_last(self):
        table = flat_table(30000, 0)
        normal = record(1000, 1000, 3000, 2000, depth=4096)
        blank = record(800, 800, 800, 800, tile_last=True)
        miss = record(30000, 30000, 31000, 31000, tile_last=True)
        tiles = model.render_tiles([blank, normal, miss, normal], table)
        self.assertEqual(len(tiles), 2)
        self.assertTrue(all(value == 0 for layer in tiles[0] for row in layer for value in row))
        self.assertEqual(tiles[1][0][0][0], 1875)
        self.assertEqual(model.issue_slots([blank, normal, miss], lanes=8), (48, 2))
        self.assertEqual(len(model.render_stream([blank, normal, miss, normal], table)), 512)

    def test_drain_order(self):
        tile = model.empty_tile()
        for layer in range(2):
            for y in range(32):
                for x in range(64):
                    tile[layer][y][x] = (layer << 14) | (y << 6) | x
        tile[1][31][63] = -1
        beats = model.drain_tile(tile)
        self.assertEqual(len(beats), 256)
        self.assertEqual([beat.tlast for beat in beats].count(True), 2)
        self.assertTrue(beats[127].tlast and beats[255].tlast)
        self.assertEqual([beat.tuser for beat in beats], [0] * 128 + [1] * 128)
        self.assertEqual(beats[0].tdata & 0xFFFF, 0)
        self.assertEqual(beats[0].tdata >> 240, 15)
        self.assertEqual(beats[1].tdata & 0xFFFF, 16)
        self.assertEqual(beats[6].tdata & 0xFFFF, (1 << 6) | 32)
        self.assertEqual(beats[128 + 5].tdata >> 240, (1 << 14) | (1 << 6) | 31)
        self.assertEqual(beats[255].tdata >> 240, 0xFFFF)


class Records(unittest.TestCase):
    def test_decode(self):
        tdata = (0x5A5A << 112) | (1 << 87) | (1 << 86) | (0x2A << 80) | (0x7FFF << 64) | (0x8000 << 48) \
            | (0x0100 << 32) | (0xFEDC << 16) | 0x1234
        edge = model.decode_record(tdata, 1)
        self.assertEqual(edge, model.EdgeRecord(0x1234, -292, 256, -32768, 32767, 42, 1, True, model.Band(0, 0, 0, 0)))

    def test_round_trip(self):
        generator = random.Random(5)
        for _ in range(1000):
            edge = model.EdgeRecord(
                *[generator.randint(-32768, 32767) for _ in range(5)],
                generator.randint(0, 63), generator.randint(0, 1), bool(generator.randint(0, 1)),
                random_band(generator) if generator.randint(0, 1) else None)
            self.assertEqual(model.decode_record(model.encode_record(edge), edge.tile_last), edge)

    def test_table_word(self):
        self.assertEqual(model.table_word(0x1234, -2), 0xFFFE1234)
        self.assertEqual(model.table_entry(0xFFFE1234), (0x1234, -2))
        self.assertEqual(model.table_entry(0x7FFFFFFF), (0xFFFF, 32767))


class ExplicitBand(unittest.TestCase):
    def test_fields_round_trip(self):
        generator = random.Random(19)
        for _ in range(2000):
            band = random_band(generator)
            edge = record(generator.randint(-32768, 32767), generator.randint(-32768, 32767),
                          generator.randint(-32768, 32767), generator.randint(-32768, 32767), band=band)
            tdata = model.encode_record(edge)
            self.assertEqual(tdata >> 110, 0)
            self.assertEqual((tdata >> 87) & 1, 1)
            self.assertEqual(((tdata >> 88) & 63, (tdata >> 94) & 63), (band.col_first, band.col_last))
            self.assertEqual(((tdata >> 100) & 31, (tdata >> 105) & 31), (band.row_first, band.row_last))
            self.assertEqual(model.decode_record(tdata), edge)
            self.assertEqual(model.encode_record(record(edge.x0, edge.y0, edge.x1, edge.y1)) >> 87, 0)
        with self.assertRaises(ValueError):
            model.encode_record(record(0, 0, 256, 0, band=model.Band(0, 32, 0, 63)))
        with self.assertRaises(ValueError):
            model.encode_record(record(0, 0, 256, 0, band=model.Band(0, 31, -1, 63)))

    def test_clear_valid_bit_ignores_fields(self):
        generator = random.Random(23)
        for _ in range(200):
            edge = record(generator.randint(-1500, 17500), generator.randint(-1500, 9500),
                          generator.randint(-1500, 17500), generator.randint(-1500, 9500),
                          angle=generator.randint(0, 63), tile_last=True)
            noise = generator.getrandbits(22) << 88
            decoded = model.decode_record(model.encode_record(edge) | noise, True)
            self.assertIsNone(decoded.band)
            self.assertEqual(decoded, edge)
            self.assertEqual(model.render_tiles([decoded], TABLE), model.render_tiles([edge], TABLE))

    def test_reserved_bits_ignored(self):
        generator = random.Random(29)
        for _ in range(500):
            band = random_band(generator) if generator.randint(0, 1) else None
            edge = record(*[generator.randint(-32768, 32767) for _ in range(4)], band=band)
            tdata = model.encode_record(edge) | (generator.getrandbits(18) << 110)
            self.assertEqual(model.decode_record(tdata), edge)

    def test_explicit_band_replaces_grown_box(self):
        edge = record(4000, 3000, 6000, 5000, band=model.Band(2, 3, 40, 50))
        self.assertEqual(model.edge_band(edge), model.Band(2, 3, 40, 50))
        self.assertEqual(model.edge_segments(model.edge_band(edge)), [(2, 3), (2, 4), (3, 3), (3, 4)])
        self.assertEqual(model.band_pixels(edge), 22)
        self.assertEqual(model.issue_slots([edge]), (4, 0))
        far = record(30000, 30000, 31000, 31000, band=model.Band(0, 31, 0, 63))
        self.assertEqual(model.band_pixels(far), 2048)
        self.assertEqual(len(model.edge_lanes(far, flat_table(30000, 0))), 2048)

    def test_empty_band_sends_only_the_marker(self):
        table = flat_table(65535, 0)
        empty = [
            record(1000, 1000, 3000, 2000, band=model.Band(5, 4, 0, 63), tile_last=True),
            record(1000, 1000, 3000, 2000, band=model.Band(0, 31, 20, 19), tile_last=True),
            record(1000, 1000, 1000, 1000, band=model.Band(0, 31, 0, 63), tile_last=True),
        ]
        for edge in empty:
            with self.subTest(edge=edge):
                self.assertEqual(model.band_pixels(edge), 0)
                self.assertEqual(model.edge_lanes(edge, table), [])
                self.assertEqual(model.issue_slots([edge]), (0, 1))
                self.assertEqual(model.issue_slots([dataclasses.replace(edge, tile_last=False)]), (0, 0))
                tiles = model.render_tiles([edge], table)
                self.assertEqual(tiles, [model.empty_tile()])
                self.assertEqual(len(model.render_stream([edge], table)), 256)

    def test_masked_lanes_unchanged(self):
        table = flat_table(65535, 0)
        for lanes in (4, 8, 12):
            for edge in band_records():
                with self.subTest(lanes=lanes, edge=edge):
                    band = model.edge_band(edge)
                    plane = model.render_tiles([dataclasses.replace(edge, tile_last=True)], table, lanes)[0][edge.layer]
                    for y in range(32):
                        for x in range(64):
                            inside = band.row_first <= y <= band.row_last and band.col_first <= x <= band.col_last
                            self.assertEqual(plane[y][x], edge.depth if inside else 0, (x, y))


class SplitWall(unittest.TestCase):
    def test_split_renders_like_whole(self):
        for whole, pieces in split_walls():
            with self.subTest(wall=whole):
                self.assertGreaterEqual(len(pieces), 1)
                rows = [row for piece in pieces for row in range(piece.band.row_first, piece.band.row_last + 1)]
                band = model.edge_band(whole)
                self.assertEqual(rows, list(range(band.row_first, band.row_last + 1)))
                for piece in pieces:
                    self.assertEqual(dataclasses.replace(piece, band=None), dataclasses.replace(whole, band=None))
                    self.assertEqual((piece.band.col_first, piece.band.col_last), (band.col_first, band.col_last))
                self.assertEqual(model.render_tiles(make_cases.as_tile(pieces), TABLE),
                                 model.render_tiles(make_cases.as_tile([whole]), TABLE))

    def test_reviewed_example(self):
        # both directions, so that the inside of the wall lies on either side of the vertex
        for start, end in (((2, 1), (22, 31)), ((22, 31), (2, 1))):
            with self.subTest(start=start):
                whole = make_cases.wall(start, end, 0x1000, 30, 0)
                pieces = make_cases.split_wall(whole, [make_cases.pixel_point((10, 13))])
                self.assertEqual([(piece.band.row_first, piece.band.row_last) for piece in pieces], [(0, 12), (13, 31)])
                tile = model.render_tiles(make_cases.as_tile([whole]), TABLE)[0]
                self.assertNotEqual(tile, model.empty_tile())
                self.assertEqual(model.render_tiles(make_cases.as_tile(pieces), TABLE)[0], tile)


class Rectangle(unittest.TestCase):
    def test_matches_polygon(self):
        for corners, depth, layer in RECTANGLES:
            with self.subTest(corners=corners, depth=depth):
                records = make_cases.rectangle(*corners, depth, layer)
                tile = model.render_tiles(make_cases.as_tile(records), TABLE)[0]
                self.assertEqual(tile[1 - layer], model.empty_tile()[0])
                corners_seen = 0
                fill_seen = 0
                for (x, y), (far, near) in rectangle_map(corners, depth).items():
                    value = tile[layer][y][x]
                    if len(near) > 1:
                        corners_seen += 1
                        self.assertIn(value, near, (x, y))
                    elif near:
                        self.assertFalse(far, (x, y))
                        self.assertEqual(value, near[0], (x, y))
                    else:
                        fill_seen += far
                        self.assertEqual(value, depth if far else 0, (x, y))
                self.assertGreater(corners_seen, 0)
                self.assertGreater(fill_seen, 0)

    def test_fill_rows(self):
        self.assertTrue(make_cases.fill_row(TABLE, make_cases.FILL_ANGLE))
        self.assertTrue(make_cases.fill_row(TABLE, make_cases.FULL_SCALE_ANGLE))
        self.assertFalse(make_cases.fill_row(TABLE, make_cases.ZERO_ANGLE))


class ChromeTile(unittest.TestCase):
    def test_fill_adds_its_depth(self):
        self.assertEqual([depth for depth in range(-32768, 32768) if model.scale_depth(65535, depth) != depth], [])
        for depth in CHROME_DEPTHS:
            for layer in (0, 1):
                with self.subTest(depth=depth, layer=layer):
                    fill = make_cases.chrome_fill(depth, layer, True)
                    self.assertEqual(model.issue_slots([fill]), (192, 0))
                    self.assertEqual(model.band_pixels(fill), 2048)
                    tile = model.render_tiles([fill], TABLE)[0]
                    self.assertTrue(all(value == depth for row in tile[layer] for value in row))
                    self.assertTrue(all(value == 0 for row in tile[1 - layer] for value in row))

    def test_both_layers(self):
        fills = [make_cases.chrome_fill(0x0A00, 0), make_cases.chrome_fill(-0x0500, 1, True)]
        tile = model.render_tiles(fills, TABLE)[0]
        self.assertEqual(tile, [[[0x0A00] * 64 for _ in range(32)], [[-0x0500] * 64 for _ in range(32)]])


class LaneCount(unittest.TestCase):
    def assert_same_at_every_width(self, records, table):
        reference = model.render_tiles(records, table, 12)
        for lanes in (4, 8):
            self.assertEqual(model.render_tiles(records, table, lanes), reference, f"{lanes} lanes")

    def test_cases(self):
        for folder in sorted(folder for folder in CASES.iterdir() if (folder / "count.hex").is_file()):
            with self.subTest(case=folder.name):
                words = read_hex(folder / "table.hex", 8)
                table = [[model.table_entry(words[16 * angle + entry]) for entry in range(16)] for angle in range(64)]
                records = [model.decode_record(line & ((1 << 128) - 1), line >> 128)
                           for line in read_hex(folder / "edges.hex", 33)]
                self.assert_same_at_every_width(records, table)

    def test_new_records(self):
        groups = {
            "split walls": [edge for whole, pieces in split_walls()
                            for edge in make_cases.as_tile([whole]) + make_cases.as_tile(pieces)],
            "rectangles": [edge for corners, depth, layer in RECTANGLES
                           for edge in make_cases.as_tile(make_cases.rectangle(*corners, depth, layer))],
            "chrome": [make_cases.chrome_fill(depth, layer, True) for depth in CHROME_DEPTHS for layer in (0, 1)],
            "bands": make_cases.as_tile(band_records()),
        }
        for name, records in groups.items():
            with self.subTest(records=name):
                self.assert_same_at_every_width(records, TABLE)


def read_hex(path, digits):
    lines = path.read_text().splitlines()
    for line in lines:
        if len(line) != digits or line != line.lower():
            raise ValueError(f"{path}: bad line {line!r}")
    return [int(line, 16) for line in lines]


class Cases(unittest.TestCase):
    def case_folders(self):
        folders = sorted(folder for folder in CASES.iterdir() if (folder / "count.hex").is_file())
        self.assertTrue(folders, "no generated cases")
        return folders

    def test_files_match_the_model(self):
        for folder in self.case_folders():
            with self.subTest(case=folder.name):
                records_count, beats_count = read_hex(folder / "count.hex", 8)
                words = read_hex(folder / "table.hex", 8)
                lines = read_hex(folder / "edges.hex", 33)
                expected = read_hex(folder / "tiles.hex", 65)
                self.assertEqual(len(words), 1024)
                self.assertEqual((len(lines), len(expected)), (records_count, beats_count))
                self.assertLessEqual(records_count, 2048)
                self.assertLessEqual(beats_count, 4096)
                self.assertEqual(beats_count % 256, 0)
                self.assertTrue(all(line >> 129 == 0 for line in lines))
                self.assertTrue(lines[-1] >> 128)

                table = [[model.table_entry(words[16 * angle + entry]) for entry in range(16)] for angle in range(64)]
                records = [model.decode_record(line & ((1 << 128) - 1), line >> 128) for line in lines]
                beats = model.render_stream(records, table)
                self.assertEqual([(beat.tuser << 256) | beat.tdata for beat in beats], expected)

    def test_cases_are_current(self):
        with tempfile.TemporaryDirectory() as output:
            subprocess.run([sys.executable, str(ROOT / "model" / "make_cases.py"), "--output", output],
                           check=True, capture_output=True)
            generated = sorted(path.name for path in Path(output).iterdir())
            self.assertEqual(generated, [folder.name for folder in self.case_folders()])
            for name in generated:
                comparison = filecmp.dircmp(Path(output) / name, CASES / name)
                self.assertEqual((comparison.left_only, comparison.right_only), ([], []), name)
                _, mismatch, errors = filecmp.cmpfiles(Path(output) / name, CASES / name,
                                                       comparison.common_files, shallow=False)
                self.assertEqual((mismatch, errors), ([], []), name)


if __name__ == "__main__":
    unittest.main()
