"""Checks of the bit-exact model against the exact rational model."""

import os
import random
import re
import sys
import unittest
from fractions import Fraction
from unittest import mock

from model import exact_model as exact
from model import gen_cases as cases
from model import scu_model as bitexact

SUMMARY = {"pairs": 0, "children": 0, "corners": 0, "false_rejects": 0, "codes": 0}


def table_block(words, base=0):
    block = bitexact.Block()
    for beat in cases.fill_beats(words, base, 0x1):
        block.fill(beat)
    return block


def check_walk(request, words, slack=bitexact.CORNER_SLACK, corner_bounds=True):
    """Children tested, false rejects and corner-bound misses over one whole walk."""
    block = table_block(words)
    result = block.pair(request, slack)
    assert result.valid, result.reason
    scaled = exact.ScaledGeometry(exact.ray_space(request))
    found = {"children": 0, "false_rejects": [], "bound_misses": []}

    def observe(level, path, child, vertices, hmin, hmax, survived):
        found["children"] += 1
        if not survived and not scaled.rejected(vertices, hmin, hmax):
            found["false_rejects"].append((level, path, child))
        if corner_bounds:
            found["bound_misses"] += exact.corner_bound_misses(scaled, result.context, vertices, hmin, hmax, slack)

    bitexact.walk(result.context, request.level, request.tag, block.sram[0].__getitem__, 0, slack, observe)
    return found, result


def random_profile_table(rng, level):
    profile = rng.choice(["random", "extreme", "full", "flat_zero", "inverted", "mixed"])
    if profile == "mixed":
        return cases.mixed_table(rng, level, rng.random())
    return cases.profile_table(rng, level, profile)


def random_pair(rng, tag):
    level = rng.choice([1, 2, 3, 3, 4])
    family = rng.randrange(5)
    if family == 0:
        return cases.hit_request(rng, tag, level, alpha=rng.uniform(0.0, 2.5), inside=rng.random() < 0.7)
    if family == 1:
        return cases.random_request(rng, tag, level)
    if family == 2:
        return cases.grid_request(rng, tag, level)
    if family == 3:
        return cases.hit_request(rng, tag, level, far=rng.choice([1e6, -2e6]), size=rng.choice([0.01, 0.3, 3.0]),
                                 origin_range=5.0, alpha=rng.uniform(0.0, 2.5))
    far = [0.0, 0.0, 0.0]
    far[rng.randrange(3)] = rng.choice([1e6, -3e7, 5e4])
    return cases.hit_request(rng, tag, level, far=far, size=rng.choice([0.001, 0.05, 1.0]), origin_range=2.0,
                             depth=(0.01, 3.0), alpha=rng.uniform(0.0, 2.5))


class Formats(unittest.TestCase):
    def test_package_constants(self):
        path = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "scu_pkg.sv")
        with open(path) as source:
            text = source.read()
        package = dict(re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text))
        for name in ("ROWS", "SLOTS", "VAL_W", "CTX_W", "CTX_HALF_W", "OP_W", "OP_KIND", "OP_SLOT", "OP_LEVEL",
                     "OP_PATH", "OP_CHILD", "OP_HEIGHTS", "OP_HALF", "OP_CONTEXT", "CORNER_SLACK"):
            self.assertEqual(int(package[name]), getattr(bitexact, name), name)

        # CONTEXTS is a choice on ROWS in the package
        choice = re.search(r"localparam\s+int\s+CONTEXTS\s*=\s*\(\s*ROWS\s*==\s*(\d+)\s*\)\s*\?\s*(\d+)\s*:\s*(\d+)\s*;", text)
        self.assertIsNotNone(choice, "CONTEXTS in the package")
        rows, when, otherwise = (int(v) for v in choice.groups())
        self.assertEqual(when if bitexact.ROWS == rows else otherwise, bitexact.CONTEXTS)

    def test_float_decode(self):
        self.assertEqual(exact.fp32_value(bitexact.fp32_bits(-1.5)), Fraction(-3, 2))
        self.assertEqual(exact.fp32_value(0x00000001), 0)
        self.assertEqual(exact.fp16_value(bitexact.fp16_bits(0.375)), Fraction(3, 8))
        self.assertEqual(exact.fp16_value(0x0001), 0)
        self.assertEqual(bitexact.decode_fp32(bitexact.FP32_NAN).kind, "nan")
        self.assertEqual(bitexact.decode_fp16(bitexact.FP16_INF).kind, "inf")

    def test_request_round_trip(self):
        rng = random.Random(1)
        for tag in range(50):
            request = random_pair(rng, tag)
            request.base = rng.randrange(256)
            request.row_mask = rng.randrange(16)
            events = bitexact.decode_link(bitexact.encode_request(request))
            self.assertEqual(events, [("pair", request)])

    def test_context_packing(self):
        rng = random.Random(2)
        for _ in range(50):
            codes = [rng.randint(bitexact.CODE_MIN, bitexact.CODE_MAX) for _ in range(20)]
            context = bitexact.Context(codes, rng.randint(0, 1), rng.randint(0, 1))
            bits = bitexact.pack_context(context)
            self.assertLess(bits, 1 << bitexact.CTX_W)
            back = bitexact.unpack_context(bits)
            self.assertEqual((back.codes, back.tmin_open, back.tmax_open), (codes, context.tmin_open, context.tmax_open))
            halves = bitexact.context_beats(5, bits)
            joined = 0
            for beat in halves:
                self.assertEqual(beat & 0x3F, 1 | 2 | 5 << 2)
                self.assertLess(beat, 1 << bitexact.OP_W)
                joined |= (beat >> 7) << (bitexact.CTX_HALF_W * (beat >> 6 & 1))
            self.assertEqual(joined, bits)

    def test_job_beat(self):
        heights = [(1, 2047), (2047, 0), (5, 6), (0, 0)]
        beat = bitexact.job_beat(7, 3, 0x2D, heights)
        self.assertEqual(beat & 0xFFFF, 1 | 7 << 2 | 3 << 6 | 0x2D << 8 | 3 << 14)
        for child, (hmin, hmax) in enumerate(heights):
            self.assertEqual(beat >> (16 + 22 * child) & 0x7FF, hmin)
            self.assertEqual(beat >> (27 + 22 * child) & 0x7FF, hmax)
        self.assertEqual(beat >> 104, 0)

    def test_records(self):
        value = bitexact.record(bitexact.KIND_LEAVES, 0xBEEF, 3, 0x2A, 0x9)
        self.assertEqual(bitexact.decode_record(value),
                         {"kind": 1, "tag": 0xBEEF, "level": 3, "path": 0x2A, "mask": 0x9})
        self.assertEqual(value & 3, 0)


class Subdivision(unittest.TestCase):
    def test_table_index_is_breadth_first(self):
        for level in range(1, 5):
            indices = sorted(bitexact.table_index(n, p) for n, p in cases.node_list(level))
            self.assertEqual(indices, list(range((4 ** level - 1) // 3)))
            self.assertEqual(2 * len(indices), bitexact.TABLE_SIZE[level])
        self.assertEqual([bitexact.TABLE_SIZE[k] for k in range(1, 5)], [2, 10, 42, 170])
        self.assertEqual(bitexact.table_index(2, 0b0001), 5 + 1 * 4 + 0)
        self.assertEqual(bitexact.table_index(2, 0b0100), 5 + 0 * 4 + 1)

    def test_children_tile_their_parent(self):
        def area(v):
            (a0, b0), (a1, b1), (a2, b2) = v
            return (a1 - a0) * (b2 - b0) - (a2 - a0) * (b1 - b0)

        for level in range(4):
            for path in range(4 ** level):
                parent = bitexact.node_vertices(level, path)
                children = [bitexact.split(parent, c) for c in range(4)]
                self.assertEqual(sum(abs(area(c)) for c in children), abs(area(parent)))
                self.assertEqual(children[3][0], children[1][2])
        self.assertEqual(abs(area(bitexact.node_vertices(4, 0))), 1)

    def test_height_word_layout(self):
        word = bitexact.heights_word([(0x123, 0x456), (0x7FF, 0x001)])
        self.assertEqual(word & 0x3FFFFF, 0x456 << 11 | 0x123)
        self.assertEqual(word >> 32 & 0x3FFFFF, 0x001 << 11 | 0x7FF)
        self.assertEqual(bitexact.word_heights(word, 1), (0x7FF, 0x001))


class Link(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(3)
        self.pairs = [cases.hit_request(self.rng, t, 2, alpha=2.0) for t in range(4)]
        self.beats = [bitexact.encode_request(p) for p in self.pairs]

    def tags(self, beats):
        return [e[1].tag for e in bitexact.decode_link(beats) if e[0] == "pair"]

    def test_framing(self):
        b = self.beats
        self.assertEqual(self.tags(b[0] + b[1]), [0, 1])
        self.assertEqual(self.tags(b[0][:2] + b[1]), [1])
        self.assertEqual(self.tags(b[0][:1] + [b[0][2]] + b[1]), [1])
        self.assertEqual(self.tags([b[0][0], b[0][1], b[0][2] | 3] + b[1]), [1])
        self.assertEqual(self.tags(b[0][1:] + b[1]), [1])
        self.assertEqual(self.tags(b[0][:2] + [bitexact.encode_ignored(3)] + b[1]), [1])
        self.assertEqual(self.tags([b[0][0] | 3, b[0][1], b[0][2]] + b[1]), [1])

    def test_configuration(self):
        block = bitexact.Block()
        beats = [bitexact.encode_config(0x4)] + self.beats[0] + [bitexact.encode_config(0x0)] + self.beats[1]
        beats += [bitexact.encode_config(0xF)] + self.beats[2]
        self.pairs[0].row_mask = 0x3
        results = block.requests(beats)
        self.assertEqual([r.reason for r in results], ["no row", "no row", None])
        self.assertEqual(results[0].records, [bitexact.record(bitexact.KIND_REJECTED, 0)])

    def test_invalid_kinds(self):
        invalid, _ = cases.invalid_requests(self.rng, 100)
        block = bitexact.Block()
        for label, request in invalid:
            result = block.pair(request)
            self.assertIsNotNone(result.reason, label)
            self.assertEqual(result.records, [bitexact.record(bitexact.KIND_REJECTED, request.tag)])
            self.assertEqual(result.counts.jobs, 0)

    def test_valid_limits(self):
        block = bitexact.Block()
        request = cases.hit_request(self.rng, 9, 2, alpha=2.0)
        request.shear = (bitexact.fp32_bits(1.0), bitexact.fp32_bits(-1.0), 0x00800000)
        request.base = 246
        request.tmin = bitexact.FP32_NEG_INF
        self.assertIsNone(block.pair(request).reason)
        three_rows = bitexact.Block(rows=3)
        request.row_mask = 0x8
        self.assertEqual(three_rows.pair(request).reason, "no row")

    def test_missing_rows(self):
        block = bitexact.Block()
        words = cases.mixed_table(self.rng, 2, 0.6)
        for beat in cases.fill_beats(words, 0, 0xF):
            block.fill(beat)
        self.assertEqual(len(block.sram), bitexact.ROWS)
        request = cases.hit_request(self.rng, 10, 2, row_mask=0xF, alpha=2.0)
        self.assertIsNone(block.pair(request).reason)
        self.assertEqual(block.pair(request).row, 0)
        request.row_mask = 1 << (bitexact.ROWS - 1)
        self.assertEqual(block.pair(request).row, bitexact.ROWS - 1)

        # bits of rows that do not exist are dropped, so a mask of only those is zero
        request.row_mask = 0xF & ~bitexact.ALL_ROWS
        self.assertEqual(block.pair(request).reason, "no row")


class Walk(unittest.TestCase):
    def test_every_child_survives(self):
        rng = random.Random(4)
        request = cases.hit_request(rng, 0x33, 4, alpha=2.0, noise=0.0, normal=0.0)
        found, result = check_walk(request, cases.profile_table(rng, 4, "full"), corner_bounds=False)
        self.assertEqual((result.counts.jobs, result.counts.leaf_jobs), (85, 64))
        self.assertEqual(result.counts.surviving, 340)
        leaves = [bitexact.decode_record(v) for v in result.records[:-1]]
        self.assertEqual(len(leaves), 64)
        self.assertTrue(all(r["kind"] == 1 and r["mask"] == 0xF and r["level"] == 3 for r in leaves))
        self.assertEqual(sorted(r["path"] for r in leaves), list(range(64)))
        self.assertEqual(result.records[-1], bitexact.record(bitexact.KIND_END, 0x33))

    def test_job_verdict_matches_walk(self):
        rng = random.Random(5)
        request = cases.hit_request(rng, 1, 3, alpha=1.5)
        words = cases.mixed_table(rng, 3, 0.5)
        block = table_block(words)
        result = block.pair(request)
        bits = bitexact.pack_context(result.context)
        for leaf in result.records[:-1]:
            fields = bitexact.decode_record(leaf)
            heights = bitexact.node_heights(block.sram[0].__getitem__, 0, fields["level"], fields["path"])
            self.assertEqual(bitexact.job_verdict(bits, fields["level"], fields["path"], heights), fields["mask"])

    # an empty t interval is not tested on its own: children that straddle it survive
    def test_empty_t_interval(self):
        request = cases.make_request(
            1, 1, 1, 0, (0, 1, 2), (0.0, 0.0, 0.0), (0.0, 0.0, 1.0), 10.0, 5.0,
            [[-4.0, -4.0, 0.0], [4.0, -4.0, 24.0], [0.0, 4.0, 0.0]], [[0.0, 0.0, 0.0]] * 3)
        found, result = check_walk(request, cases.profile_table(random.Random(0), 1, "flat_zero"))
        self.assertNotEqual(result.records[0] >> 2 & 0xF, 0)
        self.assertEqual(found["false_rejects"], [])

    def test_tile_widths(self):
        low, high = bitexact.CODE_MIN, bitexact.CODE_MAX
        for codes in ([high] * 18, [low] * 18, [high, low, high] * 6, [low, high, low] * 6):
            for level, path in ((3, 0), (3, 0b010101), (3, 0b101010), (3, 0b111111)):
                parent = bitexact.node_vertices(level, path)
                for child in range(4):
                    for x, y, z in bitexact.prism_corners(codes, bitexact.split(parent, child), 2047, 0):
                        for value in (x, y, z):
                            self.assertTrue(-(1 << 29) <= value < (1 << 29))
                        for value in (x + y + 2 * 145, x - y - 145, x - y + 145):
                            self.assertTrue(-(1 << 31) <= value < (1 << 31))


class Exactness(unittest.TestCase):
    """Stored codes bound the exact values, and no whole walk has a false reject."""

    @classmethod
    def tearDownClass(cls):
        sys.stderr.write(
            "\nexact check: %(pairs)d pairs, %(codes)d codes, %(children)d children, "
            "%(corners)d corner bounds, false rejects %(false_rejects)d\n" % SUMMARY)

    def check_codes(self, request):
        context = bitexact.shear(request)
        geometry = exact.ray_space(request)
        self.assertEqual(exact.code_interval_misses(geometry, context), [], request)
        self.assertEqual(exact.t_interval_misses(geometry, context), [], request)
        for code in context.codes:
            self.assertTrue(bitexact.CODE_MIN <= code <= bitexact.CODE_MAX)
        for code in context.codes[:18]:
            self.assertTrue(-(1 << 21) <= code < (1 << 21))
        SUMMARY["codes"] += 18

    def check_pair(self, request, words, corner_bounds=True):
        found, _ = check_walk(request, words, corner_bounds=corner_bounds)
        SUMMARY["pairs"] += 1
        SUMMARY["children"] += found["children"]
        SUMMARY["false_rejects"] += len(found["false_rejects"])
        if corner_bounds:
            SUMMARY["corners"] += 18 * found["children"]
        self.assertEqual(found["false_rejects"], [], request)
        self.assertEqual(found["bound_misses"], [], request)

    def test_codes_random(self):
        rng = random.Random(10)
        for tag in range(8000):
            self.check_codes(random_pair(rng, tag))

    def test_codes_edges(self):
        rng = random.Random(11)
        for label, request in cases.edge_requests(rng):
            with self.subTest(label):
                self.check_codes(request)

    def test_walks_edges(self):
        rng = random.Random(12)
        for profile in ("extreme", "full", "flat_zero", "inverted", "random"):
            words = cases.profile_table(rng, 4, profile)
            for label, request in cases.edge_requests(rng):
                with self.subTest(label, profile=profile):
                    self.check_pair(request, words, corner_bounds=profile in ("extreme", "random"))

    def test_walks_random(self):
        rng = random.Random(13)
        for tag in range(1500):
            request = random_pair(rng, tag)
            self.check_pair(request, random_profile_table(rng, request.level), corner_bounds=tag % 4 == 0)

    def test_walks_dense(self):
        rng = random.Random(16)
        for tag in range(150):
            far = rng.choice([0.0, 0.0, 1e6, [0.0, -3e7, 0.0]])
            request = cases.hit_request(rng, tag, 4, alpha=rng.uniform(1.0, 2.5), far=far,
                                        origin_range=rng.choice([2.0, 50.0]))
            self.check_pair(request, cases.mixed_table(rng, 4, rng.uniform(0.3, 0.9)), corner_bounds=tag % 3 == 0)

    def test_walks_grid(self):
        rng = random.Random(14)
        for tag in range(800):
            request = cases.grid_request(rng, tag, rng.randint(1, 4))
            profile = rng.choice(["flat_zero", "extreme", "random"])
            self.check_pair(request, cases.profile_table(rng, request.level, profile), corner_bounds=False)

    def test_scaled_matches_fractions(self):
        rng = random.Random(15)
        for tag in range(40):
            request = random_pair(rng, tag)
            geometry = exact.ray_space(request)
            scaled = exact.ScaledGeometry(geometry)
            for _ in range(5):
                level = rng.randint(0, 3)
                parent = bitexact.node_vertices(level, rng.getrandbits(2 * level))
                vertices = bitexact.split(parent, rng.randrange(4))
                hmin, hmax = rng.randint(0, 2047), rng.randint(0, 2047)
                self.assertEqual(scaled.rejected(vertices, hmin, hmax),
                                 exact.child_rejected(geometry, vertices, hmin, hmax))


class CheckerSensitivity(unittest.TestCase):
    """The checks must fail on a deliberately broken model."""

    def grid_pairs(self, count):
        rng = random.Random(20)
        for tag in range(count):
            request = cases.grid_request(rng, tag, rng.randint(2, 4))
            yield request, cases.profile_table(rng, request.level, "flat_zero")

    def test_zero_slack_is_caught(self):
        false_rejects = 0
        for request, words in self.grid_pairs(60):
            found, _ = check_walk(request, words, slack=0, corner_bounds=False)
            false_rejects += len(found["false_rejects"])
        self.assertGreater(false_rejects, 0)

    def test_truncation_toward_zero_is_caught(self):
        def truncate(value, shift):
            return -((-value) >> shift) if value < 0 else value >> shift

        # the three-unit interval absorbs most truncation errors, so we use
        # pairs far out on one axis, whose codes carry the largest grid errors
        rng = random.Random(21)
        misses = 0
        with mock.patch.object(bitexact, "quantize", truncate):
            for tag in range(300):
                far = [0.0, 0.0, 0.0]
                far[rng.randrange(3)] = rng.choice([1e6, -3e7, 5e4])
                request = cases.hit_request(rng, tag, 2, far=far, size=rng.choice([0.001, 0.05, 1.0]),
                                            origin_range=2.0, depth=(0.01, 3.0))
                misses += len(exact.code_interval_misses(exact.ray_space(request), bitexact.shear(request)))
        self.assertGreater(misses, 0)

    def test_narrow_slack_is_caught(self):
        rng = random.Random(22)
        misses = 0
        for tag in range(20):
            request = random_pair(rng, tag)
            found, _ = check_walk(request, cases.profile_table(rng, request.level, "random"), slack=64)
            misses += len(found["bound_misses"])
        self.assertGreater(misses, 0)


if __name__ == "__main__":
    unittest.main()
