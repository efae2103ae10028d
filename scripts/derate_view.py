#!/usr/bin/env python3
"""Derated input checks for a partition's timing view."""
# write_timing_model gives each input check as one scalar, timed at the
# view session's input transition and without the derate. This script puts in
# the values that flow/abstract.tcl timed with the derate. Checks tagged
# 'derated@S' were timed at an input transition of S ps; with them, each
# check becomes a table over the constrained pin's transition, so that the
# top reads it at the slew that its own driver gives. Checks tagged
# 'derated' alone stay scalars. A view whose own values the underated timing
# ('plain') does not give back is refused and left unchanged. With
# --max-transition, the view also gives every pin the kit's slew limit.

import argparse
import re
import sys

TOLERANCE_PS = 0.5
TYPES = {"setup_rising": "setup", "hold_rising": "hold"}
TEMPLATE = "hpf_input_transition"


def read_checks(path):
    checks = {"plain": {}, "derated": {}}
    slews = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            match = re.fullmatch(r"derated@([0-9.]+)", fields[0]) if fields else None
            if len(fields) != 6 or (fields[0] not in checks and not match):
                sys.exit(f"derate_view: FAIL {path}:{number}: cannot read '{line.rstrip()}'")
            tag, clock, port, kind, edge, value = fields
            try:
                number_value = float(value)
            except ValueError:
                sys.exit(f"derate_view: FAIL {path}:{number}: cannot read '{line.rstrip()}'")
            key = (port, clock, kind, edge)
            if match:
                slews.setdefault(float(match.group(1)), {})[key] = number_value
            else:
                checks[tag][key] = number_value
    if slews and checks["derated"]:
        sys.exit(f"derate_view: FAIL {path}: both scalar and table checks")
    if len(slews) == 1:
        sys.exit(f"derate_view: FAIL {path}: a table needs two transitions or more")
    return checks, dict(sorted(slews.items()))


def numbers(values):
    return ", ".join(f"{value:.5f}" for value in values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", help="Liberty view written by write_timing_model")
    parser.add_argument("checks", nargs="?", help="input checks timed with and without the derate")
    parser.add_argument("--max-transition", type=float,
                        help="slew limit (ps) that the view gives every pin, the kit's cells' own")
    parser.add_argument("--limits-only", action="store_true",
                        help="give the pins the slew limit alone, with no checks to put in")
    args = parser.parse_args()

    with open(args.view) as file:
        lines = file.readlines()

    slews = {}
    replaced = 0
    shift = {"setup": [], "hold": []}
    if args.limits_only:
        # a view whose input checks cannot be timed again (the top's) still
        # gets the pins' slew limit
        if args.checks or args.max_transition is None:
            sys.exit(f"derate_view: FAIL {args.view}: --limits-only takes --max-transition and no checks")
    else:
        if not args.checks:
            sys.exit(f"derate_view: FAIL {args.view}: no checks given")
        checks, slews = read_checks(args.checks)
        # walk the pins' timing groups and replace each scalar check value
        pin = clock = kind = edge = None
        header = None
        mismatches = []
        missing = []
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
                edge, header = match.group(1), index
                continue
            match = re.match(r'(\s*)(values\(")([-0-9.eE+]+)("\);.*)', line, re.S)
            if match and kind and edge:
                key = (pin, clock, kind, edge)
                model = float(match.group(3))
                timed = [checks["plain"]] + (list(slews.values()) if slews else [checks["derated"]])
                if any(key not in table for table in timed):
                    missing.append(key)
                else:
                    if abs(checks["plain"][key] - model) > TOLERANCE_PS:
                        mismatches.append((key, model, checks["plain"][key]))
                    indent = match.group(1)
                    if slews:
                        values = [table[key] for table in slews.values()]
                        lines[header] = lines[header].replace("(scalar)", f"({TEMPLATE})")
                        lines[index] = (f'{indent}index_1("{numbers(slews)}");\n'
                                        f'{indent}{match.group(2)}{numbers(values)}{match.group(4)}')
                    else:
                        values = [checks["derated"][key]]
                        lines[index] = f"{indent}{match.group(2)}{values[0]:.5f}{match.group(4)}"
                    shift[kind].extend(value - model for value in values)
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

    # The table's template goes in ahead of the first cell, after the
    # library's units, which scale its index.
    if slews:
        for position, line in enumerate(lines):
            if re.match(r"\s*cell\s*\(", line):
                lines[position:position] = [f"  lu_table_template({TEMPLATE}) {{\n",
                                            "    variable_1 : constrained_pin_transition;\n",
                                            f'    index_1("{numbers(slews)}");\n',
                                            "  }\n"]
                break
        else:
            sys.exit(f"derate_view: FAIL {args.view}: no cell")
    # write_timing_model gives the pins no slew limit, so the top would never
    # see the slew at a partition's input, which reaches the port buffer
    # inside; hpf_top-r30 drove the lane's hdr_data[165] at 853 ps at SS.
    # OpenSTA takes a library's default_max_transition for output pins alone,
    # so each input pin gets max_transition of its own, and the outputs get
    # the default.
    limited = 0
    if args.max_transition is not None:
        if any(re.match(r"\s*(default_)?max_transition\s*:", line) for line in lines):
            sys.exit(f"derate_view: FAIL {args.view}: the view has a slew limit already")
        for position in range(len(lines) - 1, -1, -1):
            match = re.match(r"(\s*)direction\s*:\s*input\s*;", lines[position])
            if match:
                lines.insert(position + 1, f"{match.group(1)}max_transition : {args.max_transition:.5f};\n")
                limited += 1
        for position, line in enumerate(lines):
            if re.match(r"\s*time_unit\s*:", line):
                lines.insert(position + 1, f"  default_max_transition : {args.max_transition:.5f};\n")
                break
        else:
            sys.exit(f"derate_view: FAIL {args.view}: no time_unit")
    for position, line in enumerate(lines):
        if line.lstrip().startswith("library"):
            lines.insert(position + 1, "  /* input setup and hold checks derated by scripts/derate_view.py */\n")
            break
    with open(args.view, "w") as file:
        file.writelines(lines)
    for kind, values in shift.items():
        if values:
            print(f"derate_view: {len(values)} {kind} values, change {min(values):+.2f} to {max(values):+.2f} ps")
    form = f"tables over input transitions {numbers(slews)} ps" if slews else "scalars"
    limit = "" if args.max_transition is None else \
        f"{limited} inputs and every output limited to {args.max_transition:g} ps of slew"
    if args.limits_only:
        print(f"derate_view: PASS {args.view}: no check changed, {limit}")
    else:
        print(f"derate_view: PASS {args.view}: {replaced} input checks derated, as {form}"
              f"{', ' + limit if limit else ''}")


if __name__ == "__main__":
    main()
