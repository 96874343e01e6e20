"""Cycle schedule of the deskew store: staging by frame parity and eight rings of 128 samples."""

import numpy as np

from sca_model import BINS, FRAME_CYCLES, MAX_DEPTH, POSITIONS, ModelError

WORDS = 256


class DeskewStore:
    """Staging writes and frame starts go in one cycle at a time, in the store's own frame timing.

    The macros are single-port, so step() fails if a read and a write meet on one macro in a cycle.
    """

    def __init__(self, depth):
        self.depth = list(depth)
        self.macros = np.zeros((BINS, WORDS, 2, 2), dtype=np.int64)
        self.staging = np.zeros((2, POSITIONS, 2), dtype=np.int64)
        self.written = np.zeros((2, POSITIONS), dtype=bool)
        self.frame = -1
        self.cycle = FRAME_CYCLES - 1
        self.accesses = np.zeros(BINS, dtype=np.int64)

    @staticmethod
    def address(position, index):
        return BINS * 8 * (position // BINS) + (index >> 1), index & 1

    def step(self, frame_start, stage=None):
        """Return (frame, position, sample) read in this cycle, or None after the frame's last position."""
        full_frame = self.cycle == FRAME_CYCLES - 1
        if frame_start:
            self.frame += 1
            self.cycle = 0
        else:
            self.cycle += 1
            if self.cycle == FRAME_CYCLES:
                raise ModelError("frame start missing after 32 cycles")
        self.accesses[:] = 0

        # read of position k
        read = None
        if self.frame >= 0:
            position = self.cycle
            depth = self.depth[position]
            if depth == 0:
                parity = (self.frame - 1) & 1
                sample = self.staging[parity][position].copy() if self.written[parity][position] else np.zeros(2, np.int64)
            else:
                word, half = self.address(position, (self.frame - 1 - depth) % MAX_DEPTH)
                sample = self.macros[position % BINS][word][half].copy()
                self.accesses[position % BINS] += 1
            read = (self.frame, position, sample)

        # ring write of position k - 1, dropped after an off-time frame start
        if self.cycle > 0:
            self._write(self.cycle - 1, self.frame - 1)
        elif frame_start and full_frame and self.frame >= 1:
            self._write(FRAME_CYCLES - 1, self.frame - 2)
        if np.any(self.accesses > 1):
            raise ModelError(f"read and write meet on one macro in frame {self.frame} cycle {self.cycle}")

        # staging
        parity = self.frame & 1
        if frame_start:
            self.written[parity][:] = False
        if stage is not None:
            position, sample = stage
            self.staging[parity][position] = sample
            self.written[parity][position] = True
        return read

    def _write(self, position, frame):
        if frame < 0:
            return
        parity = frame & 1
        sample = self.staging[parity][position] if self.written[parity][position] else np.zeros(2, np.int64)
        word, half = self.address(position, frame % MAX_DEPTH)
        self.macros[position % BINS][word][half] = sample
        self.accesses[position % BINS] += 1
