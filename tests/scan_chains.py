#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py
# Expected scan chain lengths and polarities
# ==============================================================================

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
REPEATERS = ("BUF", "INV", "CKINV", "HB")


def read_netlist(path):
    instances = []
    for cell, name, pins in INSTANCE.findall(open(path).read()):
        if cell in ("module", "input", "output", "wire"):
            continue
        instances.append((cell, name, dict(PIN.findall(pins))))
    return instances


def inverts(cell):
    return cell.startswith("INV") or cell.startswith("CKINV")


# ------------------------------------------------------------------------------
# Paths between ports and chain ends
# ------------------------------------------------------------------------------

# Inverters from the last QN to scan_out
def tail_inversions(drivers, port_net):
    count = 0
    net = port_net
    for _ in range(64):
        if net not in drivers:
            sys.exit("scan_chains: %s has no driver" % net)
        cell, name, pins = drivers[net]
        if cell.startswith("SDF"):
            return count
        if not cell.startswith(REPEATERS):
            sys.exit("scan_chains: %s is driven by %s (%s), not a scan flop" % (port_net, name, cell))
        count += inverts(cell)
        net = pins["A"]
    sys.exit("scan_chains: no scan flop behind %s" % port_net)


# Inverters from scan_in to the first SI
def head_inversions(loads, port_net):
    count = 0
    net = port_net
    for _ in range(64):
        scan_loads = [item for item in loads.get(net, []) if item[1] == "SI"]
        repeaters = [item for item in loads.get(net, []) if item[0][0].startswith(REPEATERS)]
        if len(scan_loads) == 1 and not repeaters:
            return count
        if len(repeaters) != 1 or scan_loads:
            sys.exit("scan_chains: %s fans out to %d scan inputs and %d repeaters"
                     % (net, len(scan_loads), len(repeaters)))
        (cell, name, pins), _ = repeaters[0]
        count += inverts(cell)
        net = pins["Y"]
    sys.exit("scan_chains: no scan flop after %s" % port_net)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scan_chains.py NETLIST SCAN_REPORT PACKAGE")
    netlist, report, package = sys.argv[1:]

    lengths = {}
    for line in open(report):
        match = re.match(r"scan: chain (\d+) holds (\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    chains = len(lengths)
    if chains == 0 or sorted(lengths) != list(range(chains)):
        sys.exit("scan_chains: no complete chain list in %s" % report)

    instances = read_netlist(netlist)
    drivers = {}
    loads = {}
    scan_flops = 0
    for instance in instances:
        cell, name, pins = instance
        scan_flops += cell.startswith("SDF")
        for pin, net in pins.items():
            if pin in ("Y", "QN"):
                drivers[net] = instance
            else:
                loads.setdefault(net, []).append((instance, pin))
    if scan_flops != sum(lengths.values()):
        sys.exit("scan_chains: the netlist holds %d scan flops, the chains %d"
                 % (scan_flops, sum(lengths.values())))

    # Every SDFH stage inverts, since the next SI hangs on QN
    polarities = []
    for chain in range(chains):
        ports = tail_inversions(drivers, "scan_out[%d]" % chain) + head_inversions(loads, "scan_in[%d]" % chain)
        polarities.append((lengths[chain] + ports) % 2)

    with open(package, "w") as output:
        output.write("package scan_chains;\n")
        output.write("  localparam int CHAINS  = %d;\n" % chains)
        output.write("  localparam int TOTAL   = %d;\n" % scan_flops)
        output.write("  localparam int LONGEST = %d;\n" % max(lengths.values()))
        output.write("  localparam int LENGTH [CHAINS] = '{%s};\n"
                     % ", ".join(str(lengths[chain]) for chain in range(chains)))
        output.write("  localparam bit INVERTS [CHAINS] = '{%s};\n"
                     % ", ".join(str(value) for value in polarities))
        output.write("endpackage\n")
    print("scan_chains: %d chains, %d flops, lengths %s"
          % (chains, scan_flops, " ".join(str(lengths[chain]) for chain in range(chains))))


if __name__ == "__main__":
    main()
