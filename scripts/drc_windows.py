#!/usr/bin/env python3
"""Windows of a die that the sign-off drc runs have checked.

The sign-off report gives only how many of the die's windows a run checked ("the deck ran
on 39 of the die's 192 windows"). Each run leaves the layout of each window it checked as
drc/windowN.gds, so this script places each of them on the die's grid of equal windows
and counts the union over runs. A window's place is the centre of its V5 cuts (the power
grid's, which are clipped to the window), else of its V4 cuts, else of its smallest layer.

With --top and --top-runs, windows of the top's runs count for the bank too: each is mapped into every
bank copy that it overlaps, through the copy's placement in the top's DEF, and a bank
window counts as checked when a top window covers at least half of it.

With --changed BASE_DEF DEF, the windows that hold an instance changed by the ECO rounds
(added, resized, swapped, moved or removed, as scripts/eco_changes.py counts them, placed by
the instance's origin in the DEF that has it) are listed too, with those that the runs
checked. That is a record of what the sampled drc saw of the rounds' changes, not a target.

Run with a Python that has the klayout module. Any window that can't be placed, or a run
without window layouts, makes the exit status 1.
"""
import argparse
import glob
import os
import re
import sys

import klayout.db as db

V5, V4, BOUNDARY = 55, 45, 235


def window_box(path, tile_w, tile_h):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == BOUNDARY:
            continue
        box = top.dbbox_per_layer(index)
        if not box.empty():
            boxes[info.layer] = box
    for layer in (V5, V4):
        box = boxes.get(layer)
        if box is not None and box.width() < 1.5 * tile_w and box.height() < 1.5 * tile_h:
            return box
    if not boxes:
        return None
    box = min(boxes.values(), key=lambda b: b.area())
    if box.width() > 3 * tile_w or box.height() > 3 * tile_h:
        return None
    return box


def run_windows(run, die, grid):
    """Grid windows (column, row) of one run's window layouts."""
    tile_w, tile_h = die[0] / grid[0], die[1] / grid[1]
    files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    if not files:
        raise SystemExit(f"drc_windows: {run} holds no drc/window*.gds")
    tiles = set()
    for path in files:
        box = window_box(path, tile_w, tile_h)
        if box is None:
            raise SystemExit(f"drc_windows: {path} can't be placed on the grid")
        centre = box.center()
        tiles.add((min(grid[0] - 1, int(centre.x // tile_w)), min(grid[1] - 1, int(centre.y // tile_h))))
    return len(files), tiles


def bank_copies(def_path, master):
    """(x, y, orientation) of each placed copy of MASTER in a DEF, in um."""
    copies = []
    pattern = re.compile(r"^\s*-\s+\S+\s+" + re.escape(master) + r"\s+.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    units = 1000.0
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match:
                copies.append((int(match.group(1)) / units, int(match.group(2)) / units, match.group(3)))
    return copies


def to_bank(box, copy, size):
    """A top-level box in the frame of one bank copy (DEF orientations N, S, FN, FS)."""
    x, y, orientation = copy
    w, h = size
    x0, x1 = box[0] - x, box[2] - x
    y0, y1 = box[1] - y, box[3] - y
    if orientation in ("FN", "S"):
        x0, x1 = w - x1, w - x0
    if orientation in ("FS", "S"):
        y0, y1 = h - y1, h - y0
    if orientation not in ("N", "S", "FN", "FS"):
        raise SystemExit(f"drc_windows: orientation {orientation} is not handled")
    return (x0, y0, x1, y1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("W", "H"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("NX", "NY"))
    parser.add_argument("--top", nargs=6, metavar=("DEF", "MASTER", "W", "H", "NX", "NY"),
                        help="the top's DEF, the bank's master, and the top's die and grid")
    parser.add_argument("--top-runs", nargs="+", default=[], metavar="RUN")
    parser.add_argument("--changed", nargs=2, metavar=("BASE_DEF", "DEF"),
                        help="list the windows that hold instances changed since the base")
    parser.add_argument("runs", nargs="*")
    args = parser.parse_args()
    if bool(args.top) != bool(args.top_runs):
        raise SystemExit("drc_windows: --top and --top-runs go together")
    own_runs, top_runs = args.runs, args.top_runs
    total = args.grid[0] * args.grid[1]
    union = set()
    for run in own_runs:
        count, tiles = run_windows(run, args.die, args.grid)
        union |= tiles
        print(f"{os.path.basename(run.rstrip('/'))}: {count} windows, {len(tiles)} on the grid")
    print(f"own runs: {len(union)} of {total} windows")
    if args.top:
        def_path, master = args.top[0], args.top[1]
        top_die = (float(args.top[2]), float(args.top[3]))
        top_grid = (int(args.top[4]), int(args.top[5]))
        copies = bank_copies(def_path, master)
        if not copies:
            raise SystemExit(f"drc_windows: no copy of {master} in {def_path}")
        tw, th = top_die[0] / top_grid[0], top_die[1] / top_grid[1]
        bw, bh = args.die[0] / args.grid[0], args.die[1] / args.grid[1]
        covered = {}
        for run in top_runs:
            count, tiles = run_windows(run, top_die, top_grid)
            print(f"{os.path.basename(run.rstrip('/'))}: {count} top windows, {len(tiles)} on the grid")
            for column, row in tiles:
                box = (column * tw, row * th, (column + 1) * tw, (row + 1) * th)
                for copy in copies:
                    x0, y0, x1, y1 = to_bank(box, copy, args.die)
                    for i in range(max(0, int(x0 // bw)), min(args.grid[0], int(x1 // bw) + 1)):
                        for j in range(max(0, int(y0 // bh)), min(args.grid[1], int(y1 // bh) + 1)):
                            ox = max(0.0, min(x1, (i + 1) * bw) - max(x0, i * bw))
                            oy = max(0.0, min(y1, (j + 1) * bh) - max(y0, j * bh))
                            covered[(i, j)] = covered.get((i, j), 0.0) + ox * oy
        inside = {tile for tile, area in covered.items() if area >= 0.5 * bw * bh}
        print(f"top runs, in {len(copies)} copies: {len(inside)} of {total} bank windows")
        union |= inside
        print(f"together: {len(union)} of {total} windows")
    missing = sorted(set((i, j) for i in range(args.grid[0]) for j in range(args.grid[1])) - union)
    print("not checked (column, row):", " ".join(f"{i},{j}" for i, j in missing) if missing else "none")
    if args.changed:
        changed_windows(args.changed[0], args.changed[1], args.die, args.grid, union)


def changed_windows(base_def, round_def, die, grid, checked):
    """Print the windows that hold instances changed since the base, and those checked."""
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from eco_changes import Layout, changes
    base, current = Layout(base_def), Layout(round_def)
    units = {}
    for path in (base_def, round_def):
        with open(path) as layout:
            for line in layout:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units[path] = float(line.split()[3])
                    break
        if path not in units:
            raise SystemExit(f"drc_windows: no UNITS line in {path}")
    tile_w, tile_h = die[0] / grid[0], die[1] / grid[1]
    found = changes(base, current)
    tiles = {}
    for name, (kind, _) in sorted(found.items()):
        layout, path = (base, base_def) if kind == "removed" else (current, round_def)
        _, x, y, _ = layout.cells[name]
        tile = (min(grid[0] - 1, int(x / units[path] // tile_w)), min(grid[1] - 1, int(y / units[path] // tile_h)))
        tiles.setdefault(tile, []).append(name)
    seen = sorted(tile for tile in tiles if tile in checked)
    print(f"changed since the base: {len(found)} instances in {len(tiles)} windows; "
          f"{len(seen)} of these windows checked, holding {sum(len(tiles[t]) for t in seen)} of the instances")
    print("changed and checked (column, row):", " ".join(f"{i},{j}" for i, j in seen) if seen else "none")
    unseen = sorted(set(tiles) - set(seen))
    print("changed, not checked (column, row):", " ".join(f"{i},{j}" for i, j in unseen) if unseen else "none")


if __name__ == "__main__":
    main()
