#!/usr/bin/env python3
# ==============================================================================
# damage_netlist.py
# Netlist copy with scan connections changed
# ==============================================================================

import re
import sys


def instance_span(text, name):
    escaped = "\\" + name + " " if not re.fullmatch(r"\w+", name) else name
    match = re.search(r"^\s*\w+\s+" + re.escape(escaped) + r"\s*\(.*?\);", text, re.M | re.S)
    if not match:
        sys.exit("damage_netlist: no instance %s" % name)
    return match.start(), match.end()


def scan_input(text, name):
    start, end = instance_span(text, name)
    match = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    if not match:
        sys.exit("damage_netlist: %s has no SI pin" % name)
    return match.group(1)


def output_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        sys.exit("damage_netlist: %s has no %s pin" % (name, pin))
    return match.group(1)


def set_scan_input(text, name, net):
    start, end = instance_span(text, name)
    block = re.sub(r"\.SI\([^()]*\)", ".SI(%s)" % net, text[start:end])
    return text[:start] + block + text[end:]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: damage_netlist.py CASE NETLIST OUTPUT")
    case, netlist, output = sys.argv[1:]
    text = open(netlist).read()

    changes = 0
    for line in open(case):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "swap_scan_input" and len(words) == 3:
            first = scan_input(text, words[1])
            second = scan_input(text, words[2])
            text = set_scan_input(text, words[1], second)
            text = set_scan_input(text, words[2], first)
        elif words[0] == "tie_scan_input" and len(words) == 3:
            text = set_scan_input(text, words[1], words[2])
        elif words[0] == "scan_input_from" and len(words) == 4:
            text = set_scan_input(text, words[1], output_net(text, words[2], words[3]))
        else:
            sys.exit("damage_netlist: cannot read '%s'" % line.strip())
        changes += 1
        print("damage_netlist: %s" % " ".join(words))

    if changes == 0:
        sys.exit("damage_netlist: %s changes nothing" % case)
    open(output, "w").write(text)


if __name__ == "__main__":
    main()
