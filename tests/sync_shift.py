#!/usr/bin/env python3
# ==============================================================================
# sync_shift.py
# Synchronizer captures unseen during scan shift
# ==============================================================================

import re
import sys

from scan_chains import read_netlist

# Output pins of the kit's cells
OUTPUT_PINS = ("Y", "Q", "QN", "CON", "SN", "H", "L")

# A first stage of a data synchronizer, and a stage that passes its value on
FIRST_STAGE = re.compile(r"\.u_stage0$")
STAGE = re.compile(r"\.u_stage[01]$")


def sequential(cell):
    return cell.startswith(("DFF", "SDF", "DHL", "DLL", "ICG", "fakeram"))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: sync_shift.py NETLIST")
    path = sys.argv[1]
    text = open(path).read()
    instances = read_netlist(path)
    ports = set(re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\w+)", text, re.M))

    loads = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((cell, name.lstrip("\\"), pin, pins))

    starts = [(name.lstrip("\\"), pins) for cell, name, pins in instances
              if cell.startswith("DFFHQN") and FIRST_STAGE.search(name.lstrip("\\"))]
    if not starts:
        print("FAIL no synchronizer first stage in %s" % path)
        print("SYNC SHIFT FAIL: nothing checked")
        sys.exit(1)

    # Walk each first stage's output through its second stage and every
    # combinational cell, up to the pins where the value would be kept
    failures = []
    ends = 0
    for name, pins in starts:
        seen = set()
        queue = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.split("[")[0] in ports:
                failures.append("%s reaches output port %s" % (name, net))
            for cell, load, pin, load_pins in loads.get(net, []):
                if cell.startswith("DFFHQN") and STAGE.search(load) and pin == "D":
                    queue.extend(n for p, n in load_pins.items() if p in OUTPUT_PINS)
                elif cell.startswith("SDF") and pin == "D":
                    ends += 1
                elif sequential(cell):
                    failures.append("%s reaches %s/%s (%s)" % (name, load, pin, cell))
                else:
                    queue.extend(n for p, n in load_pins.items() if p in OUTPUT_PINS)

    for line in failures[:20]:
        print("FAIL %s" % line)
    if failures:
        print("SYNC SHIFT FAIL: %d of %d first stages reach a pin that shift keeps, %d such paths"
              % (len({line.split()[0] for line in failures}), len(starts), len(failures)))
        sys.exit(1)
    print("SYNC SHIFT PASS: %d first stages reach only the D pins of scan flops (%d) and their second stages"
          % (len(starts), ends))


if __name__ == "__main__":
    main()
