import math
import unittest

import numpy as np

import sca_model as model
from gen_vectors import WINDOW_ENABLE, Case, offset_register


def one_bin_response(offset_bins, bin_in):
    case = Case("mixer", 53)
    case.setup(WINDOW_ENABLE, 0x1)
    case.setup(offset_register(0), int(round(offset_bins * (1 << 21))) & model.PHASE_MASK)
    for _ in range(16):
        content = model.zero_frame()
        content[bin_in] = (1000, 400)
        case.emit(content, list(range(32)))
    simulation = model.simulate(case.words, case.writes)
    out = simulation.stages["out"][-1][:8]
    return out, (out.astype(float) ** 2).sum(axis=1)


class Mixer(unittest.TestCase):
    def test_sine_table_is_one_quarter_wave_by_symmetry(self):
        cosine, sine = model.COSINE, model.SINE
        self.assertEqual((cosine[0], sine[0], sine[256], cosine[512]), (16384, 0, 16384, -16384))
        for a in range(1, 256):
            self.assertEqual(sine[a], cosine[256 - a])
            self.assertEqual((cosine[1024 - a], sine[1024 - a]), (cosine[a], -sine[a]))
            self.assertEqual((cosine[512 - a], sine[512 - a]), (-cosine[a], sine[a]))

    def test_sine_table_has_no_value_on_a_rounding_tie(self):
        for a in range(1024):
            for value in (16384 * math.cos(2 * math.pi * a / 1024), 16384 * math.sin(2 * math.pi * a / 1024)):
                self.assertGreater(abs(abs(value - math.floor(value)) - 0.5), 1e-6)

    def test_zero_offset_passes_samples_unchanged(self):
        rng = np.random.default_rng(51)
        samples = rng.integers(-32768, 32768, (8, 2))
        mixed, phase = model.mix_window(samples, 0, 0)
        self.assertTrue(np.array_equal(mixed, samples))
        self.assertEqual(phase, 0)

    def test_mixer_follows_a_continuous_rotation(self):
        for offset_bins in (1.0 / 3, -2.7, 3.99):
            with self.subTest(offset_bins=offset_bins):
                offset = int(round(offset_bins * (1 << 21))) & model.PHASE_MASK
                rng = np.random.default_rng(52)
                phase = 0
                for _ in range(40):
                    samples = rng.integers(-20000, 20000, (8, 2))
                    mixed, next_phase = model.mix_window(samples, phase, offset)
                    for n in range(8):
                        # the table is read with the phase cut to 10 bits, so the angle may lag by 2 pi / 1024
                        angle = 2 * math.pi * ((phase + n * offset) & model.PHASE_MASK) / (1 << 24)
                        exact = complex(*samples[n]) * complex(math.cos(angle), math.sin(angle))
                        error = abs(complex(*mixed[n]) - exact)
                        self.assertLessEqual(error, abs(complex(*samples[n])) * 2 * math.pi / 1024 + 2)
                    phase = next_phase
                self.assertEqual(phase, (40 * 8 * offset) & model.PHASE_MASK)

    def test_positive_offset_moves_the_carrier_up(self):
        out, energy = one_bin_response(1.0, 2)
        self.assertEqual(int(np.argmax(energy)), 3)
        self.assertLessEqual(abs(abs(complex(*out[3])) - abs(complex(1000, 400))), 3)
        self.assertLess(energy.sum() - energy[3], 20)

    def test_negative_offset_moves_the_carrier_down_across_the_edge(self):
        _, energy = one_bin_response(-1.0, 0)
        self.assertEqual(int(np.argmax(energy)), 7)

    def test_phase_restarts_when_the_holdoff_is_loaded(self):
        case = Case("restart", 54)
        case.setup(WINDOW_ENABLE, 0xF)
        offset = 0x123457
        case.setup(offset_register(2), offset)
        case.writes.append((9, WINDOW_ENABLE, 0xB))
        case.writes.append((12, WINDOW_ENABLE, 0xF))
        for _ in range(20):
            case.emit(case.sample(32))
        simulation = model.simulate(case.words, case.writes)
        self.assertEqual([s.restart[2] for s in simulation.settings].count(True), 2)

        phase = 0
        for frame in range(12, 20):
            expected, phase = model.mix_window(simulation.stages["s"][frame][16:24], phase, offset)
            self.assertTrue(np.array_equal(simulation.stages["m"][frame][16:24], expected))


if __name__ == "__main__":
    unittest.main()
