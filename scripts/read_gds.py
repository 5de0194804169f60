import re
import sys

import klayout.db as kdb

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


layout = kdb.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"{gds} can't be read: {error}")
    print("read-back gds: FAIL")
    sys.exit(1)

tops = [cell.name for cell in layout.top_cells()]
if tops != ["anc"]:
    fail(f"top cells are {tops}, not anc alone")
top = layout.cell("anc")

# sram layouts
# Each SRAM is merged from the kit with the size of its LEF, and placed as
# often as the netlist has it.
with open(netlist) as file:
    text = file.read()
for path in macro_lefs.split():
    with open(path) as file:
        macro = re.search(r"^MACRO (\S+).*?^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", file.read(), re.M | re.S)
    name = macro.group(1)
    cell = layout.cell(name)
    if cell is None:
        fail(f"no cell {name}")
        continue
    placed = sum(1 for instance in cell.each_parent_inst() if instance.parent_cell_index() == top.cell_index())
    expected = len(re.findall(rf"^\s*{name}\s", text, re.M))
    box = cell.dbbox()
    print(f"{name}: {placed} placed, {expected} in the netlist, {box.width():.3f} x {box.height():.3f} um")
    if cell.bbox().empty():
        fail(f"{name} is an empty cell")
    elif abs(box.width() - float(macro.group(2))) > 0.001 or abs(box.height() - float(macro.group(3))) > 0.001:
        fail(f"{name} is {box.width():.3f} x {box.height():.3f} um, its LEF {macro.group(2)} x {macro.group(3)} um")
    if placed != expected:
        fail(f"{name} is placed {placed} times, the netlist has {expected}")

# every cell below the top has content
empty = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).bbox().empty()]
if empty:
    fail(f"empty cells: {' '.join(sorted(empty))}")
print(f"cells below anc: {len(top.called_cells())}, empty: {len(empty)}")

# the outline is the abstract's
with open(lef) as file:
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", file.read(), re.M)
box = top.dbbox()
print(f"anc: {box.width():.3f} x {box.height():.3f} um, abstract {size.group(1)} x {size.group(2)} um")
if abs(box.width() - float(size.group(1))) > 0.001 or abs(box.height() - float(size.group(2))) > 0.001:
    fail("the layout's outline differs from the abstract's size")

if failures:
    print(f"read-back gds: FAIL, {len(failures)} failures")
    sys.exit(1)
print("read-back gds: PASS (top cell, SRAM layouts, no empty cell, outline)")
