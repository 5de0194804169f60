#!/usr/bin/env python3
import random
import sys

REFERENCES = 4
MICROPHONES = 4
SPEAKERS = 2
PAIRS = 8
BANDS = 8
TAPS = 8
PATH_TAPS = 4
RING = 16
DELAY = 3
MASK32 = (1 << 32) - 1


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def signed16(word):
    word &= 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


def check_sample(value):
    if not isinstance(value, int) or not -32768 <= value <= 32767:
        raise ValueError(f"not a signed 16-bit value: {value!r}")
    return value


def path_tap(spath, speaker, mic, band, tap):
    word = spath[32 * (4 * speaker + mic) + 4 * band + tap]
    return signed16(word), signed16(word >> 16)


def weight_address(pair, band, tap):
    return 64 * pair + 8 * band + tap


class Nlms:
    def __init__(self):
        self.wre = [0] * (PAIRS * BANDS * TAPS)
        self.wim = [0] * (PAIRS * BANDS * TAPS)
        self.power = [[0] * BANDS for _ in range(REFERENCES)]
        self.references = [[[(0, 0)] * RING for _ in range(BANDS)] for _ in range(REFERENCES)]
        # errors[c][k][j] holds e[c][k][m-3+j]
        self.errors = [[[(0, 0)] * (DELAY + 1) for _ in range(BANDS)] for _ in range(MICROPHONES)]
        self.block_index = 0
        self.filtered = [[(0, 0)] * SPEAKERS for _ in range(BANDS)]
        self.stats = {"f_saturated": 0, "w_saturated": 0, "shifts": set()}

    def history_writes(self, sub):
        slot = self.block_index % RING
        for r in range(REFERENCES):
            for k in range(BANDS):
                self.references[r][k][slot] = sub[r][k]
        for c in range(MICROPHONES):
            for k in range(BANDS):
                self.errors[c][k] = self.errors[c][k][1:] + [sub[REFERENCES + c][k]]

    def update_power(self, r, k):
        xr, xi = self.references[r][k][self.block_index % RING]
        old = self.power[r][k]
        self.power[r][k] = (old + ((xr * xr + xi * xi - old) >> 4)) & MASK32

    def filtered_error(self, spath, k):
        result = []
        for s in range(SPEAKERS):
            total_re = 0
            total_im = 0
            for c in range(MICROPHONES):
                for j in range(PATH_TAPS):
                    sr, si = path_tap(spath, s, c, k, j)
                    er, ei = self.errors[c][k][j]
                    total_re += sr * er + si * ei
                    total_im += sr * ei - si * er
            fr = rnd(total_re, 15)
            fi = rnd(total_im, 15)
            self.stats["f_saturated"] += (fr != sat(fr, 16)) + (fi != sat(fi, 16))
            result.append((sat(fr, 16), sat(fi, 16)))
        return result

    def update_weights(self, filtered, k, mu):
        m = self.block_index
        for p in range(PAIRS):
            r = p >> 1
            fr, fi = filtered[p & 1]
            shift = max(self.power[r][k].bit_length(), 24) + mu - 24
            self.stats["shifts"].add(shift)
            for i in range(TAPS):
                xr, xi = self.references[r][k][(m - DELAY - i) % RING]
                gr = fr * xr + fi * xi
                gi = fi * xr - fr * xi
                address = weight_address(p, k, i)
                new_re = self.wre[address] - rnd(gr, shift)
                new_im = self.wim[address] - rnd(gi, shift)
                self.stats["w_saturated"] += (new_re != sat(new_re, 32)) + (new_im != sat(new_im, 32))
                self.wre[address] = sat(new_re, 32)
                self.wim[address] = sat(new_im, 32)

    def block(self, sub, spath, adapt, mu):
        if len(sub) != REFERENCES + MICROPHONES or any(len(bands) != BANDS for bands in sub):
            raise ValueError("sub must hold 8 channels of 8 bands")
        for bands in sub:
            for re, im in bands:
                check_sample(re)
                check_sample(im)
        if len(spath) != 256 or any(not 0 <= word <= MASK32 for word in spath):
            raise ValueError("spath must hold 256 unsigned 32-bit words")
        if not 0 <= mu <= 15:
            raise ValueError(f"mu out of range: {mu}")

        self.history_writes(sub)
        for k in range(BANDS):
            for r in range(REFERENCES):
                self.update_power(r, k)
            self.filtered[k] = self.filtered_error(spath, k)
            if adapt:
                self.update_weights(self.filtered[k], k, mu)
        self.block_index += 1


def random_block(rng, amplitude):
    return [[(rng.randint(-amplitude, amplitude - 1), rng.randint(-amplitude, amplitude - 1))
             for _ in range(BANDS)] for _ in range(REFERENCES + MICROPHONES)]


def random_spath(rng, amplitude):
    words = []
    for _ in range(256):
        re = rng.randint(-amplitude, amplitude - 1) & 0xFFFF
        im = rng.randint(-amplitude, amplitude - 1) & 0xFFFF
        words.append(im << 16 | re)
    return words


def self_check():
    failures = []

    # one reference impulse and one error impulse, worked by hand
    model = Nlms()
    spath = [0] * 256
    spath[3] = 16384
    quiet = [[(0, 0)] * BANDS for _ in range(8)]
    first = [list(bands) for bands in quiet]
    first[0][0] = (16384, 0)
    model.block(first, spath, True, 2)
    model.block(quiet, spath, True, 2)
    model.block(quiet, spath, True, 2)
    error = [list(bands) for bands in quiet]
    error[4][0] = (8192, 0)
    model.block(error, spath, True, 2)
    # P = 2**24 after block 0, then decays by 1/16 a block and stays under 2**24
    if model.power[0][0] != 13824000:
        failures.append(f"power {model.power[0][0]} != 13824000")
    # f[0] = rnd(16384 * 8192, 15) = 4096 and g = 4096 * 16384, d = MU = 2
    if model.filtered[0][0] != (4096, 0):
        failures.append(f"filtered error {model.filtered[0][0]} != (4096, 0)")
    expect = [0] * 512
    expect[0] = -(1 << 24)
    if model.wre != expect or any(model.wim):
        failures.append("weights after the impulse pair")

    # random blocks stay in range, and adaptation off keeps the weights
    rng = random.Random(1)
    model = Nlms()
    spath = random_spath(rng, 32768)
    for index in range(12):
        model.block(random_block(rng, 32768 >> (index % 4)), spath, True, index % 16)
    held_re = list(model.wre)
    held_im = list(model.wim)
    model.block(random_block(rng, 32768), spath, False, 0)
    if model.wre != held_re or model.wim != held_im:
        failures.append("adaptation off changed a weight")
    for value in model.wre + model.wim:
        if value != sat(value, 32):
            failures.append(f"weight out of range: {value}")
            break
    for row in model.power:
        for value in row:
            if not 0 <= value <= 1 << 31:
                failures.append(f"power out of range: {value}")

    # two models fed alike agree
    twin = Nlms()
    rng = random.Random(1)
    spath = random_spath(rng, 32768)
    for index in range(12):
        twin.block(random_block(rng, 32768 >> (index % 4)), spath, True, index % 16)
    twin.block(random_block(rng, 32768), spath, False, 0)
    if twin.wre != model.wre or twin.wim != model.wim or twin.power != model.power:
        failures.append("two runs of the same blocks differ")

    for failure in failures:
        print("FAIL", failure)
    print("nlms model self-check", "FAIL" if failures else "PASS")
    return not failures


if __name__ == "__main__":
    sys.exit(0 if self_check() else 1)
