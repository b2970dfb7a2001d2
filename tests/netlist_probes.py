#!/usr/bin/env python3
# ==============================================================================
# netlist_probes.py
# Nak-latency probe points in the placed netlist
# ==============================================================================

import re
import sys

SCOPE = "nak_latency.bench.dut"

# Probe, register in the RTL, bits
PROBES = [
    ("merge_valid",      "u_rx_merge.beat_valid",               None),
    ("merge_mark",       "u_rx_merge.beat_mark",                None),
    ("merge_aligned",    "u_rx_merge.aligned",                  None),
    ("merge_header_seq", "u_rx_merge.beat_data",                (15, 6)),
    ("merge_link",       "u_rx_merge.beat_data",                (26, 16)),
    ("verdict_valid",    "u_flit_rx.verdict_valid",             None),
    ("verdict_good",     "u_flit_rx.verdict_good",              None),
    ("verdict_nak",      "u_flit_rx.verdict_nak",               None),
    ("verdict_seq",      "u_flit_rx.verdict_seq",               (9, 0)),
    ("verdict_ack_seq",  "u_flit_rx.verdict_ack_seq",           (9, 0)),
    ("replay_issued",    "u_flit_tx.u_scheduler.flit_replayed", None),
    ("issued_seq",       "u_flit_tx.u_scheduler.flit_seq",      (9, 0)),
    ("stripe_valid",     "u_flit_tx.tx_beat_valid",             None),
    ("stripe_skp",       "u_flit_tx.tx_skp",                    None),
    ("stripe_skp_word",  "u_flit_tx.tx_skp_word",               None),
    ("stripe_beat",      "u_flit_tx.tx_beat",                   (255, 0)),
]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: netlist_probes.py NETLIST OUTPUT")
    netlist, output = sys.argv[1:]

    registers = {}
    for cell, name in re.findall(r"^\s*(\w+)\s+\\(\S+\$_\w+)\s*\(", open(netlist).read(), re.M):
        if cell.startswith(("SDF", "DFF")):
            registers[name.split("$")[0]] = name

    ports = []
    lines = []
    missing = []
    for probe, register, bits in PROBES:
        if bits is None:
            ports.append("  output logic %s" % probe)
            names = [(probe, register)]
        else:
            msb, lsb = bits
            ports.append("  output logic [%d:0] %s" % (msb - lsb, probe))
            names = [("%s[%d]" % (probe, bit - lsb), "%s[%d]" % (register, bit)) for bit in range(lsb, msb + 1)]
        for target, name in names:
            if name not in registers:
                missing.append(name)
                continue
            # Synthesis maps every register onto a QN-only flop with its
            # D pin on the RTL's next value
            lines.append("  assign %s = ~%s.\\%s .QN;" % (target, SCOPE, registers[name]))

    if missing:
        sys.exit("netlist_probes: %d probe registers are not in the netlist, first %s" % (len(missing), missing[0]))

    with open(output, "w") as handle:
        handle.write("module nak_probes (\n")
        handle.write(",\n".join(ports + ["  output logic replay_start", "  output logic [9:0] replay_from", "  output logic start_kept"]))
        handle.write("\n);\n\n")
        handle.write("  // replay_start and replay_from are logic between registers and have no name here\n")
        handle.write("  assign replay_start = 1'b0;\n")
        handle.write("  assign replay_from  = 10'd0;\n")
        handle.write("  assign start_kept   = 1'b0;\n")
        handle.write("\n".join(lines) + "\n\nendmodule\n")
    print("netlist_probes: %d register bits probed" % len(lines))


if __name__ == "__main__":
    main()
