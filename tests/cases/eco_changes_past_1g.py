#!/usr/bin/env python3
"""Bad input for the ECO change count: a 1,050 MHz round that is within 4% only without the
1.0 GHz changes.

Writes a copy of the round's DEF with just enough more RVT inverters resized (INVx1 to INVx2)
that, counted from the 1.0 GHz revision's final DEF, the changes reach the 4% limit exactly,
so that counted from the base, with the 1.0 GHz changes added, they pass it. The inverters
taken are combinational, unchanged since the base, and the first by name.

usage: eco_changes_past_1g.py BASE_DEF START_DEF ROUND_DEF OUT_DEF
"""
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'scripts'))
from eco_changes import Layout, changes  # noqa: E402

LIMIT_PCT = 4.0


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip().splitlines()[-1])
    base_def, start_def, round_def, out_def = sys.argv[1:]
    base, start, current = Layout(base_def), Layout(start_def), Layout(round_def)
    limit = math.floor(LIMIT_PCT * len(start.cells) / 100.0)
    own = changes(start, current)
    since_base = changes(base, current)
    needed = limit - len(own)
    if needed <= 0:
        sys.exit(f'eco_changes_past_1g: the round already has {len(own)} changes, at or over {limit}')
    if len(since_base) == len(own):
        sys.exit('eco_changes_past_1g: the 1.0 GHz revision changed nothing, so no count can tell them apart')
    chosen = sorted(name for name, (master, *_) in current.cells.items()
                    if master == 'INVx1_ASAP7_75t_R' and name not in since_base and not base.frozen(name))
    if len(chosen) < needed:
        sys.exit(f'eco_changes_past_1g: only {len(chosen)} inverters to resize, {needed} needed')
    chosen = set(chosen[:needed])

    text = open(round_def).read()
    resized = 0

    def resize(match):
        nonlocal resized
        if match[1] in chosen:
            resized += 1
            return f'{match[0][:match.start(2) - match.start(0)]}INVx2_ASAP7_75t_R'
        return match[0]

    text = re.sub(r'^(?:\s*-\s+)(\S+)\s+(INVx1_ASAP7_75t_R)', resize, text, flags=re.M)
    if resized != needed:
        sys.exit(f'eco_changes_past_1g: resized {resized} of {needed} inverters')
    with open(out_def, 'w') as out:
        out.write(text)
    print(f'eco_changes_past_1g: {len(own)} changes since the 1.0 GHz revision and {len(since_base)} since the base; '
          f'{needed} inverters resized, for {limit} and {len(since_base) + needed} (limit {limit})')


if __name__ == '__main__':
    main()
