#!/usr/bin/env python3
"""Writes the committed netlist of a released top from a synthesis of that release's RTL.

The netlist is the synthesis as it stands, with its first line (the tool's own stamp) replaced by a
header that names this generator, the release and the commit whose RTL was synthesised. With
--check, the committed file is compared with what would be written, and a difference fails.
"""
import argparse
import sys


def header(release, commit):
    return ("// Generated file, do not edit: the synthesised netlist of the top as released in release %s,\n"
            "// from the RTL at commit %s, written by scripts/released_netlist.py (make released-netlist).\n"
            "// The released layouts are built from it, since rtl/ holds later changes.\n" % (release, commit))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("synthesis", help="the synthesis of the release's RTL")
    parser.add_argument("out", help="the committed netlist")
    parser.add_argument("--release", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--check", action="store_true", help="compare with the committed file instead of writing it")
    args = parser.parse_args()

    with open(args.synthesis) as f:
        lines = f.read().split("\n")
    if not lines[0].startswith("/*") or not lines[0].endswith("*/"):
        sys.exit("released: %s does not start with the synthesis stamp" % args.synthesis)
    text = header(args.release, args.commit) + "\n".join(lines[1:])
    if args.check:
        with open(args.out) as f:
            committed = f.read()
        if committed != text:
            sys.exit("released: %s differs from the synthesis of the RTL at %s" % (args.out, args.commit))
        print("released: %s equals the synthesis of the RTL at %s" % (args.out, args.commit))
        return
    with open(args.out, "w") as f:
        f.write(text)
    print("released: wrote %s from the RTL at %s" % (args.out, args.commit))


if __name__ == "__main__":
    main()
