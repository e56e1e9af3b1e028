# Reference model self-tests

import os
import sys
import unittest
from pathlib import Path

# pin the numerical library to one thread
os.environ["OPENBLAS_NUM_THREADS"] = "1"
os.environ["OMP_NUM_THREADS"] = "1"

import numpy as np  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import bearing_prach_model as model  # noqa: E402
import generate_cases as cases  # noqa: E402


def direct_code(number, length):
    x = [(number >> i) & 1 for i in range(24)] + [1]
    y = [1] * 25
    for i in range(length - 25):
        x.append(x[i + 3] ^ x[i])
        y.append(y[i + 3] ^ y[i + 2] ^ y[i + 1] ^ y[i])
    return [x[k] ^ y[k] for k in range(length)]


def first_difference(got, expected):
    if len(got) != len(expected):
        return f"lengths {len(got)} and {len(expected)}"
    for index, (a, b) in enumerate(zip(got, expected)):
        if a != b:
            return f"index {index}: {a} against {b}"
    return None


def one_search(preamble, segments_field=1, noise_rms=1.0, seed=11):
    config = model.Config(threshold=0x40, segments_field=segments_field, code=321, enable=True)
    case = cases.Case("test", seed, config, [cases.SearchPlan(10, 6, [preamble])],
                      noise_rms=noise_rms)
    tdata, tuser = cases.build_stream(case)
    return model.run_stream(tdata, tuser, config, 8)


class CodeGenerator(unittest.TestCase):

    def test_matches_direct_recurrence(self):
        for number in (0, 1, 777, 4096, 8191):
            with self.subTest(number=number):
                expected = direct_code(number, model.PREAMBLE_CHIPS)
                self.assertIsNone(first_difference(model.code_bits(number).tolist(), expected))

    def test_codes_differ(self):
        self.assertIsNotNone(first_difference(model.code_bits(1).tolist(),
                                              model.code_bits(2).tolist()))


class Hadamard(unittest.TestCase):

    def test_matches_matrix_product(self):
        matrix = np.array([[1 - 2 * (bin(s & p).count("1") & 1) for p in range(16)]
                           for s in range(16)])
        rng = np.random.RandomState(5)
        x = rng.randint(-128, 129, size=(64, 16))
        self.assertTrue(np.array_equal(model.hadamard(x), x @ matrix.T))

    def test_signature_row(self):
        for signature in (0, 1, 6, 15):
            with self.subTest(signature=signature):
                x = cases.signature_values(signature)
                expected = np.zeros(16, dtype=np.int64)
                expected[signature] = 16
                self.assertEqual(model.hadamard(x).tolist(), expected.tolist())


class Correlator(unittest.TestCase):

    def scalar_energies(self, i, q, code, delay, segment):
        turns = [lambda u, v: (u, v), lambda u, v: (v, -u),
                 lambda u, v: (-u, -v), lambda u, v: (-v, u)]
        halves = []
        for half in (0, 1):
            sums = [[0, 0] for _ in range(16)]
            for k in range(256 * segment + 128 * half, 256 * segment + 128 * half + 128):
                sample_i, sample_q = int(i[2 * k + delay]), int(q[2 * k + delay])
                y_i, y_q = turns[k % 4](sample_i + sample_q, sample_q - sample_i)
                if code[k]:
                    y_i, y_q = -y_i, -y_q
                sums[k % 16][0] += y_i
                sums[k % 16][1] += y_q
            halves.append([[sum((1 - 2 * (bin(s & p).count("1") & 1)) * sums[p][c]
                                for p in range(16)) for c in (0, 1)] for s in range(16)])
        energies = []
        for (a_i, a_q), (b_i, b_q) in zip(*halves):
            row = []
            for bin_i, bin_q in ((a_i + b_i, a_q + b_q), (a_i + b_q, a_q - b_i),
                                 (a_i - b_q, a_q + b_i)):
                row.append(min(2047, (bin_i * bin_i + bin_q * bin_q) >> 10))
            energies.append(row)
        return energies

    def test_matches_scalar_sums(self):
        rng = np.random.RandomState(3)
        segments = 2
        samples = model.SEGMENT_SAMPLES * segments + model.DELAYS
        i = rng.randint(-8, 8, size=samples)
        q = rng.randint(-8, 8, size=samples)
        code = model.code_bits(4321)
        energies = model.segment_energies(i, q, code, segments)
        for delay in (0, 1, 64, 127):
            for segment in range(segments):
                with self.subTest(delay=delay, segment=segment):
                    expected = self.scalar_energies(i, q, code, delay, segment)
                    self.assertEqual(energies[segment, delay].tolist(), expected)


    def test_width_guard(self):
        samples = np.full(model.SEGMENT_SAMPLES * 2 + model.DELAYS, 40)
        with self.assertRaises(ValueError):
            model.segment_energies(samples, samples, model.code_bits(1), 2)

    def test_short_stream_is_refused(self):
        samples = np.zeros((2, model.SEGMENT_SAMPLES + model.SWEEP_START_SAMPLE))
        with self.assertRaises(ValueError):
            model.search_cells(samples, samples, model.code_bits(1), 2)


class Energy(unittest.TestCase):

    def test_shift_and_saturation(self):
        table = [
            ((0, 0), 0),
            ((31, 5), 0),
            ((32, 0), 1),
            ((-32, 5), 1),
            ((724, 724), 1023),
            ((1448, 0), 2047),
            ((1449, 0), 2047),
            ((1024, 1024), 2047),
            ((0, -4096), 2047),
            ((4096, 4096), 2047),
        ]
        for (i, q), expected in table:
            with self.subTest(i=i, q=q):
                self.assertEqual(int(model.energy(i, q)), expected)

    def test_store_saturates_after_every_addition(self):
        cells = np.array([0, 65000, 65535])
        cells = model.saturating_add(cells, 2047)
        self.assertEqual(cells.tolist(), [2047, 65535, 65535])


class PlantedPreamble(unittest.TestCase):

    def test_found_at_signature_delay_and_bin(self):
        for signature, delay, offset, expected_bin in ((6, 45, 1, 1), (0, 0, 0, 0),
                                                       (15, 127, -1, 2), (9, 82, 0, 0)):
            with self.subTest(signature=signature, delay=delay, offset=offset):
                result = one_search(cases.Preamble(signature, delay, offset, 1.5))
                found = [(r.signature, r.delay, r.bin) for r in result.searches[0].reports]
                self.assertIn((signature, delay, expected_bin), found)

    def test_slot_and_noise_in_report(self):
        result = one_search(cases.Preamble(3, 20, 0, 1.5))
        search = result.searches[0]
        self.assertEqual({r.slot for r in search.reports}, {6})
        self.assertEqual({r.noise for r in search.reports}, {search.noise})


class Detector(unittest.TestCase):

    def cells(self, entries):
        cells = np.zeros((model.DELAYS, model.SIGNATURES, model.BINS), dtype=np.int64)
        for (delay, signature, bin_index), value in entries.items():
            cells[delay, signature, bin_index] = value
        return cells

    def test_ties_go_to_first_cell_in_sweep_order(self):
        cells = self.cells({
            (41, 3, 0): 900, (40, 3, 2): 900,
            (2, 5, 2): 900, (2, 5, 1): 900,
            (127, 9, 0): 900, (1, 9, 0): 900,
            (1, 12, 0): 900, (126, 12, 1): 900,
            (50, 14, 0): 899, (51, 14, 0): 900,
        })
        _, _, reports = model.detect(cells, 0)
        found = {r.signature: (r.delay, r.bin) for r in reports}
        self.assertEqual(found, {3: (40, 2), 5: (2, 1), 9: (1, 0), 12: (126, 1), 14: (51, 0)})

    def test_threshold_is_strictly_exceeded(self):
        # total 6,144 x 100 gives noise 100 and threshold 4.0 x 100
        cells = np.full((model.DELAYS, model.SIGNATURES, model.BINS), 100, dtype=np.int64)
        cells[10, 1, 0] += 300
        cells[10, 2, 0] += 301
        cells[11, 1, 0] -= 300
        cells[11, 2, 0] -= 301
        noise, threshold, reports = model.detect(cells, 0x40)
        self.assertEqual((noise, threshold), (100, 400))
        self.assertEqual([r.signature for r in reports], [2])

    def test_zero_cells_send_nothing(self):
        cells = np.zeros((model.DELAYS, model.SIGNATURES, model.BINS), dtype=np.int64)
        self.assertEqual(model.detect(cells, 0), (0, 0, []))


class Exclusions(unittest.TestCase):

    def cells(self):
        rng = np.random.RandomState(8)
        cells = rng.randint(0, 40, size=(model.DELAYS, model.SIGNATURES, model.BINS))
        for signature in range(model.SIGNATURES):
            cells[(7 * signature) % model.DELAYS, signature, signature % 3] = 500 + signature
        return cells

    def test_excluded_signature_is_not_reported(self):
        cells = self.cells()
        noise, threshold, everything = model.detect(cells, 0x40, 3)
        self.assertEqual([r.signature for r in everything], list(range(16)))
        for signature in (0, 7, 15):
            with self.subTest(signature=signature):
                result = model.detect(cells, 0x40, 3, 1 << signature)
                self.assertEqual(result[:2], (noise, threshold))
                self.assertEqual(result[2], [r for r in everything if r.signature != signature])

    def test_all_excluded(self):
        cells = self.cells()
        noise, threshold, _ = model.detect(cells, 0x40)
        self.assertEqual(model.detect(cells, 0x40, 0, 0xFFFF), (noise, threshold, []))

    def test_frame_bits(self):
        config = model.Config(threshold=0x40, segments_field=1, code=2468, enable=True,
                              exclusions=0x8001)
        self.assertEqual(config.frame(), 0x8001 << 26 | 0x29A4140)
        self.assertEqual(model.Config.from_frame(config.frame()), config)

        # frame bits 63:50 are ignored
        self.assertEqual(model.Config.from_frame(0x3FFF << 42 | config.frame()), config)
        self.assertEqual(model.Config.from_frame(0x3FFF << 42 | 0x29A4140).exclusions, 0)

    def test_search_keeps_its_own_exclusions(self):
        config = model.Config(threshold=0x00, segments_field=1, code=5, enable=True, exclusions=0x0001)
        changed = model.Config(threshold=0x00, segments_field=1, code=5, enable=True, exclusions=0x0002)
        rng = np.random.RandomState(4)
        beats = 4200
        tdata = model.pack_sample(*(rng.randint(-3, 4, size=(4, beats))))
        tuser = np.zeros(beats, dtype=np.int64)
        tuser[[10, 1000, 2100]] = 1

        # an update in the first search, and one on the beat of the third strobe
        result = model.run_stream(tdata, tuser, config, 8, [(300, changed), (2100, config)])
        self.assertEqual([s.start_beat for s in result.searches], [10, 2100])
        self.assertEqual([s.config.exclusions for s in result.searches], [0x0001, 0x0002])
        self.assertEqual([r.signature for r in result.searches[0].reports], list(range(1, 16)))
        self.assertEqual([r.signature for r in result.searches[1].reports],
                         [0] + list(range(2, 16)))
        self.assertEqual(result.ignored_strobe_beats, [1000])

    def test_no_exclusion_keeps_the_cases(self):
        for case in cases.all_cases():
            if not cases.has_exclusions(case):
                with self.subTest(case=case.name):
                    self.assertEqual(cases.search_configs(case), (case.config, []))


class Stream(unittest.TestCase):

    def test_strobe_rules(self):
        config = model.Config(threshold=0xFF, segments_field=0, code=5, enable=True)
        beats = 4000
        tuser = np.zeros(beats, dtype=np.int64)
        for beat, slot in ((3, 9), (4, 1), (1300, 2), (1500, 15)):
            tuser[beat] = slot << 1 | 1
        result = model.run_stream(np.zeros(beats, dtype=np.int64), tuser, config, 8)
        self.assertEqual([(s.start_beat, s.slot, s.segments) for s in result.searches],
                         [(3, 9, 2), (1500, 15, 2)])
        self.assertEqual(result.ignored_strobe_beats, [4, 1300])

    def test_disabled_strobes_are_not_counted(self):
        config = model.Config(enable=False)
        tuser = np.zeros(2000, dtype=np.int64)
        tuser[[5, 6]] = 1
        result = model.run_stream(np.zeros(2000, dtype=np.int64), tuser, config, 8)
        self.assertEqual((result.searches, result.ignored_strobes), ([], 0))

    def test_report_fields(self):
        report = model.Report(slot=12, signature=10, bin=2, delay=93, peak=51234, noise=32767)
        data = report.data()
        self.assertEqual(data >> 44, 12)
        self.assertEqual((data >> 37) & 0x1FF, 10 << 3 | 2 << 1 | 93 >> 6)
        self.assertEqual(model.Report.from_data(data), report)

    def test_configuration_frame(self):
        config = model.Config(threshold=0x2C, segments_field=15, code=8191, enable=True)
        self.assertEqual(config.frame(), 0x3FFFF2C)
        self.assertEqual(model.Config.from_frame(config.frame()), config)


if __name__ == "__main__":
    result = unittest.main(verbosity=2, exit=False).result
    failed = {getattr(test, "test_case", test).id() for test, _ in result.failures + result.errors}
    print(f"{result.testsRun - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed or not result.testsRun else 0)
