import unittest

import numpy as np

import sca_model as model
from gen_vectors import WINDOW_ENABLE, Case, depth_register, out_map_register, slot_map_register


def mismatches(simulation, sent, depth, out_map, taps, extra_delay=0):
    """Count valid outputs that differ from the input of their position by more than one LSB."""
    wrong = 0
    checked = 0
    for frame in simulation.frames:
        for position in range(32):
            word = simulation.expect[frame.start + position]
            if not word >> 31:
                continue
            checked += 1
            source = frame.index - depth[position] - taps - extra_delay
            expected = sent[source][position] if source >= 0 else (0, 0)
            slot = (word >> 25) & 0x1F
            i, q = model.signed(word >> 12, 12), model.signed(word, 12)
            if slot != out_map[position] or abs(i - expected[0]) > 1 or abs(q - expected[1]) > 1:
                wrong += 1
    return wrong, checked


class Chain(unittest.TestCase):
    def test_reset_prototypes_pass_every_sample_after_d_plus_f_frames(self):
        for taps in (2, 3, 4):
            with self.subTest(taps=taps):
                case = Case("chain", 21, taps)
                rng = case.rng
                slot_map = [int(p) for p in rng.permutation(32)]
                out_map = [int(s) for s in rng.permutation(32)]
                depth = [int(d) for d in rng.integers(0, 6, 32)]
                case.setup(WINDOW_ENABLE, 0xF)
                for index in range(32):
                    case.setup(slot_map_register(index), slot_map[index] | 0x100)
                    case.setup(out_map_register(index), out_map[index] | 0x100)
                    case.setup(depth_register(index), depth[index])
                sent = []
                for _ in range(24):
                    sent.append(case.sample(32))
                    case.emit(sent[-1])

                simulation = model.simulate(case.words, case.writes, taps)
                wrong, checked = mismatches(simulation, sent, depth, out_map, taps)
                first_valid = [max(depth[8 * w:8 * w + 8]) + 1 + 2 * (taps - 1) for w in range(4)]
                self.assertEqual(checked, sum(8 * (24 - k) for k in first_valid))
                self.assertEqual(wrong, 0)

                wrong, _ = mismatches(simulation, sent, depth, out_map, taps, extra_delay=1)
                self.assertGreater(wrong, checked // 2)

    def test_matched_prototypes_put_the_main_response_t_frames_after_the_gather(self):
        for taps in (2, 3, 4):
            synthesis = model.design_prototype(taps)
            analysis = model.matched_analysis(synthesis, taps)
            self.assertEqual(synthesis, synthesis[::-1])
            self.assertLess(max(abs(c) for c in synthesis), 32768)
            for position in range(8):
                with self.subTest(taps=taps, position=position):
                    case = Case("response", 22, taps)
                    case.setup(WINDOW_ENABLE, 0xF)
                    for index, value in enumerate(synthesis):
                        case.setup(0x300 + 4 * index, value & 0xFFFF)
                    for index, value in enumerate(analysis):
                        case.setup(0x380 + 4 * index, value & 0xFFFF)
                    case.setup(0x010, 3)
                    impulse_frame = 2 * taps + 2
                    for frame in range(impulse_frame + 4 * taps):
                        content = model.zero_frame()
                        if frame == impulse_frame:
                            content[position] = (1500, 0)
                        case.emit(content, list(range(32)))
                    simulation = model.simulate(case.words, case.writes, taps)
                    response = np.abs(simulation.stages["out"][:, position, 0])
                    self.assertEqual(int(np.argmax(response)), impulse_frame + taps)
                    self.assertTrue(0.5 * 1500 < response.max() < 1.5 * 1500)


if __name__ == "__main__":
    unittest.main()
