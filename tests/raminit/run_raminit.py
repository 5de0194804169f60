#!/usr/bin/env python3

import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "raminit"
BENCH = ["tests/raminit/raminit_tb.sv"]
BUILD_TIMEOUT_S = 900
RUN_TIMEOUT_S = 120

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


class CheckError(Exception):
    pass


def generate():
    result = subprocess.run([sys.executable, str(ROOT / "tests" / "raminit" / "gen_raminit.py"),
                             str(BUILD / "vectors")], capture_output=True, text=True, timeout=BUILD_TIMEOUT_S)
    (BUILD / "vectors.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"the vector generator failed:\n{result.stdout}{result.stderr}")
    print(f"  {result.stdout.strip()}")
    return BUILD / "vectors" / "raminit"


def build():
    for tool in ("verilator", "make"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    kit = Path(pdk) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
    sources = [kit / "primitives.v", kit / "sky130_fd_sc_hd.v"]
    sources += sorted((ROOT / "tb" / "models").glob("*.v"))
    sources += [ROOT / path for path in json.loads((ROOT / "design.json").read_text())["files"]]
    sources += [ROOT / path for path in BENCH]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        raise CheckError("missing sources: " + ", ".join(missing))

    obj = BUILD / "obj"
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "-DUNIT_DELAY=", f"-I{ROOT / 'tb'}", "--Mdir", str(obj), "--cc", "--main", "--exe",
               "--top-module", "raminit_tb", "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
               "--output-groups", "2", "--output-split-cfuncs", "1000"] + [str(path) for path in sources]
    result = subprocess.run(command, capture_output=True, text=True, timeout=BUILD_TIMEOUT_S, cwd=ROOT)
    (BUILD / "verilate.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"verilator failed, see {BUILD / 'verilate.log'}")
    result = subprocess.run(["make", "-s", "-C", str(obj), "-f", "Vraminit_tb.mk", "-j", "2", "OPT_FAST=-O1",
                             "OPT_GLOBAL=-O1", "OBJCACHE="], capture_output=True, text=True,
                            timeout=BUILD_TIMEOUT_S)
    (BUILD / "make.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not (obj / "bench").is_file():
        raise CheckError(f"the bench did not compile, see {BUILD / 'make.log'}")
    return obj / "bench"


def simulate(bench, vectors, name, seed, plusargs):
    # flip-flops and ram models start from random values
    command = [str(bench), f"+vectors={vectors}", f"+preload_seed={seed}", "+verilator+rand+reset+2",
               f"+verilator+seed+{seed}"] + plusargs
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_TIMEOUT_S, cwd=ROOT)
    except subprocess.TimeoutExpired:
        return None
    (BUILD / f"{name}.log").write_text(result.stdout + result.stderr)
    return result.stdout.splitlines()


def judge(name, lines, caught_by):
    """Returns passed and failed counts for one run and prints its lines."""
    if lines is None:
        print(f"FAIL {name}: no result within {RUN_TIMEOUT_S} s")
        return 0, 1
    ended = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    end = ended[-1] if ended else None

    if caught_by is not None:
        missing = [pattern for pattern in caught_by if not any(re.search(pattern, line) for line in lines)]
        if end == "BENCH FAIL" and not missing:
            print(f"PASS {name}: expected failure caught")
            for pattern in caught_by:
                hit = next(line for line in lines if re.search(pattern, line))
                print(f"  {name}: {hit}")
            return 1, 0
        print(f"FAIL {name}: expected a failure matching {missing or caught_by}, the bench ended with "
              f"{end or 'no verdict'}")
        return 0, 1

    for line in lines:
        if line.startswith(("PASS ", "FAIL ")):
            print(f"{line[:5]}{name}/{line[5:]}")
        elif line.startswith(("INFO ", "MISMATCH ")):
            print(f"  {name}: {line}")
    counts = [re.fullmatch(r"(\d+) passed, (\d+) failed", line) for line in lines]
    counts = [match for match in counts if match]
    passed = int(counts[-1].group(1)) if counts else 0
    failed = int(counts[-1].group(2)) if counts else 0
    if end != "BENCH PASS" and failed == 0:
        print(f"FAIL {name}: the bench ended with {end or 'no verdict'}")
        failed = 1
    if passed == 0 and failed == 0:
        print(f"FAIL {name}: the bench reported no checks")
        failed = 1
    return passed, failed


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    try:
        vectors = generate()
        bench = build()
    except (CheckError, subprocess.TimeoutExpired) as error:
        print(f"FAIL build: {error}")
        print("0 passed, 1 failed")
        return 1

    with ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(lambda run: simulate(bench, vectors, run[0], run[1], run[2]), RUNS))

    passed = 0
    failed = 0
    for (name, _, _, caught_by), lines in zip(RUNS, results):
        run_passed, run_failed = judge(name, lines, caught_by)
        passed += run_passed
        failed += run_failed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
