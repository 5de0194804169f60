#!/usr/bin/env python3
import argparse
import os
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from fbank import CHANNELS, PERIODS_PER_BLOCK, BlockAssembler, sample_word

FIR_RESET = 1 << 21
CORE_RESET = 1 << 22
BLOCK_END = 1 << 23
QUIET = 1 << 24

BUILD = Path(os.environ.get("UNIT_BUILD", ROOT / "build" / "unit")).resolve() / "fbank"
CELLS = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SOURCES = [
    ROOT / "rtl/clock_gate.sv",
    ROOT / "rtl/fbank_coeffs.sv",
    ROOT / "rtl/fbank_mult.sv",
    ROOT / "rtl/fbank_line.sv",
    ROOT / "rtl/fbank.sv",
    ROOT / "tests/unit/fbank/fbank_tb.sv",
    CELLS / "primitives.v",
    CELLS / "sky130_fd_sc_hd.v",
]

# flip-flops start at zero, at random values and at all ones
RUNS = [
    {"name": "ready100", "seed": 1, "ready_pct": 100, "start": []},
    {"name": "ready60", "seed": 2, "ready_pct": 60, "start": ["+verilator+rand+reset+2", "+verilator+seed+2"]},
    {"name": "ready15", "seed": 3, "ready_pct": 15, "start": ["+verilator+rand+reset+1"]},
]


class Stimulus:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.assembler = BlockAssembler()
        self.entries = []
        self.expected = []

    def word(self, channel, data, block_start=0, parity=0, flags=0):
        word = sample_word(channel, data, block_start, parity)
        if flags & CORE_RESET:
            self.assembler = BlockAssembler()
        if flags & FIR_RESET:
            self.assembler.fir_reset()
        result = self.assembler.pop(word)
        if result is not None:
            flags |= BLOCK_END
            block_parity, bands = result
            for channel_out in range(CHANNELS):
                for band, (real, imag) in enumerate(bands[channel_out]):
                    self.expected.append((block_parity, channel_out, band, real, imag))
        self.entries.append(word | flags)

    def sample(self, style):
        if style == "extreme":
            return self.random.choice((-32768, 32767, self.random.randint(-32768, 32767)))
        if style == "small":
            return self.random.randint(-300, 300)
        return self.random.randint(-32768, 32767)

    def period(self, block_start=0, parity=0, channels=range(CHANNELS), style="full", flags=0, values=None):
        for index, channel in enumerate(channels):
            data = values[channel] if values else self.sample(style)
            self.word(channel, data, block_start if channel == 0 else 0, parity, flags if index == 0 else 0)

    def block(self, parity, periods=PERIODS_PER_BLOCK, style="full", broken=()):
        for number in range(periods):
            if number in broken:
                self.period(channels=broken[number])
            self.period(block_start=int(number == 0), parity=parity, style=style)

    def scenario(self):
        # junk before the first channel 0, then periods with no block open
        for channel in (3, 6, 7):
            self.word(channel, self.sample("full"))
        for _ in range(5):
            self.period()

        # a block with broken periods: skipped, repeated and reordered channels, and one cut short by channel 0
        broken = {
            3: [0, 1, 2, 4, 5, 6, 7],
            6: [0, 1, 2, 2, 3, 4, 5, 6, 7],
            9: [0, 1, 2, 4, 3, 4, 5, 6, 7],
            13: [0, 1, 2, 3],
        }
        self.block(0, broken=broken)
        self.period()

        # a block start mid-block abandons the partial block
        self.block(1, periods=7)
        self.block(0, style="extreme")

        # a fir reset mid-period abandons the period and the block
        self.block(1, periods=4)
        self.period(channels=[0, 1, 2, 3])
        self.word(4, self.sample("full"), flags=FIR_RESET)
        self.word(5, self.sample("full"))
        self.block(0, style="small")

        # a fir reset just after the block's last word, while the block is computed
        self.word(0, 0, flags=FIR_RESET)
        self.period(channels=[1, 2, 3, 4, 5, 6, 7])
        self.period()

        # a fir reset with no word waiting; the rest of the period and the block's count must not survive it
        self.block(1, periods=5)
        self.period(channels=[0, 1, 2])
        self.word(3, self.sample("full"), flags=FIR_RESET | QUIET)
        self.period(channels=[4, 5, 6, 7])
        for _ in range(PERIODS_PER_BLOCK):
            self.period()

        # the same between two periods, with only the block open
        self.block(0, periods=9)
        self.period(flags=FIR_RESET | QUIET)
        for _ in range(PERIODS_PER_BLOCK):
            self.period()

        # full-scale dc to saturate band 0
        dc = [32767, -32768, 32767, -32768, 20000, -20000, 32767, -32768]
        self.block(1, style="full")
        for _ in range(48):
            self.period(values=dc)
        for number in range(PERIODS_PER_BLOCK):
            self.period(block_start=int(number == 0), parity=0, values=dc)

        # square waves at the centres of bands 1 and 2 saturate both parts
        widths = [16, 32, 16, 32, 16, 32, 16, 32]
        phases = [0, 0, 4, 8, 8, 16, 12, 24]
        for time in range(64):
            values = [32767 if (time + phases[c]) % widths[c] < widths[c] // 2 else -32768 for c in range(CHANNELS)]
            self.period(block_start=int(time == 48), parity=1, values=values)

        # a core reset, a block right after it, and a partial period left at the end
        self.period(block_start=1, parity=1, flags=CORE_RESET)
        for _ in range(PERIODS_PER_BLOCK - 1):
            self.period(style="full")
        self.period(channels=[0, 1, 2])


def write_files(stimulus, directory, corrupt):
    directory.mkdir(parents=True, exist_ok=True)
    stim_path = directory / "stim.hex"
    expect_path = directory / "expect.hex"
    stim_path.write_text("".join(f"{entry:07x}\n" for entry in stimulus.entries))
    lines = []
    for parity, channel, band, real, imag in stimulus.expected:
        value = parity << 38 | channel << 35 | band << 32 | (real & 0xFFFF) << 16 | (imag & 0xFFFF)
        lines.append(value)
    if corrupt and lines:
        lines[len(lines) // 2] ^= 1 << 16
    expect_path.write_text("".join(f"{value:010x}\n" for value in lines))
    return stim_path, expect_path


def build():
    missing = [str(path) for path in SOURCES if not path.is_file()]
    if missing:
        print("FAIL missing sources: " + " ".join(missing))
        return False
    BUILD.mkdir(parents=True, exist_ok=True)
    command = [
        "verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--timescale", "1ns/1ps", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--top-module", "fbank_tb",
        "--Mdir", str(BUILD / "obj"), "-o", "fbank_tb",
    ] + [str(path) for path in SOURCES]
    result = subprocess.run(command, capture_output=True, text=True)
    (BUILD / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(f"FAIL verilator build, see {BUILD / 'build.log'}")
        return False
    return True


def run(spec, corrupt):
    stimulus = Stimulus(spec["seed"])
    stimulus.scenario()
    directory = BUILD / spec["name"]
    stim_path, expect_path = write_files(stimulus, directory, corrupt)
    command = [
        str(BUILD / "obj" / "fbank_tb"),
        f"+stim={stim_path}", f"+expect={expect_path}",
        f"+words={len(stimulus.entries)}", f"+samples={len(stimulus.expected)}",
        f"+ready_pct={spec['ready_pct']}", f"+seed={spec['seed']}",
    ] + spec["start"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=120)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        output = "timed out\n"
        code = -1
    (directory / "run.log").write_text(output)
    lines = [line for line in output.splitlines() if line.strip()]
    bench_lines = [line for line in lines if line.startswith("BENCH")]
    passed = code == 0 and bench_lines == ["BENCH PASS"]
    figures = [line for line in lines if line.startswith("FIGURE")]
    errors = [line for line in lines if line.startswith("ERROR")]
    verdict = "PASS" if passed else "FAIL"
    print(f"{verdict} {spec['name']}: {len(stimulus.entries)} words, {len(stimulus.expected) // 64} blocks, "
          + ", ".join(figure.split(" ", 1)[1] for figure in figures))
    for line in errors[:5] + [line for line in bench_lines if line != "BENCH PASS"]:
        print("  " + line)
    return passed


def main():
    parser = argparse.ArgumentParser(description="fbank unit bench against model/fbank.py")
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit; every run must then fail")
    args = parser.parse_args()

    if not build():
        return 1
    results = [run(spec, args.corrupt) for spec in RUNS]
    if all(results):
        print("PASS fbank unit bench")
        return 0
    print("FAIL fbank unit bench")
    return 1


if __name__ == "__main__":
    sys.exit(main())
