#!/usr/bin/env python3
"""Hold each level's final layout to the specification's targets that sign-off does not measure."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import ORIENT_NAMES, box_of, pin_edge, read_lefs  # noqa: E402

START_UTILIZATION = 56.0
UTILIZATION_TOLERANCE = 0.5
CHANNEL = 10.0
SLVT_LIMIT = 25.0
SLVT_PLAN = 15.0
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Ports of the top by edge, as the specification's Ports section places them
TOP_SIDES = [
    (r"^(req|rsp)\d_", "west"),
    (r"^mem_", "east"),
    (r"^(axil_|clk$|axi_clk$|rst_n$|axi_rst_n$|scan_)", "south"),
]

# Data SRAMs in face-to-face pairs from west to east, tag SRAMs beside the compare logic
BANK_MACROS = {"fakeram_256x128": ["FN", "N", "FN", "N"], "fakeram_32x46": ["FN", "FN", "N", "N"]}


def read_layout(path):
    """Die, rows, components and pins of a DEF; the wiring after them is not read."""
    if not os.path.exists(path):
        raise SystemExit("FAIL no file %s" % path)
    layout = {"die": None, "rows": [], "components": {}, "pins": {}}
    units = None
    section = None
    item = ""
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] in ("SPECIALNETS", "NETS"):
                break
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(v) / units for v in re.findall(r"-?\d+", line)]
                layout["die"] = numbers[:4]
            elif words[0] == "ROW":
                match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line.strip())
                x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
                layout["rows"].append((x / units, y / units, (x + count_x * step_x) / units))
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                item += " " + line.strip()
                if item.rstrip().endswith(";"):
                    read_item(layout, section, item, units)
                    item = ""
    if units is None or layout["die"] is None:
        raise SystemExit("FAIL %s has no units or die area" % path)
    return layout


def read_item(layout, section, item, units):
    if section == "COMPONENTS":
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        if match:
            name, master, x, y, orient = match.groups()
            layout["components"][name] = {"master": master, "x": int(x) / units, "y": int(y) / units, "orient": orient}
        return
    match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", item)
    if not match:
        return
    place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
    shapes = []
    if place:
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        for layer, x1, y1, x2, y2 in re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
            shapes.append(((origin_x + int(x1)) / units, (origin_y + int(y1)) / units,
                           (origin_x + int(x2)) / units, (origin_y + int(y2)) / units))
    special = "SPECIAL" in item or "USE POWER" in item or "USE GROUND" in item
    layout["pins"][match.group(1)] = {"shapes": shapes, "special": special}


def slvt_share(layout, level, faults, warnings):
    cells = [c["master"] for c in layout["components"].values()
             if c["master"].endswith(("_L", "_R", "_SL")) and not PHYSICAL.match(c["master"])]
    if not cells:
        faults.append("vt: no kit cells in the layout")
        return 0.0
    share = 100.0 * sum(1 for master in cells if master.endswith("_SL")) / len(cells)
    if share > SLVT_LIMIT:
        faults.append("vt: SLVT is %.1f%% of %d cells, over %.0f%%" % (share, len(cells), SLVT_LIMIT))
    elif share > SLVT_PLAN:
        warnings.append("vt: SLVT is %.1f%% of %d cells, over the plan's %.0f%% for the base" % (share, len(cells), SLVT_PLAN))
    return share


def ports_on_edges(layout, level, faults):
    die = layout["die"]
    count = 0
    for port, pin in sorted(layout["pins"].items()):
        if pin["special"]:
            continue
        if level == "mmc_bank":
            side = "north"
        else:
            side = next((side for pattern, side in TOP_SIDES if re.match(pattern, port)), None)
            if side is None:
                faults.append("ports: %s belongs to no group" % port)
                continue
        if not pin["shapes"]:
            faults.append("ports: %s has no placed shape" % port)
        for box in pin["shapes"]:
            edge = pin_edge(box, die)
            if edge != side:
                faults.append("ports: %s is on the %s edge, not the %s edge" % (port, edge, side))
        count += 1
    if count == 0:
        faults.append("ports: no signal pins in the layout")
    return count


def starting_utilization(floorplan_log, floorplan_def, faults):
    """The netlist's cells and macros over the core, as the floorplan stage reports them before scan."""
    if not os.path.exists(floorplan_log):
        faults.append("utilization: no report %s" % floorplan_log)
        return None
    text = open(floorplan_log).read()
    core = re.search(r"Core area:\s+([0-9.]+)", text)
    instances = re.search(r"Total instances area:\s+([0-9.]+)", text)
    if not core or not instances:
        faults.append("utilization: %s gives no core or instance area" % floorplan_log)
        return None
    rows = read_layout(floorplan_def)["rows"]
    row_core = (max(r[2] for r in rows) - min(r[0] for r in rows)) * (max(r[1] for r in rows) + 0.27 - min(r[1] for r in rows))
    if abs(row_core - float(core.group(1))) > 0.01 * row_core:
        faults.append("utilization: the report's core of %s um2 is not the DEF's %.1f um2" % (core.group(1), row_core))
    utilization = 100.0 * float(instances.group(1)) / float(core.group(1))
    if abs(utilization - START_UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append("utilization: starts at %.1f%%, not %.0f%%" % (utilization, START_UTILIZATION))
    return utilization


def bank_macros(layout, faults):
    components = layout["components"]
    for master, expected in BANK_MACROS.items():
        names = sorted((n for n, c in components.items() if c["master"] == master),
                       key=lambda n: (components[n]["x"], components[n]["y"]))
        if len(names) != len(expected):
            faults.append("macros: %d of %s, not %d" % (len(names), master, len(expected)))
            continue
        for name, orient in zip(names, expected):
            if components[name]["orient"] != orient:
                faults.append("macros: %s is %s, not %s" % (name, ORIENT_NAMES.get(components[name]["orient"]), ORIENT_NAMES[orient]))


def top_floorplan(layout, masters, faults):
    die = layout["die"]
    components = layout["components"]
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    if abs(ratio - 2.0) > 0.001:
        faults.append("outline: %.3f x %.3f um is %.4f:1, not 2:1" % (width, height, ratio))
    banks = ["u_bank%d" % k for k in range(8)]
    missing = [b for b in banks if b not in components]
    if missing:
        faults.append("banks: %s missing" % ", ".join(missing))
        return ratio, []
    boxes = {b: box_of(components[b], masters) for b in banks}
    for k, bank in enumerate(banks):
        expected = "N" if k < 4 else "FS"
        if components[bank]["orient"] != expected:
            faults.append("banks: %s is %s, not %s" % (bank, ORIENT_NAMES.get(components[bank]["orient"]), ORIENT_NAMES[expected]))
    channels = []
    for row in (banks[:4], banks[4:]):
        ordered = sorted(row, key=lambda b: boxes[b][0])
        for west, east in zip(ordered, ordered[1:]):
            gap = boxes[east][0] - boxes[west][2]
            channels.append(gap)
            if gap < 0 or gap > CHANNEL + 1e-3:
                faults.append("banks: the channel between %s and %s is %.3f um" % (west, east, gap))
    return ratio, channels


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["mmc_bank", "mmc"])
    parser.add_argument("def_file", help="the level's final DEF")
    parser.add_argument("--floorplan", help="folder of the floorplan stage, for the starting utilization")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as the bank's abstract")
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    lefs = sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))) + args.lef
    for path in args.lef:
        if not os.path.exists(path):
            raise SystemExit("FAIL no file %s" % path)
    masters = read_lefs(lefs)
    layout = read_layout(args.def_file)
    faults = []
    warnings = []
    figures = []

    share = slvt_share(layout, args.level, faults, warnings)
    figures.append("SLVT %.1f%%" % share)
    ports = ports_on_edges(layout, args.level, faults)
    figures.append("%d ports" % ports)

    if args.level == "mmc_bank":
        if not args.floorplan:
            raise SystemExit("FAIL the bank needs --floorplan")
        utilization = starting_utilization(os.path.join(args.floorplan, "floorplan.log"),
                                           os.path.join(args.floorplan, "floorplan.def"), faults)
        if utilization is not None:
            figures.append("starting utilization %.1f%%" % utilization)
        bank_macros(layout, faults)
    else:
        if "mmc_bank" not in masters:
            raise SystemExit("FAIL no LEF for mmc_bank")
        ratio, channels = top_floorplan(layout, masters, faults)
        figures.append("outline %.4f:1" % ratio)
        if channels:
            figures.append("channels %.3f to %.3f um" % (min(channels), max(channels)))

    for warning in warnings:
        print("WARN", warning)
    for fault in faults[:40]:
        print("FAIL", fault)
    if len(faults) > 40:
        print("FAIL and %d more" % (len(faults) - 40))
    print("%s: %s, %d faults" % (args.level, ", ".join(figures), len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
