#!/usr/bin/env python3
"""SLVT share of a gate-level netlist"""

import argparse
import re
import sys

LIMIT_PCT = 28.0
PARTITIONS = ("hpf_lane", "hpf_filter")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam", "specparam"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<punct>\S)
""", re.VERBOSE | re.DOTALL)
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class NetlistError(Exception):
    pass


def tokens_of(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            tokens.append((match.group(), match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise NetlistError("%s:%d: cannot read %r" % (path, line, text[position:position + 20]))
    return tokens


def statements_of(tokens):
    """Split a token list at semicolons outside parentheses and braces."""
    statement = []
    depth = 0
    for token in tokens:
        text = token[0]
        if text in ("(", "[", "{"):
            depth += 1
        elif text in (")", "]", "}"):
            depth -= 1
        if text == ";" and depth == 0:
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def skip_group(statement, index):
    """Return the index after the bracket group that opens at index."""
    depth = 0
    while index < len(statement):
        text = statement[index][0]
        if text in ("(", "[", "{"):
            depth += 1
        elif text in (")", "]", "}"):
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise NetlistError("unbalanced brackets")


def instances_of(statement):
    """Give (cell type, instance count) of an instance statement, or None if it is not one."""
    cell = statement[0][0]
    index = 1
    if index < len(statement) and statement[index][0] == "#":
        index = skip_group(statement, index + 1)
    count = 0
    while index < len(statement):
        name = statement[index][0]
        if not (name.startswith("\\") or re.match(r"[A-Za-z_]", name)):
            return None
        index += 1
        if index < len(statement) and statement[index][0] == "[":
            return None
        if index >= len(statement) or statement[index][0] != "(":
            return None
        index = skip_group(statement, index)
        count += 1
        if index < len(statement):
            if statement[index][0] != ",":
                return None
            index += 1
    return (cell, count) if count else None


def read_modules(path, text):
    """Map each module of the file to its cell types and instance counts."""
    tokens = tokens_of(text, path)
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index][0] != "module":
            line = text.count("\n", 0, tokens[index][1]) + 1
            raise NetlistError("%s:%d: %r outside a module" % (path, line, tokens[index][0]))
        end = index
        while end < len(tokens) and tokens[end][0] != "endmodule":
            end += 1
        if end == len(tokens):
            raise NetlistError("%s: module %s has no endmodule" % (path, tokens[index + 1][0]))
        body = list(statements_of(tokens[index:end]))
        name = body[0][1][0]
        cells = {}
        for statement in body[1:]:
            if statement[0][0] in DECLARATIONS:
                continue
            found = instances_of(statement)
            if found is None:
                line = text.count("\n", 0, statement[0][1]) + 1
                raise NetlistError("%s:%d: cannot read the statement at %r" % (path, line, statement[0][0]))
            cell, count = found
            cells[cell] = cells.get(cell, 0) + count
        modules[name] = cells
        index = end + 1
    if not modules:
        raise NetlistError("%s: no module" % path)
    return modules


def count_level(modules, path):
    """Count the cells below the top module by class, descending into modules of the file."""
    used = {cell for cells in modules.values() for cell in cells}
    roots = [name for name in modules if name not in used]
    if len(roots) != 1:
        raise NetlistError("%s: expected one top module, found %s" % (path, ", ".join(roots) or "none"))
    level = roots[0]
    totals = {"R": 0, "L": 0, "SL": 0, "physical": 0, "macro": 0, "partition": 0}
    unknown = set()

    def walk(module, weight, trail):
        for cell, count in modules[module].items():
            standard = STANDARD_CELL.match(cell)
            if standard and PHYSICAL_ONLY.match(cell):
                totals["physical"] += weight * count
            elif standard:
                totals[standard.group(1)] += weight * count
            elif cell.startswith("fakeram7_"):
                totals["macro"] += weight * count
            elif cell in PARTITIONS:
                totals["partition"] += weight * count
            elif cell in modules:
                if cell in trail:
                    raise NetlistError("%s: module %s instantiates itself" % (path, cell))
                walk(cell, weight * count, trail | {cell})
            else:
                unknown.add(cell)

    walk(level, 1, {level})
    if unknown:
        raise NetlistError("%s: cells of unknown type: %s" % (path, ", ".join(sorted(unknown)[:5])))
    return level, totals


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of each netlist.")
    parser.add_argument("netlists", nargs="+", help="gate-level Verilog, one level each")
    arguments = parser.parse_args()

    rows = []
    failed = False
    for path in arguments.netlists:
        print("slvt_share: reading %s" % path)
        try:
            with open(path) as netlist:
                text = netlist.read()
            level, totals = count_level(read_modules(path, text), path)
        except (OSError, NetlistError) as error:
            print("slvt_share: FAIL %s" % error)
            failed = True
            continue

        # count taps, fill and decap out of both figures, because they carry no logic
        cells = totals["R"] + totals["L"] + totals["SL"]
        print("slvt_share: %s cells RVT %d, LVT %d, SLVT %d; not counted: taps, fill and decap %d, "
              "macros %d, partitions %d" % (level, totals["R"], totals["L"], totals["SL"],
                                           totals["physical"], totals["macro"], totals["partition"]))
        if cells == 0:
            print("slvt_share: FAIL %s holds no standard cell" % path)
            failed = True
            continue
        share = 100.0 * totals["SL"] / cells
        verdict = "pass" if share <= LIMIT_PCT else "FAIL"
        failed = failed or verdict != "pass"
        rows.append((level, cells, totals["SL"], share, verdict))

    if rows:
        print("%-12s %9s %9s %8s %8s  %s" % ("level", "cells", "SLVT", "share", "limit", "verdict"))
    for level, cells, slvt, share, verdict in rows:
        print("%-12s %9d %9d %7.2f%% %7.1f%%  %s" % (level, cells, slvt, share, LIMIT_PCT, verdict))
    if failed or not rows:
        print("slvt_share: FAIL")
        return 1
    print("slvt_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
