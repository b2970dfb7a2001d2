#!/usr/bin/env python3
# ==============================================================================
# write_handoff.py
# Hand-off figures of one run for the integration notes
# ==============================================================================

import argparse
import json
import re
import sys
import textwrap
import tomllib
from pathlib import Path


class Unreadable(Exception):
    pass


def fail(message):
    raise Unreadable(message)


CLOCKS = ["core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "pclk"]
CORNERS = [("slow", "SS", "SS, 0.63 V, 100 C"), ("typical", "TT", "TT, 0.70 V, 25 C"),
           ("fast", "FF", "FF, 0.77 V, 0 C")]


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


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_clock_report(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    latest = {}
    skew = {}
    for line in path.read_text().splitlines():
        if (match := re.match(r"^(PASS|FAIL|NOTE)  insertion (\w+) (\w+): (-?\d+\.\d+) ps at most over (\d+) sinks",
                              line)):
            latest[(match.group(2), match.group(3))] = (float(match.group(4)), int(match.group(5)))
        elif (match := re.match(r"^(PASS|FAIL)  skew (\w+) (\w+): (-?\d+\.\d+) ps", line)):
            skew[(match.group(2), match.group(3))] = float(match.group(4))
    for clock in CLOCKS:
        for corner, _, _ in CORNERS:
            if (clock, corner) not in latest:
                fail(f"{path}: no insertion delay of {clock} at the {corner} corner")
            if (clock, corner) not in skew:
                fail(f"{path}: no skew of {clock} at the {corner} corner")
    return latest, skew


def read_signoff(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    figures = report.get("figures", {})
    checks = report.get("checks", {})
    for check in ("power", "ir"):
        if check not in checks or "items" not in checks[check]:
            fail(f"{path}: no {check} check")
    return report, figures, checks


def figure(figures, name, path):
    value = figures.get(name)
    if not isinstance(value, (int, float)):
        fail(f"{path}: no figure {name}")
    return float(value)


def item(checks, check, name, path):
    for entry in checks[check]["items"]:
        if entry["name"] == name:
            return entry
    fail(f"{path}: no item {name} in the {check} check")


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def clock_section(args, latest, skew, figures):
    rows = []
    for clock in CLOCKS:
        for corner, short, _ in CORNERS:
            mean = figure(figures, f"clock_arrival_{clock}_func_{short}_ns", args.signoff) * 1000.0
            longest, sinks = latest[(clock, corner)]
            rows.append([clock, short, sinks, f"{mean:.1f}", f"{longest:.1f}", f"{skew[(clock, corner)]:.1f}"])
    shift = []
    for _, short, _ in CORNERS:
        shift.append(f"{figure(figures, f'clock_arrival_pclk_shift_{short}_ns', args.signoff) * 1000.0:.1f} ps "
                     f"at {short}")
    return [
        ".. clocks-start",
        "",
        paragraph(f"The clock arrivals at the register and SRAM clock pins of run {args.run} are given in the "
                  f"following table, in ps from the clock pin in the functional mode. The mean arrival is "
                  f"that of the sign-off, and the latest late arrival (derates included) and the skew are "
                  f"those of the own clock report, which leaves clock gates out of the sinks."),
        "",
        rst_table(["Clock", "Corner", "Sinks", "Mean", "Latest", "Skew"], rows),
        "",
        paragraph(f"In shift mode pclk reaches every register through the test-clock muxes, with a mean "
                  f"arrival of {', '.join(shift)}."),
        "",
        ".. clocks-end",
    ]


def power_section(args, figures, checks):
    total = item(checks, "power", "total", args.signoff)
    match = re.match(r"^(-?\d+(?:\.\d+)?) mW on the run (\S+), mode (\w+), corner (\w+)$", total["text"])
    if not match:
        fail(f"{args.signoff}: unparsed power total: {total['text']}")
    _, workload, mode, corner = match.groups()
    groups = [("Clock network", "clock_power_mw"), ("Registers", "sequential_power_mw"),
              ("Logic", "combinational_power_mw"), ("SRAMs", "macro_power_mw")]
    values = [figure(figures, key, args.signoff) for _, key in groups]
    whole = figure(figures, "power_mw", args.signoff)
    if abs(sum(values) - whole) > 0.05:
        fail(f"{args.signoff}: the groups add up to {sum(values):.2f} mW, the total is {whole:.2f} mW")
    rows = [[name, f"{value:.2f}"] for (name, _), value in zip(groups, values)] + [["Total", f"{whole:.2f}"]]
    leakage = figure(figures, "leakage_power_mw", args.signoff)
    duration = figure(figures, "workload_ns", args.signoff)
    energy = figure(figures, "workload_energy_nj", args.signoff)
    notes = checks["power"].get("notes", [])
    return [
        ".. power-start",
        "",
        paragraph(f"The power of run {args.run} is that of the bench run {workload} in the {mode} mode at the "
                  f"{corner} corner, averaged over {duration:,.0f} ns ({energy:.1f} nJ). It is given by cell "
                  f"group in the following table, in mW. Of the total, {leakage:.2f} mW is leakage."),
        "",
        rst_table(["Group", "Power"], rows),
        "",
        paragraph("The sign-off notes on this figure read as follows."),
        "",
        "::",
        "",
    ] + [f"   {note}" for note in notes] + ["", ".. power-end"]


def drop_section(args, checks):
    limits = tomllib.loads(Path(args.limits).read_text()) if Path(args.limits).is_file() else None
    if limits is None or "ir_drop_pct" not in limits.get("limits", {}):
        fail(f"{args.limits}: no ir_drop_pct limit")
    limit = float(limits["limits"]["ir_drop_pct"])
    rows = []
    for rail in ("VDD", "VSS"):
        entry = item(checks, "ir", f"drop/{rail}", args.signoff)
        match = re.match(r"^(-?\d+(?:\.\d+)?) % \(at most [\d.]+\), (-?\d+(?:\.\d+)?) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)$",
                         entry["text"])
        if not match:
            fail(f"{args.signoff}: unparsed drop of {rail}: {entry['text']}")
        percent, millivolts, where, x, y = match.groups()
        percent = float(percent)
        millivolts = float(millivolts)
        left = limit - percent
        rows.append([rail, f"{percent:.2f}", f"{millivolts:.1f}", f"{left:.2f}",
                     f"{millivolts * left / percent:.1f}", f"({float(x):.1f}, {float(y):.1f})"])
    notes = checks["ir"].get("notes", [])
    return [
        ".. drop-start",
        "",
        paragraph(f"The static drop of the block's own grid in run {args.run} is given in the following table "
                  f"with the part of the {limit:g}% limit that is left for the top level. The drop is measured "
                  f"from the supply pins to the cells, and the place is that of the worst instance, in um."),
        "",
        rst_table(["Rail", "Drop (%)", "Drop (mV)", "Left (%)", "Left (mV)", "Worst place"], rows),
        "",
        paragraph("The sign-off notes on this figure read as follows."),
        "",
        "::",
        "",
    ] + [f"   {note}" for note in notes] + ["", ".. drop-end"]


def main():
    parser = argparse.ArgumentParser(description="Hand-off figures of one run")
    parser.add_argument("--design", default="lle_port")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--clocks", required=True, help="log of the own clock report")
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off")
    parser.add_argument("--limits", required=True, help="the specification's limits")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if not re.fullmatch(r"r\d+", args.run) or not re.fullmatch(r"[0-9a-f]{7,40}", args.commit):
        print(f"FAIL run {args.run!r} or commit {args.commit!r} is not a run name and a commit")
        return 1
    try:
        latest, skew = read_clock_report(args.clocks)
        report, figures, checks = read_signoff(args.signoff)
        if report.get("verdict") is None:
            fail(f"{args.signoff}: no verdict")
        body = clock_section(args, latest, skew, figures) + [""] + power_section(args, figures, checks) \
            + [""] + drop_section(args, checks)
    except Unreadable as error:
        print(f"FAIL handoff: {error}")
        return 1
    header = [
        ".. " + "=" * 74,
        ".. " + Path(args.output).name,
        ".. Clock, power and drop figures of one run, generated",
        ".. " + "=" * 74,
        "",
        paragraph(f"The figures in this file are generated by ``flow/write_handoff.py`` (``make "
                  f"handoff-figures``) from {args.design}, run {args.run}, commit {args.commit}, whose sign-off verdict was "
                  f"{report['verdict']}. They are not edited by hand."),
        "",
    ]
    Path(args.output).write_text("\n".join(header + body) + "\n")
    print(f"{args.output}: written from run {args.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
