"""Holds the flow's settings and a placed database to the floorplan targets.

Run under OpenROAD's Python:
    openroad -python scripts/check_floorplan.py SETTINGS FLOORPLAN_ODB PLACED_ODB
It prints one line per check and exits 1 if any fails.
"""

import re
import os
import sys

import odb

TARGET_UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.005
TARGET_ASPECT = 1.3
ASPECT_TOLERANCE = 0.01
ROW_INSET = 50.0
CHANNEL = 60.0
AXI_GAP = 200.0
CORNER_KEEPOUT = 300.0
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]

SOUTH_ROW = ["u_fir/u_tap0/u_ram", "u_fir/u_tap1/u_ram", "u_nlms/u_wre/u_ram", "u_nlms/u_wim/u_ram"]
NORTH_ROW = ["u_fir/u_tap2/u_ram", "u_fir/u_tap3/u_ram", "u_nlms/u_sbhist/u_ram", "u_nlms/u_spath/u_ram"]
MIDDLE = ["u_fir/u_hist/u_ram"]
FIR_MACROS = ["u_fir/u_tap0/u_ram", "u_fir/u_tap1/u_ram", "u_fir/u_tap2/u_ram", "u_fir/u_tap3/u_ram", "u_fir/u_hist/u_ram"]

PIN_SIDES = [
    (r"smp_in_.*|anc_out_.*|rst_fir_n", "west"),
    (r"axi_.*|irq|cfg_clk|clk_core|rst_core_n", "north"),
    (r"scan_.*|test_.*|clk_fir", "south"),
]
OCC_DOMAINS = {"u_clkrst/u_fir_occ/": "fir", "u_clkrst/u_core_occ/": "core"}

failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
    if not passed:
        failures.append(name)


def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if found and "[" not in found.group(2) and "$" not in found.group(2):
            settings[found.group(1)] = found.group(2).strip("{}")
    return settings


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        sys.exit(f"cannot read {path}")
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, rect):
    return [microns(block, v) for v in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())]


def cell_area(block):
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return area


def macro_area(block):
    return sum(
        microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight())
        for inst in block.getInsts()
        if inst.getMaster().isBlock()
    )


def pin_center(block, inst, pin_name):
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    xs, ys = [], []
    for mpin in master.findMTerm(pin_name).getMPins():
        for geometry in mpin.getGeometry():
            xs.append((geometry.xMin() + geometry.xMax()) / 2)
            ys.append((geometry.yMin() + geometry.yMax()) / 2)
    x, y = sum(xs) / len(xs), sum(ys) / len(ys)
    orient = inst.getOrient()
    if orient in ("MY", "R180"):
        x = width - x
    if orient in ("MX", "R180"):
        y = height - y
    bbox = inst.getBBox()
    return microns(block, bbox.xMin() + x), microns(block, bbox.yMin() + y)


def clock_domain(net, known):
    """The OCC that a clock net comes from, back through buffers and gates."""
    if net is None:
        return None
    name = net.getName()
    if name in known:
        return known[name]
    known[name] = None
    domain = None
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        prefix = next((p for p in OCC_DOMAINS if inst.getName().startswith(p)), None)
        if prefix:
            domain = OCC_DOMAINS[prefix]
            break
        for pin in ("CLK", "A"):
            source = inst.findITerm(pin)
            if source is not None:
                domain = clock_domain(source.getNet(), known)
                break
    known[name] = domain
    return domain


def domain_regions(block, macro_boxes):
    """Registers and macros on the wrong side of the domain boundary."""
    found = odb.dbDoubleProperty.find(block, "domain_boundary")
    if found is None:
        check("domain boundary", False, "the database has no domain_boundary property")
        return
    boundary = found.getValue()
    fir_east = max(macro_boxes[name][2] for name in FIR_MACROS)
    core_west = min(b[0] for name, b in macro_boxes.items() if name not in FIR_MACROS)
    check("domain boundary", fir_east < boundary < core_west,
          f"x {boundary:.2f}, between the fir macros (to {fir_east:.2f}) and the core macros (from {core_west:.2f})")
    limit = round(boundary * block.getDbUnitsPerMicron())
    known = {}
    counts = {"fir": 0, "core": 0}
    outside = []
    for inst in block.getInsts():
        master = inst.getMaster()
        pin = "clk1" if master.isBlock() else "CLK"
        if master.findMTerm(pin) is None or re.search(r"dlclkp|dlxtn", master.getName()):
            continue
        domain = clock_domain(inst.findITerm(pin).getNet(), known)
        if domain is None:
            continue
        counts[domain] += 1
        bbox = inst.getBBox()
        if (domain == "fir" and bbox.xMax() > limit) or (domain == "core" and bbox.xMin() < limit):
            outside.append(f"{inst.getName()} ({domain}, x {microns(block, bbox.xMin()):.2f})")
    check("domain regions", not outside and counts["fir"] and counts["core"],
          f"{counts['fir']} fir and {counts['core']} core registers and macros, "
          f"{len(outside)} on the wrong side of x {boundary:.2f} {outside[:3]}")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    settings = read_settings(sys.argv[1])
    floorplan = load(sys.argv[2])
    placed = load(sys.argv[3])

    # settings
    for key, target in [("utilization", TARGET_UTILIZATION), ("aspect", TARGET_ASPECT),
                        ("row_inset", ROW_INSET), ("channel", CHANNEL), ("axi_gap", AXI_GAP),
                        ("corner_keepout", CORNER_KEEPOUT)]:
        value = float(settings.get(key, "nan"))
        passed = value == target if key in ("utilization", "aspect") else value >= target
        check(f"setting {key}", passed, f"{value} against {target}")
    layers = settings.get("signal_layers", "").split()
    check("setting signal_layers", layers == ["met1", "met4"], f"{layers} against met1 to met4")

    # outline
    core = box(floorplan, floorplan.getCoreArea())
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    aspect = core_width / core_height
    check("aspect", abs(aspect - TARGET_ASPECT) <= ASPECT_TOLERANCE,
          f"{core_width:.1f} x {core_height:.1f} um, {aspect:.4f}:1")
    utilization = (cell_area(floorplan) + macro_area(floorplan)) / (core_width * core_height)
    check("starting utilization", abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"{utilization:.4f} at the floorplan, cells and taps plus macros over the core")
    placed_core = box(placed, placed.getCoreArea())
    check("same outline", placed_core == core, f"placed core {placed_core}")

    # macros
    die = box(placed, placed.getDieArea())
    halo = float(settings.get("macro_halo", "0"))
    macros = {inst.getName(): inst for inst in placed.getInsts() if inst.getMaster().isBlock()}
    planned = SOUTH_ROW + NORTH_ROW + MIDDLE
    check("macros", sorted(macros) == sorted(planned), f"{len(macros)} found, {len(planned)} planned")
    boxes = {name: box(placed, inst.getBBox()) for name, inst in macros.items()}
    grid = placed.getTech().getManufacturingGrid()
    for name, inst in macros.items():
        x1, y1, x2, y2 = boxes[name]
        legal = (inst.getPlacementStatus() == "FIRM" or inst.isFixed()) and \
            core[0] <= x1 and x2 <= core[2] and core[1] <= y1 and y2 <= core[3] and \
            inst.getLocation()[0] % grid == 0 and inst.getLocation()[1] % grid == 0
        overlaps = [other for other, b in boxes.items() if other != name and
                    x1 < b[2] and b[0] < x2 and y1 < b[3] and b[1] < y2]
        check(f"legal {name}", legal and not overlaps,
              f"{inst.getPlacementStatus()} at {x1:.2f} {y1:.2f}, {inst.getOrient()}, overlaps {overlaps}")

    if all(name in boxes for name in planned):
        south_inset = min(boxes[name][1] - core[1] for name in SOUTH_ROW)
        north_inset = min(core[3] - boxes[name][3] for name in NORTH_ROW)
        check("south row inset", south_inset >= ROW_INSET, f"{south_inset:.2f} um")
        check("north row inset", north_inset >= ROW_INSET, f"{north_inset:.2f} um")
        for row in (SOUTH_ROW, NORTH_ROW):
            ordered = sorted(row, key=lambda name: boxes[name][0])
            for left, right in zip(ordered, ordered[1:]):
                gap = boxes[right][0] - boxes[left][2]
                check(f"channel {left} {right}", gap >= CHANNEL, f"{gap:.2f} um")
        gap = boxes["u_nlms/u_spath/u_ram"][0] - boxes["u_nlms/u_sbhist/u_ram"][2]
        check("axi gap", gap >= AXI_GAP, f"{gap:.2f} um between u_sbhist and u_spath")
        middle = (core[0] + core[2]) / 2
        for name in planned:
            centre = (boxes[name][0] + boxes[name][2]) / 2
            west = name in FIR_MACROS
            check(f"half {name}", (centre < middle) == west, f"centre at {centre:.1f}, die middle {middle:.1f}")
        hist = boxes["u_fir/u_hist/u_ram"]
        band = (max(boxes[name][3] for name in SOUTH_ROW), min(boxes[name][1] for name in NORTH_ROW))
        offset = abs((hist[1] + hist[3]) / 2 - sum(band) / 2)
        check("u_hist in the central band", offset <= 7.0, f"{offset:.2f} um off its middle")

    # orientation: read data faces the central band, read clock faces the root
    roots = {}
    for name, side in (("clk_fir", "fir"), ("clk_core", "core")):
        bterm = placed.findBTerm(name)
        roots[side] = [(b[0] + b[2]) / 2 for b in [box(placed, bterm.getBPins()[0].getBBox())]] + \
            [(b[1] + b[3]) / 2 for b in [box(placed, bterm.getBPins()[0].getBBox())]]
    for name, inst in macros.items():
        x1, y1, x2, y2 = boxes[name]
        read_y = pin_center(placed, inst, "dout1[0]")[1]
        if name in SOUTH_ROW:
            facing = read_y > (y1 + y2) / 2
        elif name in NORTH_ROW:
            facing = read_y < (y1 + y2) / 2
        else:
            facing = True
        root = roots["fir" if name in FIR_MACROS else "core"]
        clock = pin_center(placed, inst, "clk1")
        mirrored_x = x1 + x2 - clock[0]
        nearer = abs(clock[0] - root[0]) <= abs(mirrored_x - root[0])
        check(f"orientation {name}", facing and nearer,
              f"{inst.getOrient()}, read data {'faces' if facing else 'turns away from'} the band, "
              f"clk1 {'nearer' if nearer else 'farther'} to the root at x {root[0]:.0f}")

    # domain regions
    if all(name in boxes for name in planned):
        domain_regions(placed, boxes)

    # keep-outs
    intruders = []
    corner_registers = []
    for inst in placed.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        x1, y1, x2, y2 = box(placed, inst.getBBox())
        for name, b in boxes.items():
            if x1 < b[2] + halo and b[0] - halo < x2 and y1 < b[3] + halo and b[1] - halo < y2:
                intruders.append(inst.getName())
        if master.isSequential():
            cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
            near_x = min(cx - die[0], die[2] - cx) < CORNER_KEEPOUT
            near_y = min(cy - die[1], die[3] - cy) < CORNER_KEEPOUT
            if near_x and near_y:
                corner_registers.append(inst.getName())
    check("macro halo", not intruders, f"{len(intruders)} cells within {halo} um of a macro {intruders[:3]}")
    check("die corners", not corner_registers,
          f"{len(corner_registers)} registers within {CORNER_KEEPOUT} um of a die corner {corner_registers[:3]}")

    # pins
    edges = {"west": die[0], "east": die[2], "south": die[1], "north": die[3]}
    gap_x = None
    if "u_nlms/u_sbhist/u_ram" in boxes and "u_nlms/u_spath/u_ram" in boxes:
        gap_x = (boxes["u_nlms/u_sbhist/u_ram"][2], boxes["u_nlms/u_spath/u_ram"][0])
    for bterm in placed.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {bpin.getBoxes()[0].getTechLayer().getName() for bpin in bterm.getBPins()}
            check(f"supply pins {name}", layers == {"met5"}, f"on {sorted(layers)}")
            continue
        side = next((s for pattern, s in PIN_SIDES if re.fullmatch(pattern, name)), None)
        pins = bterm.getBPins()
        if not pins:
            check(f"pin {name}", False, "not placed")
            continue
        b = box(placed, pins[0].getBBox())
        layer = pins[0].getBoxes()[0].getTechLayer().getName()
        distance = {"west": b[0] - die[0], "east": die[2] - b[2], "south": b[1] - die[1], "north": die[3] - b[3]}
        actual = min(distance, key=distance.get)
        passed = side == actual and layer in SIGNAL_LAYERS
        where = f"on the {actual} edge, {layer}"
        if passed and side == "north" and gap_x:
            passed = gap_x[0] <= b[0] and b[2] <= gap_x[1]
            where += f", x {b[0]:.1f} in the gap {gap_x[0]:.1f} to {gap_x[1]:.1f}"
        if passed and side == "south":
            third = (die[2] - die[0]) / 3
            passed = die[0] + third <= b[0] <= die[2] - third
            where += ", middle third" if passed else ", outside the middle third"
        check(f"pin {name}", passed, f"{where}, planned {side}")

    # routing layers
    above = set()
    for net in placed.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for shape in wire.getShapes() if hasattr(wire, "getShapes") else []:
            layer = shape.getTechLayer()
            if layer is not None and layer.getName() not in SIGNAL_LAYERS + ["li1"]:
                above.add(net.getName())
    check("signal routing layers", not above, f"{len(above)} signal nets above met4")

    print(f"{len(failures)} checks failed" if failures else "all checks passed")
    # openroad -python reports any SystemExit as an error, so only a failure exits
    if failures:
        sys.stdout.flush()
        os._exit(1)


main()
