#!/usr/bin/env python3
"""Bank port budgets from hold slack at FF, flat through the top against the bank alone."""
import argparse
import math
import re
import sys

INTERFACES = [
    ("crossbar input", r"acc_in_(valid|data)"),
    ("crossbar free", r"acc_in_free_"),
    ("crossbar output", r"acc_out_(valid|bank|data)"),
    ("crossbar credit", r"acc_out_credit_"),
    ("response", r"rsp_(valid|data)"),
    ("response credit", r"rsp_credit"),
    ("miss", r"miss_(valid|data)"),
    ("miss credit", r"miss_credit"),
    ("fill", r"fill_(valid|entry|data)"),
    ("fill credit", r"fill_credit"),
    ("configuration", r"cfg_"),
    ("scan input", r"scan_in"),
    ("scan output", r"scan_out"),
]


def read_slacks(path):
    slacks = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if len(fields) == 3:
                fields.append("unconstrained")
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
            instance, pin, direction, slack = fields
            if slack == "unconstrained":
                continue
            try:
                value = float(slack)
            except ValueError:
                sys.exit(f"{path}:{number}: slack '{slack}' is not a number")
            slacks[(instance, pin)] = (direction, value)
    if not slacks:
        sys.exit(f"{path}: no pins")
    return slacks


def interface_of(pin):
    for name, pattern in INTERFACES:
        if re.match(pattern, pin):
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank", nargs="+", required=True, help="bank-alone files, one a mode")
    parser.add_argument("--flat", nargs="+", required=True, help="flat files, in the same mode order")
    args = parser.parse_args()
    if len(args.bank) != len(args.flat):
        sys.exit("one flat file is needed for each bank file")

    # Worst difference of each interface over modes, banks and pins
    worst = {}
    for bank_path, flat_path in zip(args.bank, args.flat):
        alone = read_slacks(bank_path)
        flat = read_slacks(flat_path)
        for (instance, pin), (direction, slack) in flat.items():
            interface = interface_of(re.sub(r"\[\d+\]$", "", pin))
            if interface is None:
                sys.exit(f"{flat_path}: pin {pin} belongs to no interface")
            if ("bank", pin) not in alone:
                sys.exit(f"{bank_path}: {pin} is constrained flat but not in the bank alone")
            alone_slack = alone[("bank", pin)][1]
            if math.isinf(slack) or math.isinf(alone_slack) or abs(slack) > 1e20 or abs(alone_slack) > 1e20:
                continue
            difference = slack - alone_slack
            entry = worst.get(interface)
            if entry is None or difference < entry[0]:
                worst[interface] = (difference, f"{instance}/{pin}", slack, alone_slack, direction)

    print(f"{'interface':18} {'dir':6} {'flat - alone (ps)':>18}  worst pin (flat, alone)")
    for name, _ in INTERFACES:
        if name not in worst:
            print(f"{name:18} {'':6} {'unconstrained':>18}")
            continue
        difference, where, slack, alone_slack, direction = worst[name]
        print(f"{name:18} {direction:6} {difference:18.1f}  {where} ({slack:.1f}, {alone_slack:.1f})")


if __name__ == "__main__":
    main()
