#!/usr/bin/env python3

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "occ"
TIMEOUT_S = 120

RTL = [
    "rtl/clkrst.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_cross.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_gate_plain.sv",
    "rtl/clock_or.sv",
]
BENCH = ["tests/occ/clock_monitor.sv", "tests/occ/occ_tb.sv"]

# name, occ source, define, and the line that must show a faulty run caught;
# a faulty run that passes is a failure of this test
RUNS = [
    ("good", "rtl/occ.sv", None, None),
    ("good_netlist", "netlist", None, None),
    ("three_pulses", "tests/occ/occ_faulty.sv", "FAULT_THREE_PULSES", r"clk_core_aon had 3 pulses"),
    ("both_domains", "tests/occ/occ_faulty.sv", "FAULT_BOTH_DOMAINS", r"clk_fir_aon had 2 pulses, expected 0"),
    ("gate_in_high", "tests/occ/occ_faulty.sv", "FAULT_GATE_IN_HIGH", r"short high phase"),
]


def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise RuntimeError("PDK_ROOT is not set")
    base = Path(pdk) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
    models = [base / "primitives.v", base / "sky130_fd_sc_hd.v"]
    for model in models:
        if not model.is_file():
            raise RuntimeError(f"missing kit model {model}")
    return [str(model) for model in models]


def synthesize():
    liberty = Path(os.environ["PDK_ROOT"]) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "lib" / \
        "sky130_fd_sc_hd__tt_025C_1v80.lib"
    netlist = BUILD / "clkrst_netlist.v"
    sources = " ".join(str(ROOT / path) for path in RTL + ["rtl/occ.sv"])
    script = "; ".join([
        f"read_liberty -lib {liberty}",
        f"read_slang {sources} --top clkrst",
        "synth -top clkrst -flatten",
        f"dfflibmap -liberty {liberty}",
        f"abc -liberty {liberty}",
        "opt_clean -purge",
        "hilomap -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO",
        f"write_verilog -noattr {netlist}",
    ])
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=TIMEOUT_S)
    (BUILD / "clkrst_netlist.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not netlist.is_file():
        raise RuntimeError(f"yosys failed:\n{result.stdout}{result.stderr}")
    return [str(netlist), str(ROOT / "rtl/clock_gate.sv")]


def simulate(name, occ_source, define):
    BUILD.mkdir(parents=True, exist_ok=True)
    image = BUILD / f"{name}.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", f"-I{ROOT / 'tb'}", "-s", "occ_tb", "-o",
               str(image)]
    if define:
        command.append(f"-D{define}")
    command += kit_models()
    if occ_source == "netlist":
        command += synthesize()
        command += [str(ROOT / path) for path in BENCH]
    else:
        command += [str(ROOT / path) for path in RTL + [occ_source] + BENCH]
    compiled = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
    if compiled.returncode != 0:
        raise RuntimeError(f"iverilog failed for {name}:\n{compiled.stdout}{compiled.stderr}")
    result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                            timeout=TIMEOUT_S, cwd=ROOT)
    (BUILD / f"{name}.log").write_text(result.stdout + result.stderr)
    return result.stdout.splitlines()


def verdict(lines):
    ended = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    return ended[-1] if ended else None


def main():
    for tool in ("iverilog", "vvp", "yosys"):
        if shutil.which(tool) is None:
            print(f"FAIL {tool} not found")
            print("0 passed, 1 failed")
            return 1

    passed = 0
    failed = 0
    for name, occ_source, define, caught_by in RUNS:
        try:
            lines = simulate(name, occ_source, define)
        except (RuntimeError, subprocess.TimeoutExpired) as error:
            print(f"FAIL {name}: {error}")
            failed += 1
            continue
        end = verdict(lines)

        if caught_by is None:
            for line in lines:
                if line.startswith(("PASS ", "FAIL ")):
                    print(f"{line[:5]}{name}/{line[5:]}")
            counts = [re.fullmatch(r"(\d+) passed, (\d+) failed", line) for line in lines]
            counts = [match for match in counts if match]
            bench_passed = int(counts[-1].group(1)) if counts else 0
            bench_failed = int(counts[-1].group(2)) if counts else 0
            passed += bench_passed
            failed += bench_failed
            if end != "BENCH PASS" and bench_failed == 0:
                print(f"FAIL {name}: the bench ended with {end or 'no verdict'}")
                failed += 1
            continue

        hits = [line for line in lines if re.search(caught_by, line)]
        if end == "BENCH FAIL" and hits:
            passed += 1
            print(f"PASS negative {name}: caught as expected ({hits[0].strip()})")
        else:
            failed += 1
            print(f"FAIL negative {name}: expected a failure matching '{caught_by}', "
                  f"the bench ended with {end or 'no verdict'}")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
