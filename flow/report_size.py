#!/usr/bin/env python3
# ==============================================================================
# report_size.py
# Synthesized cells per unit against the estimate
# ==============================================================================

import argparse
import gzip
import re
import sys
import textwrap
from collections import Counter, defaultdict
from pathlib import Path


class Unreadable(Exception):
    pass


def fail(message):
    raise Unreadable(message)


# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

# Instance prefixes of the top level, in the order of the size table
UNITS = [
    ("lane_rx (x4)", r"g_lane_rx\[\d\]\."),
    ("rx_merge", r"u_rx_merge\."),
    ("flit_rx", r"u_flit_rx\."),
    ("link_ctrl", r"u_link_ctrl\."),
    ("script_seq", r"u_script_seq\."),
    ("flit_tx", r"u_flit_tx\."),
    ("lane_tx (x4)", r"g_lane_tx\[\d\]\."),
    ("apb_regs", r"u_apb_regs\."),
    ("clock muxes and resets", r"(g_lane_reset\[\d\]|g_rx_clk_mux\[\d\]|u_core_clk_mux|u_\w+_sync)\."),
]
BETWEEN = "between units"


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return None


# Instances of one lane count apart while gates are attributed, so that a
# gate between two lanes is not taken for lane logic
def owner_of(name):
    lane = re.match(r"(g_lane_rx\[\d\]|g_lane_tx\[\d\])\.", name)
    return lane.group(1) if lane else unit_of(name)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def open_text(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    return gzip.open(path, "rt") if path.suffix == ".gz" else open(path)


def read_directions(paths):
    outputs = defaultdict(set)
    cell = None
    pin = None
    for path in paths:
        with open_text(path) as text:
            for line in text:
                if (match := re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)):
                    cell, pin = match.group(1), None
                elif (match := re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)):
                    pin = match.group(2)
                elif cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    if not outputs:
        fail("no output pins found in the Liberty files")
    return outputs


INSTANCE = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


def read_netlist(path):
    text = open_text(path).read()
    instances = []
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = []
        for pin, nets in CONNECTION.findall(body):
            for net in nets.strip("{} ").split(","):
                net = net.strip()
                if net and not re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", net):
                    pins.append((pin, net))
        instances.append((cell, name.lstrip("\\"), pins))
    if not instances:
        fail(f"{path}: no instances")
    return instances


def read_cell_count(path):
    for line in open_text(path):
        if (match := re.match(r"^cells (\d+)$", line.strip())):
            return int(match.group(1))
    fail(f"{path}: no 'cells' line")


def read_estimates(path):
    lines = open_text(path).read().splitlines()
    try:
        start = lines.index("8.1 Units")
    except ValueError:
        fail(f"{path}: no section 8.1 Units")
    estimates = {}
    for line in lines[start:]:
        if line.startswith("8.2"):
            break
        match = re.match(r"^(\w+(?: \(x4\))?)\s+.*\s(\d{1,3}(?:,\d{3})*)$", line)
        if match and listed_unit(match.group(1)):
            estimates[match.group(1)] = int(match.group(2).replace(",", ""))
    missing = [unit for unit, _ in UNITS[:-1] if unit not in estimates]
    if missing:
        fail(f"{path}: section 8.1 gives no cells for {', '.join(missing)}")
    return estimates


def listed_unit(name):
    return name in [unit for unit, _ in UNITS]


# ------------------------------------------------------------------------------
# Attribution
# ------------------------------------------------------------------------------

# Registers, clock gates, SRAMs and the cells of the clock muxes keep their
# instance names. A gate that synthesis named goes to the one unit whose
# named cells it feeds, or else to the one unit whose named cells feed it;
# a gate with none or several of either way lies between units.
def attribute(instances, outputs):
    drivers = {}
    loads = defaultdict(list)
    for index, (cell, name, pins) in enumerate(instances):
        if cell not in outputs:
            fail(f"no Liberty view gives the pins of {cell}")
        for pin, net in pins:
            if pin in outputs[cell]:
                drivers[net] = index
            else:
                loads[net].append(index)

    owners = [None if name.startswith("_") else owner_of(name) for _, name, _ in instances]
    for index, (_, name, _) in enumerate(instances):
        if not name.startswith("_") and owners[index] is None:
            fail(f"named instance {name} belongs to no unit")

    def reach(index, memo, neighbours):
        stack = [(index, False)]
        open_cells = set()
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            following = neighbours(current)
            if not expanded:
                if current in open_cells:
                    fail(f"combinational loop through {instances[current][1]}")
                open_cells.add(current)
                stack.append((current, True))
                for other in following:
                    if owners[other] is None and other not in memo:
                        stack.append((other, False))
                continue
            found = set()
            for other in following:
                found |= {owners[other]} if owners[other] is not None else memo[other]
            memo[current] = found
            open_cells.discard(current)
        return memo[index]

    def fanout(index):
        cell, _, pins = instances[index]
        return [load for pin, net in pins if pin in outputs[cell] for load in loads[net]]

    def fanin(index):
        cell, _, pins = instances[index]
        return [drivers[net] for pin, net in pins if pin not in outputs[cell] and net in drivers]

    sinks = {}
    sources = {}
    owner = {}
    rule = Counter()
    for index, (_, name, _) in enumerate(instances):
        if owners[index] is not None:
            owner[index] = owners[index]
            rule["named"] += 1
            continue
        forward = reach(index, sinks, fanout)
        if len(forward) == 1:
            owner[index] = next(iter(forward))
            rule["feeds one unit"] += 1
            continue
        backward = reach(index, sources, fanin)
        if len(backward) == 1:
            owner[index] = next(iter(backward))
            rule["fed by one unit"] += 1
        else:
            owner[index] = BETWEEN
            rule["between units"] += 1
    return owner, rule


def unit_label(owner):
    if owner == BETWEEN:
        return BETWEEN
    lane = re.match(r"(g_lane_rx|g_lane_tx)\[\d\]$", owner)
    if lane:
        return unit_of(owner + ".")
    return owner


# ------------------------------------------------------------------------------
# Document
# ------------------------------------------------------------------------------

def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def paragraph(text):
    return textwrap.fill(text, width=76, break_on_hyphens=False)


def document(args, instances, owner, rule, estimates):
    registers = Counter()
    cells = Counter()
    macros = Counter()
    for index, (cell, name, _) in enumerate(instances):
        label = unit_label(owner[index])
        if cell in args.macros:
            macros[label] += 1
        else:
            cells[label] += 1
            if re.match(r"(DFF|SDF|DHL|DLL)", cell):
                registers[label] += 1

    rows = []
    for unit, _ in UNITS + [(BETWEEN, None)]:
        estimate = estimates.get(unit)
        ratio = f"{cells[unit] / estimate:.2f}" if estimate else "not estimated"
        rows.append([unit, f"{estimate:,}" if estimate else "", f"{registers[unit]:,}",
                     f"{cells[unit] - registers[unit]:,}", f"{cells[unit]:,}", ratio])
    total_estimate = sum(estimates.values())
    total = sum(cells.values())
    rows.append(["total", f"{total_estimate:,}", f"{sum(registers.values()):,}",
                 f"{total - sum(registers.values()):,}", f"{total:,}", f"{total / total_estimate:.2f}"])

    gates = rule["feeds one unit"] + rule["fed by one unit"] + rule["between units"]
    text = [
        ".. " + "=" * 74,
        ".. " + Path(args.output).name,
        ".. Synthesized cells per unit, generated",
        ".. " + "=" * 74,
        "",
        paragraph(f"The following table is generated by ``flow/report_size.py`` (``make size-report``) from "
                  f"the synthesized netlist of {args.design}, run {args.run}, commit {args.commit}, and is not edited by "
                  f"hand. It gives the standard cells of each unit, without the {sum(macros.values())} "
                  f"SRAMs, against the estimate of the table above."),
        "",
        rst_table(["Unit", "Estimate", "Registers", "Other cells", "Synthesized", "Ratio"], rows),
        "",
        paragraph(f"Synthesis flattens the design, so only registers, clock gates, SRAMs and the cells of "
                  f"the clock muxes keep their hierarchical names ({rule['named']:,} instances). The other "
                  f"{gates:,} cells are assigned by connectivity: {rule['feeds one unit']:,} go to the one "
                  f"unit whose named cells they feed, {rule['fed by one unit']:,} to the one unit whose "
                  f"named cells feed them, and {rule['between units']:,} that meet several units either way "
                  f"are counted between units. The register counts are exact, and the split of the other "
                  f"cells follows this rule."),
        "",
    ]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Synthesized cells per unit against the estimate")
    parser.add_argument("--design", default="lle_port")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--specification", required=True)
    parser.add_argument("--macros", nargs="+", default=["fakeram_256x64"])
    parser.add_argument("--output", required=True)
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()
    if not re.fullmatch(r"r\d+", args.run) or not re.fullmatch(r"[0-9a-f]{7,40}", args.commit):
        print(f"FAIL run {args.run!r} or commit {args.commit!r} is not a run name and a commit")
        return 1
    try:
        estimates = read_estimates(args.specification)
        outputs = read_directions(args.liberty)
        instances = read_netlist(args.netlist)
        logged = read_cell_count(args.log)
        if logged != len(instances):
            fail(f"{args.netlist} holds {len(instances)} instances, the synthesis log {logged}")
        owner, rule = attribute(instances, outputs)
        text = document(args, instances, owner, rule, estimates)
    except Unreadable as error:
        print(f"FAIL size: {error}")
        return 1
    Path(args.output).write_text(text)
    print(f"{args.output}: {len(instances)} instances of run {args.run}, {rule['between units']} between units")
    return 0


if __name__ == "__main__":
    sys.exit(main())
