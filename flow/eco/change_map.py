#!/usr/bin/env python3
"""Map of the instances that the ECO rounds changed in a level, drawn over its die.

Reads the base's final DEF and a revision's final DEF, and writes a PNG: the die and the
bank blocks outlined, every logic cell of the revision as a grey dot, and each changed
instance as a coloured square (red: taken out, shown where the base had it; blue: Vt swap;
green: resized; orange: moved). The counts of each kind are printed and drawn in the legend.
With --added, instances that the revision adds are drawn too (magenta), as a functional ECO has.
"""

import argparse
import re
import struct
import sys
import zlib

PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S | re.M)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

COLOURS = {
    "removed": (220, 30, 30),
    "swapped": (30, 80, 230),
    "resized": (20, 160, 40),
    "moved": (240, 140, 0),
}
ADDED_COLOUR = (200, 0, 200)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"change_map: can't read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and section):
        sys.exit(f"change_map: {path} lacks UNITS, DIEAREA or COMPONENTS")
    cells = {}
    for match in COMPONENT.finditer(section[1]):
        name, master, rest = match.groups()
        if PHYSICAL_ONLY.match(master):
            continue
        placement = PLACEMENT.search(rest)
        if not placement:
            sys.exit(f"change_map: {name} in {path} has no placement")
        cells[name] = (master, int(placement[2]), int(placement[3]), placement[4])
    if not cells:
        sys.exit(f"change_map: no cells in {path}")
    return int(units[1]), tuple(int(v) for v in die.groups()), cells


def block_sizes(lefs):
    sizes = {}
    for path in lefs:
        try:
            text = open(path).read()
        except OSError as error:
            sys.exit(f"change_map: can't read {path}: {error}")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match[2], re.M)
            if size:
                sizes[match[1]] = (float(size[1]), float(size[2]))
    return sizes


def classify(base, final, allow_added=False):
    changes = {}
    for name, (master, x, y, orient) in base.items():
        if name not in final:
            changes[name] = ("removed", x, y)
            continue
        new_master, new_x, new_y, new_orient = final[name]
        if new_master != master:
            kind = "swapped" if VT_SUFFIX.sub("", new_master) == VT_SUFFIX.sub("", master) else "resized"
            changes[name] = (kind, new_x, new_y)
        elif (new_x, new_y, new_orient) != (x, y, orient):
            changes[name] = ("moved", new_x, new_y)
    added = [name for name in final if name not in base]
    if added and not allow_added:
        sys.exit(f"change_map: {len(added)} instances were added, which the map draws only with --added")
    for name in added:
        master, x, y, orient = final[name]
        changes[name] = ("added", x, y)
    return changes


# A 3x5 font for the legend's digits and letters
FONT = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", " ": "000000000000000", ":": "000010000010000",
    "a": "010101111101101", "b": "110101110101110", "c": "011100100100011", "d": "110101101101110",
    "e": "111100110100111", "f": "111100110100100", "g": "011100101101011", "h": "101101111101101",
    "i": "111010010010111", "k": "101101110101101", "l": "100100100100111", "m": "101111111101101",
    "n": "110101101101101", "o": "010101101101010", "p": "110101110100100", "r": "110101110101101",
    "s": "011100010001110", "t": "111010010010010", "u": "101101101101111", "v": "101101101101010",
    "w": "101101111111101", "z": "111001010100111", "x": "101101010101101", "y": "101101010010010",
    ",": "000000000010100", ".": "000000000000010", "(": "001010010010001", ")": "100010010010100",
    "-": "000000111000000", "_": "000000000000111", "/": "001001010100100", "%": "101001010100101",
}


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray([255]) * (width * height * 3)

    def dot(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            offset = (y * self.width + x) * 3
            self.pixels[offset:offset + 3] = bytes(colour)

    def box(self, x0, y0, x1, y1, colour, fill=False):
        for x in range(x0, x1 + 1):
            for y in range(y0, y1 + 1):
                if fill or x in (x0, x1) or y in (y0, y1):
                    self.dot(x, y, colour)

    def text(self, x, y, string, colour, scale=2):
        for character in string.lower():
            glyph = FONT.get(character, FONT[" "])
            for row in range(5):
                for column in range(3):
                    if glyph[row * 3 + column] == "1":
                        self.box(x + column * scale, y + row * scale,
                                 x + column * scale + scale - 1, y + row * scale + scale - 1, colour, True)
            x += 4 * scale

    def png(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[y * self.width * 3:(y + 1) * self.width * 3])
                        for y in range(self.height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                      + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base", help="the base's final DEF")
    parser.add_argument("final", help="the revision's final DEF")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files giving the blocks' sizes")
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--out", required=True)
    parser.add_argument("--added", action="store_true", help="draw the instances that the revision adds")
    args = parser.parse_args()
    colours = dict(COLOURS, added=ADDED_COLOUR) if args.added else COLOURS

    units, die, base = read_def(args.base)
    final_units, final_die, final = read_def(args.final)
    if (final_units, final_die) != (units, die):
        sys.exit("change_map: the two DEFs differ in units or die")
    changes = classify(base, final, args.added)
    sizes = block_sizes(args.lef)

    die_w, die_h = die[2] - die[0], die[3] - die[1]
    margin, legend = 10, 40
    scale = (args.width - 2 * margin) / die_w
    height = int(die_h * scale) + 2 * margin + legend
    canvas = Canvas(args.width, height)

    def pixel(x, y):
        return (margin + int((x - die[0]) * scale), margin + int((die[3] - y) * scale))

    canvas.box(*pixel(die[0], die[3]), *pixel(die[2], die[1]), (0, 0, 0))
    for name, (master, x, y, orient) in final.items():
        if master in sizes:
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            x0, y0 = pixel(x, y + h * units)
            x1, y1 = pixel(x + w * units, y)
            canvas.box(x0, y0, x1, y1, (120, 120, 120))
        else:
            canvas.dot(*pixel(x, y), (200, 200, 200))
    counts = {kind: 0 for kind in colours}
    for name, (kind, x, y) in sorted(changes.items()):
        counts[kind] += 1
        px, py = pixel(x, y)
        size = 4 if kind == "added" else 2
        canvas.box(px - size, py - size, px + size, py + size, colours[kind], True)

    x = margin
    y = height - legend + 12
    if args.title:
        canvas.text(x, y, args.title, (0, 0, 0))
        x += 8 * (len(args.title) + 2)
    for kind, colour in colours.items():
        canvas.box(x, y, x + 9, y + 9, colour, True)
        label = f"{kind} {counts[kind]}"
        canvas.text(x + 14, y, label, (0, 0, 0))
        x += 14 + 8 * (len(label) + 2)
    canvas.png(args.out)
    print("change_map: " + ", ".join(f"{kind} {counts[kind]}" for kind in colours)
          + f", {len(changes)} changed of {len(base)}; {args.out}")


if __name__ == "__main__":
    main()
