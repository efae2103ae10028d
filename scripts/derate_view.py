#!/usr/bin/env python3
"""Derated input checks for a partition's timing view."""

import argparse
import re
import sys

TOLERANCE_PS = 0.5
TYPES = {"setup_rising": "setup", "hold_rising": "hold"}


def read_checks(path):
    checks = {"plain": {}, "derated": {}}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[0] not in checks:
                sys.exit(f"derate_view: FAIL {path}:{number}: cannot read '{line.rstrip()}'")
            tag, clock, port, kind, edge, value = fields
            checks[tag][(port, clock, kind, edge)] = float(value)
    return checks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", help="Liberty view written by write_timing_model")
    parser.add_argument("checks", help="input checks timed with and without the derate")
    args = parser.parse_args()

    checks = read_checks(args.checks)
    with open(args.view) as file:
        lines = file.readlines()

    # walk the pins' timing groups and replace each scalar check value
    pin = clock = kind = edge = None
    replaced = 0
    mismatches = []
    missing = []
    shift = {"setup": [], "hold": []}
    for index, line in enumerate(lines):
        match = re.match(r'\s*pin\("?([^")]+)"?\)\s*{', line)
        if match:
            pin, kind = match.group(1), None
            continue
        match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?\s*;', line)
        if match:
            clock = match.group(1)
            continue
        match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match:
            timing_type = match.group(1)
            if timing_type.startswith(("setup", "hold", "recovery", "removal")) and timing_type not in TYPES:
                sys.exit(f"derate_view: FAIL {pin}: check {timing_type} is not handled")
            kind = TYPES.get(timing_type)
            continue
        match = re.match(r"\s*(rise|fall)_constraint\(scalar\)", line)
        if match:
            edge = match.group(1)
            continue
        match = re.match(r'(\s*values\(")([-0-9.eE+]+)("\);.*)', line, re.S)
        if match and kind and edge:
            key = (pin, clock, kind, edge)
            model = float(match.group(2))
            if key not in checks["plain"] or key not in checks["derated"]:
                missing.append(key)
            else:
                if abs(checks["plain"][key] - model) > TOLERANCE_PS:
                    mismatches.append((key, model, checks["plain"][key]))
                value = checks["derated"][key]
                shift[kind].append(value - model)
                lines[index] = f"{match.group(1)}{value:.5f}{match.group(3)}"
                replaced += 1
            edge = None

    # Refuse a view whose own values the underated timing does not give back.
    for key, model, plain in mismatches[:10]:
        print(f"derate_view: {' '.join(key)}: model {model:.3f} ps, timed {plain:.3f} ps")
    for key in missing[:10]:
        print(f"derate_view: {' '.join(key)}: no timed path")
    if mismatches or missing or replaced == 0:
        sys.exit(f"derate_view: FAIL {args.view}: {replaced} values, "
                 f"{len(mismatches)} off the model by over {TOLERANCE_PS} ps, {len(missing)} not timed")

    for position, line in enumerate(lines):
        if line.lstrip().startswith("library"):
            lines.insert(position + 1, "  /* input setup and hold checks derated by scripts/derate_view.py */\n")
            break
    with open(args.view, "w") as file:
        file.writelines(lines)
    for kind, values in shift.items():
        if values:
            print(f"derate_view: {len(values)} {kind} values, change {min(values):+.2f} to {max(values):+.2f} ps")
    print(f"derate_view: PASS {args.view}: {replaced} input checks derated")


if __name__ == "__main__":
    main()
