#!/usr/bin/env python3
"""usage: def_masters.py BEFORE.def AFTER.def"""
import re
import sys
from collections import Counter

COMPONENT = re.compile(r"^(\s*-\s+\S+\s+)(\S+)(\s.*)$")
FLAVOR = re.compile(r"^(.*_ASAP7_75t_)(SL|L|R)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CLOCK_CELL = re.compile(r"^(clkbuf_|clkload|macro_clock)")


# The sections that placement and routing write, line by line. Fill and
# routing obstructions may differ in the header and are not compared.
def sections(path):
    keep = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
    name = None
    lines = []
    with open(path) as layout:
        for line in layout:
            word = line.split(None, 1)[0] if line.strip() else ""
            if name is None and word in keep:
                name = word
                lines.append((name, line.rstrip("\n")))
                continue
            if name is not None:
                lines.append((name, line.rstrip("\n")))
                if line.strip() == f"END {name}":
                    name = None
    return lines


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    before, after = sections(sys.argv[1]), sections(sys.argv[2])
    if not before or not after:
        sys.exit("def_masters: FAIL, no COMPONENTS, PINS or NETS section read")
    if len(before) != len(after):
        sys.exit(f"def_masters: FAIL, {len(before)} lines against {len(after)} in the compared sections")

    changes = Counter()
    faults = []
    for (section, old), (_, new) in zip(before, after):
        if old == new:
            continue
        old_match, new_match = COMPONENT.match(old), COMPONENT.match(new)
        if section != "COMPONENTS" or not old_match or not new_match \
                or old_match.group(1) != new_match.group(1) or old_match.group(3) != new_match.group(3):
            faults.append(f"{section}: '{old.strip()}' became '{new.strip()}'")
            continue
        old_master, new_master = old_match.group(2), new_match.group(2)
        old_flavor, new_flavor = FLAVOR.match(old_master), FLAVOR.match(new_master)
        if not old_flavor or not new_flavor or old_flavor.group(1) != new_flavor.group(1):
            faults.append(f"{old_match.group(1).split()[1]}: {old_master} became {new_master}, not a flavor of the same cell")
        elif SEQUENTIAL.match(old_master) or CLOCK_CELL.match(old_match.group(1).split()[1]):
            faults.append(f"{old_match.group(1).split()[1]}: {old_master} is a flop or a cell of the clock tree")
        else:
            changes[f"{old_flavor.group(2)} to {new_flavor.group(2)}"] += 1

    for kind, count in sorted(changes.items()):
        print(f"def_masters: {count} cells {kind}")
    if faults:
        for fault in faults[:10]:
            print(f"def_masters: {fault}")
        sys.exit(f"def_masters: FAIL, {len(faults)} differences other than a logic cell's flavor")
    if not changes:
        sys.exit("def_masters: FAIL, the two layouts have the same masters")
    print(f"def_masters: PASS, {sum(changes.values())} masters changed, placement and wiring equal")


if __name__ == "__main__":
    main()
