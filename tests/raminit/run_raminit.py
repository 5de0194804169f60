#!/usr/bin/env python3

import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
import verilator_bench
from verilator_bench import ROOT, CheckError

BUILD = ROOT / "build" / "raminit"
BENCH = ["tests/raminit/raminit_tb.sv"]

# name, random seed, plusargs, and for an expected failure the lines that must show it caught;
# every fault keeps one ram from being cleared, so both the direct check and the samples must fail
RUNS = [
    ("random_state_1", 1, [], None),
    ("random_state_2", 2, [], None),
    ("negative_history_not_cleared", 3, ["+fault=hist_clear"],
     [r"^FAIL ramcheck1 dut\.u_fir\.u_hist", r"^FAIL anti_noise"]),
    ("negative_tap_ram_not_cleared", 4, ["+fault=tap_clear"],
     [r"^FAIL ramcheck1 dut\.u_fir\.u_tap0", r"^FAIL anti_noise"]),
    ("negative_weights_not_cleared", 6, ["+fault=weight_clear"],
     [r"^FAIL ramcheck1 dut\.u_nlms\.u_wre", r"^FAIL anti_noise"]),
    ("negative_subband_history_not_cleared", 7, ["+fault=subband_clear"],
     [r"^FAIL ramcheck1 dut\.u_nlms\.u_sbhist", r"^FAIL anti_noise"]),
    ("negative_taps_kept_over_fir_reset", 5, ["+fault=warm_tap_clear"],
     [r"^FAIL ramcheck2 dut\.u_fir\.u_tap", r"^FAIL anti_noise"]),
]


def generate():
    result = subprocess.run([sys.executable, str(ROOT / "tests" / "raminit" / "gen_raminit.py"),
                             str(BUILD / "vectors")], capture_output=True, text=True,
                            timeout=verilator_bench.BUILD_TIMEOUT_S)
    (BUILD / "vectors.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"the vector generator failed:\n{result.stdout}{result.stderr}")
    print(f"  {result.stdout.strip()}")
    return BUILD / "vectors" / "raminit"


def command(bench, vectors, seed, plusargs):
    # flip-flops and ram models start from random values
    return [str(bench), f"+vectors={vectors}", f"+preload_seed={seed}", "+verilator+rand+reset+2",
            f"+verilator+seed+{seed}"] + plusargs


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    try:
        vectors = generate()
        bench = verilator_bench.build("raminit_tb", BENCH, BUILD)
    except (CheckError, subprocess.TimeoutExpired) as error:
        return verilator_bench.build_failed(error)

    results = verilator_bench.simulate_all([(command(bench, vectors, seed, plusargs), BUILD / f"{name}.log")
                                            for name, seed, plusargs, _ in RUNS])
    return verilator_bench.total([verilator_bench.judge(name, lines, caught_by, ("INFO ", "MISMATCH "),
                                                        hits_below=True)
                                  for (name, _, _, caught_by), lines in zip(RUNS, results)])


if __name__ == "__main__":
    sys.exit(main())
