#!/usr/bin/env python3

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / "tests" / "scan" / "shift_tb.sv"
SRAM_MODELS = sorted((ROOT / "tb" / "models").glob("*.v"))
TIMEOUT_S = 1800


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


def read_chains(path):
    chains = []
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "chain" and len(fields) == 4:
            chains.append({"in": fields[2], "out": fields[3], "flops": []})
        elif fields[0] == "flop" and len(fields) == 3 and chains:
            chains[-1]["flops"].append(fields[1])
        elif fields[0] == "lockup" and len(fields) == 3 and chains:
            continue
        else:
            raise RuntimeError(f"{path}:{number}: cannot read '{line.rstrip()}'")
    for index, chain in enumerate(chains):
        if chain["in"] != f"scan_in[{index}]" or chain["out"] != f"scan_out[{index}]":
            raise RuntimeError(f"chain {index} runs from {chain['in']} to {chain['out']}")
    return chains


def write_netlist(odb_path, netlist, build):
    script = build / "write_netlist.tcl"
    script.write_text(f"read_db {odb_path}\nwrite_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)],
                            capture_output=True, text=True, timeout=TIMEOUT_S)
    (build / "write_netlist.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not netlist.is_file():
        raise RuntimeError(f"write_verilog failed, see {build / 'write_netlist.log'}")


def verilog_name(name):
    name = name.replace("\\", "")
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


# The flop takes its own Q on SCD again, which holds it through the shift.
def cut_link(netlist, flop, target):
    text = netlist.read_text()
    found = re.search(rf" {re.escape(verilog_name(flop))}\s*\(", text)
    if not found:
        raise RuntimeError(f"{flop} is not in {netlist}")
    start = found.start()
    end = text.find(");", start)
    cell = text[start:end]
    q = re.search(r"\.Q\(([^()]*)\)", cell)
    scd = re.search(r"\.SCD\(([^()]*)\)", cell)
    if not q or not scd:
        raise RuntimeError(f"{flop} has no Q or SCD connection")
    cell = cell[:scd.start(1)] + q.group(1) + cell[scd.end(1):]
    target.write_text(text[:start] + cell + text[end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=str(ROOT / "build/flow/anc/place.odb"))
    parser.add_argument("--chains", default=str(ROOT / "build/flow/anc/chains.txt"))
    parser.add_argument("--netlist", help="simulate this netlist instead of one written from --odb")
    parser.add_argument("--cut", metavar="CHAIN:POSITION", help="cut the link into this flop of a chain")
    parser.add_argument("--build", default=str(ROOT / "build/scan/shift"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    begin = time.monotonic()

    chains = read_chains(args.chains)
    if len(chains) != 8:
        raise RuntimeError(f"{len(chains)} chains described, the block has 8 scan ports")
    lengths = [len(chain["flops"]) for chain in chains]

    # netlist
    if args.netlist:
        netlist = Path(args.netlist)
    else:
        netlist = build / "netlist.v"
        write_netlist(args.odb, netlist, build)
    if args.cut:
        chain, position = (int(field) for field in args.cut.split(":"))
        flop = chains[chain]["flops"][position]
        cut = build / "netlist_cut.v"
        cut_link(netlist, flop, cut)
        netlist = cut
        print(f"cut: {flop} (chain {chain}, flop {position}) takes its own Q")

    # stimulus
    # Every chain shifts its own random bits for twice the longest chain, so
    # each bit passes every flop and leaves the chain.
    cycles = 2 * max(lengths) + 8
    generator = random.Random(args.seed)
    stimulus = [generator.getrandbits(8) for _ in range(cycles)]
    stimulus_file = build / "stimulus.hex"
    response_file = build / "response.txt"
    stimulus_file.write_text("".join(f"{bits:02x}\n" for bits in stimulus))
    response_file.unlink(missing_ok=True)

    # simulation
    # Icarus honours the kit's unit delay on flops and latches, which keeps a
    # flop behind a deeper gated clock from taking its neighbour's new value.
    # Verilator drops delays on primitive instances.
    image = build / "shift.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "shift_tb", "-o", str(image)]
    command += kit_models() + [str(model) for model in SRAM_MODELS] + [str(netlist), str(BENCH)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
    (build / "iverilog.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RuntimeError(f"iverilog failed, see {build / 'iverilog.log'}")
    result = subprocess.run(["vvp", "-n", str(image), f"+stimulus={stimulus_file}", f"+response={response_file}"],
                            capture_output=True, text=True, timeout=TIMEOUT_S)
    (build / "vvp.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or f"shift_tb: {cycles} shift cycles" not in result.stdout:
        raise RuntimeError(f"simulation did not finish, see {build / 'vvp.log'}")
    response = response_file.read_text().split()
    if len(response) != cycles or any(len(line) != 8 for line in response):
        raise RuntimeError(f"{response_file} has {len(response)} lines of {cycles}")

    # Line k of the response is scan_out after rising edge k, so a chain of L
    # flops returns the bit shifted in at edge k - L + 1.
    passed = failed = 0
    for index, length in enumerate(lengths):
        out = [line[7 - index] for line in response]
        expected = [str(bits >> index & 1) for bits in stimulus]
        misses = [k for k in range(length - 1, cycles) if out[k] != expected[k - length + 1]]
        early = [k for k in range(length - 1) if out[k] in "01"]
        good = not misses and not early
        detail = f"{length} flops, {cycles - length + 1} bits checked on {chains[index]['out']}"
        if misses:
            k = misses[0]
            detail += (f"; {len(misses)} wrong, first at cycle {k}: {out[k]} for {expected[k - length + 1]}")
            lag = next((lag for lag in range(1, cycles) if all(
                out[k] == expected[k - lag + 1] for k in range(max(lag - 1, cycles - 200), cycles))), None)
            detail += f"; the last 200 bits match a chain of {lag}" if lag else "; no chain length matches"
        if early:
            detail += f"; {len(early)} known bits before the chain was full"
        print(f"{'PASS' if good else 'FAIL'}  chain {index}: {detail}")
        passed, failed = passed + good, failed + (not good)

    print(f"time {time.monotonic() - begin:.0f} s for {cycles} shift cycles")
    print(f"run_shift: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL  {error}")
        print("run_shift: 0 passed, 1 failed")
        sys.exit(1)
