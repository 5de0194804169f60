#!/usr/bin/env python3

import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
import verilator_bench
from verilator_bench import ROOT, CheckError

BUILD = ROOT / "build" / "gating"
BENCH = ["tests/gating/gating_pkg.sv", "tests/gating/gate_monitor.sv", "tests/gating/gating_tb.sv"]
RANDOM_STATE = ["+verilator+rand+reset+2", "+verilator+seed+7"]

# name, plusargs, and for an expected failure the lines that must show it caught
RUNS = [
    ("idle_and_read", ["+case=a"], None),
    ("stop_at_block_end", ["+case=b"], None),
    ("stop_mid_block", ["+case=c"], None),
    ("stop_mid_period", ["+case=e"], None),
    ("negative_tapload_busy", ["+case=b", "+fault=tapload_busy"],
     [r"^FAIL b_idle_fir_root_closed", r"^FAIL b_idle_gate u_tapload\.u_gate"]),
]


def main():
    try:
        bench = verilator_bench.build("gating_tb", BENCH, BUILD)
    except (CheckError, subprocess.TimeoutExpired) as error:
        return verilator_bench.build_failed(error)

    results = verilator_bench.simulate_all([([str(bench)] + plusargs + RANDOM_STATE, BUILD / f"{name}.log")
                                            for name, plusargs, _ in RUNS])
    return verilator_bench.total([verilator_bench.judge(name, lines, caught_by, ("WINDOW ", "INFO "))
                                  for (name, _, caught_by), lines in zip(RUNS, results)])


if __name__ == "__main__":
    sys.exit(main())
