#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "xprop"
TIMEOUT_S = 900


def fail(message):
    print(f"FAIL {message}")
    print("0 passed, 1 failed")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl", help="folder with the design's sources")
    args = parser.parse_args()
    rtl = (ROOT / args.rtl).resolve()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            return fail(f"{tool} not found")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        return fail("PDK_ROOT is not set")
    kit = Path(pdk) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
    models = [kit / "primitives.v", kit / "sky130_fd_sc_hd.v"]
    models += sorted((ROOT / "tb" / "models").glob("*.v"))

    if not (rtl / "anc.sv").is_file():
        return fail(f"no anc.sv in {rtl}")
    top = (rtl / "anc.sv").read_text()
    units = sorted(set(re.findall(r"^\s*(\w+)\s+u_\w+\s*\(", top, re.MULTILINE)))
    missing = [unit for unit in units if not (rtl / f"{unit}.sv").is_file()]
    if missing:
        return fail("units without a source file: " + ", ".join(f"{unit}.sv" for unit in missing))

    BUILD.mkdir(parents=True, exist_ok=True)
    image = BUILD / "xprop.vvp"
    sources = [str(path) for path in models] + sorted(str(path) for path in rtl.glob("*.sv"))
    sources.append(str(ROOT / "tests" / "xprop" / "xprop_tb.sv"))
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", f"-I{ROOT / 'tb'}", "-s", "xprop_tb", "-o",
               str(image)]
    try:
        compiled = subprocess.run(command + sources, capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return fail("iverilog timed out")
    (BUILD / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print(compiled.stdout + compiled.stderr)
        return fail("iverilog could not build the design")

    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                                timeout=TIMEOUT_S, cwd=ROOT)
    except subprocess.TimeoutExpired:
        return fail(f"simulation ran past {TIMEOUT_S} s")
    lines = result.stdout.splitlines()
    (BUILD / "xprop.log").write_text(result.stdout + result.stderr)

    for line in lines:
        if line.startswith(("PASS ", "FAIL ")):
            print(line)
    counts = [re.fullmatch(r"(\d+) passed, (\d+) failed", line) for line in lines]
    counts = [match for match in counts if match]
    passed = int(counts[-1].group(1)) if counts else 0
    failed = int(counts[-1].group(2)) if counts else 0
    ended = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    if not ended or ended[-1] != "BENCH PASS":
        if failed == 0:
            print("FAIL the bench ended without BENCH PASS")
            failed = 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
