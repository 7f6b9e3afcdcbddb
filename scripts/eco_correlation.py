#!/usr/bin/env python3
"""The ECO stage's timing against sign-off's, on a level's worst endpoints.

Each pair names the stage's reading of one mode and corner (flow/eco/reading.tcl) and the
facts file that sign-off's timing wrote for the same mode and corner (timing/MODE/CORNER/
sta.tsv under its output folder). Setup is compared at a slow corner and hold at a fast one:
the worst COUNT endpoints of each reading, joined, must each be read by both, within LIMIT ps.

A pair is given as SIDE:STAGE_FILE:SIGNOFF_FILE, with SIDE max (setup) or min (hold). The
table goes to stdout; the exit status is 1 on any endpoint apart by more than the limit, one
that a reading lacks, a file that is missing or a line that can't be read.
"""
import argparse
import sys


def stage_reading(path, side):
    """{endpoint: slack in ps} of one side, from the stage's reading."""
    slacks = {}
    header = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip('\n')
            if line.startswith('#'):
                if header is None:
                    header = line[2:]
                continue
            fields = line.split('\t')
            if len(fields) != 3 or fields[0] not in ('max', 'min'):
                raise ValueError(f'{path}:{number}: unread line: {line!r}')
            if fields[0] == side:
                slacks[fields[2]] = min(float(fields[1]), slacks.get(fields[2], float('inf')))
    if header is None or not slacks:
        raise ValueError(f'{path}: no {side} endpoints or no header')
    return header, slacks


def signoff_reading(path, side):
    """{endpoint: slack in ps} of one side, from sign-off's facts file."""
    slacks = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'slack':
                continue
            if len(fields) != 7 or fields[1] not in ('max', 'min'):
                raise ValueError(f'{path}:{number}: unread slack line: {line!r}')
            if fields[1] == side:
                slack = float(fields[4]) * 1000.0
                slacks[fields[5]] = min(slack, slacks.get(fields[5], float('inf')))
    if not slacks:
        raise ValueError(f'{path}: no {side} slack lines')
    return slacks


def worst(slacks, count):
    return [pin for pin, _ in sorted(slacks.items(), key=lambda item: (item[1], item[0]))[:count]]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('pairs', nargs='+', help='SIDE:STAGE_FILE:SIGNOFF_FILE')
    parser.add_argument('--count', type=int, default=20)
    parser.add_argument('--limit', type=float, default=2.0, help='ps')
    parser.add_argument('--title', default='')
    args = parser.parse_args()

    failures = 0
    widest = 0.0
    rows = []
    for pair in args.pairs:
        try:
            side, stage_file, signoff_file = pair.split(':')
            if side not in ('max', 'min'):
                raise ValueError(f'side {side!r} is neither max nor min')
            header, stage = stage_reading(stage_file, side)
            signoff = signoff_reading(signoff_file, side)
        except (OSError, ValueError) as error:
            print(f'correlation: cannot read {pair}: {error}')
            failures += 1
            continue
        ends = worst(stage, args.count)
        ends += [pin for pin in worst(signoff, args.count) if pin not in ends]
        print(f'{header}; {"setup" if side == "max" else "hold"}, {len(ends)} endpoints')
        for pin in ends:
            ours, theirs = stage.get(pin), signoff.get(pin)
            if ours is None or theirs is None:
                failures += 1
                note = 'read by one only'
                gap = None
            else:
                gap = ours - theirs
                widest = max(widest, abs(gap))
                note = '' if abs(gap) <= args.limit else f'over {args.limit:g} ps'
                failures += bool(note)
            rows.append((header.split(':')[0], side, pin, ours, theirs, gap, note))
            show = lambda value: '-' if value is None else f'{value:.2f}'
            print(f'  {pin:70s} {show(ours):>9s} {show(theirs):>9s} {show(gap):>7s} {note}')
    print(f'correlation: {len(rows)} endpoints compared, widest gap {widest:.2f} ps, '
          f'{failures} faults (limit {args.limit:g} ps)')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
