import math
from dataclasses import dataclass

TILE_WIDTH = 64
TILE_HEIGHT = 32
LAYERS = 2
ANGLES = 64
ENTRIES = 16
HALF_SPAN = 2048
DEFAULT_LANES = 12
ADDRESSES = TILE_WIDTH * TILE_HEIGHT // 16
BEATS_PER_TILE = LAYERS * ADDRESSES


def rnd(value, shift):
    return (value + (1 << (shift - 1)) - (1 if value < 0 else 0)) >> shift


def sat16(value):
    return max(-32768, min(32767, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# edge record

@dataclass(frozen=True)
class Band:
    row_first: int
    row_last: int
    col_first: int
    col_last: int


@dataclass(frozen=True)
class EdgeRecord:
    x0: int
    y0: int
    x1: int
    y1: int
    depth: int
    angle: int
    layer: int
    tile_last: bool = False
    band: Band | None = None


def decode_record(tdata, tile_last=False):
    band = None
    if (tdata >> 87) & 1:
        band = Band(
            row_first=(tdata >> 100) & 31,
            row_last=(tdata >> 105) & 31,
            col_first=(tdata >> 88) & 63,
            col_last=(tdata >> 94) & 63,
        )
    return EdgeRecord(
        x0=to_signed(tdata, 16),
        y0=to_signed(tdata >> 16, 16),
        x1=to_signed(tdata >> 32, 16),
        y1=to_signed(tdata >> 48, 16),
        depth=to_signed(tdata >> 64, 16),
        angle=(tdata >> 80) & 63,
        layer=(tdata >> 86) & 1,
        tile_last=bool(tile_last),
        band=band,
    )


def encode_record(record):
    fields = (
        (record.x0, 0, 16),
        (record.y0, 16, 16),
        (record.x1, 32, 16),
        (record.y1, 48, 16),
        (record.depth, 64, 16),
        (record.angle, 80, 6),
        (record.layer, 86, 1),
    )
    tdata = 0
    for value, low, bits in fields:
        if not -(1 << (bits - 1)) <= value < (1 << bits):
            raise ValueError(f"field value {value} does not fit {bits} bits")
        tdata |= (value & ((1 << bits) - 1)) << low

    # band fields are unsigned, so they are checked apart from the rest
    if record.band is not None:
        band_fields = (
            (1, 87, 1),
            (record.band.col_first, 88, 6),
            (record.band.col_last, 94, 6),
            (record.band.row_first, 100, 5),
            (record.band.row_last, 105, 5),
        )
        for value, low, bits in band_fields:
            if not 0 <= value < (1 << bits):
                raise ValueError(f"band field {value} does not fit {bits} bits")
            tdata |= value << low
    return tdata


# normal

def rsqrt_entry(index):
    return math.floor(2**14 * math.sqrt(128 / (index + 0.5)) + 0.5)


RSQRT = {index: rsqrt_entry(index) for index in range(32, 128)}


def normal_exponent(square):
    for exponent in range(17):
        if square << (2 * exponent) >= 1 << 32:
            return exponent
    raise ValueError("square length out of range")


def rsqrt_newton(mantissa):
    estimate = RSQRT[mantissa >> 9]
    square = estimate * estimate
    product = rnd(square * mantissa, 16)
    correction = 3 * 2**28 - product
    return rnd(estimate * correction, 27)


def edge_normal(dx, dy):
    square = dx * dx + dy * dy
    if square == 0:
        return None
    exponent = normal_exponent(square)
    mantissa = (square << (2 * exponent)) >> 18
    reciprocal = rsqrt_newton(mantissa)
    dx_scaled = dx << exponent
    dy_scaled = dy << exponent
    nx = sat16(rnd(-dy_scaled * reciprocal, 18))
    ny = sat16(rnd(dx_scaled * reciprocal, 18))
    return nx, ny


# offset and distance

def edge_offset(nx, ny, x0, y0):
    return nx * x0 + ny * y0


def pixel_distance(nx, ny, offset, x, y):
    return sat16(rnd(nx * (256 * x + 128) + ny * (256 * y + 128) - offset, 15))


# band and segments

def grown_box(record):
    return Band(
        row_first=(min(record.y0, record.y1) - HALF_SPAN + 127) >> 8,
        row_last=(max(record.y0, record.y1) + HALF_SPAN - 128) >> 8,
        col_first=(min(record.x0, record.x1) - HALF_SPAN + 127) >> 8,
        col_last=(max(record.x0, record.x1) + HALF_SPAN - 128) >> 8,
    )


def edge_band(record):
    box = record.band if record.band is not None else grown_box(record)
    col_first = max(0, box.col_first)
    col_last = min(TILE_WIDTH - 1, box.col_last)
    row_first = max(0, box.row_first)
    row_last = min(TILE_HEIGHT - 1, box.row_last)
    if col_first > col_last or row_first > row_last:
        return None
    return Band(row_first, row_last, col_first, col_last)


def issue_band(record):
    if edge_normal(record.x1 - record.x0, record.y1 - record.y0) is None:
        return None
    return edge_band(record)


def band_pixels(record):
    band = issue_band(record)
    if band is None:
        return 0
    return (band.row_last - band.row_first + 1) * (band.col_last - band.col_first + 1)


def edge_segments(band, lanes=DEFAULT_LANES):
    if band is None:
        return []
    return [
        (row, column)
        for row in range(band.row_first, band.row_last + 1)
        for column in range(band.col_first // lanes, band.col_last // lanes + 1)
    ]


# pixel function

def table_position(distance):
    position = min(max(distance, -HALF_SPAN), HALF_SPAN - 1) + HALF_SPAN
    return position >> 8, position & 255


def interpolate(value, slope, fraction):
    return min(max(value + rnd(slope * fraction, 7), 0), 65535)


def scale_depth(profile, depth):
    return rnd(profile * depth, 16)


def accumulate(pixel, height):
    return sat16(pixel + height)


@dataclass(frozen=True)
class Lane:
    row: int
    column: int
    x: int
    distance: int
    entry: int
    fraction: int
    profile: int
    height: int


def edge_lanes(record, table, lanes=DEFAULT_LANES):
    normal = edge_normal(record.x1 - record.x0, record.y1 - record.y0)
    if normal is None:
        return []
    nx, ny = normal
    offset = edge_offset(nx, ny, record.x0, record.y0)
    row_entries = table[record.angle]
    band = edge_band(record)
    result = []
    for row, column in edge_segments(band, lanes):
        for lane in range(lanes):
            x = lanes * column + lane
            if not band.col_first <= x <= band.col_last:
                continue
            distance = pixel_distance(nx, ny, offset, x, row)
            entry, fraction = table_position(distance)
            value, slope = row_entries[entry]
            profile = interpolate(value, slope, fraction)
            height = scale_depth(profile, record.depth)
            result.append(Lane(row, column, x, distance, entry, fraction, profile, height))
    return result


# tiles

def empty_tile():
    return [[[0] * TILE_WIDTH for _ in range(TILE_HEIGHT)] for _ in range(LAYERS)]


def render_edge(tile, record, table, lanes=DEFAULT_LANES):
    plane = tile[record.layer]
    for lane in edge_lanes(record, table, lanes):
        plane[lane.row][lane.x] = accumulate(plane[lane.row][lane.x], lane.height)


def render_tiles(records, table, lanes=DEFAULT_LANES):
    tiles = []
    tile = empty_tile()
    for record in records:
        render_edge(tile, record, table, lanes)
        if record.tile_last:
            tiles.append(tile)
            tile = empty_tile()
    return tiles


# drain

@dataclass(frozen=True)
class Beat:
    tdata: int
    tuser: int
    tlast: bool


def drain_tile(tile):
    beats = []
    for layer in range(LAYERS):
        for address in range(ADDRESSES):
            row = address // 4
            x_first = 16 * (address % 4)
            tdata = 0
            for pixel in range(16):
                tdata |= (tile[layer][row][x_first + pixel] & 0xFFFF) << (16 * pixel)
            beats.append(Beat(tdata, layer, address == ADDRESSES - 1))
    return beats


def render_stream(records, table, lanes=DEFAULT_LANES):
    beats = []
    for tile in render_tiles(records, table, lanes):
        beats.extend(drain_tile(tile))
    return beats


# issue slots

def issue_slots(records, lanes=DEFAULT_LANES):
    segments = 0
    markers = 0
    for record in records:
        count = len(edge_segments(issue_band(record), lanes))
        segments += count
        if count == 0 and record.tile_last:
            markers += 1
    return segments, markers


# table

def table_word(value, slope):
    return ((slope & 0xFFFF) << 16) | (value & 0xFFFF)


def table_entry(word):
    return word & 0xFFFF, to_signed(word >> 16, 16)
