#!/usr/bin/env python3
"""Broken scan chain netlist"""

import re
import sys


def main():
    netlist, report, output = sys.argv[1:4]

    # pick the middle flop of the middle chain
    chains = {}
    with open(report) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "flop":
                chains.setdefault(int(fields[1]), []).append(fields[3])
    bits = sorted(chains)
    bit = bits[len(bits) // 2]
    flop = chains[bit][len(chains[bit]) // 2]

    # tie its scan input low
    with open(netlist) as source:
        text = source.read()
    plain = flop.replace("\\", "")
    start = None
    for name in (re.escape(flop), re.escape("\\" + plain + " ")):
        match = re.search(r"\s%s\s*\(" % name, text)
        if match:
            start = match.end()
            break
    if start is None:
        sys.exit("break_chain: %s not found in %s" % (flop, netlist))
    end = text.index(");", start)
    cell, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        sys.exit("break_chain: %s has no SI pin" % flop)
    with open(output, "w") as broken:
        broken.write(text[:start] + cell + text[end:])
    print("break_chain: scan_in[%d], flop %s has SI tied low" % (bit, flop))
    print(bit)


if __name__ == "__main__":
    main()
