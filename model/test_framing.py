import unittest

import sca_model as model
from gen_vectors import WINDOW_ENABLE, Case


def words_with_frames(marks, length, valid_low=()):
    return [model.pack_sample(int(line not in valid_low), int(line in marks), line % 32, 0, 0) for line in range(length)]


class Framing(unittest.TestCase):
    def test_lock_on_time_wrap_and_off_time_starts(self):
        marks = {5, 37, 101, 112, 140, 190}
        frames, errors = model.parse_input(words_with_frames(marks, 240)[5:])
        self.assertEqual([(f.start, f.kind, f.length) for f in frames], [
            (0, "lock", 32), (32, "on_time", 32), (64, "wrap", 32), (96, "on_time", 11), (107, "late", 28),
            (135, "early", 32), (167, "wrap", 18), (185, "early", 32), (217, "wrap", 18)])
        self.assertEqual((errors.early, errors.late, errors.duplicate, errors.gap), (2, 1, 0, 0))

    def test_nothing_counts_before_lock(self):
        words = words_with_frames({40}, 80, valid_low=set(range(0, 40)) | {50, 51})
        frames, errors = model.parse_input(words)
        self.assertEqual(frames[0].start, 40)
        self.assertEqual(errors.gap, 2)

    def test_off_time_boundary(self):
        for count, kind in ((1, "late"), (15, "late"), (16, "early"), (31, "early")):
            with self.subTest(count=count):
                frames, errors = model.parse_input(words_with_frames({0, 32 + count}, 96))
                self.assertEqual(frames[2].kind, kind)
                self.assertEqual(getattr(errors, kind), 1)

    def test_duplicate_slot_replaces_and_gap_leaves_zero(self):
        order = list(range(32))
        order[20] = order[4]
        words = [model.pack_sample(1, int(c == 0), s, c + 1, -c - 1) for c, s in enumerate(order)]
        words[9] = model.pack_sample(0, 0, 9, 55, 66)
        frames, errors = model.parse_input(words)
        self.assertEqual((errors.duplicate, errors.gap), (1, 1))
        x = model.gather(frames[0].arrivals, [(s, True) for s in range(32)])
        self.assertEqual(tuple(x[4]), (21, -21))
        self.assertEqual((tuple(x[20]), tuple(x[9])), ((0, 0), (0, 0)))

    def test_counters_saturate_at_255(self):
        _, errors = model.parse_input(words_with_frames({0}, 400, valid_low=set(range(10, 400))))
        self.assertEqual(errors.gap, 255)
        self.assertEqual(errors.register(), 255 << 24)

    def test_cut_frame_is_invalid_in_every_window(self):
        case = Case("cut", 61)
        case.setup(WINDOW_ENABLE, 0xF)
        for _ in range(8):
            case.emit(case.sample(32))
        case.emit(case.sample(32), cut=12)
        case.emit(case.sample(32))
        simulation = model.simulate(case.words, case.writes)
        before = simulation.expect[7 * 32:8 * 32]
        cut = simulation.expect[8 * 32:8 * 32 + 12]
        self.assertTrue(all(word >> 31 for word in before))
        self.assertEqual([word >> 31 for word in cut], [0] * 12)

    def test_input_that_ends_inside_a_window_leaves_defined_outputs(self):
        case = Case("end", 63)
        case.setup(WINDOW_ENABLE, 0xF)
        for _ in range(8):
            case.emit(case.sample(32))
        whole = model.simulate(case.words, case.writes)
        part = model.simulate(case.words[:-20], case.writes)
        self.assertEqual(part.expect, whole.expect[:-20])

    def test_output_frames_follow_the_input_frames(self):
        case = Case("timing", 62)
        case.setup(WINDOW_ENABLE, 0xF)
        for _ in range(8):
            case.emit(case.sample(32))
        case.emit(case.sample(32), cut=24)
        case.emit(case.sample(32))
        for _ in range(2):
            case.emit(case.sample(32), mark=False)
        simulation = model.simulate(case.words, case.writes)
        self.assertEqual(len(simulation.expect), len(case.words))
        marks = [line for line, word in enumerate(simulation.expect) if (word >> 30) & 1]
        self.assertEqual(marks, [32 * f for f in range(9)] + [8 * 32 + 24 + 32 * f for f in range(3)])
        wait = 1 + 2 * (model.TAPS - 1)
        self.assertTrue(all(word >> 31 == 0 and word & 0x3FFFFFFF == 0 for word in simulation.expect[:wait * 32]))


if __name__ == "__main__":
    unittest.main()
