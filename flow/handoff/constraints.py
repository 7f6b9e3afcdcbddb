"""Hand-off copy of a level's SDC with the revision's clock period written in."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--period", required=True, help="core clock period of the revision, in ps")
parser.add_argument("--revision", required=True)
parser.add_argument("source")
parser.add_argument("copy")
arguments = parser.parse_args()

with open(arguments.source) as source:
    text = source.read()

# Functional mode
# The project's SDC takes the period from CLOCK_PERIOD_PS and falls back to 960 MHz.
# The chip's session must not depend on that variable, so the copy states the period.
chosen = re.compile(
    r"^set core_period [0-9.]+\n"
    r"if \{\[info exists ::env\(CLOCK_PERIOD_PS\)\]\} \{\n"
    r"  set core_period \$::env\(CLOCK_PERIOD_PS\)\n"
    r"\}\n",
    re.MULTILINE,
)
text, count = chosen.subn(f"set core_period {arguments.period}\n", text)
if "CLOCK_PERIOD_PS)" in text:
    sys.exit(f"handoff: {arguments.source} reads CLOCK_PERIOD_PS other than in the expected lines, so its period can't be set")
if count == 0 and "core_period" in text:
    sys.exit(f"handoff: {arguments.source} uses core_period without taking it from CLOCK_PERIOD_PS")
if count > 1:
    sys.exit(f"handoff: {arguments.source} sets core_period {count} times")

# Title
lines = text.split("\n", 1)
lines.insert(1, f"# Hand-off copy for revision {arguments.revision}, whose functional clk runs at {arguments.period} ps\n")
with open(arguments.copy, "w") as copy:
    copy.write(lines[0] + "\n" + "".join(lines[1:]))
print(f"handoff: {arguments.copy} from {arguments.source}" + (f", clk at {arguments.period} ps" if count else ""))
