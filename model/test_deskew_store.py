import unittest

import numpy as np

import sca_model as model
from deskew_store import DeskewStore


def adversarial_orders(rng, frames):
    ascending = list(range(32))
    for frame in range(frames):
        kind = frame % 4
        if kind == 0:
            yield ascending[::-1]
        elif kind == 1:
            last = frame % 32
            yield [p for p in ascending if p != last] + [last]
        elif kind == 2:
            rotation = int(rng.integers(1, 32))
            yield ascending[rotation:] + ascending[:rotation]
        else:
            yield [int(p) for p in rng.permutation(32)]


def run_store(depth, frames, cuts=None, seed=41, gaps=0):
    """Drive the cycle schedule and return the input frames with the store's reads."""
    rng = np.random.default_rng(seed)
    cuts = cuts or {}
    store = DeskewStore(depth)
    x = np.zeros((frames, 32, 2), dtype=np.int64)
    reads = {}
    for frame, order in enumerate(adversarial_orders(rng, frames)):
        skipped = set(int(c) for c in rng.choice(32, gaps, replace=False)) if gaps else set()
        for cycle, position in enumerate(order[:cuts.get(frame, 32)]):
            stage = None
            if cycle not in skipped:
                sample = rng.integers(-2048, 2048, 2)
                x[frame][position] = sample
                stage = (position, sample)
            read_frame, read_position, read_sample = store.step(cycle == 0, stage)
            reads[(read_frame, read_position)] = read_sample
    return x, reads


def formula_mismatches(x, reads, depth, first_good_source=0):
    compared = 0
    wrong = 0
    for (frame, position), sample in reads.items():
        source = frame - 1 - depth[position]
        if 0 <= source < first_good_source:
            continue
        expected = x[source][position] if source >= 0 else np.zeros(2, np.int64)
        compared += 1
        wrong += int(not np.array_equal(sample, expected))
    return wrong, compared


class DeskewSchedule(unittest.TestCase):
    def test_schedule_gives_the_sample_of_frame_j_minus_1_minus_d(self):
        for seed in (41, 42):
            with self.subTest(seed=seed):
                rng = np.random.default_rng(seed)
                depth = [int(d) for d in rng.choice([0, 1, 2, 63, 64, 126, 127, 128], 32)]
                depth[0], depth[31], depth[7], depth[24] = 128, 128, 0, 127
                x, reads = run_store(depth, 300, seed=seed, gaps=3)
                wrong, compared = formula_mismatches(x, reads, depth)
                self.assertEqual(compared, 300 * 32)
                self.assertEqual(wrong, 0)

    def test_comparison_sees_depth_128_read_as_127(self):
        x, reads = run_store([128] * 32, 270)
        wrong, _ = formula_mismatches(x, reads, [127] * 32)
        self.assertGreater(wrong, 1000)

    def test_after_a_cut_frame_only_samples_of_later_frames_are_trusted(self):
        depth = [0, 1, 5, 9] * 8
        cut_frame = 40
        x, reads = run_store(depth, 80, cuts={cut_frame: 13})
        wrong, compared = formula_mismatches(x, reads, depth, first_good_source=cut_frame + 1)
        self.assertGreater(compared, 0)
        self.assertEqual(wrong, 0)

        # the dropped write and the unvisited positions leave stale entries behind
        wrong, _ = formula_mismatches(x, reads, depth, first_good_source=cut_frame - 1)
        self.assertGreater(wrong, 0)

    def test_model_deskew_unit_follows_the_schedule(self):
        rng = np.random.default_rng(43)
        depth = [int(d) for d in rng.integers(0, 129, 32)]
        x, reads = run_store(depth, 200, seed=43)
        for frame in range(200):
            d = model.deskew(x, depth, frame)
            for position in range(32):
                self.assertTrue(np.array_equal(d[position], reads[(frame, position)]))


if __name__ == "__main__":
    unittest.main()
