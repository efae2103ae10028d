#!/usr/bin/env python3
"""LEF abstract against its routed database"""

import argparse
import os
import sys

SUPPLY_USES = ("POWER", "GROUND")
REPORT_LIMIT = 20

# Restart under OpenROAD, whose Python carries the odb module that reads the database.
try:
    import odb
except ImportError:
    command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", "-threads", "1",
               os.path.abspath(__file__)] + sys.argv[1:]
    try:
        os.execvp(command[0], command)
    except OSError as error:
        print("lef check: FAIL, cannot start openroad: %s" % error.strerror, flush=True)
        sys.exit(1)


class CheckError(Exception):
    pass


def say(text):
    print("lef check: %s" % text, flush=True)


def to_units(text, scale, where):
    """Give a LEF distance in database units, refusing one off the database grid."""
    try:
        value = float(text) * scale
    except ValueError:
        raise CheckError("%s: %r is not a number" % (where, text))
    if abs(value - round(value)) > 1e-6:
        raise CheckError("%s: %s is off the database grid" % (where, text))
    return int(round(value))


def read_lef(path, scale):
    """Give the one macro of an abstract LEF, with each pin's shapes and the obstructions by layer."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error.strerror))
    macro = None
    pin = None
    layer = None
    state = "library"
    for number, raw in enumerate(lines, 1):
        where = "%s:%d" % (path, number)
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        statement = line.endswith(";")
        keyword = words[0]

        # library level
        if state == "library":
            if statement and keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if line == "UNITS":
                state = "units"
                continue
            if keyword == "MACRO" and len(words) == 2 and not statement:
                if macro is not None:
                    raise CheckError("%s: a second MACRO %s" % (where, words[1]))
                macro = {"name": words[1], "class": None, "foreign": None, "size": None, "origin": (0, 0),
                         "pins": {}, "obstructions": {}, "microns": None}
                state = "macro"
                continue
            if line == "END LIBRARY":
                state = "end"
                continue
        elif state == "units":
            if statement and words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                units = float(words[2])
                if units > scale or scale % units:
                    raise CheckError("%s: LEF unit 1/%s um does not fit the database's 1/%d um" % (where, words[2], scale))
                continue
            if line == "END UNITS":
                state = "library"
                continue

        # macro level
        elif state == "macro":
            if statement and keyword == "CLASS":
                macro["class"] = " ".join(words[1:])
                continue
            if statement and keyword == "FOREIGN" and len(words) == 4:
                macro["foreign"] = (words[1], to_units(words[2], scale, where), to_units(words[3], scale, where))
                continue
            if statement and keyword == "ORIGIN" and len(words) == 3:
                macro["origin"] = (to_units(words[1], scale, where), to_units(words[2], scale, where))
                continue
            if statement and keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (to_units(words[1], scale, where), to_units(words[3], scale, where))
                continue
            if statement and keyword in ("SYMMETRY", "SITE"):
                continue
            if keyword == "PIN" and len(words) == 2 and not statement:
                if words[1] in macro["pins"]:
                    raise CheckError("%s: pin %s is defined twice" % (where, words[1]))
                pin = {"name": words[1], "direction": None, "use": None, "shapes": set()}
                macro["pins"][words[1]] = pin
                state = "pin"
                continue
            if line == "OBS":
                layer = None
                state = "obstruction"
                continue
            if line == "END %s" % macro["name"]:
                state = "library"
                continue
        elif state == "pin":
            if statement and keyword == "DIRECTION" and len(words) == 2:
                pin["direction"] = words[1]
                continue
            if statement and keyword == "USE" and len(words) == 2:
                pin["use"] = words[1]
                continue
            if statement and keyword == "SHAPE":
                continue
            if line == "PORT":
                layer = None
                state = "port"
                continue
            if line == "END %s" % pin["name"]:
                state = "macro"
                continue

        # shapes of a pin port or of the obstructions
        elif state in ("port", "obstruction"):
            if statement and keyword == "LAYER" and len(words) == 2:
                layer = words[1]
                continue
            if statement and keyword == "RECT" and len(words) == 5 and layer is not None:
                x0, y0, x1, y1 = (to_units(word, scale, where) for word in words[1:])
                box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if state == "port":
                    pin["shapes"].add((layer, box))
                else:
                    macro["obstructions"].setdefault(layer, []).append(box)
                continue
            if line == "END":
                state = "pin" if state == "port" else "macro"
                continue
        raise CheckError("%s: cannot read %r" % (where, raw))
    if state != "end":
        raise CheckError("%s ends before END LIBRARY" % path)
    if macro is None:
        raise CheckError("%s holds no MACRO" % path)
    return macro


def read_database(path):
    """Give the block's name, die, ports and the box of its wiring on each routing layer."""
    if not os.path.isfile(path):
        raise CheckError("no database %s" % path)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError("%s holds no block" % path)
    block = chip.getBlock()
    die = block.getDieArea()
    origin_x = die.xMin()
    origin_y = die.yMin()

    # ports, with every pin box relative to the die corner
    ports = {}
    for bterm in block.getBTerms():
        shapes = set()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.add((box.getTechLayer().getName(), (box.xMin() - origin_x, box.yMin() - origin_y,
                                                           box.xMax() - origin_x, box.yMax() - origin_y)))
        ports[bterm.getName()] = {"direction": bterm.getIoType(), "use": bterm.getSigType(), "shapes": shapes}

    # wiring extent on each routing layer, special wires included
    extents = {}

    def grow(layer, box):
        extent = extents.setdefault(layer.getName(), [box.xMin(), box.yMin(), box.xMax(), box.yMax()])
        extent[0] = min(extent[0], box.xMin())
        extent[1] = min(extent[1], box.yMin())
        extent[2] = max(extent[2], box.xMax())
        extent[3] = max(extent[3], box.yMax())

    paths = odb.dbWirePathItr()
    path_item = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    grow(box.getTechLayer(), box)
        wire = net.getWire()
        if wire is None:
            continue
        paths.begin(wire)
        while paths.getNextPath(path_item):
            while paths.getNextShape(path_shape):
                if not path_shape.shape.isVia():
                    grow(path_shape.layer, path_shape.shape)
    routing = {layer.getName() for layer in database.getTech().getLayers() if layer.getType() == "ROUTING"}
    extents = {layer: tuple(value - offset for value, offset in zip(box, (origin_x, origin_y) * 2))
               for layer, box in extents.items() if layer in routing}
    return {"name": block.getName(), "scale": block.getDbUnitsPerMicron(), "origin": (origin_x, origin_y),
            "size": (die.xMax() - origin_x, die.yMax() - origin_y), "ports": ports, "extents": extents}


def covers(boxes, target):
    """Tell whether the union of boxes covers the target box."""
    boxes = [box for box in boxes if box[0] < target[2] and box[2] > target[0] and box[1] < target[3] and box[3] > target[1]]
    xs = sorted({target[0], target[2]} | {min(max(box[i], target[0]), target[2]) for box in boxes for i in (0, 2)})
    ys = sorted({target[1], target[3]} | {min(max(box[i], target[1]), target[3]) for box in boxes for i in (1, 3)})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if not any(box[0] <= x0 and box[2] >= x1 and box[1] <= y0 and box[3] >= y1 for box in boxes):
                return False
    return True


def microns(box, scale):
    return " ".join("%g" % (value / scale) for value in box)


def compare(macro, design):
    """List every difference between the abstract and the database."""
    problems = []
    scale = design["scale"]

    # macro header
    if macro["name"] != design["name"]:
        problems.append("MACRO %s, but the database holds %s" % (macro["name"], design["name"]))
    if macro["class"] != "BLOCK":
        problems.append("CLASS %s, not BLOCK" % macro["class"])
    if macro["size"] != design["size"]:
        shown = "none" if macro["size"] is None else "%g BY %g" % tuple(value / scale for value in macro["size"])
        problems.append("SIZE %s, but the die is %g BY %g" % ((shown,) + tuple(value / scale for value in design["size"])))
    if macro["origin"] != (0, 0) or (macro["foreign"] is not None and macro["foreign"][1:] != (0, 0)):
        problems.append("the macro origin is not at the die corner")
    say("%s: SIZE, CLASS and origin held to the die of %s" % (macro["name"], design["name"]))

    # signal and supply pins
    signals = 0
    supplies = []
    for name, port in sorted(design["ports"].items()):
        pin = macro["pins"].get(name)
        supply = port["use"] in SUPPLY_USES
        if pin is None:
            problems.append("%s port %s has no PIN" % ("supply" if supply else "signal", name))
            continue
        if supply:
            supplies.append(name)
        else:
            signals += 1
        if pin["direction"] != port["direction"]:
            problems.append("pin %s: DIRECTION %s, but the port is %s" % (name, pin["direction"], port["direction"]))
        if pin["use"] != port["use"]:
            problems.append("pin %s: USE %s, but the port is %s" % (name, pin["use"], port["use"]))
        lef_layers = sorted({layer for layer, _ in pin["shapes"]})
        port_layers = sorted({layer for layer, _ in port["shapes"]})
        if not pin["shapes"]:
            problems.append("pin %s has no shape" % name)
        elif lef_layers != port_layers:
            problems.append("pin %s on %s, but the port is on %s" % (name, " ".join(lef_layers), " ".join(port_layers)))
        for layer, box in sorted(pin["shapes"] - port["shapes"]):
            problems.append("pin %s: %s RECT %s is not a shape of the port" % (name, layer, microns(box, scale)))
        for layer, box in sorted(port["shapes"] - pin["shapes"]):
            problems.append("pin %s: the port's %s shape %s is missing" % (name, layer, microns(box, scale)))
    for name in sorted(set(macro["pins"]) - set(design["ports"])):
        problems.append("PIN %s is not a port of the database" % name)
    say("%d signal pins and supply pins %s held to the database's ports" % (signals, " ".join(supplies) or "(none)"))
    if not supplies:
        problems.append("the database has no supply port")

    # obstructions on the routing layers in use
    for layer, extent in sorted(design["extents"].items()):
        boxes = macro["obstructions"].get(layer)
        if not boxes:
            problems.append("no OBS on %s, which the level routes on" % layer)
        elif not covers(boxes, extent):
            problems.append("OBS on %s does not cover the wiring on it (%s)" % (layer, microns(extent, scale)))
    say("OBS held to the wiring on %s" % " ".join(sorted(design["extents"])))
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("database")
    arguments = parser.parse_args()
    try:
        say("reading %s" % arguments.database)
        design = read_database(arguments.database)
        say("reading %s" % arguments.lef)
        macro = read_lef(arguments.lef, design["scale"])
        problems = compare(macro, design)
    except CheckError as error:
        say("FAIL %s" % error)
        return 1
    except Exception as error:
        say("FAIL, the check stopped on %s: %s" % (type(error).__name__, error))
        return 1
    for problem in problems[:REPORT_LIMIT]:
        say("  %s" % problem)
    if len(problems) > REPORT_LIMIT:
        say("  and %d more" % (len(problems) - REPORT_LIMIT))
    if problems:
        say("FAIL %s: %d difference%s from %s" % (arguments.lef, len(problems), "" if len(problems) == 1 else "s",
                                                  arguments.database))
        return 1
    say("PASS %s matches %s" % (arguments.lef, arguments.database))
    return 0


if __name__ == "__main__":
    sys.exit(main())
