import unittest

import numpy as np

import sca_model as model
from gen_vectors import WINDOW_ENABLE, Case, depth_register


def first_valid_frames(simulation, window):
    """Frames in which the window turns valid after being invalid."""
    starts = []
    previous = False
    for index, setting in enumerate(simulation.settings):
        if setting.valid[window] and not previous:
            starts.append(index)
        previous = setting.valid[window]
    return starts


def stale_leak(taps, shorten):
    """Largest valid output of window 1 when it carried full scale before its enable and zero after."""
    original = model.holdoff_length
    model.holdoff_length = lambda depth, window, taps=taps: original(depth, window, taps) - shorten
    try:
        case = Case("leak", 33, taps)
        synthesis = model.design_prototype(taps)
        for index, value in enumerate(synthesis):
            case.setup(0x300 + 4 * index, value & 0xFFFF)
        for index, value in enumerate(model.matched_analysis(synthesis, taps)):
            case.setup(0x380 + 4 * index, value & 0xFFFF)
        case.setup(0x010, 3)
        case.setup(WINDOW_ENABLE, 0xD)
        for position in range(8, 16):
            case.setup(depth_register(position), position % 5)
        enable = 20
        case.writes.append((enable, WINDOW_ENABLE, 0xF))
        for frame in range(enable + 20):
            case.emit(case.sample(32) if frame < enable else model.zero_frame())
        simulation = model.simulate(case.words, case.writes, taps)
    finally:
        model.holdoff_length = original

    window = np.array([simulation.expect[f.start + 8:f.start + 16] for f in simulation.frames])
    valid = (window >> 31) & 1
    return int(valid.sum()), int(np.max(np.where(valid == 1, window & 0xFFFFFF, 0)))


class Holdoff(unittest.TestCase):
    def test_reenabled_window_waits_dmax_plus_one_plus_both_histories(self):
        for taps in (2, 3, 4):
            for deepest in (0, 1, 7, 128):
                with self.subTest(taps=taps, deepest=deepest):
                    case = Case("holdoff", 31, taps)
                    case.setup(WINDOW_ENABLE, 0xD)
                    case.setup(depth_register(8 + 5), deepest)
                    case.setup(depth_register(8 + 2), min(deepest, 3))
                    enable = 7
                    case.writes.append((enable, WINDOW_ENABLE, 0xF))
                    for _ in range(enable + deepest + 2 * taps + 4):
                        case.emit(model.zero_frame())
                    simulation = model.simulate(case.words, case.writes, taps)
                    self.assertEqual(first_valid_frames(simulation, 1), [enable + deepest + 1 + 2 * (taps - 1)])
                    self.assertEqual(first_valid_frames(simulation, 0), [1 + 2 * (taps - 1)])

    def test_every_window_waits_again_after_an_off_time_frame_start(self):
        case = Case("holdoff", 32)
        case.setup(WINDOW_ENABLE, 0xF)
        case.setup(depth_register(30), 3)
        for _ in range(12):
            case.emit(model.zero_frame())
        case.emit(model.zero_frame(), cut=16)
        for _ in range(12):
            case.emit(model.zero_frame())
        simulation = model.simulate(case.words, case.writes)
        wait = 1 + 2 * (model.TAPS - 1)
        self.assertEqual([first_valid_frames(simulation, w) for w in range(4)],
                         [[wait, 13 + wait]] * 3 + [[3 + wait, 16 + wait]])

    def test_holdoff_is_exactly_long_enough(self):
        for taps in (2, 3, 4):
            with self.subTest(taps=taps):
                valid, largest = stale_leak(taps, 0)
                self.assertGreater(valid, 0)
                self.assertEqual(largest, 0)
                _, largest = stale_leak(taps, 1)
                self.assertNotEqual(largest, 0)

    def test_writes_to_a_window_in_use_are_refused(self):
        case = Case("in use", 34)
        case.setup(WINDOW_ENABLE, 0xF)
        case.writes.append((6, WINDOW_ENABLE, 0xE))
        case.writes.append((8, depth_register(3), 4))
        for _ in range(12):
            case.emit(model.zero_frame())
        with self.assertRaises(model.ModelError):
            model.simulate(case.words, case.writes)
        case.writes[-1] = (9, depth_register(3), 4)
        model.simulate(case.words, case.writes)


if __name__ == "__main__":
    unittest.main()
