#!/usr/bin/env python3
"""IR drop split between the levels"""

import argparse
import csv
import json
import math
import os
import re
import sys

LIMIT_PCT = 2.0
PARTITIONS = {"u_lane0": "hpf_lane", "u_lane1": "hpf_lane", "u_lane2": "hpf_lane", "u_lane3": "hpf_lane",
              "u_filter": "hpf_filter"}
DROP_TEXT = re.compile(r"^([-+\d.eE]+) %.*?, ([-+\d.eE]+) mV at ")


class SplitError(Exception):
    pass


def number(text, what):
    try:
        value = float(text)
    except ValueError:
        raise SplitError("%s is not a number (%r)" % (what, text))
    if not math.isfinite(value):
        raise SplitError("%s is not a finite number (%r)" % (what, text))
    return value


def read_report(folder, level):
    """Give the drop of each rail in % of the supply, and the supply in V where the report shows it."""
    path = os.path.join(folder, "report.json")
    print("ir_split: reading %s for %s" % (path, level))
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        raise SplitError("cannot read %s: %s" % (path, error))
    name = str(report.get("name"))
    if name != level and not name.startswith(level + "-"):
        raise SplitError("%s is a report of %s, not %s" % (path, name, level))
    if report.get("early"):
        raise SplitError("%s is an early run, which has no IR figures" % path)
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)) or isinstance(figure, bool):
        raise SplitError("%s has no figure ir_drop_pct" % path)

    # read the drop of each supply net from the items of the check ir
    rails = {}
    supplies = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        if not str(item.get("name", "")).startswith("drop/"):
            continue
        net = item["name"][len("drop/"):]
        match = DROP_TEXT.match(str(item.get("text", "")))
        if item.get("status") == "error" or not match:
            raise SplitError("%s: cannot read the drop of %s (%r)" % (path, net, item.get("text")))
        rails[net] = number(match.group(1), "the drop of %s" % net)
        millivolts = number(match.group(2), "the drop of %s in mV" % net)
        if rails[net] > 0:
            supplies[net] = millivolts / (10.0 * rails[net])
    if rails and not math.isclose(max(rails.values()), figure, rel_tol=1e-3, abs_tol=1e-4):
        raise SplitError("%s: the worst rail drop %.4g%% differs from ir_drop_pct %.4g%%"
                         % (path, max(rails.values()), figure))
    if not rails:
        print("ir_split: %s gives no drop per net, so ir_drop_pct %.4g%% stands for every rail" % (level, figure))
    return rails or {"*": figure}, supplies


def pin_drops(folder, net, supply):
    """Give the top's worst drop at each partition's pins on net, in % of the supply."""
    path = os.path.join(folder, "ir", re.sub(r"[^\w.!-]", "_", net) + ".voltage.csv")
    if not os.path.exists(path):
        print("ir_split: no %s, so the top's worst drop on %s is taken" % (path, net))
        return None
    if not supply:
        raise SplitError("the supply of %s is not known from the top's report, so %s cannot be used" % (net, path))
    with open(path) as source:
        reader = csv.DictReader(source)
        reader.fieldnames = [field.strip() for field in reader.fieldnames or []]
        if "Instance" not in reader.fieldnames or "Voltage" not in reader.fieldnames:
            raise SplitError("%s has no Instance and Voltage columns" % path)
        rows = [(row["Instance"].replace("\\", "").strip(), number(row["Voltage"], "a voltage in %s" % path))
                for row in reader]
    if not rows:
        raise SplitError("%s holds no voltage" % path)

    # tell a ground net from a power net by where its voltages lie
    nominal = supply if sum(volts for _, volts in rows) / len(rows) > supply / 2 else 0.0
    drops = {}
    for instance in PARTITIONS:
        found = [abs(volts - nominal) for name, volts in rows if name == instance]
        if not found:
            raise SplitError("%s has no pin of %s" % (path, instance))
        drops[instance] = 100.0 * max(found) / supply
    print("ir_split: top drop on %s taken at the partitions' pins from %s" % (net, path))
    return drops


def drop_of(rails, net, level):
    if net in rails:
        return rails[net]
    if "*" in rails:
        return rails["*"]
    raise SplitError("the report of %s gives no drop for %s" % (level, net))


def main():
    parser = argparse.ArgumentParser(description="Check that each partition's IR drop and the top's drop "
                                                 "at that partition add up to at most %g%%." % LIMIT_PCT)
    parser.add_argument("--lane", default="build/signoff/hpf_lane", help="sign-off folder of hpf_lane")
    parser.add_argument("--filter", default="build/signoff/hpf_filter", help="sign-off folder of hpf_filter")
    parser.add_argument("--top", default="build/signoff/hpf_top", help="sign-off folder of hpf_top")
    parser.add_argument("--worst", action="store_true",
                        help="take the top's worst drop even where its voltage files exist")
    arguments = parser.parse_args()

    try:
        levels = {"hpf_lane": read_report(arguments.lane, "hpf_lane")[0],
                  "hpf_filter": read_report(arguments.filter, "hpf_filter")[0]}
        top, supplies = read_report(arguments.top, "hpf_top")

        # pair every partition rail with the top's drop on the same net
        nets = sorted({net for rails in list(levels.values()) + [top] for net in rails if net != "*"}) or ["*"]
        rows = []
        for net in nets:
            at_pins = None
            if net in top and not arguments.worst:
                at_pins = pin_drops(arguments.top, net, supplies.get(net))
            for instance, level in PARTITIONS.items():
                own = drop_of(levels[level], net, level)
                if at_pins is not None:
                    rows.append((net, instance, level, own, at_pins[instance], "pins"))
                else:
                    rows.append((net, instance, level, own, drop_of(top, net, "hpf_top"), "worst"))
    except SplitError as error:
        print("ir_split: FAIL %s" % error)
        return 1

    print("%-5s %-9s %-11s %8s %8s %-6s %8s %7s  %s"
          % ("rail", "instance", "level", "own", "top", "taken", "sum", "limit", "verdict"))
    failed = False
    for net, instance, level, own, at_top, taken in rows:
        total = own + at_top
        verdict = "pass" if total <= LIMIT_PCT else "FAIL"
        failed = failed or verdict != "pass"
        print("%-5s %-9s %-11s %7.3f%% %7.3f%% %-6s %7.3f%% %6.1f%%  %s"
              % (net, instance, level, own, at_top, taken, total, LIMIT_PCT, verdict))
    if failed or not rows:
        print("ir_split: FAIL")
        return 1
    print("ir_split: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
