#!/usr/bin/env python3
import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_vectors  # noqa: E402
from gen_vectors import T_QUIET, T_SAFE, spath_image, spread_block  # noqa: E402

# bench commands beyond those of the top-level vectors
OP_RAMCHECK = 0x10
OP_HALFSET = 0x11

# ram groups for OP_RAMCHECK
RAM_TAPS = 1
RAM_HISTORY = 2
RAM_WEIGHTS = 4
RAM_SUBBAND = 8
RAM_SPATH = 16
RAMS_ALL = RAM_TAPS | RAM_HISTORY | RAM_WEIGHTS | RAM_SUBBAND | RAM_SPATH

# clk_fir cycles that the bench may wait for tapload to reach the middle of a set
HALFSET_TIMEOUT = 40000


def ram_check(run, groups):
    run.cmds.append((OP_RAMCHECK, groups, 0, 0, 0, 0))


def next_block(run):
    """The rest of an opened block and the opening period of the next."""
    run.period(T_QUIET)
    for _ in range(14):
        run.period(1000)
    run.period(200)


def build(seed):
    run = gen_vectors.Run("raminit", seed)
    run.start()
    ram_check(run, RAMS_ALL)

    # unmuted, not adapting: zero taps swap in, every sample stays zero
    run.write("CTRL", 0x000)
    for _ in range(3):
        spread_block(run)
        run.check_counters()
    assert all(value == 0 for _, _, value in run.model.outputs)
    assert run.model.swap_count >= 1

    # adapting from the end of block 2 (its last period completes only now):
    # nonzero taps swap in while the history ring still holds words from
    # before the reset
    run.wait(T_SAFE)
    run.load_spath(spath_image(7))
    run.write("CTRL", 0x001 | (1 << 8))
    for _ in range(5):
        spread_block(run)
        run.check_counters()
    nonzero = [index for index, (_, _, value) in enumerate(run.model.outputs) if value]
    assert nonzero and nonzero[0] // 2 < 128, "no nonzero sample within 128 periods of the reset"

    # warm fir reset with bank 1 active and bank 0 half rewritten
    run.period(200)
    while run.model.bank != 1:
        next_block(run)
    assert any(run.model.active) and run.model.inflight
    assert run.model.inflight[0]["taps"] != run.model.active
    run.wait(T_QUIET)
    run.cmds.append((OP_HALFSET, 0, HALFSET_TIMEOUT, 0, 0, 0))
    run.reset_fir()
    ram_check(run, RAM_TAPS | RAM_HISTORY)
    before = len(run.model.outputs)
    for _ in range(3):
        spread_block(run)
        run.check_counters()
    run.period(200)
    run.period(1000)
    after = run.model.outputs[before:]
    assert all(value == 0 for _, _, value in after[:64]), "samples before the first swap after the reset"
    assert any(value for _, _, value in after[64:]), "no nonzero sample after the swap"
    run.read("STATUS")
    return run.finish(), before // 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="folder for raminit.cmd and raminit.out")
    parser.add_argument("--seed", type=int, default=1201)
    args = parser.parse_args()
    run, reset_period = build(args.seed)
    out = run.expected()
    os.makedirs(args.out, exist_ok=True)
    watchdog_us = int(run.t * gen_vectors.FIR_NS / 1000 * 1.5) + 2000
    header = (gen_vectors.OP["header"], 0, watchdog_us, len(out), run.bursts, 0)
    with open(os.path.join(args.out, "raminit.cmd"), "w") as f:
        f.write(gen_vectors.BANNER.replace("model/gen_vectors.py", "tests/raminit/gen_raminit.py"))
        for cmd in [header] + run.cmds:
            f.write("%02x%06x%08x%08x%08x%08x\n" % cmd)
    with open(os.path.join(args.out, "raminit.out"), "w") as f:
        f.write(gen_vectors.BANNER.replace("model/gen_vectors.py", "tests/raminit/gen_raminit.py"))
        for value in out:
            f.write("%08x\n" % value)
    events = {}
    for event in run.model.events:
        events[event[0]] = events.get(event[0], 0) + 1
    print("raminit %d commands, %d samples, warm reset after period %d, %s" % (
        len(run.cmds), len(out), reset_period, " ".join("%s=%d" % item for item in sorted(events.items()))))


if __name__ == "__main__":
    main()
