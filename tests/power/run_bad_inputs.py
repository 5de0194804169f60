#!/usr/bin/env python3

import json
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "idle_ratio.py"


def edit_table(folder, change):
    path = folder / "power" / "instances.tsv"
    lines = path.read_text().splitlines()
    path.write_text("\n".join(change(lines)) + "\n")


def edit_report(folder, change):
    path = folder / "report.json"
    report = json.loads(path.read_text())
    change(report)
    path.write_text(json.dumps(report))


def bad_number(lines):
    fields = lines[1].split("\t")
    fields[3] = "nan?"
    return [lines[0], "\t".join(fields)] + lines[2:]


def short_row(lines):
    return [lines[0], "\t".join(lines[1].split("\t")[:5])] + lines[2:]


def unknown_cell(lines):
    fields = lines[1].split("\t")
    fields[1] = "other_lib__inv_1"
    return [lines[0], "\t".join(fields)] + lines[2:]


def power_failed(report):
    report["checks"]["power"]["status"] = "fail"


def other_run(report):
    for item in report["checks"]["power"]["items"]:
        if item["name"] == "total":
            item["text"] = item["text"].replace("on the run test=idle,", "on the run test=workload,")


def other_layout(report):
    for name in report["inputs"]:
        if name.endswith(".odb"):
            report["inputs"][name] = "0" * 64


def no_table(folder):
    (folder / "power" / "instances.tsv").unlink()


# name, damage to the idle copy, extra arguments, text that the failure must print
CASES = [
    ("missing_table", no_table, [], "instances.tsv: [Errno 2]"),
    ("unparsable_number", lambda folder: edit_table(folder, bad_number), [], "is not a number"),
    ("short_row", lambda folder: edit_table(folder, short_row), [], "5 fields, expected 6"),
    ("unknown_cell", lambda folder: edit_table(folder, unknown_cell), [], "neither a standard cell nor a macro"),
    ("power_check_failed", lambda folder: edit_report(folder, power_failed), [], "the power check is fail"),
    ("wrong_run", lambda folder: edit_report(folder, other_run), [], "not measured on the run test=idle"),
    ("other_layout", lambda folder: edit_report(folder, other_layout), [], "read different files"),
]


def run(workload, idle, extra):
    command = [sys.executable, str(SCRIPT), str(workload), str(idle), *extra]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)


def main():
    if len(sys.argv) != 3:
        print("usage: run_bad_inputs.py WORKLOAD_OUT IDLE_OUT")
        return 2
    workload, idle = Path(sys.argv[1]), Path(sys.argv[2])
    missed = []
    with tempfile.TemporaryDirectory(prefix="idle_ratio_") as scratch:
        for name, damage, extra, expected in CASES:
            copy = Path(scratch) / name
            copy.mkdir()
            shutil.copy(idle / "report.json", copy / "report.json")
            (copy / "power").mkdir()
            shutil.copy(idle / "power" / "instances.tsv", copy / "power" / "instances.tsv")
            damage(copy)
            result = run(workload, copy, extra)
            output = result.stdout + result.stderr
            caught = result.returncode == 1 and expected in output and "IDLE RATIO FAIL" in output
            print(f"{'caught' if caught else 'MISSED'} {name}: {result.stderr.strip() or result.stdout.strip()}")
            if not caught:
                missed.append(name)

    # the workload measured against itself is far above the limit
    result = run(workload, workload, ["--idle-run", "test=workload"])
    caught = result.returncode == 1 and "idle ratio 100.00%" in result.stdout and "IDLE RATIO FAIL" in result.stdout
    print(f"{'caught' if caught else 'MISSED'} over_limit: {result.stdout.strip().splitlines()[-2:]}")
    if not caught:
        missed.append("over_limit")

    print(f"BAD INPUTS {'FAIL' if missed else 'PASS'}: {len(CASES) + 1 - len(missed)} of {len(CASES) + 1} caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
