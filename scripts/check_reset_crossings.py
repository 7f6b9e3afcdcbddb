#!/usr/bin/env python3
"""Find every register that samples the other clock domain's reset without a synchronizer."""
import argparse
import collections
import glob
import json
import os
import re
import subprocess
import sys

# Cells with an output bit per input bit, which keep a reset path to its own bit
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf"}
FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
SAMPLED = ("D", "EN", "SRST")
ASYNC = ("ARST", "ALOAD", "AD", "SET", "CLR")
SEQUENTIAL_OTHER = {"$dlatch", "$adlatch", "$dlatchsr", "$sr", "$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr",
                    "$memwr_v2", "$fsm", "$ff", "$anyinit"}

# The project's wrappers: a clock gate passes clk to gated_clk, and a reset synchronizer's flops
# or a data synchronizer's first stage may take a signal of another domain.
CLOCK_GATE = "mmc_clock_gate"
RESET_SYNC = "mmc_reset_sync"
DATA_SYNC = "mmc_sync"


def fail(message):
    print(f"RESET CROSSING FAIL: {message}")
    sys.exit(1)


def header_stubs(files, path):
    stubs = []
    for name in files:
        match = re.search(r"^module\s.*?\);", open(name).read(), re.S | re.M)
        if not match:
            fail(f"no module header in {name}")
        stubs.append(match.group(0) + "\nendmodule\n")
    with open(path, "w") as out:
        out.write("\n".join(stubs))


def module_lines(files):
    starts = collections.defaultdict(list)
    for name in files:
        for number, line in enumerate(open(name), 1):
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                starts[os.path.normpath(name)].append((number, match.group(1)))
    return starts


def module_of(source, starts):
    if not source:
        return None
    name, _, position = source.partition(":")
    line = int(position.split(".")[0]) if position else 0
    found = None
    for number, module in starts.get(os.path.normpath(name), []):
        if number <= line:
            found = module
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/mmc.json")
    parser.add_argument("--files", nargs="*")
    parser.add_argument("--top")
    parser.add_argument("--resets", nargs="*")
    parser.add_argument("--stubs", nargs="*", default=["tb/models/fakeram_256x128.sv", "tb/models/fakeram_32x46.sv",
                                                        "tb/cells/icg_cell_model.sv"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    top = args.top or design["top"]
    if args.files:
        files = args.files
    else:
        files = []
        for pattern in design["files"]:
            matches = sorted(glob.glob(pattern))
            if not matches:
                fail(f"no file matches {pattern}")
            files += matches
    resets = args.resets or [design["reset"]["port"]] + [r["port"] for r in design.get("more_resets", [])]

    # Elaboration
    # Kit cells and macros come in as black boxes from their models' headers, and the clock gate
    # wrapper is kept whole so that its clock path can be followed.
    os.makedirs(args.out, exist_ok=True)
    stubs = os.path.join(args.out, "black_boxes.sv")
    header_stubs(args.stubs, stubs)
    netlist = os.path.join(args.out, f"{top}.json")
    script = (f"read_slang {' '.join(files)} {stubs} --top {top} --ignore-assertions --empty-blackboxes "
              f"--blackboxed-module {CLOCK_GATE}; hierarchy -top {top}; proc; flatten; opt_clean; write_json {netlist}")
    log = os.path.join(args.out, "yosys.log")
    with open(log, "w") as out:
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(open(log).read()[-3000:])
        fail(f"Yosys could not read the RTL (see {log})")
    modules = json.load(open(netlist))["modules"]
    module = modules[top]
    starts = module_lines(files)

    # Names
    bit_name = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1]["hide_name"], len(item[0]))):
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in bit_name:
                bit_name[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"
    port_of = {}
    for name, port in module["ports"].items():
        for bit in port["bits"]:
            if isinstance(bit, int):
                port_of[bit] = name
    for pin in resets:
        if pin not in module["ports"] or module["ports"][pin]["direction"] != "input":
            fail(f"reset pin {pin} is not an input of {top}")

    # Cells by kind
    def directions(cell):
        if "port_directions" in cell:
            return cell["port_directions"]
        if cell["type"] in modules:
            return {name: port["direction"] for name, port in modules[cell["type"]]["ports"].items()}
        return None

    driver = {}
    flops = []
    boxes = []
    gates = []
    combinational = []
    for name, cell in module["cells"].items():
        kind = cell["type"]
        ports = directions(cell)
        if ports is None:
            fail(f"cell {name} of type {kind} has no port directions")
        for port, direction in ports.items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        driver[bit] = (name, port)
        if kind in FLOPS:
            flops.append(name)
        elif kind == CLOCK_GATE:
            gates.append(name)
        elif kind in SEQUENTIAL_OTHER:
            fail(f"cell {name} of type {kind} is sequential and the check does not judge it")
        elif not kind.startswith("$"):
            boxes.append(name)
        else:
            combinational.append(name)
    if not flops:
        fail(f"no register found in {top}")

    # Clock domains, traced back through clock gates to a clock port of the top
    def domain_of(bit, what):
        seen = 0
        while bit not in port_of:
            source = driver.get(bit)
            seen += 1
            if source is None or module["cells"][source[0]]["type"] != CLOCK_GATE or seen > 16:
                fail(f"the clock of {what} ({bit_name.get(bit, bit)}) does not trace to a port through clock gates")
            bit = module["cells"][source[0]]["connections"]["clk"][0]
        return port_of[bit]

    cells = module["cells"]
    clock = {}
    for name in flops:
        clock[name] = domain_of(cells[name]["connections"]["CLK"][0], name)
    for name in gates:
        clock[name] = domain_of(cells[name]["connections"]["clk"][0], name)
    for name in boxes:
        ports = directions(cells[name])
        clocked = set()
        for port, direction in ports.items():
            if direction != "input":
                continue
            bits = cells[name]["connections"][port]
            if len(bits) == 1 and isinstance(bits[0], int) and (bits[0] in port_of or bits[0] in driver
                                                                and cells[driver[bits[0]][0]]["type"] == CLOCK_GATE):
                if bits[0] in port_of and port_of[bits[0]] not in [c["port"] for c in design["clocks"]]:
                    continue
                clocked.add((port, domain_of(bits[0], name)))
        if len(clocked) != 1:
            fail(f"black box {name} of type {cells[name]['type']} has {len(clocked)} clock inputs, not one")
        port, domain = clocked.pop()
        clock[name] = domain
        cells[name]["clock_port"] = port
    domains = collections.Counter(clock.values())

    # Combinational fan-out of every bit
    fanout = collections.defaultdict(list)
    for name in combinational:
        cell = cells[name]
        ports = directions(cell)
        inputs = [p for p, d in ports.items() if d == "input"]
        outputs = [p for p, d in ports.items() if d == "output"]
        connections = cell["connections"]
        width = len(connections[outputs[0]]) if len(outputs) == 1 else -1
        if cell["type"] in BITWISE and all(len(connections[p]) == width for p in inputs):
            for p in inputs:
                for index, bit in enumerate(connections[p]):
                    fanout[bit].append(connections[outputs[0]][index])
        elif cell["type"] == "$mux" and len(connections["A"]) == width and len(connections["B"]) == width:
            for p in ("A", "B"):
                for index, bit in enumerate(connections[p]):
                    fanout[bit].append(connections["Y"][index])
            for bit in connections["S"]:
                fanout[bit].extend(connections["Y"])
        else:
            out_bits = [bit for p in outputs for bit in connections[p]]
            for p in inputs:
                for bit in connections[p]:
                    fanout[bit].extend(out_bits)

    def reach(start):
        parent = {start: None}
        frontier = [start]
        while frontier:
            bit = frontier.pop()
            for nxt in fanout.get(bit, ()):
                if isinstance(nxt, int) and nxt not in parent:
                    parent[nxt] = bit
                    frontier.append(nxt)
        return parent

    def path(parent, bit):
        names = []
        while bit is not None:
            name = bit_name.get(bit)
            if name and (not names or names[-1] != name) and "$" not in name:
                names.append(name)
            bit = parent[bit]
        return names

    def flop_bit_name(name, index):
        base = name[len("$driver$"):] if name.startswith("$driver$") else name
        return base if len(cells[name]["connections"]["Q"]) == 1 else f"{base}[{index}]"

    # Sources: the reset pins, and every flop output that a source clears asynchronously
    # A pin's own domain is that of the flops that it clears.
    sources = {}
    for pin in resets:
        sources[module["ports"][pin]["bits"][0]] = (pin, None)
    reached = {}
    changed = True
    while changed:
        changed = False
        for bit in list(sources):
            if bit not in reached:
                reached[bit] = reach(bit)
        for name in flops:
            connections = cells[name]["connections"]
            async_bits = [b for p in ASYNC if p in connections for b in connections[p] if isinstance(b, int)]
            for source, parent in reached.items():
                if any(b in parent for b in async_bits):
                    for index, bit in enumerate(connections["Q"]):
                        if isinstance(bit, int) and bit not in sources:
                            sources[bit] = (flop_bit_name(name, index), clock[name])
                            changed = True
    pin_domains = collections.defaultdict(set)
    for name in flops:
        connections = cells[name]["connections"]
        async_bits = [b for p in ASYNC if p in connections for b in connections[p] if isinstance(b, int)]
        for pin in resets:
            bit = module["ports"][pin]["bits"][0]
            if any(b in reached[bit] for b in async_bits):
                pin_domains[pin].add(clock[name])
    for pin in resets:
        if not pin_domains[pin]:
            fail(f"reset pin {pin} clears no flop")

    def source_domains(bit):
        name, domain = sources[bit]
        return {domain} if domain else pin_domains[name]

    # Endpoints, each sampled bit of a register, clock gate or macro, and each asynchronous control
    def endpoints():
        for name in flops:
            connections = cells[name]["connections"]
            width = len(connections["Q"])
            for port in SAMPLED + ASYNC:
                if port not in connections:
                    continue
                bits = connections[port]
                for index, bit in enumerate(bits):
                    indices = [index] if len(bits) == width and port in ("D", "AD") else range(width)
                    for q in indices:
                        yield name, flop_bit_name(name, q), port, bit
        for name in gates:
            for port in ("enable", "scan_en"):
                for bit in cells[name]["connections"][port]:
                    yield name, f"{name} (clock gate)", port, bit
        for name in boxes:
            for port, direction in directions(cells[name]).items():
                if direction == "input" and port != cells[name]["clock_port"]:
                    for bit in cells[name]["connections"][port]:
                        yield name, f"{name} ({cells[name]['type']})", port, bit

    def legal(name, port, bit):
        owner = module_of(cells[name]["attributes"].get("src", ""), starts)
        if owner == RESET_SYNC:
            return True
        if owner == DATA_SYNC and port == "D":
            instance = flop_bit_name(name, 0).rsplit(".", 1)[0]
            data = module["netnames"].get(f"{instance}.d")
            return data is not None and bit in data["bits"]
        return False

    # Offences, one line per register and source
    offences = {}
    synchronized = set()
    for name, register, port, bit in endpoints():
        if not isinstance(bit, int):
            continue
        for source, parent in reached.items():
            if bit not in parent:
                continue
            foreign = source_domains(source) - {clock[name]}
            if not foreign:
                continue
            if legal(name, port, bit):
                synchronized.add((register, sources[source][0]))
                continue
            key = (name, sources[source][0])
            if key not in offences:
                offences[key] = {"bits": set(), "foreign": "/".join(sorted(foreign)), "port": port,
                                 "through": path(parent, bit)}
            offences[key]["bits"].add(register)

    # Report
    flop_bits = collections.Counter()
    for name in flops:
        flop_bits[clock[name]] += len(cells[name]["connections"]["Q"])
    partitions = [m for m in design.get("macros", []) if any(module == m for s in starts.values() for _, module in s)]
    if partitions:
        whole = (f"elaborated whole with the {', '.join(partitions)} partitions rather than black boxes, so that no "
                 f"partition output is taken on trust to be a register (their registers and reset synchronizers come "
                 f"out in the domains below)")
    else:
        whole = "elaborated whole"
    print(f"read: top {top} from {len(files)} RTL files, {', '.join(resets)} as reset pins, {whole}")
    print("not read: assertions, the inside of the kit's clock gate and macros (black boxes from the models' headers, "
          "a macro taken as a register on its clock input), the flow's scan muxes, and data crossings between the "
          "clocks, which are synchronous and timed together")
    for domain in sorted(set(clock.values())):
        print(f"domain {domain}: {flop_bits[domain]} flop bits, "
              f"{sum(1 for g in gates if clock[g] == domain)} clock gates, "
              f"{sum(1 for b in boxes if clock[b] == domain)} macros")
    listed = collections.defaultdict(list)
    for bit, (name, domain) in sources.items():
        listed[domain or "/".join(sorted(source_domains(bit)))].append(name)
    for domain, names in sorted(listed.items()):
        print(f"reset sources of {domain}: {', '.join(sorted(names))}")
    for register, source in sorted(synchronized):
        print(f"synchronized: {register} takes {source}")

    def label(name, bits):
        if name in gates or name in boxes:
            return next(iter(bits))
        base = flop_bit_name(name, 0).split("[")[0] if len(bits) > 1 else next(iter(bits))
        return base if len(bits) == 1 else f"{base} ({len(bits)} bits)"

    for (name, source), offence in sorted(offences.items(), key=lambda item: label(item[0][0], item[1]["bits"])):
        print(f"offence: {label(name, offence['bits'])} in {clock[name]} samples {source} of {offence['foreign']} "
              f"at {offence['port']} through {' <- '.join(offence['through'][:6])}")
    registers = len({name for name, _ in offences})
    if registers:
        print(f"RESET CROSSING FAIL: {registers} registers sample a reset of the other domain without a synchronizer")
        sys.exit(1)
    print("RESET CROSSING PASS: no register samples a reset of the other domain without a synchronizer")


if __name__ == "__main__":
    main()
