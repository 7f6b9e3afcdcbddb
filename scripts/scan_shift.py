#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a level's final netlist in Verilator."""

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

# Chains of each level, as the layout flow stitches them. The top's first sixteen chains
# run through bank b and then bank b + 4, joined in the RTL.
LEVELS = {
    "mmc_bank": {"chains": [("clk", 4)]},
    "mmc": {"chains": [("banks", 16), ("clk", 3), ("axi_clk", 1)], "block": "mmc_bank"},
}
BANK_CHAINS = 4
PAIRS = 4

CLOCK_CELLS = re.compile(r"^(BUF|INV|ICG|HB)")
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS = ["LVT", "RVT", "SLVT"]
PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))

# Liberty describes the clock gate by a state table, which Yosys leaves out
CLOCK_GATE = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg open_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      open_latch = ENA | SE;
  assign GCLK = CLK & open_latch;
endmodule
"""


def cell_models(folder):
    """Verilog models of every kit cell, made by Yosys from the typical-corner Liberty files."""
    models = os.path.join(folder, "cells.v")
    if os.path.exists(models):
        return models
    os.makedirs(folder, exist_ok=True)
    libraries = []
    for flavour in FLAVOURS:
        for group in LIBERTY_GROUPS:
            found = sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_%s_%s_TT_nldm_*.lib*" % (group, flavour))))
            if not found:
                raise SystemExit("no %s %s Liberty file in %s" % (group, flavour, PLATFORM))
            plain = os.path.join(folder, "%s_%s.lib" % (group, flavour))
            opener = gzip.open if found[0].endswith(".gz") else open
            with opener(found[0], "rt") as source, open(plain, "w") as out:
                out.write(source.read())
            libraries.append(plain)
    script = "".join("read_liberty -ignore_miss_func -ignore_miss_dir %s\n" % path for path in libraries)
    script += "write_verilog -noattr %s.new\n" % models
    with open(os.path.join(folder, "cells.ys"), "w") as out:
        out.write(script)
    run(["yosys", "-q", "-l", os.path.join(folder, "yosys.log"), os.path.join(folder, "cells.ys")], 600)

    gates = set()
    for path in libraries:
        gates.update(re.findall(r"cell\s*\(\s*(ICG\w+)\s*\)", open(path).read()))
    with open(models + ".new", "a") as out:
        for name in sorted(gates):
            out.write(CLOCK_GATE.format(name=name))
    os.rename(models + ".new", models)
    return models


def pin_directions(models):
    directions = {}
    module = None
    for line in open(models):
        match = re.match(r"\s*module\s+(\w+)", line)
        if match:
            module = directions.setdefault(match.group(1), {})
            continue
        match = re.match(r"\s*(input|output)\s+(\w+)\s*;", line)
        if match and module is not None:
            module[match.group(2)] = match.group(1)
    for pins in directions.values():
        pins.setdefault("GCLK", "output")
    return directions


def run(command, timeout, log=None):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except FileNotFoundError:
        raise SystemExit("FAIL %s is not installed" % command[0])
    except subprocess.TimeoutExpired:
        raise SystemExit("FAIL %s ran past %d s" % (command[0], timeout))
    if log:
        with open(log, "w") as out:
            out.write(result.stdout)
    if result.returncode != 0:
        print("\n".join(result.stdout.splitlines()[-20:]))
        raise SystemExit("FAIL %s ended with %d" % (command[0], result.returncode))
    return result.stdout


def clock_roots(module, directions):
    """The port that clocks each scan flop, traced back through buffers, inverters and clock gates."""
    drivers = {}
    for name, (cell, pins) in module.instances.items():
        for pin, nets in pins.items():
            if directions.get(cell, {}).get(pin) == "output":
                for net in nets:
                    drivers[net] = (name, cell)
    aliases = {target: source for target, source in module.assigns}
    inputs = {port for port, (direction, width) in module.ports.items() if direction == "input"}

    def root(net):
        for _ in range(100):
            base = net.split("[")[0]
            if net in inputs or base in inputs:
                return base
            if net in aliases:
                net = aliases[net]
                continue
            if net not in drivers:
                return None
            name, cell = drivers[net]
            if not CLOCK_CELLS.match(cell):
                return None
            pins = module.instances[name][1]
            net = (pins.get("CLK") or pins.get("A") or [None])[0]
            if net is None:
                return None
        return None

    roots = {}
    for name, (cell, pins) in module.instances.items():
        if cell.startswith("SDFH"):
            roots[name] = root(pins["CLK"][0]) if "CLK" in pins else None
    return roots


def stitched_lengths(count, chains):
    return [(c + 1) * count // chains - c * count // chains for c in range(chains)]


def expected_chains(level, modules, directions):
    """Chain lengths by the flow's rule: the flops of each clock cut into chains of equal length."""
    lengths = []
    notes = []
    for name in [level] + ([LEVELS[level]["block"]] if "block" in LEVELS[level] else []):
        if name not in modules:
            raise SystemExit("FAIL no module %s in the netlists" % name)
    roots = clock_roots(modules[level], directions)
    unclocked = sorted(name for name, root in roots.items() if root is None)
    if unclocked:
        raise SystemExit("FAIL %d scan flops have no clock port, such as %s" % (len(unclocked), unclocked[0]))
    for source, count in LEVELS[level]["chains"]:
        if source == "banks":
            block = LEVELS[level]["block"]
            block_roots = clock_roots(modules[block], directions)
            bank = stitched_lengths(len(block_roots), BANK_CHAINS)
            for pair in range(PAIRS):
                lengths.extend(2 * length for length in bank)
            notes.append("%d bank flops" % len(block_roots))
        else:
            flops = sum(1 for root in roots.values() if root == source)
            lengths.extend(stitched_lengths(flops, count))
            notes.append("%d %s flops" % (flops, source))
    if len(lengths) != sum(count for source, count in LEVELS[level]["chains"]):
        raise SystemExit("FAIL chain count")
    return lengths, notes


def write_wrapper(path, level, module, chains):
    connections = []
    for port, (direction, width) in sorted(module.ports.items()):
        if port in ("clk", "axi_clk"):
            value = "clock"
        elif port == "scan_en":
            value = "scan_enable"
        elif port == "scan_in":
            value = "chain_in"
        elif port == "scan_out":
            value = "chain_out"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append("    .%s(%s)" % (port, value))
    for port in ("scan_en", "scan_in", "scan_out", "clk"):
        if port not in module.ports:
            raise SystemExit("FAIL %s has no port %s" % (level, port))
    if module.ports["scan_in"][1] != chains:
        raise SystemExit("FAIL %s has %d scan inputs, not %d" % (level, module.ports["scan_in"][1], chains))
    with open(path, "w") as out:
        out.write("module scan_dut (\n  input logic clock,\n  input logic scan_enable,\n")
        out.write("  input logic [%d:0] chain_in,\n  output logic [%d:0] chain_out\n);\n\n" % (chains - 1, chains - 1))
        out.write("  %s top (\n%s\n  );\n\nendmodule\n" % (level, ",\n".join(connections)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("netlist")
    parser.add_argument("--block", help="final netlist of the bank, for the top")
    parser.add_argument("--memories", nargs="*", default=[], help="models of the SRAM macros")
    parser.add_argument("--cells", default="build/checks/cells", help="folder of the cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    begin = time.time()
    os.makedirs(args.out, exist_ok=True)

    sources = [args.netlist] + ([args.block] if args.block else [])
    if args.level == "mmc" and not args.block:
        raise SystemExit("FAIL the top needs the bank's netlist")
    for path in sources + args.memories:
        if not os.path.exists(path):
            raise SystemExit("FAIL no file %s" % path)

    models = cell_models(args.cells)
    directions = pin_directions(models)
    modules = {}
    stripped = []
    for path in sources:
        copy = os.path.join(args.out, os.path.basename(os.path.dirname(os.path.abspath(path))) + "_" + os.path.basename(path))
        netlist.strip_physical(path, copy)
        stripped.append(copy)
        try:
            modules.update(netlist.read_netlist(copy))
        except ValueError as error:
            raise SystemExit("FAIL %s" % error)
    missing = {cell for module in modules.values() for cell, pins in module.instances.values()} - set(directions) - set(modules)
    missing -= {os.path.splitext(os.path.basename(path))[0] for path in args.memories}
    if missing:
        raise SystemExit("FAIL no model for %s" % sorted(missing))

    lengths, notes = expected_chains(args.level, modules, directions)
    wrapper = os.path.join(args.out, "scan_dut.sv")
    write_wrapper(wrapper, args.level, modules[args.level], len(lengths))
    print("%s: %s, chains of %s flops" % (args.level, ", ".join(notes), ", ".join(str(n) for n in lengths)))

    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "scan", "scan_shift_tb.sv")
    build = os.path.join(args.out, "obj")
    threads = os.environ.get("THREADS", "4")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--x-initial", "unique", "--top-module", "scan_shift_tb", "-GCHAINS=%d" % len(lengths),
               "-j", threads, "--Mdir", build, "-o", "scan_shift", models] + args.memories + stripped + [wrapper, bench]
    run(command, args.timeout, os.path.join(args.out, "build.log"))
    built = time.time()

    plusargs = ["+length%d=%d" % (c, n) for c, n in enumerate(lengths)]
    output = run([os.path.join(build, "scan_shift"), "+verilator+seed+7", "+verilator+rand+reset+2"] + plusargs,
                 args.timeout, os.path.join(args.out, "run.log"))
    lines = output.splitlines()
    for line in lines:
        if line.startswith("chain"):
            print(line)
    verdict = [line for line in lines if line.startswith("SCAN ")]
    print("%s: built in %.0f s, shifted in %.0f s" % (args.level, built - begin, time.time() - built))
    if len(verdict) != 1 or not verdict[0].startswith("SCAN PASS"):
        print(verdict[0] if verdict else "FAIL the testbench gave no verdict")
        return 1
    print(verdict[0])
    return 0


if __name__ == "__main__":
    sys.exit(main())
