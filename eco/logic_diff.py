#!/usr/bin/env python3
# ============================================================================
# logic_diff.py : logic patch from the base layout to the patched netlist
# ============================================================================

import argparse
import collections
import gzip
import random
import re
import sys

sys.setrecursionlimit(20000)

NUMBERED = re.compile(r"^_\d+_$")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")
SCAN_PINS = ("SE", "SI")
SCAN_PORTS = re.compile(r"^scan_out\[\d+\]$")
LOW_INFORMATION = 64


def fail(message):
    sys.exit(f"logic_diff: {message}")


# ---------------------------------------------------------------- library
class Library:
    def __init__(self, lef_paths, liberty_paths, width):
        self.mask = (1 << width) - 1
        self.pins = {}
        self.macros = set()
        for path in lef_paths:
            self.read_lef(path)
        self.functions = {}
        self.texts = {}
        for path in liberty_paths:
            self.read_liberty(path)

    def read_lef(self, path):
        macro = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    self.pins[macro] = {}
                elif macro and words[:2] == ["CLASS", "BLOCK"]:
                    self.macros.add(macro)
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    self.pins[macro][pin] = words[1]
                elif macro and words == ["END", macro]:
                    macro = pin = None

    def read_liberty(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as file:
            for line in file:
                line = line.strip()
                if line.startswith("cell ("):
                    cell = line[6:line.index(")")].strip().strip('"')
                    pin = None
                elif line.startswith("pin ("):
                    pin = line[5:line.index(")")].strip().strip('"')
                elif line.startswith("function :") and cell and pin:
                    text = line.split(":", 1)[1].strip().rstrip(";").strip().strip('"')
                    self.texts[(cell, pin)] = text
                    self.functions.setdefault(cell, {})[pin] = self.compile(cell, text)
                elif line.startswith(("ff (", "ff(", "latch (", "statetable", "clock_gating_integrated_cell")) and cell:
                    self.functions.setdefault(cell, {})["sequential"] = None

    def set_width(self, width):
        mask = (1 << width) - 1
        if mask != self.mask:
            self.mask = mask
            for cell, pins in self.functions.items():
                for pin, entry in pins.items():
                    if entry is not None:
                        pins[pin] = self.compile(cell, self.texts[(cell, pin)])

    def compile(self, cell, text):
        if re.search(r"[^A-Za-z0-9_!*+^() ]", text):
            fail(f"function '{text}' of {cell} is not understood")
        names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text)))
        if text.strip() in ("0", "1"):
            value = self.mask if text.strip() == "1" else 0
            return ((), lambda: value)
        if re.search(r"\b[01]\b", text):
            fail(f"constant inside function '{text}' of {cell}")
        expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
        return (tuple(names), eval(f"lambda {','.join(names)}: ({expression}) & MASK", {"MASK": self.mask}))

    def direction(self, master, pin):
        try:
            return self.pins[master][pin]
        except KeyError:
            fail(f"no pin {pin} on {master} in the LEF files")

    def is_anchor(self, master):
        if master in self.macros:
            return True
        if master not in self.functions:
            fail(f"{master} has no function in the Liberty files")
        return "sequential" in self.functions[master]


# ---------------------------------------------------------------- netlist
TOKEN = re.compile(
    r"\(\*.*?\*\)|/\*.*?\*/|//[^\n]*"
    r"|\\(\S+)"
    r"|(\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d+)"
    r"|([()\[\]{}.,;:=])",
    re.S)


class Netlist:
    """One flat module: ports, cells and the driver and loads of each net."""

    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.alias = {}
        self.parse()
        self.connect()

    # parsing
    def parse(self):
        with open(self.path) as file:
            text = file.read()
        self.tokens = []
        for match in TOKEN.finditer(text):
            escaped, constant, word, number, symbol = match.groups()
            if escaped is not None or word is not None:
                self.tokens.append(escaped if escaped is not None else word)
            elif constant is not None:
                self.tokens.append(("constant", constant))
            elif number is not None:
                self.tokens.append(int(number))
            elif symbol is not None:
                self.tokens.append(("symbol", symbol))
        self.position = 0
        modules = 0
        while self.position < len(self.tokens):
            token = self.next()
            if token == "module":
                modules += 1
                if modules > 1:
                    fail(f"{self.path} holds more than one module")
                while self.next() != ("symbol", ";"):
                    pass
            elif token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    fail(f"assign of unequal widths in {self.path}")
                for target, source in zip(left, right):
                    self.alias[target] = source
            elif token == "endmodule":
                pass
            elif isinstance(token, str):
                self.instance(token)
            else:
                fail(f"unexpected {token} in {self.path}")
        del self.tokens

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, symbol):
        token = self.next()
        if token != ("symbol", symbol):
            fail(f"expected '{symbol}', found {token} in {self.path}")

    def declaration(self, kind):
        bits = None
        if self.peek() == ("symbol", "["):
            self.next()
            high = self.next()
            self.expect(":")
            low = self.next()
            self.expect("]")
            bits = (high, low)
        while True:
            name = self.next()
            if bits:
                self.ranges[name] = bits
            if kind == "input":
                self.inputs.extend(self.bit_names(name))
            elif kind == "output":
                self.outputs.extend(self.bit_names(name))
            if self.next() == ("symbol", ";"):
                break

    def bit_names(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        token = self.next()
        if token == ("symbol", "{"):
            bits = []
            while True:
                bits.extend(self.expression())
                if self.next() == ("symbol", "}"):
                    return bits
        if isinstance(token, tuple) and token[0] == "constant":
            width, digits = token[1].split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
            digits = digits[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                fail(f"unknown constant {token[1]} in {self.path}")
            number = int(digits, base)
            return [f"$const{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]
        if self.peek() == ("symbol", "["):
            self.next()
            high = self.next()
            if self.peek() == ("symbol", ":"):
                self.next()
                low = self.next()
                self.expect("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            self.expect("]")
            return [f"{token}[{high}]"]
        return self.bit_names(token)

    def instance(self, master):
        name = self.next()
        self.expect("(")
        pins = {}
        while self.peek() == ("symbol", "."):
            self.next()
            pin = self.next()
            self.expect("(")
            bits = [] if self.peek() == ("symbol", ")") else self.expression()
            self.expect(")")
            if len(bits) == 1 and pin in self.library.pins.get(master, {}):
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            if self.peek() == ("symbol", ","):
                self.next()
        self.expect(")")
        self.expect(";")
        if name in self.cells:
            fail(f"instance {name} twice in {self.path}")
        self.cells[name] = master
        self.pending = getattr(self, "pending", {})
        self.pending[name] = pins

    def resolve(self, net):
        for _ in range(1000):
            if net not in self.alias:
                return net
            net = self.alias[net]
        fail(f"assign loop at {net} in {self.path}")

    # connectivity
    def connect(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs_of = {}
        self.outputs_of = {}
        for port in self.inputs:
            self.driver[self.resolve(port)] = ("port", port)
        for port in self.outputs:
            self.loads[self.resolve(port)].append(("port", port))
        for name, master in self.cells.items():
            inputs, outputs = {}, {}
            for pin, net in self.pending[name].items():
                net = self.resolve(net)
                if self.library.direction(master, pin) == "OUTPUT":
                    if net in self.driver:
                        fail(f"net {net} has several drivers in {self.path}")
                    self.driver[net] = (name, pin)
                    outputs[pin] = net
                else:
                    self.loads[net].append((name, pin))
                    inputs[pin] = net
            self.inputs_of[name] = inputs
            self.outputs_of[name] = outputs
        del self.pending
        self.order = self.topological_order()

    def is_anchor(self, name):
        return self.library.is_anchor(self.cells[name])

    def topological_order(self):
        """Combinational cells, each after the drivers of its inputs."""
        order = []
        state = {}
        for start in self.cells:
            if start in state or self.is_anchor(start):
                continue
            stack = [(start, iter(self.inputs_of[start].values()))]
            state[start] = "open"
            while stack:
                name, inputs = stack[-1]
                for net in inputs:
                    driver = self.driver.get(net, ("port", None))[0]
                    if driver == "port" or self.is_anchor(driver):
                        continue
                    if state.get(driver) == "open":
                        fail(f"combinational loop through {driver} in {self.path}")
                    if driver not in state:
                        state[driver] = "open"
                        stack.append((driver, iter(self.inputs_of[driver].values())))
                        break
                else:
                    state[name] = "done"
                    order.append(name)
                    stack.pop()
        return order

    # Registers, clock gates and macros go by their names without Yosys's
    # type suffix, as long as that is unique.
    def anchors(self):
        names = [name for name in self.cells if self.is_anchor(name) and not NUMBERED.match(name)]
        counts = collections.Counter(name.split("$")[0] for name in names)
        anchors = {(name.split("$")[0] if counts[name.split("$")[0]] == 1 else name): name for name in names}
        for name, key in getattr(self, "mapped", {}).items():
            anchors[key] = name
        return anchors


# ---------------------------------------------------------------- simulation
class Patterns:
    """Random input patterns. In a quarter of them every bus holds a value
    below 16, in an eighth a value below 256 and in another eighth a value
    with every bit from the fifth up set, so that compares with small
    constants (addresses, opcodes) are hit."""

    def __init__(self, width, seed, extra=()):
        self.random_width = width
        self.extra = list(extra)
        self.width = width + len(self.extra)
        self.mask = (1 << self.width) - 1
        self.seed = seed
        self.used = {}
        eighth = width // 8
        self.blocks = [
            (4, ((1 << (2 * eighth)) - 1) << (4 * eighth), 0),
            (8, ((1 << eighth) - 1) << (6 * eighth), 0),
            (4, ((1 << eighth) - 1) << (7 * eighth), 1),
        ]

    def value(self, key, position=None):
        if key in self.used:
            return self.used[key]
        value = random.Random(f"{self.seed}:{key}").getrandbits(self.width)
        if position is not None:
            for first, block, level in self.blocks:
                if position >= first:
                    value = (value | block) if level else (value & ~block)
        for index, pattern in enumerate(self.extra):
            if key in pattern:
                bit = 1 << (self.random_width + index)
                value = (value | bit) if pattern[key] else (value & ~bit)
        self.used[key] = value
        return value

    def pattern(self, bit):
        """One pattern as the leaves took it, to add to another set."""
        return {key: (value >> bit) & 1 for key, value in self.used.items()}


def read_counterexamples(path, netlist):
    """Input patterns from the equivalence check, one for each endpoint that
    it could not prove, keyed as the simulation keys its inputs."""
    anchors = {name: key for key, name in netlist.anchors().items()}
    patterns = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "pattern":
                patterns.append({})
                continue
            name, bits = words
            bits = bits.replace("x", "0")
            if "." not in name or name.split(".")[0] in netlist.ranges or name in netlist.inputs:
                port = name
                names = netlist.bit_names(port) if port in netlist.ranges else [port]
                for bit_name, bit in zip(names, bits[-len(names):]):
                    patterns[-1]["port:" + bit_name] = int(bit)
                continue
            instance, pin = name.rsplit(".", 1)
            key = anchors.get(instance)
            if key is None:
                continue
            if len(bits) == 1:
                patterns[-1][f"anchor:{key}:{pin}"] = (1 - int(bits)) if pin == "QN" else int(bits)
            else:
                for offset, bit in enumerate(bits):
                    patterns[-1][f"anchor:{key}:{pin}[{len(bits) - 1 - offset}]"] = int(bit)
    return patterns


def bus_positions(names):
    """Bit position within its bus of every name that ends in an index."""
    lowest = {}
    for name in names:
        match = BUS_BIT.match(name)
        if match:
            base, index = match.group(1), int(match.group(2))
            lowest[base] = min(index, lowest.get(base, index))
    positions = {}
    for name in names:
        match = BUS_BIT.match(name)
        if match:
            positions[name] = int(match.group(2)) - lowest[match.group(1)]
    return positions


def simulate(netlist, patterns, keys, unnamed):
    """Values of every net from the ports and the anchors' outputs. keys maps
    an anchor to its name in both netlists; unnamed anchors take their value
    from their own D input in a few rounds, so that they match by function."""
    mask = patterns.mask
    fixed = {}
    positions = bus_positions(list(netlist.inputs) + list(keys.values()))
    for port in netlist.inputs:
        fixed[netlist.resolve(port)] = patterns.value("port:" + port, positions.get(port))
    for name in netlist.cells:
        if not netlist.is_anchor(name):
            continue
        key = keys.get(name)
        for pin, net in netlist.outputs_of[name].items():
            if key is None:
                fixed[net] = unnamed.get((name, pin), patterns.value(f"unnamed:{netlist.cells[name]}:{pin}"))
                continue
            value = patterns.value(f"anchor:{key}:{pin}", positions.get(key))
            fixed[net] = (~value & mask) if pin == "QN" else value
    for net in netlist.loads:
        if net.startswith("$const"):
            fixed[net] = mask if net.endswith("1") else 0
    values = dict(fixed)
    functions = netlist.library.functions
    for name in netlist.order:
        master = netlist.cells[name]
        inputs = netlist.inputs_of[name]
        for pin, net in netlist.outputs_of[name].items():
            arguments, function = functions[master][pin]
            try:
                values[net] = function(*(values[inputs[argument]] for argument in arguments))
            except KeyError as error:
                fail(f"input {error} of {name} is undriven in {netlist.path}")
    return values


def simulate_to_fixed_point(netlist, patterns, keys, rounds=3):
    unnamed = {}
    for _ in range(rounds):
        values = simulate(netlist, patterns, keys, unnamed)
        for name in netlist.cells:
            if netlist.is_anchor(name) and name not in keys:
                seed = values.get(netlist.inputs_of[name].get("D"), 0)
                for pin in netlist.outputs_of[name]:
                    unnamed[(name, pin)] = patterns.value(f"unnamed:{seed:x}:{pin}")
    return values


# ---------------------------------------------------------------- patch
class Patch:
    def __init__(self, base, patched, patterns, prefix, twins, tie_cells, inverter):
        self.base = base
        self.patched = patched
        self.mask = patterns.mask
        self.prefix = prefix
        self.twins = twins
        self.tie_cells = tie_cells
        self.inverter = inverter

        self.base_anchors = base.anchors()
        self.patched_anchors = patched.anchors()
        base_keys = {name: key for key, name in self.base_anchors.items()}
        patched_keys = {name: key for key, name in self.patched_anchors.items()}
        self.base_values = simulate_to_fixed_point(base, patterns, base_keys)
        self.patched_values = simulate_to_fixed_point(patched, patterns, patched_keys)

        self.clock_values = {self.base_values[pins["CLK"]] for name, pins in base.inputs_of.items()
                             if "CLK" in pins and base.is_anchor(name)}
        self.base_by_value = collections.defaultdict(list)
        for net, value in self.base_values.items():
            if net in base.driver and self.informative(value) and value not in self.clock_values:
                self.base_by_value[value].append(net)
        for nets in self.base_by_value.values():
            nets.sort(key=self.preference)
        self.patched_by_value = collections.defaultdict(list)
        for net, value in self.patched_values.items():
            if net in patched.driver:
                self.patched_by_value[value].append(net)

        self.new_cells = {}
        self.new_nets = {}
        self.connections = []
        self.rewires = []
        self.ties = 0
        self.outputs_new = {}
        self.built = {}
        self.status = {}
        self.extra_loads = collections.defaultdict(list)
        self.find()

    def informative(self, value):
        ones = bin(value).count("1")
        return LOW_INFORMATION <= ones <= self.mask.bit_length() - LOW_INFORMATION

    # Reuse prefers a synthesized gate's own output to a net behind a buffer
    # that the flow added.
    def preference(self, net):
        name, _ = self.base.driver[net]
        if name == "port":
            return (2, 0, net)
        synthesized = NUMBERED.match(name) or "$" in name or name in self.base_anchors.values()
        return (0 if synthesized else 1, 1 if self.base.cells[name].startswith("BUF") else 0, net)

    def cell_name(self, name):
        return self.prefix + (name.strip("_") if NUMBERED.match(name) else name)

    def net_name(self, net):
        return self.prefix + ("n" + net.strip("_") if NUMBERED.match(net) else net)

    # ------------------------------------------------------------ demands
    def endpoint_demand(self, name, pin):
        """The value that the patched netlist wants at a pin of a base
        register, clock gate or macro, or None where it wants none."""
        key = self.key_of_base.get(name)
        if pin in SCAN_PINS and self.base.cells[name].startswith("SDF"):
            return self.base_values[self.base.inputs_of[name][pin]]
        if key is None:
            if NUMBERED.match(name):
                return self.unnamed_demand(name, pin)
            return None
        patched_name = self.patched_anchors[key]
        net = self.patched.inputs_of[patched_name].get(pin)
        if net is None:
            fail(f"pin {pin} of {name} has no counterpart on {patched_name}")
        return self.patched_values[net]

    def unnamed_demand(self, name, pin):
        value = self.base_values[self.base.outputs_of[name]["QN"]]
        for other in self.patched.cells:
            if self.patched.is_anchor(other) and NUMBERED.match(other) \
                    and self.patched_values[self.patched.outputs_of[other]["QN"]] == value:
                return self.patched_values[self.patched.inputs_of[other][pin]]
        return None

    def find(self):
        base, patched = self.base, self.patched
        self.key_of_base = {name: key for key, name in self.base_anchors.items() if key in self.patched_anchors}
        self.dead_anchors = sorted(name for key, name in self.base_anchors.items() if key not in self.patched_anchors)
        if set(base.inputs) != set(patched.inputs):
            fail("the input ports differ")
        if set(base.outputs) != set(patched.outputs):
            fail("the output ports differ")

        demand = {}
        for name in base.cells:
            if base.is_anchor(name):
                for pin in base.inputs_of[name]:
                    demand[(name, pin)] = self.endpoint_demand(name, pin)
        for port in base.outputs:
            net = patched.resolve(port)
            demand[("port", port)] = (self.base_values[base.resolve(port)] if SCAN_PORTS.match(port)
                                      else self.patched_values[net])
        self.changed_endpoints = sorted(
            (name, pin) for (name, pin), value in demand.items()
            if value is not None and (name == "port" or base.is_anchor(name))
            and value != self.base_values[base.resolve(pin) if name == "port" else base.inputs_of[name][pin]])

        # From the endpoints back: a gate whose loads all want one new value
        # is kept and changed in place when the patched netlist has a gate of
        # its type for that value (or it is a buffer or an inverter);
        # otherwise the loads that want a new value are moved to a net that
        # has it, or to new logic.
        self.demand = demand
        for name in reversed(base.order):
            outputs = base.outputs_of[name]
            wanted = {}
            for pin, net in outputs.items():
                wanted[pin] = {value for value in (demand.get(load, self.base_values[net]) for load in self.loads_of(net))
                               if value is not None}
            if all(not values for values in wanted.values()):
                # Clock-tree dummy loads and other cells that drove nothing in
                # the base stay as they are.
                if all(self.status.get(load[0]) == "idle" for net in outputs.values() for load in self.loads_of(net)):
                    self.status[name] = "idle"
                    for pin, net in base.inputs_of[name].items():
                        demand[(name, pin)] = self.base_values[net]
                else:
                    self.kill(name)
                continue
            if len(outputs) == 1:
                (pin, net), = outputs.items()
                values = wanted[pin]
                if len(values) == 1 and self.base_values[net] not in values:
                    value = next(iter(values))
                    if not self.reusable(value, net) and self.change_in_place(name, pin, value):
                        continue
            if any(self.settle(net) for net in outputs.values()):
                self.status[name] = "kept"
                for pin, net in base.inputs_of[name].items():
                    demand[(name, pin)] = self.base_values[net]
            else:
                self.kill(name)

        # nets driven by ports and anchors
        for net, (driver, pin) in list(base.driver.items()):
            if driver == "port" or base.is_anchor(driver):
                self.settle(net)
        self.rewires.sort(key=lambda item: item[0])

        # new registers
        for key, name in sorted(self.patched_anchors.items()):
            if key not in self.base_anchors:
                self.add_cell(name)
        self.dead_gates = sorted(name for name, status in self.status.items() if status == "dead")

    def loads_of(self, net):
        return self.base.loads.get(net, []) + self.extra_loads.get(net, [])

    def kill(self, name):
        self.status[name] = "dead"
        for pin in self.base.inputs_of[name]:
            self.demand[(name, pin)] = None

    def settle(self, net):
        """Moves the loads of a base net that want another value, and tells
        whether any load still wants the net's own value."""
        current = self.base_values[net]
        keeps = False
        for load in self.loads_of(net):
            value = self.demand.get(load, current)
            if value is None:
                continue
            if value == current:
                keeps = True
            else:
                self.rewires.append((load, self.source(value, exclude=net)))
        return keeps

    def reusable(self, value, exclude):
        return any(net != exclude and self.usable(net) for net in self.base_by_value.get(value, []))

    def usable(self, net):
        driver = self.base.driver[net][0]
        return driver == "port" or self.status.get(driver, "open") in ("open", "kept")

    def change_in_place(self, name, output_pin, value):
        master = self.base.cells[name]
        inputs = self.base.inputs_of[name]
        choices = []
        if master.startswith("BUF"):
            choices.append({"A": value})
        elif master.startswith("INV"):
            choices.append({"A": ~value & self.mask})
        for net in self.patched_by_value.get(value, []):
            driver, pin = self.patched.driver[net]
            if driver != "port" and self.patched.cells[driver] == master and pin == output_pin:
                choices.append({input_pin: self.patched_values[input_net]
                                for input_pin, input_net in self.patched.inputs_of[driver].items()})
        if not choices:
            return False
        best = min(choices, key=lambda choice: sum(choice[pin] != self.base_values[inputs[pin]] for pin in inputs))
        self.status[name] = "changed"
        for pin in inputs:
            self.demand[(name, pin)] = best[pin]
        return True

    # ------------------------------------------------------------ sources
    def source(self, value, exclude=None, hint=None):
        """A net that carries a value: a base net, or new logic copied from
        the patched netlist."""
        if value == 0 or value == self.mask:
            return self.tie(1 if value else 0)
        for net in self.base_by_value.get(value, []):
            if net != exclude and self.usable(net):
                self.extra_loads[net].append(("reuse", len(self.extra_loads[net])))
                return ("net", net)
        if value in self.built:
            return ("new", self.built[value])
        if hint in self.new_nets:
            return ("new", self.new_nets[hint])
        inverse = ~value & self.mask
        if hint is None:
            candidates = self.patched_by_value.get(value)
            if not candidates:
                if inverse in self.patched_by_value or self.reusable(inverse, exclude):
                    return self.invert(value, exclude)
                fail("a value of the patched netlist has no net")
            hint = candidates[0]
        driver, pin = self.patched.driver[hint]
        if driver == "port":
            fail(f"input port {pin} has no base net")
        if self.patched.is_anchor(driver):
            self.add_cell(driver)
            return ("new", self.new_nets[hint])
        direct = all(self.reusable(self.patched_values[net], exclude) for net in self.patched.inputs_of[driver].values())
        if not direct and self.reusable(inverse, exclude):
            return self.invert(value, exclude)
        self.add_cell(driver)
        self.built[value] = self.new_nets[hint]
        return ("new", self.new_nets[hint])

    def invert(self, value, exclude):
        name = f"inv_{len(self.new_cells)}"
        net = self.prefix + name + "_y"
        self.new_cells[name] = ("gate", self.inverter, None)
        self.outputs_new[name] = {"Y": net}
        self.built[value] = net
        self.connections.append((name, "A", self.source(~value & self.mask, exclude)))
        return ("new", net)

    def tie(self, level):
        master, pin = self.tie_cells[level]
        name = f"tie_{self.ties}"
        net = f"tie_{self.ties}_{'hi' if level else 'lo'}"
        self.ties += 1
        self.new_cells[name] = ("gate", master, None)
        self.outputs_new[name] = {pin: self.prefix + net}
        return ("new", self.prefix + net)

    def add_cell(self, name):
        if name in self.new_cells:
            return
        master = self.patched.cells[name]
        if self.patched.is_anchor(name):
            if master in self.patched.library.macros or master.startswith("ICG"):
                fail(f"new clock gate or macro {name} ({master}) is not supported")
            if NUMBERED.match(name):
                fail(f"new register {name} has no name")
            self.new_cells[name] = ("flop", self.twins.get(master, master), name)
        else:
            self.new_cells[name] = ("gate", master, name)
        outputs = {}
        for pin, net in self.patched.outputs_of[name].items():
            self.new_nets[net] = self.net_name(net)
            outputs[pin] = self.net_name(net)
        self.outputs_new[name] = outputs
        for pin, net in sorted(self.patched.inputs_of[name].items()):
            if self.new_cells[name][0] == "flop" and pin == "CLK":
                continue
            self.connections.append((name, pin, self.source(self.patched_values[net], hint=net)))

    def clock_of(self, name):
        net = self.patched.inputs_of[name].get("CLK")
        while net is not None:
            driver, pin = self.patched.driver.get(net, (None, None))
            if driver is None:
                return "-"
            if driver == "port":
                return pin
            if self.patched.cells[driver].startswith("ICG"):
                return f"{driver}/{pin}"
            net = self.patched.inputs_of[driver].get("A")
        return "-"

    # ------------------------------------------------------------ check
    def patched_base(self):
        """The base netlist with the patch applied, as cells and pins."""
        cells, pins = {}, {}
        for name, master in self.base.cells.items():
            if self.status.get(name) == "dead":
                continue
            cells[name] = master
            pins[name] = dict(self.base.inputs_of[name])
            pins[name].update(self.base.outputs_of[name])
        ports = {}
        for (name, pin), (kind, net) in self.rewires:
            if name == "port":
                ports[pin] = net
            else:
                pins[name][pin] = net
        for name, (kind, master, origin) in self.new_cells.items():
            cells[self.cell_name(name)] = master
            pins[self.cell_name(name)] = dict(self.outputs_new[name])
        for name, pin, (kind, net) in self.connections:
            pins[self.cell_name(name)][pin] = net
        return cells, pins, ports

    def verify(self, patterns):
        cells, pins, ports = self.patched_base()
        netlist = Netlist.__new__(Netlist)
        netlist.path = "the patched base"
        netlist.library = self.base.library
        netlist.inputs = list(self.base.inputs)
        netlist.outputs = list(self.base.outputs)
        netlist.alias = {port: ports.get(port, self.base.resolve(port)) for port in self.base.outputs}
        netlist.alias.update({port: self.base.resolve(port) for port in self.base.inputs if self.base.resolve(port) != port})
        netlist.alias = {port: net for port, net in netlist.alias.items() if port != net}
        netlist.cells = cells
        netlist.pending = pins
        netlist.connect()
        keys = {name: key for key, name in self.base_anchors.items()}
        keys.update({self.cell_name(name): key for key, name in self.patched_anchors.items()
                     if name in self.new_cells})
        patched_keys = {name: key for key, name in self.patched_anchors.items()}
        values = simulate_to_fixed_point(netlist, patterns, keys)
        reference = simulate_to_fixed_point(self.patched, patterns, patched_keys)
        wrong = []
        bits = set()
        for name, key in keys.items():
            if key not in self.patched_anchors:
                continue
            other = self.patched_anchors[key]
            for pin, net in self.patched.inputs_of[other].items():
                if pin == "CLK" and name.startswith(self.prefix):
                    continue
                difference = values[netlist.inputs_of[name][pin]] ^ reference[net]
                if difference:
                    wrong.append(f"{name}/{pin}")
                    bits.add((difference & -difference).bit_length() - 1)
        for port in self.base.outputs:
            difference = values[netlist.resolve(port)] ^ reference[self.patched.resolve(port)]
            if not SCAN_PORTS.match(port) and difference:
                wrong.append(port)
                bits.add((difference & -difference).bit_length() - 1)
        return wrong, sorted(bits)

    # ------------------------------------------------------------ output
    def write(self, path, sources):
        def word(text):
            return "{" + text + "}" if re.search(r"[\s$\[\]\\;{}\"]", text) else text

        def where(source):
            return "{" + source[0] + " " + word(source[1]) + "}"

        with open(path, "w") as file:
            file.write("# " + "=" * 76 + "\n# logic_patch.tcl : logic patch of the functional ECO\n# " + "=" * 76 + "\n")
            file.write("# Generated by eco/logic_diff.py from\n")
            for source in sources:
                file.write(f"#   {source}\n")
            file.write("\n# new cells\n")
            for name, (kind, master, origin) in sorted(self.new_cells.items()):
                if kind == "flop":
                    file.write(f"eco_flop {word(self.cell_name(name))} {master} {word(self.clock_of(name))} {word(origin)}\n")
                else:
                    file.write(f"eco_gate {word(self.cell_name(name))} {master} {word(origin or '-')}\n")
            file.write("\n# outputs of new cells\n")
            for name in sorted(self.new_cells):
                for pin, net in sorted(self.outputs_new[name].items()):
                    file.write(f"eco_drive {word(self.cell_name(name))} {pin} {word(net)}\n")
            file.write("\n# inputs of new cells\n")
            for name, pin, source in self.connections:
                file.write(f"eco_connect {word(self.cell_name(name))} {pin} {where(source)}\n")
            file.write("\n# changed connections of base cells and ports\n")
            for (name, pin), source in self.rewires:
                if name == "port":
                    file.write(f"eco_port {word(pin)} {where(source)}\n")
                else:
                    file.write(f"eco_rewire {word(name)} {pin} {where(source)}\n")
            file.write("\n# base gates left without load\n")
            for name in self.dead_gates:
                file.write(f"eco_dead {word(name)}\n")
            for name in self.dead_anchors:
                file.write(f"eco_unused_register {word(name)}\n")

    def summary(self):
        gates = collections.Counter(master for kind, master, _ in self.new_cells.values() if kind == "gate")
        flops = sorted(name for name, (kind, _, _) in self.new_cells.items() if kind == "flop")
        changed = sorted(name for name, status in self.status.items() if status == "changed")
        lines = [
            f"changed endpoints    {len(self.changed_endpoints)}",
            f"new gates            {sum(gates.values())}",
            f"new flops            {len(flops)}",
            f"changed connections  {len(self.rewires)}",
            f"gates changed        {len(changed)}",
            f"dead gates           {len(self.dead_gates)}",
            f"unused registers     {len(self.dead_anchors)}",
            "",
        ]
        for name, pin in self.changed_endpoints:
            lines.append(f"  endpoint       {name}/{pin}")
        for master, count in sorted(gates.items()):
            lines.append(f"  new gate  {count:4d} {master}")
        for name in flops:
            lines.append(f"  new flop       {self.cell_name(name)} ({self.new_cells[name][1]}, clock {self.clock_of(name)})")
        for (name, pin), source in self.rewires:
            lines.append(f"  rewire         {name}/{pin} <- {source[1]}")
        for name in changed:
            lines.append(f"  in place       {name} ({self.base.cells[name]})")
        for name in self.dead_gates:
            lines.append(f"  dead           {name} ({self.base.cells[name]})")
        for name in self.dead_anchors:
            lines.append(f"  unused         {name}")
        return "\n".join(lines)


# ---------------------------------------------------------------- main
def compare_endpoints(first, second, patterns):
    """Endpoints whose values differ between two netlists of one design."""
    values = []
    anchors = []
    for netlist in (first, second):
        named = netlist.anchors()
        anchors.append(named)
        values.append(simulate_to_fixed_point(netlist, patterns, {name: key for key, name in named.items()}))
    differing = []
    for key, name in anchors[0].items():
        other = anchors[1].get(key)
        if other is None:
            differing.append(key)
            continue
        for pin, net in first.inputs_of[name].items():
            if pin in SCAN_PINS and first.cells[name].startswith("SDF"):
                continue
            if pin in second.inputs_of[other] and values[0][net] != values[1][second.inputs_of[other][pin]]:
                differing.append(f"{key}/{pin}")
    for port in first.outputs:
        if not SCAN_PORTS.match(port) and values[0][first.resolve(port)] != values[1][second.resolve(port)]:
            differing.append(port)
    return differing


def write_register_map(path, base, patched, patterns):
    """Registers without a name, matched by the function of their D input."""
    values = []
    for netlist in (base, patched):
        keys = {name: key for key, name in netlist.anchors().items()}
        values.append(simulate_to_fixed_point(netlist, patterns, keys))
    patched_unnamed = {}
    for name in patched.cells:
        if patched.is_anchor(name) and NUMBERED.match(name):
            patched_unnamed.setdefault(values[1][patched.outputs_of[name]["QN"]], name)
    with open(path, "w") as file:
        file.write("# Generated by eco/logic_diff.py: base register, patched register\n")
        for name in sorted(base.cells):
            if base.is_anchor(name) and NUMBERED.match(name):
                other = patched_unnamed.get(values[0][base.outputs_of[name]["QN"]])
                if other:
                    file.write(f"{name} {other}\n")


def main():
    parser = argparse.ArgumentParser(description="Logic patch from the base layout's netlist to a patched netlist.")
    parser.add_argument("base", help="netlist of the base layout")
    parser.add_argument("patched", help="patched synthesized netlist")
    parser.add_argument("--synthesized", help="the base's own synthesized netlist, checked against the layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tech", required=True, help="technology set-up folder (scan twins, tie cells)")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--patterns", type=int, default=1 << 15)
    parser.add_argument("--counterexamples", help="input patterns from the equivalence check")
    parser.add_argument("--register-map", help="write the map of unnamed registers and stop")
    parser.add_argument("--registers", help="map of unnamed registers, base to patched")
    parser.add_argument("--patch")
    parser.add_argument("--report")
    args = parser.parse_args()

    library = Library(args.lef, args.liberty, args.patterns)
    base = Netlist(args.base, library)
    patched = Netlist(args.patched, library)
    if args.registers:
        with open(args.registers) as file:
            for line in file:
                words = line.split()
                if len(words) == 2 and not line.startswith("#"):
                    base.mapped = getattr(base, "mapped", {})
                    patched.mapped = getattr(patched, "mapped", {})
                    base.mapped[words[0]] = words[1]
                    patched.mapped[words[1]] = words[1]
    extra = read_counterexamples(args.counterexamples, patched) if args.counterexamples else []
    library.set_width(args.patterns + len(extra))
    patterns = Patterns(args.patterns, "eco", extra)
    print(f"logic_diff: {args.patterns} random patterns and {len(extra)} from the equivalence check")

    if args.register_map:
        write_register_map(args.register_map, base, patched, patterns)
        return

    if args.synthesized:
        synthesized = Netlist(args.synthesized, library)
        synthesized.mapped = getattr(base, "mapped", {})
        differing = compare_endpoints(synthesized, base, patterns)
        if differing:
            fail(f"the base layout differs from its synthesized netlist at {len(differing)} endpoints: "
                 + " ".join(differing[:10]))
        print(f"logic_diff: base layout matches {args.synthesized} at every endpoint")

    def cell_list(name):
        with open(f"{args.tech}/{name}") as file:
            return [line.split() for line in file if line.strip() and not line.startswith("#")]

    twins = {words[0]: words[1] for words in cell_list("scan_twins.txt")}
    ties = cell_list("tie_cells.txt")
    tie_cells = {1: tuple(ties[0][:2]), 0: tuple(ties[1][:2])}
    inverter = next(master for master in sorted(library.functions) if re.match(r"^INVx1_ASAP7_75t_R$", master))

    # A difference that only the check's own random patterns find is a rare
    # one that the difference's patterns missed: those patterns join the set
    # and the patch is derived again.
    for attempt in range(1, 6):
        patch = Patch(base, patched, patterns, args.prefix, twins, tie_cells, inverter)
        check = Patterns(args.patterns, f"check{attempt}", extra)
        wrong, bits = patch.verify(check)
        if not wrong:
            break
        print(f"logic_diff: round {attempt} differs at {len(wrong)} endpoints in the check, {len(bits)} patterns added")
        extra = extra + [check.pattern(bit) for bit in bits[:16]]
        library.set_width(args.patterns + len(extra))
        patterns = Patterns(args.patterns, "eco", extra)
    text = patch.summary()
    with open(args.report, "w") as file:
        file.write(text + "\n")
    print(text.split("\n\n")[0])
    if wrong:
        fail(f"the patched base differs from the patched netlist at {len(wrong)} endpoints: " + " ".join(wrong[:10]))
    patch.write(args.patch, [args.base, args.patched])
    print("logic_diff: the patched base matches the patched netlist at every endpoint in simulation")


if __name__ == "__main__":
    main()
