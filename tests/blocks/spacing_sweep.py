#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests"))

import verilator_bench  # noqa: E402
from verilator_bench import CheckError  # noqa: E402

BENCH = ["tests/blocks/overload_tb.sv", "tests/blocks/window_probe.sv"]
SETTLE_BLOCKS = 3
CHECKED_BLOCKS = 6
RUN_TIMEOUT_S = 300

STEPS = re.compile(r"block\d+: DROP_COUNT \+(\d+), OVERRUN_COUNT \+(\d+), SWAP_COUNT \+(\d+), BLOCK_CYCLES (\d+)")
WINDOW = re.compile(r"WINDOW (\d+) clk_core cycles, the word waiting (\d+)")
CHECK = re.compile(r"CHECK (\d+) clk_fir cycles after the last tap write, +swap")


def run(bench, spacing, log_folder):
    command = [str(bench), "+fast_periods=0", "+spacing=%d" % spacing,
               "+settle_blocks=%d" % SETTLE_BLOCKS, "+checked_blocks=%d" % CHECKED_BLOCKS]
    result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_TIMEOUT_S, cwd=ROOT)
    (log_folder / ("spacing_%05d.log" % spacing)).write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()

    # windows printed after the last settling block belong to the checked blocks
    settled = max((index for index, line in enumerate(lines) if line.startswith("settle")), default=None)
    if settled is None:
        raise CheckError("spacing %d: the bench stopped before the blocks were checked, see its log" % spacing)
    steps = [tuple(map(int, match.groups())) for match in map(STEPS.match, lines) if match]
    windows = [tuple(map(int, match.groups())) for match in map(WINDOW.match, lines[settled:]) if match]
    slacks = [int(match.group(1)) for match in map(CHECK.match, lines[settled:]) if match]
    if len(steps) != CHECKED_BLOCKS or "BENCH PASS" not in lines and "BENCH FAIL" not in lines:
        raise CheckError("spacing %d: the bench gave no verdict, see its log" % spacing)
    return {
        "spacing": spacing,
        "no_drop": all(drops == 0 for drops, _, _, _ in steps),
        "passed": lines.count("BENCH PASS") == 1,
        "steps": steps,
        "windows": windows,
        "slacks": slacks,
    }


def span(values):
    return "%d to %d" % (min(values), max(values)) if values else "none"


def show(result):
    steps = result["steps"]
    windows = result["windows"]
    print("S %4d: %s, drops %s, overruns %s, swaps %s, BLOCK_CYCLES %s, window %s, word waiting %s, "
          "last tap written before its check %s" % (
              result["spacing"], "PASS" if result["passed"] else "FAIL",
              " ".join(str(step[0]) for step in steps), " ".join(str(step[1]) for step in steps),
              " ".join(str(step[2]) for step in steps), span([step[3] for step in steps]),
              span([window for window, _ in windows]), span([waiting for _, waiting in windows]),
              span(result["slacks"])))


def bisect(bench, low, high, key, resolution, log_folder):
    """Smallest spacing in (low, high] that meets key, to the resolution."""
    for spacing, wanted in ((low, False), (high, True)):
        result = run(bench, spacing, log_folder)
        show(result)
        if result[key] != wanted:
            raise CheckError("spacing %d: expected %s to be %s" % (spacing, key, wanted))
    while high - low > resolution:
        middle = (low + high) // 2
        result = run(bench, middle, log_folder)
        show(result)
        if result[key]:
            high = middle
        else:
            low = middle
    return low, high


def main():
    parser = argparse.ArgumentParser(description="smallest equal period spacing that the adapting core keeps up with")
    parser.add_argument("--low", type=int, default=300)
    parser.add_argument("--high", type=int, default=4000)
    parser.add_argument("--resolution", type=int, default=10)
    parser.add_argument("--scan", type=int, nargs="*", default=[], help="spacings to run as well")
    args = parser.parse_args()

    build = Path(os.environ.get("BLOCKS_BUILD", ROOT / "build" / "blocks")) / "sweep"
    try:
        bench = verilator_bench.build("overload_tb", BENCH, build)
        for key in ("no_drop", "passed"):
            low, high = bisect(bench, args.low, args.high, key, args.resolution, build)
            print("%s: fails at %d, holds at %d" % (key, low, high))
        for spacing in args.scan:
            show(run(bench, spacing, build))
    except (CheckError, subprocess.TimeoutExpired) as error:
        print("FAIL %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
