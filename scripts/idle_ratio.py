#!/usr/bin/env python3
import argparse
import json
import math
import sys
from pathlib import Path

LIMIT_PCT = 15.0
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STANDARD_CELL_PREFIX = "sky130_fd_sc_hd__"
FIGURES = ["power_mw", "macro_power_mw", "pad_power_mw", "clock_power_mw", "workload_ns"]


class Unusable(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unusable(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        raise Unusable(f"{where}: {text!r} is not a finite number")
    return value


def read_report(folder, run):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Unusable(f"{path}: {error}")
    check = report.get("checks", {}).get("power")
    if not isinstance(check, dict):
        raise Unusable(f"{path} has no power check")
    if check.get("status") != "pass":
        failed = "; ".join(item.get("text", "") for item in check.get("items", []) if item.get("status") != "pass")
        raise Unusable(f"{path}: the power check is {check.get('status')}" + (f" ({failed})" if failed else ""))
    total = [item.get("text", "") for item in check.get("items", []) if item.get("name") == "total"]
    if len(total) != 1 or f" on the run {run}," not in total[0]:
        raise Unusable(f"{path}: power was not measured on the run {run} ({'; '.join(total) or 'no total item'})")
    figures = {}
    for name in FIGURES:
        value = check.get("figures", {}).get(name, report.get("figures", {}).get(name))
        # signoff 1.6 writes each figure as {"value": ..., "recorded": ..., "scale": ...}
        if isinstance(value, dict):
            value = value.get("value")
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise Unusable(f"{path}: figure {name} is missing or not a number ({value!r})")
        figures[name] = float(value)
    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or not any(name.endswith((".odb", ".def")) for name in inputs):
        raise Unusable(f"{path} names no layout among its inputs")
    return figures, inputs, total[0]


def read_instances(folder, macros):
    path = folder / "power" / "instances.tsv"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Unusable(f"{path}: {error}")
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Unusable(f"{path}: header is not {' '.join(COLUMNS)}")
    cells = {"count": 0, "total_w": 0.0, "leakage_w": 0.0}
    for line_number, line in enumerate(lines[1:], 2):
        where = f"{path} line {line_number}"
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise Unusable(f"{where}: {len(fields)} fields, expected {len(COLUMNS)}: {line!r}")
        internal, switching, leakage, total = (number(field, where) for field in fields[2:])
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-12:
            raise Unusable(f"{where}: total_w is not the sum of its parts: {line!r}")
        cell = fields[1]
        if cell in macros:
            continue
        if not cell.startswith(STANDARD_CELL_PREFIX):
            raise Unusable(f"{where}: cell {cell} is neither a standard cell nor a macro of design.json")
        cells["count"] += 1
        cells["total_w"] += total
        cells["leakage_w"] += leakage
    if cells["count"] == 0:
        raise Unusable(f"{path} has no standard cell")
    return cells


def measure(folder, run, macros):
    figures, inputs, total = read_report(folder, run)
    cells = read_instances(folder, macros)
    standard_mw = cells["total_w"] * 1e3

    # The figures add each SRAM's power.macro_mw to the macro group, which the table leaves out.
    from_figures = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    if abs(from_figures - standard_mw) > 1e-3 * standard_mw + 1e-9:
        raise Unusable(f"{folder}: instances.tsv gives {standard_mw:.6g} mW of standard cells, "
                       f"the report's figures {from_figures:.6g} mW")
    return {"folder": folder, "run": run, "inputs": inputs, "total": total, "cells": cells["count"],
            "standard_mw": standard_mw, "clock_mw": figures["clock_power_mw"],
            "leakage_mw": cells["leakage_w"] * 1e3, "window_ns": figures["workload_ns"]}


def same_inputs(workload, idle):
    shared = workload["inputs"].keys() & idle["inputs"].keys()
    layouts = [name for name in shared if name.endswith((".odb", ".def"))]
    if not layouts:
        raise Unusable("the two runs name no common layout among their inputs")
    differing = sorted(name for name in shared if workload["inputs"][name] != idle["inputs"][name])
    if differing:
        raise Unusable(f"the two runs read different files: {', '.join(differing)}")


def main():
    parser = argparse.ArgumentParser(description="standard-cell idle power against sustained-workload power")
    parser.add_argument("workload", type=Path, help="out folder of the power check on the workload run")
    parser.add_argument("idle", type=Path, help="out folder of the power check on the idle run")
    parser.add_argument("--workload-run", default="test=workload")
    parser.add_argument("--idle-run", default="test=idle")
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    arguments = parser.parse_args()

    try:
        try:
            macros = set(json.loads(arguments.design.read_text())["macros"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise Unusable(f"{arguments.design}: no list of macros ({error})")
        workload = measure(arguments.workload, arguments.workload_run, macros)
        idle = measure(arguments.idle, arguments.idle_run, macros)
        same_inputs(workload, idle)
        if workload["cells"] != idle["cells"]:
            raise Unusable(f"the runs count {workload['cells']} and {idle['cells']} standard cells")
    except Unusable as error:
        print(f"idle_ratio: {error}", file=sys.stderr)
        print("IDLE RATIO FAIL (not measured)")
        return 1

    print(f"{'run':<14} {'window ns':>12} {'cells mW':>10} {'clock mW':>10} {'clock %':>8} {'leakage mW':>11}")
    for result in (workload, idle):
        share = 100 * result["clock_mw"] / result["standard_mw"]
        print(f"{result['run']:<14} {result['window_ns']:>12.0f} {result['standard_mw']:>10.4f} "
              f"{result['clock_mw']:>10.4f} {share:>8.1f} {result['leakage_mw']:>11.4f}")
    print(f"standard cells: {idle['cells']}, clock network cells included, SRAM macros excluded")

    ratio_pct = 100 * idle["standard_mw"] / workload["standard_mw"]
    verdict = "PASS" if ratio_pct <= LIMIT_PCT else "FAIL"
    print(f"idle ratio {ratio_pct:.2f}% (limit {LIMIT_PCT:.0f}%)")
    print(f"IDLE RATIO {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
