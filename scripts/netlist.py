"""Reader for the flat Verilog netlists that the layout flow writes."""

import re

STATEMENT_END = re.compile(r";")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def split_names(text):
    text = text.strip()
    if text.startswith("{"):
        return [name.strip() for name in text[1:-1].split(",") if name.strip()]
    return [text] if text else []


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.assigns = []


def read_netlist(path):
    """Modules of a netlist, each with its ports (name: direction, width) and instances (cell, pins)."""
    modules = {}
    module = None
    text = re.sub(r"//[^\n]*", "", open(path).read())
    for statement in STATEMENT_END.split(text):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            module = None
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] == "module":
            module = Module(words[1].split("(")[0].strip())
            modules[module.name] = module
            continue
        if module is None:
            continue
        if words[0] in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            direction, high, low, names = match.groups()
            width = abs(int(high) - int(low)) + 1 if high else 0
            for name in names.split(","):
                module.ports[name.strip()] = (direction, width)
            continue
        if words[0] == "assign":
            target, source = words[1].split("=", 1)
            module.assigns.append((target.strip(), source.strip()))
            continue
        if words[0] in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError("%s: statement not understood: %s" % (path, statement[:120]))
        cell, name, body = match.groups()
        pins = {pin: split_names(nets) for pin, nets in CONNECTION.findall(body)}
        module.instances[name.strip()] = (cell, pins)
    return modules


def strip_physical(path, out_path):
    """Copies a netlist without filler, decap and tap cells, which have no pins."""
    kept = []
    dropped = 0
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) == 3 and words[2] == "();" and PHYSICAL.match(words[0]):
                dropped += 1
                continue
            kept.append(line)
    with open(out_path, "w") as out:
        out.writelines(kept)
    return dropped
