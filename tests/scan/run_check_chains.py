#!/usr/bin/env python3

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_chains.py"
MUTATE = ROOT / "tests" / "scan" / "mutate_chains.py"
TIMEOUT_S = 600

# mutation and the checks that must fail on it, no more and no fewer
MUTANTS = [
    ("cut", {"chain 3 connection", "chain count", "balance", "coverage", "chain ends"}),
    ("no_lockup", {"lockups"}),
    ("sync_end", {"chain ends"}),
    ("unbalanced", {"balance"}),
    ("swapped_description", {"chain 5 connection"}),
]


def run(command, log):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        log.write_text(f"timed out after {TIMEOUT_S} s\n")
        return None, ""
    log.write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout


def failed_checks(output):
    return {match.group(1) for match in re.finditer(r"^FAIL  ([^:]+):", output, re.MULTILINE)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=str(ROOT / "build/flow/anc/place.odb"))
    parser.add_argument("--chains", default=str(ROOT / "build/flow/anc/chains.txt"))
    parser.add_argument("--build", default=str(ROOT / "build/scan/check"))
    args = parser.parse_args()
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    passed = failed = 0

    code, output = run(["openroad", "-python", str(CHECK), args.odb, args.chains], build / "good.log")
    good = code == 0 and re.search(r"^check_chains: \d+ passed, 0 failed$", output, re.MULTILINE)
    print(f"{'PASS' if good else 'FAIL'}  good database: exit {code}, failed {sorted(failed_checks(output))}")
    passed, failed = passed + bool(good), failed + (not good)

    for mutation, expected in MUTANTS:
        odb_path = build / f"{mutation}.odb"
        chains_path = build / f"{mutation}.txt"
        code, _ = run(["openroad", "-python", str(MUTATE), args.odb, args.chains, mutation,
                       str(odb_path), str(chains_path)], build / f"{mutation}_mutate.log")
        if code != 0:
            print(f"FAIL  {mutation}: mutation did not run (exit {code}), see {build / (mutation + '_mutate.log')}")
            failed += 1
            continue
        code, output = run(["openroad", "-python", str(CHECK), str(odb_path), str(chains_path)],
                           build / f"{mutation}.log")
        found = failed_checks(output)
        caught = code == 1 and found == expected
        print(f"{'PASS' if caught else 'FAIL'}  {mutation}: exit {code}, failed {sorted(found)}, "
              f"expected {sorted(expected)}")
        for line in output.splitlines():
            if line.startswith("FAIL"):
                print(f"      {line}")
        passed, failed = passed + caught, failed + (not caught)
        odb_path.unlink(missing_ok=True)

    print(f"run_check_chains: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
