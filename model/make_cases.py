import argparse
import dataclasses
import random
import shutil
import sys
from fractions import Fraction
from pathlib import Path

import render_model as model

LANES = model.DEFAULT_LANES
COLUMNS = (model.TILE_WIDTH + LANES - 1) // LANES
LAST = COLUMNS - 1
MAX_RECORDS = 2048
MAX_BEATS = 4096
LOW = -6000
HIGH = 22000
FULL_SCALE_ANGLE = 60
ZERO_ANGLE = 61
FILL_ANGLE = 0
WALL_ANGLE = 40


# table

def smootherstep(position):
    position = min(max(position, Fraction(0)), Fraction(1))
    return position**3 * (10 - 15 * position + 6 * position**2)


def rising_profile(width, centre=Fraction(15, 2)):
    shape = [smootherstep((j - centre) / width + Fraction(1, 2)) for j in range(model.ENTRIES)]
    low, high = shape[0], shape[-1]
    return [round(65535 * (value - low) / (high - low)) for value in shape]


def overshoot_profile(width, peak):
    base = rising_profile(width)
    bump = [max(0, 3 - abs(j - 11)) for j in range(model.ENTRIES)]
    return [min(65535, round(Fraction(92, 100) * value) + peak * height // 3) for value, height in zip(base, bump)]


def with_slopes(values, last_slope=0):
    slopes = [model.rnd(values[j + 1] - values[j], 1) for j in range(model.ENTRIES - 1)]
    return list(zip(values, slopes + [last_slope]))


def build_table():
    table = []
    for angle in range(56):
        table.append(with_slopes(rising_profile(Fraction(2) + Fraction(13 * angle, 55))))
    for angle in range(56, 60):
        table.append(with_slopes(overshoot_profile(Fraction(4 + angle - 56), 4000 + 1500 * (angle - 56)), -900))
    table.append([(65535, 32767)] * model.ENTRIES)
    table.append([(0, -32768)] * model.ENTRIES)
    table.append(with_slopes([65535 - value for value in rising_profile(Fraction(6))], -150))
    table.append([(0, 32767) if j % 2 == 0 else (65535, -32768) for j in range(model.ENTRIES)])
    for row in table:
        for value, slope in row:
            assert 0 <= value <= 65535 and -32768 <= slope <= 32767
    return table


# edge construction

def coordinate_range(first, last, limit):
    low = LOW if first == 0 else 256 * first + 1921
    high = 256 * first + 2176
    low_end = 256 * last - 1920
    high_end = HIGH if last == limit - 1 else 256 * last - 1665
    return (low, high), (low_end, high_end)


def pick_span(generator, first, last, limit):
    (low, high), (low_end, high_end) = coordinate_range(first, last, limit)
    for _ in range(1000):
        start = generator.randint(low, high)
        floor = max(low_end, start)
        if floor <= high_end:
            return start, generator.randint(floor, high_end)
    raise ValueError(f"no span for band {first}..{last}")


def edge_in_band(generator, rows, segments, depth, angle, layer, tile_last=False):
    row_first, row_last = rows
    segment_first, segment_last = segments
    for _ in range(1000):
        col_first = generator.randint(LANES * segment_first, min(LANES * segment_first + LANES, model.TILE_WIDTH) - 1)
        col_last = generator.randint(max(col_first, LANES * segment_last), min(LANES * segment_last + LANES, model.TILE_WIDTH) - 1)
        try:
            x_low, x_high = pick_span(generator, col_first, col_last, model.TILE_WIDTH)
            y_low, y_high = pick_span(generator, row_first, row_last, model.TILE_HEIGHT)
        except ValueError:
            continue
        if x_low == x_high and y_low == y_high:
            continue
        if generator.randint(0, 1):
            y_low, y_high = y_high, y_low
        x0, y0, x1, y1 = (x_low, y_low, x_high, y_high) if generator.randint(0, 1) else (x_high, y_high, x_low, y_low)
        edge = model.EdgeRecord(x0, y0, x1, y1, depth, angle, layer, tile_last)
        expected = [(row, column) for row in range(row_first, row_last + 1)
                    for column in range(segment_first, segment_last + 1)]
        assert segment_list(edge) == expected
        return edge
    raise ValueError(f"no edge for rows {rows} and segments {segments}")


def segment_list(edge):
    return model.edge_segments(model.issue_band(edge))


def random_depth(generator, layer):
    if layer == 0:
        return generator.randint(0x0400, 0x1800)
    return -generator.randint(0x0200, 0x1000)


def polygon(points, depth, angle, layer):
    return [model.EdgeRecord(*points[i], *points[(i + 1) % len(points)], depth, angle, layer)
            for i in range(len(points))]


def tile_end(edge):
    return dataclasses.replace(edge, tile_last=True)


def as_tile(edges):
    return edges[:-1] + [tile_end(edges[-1])]


def band_cells(edge):
    band = model.issue_band(edge)
    if band is None:
        return []
    return [(row, x) for row in range(band.row_first, band.row_last + 1)
            for x in range(band.col_first, band.col_last + 1)]


# walls and fills

def pixel_point(point):
    return round(256 * point[0]), round(256 * point[1])


def wall(start, end, depth, angle, layer, band=None):
    return model.EdgeRecord(*pixel_point(start), *pixel_point(end), depth, angle, layer, band=band)


def split_wall(edge, vertices):
    band = model.edge_band(edge)
    pieces = []
    row_first = band.row_first
    for _, vertex_y in sorted(vertices, key=lambda vertex: vertex[1]):
        # a row whose centre lies on the vertex stays with the piece above it
        row_last = min(band.row_last, (vertex_y - 128) >> 8)
        if row_last >= row_first:
            piece_band = dataclasses.replace(band, row_first=row_first, row_last=row_last)
            pieces.append(dataclasses.replace(edge, band=piece_band))
            row_first = row_last + 1
    if row_first <= band.row_last:
        pieces.append(dataclasses.replace(edge, band=dataclasses.replace(band, row_first=row_first)))
    return pieces


def fill_row(table, angle):
    value, slope = table[angle][model.ENTRIES - 1]
    return model.interpolate(value, slope, 255) == 65535


def check_fill(edge):
    nx, ny = model.edge_normal(edge.x1 - edge.x0, edge.y1 - edge.y0)
    offset = model.edge_offset(nx, ny, edge.x0, edge.y0)
    for row, x in band_cells(edge):
        assert model.pixel_distance(nx, ny, offset, x, row) >= model.HALF_SPAN, f"fill line near pixel ({x}, {row})"


def rectangle(left, top, right, bottom, depth, layer):
    corners = [(left, top), (right, top), (right, bottom), (left, bottom)]
    walls = polygon([pixel_point(corner) for corner in corners], depth, WALL_ANGLE, layer)
    top_wall, right_wall, bottom_wall, left_wall = walls
    top_band = model.edge_band(top_wall)
    bottom_band = model.edge_band(bottom_wall)

    # corners go to the top and bottom walls, the sides keep the rows between them
    rows = {"row_first": top_band.row_last + 1, "row_last": bottom_band.row_first - 1}
    right_band = dataclasses.replace(model.edge_band(right_wall), **rows)
    left_band = dataclasses.replace(model.edge_band(left_wall), **rows)
    fill_band = model.Band(col_first=left_band.col_last + 1, col_last=right_band.col_first - 1, **rows)
    fill = dataclasses.replace(top_wall, angle=FILL_ANGLE, band=fill_band)
    check_fill(fill)

    records = [
        dataclasses.replace(top_wall, band=top_band),
        dataclasses.replace(right_wall, band=right_band),
        dataclasses.replace(bottom_wall, band=bottom_band),
        dataclasses.replace(left_wall, band=left_band),
        fill,
    ]
    owned = [cell for edge in records for cell in band_cells(edge)]
    assert len(owned) == len(set(owned)), "rectangle records share a pixel"
    return records


def chrome_fill(depth, layer, tile_last=False):
    whole = model.Band(0, model.TILE_HEIGHT - 1, 0, model.TILE_WIDTH - 1)
    if layer == 0:
        edge = model.EdgeRecord(0, -2048, 16384, -2048, depth, FILL_ANGLE, layer, tile_last, whole)
    else:
        edge = model.EdgeRecord(18432, 0, 18432, 8192, depth, FILL_ANGLE, layer, tile_last, whole)
    check_fill(edge)
    return edge


# cases

def case_single_edge():
    return [model.EdgeRecord(3000, 2500, 9000, 5200, 0x1000, 20, 0, True)]


def case_normal(generator):
    records = []
    for _ in range(3):
        tile = []
        for layer in (0, 1, 0, 1):
            centre_x = generator.randint(0, 16383)
            centre_y = generator.randint(0, 8191)
            corners = generator.randint(3, 5)
            radius = generator.randint(600, 3500)
            points = [(centre_x + generator.randint(-radius, radius), centre_y + generator.randint(-radius, radius))
                      for _ in range(corners)]
            tile += polygon(points, random_depth(generator, layer), generator.randint(0, 63), layer)
        records += as_tile(tile)
    return records


def reciprocal_index(edge):
    square = (edge.x1 - edge.x0) ** 2 + (edge.y1 - edge.y0) ** 2
    return ((square << (2 * model.normal_exponent(square))) >> 18) >> 9


# one short edge for each entry of the reciprocal square-root table, back to back, each with a band
# inside one segment around its start
def case_reciprocal_sweep(generator):
    records = []
    for index in range(32, 128):
        while True:
            x0 = generator.randint(256 * 4, 256 * 60 - 1)
            y0 = generator.randint(0, 256 * 32 - 1)
            edge = model.EdgeRecord(x0, y0, x0 + generator.randint(-4000, 4000), y0 + generator.randint(-4000, 4000),
                                    random_depth(generator, 0), generator.randint(0, 63), generator.randint(0, 1))
            if edge.x0 != edge.x1 or edge.y0 != edge.y1:
                if reciprocal_index(edge) == index:
                    break
        column = x0 >> 8
        segment = column // LANES
        band = model.Band(y0 >> 8, y0 >> 8, max(column - 4, LANES * segment), min(column + 4, LANES * segment + LANES - 1))
        records.append(dataclasses.replace(edge, depth=random_depth(generator, edge.layer), band=band))
    return as_tile(records)


CORNERS = [
    ((0, 0), (0, 0)), ((0, 0), (LAST, LAST)), ((31, 31), (0, 0)), ((31, 31), (LAST, LAST)),
    ((0, 1), (0, 0)), ((0, 0), (LAST - 1, LAST)), ((30, 31), (LAST, LAST)), ((31, 31), (0, 1)),
]


def lively(edge, table, minimum):
    return sum(1 for lane in model.edge_lanes(edge, table) if 0 < lane.entry < 15) >= minimum


def case_back_to_back(generator, table):
    records = []
    angle = 0
    for tile_index in range(2):
        for index in range(24):
            layer = index % 2
            rows, segments = CORNERS[(index + tile_index) % len(CORNERS)]
            angle = (angle + 1 + generator.randint(0, 10)) % 60
            for _ in range(200):
                edge = edge_in_band(generator, rows, segments, random_depth(generator, layer), angle, layer)
                if lively(edge, table, 2):
                    break
            records.append(edge)
        records[-1] = tile_end(records[-1])
    return records


def case_overlap(generator, table):
    # every segment must change a pixel, or a lost update would not show
    def edge(rows, segments, layer, tile_last=False):
        for _ in range(500):
            candidate = edge_in_band(generator, rows, segments, random_depth(generator, layer),
                                     generator.randint(0, 59), layer, tile_last)
            live = {(lane.row, lane.column) for lane in model.edge_lanes(candidate, table) if lane.height}
            if live.issuperset(segment_list(candidate)):
                return candidate
        raise ValueError(f"no live edge for rows {rows} and segments {segments}")

    records = []
    for gap in (1, 2, 3):
        # same tile
        for layer_a, layer_b in ((0, 0), (1, 1), (0, 1), (1, 0)):
            records += [edge((0, 0), (0, 3), layer_a), edge((0, 0), (4 - gap, LAST), layer_b)]
            records += [edge((31, 31), (LAST - 5, LAST), layer_a), edge((31, 31), (LAST + 1 - gap, LAST), layer_b)]
            records += [edge((4, 19), (1, 3), layer_a), edge((19, 31), (4 - gap, LAST), layer_b)]

        # across the tile boundary
        layer = gap % 2
        records += [edge((10, 25), (LAST - 3, LAST), layer, True), edge((25, 31), (LAST + 1 - gap, LAST), layer)]

    # chain along the bottom row
    for index in range(COLUMNS - 3):
        layer = index % 2 if index < 2 else 0
        records.append(edge((31, 31), (index, index + 3), layer))
    records[-1] = tile_end(records[-1])
    return records


def case_empty_tile(generator):
    def normal_tile(count):
        tile = []
        for index in range(count):
            layer = index % 2
            x = generator.randint(0, 14000)
            y = generator.randint(0, 7000)
            tile.append(model.EdgeRecord(x, y, x + generator.randint(-3000, 3000), y + generator.randint(-2000, 2000),
                                         random_depth(generator, layer), generator.randint(0, 63), layer))
        return tile

    def missing(tile_last):
        return model.EdgeRecord(25000, -9000, 30000, -4000, 0x1000, 3, 1, tile_last)

    records = as_tile(normal_tile(3))
    records.append(model.EdgeRecord(1200, 800, 1200, 800, 0x1000, 7, 0, True))
    records += as_tile(normal_tile(4))
    records += normal_tile(3) + [missing(True)]
    records += as_tile(normal_tile(2))
    records.append(model.EdgeRecord(-500, -500, -500, -500, -0x0800, 9, 1, True))
    records.append(model.EdgeRecord(0, 0, 0, 0, 0, 0, 0, True))
    records.append(missing(True))
    records += [missing(False)] + as_tile(normal_tile(3))
    return records


CLAMP_DISTANCES = (-32768, -2048, -1, 0, 2047, 2048, 32767)


def case_clamp():
    row = 12
    centre = 256 * row + 128
    records = [
        model.EdgeRecord(1000, centre, 9000, centre, 0x1000, 20, 0),
        model.EdgeRecord(2000, centre + 1, 12000, centre + 1, 0x0C00, 30, 1),
        model.EdgeRecord(15000, centre - 300, 4000, centre - 300, -0x0800, 56, 0),
        # pixel (63, 31) lies just over 128 pixels from these two lines, so its distance saturates
        model.EdgeRecord(-32768, 6016, 14208, -32768, 0x0100, 10, 0),
        model.EdgeRecord(14208, -32768, -32768, 6016, -0x0100, 62, 1, True),
        model.EdgeRecord(2000, 1000, 6000, 5000, 0x1000, 0, 0),
        model.EdgeRecord(9000, 7000, 5000, 3000, 0x0E00, 40, 1),
        model.EdgeRecord(13000, 1000, 9000, 5000, 0x1000, 58, 0),
        model.EdgeRecord(4096 + 128, 2048 + 128, 6144 + 128, 4096 + 128, -0x1000, 25, 1, True),
    ]
    return records


def case_saturation(generator):
    records = []
    for depth in (0x7FFF, 0x7FFF, 0x4000, -0x8000, -0x8000, -0x8000, 0x7FFF):
        records.append(model.EdgeRecord(2000, 2000, 5000, 3000, depth, FULL_SCALE_ANGLE, 0))
    for depth in (-0x8000, -0x8000, 0x7FFF, 0x7FFF, 0x7FFF):
        records.append(model.EdgeRecord(3000, 3500, 5500, 2500, depth, FULL_SCALE_ANGLE, 1))
    for index in range(6):
        layer = index % 2
        depth = 0x7FFF if index < 4 else -0x8000
        records.append(model.EdgeRecord(9000, 5000 - 200 * index, 14000, 6000 + 150 * index, depth,
                                        generator.randint(0, 55), layer))
    records[-1] = tile_end(records[-1])

    for depth in (-0x8000, -0x8000, 0x7FFF, 0x7FFF, 0x7FFF):
        records.append(model.EdgeRecord(2500, 2000, 2500, 6000, depth, 63, 0))
    for depth in (0x7FFF, -0x8000, 0x7FFF, -0x8000, -0x8000, -0x8000):
        records.append(model.EdgeRecord(8000, 4000, 12000, 4100, depth, ZERO_ANGLE if depth > 0 else FULL_SCALE_ANGLE, 1))
    records[-1] = tile_end(records[-1])
    return records


# rows and segment columns of a band
SUSTAINED_SHAPES = [(1, 4), (2, 2), (4, 1)]
WHOLE_COLUMNS = model.TILE_WIDTH // LANES


def sustained_edge(generator):
    rows, columns = SUSTAINED_SHAPES[generator.randint(0, len(SUSTAINED_SHAPES) - 1)]
    row_first = generator.randint(0, model.TILE_HEIGHT - rows)
    column_first = generator.randint(0, WHOLE_COLUMNS - columns)
    band = model.Band(row_first, row_first + rows - 1, LANES * column_first, LANES * (column_first + columns) - 1)

    # line ends within two pixels of the band
    while True:
        x0, x1 = (generator.randint(256 * band.col_first - 512, 256 * band.col_last + 768) for _ in range(2))
        y0, y1 = (generator.randint(256 * band.row_first - 512, 256 * band.row_last + 768) for _ in range(2))
        if (x0, y0) != (x1, y1):
            break
    layer = generator.randint(0, 1)
    return model.EdgeRecord(x0, y0, x1, y1, random_depth(generator, layer), generator.randint(0, 63), layer, band=band)


def case_sustained(generator):
    records = []
    for _ in range(5):
        tile = [sustained_edge(generator) for _ in range(72)]
        assert model.issue_slots(tile) == (288, 0)
        records += as_tile(tile)
    assert sum(edge.tile_last for edge in records) >= 4
    for edge in records:
        band = model.edge_band(edge)
        assert edge.band is not None and len(segment_list(edge)) == 4
        assert model.band_pixels(edge) == 4 * LANES
        assert band.col_first % LANES == 0 and band.col_last % LANES == LANES - 1
    return records


BANDS_TILES = (
    "whole walls",
    "the same walls split at vertices",
    "rectangles of four walls and a fill",
    "tile inside chrome",
    "masked segment and a shared bank word",
)


def shared_word(first, second, table):
    last_segment = segment_list(first)[-1]
    assert len(segment_list(first)) >= 4 and segment_list(second)[0] == last_segment
    row, column = last_segment
    words = {}
    for index, edge in enumerate((first, second)):
        for lane in model.edge_lanes(edge, table):
            if (lane.row, lane.column) == last_segment and lane.height:
                words.setdefault(lane.x // 4, set()).add(index)
    assert any(owners == {0, 1} for owners in words.values()), f"no word of row {row} column {column} split"


def case_bands(table):
    assert fill_row(table, FILL_ANGLE)
    first_wall = wall((2, 1), (22, 31), 0x1000, 30, 0)
    second_wall = wall((60, 3), (40, 29), -0x0A00, 12, 1)
    second_wall = dataclasses.replace(second_wall, band=model.edge_band(second_wall))
    whole = [first_wall, second_wall]
    split = (split_wall(first_wall, [pixel_point((10, 13))])
             + split_wall(second_wall, [pixel_point((55, 9.5)), pixel_point((50, 16))]))
    assert len(split) == 5

    rectangles = rectangle(12, 4, 52, 28, 0x1400, 0) + rectangle(6, 2, 40, 26, -0x0C00, 1)
    chrome = [chrome_fill(0x7FFF, 0), chrome_fill(-0x8000, 1)]

    # the fill's last segment and the next edge's first share the word of pixels 0 to 3 of row 5
    corner_fill = model.EdgeRecord(-2048, 8192, -2048, 0, 0x0900, FILL_ANGLE, 0, band=model.Band(2, 5, 0, 1))
    check_fill(corner_fill)
    follower = wall((1, 4), (14, 8), 0x0C00, WALL_ANGLE, 0, model.Band(5, 6, 2, 13))
    shared_word(corner_fill, follower, table)
    masked = wall((13, 8), (21, 11), 0x1100, 25, 1, model.Band(9, 9, 14, 19))
    assert segment_list(masked) == [(9, 1)] and model.band_pixels(masked) == 6

    tiles = [whole, split, rectangles, chrome, [corner_fill, follower, masked]]
    assert len(tiles) == len(BANDS_TILES)
    records = [edge for tile in tiles for edge in as_tile(tile)]

    rendered = model.render_tiles(records, table)
    assert rendered[0] == rendered[1], "split walls differ from whole walls"
    for layer, edge in enumerate(chrome):
        assert all(value == edge.depth for row in rendered[3][layer] for value in row)
    return records


# checks

def check_reciprocal_coverage(cases):
    seen = {reciprocal_index(edge) for records in cases.values() for edge in records
            if model.issue_band(edge) is not None}
    missing = sorted(set(range(32, 128)) - seen)
    assert not missing, f"no case reaches reciprocal table entries {missing}"


def check_clamp_coverage(records, table):
    seen = {lane.distance for edge in records for lane in model.edge_lanes(edge, table)}
    missing = [distance for distance in CLAMP_DISTANCES if distance not in seen]
    assert not missing, f"clamp case misses distances {missing}"


def check_overlap_gaps(records, table):
    found = set()
    last_issue = {}
    issue_time = 0
    first_time = -4
    tile = 0
    for edge in records:
        segments = segment_list(edge)
        # a lost update shows only where the earlier segment changed a pixel
        live = {(lane.row, lane.column) for lane in model.edge_lanes(edge, table) if lane.height}
        if segments:
            first_time = max(first_time + 4, issue_time)
            for index, (row, column) in enumerate(segments):
                time = first_time + index
                buffer = tile % 2
                kinds = (("same", buffer, edge.layer), ("layer", buffer, 1 - edge.layer), ("tile", 1 - buffer, edge.layer))
                for kind, other_buffer, other_layer in kinds:
                    earlier, earlier_live = last_issue.get((other_buffer, other_layer, row, column), (None, False))
                    if earlier is not None and earlier_live and time - earlier <= 3:
                        found.add((kind, time - earlier))
                last_issue[(buffer, edge.layer, row, column)] = (time, (row, column) in live)
            issue_time = first_time + len(segments)
        tile += edge.tile_last
    wanted = {(kind, gap) for kind in ("same", "layer", "tile") for gap in (1, 2, 3)}
    assert wanted <= found, f"overlap case misses {sorted(wanted - found)}"


# output

def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_case(folder, records, table, reserved=None, lanes=model.DEFAULT_LANES):
    assert 0 < len(records) <= MAX_RECORDS
    assert records[-1].tile_last
    beats = model.render_stream(records, table, lanes)
    assert 0 < len(beats) <= MAX_BEATS and len(beats) % model.BEATS_PER_TILE == 0

    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "count.hex", [f"{len(records):08x}", f"{len(beats):08x}"])
    write_lines(folder / "table.hex", [f"{model.table_word(value, slope):08x}" for row in table for value, slope in row])
    words = [(int(edge.tile_last) << 128) | model.encode_record(edge) for edge in records]
    if reserved is not None:
        words = [word | (reserved.getrandbits(18) << 110) for word in words]
    write_lines(folder / "edges.hex", [f"{word:033x}" for word in words])
    write_lines(folder / "tiles.hex", [f"{(beat.tuser << 256) | beat.tdata:065x}" for beat in beats])

    segments, markers = model.issue_slots(records, lanes)
    pixels = sum(model.band_pixels(edge) for edge in records)
    return len(records), segments, markers, pixels, len(beats)


def build_cases():
    table = build_table()
    cases = {
        "normal": case_normal(random.Random(101)),
        "back_to_back": case_back_to_back(random.Random(102), table) + case_reciprocal_sweep(random.Random(110)),
        "overlap": case_overlap(random.Random(103), table),
        "empty_tile": case_empty_tile(random.Random(104)),
        "clamp": case_clamp(),
        "saturation": case_saturation(random.Random(106)),
        "single_edge": case_single_edge(),
        "sustained": case_sustained(random.Random(108)),
        "bands": case_bands(table),
    }
    check_clamp_coverage(cases["clamp"], table)
    check_overlap_gaps(cases["overlap"], table)
    check_reciprocal_coverage(cases)
    return cases, table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=Path, default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    arguments = parser.parse_args()

    cases, table = build_cases()
    print(f"{'case':14} {'edges':>6} {'segments':>9} {'markers':>8} {'pixels':>7} {'beats':>6}")
    for name, records in cases.items():
        folder = arguments.output / name
        if folder.exists():
            shutil.rmtree(folder)
        reserved = random.Random(109) if name == "normal" else None
        edges, segments, markers, pixels, beats = write_case(folder, records, table, reserved, LANES)
        print(f"{name:14} {edges:6} {segments:9} {markers:8} {pixels:7} {beats:6}")

    print()
    print("bands tiles")
    for index, content in enumerate(BANDS_TILES):
        print(f"{index:5}  {content}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
