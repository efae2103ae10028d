#!/usr/bin/env python3
"""Pin and budget tables of a level"""

import argparse
import fnmatch
import os
import re
import sys
import tomllib

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODES = ("func", "mbist", "shift", "capture")
CLOCK_PORTS = ("core_clk", "pclk")
EDGE_REACH_UM = 1.0


class TableError(Exception):
    pass


def port_key(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, -1


def read_ports(path):
    """Give the die box and {port: (direction, layer, x, y)} from the session's pin listing."""
    die = None
    run = None
    ports = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TableError("cannot read %s: %s" % (path, error.strerror))
    for line_number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "database" and len(fields) == 2:
            parts = fields[1].split("/")
            if "flow" in parts and len(parts) > parts.index("flow") + 2:
                run = "%s-%s" % (parts[parts.index("flow") + 1], parts[parts.index("flow") + 2])
        elif fields[0] == "die" and len(fields) == 5:
            die = tuple(float(value) for value in fields[1:])
        elif fields[0] == "pin" and len(fields) == 8:
            name, direction, layer = fields[1:4]
            box = [float(value) for value in fields[4:]]
            if name not in ports:
                ports[name] = (direction, layer, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        else:
            raise TableError("%s:%d: cannot read %r" % (path, line_number, line))
    if die is None or run is None or not ports:
        raise TableError("%s holds no database, die or pin" % path)
    return run, die, ports


def side_of(die, x, y):
    x_min, y_min, x_max, y_max = die
    if x <= x_min + EDGE_REACH_UM:
        return "west", y
    if x >= x_max - EDGE_REACH_UM:
        return "east", y
    if y <= y_min + EDGE_REACH_UM:
        return "south", x
    if y >= y_max - EDGE_REACH_UM:
        return "north", x
    return None, None


def port_list(text):
    """Split the object list of a write_sdc command into port names."""
    names = re.findall(r"\[get_ports \{([^}]*)\}\]", text)
    ports = []
    for group in names:
        ports += group.split()
    return ports


def read_sdc(path):
    """Give each port's constraints in one mode SDC written by write_sdc."""
    ports = {}
    clocks = {}
    problems = []
    try:
        text = open(path).read()
    except OSError as error:
        raise TableError("cannot read %s: %s" % (path, error.strerror))
    lines = re.sub(r"\\\n\s*", " ", text).splitlines()
    if not lines or "write_sdc" not in "\n".join(lines[:3]):
        raise TableError("%s was not written by write_sdc" % path)

    def entry(name):
        return ports.setdefault(name, {"delays": {}, "driver": None, "load": None, "case": None, "exceptions": []})

    for line_number, line in enumerate(lines, 1):
        if "get_ports" not in line:
            continue
        command = line.split()[0]
        names = port_list(line)
        if not names:
            problems.append("%s:%d: no port named in %r" % (path, line_number, line))
            continue
        if command == "create_clock":
            clock = re.search(r"-name (\S+)", line)
            period = re.search(r"-period (\S+)", line)
            if not clock or not period:
                problems.append("%s:%d: cannot read %r" % (path, line_number, line))
                continue
            for name in names:
                clocks[name] = (clock.group(1), float(period.group(1)))
        elif command in ("set_input_delay", "set_output_delay"):
            match = re.match(r"%s (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\]( -clock_fall)?( -rise| -fall)?"
                             r"(?: -(min|max))?(?: -add_delay)?(?: -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports"
                             % command, line)
            if not match:
                problems.append("%s:%d: cannot read %r" % (path, line_number, line))
                continue
            value, clock, falling, edge, bound, reference = match.groups()
            if falling or edge:
                problems.append("%s:%d: edge-specific delays are not tabled: %r" % (path, line_number, line))
                continue
            kind = "input" if command == "set_input_delay" else "output"
            for name in names:
                delays = entry(name)["delays"]
                key = (kind, clock, "mean arrival" if reference else "ideal clock")
                for side in [bound] if bound else ["min", "max"]:
                    delays.setdefault(key, {})[side] = float(value)
        elif command == "set_driving_cell":
            match = re.match(r"set_driving_cell -lib_cell (\S+) -pin \{?(\w+)\}?", line)
            if not match:
                problems.append("%s:%d: cannot read %r" % (path, line_number, line))
                continue
            for name in names:
                entry(name)["driver"] = match.group(1)
        elif command == "set_load":
            match = re.match(r"set_load -pin_load ([\d.]+) \[get_ports", line)
            if not match:
                problems.append("%s:%d: cannot read %r" % (path, line_number, line))
                continue
            for name in names:
                entry(name)["load"] = float(match.group(1))
        elif command == "set_case_analysis":
            match = re.match(r"set_case_analysis (\S+) \[get_ports", line)
            if not match:
                problems.append("%s:%d: cannot read %r" % (path, line_number, line))
                continue
            for name in names:
                entry(name)["case"] = match.group(1)
        elif command in ("set_max_delay", "set_min_delay", "set_false_path"):
            value = re.search(r"\s(-?[\d.]+)\s*$", line)
            words = [word for word in ("-setup", "-hold", "-ignore_clock_latency") if word in line]
            text = command.replace("set_", "") + (" " + number(float(value.group(1))) if value else "")
            text += "".join(" " + word.lstrip("-") for word in words)
            for name in names:
                entry(name)["exceptions"].append(text.replace("_", " "))
        else:
            problems.append("%s:%d: %s on ports is not tabled: %r" % (path, line_number, command, line))
    return ports, clocks, problems


def signoff_rules(level):
    """List the [[timing.port]] entries of the level's configuration, its included limits first."""
    path = os.path.join(PROJECT, "signoff", level + ".toml")
    try:
        with open(path, "rb") as source:
            configuration = tomllib.load(source)
        entries = []
        included = configuration.get("include", [])
        for name in [included] if isinstance(included, str) else included:
            with open(os.path.join(PROJECT, name), "rb") as source:
                entries += tomllib.load(source).get("timing", {}).get("port", [])
        entries += configuration.get("timing", {}).get("port", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise TableError("cannot read the sign-off budgets of %s: %s" % (level, error))
    if not entries:
        raise TableError("%s has no [[timing.port]] entry" % path)
    return entries


def signoff_bound(entries, port, mode, key):
    """The first entry that matches the port and mode and sets the key binds it."""
    for rule in entries:
        if key in rule and mode in rule.get("modes", MODES) and fnmatch.fnmatchcase(port, rule["name"]):
            return rule[key]
    return None


def ranges(names):
    """Name runs of consecutive bus bits as BUS[HIGH:LOW], with their width and first bit."""
    runs = []
    for name in names:
        base, index = port_key(name)
        if runs and runs[-1][0] == base and index >= 0 and runs[-1][2] == index - 1:
            runs[-1][2] = index
        else:
            runs.append([base, index, index])
    text = []
    for base, low, high in runs:
        if low < 0:
            text.append((base, 1, (base, low)))
        elif low == high:
            text.append(("%s[%d]" % (base, low), 1, (base, low)))
        else:
            text.append(("%s[%d:%d]" % (base, high, low), high - low + 1, (base, low)))
    return text


def number(value):
    if value is None:
        return ""
    return ("%.1f" % value).rstrip("0").rstrip(".")


def build(level, views):
    run, die, ports = read_ports(os.path.join(views, "%s_ports.tsv" % level))
    problems = []

    # place every pin on its side
    placed = {}
    for name, (direction, layer, x, y) in ports.items():
        side, along = side_of(die, x, y)
        if side is None:
            problems.append("%s is not on an edge of the die (%.3f, %.3f)" % (name, x, y))
            continue
        placed.setdefault(side, []).append((along, name, direction, layer, x, y))
    pin_rows = []
    for side in ("west", "north", "east", "south"):
        for order, (_, name, direction, layer, x, y) in enumerate(sorted(placed.get(side, [])), 1):
            pin_rows.append((side, order, name, direction, layer, "%.3f" % x, "%.3f" % y))

    # budgets of every port in each mode, with the sign-off's bounds
    entries = signoff_rules(level)
    budget_rows = []
    for mode in MODES:
        constraints, clocks, sdc_problems = read_sdc(os.path.join(views, "%s_%s.sdc" % (level, mode)))
        problems += sdc_problems
        for name in set(constraints) - set(ports):
            problems.append("%s SDC constrains %s, which the database does not have" % (mode, name))
        rows = {}
        for name in sorted(ports, key=port_key):
            direction = ports[name][0]
            found = constraints.get(name, {"delays": {}, "driver": None, "load": None, "case": None, "exceptions": []})
            kind = "input" if direction == "input" else "output"
            delays = [(key, value) for key, value in found["delays"].items() if key[0] == kind]
            if name in clocks:
                clock, period = clocks[name]
                budget = ("clock %s" % clock, "", "", "", number(period))
            elif found["case"] is not None:
                budget = ("held at %s" % found["case"], "", "", "", "")
            elif not delays:
                problems.append("%s has no %s delay in %s" % (name, kind, mode))
                budget = ("none", "", "", "", "")
            else:
                if len(delays) > 1:
                    problems.append("%s has delays of %d clocks in %s, one is tabled" % (name, len(delays), mode))
                (_, clock, reference), bounds = delays[0]
                if "max" not in bounds or "min" not in bounds:
                    problems.append("%s lacks a minimum or maximum %s delay in %s" % (name, kind, mode))
                budget = ("%s delay" % kind, clock, reference, "%s/%s" % (number(bounds.get("max")), number(bounds.get("min"))), "")
            if direction == "input" and name not in clocks and found["driver"] is None and found["case"] is None:
                problems.append("%s has no driving cell in %s" % (name, mode))
            if direction == "output" and found["load"] is None:
                problems.append("%s has no load in %s" % (name, mode))
            bound = None
            if name not in clocks and found["case"] is None:
                bound = signoff_bound(entries, name, mode, "%s_ns" % kind)
            row = (mode, direction) + budget + (found["driver"] or "", number(found["load"]),
                                                "; ".join(sorted(set(found["exceptions"]))),
                                                "" if bound is None else "%s/%s" % (number(bound[1] * 1000), number(bound[0] * 1000)))
            rows.setdefault(row, []).append(name)
        mode_rows = []
        for row, names in rows.items():
            for text, bits, first in ranges(names):
                mode_rows.append((first, text, bits, row))
        for _, text, bits, row in sorted(mode_rows, key=lambda item: item[0]):
            budget_rows.append((row[0], text, bits) + row[1:])
    return run, pin_rows, budget_rows, problems


def main():
    parser = argparse.ArgumentParser(description="Write the pin and budget tables of a level.")
    parser.add_argument("level", choices=["hpf_lane", "hpf_filter", "hpf_top"])
    parser.add_argument("views", help="folder with LEVEL_ports.tsv and the mode SDCs")
    parser.add_argument("output", help="folder for LEVEL_pins.csv and LEVEL_budgets.csv")
    arguments = parser.parse_args()
    print("handoff_tables: %s from %s" % (arguments.level, arguments.views))
    try:
        run, pin_rows, budget_rows, problems = build(arguments.level, arguments.views)
    except TableError as error:
        print("handoff_tables: FAIL %s" % error)
        return 1
    if problems:
        for problem in problems:
            print("handoff_tables: FAIL %s" % problem)
        print("handoff_tables: FAIL, tables of %s not written" % arguments.level)
        return 1

    # write the pin order
    source = "scripts/handoff_tables.py from run %s" % run
    path = os.path.join(arguments.output, "%s_pins.csv" % arguments.level)
    with open(path, "w") as output:
        output.write("# Pin order of %s, generated by %s (pins of the routed database).\n" % (arguments.level, source))
        output.write("# Do not edit it: make handoff writes it again. order counts from the west or south end of each side.\n")
        output.write("side,order,port,direction,layer,x_um,y_um\n")
        for row in pin_rows:
            output.write(",".join(str(field) for field in row) + "\n")
    print("handoff_tables: %d pins written to %s" % (len(pin_rows), path))

    # write the budgets
    path = os.path.join(arguments.output, "%s_budgets.csv" % arguments.level)
    with open(path, "w") as output:
        output.write("# Port budgets of %s in each mode, generated by %s (mode SDCs) and the\n" % (arguments.level, source))
        output.write("# [[timing.port]] bounds of signoff/%s.toml and its limits. Do not edit it: make handoff writes it again.\n" % arguments.level)
        output.write("# delay_ps is max/min from the clock's mean arrival at the registers (or from the ideal clock);\n")
        output.write("# signoff_ps is the least maximum and the greatest minimum that sign-off accepts.\n")
        output.write("mode,ports,bits,direction,budget,clock,reference,delay_ps,period_ps,driver,load_ff,exceptions,signoff_ps\n")
        for row in budget_rows:
            output.write(",".join(str(field) for field in row) + "\n")
    print("handoff_tables: %d budget rows written to %s" % (len(budget_rows), path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
