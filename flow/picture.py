# ==============================================================================
# picture.py
# Unit, congestion and clock tree pictures of the layout
# ==============================================================================

import os
import re
import sys
from collections import deque

import klayout.db as db
import klayout.lay as lay

results = os.environ["RESULTS_DIR"]
reports = os.environ["REPORTS_DIR"]
picture_dir = os.environ["PICTURE_DIR"]
run_name = os.environ.get("PICTURE_RUN", "") or results
width_px = int(os.environ["PICTURE_WIDTH"])
def_file = os.path.join(results, "6_final.def")
congestion_file = os.path.join(reports, "route_congestion.rpt")
route_log = os.path.join(results, "route.log")

CLOCK_PORTS = ["core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "pclk"]
FILL_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BUFFER_NAMES = re.compile(r"^(clkbuf_|hold\d|rebuffer\d|load_slew\d|port_buffer\d|test_clock_balance\d|sram_clock\d)")
REGISTER_MASTERS = re.compile(r"^(DFF|SDF)")

# ------------------------------------------------------------------------------
# Units and colours
# ------------------------------------------------------------------------------

LANE_COLOURS = [0x1f5fa8, 0x37a6c8, 0x2e9d4a, 0x9ab51e]
lane_prefixes = os.environ["LANE_INSTANCE_PREFIXES"].split()

# The first unit whose prefix matches an instance name takes it, so the
# store interface comes ahead of the rest of flit_tx
UNITS = [(f"lane {lane}", LANE_COLOURS[lane], [prefix.replace("LANE", str(lane)) for prefix in lane_prefixes])
         for lane in range(4)]
UNITS += [
    ("rx_merge, flit_rx, link_ctrl", 0xd62f2f, ["u_rx_merge.", "u_flit_rx.", "u_link_ctrl."]),
    ("replay store interface",       0x8c4fc4, ["u_flit_tx.u_replay_store.", "u_flit_tx.store_",
                                                "u_flit_tx.read_"]),
    ("flit_tx",                      0xf08a1c, ["u_flit_tx."]),
    ("script_seq",                   0xe063b8, ["u_script_seq."]),
    ("apb_regs",                     0x7a4a1e, ["u_apb_regs."]),
    ("resets, clock muxes",          0x303030, ["u_core_reset_sync.", "u_pclk_reset_sync.",
                                                "u_core_active_sync.", "u_core_clk_mux."]),
    ("spare cell groups",            0x00e0e0, [os.environ["SPARE_PREFIX"]]),
]
UNIT_COLOURS = {unit: colour for unit, colour, prefixes in UNITS}
BUFFERS = "clock, hold, repair buffers"
UNASSIGNED = "not traced to a unit"
UNIT_COLOURS[BUFFERS] = 0xb4b4b4
UNIT_COLOURS[UNASSIGNED] = 0x000000

DIE_FILL = 0xf6f6f6
DIE_EDGE = 0x606060
CELL_GREY = 0xe2e2e2
SRAM_FILL = 0xffffff
SRAM_EDGE = 0x202020
TEXT = 0x000000

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

def read_lef(path, masters):
    name = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "outputs": set()}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = pin = None


masters = {}
for lef_file in os.environ["SC_LEFS"].split() + [os.environ["MACRO_LEF"]]:
    read_lef(lef_file, masters)

# ------------------------------------------------------------------------------
# Final DEF
# ------------------------------------------------------------------------------

# Only the die, the placed instances, the pins and each net's connections
# are read. Escaped brackets keep their backslash, as in every DEF name.
die_points = []
instances = {}
pins = {}
nets = {}
clock_nets = set()
dbu = 1000.0

connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
number_pair = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
section = None
pin_name = None
net_pins = None
with open(def_file) as def_text:
    for line in def_text:
        text = line.strip()
        if section is None:
            if text.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                die_points = [(int(x) / dbu, int(y) / dbu) for x, y in number_pair.findall(text)]
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("PINS "):
                section = "pins"
            elif text.startswith("NETS "):
                section = "nets"
            continue
        if text.startswith("END "):
            section = None
            continue

        if section == "components" and text.startswith("- "):
            words = text.split()
            if "PLACED" in words or "FIXED" in words:
                at = words.index("(")
                instances[words[1]] = {"master": words[2], "x": int(words[at + 1]) / dbu,
                                       "y": int(words[at + 2]) / dbu, "orient": words[at + 4]}
        elif section == "pins":
            if text.startswith("- "):
                pin_name = text.split()[1]
            elif ("PLACED" in text or "FIXED" in text) and pin_name:
                x, y = number_pair.search(text).groups()
                pins[pin_name] = (int(x) / dbu, int(y) / dbu)
        elif section == "nets":
            if text.startswith("- "):
                name = text.split()[1]
                net_pins = nets[name] = []
                text = text[2 + len(name):]
            if "USE CLOCK" in text:
                clock_nets.add(name)
            if net_pins is not None:
                end = min([i for i in (text.find("+"), text.find(";")) if i >= 0] or [len(text)])
                net_pins.extend(connection.findall(text[:end]))
                if end < len(text):
                    net_pins = None

if not die_points or not instances or not nets:
    sys.exit(f"picture: {def_file} has no die, instances or nets")

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

die = db.DPolygon([db.DPoint(x, y) for x, y in die_points])
die_box = die.bbox()
notch = (db.Region(die_box.to_itype(1 / dbu)) - db.Region(die.to_itype(1 / dbu))).bbox().to_dtype(1 / dbu)
if notch.empty():
    sys.exit(f"picture: the die of {def_file} has no notch for the legend")


def instance_box(name):
    instance = instances[name]
    width, height = masters[instance["master"]]["size"]
    if instance["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(instance["x"], instance["y"], instance["x"] + width, instance["y"] + height)


def centre(name):
    if name in instances:
        return instance_box(name).center()
    return db.DPoint(*pins[name])


def plain(name):
    return name.replace("\\", "")


srams = sorted(name for name, instance in instances.items() if instance["master"].startswith("fakeram"))
cells = sorted(name for name, instance in instances.items()
               if not FILL_MASTERS.match(instance["master"]) and name not in srams)

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

drivers = {}
port_nets = {}
inputs = {name: [] for name in instances}
outputs = {name: [] for name in instances}
for net, connections in nets.items():
    for instance, pin in connections:
        if instance == "PIN":
            port_nets[pin] = net
        elif pin in masters[instances[instance]["master"]]["outputs"]:
            drivers[net] = instance
            outputs[instance].append(net)
        else:
            inputs[instance].append(net)


def loads(net):
    return [(instance, pin) for instance, pin in nets[net]
            if instance != "PIN" and drivers.get(net) != instance]


# ------------------------------------------------------------------------------
# Unit of every cell
# ------------------------------------------------------------------------------

# Registers and named cells carry their unit in the flat name. Unnamed logic
# takes the unit of the nearest register that its output feeds, and logic
# that feeds only ports takes the unit of its nearest driver. Buffers keep
# their grey, but the search runs through them. It never runs along clock
# nets, which would hand every clock gate's enable logic to one register.
unit_of = {}
for name in cells:
    if BUFFER_NAMES.match(name):
        unit_of[name] = BUFFERS
        continue
    for unit, colour, prefixes in UNITS:
        if plain(name).startswith(tuple(prefixes)):
            unit_of[name] = unit
            break


def spread(backward):
    queue = deque((name, unit_of[name]) for name in cells if unit_of.get(name, BUFFERS) != BUFFERS)
    seen = set(name for name, unit in queue)
    while queue:
        name, unit = queue.popleft()
        if backward:
            neighbours = [drivers.get(net) for net in inputs[name] if net not in clock_nets]
        else:
            neighbours = [load for net in outputs[name] if net not in clock_nets for load, pin in loads(net)]
        for neighbour in neighbours:
            if neighbour is None or neighbour in seen or neighbour in srams:
                continue
            seen.add(neighbour)
            if neighbour not in unit_of:
                unit_of[neighbour] = unit
            queue.append((neighbour, unit))


spread(backward=True)
spread(backward=False)
for name in cells:
    unit_of.setdefault(name, UNASSIGNED)

# ------------------------------------------------------------------------------
# Canvas
# ------------------------------------------------------------------------------

# KLayout draws the styles in the order they are made. Its bitmap font stays
# sharp at small sizes but cannot turn, so turned labels are drawn in a
# second view in the stroke font and their pixels laid over the first. Text
# styles take a line width of 0, which hides the mark at each text origin.
class Canvas:
    def __init__(self, margin_left, margin_bottom):
        self.frame = db.DBox(die_box.left - margin_left, die_box.bottom - margin_bottom,
                             die_box.right + 1.0, die_box.top + 1.0)
        self.height_px = int(round(width_px * self.frame.height() / self.frame.width()))
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.turned = []
        self.style(DIE_FILL, DIE_EDGE).insert(die)

    def style(self, fill, frame=None, width=1, hollow=False):
        index = len(self.styles)
        self.styles.append((index, fill, fill if frame is None else frame, width, hollow))
        return self.top.shapes(self.layout.layer(index, 0))

    def px(self, count):
        return count * self.frame.width() / width_px

    def text(self, shapes, string, x, y, align="left"):
        label = db.DText(string, db.DTrans(db.DVector(x, y)))
        label.halign = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter}[align]
        label.valign = db.VAlign.VAlignCenter
        shapes.insert(label)

    def turned_text(self, string, x, y, size):
        self.turned.append((string, x, y, size))

    def render(self, layout, styles, stroke_font):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-lazy-rendering", "false")
        view.set_config("default-font-size", "1")
        if stroke_font:
            view.set_config("text-font", "2")
            view.set_config("apply-text-trans", "true")
        view.show_layout(layout, False)
        for index, fill, frame, width, hollow in styles:
            properties = lay.LayerProperties()
            properties.source = f"{index}/0@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = 1 if hollow else 0
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        return view.get_pixels_with_options(width_px, self.height_px, 0, 3, 0, self.frame)

    def save(self, path):
        pixels = self.render(self.layout, self.styles, False)
        if self.turned:
            layout = db.Layout()
            layout.dbu = 0.001
            shapes = layout.create_cell("labels").shapes(layout.layer(0, 0))
            for string, x, y, size in self.turned:
                label = db.DText(string, db.DTrans(1, False, db.DVector(x, y)))
                label.size = size
                label.halign = db.HAlign.HAlignCenter
                label.valign = db.VAlign.VAlignCenter
                shapes.insert(label)
            labels = self.render(layout, [(0, TEXT, TEXT, 0, False)], True)
            blank = lay.PixelBuffer(width_px, self.height_px)
            blank.fill(0xffffffff)
            pixels.patch(blank.diff(labels))
        pixels.write_png(path)
        print(f"picture: {path} at {width_px} x {self.height_px} px")


def draw_cells(canvas, colour):
    shapes = canvas.style(colour)
    for name in cells:
        shapes.insert(instance_box(name))


def draw_srams(canvas, named):
    shapes = canvas.style(SRAM_FILL, SRAM_EDGE, width=2)
    for name in srams:
        box = instance_box(name)
        shapes.insert(box)
        if named:
            parts = plain(name).split(".")
            lines = parts[:-2] + [".".join(parts[-2:])]
            for row, line in enumerate(lines):
                offset = (row - (len(lines) - 1) / 2) * 4.0
                canvas.turned_text(line, box.center().x + offset, box.center().y, 3.0)


# The title and the legend sit in the notch, which the top level fills with
# the capture block. The design's name has a line of its own, since with the
# subject beside it the derivative's title ran past the notch. Each legend
# entry is a list of swatch colours, which may be empty, and a label.
def legend(canvas, subject, entries):
    labels = canvas.style(TEXT, width=0)
    x = notch.left + 2.0
    canvas.text(labels, os.environ['DESIGN_TOP'], x, notch.top - canvas.px(10))
    canvas.text(labels, subject, x, notch.top - canvas.px(24))
    canvas.text(labels, f"{run_name}, drawn by flow/picture.py", x, notch.top - canvas.px(38))
    swatches = {}
    for row, (colours, label) in enumerate(entries):
        y = notch.top - canvas.px(58 + 14 * row)
        for index, colour in enumerate(colours):
            if colour not in swatches:
                swatches[colour] = canvas.style(colour, SRAM_EDGE if colour == SRAM_FILL else colour)
            left = x + canvas.px(14 * index)
            swatches[colour].insert(db.DBox(left, y - canvas.px(5), left + canvas.px(10), y + canvas.px(5)))
        canvas.text(labels, label, x + canvas.px(14 * len(colours) + 4 * bool(colours)), y)


# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

def pin_group(name):
    match = re.match(r"(pipe_rx_data|pipe_rx_valid|pipe_tx_data|rx_clk|rx_rst_n)(\d)", name)
    if match:
        return f"lane {match.group(2)}"
    if name.startswith("cap_"):
        return "capture stream"
    if name == "core_clk":
        return "core_clk"
    return "APB, trigger, scan"


PIN_COLOURS = {"capture stream": UNIT_COLOURS["rx_merge, flit_rx, link_ctrl"], "core_clk": TEXT,
               "APB, trigger, scan": UNIT_COLOURS["apb_regs"]}
PIN_COLOURS.update({f"lane {lane}": LANE_COLOURS[lane] for lane in range(4)})


# Pins are ticks outside the edge they leave by. The core_clk label takes a
# second row, because its pin sits between lanes 1 and 2.
def draw_pins(canvas, labelled):
    tick = 2.4
    ticks = {group: canvas.style(colour) for group, colour in sorted(PIN_COLOURS.items())}
    spans = {}
    for name, (x, y) in sorted(pins.items()):
        if name not in port_nets:
            continue
        group = pin_group(name)
        to_left = x - die_box.left
        to_bottom = y - die_box.bottom
        if to_left < 0.5 and to_left <= to_bottom:
            box = db.DBox(x - tick, y - 0.12, x, y + 0.12)
            edge = "left"
        elif to_bottom < 0.5:
            box = db.DBox(x - 0.12, y - tick, x + 0.12, y)
            edge = "bottom"
        else:
            box = db.DBox(x - 0.12, y, x + 0.12, y + tick)
            edge = "notch"
        ticks[group].insert(box)
        spans.setdefault((group, edge), db.DBox())
        spans[group, edge] += box
    if not labelled:
        return

    text = canvas.style(TEXT, width=0)
    for (group, edge), span in sorted(spans.items()):
        if edge == "left" and group == "APB, trigger, scan":
            canvas.turned_text(group, span.left - canvas.px(9), span.center().y, 3.6)
        elif edge == "bottom" and group.startswith("lane"):
            canvas.text(text, group, span.center().x, span.bottom - canvas.px(9), "centre")
        elif edge == "bottom" and group == "core_clk":
            canvas.text(text, group, span.center().x, span.bottom - canvas.px(23), "centre")
        elif edge == "notch":
            canvas.text(text, group, span.center().x, span.top + canvas.px(9), "centre")


def unit_picture(path):
    canvas = Canvas(7.0, 11.0)
    counts = {unit: 0 for unit in UNIT_COLOURS}
    shapes = {unit: canvas.style(colour) for unit, colour in UNIT_COLOURS.items()}
    for name in cells:
        shapes[unit_of[name]].insert(instance_box(name))
        counts[unit_of[name]] += 1
    draw_srams(canvas, True)
    draw_pins(canvas, True)

    # Legend
    entries = [(LANE_COLOURS, "lanes 0, 1, 2, 3")]
    entries += [([colour], unit) for unit, colour in UNIT_COLOURS.items()
                if counts[unit] and not unit.startswith("lane")]
    entries += [([SRAM_FILL], "fakeram_256x64")]
    legend(canvas, "standard cells by unit", entries)
    canvas.save(path)
    for unit, count in counts.items():
        print(f"picture: {count:6d} cells in {unit}")


# ------------------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------------------

# Each entry of the report is one gcell in one direction, with the tracks
# that its layers need over their capacity. The gcells are gathered into
# bins eight gcells wide, and the colour steps are fixed, so that the
# pictures of two runs compare.
BIN_GCELLS = 8
GCELL_SIZE = 0.57
OVERFLOW_STEPS = [(1, 0xfde28a), (3, 0xf7a04b), (6, 0xe0452b), (11, 0x8c1111)]
TIGHTEST = 0x1f5fa8


def read_congestion(path):
    entries = []
    entry = {}
    with open(path) as report:
        for line in report:
            text = line.strip()
            if text.startswith("violation type:"):
                entry = {"direction": text.split()[2]}
            elif text.startswith("comment:"):
                values = dict(item.split(":") for item in text.split()[1:])
                entry["overflow"] = int(values["congestion"])
            elif text.startswith("bbox ="):
                x0, y0, x1, y1 = [float(value) for value in re.findall(r"-?\d+\.\d+", text)[:4]]
                entry["box"] = db.DBox(x0, y0, x1, y1)
                entries.append(entry)
    if not entries or any("overflow" not in entry for entry in entries):
        sys.exit(f"picture: no complete gcell entries in {path}")
    return entries


# The first overflow summary and tightest area in the log belong to the
# global route that wrote the report. The report must add up to the same
# tracks, or the two come from different passes.
def read_route_log(path, tracks):
    with open(path) as log:
        lines = log.read().splitlines()
    summary = next((line for line in lines if "GRT-9010" in line), "")
    tightest = next((line for line in lines if "GRT-9011" in line), "")
    edges = re.search(r"(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks", summary)
    area = re.search(r"\(([\d.]+), ([\d.]+)\) \(([\d.]+), ([\d.]+)\) um: (\d+)%", tightest)
    if not edges or not area:
        sys.exit(f"picture: no overflow summary or tightest area in {path}")
    if int(edges.group(2)) != tracks:
        sys.exit(f"picture: the report adds up to {tracks} tracks over, the log to {edges.group(2)}")
    box = db.DBox(*[float(value) for value in area.groups()[:4]])
    return int(edges.group(1)), box, int(area.group(5))


# The router writes no report when no gcell edge is over capacity. The
# route stage then logs a count of 0, which must be there.
def read_clean_route_log(path):
    with open(path) as log:
        lines = log.read().splitlines()
    if f"route: 0 overflowed gcells in {os.path.basename(congestion_file)}" not in lines:
        sys.exit(f"picture: no congestion report, and {path} does not give 0 overflowed gcells")
    tightest = next((line for line in lines if "GRT-9011" in line), "")
    area = re.search(r"\(([\d.]+), ([\d.]+)\) \(([\d.]+), ([\d.]+)\) um: (\d+)%", tightest)
    if not area:
        sys.exit(f"picture: no tightest area in {path}")
    box = db.DBox(*[float(value) for value in area.groups()[:4]])
    return 0, box, int(area.group(5))


def congestion_picture(path):
    if os.path.exists(congestion_file):
        entries = read_congestion(congestion_file)
        tracks = sum(entry["overflow"] for entry in entries)
        edges, tightest, fill = read_route_log(route_log, tracks)
    else:
        entries = []
        tracks = 0
        edges, tightest, fill = read_clean_route_log(route_log)

    # Bins of a fixed size, which must match the report's gcells
    bin_size = GCELL_SIZE * BIN_GCELLS
    if entries and abs(entries[0]["box"].width() - GCELL_SIZE) > 0.001:
        sys.exit(f"picture: gcells of {entries[0]['box'].width():.3f} um in the report, {GCELL_SIZE} expected")
    bins = {}
    for entry in entries:
        key = (int(entry["box"].center().x // bin_size), int(entry["box"].center().y // bin_size))
        bins[key] = bins.get(key, 0) + entry["overflow"]

    # Drawing
    canvas = Canvas(3.0, 3.0)
    draw_cells(canvas, CELL_GREY)
    draw_srams(canvas, False)
    draw_pins(canvas, False)
    steps = [canvas.style(colour) for limit, colour in OVERFLOW_STEPS]
    for (column, row), overflow in sorted(bins.items()):
        step = max(index for index, (limit, colour) in enumerate(OVERFLOW_STEPS) if overflow >= limit)
        steps[step].insert(db.DBox(column * bin_size, row * bin_size, (column + 1) * bin_size, (row + 1) * bin_size))
    gcells = canvas.style(0x000000)
    for entry in entries:
        gcells.insert(entry["box"])
    canvas.style(TIGHTEST, width=3, hollow=True).insert(tightest.enlarged(1.5))

    # Legend
    limits = [limit for limit, colour in OVERFLOW_STEPS]
    labels = [f"{low} to {high - 1} tracks" for low, high in zip(limits, limits[1:])] + [f"{limits[-1]} tracks or more"]
    horizontal = sum(1 for entry in entries if entry["direction"] == "Horizontal")
    legend(canvas, "global route overflow", [
        ([], f"overflow in {bin_size:.2f} um bins")]
        + [([colour], label) for (limit, colour), label in zip(OVERFLOW_STEPS, labels)]
        + [([0x000000], f"gcells over ({horizontal} H, {len(entries) - horizontal} V)"),
           ([TIGHTEST], f"tightest area at {fill}%"),
           ([], f"{edges} edges over by {tracks} tracks")])
    canvas.save(path)
    print(f"picture: {len(entries)} gcells, {edges} gcell edges, {tracks} tracks over, {len(bins)} bins")


# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The root of each domain is the output of the test-clock mux that its port
# feeds, and for pclk the port net itself. A tree is followed along clock
# nets from the port and stops at another domain's root.
def clock_roots():
    roots = {port_nets["pclk"]: "pclk"}
    for port in CLOCK_PORTS[:-1]:
        for instance, pin in loads(port_nets[port]):
            for net in outputs[instance]:
                roots[net] = port
    return roots


def trace_clock(port, roots):
    wires = []
    kinds = {}
    queue = deque([(port_nets[port], port, 0)])
    visited = {port_nets[port]}
    while queue:
        net, driver, level = queue.popleft()
        for instance, pin in loads(net):
            onward = [out for out in outputs[instance]
                      if out in clock_nets and out not in visited and roots.get(out, port) == port]
            master = instances[instance]["master"]
            if onward:
                kind = "clock gate" if master.startswith("ICG") else \
                       "test-clock mux" if master.startswith("AO22") else "tree buffer"
                for out in onward:
                    visited.add(out)
                    queue.append((out, instance, level + 1))
            elif master.startswith("fakeram"):
                kind = "SRAM sink"
            elif REGISTER_MASTERS.match(master):
                kind = "register sink"
            elif master.startswith("AO22"):
                kind = "other domain's mux"
            else:
                kind = "other load"
            kinds[instance] = kind
            wires.append((driver, instance, level, kind))
    return wires, kinds


PORT_MARK = 0xffd400
# Marks are listed from the bottom of the drawing up
MARKS = {"SRAM sink": (0xbfe3c6, None), "register sink": (0x2e9d4a, 0.6), "other load": (0x8c4fc4, 1.6),
         "tree buffer": (0x1f5fa8, 1.6), "clock gate": (0xd62f2f, 2.6), "test-clock mux": (0x000000, 2.6),
         "other domain's mux": (0xf08a1c, 2.6)}
LEGEND_ORDER = ["test-clock mux", "tree buffer", "clock gate", "register sink", "SRAM sink",
                "other domain's mux", "other load"]
LEVEL_COLOURS = [0x000000, 0x1d2b6e, 0x2c4f9e, 0x4f78c0, 0x86acdf]
SINK_WIRE = 0xa6d0aa


def clock_picture(port, roots, path):
    wires, kinds = trace_clock(port, roots)
    if not wires:
        sys.exit(f"picture: no clock tree found from {port}")

    canvas = Canvas(2.0, 2.0)
    draw_cells(canvas, CELL_GREY)
    draw_srams(canvas, False)
    # Wires by level
    sink_wires = canvas.style(SINK_WIRE)
    tree_wires = [canvas.style(colour, width=2) for colour in LEVEL_COLOURS]
    deepest = 0
    for driver, load, level, kind in wires:
        edge = db.DEdge(centre(driver), centre(load))
        if kind.endswith("sink"):
            sink_wires.insert(edge)
            deepest = max(deepest, level)
        else:
            tree_wires[min(level, len(LEVEL_COLOURS) - 1)].insert(edge)

    # Marks
    marks = {kind: canvas.style(colour, colour if kind == "register sink" else SRAM_EDGE, width=1)
             for kind, (colour, size) in MARKS.items()}
    for instance, kind in kinds.items():
        colour, size = MARKS[kind]
        if size is None:
            marks[kind].insert(instance_box(instance))
        else:
            marks[kind].insert(db.DBox(centre(instance), centre(instance)).enlarged(size / 2))
    x, y = pins[port]
    canvas.style(PORT_MARK, SRAM_EDGE).insert(db.DBox(x - 1.5, y - 1.5, x + 1.5, y + 1.5))

    # Legend
    counts = {}
    for kind in kinds.values():
        counts[kind] = counts.get(kind, 0) + 1
    legend(canvas, f"clock tree of {port}",
           [([PORT_MARK], f"port {port}")]
           + [([MARKS[kind][0]], f"{kind} ({counts[kind]:,})") for kind in LEGEND_ORDER if kind in counts]
           + [(LEVEL_COLOURS, "driver to load, by level"), ([SINK_WIRE], "driver to sink"),
              ([], f"deepest sink behind {deepest} cells")])
    canvas.save(path)
    print(f"picture: {port} " + ", ".join(f"{counts[kind]} {kind}" for kind in LEGEND_ORDER if kind in counts)
          + f", deepest sink behind {deepest} cells")


# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Change against a start layout
# ------------------------------------------------------------------------------

# With PICTURE_START naming the DEF that an ECO started from, the cells that
# the ECO added are drawn over the layout, and the places of the cells that
# it removed are marked. The ECO folder holds no route log of its own, so no
# congestion picture is drawn then.
ADDED = 0xd62f2f
REMOVED = 0x1f5fa8


def read_start_cells(path):
    placed = {}
    in_components = False
    with open(path) as start:
        for line in start:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                in_components = True
            elif text.startswith("END COMPONENTS"):
                break
            elif in_components and text.startswith("- "):
                words = text.split()
                if "PLACED" in words or "FIXED" in words:
                    at = words.index("(")
                    placed[words[1]] = (int(words[at + 1]) / dbu, int(words[at + 2]) / dbu, words[2])
    if not placed:
        sys.exit(f"picture: {path} has no placed components")
    return placed


def change_picture(start_path, path):
    start = read_start_cells(start_path)
    added = [name for name in cells if name not in start]
    removed = [name for name, (x, y, master) in start.items()
               if name not in instances and not FILL_MASTERS.match(master)]
    moved = [name for name in cells if name in start and
             (abs(start[name][0] - instances[name]["x"]) > 1e-6 or abs(start[name][1] - instances[name]["y"]) > 1e-6)]
    canvas = Canvas(2.0, 2.0)
    draw_cells(canvas, CELL_GREY)
    draw_srams(canvas, False)
    removed_marks = canvas.style(REMOVED, REMOVED)
    for name in removed:
        x, y, master = start[name]
        removed_marks.insert(db.DBox(x, y, x, y).enlarged(0.8))
    added_marks = canvas.style(ADDED, ADDED)
    for name in added:
        added_marks.insert(db.DBox(centre(name), centre(name)).enlarged(0.8))
        added_marks.insert(instance_box(name))
    legend(canvas, "ECO change",
           [([CELL_GREY], f"start cells, {len(moved)} moved"),
            ([ADDED], f"added ({len(added):,})"),
            ([REMOVED], f"removed ({len(removed):,})"),
            ([SRAM_FILL], "fakeram_256x64")])
    canvas.save(path)
    print(f"picture: {len(added)} cells added, {len(removed)} removed, {len(moved)} moved against {start_path}")


os.makedirs(picture_dir, exist_ok=True)
unit_picture(os.path.join(picture_dir, "layout.png"))
start_def = os.environ.get("PICTURE_START", "")
if start_def:
    change_picture(start_def, os.path.join(picture_dir, "change.png"))
else:
    congestion_picture(os.path.join(picture_dir, "congestion.png"))
roots = clock_roots()
for port in CLOCK_PORTS:
    clock_picture(port, roots, os.path.join(picture_dir, f"clock_tree_{port}.png"))
