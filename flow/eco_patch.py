#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py
# Functional patch from the released to the patched netlist
# ==============================================================================

import argparse
import copy
import gzip
import hashlib
import heapq
import itertools
import re
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

GROUP = re.compile(r"\b(cell|pin|bus|ff|latch|statetable)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"\b(direction|function|next_state|clear|preset|clock_gating_integrated_cell)\s*:\s*\"?([^;\"]*)\"?\s*;")
BUS_WIDTH = re.compile(r"\bbus_type\s*:\s*\"?(\w+)\"?\s*;")
TYPE_WIDTH = re.compile(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^}]*?\bbit_width\s*:\s*(\d+)\s*;", re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}          # pin -> compiled function, None for a leaf
        self.state = None          # state variable names of an ff
        self.inverting_state = False
        self.sequential = False
        self.data_pins = []        # pins compared between the netlists
        self.delays = {}           # output pin -> load and delay table, fF and ps

    @property
    def combinational(self):
        return bool(self.outputs) and not self.sequential and all(
            function is not None for function in self.outputs.values())

    @property
    def macro(self):
        return not self.sequential and any(function is None for function in self.outputs.values())


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def matching_brace(text, start):
    depth = 1
    position = start
    while depth:
        open_at = text.find("{", position)
        close_at = text.find("}", position)
        if close_at < 0:
            sys.exit("eco_patch: unbalanced braces in Liberty")
        if 0 <= open_at < close_at:
            depth += 1
            position = open_at + 1
        else:
            depth -= 1
            position = close_at + 1
    return position - 1


# Liberty precedence: ! and ' bind first, then ^, then * & or a space, then + |
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'^*&+|()])")


def parse_function(text):
    tokens = [token for token in TOKEN.findall(text)]
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError("unparsed function %r" % text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError("unbalanced function %r" % text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if peek() is not None:
        raise ValueError("trailing tokens in %r" % text)
    return tree


def python_expression(tree, names):
    kind = tree[0]
    if kind == "pin":
        return names[tree[1]]
    if kind == "const":
        return "MASK" if tree[1] else "0"
    if kind == "not":
        return "(~%s)" % python_expression(tree[1], names)
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(%s %s %s)" % (python_expression(tree[1], names), operator, python_expression(tree[2], names))


def pins_of(tree, found):
    if tree[0] == "pin":
        found.add(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            pins_of(child, found)
    return found


def compile_function(text, arguments, mask):
    tree = parse_function(text)
    names = {argument: "v%d" % index for index, argument in enumerate(arguments)}
    missing = pins_of(tree, set()) - set(names)
    if missing:
        raise ValueError("function %r names unknown pins %s" % (text, sorted(missing)))
    source = "lambda %s: (%s) & MASK" % (", ".join(names[argument] for argument in arguments) or "", python_expression(tree, names))
    return eval(source, {"MASK": mask})


def read_liberty(paths, mask):
    cells = {}
    for path in paths:
        text = read_text(path)
        widths = {name: int(width) for name, width in TYPE_WIDTH.findall(text)}
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text):
            name = cell_match.group(1)
            if name in cells:
                continue
            end = matching_brace(text, cell_match.end())
            cells[name] = read_cell(name, text[cell_match.end():end], widths, mask)
    return cells


# The delay of an output against its load, as the larger of its rise and
# fall tables at the third input slew
DELAY_TABLE = re.compile(r"\bcell_(?:rise|fall)\s*\([^)]*\)\s*\{(.*?)\bvalues\s*\((.*?)\)\s*;", re.S)
LOAD_INDEX = re.compile(r"\bindex_2\s*\(\s*\"([^\"]*)\"")


def table_delay(body):
    loads = None
    delays = None
    for head, values in DELAY_TABLE.findall(body):
        index = LOAD_INDEX.search(head)
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]
        row = rows[min(2, len(rows) - 1)]
        if index is None or len(row) < 2:
            continue
        loads = [float(value) for value in index.group(1).split(",")]
        delays = row if delays is None else [max(a, b) for a, b in zip(delays, row)]
    return (loads, delays) if loads else None


def delay_at(table, load):
    if table is None:
        return 0.0
    loads, delays = table
    for index in range(1, len(loads)):
        if load <= loads[index] or index == len(loads) - 1:
            share = (load - loads[index - 1]) / (loads[index] - loads[index - 1])
            return delays[index - 1] + share * (delays[index] - delays[index - 1])
    return delays[0]


def read_cell(name, body, widths, mask):
    cell = Cell(name)
    functions = {}
    position = 0
    while True:
        match = GROUP.search(body, position)
        if not match:
            break
        kind, argument = match.group(1), match.group(2).strip().strip('"')
        end = matching_brace(body, match.end())
        inner = body[match.end():end]
        own = re.sub(r"\{[^{}]*\}", "", inner)
        while re.search(r"\{[^{}]*\}", own):
            own = re.sub(r"\{[^{}]*\}", "", own)
        attributes = dict(ATTRIBUTE.findall(own))
        if kind in ("pin", "bus"):
            direction = attributes.get("direction")
            if direction == "output":
                cell.delays[argument] = table_delay(inner)
            bits = [argument]
            if kind == "bus":
                width = widths.get(BUS_WIDTH.search(inner).group(1)) if BUS_WIDTH.search(inner) else None
                if width is None:
                    sys.exit("eco_patch: bus %s of %s has no width" % (argument, name))
                bits = ["%s[%d]" % (argument, bit) for bit in range(width)]
            for bit in bits:
                if direction == "input":
                    cell.inputs.append(bit)
                elif direction == "output":
                    functions[bit] = attributes.get("function")
            position = end + 1
            continue
        if kind == "ff":
            cell.sequential = True
            cell.state = [variable.strip() for variable in argument.split(",")]
            next_state = attributes["next_state"].replace(" ", "")
            cell.inverting_state = next_state.startswith("!D") or "(!D*!SE)" in next_state
        elif kind in ("latch", "statetable"):
            cell.sequential = True
        position = end + 1
    if "clock_gating_integrated_cell" in body:
        cell.sequential = True
    for pin, function in functions.items():
        if function is None or cell.sequential:
            cell.outputs[pin] = None
        else:
            cell.outputs[pin] = compile_function(function, cell.inputs, mask)
    if cell.state:
        cell.state_outputs = {pin: compile_function(function, cell.state, mask)
                              for pin, function in functions.items() if function}
        cell.data_pins = [pin for pin in ("D", "SETN", "RESETN") if pin in cell.inputs]
    elif cell.sequential:
        cell.data_pins = [pin for pin in ("ENA",) if pin in cell.inputs]
    elif cell.macro:
        cell.data_pins = list(cell.inputs)
    return cell


# ------------------------------------------------------------------------------
# Flat netlist
# ------------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, cells):
        text = read_text(path)
        self.path = path
        self.ports = {}
        for direction, high, low, names in DECLARATION.findall(text):
            for name in names.split(","):
                name = name.strip()
                if high:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        self.ports["%s[%d]" % (name, bit)] = direction
                else:
                    self.ports[name] = direction
        self.instances = {}
        self.masters = {}
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            if master not in cells:
                sys.exit("eco_patch: %s uses %s, which no Liberty view holds" % (path, master))
            pins = {}
            for pin, net in CONNECTION.findall(body):
                if net.startswith("{"):
                    bits = [plain(bit) for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
                elif net:
                    pins[pin] = plain(net)
            self.instances[plain(name)] = pins
            self.masters[plain(name)] = master
        self.index()

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for name, pins in self.instances.items():
            cell = CELLS[self.masters[name]]
            for pin, net in pins.items():
                if pin in cell.outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def cell(self, name):
        return CELLS[self.masters[name]]


CELLS = {}


# ------------------------------------------------------------------------------
# Registers and compare points
# ------------------------------------------------------------------------------

# Synthesis suffixes a register with its inferred kind, which follows the
# code around it, so registers pair by the name before the suffix
def register_key(name):
    return name.split("$", 1)[0]


def state_keys(netlist):
    keys = {}
    for name in netlist.instances:
        cell = netlist.cell(name)
        if cell.sequential or cell.macro:
            keys[register_key(name) if cell.state else name] = name
    return keys


def compare_points(netlist):
    points = {}
    for name, pins in netlist.instances.items():
        cell = netlist.cell(name)
        key = register_key(name) if cell.state else name
        for pin in cell.data_pins:
            if pin in pins:
                points[(key, pin)] = pins[pin]
    for name, direction in netlist.ports.items():
        if direction == "output" and not name.startswith("scan_out"):
            points[("port", name)] = name
    return points


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

WORD_BITS = 512
SECTIONS = 8
MASK = (1 << (WORD_BITS * SECTIONS)) - 1
HELD_LOW = ("scan_en", "test_mode")
SECTION_MASK = (1 << WORD_BITS) - 1


# The first section is uniform. In the next four every leaf has the same
# chance of a one (1/16, 1/8, 7/8, 15/16), so that wide conditions such as
# a counter's carry are seen both ways. In the last three each leaf draws
# its own chance.
SECTION_CHANCES = [3, 6, 0, 5, 1, None, None, None]


def random_word(key, seed):
    word = 0
    for section in range(SECTIONS):
        digest = b"".join(hashlib.blake2b(("%s/%d/%d/%d" % (key, seed, section, part)).encode(),
                                          digest_size=64).digest() for part in range(5))
        parts = [int.from_bytes(digest[64 * part:64 * (part + 1)], "little") for part in range(5)]
        uniform, second, third, fourth = parts[:4]
        choices = [uniform & second & third & fourth, uniform & second & third, uniform & second, uniform,
                   uniform | second, uniform | second | third, uniform | second | third | fourth]
        chance = SECTION_CHANCES[section]
        value = choices[parts[4] % 7 if chance is None else chance]
        word |= (value & SECTION_MASK) << (WORD_BITS * section)
    return word


def simulate(netlist, seed):
    values = {}
    for name, direction in netlist.ports.items():
        if direction == "input":
            values[name] = 0 if name in HELD_LOW else random_word("port:" + name, seed)
    pending = {}
    waiting = defaultdict(list)
    ready = []
    for name, pins in netlist.instances.items():
        cell = netlist.cell(name)
        if not cell.combinational:
            if cell.state:
                logical = random_word("state:" + register_key(name), seed)
                state = (~logical & MASK) if cell.inverting_state else logical
                for pin, function in cell.state_outputs.items():
                    if pin in pins:
                        values[pins[pin]] = function(state, ~state & MASK) if len(cell.state) == 2 else function(state)
            else:
                for pin in cell.outputs:
                    if pin in pins:
                        values[pins[pin]] = random_word("leaf:%s/%s" % (name, pin), seed)
            continue
        unresolved = 0
        for pin in cell.inputs:
            net = pins.get(pin)
            if net is not None and net in netlist.driver and netlist.driver[net][0] != "port":
                driver = netlist.driver[net][0]
                if netlist.cell(driver).combinational:
                    unresolved += 1
                    waiting[net].append(name)
        pending[name] = unresolved
        if unresolved == 0:
            ready.append(name)
    evaluated = 0
    while ready:
        name = ready.pop()
        pins = netlist.instances[name]
        cell = netlist.cell(name)
        arguments = [values.get(pins.get(pin), 0) for pin in cell.inputs]
        for pin, function in cell.outputs.items():
            net = pins.get(pin)
            if net is None:
                continue
            values[net] = function(*arguments)
            for load in waiting.pop(net, ()):
                pending[load] -= 1
                if pending[load] == 0:
                    ready.append(load)
        evaluated += 1
    if evaluated != len(pending):
        sys.exit("eco_patch: %s has a combinational loop through %d cells" % (netlist.path, len(pending) - evaluated))
    return values


# A net that is almost always 0 or 1 in simulation, such as a wide enable,
# hides the logic behind it, so a net with one in its cone pairs with
# another by structure only, never by its simulated words
RARE_LIMIT = 16


def rare(word):
    ones = word.bit_count()
    return ones < RARE_LIMIT or ones > WORD_BITS * SECTIONS - RARE_LIMIT


def hidden_nets(netlist, values):
    levels = net_levels(netlist)
    hidden = set()
    for net in sorted(levels, key=levels.get):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port" or not netlist.cell(driver[0]).combinational:
            continue
        pins = netlist.instances[driver[0]]
        if rare(values.get(net, 0)) or any(pins.get(pin) in hidden for pin in netlist.cell(driver[0]).inputs):
            hidden.add(net)
    return hidden


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

REPEATER = re.compile(r"^(BUF|HB)")
FUNCTION_FAMILY = re.compile(r"^(.*?)x\d+[a-z0-9]*_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$")
INVERTER = "INVx1_ASAP7_75t_R"
REDRIVE_BUFFER = "BUFx4f_ASAP7_75t_R"
REDRIVE_LOADS = 4


def family(master):
    match = FUNCTION_FAMILY.match(master)
    return match.group(1) if match else master


# A gate's function over its distinct input nets, as a truth table. A gate
# with two pins on one net thus compares equal to a smaller gate.
ORDER_LIMIT = 6
ORDERS = {}


def effective_function(netlist, gate):
    cell = netlist.cell(gate)
    pins = netlist.instances[gate]
    nets = []
    for pin in cell.inputs:
        if pins[pin] not in nets:
            nets.append(pins[pin])
    rows = 1 << len(nets)
    projections = [sum(1 << row for row in range(rows) if row >> index & 1) for index in range(len(nets))]
    function = next(iter(cell.outputs.values()))
    table = function(*[projections[nets.index(pins[pin])] for pin in cell.inputs]) & ((1 << rows) - 1)
    return nets, table


# Orders in which the patched gate's inputs can feed the released gate's
# distinct inputs so that it computes the patched function
def feeding_orders(old_function, old_table, new_table, count):
    key = (old_function, old_table, new_table, count)
    if key not in ORDERS:
        rows = 1 << count
        full = (1 << rows) - 1
        projections = [sum(1 << row for row in range(rows) if row >> index & 1) for index in range(count)]
        orders = []
        for order in itertools.permutations(range(count)):
            # the old table read with old input i fed by new input order[i]
            table = 0
            for row in range(rows):
                old_row = sum(1 << index for index in range(count) if row >> order[index] & 1)
                table |= (old_table >> old_row & 1) << row
            if table == new_table:
                orders.append(order)
        ORDERS[key] = orders
    return ORDERS[key]


# Depth of every net behind the state leaves, so that a net is handled only
# after every gate that it feeds
def net_levels(netlist):
    levels = {}
    for net, (instance, pin) in netlist.driver.items():
        if instance == "port" or not netlist.cell(instance).combinational:
            levels[net] = 0
    pending = {}
    ready = []
    for name, pins in netlist.instances.items():
        cell = netlist.cell(name)
        if not cell.combinational:
            continue
        inputs = [pins[pin] for pin in cell.inputs if pin in pins]
        pending[name] = sum(1 for net in inputs if net not in levels)
        if pending[name] == 0:
            ready.append(name)
    waiting = defaultdict(list)
    for name, count in pending.items():
        pins = netlist.instances[name]
        for pin in netlist.cell(name).inputs:
            if pin in pins and pins[pin] not in levels:
                waiting[pins[pin]].append(name)
    while ready:
        name = ready.pop()
        pins = netlist.instances[name]
        cell = netlist.cell(name)
        level = 1 + max([levels.get(pins[pin], 0) for pin in cell.inputs if pin in pins] or [0])
        for pin in cell.outputs:
            if pin in pins:
                levels[pins[pin]] = level
                for load in waiting.pop(pins[pin], ()):
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
    return levels


# Arrival of every net after its state leaves, by each cell's table delay
# at a load of its fanout, with wires left out, as a measure of how late
# the net settles. Large fanouts count as buffered.
PIN_LOAD = 0.9
WIRE_LOAD = 1.0
LOAD_CAP = 8.0


def arrivals(netlist):
    levels = net_levels(netlist)
    times = {}
    for net in sorted(levels, key=levels.get):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            times[net] = 0.0
            continue
        instance, pin = driver
        cell = netlist.cell(instance)
        pins = netlist.instances[instance]
        start = 0.0
        if cell.combinational:
            start = max([times.get(pins[input_pin], 0.0) for input_pin in cell.inputs if input_pin in pins] or [0.0])
        load = min(WIRE_LOAD + PIN_LOAD * len(netlist.loads.get(net, ())), LOAD_CAP)
        times[net] = start + delay_at(cell.delays.get(pin), load)
    return times


# A released net stands in for a patched one only if it settles no more
# than this much later, since the patch would otherwise lengthen the paths
# through it (ps)
ARRIVAL_SLACK = -10.0


class Patch:
    def __init__(self, old, new, old_values, new_values, prefix, banned, forced):
        self.old = old
        self.new = new
        self.old_values = old_values
        self.new_values = new_values
        self.prefix = prefix
        self.banned = banned
        self.forced = forced
        self.mapped = {}
        self.cells = {}
        self.nets = []
        self.connections = []
        self.disconnections = []
        self.moved = set()
        self.idle_gates = {}
        self.removed = []
        self.inverters = {}
        self.assumed = []
        self.used = set()
        self.changing = set()
        self.count = 0
        self.old_keys = state_keys(old)
        self.new_keys = state_keys(new)
        self.old_hidden = hidden_nets(old, old_values)
        self.new_hidden = hidden_nets(new, new_values)
        self.old_arrivals = arrivals(old)
        self.new_arrivals = arrivals(new)
        self.words = defaultdict(list)
        for net, word in old_values.items():
            if net not in self.old_hidden and net in old.driver:
                self.words[word].append(net)
        self.structure = {}
        for name, pins in old.instances.items():
            cell = old.cell(name)
            if cell.combinational:
                key = (family(old.masters[name]), tuple(pins.get(pin) for pin in cell.inputs))
                self.structure.setdefault(key, name)

    def fresh(self, kind):
        self.count += 1
        name = "%s%s%d" % (self.prefix, kind, self.count)
        while name in self.old.instances or name in self.old.driver or name in self.old.loads:
            self.count += 1
            name = "%s%s%d" % (self.prefix, kind, self.count)
        return name

    def new_net(self):
        net = self.fresh("net_")
        self.nets.append(net)
        return net

    def add_cell(self, master, pins, name=None):
        name = name or self.fresh("")
        self.cells[name] = (master, dict(pins))
        return name

    # Of several nets with the same function, the one at the head of its
    # repeaters is taken, and never a hold buffer's output, whose delay
    # belongs to the path that it pads. A pair that a second simulation
    # told apart is never taken again.
    def existing(self, word, latest=None):
        candidates = [net for net in self.words.get(word, ())
                      if (word, net) not in self.banned and net not in self.changing
                      and (latest is None or self.old_arrivals.get(net, 0.0) <= latest)]
        if not candidates:
            return None

        def rank(net):
            driver = self.old.driver[net][0]
            held = driver.startswith("hold")
            repeated = False
            if driver != "port" and REPEATER.match(self.old.masters[driver]):
                source = self.old.instances[driver].get("A")
                repeated = self.old_values.get(source) == word
            return (held, repeated, net)

        return min(candidates, key=rank)

    def same(self, target, net, trusted=False):
        word = self.new_values[target]
        if not trusted and (target in self.new_hidden or net in self.old_hidden):
            return False
        if self.old_values.get(net) == word and (word, net) not in self.banned:
            self.assumed.append((target, net))
            return True
        return False

    def inverted(self, net):
        if net not in self.inverters:
            output = self.new_net()
            self.add_cell(INVERTER, {"A": net, "Y": output})
            self.inverters[net] = output
        return self.inverters[net]

    def leaf(self, instance, pin):
        cell = self.new.cell(instance)
        key = register_key(instance) if cell.state else instance
        if key not in self.old_keys:
            if not cell.state:
                sys.exit("eco_patch: %s of the patched netlist has no counterpart" % instance)
            return self.add_register(instance)[pin]
        old_instance = self.old_keys[key]
        net = self.old.instances[old_instance].get(pin)
        if net is None:
            net = self.new_net()
            self.connections.append((old_instance, pin, net))
            self.old.instances[old_instance][pin] = net
        return net

    # The released net that carries a net of the patched netlist, made where
    # none exists
    def build(self, net):
        if net in self.mapped:
            return self.mapped[net]
        driver = self.new.driver.get(net)
        if driver is None:
            sys.exit("eco_patch: %s has no driver in the patched netlist" % net)
        instance, pin = driver
        if instance == "port":
            result = pin
        elif not self.new.cell(instance).combinational:
            result = self.leaf(instance, pin)
        else:
            result = None
            word = self.new_values[net]
            if net not in self.new_hidden:
                latest = self.new_arrivals.get(net, 0.0) + ARRIVAL_SLACK
                result = self.existing(word, latest)
                inverter_delay = delay_at(CELLS[INVERTER].delays["Y"], WIRE_LOAD + PIN_LOAD)
                if result is None and self.existing(~word & MASK, latest - inverter_delay):
                    result = self.inverted(self.existing(~word & MASK, latest - inverter_delay))
            if result is None:
                result = self.copy(instance, pin)
        self.mapped[net] = result
        self.used.add(result)
        return result

    # A gate is copied with its inputs taken from the released netlist where
    # they exist there, unless an equal gate already reads the same nets
    def copy(self, instance, pin):
        cell = self.new.cell(instance)
        pins = self.new.instances[instance]
        master = self.new.masters[instance]
        inputs = {input_pin: self.build(pins[input_pin]) for input_pin in cell.inputs if input_pin in pins}
        key = (family(master), tuple(inputs.get(input_pin) for input_pin in cell.inputs))
        twin = self.structure.get(key)
        if twin is not None and all(self.old.instances[twin].get(output) for output in cell.outputs if output in pins):
            for output in cell.outputs:
                if output in pins:
                    self.mapped[pins[output]] = self.old.instances[twin][output]
            return self.old.instances[twin][pin]
        outputs = {}
        for output in cell.outputs:
            if output in pins:
                outputs[output] = self.new_net()
                self.mapped[pins[output]] = outputs[output]
        self.add_cell(master, {**inputs, **outputs})
        return outputs[pin]

    # New registers are scan flops of the released kind, clocked from the
    # leaf of the released register nearest them by name on the same clock
    def add_register(self, instance):
        if instance in self.cells:
            return self.cells[instance][1]
        master = self.new.masters[instance]
        match = PLAIN_FLOP.match(master)
        if not match:
            sys.exit("eco_patch: new register %s is a %s, which has no scan twin" % (instance, master))
        edge, drive, flavour = match.groups()
        pins = self.new.instances[instance]
        siblings = [name for name, pin in self.new.loads[pins["CLK"]]
                    if name != instance and register_key(name) in self.old_keys]
        if not siblings:
            sys.exit("eco_patch: no released register shares the clock of %s" % instance)

        def shared(name):
            length = 0
            while length < min(len(name), len(instance)) and name[length] == instance[length]:
                length += 1
            return (-length, name)

        sibling = self.old_keys[register_key(min(siblings, key=shared))]
        outputs = {"QN": self.new_net()}
        self.mapped[pins["QN"]] = outputs["QN"]
        self.add_cell("SDF%sx%s_ASAP7_75t_%s" % (edge, drive, flavour),
                      {"CLK": self.old.instances[sibling]["CLK"], **outputs}, name=instance)
        self.cells[instance][1]["D"] = self.build(pins["D"])
        return outputs

    # Each changed pin asks its net for a new function. Nets are taken from
    # the registers back, so a net has heard from all of its loads when it
    # is reached. Where every load asks for one function, the net's own
    # gate is changed: a repeater passes the request on, and a gate of the
    # patched gate's kind asks its inputs for the patched gate's inputs.
    # Elsewhere the asking pins move to a net of that function, found or
    # made.
    def rectify(self, requests):
        levels = net_levels(self.old)
        heap = [(-levels.get(net, 0), net) for net in requests]
        heapq.heapify(heap)
        while heap:
            _, net = heapq.heappop(heap)
            asked = requests.pop(net, None)
            if not asked:
                continue
            groups = defaultdict(list)
            for load, target in asked.items():
                if not self.same(target, net):
                    groups[self.new_values[target]].append((load, target))
            if not groups:
                continue
            loads = {load for load in self.old.loads.get(net, ()) if not self.idle(load)}
            driver = self.old.driver.get(net)
            whole = len(groups) == 1 and loads <= {load for load, _ in next(iter(groups.values()))}
            if whole and net not in self.used and driver and driver[0] != "port" and self.old.cell(driver[0]).combinational:
                gate = driver[0]
                target = next(iter(groups.values()))[0][1]
                word = self.new_values[target]
                if REPEATER.match(self.old.masters[gate]):
                    self.changing.add(net)
                    self.ask(requests, heap, levels, gate, "A", target)
                    continue
                if self.existing(word) is None and self.descend(requests, heap, levels, gate, driver[1], target):
                    self.changing.add(net)
                    continue
                if len(loads) >= REDRIVE_LOADS:
                    self.changing.add(net)
                    self.redrive(net, gate, driver[1], target)
                    continue
            for word, members in groups.items():
                for (instance, pin), target in members:
                    self.connections.append((instance, pin, self.build(target)))
                    self.moved.add((instance, pin))

    # A load that the patch has moved away, or a gate that feeds only such
    # loads, will be swept, so it asks for nothing. Nets are taken from the
    # registers back, so every load of a gate's output has been settled by
    # the time the gate is asked about.
    def idle(self, load):
        instance, pin = load
        if instance == "port":
            return False
        if (instance, pin) in self.moved:
            return True
        return self.idle_gate(instance)

    def idle_gate(self, instance):
        if instance not in self.idle_gates:
            cell = self.old.cell(instance)
            pins = self.old.instances[instance]
            self.idle_gates[instance] = cell.combinational and all(
                self.idle(load) for pin in cell.outputs if pin in pins for load in self.old.loads.get(pins[pin], ()))
        return self.idle_gates[instance]

    # A net whose loads all ask for a function that its gate cannot give is
    # driven from the patch instead, so that it keeps its loads and its
    # place in a repeater tree. A cell that the patch makes drives the net
    # itself, and a net found in the released netlist drives it through a
    # buffer. The released gate is left without the net.
    def redrive(self, net, gate, pin, target):
        source = self.build(target)
        self.disconnections.append((gate, pin))
        if source in self.nets:
            self.nets.remove(source)
            for name, (master, pins) in self.cells.items():
                for cell_pin, cell_net in pins.items():
                    if cell_net == source:
                        pins[cell_pin] = net
            self.connections = [(instance, cell_pin, net if cell_net == source else cell_net)
                                for instance, cell_pin, cell_net in self.connections]
            for key, value in self.mapped.items():
                if value == source:
                    self.mapped[key] = net
        else:
            self.add_cell(REDRIVE_BUFFER, {"A": source, "Y": net})

    def ask(self, requests, heap, levels, instance, pin, target):
        net = self.old.instances[instance][pin]
        if net not in requests:
            requests[net] = {}
            heapq.heappush(heap, (-levels.get(net, 0), net))
        requests[net][(instance, pin)] = target

    # The patched gate's inputs go to the released gate's pins in an order
    # that makes it compute the patched function, and of those the order
    # that moves the fewest simulated bits, so that an input that did not
    # change stays where it is
    def descend(self, requests, heap, levels, gate, output, target):
        new_driver = self.new.driver.get(target)
        if new_driver is None or new_driver[0] == "port":
            return False
        new_gate, new_output = new_driver
        old_cell = self.old.cell(gate)
        new_cell = self.new.cell(new_gate)
        if not new_cell.combinational or len(new_cell.outputs) != 1 or len(old_cell.outputs) != 1:
            return False
        old_nets, old_table = effective_function(self.old, gate)
        new_nets, new_table = effective_function(self.new, new_gate)
        if len(old_nets) != len(new_nets) or len(old_nets) > ORDER_LIMIT:
            return False
        orders = feeding_orders(self.old.masters[gate], old_table, new_table, len(old_nets))
        if not orders:
            return False
        old_words = [self.old_values.get(net, 0) for net in old_nets]
        new_words = [self.new_values[net] for net in new_nets]
        best = min(orders, key=lambda order: sum((old_words[index] ^ new_words[source]).bit_count()
                                                 for index, source in enumerate(order)))
        pins = self.old.instances[gate]
        for pin in old_cell.inputs:
            self.ask(requests, heap, levels, gate, pin, new_nets[best[old_nets.index(pins[pin])]])
        return True

    def run(self):
        old_points = compare_points(self.old)
        new_points = compare_points(self.new)
        self.changed = []
        requests = {}
        for key in sorted(new_points):
            net = new_points[key]
            name = self.old_keys.get(key[0])
            if key[0] == "port":
                if self.old_values.get(key[1]) != self.new_values.get(net):
                    sys.exit("eco_patch: output port %s changes, which the patch does not handle" % key[1])
                continue
            if name is None:
                if self.new.cell(self.new_keys[key[0]]).state:
                    self.add_register(self.new_keys[key[0]])
                    continue
                sys.exit("eco_patch: %s/%s has no counterpart in the released netlist" % key)
            if key not in self.forced and self.same(net, old_points[key], trusted=True):
                continue
            self.changed.append(key)
            requests.setdefault(old_points[key], {})[(name, key[1])] = net
        self.rectify(requests)
        for key, name in sorted(self.old_keys.items()):
            if key not in self.new_keys:
                if not self.old.cell(name).state:
                    sys.exit("eco_patch: %s of the released netlist has no counterpart" % name)
                self.removed.append(name)


# ------------------------------------------------------------------------------
# Patched netlist
# ------------------------------------------------------------------------------

def loaded(netlist, name):
    pins = netlist.instances[name]
    return any(netlist.loads.get(pins[pin]) for pin in netlist.cell(name).outputs if pin in pins)


# The patch is applied to a copy of the released netlist as the layout will
# apply it. Gates that lost their last load are swept, and so, in turn, are
# the gates that fed only them.
def apply(patch, released):
    old = copy.copy(released)
    old.instances = {name: dict(pins) for name, pins in released.instances.items()}
    old.masters = dict(released.masters)
    for name, (master, pins) in patch.cells.items():
        old.instances[name] = dict(pins)
        old.masters[name] = master
    for instance, pin, net in patch.connections:
        old.instances[instance][pin] = net
    for instance, pin in patch.disconnections:
        del old.instances[instance][pin]
    for name in patch.removed:
        del old.instances[name]
    old.index()
    suspects = {instance for instance, pin in patch.disconnections}
    for instance, pin, net in patch.connections:
        driver = released.driver.get(released.instances[instance].get(pin))
        if driver and driver[0] != "port":
            suspects.add(driver[0])
    for name in patch.removed:
        for pin in released.cell(name).inputs:
            driver = released.driver.get(released.instances[name].get(pin))
            if driver and driver[0] != "port":
                suspects.add(driver[0])
    swept = []
    while suspects:
        name = suspects.pop()
        if name not in old.instances or not old.cell(name).combinational or loaded(old, name):
            continue
        if not loaded(released, name):
            continue
        pins = old.instances.pop(name)
        swept.append(name)
        for pin in old.cell(name).inputs if name in old.masters else ():
            net = pins.get(pin)
            if net is None:
                continue
            old.loads[net] = [load for load in old.loads[net] if load[0] != name]
            driver = old.driver.get(net)
            if driver and driver[0] != "port":
                suspects.add(driver[0])
    old.index()
    patch.swept = sorted(swept)
    patch.undriven = [net for net, loads in old.loads.items()
                      if loads and net not in old.driver and released.driver.get(net) and not scan_only(old, net)]
    return old


# A removed flop's output may still lead to the next scan input, through
# repeaters, which the layout stage joins to the flop's own scan input
def scan_only(netlist, net):
    for instance, pin in netlist.loads.get(net, ()):
        if pin == "SI":
            continue
        if instance == "port" or not REPEATER.match(netlist.masters[instance]):
            return False
        if not scan_only(netlist, netlist.instances[instance].get("Y")):
            return False
    return True


# Compare points that a net reaches through gates
def reached_points(netlist, nets):
    points = set()
    seen = set()
    frontier = list(nets)
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, ()):
            if instance == "port":
                points.add(("port", pin))
                continue
            cell = netlist.cell(instance)
            if cell.combinational:
                frontier.extend(netlist.instances[instance][output] for output in cell.outputs
                                if output in netlist.instances[instance])
            elif pin in cell.data_pins:
                points.add((register_key(instance) if cell.state else instance, pin))
    return points


def disagreements(old, new, seed):
    old_values = simulate(old, seed)
    new_values = simulate(new, seed)
    old_points = compare_points(old)
    new_points = compare_points(new)
    failed = [key for key, net in new_points.items()
              if key not in old_points or old_values.get(old_points[key]) != new_values.get(net)]
    extra = [key for key in old_points if key not in new_points]
    return failed, extra, old_values, new_values


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def write_patch(patch, path, sources):
    with open(path, "w") as output:
        output.write("# Functional patch written by flow/eco_patch.py from %s\n" % " and ".join(sources))
        for net in patch.nets:
            output.write("net %s\n" % net)
        for name, (master, pins) in patch.cells.items():
            output.write("cell %s %s\n" % (name, master))
        for name, (master, pins) in patch.cells.items():
            for pin, net in sorted(pins.items()):
                output.write("connect %s %s %s\n" % (name, pin, net))
        for instance, pin in patch.disconnections:
            output.write("disconnect %s %s\n" % (instance, pin))
        for instance, pin, net in patch.connections:
            output.write("connect %s %s %s\n" % (instance, pin, net))
        for name in patch.swept + patch.removed:
            output.write("remove %s\n" % name)


CHECK_SEEDS = 3
ROUNDS = 8


def read_patch(path):
    patch = Patch.__new__(Patch)
    patch.cells = {}
    patch.nets = []
    patch.connections = []
    patch.disconnections = []
    patch.removed = []
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "net" and len(fields) == 2:
            patch.nets.append(fields[1])
        elif fields[0] == "cell" and len(fields) == 3:
            patch.cells[fields[1]] = (fields[2], {})
        elif fields[0] == "connect" and len(fields) == 4:
            if fields[1] in patch.cells:
                patch.cells[fields[1]][1][fields[2]] = fields[3]
            else:
                patch.connections.append(tuple(fields[1:]))
        elif fields[0] == "disconnect" and len(fields) == 3:
            patch.disconnections.append(tuple(fields[1:]))
        elif fields[0] == "remove" and len(fields) == 2:
            patch.removed.append(fields[1])
        else:
            sys.exit("eco_patch: unreadable record in %s: %s" % (path, line.strip()))
    for master, pins in patch.cells.values():
        if master not in CELLS:
            sys.exit("eco_patch: %s names cell %s, which no Liberty view holds" % (path, master))
    return patch


# A written patch, applied to the released netlist, must give the patched
# netlist's function at every compare point
def check_patch(path, released, new, seed):
    patch = read_patch(path)
    patched = apply(patch, released)
    failed = extra = []
    for check_seed in range(seed, seed + CHECK_SEEDS + 1):
        failed, extra, _, _ = disagreements(patched, new, check_seed)
        if failed or extra:
            break
    for key in failed[:10]:
        print("FAIL %s/%s differs" % key)
    for key in extra[:10]:
        print("FAIL %s/%s has no counterpart" % key)
    for net in patch.undriven[:10]:
        print("FAIL %s has lost its driver" % net)
    if failed or extra or patch.undriven:
        print("ECO PATCH FAIL %s: %d compare points differ, %d are left over, %d nets have lost their driver"
              % (path, len(failed), len(extra), len(patch.undriven)))
        return False
    print("ECO PATCH PASS %s: every compare point matches on %d seeds" % (path, CHECK_SEEDS + 1))
    return True


def main():
    parser = argparse.ArgumentParser(description="Functional patch from the released to the patched netlist")
    parser.add_argument("--released", required=True, help="final netlist of the released layout")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--output", help="patch to write")
    parser.add_argument("--check", help="patch to check instead")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    CELLS.update(read_liberty(arguments.liberty, MASK))
    released = Netlist(arguments.released, CELLS)
    new = Netlist(arguments.patched, CELLS)
    print("eco_patch: released %d cells, patched %d cells" % (len(released.instances), len(new.instances)))
    if arguments.check:
        sys.exit(0 if check_patch(arguments.check, released, new, arguments.seed) else 1)
    if not arguments.output:
        sys.exit("eco_patch: give --output or --check")
    released_values = simulate(released, arguments.seed)
    new_values = simulate(new, arguments.seed)

    # A net that matched by its simulated words but differs on a later seed
    # is barred from that match. A compare point that still differs, or
    # that reads a net the patch left without a driver, is taken as changed
    # whatever its words. The patch is then computed again.
    banned = set()
    forced = set()
    for round_number in range(1, ROUNDS + 1):
        patch = Patch(copy.copy(released), new, released_values, new_values, arguments.prefix, banned, forced)
        patch.old.instances = {name: dict(pins) for name, pins in released.instances.items()}
        patch.run()
        patched = apply(patch, released)
        found = set()
        suspects = reached_points(patched, patch.undriven)
        failed = extra = []
        for seed in range(arguments.seed + 1, arguments.seed + 1 + CHECK_SEEDS):
            failed, extra, check_old, check_new = disagreements(patched, new, seed)
            for net, target in patch.mapped.items():
                if target in released.driver and check_old.get(target) != check_new.get(net):
                    found.add((new_values[net], target))
            for net, target in patch.assumed:
                if target in patched.driver and check_old.get(target) != check_new.get(net):
                    found.add((new_values[net], target))
            suspects |= set(failed)
            if failed or extra:
                break
        print("eco_patch: round %d, %d compare points changed, %d cells added, %d still differ, %d false matches, "
              "%d points read undriven nets" % (round_number, len(patch.changed), len(patch.cells), len(failed),
                                                len(found), len(reached_points(patched, patch.undriven))))
        if not (found - banned) and not (suspects - forced):
            break
        banned |= found
        forced |= suspects

    families = defaultdict(int)
    for master, _ in patch.cells.values():
        families[master] += 1
    for key in patch.changed:
        print("eco_patch: changed %s/%s" % key)
    for master in sorted(families):
        print("eco_patch: add %5d %s" % (families[master], master))
    for name in patch.removed:
        print("eco_patch: remove register %s" % name)
    print("eco_patch: %d cells added, %d nets added, %d pins reconnected, %d registers removed, %d gates swept"
          % (len(patch.cells), len(patch.nets), len(patch.connections), len(patch.removed), len(patch.swept)))
    for key in failed[:20]:
        print("eco_patch: still differs %s/%s" % key)
    for key in extra[:20]:
        print("eco_patch: left over %s/%s" % key)
    if failed or extra or patch.undriven:
        sys.exit("eco_patch: %d compare points differ, %d are left over and %d nets have lost their driver"
                 % (len(failed), len(extra), len(patch.undriven)))
    write_patch(patch, arguments.output, [arguments.released, arguments.patched])
    print("eco_patch: every compare point matches on %d more seeds, patch written to %s" % (CHECK_SEEDS, arguments.output))


if __name__ == "__main__":
    main()
