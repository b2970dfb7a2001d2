#!/usr/bin/env python3
# ==============================================================================
# liberty_models.py
# Zero-delay simulation models of kit cells from Liberty
# ==============================================================================

import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# ------------------------------------------------------------------------------
# Group parsing
# ------------------------------------------------------------------------------

BRACE = re.compile(r"[{}]")


def closing_brace(text, start):
    depth = 1
    for brace in BRACE.finditer(text, start):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return brace.start()
    sys.exit("liberty_models: unbalanced braces")


# Groups named keyword, with their bodies
def groups(text, keyword):
    pattern = re.compile(r"\b" + keyword + r"\s*\(\s*\"?([^\)\"]*)\"?\s*\)\s*\{")
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        end = closing_brace(text, match.end())
        yield match.group(1).strip(), text[match.end():end]
        position = end + 1


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^;\"]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


# Text of a group without its nested groups
def own_body(body):
    result = []
    position = 0
    for brace in BRACE.finditer(body):
        if brace.start() < position:
            continue
        if brace.group() == "{":
            result.append(body[position:brace.start()])
            position = closing_brace(body, brace.end()) + 1
    result.append(body[position:])
    return "".join(result)


def expression(text):
    text = text.strip()
    if text in ("0", "1"):
        return "1'b" + text
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\)\s*\(", ") & (", text)


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

def cell_model(name, body):
    pins = []
    for pin_name, pin_body in groups(body, "pin"):
        direction = attribute(own_body(pin_body), "direction")
        if direction in ("input", "output"):
            pins.append((pin_name, direction, pin_body))
    if not pins:
        return None

    lines = ["module %s (%s);" % (name, ", ".join(pin for pin, _, _ in pins))]
    for pin, direction, _ in pins:
        lines.append("  %s %s;" % (direction, pin))

    # Flip-flop
    for variables, ff_body in groups(body, "ff"):
        state, inverse = [part.strip() for part in variables.split(",")]
        clock = expression(attribute(ff_body, "clocked_on"))
        next_state = expression(attribute(ff_body, "next_state"))
        clear = attribute(ff_body, "clear")
        preset = attribute(ff_body, "preset")
        lines.append("  reg %s;" % state)
        lines.append("  wire %s = ~%s;" % (inverse, state))
        lines.append("  wire clock_pin = %s;" % clock)
        events = ["posedge clock_pin"]
        if clear:
            lines.append("  wire clear_pin = %s;" % expression(clear))
            events.append("posedge clear_pin")
        if preset:
            lines.append("  wire preset_pin = %s;" % expression(preset))
            events.append("posedge preset_pin")
        lines.append("  always @(%s)" % " or ".join(events))
        branches = []
        if clear:
            branches.append("if (clear_pin) %s <= 1'b0;" % state)
        if preset:
            branches.append("if (preset_pin) %s <= 1'b1;" % state)
        branches.append("%s <= %s;" % (state, next_state))
        lines.append("    " + "\n    else ".join(branches))

    # Clock gate, latch open while the clock is low
    if attribute(own_body(body), "clock_gating_integrated_cell") == "latch_posedge_precontrol":
        enables = [pin for pin, direction, pin_body in pins
                   if direction == "input" and ("clock_gate_enable_pin" in pin_body or "clock_gate_test_pin" in pin_body)]
        clock = [pin for pin, _, pin_body in pins if "clock_gate_clock_pin" in pin_body][0]
        output = [pin for pin, _, pin_body in pins if "clock_gate_out_pin" in pin_body][0]
        lines.append("  reg IQ;")
        lines.append("  always @*")
        lines.append("    if (!%s) IQ <= %s;" % (clock, " | ".join(enables)))
        lines.append("  assign %s = %s & IQ;" % (output, clock))

    for pin, direction, pin_body in pins:
        function = attribute(own_body(pin_body), "function")
        if direction == "output" and function:
            lines.append("  assign %s = %s;" % (pin, expression(function)))

    lines.append("endmodule")
    return "\n".join(lines)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    if len(sys.argv) < 3:
        sys.exit("usage: liberty_models.py OUTPUT LIBERTY...")
    seen = set()
    models = []
    for path in sys.argv[2:]:
        for name, body in groups(read_text(path), "cell"):
            if name in seen:
                continue
            model = cell_model(name, body)
            if model:
                seen.add(name)
                models.append(model)
    if not models:
        sys.exit("no cell models written")
    with open(sys.argv[1], "w") as output:
        output.write("`timescale 1ns / 1ps\n\n")
        output.write("\n\n".join(models) + "\n")
    print("liberty_models: %d cells" % len(models))


if __name__ == "__main__":
    main()
