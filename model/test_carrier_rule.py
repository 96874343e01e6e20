import unittest

import sca_model as model


def offset(bins):
    return int(round(bins * (1 << 21))) & model.PHASE_MASK


INSIDE = [
    (0, 8, 0.0),
    (0, 7, 1.0),
    (2, 1, -2.0),
    (2, 1, 5.0),
    (5, 1, 2.0),
    (5, 1, -5.0),
    (7, 1, 1.0),
    (4, 1, -4.0),
    (2, 4, 2.0),
]

OUTSIDE = [
    (0, 8, 0.3),
    (0, 8, -1.0 / (1 << 21)),
    (0, 7, 1.001),
    (2, 1, -2.001),
    (5, 1, 2.001),
    (3, 1, 4.5),
    (2, 4, -2.5),
]


class CarrierRule(unittest.TestCase):
    def test_carriers_inside_the_window_pass(self):
        for first_bin, width, shift in INSIDE:
            with self.subTest(first_bin=first_bin, width=width, shift=shift):
                model.check_carrier(first_bin, width, offset(shift))

    def test_carriers_across_the_edge_raise(self):
        for first_bin, width, shift in OUTSIDE:
            with self.subTest(first_bin=first_bin, width=width, shift=shift):
                with self.assertRaises(model.CarrierOutsideWindow):
                    model.check_carrier(first_bin, width, offset(shift))

    def test_a_band_that_is_no_carrier_raises(self):
        with self.assertRaises(model.CarrierOutsideWindow):
            model.check_carrier(4, 5, 0)

    def test_one_bad_window_fails_the_set(self):
        carriers = [(0, 8), (2, 1), None, (0, 3)]
        model.check_windows(carriers, [0, offset(-2), offset(3.3), offset(5)])
        with self.assertRaises(model.CarrierOutsideWindow):
            model.check_windows(carriers, [0, offset(-2), 0, offset(5.1)])


if __name__ == "__main__":
    unittest.main()
