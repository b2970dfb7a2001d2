#!/usr/bin/env python3
# ==============================================================================
# check_release_pins.py
# Hand-off pins and outline against a release
# ==============================================================================

import argparse
import csv
import re
import sys

MACRO_KEYS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
SHOWN = 10


def fail(message):
    sys.exit("FAIL %s" % message)


def number(text, path, line):
    try:
        return round(float(text), 4)
    except ValueError:
        fail("%s: unparsed line '%s'" % (path, line))


# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# Pins with direction, use and shapes by layer, and the macro's own
# statements. Obstructions are left out, because the hand-off abstract
# redraws them over the outline.
def read_lef(path):
    try:
        lines = [line.strip() for line in open(path)]
    except OSError as error:
        fail("%s: %s" % (path, error.strerror))

    macro = None
    header = {}
    pins = {}
    pin = None
    layer = None
    skipping = None
    for line in lines:
        words = line.rstrip(";").split()
        if not words or words[0] == "#":
            continue
        if skipping:
            if words == ["END"] or words == ["END", skipping]:
                skipping = None
            continue
        if macro is None:
            if words[0] == "MACRO":
                macro = words[1]
            continue
        if pin is None:
            if words[0] == "PIN":
                pin = words[1]
                if pin in pins:
                    fail("%s: pin %s given twice" % (path, pin))
                pins[pin] = {"DIRECTION": None, "USE": None, "shapes": []}
            elif words[0] == "OBS":
                skipping = "OBS"
            elif words[0] in MACRO_KEYS:
                header[words[0]] = " ".join(words[1:])
            elif words == ["END", macro]:
                break
            else:
                fail("%s: unparsed line '%s'" % (path, line))
            continue
        if words[0] in ("DIRECTION", "USE", "SHAPE") and len(words) == 2:
            pins[pin][words[0]] = words[1]
        elif words[0] == "PORT" or words == ["END"]:
            layer = None
        elif words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON") and layer is not None:
            values = tuple(number(value, path, line) for value in words[1:])
            pins[pin]["shapes"].append((layer, words[0], values))
        elif words == ["END", pin]:
            pins[pin]["shapes"].sort()
            pin = None
        else:
            fail("%s: unparsed line '%s' in pin %s" % (path, line, pin))

    if macro is None:
        fail("%s: no macro" % path)
    if pin is not None:
        fail("%s: pin %s has no end" % (path, pin))
    if "SIZE" not in header:
        fail("%s: macro %s has no size" % (path, macro))
    if not pins:
        fail("%s: macro %s has no pin" % (path, macro))
    return macro, header, pins


def compare_lef(built, release):
    differences = []
    built_macro, built_header, built_pins = read_lef(built)
    release_macro, release_header, release_pins = read_lef(release)

    if built_macro != release_macro:
        differences.append("macro %s, release %s" % (built_macro, release_macro))
    for key in MACRO_KEYS:
        if built_header.get(key) != release_header.get(key):
            differences.append("%s %s, release %s" % (key, built_header.get(key), release_header.get(key)))

    for name in sorted(set(built_pins) | set(release_pins)):
        if name not in built_pins:
            differences.append("pin %s missing" % name)
        elif name not in release_pins:
            differences.append("pin %s not in the release" % name)
        else:
            for key in ("DIRECTION", "USE", "SHAPE"):
                if built_pins[name].get(key) != release_pins[name].get(key):
                    differences.append("pin %s %s %s, release %s" % (
                        name, key, built_pins[name].get(key), release_pins[name].get(key)))
            if built_pins[name]["shapes"] != release_pins[name]["shapes"]:
                differences.append("pin %s shapes %s, release %s" % (
                    name, shape_text(built_pins[name]["shapes"]), shape_text(release_pins[name]["shapes"])))
    return differences, built_header["SIZE"], len(built_pins)


def shape_text(shapes):
    text = "; ".join("%s %s" % (layer, " ".join("%g" % value for value in values))
                     for layer, _, values in shapes[:3])
    return text + ("; ..." if len(shapes) > 3 else "")


# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------

def read_pin_order(path):
    try:
        with open(path, newline="") as stream:
            rows = list(csv.reader(stream))
    except OSError as error:
        fail("%s: %s" % (path, error.strerror))
    if len(rows) < 2:
        fail("%s: no pin rows" % path)
    width = len(rows[0])
    for row in rows[1:]:
        if len(row) != width:
            fail("%s: unparsed row '%s'" % (path, ",".join(row)))
    return rows[0], rows[1:]


def compare_pin_order(built, release):
    differences = []
    built_head, built_rows = read_pin_order(built)
    release_head, release_rows = read_pin_order(release)
    if built_head != release_head:
        differences.append("pin order columns %s, release %s" % (",".join(built_head), ",".join(release_head)))
        return differences, len(built_rows)

    built_by_pin = {row[0]: row for row in built_rows}
    release_by_pin = {row[0]: row for row in release_rows}
    if len(built_by_pin) != len(built_rows):
        differences.append("pin order names a pin twice")
    for name in sorted(set(built_by_pin) | set(release_by_pin)):
        if name not in built_by_pin:
            differences.append("pin order has no row for %s" % name)
        elif name not in release_by_pin:
            differences.append("pin order row for %s not in the release" % name)
        elif built_by_pin[name] != release_by_pin[name]:
            differences.append("pin order %s, release %s" % (",".join(built_by_pin[name]), ",".join(release_by_pin[name])))
    if not differences and [row[0] for row in built_rows] != [row[0] for row in release_rows]:
        differences.append("pin order rows in another sequence")
    return differences, len(built_rows)


# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hand-off pins and outline against a release")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--release-lef", required=True)
    parser.add_argument("--release-pin-order", required=True)
    parser.add_argument("--release", required=True, help="release name for the verdict line")
    arguments = parser.parse_args()

    lef_differences, size, pins = compare_lef(arguments.lef, arguments.release_lef)
    order_differences, rows = compare_pin_order(arguments.pin_order, arguments.release_pin_order)
    print("release pins: %s against %s" % (arguments.lef, arguments.release_lef))
    print("release pins: %s against %s" % (arguments.pin_order, arguments.release_pin_order))

    differences = lef_differences + order_differences
    for difference in differences[:SHOWN]:
        print("FAIL %s" % difference)
    if len(differences) > SHOWN:
        print("FAIL and %d more differences" % (len(differences) - SHOWN))
    if differences:
        print("RELEASE PINS FAIL: %d difference%s from release %s" % (
            len(differences), "" if len(differences) == 1 else "s", arguments.release))
        sys.exit(1)
    print("RELEASE PINS PASS: %d pins, size %s and %d pin order rows as in release %s" % (
        pins, re.sub(r"\s+", " ", size), rows, arguments.release))


if __name__ == "__main__":
    main()
