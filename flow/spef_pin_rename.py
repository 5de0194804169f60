"""Rename instances in a SPEF file, and their output pin Y to X.

The route ECO rebuilds clock inverters as buffers (pair_parents in
flow/route.tcl, runs record 22): each new cell takes a new name and keeps
the old cell's nets, and so their extracted wires, but the SPEF names the
old cell and its output pin (old:Y). This writes a copy in which each
listed old name, in the file's name map, becomes the new one and its Y
pin references become X, so that the timer reads those nets whole again.
It stops when a listed name is not in the name map, when the file has no
name map, or when no pin is renamed.

    python3 flow/spef_pin_rename.py IN.spef RENAMES.txt OUT.spef

RENAMES.txt holds one 'old new' pair a line.
"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, renames_file, target = sys.argv[1:]
    renames = {}
    with open(renames_file) as f:
        for number, line in enumerate(f, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                sys.exit("spef_pin_rename: %s line %d is not 'old new'" % (renames_file, number))
            renames[fields[0]] = fields[1]
    if not renames:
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
                    if match.group(2) in renames:
                        index[match.group(2)] = match.group(1)
                        line = "*%s %s\n" % (match.group(1), renames[match.group(2)])
                    out.write(line)
                    continue
                state = "body"
                missing = set(renames) - set(index)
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
    print("spef_pin_rename: %d instances renamed, %d pin references" % (len(index), renamed))


if __name__ == "__main__":
    main()
