"""Run-time copy of an SRAM LEF with an antenna gate area on every input pin.

The kit's SRAM views carry no antenna values, so nets into them could break
the antenna rule in the GDS while the router's check passes. Each input pin
gets the area of a small gate, which makes the router repair those nets.

    python3 flow/sram_lef.py SOURCE.lef COPY.lef
"""

import sys

GATE_AREA = 0.06

source, copy = sys.argv[1:3]
lines = []
added = 0
with open(source) as handle:
    for line in handle:
        lines.append(line)
        if line.strip() == "DIRECTION INPUT ;":
            indent = line[: len(line) - len(line.lstrip())]
            lines.append(f"{indent}ANTENNAGATEAREA {GATE_AREA} ;\n")
            added += 1
if added == 0:
    raise SystemExit(f"sram_lef: no input pin found in {source}")
with open(copy, "w") as handle:
    handle.writelines(lines)
print(f"sram_lef: {added} input pins in {copy}")
