#!/usr/bin/env python3
"""Bump sources of the top grid"""

import argparse
import math
import os
import sys

RAILS = ("VDD", "VSS")

# Restart under OpenROAD, whose Python carries the odb module that reads the database.
try:
    import odb
except ImportError:
    command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", "-threads", "1",
               os.path.abspath(__file__)] + sys.argv[1:]
    try:
        os.execvp(command[0], command)
    except OSError as error:
        print("bump sources: FAIL, cannot start openroad: %s" % error.strerror, flush=True)
        sys.exit(1)


class SourceError(Exception):
    pass


def say(text):
    print("bump sources: %s" % text, flush=True)


def read_database(path):
    if not os.path.isfile(path):
        raise SourceError("no database %s" % path)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise SourceError("%s holds no block" % path)
    return chip.getBlock()


def read_straps(block, layer_name):
    """Give the direction of the layer's supply straps, and each rail's straps as (centre, [(low, high)])."""
    scale = float(block.getDbUnitsPerMicron())

    # collect the special wires of each rail on the layer
    boxes = {}
    for rail in RAILS:
        net = block.findNet(rail)
        if net is None:
            raise SourceError("the database has no net %s" % rail)
        boxes[rail] = []
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia() or box.getTechLayer() is None or box.getTechLayer().getName() != layer_name:
                    continue
                boxes[rail].append([box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale])
        if not boxes[rail]:
            raise SourceError("%s has no strap on %s" % (rail, layer_name))

    # find the one direction of every strap
    directions = set()
    for rail in RAILS:
        for x0, y0, x1, y1 in boxes[rail]:
            directions.add("vertical" if y1 - y0 > x1 - x0 else "horizontal")
    if len(directions) != 1:
        raise SourceError("the %s straps run both ways" % layer_name)
    direction = directions.pop()

    # group the boxes into straps by their centre line
    straps = {}
    for rail in RAILS:
        lines = {}
        for x0, y0, x1, y1 in boxes[rail]:
            if direction == "vertical":
                centre, low, high = (x0 + x1) / 2.0, y0, y1
            else:
                centre, low, high = (y0 + y1) / 2.0, x0, x1
            lines.setdefault(round(centre, 3), []).append((low, high))
        straps[rail] = sorted((centre, sorted(spans)) for centre, spans in lines.items())
    return direction, straps


def spread(low, high, step):
    """Give points from low to high, both included, at most step apart."""
    if high - low < 1e-6:
        return [low]
    count = int(math.ceil((high - low) / step - 1e-9))
    return [low + (high - low) * index / count for index in range(count + 1)]


def place_sources(die_box, direction, straps, origins, bump_pitch, pad, step):
    """Give each rail's pads, with the points of its own straps under each."""
    result = {}
    for rail in RAILS:
        origin_x, origin_y = origins[rail]

        # list the grid's bump centres whose pad reaches into the die
        centres = []
        for x in range_over(origin_x, bump_pitch, die_box[0] - pad / 2.0, die_box[2] + pad / 2.0):
            for y in range_over(origin_y, bump_pitch, die_box[1] - pad / 2.0, die_box[3] + pad / 2.0):
                centres.append((x, y))

        pads = []
        dropped = 0
        for x, y in centres:
            # cut the pad at the die edge
            box = [max(x - pad / 2.0, die_box[0]), max(y - pad / 2.0, die_box[1]),
                   min(x + pad / 2.0, die_box[2]), min(y + pad / 2.0, die_box[3])]
            cut = box != [x - pad / 2.0, y - pad / 2.0, x + pad / 2.0, y + pad / 2.0]
            if direction == "vertical":
                across_low, along_low, across_high, along_high = box
            else:
                along_low, across_low, along_high, across_high = box

            # take the points of the rail's straps whose centre line lies under the pad
            points = []
            for centre, spans in straps[rail]:
                if not across_low <= centre <= across_high:
                    continue
                for span_low, span_high in spans:
                    low = max(span_low, along_low)
                    high = min(span_high, along_high)
                    if high >= low:
                        points += [(centre, along) for along in spread(low, high, step)]
            if direction == "horizontal":
                points = [point[::-1] for point in points]

            # A pad centred off the die may miss every strap, but one on the die must not.
            inside = die_box[0] <= x <= die_box[2] and die_box[1] <= y <= die_box[3]
            if not points:
                if inside:
                    raise SourceError("the %s bump at %.3f, %.3f um lands on no %s strap" % (rail, x, y, rail))
                dropped += 1
                continue
            pads.append({"centre": (x, y), "cut": cut, "points": points})
        result[rail] = pads
        say("%s: %d pads (%d cut at the die edge, %d off the die and off every strap), %d points"
            % (rail, len(pads), sum(bump["cut"] for bump in pads), dropped,
               sum(len(bump["points"]) for bump in pads)))
    return result


def range_over(origin, pitch, low, high):
    """Give the grid positions origin + k pitch that lie strictly between low and high."""
    first = origin + pitch * math.floor((low - origin) / pitch)
    positions = []
    value = first
    while value < high:
        if value > low:
            positions.append(value)
        value += pitch
    return positions


def write_sources(path, pads, layer_name, arguments):
    lines = [
        "# Bump sources of the top grid, generated by scripts/bump_sources.py; do not edit.",
        "# python3 scripts/bump_sources.py %s --out %s" % (arguments.database, arguments.out),
        "# %.1f um pads, VDD at %.2f, %.2f um and VSS at %.2f, %.2f um on %.1f um grids, each fed at"
        % ((arguments.pad,) + arguments.vdd + arguments.vss + (arguments.pitch,)),
        "# the points of its own rail's %s straps under it, at most %.1f um apart." % (layer_name, arguments.step),
        "",
        "[power]",
    ]
    for rail in RAILS:
        lines.append("sources.%s = [" % rail)
        for bump in pads[rail]:
            lines.append("  # pad at %.3f, %.3f%s" % (bump["centre"] + (", cut at the die edge" if bump["cut"] else "",)))
            for x, y in bump["points"]:
                lines.append("  [\"%s\", %.3f, %.3f]," % (layer_name, x, y))
        lines.append("]")
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")


def point(text):
    try:
        x, y = (float(value) for value in text.split(","))
    except ValueError:
        raise argparse.ArgumentTypeError("%r is not X,Y" % text)
    return x, y


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--vdd", type=point, default=(33.16, 8.16))
    parser.add_argument("--vss", type=point, default=(8.16, 33.16))
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--step", type=float, default=2.0)
    parser.add_argument("--check", metavar="FILE",
                        help="write to --out, then fail unless FILE has the same sources and header")
    arguments = parser.parse_args()
    try:
        say("reading %s" % arguments.database)
        block = read_database(arguments.database)
        scale = float(block.getDbUnitsPerMicron())
        die = block.getDieArea()
        die_box = [die.xMin() / scale, die.yMin() / scale, die.xMax() / scale, die.yMax() / scale]
        direction, straps = read_straps(block, arguments.layer)
        say("%s straps run %s, %d VDD and %d VSS" % (arguments.layer, direction, len(straps["VDD"]),
                                                     len(straps["VSS"])))
        origins = {"VDD": arguments.vdd, "VSS": arguments.vss}
        pads = place_sources(die_box, direction, straps, origins, arguments.pitch, arguments.pad, arguments.step)
        write_sources(arguments.out, pads, arguments.layer, arguments)
    except SourceError as error:
        say("FAIL %s" % error)
        return 1
    except Exception as error:
        say("FAIL, stopped on %s: %s" % (type(error).__name__, error))
        return 1
    say("wrote %s" % arguments.out)
    if arguments.check:
        return compare(arguments.check, arguments.out)
    return 0


def compare(committed, written):
    """Hold a committed file to the one just written, all but the line that names the command."""
    def body(path):
        with open(path) as handle:
            return [line.rstrip("\n") for line in handle if not line.startswith("# python3 ")]
    try:
        old = body(committed)
    except OSError as error:
        say("FAIL, cannot read %s: %s" % (committed, error.strerror))
        return 1
    new = body(written)
    if old == new:
        say("PASS, %s equals the sources of this database (%d lines)" % (committed, len(new)))
        return 0
    differ = [index for index in range(max(len(old), len(new)))
              if index >= len(old) or index >= len(new) or old[index] != new[index]]
    first = differ[0]
    say("FAIL, %s differs from the sources of this database in %d lines, first at line %d:"
        % (committed, len(differ), first + 1))
    say("  committed: %s" % (old[first] if first < len(old) else "(end of file)"))
    say("  written:   %s" % (new[first] if first < len(new) else "(end of file)"))
    return 1


if __name__ == "__main__":
    sys.exit(main())
