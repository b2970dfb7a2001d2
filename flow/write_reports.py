#!/usr/bin/env python3
# ==============================================================================
# write_reports.py
# Gray-bus and Nak-latency documents of one run
# ==============================================================================

import argparse
import re
import sys
import textwrap
from pathlib import Path


class Unreadable(Exception):
    pass


def fail(message):
    raise Unreadable(message)


def read_lines(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text().splitlines()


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


def banner(name, description):
    rule = ".. " + "=" * 74
    return f"{rule}\n.. {name}\n.. {description}\n{rule}\n"


def title(text):
    rule = "=" * len(text)
    return f"{rule}\n{text}\n{rule}\n"


# ------------------------------------------------------------------------------
# Gray pointer buses
# ------------------------------------------------------------------------------

BIT_LINE = re.compile(r"^(\d+)\s+(\d+)\s+(slow|fast)\s+(-?\d+\.\d+)\s+(\S+)$")
LANE_LINE = re.compile(r"^(PASS|FAIL)  gray_delay lane (\d+)( fast)?: (-?\d+\.\d+) ps at most over (\d+) bits")


def read_gray_bits(path):
    lines = read_lines(path)
    if not lines or not lines[0].split()[:4] == ["lane", "bit", "corner", "delay_ps"]:
        fail(f"{path}: no header line")
    delays = {}
    for number, line in enumerate(lines[1:], start=2):
        match = BIT_LINE.match(line.strip())
        if not match:
            fail(f"{path}:{number}: unparsed line: {line}")
        lane, bit, corner, delay, start = match.groups()
        if f"g_lane_rx[{lane}]." not in start or f"write_gray[{bit}]" not in start:
            fail(f"{path}:{number}: lane {lane} bit {bit} starts at {start}")
        key = (int(lane), int(bit), corner)
        if key in delays:
            fail(f"{path}:{number}: lane {lane} bit {bit} {corner} given twice")
        delays[key] = float(delay)
    return delays


def check_gray_bits(delays, path):
    lanes = sorted({lane for lane, _, _ in delays})
    if lanes != [0, 1, 2, 3]:
        fail(f"{path}: lanes {lanes}, expected 0 to 3")
    width = max(bit for _, bit, _ in delays) + 1
    for lane in lanes:
        for corner in ("slow", "fast"):
            for bit in range(width):
                if (lane, bit, corner) not in delays:
                    fail(f"{path}: no delay for lane {lane} bit {bit} at the {corner} corner")
    return width


def read_gray_verdicts(path, delays, width):
    lines = read_lines(path)
    seen = set()
    for line in lines:
        match = LANE_LINE.match(line)
        if not match:
            continue
        _, lane, fast, longest, bits = match.groups()
        corner = "fast" if fast else "slow"
        lane = int(lane)
        if lane not in range(4):
            fail(f"{path}: a delay line for lane {lane}")
        mine = max(delays[(lane, bit, corner)] for bit in range(width))
        if int(bits) != width or abs(mine - float(longest)) > 0.051:
            fail(f"{path}: lane {lane} {corner} reads {longest} ps over {bits} bits, the bit table {mine:.1f} ps "
                 f"over {width}, so the two files are not of one run")
        seen.add((lane, corner))
    for lane in range(4):
        for corner in ("slow", "fast"):
            if (lane, corner) not in seen:
                fail(f"{path}: no delay line for lane {lane} at the {corner} corner")
    if not any(re.match(r"^\d+ passed, \d+ failed$", line) for line in lines):
        fail(f"{path}: no summary line")


def gray_document(args):
    delays = read_gray_bits(args.bits)
    width = check_gray_bits(delays, args.bits)
    read_gray_verdicts(args.verdicts, delays, width)
    delay_limit = float(args.delay_limit)
    spread_limit = float(args.spread_limit)

    bit_rows = []
    for lane in range(4):
        for bit in range(width):
            slow = delays[(lane, bit, "slow")]
            fast = delays[(lane, bit, "fast")]
            bit_rows.append([lane, bit, f"{slow:.1f}", f"{fast:.1f}"])

    lane_rows = []
    misses = []
    for lane in range(4):
        row = [lane]
        for corner in ("slow", "fast"):
            values = [delays[(lane, bit, corner)] for bit in range(width)]
            longest = max(values)
            spread = longest - min(values)
            row += [f"{longest:.1f}", f"{spread:.1f}"]
            if longest > delay_limit:
                misses.append(f"lane {lane} at {corner_name(corner)}: delay {longest:.1f} ps")
            if spread > spread_limit:
                misses.append(f"lane {lane} at {corner_name(corner)}: spread {spread:.1f} ps")
        row.append("met" if not any(m.startswith(f"lane {lane} ") for m in misses) else "missed")
        lane_rows.append(row)

    slow_all = [delays[key] for key in delays if key[2] == "slow"]
    fast_all = [delays[key] for key in delays if key[2] == "fast"]
    text = [banner(Path(args.output).name, "Gray pointer bus timing, generated"),
            title(f"Gray pointer buses of {args.design}, run {args.run}"),
            paragraph(f"This document is generated by ``flow/write_reports.py`` (``make report-documents``) "
                      f"from the own Gray-bus report of run {args.run}, commit {args.commit}, on the final "
                      f"layout and its parasitics. It is not edited by hand."),
            "",
            "1 Measurement",
            "=============",
            "",
            paragraph(f"Each lane publishes a {width}-bit Gray write pointer from its rx_clk domain to the "
                      f"first synchronizer stage in the core_clk domain. Each bit is timed as its bound in "
                      f"the functional constraints times it, from the launch edge at the write pointer "
                      f"register with clock latency ignored, to the D pin of the first stage. The delay is "
                      f"the late, derated data-path delay at the slow corner (SS, 0.63 V, 100 C) and at the "
                      f"fast corner (FF, 0.77 V, 0 C). The spread of a lane is its longest bit less its "
                      f"shortest at one corner."),
            "",
            paragraph(f"The limits of the lle_port Specification, section 8.3, are {delay_limit:.0f} ps for "
                      f"the delay of every bit and {spread_limit:.0f} ps for the bit-to-bit spread of every "
                      f"bus."),
            "",
            "2 Results",
            "=========",
            "",
            "The longest delay and the spread of each lane are given in the following table, in ps.",
            "",
            rst_table(["Lane", "SS delay", "SS spread", "FF delay", "FF spread", "Result"], lane_rows),
            "",
            paragraph(f"Over all lanes the delay is {min(slow_all):.1f} to {max(slow_all):.1f} ps at SS "
                      f"and {min(fast_all):.1f} to {max(fast_all):.1f} ps at FF."),
            ""]
    if misses:
        text += ["The following limits are missed:", ""] + [f"- {miss}" for miss in misses] + [""]
    else:
        text += ["Every bus meets both limits at both corners.", ""]
    text += ["3 Bits",
             "======",
             "",
             "The delay of each bit is given in the following table, in ps.",
             "",
             rst_table(["Lane", "Bit", "SS delay", "FF delay"], bit_rows),
             ""]
    return "\n".join(text), misses


def corner_name(corner):
    return {"slow": "SS", "fast": "FF"}[corner]


# ------------------------------------------------------------------------------
# Nak latency
# ------------------------------------------------------------------------------

RETRY_LINE = re.compile(r"^(PASS|FAIL) retry (\d+): T (\d+) verdict (\d+) B (\d+) W (\d+)( with SKP)? "
                        r"E_out (\d+) \(verdict-T (\d+), E_out-B (\d+)\) fixed (-?\d+)$")
BENCH_LINE = re.compile(r"^bench: test (\S+), seed (\d+),")
COUNT_LINE = re.compile(r"^nak-latency: (\d+) retries measured")
SUMMARY_LINE = re.compile(r"^NAK LATENCY (PASS|FAIL): fixed part .*limit (\d+)")
KNOWN_NOTE = re.compile(r"^nak-latency: (fixed = |\d+ retries measured|\d+ data words at the pins|waits seen)")


def read_nak_log(path):
    retries = []
    test = seed = count = summary = None
    limit = None
    notes = []
    for number, line in enumerate(read_lines(path), start=1):
        if re.match(r"^(PASS|FAIL) retry", line):
            match = RETRY_LINE.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed retry line: {line}")
            verdict, retry, edge_t, _, boundary, wait, skp, edge_out, _, _, fixed = match.groups()
            edge_t, boundary, wait, edge_out, fixed = map(int, (edge_t, boundary, wait, edge_out, fixed))
            total = edge_out - edge_t + 1
            if total - wait != fixed:
                fail(f"{path}:{number}: fixed part {fixed} is not E_out - T + 1 - W = {total - wait}")
            retries.append(dict(retry=int(retry), verdict=verdict, t=edge_t, boundary=boundary, wait=wait,
                                skp=bool(skp), fixed=fixed, total=total))
        elif (match := BENCH_LINE.match(line)):
            test, seed = match.groups()
        elif (match := COUNT_LINE.match(line)):
            count = int(match.group(1))
        elif (match := SUMMARY_LINE.match(line)):
            summary = match.group(1)
            limit = int(match.group(2))
        elif line.startswith("nak-latency: ") and not KNOWN_NOTE.match(line):
            notes.append(line)
    if test is None:
        fail(f"{path}: no bench line")
    if summary is None:
        fail(f"{path}: no Nak-latency summary line, so the run did not finish")
    if count is None or count != len(retries):
        fail(f"{path}: {len(retries)} retry lines, but the count line gives {count}")
    if [entry["retry"] for entry in retries] != list(range(len(retries))):
        fail(f"{path}: retry numbers are not 0 to {len(retries) - 1}")
    return dict(test=test, seed=seed, retries=retries, summary=summary, limit=limit, notes=notes)


def netlist_of(list_file):
    for line in read_lines(list_file):
        if line.strip().endswith(".v") and "/netlist/" in line:
            return line.strip()
    fail(f"{list_file}: no netlist in the file list")


def nak_document(args):
    views = [("RTL", Path(args.rtl_dir)), ("final netlist", Path(args.netlist_dir))]
    runs = args.runs.split()
    if not runs:
        fail("no bench runs named")
    netlist = netlist_of(Path(args.netlist_dir) / "files.f")
    limit = int(args.limit)

    sections = []
    summary_rows = []
    misses = []
    all_waits = set()
    notes = {}
    count = 0
    for view, folder in views:
        for run in runs:
            log = read_nak_log(folder / f"{run}.log")
            if log["limit"] != limit:
                fail(f"{folder / run}.log: the check's limit is {log['limit']}, the specification's {limit}")
            rows = []
            for entry in log["retries"]:
                allowed = limit + entry["wait"]
                met = entry["total"] <= allowed and entry["verdict"] == "PASS"
                if not met:
                    misses.append(f"{view}, run {run}, retry {entry['retry']}: {entry['total']} cycles "
                                  f"against {allowed}")
                rows.append([entry["retry"], entry["t"], entry["boundary"], entry["fixed"],
                             f"{entry['wait']}{' (SKP)' if entry['skp'] else ''}", entry["total"], allowed,
                             "met" if met else "missed"])
                all_waits.add(entry["wait"])
            count += len(rows)
            for note in log["notes"]:
                notes.setdefault(note, []).append(f"{view} {run}")
            fixed = sorted({entry["fixed"] for entry in log["retries"]})
            waits = sorted({entry["wait"] for entry in log["retries"]})
            summary_rows.append([view, run, log["seed"], len(rows), ", ".join(map(str, fixed)) or "none",
                                 span(waits), log["summary"].lower()])
            heading = f"{view}, run {run} (seed {log['seed']})"
            sections += [heading, "-" * len(heading), "",
                         f"The {len(rows)} retries of this run are given in the "
                         f"following table." if len(rows) != 1 else
                         "The one retry of this run is given in the following table.", "",
                         rst_table(["Retry", "Edge T", "Boundary", "Fixed", "Wait", "Total", "Limit", "Result"],
                                   rows) if rows else "The run measured no retry.",
                         ""]

    text = [banner(Path(args.output).name, "Nak-to-replay latency per retry, generated"),
            title(f"Nak latency of {args.design}, run {args.run}"),
            paragraph(f"This document is generated by ``flow/write_reports.py`` (``make report-documents``) "
                      f"from the Nak-latency logs of the own checks of run {args.run}, commit {args.commit}. "
                      f"The RTL and the final netlist ({netlist}) run the same bench tests in four states. "
                      f"It is not edited by hand."),
            "",
            "1 Measurement",
            "=============",
            "",
            paragraph("Edge T is the core clock edge at which the last word of the flit carrying the Nak "
                      "leaves deskew. The boundary B is the edge at which the scheduler issues the first "
                      "replayed beat, and the wait is B less the edge after the verdict. A wait marked SKP "
                      "holds a SKP ordered set. The total runs from edge T to the edge that loads the first "
                      "replayed word into the pipe_tx output register, both counted, and the fixed part is "
                      "the total less the wait."),
            "",
            paragraph(f"The lle_port Specification, section 7.1, requires at most {limit} core cycles plus "
                      f"the wait, the same on every retry."),
            "",
            "2 Summary",
            "=========",
            "",
            "The runs are summarized in the following table. Fixed lists every fixed part seen.",
            "",
            rst_table(["Design", "Run", "Seed", "Retries", "Fixed", "Waits", "Check"], summary_rows),
            ""]
    if misses:
        text += [f"The following of the {count} retries miss the limit:", ""] + [f"- {m}" for m in misses] + [""]
    else:
        text += [paragraph(f"All {count} retries meet the limit, and the waits seen are "
                           f"{span(sorted(all_waits))} cycles."), ""]
    if notes:
        text += ["The checks printed the following notes, each for the runs named after it.", "", "::", ""]
        text += [f"   {note}  ({', '.join(where)})" for note, where in notes.items()] + [""]
    text += ["3 Retries", "=========", "", "Edges are counted in core cycles from the start of each run.", ""]
    text += sections
    return "\n".join(text).rstrip() + "\n", misses


def span(values):
    if not values:
        return "none"
    if values == list(range(values[0], values[-1] + 1)) and len(values) > 2:
        return f"{values[0]} to {values[-1]}"
    return ", ".join(map(str, values))


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Gray-bus and Nak-latency documents of one run")
    parser.add_argument("--design", default="lle_port")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    documents = parser.add_subparsers(dest="document", required=True)

    gray = documents.add_parser("gray")
    gray.add_argument("--bits", required=True)
    gray.add_argument("--verdicts", required=True)
    gray.add_argument("--delay-limit", required=True)
    gray.add_argument("--spread-limit", required=True)
    gray.add_argument("--output", required=True)

    nak = documents.add_parser("nak")
    nak.add_argument("--rtl-dir", required=True)
    nak.add_argument("--netlist-dir", required=True)
    nak.add_argument("--runs", required=True)
    nak.add_argument("--limit", required=True)
    nak.add_argument("--output", required=True)

    args = parser.parse_args()
    if not re.fullmatch(r"r\d+", args.run) or not re.fullmatch(r"[0-9a-f]{7,40}", args.commit):
        print(f"FAIL run {args.run!r} or commit {args.commit!r} is not a run name and a commit")
        return 1
    try:
        text, misses = (gray_document if args.document == "gray" else nak_document)(args)
    except Unreadable as error:
        print(f"FAIL {args.document}: {error}")
        return 1
    Path(args.output).write_text(text)
    print(f"{args.output}: written from run {args.run}, {len(misses)} limits missed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
