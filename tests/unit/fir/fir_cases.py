#!/usr/bin/env python3
"""Writes the stimulus and expected results of each unit testbench case.

Usage: fir_cases.py OUTDIR [--break]

Each case gets OUTDIR/NAME/{words,taps,controls,outputs,pushes,counts,checks}.hex.
Every tap set is the set computed from one block, tagged with that block's
parity and offered to the tap FIFO after the block has ended. Each case is
held to the bank swap rule of the specification: the set of block b swaps in
at the check that opens block b + 2 if it is complete by then, and otherwise
that check counts an overrun. The check that opens block 1 is owed no set
and counts nothing.

With --break, one expected anti-noise sample of the case `basic` and one
expected check outcome of the case `swap` are changed, so that the testbench
must fail both.
"""

import random
import sys
from pathlib import Path

from fir_model import ModelError, Segment, run_framing, run_segment

PERIOD = 200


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


def add_set(seg, avail, parity, taps, first=True, block=None):
    for i, tap in enumerate(taps):
        seg.taps.append((avail, parity, 1 if (first and i == 0) else 0, tap, block))


def add_block_set(seg, block, avail, taps, first=True):
    """The taps computed from `block`, offered to the tap FIFO from edge `avail` on."""
    ends = block_ends(seg)
    if block >= len(ends) or avail <= ends[block]:
        raise ModelError(f"taps of block {block} offered at edge {avail}, before the block has ended")
    add_set(seg, avail, block % 2, taps, first, block)


def check_edges(seg):
    return [c[0] for c in run_framing(seg)[1]]


def block_ends(seg):
    return run_framing(seg)[4]


def check_swap_rule(name, seg, res):
    """Check n opens block n + 1 and is owed the set of block n - 1."""
    for n, (edge, outcome, block) in enumerate(res.checks):
        owed = n - 1
        if owed in res.completed and res.completed[owed] < edge:
            want = ("swap", owed)
        elif owed >= 0:
            want = ("overrun", None)
        else:
            want = ("none", None)
        if (outcome, block) != want:
            raise ModelError(f"{name}: check {n} at edge {edge} gives {outcome} of block {block}, "
                             f"the swap rule gives {want[0]} of block {want[1]}")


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
    scales = [1 << 14, "full", 1 << 10, 1 << 13]
    for block, scale in enumerate(scales):
        add_block_set(seg, block, checks[block] + 60, random_taps(rng, scale))
    seg.words = [(e, ch, random_x24(rng, "full") if 16 * 4 * PERIOD <= e < 16 * 5 * PERIOD else x)
                 for e, ch, x in seg.words]
    seg.end = end + 400
    seg.quiet = [end + 350]
    return [seg]


def case_framing(rng):
    seg = Segment()
    for i, ch in enumerate([3, 5, 1, 7, 2, 6]):
        seg.words.append((i, ch, random_x24(rng, 1 << 22)))

    # three blocks first, so that the faults below meet nonzero taps
    edge = steady(seg, rng, 10, 48)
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
    for block in range(len(checks) - 1):
        add_block_set(seg, block, checks[block] + 60, random_taps(rng, 1 << 13))
    seg.end = edge + 400
    seg.quiet = [edge + 350]
    return [seg]


def case_swap(rng):
    seg = Segment()

    # block 0, a pause in which its set is written before block 1 opens,
    # blocks 1 to 5, a second pause, and blocks 6 to 9
    edge = steady(seg, rng, 0, 16)
    edge = steady(seg, rng, edge + 3000, 16 * 5)
    edge = steady(seg, rng, edge + 3000, 16 * 4)
    end = edge
    checks = check_edges(seg)
    ends = block_ends(seg)

    # words before any first-tap flag are dropped
    add_set(seg, ends[0] + 10, 0, random_taps(rng, 1 << 12)[:50], first=False)

    # block 0's set is complete before the check that opens block 1. That
    # check has the other parity and keeps the set, which swaps in as block 2 opens
    add_block_set(seg, 0, ends[0] + 20, random_taps(rng, 1 << 12))

    # block 1's set waits in the fifo behind it and swaps in as block 3 opens
    add_block_set(seg, 1, ends[1] + 100, random_taps(rng, 1 << 12))

    # block 2's set is late. The check that opens block 4 finds it half
    # written, abandons it and counts an overrun, and the rest of its words are dropped
    add_block_set(seg, 2, checks[2] + 2000, random_taps(rng, 1 << 12))

    # block 3's set follows those words and swaps in as block 5 opens
    add_block_set(seg, 3, checks[3] + 100, random_taps(rng, 1 << 12))

    # block 4 has no set. Block 5's set is complete before the check that
    # opens block 6, which counts the overrun and keeps the set for block 7
    add_block_set(seg, 5, ends[5] + 20, random_taps(rng, 1 << 12))

    # block 6's set is restarted by a first-tap flag and swaps in as block 8 opens
    add_block_set(seg, 6, ends[6] + 20, random_taps(rng, 1 << 12)[:300])
    add_block_set(seg, 6, ends[6] + 20, random_taps(rng, 1 << 12))

    # block 7's set waits in the fifo while block 6's complete set waits
    # for its check, and both units are idle
    add_block_set(seg, 7, ends[7] + 20, random_taps(rng, 1 << 12))
    seg.quiet = [ends[7] + 170, end + 350]
    seg.end = end + 400
    return [seg]


def case_mute(rng):
    seg = Segment()
    seg.mute = [(0, 1)]
    edge = 0
    for _ in range(12):
        edge = add_period(seg, rng, edge)
    seg.mute.append((edge + 50, 0))

    # the changes below come after block 0's set has swapped in
    edge = steady(seg, rng, edge + 2100, 16 + 20)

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
    for block in range(len(checks) - 1):
        add_block_set(seg, block, checks[block] + 60, random_taps(rng, 1 << 13))
    seg.end = edge + 400
    seg.quiet = [edge + 350]
    return [seg]


def case_reset(rng):
    # reset during the transfer of block 1's set
    first = Segment()
    steady(first, rng, 0, 16 * 2 + 3)
    checks = check_edges(first)
    add_block_set(first, 0, checks[0] + 60, random_taps(rng, 1 << 13))
    add_block_set(first, 1, checks[1] + 60, random_taps(rng, 1 << 13))
    last_ch3 = max(e for e, ch, _ in first.words if ch == 3)
    first.end = last_ch3 + 60
    first.reset = True

    during_clear = Segment(init_reset=100)

    # words left from a transfer before the reset are dropped
    second = Segment()
    tail = random_taps(rng, 1 << 12)[:200]
    add_set(second, 0, 0, tail, first=False)
    steady(second, rng, 0, 16 * 2 + 2)
    checks = check_edges(second)
    add_block_set(second, 0, checks[0] + 60, random_taps(rng, 1 << 13))
    last_ch7 = max(e for e, ch, _ in second.words if ch == 7)
    second.end = last_ch7 + 5
    second.reset = True

    # no set at the first check, which expects none
    third = Segment()
    end = steady(third, rng, 0, 36)
    checks = check_edges(third)
    add_block_set(third, 0, checks[0] + 60, random_taps(rng, 1 << 13))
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


OUTCOMES = {"none": 0, "swap": 1, "overrun": 2}


def line(seg, a, b, kind, payload):
    return f"{seg:02x}{a:08x}{b:08x}{kind:02x}{payload:012x}\n"


def write_case(outdir, name, segments, broken):
    outdir.mkdir(parents=True, exist_ok=True)
    files = {k: [] for k in ("words", "taps", "controls", "outputs", "pushes", "counts", "checks")}
    summary = []
    for n, seg in enumerate(segments):
        res = run_segment(seg)
        check_swap_rule(f"{name} segment {n}", seg, res)
        for edge, ch, x24 in sorted(seg.words):
            files["words"].append(line(n, edge, 0, 0, (ch << 24) | (x24 & 0xFFFFFF)))
        for avail, parity, first, tap, _ in seg.taps:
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
        if broken and name == "basic" and outputs:
            edge, speaker, data, c3 = outputs[len(outputs) // 2]
            outputs[len(outputs) // 2] = (edge, speaker, data ^ 1, c3)
        for edge, speaker, data, c3 in outputs:
            files["outputs"].append(line(n, edge, c3, 0, (speaker << 24) | data))
        checks = [(edge, OUTCOMES[outcome], flags) for (edge, outcome, _), flags in zip(res.checks, res.check_flags)]
        if broken and name == "swap" and checks:
            edge, outcome, flags = checks[-1]
            checks[-1] = (edge, OUTCOMES["overrun"] if outcome == OUTCOMES["swap"] else OUTCOMES["swap"], flags)
        for edge, outcome, (parity, expected) in checks:
            files["checks"].append(line(n, edge, 0, outcome, parity | (int(expected) << 1)))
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
        summary = write_case(outdir / name, name, build(rng), broken)
        for text in summary:
            print(f"{name}: {text}")


if __name__ == "__main__":
    main()
