"""Rename the output pin Y to X of listed instances in a SPEF file.

A probe that rebuilds clock inverters as buffers in place (runs record 22,
scripts/clock_pair_probe.tcl) keeps each net's extracted wires, but the
SPEF names the old output pin (inst:Y) and the timer then leaves those
nets partly unannotated. This writes a copy with inst:X for the listed
instances, through the file's name map. It stops when an instance is not
in the name map or none of its pins is renamed.

    python3 scripts/spef_pin_rename.py IN.spef NAMES.txt OUT.spef
"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, names_file, target = sys.argv[1:]
    with open(names_file) as f:
        names = set(f.read().split())
    if not names:
        sys.exit("spef_pin_rename: no instance listed")
    index = {}
    renamed = 0
    pattern = None
    state = "head"
    with open(source) as inp, open(target, "w") as out:
        for line in inp:
            if state == "head":
                if line.startswith("*NAME_MAP"):
                    state = "map"
                out.write(line)
                continue
            if state == "map":
                match = re.match(r"\*(\d+) (\S+)$", line)
                if match:
                    if match.group(2) in names:
                        index[match.group(2)] = match.group(1)
                    out.write(line)
                    continue
                state = "body"
                missing = names - set(index)
                if missing:
                    sys.exit("spef_pin_rename: not in the name map: " + " ".join(sorted(missing)))
                pattern = re.compile(r"\*(%s):Y\b" % "|".join(index.values()))
            line, count = pattern.subn(lambda m: "*" + m.group(1) + ":X", line)
            renamed += count
            out.write(line)
    if state != "body":
        sys.exit("spef_pin_rename: %s has no name map or no body" % source)
    if renamed == 0:
        sys.exit("spef_pin_rename: no pin renamed")
    print("spef_pin_rename: %d instances, %d pin references renamed" % (len(index), renamed))


if __name__ == "__main__":
    main()
