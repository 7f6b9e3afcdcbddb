#!/usr/bin/env python3
"""Judge the flat timing sessions of one revision at its sign-off period."""

import argparse
import os
import re
import sys

RUNS = ["func_SS", "func_FF", "shift_SS", "shift_FF"]
NUMBER = r"(-?\d+\.\d+)"

# Lines that flow/mmc/flat.tcl writes, by kind
WHOLE = re.compile(r"^flat (\w+) (\w+): setup WNS %s ps TNS %s ps, hold WNS %s ps TNS %s ps$" % ((NUMBER,) * 4))
CROSSBAR = re.compile(r"^flat (\w+) (\w+): (crossbar forward path|grant loop) (setup|hold) slack %s ps$" % NUMBER)
SIGNOFF_CLOCK = re.compile(r"^flat (\w+) (\w+) at (\d+) MHz: setup WNS %s ps TNS %s ps, hold WNS %s ps$" % ((NUMBER,) * 3))
JUDGED = re.compile(r"^flat (\w+) (\w+) judged at %s ps: setup WNS %s ps TNS %s ps, hold WNS %s ps TNS %s ps$" % ((NUMBER,) * 5))
CROSSBAR_FIGURES = {(name, kind) for name in ("crossbar forward path", "grant loop") for kind in ("setup", "hold")}


def signed(value):
    return "%+.1f ps" % value


def period_text(value):
    return ("%.3f" % value).rstrip("0").rstrip(".") + " ps"


def read_run(path, mode, corner):
    """Judged figures and notes of one session, or the faults that keep it from being judged."""
    if not os.path.exists(path):
        return None, [], ["%s is missing, so its session did not finish" % path]
    faults = []
    notes = []
    judged = []
    crossbar = set()
    whole = False
    lines = [line.rstrip("\n") for line in open(path) if line.startswith("flat ")]
    for number, line in enumerate(lines, 1):
        match = WHOLE.match(line) or CROSSBAR.match(line) or SIGNOFF_CLOCK.match(line) or JUDGED.match(line)
        if not match:
            faults.append("%s: line %d can't be read: %s" % (path, number, line))
            continue
        if match.group(1, 2) != (mode, corner):
            faults.append("%s: line %d is of %s %s" % (path, number, *match.group(1, 2)))
            continue
        figures = [float(value) for value in match.groups()[2:] if re.fullmatch(NUMBER, value)]
        if match.re is WHOLE:
            whole = True
            if mode == "func":
                notes.append("at the flow's period setup %s hold %s" % (signed(figures[0]), signed(figures[2])))
        elif match.re is CROSSBAR:
            crossbar.add(match.group(3, 4))
            notes.append("%s %s %s" % (match.group(3), match.group(4), signed(figures[0])))
        elif match.re is SIGNOFF_CLOCK:
            notes.append("at %s MHz setup %s hold %s" % (match.group(3), signed(figures[0]), signed(figures[2])))
        else:
            judged.append((number, figures))
    if not whole:
        faults.append("%s has no setup and hold of the whole block" % path)
    if mode == "func" and crossbar != CROSSBAR_FIGURES:
        faults.append("%s lacks crossbar figures: %s" % (path, ", ".join(" ".join(item) for item in sorted(CROSSBAR_FIGURES - crossbar))))
    if len(judged) != 1 or judged[0][0] != len(lines):
        faults.append("%s does not end with exactly one judged line, so its session did not finish" % path)
        return None, notes, faults
    period, setup, _, hold, _ = judged[0][1]
    # A slack beyond the period comes from a path that was never timed, not from a layout.
    for kind, slack in (("setup", setup), ("hold", hold)):
        if abs(slack) > period:
            faults.append("%s: %s WNS %.1f ps is beyond the period of %s, so nothing was timed" % (path, kind, slack, period_text(period)))
    return (period, setup, hold), notes, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("revision", help="name of the revision's top, as mmc or mmc_1g")
    parser.add_argument("folder", help="folder of the sessions' results, MODE_CORNER.txt")
    parser.add_argument("--period", type=float, required=True, help="functional sign-off period, ps")
    parser.add_argument("--runs", nargs="+", default=RUNS, choices=RUNS)
    args = parser.parse_args()

    faults = []
    unjudged = []
    results = []
    for run in args.runs:
        mode, corner = run.split("_")
        judged, notes, run_faults = read_run(os.path.join(args.folder, run + ".txt"), mode, corner)
        faults += run_faults
        if run_faults:
            unjudged.append(run)
        if notes:
            print("flat %s %s %s notes: %s" % (args.revision, mode, corner, ", ".join(notes)))
        if judged is None:
            continue
        period, setup, hold = judged
        if mode == "func" and abs(period - args.period) > 0.0005:
            faults.append("%s %s was judged at %s, not at the sign-off period of %s" % (mode, corner, period_text(period), period_text(args.period)))
            unjudged.append(run)
        print("flat %s %s %s at %s: setup %s, hold %s" % (args.revision, mode, corner, period_text(period), signed(setup), signed(hold)))
        results += [(setup, "setup", mode, corner, period), (hold, "hold", mode, corner, period)]

    for fault in faults:
        print("flat %s: %s" % (args.revision, fault))
    reasons = []
    if unjudged:
        reasons.append("no verdict on %s" % ", ".join(unjudged))
    negative = sorted(item for item in results if item[0] < 0)
    if negative:
        slack, kind, mode, corner, period = negative[0]
        reasons.append("%s %s at %s %s (%s), %d of %d figures negative"
                       % (kind, signed(slack), mode, corner, period_text(period), len(negative), len(results)))
    if reasons:
        print("FLAT FAIL %s: %s" % (args.revision, ", and ".join(reasons)))
        return 1

    worst = {kind: min(item for item in results if item[1] == kind) for kind in ("setup", "hold")}
    print("FLAT PASS %s: %s" % (args.revision, ", ".join(
        "worst %s %s at %s %s (%s)" % (kind, signed(slack), mode, corner, period_text(period))
        for kind, (slack, _, mode, corner, period) in sorted(worst.items(), reverse=True))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
