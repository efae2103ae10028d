#!/usr/bin/env python3
"""Small supply grid database for the bump source cases"""

import argparse
import os
import sys

try:
    import odb
except ImportError:
    command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", "-threads", "1",
               os.path.abspath(__file__)] + sys.argv[1:]
    os.execvp(command[0], command)

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("out")
parser.add_argument("--layer", default="M9")
parser.add_argument("--pitch", type=float, default=25.0)
parser.add_argument("--rails", default="VDD,VSS")
arguments = parser.parse_args()

# read the kit's technology
tech_lef = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/asap7_tech_1x_201209.lef")
database = odb.dbDatabase.create()
odb.read_lef(database, tech_lef)
tech = database.getTech()
scale = tech.getDbUnitsPerMicron()
chip = odb.dbChip.create(database, tech)
block = odb.dbBlock.create(chip, "bump_case")
width, height = 200.0, 88.0
block.setDieArea(odb.Rect(0, 0, int(width * scale), int(height * scale)))


def microns(*values):
    return [int(round(value * scale)) for value in values]


# draw 1.6 um straps north to south, VSS then VDD 0.4 um apart
layer = tech.findLayer(arguments.layer)
for name, offset in (("VSS", 6.36), ("VDD", 8.36)):
    net = odb.dbNet.create(block, name)
    net.setSpecial()
    net.setSigType("POWER" if name == "VDD" else "GROUND")
    if name not in arguments.rails.split(","):
        continue
    wire = odb.dbSWire.create(net, "ROUTED")
    left = offset
    while left + 1.6 < width:
        odb.dbSBox.create(wire, layer, *microns(left, 2.151, left + 1.6, height - 2.151), "STRIPE")
        left += arguments.pitch

odb.write_db(database, arguments.out)
print("make_grid: wrote %s, %s straps on %s every %.1f um" % (arguments.out, arguments.rails, arguments.layer,
                                                             arguments.pitch))
