# Renderer reference model

from collections import namedtuple

TILE_PIXELS = 32
SUBROWS = 16
TILE_SUBROWS = TILE_PIXELS * SUBROWS
TILE_WIDTH = TILE_PIXELS * SUBROWS
PIXELS_PER_TILE = TILE_PIXELS * TILE_PIXELS
PIXELS_PER_WORD = 4
WORDS_PER_TILE = PIXELS_PER_TILE // PIXELS_PER_WORD
COVERAGE_MAX = 255
COLUMN_MODULUS = 1 << 16
ONE = 0x4000

Record = namedtuple("Record", "eot lane column ybot ytop xl sl xr sr")
Transmission = namedtuple("Transmission", "tsr tsi tar tai")

# Record fields as (name, lowest bit, width, signed)
FIELDS = (
    ("eot", 127, 1, False),
    ("lane", 124, 3, False),
    ("column", 108, 16, False),
    ("ybot", 98, 10, False),
    ("ytop", 88, 10, False),
    ("xl", 66, 22, True),
    ("sl", 44, 22, True),
    ("xr", 22, 22, True),
    ("sr", 0, 22, True),
)


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def fits(value, width, signed):
    if signed:
        return -(1 << (width - 1)) <= value < (1 << (width - 1))
    return 0 <= value < (1 << width)


def trapezoid(lane, column, ybot, ytop, xl, sl, xr, sr):
    return Record(0, lane, column % COLUMN_MODULUS, ybot, ytop, xl, sl, xr, sr)


def end_of_tile(lane, column):
    return Record(1, lane, column % COLUMN_MODULUS, 0, 0, 0, 0, 0, 0)


# Record packing

def pack_record(record):
    value = 0
    for name, low, width, signed in FIELDS:
        field = getattr(record, name)
        if not fits(field, width, signed):
            raise ValueError("field %s = %d does not fit %d bits" % (name, field, width))
        value |= (field & ((1 << width) - 1)) << low
    return value


def unpack_record(value):
    fields = {}
    for name, low, width, signed in FIELDS:
        field = (value >> low) & ((1 << width) - 1)
        fields[name] = to_signed(field, width) if signed else field
    return Record(**fields)


# Coverage

def covered_subrows(record):
    if record.eot:
        return range(0)
    return range(record.ybot, min(record.ytop, TILE_SUBROWS))


def edges(record, y):
    offset = y - record.ybot
    left = (record.xl + record.sl * offset) // 256
    right = (record.xr + record.sr * offset) // 256
    return left, right


def clipped_width(left, right, column):
    return max(0, min(right, SUBROWS * column + SUBROWS) - max(left, SUBROWS * column))


def trapezoid_coverage(record):
    coverage = [0] * PIXELS_PER_TILE
    for y in covered_subrows(record):
        left, right = edges(record, y)
        if right <= left or right <= 0 or left >= TILE_WIDTH:
            continue
        first = max(left, 0) // SUBROWS
        last = (min(right, TILE_WIDTH) - 1) // SUBROWS
        base = (y // SUBROWS) * TILE_PIXELS
        for c in range(first, last + 1):
            coverage[base + c] += clipped_width(left, right, c)
    return coverage


def saturating_add(a, b):
    return min(COVERAGE_MAX, a + b)


def tile_coverage(records):
    coverage = [0] * PIXELS_PER_TILE
    for record in records:
        if record.eot:
            continue
        for p, term in enumerate(trapezoid_coverage(record)):
            if term:
                coverage[p] = saturating_add(coverage[p], term)
    return coverage


# Span count

def span_count(record, columns=4):
    spans = 0
    for row in range(TILE_PIXELS):
        subrows = [y for y in covered_subrows(record) if y // SUBROWS == row]
        if not subrows:
            continue
        lefts, rights = zip(*(edges(record, y) for y in subrows))
        low = max(min(lefts), 0)
        high = min(max(rights), TILE_WIDTH)
        if high <= low:
            continue
        first = low // SUBROWS
        last = (high - 1) // SUBROWS
        spans += last // columns - first // columns + 1
    return spans


def tile_spans(records, columns=4):
    return sum(span_count(record, columns) for record in records if not record.eot)


# Blend

def sat16(value):
    return max(-32768, min(32767, value))


def blend(shifter, absorber, transmission):
    cs = shifter + (shifter >> 7)
    ca = absorber + (absorber >> 7)
    t = transmission
    re = sat16(ONE + ((cs * (t.tsr - ONE) + ca * (t.tar - t.tsr) + 128) >> 8))
    im = sat16((cs * t.tsi + ca * (t.tai - t.tsi) + 128) >> 8)
    return re, im


def pack_transmission(transmission):
    value = 0
    for k, part in enumerate(transmission):
        value |= (part & 0xFFFF) << (16 * k)
    return value


def unpack_transmission(value):
    return Transmission(*(to_signed(value >> (16 * k), 16) for k in range(4)))


# Pixel stream

def pixel_words(shifter_coverage, absorber_coverage, transmission):
    words = []
    for w in range(WORDS_PER_TILE):
        word = 0
        for j in range(PIXELS_PER_WORD):
            p = PIXELS_PER_WORD * w + j
            re, im = blend(shifter_coverage[p], absorber_coverage[p], transmission)
            word |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (32 * j)
        words.append(word)
    return words


# Transmission schedule

def column_reached(column, first):
    return (column - first) % COLUMN_MODULUS < COLUMN_MODULUS // 2


def set_for_column(schedule, column):
    current = None
    for first, transmission in schedule:
        if current is None or column_reached(column, first):
            current = transmission
    return current


# Lane rendering

def split_tiles(records):
    tiles = []
    current = []
    for record in records:
        if record.eot:
            tiles.append((record.column, current))
            current = []
        else:
            current.append(record)
    return tiles


def render_tiles(shifter_records, absorber_records, schedule):
    shifter_tiles = split_tiles(shifter_records)
    absorber_tiles = split_tiles(absorber_records)
    if [c for c, _ in shifter_tiles] != [c for c, _ in absorber_tiles]:
        raise ValueError("layers close different tiles")
    words = []
    for (column, shifter), (_, absorber) in zip(shifter_tiles, absorber_tiles):
        transmission = set_for_column(schedule, column)
        words.extend(pixel_words(tile_coverage(shifter), tile_coverage(absorber), transmission))
    return words


def hex_line(value, bits=128):
    return "%0*x" % (bits // 4, value)
