#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

SETTINGS = {
    "mmc_bank": {
        "routing_top": "M6",
        "supply_layers": {"M6"},
        "utilization": (56.0, 72.0),
        "chains": {"clk": 4},
        "asynchronous": {"rst_n"},
    },
    "mmc": {
        "routing_top": "M7",
        "supply_layers": {"M9"},
        "chains": {"clk": 3, "axi_clk": 1},
        "asynchronous": {"rst_n", "axi_rst_n"},
    },
}

ORIENT_NAMES = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
BUFFERS = re.compile(r"^(BUF|INV|ICG|HB)")
REPEATERS = re.compile(r"^(BUF|INV|HB)")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units))

    components = {}
    for item in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = {"master": master, "status": status, "x": int(x) / units, "y": int(y) / units, "orient": orient}

    pins = {}
    for item in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", item)
        if not match:
            continue
        layers = re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        shapes = []
        if place:
            origin_x, origin_y = int(place.group(1)), int(place.group(2))
            for layer, x1, y1, x2, y2 in layers:
                shapes.append((layer, (origin_x + int(x1)) / units, (origin_y + int(y1)) / units,
                               (origin_x + int(x2)) / units, (origin_y + int(y2)) / units))
        pins[match.group(1)] = {"net": match.group(2), "shapes": shapes,
                                "special": "SPECIAL" in item or "USE POWER" in item or "USE GROUND" in item}

    nets = {}
    wire_layers = set()
    for item in section("NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)", item)
        if not match:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
        nets[match.group(1)] = [(inst, pin) for inst, pin in connections if not re.match(r"-?\d", inst)]
        wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", item))

    blockages = []
    for match in re.finditer(r"-\s+PLACEMENT\s+\+\s+PARTIAL\s+(\S+)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section("BLOCKAGES")):
        density, *box = match.groups()
        blockages.append(tuple(int(v) / units for v in box))

    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "wire_layers": wire_layers, "blockages": blockages}


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_edge(box, die, tolerance=0.2):
    x1, y1, x2, y2 = box
    if abs(y2 - die[3]) < tolerance:
        return "north"
    if abs(y1 - die[1]) < tolerance:
        return "south"
    if abs(x1 - die[0]) < tolerance:
        return "west"
    if abs(x2 - die[2]) < tolerance:
        return "east"
    return "inside"


def flow_setting(level, pattern):
    path = os.path.join("flow", level, "floorplan.tcl")
    match = re.search(pattern, open(path).read(), re.M)
    if not match:
        raise SystemExit("no setting %r in %s" % (pattern, path))
    return match.group(1)


class Design:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.connections = {}
        self.pins_of = {}
        for net, pins in layout["nets"].items():
            for inst, pin in pins:
                self.connections[(inst, pin)] = net
                self.pins_of.setdefault(inst, []).append(pin)

    def direction(self, inst, pin):
        if inst == "PIN":
            return "OUTPUT"
        master = self.masters.get(self.layout["components"][inst]["master"], {"pins": {}})
        return master["pins"].get(pin, "INPUT")

    def driver(self, net):
        for inst, pin in self.layout["nets"].get(net, []):
            if inst == "PIN":
                port = self.layout["pins"].get(pin)
                if port and port["net"] == net and pin not in self.outputs():
                    return (inst, pin)
            elif self.direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        return None

    def outputs(self):
        if not hasattr(self, "_outputs"):
            self._outputs = set()
            for net, pins in self.layout["nets"].items():
                for inst, pin in pins:
                    if inst != "PIN" and self.direction(inst, pin) == "OUTPUT":
                        for other_inst, other_pin in pins:
                            if other_inst == "PIN":
                                self._outputs.add(other_pin)
        return self._outputs

    def source_port(self, net):
        for _ in range(64):
            driver = self.driver(net) if net else None
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            if not REPEATERS.match(self.layout["components"][driver[0]]["master"]):
                return None
            net = self.connections.get((driver[0], "A"))
        return None

    def clock_root(self, inst):
        net = self.connections.get((inst, "CLK"))
        for _ in range(64):
            driver = self.driver(net) if net else None
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            master = self.layout["components"][driver[0]]["master"]
            if not BUFFERS.match(master):
                return None
            net = self.connections.get((driver[0], "CLK")) or self.connections.get((driver[0], "A"))
        return None


def check_scan(design, settings, faults):
    components = design.layout["components"]
    flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}
    chained = {}
    chains_by_clock = {}
    def next_flops(net):
        # Repair may buffer a chain's wire, so loads are followed through buffers and inverters
        found = []
        seen = set()
        nets = [net]
        while nets:
            current = nets.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in design.layout["nets"].get(current, []):
                if inst in flops and pin == "SI":
                    found.append(inst)
                elif inst != "PIN" and BUFFERS.match(components[inst]["master"]) and design.direction(inst, pin) != "OUTPUT":
                    nets.extend(design.connections.get((inst, p)) for p in design.pins_of[inst] if design.direction(inst, p) == "OUTPUT")
        return found

    for port in sorted(design.layout["pins"]):
        if not port.startswith("scan_in"):
            continue
        net = design.layout["pins"][port]["net"]
        chain = []
        visited = set()
        while True:
            loads = next_flops(net)
            if not loads or len(chain) > len(flops):
                break
            if len(loads) > 1:
                faults.append("scan: net %s feeds %d scan inputs" % (net, len(loads)))
            inst = loads[0]
            if inst in visited:
                faults.append("scan: chain from %s loops at %s" % (port, inst))
                break
            visited.add(inst)
            chain.append(inst)
            net = design.connections.get((inst, "QN"))
        if not chain:
            continue
        for inst in chain:
            if inst in chained:
                faults.append("scan: %s is on the chains of %s and %s" % (inst, chained[inst], port))
            chained[inst] = port
        clocks = {design.clock_root(inst) for inst in chain}
        if len(clocks) != 1:
            faults.append("scan: chain from %s mixes clocks %s" % (port, sorted(str(c) for c in clocks)))
        clock = sorted(str(c) for c in clocks)[0]
        chains_by_clock.setdefault(clock, []).append(len(chain))
        if design.source_port(design.connections.get((chain[-1], "D"))) in settings["asynchronous"]:
            faults.append("scan: chain from %s ends on %s, the first stage of a synchronizer" % (port, chain[-1]))
    for flop in sorted(flops - set(chained))[:5]:
        faults.append("scan: %s is on no chain" % flop)
    for clock, count in settings["chains"].items():
        lengths = chains_by_clock.get(clock, [])
        if len(lengths) != count:
            faults.append("scan: %d chains on %s, not %d" % (len(lengths), clock, count))
        elif max(lengths) - min(lengths) > 1:
            faults.append("scan: chains on %s are not balanced: %s" % (clock, lengths))
    extra = set(chains_by_clock) - set(settings["chains"])
    if extra:
        faults.append("scan: chains on unexpected clocks %s" % sorted(extra))
    return chains_by_clock


def check_keepouts(layout, masters, macros, halo, faults):
    boxes = [(name, box_of(layout["components"][name], masters)) for name in macros]
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None or name in macros or "WELLTAP" in master["class"]:
            continue
        x1, y1, x2, y2 = box_of(component, masters)
        for macro, (mx1, my1, mx2, my2) in boxes:
            if x1 < mx2 + halo - 1e-3 and mx1 - halo + 1e-3 < x2 and y1 < my2 + halo - 1e-3 and my1 - halo + 1e-3 < y2:
                faults.append("keep-out: %s lies within %.2f um of %s" % (name, halo, macro))
                break


def check_bank(layout, masters, faults):
    components = layout["components"]
    die = layout["die"]
    halo = float(flow_setting("mmc_bank", r"^set halo ([0-9.]+)"))
    data = sorted((n for n, c in components.items() if c["master"] == "fakeram_256x128"), key=lambda n: components[n]["x"])
    tags = sorted((n for n, c in components.items() if c["master"] == "fakeram_32x46"), key=lambda n: (components[n]["x"], components[n]["y"]))
    if len(data) != 4 or len(tags) != 4:
        faults.append("macros: %d data and %d tag SRAMs, not four of each" % (len(data), len(tags)))
        return
    core_bottom = min(row[1] for row in layout["rows"])
    data_boxes = [box_of(components[n], masters) for n in data]
    for name, expected in zip(data, ["FN", "N", "FN", "N"]):
        if components[name]["orient"] != expected:
            faults.append("macros: %s is %s, not %s" % (name, ORIENT_NAMES.get(components[name]["orient"]), ORIENT_NAMES[expected]))
        if abs(components[name]["y"] - core_bottom) > 0.3:
            faults.append("macros: %s is not flush with the south edge of the core" % name)
    for name, expected in zip(tags, ["FN", "FN", "N", "N"]):
        if components[name]["orient"] != expected:
            faults.append("macros: %s is %s, not %s" % (name, ORIENT_NAMES.get(components[name]["orient"]), ORIENT_NAMES[expected]))
    data_top = max(box[3] for box in data_boxes)
    for name in tags:
        if box_of(components[name], masters)[3] < data_top - 2 * 11.2 - 0.5:
            faults.append("macros: %s is not near the north band" % name)

    check_keepouts(layout, masters, data + tags, halo, faults)
    for name in data + tags:
        x1, y1, x2, y2 = box_of(components[name], masters)
        pin_x = x2 if components[name]["orient"] == "FN" else x1
        strips = [b for b in layout["blockages"] if min(abs(b[0] - pin_x), abs(b[2] - pin_x)) < halo + 1.0 and b[1] < y2 and y1 < b[3]]
        if not strips:
            faults.append("keep-out: no hold-buffer strip at the pins of %s" % name)

    centre = (die[0] + die[2]) / 2
    for port, pin in layout["pins"].items():
        if pin["special"]:
            continue
        for layer, *box in pin["shapes"]:
            if pin_edge(box, die) != "north":
                faults.append("pins: %s is on the %s edge, not the north edge" % (port, pin_edge(box, die)))
            if layer != "M5":
                faults.append("pins: %s is on %s, not M5" % (port, layer))
    for port in ("clk", "rst_n"):
        shapes = layout["pins"].get(port, {"shapes": []})["shapes"]
        if not shapes or abs((shapes[0][1] + shapes[0][3]) / 2 - centre) > 0.02 * (die[2] - die[0]):
            faults.append("pins: %s is not at the middle of the north edge" % port)


def check_top(layout, masters, faults):
    components = layout["components"]
    die = layout["die"]
    channel = float(flow_setting("mmc", r"^set channel ([0-9.]+)"))
    edge = float(flow_setting("mmc", r"^set edge ([0-9.]+)"))
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(width - 2 * height) > 0.002:
        faults.append("die: %.3f x %.3f um is not 2:1" % (width, height))
    banks = ["u_bank%d" % k for k in range(8)]
    missing = [b for b in banks if b not in components]
    if missing:
        faults.append("banks: %s missing" % missing)
        return
    boxes = {b: box_of(components[b], masters) for b in banks}
    for k in range(8):
        expected = "N" if k < 4 else "FS"
        if components[banks[k]]["orient"] != expected:
            faults.append("banks: %s is %s, not %s" % (banks[k], ORIENT_NAMES.get(components[banks[k]]["orient"]), ORIENT_NAMES[expected]))
    for row in (banks[:4], banks[4:]):
        for west, east in zip(row, row[1:]):
            gap = boxes[east][0] - boxes[west][2]
            if gap < 0 or gap > channel + 1e-3:
                faults.append("banks: the channel from %s to %s is %.3f um" % (west, east, gap))
            if abs(boxes[east][1] - boxes[west][1]) > 1e-3:
                faults.append("banks: %s and %s are not in one row" % (west, east))
    for k in range(4):
        if abs(boxes[banks[k]][0] - boxes[banks[k + 4]][0]) > 1e-3 or boxes[banks[k + 4]][1] <= boxes[banks[k]][3]:
            faults.append("banks: %s does not stand above %s" % (banks[k + 4], banks[k]))
    for bank, box in boxes.items():
        if min(box[0] - die[0], box[1] - die[1], die[2] - box[2], die[3] - box[3]) < edge - 0.2:
            faults.append("banks: %s is within the %.1f um edge" % (bank, edge))
    spine_low, spine_high = boxes["u_bank0"][3], boxes["u_bank4"][1]

    check_keepouts(layout, masters, banks, 1.0, faults)

    sides = [(r"^(req|rsp)\d", "west", {"M4", "M6"}), (r"^mem_", "east", {"M4", "M6"}),
             (r"^(axil_|axi_clk|clk|rst_n|axi_rst_n|scan_)", "south", {"M5", "M7"})]
    for port, pin in layout["pins"].items():
        if pin["special"]:
            continue
        rule = next(((side, layers) for pattern, side, layers in sides if re.match(pattern, port)), None)
        if rule is None:
            faults.append("pins: %s has no side" % port)
            continue
        for layer, *box in pin["shapes"]:
            if pin_edge(box, die) != rule[0]:
                faults.append("pins: %s is on the %s edge, not the %s edge" % (port, pin_edge(box, die), rule[0]))
            if layer not in rule[1]:
                faults.append("pins: %s is on %s" % (port, layer))
            if rule[0] in ("west", "east") and not (spine_low <= box[1] and box[3] <= spine_high):
                faults.append("pins: %s lies outside the spine" % port)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(SETTINGS))
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as the bank's abstract")
    args = parser.parse_args()
    settings = SETTINGS[args.level]

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    masters = read_lefs(sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))) + args.lef)
    layout = read_def(args.def_file)
    unknown = {c["master"] for c in layout["components"].values()} - set(masters)
    if unknown:
        raise SystemExit("no LEF for %s" % sorted(unknown))
    faults = []

    # Routing layers, as set in the flow and as drawn
    top = flow_setting(args.level, r"set_routing_layers -signal M\d-(M\d)")
    if top != settings["routing_top"]:
        faults.append("layers: the flow routes signals to %s, not %s" % (top, settings["routing_top"]))
    limit = LAYER_ORDER.index(settings["routing_top"])
    for port, pin in layout["pins"].items():
        for layer, *box in pin["shapes"]:
            if pin["special"] and layer not in settings["supply_layers"]:
                faults.append("layers: supply pin %s on %s" % (port, layer))
            elif not pin["special"] and LAYER_ORDER.index(layer) > limit:
                faults.append("layers: pin %s on %s, above %s" % (port, layer, settings["routing_top"]))
    for layer in sorted(layout["wire_layers"]):
        if LAYER_ORDER.index(layer) > limit:
            faults.append("layers: signal wires on %s" % layer)

    # Utilization: cells, taps and macros over the core, which the rows span
    utilization = None
    if "utilization" in settings:
        rows = layout["rows"]
        core = (max(r[2] for r in rows) - min(r[0] for r in rows)) * (max(r[1] for r in rows) + 0.27 - min(r[1] for r in rows))
        area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in layout["components"].values())
        utilization = 100.0 * area / core
        low, high = settings["utilization"]
        planned = 100.0 * float(flow_setting(args.level, r"^set utilization ([0-9.]+)"))
        if abs(planned - low) > 1e-6:
            faults.append("utilization: the flow starts at %.0f%%, not %.0f%%" % (planned, low))
        if not low - 1.0 <= utilization <= high:
            faults.append("utilization: %.1f%% is outside %.0f%% to %.0f%%" % (utilization, low, high))

    if args.level == "mmc_bank":
        check_bank(layout, masters, faults)
    else:
        check_top(layout, masters, faults)
    chains = check_scan(Design(layout, masters), settings, faults)

    for fault in faults[:40]:
        print("FAIL", fault)
    if len(faults) > 40:
        print("FAIL and %d more" % (len(faults) - 40))
    summary = "; ".join("%s: %s" % (clock, lengths) for clock, lengths in sorted(chains.items()))
    figure = "" if utilization is None else "utilization %.1f%%, " % utilization
    print("%s: %sscan chains %s, %d faults" % (args.level, figure, summary, len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
