import unittest
from pathlib import Path

import numpy as np

import sca_model as model

CASE = Path(__file__).resolve().parent.parent / "tests" / "cases" / "saturation"
STAGES = ("phase_align", "ifft8", "fft8", "polyphase", "mix_window", "output_round")


def moved_limits(raw, bits, index, part, direction, step):
    """sat(raw, bits), where the values of one part beyond one limit take that limit moved inwards by step.

    index picks one output of each eight, or every value for None."""
    raw = np.asarray(raw, dtype=np.int64)
    result = model.sat(raw, bits).reshape(-1, 2).copy()
    flat = raw.reshape(-1, 2)
    chosen = np.ones(len(flat), dtype=bool) if index is None else np.arange(len(flat)) % model.BINS == index
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if direction > 0:
        result[chosen & (flat[:, part] > high), part] = high - step
    else:
        result[chosen & (flat[:, part] < low), part] = low + step
    return result.reshape(np.shape(raw))


def transform(twiddle, shift, limit):
    def run(samples):
        windows = np.asarray(samples, dtype=np.int64).reshape(-1, model.BINS, 2)
        index = np.outer(np.arange(model.BINS), np.arange(model.BINS)) % model.BINS
        products = model.complex_multiply(windows[:, None, :, :], twiddle[index][None, :, :, :])
        return limit(model.rnd(products.sum(axis=2), shift), 16).reshape(np.shape(samples))
    return run


def faulty_stage(stage, limit, original):
    """A stand-in for one stage of the model that saturates through limit."""
    if stage == "phase":
        return {"phase_align": lambda d, c: limit(model.rnd(model.complex_multiply(d, c), 10), 16)}
    if stage == "ifft":
        return {"ifft8": transform(model.INVERSE_TWIDDLE, 18, limit)}
    if stage == "fft":
        return {"fft8": transform(model.FORWARD_TWIDDLE, 15, limit)}
    if stage == "output":
        return {"output_round": lambda z: limit(model.rnd(z, 4), 12)}
    if stage == "mixer":
        def mix(samples, phase, offset, count=model.BINS):
            phases = [(phase + n * offset) & model.PHASE_MASK for n in range(model.BINS)]
            rotation = np.array([(model.COSINE[p >> 14], model.SINE[p >> 14]) for p in phases], dtype=np.int64)
            mixed = limit(model.rnd(model.complex_multiply(samples, rotation), 14), 16)
            return mixed, (phase + count * offset) & model.PHASE_MASK
        return {"mix_window": mix}

    # the model filters the synthesis bank first in every frame, then the analysis bank
    calls = [0]

    def filter_bank(history, coefficients):
        bank = ("synthesis", "analysis")[calls[0] % 2]
        calls[0] += 1
        if bank != stage:
            return original["polyphase"](history, coefficients)
        history = np.asarray(history, dtype=np.int64)
        branch = np.tile(np.asarray(coefficients, dtype=np.int64).reshape(history.shape[0], model.BINS),
                         (1, model.WINDOWS))
        return limit(model.rnd((branch[:, :, None] * history).sum(axis=0), 14), 16)
    return {"polyphase": filter_bank}


def targets():
    """Every limit of every saturating stage that the arithmetic can reach.

    IFFT output 0 adds its inputs without a sign change and never leaves the 16-bit range, and the
    other even outputs reach only the upper limit. The 12-bit output rounds a 16-bit value by 2^4
    and never reaches its lower limit. A limit of the FFT moved by less than 32 upwards or 8
    downwards rounds to the same 12-bit output, so the FFT limits move by those steps."""
    parts = [(part, direction) for part in (0, 1) for direction in (1, -1)]
    found = [(stage, None, part, direction, 1) for stage in ("phase", "synthesis", "mixer", "analysis")
             for part, direction in parts]
    found += [("ifft", n, part, direction, 1) for n in range(1, model.BINS) for part, direction in parts
              if n % 2 or direction > 0]
    found += [("fft", k, part, direction, 32 if direction > 0 else 8) for k in range(model.BINS)
              for part, direction in parts]
    found += [("output", None, part, 1, 1) for part in (0, 1)]
    return found


class Saturation(unittest.TestCase):
    def test_every_reachable_limit_one_step_off_changes_the_output(self):
        words = model.read_hex(CASE / "input.hex")
        writes = model.read_setup(CASE / "setup.hex")
        expect = model.read_hex(CASE / "expect.hex")
        original = {name: getattr(model, name) for name in STAGES}
        try:
            for stage, index, part, direction, step in targets():
                with self.subTest(stage=stage, output=index, part="IQ"[part], limit="upper" if direction > 0 else "lower"):
                    def limit(raw, bits):
                        return moved_limits(raw, bits, index, part, direction, step)
                    for name, function in faulty_stage(stage, limit, original).items():
                        setattr(model, name, function)
                    try:
                        changed = model.simulate(words, writes).expect != expect
                        self.assertTrue(changed, "the moved limit leaves expect.hex as it is")
                    finally:
                        for name, function in original.items():
                            setattr(model, name, function)
        finally:
            for name, function in original.items():
                setattr(model, name, function)

    def test_a_stand_in_with_the_true_limits_matches_the_model(self):
        words = model.read_hex(CASE / "input.hex")
        writes = model.read_setup(CASE / "setup.hex")
        expect = model.read_hex(CASE / "expect.hex")
        original = {name: getattr(model, name) for name in STAGES}
        try:
            for stage in ("phase", "ifft", "fft", "output", "mixer", "synthesis", "analysis"):
                with self.subTest(stage=stage):
                    for name, function in faulty_stage(stage, model.sat, original).items():
                        setattr(model, name, function)
                    try:
                        same = model.simulate(words, writes).expect == expect
                        self.assertTrue(same, "the stand-in with the true limits changes expect.hex")
                    finally:
                        for name, function in original.items():
                            setattr(model, name, function)
        finally:
            for name, function in original.items():
                setattr(model, name, function)

    def test_unreachable_limits_stay_out_of_reach(self):
        extreme = np.array([32767, -32768])
        worst = np.array([[a, b] for a in extreme for b in extreme])
        for n in range(0, model.BINS, 2):
            # largest and smallest sums of the parts that make up output n, over every full-scale input
            for part in (0, 1):
                contributions = []
                for k in range(model.BINS):
                    w = model.INVERSE_TWIDDLE[(n * k) % model.BINS]
                    values = worst[:, 0] * w[0] - worst[:, 1] * w[1] if part == 0 else worst[:, 0] * w[1] + worst[:, 1] * w[0]
                    contributions.append((values.max(), values.min()))
                high = model.rnd(sum(c[0] for c in contributions), 18)
                low = model.rnd(sum(c[1] for c in contributions), 18)
                with self.subTest(output=n, part="IQ"[part]):
                    self.assertGreaterEqual(int(low), -32768)
                    self.assertEqual(int(high) > 32767, n != 0)
        self.assertGreaterEqual(int(model.rnd(-32768, 4)), -2048)


if __name__ == "__main__":
    unittest.main()
