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


def cases_table(name):
    return sdm.Table.read_hex(os.path.join(CASES, f"{name}_coord.hex"), os.path.join(CASES, f"{name}_label.hex"))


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

    def test_files_are_current(self):
        with tempfile.TemporaryDirectory() as folder:
            subprocess.run([sys.executable, os.path.join(HERE, "make_cases.py"), "--out", folder],
                           check=True, stdout=subprocess.DEVNULL)
            names = sorted(n for n in os.listdir(folder) if n.endswith(".hex"))
            self.assertEqual(len(names), 8)
            match, mismatch, errors = filecmp.cmpfiles(folder, CASES, names, shallow=False)
            self.assertEqual((mismatch, errors), ([], []))


if __name__ == "__main__":
    unittest.main()
