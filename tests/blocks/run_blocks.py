#!/usr/bin/env python3

import argparse
import os
import subprocess
import sys
from concurrent.futures import ProcessPoolExecutor, ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests"))
sys.path.insert(0, str(ROOT / "model"))

import gen_vectors  # noqa: E402
import verilator_bench  # noqa: E402
from gen_vectors import CORE_NS, FIR_NS, Run, spath_image  # noqa: E402
from verilator_bench import CheckError  # noqa: E402

BENCH = ["tb/anc_tb.sv"]
OVERLOAD_BENCH = ["tests/blocks/overload_tb.sv"]
OVERLOAD_RUN = ["+fast_periods=246", "+fast_spacing=234", "+spacing=4000", "+settle_blocks=2", "+checked_blocks=2"]
RUN_TIMEOUT_S = 300

SPACING = 4000
EARLY_SPACING = 1500
CTRL_ADAPT_MU3 = 0x301

# a period that follows the end of a block waits in the sample FIFO until
# the filterbank and NLMS have taken the block's subband samples, about
# 5,400 clk_core or 4,800 clk_fir cycles; a reset before this point may
# clear it from the FIFO, so no such period is sent then
HELD_AFTER_BLOCK = 6000

# other periods reach the core within a few dozen cycles of their channel 7
TAKEN_AFTER_PERIOD = 200

# the burst of a period ends 137 edges after its channel 3; a reset up to
# CUT_BEFORE edges after channel 3 cuts it, so that its samples never come
CUT_BEFORE = 120
BURST_END = 150

WINDOW_CORE = (100, 20000)


class BlockRun(Run):
    """A run whose schedule keeps every period's fate known at a fir reset."""

    def _check_guard(self, t):
        # a set of the other parity is kept for the next check whether its
        # writing has begun or not, so only a set of the check's parity is
        # in doubt
        model = self.model
        if model.idle is None and model.inflight:
            if model.inflight[0]["tag"] != (model.complete_periods // 16) % 2:
                return
        super()._check_guard(t)

    def _fifo_settled(self):
        pass

    def period_at(self, ch3):
        self.period(ch3 - self.last_ch3, late_tail=False)
        assert self.last_ch3 == ch3, (self.name, ch3, self.last_ch3)

    def cut_burst(self):
        """The last burst is cut by the reset: no samples, and no burst for the bench to time."""
        for index in range(len(self.cmds) - 1, -1, -1):
            op, a, b, c, d, e = self.cmds[index]
            if op == gen_vectors.OP["word"] and (b & 0x107) == 0x103:
                self.cmds[index] = (op, a, b & ~0x100, c, d, e)
                break
        else:
            raise AssertionError("no burst to cut")
        del self.model.outputs[-2:]
        del self.model.burst_muted[-1]
        self.bursts -= 1

    def fir_reset_now(self, hold):
        """rst_fir_n low for hold cycles at this very cycle, whatever the core is doing."""
        since_ch3 = self.t - self.last_ch3
        assert since_ch3 <= CUT_BEFORE or since_ch3 >= BURST_END, since_ch3
        if since_ch3 <= CUT_BEFORE:
            self.cut_burst()
        self._inexact()
        self.emit("rstf", 0)
        self.model.fir_reset(True)
        self.idle_free_t = self.t
        self._events()
        self.wait(hold)
        self.emit("rstf", 1)
        self.model.fir_reset(False)
        self.t += 1
        self.last_word = -(10 ** 6)
        self.last_ch3 = -(10 ** 6)
        self.fir_block_end = None
        self.after_block = 0
        self.poll("STATUS", 2, 2)
        self.t += 256
        self.model.fir_cleared()


def block(run, spacing=SPACING):
    for _ in range(16):
        run.period(spacing, late_tail=False)


def adapt_start(run):
    run.load_spath(spath_image(7))
    run.write("CTRL", CTRL_ADAPT_MU3)


def reset_case(name, parity, index, delay_core, hold):
    """Reset delay_core clk_core cycles after channel 7 of block 2 + parity."""
    run = BlockRun(name, 3000 + 100 * parity + index)
    run.start()
    adapt_start(run)

    # the blocks before the target one come faster, which the core keeps up with
    target = 2 + parity
    for _ in range(target):
        block(run, EARLY_SPACING)
        run.check_counters()
    block(run)

    # periods go on at the usual rate until the reset
    block_end = run.last_word
    last_ch3 = run.last_ch3
    reset_at = block_end + round(delay_core * CORE_NS / FIR_NS)
    since_ch3 = reset_at - last_ch3
    if CUT_BEFORE < since_ch3 < BURST_END:
        reset_at = last_ch3 + BURST_END
    number = 1
    while True:
        ch3 = last_ch3 + number * SPACING
        if ch3 - 3 - 20 > reset_at:
            break
        held = number == 1 and reset_at <= block_end + HELD_AFTER_BLOCK
        if not held and not ch3 - 3 - 20 <= reset_at <= ch3 + 4 + TAKEN_AFTER_PERIOD:
            run.period_at(ch3)
        number += 1
    run.wait(reset_at - run.t)
    run.fir_reset_now(hold)

    # blocks 0 to 2 after the reset and the check that opens block 3
    run.check_counters()
    for _ in range(3):
        block(run)
        run.check_counters()
    run.period(SPACING, late_tail=False)
    run.check_counters()
    detail = "reset %d clk_core cycles after channel 7 of block %d, held %d clk_fir cycles" % (
        round((reset_at - block_end) * FIR_NS / CORE_NS), target, hold)
    return run.finish(), detail


def cases(points):
    """Names with their builders and arguments."""
    low, high = WINDOW_CORE
    listed = []
    for parity in (0, 1):
        for index in range(points):
            delay = low + round(index * (high - low) / max(points - 1, 1)) + 37 * parity
            hold = 4 + (7 * index + 11 * parity) % 21
            listed.append(("block%d_reset_%05d" % (parity, delay), reset_case,
                           (parity, index, delay, hold)))
    return listed


def generate(entry, vectors):
    name, builder, arguments = entry
    gen_vectors.CASES = str(vectors)
    run, detail = builder(name, *arguments)
    run.write_files()
    return run, detail


def simulate(command, cwd, log):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_TIMEOUT_S, cwd=cwd)
    except subprocess.TimeoutExpired:
        return None
    log.write_text(result.stdout + result.stderr)
    return result.stdout.splitlines()


def judge(run, detail, lines):
    if lines is None:
        print("FAIL %s: no result within %d s (%s)" % (run.name, RUN_TIMEOUT_S, detail))
        return False
    verdicts = [line for line in lines if line.startswith(("BENCH PASS", "BENCH FAIL"))]
    if verdicts == ["BENCH PASS"] and lines[-1] != "BENCH FAIL":
        print("PASS %s: %s" % (run.name, detail))
        return True
    reason = next((line for line in lines if line.startswith("BENCH FAIL")), "no verdict")
    print("FAIL %s: %s (%s)" % (run.name, reason, detail))
    return False


def main():
    parser = argparse.ArgumentParser(description="fir resets across a block's computation, and periods faster than the core")
    parser.add_argument("--points", type=int, default=16, help="reset points per block parity")
    parser.add_argument("--jobs", type=int, default=3, help="simulations at a time")
    parser.add_argument("--only", default="", help="run only the cases whose names contain this")
    args = parser.parse_args()

    # the top-level bench reads tests/cases under the folder it runs in
    build = Path(os.environ.get("BLOCKS_BUILD", ROOT / "build" / "blocks"))
    run_folder = build / "run"
    vectors = run_folder / "tests" / "cases"
    vectors.mkdir(parents=True, exist_ok=True)
    selected = [entry for entry in cases(args.points) if args.only in entry[0]]
    overload = args.only in "overload"
    benches = [("anc_tb", BENCH)] if selected else []
    benches += [("overload_tb", OVERLOAD_BENCH)] if overload else []
    try:
        with ProcessPoolExecutor(max_workers=args.jobs) as pool:
            made = list(pool.map(generate, selected, [vectors] * len(selected)))
        with ThreadPoolExecutor(max_workers=2) as pool:
            built = dict(zip([top for top, _ in benches],
                             pool.map(lambda bench: verilator_bench.build(bench[0], bench[1], build / bench[0]), benches)))
    except (CheckError, subprocess.TimeoutExpired, gen_vectors.ModelError, AssertionError) as error:
        return verilator_bench.build_failed(error)

    runs = [([str(built["anc_tb"]), "+test=" + run.name], run_folder, build / (run.name + ".log")) for run, _ in made]
    if overload:
        runs.insert(0, ([str(built["overload_tb"])] + OVERLOAD_RUN, ROOT, build / "overload.log"))
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda run: simulate(*run), runs))

    passed = failed = 0
    if overload:
        overload_passed, overload_failed = verilator_bench.judge("overload", results.pop(0), None, ("fast:", "settle", "block"))
        passed += overload_passed
        failed += overload_failed
    for (run, detail), lines in zip(made, results):
        if judge(run, detail, lines):
            passed += 1
        else:
            failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
