#!/usr/bin/env python3
# Coverage recorder reference model

import argparse
import dataclasses
import random
import sys
import time

SUBPIXELS = 128
BIN_PIXELS = 32
STAMP_WIDTH = 8
STAMPS_PER_BIN = 4
BIN_STEP = SUBPIXELS * BIN_PIXELS
CENTRE = SUBPIXELS // 2
SCREEN_BINS = 128
SLOTS = 1024

COEFFICIENT_BITS = 20
CONSTANT_BITS = 39
REBASED_BITS = 34
CLAMP = 1 << 32

EDGE_WORD_BITS = 2 * COEFFICIENT_BITS + CONSTANT_BITS
RECORD_EDGE_BITS = 2 * COEFFICIENT_BITS + REBASED_BITS
PRIMITIVE_BITS = 317
RECORD_BITS = 256
NEXT_LSB = 246


def field(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value = field(value, bits)
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


@dataclasses.dataclass(frozen=True)
class Edge:
    a: int
    b: int
    c: int


@dataclasses.dataclass(frozen=True)
class Primitive:
    edges: tuple
    tag: int
    bin_x_min: int
    bin_x_max: int
    bin_y_min: int
    bin_y_max: int
    stamp_x_min: int
    stamp_x_max: int
    stamp_y_min: int
    stamp_y_max: int


@dataclasses.dataclass(frozen=True)
class Grid:
    bins_x: int = 64
    bins_y: int = 64
    phase_x: int = 0
    phase_y: int = 0


@dataclasses.dataclass(frozen=True)
class Record:
    edges: tuple
    tag: int
    box_x_min: int
    box_x_max: int
    box_y_min: int
    box_y_max: int
    next: int = 0


@dataclasses.dataclass(frozen=True)
class Variant:
    """Settings of the writer and tile path, the specified design by default."""

    name: str = "specified"
    clamp: int = CLAMP
    clamp_enabled: bool = True
    bias_on_top_left: bool = False
    top_left_b_negative: bool = False
    rebase_offset: int = CENTRE
    cull_first_centre: bool = False


SPECIFIED = Variant()

WRONG_VARIANTS = (
    Variant(name="bias_on_wrong_edges", bias_on_top_left=True),
    Variant(name="clamp_at_2_31", clamp=1 << 31),
    Variant(name="no_clamp", clamp_enabled=False),
    Variant(name="rebase_to_bin_corner", rebase_offset=0),
    Variant(name="cull_at_first_centre", cull_first_centre=True),
    Variant(name="top_edge_sign_inverted", top_left_b_negative=True),
)


# Pack and unpack the primitive word

PRIMITIVE_FIELDS = (
    ("bin_x_min", 253, 7),
    ("bin_x_max", 260, 7),
    ("bin_y_min", 267, 7),
    ("bin_y_max", 274, 7),
    ("stamp_x_min", 281, 9),
    ("stamp_x_max", 290, 9),
    ("stamp_y_min", 299, 9),
    ("stamp_y_max", 308, 9),
)


def pack_primitive(primitive):
    word = 0
    for number, edge in enumerate(primitive.edges):
        base = number * EDGE_WORD_BITS
        word |= field(edge.a, COEFFICIENT_BITS) << base
        word |= field(edge.b, COEFFICIENT_BITS) << (base + COEFFICIENT_BITS)
        word |= field(edge.c, CONSTANT_BITS) << (base + 2 * COEFFICIENT_BITS)
    word |= field(primitive.tag, 16) << 237
    for name, lsb, bits in PRIMITIVE_FIELDS:
        word |= field(getattr(primitive, name), bits) << lsb
    return word


def unpack_primitive(word):
    edges = []
    for number in range(3):
        base = number * EDGE_WORD_BITS
        a = signed(word >> base, COEFFICIENT_BITS)
        b = signed(word >> (base + COEFFICIENT_BITS), COEFFICIENT_BITS)
        c = signed(word >> (base + 2 * COEFFICIENT_BITS), CONSTANT_BITS)
        edges.append(Edge(a, b, c))
    values = {name: field(word >> lsb, bits) for name, lsb, bits in PRIMITIVE_FIELDS}
    return Primitive(edges=tuple(edges), tag=field(word >> 237, 16), **values)


# Pack and unpack the record

def pack_record(record):
    word = 0
    for number, (a, b, c_rebased) in enumerate(record.edges):
        base = number * RECORD_EDGE_BITS
        word |= field(a, COEFFICIENT_BITS) << base
        word |= field(b, COEFFICIENT_BITS) << (base + COEFFICIENT_BITS)
        word |= field(c_rebased, REBASED_BITS) << (base + 2 * COEFFICIENT_BITS)
    word |= field(record.tag, 16) << 222
    word |= field(record.box_x_min, 2) << 238
    word |= field(record.box_x_max, 2) << 240
    word |= field(record.box_y_min, 2) << 242
    word |= field(record.box_y_max, 2) << 244
    word |= field(record.next, 10) << NEXT_LSB
    return word


def unpack_record(word):
    edges = []
    for number in range(3):
        base = number * RECORD_EDGE_BITS
        a = signed(word >> base, COEFFICIENT_BITS)
        b = signed(word >> (base + COEFFICIENT_BITS), COEFFICIENT_BITS)
        c_rebased = signed(word >> (base + 2 * COEFFICIENT_BITS), REBASED_BITS)
        edges.append((a, b, c_rebased))
    return Record(
        edges=tuple(edges),
        tag=field(word >> 222, 16),
        box_x_min=field(word >> 238, 2),
        box_x_max=field(word >> 240, 2),
        box_y_min=field(word >> 242, 2),
        box_y_max=field(word >> 244, 2),
        next=field(word >> NEXT_LSB, 10),
    )


# Map bins to this slice

def owned(grid, bin_x, bin_y):
    return bin_x % 2 == grid.phase_x and bin_y % 2 == grid.phase_y


def grid_width(grid):
    return (grid.bins_x + 1 - grid.phase_x) >> 1


def local_index(grid, bin_x, bin_y):
    """Return the local index of an owned bin in the grid, or None."""
    if not owned(grid, bin_x, bin_y):
        return None
    if bin_x >= grid.bins_x or bin_y >= grid.bins_y:
        return None
    index = (bin_y >> 1) * grid_width(grid) + (bin_x >> 1)
    if index >= SLOTS:
        return None
    return index


def replay_target(grid, replay_bin):
    """Return (index, bin_x, bin_y) of a replay command, or None for an error command."""
    if replay_bin >> 14:
        return None
    bin_x = replay_bin & 0x7F
    bin_y = (replay_bin >> 7) & 0x7F
    index = local_index(grid, bin_x, bin_y)
    if index is None:
        return None
    return index, bin_x, bin_y


def replay_bin_word(bin_x, bin_y):
    return (bin_y << 7) | bin_x


def visit_order(grid, primitive):
    """Return the owned bins in the grid within the bin range, in the writer's order."""
    bins = []
    for bin_y in range(primitive.bin_y_min, primitive.bin_y_max + 1):
        for bin_x in range(primitive.bin_x_min, primitive.bin_x_max + 1):
            index = local_index(grid, bin_x, bin_y)
            if index is not None:
                bins.append((bin_x, bin_y, index))
    return bins


# Form records

def is_top_left(a, b):
    return a > 0 or (a == 0 and b > 0)


def design_top_left(a, b, variant):
    if variant.top_left_b_negative:
        return a > 0 or (a == 0 and b < 0)
    return is_top_left(a, b)


def fill_bias(a, b, variant=SPECIFIED):
    top_left = design_top_left(a, b, variant)
    if variant.bias_on_top_left:
        return -1 if top_left else 0
    return 0 if top_left else -1


def saturate(value, variant=SPECIFIED):
    if not variant.clamp_enabled:
        return value
    return max(-variant.clamp, min(variant.clamp, value))


def rebase_unclamped(edge, bin_x, bin_y, variant=SPECIFIED):
    x = BIN_STEP * bin_x + variant.rebase_offset
    y = BIN_STEP * bin_y + variant.rebase_offset
    return edge.a * x + edge.b * y + edge.c + fill_bias(edge.a, edge.b, variant)


def clip_box(primitive, bin_x, bin_y):
    """Return the stamp box within the bin in stamp units, or None when it misses the bin."""
    first = STAMPS_PER_BIN * bin_x
    low_x = max(primitive.stamp_x_min, first) - first
    high_x = min(primitive.stamp_x_max, first + STAMPS_PER_BIN - 1) - first
    first = STAMPS_PER_BIN * bin_y
    low_y = max(primitive.stamp_y_min, first) - first
    high_y = min(primitive.stamp_y_max, first + STAMPS_PER_BIN - 1) - first
    if low_x > high_x or low_y > high_y:
        return None
    return low_x, high_x, low_y, high_y


def edge_outside_bin(a, b, c_rebased, variant=SPECIFIED):
    """Test whether a biased edge is negative at every pixel centre of the bin."""
    if variant.cull_first_centre:
        return c_rebased < 0
    last = SUBPIXELS * (BIN_PIXELS - 1)
    highest = c_rebased + last * max(a, 0) + last * max(b, 0)
    return highest < 0


@dataclasses.dataclass
class BinningResult:
    appends: list
    culled: int
    dropped: bool
    clamped: int
    visited: list


def bin_primitive(grid, primitive, variant=SPECIFIED):
    """Visit the primitive's bins and return the appends as (index, bin_x, bin_y, record word)."""
    appends = []
    culled = 0
    clamped = 0
    visited = visit_order(grid, primitive)
    for bin_x, bin_y, index in visited:
        box = clip_box(primitive, bin_x, bin_y)
        if box is None:
            culled += 1
            continue

        # Rebase, bias and saturate each edge
        edges = []
        for edge in primitive.edges:
            value = rebase_unclamped(edge, bin_x, bin_y, variant)
            c_rebased = saturate(value, variant)
            if c_rebased != value:
                clamped += 1
            edges.append((edge.a, edge.b, c_rebased))

        if any(edge_outside_bin(a, b, c, variant) for a, b, c in edges):
            culled += 1
            continue

        record = Record(tuple(edges), primitive.tag, box[0], box[1], box[2], box[3])
        appends.append((index, bin_x, bin_y, pack_record(record)))
    return BinningResult(appends, culled, not appends, clamped, visited)


# Evaluate a record in a tile

@dataclasses.dataclass(frozen=True)
class Stamp:
    column: int
    row: int
    mask: int
    tag: int


def evaluate_record(word, stamp_pixels=64, width_errors=None):
    """Step the stamp over the record's box and return its stamps in stepping order."""
    record = unpack_record(word)
    stamp_height = stamp_pixels // STAMP_WIDTH
    rows_per_box_row = STAMP_WIDTH // stamp_height
    stamps = []
    first_row = record.box_y_min * rows_per_box_row
    last_row = record.box_y_max * rows_per_box_row + rows_per_box_row - 1
    for stamp_row in range(first_row, last_row + 1):
        for stamp_column in range(record.box_x_min, record.box_x_max + 1):
            mask = 0
            for r in range(stamp_height):
                j = stamp_height * stamp_row + r
                for c in range(STAMP_WIDTH):
                    i = STAMP_WIDTH * stamp_column + c
                    inside = True
                    for a, b, c_rebased in record.edges:
                        value = c_rebased + SUBPIXELS * a * i + SUBPIXELS * b * j
                        if width_errors is not None and not fits(value, REBASED_BITS):
                            width_errors.append(value)
                        if value < 0:
                            inside = False
                    if inside:
                        mask |= 1 << (STAMP_WIDTH * r + c)
            stamps.append(Stamp(stamp_column, stamp_row, mask, record.tag))
    return stamps


def stamps_to_bin_mask(stamps, stamp_pixels=64):
    """Gather stamps into a 1,024-bit bin mask, bit 32 j + i for pixel (i, j) of the bin."""
    stamp_height = stamp_pixels // STAMP_WIDTH
    bin_mask = 0
    for stamp in stamps:
        for r in range(stamp_height):
            for c in range(STAMP_WIDTH):
                if stamp.mask >> (STAMP_WIDTH * r + c) & 1:
                    i = STAMP_WIDTH * stamp.column + c
                    j = stamp_height * stamp.row + r
                    bin_mask |= 1 << (BIN_PIXELS * j + i)
    return bin_mask


# Rasterize the unquantized edges

def rasterize_bin(primitive, bin_x, bin_y):
    """Return the covered pixels of one bin as a 1,024-bit mask from the input edges."""
    bin_mask = 0
    for j in range(BIN_PIXELS):
        pixel_y = BIN_PIXELS * bin_y + j
        if not primitive.stamp_y_min <= pixel_y // STAMP_WIDTH <= primitive.stamp_y_max:
            continue
        y = SUBPIXELS * pixel_y + CENTRE
        for i in range(BIN_PIXELS):
            pixel_x = BIN_PIXELS * bin_x + i
            if not primitive.stamp_x_min <= pixel_x // STAMP_WIDTH <= primitive.stamp_x_max:
                continue
            x = SUBPIXELS * pixel_x + CENTRE
            covered = True
            for edge in primitive.edges:
                value = edge.a * x + edge.b * y + edge.c
                if value < 0 or (value == 0 and not is_top_left(edge.a, edge.b)):
                    covered = False
                    break
            if covered:
                bin_mask |= 1 << (BIN_PIXELS * j + i)
    return bin_mask


# Check both invariants on one primitive

@dataclasses.dataclass
class Summary:
    primitives: int = 0
    bins_visited: int = 0
    records: int = 0
    bins_culled: int = 0
    primitives_dropped: int = 0
    stamps: int = 0
    covered_pixels: int = 0
    empty_records: int = 0
    clamped_edges: int = 0
    tie_pixels: int = 0
    coverage_mismatches: int = 0
    dropped_covered_bins: int = 0
    width_overflows: int = 0
    stamp_errors: int = 0
    covered_outside_range: int = 0
    failures: list = dataclasses.field(default_factory=list)

    def add(self, other):
        for item in dataclasses.fields(self):
            if item.name == "failures":
                self.failures.extend(other.failures)
            else:
                setattr(self, item.name, getattr(self, item.name) + getattr(other, item.name))

    def failed(self):
        return (self.coverage_mismatches + self.dropped_covered_bins
                + self.width_overflows + self.stamp_errors)


def outside_range_bins(grid, primitive):
    """Return the slice's bins that the stamp box reaches outside the bin range."""
    bins = []
    for bin_y in range(primitive.stamp_y_min // STAMPS_PER_BIN, primitive.stamp_y_max // STAMPS_PER_BIN + 1):
        for bin_x in range(primitive.stamp_x_min // STAMPS_PER_BIN, primitive.stamp_x_max // STAMPS_PER_BIN + 1):
            inside = (primitive.bin_x_min <= bin_x <= primitive.bin_x_max
                      and primitive.bin_y_min <= bin_y <= primitive.bin_y_max)
            if not inside and local_index(grid, bin_x, bin_y) is not None:
                bins.append((bin_x, bin_y))
    return bins


def count_ties(primitive, bin_x, bin_y, bin_mask):
    """Count covered pixels of the bin whose centre lies on an edge."""
    ties = 0
    for j in range(BIN_PIXELS):
        y = SUBPIXELS * (BIN_PIXELS * bin_y + j) + CENTRE
        for i in range(BIN_PIXELS):
            if not bin_mask >> (BIN_PIXELS * j + i) & 1:
                continue
            x = SUBPIXELS * (BIN_PIXELS * bin_x + i) + CENTRE
            if any(edge.a * x + edge.b * y + edge.c == 0 for edge in primitive.edges):
                ties += 1
    return ties


def check_primitive(grid, primitive, variant=SPECIFIED, stamp_pixels=64, label=""):
    """Bin one primitive through its packed word, replay its records and compare."""
    summary = Summary(primitives=1)
    word = pack_primitive(primitive)
    received = unpack_primitive(word)
    if received != primitive:
        raise ValueError(f"{label}: primitive does not fit its word: {primitive}")
    result = bin_primitive(grid, received, variant)
    summary.bins_visited = len(result.visited)
    summary.records = len(result.appends)
    summary.bins_culled = result.culled
    summary.primitives_dropped = int(result.dropped)
    summary.clamped_edges = result.clamped
    appended = {(bin_x, bin_y): record for _, bin_x, bin_y, record in result.appends}

    # Count covered pixels that the bin range leaves out
    for bin_x, bin_y in outside_range_bins(grid, primitive):
        summary.covered_outside_range += rasterize_bin(primitive, bin_x, bin_y).bit_count()

    for bin_x, bin_y, _ in result.visited:
        expected = rasterize_bin(primitive, bin_x, bin_y)
        summary.covered_pixels += expected.bit_count()
        if expected:
            summary.tie_pixels += count_ties(primitive, bin_x, bin_y, expected)
        where = f"{label} bin ({bin_x},{bin_y})"

        # Check that a culled bin holds no covered pixel
        if (bin_x, bin_y) not in appended:
            if expected:
                summary.dropped_covered_bins += 1
                summary.failures.append(f"{where}: culled with {expected.bit_count()} covered pixels")
            continue

        # Replay the record and compare bit for bit
        width_errors = []
        stamps = evaluate_record(appended[(bin_x, bin_y)], stamp_pixels, width_errors)
        record = unpack_record(appended[(bin_x, bin_y)])
        stamp_rows = STAMP_WIDTH * STAMP_WIDTH // stamp_pixels
        box_stamps = ((record.box_x_max - record.box_x_min + 1)
                      * (record.box_y_max - record.box_y_min + 1) * stamp_rows)
        positions = {(stamp.column, stamp.row) for stamp in stamps}
        if len(stamps) != box_stamps or len(positions) != len(stamps):
            summary.stamp_errors += 1
            summary.failures.append(f"{where}: {len(stamps)} stamps for a box of {box_stamps}")
        if any(stamp.tag != primitive.tag for stamp in stamps):
            summary.stamp_errors += 1
            summary.failures.append(f"{where}: wrong tag")
        if width_errors:
            summary.width_overflows += 1
            summary.failures.append(f"{where}: tile sum {width_errors[0]} exceeds {REBASED_BITS} bits")
        summary.stamps += len(stamps)
        replayed = stamps_to_bin_mask(stamps, stamp_pixels)
        if not replayed:
            summary.empty_records += 1
        if replayed != expected:
            summary.coverage_mismatches += 1
            extra = (replayed & ~expected).bit_count()
            missing = (expected & ~replayed).bit_count()
            summary.failures.append(f"{where}: {missing} pixels missing, {extra} extra")
    return summary


# Keep the lists of one slice

class Slice:
    """Bin lists, counters and replays of one slice at the level of its ports."""

    def __init__(self, grid=Grid()):
        self.grid = grid
        self.lists = {}
        self.counters = dict(primitives=0, records_written=0, bins_culled=0,
                             primitives_dropped=0, replays=0, records_read=0)

    def snapshot(self, clear_on_snapshot=False):
        """Return the counters as a snapshot reads them, each wrapped at 2^32.

        With clear on snapshot (release 1.3, CONTROL[2] at 1), the counters
        restart, so the next snapshot returns the events after this one.
        """
        reading = {name: value % 2**32 for name, value in self.counters.items()}
        if clear_on_snapshot:
            for name in self.counters:
                self.counters[name] = 0
        return reading

    def free_slots(self):
        held = sum(len(records) for records in self.lists.values())
        return SLOTS - held - len(self.lists)

    def can_append(self):
        return self.free_slots() >= 2

    def bin(self, primitive):
        """Append the primitive's records, and return those that found no room."""
        result = bin_primitive(self.grid, primitive)
        self.counters["primitives"] += 1
        self.counters["bins_culled"] += result.culled
        self.counters["primitives_dropped"] += int(result.dropped)
        waiting = []
        for append in result.appends:
            if waiting or not self.can_append():
                waiting.append(append)
                continue
            self.append(append)
        return waiting

    def append(self, append):
        index, _, _, record = append
        self.lists.setdefault(index, []).append(record)
        self.counters["records_written"] += 1

    def replay(self, replay_bin):
        """Take a bin and return (error, coverage), coverage as (tag, cov_pos, mask) a stamp."""
        self.counters["replays"] += 1
        target = replay_target(self.grid, replay_bin)
        if target is None:
            return True, []
        index, _, _ = target
        coverage = []
        for record in self.lists.pop(index, []):
            self.counters["records_read"] += 1
            for stamp in evaluate_record(record):
                position = (replay_bin << 4) | (stamp.row << 2) | stamp.column
                coverage.append((stamp.tag, position, stamp.mask))
        return False, coverage


# Generate primitives

GRIDS = (
    Grid(64, 64, 0, 0),
    Grid(64, 64, 1, 0),
    Grid(64, 64, 0, 1),
    Grid(64, 64, 1, 1),
    Grid(5, 7, 1, 0),
    Grid(128, 128, 0, 1),
    Grid(80, 40, 1, 1),
    Grid(1, 128, 0, 0),
)


def pixel_centre(pixel):
    return SUBPIXELS * pixel + CENTRE


def triangle(vertices, tag, stamp_box=None, bin_range=None):
    """Return a primitive from three vertices, with its inside positive."""
    (x0, y0), (x1, y1), (x2, y2) = vertices
    area = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)
    sign = 1 if area >= 0 else -1
    edges = []
    for (xa, ya), (xb, yb) in (((x0, y0), (x1, y1)), ((x1, y1), (x2, y2)), ((x2, y2), (x0, y0))):
        a = ya - yb
        b = xb - xa
        c = xa * yb - xb * ya
        edges.append(Edge(sign * a, sign * b, sign * c))
    xs = [x for x, _ in vertices]
    ys = [y for _, y in vertices]
    if bin_range is None:
        bin_range = (min(xs) // BIN_STEP, max(xs) // BIN_STEP, min(ys) // BIN_STEP, max(ys) // BIN_STEP)
    if stamp_box is None:
        stamp_step = SUBPIXELS * STAMP_WIDTH
        stamp_box = (min(xs) // stamp_step, max(xs) // stamp_step,
                     min(ys) // stamp_step, max(ys) // stamp_step)
    return Primitive(tuple(edges), tag, bin_range[0], bin_range[1], bin_range[2], bin_range[3],
                     stamp_box[0], stamp_box[1], stamp_box[2], stamp_box[3])


def half_planes(edges, tag, bin_range, stamp_box=None):
    if stamp_box is None:
        stamp_box = (STAMPS_PER_BIN * bin_range[0], STAMPS_PER_BIN * bin_range[1] + 3,
                     STAMPS_PER_BIN * bin_range[2], STAMPS_PER_BIN * bin_range[3] + 3)
    return Primitive(tuple(Edge(*edge) for edge in edges), tag, *bin_range, *stamp_box)


def random_coordinate(rng, low, high, snap):
    value = rng.randint(low, high)
    if snap:
        value = pixel_centre(value // SUBPIXELS)
    return max(0, min((1 << 19) - 1, value))


def random_primitive(rng):
    """Return a grid and a random primitive near one of its owned bins."""
    grid = rng.choice(GRIDS)
    tag = rng.randrange(1 << 16)
    kind = rng.random()

    # Place a triangle near an owned bin in the grid
    bin_x = min(grid.bins_x - 1, 2 * rng.randrange(max(1, grid.bins_x // 2)) + grid.phase_x)
    bin_y = min(grid.bins_y - 1, 2 * rng.randrange(max(1, min(grid.bins_y // 2, 16))) + grid.phase_y)
    origin_x = BIN_STEP * bin_x
    origin_y = BIN_STEP * bin_y

    if kind < 0.6:
        span = rng.choice((SUBPIXELS, 4 * SUBPIXELS, BIN_STEP // 2, BIN_STEP, 2 * BIN_STEP, 3 * BIN_STEP))
        snap = rng.random() < 0.4
        vertices = []
        for _ in range(3):
            x = random_coordinate(rng, origin_x - span // 2, origin_x + span, snap)
            y = random_coordinate(rng, origin_y - span // 2, origin_y + span, snap)
            vertices.append((x, y))

        # Make horizontal and vertical edges often
        if rng.random() < 0.3:
            vertices[1] = (vertices[1][0], vertices[0][1])
        if rng.random() < 0.3:
            vertices[2] = (vertices[0][0], vertices[2][1])
        primitive = triangle(vertices, tag)

        # Narrow the stamp box now and then
        if rng.random() < 0.2:
            primitive = dataclasses.replace(
                primitive,
                stamp_x_min=primitive.stamp_x_min + rng.randint(0, 2),
                stamp_y_max=max(0, primitive.stamp_y_max - rng.randint(0, 2)))
        return grid, primitive

    # Use half-planes with coefficients over their full range, most facing one inner point
    special = (0, 1, -1, (1 << 19) - 1, -(1 << 19), 1 << 18)
    inner_x = pixel_centre(BIN_PIXELS * bin_x + rng.randint(0, 31)) + rng.randint(-64, 63)
    inner_y = pixel_centre(BIN_PIXELS * bin_y + rng.randint(0, 31)) + rng.randint(-64, 63)
    edges = []
    for _ in range(3):
        a = rng.choice(special) if rng.random() < 0.3 else rng.randint(-(1 << 19), (1 << 19) - 1)
        b = rng.choice(special) if rng.random() < 0.3 else rng.randint(-(1 << 19), (1 << 19) - 1)
        if rng.random() < 0.15:
            a = b = 0
        if rng.random() < 0.2:
            c = rng.choice((-(1 << 38), (1 << 38) - 1, -1, 0, 1, rng.randint(-(1 << 38), (1 << 38) - 1)))
        else:
            x = pixel_centre(BIN_PIXELS * bin_x + rng.randint(-8, 40))
            y = pixel_centre(BIN_PIXELS * bin_y + rng.randint(-8, 40))
            c = -(a * x + b * y) + rng.choice((0, 0, 1, -1, rng.randint(-(1 << 20), 1 << 20)))
            c = max(-(1 << 38), min((1 << 38) - 1, c))
            facing = fits(-a, COEFFICIENT_BITS) and fits(-b, COEFFICIENT_BITS) and fits(-c, CONSTANT_BITS)
            if facing and rng.random() < 0.8 and a * inner_x + b * inner_y + c < 0:
                a, b, c = -a, -b, -c
        edges.append((a, b, c))
    width = rng.randint(0, 2)
    height = rng.randint(0, 2)
    bin_range = (bin_x, min(SCREEN_BINS - 1, bin_x + width), bin_y, min(SCREEN_BINS - 1, bin_y + height))
    stamp_box = (STAMPS_PER_BIN * bin_range[0] + rng.randint(0, 3), STAMPS_PER_BIN * bin_range[1] + rng.randint(0, 3),
                 STAMPS_PER_BIN * bin_range[2] + rng.randint(0, 3), STAMPS_PER_BIN * bin_range[3] + rng.randint(0, 3))
    return grid, half_planes(edges, tag, bin_range, stamp_box)


def edge_cases():
    """Return directed (name, grid, primitive) cases."""
    cases = []
    tag = 0x1000
    largest = (1 << 19) - 1
    smallest = -(1 << 19)

    for phase_x in (0, 1):
        for phase_y in (0, 1):
            grid = Grid(64, 64, phase_x, phase_y)
            bin_x = 10 + phase_x
            bin_y = 6 + phase_y
            px = BIN_PIXELS * bin_x
            py = BIN_PIXELS * bin_y
            phase = f"phase {phase_x}{phase_y}"

            # Put every edge through pixel centres, in both windings
            corners = ((pixel_centre(px), pixel_centre(py)),
                       (pixel_centre(px + 31), pixel_centre(py)),
                       (pixel_centre(px), pixel_centre(py + 31)))
            cases.append((f"{phase} right triangle on centres", grid, triangle(corners, tag)))
            flipped = ((pixel_centre(px + 31), pixel_centre(py + 31)),
                       (pixel_centre(px), pixel_centre(py + 31)),
                       (pixel_centre(px + 31), pixel_centre(py)))
            cases.append((f"{phase} flipped triangle on centres", grid, triangle(flipped, tag + 1)))

            # Cross the bin boundary with a triangle on centres
            crossing = ((pixel_centre(px + 20), pixel_centre(py + 20)),
                        (pixel_centre(px + 44), pixel_centre(py + 20)),
                        (pixel_centre(px + 20), pixel_centre(py + 44)))
            cases.append((f"{phase} triangle over four bins", grid, triangle(crossing, tag + 2)))

            # Bound a column band with vertical edges through centres
            band = ((1, 0, -pixel_centre(px + 10)), (-1, 0, pixel_centre(px + 20)), (0, 1, -pixel_centre(py + 5)))
            cases.append((f"{phase} vertical and horizontal band", grid,
                          half_planes(band, tag + 3, (bin_x, bin_x, bin_y, bin_y))))
            band = ((-1, 0, pixel_centre(px + 10)), (1, 0, -pixel_centre(px + 5)), (0, -1, pixel_centre(py + 5)))
            cases.append((f"{phase} band with right and bottom edges", grid,
                          half_planes(band, tag + 4, (bin_x, bin_x, bin_y, bin_y))))

            # Cover the bin with one pixel of steep edges
            steep = ((largest, 0, -largest * pixel_centre(px + 31)),
                     (0, largest, -largest * pixel_centre(py + 31)),
                     (smallest, smallest, -smallest * (pixel_centre(px + 31) + pixel_centre(py + 31)) + 1))
            cases.append((f"{phase} single far pixel at full slope", grid,
                          half_planes(steep, tag + 5, (bin_x, bin_x, bin_y, bin_y))))

            # Cover a bin with a triangle much larger than the screen's bins
            large = ((pixel_centre(px - 64) - 3, pixel_centre(py - 64) + 5),
                     (pixel_centre(px + 95) + 7, pixel_centre(py - 64)),
                     (pixel_centre(px - 64), pixel_centre(py + 95) - 9))
            primitive = triangle(large, tag + 6)
            cases.append((f"{phase} triangle over 36 bins", grid, primitive))

    grid = Grid()

    # Use constant edges
    for constant in (-(1 << 38), -1, 0, 1, (1 << 38) - 1):
        edges = ((0, 0, constant), (0, 0, 1), (0, 0, 1))
        cases.append((f"constant edge C={constant}", grid, half_planes(edges, tag, (2, 3, 2, 3))))

    # Hit the clamp at its limits
    for offset in (-1, 0, 1):
        for sign in (1, -1):
            c_raw = sign * CLAMP + offset
            a = smallest if sign > 0 else largest
            b = smallest if sign > 0 else largest
            c = c_raw - a * CENTRE - b * CENTRE - fill_bias(a, b)
            edges = ((a, b, c), (0, 0, 1), (0, 0, 1))
            cases.append((f"clamp at {sign}*2^32{offset:+d}", grid, half_planes(edges, tag, (0, 0, 0, 0))))

    # Reach the extremes of the 39-bit constant far from the origin
    for a, c in ((largest, -(1 << 38)), (smallest, (1 << 38) - 1)):
        edges = ((a, a, c), (0, 0, 1), (0, 0, 1))
        cases.append((f"extreme C={c} far out", Grid(128, 16, 0, 0), half_planes(edges, tag, (120, 126, 0, 14))))

    # Cover the screen corners
    full = ((0, 0, 1), (0, 0, 1), (0, 0, 1))
    cases.append(("top left corner bin", grid, half_planes(full, tag, (0, 0, 0, 0))))
    cases.append(("top right corner bin", Grid(128, 16, 1, 0), half_planes(full, tag, (127, 127, 0, 0))))
    cases.append(("bottom left corner bin", Grid(2, 128, 0, 1), half_planes(full, tag, (0, 0, 127, 127))))
    cases.append(("bottom right corner out of grid", Grid(128, 128, 1, 1), half_planes(full, tag, (127, 127, 127, 127))))
    corner = ((pixel_centre(4095), pixel_centre(4095)), (pixel_centre(4093), pixel_centre(4095)),
              (pixel_centre(4095), pixel_centre(4090)))
    cases.append(("triangle at the last pixel", Grid(128, 128, 1, 1), triangle(corner, tag)))
    corner = ((0, 0), (pixel_centre(3), 0), (0, pixel_centre(3)))
    cases.append(("triangle at the first pixel", grid, triangle(corner, tag)))

    # Cover the empty box and the empty range
    cases.append(("empty stamp box", grid, half_planes(full, tag, (0, 1, 0, 1), (5, 4, 0, 7))))
    cases.append(("empty bin range", grid, half_planes(full, tag, (3, 2, 0, 1))))
    cases.append(("stamp box of one stamp", grid, half_planes(full, tag, (0, 2, 0, 2), (9, 9, 1, 1))))

    # Cover no pixel centre with a tiny triangle
    tiny = ((pixel_centre(100) + 2, pixel_centre(100) + 2), (pixel_centre(100) + 40, pixel_centre(100) + 2),
            (pixel_centre(100) + 2, pixel_centre(100) + 40))
    cases.append(("sliver between centres", grid, triangle(tiny, tag)))

    # Visit every owned bin of a wide range under each phase
    for phase_x in (0, 1):
        for phase_y in (0, 1):
            edges = ((0, 0, 1), (0, 0, 1), (0, 0, 1))
            cases.append((f"range of 5x5 bins phase {phase_x}{phase_y}", Grid(5, 7, phase_x, phase_y),
                          half_planes(edges, tag, (0, 4, 2, 6))))
    return cases


# Run the check

def run_check(count, seed, variant=SPECIFIED, stamp_pixels=64, progress=None):
    """Check the edge cases and a number of random primitives, and return the summary."""
    summary = Summary()
    for name, grid, primitive in edge_cases():
        summary.add(check_primitive(grid, primitive, variant, stamp_pixels, name))
    if progress:
        progress(f"edge cases: {summary.primitives} primitives, {summary.failed()} failures")
    rng = random.Random(seed)
    for number in range(count):
        grid, primitive = random_primitive(rng)
        summary.add(check_primitive(grid, primitive, variant, stamp_pixels, f"random {number}"))
        if progress and (number + 1) % 500 == 0:
            progress(f"random: {number + 1} of {count} primitives, {summary.failed()} failures")
    return summary


def report(summary, variant, seconds):
    lines = [f"variant {variant.name}"]
    for item in dataclasses.fields(summary):
        if item.name != "failures":
            lines.append(f"  {item.name:22s} {getattr(summary, item.name)}")
    for failure in summary.failures[:10]:
        lines.append(f"  FAIL {failure}")
    verdict = "FAIL" if summary.failed() else "PASS"
    lines.append(f"{verdict}: {summary.failed()} failures in {summary.primitives} primitives, {seconds:.1f} s")
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check the coverage recorder reference model.")
    parser.add_argument("--check", type=int, default=1000, metavar="N", help="random primitives")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stamp-pixels", type=int, choices=(32, 64), default=64)
    parser.add_argument("--variant", choices=[variant.name for variant in WRONG_VARIANTS],
                        help="run a deliberately wrong variant, which must fail")
    arguments = parser.parse_args(argv)

    variant = SPECIFIED
    for candidate in WRONG_VARIANTS:
        if candidate.name == arguments.variant:
            variant = candidate
    start = time.monotonic()
    summary = run_check(arguments.check, arguments.seed, variant, arguments.stamp_pixels,
                        progress=lambda line: print(line, flush=True))
    print(report(summary, variant, time.monotonic() - start))
    return 1 if summary.failed() else 0


if __name__ == "__main__":
    sys.exit(main())
