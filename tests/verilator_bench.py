import json
import os
import re
import shutil
import subprocess
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BUILD_TIMEOUT_S = 900
RUN_TIMEOUT_S = 120


class CheckError(Exception):
    pass


def build(top, bench, build_dir):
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
    sources += [ROOT / path for path in bench]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        raise CheckError("missing sources: " + ", ".join(missing))

    build_dir.mkdir(parents=True, exist_ok=True)
    obj = build_dir / "obj"
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "-DUNIT_DELAY=", f"-I{ROOT / 'tb'}", "--Mdir", str(obj), "--cc", "--main", "--exe",
               "--top-module", top, "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
               "--output-groups", "2", "--output-split-cfuncs", "1000"] + [str(path) for path in sources]
    result = subprocess.run(command, capture_output=True, text=True, timeout=BUILD_TIMEOUT_S, cwd=ROOT)
    (build_dir / "verilate.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"verilator failed, see {build_dir / 'verilate.log'}")
    result = subprocess.run(["make", "-s", "-C", str(obj), "-f", f"V{top}.mk", "-j", "2", "OPT_FAST=-O1",
                             "OPT_GLOBAL=-O1", "OBJCACHE="], capture_output=True, text=True,
                            timeout=BUILD_TIMEOUT_S)
    (build_dir / "make.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not (obj / "bench").is_file():
        raise CheckError(f"the bench did not compile, see {build_dir / 'make.log'}")
    return obj / "bench"


def build_failed(error):
    print(f"FAIL build: {error}")
    print("0 passed, 1 failed")
    return 1


def simulate(command, log):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_TIMEOUT_S, cwd=ROOT)
    except subprocess.TimeoutExpired:
        return None
    log.write_text(result.stdout + result.stderr)
    return result.stdout.splitlines()


def simulate_all(runs):
    with ThreadPoolExecutor(max_workers=2) as pool:
        return list(pool.map(lambda run: simulate(*run), runs))


def judge(name, lines, caught_by, shown, hits_below=False):
    """Returns passed and failed counts for one run and prints its lines."""
    if lines is None:
        print(f"FAIL {name}: no result within {RUN_TIMEOUT_S} s")
        return 0, 1
    ended = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    end = ended[-1] if ended else None

    if caught_by is not None:
        missing = [pattern for pattern in caught_by if not any(re.search(pattern, line) for line in lines)]
        if end == "BENCH FAIL" and not missing:
            hits = [next(line for line in lines if re.search(pattern, line)) for pattern in caught_by]
            if hits_below:
                print(f"PASS {name}: expected failure caught")
                for hit in hits:
                    print(f"  {name}: {hit}")
            else:
                print(f"PASS {name}: expected failure caught ({hits[0]})")
            return 1, 0
        print(f"FAIL {name}: expected a failure matching {missing or caught_by}, the bench ended with "
              f"{end or 'no verdict'}")
        return 0, 1

    for line in lines:
        if line.startswith(("PASS ", "FAIL ")):
            print(f"{line[:5]}{name}/{line[5:]}")
        elif line.startswith(shown):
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


def total(counts):
    passed = sum(run_passed for run_passed, _ in counts)
    failed = sum(run_failed for _, run_failed in counts)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1
