#!/usr/bin/env python3
# ==============================================================================
# skew_at_pins.py
# Skew at the pins that the occupancy budget leaves
# ==============================================================================

import argparse
import math
import re
import sys

# Lane budget terms of section 6.3, in ns, at an rx period of 1 ns
PPM_SHORTFALL = 0.0006

parser = argparse.ArgumentParser()
parser.add_argument("log")
parser.add_argument("--depth", type=int, required=True)
parser.add_argument("--window-ps", type=float, required=True)
parser.add_argument("--words", type=int, required=True)
parser.add_argument("--late-offset", type=int, required=True)
parser.add_argument("--early-offset", type=int, required=True)
args = parser.parse_args()

try:
    text = open(args.log).read()
except OSError as error:
    sys.exit(f"FAIL {error}")

sums = re.findall(r"^PASS\s+lane budget: B \+ c \+ 2r \+ d = ([0-9.]+) ps", text, re.MULTILINE)
if len(sums) != 1:
    sys.exit(f"FAIL {args.log}: {len(sums)} passing lane budget lines, expected 1")
for offset in (args.late_offset, args.early_offset):
    if not 0 <= offset < 64:
        sys.exit(f"FAIL bit offset {offset} outside 0 to 63")


# Bit times from a word's last bit at the pins to the raw word that
# completes it on the core side, 64 at offset 0
def completion(offset):
    return 64 - offset


# The margin at the tolerated skew, less the SKP interval's drain, less the
# bit times by which the late lane's words complete after the early lanes'
budget = float(sums[0]) / 1000.0
margin = 1.0 - budget - args.window_ps / 1000.0 - PPM_SHORTFALL * (args.depth - 1)
spare = margin - PPM_SHORTFALL * args.words
late = (completion(args.late_offset) - completion(args.early_offset)) / 64.0
skew = (args.depth - 3) + spare - late
if skew <= 0.0:
    sys.exit(f"FAIL no skew left: margin {margin:.4f} ns, interval {PPM_SHORTFALL * args.words:.4f} ns")

print(f"{math.floor(skew * 100.0 + 1e-9) / 100.0:.2f}")
