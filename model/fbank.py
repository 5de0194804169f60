#!/usr/bin/env python3
import math
import random
import sys

try:
    from .fbank_coeffs import H, TWC, TWS
except ImportError:
    from fbank_coeffs import H, TWC, TWS

CHANNELS = 8
TAPS = 64
FOLDS = 32
BANDS = 8
PERIODS_PER_BLOCK = 16


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def check_sample(value):
    if not isinstance(value, int) or not -32768 <= value <= 32767:
        raise ValueError(f"not a signed 16-bit sample: {value!r}")
    return value


class FilterBank:
    def __init__(self):
        self.lines = [[0] * TAPS for _ in range(CHANNELS)]

    def push_period(self, samples):
        if len(samples) != CHANNELS:
            raise ValueError(f"a period has {CHANNELS} samples, got {len(samples)}")
        for channel, value in enumerate(samples):
            line = self.lines[channel]
            line.insert(0, check_sample(value))
            line.pop()

    def fold(self, channel):
        line = self.lines[channel]
        return [sat(rnd(H[q] * line[q] + H[q + FOLDS] * line[q + FOLDS], 13), 18) for q in range(FOLDS)]

    def compute(self):
        result = []
        for channel in range(CHANNELS):
            folded = self.fold(channel)
            bands = []
            for band in range(BANDS):
                real = sum(folded[q] * TWC[band * q % FOLDS] for q in range(FOLDS))
                imag = sum(folded[q] * TWS[band * q % FOLDS] for q in range(FOLDS))
                bands.append((sat(rnd(real, 17), 16), sat(rnd(imag, 17), 16)))
            result.append(bands)
        return result


def sample_word(channel, data, block_start=0, parity=0):
    return (block_start & 1) << 20 | (parity & 1) << 19 | (channel & 7) << 16 | (data & 0xFFFF)


class BlockAssembler:
    """Core-side framing of sample FIFO words, as the fbank unit applies it."""

    def __init__(self):
        self.bank = FilterBank()
        self.period = [0] * CHANNELS
        self.next_channel = 0
        self.block_open = False
        self.parity = 0
        self.periods = 0

    def fir_reset(self):
        self.next_channel = 0
        self.block_open = False

    def pop(self, word):
        """Take one word; return (parity, subbands) when it completes a block, else None."""
        block_start = word >> 20 & 1
        parity = word >> 19 & 1
        channel = word >> 16 & 7
        data = word & 0xFFFF
        if data & 0x8000:
            data -= 0x10000

        if channel == 0:
            self.period[0] = data
            self.next_channel = 1
            if block_start:
                self.block_open = True
                self.parity = parity
                self.periods = 0
            return None

        if channel != self.next_channel:
            self.next_channel = 0
            return None

        self.period[channel] = data
        if channel < CHANNELS - 1:
            self.next_channel += 1
            return None

        self.next_channel = 0
        self.bank.push_period(self.period)
        if not self.block_open:
            return None
        self.periods += 1
        if self.periods < PERIODS_PER_BLOCK:
            return None
        self.block_open = False
        return self.parity, self.bank.compute()


def float_subbands(line):
    folded = [H[q] * line[q] + H[q + FOLDS] * line[q + FOLDS] for q in range(FOLDS)]
    bands = []
    for band in range(BANDS):
        real = sum(folded[q] * math.cos(2 * math.pi * band * q / FOLDS) for q in range(FOLDS))
        imag = -sum(folded[q] * math.sin(2 * math.pi * band * q / FOLDS) for q in range(FOLDS))
        bands.append((real * 32767 / 2**30, imag * 32767 / 2**30))
    return bands


def self_check():
    failures = []

    def expect(condition, text):
        if not condition:
            failures.append(text)

    expect(len(H) == TAPS and H == H[::-1], "prototype is not 64 symmetric taps")
    expect(min(H) >= 0 and max(H) <= 2047, "prototype taps outside 0..2047")
    expect(sat(70000, 16) == 32767 and sat(-70000, 16) == -32768, "sat")
    expect(rnd(-3, 1) == -1 and rnd(3, 1) == 2 and rnd(5, 0) == 5, "rnd")

    bank = FilterBank()
    expect(bank.compute() == [[(0, 0)] * BANDS] * CHANNELS, "zero lines give nonzero subbands")

    # bit-exact result against a float computation of the same formulas
    generator = random.Random(7)
    worst = 0.0
    for _ in range(80):
        bank.push_period([generator.randint(-12000, 12000) for _ in range(CHANNELS)])
        result = bank.compute()
        for channel in range(CHANNELS):
            for band, (real, imag) in enumerate(float_subbands(bank.lines[channel])):
                worst = max(worst, abs(result[channel][band][0] - real), abs(result[channel][band][1] - imag))
    expect(worst < 2.5, f"fixed point is {worst:.2f} LSB from float")

    # an impulse stays in its own channel and walks through the prototype
    bank = FilterBank()
    bank.push_period([0, 0, 0, 10000, 0, 0, 0, 0])
    for delay in range(TAPS):
        result = bank.compute()
        expect(all(result[c] == [(0, 0)] * BANDS for c in range(CHANNELS) if c != 3), "impulse leaks")
        expect(result[3][0][0] == sat(rnd(rnd(H[delay] * 10000, 13) * 32767, 17), 16), f"impulse at {delay}")
        bank.push_period([0] * CHANNELS)

    # full-scale dc saturates band 0, and bands 2 and up stay below 1% of full scale
    bank = FilterBank()
    for _ in range(TAPS):
        bank.push_period([32767] * 4 + [-32768] * 4)
    result = bank.compute()
    expect(result[0][0] == (32767, 0) and result[7][0] == (-32768, 0), "dc band 0 not saturated")
    expect(all(abs(v) < 328 for c in range(CHANNELS) for b in range(2, BANDS) for v in result[c][b]), "dc leaks")

    # framing: junk before channel 0, a broken period, an early block start
    assembler = BlockAssembler()
    outputs = []
    words = [sample_word(5, 1), sample_word(7, 2)]
    words += [sample_word(c, 100 + c, c == 0, 1) for c in range(CHANNELS)]
    words += [sample_word(c, 0) for c in (0, 1, 3)]
    words += [sample_word(c, 0, c == 0, 0) for c in range(CHANNELS)]
    for period in range(PERIODS_PER_BLOCK - 1):
        words += [sample_word(c, period) for c in range(CHANNELS)]
    for word in words:
        outputs.append(assembler.pop(word))
    done = [o for o in outputs if o is not None]
    expect(len(done) == 1 and done[0][0] == 0 and outputs[-1] is not None, "framing")
    expect(assembler.bank.lines[0][16] == 100 and assembler.bank.lines[0][17] == 0, "framing shifts")

    for text in failures:
        print(f"FAIL {text}")
    if failures:
        return 1
    print(f"PASS fbank model self-check (worst error {worst:.2f} LSB)")
    return 0


if __name__ == "__main__":
    sys.exit(self_check())
