#!/usr/bin/env python3
# ==============================================================================
# crossing_delays.py
# Lane crossing delays for the simulator from the Gray report
# ==============================================================================

import re
import sys

LANES = 4
CORNERS = ("slow", "fast")

DELAY_LINE = re.compile(
    r"^(PASS|FAIL)\s+gray_delay lane (\d+)( fast)?: ([0-9.]+) ps at most over (\d+) bits, limit [0-9.]+ ps$")
SPREAD_LINE = re.compile(r"^(PASS|FAIL)\s+gray_spread lane (\d+)( fast)?: ([0-9.]+) ps, limit [0-9.]+ ps$")
SUMMARY_LINE = re.compile(r"^\d+ passed, \d+ failed$")
ENTRY_BOUND = re.compile(r"^set_max_delay\s+([0-9.]+)\s+-ignore_clock_latency\s+-from\s+\$lane_entries\s")


def fail(message):
    print(f"FAIL crossing delays: {message}")
    sys.exit(1)


def read_report(path):
    delays = {}
    spreads = {}
    bits = set()
    summary = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = DELAY_LINE.match(line)
        if match:
            key = (int(match.group(2)), "fast" if match.group(3) else "slow")
            if key in delays:
                fail(f"{path}:{number}: lane {key[0]} {key[1]} delay given twice")
            delays[key] = float(match.group(4))
            bits.add(int(match.group(5)))
            continue
        match = SPREAD_LINE.match(line)
        if match:
            key = (int(match.group(2)), "fast" if match.group(3) else "slow")
            if key in spreads:
                fail(f"{path}:{number}: lane {key[0]} {key[1]} spread given twice")
            spreads[key] = float(match.group(4))
            continue
        if SUMMARY_LINE.match(line):
            summary = True
            continue
        fail(f"{path}:{number}: line not understood: {line}")

    if not summary:
        fail(f"{path}: no summary line, so the report did not finish")
    expected = {(lane, corner) for lane in range(LANES) for corner in CORNERS}
    for lane, corner in sorted(expected):
        if (lane, corner) not in delays or (lane, corner) not in spreads:
            fail(f"{path}: lane {lane} has no {corner} delay and spread")
    if set(delays) != expected or set(spreads) != expected:
        fail(f"{path}: lanes {sorted(set(delays) | set(spreads))} reported, expected 0 to {LANES - 1} at {CORNERS}")
    if len(bits) != 1:
        fail(f"{path}: lanes report different bit counts {sorted(bits)}")
    return delays, spreads, bits.pop()


def read_entry_bound(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    bounds = [float(match.group(1)) for match in map(ENTRY_BOUND.match, lines) if match]
    if len(bounds) != 1:
        fail(f"{path}: {len(bounds)} maximum delays on the lane entries, expected one")
    return bounds[0]


def main():
    if len(sys.argv) != 4:
        fail("usage: crossing_delays.py REPORT SDC OUTPUT")
    report, sdc, output = sys.argv[1:]

    delays, spreads, bits = read_report(report)
    entry_bound = read_entry_bound(sdc)

    # Every lane takes the worst delay and the worst spread of any lane and
    # corner, because the bench puts the latest lane wherever its skew falls
    worst_delay = max(delays.values())
    worst_spread = max(spreads.values())
    if worst_spread > worst_delay:
        fail(f"spread {worst_spread} ps exceeds delay {worst_delay} ps")

    for lane, corner in sorted(delays):
        print(f"crossing delays: lane {lane} {corner} pointer {delays[(lane, corner)]:.1f} ps, "
              f"spread {spreads[(lane, corner)]:.1f} ps ({report})")
    print(f"crossing delays: applied to every lane, pointer {worst_delay:.1f} ps, spread {worst_spread:.1f} ps, "
          f"{bits} bits; entries at their bound {entry_bound:.1f} ps ({sdc})")

    with open(output, "w") as handle:
        handle.write(f"+gray_delay_ps={worst_delay}\n")
        handle.write(f"+gray_spread_ps={worst_spread}\n")
        handle.write(f"+gray_bits={bits}\n")
        handle.write(f"+entry_delay_ps={entry_bound}\n")


if __name__ == "__main__":
    main()
