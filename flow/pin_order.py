#!/usr/bin/env python3
# ==============================================================================
# pin_order.py
# Pin order file from the final DEF
# ==============================================================================

import csv
import re
import sys

LANE_PIN = re.compile(r"^(pipe_rx_data|pipe_rx_valid|rx_clk|rx_rst_n|pipe_tx_data)(\d+)(\[\d+\])?$")
PIN_START = re.compile(r"^\s*- (\S+) \+ NET \S+ .*\+ USE (\S+)")
PIN_SHAPE = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PIN_PLACE = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")

ORIENT = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    units = None
    outline = []
    pins = {}
    name = use = None
    shapes = []
    in_pins = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                outline = list(zip(numbers[0::2], numbers[1::2]))
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                match = PIN_START.match(line)
                if match:
                    name, use = match.groups()
                    shapes = []
                match = PIN_SHAPE.search(line)
                if match:
                    shapes.append((match.group(1), *map(int, match.groups()[1:])))
                match = PIN_PLACE.search(line)
                if match:
                    px, py, orient = int(match.group(1)), int(match.group(2)), match.group(3)
                    placed = []
                    for layer, x0, y0, x1, y1 in shapes:
                        ax, ay = ORIENT[orient](x0, y0)
                        bx, by = ORIENT[orient](x1, y1)
                        placed.append((layer, min(ax, bx) + px, min(ay, by) + py, max(ax, bx) + px, max(ay, by) + py))
                    pins.setdefault(name, {"use": use, "shapes": []})["shapes"].extend(placed)
                    shapes = []
    if units is None or len(outline) < 2 or not pins:
        sys.exit(f"pin_order: {path} has no units, outline or pins")
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return units, outline, pins


def name_edges(outline):
    """Each outline segment as (name, horizontal, level, low, high)."""
    segments = []
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if y0 == y1:
            segments.append([None, True, y0, min(x0, x1), max(x0, x1)])
        elif x0 == x1:
            segments.append([None, False, x0, min(y0, y1), max(y0, y1)])
        else:
            sys.exit("pin_order: outline segment that is not upright")
    for horizontal, first, last, inner in ((True, "bottom", "top", "notch_floor"),
                                           (False, "left", "right", "notch_side")):
        levels = [segment[2] for segment in segments if segment[1] == horizontal]
        for segment in segments:
            if segment[1] == horizontal:
                if segment[2] == min(levels):
                    segment[0] = first
                elif segment[2] == max(levels):
                    segment[0] = last
                else:
                    segment[0] = inner
    return segments


def edge_of(segments, shape):
    _, x0, y0, x1, y1 = shape
    xc, yc = (x0 + x1) / 2, (y0 + y1) / 2
    for name, horizontal, level, low, high in segments:
        if horizontal and level in (y0, y1) and low <= xc <= high:
            return name
        if not horizontal and level in (x0, x1) and low <= yc <= high:
            return name
    return None


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_order.py FINAL.def PIN_ORDER.csv")
    units, outline, pins = read_def(sys.argv[1])
    segments = name_edges(outline)
    left = min(x for x, _ in outline)
    bottom = min(y for _, y in outline)

    rows = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            sys.exit(f"pin_order: {name} has {len(pin['shapes'])} shapes")
        shape = pin["shapes"][0]
        edge = edge_of(segments, shape)
        if edge is None:
            sys.exit(f"pin_order: {name} lies on no edge of the outline")
        x = ((shape[1] + shape[3]) / 2 - left) / units
        y = ((shape[2] + shape[4]) / 2 - bottom) / units
        lane = LANE_PIN.match(name)
        rows.append({"pin": name, "edge": edge, "layer": shape[0], "x": x, "y": y,
                     "lane": lane.group(2) if lane else ""})

    # Horizontal edges count from the left, upright ones from the bottom
    horizontal = {name for name, flat, *_ in segments if flat}
    rows.sort(key=lambda row: (row["edge"], row["x"] if row["edge"] in horizontal else row["y"]))
    counts = {}
    for row in rows:
        counts[row["edge"]] = counts.get(row["edge"], 0) + 1
        row["order"] = counts[row["edge"]]

    with open(sys.argv[2], "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["pin", "edge", "layer", "x_um", "y_um", "lane", "order"])
        for row in rows:
            writer.writerow([row["pin"], row["edge"], row["layer"], f"{row['x']:.4f}", f"{row['y']:.4f}",
                             row["lane"], row["order"]])
    summary = ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items()))
    print(f"pin_order: {len(rows)} pins written ({summary})")


if __name__ == "__main__":
    main()
