from dataclasses import dataclass, field

SEARCH_LIMIT = 256
SUM_BITS = 36
COUNTER_MAX = 0xFFFF
MIN_EDGES_RESET = 1

COUNTER_NAMES = (
    "tiles",
    "line_drops",
    "fit_drops",
    "overflow_drops",
    "framing_errors",
    "tag_errors",
    "unpaired",
    "unmatched",
    "outliers",
)
TILES, LINE_DROPS, FIT_DROPS, OVERFLOW_DROPS, FRAMING_ERRORS, TAG_ERRORS, UNPAIRED, UNMATCHED, OUTLIERS = range(9)


class ModelError(Exception):
    pass


@dataclass(frozen=True)
class Geometry:
    column: bool
    lines: int
    length: int
    words: int
    centre: int


# tiles of 128 pixels by 64 lines (releases 1.0 to 3.0) or 128 lines (release 4.0)
@dataclass(frozen=True)
class TileFormat:
    lines: int
    row: Geometry
    column: Geometry
    beats: int
    records: int
    min_edges_bits: int

    @property
    def min_edges_max(self):
        return (1 << self.min_edges_bits) - 1

    def geometry(self, tag):
        return self.column if tag & 1 else self.row


def tile_format(lines):
    if lines % 8 or not 8 <= lines <= 128:
        raise ModelError(f"tiles of {lines} lines are not supported (a multiple of 8, at most 128)")
    beats = 16 * lines
    return TileFormat(
        lines=lines,
        row=Geometry(column=False, lines=lines, length=128, words=16, centre=4096),
        column=Geometry(column=True, lines=128, length=lines, words=lines // 8, centre=32 * lines),
        beats=beats,
        records=beats,
        min_edges_bits=beats.bit_length(),
    )


TILE_64 = tile_format(64)
TILE_128 = tile_format(128)

ROW = TILE_64.row
COLUMN = TILE_64.column
BEATS_PER_PASS = TILE_64.beats
RECORD_LIMIT = TILE_64.records
MIN_EDGES_MAX = TILE_64.min_edges_max


def geometry(tag, tile=TILE_64):
    return tile.geometry(tag)


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def truncate_divide(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


def sat20(value):
    return max(-(1 << 19), min((1 << 19) - 1, value))


def saturate(value):
    return min(COUNTER_MAX, value)


# fitter

@dataclass(frozen=True)
class Fit:
    b0: int
    b1: int
    numerator: int
    denominator: int
    kept: bool
    integer: int = 0
    fraction: int = 0

    @property
    def offset(self):
        return 64 * self.integer + self.fraction


def fit_run(run, threshold):
    if len(run) != 6:
        raise ModelError("a run has six pixels")
    b0 = sum(run)
    b1 = sum(k * value for k, value in enumerate(run))
    numerator = 105 * threshold + 15 * b1 - 55 * b0
    denominator = 6 * b1 - 15 * b0

    magnitude = abs(denominator)
    normalised = numerator if denominator > 0 else -numerator
    if denominator == 0 or normalised < 0 or normalised >= 6 * magnitude:
        return Fit(b0, b1, numerator, denominator, kept=False)

    integer = normalised // magnitude
    remainder = normalised - integer * magnitude
    fraction = (64 * remainder) // magnitude
    return Fit(b0, b1, numerator, denominator, True, integer, fraction)


def record_word(position, line, polarity):
    return (position & 0x1FFF) | (line << 13) | (polarity << 20)


def record_fields(word):
    return word & 0x1FFF, (word >> 13) & 0x7F, (word >> 20) & 1


# crossing detection

@dataclass
class Crossing:
    line: int
    pair: int
    polarity: int
    beat: int
    fit: Fit = None
    dropped_at_line_end: bool = False


def judged_pairs(beat_in_line, length, last_beat_of_line):
    first = max(0, 8 * beat_in_line - 3)
    last = min(length - 2, 8 * beat_in_line + 4)
    if last_beat_of_line:
        last = length - 2
    return range(first, last + 1)


def detect_pass(beats, tag, threshold, tile=TILE_64):
    shape = tile.geometry(tag)
    beats_per_line = shape.length // 8
    crossings = []
    pixels = []
    for index, data in enumerate(beats):
        line, beat_in_line = divmod(index, beats_per_line)
        if beat_in_line == 0:
            pixels = []
        pixels.extend((data >> (8 * k)) & 0xFF for k in range(8))
        last_beat_of_line = beat_in_line == beats_per_line - 1

        for pair in judged_pairs(beat_in_line, shape.length, last_beat_of_line):
            low = pixels[pair] >= threshold
            high = pixels[pair + 1] >= threshold
            if low == high:
                continue
            crossing = Crossing(line, pair, int(high), index)
            if pair < 2 or pair > shape.length - 4:
                crossing.dropped_at_line_end = True
            else:
                crossing.fit = fit_run(pixels[pair - 2:pair + 4], threshold)
            crossings.append(crossing)
    return crossings


# map store

class MapPass:
    def __init__(self, tag, words, tile=TILE_64):
        self.tag = tag
        self.words = list(words)
        self.shape = tile.geometry(tag)

    def byte(self, line, pixel):
        index = line * self.shape.words + pixel // 8
        if index >= len(self.words):
            raise ModelError(f"map word {index} of pass tag {self.tag} was never written")
        return (self.words[index] >> (8 * (pixel % 8))) & 0xFF


def window_start(position, line, shape):
    return line * shape.words + max(0, ((position >> 6) - 4) // 8)


# matcher

@dataclass(frozen=True)
class Match:
    outcome: str
    distance: int = 0
    candidate: int = -1


def match_record(word, map_pass, gate):
    position, line, polarity = record_fields(word)
    shape = map_pass.shape
    pixel = position >> 6
    first_word_pixel = 8 * (window_start(position, line, shape) - line * shape.words)

    best = None
    for candidate in range(pixel - 4, pixel + 5):
        if candidate < 0 or candidate >= shape.length:
            continue
        if not first_word_pixel <= candidate < first_word_pixel + 16:
            raise ModelError("candidate outside the 16-pixel window")
        byte = map_pass.byte(line, candidate)
        if not byte & 0x80 or (byte >> 6) & 1 != polarity:
            continue
        distance = 64 * candidate + (byte & 63) - position
        if abs(distance) > SEARCH_LIMIT:
            continue
        if best is None or abs(distance) < abs(best.distance):
            best = Match("matched", distance, candidate)

    if best is None:
        return Match("unmatched")
    if abs(best.distance) > gate:
        return Match("outlier", best.distance, best.candidate)
    return best


# accumulator

@dataclass
class Sums:
    n: int = 0
    su: int = 0
    suu: int = 0
    sr: int = 0
    sur: int = 0
    sparse: bool = False

    def add(self, u, r):
        self.n = wrap(self.n + 1, SUM_BITS)
        self.su = wrap(self.su + u, SUM_BITS)
        self.suu = wrap(self.suu + u * u, SUM_BITS)
        self.sr = wrap(self.sr + r, SUM_BITS)
        self.sur = wrap(self.sur + u * r, SUM_BITS)


# solver

@dataclass(frozen=True)
class Solution:
    sx: int
    sy: int
    m: int
    degenerate: bool


def solve(rows, columns):
    product = rows.n * columns.n
    numerator = (product * (rows.sur + columns.sur)
                 - columns.n * rows.sr * rows.su
                 - rows.n * columns.sr * columns.su)
    denominator = (product * (rows.suu + columns.suu)
                   - columns.n * rows.su * rows.su
                   - rows.n * columns.su * columns.su)
    if rows.n == 0 or columns.n == 0 or rows.sparse or columns.sparse or denominator <= 0:
        return Solution(0, 0, 0, True)

    m = sat20(truncate_divide(numerator << 24, denominator))
    sx = sat20(truncate_divide((rows.sr << 24) - m * rows.su, rows.n << 20))
    sy = sat20(truncate_divide((columns.sr << 24) - m * columns.su, columns.n << 20))
    return Solution(sx, sy, m, False)


def result_word(solution, invalid, tile):
    word = solution.sx & 0xFFFFF
    word |= (solution.sy & 0xFFFFF) << 20
    word |= (solution.m & 0xFFFFF) << 40
    word |= int(solution.degenerate) << 60
    word |= int(invalid) << 61
    word |= (tile & 3) << 62
    return word


def unpack_result(word):
    return {
        "sx": wrap(word, 20),
        "sy": wrap(word >> 20, 20),
        "m": wrap(word >> 40, 20),
        "degenerate": (word >> 60) & 1,
        "invalid": (word >> 61) & 1,
        "tile": (word >> 62) & 3,
    }


# stream framing

@dataclass
class StreamPass:
    index: int
    tag: int
    beats: list
    first_beat: int
    framing_error: bool
    tag_error: bool


def split_passes(beats, tile=TILE_64):
    passes = []
    current = []
    expected = 0
    for number, (tag, last, data) in enumerate(beats):
        current.append((tag, data))
        if not last and len(current) < tile.beats:
            continue
        first_tag = current[0][0]
        passes.append(StreamPass(
            index=len(passes),
            tag=first_tag,
            beats=[data for _, data in current],
            first_beat=number + 1 - len(current),
            framing_error=len(current) != tile.beats or not last,
            tag_error=first_tag != expected or any(t != first_tag for t, _ in current),
        ))
        expected = (expected + 1) & 3
        current = []
    return passes, len(current)


# whole block

@dataclass
class PassReport:
    tag: int
    threshold: int
    gate: int
    min_edges: int = MIN_EDGES_RESET
    crossings: int = 0
    runs: int = 0
    records: int = 0
    line_drops: int = 0
    fit_drops: int = 0
    overflow_drops: int = 0
    matched: int = 0
    unmatched: int = 0
    outliers: int = 0
    map_pass: int = -1
    framing_error: bool = False
    tag_error: bool = False
    record_words: list = field(default_factory=list)
    sums: Sums = None


@dataclass
class Outcome:
    results: list
    counters: list
    passes: list
    map_passes: int
    unpaired_map_passes: list
    timing_dependent: list
    pending_pixel_beats: int = 0
    pending_map_beats: int = 0


# A configuration is (threshold, gate) or (threshold, gate, min_edges), with MIN_EDGES at its reset value
# when it is left out.
def pass_config(config, tile=TILE_64):
    threshold, gate, *rest = config
    min_edges = rest[0] if rest else MIN_EDGES_RESET
    if not 0 <= min_edges <= tile.min_edges_max:
        raise ModelError(f"MIN_EDGES {min_edges} does not fit in {tile.min_edges_bits} bits")
    return threshold, gate, min_edges


def run_segment(pixel_beats, map_beats, configs, tile=TILE_64):
    counters = [0] * 9

    def count(index, amount=1):
        counters[index] = saturate(counters[index] + amount)

    pixel_passes, pending_pixel = split_passes(pixel_beats, tile)
    map_stream, pending_map = split_passes(map_beats, tile)
    if len(configs) < len(pixel_passes):
        raise ModelError("one configuration is needed for every pixel pass")

    faults = []
    reports = []
    for stream_pass in pixel_passes:
        threshold, gate, min_edges = pass_config(configs[stream_pass.index], tile)
        report = PassReport(stream_pass.tag, threshold, gate, min_edges,
                            framing_error=stream_pass.framing_error,
                            tag_error=stream_pass.tag_error)
        for crossing in detect_pass(stream_pass.beats, stream_pass.tag, threshold, tile):
            report.crossings += 1
            if crossing.dropped_at_line_end:
                report.line_drops += 1
                continue
            report.runs += 1
            if not crossing.fit.kept:
                report.fit_drops += 1
                continue
            if report.records == tile.records:
                report.overflow_drops += 1
                continue
            position = 64 * (crossing.pair - 2) + crossing.fit.offset
            report.record_words.append(record_word(position, crossing.line, crossing.polarity))
            report.records += 1

        count(LINE_DROPS, report.line_drops)
        count(FIT_DROPS, report.fit_drops)
        count(OVERFLOW_DROPS, report.overflow_drops)
        count(FRAMING_ERRORS, int(stream_pass.framing_error))
        count(TAG_ERRORS, int(stream_pass.tag_error))
        if stream_pass.framing_error or stream_pass.tag_error:
            faults.append(("pixel", stream_pass.index))
        reports.append(report)

    map_passes = []
    for stream_pass in map_stream:
        map_passes.append(MapPass(stream_pass.tag, stream_pass.beats, tile))
        count(FRAMING_ERRORS, int(stream_pass.framing_error))
        count(TAG_ERRORS, int(stream_pass.tag_error))
        if stream_pass.framing_error or stream_pass.tag_error:
            faults.append(("map", stream_pass.index))

    # pairing decisions depend only on the order within each queue
    pairs = []
    unpaired = []
    edge_index = 0
    map_index = 0
    while edge_index < len(reports) and map_index < len(map_passes):
        if reports[edge_index].tag == map_passes[map_index].tag:
            pairs.append((edge_index, map_index))
            edge_index += 1
        else:
            unpaired.append(map_index)
            faults.append(("unpaired", edge_index))
            count(UNPAIRED)
        map_index += 1

    results = []
    timing_dependent = []
    row_set = Sums()
    for edge_index, map_index in pairs:
        report = reports[edge_index]
        map_pass = map_passes[map_index]
        report.map_pass = map_index
        sums = Sums()
        for word in report.record_words:
            match = match_record(word, map_pass, report.gate)
            if match.outcome == "unmatched":
                report.unmatched += 1
            elif match.outcome == "outlier":
                report.outliers += 1
            else:
                report.matched += 1
                sums.add(record_fields(word)[0] - map_pass.shape.centre, match.distance)
        sums.sparse = sums.n < report.min_edges
        report.sums = sums
        count(UNMATCHED, report.unmatched)
        count(OUTLIERS, report.outliers)

        if not report.tag & 1:
            row_set = sums
            continue

        before = [f for f in faults if (f[0] in ("pixel", "unpaired") and f[1] <= edge_index)
                  or (f[0] == "map" and f[1] <= map_index)]
        if not before and len(faults) > 0:
            timing_dependent.append(len(results))
        results.append(result_word(solve(row_set, sums), bool(before), len(results)))
        count(TILES)

    return Outcome(results, counters, reports, len(map_passes), unpaired, timing_dependent,
                   pending_pixel, pending_map)
