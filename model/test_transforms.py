import unittest

import numpy as np

import sca_model as model

# The quantised twiddle 23170 is 0.475 below 2^15 sqrt(2)/2, so besides the final rounding
# each transform may be off by sum |x| * 0.475 / 2^15, which these ranges keep under 0.5.
SYNTHESIS_RANGE = 16000
ANALYSIS_RANGE = 2000


def as_complex(samples):
    return samples[..., 0] + 1j * samples[..., 1]


def worst_error(result, exact):
    result = as_complex(result)
    return max(np.abs(result.real - exact.real).max(), np.abs(result.imag - exact.imag).max())


class Transforms(unittest.TestCase):
    def test_ifft_matches_numpy_within_rounding(self):
        rng = np.random.default_rng(11)
        samples = rng.integers(-SYNTHESIS_RANGE, SYNTHESIS_RANGE, (500, 8, 2))
        exact = np.fft.ifft(as_complex(samples), axis=-1)
        self.assertLessEqual(worst_error(model.ifft8(samples), exact), 1.0)

    def test_fft_matches_numpy_within_rounding(self):
        rng = np.random.default_rng(12)
        samples = rng.integers(-ANALYSIS_RANGE, ANALYSIS_RANGE, (500, 8, 2))
        exact = np.fft.fft(as_complex(samples), axis=-1)
        self.assertLessEqual(worst_error(model.fft8(samples), exact), 1.0)

    def test_comparison_sees_a_conjugated_twiddle(self):
        rng = np.random.default_rng(13)
        samples = rng.integers(-SYNTHESIS_RANGE, SYNTHESIS_RANGE, (50, 8, 2))
        exact = np.fft.ifft(as_complex(samples), axis=-1)
        wrong = model._transform8(samples, model.FORWARD_TWIDDLE, 18)
        self.assertGreater(worst_error(wrong, exact), 100)

    def test_four_windows_transform_alone(self):
        rng = np.random.default_rng(14)
        frame = rng.integers(-SYNTHESIS_RANGE, SYNTHESIS_RANGE, (32, 2))
        whole = model.ifft8(frame)
        for window in range(4):
            part = slice(8 * window, 8 * window + 8)
            self.assertTrue(np.array_equal(whole[part], model.ifft8(frame[part])))

    def test_round_half_up_and_saturation(self):
        self.assertEqual(list(model.rnd([3, 2, 1, -1, -2, -3], 1)), [2, 1, 1, 0, -1, -1])
        self.assertEqual(list(model.sat([40000, -40000, 5], 16)), [32767, -32768, 5])

    def test_round_trip_of_single_bins(self):
        bins = np.zeros((8, 8, 2), dtype=np.int64)
        for k in range(8):
            bins[k, k] = (16 * 2047, -16 * 2048)
        back = model.fft8(model.ifft8(bins))
        self.assertLessEqual(np.abs(back - bins).max(), 16)


if __name__ == "__main__":
    unittest.main()
