#!/usr/bin/env python3
"""Hold buffers of a routed level by role: the cells that hold repair inserted, each counted
once, by the pins that its chain of hold cells ends on."""
import argparse
import re
import sys

CLASSES = ["scan input", "flop D", "logic", "output port", "macro pin"]
SKIPPED = re.compile(r"(FILLER|DECAP|TAPCELL)")


def read_def(path):
    masters = {}
    nets = {}
    section = None
    current = None
    with open(path) as layout:
        for line in layout:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                fields = stripped.split()
                masters[fields[1]] = fields[2]
            elif section == "nets":
                # Connections come first, ahead of the net's first attribute
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    nets[current] = []
                    connections = True
                if current is not None and connections:
                    text = stripped
                    if "+" in text:
                        text = text.split("+")[0]
                        connections = False
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                        nets[current].append((instance, pin))
                if stripped.endswith(";"):
                    current = None
    if not masters or not nets:
        sys.exit(f"{path}: no components or nets read")
    return masters, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="lists of the cells that each hold repair inserted, one name a line")
    parser.add_argument("--bank-cells", type=int,
                        help="hold cells of one bank, for the block's figure of eight banks and the top")
    args = parser.parse_args()

    masters, nets = read_def(args.layout)
    hold_cells = {name for name in masters if re.match(r"hold\d+$", name)}
    for path in args.inserted:
        with open(path) as listing:
            hold_cells.update(line.strip() for line in listing if line.strip())
    hold_cells &= set(masters)
    for name in hold_cells:
        if not re.match(r"(BUF|HB)", masters[name]):
            sys.exit(f"{name} is a {masters[name]}, not a buffer")

    # The net that each hold cell drives
    driven = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance in hold_cells and pin == "Y":
                driven[instance] = net

    # The net on each buffer's or inverter's output, for the port buffers
    output_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if pin == "Y":
                output_net[instance] = net

    # Chains: a cell whose input comes from no hold cell heads one
    fed_by_hold = set()
    for cell, net in driven.items():
        for instance, pin in nets[net]:
            if instance in hold_cells and pin != "Y":
                fed_by_hold.add(instance)
    heads = sorted(hold_cells - fed_by_hold)

    counts = dict.fromkeys(CLASSES, 0)
    chains = dict.fromkeys(CLASSES, 0)
    seen = set()
    for head in heads:
        members = []
        ends = set()
        stack = [head]
        while stack:
            cell = stack.pop()
            if cell in seen:
                continue
            seen.add(cell)
            members.append(cell)
            if cell not in driven:
                sys.exit(f"hold cell {cell} drives no net")
            for instance, pin in nets[driven[cell]]:
                if instance == cell:
                    continue
                if instance in hold_cells:
                    stack.append(instance)
                elif instance == "PIN":
                    ends.add("output port")
                else:
                    master = masters.get(instance, "")
                    if re.match(r"(SDF|DFF|ASYNC_DFF|DHL|DLL)", master):
                        ends.add("scan input" if pin == "SI" else "flop D" if pin == "D" else "logic")
                    elif re.match(r"(fakeram|mmc_bank)", master):
                        ends.add("macro pin")
                    elif re.match(r"(BUF|INV)", master) and any(
                            other == "PIN" for other, _ in nets.get(output_net.get(instance), [])):
                        ends.add("output port")
                    else:
                        ends.add("logic")
        role = next((kind for kind in CLASSES if kind in ends), None)
        if role is None:
            sys.exit(f"the chain from {head} ends on nothing")
        counts[role] += len(members)
        chains[role] += 1
    if seen != hold_cells:
        sys.exit(f"{len(hold_cells - seen)} hold cells lie on no chain")

    placed = sum(1 for master in masters.values() if not SKIPPED.match(master))
    flops = sum(1 for master in masters.values() if re.match(r"(SDF|DFF)", master))
    print(f"{args.level}: {placed} placed cells ({flops} flops), {len(hold_cells)} hold cells in {len(heads)} chains")
    for kind in CLASSES:
        print(f"{args.level}: {kind:12} {counts[kind]:6} cells in {chains[kind]:5} chains")
    if args.bank_cells is not None:
        print(f"block: {8 * args.bank_cells + len(hold_cells)} hold cells (8 x {args.bank_cells} + {len(hold_cells)})")


if __name__ == "__main__":
    main()
