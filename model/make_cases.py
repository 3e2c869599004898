import argparse
import math
import random
import statistics
import sys
from dataclasses import dataclass, field
from pathlib import Path

import hekla_model as model

TESTS = Path(__file__).resolve().parent.parent / "tests"
CASE_FOLDERS = {64: "cases", 128: "cases_tile128"}
WIDTH = 128
CENTRE_X = 64.0
MARGIN = 0.15
SHARP = 0.4
DEFAULT_GATE = 128


# geometry of one tile

@dataclass
class Transform:
    shift_x: float = 0.0
    shift_y: float = 0.0
    magnification: float = 0.0
    tile_format: model.TileFormat = model.TILE_64

    @property
    def centre_y(self):
        return self.tile_format.lines / 2

    def image(self, axis, value):
        if axis == "x":
            return CENTRE_X + (1 + self.magnification) * (value - CENTRE_X) + self.shift_x
        return self.centre_y + (1 + self.magnification) * (value - self.centre_y) + self.shift_y

    def source(self, axis, value):
        if axis == "x":
            return CENTRE_X + (value - self.shift_x - CENTRE_X) / (1 + self.magnification)
        return self.centre_y + (value - self.shift_y - self.centre_y) / (1 + self.magnification)

    def place(self, estimate, axis, rng):
        # Puts an edge and its image into one gap between pixel centres, so that every
        # line sees the same side of the edge in the image and in the map. The image is
        # spread evenly about the middle of the gap, because the six-pixel fit pulls
        # toward that middle and an uneven spread would bias the solved shift.
        displacement = self.image(axis, estimate) - estimate
        spread = 0.49 - MARGIN - abs(displacement)
        if spread < 0.03:
            raise ValueError(f"shift too large to align an edge at {estimate:.2f}")
        middle = math.floor(estimate) + 0.5
        return self.source(axis, middle + (2 * rng.random() - 1) * spread)


@dataclass
class Rectangle:
    x1: float
    x2: float
    y1: float
    y2: float
    level: int
    blur: float


@dataclass
class Checker:
    x_edges: list
    y_edges: list
    x_sign: int
    y_sign: int


def coverage(centre, low, high, width):
    overlap = min(centre + width / 2, high) - max(centre - width / 2, low)
    return max(0.0, overlap) / width


def band_average(centre, edges, first_sign, width):
    low = centre - width / 2
    high = centre + width / 2
    total = 0.0
    sign = first_sign
    start = -math.inf
    for edge in edges + [math.inf]:
        overlap = min(high, edge) - max(low, start)
        if overlap > 0:
            total += sign * overlap
        sign = -sign
        start = edge
    return total / width


def band_sign(position, edges, first_sign):
    crossed = sum(1 for edge in edges if edge <= position)
    return first_sign if crossed % 2 == 0 else -first_sign


class Tile:
    def __init__(self, transform, background):
        self.transform = transform
        self.background = background
        self.rectangles = []
        self.checker = None
        self.checker_levels = None
        self.blur = 2.5
        self.image = None
        self.lines = transform.tile_format.lines
        self.row_edges = [[] for _ in range(self.lines)]
        self.column_edges = [[] for _ in range(WIDTH)]

    def clean_field(self):
        values = [[float(self.background)] * WIDTH for _ in range(self.lines)]
        image = self.transform.image
        for shape in self.rectangles:
            x1, x2 = image("x", shape.x1), image("x", shape.x2)
            y1, y2 = image("y", shape.y1), image("y", shape.y2)
            across = [coverage(x, x1, x2, shape.blur) for x in range(WIDTH)]
            down = [coverage(y, y1, y2, shape.blur) for y in range(self.lines)]
            amplitude = shape.level - self.background
            for y in range(self.lines):
                if down[y] == 0:
                    continue
                row = values[y]
                for x in range(WIDTH):
                    if across[x]:
                        row[x] += amplitude * across[x] * down[y]

        if self.checker:
            dark, bright = self.checker_levels
            middle = (dark + bright) / 2
            half = (bright - dark) / 2
            x_edges = [image("x", edge) for edge in self.checker.x_edges]
            y_edges = [image("y", edge) for edge in self.checker.y_edges]
            across = [band_average(x, x_edges, self.checker.x_sign, self.blur) for x in range(WIDTH)]
            down = [band_average(y, y_edges, self.checker.y_sign, self.blur) for y in range(self.lines)]
            for y in range(self.lines):
                values[y] = [middle + half * across[x] * down[y] for x in range(WIDTH)]
        return values

    def render(self, rng, thresholds, noise=2):
        # Noise is never allowed to move a pixel across a threshold the tile is sent
        # with, because a flat region near the threshold would otherwise break into
        # crossings that no database edge explains.
        self.image = []
        for row in self.clean_field():
            pixels = []
            for value in row:
                clean = min(255, max(0, math.floor(value + 0.5)))
                noisy = min(255, max(0, clean + rng.randrange(2 * noise + 1) - noise))
                if any((noisy >= t) != (clean >= t) for t in thresholds):
                    noisy = clean
                pixels.append(noisy)
            self.image.append(pixels)
        self.collect_edges()

    def collect_edges(self):
        for shape in self.rectangles:
            rising = int(shape.level > self.background)
            for y in range(self.lines):
                if shape.y1 < y < shape.y2:
                    self.row_edges[y] += [(shape.x1, rising), (shape.x2, 1 - rising)]
            for x in range(WIDTH):
                if shape.x1 < x < shape.x2:
                    self.column_edges[x] += [(shape.y1, rising), (shape.y2, 1 - rising)]

        if self.checker:
            pattern = self.checker
            for y in range(self.lines):
                sign = band_sign(y, pattern.y_edges, pattern.y_sign)
                for k, edge in enumerate(pattern.x_edges):
                    after = pattern.x_sign * (-1) ** (k + 1) * sign
                    self.row_edges[y].append((edge, int(after > 0)))
            for x in range(WIDTH):
                sign = band_sign(x, pattern.x_edges, pattern.x_sign)
                for k, edge in enumerate(pattern.y_edges):
                    after = pattern.y_sign * (-1) ** (k + 1) * sign
                    self.column_edges[x].append((edge, int(after > 0)))

    def paint_row(self, y, x, values, edges=()):
        self.image[y][x:x + len(values)] = list(values)
        self.row_edges[y] += list(edges)

    def paint_column(self, x, y, values, edges=()):
        for k, value in enumerate(values):
            self.image[y + k][x] = value
        self.column_edges[x] += list(edges)

    def pixel_words(self, column):
        if column:
            lines = [[self.image[y][x] for y in range(self.lines)] for x in range(WIDTH)]
        else:
            lines = self.image
        return pack_lines(lines)

    def map_words(self, column):
        edges = self.column_edges if column else self.row_edges
        length = self.lines if column else WIDTH
        lines = []
        for line_edges in edges:
            line = [0] * length
            for position, polarity in line_edges:
                code = math.floor(64 * position + 0.5)
                pixel = code >> 6
                if not 0 <= pixel < length:
                    continue
                if line[pixel]:
                    raise ValueError("two database edges fall into one pixel")
                line[pixel] = 0x80 | (polarity << 6) | (code & 63)
            lines.append(line)
        return pack_lines(lines)


def pack_lines(lines):
    words = []
    for line in lines:
        for start in range(0, len(line), 8):
            words.append(sum(value << (8 * k) for k, value in enumerate(line[start:start + 8])))
    return words


# databases

def spaced_edges(rng, start, stop, spacing, transform, axis, aligned):
    edges = []
    position = start + rng.random() * spacing[0]
    while position < stop:
        edges.append(transform.place(position, axis, rng) if aligned else position)
        position = edges[-1] + spacing[0] + rng.random() * (spacing[1] - spacing[0])
    return edges


def checker_tile(rng, transform, aligned=True):
    dark = 20 + rng.randrange(21)
    bright = 200 + rng.randrange(31)
    tile = Tile(transform, dark)
    tile.blur = 2.0 + rng.random()
    tile.checker_levels = (dark, bright)
    tile.checker = Checker(
        x_edges=spaced_edges(rng, -6.0, WIDTH + 6.0, (4.0, 7.0), transform, "x", aligned),
        y_edges=spaced_edges(rng, -6.0, tile.lines + 6.0, (4.0, 7.0), transform, "y", aligned),
        x_sign=rng.choice((-1, 1)),
        y_sign=rng.choice((-1, 1)),
    )
    threshold = (dark + bright + 1) // 2
    tile.render(rng, [threshold])
    return tile, threshold


def edge(value, transform, axis, rng, aligned):
    return transform.place(value, axis, rng) if aligned else value


def add_rectangle(tile, rng, box, level, blur, aligned=True):
    x1, x2, y1, y2 = box
    transform = tile.transform
    tile.rectangles.append(Rectangle(
        edge(x1, transform, "x", rng, aligned), edge(x2, transform, "x", rng, aligned),
        edge(y1, transform, "y", rng, aligned), edge(y2, transform, "y", rng, aligned),
        level, blur))


def scatter_rectangles(tile, rng, region, count, aligned=True, blur=2.5, gap=3.5):
    x_low, x_high, y_low, y_high = region
    boxes = []
    attempts = 0
    while len(boxes) < count and attempts < 5000:
        attempts += 1
        width = 5 + rng.random() * 14
        height = 5 + rng.random() * 10
        x1 = x_low + rng.random() * max(0.0, x_high - x_low - width)
        y1 = y_low + rng.random() * max(0.0, y_high - y_low - height)
        box = (x1, x1 + width, y1, y1 + height)
        if any(box[0] < other[1] + gap and other[0] < box[1] + gap
               and box[2] < other[3] + gap and other[2] < box[3] + gap for other in boxes):
            continue
        boxes.append(box)
    for box in boxes:
        add_rectangle(tile, rng, box, 200 + rng.randrange(31), blur, aligned)


def grating(tile, rng, y1, y2, level=215, x_first=0.5, aligned=True):
    for k in range(WIDTH // 4):
        left = x_first + 4 * k
        add_rectangle(tile, rng, (left, left + 2, y1, y2), level, SHARP, aligned)


# streams

def pass_beats(words, tag, last_at=None):
    if last_at is None:
        last_at = (len(words) - 1,)
    return [(tag, int(k in last_at), word) for k, word in enumerate(words)]


@dataclass
class Segment:
    tile_format: model.TileFormat = model.TILE_64
    pixel: list = field(default_factory=list)
    maps: list = field(default_factory=list)
    configs: list = field(default_factory=list)
    truths: list = field(default_factory=list)
    outcome: object = None

    def add_tile(self, tile, tag=0, configs=((150, DEFAULT_GATE), (150, DEFAULT_GATE)),
                 pixel_last=None, map_last=None):
        for column in (0, 1):
            pass_tag = (tag + column) & 3
            self.pixel += pass_beats(tile.pixel_words(column), pass_tag, (pixel_last or {}).get(column))
            self.maps += pass_beats(tile.map_words(column), pass_tag, (map_last or {}).get(column))
            self.configs.append(configs[column])
        self.truths.append(tile.transform)


def peak_crossings(beats, tag, threshold, tile_format=model.TILE_64):
    per_beat = [0] * len(beats)
    for crossing in model.detect_pass(beats, tag, threshold, tile_format):
        per_beat[crossing.beat] += 1
    window = max(sum(per_beat[k:k + 16]) for k in range(len(per_beat) - 15))
    return max(per_beat), window


# cases

def workload(rng, tile_format):
    # the long tile's set sends half the tiles, so that the workload keeps its number of beats
    segment = Segment(tile_format)
    for number in range(512 // tile_format.lines):
        transform = Transform(
            shift_x=round(rng.uniform(-0.2, 0.2), 3),
            shift_y=round(rng.uniform(-0.2, 0.2), 3),
            magnification=round(rng.uniform(-0.0015, 0.0015), 5),
            tile_format=tile_format,
        )
        tile, threshold = checker_tile(rng, transform)
        segment.add_tile(tile, tag=2 * number, configs=[(threshold, DEFAULT_GATE)] * 2)
    return [segment], []


def dense_end(rng, tile_format):
    lines = tile_format.lines
    transform = Transform(0.21, -0.14, 0.0012, tile_format)
    tile = Tile(transform, 28)
    scatter_rectangles(tile, rng, (2, 118, 2, lines - 14), 9 * lines // 64)
    grating(tile, rng, lines - 1.5, lines + 2.0, x_first=0.5)
    for y in range(lines - 10, lines - 3, 2):
        add_rectangle(tile, rng, (126.5, 130.0, y - 0.5, y + 0.5), 222, SHARP)
    tile.render(rng, [125])

    segment = Segment(tile_format)
    segment.add_tile(tile, configs=[(125, DEFAULT_GATE)] * 2)
    return [segment], []


def clustered(rng, tile_format):
    scale = tile_format.lines // 64
    transform = Transform(-0.17, 0.12, -0.0009, tile_format)
    tile = Tile(transform, 31)
    grating(tile, rng, 23.5 * scale, 39.5 * scale, x_first=0.5)
    scatter_rectangles(tile, rng, (4, 124, 46 * scale, 62 * scale), scale)
    tile.render(rng, [122])

    segment = Segment(tile_format)
    segment.add_tile(tile, configs=[(122, DEFAULT_GATE)] * 2)
    return [segment], []


def config_change(rng, tile_format):
    scale = tile_format.lines // 64
    configs = [(150, 96), (100, 40), (170, 160), (120, 64)]
    segment = Segment(tile_format)
    for number, (shift_x, shift_y, magnification) in enumerate(((0.9, -0.6, 0.006), (-0.7, 1.0, -0.005))):
        tile = Tile(Transform(shift_x, shift_y, magnification, tile_format), 24 + 8 * number)
        add_rectangle(tile, rng, (10.3, 14.8, -8, tile.lines + 8), 212, 2.5, aligned=False)
        add_rectangle(tile, rng, (-8, 136, 27.4 * scale, 31.9 * scale), 206, 2.5, aligned=False)
        scatter_rectangles(tile, rng, (19, 124, 2, 24 * scale), 5 * scale, aligned=False)
        scatter_rectangles(tile, rng, (19, 124, 36 * scale, 62 * scale), 5 * scale, aligned=False)
        tile.render(rng, [t for t, _ in configs])
        segment.add_tile(tile, tag=2 * number, configs=configs[2 * number:2 * number + 2])
    return [segment], []


def drops(rng, tile_format):
    lines = tile_format.lines
    scale = lines // 64
    segment = Segment(tile_format)

    tile = Tile(Transform(0.12, 0.08, 0.0006, tile_format), 30)
    grating(tile, rng, 1.5, 1.5 + 21 * scale)
    add_rectangle(tile, rng, (0.5, 1.5, 29.5 * scale, 40.5 * scale), 214, SHARP)
    add_rectangle(tile, rng, (125.5, 126.5, 43.5 * scale, 50.5 * scale), 214, SHARP)
    add_rectangle(tile, rng, (40.5, 60.5, lines - 2.5, lines - 1.5), 214, SHARP)
    add_rectangle(tile, rng, (70.5, 80.5, -0.5, 0.5), 214, SHARP)
    scatter_rectangles(tile, rng, (8, 118, 28 * scale, 56 * scale), 4 * scale)
    tile.render(rng, [128])
    segment.add_tile(tile, configs=[(128, DEFAULT_GATE)] * 2)

    tile = Tile(Transform(-0.1, 0.15, 0.0, tile_format), 30)
    add_rectangle(tile, rng, (88.5, 104.5, 46.5 * scale, 58.5 * scale), 218, 2.5)
    add_rectangle(tile, rng, (4.5, 16.5, 30.5 * scale, 56.5 * scale), 209, 2.5)
    tile.render(rng, [150, 130])
    tile.paint_row(10, 20, [0, 0, 0, 170, 255, 255] + [255] * 8, [(22.5, 1), (33.5, 0)])
    tile.paint_row(14, 40, [3, 20, 75, 152, 220, 248] + [248] * 7, [(42.5, 1), (52.5, 0)])
    tile.paint_row(18, 50, [120] * 10 + [120, 120, 180, 120, 140, 120] + [120] * 10)
    tile.paint_row(22, 80, [200])
    tile.paint_column(100, 20, [100] * 10 + [100, 110, 120, 130, 140, 150] + [145] * 5,
                      [(32.5, 1), (40.5, 0)])
    segment.add_tile(tile, tag=2, configs=[(150, 46), (130, DEFAULT_GATE)])
    return [segment], []


def framing(rng, tile_format):
    lines = tile_format.lines
    half = tile_format.beats // 2
    segments = []
    notes = []

    spurious = Segment(tile_format)
    tile = Tile(Transform(0.18, -0.22, 0.0015, tile_format), 26)
    scatter_rectangles(tile, rng, (3, 54, 2, lines - 2), 5 * lines // 64)
    tile.render(rng, [128])
    spurious.add_tile(tile, configs=[(128, DEFAULT_GATE)] * 2, map_last={1: (half - 1, 2 * half - 1)})
    segments.append(spurious)
    notes.append(f"segment 0 has map_last on word {half - 1} of the column map pass, so the map "
                 f"stream holds a {half}-word pass and a {half}-word pass with tag 1")

    missing = Segment(tile_format)
    for number in range(2):
        transform = Transform(0.11 * (number + 1), -0.09, 0.0008 - 0.0014 * number, tile_format)
        tile, threshold = checker_tile(rng, transform)
        missing.add_tile(tile, tag=2 * number, configs=[(threshold, DEFAULT_GATE)] * 2,
                         pixel_last={0: ()} if number == 0 else None)
    segments.append(missing)
    notes.append(f"segment 1 has no pix_last on beat {tile_format.beats - 1} of its first pixel pass")

    # the long tile halves this magnification to keep its edges within their pixel gaps
    wrong_tag = Segment(tile_format)
    tile, threshold = checker_tile(rng, Transform(-0.2, 0.25, -0.0011 * 64 / lines, tile_format))
    wrong_tag.add_tile(tile, tag=2, configs=[(threshold, DEFAULT_GATE)] * 2)
    segments.append(wrong_tag)
    notes.append("segment 2 starts both streams at tag 2")

    clean = Segment(tile_format)
    tile, threshold = checker_tile(rng, Transform(0.17, 0.05, 0.0013, tile_format))
    clean.add_tile(tile, configs=[(threshold, DEFAULT_GATE)] * 2)
    segments.append(clean)
    notes.append("segment 3 is a clean tile that must give a valid result after the reset")
    return segments, notes


SPARSE_BANDS = ((2.3, 7.6), (10.4, 15.7), (26.3, 31.4), (33.6, 37.2), (47.3, 52.8), (56.4, 61.7))


def sparse_stall(rng, tile_format):
    segment = Segment(tile_format)

    tile, threshold = checker_tile(rng, Transform(0.14, -0.2, 0.0013, tile_format))
    segment.add_tile(tile, configs=[(threshold, DEFAULT_GATE)] * 2)

    # the long tile repeats the bands in its lower half
    tile = Tile(Transform(0.16, -0.18, 0.0012, tile_format), 29)
    for offset in range(0, tile.lines, 64):
        for y1, y2 in SPARSE_BANDS:
            add_rectangle(tile, rng, (-8, 136, y1 + offset, y2 + offset), 203 + rng.randrange(6), 2.5)
    add_rectangle(tile, rng, (30.5, 50.5, 19.5, 20.5), 228, SHARP)
    add_rectangle(tile, rng, (110.5, 136, 40.5, 41.5), 228, SHARP)
    tile.render(rng, [215, 128])
    segment.add_tile(tile, tag=2, configs=[(215, DEFAULT_GATE), (128, DEFAULT_GATE)])

    tile = Tile(Transform(-0.12, 0.1, 0.0, tile_format), 27)
    add_rectangle(tile, rng, (60.5, 62.5, 20.5, 40.5), 220, SHARP)
    tile.render(rng, [255, 128])
    segment.add_tile(tile, tag=0, configs=[(255, DEFAULT_GATE), (128, DEFAULT_GATE)])
    return [segment], []


# single beats at the start of line 0, with the map word that matches their records
SHORT_BEATS = {
    "pair": ([30, 30, 30, 220, 220, 30, 30, 30], [(2, 50, 0), (4, 20, 1)]),
    "rise": ([30, 30, 30, 30, 220, 220, 220, 30], [(3, 50, 1)]),
    "drop": ([220, 220, 30, 30, 220, 220, 220, 30], [(2, 20, 1)]),
    "edge": ([220, 30, 30, 220, 220, 220, 30, 30], [(1, 0, 1)]),
}


def short_words(name):
    pixels, edges = SHORT_BEATS[name]
    data = sum(value << (8 * k) for k, value in enumerate(pixels))
    word = sum((0x80 | (polarity << 6) | offset) << (8 * pixel) for pixel, offset, polarity in edges)
    return data, word


def directed_tile(rng, transform, background, region):
    tile = Tile(transform, background)
    scatter_rectangles(tile, rng, region, 6 * tile.lines // 64)
    tile.render(rng, [128])
    return tile


def one_beat(rng, tile_format):
    lines = tile_format.lines
    config = (128, DEFAULT_GATE)
    region = (10, 118, 10, lines - 10)
    tiles = [directed_tile(rng, Transform(0.1 * k - 0.2, 0.15 - 0.08 * k, 0.0004 * k - 0.0008, tile_format),
                           26 + 2 * k, region)
             for k in range(5)]
    segment = Segment(tile_format)

    def full(tile, column, tag):
        segment.pixel.extend(pass_beats(tile.pixel_words(column), tag))
        segment.maps.extend(pass_beats(tile.map_words(column), tag))
        segment.configs.append(config)

    def short(name, tag, map_beats=None):
        data, word = short_words(name)
        segment.pixel.append((tag, 1, data))
        segment.maps.extend(map_beats or [(tag, 1, word)])
        segment.configs.append(config)

    # a column pass of one beat against a whole map pass, after a whole row pass
    full(tiles[0], 0, 0)
    short("pair", 1, pass_beats([short_words("pair")[1]] + tiles[0].map_words(1)[1:], 1))

    # a tile of one-beat passes on both streams
    short("rise", 2)
    short("drop", 3)

    full(tiles[1], 0, 0)
    full(tiles[1], 1, 1)

    # one-beat passes between whole passes
    short("edge", 2)
    full(tiles[2], 1, 3)
    full(tiles[3], 0, 0)
    short("rise", 1)

    # a whole row pass whose only record lies in word 0 of a one-word map pass
    rows = [[30] * WIDTH for _ in range(lines)]
    rows[0] = [30] * 4 + [220] * (WIDTH - 4)
    segment.pixel.extend(pass_beats(pack_lines(rows), 2))
    segment.maps.append((2, 1, short_words("rise")[1]))
    segment.configs.append(config)
    full(tiles[4], 1, 3)
    return [segment], ["pixel passes 1, 2, 3, 6 and 9 and map passes 2, 3, 6, 9 and 10 are one beat long"]


# one-beat tiles with two records a pass, each within word 0 of its map pass, and the residuals of their edges
ONE_WORD_TILES = (
    (([220, 30, 30, 220, 220, 30, 30, 30], (3, -5)), ([220, 30, 220, 30, 30, 220, 220, 220], (-2, 4))),
    (([30, 220, 30, 220, 30, 220, 30, 30], (3, -5)), ([220, 30, 220, 30, 30, 220, 220, 220], (-2, 4))),
)


def one_word(pixels, tag, residuals, threshold, tile_format):
    data = sum(value << (8 * k) for k, value in enumerate(pixels))
    word = 0
    records = [c for c in model.detect_pass([data], tag, threshold, tile_format)
               if not c.dropped_at_line_end and c.fit.kept]
    for crossing, residual in zip(records, residuals):
        position = 64 * (crossing.pair - 2) + crossing.fit.offset + residual
        word |= (0x80 | (crossing.polarity << 6) | (position & 63)) << (8 * (position >> 6))
    return data, word


def map_one_word(rng, tile_format):
    config = (128, DEFAULT_GATE)
    segment = Segment(tile_format)

    # one-word map passes back to back from a core reset, with one-beat pixel passes
    for number, tile in enumerate(ONE_WORD_TILES):
        for column, (pixels, residuals) in enumerate(tile):
            tag = 2 * number + column
            data, word = one_word(pixels, tag, residuals, config[0], tile_format)
            segment.pixel.append((tag, 1, data))
            segment.maps.append((tag, 1, word))
            segment.configs.append(config)

    region = (10, 118, 10, tile_format.lines - 10)
    for number in range(2):
        transform = Transform(0.06 * number - 0.1, 0.12 - 0.1 * number, 0.0005 - 0.0009 * number, tile_format)
        tile = directed_tile(rng, transform, 27 + 3 * number, region)
        segment.add_tile(tile, tag=2 * number, configs=[config] * 2)
    return [segment], ["pixel passes 0 to 3 are one beat and map passes 0 to 3 one word long, sent from a core reset "
                       "with the map source never idle"]


def retag(beats, first, tag):
    return beats[:first] + [(tag, last, data) for _, last, data in beats[first:]]


def late_tag(rng, tile_format):
    config = (128, DEFAULT_GATE)
    last = tile_format.beats - 1
    # Features stay clear of the last lines, because a map pass that ends early leaves their words unwritten.
    region = (8, 112, 8, tile_format.lines - 12)
    segments = []
    notes = []

    # Each variant is (end, first tag, changed tag, first changed beat), with end None for a pass whose
    # last beat has no last flag.
    variants = [(last - 20, 0, 1, last - 22), (last - 13, 1, 2, last - 13), (None, 2, 3, last), (last, 1, 2, last)]
    for faulty in ("pixel", "map"):
        segment = Segment(tile_format)
        for number, (end, tag, changed, change) in enumerate(variants):
            column = number % 2
            if not column:
                transform = Transform(0.12 - 0.05 * number, 0.07 * number - 0.1, 0.0006, tile_format)
                tile = directed_tile(rng, transform, 27 + number, region)
            stop = tile_format.beats if end is None else end + 1
            bad = pass_beats(tile.pixel_words(column) if faulty == "pixel" else tile.map_words(column),
                             tag, () if end is None else (end,))
            bad = retag(bad[:stop], change, changed)
            good = pass_beats(tile.map_words(column) if faulty == "pixel" else tile.pixel_words(column), tag)
            segment.pixel.extend(bad if faulty == "pixel" else good)
            segment.maps.extend(good if faulty == "pixel" else bad)
            segment.configs.append(config)
        segments.append(segment)
    notes.append("segments 0 and 1 change the pixel and the map tag late in faulty passes: early last flags at "
                 f"beats {last - 20} and {last - 13}, a missing last flag, and a wrong first tag (1 on both streams "
                 "for pass 3)")

    clean = Segment(tile_format)
    tile = directed_tile(rng, Transform(0.08, -0.13, 0.0009, tile_format), 28, region)
    clean.add_tile(tile, configs=[config] * 2)
    segments.append(clean)
    notes.append("segment 2 is a clean tile that must give a valid result after the reset")
    return segments, notes


def gate_for_share(tile, threshold, share):
    # The least gate at which the row pass keeps the given share of its matches.
    tile_format = tile.transform.tile_format
    segment = Segment(tile_format)
    segment.add_tile(tile, configs=[(threshold, model.SEARCH_LIMIT)] * 2)
    row = model.run_segment(segment.pixel, segment.maps, segment.configs, tile_format).passes[0]
    map_pass = model.MapPass(0, tile.map_words(0), tile_format)
    distances = sorted(abs(m.distance) for m in (model.match_record(w, map_pass, model.SEARCH_LIMIT)
                                                 for w in row.record_words) if m.outcome == "matched")
    return distances[int(share * len(distances))]


def min_edges(rng, tile_format):
    region = (10, 118, 10, tile_format.lines - 10)
    threshold = 128
    records = tile_format.records
    last = tile_format.beats - 1

    def directed(number):
        transform = Transform(0.15 - 0.04 * number, 0.05 * number - 0.2, 0.0007 - 0.0003 * number, tile_format)
        return directed_tile(rng, transform, 25 + number, region)

    def checker():
        transform = Transform(round(rng.uniform(-0.2, 0.2), 3), round(rng.uniform(-0.2, 0.2), 3),
                              round(rng.uniform(-0.0015, 0.0015), 5), tile_format)
        return checker_tile(rng, transform)

    # Limits are set once the matched counts are known. Each entry is the tile, its two configurations
    # and the rule for the row and the column limit, where "n", "n+1" and "row n" and "row n+1" refer to
    # the pass's own matched count or to the row pass's.
    plan = []
    plan.append((directed(0), (threshold, DEFAULT_GATE), (threshold, DEFAULT_GATE), ("n+1", 0)))
    plan.append((directed(1), (threshold, DEFAULT_GATE), (threshold, DEFAULT_GATE), ("n", "n")))

    # full row passes with a narrow gate keep the matcher busy up to the column pass
    for share, rule in ((0.7, ("n", "row n+1")), (0.85, ("n+1", "row n"))):
        tile, level = checker()
        gate = gate_for_share(tile, level, share)
        plan.append((tile, (level, gate), (level, DEFAULT_GATE), rule))

    blank = Tile(Transform(tile_format=tile_format), 30)
    blank.render(rng, [threshold])
    plan.append((blank, (threshold, DEFAULT_GATE), (threshold, DEFAULT_GATE), (700, 300)))

    for rule in ((records, records), (records, records + 1), (1, records), (tile_format.min_edges_max, 1)):
        tile, level = checker()
        plan.append((tile, (level, DEFAULT_GATE), (level, DEFAULT_GATE), rule))
    plan.append((directed(2), (threshold, DEFAULT_GATE), (threshold, DEFAULT_GATE), (0, "n")))

    segment = Segment(tile_format)
    for number, (tile, row, column, _) in enumerate(plan):
        segment.add_tile(tile, tag=2 * number, configs=[row, column])
    matched = [r.matched for r in model.run_segment(segment.pixel, segment.maps, segment.configs, tile_format).passes]

    def limit(rule, own, row):
        return {"n": own, "n+1": own + 1, "row n": row, "row n+1": row + 1}.get(rule, rule)

    configs = []
    for number, (_, row, column, (row_rule, column_rule)) in enumerate(plan):
        row_n, column_n = matched[2 * number:2 * number + 2]
        configs.append(row + (limit(row_rule, row_n, row_n),))
        configs.append(column + (limit(column_rule, column_n, row_n),))
    segment.configs = configs

    # Two one-beat empty passes hand their end items to the matcher a cycle apart. Their framing errors
    # mark the later tiles invalid, so they stand in a segment of their own, behind a tile whose row pass
    # lacks pix_last and is invalid already. The tile after them depends on its own limits.
    empty = Segment(tile_format)
    empty.add_tile(directed(3), configs=[(threshold, DEFAULT_GATE, 40), (threshold, DEFAULT_GATE, 900)],
                   pixel_last={0: ()})
    for tag, value in ((2, tile_format.min_edges_max), (3, 1500)):
        empty.pixel.append((tag, 1, sum(30 << (8 * k) for k in range(8))))
        empty.maps.append((tag, 1, 0))
        empty.configs.append((threshold, DEFAULT_GATE, value))
    empty.add_tile(directed(4), configs=[(threshold, DEFAULT_GATE)] * 2)
    reports = model.run_segment(empty.pixel, empty.maps, empty.configs, tile_format).passes
    empty.configs[4:] = [(threshold, DEFAULT_GATE, reports[4].matched), (threshold, DEFAULT_GATE, reports[5].matched)]
    return [segment, empty], [
        "min.hex gives MIN_EDGES of each pixel pass",
        f"tiles 2 and 3 have row passes of {records:,} records with a narrow gate, and a column limit on the other "
        "side of the row's matched count than the row limit",
        "tile 4 is blank in both passes",
        f"segment 1 has no pix_last on beat {last} of its first pass, then two one-beat empty passes",
    ]


# limits of the long tile

def lattice_tile(rng, transform):
    # Sixteen sharp edges cross every line of both passes between pairs 2 and 123, so that each pass
    # holds exactly 2,048 runs and none is dropped.
    dark = 20 + rng.randrange(21)
    bright = 200 + rng.randrange(31)
    tile = Tile(transform, dark)
    tile.blur = SHARP
    tile.checker_levels = (dark, bright)
    tile.checker = Checker(
        x_edges=[transform.place(2.5 + 8 * k + 1.4 * rng.random(), "x", rng) for k in range(16)],
        y_edges=[transform.place(2.5 + 8 * k + 1.4 * rng.random(), "y", rng) for k in range(16)],
        x_sign=rng.choice((-1, 1)),
        y_sign=rng.choice((-1, 1)),
    )
    threshold = (dark + bright + 1) // 2
    tile.render(rng, [threshold])
    return tile, threshold


def edges_2048(rng, tile_format):
    segment = Segment(tile_format)
    for number, values in enumerate(((0.2, -0.15, 0.0015), (-0.18, 0.2, -0.0012), (0.05, 0.08, 0.0004))):
        tile, threshold = lattice_tile(rng, Transform(*values, tile_format))
        segment.add_tile(tile, tag=2 * number, configs=[(threshold, DEFAULT_GATE)] * 2)
    return [segment], ["every pass holds exactly 2,048 runs, all of them matched edges"]


def min_edges_2048(rng, tile_format):
    limit = tile_format.records
    segment = Segment(tile_format)
    tile, threshold = lattice_tile(rng, Transform(-0.12, 0.16, 0.001, tile_format))
    segment.add_tile(tile, configs=[(threshold, DEFAULT_GATE, limit)] * 2)

    # the last edge of row 127 is left out of the database, so that row pass keeps 2,047 matches
    tile, threshold = lattice_tile(rng, Transform(0.1, -0.07, -0.0009, tile_format))
    tile.row_edges[-1] = sorted(tile.row_edges[-1])[:-1]
    segment.add_tile(tile, tag=2, configs=[(threshold, DEFAULT_GATE, limit)] * 2)
    return [segment], ["MIN_EDGES is 2,048 on every pass, and the row pass of tile 1 has 2,047 matched edges"]


# A line of th + a(x) has eight kept crossings at each end, fitted as near to the ends as the fitter
# allows (P = 0 at the left). The tile th + a(x) a(y) repeats them on every line of both passes, because
# a fit is unchanged when its run is scaled about the threshold.
SUU_LEFT = (-3, 3, 4, -9, 5, -3, 11, -5, 9, -11, -11, 3)
SUU_RIGHT = (-7, 7, 4, -11, -10, 9, -8, 3, -6, 1, 4, -5)
SUU_THRESHOLD = 128


def suu_profile(length):
    return list(SUU_LEFT) + [11] * (length - len(SUU_LEFT) - len(SUU_RIGHT)) + list(SUU_RIGHT)


def suu_max(rng, tile_format):
    lines = tile_format.lines
    profile = suu_profile(lines)
    tile = Tile(Transform(tile_format=tile_format), SUU_THRESHOLD)
    tile.image = [[SUU_THRESHOLD + a * b for a in profile] for b in profile]

    # residuals of a small shift and magnification, kept inside the pixel of the fit
    line = [SUU_THRESHOLD + a for a in profile]
    fits = [(64 * (c.pair - 2) + c.fit.offset, c.polarity)
            for c in model.detect_pass(pack_lines([line]), 0, SUU_THRESHOLD, tile_format)
            if not c.dropped_at_line_end and c.fit.kept]
    for number, edges in enumerate((tile.row_edges, tile.column_edges)):
        for index, factor in enumerate(profile):
            for position, polarity in fits:
                residual = round((3, -2)[number] + (position - 4096) / 1024) + index % 3 - 1
                code = min(max(position + residual, position & ~63), position | 63)
                edges[index].append((code / 64, polarity if factor > 0 else 1 - polarity))

    segment = Segment(tile_format)
    segment.add_tile(tile, configs=[(SUU_THRESHOLD, DEFAULT_GATE)] * 2)
    return [segment], ["every line of both passes has eight matched edges at each end, at P = "
                       + ", ".join(str(position) for position, _ in fits)]


# Row 127 holds bars of four pixels every eight and a last run of threshold values, whose fit lands in
# pixel 126. That record reads the window at word 2,047 and the next, which is word 0 of the pass.
LAST_ROW = [220 if 4 <= x % 8 else 30 for x in range(120)] + [30, 30, 30, 30, 30, 128, 128, 128]
LAST_RESIDUAL = -120


def last_line(rng, tile_format):
    lines = tile_format.lines
    threshold = 128
    tile = Tile(Transform(0.1, -0.12, 0.0008, tile_format), 30)
    scatter_rectangles(tile, rng, (6, 122, 4, lines - 12), 10)
    tile.render(rng, [threshold])

    fits = [(64 * (c.pair - 2) + c.fit.offset, c.polarity)
            for c in model.detect_pass(pack_lines([LAST_ROW]), 0, threshold, tile_format)
            if not c.dropped_at_line_end and c.fit.kept]
    edges = [((position + (k * 5) % 9 - 4) / 64, polarity) for k, (position, polarity) in enumerate(fits[:-1])]
    position, polarity = fits[-1]
    edges.append(((position + LAST_RESIDUAL) / 64, polarity))
    tile.paint_row(lines - 1, 0, LAST_ROW, edges)

    # a decoy in word 0, nearer to the last record than its own edge if pixels 128 to 135 were read there
    decoy = 64 * WIDTH - position
    tile.row_edges[0].append((0.0, polarity))

    segment = Segment(tile_format)
    segment.add_tile(tile, configs=[(threshold, DEFAULT_GATE)] * 2)
    return [segment], [f"row 127 has {len(fits)} records matched against map words 2032 to 2047",
                       f"its last record at P = {position} has its own edge at d = {LAST_RESIDUAL} and reads "
                       f"map word 2047 and the wrapped word 0, whose edge at pixel 0 lies at d = {decoy} "
                       "beyond the line"]


def column_far(rng, tile_format):
    lines = tile_format.lines
    tile = Tile(Transform(-0.08, 0.14, 0.001, tile_format), 28)
    scatter_rectangles(tile, rng, (6, 122, lines // 2 + 2, lines - 4), 12)
    tile.render(rng, [128])

    segment = Segment(tile_format)
    segment.add_tile(tile, configs=[(128, DEFAULT_GATE)] * 2)
    return [segment], ["every column-pass record lies beyond pixel 63, where u > 0"]


CASE_BUILDERS = {
    "workload": (workload, 1),
    "dense_end": (dense_end, 2),
    "clustered": (clustered, 3),
    "config_change": (config_change, 4),
    "drops": (drops, 5),
    "framing": (framing, 6),
    "sparse_stall": (sparse_stall, 7),
    "one_beat": (one_beat, 8),
    "late_tag": (late_tag, 9),
    "min_edges": (min_edges, 10),
    "map_one_word": (map_one_word, 11),
}

LIMIT_CASES = {
    "edges_2048": (edges_2048, 12),
    "suu_max": (suu_max, 13),
    "last_line": (last_line, 14),
    "column_far": (column_far, 15),
    "min_edges_2048": (min_edges_2048, 16),
}


def case_builders(tile_format):
    if tile_format.lines == 64:
        return CASE_BUILDERS
    return {**CASE_BUILDERS, **LIMIT_CASES}


# checks on the generated cases

def run(segment):
    outcome = model.run_segment(segment.pixel, segment.maps, segment.configs, segment.tile_format)
    if outcome.timing_dependent:
        raise ValueError("a result's invalid bit would depend on timing")
    if outcome.pending_pixel_beats or outcome.pending_map_beats:
        raise ValueError("a stream ends inside a pass")
    return outcome


# data of pixel pass k, for a segment of whole passes
def pass_data(segment, index):
    beats = segment.tile_format.beats
    return [data for _, _, data in segment.pixel[beats * index:beats * index + beats]]


def check_workload(segment):
    for index, report in enumerate(segment.outcome.passes):
        busiest, window = peak_crossings(pass_data(segment, index), report.tag, report.threshold,
                                         segment.tile_format)
        if report.matched != segment.tile_format.records or busiest > 3 or window > 32:
            raise ValueError(f"workload pass {index}: {report.matched} matched, "
                             f"{busiest} runs in a beat, {window} in 16 beats")


def check_dense_end(segment):
    tile_format = segment.tile_format
    last = tile_format.beats - 1
    row, column = segment.outcome.passes
    crossings = model.detect_pass(pass_data(segment, 0), 0, row.threshold, tile_format)
    final_runs = sum(1 for c in crossings if c.beat > last - 16 and not c.dropped_at_line_end)
    crossings = model.detect_pass(pass_data(segment, 1), 1, column.threshold, tile_format)
    final_beat = sum(1 for c in crossings if c.beat == last)
    if final_runs != 62 or row.records >= tile_format.records or final_beat != 8:
        raise ValueError(f"dense_end: {final_runs} runs at the end, {row.records} records, "
                         f"{final_beat} crossings in the last beat")


def check_config_change(segment):
    # every pass must give another result when it runs with the previous pass's snapshot
    configs = segment.configs
    previous = [configs[0]] + configs[:-1]
    for name, stale in (
        ("configuration", previous),
        ("threshold", [(old[0], new[1]) for old, new in zip(previous, configs)]),
        ("gate", [(new[0], old[1]) for old, new in zip(previous, configs)]),
    ):
        other = model.run_segment(segment.pixel, segment.maps, stale, segment.tile_format).results
        if any(a == b for a, b in zip(other, segment.outcome.results)):
            raise ValueError(f"config_change: the previous pass's {name} leaves a result unchanged")


def check_drops(segment):
    reports = segment.outcome.passes
    if reports[0].runs <= segment.tile_format.records or reports[0].overflow_drops == 0:
        raise ValueError("drops: the first pass must overflow")
    for index, report in enumerate(reports):
        per_beat = {}
        for crossing in model.detect_pass(pass_data(segment, index), report.tag, report.threshold,
                                          segment.tile_format):
            if crossing.dropped_at_line_end:
                per_beat[crossing.beat] = per_beat.get(crossing.beat, 0) + 1
        if index < 2 and max(per_beat.values()) < 2:
            raise ValueError("drops: two line-end drops in one beat are missing")


def check_one_beat(segment):
    pixel_passes = model.split_passes(segment.pixel, segment.tile_format)[0]
    map_passes = model.split_passes(segment.maps, segment.tile_format)[0]
    short = [r for p, r in zip(pixel_passes, segment.outcome.passes) if len(p.beats) == 1]
    if (len(short) != 5 or sum(len(p.beats) == 1 for p in map_passes) != 5
            or any(r.records == 0 or r.matched != r.records for r in short)):
        raise ValueError(f"one_beat: one-beat passes with records {[r.records for r in short]}, "
                         f"matched {[r.matched for r in short]}")
    if all(model.unpack_result(word)["degenerate"] for word in segment.outcome.results):
        raise ValueError("one_beat: every result is degenerate")


def check_map_one_word(segment):
    outcome = segment.outcome
    pixel_passes = model.split_passes(segment.pixel, segment.tile_format)[0]
    map_passes = model.split_passes(segment.maps, segment.tile_format)[0]
    short = [len(p.beats) for p in pixel_passes[:4]] + [len(p.beats) for p in map_passes[:4]]
    words = [model.unpack_result(word) for word in outcome.results]
    if (short != [1] * 8 or len(words) != 4 or not all(w["invalid"] for w in words)
            or any(w["degenerate"] for w in words[:2]) or outcome.counters[model.UNPAIRED]
            or any(r.records != 2 or r.matched != 2 for r in outcome.passes[:4])):
        raise ValueError(f"map_one_word: short passes {short}, results {words}, "
                         f"records {[r.records for r in outcome.passes]}, matched {[r.matched for r in outcome.passes]}")


def check_late_tag(segment):
    counters = segment.outcome.counters
    faults = (counters[model.FRAMING_ERRORS], counters[model.TAG_ERRORS], counters[model.UNPAIRED])
    if faults != (3, 5, 0) or not all(model.unpack_result(w)["invalid"] for w in segment.outcome.results):
        raise ValueError(f"late_tag: framing, tag and unpaired counts {faults}")


def check_sparse_stall(segment):
    records = [report.records for report in segment.outcome.passes]
    if records[1] != segment.tile_format.records or records[2] != 3 or records[4] != 0 or records[5] != 4:
        raise ValueError(f"sparse_stall: records {records}")


def limits_of(segment):
    return [model.pass_config(config, segment.tile_format)[2] for config in segment.configs]


def results_with(segments, limits):
    results = []
    for segment, values in zip(segments, limits):
        configs = [model.pass_config(c, segment.tile_format)[:2] + (v,) for c, v in zip(segment.configs, values)]
        results += model.run_segment(segment.pixel, segment.maps, configs, segment.tile_format).results
    return results


def check_min_edges(segments):
    tile_format = segments[0].tile_format
    records = tile_format.records
    largest = tile_format.min_edges_max
    short = tile_format.min_edges_bits - 1
    results = [w for s in segments for w in s.outcome.results]
    limits = [limits_of(s) for s in segments]
    matched = [[r.matched for r in s.outcome.passes] for s in segments]
    columns = [[r.tag & 1 for r in s.outcome.passes] for s in segments]

    def each(rule):
        return [[rule(k, values, counts, column) for k, (counts, column) in enumerate(zip(n, c))]
                for values, n, c in zip(limits, matched, columns)]

    def partner(k, values, column):
        return values[k - 1] if column else values[k + 1]

    # every wrong reading of the limit must change at least one result
    wrong = {
        "the rule of release 1.0": each(lambda k, v, n, c: 0),
        "n <= MIN_EDGES": each(lambda k, v, n, c: min(v[k] + 1, largest)),
        "n + 1 < MIN_EDGES": each(lambda k, v, n, c: max(v[k] - 1, 0)),
        f"MIN_EDGES cut to {short} bits": each(lambda k, v, n, c: v[k] & (largest >> 1)),
        "MIN_EDGES taken as signed": each(lambda k, v, n, c: 0 if v[k] >= records else v[k]),
        f"n cut to {short} bits": each(lambda k, v, n, c: (records + 1 if v[k] else 0) if n == records else v[k]),
        "no sparse_x": each(lambda k, v, n, c: v[k] if c else 0),
        "no sparse_y": each(lambda k, v, n, c: 0 if c else v[k]),
        "the row pass judged by the column's limit": each(lambda k, v, n, c: partner(k, v, c) if not c else v[k]),
        "the column pass judged by the row's limit": each(lambda k, v, n, c: partner(k, v, c) if c else v[k]),
        "the limit of the pass before": each(lambda k, v, n, c: v[k - 1] if k else model.MIN_EDGES_RESET),
        "the limit of the pass after": each(lambda k, v, n, c: v[k + 1] if k + 1 < len(v) else v[k]),
    }
    for name, values in wrong.items():
        if results_with(segments, values) == results:
            raise ValueError(f"min_edges: no result changes under {name}")

    first = segments[0]
    values = limits[0]
    if results_with([first], [[model.MIN_EDGES_RESET] + values[1:]])[0] == first.outcome.results[0]:
        raise ValueError("min_edges: the first tile does not depend on the limit of pass 0")

    # a column limit above the record limit followed by a row pass at the reset value, for the apb reset
    held = [k + 1 for k in range(1, len(values) - 1)
            if columns[0][k] and values[k] > records and values[k + 1] == model.MIN_EDGES_RESET]
    if not held:
        raise ValueError(f"min_edges: no column pass above {records:,} before a row pass at the reset value")
    k = held[0]
    for changed in ({k - 1: model.MIN_EDGES_RESET}, {k: values[k - 1]}):
        trial = [changed.get(i, v) for i, v in enumerate(values)]
        if results_with([first], [trial]) == first.outcome.results:
            raise ValueError(f"min_edges: pass {list(changed)[0]} does not depend on its limit")

    # a new limit written behind a threshold or gate write, for a write during a transfer
    settings = [model.pass_config(config, tile_format)[:2] for config in first.configs]
    behind = [k for k in range(1, len(values))
              if settings[k] != settings[k - 1]
              and values[k] != values[k - 1]
              and results_with([first], [values[:k] + [values[k - 1]] + values[k + 1:]]) != first.outcome.results]
    if not behind:
        raise ValueError("min_edges: no limit that follows a threshold or gate change decides a result")

    # the serious case in both directions: the row count between the two limits of its tile, where the
    # column's limit would change the tile's result
    counts = [r.records for r in first.outcome.passes]
    between = set()
    for k in range(0, len(values), 2):
        row_limit, column_limit, n = values[k], values[k + 1], matched[0][k]
        if counts[k] == records and min(row_limit, column_limit) <= n < max(row_limit, column_limit):
            swapped = results_with([first], [values[:k] + [column_limit] + values[k + 1:]])
            if swapped[k // 2] != first.outcome.results[k // 2]:
                between.add(row_limit < column_limit)
    if between != {True, False}:
        raise ValueError("min_edges: the row count must lie between the two limits of a tile, both ways round")
    for index, report in enumerate(first.outcome.passes):
        if report.records == records and report.gate == DEFAULT_GATE:
            busiest, window = peak_crossings(pass_data(first, index), report.tag, report.threshold, tile_format)
            if busiest > 3 or window > 32:
                raise ValueError(f"min_edges: pass {index} lies outside the envelope")


def check_edges_2048(segment):
    records = segment.tile_format.records
    for index, report in enumerate(segment.outcome.passes):
        busiest, window = peak_crossings(pass_data(segment, index), report.tag, report.threshold,
                                         segment.tile_format)
        counts = (report.runs, report.records, report.matched, report.sums.n)
        if counts != (records,) * 4 or busiest > 3 or window > 32:
            raise ValueError(f"edges_2048 pass {index}: {report.runs} runs, {report.matched} matched, "
                             f"{busiest} runs in a beat, {window} in 16 beats")
    if any(model.unpack_result(word)["degenerate"] for word in segment.outcome.results):
        raise ValueError("edges_2048: a tile is degenerate")


def check_min_edges_2048(segment):
    limit = segment.tile_format.records
    matched = [report.matched for report in segment.outcome.passes]
    degenerate = [model.unpack_result(word)["degenerate"] for word in segment.outcome.results]
    if matched != [limit, limit, limit - 1, limit] or degenerate != [0, 1]:
        raise ValueError(f"min_edges_2048: matched {matched}, degenerate {degenerate}")
    lower = results_with([segment], [[limit, limit, limit - 1, limit]])
    higher = results_with([segment], [[limit + 1, limit, limit, limit]])
    if model.unpack_result(lower[1])["degenerate"] or not model.unpack_result(higher[0])["degenerate"]:
        raise ValueError("min_edges_2048: the limit of 2,048 does not decide the tiles")


def check_suu_max(segment):
    tile_format = segment.tile_format
    line = [SUU_THRESHOLD + a for a in suu_profile(tile_format.lines)]
    squares = sum((64 * (c.pair - 2) + c.fit.offset - 4096) ** 2
                  for c in model.detect_pass(pack_lines([line]), 0, SUU_THRESHOLD, tile_format)
                  if not c.dropped_at_line_end and c.fit.kept)
    for index, report in enumerate(segment.outcome.passes):
        sums = report.sums
        full = report.records == report.matched == tile_format.records
        if not full or sums.suu != tile_format.lines * squares:
            raise ValueError(f"suu_max pass {index}: {report.matched} matched, Suu {sums.suu}")
        if not 1 << (model.SUM_BITS - 2) < sums.suu < 1 << (model.SUM_BITS - 1):
            raise ValueError(f"suu_max pass {index}: Suu {sums.suu} misses the top bit below the sign")


def check_last_line(segment):
    tile_format = segment.tile_format
    last = tile_format.lines - 1
    row = segment.outcome.passes[0]
    map_pass = model.MapPass(0, [data for _, _, data in segment.maps[:tile_format.beats]], tile_format)
    words = set()
    starts = set()
    positions = []
    for word in row.record_words:
        position, line, _ = model.record_fields(word)
        if line != last:
            continue
        match = model.match_record(word, map_pass, row.gate)
        if match.outcome != "matched":
            raise ValueError(f"last_line: the record at {position} on row {last} is {match.outcome}")
        words.add(last * 16 + match.candidate // 8)
        starts.add(model.window_start(position, line, map_pass.shape))
        positions.append(position)
    final = range(tile_format.beats - 16, tile_format.beats)
    if words != set(final) or tile_format.beats - 1 not in starts:
        raise ValueError(f"last_line: matched map words {sorted(words)}, windows from {sorted(starts)}")
    if 64 * WIDTH - max(positions) >= abs(LAST_RESIDUAL):
        raise ValueError("last_line: the decoy in word 0 is not nearer than the last record's own edge")


def check_column_far(segment):
    tile_format = segment.tile_format
    column = segment.outcome.passes[1]
    positions = [model.record_fields(word)[0] for word in column.record_words]
    if min(positions) <= tile_format.column.centre or column.matched < 100:
        raise ValueError(f"column_far: records from {min(positions)}, {column.matched} matched")


SEGMENT_CHECKS = {
    "min_edges": check_min_edges,
}


CHECKS = {
    "workload": check_workload,
    "dense_end": check_dense_end,
    "config_change": check_config_change,
    "drops": check_drops,
    "sparse_stall": check_sparse_stall,
    "one_beat": check_one_beat,
    "late_tag": check_late_tag,
    "map_one_word": check_map_one_word,
    "edges_2048": check_edges_2048,
    "suu_max": check_suu_max,
    "last_line": check_last_line,
    "column_far": check_column_far,
    "min_edges_2048": check_min_edges_2048,
}


# files

def hex_lines(beats):
    return [f"{(tag << 1) | last:x}{data:016x}" for tag, last, data in beats]


def sum_fields(sums):
    mask = (1 << model.SUM_BITS) - 1
    return " ".join(f"{value & mask:09x}" for value in (sums.n, sums.su, sums.suu, sums.sr, sums.sur))


def write_case(folder, segments, notes):
    tile_format = segments[0].tile_format
    folder.mkdir(parents=True, exist_ok=True)
    pixel = [beat for s in segments for beat in s.pixel]
    maps = [beat for s in segments for beat in s.maps]
    configs = [config for s in segments for config in s.configs]
    results = [word for s in segments for word in s.outcome.results]
    reports = [report for s in segments for report in s.outcome.passes]

    def write(file_name, lines):
        (folder / file_name).write_text("".join(line + "\n" for line in lines))

    write("pix.hex", hex_lines(pixel))
    write("map.hex", hex_lines(maps))
    settings = [model.pass_config(config, tile_format) for config in configs]
    write("cfg.hex", [f"{threshold:02x}{gate:03x}" for threshold, gate, _ in settings])
    if any(len(config) > 2 for config in configs):
        write("min.hex", [f"{min_edges:03x}" for _, _, min_edges in settings])
    write("res.hex", [f"{word:016x}" for word in results])
    write("cnt.hex", [f"{value:04x}" for value in segments[-1].outcome.counters])

    info = [] if tile_format == model.TILE_64 else [f"lines {tile_format.lines}"]
    info += [
        f"tiles {len(results)}",
        f"passes {len(reports)}",
        f"pix_beats {len(pixel)}",
        f"map_beats {len(maps)}",
        "records " + " ".join(str(r.records) for r in reports),
        "matched " + " ".join(str(r.matched) for r in reports),
        f"segments {len(segments)}",
    ]
    if len(segments) > 1:
        pixel_first = map_first = result_first = 0
        for number, segment in enumerate(segments):
            if number:
                info.append(f"reset {pixel_first} {map_first} {result_first}")
            pixel_first += len(segment.pixel)
            map_first += len(segment.maps)
            result_first += len(segment.outcome.results)
        for number, segment in enumerate(segments):
            info.append(f"counters.{number} " + " ".join(f"{v:04x}" for v in segment.outcome.counters))
        notes = notes + [
            "each reset line gives the pix beat and map word before which rst_n is asserted and the "
            "number of results expected by then, and the bench resets only when every beat before "
            "that point has been accepted and those results have arrived",
            "tiles count from 0 again after each reset, and cnt.hex holds the counters of the last segment",
        ]
    if tile_format != model.TILE_64:
        info += [f"sums.{index} {sum_fields(report.sums)}" for index, report in enumerate(reports) if report.sums]
    info += [f"note {note}" for note in notes]
    write("info.txt", info)


def build(name, tile_format=model.TILE_64):
    builder, seed = case_builders(tile_format)[name]
    segments, notes = builder(random.Random(seed), tile_format)
    for segment in segments:
        segment.outcome = run(segment)
    if name in CHECKS:
        CHECKS[name](segments[0])
    if name in SEGMENT_CHECKS:
        SEGMENT_CHECKS[name](segments)
    return segments, notes


def summary(name, segments):
    reports = [r for s in segments for r in s.outcome.passes]
    results = [w for s in segments for w in s.outcome.results]
    counters = segments[-1].outcome.counters
    print(f"{name}: {len(results)} results, {len(reports)} passes, records "
          f"{[r.records for r in reports]}, matched {[r.matched for r in reports]}")
    print("  counters " + " ".join(f"{n}={v}" for n, v in zip(model.COUNTER_NAMES, counters)))


# accuracy

def fitter_accuracy(count, rng):
    errors = []
    locking = []
    dropped = 0
    while len(errors) < count:
        dark = 20 + rng.randrange(21)
        bright = 200 + rng.randrange(31)
        blur = 1.5 + 2 * rng.random()
        position = 2 + rng.random()
        rising = rng.random() < 0.5
        threshold = dark + int((0.3 + 0.4 * rng.random()) * (bright - dark))
        run = []
        for k in range(6):
            level = coverage(k, position, math.inf, blur)
            value = dark + (bright - dark) * (level if rising else 1 - level)
            run.append(min(255, max(0, math.floor(value + 0.5) + rng.randrange(5) - 2)))
        if (run[2] >= threshold) == (run[3] >= threshold):
            continue
        fit = model.fit_run(run, threshold)
        if not fit.kept:
            dropped += 1
            continue
        errors.append(fit.offset / 64 - fit.numerator / fit.denominator)
        level = (threshold - dark) / (bright - dark) - 0.5
        crossing = position + (level if rising else -level) * blur
        locking.append(fit.numerator / fit.denominator - crossing)
    return errors, locking, dropped


def solver_accuracy(segments):
    rows = []
    for segment in segments:
        for transform, word in zip(segment.truths, segment.outcome.results):
            result = model.unpack_result(word)
            scale = 1 + transform.magnification
            rows.append((
                result["sx"] / 1024 + transform.shift_x / scale,
                result["sy"] / 1024 + transform.shift_y / scale,
                (result["m"] / 2 ** 24 + transform.magnification / scale) * 1e6,
            ))
    return rows


def accuracy(tiles, tile_format):
    errors, locking, dropped = fitter_accuracy(200000, random.Random(11))
    print(f"fitter, {len(errors)} kept runs ({dropped} dropped): error against N/D in floating point "
          f"mean {statistics.fmean(errors):+.5f} px, min {min(errors):+.5f} px, max {max(errors):+.5f} px")
    print(f"fitter, N/D in floating point against the true threshold crossing: rms "
          f"{math.sqrt(statistics.fmean(e * e for e in locking)):.4f} px, largest {max(locking, key=abs):+.4f} px")

    segments, _ = build("workload", tile_format)
    samples = {"workload": solver_accuracy(segments)}
    if tiles:
        rng = random.Random(21)
        extra = []
        for number in range(tiles):
            transform = Transform(round(rng.uniform(-1, 1), 3), round(rng.uniform(-1, 1), 3),
                                  round(rng.uniform(-0.004, 0.004), 5), tile_format)
            tile, threshold = checker_tile(rng, transform, aligned=False)
            segment = Segment(tile_format)
            segment.add_tile(tile, configs=[(threshold, DEFAULT_GATE)] * 2)
            segment.outcome = run(segment)
            extra.append(segment)
        samples[f"{tiles} tiles at random phase"] = solver_accuracy(extra)

    for name, rows in samples.items():
        for label, column, unit in (("sx", 0, "px"), ("sy", 1, "px"), ("m", 2, "ppm")):
            values = [row[column] for row in rows]
            print(f"{name}: {label} error against truth mean {statistics.fmean(values):+.4f} {unit}, "
                  f"rms {math.sqrt(statistics.fmean(v * v for v in values)):.4f} {unit}, "
                  f"largest {max(values, key=abs):+.4f} {unit}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*")
    parser.add_argument("--lines", type=int, choices=sorted(CASE_FOLDERS), default=64)
    parser.add_argument("--out", type=Path)
    parser.add_argument("--accuracy", action="store_true")
    parser.add_argument("--tiles", type=int, default=0)
    arguments = parser.parse_args()
    tile_format = model.tile_format(arguments.lines)

    if arguments.accuracy:
        accuracy(arguments.tiles, tile_format)
        return 0

    out = arguments.out or TESTS / CASE_FOLDERS[arguments.lines]
    for name in arguments.cases or list(case_builders(tile_format)):
        segments, notes = build(name, tile_format)
        write_case(out / name, segments, notes)
        summary(name, segments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
