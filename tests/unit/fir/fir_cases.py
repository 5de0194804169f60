#!/usr/bin/env python3
"""Writes the stimulus and expected results of each unit testbench case.

Usage: fir_cases.py OUTDIR [--break]

Each case gets OUTDIR/NAME/{words,taps,controls,outputs,pushes,counts}.hex.
With --break, one expected anti-noise sample of the case `basic` is changed
so that the testbench must fail.
"""

import random
import sys
from pathlib import Path

from fir_model import Segment, run_framing, run_segment

PERIOD = 200
SET_TIME = 2 * 1024 + 8


def random_x24(rng, scale):
    if scale == "full":
        return rng.choice([-(1 << 23), (1 << 23) - 1, (1 << 23) - 100, rng.randrange(-(1 << 23), 1 << 23)])
    return rng.randrange(-scale, scale)


def random_taps(rng, scale):
    if scale == "full":
        return [rng.choice([-32768, 32767, rng.randrange(-32768, 32768)]) for _ in range(1024)]
    return [rng.randrange(-scale, scale) for _ in range(1024)]


def add_period(seg, rng, start, scale=1 << 22, channels=range(8), gaps=None):
    edge = start
    for i, ch in enumerate(channels):
        seg.words.append((edge, ch, random_x24(rng, scale)))
        edge += 1 + (gaps[i] if gaps else 0)
    return edge


def add_set(seg, avail, parity, taps, first=True):
    for i, tap in enumerate(taps):
        seg.taps.append((avail, parity, 1 if (first and i == 0) else 0, tap))


def check_edges(seg):
    return [c[0] for c in run_framing(seg)[1]]


def steady(seg, rng, start, periods, scale=1 << 22, gap_max=3):
    edge = start
    for _ in range(periods):
        gaps = [rng.randrange(gap_max + 1) for _ in range(8)]
        add_period(seg, rng, edge, scale, gaps=gaps)
        edge += PERIOD
    return edge


def case_basic(rng):
    seg = Segment()
    end = steady(seg, rng, 0, 16 * 6, scale=1 << 22)
    checks = check_edges(seg)
    add_set(seg, 100, 1, random_taps(rng, 1 << 12))
    scales = [1 << 14, "full", 1 << 10, 1 << 13]
    for n, scale in enumerate(scales):
        add_set(seg, checks[n] + 60, n % 2, random_taps(rng, scale))
    seg.words = [(e, ch, random_x24(rng, "full") if 16 * 4 * PERIOD <= e < 16 * 5 * PERIOD else x)
                 for e, ch, x in seg.words]
    seg.end = end + 400
    seg.quiet = [end + 350]
    return [seg]


def case_framing(rng):
    seg = Segment()
    for i, ch in enumerate([3, 5, 1, 7, 2, 6]):
        seg.words.append((i, ch, random_x24(rng, 1 << 22)))
    edge = steady(seg, rng, 10, 16)
    faults = [
        [0, 1, 2, 3, 4, 6, 7],
        [0, 1, 2, 2, 3, 4, 5, 6, 7],
        [0, 1, 2, 3, 4],
        [0, 1],
        [0, 1, 2, 3, 4, 5, 6, 7, 4],
        [0, 1, 2, 3, 4, 5, 7, 6],
        [0, 0, 1, 2, 3, 4, 5, 6, 7],
        [0, 1, 2, 3, 1, 2, 3],
        [1, 2, 3, 4, 5, 6, 7],
    ]
    for round_ in range(3):
        for fault in faults:
            edge = steady(seg, rng, edge, rng.randrange(1, 4))
            add_period(seg, rng, edge, channels=fault)
            edge += PERIOD

        # a channel 3 one cycle inside the burst window, then one exactly at its end
        add_period(seg, rng, edge)
        c3 = edge + 3
        add_period(seg, rng, c3 + 136 - 3)
        edge = c3 + 136 + 5 + PERIOD
        add_period(seg, rng, edge)
        c3 = edge + 3
        add_period(seg, rng, c3 + 137 - 3)
        edge = c3 + 137 + 5 + PERIOD

        # periods spread so that the next one starts while the push runs
        for _ in range(3):
            add_period(seg, rng, edge, channels=[0, 1, 2, 3])
            add_period(seg, rng, edge + 133, channels=[4, 5, 6, 7])
            edge += 137
        edge += PERIOD

        # no room in the sample fifo when channel 7 is taken
        start = edge
        edge = add_period(seg, rng, edge)
        seg.space += [(start + 2, 0), (edge + 1, 1)]
        edge += PERIOD
        start = edge
        edge = add_period(seg, rng, edge, gaps=[0, 0, 0, 0, 0, 0, 20, 0])
        seg.space += [(start + 4, 0), (start + 20, 1)]
        edge += PERIOD
        edge = steady(seg, rng, edge, 8)
    edge = steady(seg, rng, edge, 20)
    checks = check_edges(seg)
    add_set(seg, 0, 1, random_taps(rng, 1 << 13))
    for n in range(len(checks) - 1):
        add_set(seg, checks[n] + 60, n % 2, random_taps(rng, 1 << 13))
    seg.end = edge + 400
    seg.quiet = [edge + 350]
    return [seg]


def case_swap(rng):
    seg = Segment()
    end = steady(seg, rng, 0, 16 * 10)
    checks = check_edges(seg)

    # words before any first-tap flag are dropped
    add_set(seg, 0, 0, random_taps(rng, 1 << 12)[:50], first=False)
    add_set(seg, 0, 1, random_taps(rng, 1 << 12))

    # late set: check 2 falls in the middle of it, then the next set swaps at check 3
    add_set(seg, checks[1] - SET_TIME // 2, 0, random_taps(rng, 1 << 12))
    add_set(seg, checks[1] + 100, 1, random_taps(rng, 1 << 12))

    # nothing for check 4; a wrongly tagged set at check 5
    add_set(seg, checks[3] + 100, 0, random_taps(rng, 1 << 12))

    # a set restarted by a first-tap flag, swapped at check 6
    add_set(seg, checks[4] + 100, 0, random_taps(rng, 1 << 12)[:300])
    add_set(seg, checks[4] + 100, 0, random_taps(rng, 1 << 12))

    # a complete set holds the next one back in the fifo
    add_set(seg, checks[5] + 100, 1, random_taps(rng, 1 << 12))
    add_set(seg, checks[5] + 100, 0, random_taps(rng, 1 << 12))
    waiting = checks[5] + 2600
    seg.quiet = [waiting - waiting % PERIOD + 185, end + 350]
    seg.end = end + 400
    return [seg]


def case_mute(rng):
    seg = Segment()
    add_set(seg, 0, 1, random_taps(rng, 1 << 13))
    seg.mute = [(0, 1)]
    edge = 0
    for _ in range(12):
        edge = add_period(seg, rng, edge)
    seg.mute.append((edge + 50, 0))
    edge = steady(seg, rng, edge + 2100, 16)

    # a muted period inside the burst window is dropped
    add_period(seg, rng, edge)
    seg.mute.append((edge + 5, 1))
    add_period(seg, rng, edge + 100)
    seg.mute.append((edge + 200, 0))
    edge += 2 * PERIOD

    # mute changes during a burst, and on the cycle after channel 3
    add_period(seg, rng, edge)
    seg.mute += [(edge + 50, 1), (edge + 60, 0)]
    edge += PERIOD
    add_period(seg, rng, edge)
    seg.mute += [(edge + 4, 1), (edge + 5, 0)]
    edge += PERIOD
    add_period(seg, rng, edge)
    seg.mute += [(edge + 5, 1), (edge + 6, 0)]
    edge += PERIOD

    # muted periods back to back, then an unmuted one 8 cycles later
    seg.mute.append((edge, 1))
    for _ in range(4):
        edge = add_period(seg, rng, edge)
    seg.mute.append((edge + 4, 0))
    edge = add_period(seg, rng, edge)
    edge = steady(seg, rng, edge + PERIOD, 40)
    checks = check_edges(seg)
    for n in range(len(checks) - 1):
        add_set(seg, checks[n] + 60, n % 2, random_taps(rng, 1 << 13))
    seg.end = edge + 400
    seg.quiet = [edge + 350]
    return [seg]


def case_reset(rng):
    first = Segment()
    end = steady(first, rng, 0, 16 * 2 + 3)
    checks = check_edges(first)
    add_set(first, 0, 1, random_taps(rng, 1 << 13))
    add_set(first, checks[0] + 60, 0, random_taps(rng, 1 << 13))
    add_set(first, checks[1] + 60, 1, random_taps(rng, 1 << 13))
    last_ch3 = max(e for e, ch, _ in first.words if ch == 3)
    first.end = last_ch3 + 60
    first.reset = True

    during_clear = Segment(init_reset=100)

    second = Segment()
    tail = random_taps(rng, 1 << 12)[:200]
    add_set(second, 0, 0, tail, first=False)
    end = steady(second, rng, 0, 16 * 2 + 2)
    checks = check_edges(second)
    add_set(second, 0, 1, random_taps(rng, 1 << 13))
    add_set(second, checks[0] + 60, 0, random_taps(rng, 1 << 13))
    last_ch7 = max(e for e, ch, _ in second.words if ch == 7)
    second.end = last_ch7 + 5
    second.reset = True

    # no set at the first check, which expects none
    third = Segment()
    end = steady(third, rng, 0, 36)
    checks = check_edges(third)
    add_set(third, checks[0] + 60, 0, random_taps(rng, 1 << 13))
    third.end = end + 400
    third.quiet = [end + 350]
    return [first, during_clear, second, third]


CASES = {
    "basic": case_basic,
    "framing": case_framing,
    "swap": case_swap,
    "mute": case_mute,
    "reset": case_reset,
}


def line(seg, a, b, kind, payload):
    return f"{seg:02x}{a:08x}{b:08x}{kind:02x}{payload:012x}\n"


def write_case(outdir, name, segments, broken):
    outdir.mkdir(parents=True, exist_ok=True)
    files = {k: [] for k in ("words", "taps", "controls", "outputs", "pushes", "counts")}
    summary = []
    for n, seg in enumerate(segments):
        res = run_segment(seg)
        for edge, ch, x24 in sorted(seg.words):
            files["words"].append(line(n, edge, 0, 0, (ch << 24) | (x24 & 0xFFFFFF)))
        for avail, parity, first, tap in seg.taps:
            files["taps"].append(line(n, avail, 0, 0, (parity << 17) | (first << 16) | (tap & 0xFFFF)))
        controls = [(e, 1, v) for e, v in seg.mute] + [(e, 2, v) for e, v in seg.space]
        controls += [(e, 3, 0) for e in seg.quiet]
        if seg.init_reset:
            controls.append((seg.init_reset, 5, 0))
        else:
            controls.append((seg.end, 4, 1 if seg.reset else 0))
        for e, kind, v in sorted(controls):
            files["controls"].append(line(n, e, 0, kind, v))
        outputs = list(res.outputs)
        if broken and outputs:
            edge, speaker, data, c3 = outputs[len(outputs) // 2]
            outputs[len(outputs) // 2] = (edge, speaker, data ^ 1, c3)
        for edge, speaker, data, c3 in outputs:
            files["outputs"].append(line(n, edge, c3, 0, (speaker << 24) | data))
        for edge, word in res.pushes:
            files["pushes"].append(line(n, edge, 0, 0, word))
        drop, overrun, swap = res.counts
        files["counts"].append(line(n, 0, 0, 0, (drop << 32) | (overrun << 16) | swap))
        outcome = {k: sum(1 for c in res.checks if c[1] == k) for k in ("swap", "overrun", "none")}
        summary.append(f"segment {n}: {len(seg.words)} words, {len(seg.taps)} taps, "
                       f"{len(res.outputs)} samples, {len(res.pushes)} pushes, {len(res.drops)} drops, "
                       f"checks {outcome}")
    for key, lines in files.items():
        lines.append("ff" + "0" * 30 + "\n")
        (outdir / f"{key}.hex").write_text("".join(lines))
    return summary


def main():
    outdir = Path(sys.argv[1])
    broken = "--break" in sys.argv[2:]
    for name, build in CASES.items():
        rng = random.Random(name)
        summary = write_case(outdir / name, name, build(rng), broken and name == "basic")
        for text in summary:
            print(f"{name}: {text}")


if __name__ == "__main__":
    main()
