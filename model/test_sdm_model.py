import filecmp
import os
import random
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")
sys.path.insert(0, HERE)

import make_cases
import sdm_model as sdm
from sdm_model import Candidate


def word(*candidates):
    padding = [Candidate(0, 0, 0, False)] * (8 - len(candidates))
    return list(candidates) + padding


def table_of(candidates):
    table = sdm.Table()
    for region in range(sdm.REGIONS):
        table.set_region(region, candidates)
    return table


def cases_table(name, folder=CASES):
    return sdm.Table.read_hex(os.path.join(folder, f"{name}_coord.hex"), os.path.join(folder, f"{name}_label.hex"))


def read_vector_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if not line.startswith("//")]


def distance_of(ci, cq, i, q):
    return (i - ci) ** 2 + (q - cq) ** 2


class WordLayout(unittest.TestCase):

    def test_region(self):
        self.assertEqual(sdm.region_of(0, 0), 0x88)
        self.assertEqual(sdm.region_of(-128, -128), 0x00)
        self.assertEqual(sdm.region_of(127, 127), 0xFF)
        self.assertEqual(sdm.region_of(-1, 16), 0x79)
        self.assertEqual(sdm.region_bounds(0x79), ((-16, -1), (16, 31)))

    def test_pack(self):
        table = sdm.Table()
        table.set_region(3, word(Candidate(-1, 2, 5, True), Candidate(127, -128, 63, False)))
        self.assertEqual(table.coord[3], 0x7F80_FF02)
        self.assertEqual(table.label[3], 0x3F85)
        self.assertEqual(repr(table.candidates(3)[:2]), repr(word(Candidate(-1, 2, 5, True), Candidate(127, -128, 63, False))[:2]))

    def test_vector_word(self):
        result = sdm.Result(True, -3, 4, 10, [1, -1, 31, -31, 0, 5], None)
        value = sdm.vector_word(-2, 7, 4095, result)
        self.assertEqual(value, 0xFE07_0FFF_001F_D041_4085_FFC1)
        decoded = sdm.decode_vector(value)
        self.assertEqual((decoded["i"], decoded["q"], decoded["scale"]), (-2, 7, 4095))
        self.assertEqual((decoded["ci"], decoded["cq"], decoded["llrs"]), (-3, 4, [1, -1, 31, -31, 0, 5]))


class Demapping(unittest.TestCase):

    def test_llr_arithmetic(self):
        self.assertEqual(sdm.llr_value(10, 3, 256), 0)
        self.assertEqual(sdm.llr_value(1000, 0, 100), 24)
        self.assertEqual(sdm.llr_value(0, 1000, 100), -25)
        self.assertEqual(sdm.llr_value(2, 3, 1), -1)
        self.assertEqual(sdm.llr_value(130050, 0, 4095), 31)
        self.assertEqual(sdm.llr_value(0, 130050, 4095), -31)
        self.assertEqual(sdm.llr_value(0, 130050, 1), -31)
        self.assertEqual(sdm.llr_value(None, 5, 1), 31)
        self.assertEqual(sdm.llr_value(5, None, 1), -31)

    def test_hand_example(self):
        # Slot 2 is nearer but invalid.
        candidates = word(Candidate(10, 10, 0b000001, True), Candidate(0, 0, 0b000010, True), Candidate(1, 0, 0b111111, False))
        result = sdm.demap(1, 1, candidates, 256)
        self.assertTrue(result.dec_valid)
        self.assertEqual((result.ci, result.cq, result.distance), (0, 0, 2))
        self.assertEqual(result.llrs, [10, -10, 31, 31, 31, 31])

    def test_tie_takes_lowest_slot(self):
        candidates = word(Candidate(50, 50, 0, False), Candidate(-60, 0, 3, True), Candidate(0, -2, 1, True),
                          Candidate(0, 2, 2, True))
        result = sdm.demap(0, 0, candidates, 4095)
        self.assertEqual((result.ci, result.cq, result.distance), (0, -2, 4))
        self.assertEqual(result.llrs[0], 0)

    def test_empty_region(self):
        candidates = word(Candidate(1, 1, 7, False))
        result = sdm.demap(1, 1, candidates, 256)
        self.assertFalse(result.dec_valid)
        self.assertEqual((result.ci, result.cq, result.llrs), (0, 0, [0] * 6))

    def test_empty_tree(self):
        candidates = word(Candidate(4, 0, 0b000001, True), Candidate(-4, 0, 0b100001, True))
        result = sdm.demap(0, 0, candidates, 256)
        self.assertEqual(result.llrs, [-31, 31, 31, 31, 31, 0])

    def test_k_limits_slots(self):
        candidates = [Candidate(100, 100, 0, True)] * 6 + [Candidate(0, 0, 63, True)] * 2
        self.assertEqual((sdm.demap(0, 0, candidates, 256).ci), 0)
        self.assertEqual((sdm.demap(0, 0, candidates[:6], 256).ci), 100)
        table = table_of(candidates)
        self.assertEqual(sdm.demap_symbol(table, 0, 0, 256, k=6).ci, 100)


class Estimator(unittest.TestCase):

    def test_scale_from_mean(self):
        self.assertEqual(sdm.scale_from_mean(0), 4095)
        self.assertEqual(sdm.scale_from_mean(2), 4095)
        self.assertEqual(sdm.scale_from_mean(3), 2730)
        self.assertEqual(sdm.scale_from_mean(8192), 1)
        self.assertEqual(sdm.scale_from_mean(8193), 0)

    def test_window_takes_whole_cycle(self):
        estimator = sdm.NoiseEstimator()
        for _ in range(341):
            self.assertIsNone(estimator.add_cycle([100, 100, 100]))
        self.assertEqual(estimator.add_cycle([100, 100, 2000]), (1023 * 100 + 2200) >> 10)
        self.assertEqual((estimator.count, estimator.total), (0, 0))


class CopyAndCycles(unittest.TestCase):

    def setUp(self):
        self.old = table_of(word(Candidate(5, 5, 0, True)))
        self.new = table_of(word(Candidate(-5, -5, 63, True)))

    def test_copy_window(self):
        self.assertIs(sdm.copy_table_for(100, 100, self.old, self.new), self.old)
        self.assertIsNone(sdm.copy_table_for(101, 100, self.old, self.new))
        self.assertIsNone(sdm.copy_table_for(358, 100, self.old, self.new))
        self.assertIs(sdm.copy_table_for(359, 100, self.old, self.new), self.new)

    def test_latency_and_copy(self):
        inputs = [(True, [(0, 0)] * 4) for _ in range(400)]
        model = sdm.CycleModel(self.old)
        model.copy(20, self.new)
        out = model.run(inputs)
        self.assertFalse(any(out[8].dec_valid))
        self.assertEqual(out[9].dec_valid, [True] * 4)
        self.assertEqual(out[9].dec_data, [(5, 5)] * 4)
        self.assertFalse(out[11].llr_valid)
        self.assertTrue(out[12].llr_valid)
        self.assertTrue(all(out[20 + 9].dec_valid))
        self.assertFalse(any(any(o.dec_valid) for o in out[30:20 + 259 + 9]))
        self.assertEqual(out[20 + 259 + 9].dec_data, [(-5, -5)] * 4)
        self.assertEqual(out[20 + 259 + 8].dec_data, [(5, 5)] * 4)
        self.assertFalse(out[20 + 259 + 11].llr_valid)
        self.assertEqual(out[20 + 259 + 12].llr_data, [[-31] * 6] * 4)

    def test_dropped_until_first_copy(self):
        inputs = [(True, [(0, 0)] * 4) for _ in range(300)]
        model = sdm.CycleModel()
        model.copy(0, self.old)
        out = model.run(inputs)
        self.assertFalse(any(any(o.dec_valid) for o in out[:259 + 9]))
        self.assertTrue(all(out[259 + 9].dec_valid))

    def test_scale_change_after_window(self):
        # Distance 8 in every lane, so the window closes at edge 255 with mean 8 and scale 1024.
        table = table_of(word(Candidate(2, 2, 0, True), Candidate(20, 0, 1, True)))
        inputs = [(True, [(0, 0)] * 4) for _ in range(300)]
        model = sdm.CycleModel(table)
        out = model.run(inputs)
        self.assertEqual(model.window_closes, [(255, 8, 1024)])
        old = sdm.llr_value(400, 8, 256)
        new = sdm.llr_value(400, 8, 1024)
        self.assertEqual(out[255 + 16 + 12].llr_data[0][0], old)
        self.assertEqual(out[255 + 17 + 12].llr_data[0][0], new)

    def test_override_options(self):
        inputs = [(True, [(0, 0)] * 4) for _ in range(80)]
        table = table_of(word(Candidate(2, 2, 0, True), Candidate(20, 0, 1, True)))
        model = sdm.CycleModel(table)
        model.load(40, True, 4095, end_edge=45)
        model.run(inputs)
        self.assertEqual(model.scales[28], [256])
        self.assertEqual(model.scales[29], [256, 4095])
        self.assertEqual(model.scales[45], [256, 4095])
        self.assertEqual(model.scales[46], [4095])

    def test_reset_in_traffic(self):
        inputs = [(True, [(0, 0)] * 4) for _ in range(120)]
        model = sdm.CycleModel(self.old)
        model.reset(50, 100)
        out = model.run(inputs)
        self.assertTrue(all(out[53].dec_valid))
        self.assertFalse(any(out[54].dec_valid))
        self.assertTrue(out[53].llr_valid)
        self.assertFalse(out[54].llr_valid)
        self.assertFalse(any(any(o.dec_valid) or o.llr_valid for o in out[54:]))
        self.assertIsNone(out[54].dec_data_word())

    def test_copy_after_reset(self):
        inputs = [(True, [(0, 0)] * 4) for _ in range(400)]
        model = sdm.CycleModel(self.old)
        model.reset(50, 100)
        model.copy(105, self.new)
        out = model.run(inputs)
        self.assertFalse(any(any(o.dec_valid) for o in out[54:105 + 259 + 9]))
        self.assertEqual(out[105 + 259 + 9].dec_data, [(-5, -5)] * 4)

        early = sdm.CycleModel(self.old)
        early.reset(50, 100)
        early.copy(104, self.new)
        with self.assertRaises(ValueError):
            early.run(inputs)

    def test_pin_words(self):
        inputs = [(True, [(0, 0)] * 4) for _ in range(20)]
        out = sdm.CycleModel(self.old).run(inputs)
        self.assertEqual(out[9].dec_valid_word(), 0xF)
        self.assertEqual(out[9].dec_data_word(), 0x0505_0505_0505_0505)
        lane = 0x7DF_7DF_7DF
        self.assertEqual(out[12].llr_data_words(), [lane | lane << 36 | lane << 72 | lane << 108])
        self.assertEqual(out[11].llr_data_words(), [])


class Rounding(unittest.TestCase):

    def test_ties_go_up_for_both_signs(self):
        self.assertEqual(sdm.llr_value(1, 0, 2048, rounding=True), 1)
        self.assertEqual(sdm.llr_value(0, 1, 2048, rounding=True), 0)
        self.assertEqual(sdm.llr_value(5, 0, 2048, rounding=True), 3)
        self.assertEqual(sdm.llr_value(0, 5, 2048, rounding=True), -2)
        self.assertEqual(sdm.llr_value(3, 0, 2048, rounding=True), 2)
        self.assertEqual(sdm.llr_value(0, 3, 2048, rounding=True), -1)

    def test_near_a_half(self):
        # -2.6 and -2.4 as -13 and -12 times 819
        self.assertEqual(sdm.llr_value(0, 13, 819, rounding=True), -3)
        self.assertEqual(sdm.llr_value(0, 12, 819, rounding=True), -2)
        self.assertEqual(sdm.llr_value(1, 0, 2047, rounding=True), 0)
        self.assertEqual(sdm.llr_value(1, 0, 2049, rounding=True), 1)
        self.assertEqual(sdm.llr_value(0, 1, 2047, rounding=True), 0)
        self.assertEqual(sdm.llr_value(0, 1, 2049, rounding=True), -1)

    def test_saturation_after_rounding(self):
        self.assertEqual(sdm.llr_value(63, 0, 2048, rounding=True), 31)
        self.assertEqual(sdm.llr_value(0, 63, 2048, rounding=True), -31)
        self.assertEqual(sdm.llr_value(0, 64, 2022, rounding=True), -31)
        self.assertEqual(sdm.llr_value(64, 0, 2022, rounding=True), 31)
        self.assertEqual(sdm.llr_value(61, 0, 2048, rounding=True), 31)
        self.assertEqual(sdm.llr_value(0, 61, 2048, rounding=True), -30)
        self.assertEqual(sdm.llr_value(130050, 0, 4095, rounding=True), 31)
        self.assertEqual(sdm.llr_value(0, 130050, 4095, rounding=True), -31)

    def test_base_truncates(self):
        self.assertEqual(sdm.llr_value(1, 0, 2048), 0)
        self.assertEqual(sdm.llr_value(0, 1, 2048), -1)
        self.assertEqual(sdm.llr_value(61, 0, 2048), 30)
        self.assertEqual(sdm.llr_value(0, 61, 2048), -31)

    def test_empty_trees_unchanged(self):
        self.assertEqual(sdm.llr_value(None, 5, 4095, rounding=True), 31)
        self.assertEqual(sdm.llr_value(5, None, 4095, rounding=True), -31)
        candidates = word(Candidate(4, 0, 0b000001, True), Candidate(-4, 0, 0b100001, True))
        self.assertEqual(sdm.demap(0, 0, candidates, 256, rounding=True).llrs, [-31, 31, 31, 31, 31, 0])
        result = sdm.demap(1, 1, word(Candidate(1, 1, 7, False)), 256, rounding=True)
        self.assertEqual((result.dec_valid, result.llrs), (False, [0] * 6))

    def test_round_designs(self):
        table = cases_table("round", os.path.join(CASES, "eco1"))
        expected = {
            (0x13, 2048): [1, 0, 31, -30, 31, -31],
            (0x13, 2047): [0, 0, 30, -30, 31, -31],
            (0x13, 2049): [1, -1, 31, -31, 31, -31],
            (0x24, 2048): [2, -1, 3, -2, 31, -31],
            (0x35, 2022): [30, -30, 31, -31, 31, -31],
        }
        for (region, scale), llrs in expected.items():
            (i_low, _), (q_low, _) = sdm.region_bounds(region)
            result = sdm.demap_symbol(table, i_low + 7, q_low + 7, scale, rounding=True)
            self.assertEqual(result.llrs, llrs, hex(region))

        # Every design symbol is in the vectors at every scale.
        symbols = {(v["i"], v["q"], v["scale"]) for v in map(sdm.decode_vector, read_vector_words(
            os.path.join(CASES, "eco1", "vectors_round.hex")))}
        for region, _ in make_cases.ROUNDING_DESIGNS:
            (i_low, _), (q_low, _) = sdm.region_bounds(region)
            for scale in make_cases.ROUNDING_SCALES:
                self.assertIn((i_low + 7, q_low + 7, scale), symbols)


class Threshold(unittest.TestCase):

    def setUp(self):
        self.far = table_of(word(Candidate(0, 0, 0, True), Candidate(100, 100, 63, True)))

    def test_compare_on_upper_bits(self):
        for threshold in (0, 1, 100, 4063):
            top = 32 * threshold + 31
            self.assertTrue(sdm.threshold_keeps(top, threshold))
            self.assertFalse(sdm.threshold_keeps(top + 1, threshold))
            self.assertTrue(sdm.threshold_keeps(32 * threshold - 1 if threshold else 0, threshold))
        self.assertTrue(sdm.threshold_keeps(130050, 4064))
        self.assertFalse(sdm.threshold_keeps(130050, 4063))
        self.assertTrue(sdm.threshold_keeps(130050, sdm.THRESHOLD_RESET))

    def test_dropped_decision(self):
        # (6, 0) is at 36 from the nearest candidate, so d[16:5] = 1.
        candidates = word(Candidate(0, 0, 0, True), Candidate(100, 100, 63, True))
        kept = sdm.demap(6, 0, candidates, 256, threshold=1)
        dropped = sdm.demap(6, 0, candidates, 256, threshold=0)
        self.assertEqual((kept.dec_valid, kept.found), (True, True))
        self.assertEqual((dropped.dec_valid, dropped.found), (False, True))
        self.assertEqual((dropped.ci, dropped.cq, dropped.distance, dropped.llrs),
                         (kept.ci, kept.cq, kept.distance, kept.llrs))

    def test_switch_edge(self):
        inputs = [(True, [(6, 0)] * 4) for _ in range(80)]
        model = sdm.CycleModel(self.far, revision="eco2")
        model.load(40, False, 0, threshold=0)
        out = model.run(inputs)
        self.assertEqual(out[40 - 7 + 9].dec_valid, [True] * 4)
        self.assertEqual(out[40 - 6 + 9].dec_valid, [False] * 4)
        self.assertEqual(out[40 - 6 + 9].dec_data, [(0, 0)] * 4)
        self.assertTrue(out[40 - 6 + 12].llr_valid)

    def test_base_ignores_threshold(self):
        inputs = [(True, [(6, 0)] * 4) for _ in range(80)]
        model = sdm.CycleModel(self.far)
        model.load(40, False, 0, threshold=0)
        out = model.run(inputs)
        self.assertTrue(all(all(o.dec_valid) for o in out[9:]))

    def test_resets_restore_4095(self):
        inputs = [(True, [(6, 0)] * 4) for _ in range(500)]
        model = sdm.CycleModel(self.far, revision="eco2")
        model.load(20, False, 0, threshold=0)
        model.reset(100, 150)
        model.copy(160, self.far)
        out = model.run(inputs)
        self.assertFalse(any(out[60].dec_valid))
        self.assertEqual(out[160 + 259 + 9].dec_valid, [True] * 4)

        model = sdm.CycleModel(self.far, revision="eco2")
        model.load(20, False, 0, threshold=0)
        model.clear_threshold(200, 230)
        model.load(220, False, 0, threshold=0)
        out = model.run(inputs)
        self.assertFalse(any(out[199 - 7 + 9].dec_valid))
        self.assertEqual(out[200 - 7 + 9].dec_valid, [True] * 4)
        self.assertEqual(out[260].dec_valid, [True] * 4)

    def test_estimator_counts_dropped(self):
        # Distance 36 in every lane, so the window closes at edge 255 with mean 36 and scale 227.
        table = table_of(word(Candidate(6, 0, 0, True), Candidate(20, 0, 1, True)))
        inputs = [(True, [(0, 0)] * 4) for _ in range(300)]
        model = sdm.CycleModel(table, revision="eco2")
        model.load(5, False, 0, threshold=0)
        out = model.run(inputs)
        self.assertEqual(model.window_closes, [(255, 36, 227)])
        self.assertFalse(any(any(o.dec_valid) for o in out[9:]))
        self.assertTrue(all(o.llr_valid for o in out[12:]))


class CaseFiles(unittest.TestCase):

    def test_vectors_match_model(self):
        for name in ("gs64", "edge"):
            table = cases_table(name)
            count = 0
            with open(os.path.join(CASES, f"vectors_{name}.hex")) as handle:
                for line in handle:
                    if line.startswith("//"):
                        continue
                    vector = sdm.decode_vector(int(line, 16))
                    result = sdm.demap_symbol(table, vector["i"], vector["q"], vector["scale"])
                    self.assertEqual((vector["dec_valid"], vector["ci"], vector["cq"], vector["llrs"]),
                                     (result.dec_valid, result.ci, result.cq, result.llrs), line)
                    count += 1
            self.assertGreater(count, 2000)

    def test_rounded_vectors_match_model(self):
        folder = os.path.join(CASES, "eco1")
        tables = {"gs64": cases_table("gs64"), "edge": cases_table("edge"), "round": cases_table("round", folder)}
        for name, table in tables.items():
            words = read_vector_words(os.path.join(folder, f"vectors_{name}.hex"))
            changed = 0
            for value in words:
                vector = sdm.decode_vector(value)
                rounded = sdm.demap_symbol(table, vector["i"], vector["q"], vector["scale"], rounding=True)
                truncated = sdm.demap_symbol(table, vector["i"], vector["q"], vector["scale"])
                self.assertEqual((vector["dec_valid"], vector["ci"], vector["cq"], vector["llrs"]),
                                 (rounded.dec_valid, rounded.ci, rounded.cq, rounded.llrs), f"{name} {value:x}")
                changed += rounded.llrs != truncated.llrs
            self.assertGreater(changed, len(words) // 10, name)

    def test_threshold_vectors(self):
        folder = os.path.join(CASES, "eco2")
        table = cases_table("corner", folder)
        reachable = sorted(make_cases.corner_distances())
        seen = {}
        for value in read_vector_words(os.path.join(folder, "vectors_threshold.hex")):
            vector = sdm.decode_vector(value)
            threshold = sdm.vector_threshold(value)
            result = sdm.demap_symbol(table, vector["i"], vector["q"], vector["scale"], rounding=True,
                                      threshold=threshold)
            self.assertEqual((vector["dec_valid"], vector["ci"], vector["cq"], vector["llrs"]),
                             (result.dec_valid, result.ci, result.cq, result.llrs), f"{value:x}")
            seen.setdefault(threshold, set()).add(result.distance)
        self.assertEqual(sorted(seen), sorted(make_cases.THRESHOLD_VALUES))

        # the farthest kept and the nearest dropped distance of every threshold
        for threshold, distances in seen.items():
            top = 32 * threshold + 31
            self.assertIn(max(d for d in reachable if d <= top), distances, threshold)
            if threshold < 4064:
                self.assertIn(min(d for d in reachable if d > top), distances, threshold)
        for threshold in (0, 1, 4, 9, 99, 999):
            self.assertIn(32 * threshold + 32, seen[threshold])
        self.assertIn(130050, seen[4063])
        self.assertIn(130050, seen[4064])

    def test_outside_table_always_far(self):
        table = cases_table("outside", os.path.join(CASES, "eco2"))
        for i in range(-128, 128, 3):
            for q in range(-128, 128, 5):
                result = sdm.demap_symbol(table, i, q, 256)
                self.assertTrue(result.found)
                self.assertGreaterEqual(result.distance, 36)
                self.assertLessEqual(result.distance, 457)

    def test_files_are_current(self):
        with tempfile.TemporaryDirectory() as folder:
            subprocess.run([sys.executable, os.path.join(HERE, "make_cases.py"), "--out", folder],
                           check=True, stdout=subprocess.DEVNULL)
            for sub, count in (("", 8), ("eco1", 5), ("eco2", 5)):
                made = os.path.join(folder, sub)
                names = sorted(n for n in os.listdir(made) if n.endswith(".hex"))
                self.assertEqual(len(names), count, sub)
                match, mismatch, errors = filecmp.cmpfiles(made, os.path.join(CASES, sub), names, shallow=False)
                self.assertEqual((mismatch, errors), ([], []), sub)


if __name__ == "__main__":
    unittest.main()
