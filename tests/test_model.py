import filecmp
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import hekla_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"
LONG_CASES = ROOT / "tests" / "cases_tile128"
LONG_CASE_NAMES = ["clustered", "column_far", "config_change", "dense_end", "drops", "edges_2048", "framing",
                   "last_line", "late_tag", "map_one_word", "min_edges", "min_edges_2048", "one_beat",
                   "sparse_stall", "suu_max", "workload"]


def blank_pass(tag, last_at=1023, length=1024):
    return [(tag, int(k == last_at), 0) for k in range(length)]


def blank_tiles(count, first_tag=0):
    beats = []
    for number in range(2 * count):
        beats += blank_pass((first_tag + number) & 3)
    return beats


# A pass whose first lines each hold one sharp rising edge, with the database edge exactly where the
# fitter puts it, so that every record is a matched edge with r = 0. The edge moves along the line from
# line to line, which keeps den above zero.
def matched_pass(tag, edges, threshold=128, tile=model.TILE_64):
    shape = tile.geometry(tag)
    pixels = []
    entries = []
    for line in range(shape.lines):
        values = [30] * shape.length
        if line < edges:
            pair = 10 + 4 * (line % 10)
            values[pair + 1:] = [220] * (shape.length - pair - 1)
            fit = model.fit_run(values[pair - 2:pair + 4], threshold)
            position = 64 * (pair - 2) + fit.offset
            entries.append((line, position >> 6, position & 63))
        pixels += values
    bytes_of_map = [0] * len(pixels)
    for line, pixel, offset in entries:
        bytes_of_map[line * shape.length + pixel] = 0xC0 | offset
    pack = lambda values: [sum(values[8 * w + k] << (8 * k) for k in range(8)) for w in range(len(values) // 8)]
    last = tile.beats - 1
    return ([(tag, int(k == last), word) for k, word in enumerate(pack(pixels))],
            [(tag, int(k == last), word) for k, word in enumerate(pack(bytes_of_map))])


def matched_tiles(counts, tile=model.TILE_64):
    pixels = []
    maps = []
    for number, edges in enumerate(counts):
        pixel_pass, map_pass = matched_pass(number & 3, edges, tile=tile)
        pixels += pixel_pass
        maps += map_pass
    return pixels, maps


def row_line(pixels, threshold):
    words = [sum(pixels[8 * j + k] << (8 * k) for k in range(8)) for j in range(16)]
    return model.detect_pass(words, 0, threshold)


class FitterTest(unittest.TestCase):
    def check(self, run, threshold, b0, b1, numerator, denominator, kept, integer=0, fraction=0):
        fit = model.fit_run(run, threshold)
        self.assertEqual((fit.b0, fit.b1, fit.numerator, fit.denominator), (b0, b1, numerator, denominator))
        self.assertEqual(fit.kept, kept)
        if kept:
            self.assertEqual((fit.integer, fit.fraction), (integer, fraction))

    def test_blurred_edge_beyond_pair(self):
        # x = 20425 / 6630 = 3.0807
        self.check([0, 0, 0, 170, 255, 255], 150, 680, 2805, 20425, 6630, True, 3, 5)

    def test_asymmetric_edge(self):
        # x = 17450 / 5706 = 3.0582, remainder 332, fraction 21248 / 5706
        self.check([3, 20, 75, 152, 220, 248], 150, 718, 2746, 17450, 5706, True, 3, 3)

    def test_exact_integer(self):
        self.check([100, 110, 120, 130, 140, 150], 130, 750, 2050, 3150, 1050, True, 3, 0)

    def test_falling_edge_sign(self):
        # Nn = 12725, Dn = 6630, remainder 6095, fraction 390080 / 6630
        self.check([255, 255, 170, 0, 0, 0], 150, 680, 595, -12725, -6630, True, 1, 58)

    def test_zero_denominator(self):
        self.check([120, 120, 180, 120, 140, 120], 150, 800, 2000, 1750, 0, False)

    def test_fit_past_run(self):
        # 2950 >= 6 * 480
        self.check([120, 120, 120, 180, 120, 140], 150, 800, 2080, 2950, 480, False)
        self.check([30, 30, 30, 200, 30, 30], 150, 350, 960, 10900, 510, False)

    def test_fit_before_run(self):
        self.check([30, 30, 200, 30, 30, 30], 150, 350, 790, 8350, -510, False)

    def test_position_word(self):
        fit = model.fit_run([0, 0, 0, 170, 255, 255], 150)
        position = 64 * (22 - 2) + fit.offset
        self.assertEqual(position, 1477)
        self.assertEqual(model.record_word(position, 10, 1), 1477 | (10 << 13) | (1 << 20))


class DetectorTest(unittest.TestCase):
    def test_line_ends(self):
        pixels = [0] * 128
        pixels[1] = 200
        pixels[61:126] = [200] * 65
        pixels[127] = 200
        crossings = row_line(pixels, 100)
        self.assertEqual([c.pair for c in crossings], [0, 1, 60, 125, 126])
        self.assertEqual([c.dropped_at_line_end for c in crossings], [True, True, False, True, True])
        self.assertEqual([c.beat for c in crossings], [0, 0, 7, 15, 15])
        self.assertEqual([c.polarity for c in crossings], [1, 0, 1, 0, 1])

    def test_threshold_is_inclusive(self):
        pixels = [99] * 64 + [100] * 64
        self.assertEqual([c.pair for c in row_line(pixels, 100)], [63])
        self.assertEqual(row_line(pixels, 101), [])


class MatcherTest(unittest.TestCase):
    def map_with(self, line, entries, tag=0):
        shape = model.geometry(tag)
        data = [0] * (shape.lines * shape.length)
        for pixel, offset, polarity in entries:
            data[line * shape.length + pixel] = 0x80 | (polarity << 6) | offset
        words = [sum(data[8 * w + k] << (8 * k) for k in range(8)) for w in range(len(data) // 8)]
        return model.MapPass(tag, words)

    def test_tie_goes_to_lower_pixel(self):
        map_pass = self.map_with(3, [(9, 32, 1), (10, 40, 0), (11, 32, 1)])
        match = model.match_record(model.record_word(672, 3, 1), map_pass, 128)
        self.assertEqual((match.outcome, match.distance, match.candidate), ("matched", -64, 9))

    def test_search_limit(self):
        word = model.record_word(640, 0, 0)
        self.assertEqual(model.match_record(word, self.map_with(0, [(14, 0, 0)]), 511).distance, 256)
        self.assertEqual(model.match_record(word, self.map_with(0, [(14, 1, 0)]), 511).outcome, "unmatched")

    def test_gate(self):
        map_pass = self.map_with(3, [(9, 32, 1)])
        word = model.record_word(672, 3, 1)
        self.assertEqual(model.match_record(word, map_pass, 63).outcome, "outlier")
        self.assertEqual(model.match_record(word, map_pass, 64).outcome, "matched")

    def test_window_start(self):
        self.assertEqual(model.window_start(5 * 64, 2, model.ROW), 32)
        self.assertEqual(model.window_start(3 * 64 + 63, 2, model.ROW), 32)
        self.assertEqual(model.window_start(100 * 64, 2, model.ROW), 44)
        self.assertEqual(model.window_start(63 * 64, 5, model.COLUMN), 47)


class SolverTest(unittest.TestCase):
    # rows: u = -64, 64 with r = 10, 14; columns: u = -32, 32 with r = -4, -4
    # A = 4, num = 4 * 256 = 1024, den = 4 * 10240 = 40960
    # m = 2^34 / 40960 = 419430.4, sx = 24 * 2^24 / 2^21 = 192, sy = -64
    rows = model.Sums(n=2, su=0, suu=8192, sr=24, sur=256)
    columns = model.Sums(n=2, su=0, suu=2048, sr=-8, sur=0)

    def test_small_tile(self):
        solution = model.solve(self.rows, self.columns)
        self.assertEqual(solution, model.Solution(192, -64, 419430, False))
        self.assertEqual(model.result_word(solution, False, 0), 0x066666FFFC0000C0)

    def test_truncation_toward_zero(self):
        rows = model.Sums(n=2, su=0, suu=8192, sr=-24, sur=-256)
        columns = model.Sums(n=2, su=0, suu=2048, sr=8, sur=0)
        self.assertEqual(model.solve(rows, columns), model.Solution(-192, 64, -419430, False))

    def test_saturation(self):
        # m = 0.04 * 2^24 = 671088.64 clamps to 2^19 - 1
        rows = model.Sums(n=2, su=0, suu=819200, sr=0, sur=40960)
        columns = model.Sums(n=2, su=0, suu=204800, sr=0, sur=0)
        self.assertEqual(model.solve(rows, columns), model.Solution(0, 0, 524287, False))

    def test_degenerate(self):
        solution = model.solve(self.rows, model.Sums())
        self.assertEqual(solution, model.Solution(0, 0, 0, True))
        self.assertEqual(model.result_word(solution, True, 3), 0xF000000000000000)

    def test_sparse_pass_is_degenerate(self):
        rows = model.Sums(**{**vars(self.rows), "sparse": True})
        columns = model.Sums(**{**vars(self.columns), "sparse": True})
        self.assertEqual(model.solve(rows, self.columns), model.Solution(0, 0, 0, True))
        self.assertEqual(model.solve(self.rows, columns), model.Solution(0, 0, 0, True))

    def test_shift_uses_saturated_m(self):
        # m = 24576 / 57344 = 0.43 clamps, so sx = (2^30 - 524287 * 64) / 2^21 = 496.00003
        rows = model.Sums(n=2, su=64, suu=8192, sr=64, sur=8192)
        columns = model.Sums(n=2, su=0, suu=8192, sr=0, sur=0)
        self.assertEqual(model.solve(rows, columns), model.Solution(496, 0, 524287, False))


class ArithmeticTest(unittest.TestCase):
    def test_sum_wraps_at_36_bits(self):
        sums = model.Sums(suu=(1 << 35) - 1)
        sums.add(1, 0)
        self.assertEqual(sums.suu, -(1 << 35))

    def test_counter_saturates(self):
        self.assertEqual(model.saturate(0xFFFE + 3), 0xFFFF)

    def test_truncate_divide(self):
        self.assertEqual(model.truncate_divide(-7, 2), -3)
        self.assertEqual(model.truncate_divide(7, -2), -3)
        self.assertEqual(model.truncate_divide(-7, -2), 3)


class StreamTest(unittest.TestCase):
    def test_tile_number_wraps(self):
        outcome = model.run_segment(blank_tiles(5), blank_tiles(5), [(150, 128)] * 10)
        self.assertEqual([word >> 62 for word in outcome.results], [0, 1, 2, 3, 0])
        self.assertEqual(outcome.results[1], 0x5000000000000000)

    def test_unpaired_map_pass(self):
        maps = blank_pass(1) + blank_pass(0) + blank_pass(1)
        outcome = model.run_segment(blank_tiles(1), maps, [(150, 128)] * 2)
        self.assertEqual(outcome.unpaired_map_passes, [0])
        self.assertEqual(outcome.counters[model.UNPAIRED], 1)
        self.assertEqual(outcome.counters[model.TAG_ERRORS], 3)
        self.assertEqual(outcome.results, [0x3000000000000000])

    def test_short_and_unterminated_passes(self):
        pixels = blank_pass(0, last_at=511, length=512) + blank_pass(1, last_at=None)
        pixels += blank_pass(2) + blank_pass(3)
        outcome = model.run_segment(pixels, blank_tiles(2), [(150, 128)] * 4)
        self.assertEqual(outcome.counters[model.FRAMING_ERRORS], 2)
        self.assertEqual(outcome.counters[model.TAG_ERRORS], 0)
        self.assertEqual([word >> 61 & 1 for word in outcome.results], [1, 1])

    def test_fault_after_result_is_timing_dependent(self):
        pixels = blank_tiles(1) + [(2, 1, 0)] + blank_pass(3)
        outcome = model.run_segment(pixels, blank_tiles(2), [(150, 128)] * 4)
        self.assertEqual(outcome.timing_dependent, [0])
        self.assertEqual([word >> 61 & 1 for word in outcome.results], [0, 1])


class MinEdgesTest(unittest.TestCase):
    # two tiles: 5 and 9 matched edges, then 12 and 7
    pixels, maps = matched_tiles([5, 9, 12, 7])

    def results(self, *limits):
        configs = [(128, 128) if limit is None else (128, 128, limit) for limit in limits]
        outcome = model.run_segment(self.pixels, self.maps, configs)
        self.assertEqual([r.matched for r in outcome.passes], [5, 9, 12, 7])
        return outcome.results

    def degenerate(self, *limits):
        return [word >> 60 & 1 for word in self.results(*limits)]

    def test_reset_value_gives_release_1_0(self):
        release_1_0 = self.results(None, None, None, None)
        self.assertEqual([word >> 60 & 1 for word in release_1_0], [0, 0])
        self.assertEqual(self.results(1, 1, 1, 1), release_1_0)
        self.assertEqual(self.results(0, 0, 0, 0), release_1_0)

    def test_count_at_and_below_limit(self):
        self.assertEqual(self.degenerate(5, 9, 12, 7), [0, 0])
        self.assertEqual(self.degenerate(6, 9, 12, 7), [1, 0])
        self.assertEqual(self.degenerate(5, 10, 12, 8), [1, 1])
        self.assertEqual(self.degenerate(5, 9, 13, 7), [0, 1])

    def test_each_pass_judged_by_its_own_limit(self):
        # n_x = 5 lies between the row's 5 and the column's 9, and n_y = 7 between 12 and 7
        self.assertEqual(self.degenerate(5, 9, 7, 12), [0, 1])
        self.assertEqual(self.degenerate(9, 5, 12, 7), [1, 0])

    def test_limits_beyond_any_pass(self):
        self.assertEqual(self.degenerate(1024, 1, 1, 1024), [1, 1])
        self.assertEqual(self.degenerate(1025, 1, 1, 2047), [1, 1])

    def test_degenerate_word_as_release_1_0(self):
        self.assertEqual(self.results(1, 2047, 1, 1)[0], 0x1000000000000000)

    def test_limit_fits_eleven_bits(self):
        with self.assertRaises(model.ModelError):
            self.results(2048, 1, 1, 1)

    def test_row_set_keeps_its_sparse_bit(self):
        # The third pass carries tag 3 instead of 2, so tile 1 is solved with the row sums of pass 0.
        pixels, maps = matched_tiles([5, 9, 0, 7])
        pixels = pixels[:2048] + [(3, last, data) for _, last, data in pixels[3072:]]
        maps = maps[:2048] + [(3, last, data) for _, last, data in maps[3072:]]
        sparse = model.run_segment(pixels, maps, [(128, 128, 6), (128, 128, 1), (128, 128, 1)]).results
        full = model.run_segment(pixels, maps, [(128, 128, 5), (128, 128, 1), (128, 128, 1)]).results
        self.assertEqual([word >> 60 & 3 for word in sparse], [1, 3])
        self.assertEqual([word >> 60 & 3 for word in full], [0, 2])


def read_beats(path):
    beats = []
    for line in path.read_text().split():
        head = int(line[0], 16)
        beats.append((head >> 1, head & 1, int(line[1:], 16)))
    return beats


def read_info(path):
    return [tuple(line.split(" ", 1)) for line in path.read_text().splitlines()]


class OneWordMapTest(unittest.TestCase):
    def test_back_to_back_passes_pair_in_order(self):
        # four one-beat passes on each stream make two tiles, both invalid for their framing errors
        beats = [(tag, 1, 0) for tag in range(4)]
        outcome = model.run_segment(beats, beats, [(128, 128)] * 4)
        self.assertEqual([model.unpack_result(word)["invalid"] for word in outcome.results], [1, 1])
        self.assertEqual(outcome.unpaired_map_passes, [])
        self.assertEqual(outcome.counters[model.FRAMING_ERRORS], 8)
        self.assertEqual(outcome.counters[model.UNPAIRED], 0)

    def test_case_starts_with_one_word_passes(self):
        folder = CASES / "map_one_word"
        maps = read_beats(folder / "map.hex")
        self.assertEqual([last for _, last, _ in maps[:4]], [1, 1, 1, 1])
        self.assertEqual([tag for tag, _, _ in maps[:4]], [0, 1, 2, 3])
        results = [model.unpack_result(int(line, 16)) for line in (folder / "res.hex").read_text().split()]
        self.assertEqual(len(results), 4)
        self.assertTrue(all(r["invalid"] for r in results))
        self.assertFalse(any(r["degenerate"] for r in results[:2]))
        counters = [int(line, 16) for line in (folder / "cnt.hex").read_text().split()]
        self.assertEqual(counters[model.UNPAIRED], 0)


def read_words(path):
    return [int(line, 16) for line in path.read_text().split()]


def sum_fields(sums):
    return [value & ((1 << model.SUM_BITS) - 1) for value in (sums.n, sums.su, sums.suu, sums.sr, sums.sur)]


# results, counters and sums of a case folder as the model computes them from its input files
def replay(folder):
    info = read_info(folder / "info.txt")
    tile = model.tile_format(int(dict(info).get("lines", 64)))
    pixel = read_beats(folder / "pix.hex")
    maps = read_beats(folder / "map.hex")
    configs = [(int(line[:2], 16), int(line[2:], 16)) for line in (folder / "cfg.hex").read_text().split()]
    if (folder / "min.hex").exists():
        limits = read_words(folder / "min.hex")
        assert len(limits) == len(configs)
        configs = [config + (limit,) for config, limit in zip(configs, limits)]

    bounds = [[0, 0, 0]]
    results_before = [0]
    for key, value in info:
        if key == "reset":
            pix_first, map_first, result_first = (int(v) for v in value.split())
            passes_before = len(model.split_passes(pixel[:pix_first], tile)[0])
            bounds.append([pix_first, map_first, passes_before])
            results_before.append(result_first)
    bounds.append([len(pixel), len(maps), len(configs)])

    outcomes = []
    for start, stop in zip(bounds, bounds[1:]):
        outcomes.append(model.run_segment(pixel[start[0]:stop[0]], maps[start[1]:stop[1]],
                                          configs[start[2]:stop[2]], tile))
    return info, results_before, outcomes


class CaseFilesTest(unittest.TestCase):
    def check_case(self, folder):
        info, results_before, outcomes = replay(folder)
        values = dict(info)
        self.assertEqual(len(outcomes), int(values["segments"]))
        results = []
        passes = []
        for outcome, result_first in zip(outcomes, results_before):
            self.assertEqual(len(results), result_first)
            self.assertEqual(outcome.timing_dependent, [])
            results += outcome.results
            passes += outcome.passes
        self.assertEqual(results, read_words(folder / "res.hex"))
        self.assertEqual(outcomes[-1].counters, read_words(folder / "cnt.hex"))
        self.assertEqual(int(values["tiles"]), len(results))
        self.assertEqual(values["records"].split(), [str(r.records) for r in passes])
        self.assertEqual(values["matched"].split(), [str(r.matched) for r in passes])

        sums = {int(key[5:]): [int(v, 16) for v in value.split()] for key, value in info if key.startswith("sums.")}
        if "lines" in values:
            self.assertEqual(sums, {k: sum_fields(r.sums) for k, r in enumerate(passes) if r.sums})
        else:
            self.assertEqual(sums, {})

    def test_cases_reproduce(self):
        folders = sorted(p for p in CASES.iterdir() if p.is_dir())
        self.assertEqual(len(folders), 11)
        for folder in folders:
            with self.subTest(case=folder.name):
                self.check_case(folder)

    def test_long_cases_reproduce(self):
        names = sorted(p.name for p in LONG_CASES.iterdir() if p.is_dir())
        self.assertEqual(names, LONG_CASE_NAMES)
        for name in names:
            with self.subTest(case=name):
                self.assertEqual(read_info(LONG_CASES / name / "info.txt")[0], ("lines", "128"))
                self.check_case(LONG_CASES / name)


class RegenerationTest(unittest.TestCase):
    def check_regeneration(self, lines, folder):
        with tempfile.TemporaryDirectory() as scratch:
            subprocess.run([sys.executable, str(ROOT / "model" / "make_cases.py"), "--lines", str(lines),
                            "--out", scratch], check=True, stdout=subprocess.DEVNULL)
            made = Path(scratch)
            names = sorted(p.name for p in made.iterdir())
            self.assertEqual(names, sorted(p.name for p in folder.iterdir() if p.is_dir()))
            for name in names:
                files = sorted(p.name for p in (made / name).iterdir())
                self.assertEqual(files, sorted(p.name for p in (folder / name).iterdir()), name)
                match, mismatch, errors = filecmp.cmpfiles(made / name, folder / name, files, shallow=False)
                self.assertEqual((mismatch, errors), ([], []), name)

    def test_release_cases_regenerate(self):
        self.check_regeneration(64, CASES)

    def test_long_cases_regenerate(self):
        self.check_regeneration(128, LONG_CASES)


# release 4.0: tiles of 128 lines
class LongTileTest(unittest.TestCase):
    tile = model.TILE_128

    def test_formats(self):
        self.assertEqual(model.tile_format(64), model.TILE_64)
        self.assertEqual((model.ROW, model.COLUMN), (model.TILE_64.row, model.TILE_64.column))
        self.assertEqual((model.COLUMN.lines, model.COLUMN.length, model.COLUMN.words, model.COLUMN.centre),
                         (128, 64, 8, 2048))
        self.assertEqual((model.BEATS_PER_PASS, model.RECORD_LIMIT, model.MIN_EDGES_MAX), (1024, 1024, 0x7FF))
        for shape in (self.tile.row, self.tile.column):
            self.assertEqual((shape.lines, shape.length, shape.words, shape.centre), (128, 128, 16, 4096))
        self.assertEqual((self.tile.beats, self.tile.records, self.tile.min_edges_bits, self.tile.min_edges_max),
                         (2048, 2048, 12, 0xFFF))
        for lines in (0, 60, 136, 256):
            with self.assertRaises(model.ModelError):
                model.tile_format(lines)

    def test_min_edges_twelve_bits(self):
        self.assertEqual(model.pass_config((128, 128, 0x800), self.tile), (128, 128, 2048))
        self.assertEqual(model.pass_config((128, 128, 0xFFF), self.tile)[2], 4095)
        with self.assertRaises(model.ModelError):
            model.pass_config((128, 128, 0x1000), self.tile)
        with self.assertRaises(model.ModelError):
            model.pass_config((128, 128, 0x800))

    def test_last_flag_on_beat_2047(self):
        beats = [(tag, int(k == 2047), 0) for tag in range(4) for k in range(2048)]
        outcome = model.run_segment(beats, beats, [(150, 128)] * 4, self.tile)
        self.assertEqual(outcome.counters[model.FRAMING_ERRORS], 0)
        self.assertEqual(outcome.results, [0x1000000000000000, 0x5000000000000000])
        short = [(0, int(k == 1023), 0) for k in range(1024)] + [(1, int(k == 2047), 0) for k in range(2048)]
        outcome = model.run_segment(short, beats[:4096], [(150, 128)] * 2, self.tile)
        self.assertEqual(outcome.counters[model.FRAMING_ERRORS], 1)
        self.assertEqual(outcome.results, [0x3000000000000000])

    def test_records_end_at_2048(self):
        # every pair a crossing: four line-end drops a line and 123 fitted runs
        beats = [(tag, int(k == 2047), 0x00FF00FF00FF00FF) for tag in range(2) for k in range(2048)]
        maps = [(tag, last, 0) for tag, last, _ in beats]
        reports = model.run_segment(beats, maps, [(150, 128)] * 2, self.tile).passes
        for report in reports:
            self.assertEqual((report.line_drops, report.runs, report.records, report.overflow_drops),
                             (4 * 128, 123 * 128, 2048, 123 * 128 - 2048))

    def test_windows(self):
        self.assertEqual(model.window_start(3 * 64, 127, self.tile.row), 2032)
        self.assertEqual(model.window_start(126 * 64, 127, self.tile.row), 2047)
        self.assertEqual(model.window_start(100 * 64, 5, self.tile.column), 92)

    def test_min_edges_at_128_lines(self):
        # one matched edge on each of the first lines, so n = 100, 128, 128 and 127
        pixels, maps = matched_tiles([100, 128, 128, 127], self.tile)
        configs = [(128, 128, limit) for limit in (100, 128, 128, 128)]
        outcome = model.run_segment(pixels, maps, configs, self.tile)
        self.assertEqual([r.matched for r in outcome.passes], [100, 128, 128, 127])
        self.assertEqual([word >> 60 & 1 for word in outcome.results], [0, 1])
        for report in outcome.passes:
            positions = [model.record_fields(word)[0] for word in report.record_words]
            self.assertEqual(report.sums.su, sum(positions) - 4096 * len(positions))


class SumBoundTest(unittest.TestCase):
    def test_fit_reaches_the_line_start(self):
        # a fit may land anywhere in its run, so a record at pair 2 can lie at P = 0 (u = -4096)
        fit = model.fit_run([125, 131, 132, 119, 133, 125], 128)
        self.assertTrue(fit.kept)
        self.assertEqual(fit.offset, 0)

    def test_line_end_rule_bounds_the_sums(self):
        # Pair p fits within its run, 64 (p - 2) <= P <= 64 (p + 4) - 1, so each line adds at most its 16
        # largest |u| and a pass of 2,048 edges at most 128 times their squares.
        reach = sorted((max(4096 - 64 * (p - 2), 64 * (p + 4) - 1 - 4096) for p in range(2, 125)), reverse=True)
        self.assertEqual(reach[:4], [4096, 4095, 4032, 4031])
        suu = 128 * sum(u * u for u in reach[:16])
        self.assertLess(suu, 2048 * 3968 ** 2)
        self.assertLess(suu, 1 << (model.SUM_BITS - 1))
        for bound in (2048, 2048 * 4096, 2048 * 256, 2048 * 4096 * 256):
            self.assertLess(bound, 1 << (model.SUM_BITS - 1))


class LimitCaseTest(unittest.TestCase):
    def sums(self, name):
        info = read_info(LONG_CASES / name / "info.txt")
        return [[model.wrap(int(v, 16), model.SUM_BITS) for v in value.split()]
                for key, value in info if key.startswith("sums.")]

    def test_suu_max(self):
        passes = self.sums("suu_max")
        self.assertEqual(len(passes), 2)
        for n, su, suu, sr, sur in passes:
            self.assertEqual(n, 2048)
            self.assertEqual(suu, 29314503680)
            self.assertLess(suu, 2048 * 3968 ** 2)
            self.assertGreater(suu, 1 << 34)
        self.assertFalse(model.unpack_result(read_words(LONG_CASES / "suu_max" / "res.hex")[0])["degenerate"])

    def test_edges_2048(self):
        passes = self.sums("edges_2048")
        self.assertEqual([n for n, *_ in passes], [2048] * 6)
        self.assertEqual(passes[0][0] * passes[1][0], 1 << 22)
        words = [model.unpack_result(w) for w in read_words(LONG_CASES / "edges_2048" / "res.hex")]
        self.assertEqual([w["degenerate"] | w["invalid"] for w in words], [0, 0, 0])

    def test_min_edges_2048(self):
        folder = LONG_CASES / "min_edges_2048"
        self.assertEqual((folder / "min.hex").read_text().split(), ["800"] * 4)
        self.assertEqual(dict(read_info(folder / "info.txt"))["matched"].split(), ["2048", "2048", "2047", "2048"])
        self.assertEqual([model.unpack_result(w)["degenerate"] for w in read_words(folder / "res.hex")], [0, 1])

    def test_last_line(self):
        _, _, (outcome,) = replay(LONG_CASES / "last_line")
        maps = read_beats(LONG_CASES / "last_line" / "map.hex")[:2048]
        map_pass = model.MapPass(0, [data for _, _, data in maps], model.TILE_128)
        row = outcome.passes[0]
        words = set()
        starts = set()
        for word in row.record_words:
            position, line, _ = model.record_fields(word)
            if line == 127:
                match = model.match_record(word, map_pass, row.gate)
                self.assertEqual(match.outcome, "matched")
                words.add(2032 + match.candidate // 8)
                starts.add(model.window_start(position, line, map_pass.shape))
        self.assertEqual(words, set(range(2032, 2048)))
        self.assertIn(2047, starts)

    def test_column_far(self):
        _, _, (outcome,) = replay(LONG_CASES / "column_far")
        column = outcome.passes[1]
        self.assertGreater(column.matched, 100)
        self.assertTrue(all(model.record_fields(word)[0] > 4096 for word in column.record_words))
        self.assertGreater(column.sums.su, 0)


if __name__ == "__main__":
    unittest.main()
