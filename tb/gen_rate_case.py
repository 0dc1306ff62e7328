#!/usr/bin/env python3
# Tile-rate cases

import argparse
import importlib
import math
import os
import random
import sys

COMMAND = "python3 tb/gen_rate_case.py"

PIXEL = 4096
TILE_WIDTH = 32 * PIXEL
MIDDLE = 16 * PIXEL
X_LIMIT = (1 << 21) - 1
LANES = 6
RUN_LIMIT = 8
LANE_COLUMNS = 2
TOP_COLUMNS = 4
LANE_QUEUE = 5
T4_COLUMNS = 10
T4_SHORT_QUEUE = 42
T4_QUEUE = 82
SPANS_ALONE_QUEUE = 82
EMPTY_TILES = 8

# Transmission sets as (Tsr, Tsi, Tar, Tai)
LANE_SET = (-4014, 350, 120, -60)
TOP_SET = (-16384, 900, -4014, 2200)
RANDOM_SETS = [
    (5793, 15137, -11585, -11585),
    (12000, -9000, -30000, 25000),
    (-1200, 800, 2500, -14000),
]

model = None


def load_model(source):
    global model
    folder = os.path.join(source, "model")
    if not os.path.isfile(os.path.join(folder, "rast_model.py")):
        sys.exit("gen_rate_case: %s holds no reference model" % folder)
    sys.path.insert(0, folder)
    sys.dont_write_bytecode = True
    model = importlib.import_module("rast_model")


def trapezoid(ybot, ytop, xl, sl, xr, sr):
    return model.trapezoid(0, 0, ybot, ytop, xl, sl, xr, sr)


# List a trapezoid's run, the subrows that can cover the tile, with their edges
def run_subrows(record):
    subrows = []
    if record.eot:
        return subrows
    for y in range(record.ybot, min(record.ytop, model.TILE_SUBROWS)):
        left = record.xl + record.sl * (y - record.ybot)
        right = record.xr + record.sr * (y - record.ybot)
        if left // 256 < model.TILE_WIDTH and right // 256 > 0 and left < right:
            subrows.append((y, left // 256, right // 256))
    return subrows


# Collect the edges of each pixel row of a trapezoid's run
def run_rows(record):
    rows = {}
    for y, left, right in run_subrows(record):
        rows.setdefault(y // model.SUBROWS, []).append((left, right))
    return rows


def empty_run(record):
    return not record.eot and not run_rows(record)


def row_spans(edges, columns):
    low = max(min(left for left, _ in edges), 0)
    high = min(max(right for _, right in edges), model.TILE_WIDTH)
    if high <= low:
        return 0
    return (high - 1) // model.SUBROWS // columns - low // model.SUBROWS // columns + 1


# Count a trapezoid as the tile rate counts it: its spans, with each row of its run without
# spans and an empty run counted as one span.
def walker_cycles(record, columns):
    if record.eot:
        return 0
    rows = run_rows(record)
    if not rows:
        return 1
    return sum(max(row_spans(edges, columns), 1) for edges in rows.values())


# Count the spans alone, as the specification's rate does
def span_cycles(record, columns):
    return sum(row_spans(edges, columns) for edges in run_rows(record).values())


def spans(records, columns, counted=walker_cycles):
    return sum(counted(record, columns) for record in records)


# Split a tile's count into spans, rows without spans and empty runs
def tally(records, columns):
    counts = [0, 0, 0]
    for record in records:
        if record.eot:
            continue
        rows = run_rows(record)
        if not rows:
            counts[2] += 1
        for edges in rows.values():
            found = row_spans(edges, columns)
            counts[0] += found
            counts[1] += found == 0
    return counts


# Shapes of the named cases

def full_rows(first, rows):
    return trapezoid(16 * first, 16 * (first + rows), 0, 0, TILE_WIDTH, 0)


def one_span(row, pixel):
    return trapezoid(16 * row, 16 * row + 16, pixel * PIXEL, 0, (pixel + 1) * PIXEL, 0)


def opening(subrow, width=MIDDLE, slope=PIXEL):
    return trapezoid(0, 512, width + slope * subrow, -slope, width - slope * subrow, slope)


def closing(subrow, width=MIDDLE, slope=PIXEL):
    return trapezoid(0, 512, width - slope * subrow, slope, width + slope * subrow, -slope)


def row_thirty():
    return [trapezoid(482, 489, 2 * PIXEL * i, 0, 2 * PIXEL * i + PIXEL, 0) for i in range(13)]


def lane_fillers(count):
    records = []
    for i in range(count):
        row = 22 + i % 10
        group = (i // 10) % 16
        records.append(trapezoid(16 * row + 2, 16 * row + 14, 2 * group * PIXEL + 300, 0,
                                 (2 * group + 2) * PIXEL - 300, 0))
    return records


def first_rows():
    return [full_rows(0, 19)] + [one_span(row, 0) for row in (19, 20, 21)]


def l1_layer():
    return first_rows() + [opening(320)] + row_thirty()


def l2_layer():
    entering = trapezoid(0, 512, -262144, 0, -81920, 256)
    records = first_rows() + [entering] + row_thirty()
    return records + lane_fillers(512 - spans(records, LANE_COLUMNS))


def after_layer():
    return first_rows() + [closing(192)] + row_thirty()


def leaving_layer():
    leaving = trapezoid(0, 512, -262144, 0, 192 * 256, -256)
    records = first_rows() + [leaving] + row_thirty()
    return records + lane_fillers(512 - spans(records, LANE_COLUMNS))


def beside_layer(variant):
    west = trapezoid(0, 512, -262144, 0, 0, 0)
    east = trapezoid(0, 512, TILE_WIDTH, 0, TILE_WIDTH + 8 * PIXEL, 0)
    above = trapezoid(512, 700, 0, 0, TILE_WIDTH, 0)
    inverted = trapezoid(300, 200, 0, 0, TILE_WIDTH, 0)
    sloped = trapezoid(0, 512, -20 * PIXEL, 40, -8 * PIXEL, 32)
    shapes = [[west], [east], [above], [inverted], [sloped, east, west]][variant]
    records = first_rows() + shapes + [full_rows(20, 12)]

    # Leave out a trapezoid of row 30 for each empty run, since the rate counts it as a span
    return records + row_thirty()[:512 - spans(records, LANE_COLUMNS)]


# Add one span to L1, so that every tile needs 513 walker cycles on each layer
def over_layer():
    return l1_layer() + [one_span(19, 31)]


# The left edge starts east of the right one. The right edge enters the tile at subrow 13, the
# edges cross at 53 and the left edge leaves at 100, so the three conditions taken together are
# false, true and false across the subrows. Only a search that bounds each side of the run by
# the conditions that the slope signs make monotonic finds subrows 53 to 99. The mirrored copy
# has both slopes negative, and its edges swap roles.
def crossing_run(mirrored=False):
    if mirrored:
        return trapezoid(0, 512, TILE_WIDTH + 25344, -2048, TILE_WIDTH - 28672, -1024)
    return trapezoid(0, 512, 28672, 1024, -25344, 2048)


def check_crossing_run(record):
    subrows = [y for y, _, _ in run_subrows(record)]
    pixels = sum(1 for term in model.trapezoid_coverage(record) if term)
    if subrows != list(range(53, 100)) or pixels != 21:
        raise RuntimeError("lane_slopes: the run holds %d subrows from %s and covers %d pixels"
                           % (len(subrows), subrows[:1], pixels))


# Fill the tile to the bound around the crossing trapezoids with full rows 10 to 31 and
# one-group trapezoids in rows 0 to 2 and 7 to 9, so that nothing else covers rows 3 to 6.
def slopes_layer(leading):
    shapes = [crossing_run()] if leading else [crossing_run(), crossing_run(mirrored=True)]
    for shape in shapes:
        check_crossing_run(shape)
    body = [full_rows(10, 22)]
    rows = (0, 1, 2, 7, 8, 9)
    count = 512 - spans(body + shapes, LANE_COLUMNS)
    fillers = [lane_groups(rows[k % 6], (k // 6) % 16, 1) for k in range(count)]
    if leading:
        return shapes + body + fillers
    return body + fillers[:count // 2] + shapes + fillers[count // 2:]


def lane_groups(row, first, count):
    width = LANE_COLUMNS * PIXEL
    return trapezoid(16 * row + 3, 16 * row + 12, first * width + 200, 0, (first + count) * width - 200, 0)


# Place trapezoids with empty runs among small ones at both ends of the tile, where few
# spans wait in the walker when they come.
def small_layer():
    inverted = trapezoid(48, 21, 0, 0, TILE_WIDTH, 0)
    above = trapezoid(512, 607, 0, 0, TILE_WIDTH, 0)
    east = trapezoid(134, 512, TILE_WIDTH + 2000, 0, X_LIMIT, 0)
    far_east = trapezoid(179, 512, TILE_WIDTH + 900, 0, X_LIMIT, 0)
    west = trapezoid(0, 512, -X_LIMIT, 0, -5000, 0)
    head = [lane_groups(30, 0, 2), inverted, lane_groups(30, 3, 1), lane_groups(30, 5, 1),
            lane_groups(30, 7, 2), lane_groups(30, 10, 1), above, lane_groups(30, 12, 1), east, far_east,
            lane_groups(31, 0, 3), lane_groups(31, 4, 2), lane_groups(31, 7, 1)]
    tail = [lane_groups(31, 9, 1), west, lane_groups(31, 11, 1), lane_groups(29, 0, 3),
            lane_groups(29, 4, 2), lane_groups(29, 7, 3), lane_groups(29, 11, 1), lane_groups(29, 13, 1),
            lane_groups(29, 14, 2)]
    body = [full_rows(0, 28)]
    filler = 512 - spans(head + body + tail, LANE_COLUMNS)
    body += [lane_groups(28, k % 16, 1) for k in range(filler)]
    return head + body + tail


# Fill rows 0 to 29 with one trapezoid and rows 30 and 31 with one-span trapezoids, each
# followed by a trapezoid whose ybot lies above its ytop when with_empty is set
def empty_layer(columns, with_empty):
    groups = 32 // columns
    width = columns * PIXEL
    records = [full_rows(0, 30)]
    for i in range(2 * groups):
        row = 30 + i // groups
        group = i % groups
        records.append(trapezoid(16 * row, 16 * row + 16, group * width, 0, (group + 1) * width, 0))
        if with_empty:
            records.append(trapezoid(200 + i, 100, 3 * PIXEL, 0, 9 * PIXEL, 0))
    return records


def t1_layer(large_last):
    large = trapezoid(0, 416, 0, 0, TILE_WIDTH, 0)
    small = []
    for i in range(40):
        row = 26 + i % 6
        group = (i // 6) % 8
        small.append(trapezoid(16 * row + 1, 16 * row + 15, 16384 * group + 50, 0,
                               16384 * (group + 1) - 50, 0))
    return small + [large] if large_last else [large] + small


# Give lane 0 a trapezoid of 216 spans at the end of each even tile and at the start of each
# odd one, with 40 one-span trapezoids in rows 27 to 31 around them
def large_pair_layer(large_first):
    large = full_rows(0, 27)
    small = [trapezoid(16 * row + 1, 16 * row + 15, 16384 * group + 50, 0, 16384 * (group + 1) - 50, 0)
             for row in range(27, 32) for group in range(8)]
    return [large] + small if large_first else small + [large]


# Random shapes

def fits(*values):
    return all(-X_LIMIT - 1 <= value <= X_LIMIT for value in values)


def row_group(rng, columns, count):
    width = columns * PIXEL
    row = rng.randrange(32)
    first = rng.randrange(32 // columns - count + 1)
    ybot = 16 * row + rng.randrange(8)
    ytop = 16 * row + 16 - rng.randrange(8)
    return trapezoid(ybot, ytop, first * width + rng.randrange(PIXEL), 0,
                     (first + count) * width - rng.randrange(1, PIXEL), 0)


def crossing(rng):
    slope = rng.choice((1024, 2048, 4096, 8192))
    subrow = rng.randrange(32, 480)
    centre = rng.randint(4 * PIXEL, 28 * PIXEL)
    if rng.random() < 0.5:
        xl, sl, xr, sr = centre + slope * subrow, -slope, centre - slope * subrow, slope
    else:
        xl, sl, xr, sr = centre - slope * subrow, slope, centre + slope * subrow, -slope
    if not fits(xl, xr, xl + sl * 512, xr + sr * 512):
        return None
    return trapezoid(0, 512, xl, sl, xr, sr)


def edge_crossing_side(rng):
    slope = rng.choice((128, 256, 512, 1024, 4096))
    subrow = rng.randrange(16, 496)
    if rng.random() < 0.5:
        # right edge at the west side
        sign = rng.choice((-1, 1))
        xr = -sign * slope * subrow
        record = trapezoid(0, 512, -X_LIMIT, 0, xr, sign * slope)
    else:
        # left edge at the east side
        sign = rng.choice((-1, 1))
        xl = TILE_WIDTH - sign * slope * subrow
        record = trapezoid(0, 512, xl, sign * slope, X_LIMIT, 0)
    if not fits(record.xl, record.xr, record.xl + record.sl * 512, record.xr + record.sr * 512):
        return None
    return record


def band(rng):
    ybot = rng.randrange(0, 500)
    ytop = rng.randint(ybot + 1, min(700, ybot + 200))
    xl = rng.randint(-4 * PIXEL, 20 * PIXEL)
    xr = xl + rng.randint(PIXEL, 24 * PIXEL)
    return trapezoid(ybot, ytop, xl, rng.randint(-PIXEL, PIXEL), xr, rng.randint(-PIXEL, PIXEL))


def steep(rng):
    slope = int(2 ** rng.uniform(13, 20)) * rng.choice((-1, 1))
    ybot = rng.randrange(0, 500)
    ytop = min(512, ybot + rng.randint(2, 60))
    crossing_subrow = rng.randrange(ybot, ytop)
    xl = rng.randint(0, TILE_WIDTH) - slope * (crossing_subrow - ybot)
    xr = xl + rng.randint(PIXEL, 10 * PIXEL)
    if not fits(xl, xr, xl + slope * (ytop - ybot), xr + slope * (ytop - ybot)):
        return None
    return trapezoid(ybot, ytop, xl, slope, xr, slope)


def beside(rng):
    kind = rng.randrange(4)
    if kind == 0:
        return trapezoid(0, 512, -X_LIMIT, 0, -rng.randrange(0, 4 * PIXEL), 0)
    if kind == 1:
        return trapezoid(rng.randrange(0, 256), 512, TILE_WIDTH + rng.randrange(0, PIXEL), 0,
                         X_LIMIT, 0)
    if kind == 2:
        return trapezoid(512, rng.randint(513, 1023), 0, 0, TILE_WIDTH, 0)
    ybot = rng.randrange(1, 512)
    return trapezoid(ybot, rng.randint(0, ybot), 0, 0, TILE_WIDTH, 0)


def random_shape(rng, columns, with_empty, small):
    while True:
        kind = rng.random()
        if kind < small:
            record = row_group(rng, columns, rng.choice((1, 1, 1, 2, 3)))
        elif kind < small + (1 - small) * 0.2:
            record = crossing(rng)
        elif kind < small + (1 - small) * 0.4:
            record = edge_crossing_side(rng)
        elif kind < small + (1 - small) * 0.55:
            record = band(rng)
        elif kind < small + (1 - small) * 0.7:
            record = steep(rng)
        elif kind < small + (1 - small) * 0.85 and with_empty:
            record = beside(rng)
        else:
            record = full_rows(rng.randrange(0, 28), rng.randint(1, 4))
        if record is not None:
            return record


# Draw trapezoids up to exactly the span target, at most limit of them, and close the
# remainder with whole-row groups once the limit comes near.
def random_layer(rng, columns, target, limit, with_empty):
    groups = 32 // columns
    small = rng.uniform(0.1, 0.8)
    for _ in range(100):
        records = []
        total = 0
        for _ in range(20000):
            budget = target - total
            if budget == 0:
                break
            need = math.ceil(budget / groups)
            if len(records) + need >= limit:
                if len(records) + need > limit:
                    break
                while budget > 0:
                    records.append(row_group(rng, columns, min(groups, budget)))
                    budget -= min(groups, budget)
                total = target
                break
            record = random_shape(rng, columns, with_empty, small)
            if empty_run(record) and not with_empty:
                continue
            count = walker_cycles(record, columns)
            if count > budget:
                continue
            records.append(record)
            total += count
        if total == target and spans(records, columns) == target and len(records) <= limit:
            rng.shuffle(records)
            return records
    raise RuntimeError("no random layer of %d spans in %d trapezoids" % (target, limit))


# Ideal schedule

# Time a case on a renderer that keeps the specified rates and no more: one record a cycle on
# each stream into a queue of depth records for each lane and layer, one span a cycle in each
# walker with a row without spans or an empty run taking one cycle, a column drained in 256
# cycles once every lane has it, and a buffer filled again only after its drain. With
# counted = span_cycles, rows without spans and empty runs take no cycle. A case that this
# renderer cannot render at full rate is refused. Returns the completion time of each tile
# column and the longest queue.
def ideal_schedule(streams, columns, lanes, depth, release, counted=walker_cycles):
    layers = list(streams)
    cost = {layer: [counted(r, columns) for r in streams[layer]]
            for layer in layers}
    sent = {layer: 0 for layer in layers}
    closed = {(layer, lane): 0 for layer in layers for lane in range(lanes)}
    queues = {(layer, lane): [] for layer in layers for lane in range(lanes)}
    raster_done = {}
    drain_end = []
    tile_columns = sum(1 for r in streams[layers[0]] if r.eot and r.lane == streams[layers[0]][0].lane)
    longest = 0
    cycle = 0
    while len(drain_end) < tile_columns:
        cycle += 1
        if cycle > 200 * 1024 * tile_columns:
            raise RuntimeError("the ideal schedule does not finish")

        # Dispatch one record a stream, held at the release and by a full queue
        for layer in layers:
            if sent[layer] == len(streams[layer]):
                continue
            record = streams[layer][sent[layer]]
            other = [name for name in layers if name != layer]
            if release and other and record.column > closed[(other[0], record.lane)]:
                continue
            queue = queues[(layer, record.lane)]
            if len(queue) >= depth:
                continue
            queue.append([cost[layer][sent[layer]], record])
            closed[(layer, record.lane)] += record.eot
            sent[layer] += 1

        # Issue one span in each walker
        for key, queue in queues.items():
            longest = max(longest, len(queue))
            while queue:
                record = queue[0][1]
                if record.column >= 2 and (len(drain_end) < record.column - 1
                                           or drain_end[record.column - 2] > cycle):
                    break
                if record.eot:
                    raster_done[(key, record.column)] = cycle
                    queue.pop(0)
                elif queue[0][0] == 0:
                    queue.pop(0)
                else:
                    queue[0][0] -= 1
                    if queue[0][0] == 0:
                        queue.pop(0)
                    break

        # Drain the next column once every lane and layer has closed it
        column = len(drain_end)
        finished = [raster_done.get(((layer, lane), column)) for layer in layers for lane in range(lanes)]
        if None not in finished:
            start = max(finished + ([drain_end[-1]] if drain_end else []))
            drain_end.append(start + model.WORDS_PER_TILE)
    return drain_end, longest


def ideal_intervals(times):
    return [times[k] - times[k - 1] for k in range(1, len(times))]


# Case files

def header(source):
    return "// Generated by %s from the reference model in %s; do not edit\n" % (COMMAND, source)


def write_hex(path, values, bits, source):
    with open(path, "w") as handle:
        handle.write(header(source))
        for value in values:
            handle.write(model.hex_line(value, bits) + "\n")


def transmission(values):
    return model.Transmission(*values)


def layer_stream(tiles, lane):
    stream = []
    for column, records in enumerate(tiles):
        stream.extend(record._replace(lane=lane, column=column) for record in records)
        stream.append(model.end_of_tile(lane, column))
    return stream


def spread(values):
    return "%d" % values[0] if min(values) == max(values) else "%d to %d" % (min(values), max(values))


# Give the span count of the tiles, with the rows without spans and the empty runs in it
def describe(tiles, columns):
    tallies = [tally(records, columns) for records in tiles]
    return "%s trapezoids, span count %s (%s rows without spans, %s empty runs)" % (
        spread([len(records) for records in tiles]), spread([sum(counts) for counts in tallies]),
        spread([counts[1] for counts in tallies]), spread([counts[2] for counts in tallies]))


def write_count(directory, tiles, columns, counted=walker_cycles):
    with open(os.path.join(directory, "span_count.txt"), "w") as handle:
        handle.write("%d\n" % max(spans(records, columns, counted) for records in tiles))


def lane_streams(shifter_tiles, absorber_tiles):
    return {"shifter": layer_stream(shifter_tiles, 0), "absorber": layer_stream(absorber_tiles, 0)}


# The queue is taken as shorter than the 8 credits of the smallest input FIFO, because a
# credit comes back some cycles after its record leaves.
def lane_reachable(streams, depth=LANE_QUEUE, counted=walker_cycles):
    times, _ = ideal_schedule(streams, LANE_COLUMNS, 1, depth, False, counted)
    return times, max(ideal_intervals(times)) <= 1024 // LANE_COLUMNS


# A case that is over the bound must exceed it by exactly one span and miss the rate even on
# the ideal lane, so that the bench can expect it to be slow.
#
# A case judged on spans alone must hold exactly the bound's spans in a tile, not counting
# empty runs, and the ideal lane must keep the rate on it with release 2.1's 84-record FIFOs.
def write_lane_case(output, source, name, shifter_tiles, absorber_tiles, values, over=False,
                    spans_alone=False):
    directory = os.path.join(output, "lane_" + name)
    os.makedirs(directory, exist_ok=True)
    bound = 1024 // LANE_COLUMNS
    counted = span_cycles if spans_alone else walker_cycles
    depth = SPANS_ALONE_QUEUE if spans_alone else LANE_QUEUE
    largest = max(spans(records, LANE_COLUMNS, counted) for records in shifter_tiles + absorber_tiles)
    if largest > bound + over or (over and largest != bound + 1):
        raise RuntimeError("lane_%s: a tile counts %d spans against a bound of %d" % (name, largest, bound))
    smallest = min(spans(records, LANE_COLUMNS, counted) for records in shifter_tiles + absorber_tiles)
    if spans_alone and smallest != bound:
        raise RuntimeError("lane_%s: a tile holds fewer spans than the bound of %d" % (name, bound))
    streams = lane_streams(shifter_tiles, absorber_tiles)
    times, reachable = lane_reachable(streams, depth, counted)
    if reachable == over:
        raise RuntimeError("lane_%s: an ideal lane takes %s cycles" % (name, ideal_intervals(times)))
    shifter = streams["shifter"]
    absorber = streams["absorber"]
    words = model.render_tiles(shifter, absorber, [(0, transmission(values))])
    write_hex(os.path.join(directory, "shifter.hex"), [model.pack_record(r) for r in shifter], 128, source)
    write_hex(os.path.join(directory, "absorber.hex"), [model.pack_record(r) for r in absorber], 128, source)
    write_hex(os.path.join(directory, "config.hex"), [model.pack_transmission(transmission(values))], 64,
              source)
    write_hex(os.path.join(directory, "expected.hex"), words, 128, source)
    write_hex(os.path.join(directory, "size.hex"),
              [LANE_COLUMNS, len(shifter), len(absorber), len(words), len(shifter_tiles)], 32, source)
    write_count(directory, shifter_tiles + absorber_tiles, LANE_COLUMNS, counted)
    print("lane_%s: %d tiles, %d + %d records, bound %d%s, shifter %s, absorber %s, ideal lane %d cycles "
          "a tile%s" % (name, len(shifter_tiles), len(shifter), len(absorber), bound,
                        " on spans alone (%d a tile)" % largest if spans_alone else "",
                        describe(shifter_tiles, LANE_COLUMNS), describe(absorber_tiles, LANE_COLUMNS),
                        max(ideal_intervals(times)),
                        " with queues of %d records" % depth if spans_alone else ""), flush=True)


# Spread the six lanes' records evenly. With equal counts this is round robin: record k of
# lanes 0 to 5, then record k + 1.
def interleave(per_lane):
    slots = []
    for lane, records in enumerate(per_lane):
        for k, record in enumerate(records):
            slots.append(((k + 0.5) / len(records), lane, record))
    slots.sort(key=lambda slot: (slot[0], slot[1]))
    return [record for _, _, record in slots]


def longest_run(stream):
    longest = run = 0
    previous = None
    for record in stream:
        run = run + 1 if record.lane == previous else 1
        previous = record.lane
        longest = max(longest, run)
    return longest


# tiles indexed [lane][column]
def top_streams(shifter_tiles, absorber_tiles):
    streams = {}
    for layer, tiles in (("shifter", shifter_tiles), ("absorber", absorber_tiles)):
        stream = []
        for column in range(len(tiles[0])):
            per_lane = [[r._replace(lane=lane, column=column) for r in tiles[lane][column]]
                        + [model.end_of_tile(lane, column)] for lane in range(LANES)]
            stream.extend(interleave(per_lane))
        streams[layer] = stream
    return streams


def top_reachable(streams, depth, counted=walker_cycles):
    times, longest = ideal_schedule(streams, TOP_COLUMNS, LANES, depth, True, counted)
    return times, longest, max(ideal_intervals(times)) <= 1024 // TOP_COLUMNS


# A case judged on spans alone must hold exactly the bound's spans in every tile, not counting
# empty runs.
def write_top_case(output, source, name, shifter_tiles, absorber_tiles, values, depth, spans_alone=False):
    directory = os.path.join(output, "top_" + name)
    os.makedirs(directory, exist_ok=True)
    columns = len(shifter_tiles[0])
    bound = 1024 // TOP_COLUMNS
    counted = span_cycles if spans_alone else walker_cycles
    for tiles in (shifter_tiles, absorber_tiles):
        for lane in range(LANES):
            for records in tiles[lane]:
                count = spans(records, TOP_COLUMNS, counted)
                if count > bound or LANES * (len(records) + 1) > bound or (spans_alone and count != bound):
                    raise RuntimeError("top_%s: a tile is beyond the full-rate limits" % name)
    streams = top_streams(shifter_tiles, absorber_tiles)
    run = max(longest_run(stream) for stream in streams.values())
    if run > RUN_LIMIT:
        raise RuntimeError("top_%s: a run of %d records for one lane" % (name, run))
    times, longest, reachable = top_reachable(streams, depth, counted)
    if not reachable:
        raise RuntimeError("top_%s: even an ideal renderer takes %s cycles" % (name, ideal_intervals(times)))

    # Render every tile, sharing equal tiles
    rendered = {}
    words = []
    for column in range(columns):
        for lane in range(LANES):
            key = (tuple(shifter_tiles[lane][column]), tuple(absorber_tiles[lane][column]))
            if key not in rendered:
                rendered[key] = model.pixel_words(model.tile_coverage(key[0]), model.tile_coverage(key[1]),
                                                  transmission(values))
            words.extend(rendered[key])

    for layer, stream in streams.items():
        write_hex(os.path.join(directory, layer + ".hex"), [model.pack_record(r) for r in stream], 128,
                  source)
    write_hex(os.path.join(directory, "config.hex"), [model.pack_transmission(transmission(values))], 64,
              source)
    write_hex(os.path.join(directory, "expected.hex"), words, 128, source)
    write_hex(os.path.join(directory, "size.hex"),
              [TOP_COLUMNS, LANES, columns, len(streams["shifter"]), len(streams["absorber"]), len(words)],
              32, source)
    every = [tiles[lane][column] for tiles in (shifter_tiles, absorber_tiles)
             for lane in range(LANES) for column in range(columns)]
    write_count(directory, every, TOP_COLUMNS, counted)
    print("top_%s: %d tile columns, %d + %d records, longest run of one lane %d, bound %d%s, %s, ideal "
          "renderer %d cycles a column with queues of %d records"
          % (name, columns, len(streams["shifter"]), len(streams["absorber"]), run, bound,
             " on spans alone (%d a tile)" % bound if spans_alone else "", describe(every, TOP_COLUMNS),
             max(ideal_intervals(times)), longest), flush=True)


# Cases

def lane_cases(output, source, seeds):
    write_lane_case(output, source, "l1", [l1_layer()] * 5, [l1_layer()] * 5, LANE_SET)
    write_lane_case(output, source, "l2", [l2_layer()] * 5, [l2_layer()] * 5, LANE_SET)
    write_lane_case(output, source, "after", [after_layer()] * 5, [after_layer()] * 5, LANE_SET)
    write_lane_case(output, source, "leaving", [leaving_layer()] * 5, [leaving_layer()] * 5, LANE_SET)
    beside = [beside_layer(k % 5) for k in range(6)]
    write_lane_case(output, source, "beside", beside, beside[1:] + beside[:1], LANE_SET)
    write_lane_case(output, source, "small", [small_layer()] * 5, [small_layer()] * 5, LANE_SET)
    write_lane_case(output, source, "over", [over_layer()] * 5, [over_layer()] * 5, LANE_SET, over=True)
    write_lane_case(output, source, "slopes", [slopes_layer(False)] * 5, [slopes_layer(True)] * 5,
                    LANE_SET)

    # Draw again any case that the ideal lane, fed one record a cycle, cannot render at the bound
    limit = (1024 // LANE_COLUMNS) // LANES - 1
    for seed in seeds:
        rng = random.Random(1000 + seed)
        while True:
            shifter = [random_layer(rng, LANE_COLUMNS, 512, limit, True) for _ in range(6)]
            absorber = [random_layer(rng, LANE_COLUMNS, 512, limit, True) for _ in range(6)]
            if lane_reachable(lane_streams(shifter, absorber))[1]:
                break
            print("lane_random_%d: drawn again, one record a cycle cannot feed it" % seed, flush=True)
        write_lane_case(output, source, "random_%d" % seed, shifter, absorber,
                        RANDOM_SETS[seed % len(RANDOM_SETS)])

    # Judge the empty trapezoids on spans alone, and render the same tiles without them. With
    # queues of 5 records even the ideal lane takes 541 cycles a tile on the first case, because
    # the 64 records of rows 30 and 31 then arrive one a cycle behind the 480-span trapezoid, so
    # it needs the 84 credits of release 2.1.
    write_lane_case(output, source, "empty", [empty_layer(LANE_COLUMNS, True)] * EMPTY_TILES,
                    [empty_layer(LANE_COLUMNS, True)] * EMPTY_TILES, LANE_SET, spans_alone=True)
    write_lane_case(output, source, "empty_control", [empty_layer(LANE_COLUMNS, False)] * EMPTY_TILES,
                    [empty_layer(LANE_COLUMNS, False)] * EMPTY_TILES, LANE_SET)


def top_cases(output, source, seeds):
    columns = 7
    queue = 0
    for name, large_last in (("t1", False), ("t2", True)):
        layers = [[t1_layer(large_last)] * columns for _ in range(LANES)]
        queue = max(queue, top_reachable(top_streams(layers, layers), 1 << 30)[1])
        write_top_case(output, source, name, layers, layers, TOP_SET, queue)

    # Lane 0's walker holds two records for 432 cycles across each pair of tiles while 72 more
    # arrive. Refuse the case unless queues of one tile's records miss the rate on it, and
    # check it against the 84 records of release 2.1 less about two for the credit round trip.
    layers = [[large_pair_layer(column % 2 == 1) for column in range(T4_COLUMNS)]]
    layers += [[t1_layer(False)] * T4_COLUMNS for _ in range(LANES - 1)]
    times, longest, reachable = top_reachable(top_streams(layers, layers), T4_SHORT_QUEUE)
    if reachable:
        raise RuntimeError("top_t4: queues of %d records keep the rate" % T4_SHORT_QUEUE)
    print("top_t4: ideal renderer with queues of %d records takes %.1f cycles a column, at most %d"
          % (T4_SHORT_QUEUE, (times[-1] - times[1]) / (T4_COLUMNS - 2), max(ideal_intervals(times))),
          flush=True)
    write_top_case(output, source, "t4", layers, layers, TOP_SET, T4_QUEUE)

    # Keep the random mixes within the queue that T1 and T2 need, so that a renderer that
    # meets those meets these too. Their tiles hold at most 41 trapezoids, 6(T + 1) <= 256.
    limit = (1024 // TOP_COLUMNS) // LANES - 1
    for seed in seeds:
        rng = random.Random(2000 + seed)
        while True:
            layers = [[[random_layer(rng, TOP_COLUMNS, 256 - rng.choice((0, 0, 0, 2, 5)), limit, False)
                        for _ in range(columns)] for _ in range(LANES)] for _ in range(2)]
            if top_reachable(top_streams(*layers), queue)[2]:
                break
            print("top_t3_%d: drawn again, it needs queues longer than %d records" % (seed, queue),
                  flush=True)
        write_top_case(output, source, "t3_%d" % seed, layers[0], layers[1],
                       RANDOM_SETS[seed % len(RANDOM_SETS)], queue)

    # Judge the empty trapezoids on spans alone, and render the same tiles without them
    layers = [[empty_layer(TOP_COLUMNS, True)] * EMPTY_TILES for _ in range(LANES)]
    write_top_case(output, source, "empty", layers, layers, TOP_SET, SPANS_ALONE_QUEUE, spans_alone=True)
    layers = [[empty_layer(TOP_COLUMNS, False)] * EMPTY_TILES for _ in range(LANES)]
    write_top_case(output, source, "empty_control", layers, layers, TOP_SET, SPANS_ALONE_QUEUE)


def main():
    parser = argparse.ArgumentParser(description="Write the tile-rate cases from a source tree's model.")
    parser.add_argument("--source", required=True, help="source tree whose model/rast_model.py is used")
    parser.add_argument("--output", required=True, help="folder that receives one folder per case")
    parser.add_argument("--seeds", type=int, default=3, help="random cases of each level")
    args = parser.parse_args()

    load_model(args.source)
    os.makedirs(args.output, exist_ok=True)
    print("writing tile-rate cases into %s" % args.output, flush=True)
    seeds = range(1, args.seeds + 1)
    lane_cases(args.output, args.source, seeds)
    top_cases(args.output, args.source, seeds)
    print("done", flush=True)


if __name__ == "__main__":
    main()
