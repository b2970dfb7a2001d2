#!/usr/bin/env python3
# ==============================================================================
# release_pins.py
# Left-edge pin table from a released placed DEF
# ==============================================================================

import re
import sys

# The pin placer put the left-edge pins of release 1.1 where its netlist
# pulled them, so the table keeps their shapes for the floorplan to place
# them again unchanged. Every other edge is placed by rule.
definition, table = sys.argv[1], sys.argv[2]
text = open(definition).read()

units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
if not units or not pins:
    sys.exit("release_pins: no units or pins in %s" % definition)
scale = float(units.group(1))

rows = []
for block in pins.group(1).split("\n    - ")[1:]:
    name = block.split()[0]
    shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
    place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", block)
    if not shape or not place:
        sys.exit("release_pins: unreadable pin %s" % name)
    if place.group(4) != "N":
        sys.exit("release_pins: pin %s has orientation %s" % (name, place.group(4)))
    layer = shape.group(1)
    x0, y0, x1, y1 = (int(value) for value in shape.group(2, 3, 4, 5))
    x, y = int(place.group(2)), int(place.group(3))
    if x + x0 != 0:
        continue
    rows.append((name, layer, (x + (x0 + x1) / 2) / scale, (y + (y0 + y1) / 2) / scale,
                 (x1 - x0) / scale, (y1 - y0) / scale))

if not rows:
    sys.exit("release_pins: no pin on the left edge of %s" % definition)
with open(table, "w") as output:
    output.write("# Left-edge pins of release 1.1, written by flow/release_pins.py from the placed\n")
    output.write("# DEF that make release-start builds from commit 05cd0c9 (make left-pins).\n")
    output.write("name,layer,x_um,y_um,width_um,height_um\n")
    for row in sorted(rows, key=lambda row: row[3]):
        output.write("%s,%s,%.4f,%.4f,%.4f,%.4f\n" % row)
print("release_pins: %d left-edge pins written to %s" % (len(rows), table))
