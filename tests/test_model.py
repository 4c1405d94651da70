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

import render_model as model


def round_half_away(numerator, denominator):
    quotient = Fraction(abs(numerator), denominator)
    magnitude = math.floor(quotient + Fraction(1, 2))
    return magnitude if numerator >= 0 else -magnitude


def flat_table(value=0, slope=0):
    return [[(value, slope)] * model.ENTRIES for _ in range(model.ANGLES)]


def record(x0, y0, x1, y1, depth=0x1000, angle=0, layer=0, tile_last=False):
    return model.EdgeRecord(x0, y0, x1, y1, depth, angle, layer, tile_last)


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
        self.assertEqual(quartz[5][23], 2563)
        self.assertEqual(quartz[5][24], 0)
        self.assertEqual(quartz[0][2], 438)
        self.assertEqual(quartz[12][2], 0)
        self.assertTrue(all(value == 0 for row in tiles[0][0] for value in row))

        beats = model.drain_tile(tiles[0])
        self.assertEqual((beats[128 + 20].tdata >> 32) & 0xFFFF, 2563)
        self.assertEqual((beats[128 + 21].tdata >> 112) & 0xFFFF, 2563)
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
        self.assertEqual(len(lanes), 12 * 3 * 8)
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
        self.assertEqual(edge, model.EdgeRecord(0x1234, -292, 256, -32768, 32767, 42, 1, True))

    def test_round_trip(self):
        generator = random.Random(5)
        for _ in range(1000):
            edge = model.EdgeRecord(
                *[generator.randint(-32768, 32767) for _ in range(5)],
                generator.randint(0, 63), generator.randint(0, 1), bool(generator.randint(0, 1)))
            self.assertEqual(model.decode_record(model.encode_record(edge), edge.tile_last), edge)

    def test_table_word(self):
        self.assertEqual(model.table_word(0x1234, -2), 0xFFFE1234)
        self.assertEqual(model.table_entry(0xFFFE1234), (0x1234, -2))
        self.assertEqual(model.table_entry(0x7FFFFFFF), (0xFFFF, 32767))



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
