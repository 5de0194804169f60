#!/usr/bin/env python3
import random
import sys

try:
    from .fbank import float_subbands
    from .xform_twiddles import twiddle
except ImportError:
    from fbank import float_subbands
    from xform_twiddles import twiddle

PAIRS = 8
BANDS = 8
WEIGHTS = 8
BINS = 30
POINTS = 64
TAPS = 128

WORD_BITS = 20
TAP_BITS = 16
SLICE_SHIFT = 9
PRODUCT_SHIFT = 15
FFT_SHIFTS = (1, 1, 0)
PACK_SHIFT = 1
IFFT_SHIFTS = (0, 0, 0, 0, 0, 0)
OUTPUT_SHIFT = 4


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def rne(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1)) - 1 + (value >> shift & 1)) >> shift


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = result << 1 | value & 1
        value >>= 1
    return result


def word(value):
    return sat(value, WORD_BITS)


def rotate(b, index):
    cosine, sine = twiddle(index)
    real = rnd(b[0] * cosine - b[1] * sine, PRODUCT_SHIFT)
    imag = rnd(b[0] * sine + b[1] * cosine, PRODUCT_SHIFT)
    return real, imag


def butterfly(a, b, index, shift):
    t = rotate(b, index)
    top = (word(rne(a[0] + t[0], shift)), word(rne(a[1] + t[1], shift)))
    bottom = (word(rne(a[0] - t[0], shift)), word(rne(a[1] - t[1], shift)))
    return top, bottom


def dit(values, bits, sign, shifts):
    """Radix-2 decimation in time, in place on bit-reversed input; sign -1 forward, +1 inverse."""
    size = 1 << bits
    data = [values[bitrev(i, bits)] for i in range(size)]
    for stage in range(1, bits + 1):
        half = 1 << (stage - 1)
        for base in range(0, size, 2 * half):
            for r in range(half):
                index = sign * r * (TAPS >> stage) % TAPS
                top, bottom = butterfly(data[base + r], data[base + r + half], index, shifts[stage - 1])
                data[base + r] = top
                data[base + r + half] = bottom
    return data


def weight_slice(value):
    return word(rnd(value, SLICE_SHIFT))


def turned(real, imag, band, i):
    """conj(s) * (-1)**(band * i), with each negation saturated."""
    if band * i % 2:
        return word(-real), imag
    return real, word(-imag)


def band_spectrum(wre, wim, pair, band):
    first = 64 * pair + 8 * band
    x = [turned(weight_slice(wre[first + i]), weight_slice(wim[first + i]), band, i) for i in range(WEIGHTS)]
    return dit(x, 3, -1, FFT_SHIFTS)


def stacked(wre, wim, pair):
    spectra = [band_spectrum(wre, wim, pair, band) for band in range(BANDS)]
    bins = []
    for b in range(BINS):
        band = (b + 2) // 4
        bins.append(spectra[band][(b - 4 * band) % 8])
    bins[0] = (bins[0][0], 0)
    return bins


def packed(bins):
    y = [(0, 0)] * POINTS
    for b, f in enumerate(bins):
        t = rotate(f, b + 32)
        y[b] = (word(rne(f[0] + t[0], PACK_SHIFT)), word(rne(f[1] + t[1], PACK_SHIFT)))
        if b:
            y[POINTS - b] = (word(rne(f[0] - t[0], PACK_SHIFT)), word(rne(t[1] - f[1], PACK_SHIFT)))
    return y


def pair_taps(wre, wim, pair):
    z = dit(packed(stacked(wre, wim, pair)), 6, 1, IFFT_SHIFTS)
    result = []
    for real, imag in z:
        result.append(sat(rnd(real, OUTPUT_SHIFT), TAP_BITS))
        result.append(sat(rnd(imag, OUTPUT_SHIFT), TAP_BITS))
    return result


def check_weights(values):
    if len(values) != PAIRS * BANDS * WEIGHTS:
        raise ValueError(f"a weight image has {PAIRS * BANDS * WEIGHTS} words, got {len(values)}")
    for value in values:
        if not isinstance(value, int) or not -(1 << 31) <= value < 1 << 31:
            raise ValueError(f"not a signed 32-bit weight: {value!r}")
    return values


def taps(wre, wim):
    check_weights(wre)
    check_weights(wim)
    result = []
    for pair in range(PAIRS):
        result += pair_taps(wre, wim, pair)
    return result


def band_turns():
    """(-1)**(band * i) for the weights of one pair."""
    import numpy as np

    return np.array([[(-1) ** (band * i) for i in range(WEIGHTS)] for band in range(BANDS)], dtype=float)


def float_taps(wre, wim):
    import numpy as np

    weights = (np.array(wre, dtype=float) + 1j * np.array(wim, dtype=float)) / 2**24
    result = []
    for pair in range(PAIRS):
        x = np.conj(weights[64 * pair:64 * pair + 64].reshape(BANDS, WEIGHTS)) * band_turns()
        spectra = np.fft.fft(x, axis=1)
        spectrum = np.zeros(TAPS, dtype=complex)
        for b in range(BINS):
            band = (b + 2) // 4
            spectrum[b] = spectra[band][(b - 4 * band) % 8]
        spectrum[0] = spectrum[0].real
        for b in range(1, BINS):
            spectrum[TAPS - b] = np.conj(spectrum[b])
        result.extend(np.fft.ifft(spectrum).real * 2**15)
    return np.array(result)


def weights_for(filters):
    """Weight images whose stacked spectrum is that of the given fullband filters, unused bins zero."""
    import numpy as np

    wre = []
    wim = []
    for h in filters:
        spectrum = np.fft.fft(np.asarray(h, dtype=float) / 2**15)
        for band in range(BANDS):
            v = np.zeros(WEIGHTS, dtype=complex)
            for b in range(max(0, 4 * band - 2), 4 * band + 2):
                v[(b - 4 * band) % 8] = spectrum[b]
            w = np.conj(np.fft.ifft(v)) * band_turns()[band] * 2**24
            wre += [int(round(value)) for value in w.real]
            wim += [int(round(value)) for value in w.imag]
    return wre, wim


def lowpass_filter(generator, peak):
    """A random fullband filter limited to bins 0 to 29, scaled to the given peak tap (Q1.15)."""
    import numpy as np

    spectrum = np.zeros(TAPS, dtype=complex)
    for b in range(BINS):
        spectrum[b] = complex(generator.gauss(0, 1), generator.gauss(0, 1) if b else 0)
    for b in range(1, BINS):
        spectrum[TAPS - b] = np.conj(spectrum[b])
    h = np.fft.ifft(spectrum).real
    return h * peak / np.max(np.abs(h))


def tone_filter(b, peak):
    import numpy as np

    n = np.arange(TAPS)
    return peak * np.cos(2 * np.pi * b * n / TAPS + 0.3 * (b > 0))


def sinc_filter(centre):
    """0.25 times a sinc of cutoff 0.22 of the Nyquist frequency, under a 64-tap Hann window."""
    import numpy as np

    t = np.arange(TAPS) - centre
    window = np.where(np.abs(t) < 32, 0.5 + 0.5 * np.cos(np.pi * t / 32), 0.0)
    return 0.25 * np.sinc(0.22 * t) * window


def fitted_weights(h, blocks, generator):
    """Pair 0 weights fitted by least squares to the filterbank's bands of white noise and of that noise through h."""
    import numpy as np

    length = 16 * blocks + 64
    noise = [generator.gauss(0, 1) for _ in range(length)]
    signals = (noise, np.convolve(noise, h)[:length])
    bands = []
    for signal in signals:
        rows = []
        for m in range(blocks):
            t = 16 * m + 63
            rows.append([complex(*v) for v in float_subbands([signal[t - q] for q in range(64)])])
        bands.append(np.array(rows))
    wre = [0] * (PAIRS * BANDS * WEIGHTS)
    wim = [0] * (PAIRS * BANDS * WEIGHTS)
    for band in range(BANDS):
        history = np.array([[bands[0][m - i][band] for i in range(WEIGHTS)] for m in range(WEIGHTS, blocks)])
        w = np.linalg.lstsq(history, bands[1][WEIGHTS:, band], rcond=None)[0] * 2**24
        for i in range(WEIGHTS):
            wre[8 * band + i] = int(round(w[i].real))
            wim[8 * band + i] = int(round(w[i].imag))
    return wre, wim


def open_loop_error(centre, generator):
    """Power of pair 0's rebuilt taps less the filter they were fitted to, in dB of the filter's power."""
    import numpy as np

    h = sinc_filter(centre)
    wre, wim = fitted_weights(h, 800, generator)
    error = np.array(taps(wre, wim)[:TAPS]) - h * 2**15
    return float(10 * np.log10(np.sum(error**2) / np.sum((h * 2**15) ** 2)))


def self_check():
    import numpy as np

    failures = []

    def expect(condition, text):
        if not condition:
            failures.append(text)

    expect(sat(1 << 20, 20) == (1 << 19) - 1 and sat(-(1 << 20), 20) == -(1 << 19), "sat")
    expect([rne(v, 1) for v in (-3, -1, 1, 3, 5, 4)] == [-2, 0, 0, 2, 2, 2], "rne")
    expect(rnd(-3, 1) == -1 and rnd(3, 1) == 2, "rnd")
    expect([twiddle(k) for k in (0, 32, 64, 96)] == [(32768, 0), (0, 32768), (-32768, 0), (0, -32768)], "axes")
    least = -(1 << 19)
    expect(turned(least, least, 3, 5) == (-least - 1, least) and turned(least, 7, 2, 5) == (least, -7), "turn")

    zero = [0] * 512
    expect(taps(zero, zero) == [0] * 1024, "zero weights give nonzero taps")

    # one real weight w at band 0, tap 0 gives h[n] = w * (1 + 2 cos(2 pi n / 128)) / 128
    wre = [0] * 512
    wre[64 * 3] = 1 << 24
    result = taps(wre, zero)
    expect(all(v == 0 for i, v in enumerate(result) if i // TAPS != 3), "single weight leaks into other pairs")
    expect(result[3 * TAPS] == 768 and result[3 * TAPS + 64] == -256, f"single weight taps {result[384]} {result[448]}")
    worst_single = np.max(np.abs(np.array(result) - float_taps(wre, zero)))

    # one imaginary weight in band 5 tap 2
    wim = [0] * 512
    wim[64 * 6 + 8 * 5 + 2] = -(3 << 22)
    result = taps(zero, wim)
    worst_single = max(worst_single, np.max(np.abs(np.array(result) - float_taps(zero, wim))))
    expect(worst_single <= 1, f"single weights {worst_single:.2f} LSB from float")

    # fullband filters up to 0.5 (16384) must not saturate anywhere and stay close to float
    clips = []

    def counted(value):
        result = sat(value, WORD_BITS)
        if result != value:
            clips.append(value)
        return result

    generator = random.Random(11)
    errors = []
    global word
    plain_word = word
    word = counted
    try:
        for trial in range(6):
            if trial < 4:
                filters = [lowpass_filter(generator, 16384) for _ in range(PAIRS)]
            else:
                filters = [tone_filter(b, 16000) for b in (1, 7, 12, 18, 22, 26, 29, 3)]
            wre, wim = weights_for(filters)
            errors.append(np.array(taps(wre, wim)) - float_taps(wre, wim))
    finally:
        word = plain_word
    expect(not clips, f"{len(clips)} words saturated for taps within 0.5")
    errors = np.concatenate(errors)
    rms = float(np.sqrt(np.mean(errors**2)))
    worst = float(np.max(np.abs(errors)))
    expect(rms < 0.5 and worst < 2.0, f"fixed point {rms:.3f} LSB rms, {worst:.2f} LSB worst from float")

    # full-scale weights saturate but stay in range
    wre = [generator.randrange(-(1 << 31), 1 << 31) for _ in range(512)]
    wim = [generator.randrange(-(1 << 31), 1 << 31) for _ in range(512)]
    result = taps(wre, wim)
    expect(all(-32768 <= v <= 32767 for v in result) and 32767 in result, "full-scale weights")

    # weights fitted through the filterbank rebuild the filter they were fitted to
    generator = random.Random(26)
    fits = [open_loop_error(centre, generator) for centre in (10, 30, 60)]
    fit_text = ", ".join(f"{error:.1f}" for error in fits)
    expect(max(fits) < -20, f"open-loop fit error {fit_text} dB")

    for text in failures:
        print(f"FAIL {text}")
    if failures:
        return 1
    print(f"PASS xform model self-check ({rms:.3f} LSB rms, {worst:.2f} LSB worst against float, "
          f"single weights within {worst_single:.2f} LSB, open-loop fit error {fit_text} dB)")
    return 0


if __name__ == "__main__":
    sys.exit(self_check())
