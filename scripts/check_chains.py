import argparse
import os
import re
import sys

import odb

BUFFER = re.compile(r"__(clk)?(buf|bufbuf|dlygate4sd\d|clkdlybuf4s\d+|dlymetal6s\d+s)_\d+$")
INVERTER = re.compile(r"__(clk)?inv(lp)?_\d+$|__bufinv_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
# the clk_cfg gate starts a tree of its own
CFG_GATE = "u_clkrst/u_cfg_gate/u_icg"
LOCKUP = re.compile(r"__dlxtn_\d+$")

results = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
    results.append(passed)


def read_description(path):
    chains = []
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "chain" and len(fields) == 4 and fields[1] == str(len(chains)):
            chains.append({"in": fields[2], "out": fields[3], "elements": []})
        elif fields[0] in ("flop", "lockup") and len(fields) == 3 and chains:
            chains[-1]["elements"].append((fields[0], fields[1], fields[2]))
        else:
            raise ValueError(f"{path}:{number}: cannot read '{line.rstrip()}'")
    return chains


def is_scan_flop(inst):
    master = inst.getMaster()
    return master.findMTerm("SCD") is not None and master.findMTerm("SCE") is not None


# back through buffers and inverters to the first other driver, given as its
# terminal (ITerm, BTerm or None), its net and the count of inverters passed
def source(net):
    inversions = 0
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        driver = net.getFirstOutput()
        if driver is None:
            inputs = [term for term in net.getBTerms() if term.getIoType() == "INPUT"]
            return (inputs[0] if inputs else None), net, inversions
        master = driver.getInst().getMaster().getName()
        if BUFFER.search(master):
            net = driver.getInst().findITerm("A").getNet()
        elif INVERTER.search(master):
            net = driver.getInst().findITerm("A").getNet()
            inversions += 1
        else:
            return driver, net, inversions
    return None, net, inversions


clock_roots = {}


def clock_root(net):
    name = net.getName()
    if name not in clock_roots:
        inversions = 0
        while True:
            driver, net, more = source(net)
            inversions += more
            if driver is not None and not isinstance(driver, odb.dbBTerm) and \
                    CLOCK_GATE.search(driver.getInst().getMaster().getName()) and \
                    driver.getInst().getName() != CFG_GATE:
                net = driver.getInst().findITerm("CLK").getNet()
                continue
            break
        clock_roots[name] = net.getName() + ("~" if inversions % 2 else "")
    return clock_roots[name]


def first_stages(block, flops):
    by_parent = {}
    for inst in flops:
        name = inst.getName()
        by_parent.setdefault(name[:name.rfind("/")], []).append(inst)
    stages = set()
    for module_inst in block.getModInsts():
        if not module_inst.getMaster().getName().startswith("sync_cell"):
            continue
        members = by_parent.get(module_inst.getHierarchicalName(), [])
        names = {inst.getName() for inst in members}
        for inst in members:
            for load in inst.findITerm("Q").getNet().getITerms():
                other = load.getInst().getName()
                if load.getMTerm().getName() == "D" and other in names and other != inst.getName():
                    stages.add(inst.getName())
    return stages


# from scan_out back to scan_in, giving the elements in shift order
def trace(block, chain):
    port = block.findBTerm(chain["out"])
    if port is None or port.getNet() is None:
        return None, f"{chain['out']} is missing or unconnected"
    elements = []
    visited = set()
    net = port.getNet()
    while True:
        driver, net, inversions = source(net)
        if inversions % 2:
            return None, f"odd inversion ahead of net {net.getName()}"
        if driver is None:
            return None, f"net {net.getName()} has no driver"
        if isinstance(driver, odb.dbBTerm):
            if driver.getName() != chain["in"]:
                return None, f"chain starts at {driver.getName()}, not {chain['in']}"
            break
        inst = driver.getInst()
        name = inst.getName()
        if name in visited:
            return None, f"loop through {name}"
        visited.add(name)
        pin = driver.getMTerm().getName()
        if is_scan_flop(inst) and pin == "Q":
            elements.append(("flop", inst))
            net = inst.findITerm("SCD").getNet()
        elif LOCKUP.search(inst.getMaster().getName()) and pin == "Q":
            elements.append(("lockup", inst))
            net = inst.findITerm("D").getNet()
        else:
            return None, f"{name}/{pin} ({inst.getMaster().getName()}) drives the chain"
        if net is None:
            return None, f"{name} has an open scan input"
    return list(reversed(elements)), ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("chains")
    parser.add_argument("--count", type=int, default=8)
    parser.add_argument("--tolerance", type=float, default=0.10)
    parser.add_argument("--scan-enable", default="scan_en")
    args = parser.parse_args()

    try:
        chains = read_description(args.chains)
    except (OSError, ValueError) as error:
        check("description", False, str(error))
        return finish()
    check("description", True, f"{len(chains)} chains in {args.chains}")

    db = odb.dbDatabase.create()
    if not os.path.isfile(args.odb) or odb.read_db(db, args.odb) is None:
        check("database", False, f"cannot read {args.odb}")
        return finish()
    block = db.getChip().getBlock()
    flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
    domain = {inst.getName(): clock_root(inst.findITerm("CLK").getNet()) for inst in flops}
    stages = first_stages(block, flops)
    domains = sorted(set(domain.values()))
    counts = ", ".join(f"{root} {list(domain.values()).count(root)}" for root in domains)
    plain = sum(1 for inst in block.getInsts() if not is_scan_flop(inst)
                and inst.getMaster().findMTerm("CLK") is not None and inst.getMaster().findMTerm("Q") is not None)
    check("domains", not any(root.endswith("~") for root in domains),
          f"{len(flops)} scan flops, {counts}, {len(stages)} synchronizer first stages, "
          f"{plain} flops without scan")

    # scan enable
    wrong = []
    for inst in flops:
        driver, _, inversions = source(inst.findITerm("SCE").getNet())
        if not isinstance(driver, odb.dbBTerm) or driver.getName() != args.scan_enable or inversions % 2:
            wrong.append(inst.getName())
    check("scan enable", not wrong,
          f"{len(flops) - len(wrong)} of {len(flops)} SCE pins on {args.scan_enable}"
          + (f"; first other: {wrong[0]}" if wrong else ""))

    # chains in the database against the description
    traced = []
    for index, chain in enumerate(chains):
        elements, problem = trace(block, chain)
        if elements is None:
            check(f"chain {index} connection", False, problem)
            traced.append([])
            continue
        described = [(kind, name) for kind, name, _ in chain["elements"]]
        found = [(kind, inst.getName()) for kind, inst in elements]
        same = described == found
        detail = f"{chain['in']} to {chain['out']}, {len(found)} elements"
        if not same:
            position = next((i for i, (a, b) in enumerate(zip(described, found)) if a != b),
                            min(len(described), len(found)))
            detail += (f"; description and database differ at position {position}: "
                       f"{described[position] if position < len(described) else 'end'} against "
                       f"{found[position] if position < len(found) else 'end'}")
        check(f"chain {index} connection", same, detail)
        mislabelled = [name for kind, name, root in chain["elements"]
                       if kind == "flop" and domain.get(name) != root]
        if mislabelled:
            check(f"chain {index} domains", False,
                  f"{len(mislabelled)} flops described in another domain, first {mislabelled[0]}")
        traced.append(elements)

    # count and balance
    lengths = [sum(1 for kind, _ in elements if kind == "flop") for elements in traced]
    check("chain count", len(chains) == args.count and all(lengths),
          f"{sum(1 for length in lengths if length)} connected chains of {args.count}")
    if lengths and min(lengths) > 0:
        spread = max(lengths) / min(lengths) - 1
        check("balance", spread <= args.tolerance,
              f"lengths {' '.join(map(str, lengths))}, longest {spread:.2%} over shortest "
              f"(limit {args.tolerance:.0%})")
    else:
        check("balance", False, f"lengths {' '.join(map(str, lengths))}")

    # coverage
    seen = {}
    for elements in traced:
        for kind, inst in elements:
            if kind == "flop":
                seen[inst.getName()] = seen.get(inst.getName(), 0) + 1
    missing = [inst.getName() for inst in flops if inst.getName() not in seen]
    twice = [name for name, count in seen.items() if count > 1]
    check("coverage", not missing and not twice,
          f"{len(seen)} of {len(flops)} scan flops on a chain, {len(missing)} off, {len(twice)} on two"
          + (f"; first off: {missing[0]}" if missing else ""))

    # lockups at domain changes
    changes = 0
    problems = []
    lockups = 0
    for index, elements in enumerate(traced):
        launcher = None
        between = []
        for kind, inst in elements:
            if kind == "lockup":
                between.append(inst)
                continue
            if launcher is not None:
                a, b = domain[launcher.getName()], domain[inst.getName()]
                if a != b:
                    changes += 1
                    if not between:
                        problems.append(f"chain {index}: {launcher.getName()} ({a}) to {inst.getName()} ({b}) "
                                        f"without a lockup")
                for lockup in between:
                    lockups += 1
                    gate = clock_root(lockup.findITerm("GATE_N").getNet())
                    if gate != a:
                        problems.append(f"chain {index}: lockup {lockup.getName()} is clocked from {gate}, "
                                        f"the launching flop from {a}")
            launcher = inst
            between = []
        if between:
            problems.append(f"chain {index}: lockup {between[0].getName()} after the last flop")
    check("lockups", not problems,
          f"{changes} domain changes, {lockups} lockup latches" + (f"; {problems[0]}" if problems else ""))

    # chain ends
    ends = [elements[-1][1].getName() for elements in traced if elements]
    bad = [name for name in ends if name in stages]
    check("chain ends", bool(stages) and not bad and len(ends) == len(traced),
          f"{len(ends)} chain ends, {len(bad)} on a synchronizer first stage" + (f": {bad[0]}" if bad else ""))

    # a first stage must feed only its second stage, so no lockup may follow one
    before_lockup = []
    for elements in traced:
        for (kind, inst), (next_kind, _) in zip(elements, elements[1:]):
            if kind == "flop" and next_kind == "lockup" and inst.getName() in stages:
                before_lockup.append(inst.getName())
    check("first stages before lockups", not before_lockup,
          f"{len(before_lockup)} synchronizer first stages drive a lockup"
          + (f": {before_lockup[0]}" if before_lockup else ""))

    return finish()


def finish():
    passed = sum(results)
    failed = len(results) - passed
    print(f"check_chains: {passed} passed, {failed} failed")
    # OpenROAD's Python turns every SystemExit into status 1
    sys.stdout.flush()
    os._exit(1 if failed or not results else 0)


if __name__ == "__main__":
    main()
