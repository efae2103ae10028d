#!/usr/bin/env python3
"""BIST macro map"""

import argparse
import glob
import json
import os
import re
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MAP = "doc/handoff/bist_map.csv"
# The failing cases run beside the check in CI, so each run takes a folder
# of its own: with one shared folder, one run removed the other's listing.
WORK = os.environ.get("BIST_MAP_WORK", "build/bist_map")
HEADER = "status_bit,macro,level,instance,level_instance,collar,apb_address"
PARTITIONS = ("hpf_lane", "hpf_filter")
rtl_root = "rtl"


class MapError(Exception):
    pass


def source_path(name):
    if name.startswith("rtl/"):
        return os.path.join(rtl_root, name[len("rtl/"):])
    return name


def read(name):
    try:
        with open(os.path.join(PROJECT, source_path(name))) as source:
            return source.read()
    except OSError as error:
        raise MapError("cannot read %s: %s" % (name, error.strerror))


def need(pattern, text, what, name):
    match = re.search(pattern, text, re.MULTILINE | re.DOTALL)
    if not match:
        raise MapError("cannot find %s in %s" % (what, name))
    return match


def constant(expression, known, what):
    """Evaluate a parameter expression of integers and known names."""
    for name, value in known.items():
        expression = re.sub(r"\b%s\b" % name, str(value), expression)
    if not re.fullmatch(r"[\d\s+\-*/()]+", expression):
        raise MapError("cannot evaluate %s (%s)" % (what, expression))
    return int(eval(expression.replace("/", "//")))


def instances(text):
    """List (module, instance, {port: expression}) of every project module instance in text."""
    found = []
    pattern = (r"^[ \t]*(hpf_\w+|fakeram7_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?"
               r"(\w+)\s*\((.*?)\);")
    for module, name, body in re.findall(pattern, text, re.MULTILINE | re.DOTALL):
        ports = {port: expression.strip() for port, expression
                 in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body)}
        found.append((module, name, ports))
    return found


def generate_block(text, label, name):
    """Give the loop variable, bound and body of a generate loop labelled label."""
    head = need(r"for \(genvar (\w+) = 0; \1 < (\w+); \1\+\+\) begin : %s\b" % label, text,
                "the generate loop %s" % label, name)
    depth = 1
    for word in re.finditer(r"\b(begin|end)\b", text[head.end():]):
        depth += 1 if word.group(1) == "begin" else -1
        if depth == 0:
            return head.group(1), head.group(2), text[head.end():head.end() + word.start()]
    raise MapError("the generate loop %s in %s has no end" % (label, name))


def part_select(expression):
    """Split NET or NET[H:L] into (net, low bit, width or None)."""
    match = re.fullmatch(r"(\w+)(?:\[(\d+):(\d+)\])?", expression)
    if not match:
        raise MapError("cannot read the connection %r" % expression)
    if match.group(2) is None:
        return match.group(1), 0, None
    return match.group(1), int(match.group(3)), int(match.group(2)) - int(match.group(3)) + 1


def sram_wrappers():
    """Map each SRAM wrapper module to its macro master and instance name."""
    wrappers = {}
    for path in sorted(glob.glob(os.path.join(PROJECT, rtl_root, "common/hpf_sram_*.sv"))):
        name = "rtl/common/" + os.path.basename(path)
        text = read(name)
        module = need(r"^module (\w+)", text, "a module", name).group(1)
        macros = [(master, instance) for master, instance, _ in instances(text) if master.startswith("fakeram7_")]
        if len(macros) != 1:
            raise MapError("%s holds %d fakeram7 macros, one expected" % (name, len(macros)))
        wrappers[module] = macros[0]
    if not wrappers:
        raise MapError("no SRAM wrapper found under rtl/common")
    return wrappers


def register_facts():
    """Give the APB byte address of the fail register, from the bridge and the config block."""
    bridge = read("rtl/top/hpf_apb_bridge.sv")
    need(r"request_addr <= apb_paddr\[15:2\];", bridge, "the word address taken from apb_paddr",
         "rtl/top/hpf_apb_bridge.sv")
    config = read("rtl/top/hpf_config.sv")
    need(r"assign slice_space = command_addr\[15:8\] == 8'h00;", config, "the slice register space",
         "rtl/top/hpf_config.sv")
    row = need(r"6'd(\d+): register_value = \{[^}]*\bbist_fail\};", config,
               "the read of bist_fail in its low bits", "rtl/top/hpf_config.sv")
    return 4 * int(row.group(1))


def control_offsets(top):
    """Give the fail register bit at which each fail input of the BIST controller starts, by top net."""
    name = "rtl/top/hpf_bist_control.sv"
    control = read(name)
    widths = {port: int(high) + 1 for high, port in re.findall(r"input\s+logic\s+\[(\d+):0\]\s+(\w+)", control)}
    order = need(r"bist_fail <= \{([^}]*)\};", control, "the collection of the fail bits", name).group(1)
    ports = [port.strip() for port in order.split(",")]
    offsets = {}
    low = 0
    for port in reversed(ports):
        if port not in widths:
            raise MapError("no width for %s in %s" % (port, name))
        offsets[port] = low
        low += widths[port]

    # follow each controller input and the result to their top nets
    controllers = [ports_of for module, _, ports_of in top if module == "hpf_bist_control"]
    configs = [ports_of for module, _, ports_of in top if module == "hpf_config"]
    if len(controllers) != 1 or len(configs) != 1:
        raise MapError("hpf_top must hold one hpf_bist_control and one hpf_config")
    if controllers[0].get("bist_fail") != configs[0].get("bist_fail"):
        raise MapError("the controller's bist_fail does not reach the config block's bist_fail")
    by_net = {}
    for port, offset in offsets.items():
        net, net_low, width = part_select(controllers[0].get(port, "?"))
        if net_low != 0 or width is not None:
            raise MapError("%s of the BIST controller takes a part of %s" % (port, net))
        by_net[net] = offset
    return by_net, low


def engine(text, name, active=None):
    """Name the March engine of a module, or the one whose active output is the given net."""
    engines = [(instance, ports) for module, instance, ports in instances(text) if module == "hpf_march"]
    if active is not None:
        engines = [(instance, ports) for instance, ports in engines if ports.get("active") == active]
    if len(engines) != 1:
        raise MapError("%s holds %d March engines%s, one expected"
                       % (name, len(engines), "" if active is None else " driving %s" % active))
    return engines[0]


def buffer_bits(text, wrappers, name):
    """Packet buffer: the macro whose read data is capture slice m sets bit m."""
    need(r"for \(int macro = 0; macro < \d+; macro\+\+\) begin\s*"
         r"if \(bist_capture\[256\*macro \+: 256\] != [^)]*\) begin\s*bist_fail\[macro\] <= 1'b1;",
         text, "the compare of capture slice m into fail bit m", name)
    # The release stage returns the read row whole as bist_capture, so capture
    # slice m is slice m of read_data.
    march, march_ports = engine(text, name)
    need(r"else if \(%s\) begin\s*macro_ce <=" % march_ports.get("active", "?"), text,
         "the collar select on the engine's active output", name)
    bits = []
    for module, instance, ports in instances(text):
        if module in wrappers:
            net, low, width = part_select(ports.get("rdata", "?"))
            if net != "read_data" or width != 256:
                raise MapError("%s of %s does not read a 256-bit slice of read_data" % (instance, name))
            bits.append((instance, module, low // 256, march))
    return bits


def lane_bits(text, wrappers, name):
    """Lane: the engine tests one macro per pass, and each pass sets its own bit."""
    passes = {prefix: int(number) for prefix, number in re.findall(
        r"(\w+)_ce_stop = collar_active \? collar_op && collar_pass == 2'd(\d+)", text)}
    enables = dict(re.findall(r"(\w+_ce) = go \? \w+ : (\w+)_ce_stop;", text))
    fail_bits = {int(number): int(bit) for number, bit in re.findall(
        r"march_pass == 2'd(\d+) && [^)]*\) begin\s*bist_fail\[(\d+)\] <= 1'b1;", text)}
    march, _ = engine(text, name)
    bits = []
    for module, instance, ports in instances(text):
        if module not in wrappers:
            continue
        prefix = enables.get(ports.get("ce", "?"))
        if prefix not in passes or passes[prefix] not in fail_bits:
            raise MapError("cannot follow %s of %s to a March pass and a fail bit" % (instance, name))
        bits.append((instance, module, fail_bits[passes[prefix]], "%s pass %d" % (march, passes[prefix])))
    return bits


def filter_bits(text, wrappers, name):
    """Filter: way k sets way_fail[k] and action macro m sets action_fail[m]."""
    package = read("rtl/common/hpf_pkg.sv")
    known = {"RULE_WAYS": int(need(r"RULE_WAYS = (\d+);", package, "RULE_WAYS", "rtl/common/hpf_pkg.sv").group(1))}
    known["ACTIONS"] = constant(need(r"localparam int ACTIONS = ([^;]+);", text, "ACTIONS", name).group(1),
                                known, "ACTIONS")
    order = need(r"assign bist_fail = \{([^}]*)\};", text, "the collection of the fail bits", name).group(1)
    offsets = {}
    low = 0
    for net in reversed([net.strip() for net in order.split(",")]):
        high = need(r"logic \[(\w+)-1:0\]\s+%s;" % net, text, "the width of %s" % net, name).group(1)
        offsets[net] = low
        low += constant(high, known, net)

    # map the rule ways
    bits = []
    variable, bound, body = generate_block(text, "g_way", name)
    rules = [ports for module, _, ports in instances(body) if ports.get("fail") == "way_fail[%s]" % variable]
    ways = [(instance, module) for module, instance, _ in instances(body) if module in wrappers]
    if len(rules) != 1 or len(ways) != 1:
        raise MapError("g_way of %s must hold one rule with fail on way_fail[%s] and one macro" % (name, variable))
    march, _ = engine(text, name, rules[0].get("test_select"))
    for way in range(known[bound]):
        bits.append(("g_way[%d].%s" % (way, ways[0][0]), ways[0][1], offsets["way_fail"] + way, march))

    # map the action macros
    variable, bound, body = generate_block(text, "g_action", name)
    stages = [ports for module, _, ports in instances(text) if ports.get("fail") == "action_fail"]
    actions = [(instance, module, ports) for module, instance, ports in instances(body) if module in wrappers]
    if len(stages) != 1 or len(actions) != 1:
        raise MapError("%s must hold one action stage with fail on action_fail and one macro in g_action" % name)
    net, _, _ = part_select(stages[0].get("macro_rdata", "?"))
    if actions[0][2].get("rdata") != "%s[%s]" % (net, variable):
        raise MapError("the action macro of %s does not read %s[%s]" % (name, net, variable))
    march, _ = engine(text, name, stages[0].get("test_select"))
    for macro in range(known[bound]):
        bits.append(("g_action[%d].%s" % (macro, actions[0][0]), actions[0][1], offsets["action_fail"] + macro, march))
    return bits


def derive():
    """Build the map from the RTL: a row per macro, ordered by status bit."""
    wrappers = sram_wrappers()
    address = register_facts()
    top = instances(read("rtl/top/hpf_top.sv"))
    offsets, total = control_offsets(top)
    sources = {"hpf_buffer": ("rtl/top/hpf_buffer.sv", buffer_bits),
               "hpf_lane": ("rtl/lane/hpf_lane.sv", lane_bits),
               "hpf_filter": ("rtl/filter/hpf_filter.sv", filter_bits)}
    local = {}
    rows = []
    for module, instance, ports in top:
        if module not in sources:
            continue
        if module not in local:
            name, reader = sources[module]
            local[module] = reader(read(name), wrappers, name)
        net, low, width = part_select(ports.get("bist_fail", "?"))
        if net not in offsets:
            raise MapError("bist_fail of %s reaches no input of the BIST controller" % instance)
        for path, wrapper, bit, collar in local[module]:
            if width is not None and bit >= width:
                raise MapError("bit %d of %s falls outside its %d-bit connection" % (bit, instance, width))
            master, macro = wrappers[wrapper]
            full = "%s.%s.%s" % (instance, path, macro)
            level = module if module in PARTITIONS else "hpf_top"
            inside = full.split(".", 1)[1] if level in PARTITIONS else full
            rows.append({"status_bit": offsets[net] + low + bit, "macro": master, "level": level,
                         "instance": full, "level_instance": inside, "collar": "%s.%s" % (instance, collar),
                         "apb_address": "0x%04X" % address})
    if not rows:
        raise MapError("no macro found behind the BIST controller")
    rows.sort(key=lambda row: row["status_bit"])
    if [row["status_bit"] for row in rows] != list(range(total)):
        raise MapError("the %d macros do not take fail bits 0 to %d once each" % (len(rows), total - 1))
    print("bist_map: %d macros derived from the RTL, %d fail bits, register at 0x%04X"
          % (len(rows), total, address))
    return rows, total, address


def elaborate(masters):
    """List the macro instances of the elaborated top as {path: master}."""
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        raise MapError("FLOW_HOME is not set, so the macro Liberty files cannot be found")
    with open(os.path.join(PROJECT, "designs/hpf_top.json")) as design:
        files = [source_path(name) for name in json.load(design)["files"]]
    work = os.path.join(PROJECT, WORK)
    os.makedirs(work, exist_ok=True)
    listing = os.path.join(work, "macros.txt")
    if os.path.exists(listing):
        os.remove(listing)
    cells = sorted(os.path.relpath(path, PROJECT) for path in glob.glob(os.path.join(PROJECT, "tb/cells/*.sv")))
    if not cells:
        raise MapError("no cell model under tb/cells")
    libraries = " ".join("%s/platforms/asap7/lib/NLDM/%s.lib" % (flow, master) for master in sorted(masters))
    commands = ["read_liberty -lib %s" % libraries,
                "read_verilog -sv -lib %s" % " ".join(cells),
                "read_slang %s --top hpf_top" % " ".join(files),
                "hierarchy -top hpf_top",
                "flatten",
                "tee -q -a %s log all" % listing,
                "tee -q -a %s select -list t:fakeram7_*" % listing]
    for master in sorted(masters):
        commands += ["tee -q -a %s log master %s" % (listing, master),
                     "tee -q -a %s select -list t:%s" % (listing, master)]
    print("bist_map: elaborating hpf_top from %s with yosys (%d files)" % (rtl_root, len(files)))
    log = os.path.join(work, "yosys.log")
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-p", "; ".join(commands)],
                                cwd=PROJECT, capture_output=True, text=True, timeout=1200)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise MapError("yosys did not run: %s" % error)
    if result.returncode != 0:
        raise MapError("yosys failed, see %s" % os.path.relpath(log, PROJECT))

    # read the listing: every macro, then each master's
    every = set()
    found = {}
    group = None
    with open(listing) as lines:
        for line in lines:
            line = line.strip()
            if line == "all":
                group = "all"
            elif line.startswith("master "):
                group = line.split()[1]
            elif line.startswith("hpf_top/") and group:
                path = line.split("/", 1)[1]
                if group == "all":
                    every.add(path)
                else:
                    found[path] = group
            elif line:
                raise MapError("cannot read the yosys listing line %r" % line)
    if not every:
        raise MapError("the elaborated design holds no fakeram7 macro")
    if every - found.keys():
        raise MapError("macros of a master no wrapper uses: %s" % ", ".join(sorted(every - found.keys())))
    print("bist_map: %d macros in the elaborated design" % len(found))
    return found


def outside_facts(address, rows):
    """Compare the register and the bit groups with the interface document and the testbench."""
    problems = []
    bench = need(r"ADDR_BIST_FAIL = 16'h([0-9A-Fa-f]+);", read("tb/hpf_model_pkg.sv"),
                 "ADDR_BIST_FAIL", "tb/hpf_model_pkg.sv")
    if int(bench.group(1), 16) != address:
        problems.append("the testbench reads BIST_FAIL at 0x%s, the RTL answers at 0x%04X" % (bench.group(1), address))
    document = read("doc/interface.rst")
    row = need(r"^(0x[0-9A-Fa-f]{4})\s+``BIST_FAIL``", document, "the BIST_FAIL register", "doc/interface.rst")
    if int(row.group(1), 16) != address:
        problems.append("doc/interface.rst gives BIST_FAIL at %s, the RTL at 0x%04X" % (row.group(1), address))

    # check the bit groups of the interface document's table
    table = need(r"``BIST_FAIL`` bit assignment:\s*\n\s*\n(=+\s+=+\n.*?\n=+\s+=+\n)(.*?)\n=+\s+=+\n", document,
                 "the BIST_FAIL bit table", "doc/interface.rst").group(2)
    groups = [(r"packet buffer\b", lambda match: "u_buffer."),
              (r"lane (\d)\b", lambda match: "u_lane%s." % match.group(1)),
              (r"filter rule ways\b", lambda match: "u_filter.g_way["),
              (r"filter action macros\b", lambda match: "u_filter.g_action[")]
    covered = []
    by_bit = {row["status_bit"]: row["instance"] for row in rows}
    for line in table.splitlines():
        fields = re.match(r"(\d+)(?::(\d+))?\s+(\S.*)$", line)
        if not fields:
            problems.append("cannot read the line %r of the BIST_FAIL bit table" % line)
            continue
        high = int(fields.group(1))
        low = int(fields.group(2)) if fields.group(2) else high
        prefix = None
        for pattern, make in groups:
            match = re.match(pattern, fields.group(3))
            if match:
                prefix = make(match)
                break
        if prefix is None:
            problems.append("cannot tell the macros of the bit table line %r" % line)
            continue
        for bit in range(low, high + 1):
            covered.append(bit)
            if not by_bit.get(bit, "").startswith(prefix):
                problems.append("doc/interface.rst gives bit %d to %s, the RTL to %s"
                                % (bit, prefix.rstrip(".["), by_bit.get(bit, "no macro")))
    if sorted(covered) != sorted(by_bit):
        problems.append("the bit table of doc/interface.rst covers bits %s, the RTL uses %d bits"
                        % (",".join(map(str, sorted(covered))), len(by_bit)))
    return problems


def against_elaboration(rows, found):
    problems = []
    derived = {row["instance"]: row["macro"] for row in rows}
    for path in sorted(found.keys() - derived.keys()):
        problems.append("%s is elaborated but no fail bit was derived for it" % path)
    for path in sorted(derived.keys() - found.keys()):
        problems.append("%s was derived but is not in the elaborated design" % path)
    for path in sorted(found.keys() & derived.keys()):
        if found[path] != derived[path]:
            problems.append("%s is a %s, the wrappers give %s" % (path, found[path], derived[path]))
    return problems


def read_map(path):
    rows = []
    problems = []
    header = None
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        return [], ["cannot read %s: %s" % (path, error.strerror)]
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        if header is None:
            header = line
            if line != HEADER:
                problems.append("%s:%d: header %r, expected %r" % (path, number, line, HEADER))
            continue
        fields = line.split(",")
        if len(fields) != len(HEADER.split(",")) or not fields[0].isdigit():
            problems.append("%s:%d: cannot read %r" % (path, number, line))
            continue
        row = dict(zip(HEADER.split(","), fields))
        row["status_bit"] = int(row["status_bit"])
        row["line"] = number
        rows.append(row)
    if not rows:
        problems.append("%s holds no macro" % path)
    return rows, problems


def write(arguments):
    rows, _, address = derive()
    problems = against_elaboration(rows, elaborate({row["macro"] for row in rows}))
    problems += outside_facts(address, rows)
    if problems:
        for problem in problems:
            print("bist_map: FAIL %s" % problem)
        print("bist_map: FAIL, %s not written" % arguments.map)
        return 1
    with open(os.path.join(PROJECT, arguments.map), "w") as output:
        output.write("# Arauca-HPF BIST macro map, generated by scripts/bist_map.py from the RTL with\n")
        output.write("#   python3 scripts/bist_map.py write\n")
        output.write("# Do not edit it. status_bit is the bit of the BIST_FAIL register (APB byte\n")
        output.write("# address apb_address) that a March C- fail on the macro sets, and collar is\n")
        output.write("# the March engine that drives the macro's collar, with its pass where it has several.\n")
        output.write(HEADER + "\n")
        for row in rows:
            output.write(",".join(str(row[field]) for field in HEADER.split(",")) + "\n")
    print("bist_map: %d macros written to %s" % (len(rows), arguments.map))
    return 0


def check(arguments):
    rows, _, address = derive()
    found = elaborate({row["macro"] for row in rows})
    problems = against_elaboration(rows, found)
    problems += outside_facts(address, rows)

    # hold the map to the elaborated design and the derived bits
    print("bist_map: checking %s" % arguments.map)
    listed, map_problems = read_map(os.path.join(PROJECT, arguments.map))
    problems += map_problems
    derived = {row["instance"]: row for row in rows}
    seen = {}
    bits = {}
    for row in listed:
        seen.setdefault(row["instance"], []).append(row["line"])
        bits.setdefault(row["status_bit"], []).append(row["instance"])
    for path in sorted(found):
        if path not in seen:
            problems.append("%s is missing from the map" % path)
        elif len(seen[path]) > 1:
            problems.append("%s appears %d times in the map (lines %s)"
                            % (path, len(seen[path]), ", ".join(map(str, seen[path]))))
    for path in sorted(seen.keys() - found.keys()):
        problems.append("%s in the map is not a macro of the elaborated design" % path)
    for bit, paths in sorted(bits.items()):
        if len(paths) > 1:
            problems.append("status bit %d is given to %s" % (bit, ", ".join(paths)))
    for row in listed:
        expected = derived.get(row["instance"])
        if expected is None:
            continue
        for field in HEADER.split(","):
            if str(row[field]) != str(expected[field]):
                problems.append("%s: %s is %s in the map, %s in the RTL"
                                % (row["instance"], field, row[field], expected[field]))

    for problem in problems:
        print("bist_map: FAIL %s" % problem)
    if problems or not listed:
        print("bist_map: FAIL")
        return 1
    print("bist_map: PASS, %d macros, each once with its own status bit at 0x%04X" % (len(listed), address))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write or check the BIST macro map.")
    parser.add_argument("command", choices=["write", "check"])
    parser.add_argument("--map", default=MAP, help="map file, relative to the project (default %s)" % MAP)
    parser.add_argument("--rtl", default="rtl", help="RTL folder, relative to the project (default rtl)")
    arguments = parser.parse_args()
    global rtl_root
    rtl_root = arguments.rtl
    try:
        return write(arguments) if arguments.command == "write" else check(arguments)
    except MapError as error:
        print("bist_map: FAIL %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
