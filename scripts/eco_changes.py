#!/usr/bin/env python3
"""Instances that the timing ECO changed in a level, against its frozen base layout."""

import argparse
import re
import sys

# Fill, decap and tap cells carry no logic and are placed again in every round, so they are
# not instances of the level here.
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
MACRO = re.compile(r"^(fakeram_|mmc_bank$)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")

COMPONENT = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S | re.M)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
NET = re.compile(r"^\s*-\s+(\S+)(.*?);", re.S | re.M)
CONNECTION = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")


class Layout:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            sys.exit(f"eco_changes: can't read {path}: {error}")
        components = self.section(text, "COMPONENTS", path)
        self.cells = {}
        for match in COMPONENT.finditer(components):
            name, master, rest = match.groups()
            if PHYSICAL_ONLY.match(master):
                continue
            placement = PLACEMENT.search(rest)
            if not placement:
                sys.exit(f"eco_changes: {name} in {path} has no placement")
            self.cells[name] = (master, int(placement[2]), int(placement[3]), placement[4])
        if not self.cells:
            sys.exit(f"eco_changes: no cells in {path}")

        # Cells on a clock net: the tree's buffers, gates and sinks
        self.clock_cells = set()
        for match in NET.finditer(self.section(text, "NETS", path)):
            if re.search(r"\+\s+USE\s+CLOCK\b", match[2]):
                for instance in CONNECTION.findall(match[2]):
                    if instance != "PIN":
                        self.clock_cells.add(instance)

    @staticmethod
    def section(text, name, path):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            sys.exit(f"eco_changes: no {name} section in {path}")
        return match[1]

    def frozen(self, name):
        master = self.cells[name][0]
        return name in self.clock_cells or SEQUENTIAL.match(master) or MACRO.match(master)


def changes(before, after):
    """One entry a changed instance: added, removed, resized, swapped or moved."""
    found = {}
    for name, (master, x, y, orient) in after.cells.items():
        if name not in before.cells:
            found[name] = ("added", master)
            continue
        old_master, old_x, old_y, old_orient = before.cells[name]
        if old_master != master:
            same_size = VT_SUFFIX.sub("", old_master) == VT_SUFFIX.sub("", master)
            found[name] = ("swapped" if same_size else "resized", f"{old_master} -> {master}")
        elif (old_x, old_y, old_orient) != (x, y, orient):
            found[name] = ("moved", master)
    for name, (master, *_) in before.cells.items():
        if name not in after.cells:
            found[name] = ("removed", master)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("frozen", help="DEF of the frozen base")
    parser.add_argument("round", help="DEF of the round")
    parser.add_argument("--previous", help="DEF of the round before, for the round's own count")
    parser.add_argument("--limit-pct", type=float, default=4.0)
    arguments = parser.parse_args()

    frozen = Layout(arguments.frozen)
    current = Layout(arguments.round)
    total = changes(frozen, current)
    own = changes(Layout(arguments.previous), current) if arguments.previous else total
    instances = len(frozen.cells)
    limit = arguments.limit_pct * instances / 100.0

    kinds = {}
    for kind, _ in total.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"changes: {arguments.level}: {len(own)} instances changed in the round, "
          f"{len(total)} since the base ({100.0 * len(total) / instances:.2f}% of {instances}, limit {limit:.0f})")
    print("changes: since the base: " + (", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) or "none"))

    faults = []
    for name, (kind, detail) in sorted(total.items()):
        if name in frozen.cells and frozen.frozen(name):
            faults.append(f"{name} is in the clock tree, a register or a macro, and was {kind} ({detail})")
    if len(total) > limit:
        faults.append(f"{len(total)} instances changed since the base, over {arguments.limit_pct:g}% of {instances}")
    slvt = sum(1 for master, *_ in current.cells.values() if master.endswith("_ASAP7_75t_SL"))
    print(f"changes: SLVT {slvt} of {len(current.cells)} cells ({100.0 * slvt / len(current.cells):.1f}%)")
    if slvt > 0.25 * len(current.cells):
        faults.append(f"SLVT on {slvt} of {len(current.cells)} cells, over 25%")

    for fault in faults:
        print(f"changes: FAIL: {fault}")
    if faults:
        sys.exit(1)
    print("changes: pass")


if __name__ == "__main__":
    main()
