#!/usr/bin/env python3
import argparse
import os
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import xform  # noqa: E402

BUILD = Path(os.environ.get("UNIT_BUILD", ROOT / "build" / "unit")).resolve() / "xform"
CELLS = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SOURCES = [
    ROOT / "rtl/clock_gate.sv",
    ROOT / "rtl/xform_twiddle.sv",
    ROOT / "rtl/xform_mul.sv",
    ROOT / "rtl/xform_store.sv",
    ROOT / "rtl/xform.sv",
    ROOT / "tests/unit/xform/xform_tb.sv",
]
LIBRARIES = [CELLS / "primitives.v", CELLS / "sky130_fd_sc_hd.v"]

# the icarus runs are four-state, so they also catch unknown control outputs
RUNS = [
    {"name": "plain", "sim": "verilator", "args": ["+scenario=plain", "+free_sink=1", "+gating=0", "+seed=1"]},
    {"name": "stalls", "sim": "verilator", "args": ["+scenario=stalls", "+stall_pct=40", "+hold_pct=20", "+gating=1", "+seed=2"]},
    {"name": "light_stalls", "sim": "verilator", "args": ["+scenario=stalls", "+stall_pct=8", "+hold_pct=3", "+gating=1", "+seed=3"]},
    {"name": "resets", "sim": "verilator", "args": ["+scenario=resets", "+stall_pct=20", "+gating=1", "+seed=4"]},
    {"name": "icarus_stalls", "sim": "icarus", "args": ["+scenario=stalls", "+stall_pct=30", "+hold_pct=10", "+gating=1", "+seed=5"]},
    {"name": "icarus_resets", "sim": "icarus", "args": ["+scenario=resets", "+stall_pct=20", "+gating=1", "+seed=6"]},
]

CORRUPT_SET = 1
CORRUPT_TAP = 700


def random_weights(generator, bits):
    top = 1 << (bits - 1)
    return [generator.randrange(-top, top) for _ in range(512)]


def weight_sets():
    generator = random.Random(2024)
    zero = [0] * 512
    sets = [(zero, zero)]
    sets.append(xform.weights_for([xform.lowpass_filter(generator, 16384) for _ in range(8)]))
    sets.append(xform.weights_for([xform.tone_filter(b, 16000) for b in (0, 5, 9, 14, 21, 25, 29, 2)]))
    sets.append((random_weights(generator, 23), random_weights(generator, 23)))
    sets.append((random_weights(generator, 32), random_weights(generator, 32)))
    sets.append((random_weights(generator, 28), random_weights(generator, 28)))
    sparse_re = [0] * 512
    sparse_im = [0] * 512
    for _ in range(12):
        sparse_re[generator.randrange(512)] = generator.randrange(-(1 << 31), 1 << 31)
        sparse_im[generator.randrange(512)] = generator.randrange(-(1 << 28), 1 << 28)
    sets.append((sparse_re, sparse_im))
    wre, wim = xform.weights_for([xform.lowpass_filter(generator, 16384) for _ in range(8)])
    noise = random_weights(generator, 25)
    sets.append(([w + n for w, n in zip(wre, noise)], [w - n for w, n in zip(wim, noise)]))
    sets.append(xform.weights_for([xform.lowpass_filter(generator, 8192) for _ in range(8)]))
    sets.append((random_weights(generator, 26), random_weights(generator, 26)))

    # slices at and above the positive limit where the load negates them,
    # which clip at -(2**19 - 1)
    wre = random_weights(generator, 23)
    wim = random_weights(generator, 23)
    for pair in range(8):
        for low, high in ((1 << 28, 1 << 31), ((1 << 28) - 256, (1 << 28) + 256)):
            wre[64 * pair + 8 * (2 * generator.randrange(4) + 1) + 2 * generator.randrange(4) + 1] = generator.randrange(low, high)
            wim[64 * pair + 8 * generator.randrange(8) + 2 * generator.randrange(4)] = generator.randrange(low, high)
    sets.append((wre, wim))
    return sets


def write_vectors(sets, corrupt):
    BUILD.mkdir(parents=True, exist_ok=True)
    weights = []
    expected = []
    saturated = 0
    for wre, wim in sets:
        weights += [w & 0xFFFFFFFF for w in wre + wim]
        taps = xform.taps(wre, wim)
        saturated += sum(1 for t in taps if t in (-32768, 32767))
        expected += [t & 0xFFFF for t in taps]
    if corrupt:
        expected[CORRUPT_SET * 1024 + CORRUPT_TAP] ^= 1
    (BUILD / "weights.hex").write_text("".join(f"{w:08x}\n" for w in weights))
    (BUILD / "expect.hex").write_text("".join(f"{t:04x}\n" for t in expected))
    return saturated


def build():
    missing = [str(path) for path in SOURCES + LIBRARIES if not path.is_file()]
    if missing:
        print("FAIL missing sources: " + " ".join(missing))
        return False
    return build_verilator() and build_icarus()


def build_icarus():
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-s", "xform_tb", "-o", str(BUILD / "xform_tb.vvp")]
    command += [str(path) for path in SOURCES]
    for library in LIBRARIES:
        command += ["-l", str(library)]
    result = subprocess.run(command, capture_output=True, text=True)
    (BUILD / "icarus_build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(f"FAIL icarus build, see {BUILD / 'icarus_build.log'}")
        return False
    return True


def build_verilator():
    command = [
        "verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-DFUNCTIONAL", "-DUNIT_DELAY=", "--top-module", "xform_tb",
        "--Mdir", str(BUILD / "obj"), "-o", "xform_tb",
    ] + [str(path) for path in SOURCES]
    for library in LIBRARIES:
        command += ["-v", str(library)]
    result = subprocess.run(command, capture_output=True, text=True)
    (BUILD / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(f"FAIL verilator build, see {BUILD / 'build.log'}")
        return False
    return True


def run(spec, count):
    if spec["sim"] == "icarus":
        command = ["vvp", "-n", str(BUILD / "xform_tb.vvp")]
    else:
        command = [str(BUILD / "obj" / "xform_tb")]
    command += [f"+vectors={BUILD}", f"+sets={count}"] + spec["args"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=300)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        output = "timed out\n"
        code = -1
    (BUILD / f"{spec['name']}.log").write_text(output)
    lines = [line for line in output.splitlines() if line.strip()]
    bench = [line for line in lines if line.startswith("BENCH")]
    passed = code == 0 and bench == ["BENCH PASS"]
    summary = [line for line in lines if line.startswith(("checked", "FIGURE"))]
    print(f"{'PASS' if passed else 'FAIL'} {spec['name']}: " + "; ".join(summary))
    for line in [line for line in lines if line.startswith("ERROR")][:5]:
        print("  " + line)
    return passed


def main():
    parser = argparse.ArgumentParser(description="xform unit bench against model/xform.py")
    parser.add_argument("--corrupt", action="store_true", help="flip one expected tap bit; every run must then fail")
    args = parser.parse_args()

    checks = [
        subprocess.run([sys.executable, str(ROOT / "model/xform.py")]).returncode,
        subprocess.run([sys.executable, str(ROOT / "model/xform_twiddles.py"), "--check"]).returncode,
    ]
    sets = weight_sets()
    saturated = write_vectors(sets, args.corrupt)
    print(f"{len(sets)} weight sets, {saturated} saturated taps expected")
    if not build():
        return 1
    results = [run(spec, len(sets)) for spec in RUNS]
    if all(code == 0 for code in checks) and all(results):
        print("PASS xform unit bench")
        return 0
    print("FAIL xform unit bench")
    return 1


if __name__ == "__main__":
    sys.exit(main())
