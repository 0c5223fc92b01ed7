import gzip
import re
from pathlib import Path

import numpy as np

# Node types, as in engine.cpp
INPUT, UNKNOWN, ZERO, ONE, BUF, NOT, AND, OR, XOR, MUX = range(10)

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


class ModelError(Exception):
    pass


# LIBERTY
def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ModelError("unbalanced braces in Liberty")


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";\n]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def groups(body, kind):
    """Top-level groups of one kind inside a block: (name, body)."""
    result = []
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([\w\[\]]*)\"?\s*(?:,\s*\"?(\w+)\"?\s*)?\)\s*\{{", body):
        start = match.end() - 1
        end = block_end(body, start)
        result.append((match.group(1), match.group(2), body[start + 1:end]))
    return result


def strip_nested(body):
    """A block's text with its nested groups removed, so its own attributes can be read."""
    out = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []       # pin names (bus pins expanded to bits)
        self.outputs = {}      # pin -> function text or None
        self.clock_pins = set()
        self.flop = None       # dict: state, state_inverted, next_state, clocked_on, clear, preset
        self.latch = None      # dict: state, data_in, enable
        self.gate = None       # dict: clock, enable, test, out
        self.buses = {}        # bus pin -> list of bit names, most significant first

    @property
    def macro(self):
        return (self.flop is None and self.latch is None and self.gate is None
                and any(function is None for function in self.outputs.values()))


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        types = {}
        for name, _, body in groups(text, "type"):
            own = strip_nested(body)
            width = attribute(own, "bit_width")
            high = attribute(own, "bit_from")
            low = attribute(own, "bit_to")
            if width and high is not None and low is not None:
                types[name] = (int(high), int(low))
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            start = match.end() - 1
            end = block_end(text, start)
            cells[name] = parse_cell(name, text[start + 1:end], types)
    return cells


def parse_cell(name, body, types):
    cell = Cell(name)
    own = strip_nested(body)
    if attribute(own, "clock_gating_integrated_cell"):
        cell.gate = {}

    def add_pin(pin, pin_body):
        pin_own = strip_nested(pin_body)
        direction = attribute(pin_own, "direction")
        if direction == "input":
            cell.inputs.append(pin)
            if attribute(pin_own, "clock") == "true" or attribute(pin_own, "clock_gate_clock_pin") == "true":
                cell.clock_pins.add(pin)
            if cell.gate is not None:
                for role, key in (("clock", "clock_gate_clock_pin"), ("enable", "clock_gate_enable_pin"),
                                  ("test", "clock_gate_test_pin")):
                    if attribute(pin_own, key) == "true":
                        cell.gate[role] = pin
        elif direction == "output":
            cell.outputs[pin] = attribute(pin_own, "function")
            if cell.gate is not None and attribute(pin_own, "clock_gate_out_pin") == "true":
                cell.gate["out"] = pin

    for pin, _, pin_body in groups(body, "pin"):
        add_pin(pin, pin_body)
    for bus, _, bus_body in groups(body, "bus"):
        bus_own = strip_nested(bus_body)
        bus_type = attribute(bus_own, "bus_type")
        if bus_type not in types:
            raise ModelError(f"{name}: bus {bus} has an unknown type {bus_type}")
        high, low = types[bus_type]
        step = -1 if high >= low else 1
        bits = [f"{bus}[{index}]" for index in range(high, low + step, step)]
        cell.buses[bus] = bits
        for bit in bits:
            add_pin(bit, bus_body)
    for state, inverted, ff_body in groups(body, "ff"):
        ff_own = strip_nested(ff_body)
        cell.flop = {
            "state": state, "state_inverted": inverted,
            "next_state": attribute(ff_own, "next_state"), "clocked_on": attribute(ff_own, "clocked_on"),
            "clear": attribute(ff_own, "clear"), "preset": attribute(ff_own, "preset"),
            "both": attribute(ff_own, "clear_preset_var1"),
        }
        if cell.flop["clear"] and cell.flop["preset"] and cell.flop["both"] != "L":
            raise ModelError(f"{name}: clear and preset together give {cell.flop['both']}, not L")
        clock = cell.flop["clocked_on"]
        if not re.fullmatch(r"!?\s*\w+", clock or ""):
            raise ModelError(f"{name}: clocked_on {clock} is not a single pin")
        cell.clock_pins.add(clock.lstrip("!").strip())
    for state, inverted, latch_body in groups(body, "latch"):
        latch_own = strip_nested(latch_body)
        cell.latch = {"state": state, "data_in": attribute(latch_own, "data_in"),
                      "enable": attribute(latch_own, "enable")}
        enable = cell.latch["enable"] or ""
        if not re.fullmatch(r"!?\s*\w+", enable):
            raise ModelError(f"{name}: latch enable {enable} is not a single pin")
        cell.clock_pins.add(enable.lstrip("!").strip())
    if cell.gate is not None and set(cell.gate) != {"clock", "enable", "test", "out"}:
        raise ModelError(f"{name}: clock gate pins incomplete ({sorted(cell.gate)})")
    return cell


# BOOLEAN EXPRESSIONS
TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ModelError(f"unparsed function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    state = {"at": 0}

    def peek():
        return tokens[state["at"]] if state["at"] < len(tokens) else None

    def take():
        token = peek()
        state["at"] += 1
        return token

    def parse_or():
        terms = [parse_and()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_and():
        terms = [parse_xor()]
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                terms.append(parse_xor())
            elif token is not None and token not in ("+", "|", ")", "^", "'"):
                terms.append(parse_xor())  # juxtaposition
            else:
                break
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_xor():
        terms = [parse_unary()]
        while peek() == "^":
            take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise ModelError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.fullmatch(r"[A-Za-z_][\w\[\]]*", token):
            node = ("var", token)
        else:
            raise ModelError(f"unparsed function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if state["at"] != len(tokens):
        raise ModelError(f"unparsed function {text!r}")
    return tree


def evaluate_function(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate_function(tree[1], values)
    items = [evaluate_function(item, values) for item in tree[1]]
    if kind == "and":
        return int(all(items))
    if kind == "or":
        return int(any(items))
    result = 0
    for item in items:
        result ^= item
    return result


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] in ("and", "or", "xor"):
        for item in tree[1]:
            variables(item, found)
    elif tree[0] == "not":
        variables(tree[1], found)
    return found


# VERILOG
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")
PHYSICAL_LINE = re.compile(r"^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$", re.M)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # names in order
        self.direction = {}      # name -> input/output/inout
        self.range = {}          # name -> (high, low) or None
        self.instances = []      # (type, name, {pin: [bit or constant]})
        self.assigns = []        # (left bits, right bits)


def constant_bits(token):
    width, _, rest = token.partition("'")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(f"{int(digit, 16):04b}" if digit not in "xXzZ" else "xxxx" for digit in digits)
    elif base == "d":
        bits = f"{int(digits):b}"
    else:
        bits = "".join(f"{int(digit, 8):03b}" for digit in digits)
    width = int(width)
    bits = bits[-width:].rjust(width, "0")
    return [f"'{bit.lower()}" for bit in bits]


def read_verilog(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = PHYSICAL_LINE.sub(" ", text)
        tokens = VERILOG_TOKEN.findall(text)
        index = 0
        while index < len(tokens):
            if tokens[index] != "module":
                index += 1
                continue
            module = Module(name_of(tokens[index + 1]))
            index += 2
            if tokens[index] == "(":
                while tokens[index] != ")":
                    index += 1
                index += 1
            if tokens[index] != ";":
                raise ModelError(f"{path}: module header of {module.name} not understood")
            index += 1
            index = read_module_body(module, tokens, index, path)
            modules[module.name] = module
    return modules


def read_range(tokens, index):
    if tokens[index] == "[":
        high = int(tokens[index + 1])
        low = int(tokens[index + 3])
        return (high, low), index + 5
    return None, index


def read_expression(tokens, index, stop):
    """Bits of a connection expression, most significant first, as (net, bit-or-None) or constants."""
    items = []
    if tokens[index] == "{":
        index += 1
        while tokens[index] != "}":
            part, index = read_expression(tokens, index, (",", "}"))
            items.extend(part)
            if tokens[index] == ",":
                index += 1
        return items, index + 1
    token = tokens[index]
    if "'" in token:
        return constant_bits(token), index + 1
    name = name_of(token)
    index += 1
    if tokens[index] == "[":
        high = int(tokens[index + 1])
        if tokens[index + 2] == ":":
            low = int(tokens[index + 3])
            index += 5
            step = -1 if high >= low else 1
            return [(name, bit) for bit in range(high, low + step, step)], index
        index += 3
        return [(name, high)], index
    return [(name, None)], index


def read_module_body(module, tokens, index, path):
    while True:
        token = tokens[index]
        if token == "endmodule":
            return index + 1
        if token in ("input", "output", "inout", "wire"):
            index += 1
            span, index = read_range(tokens, index)
            while True:
                name = name_of(tokens[index])
                index += 1
                module.range[name] = span
                if token != "wire":
                    module.direction[name] = token
                    module.ports.append(name)
                if tokens[index] == ",":
                    index += 1
                    continue
                break
            if tokens[index] != ";":
                raise ModelError(f"{path}: declaration in {module.name} not understood near {tokens[index]}")
            index += 1
        elif token == "assign":
            left, index = read_expression(tokens, index + 1, ("=",))
            if tokens[index] != "=":
                raise ModelError(f"{path}: assign in {module.name} not understood")
            right, index = read_expression(tokens, index + 1, (";",))
            if tokens[index] != ";":
                raise ModelError(f"{path}: assign in {module.name} not understood")
            module.assigns.append((left, right))
            index += 1
        else:
            cell_type = name_of(token)
            index += 1
            if tokens[index] == "#":
                raise ModelError(f"{path}: parameters on {cell_type} are not supported")
            instance = name_of(tokens[index])
            index += 1
            if tokens[index] != "(":
                raise ModelError(f"{path}: statement in {module.name} not understood near {token}")
            index += 1
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != ".":
                    raise ModelError(f"{path}: positional connection on {instance} is not supported")
                pin = name_of(tokens[index + 1])
                index += 2
                if tokens[index] != "(":
                    raise ModelError(f"{path}: connection of {instance}.{pin} not understood")
                index += 1
                if tokens[index] == ")":
                    pins[pin] = []
                    index += 1
                    continue
                bits, index = read_expression(tokens, index, (")",))
                if tokens[index] != ")":
                    raise ModelError(f"{path}: connection of {instance}.{pin} not understood")
                index += 1
                pins[pin] = bits
            index += 1
            if tokens[index] != ";":
                raise ModelError(f"{path}: instance {instance} not ended")
            index += 1
            module.instances.append((cell_type, instance, pins))


def bits_of(module, name):
    span = module.range.get(name)
    if span is None:
        return [name]
    high, low = span
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


# FLAT NETLIST
class Flat:
    """Every cell of the hierarchy with its pins on global net numbers."""

    def __init__(self):
        self.parent = []           # union-find over nets
        self.net_name = []
        self.cells = []            # (type, path, {pin: net}), path joined with '/'
        self.owner = []            # module instance path of each cell ('' at the top)
        self.ports = []            # (name bit, direction, net) of the top
        self.constants = {}        # '0'/'1' -> net

    def new_net(self, name):
        self.parent.append(len(self.parent))
        self.net_name.append(name)
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first < second:
                self.parent[second] = first
            else:
                self.parent[first] = second


def flatten(modules, top, libraries):
    flat = Flat()
    for value in ("0", "1"):
        flat.constants[value] = flat.new_net(f"1'b{value}")
    flat.constants["x"] = flat.new_net("1'bx")
    flat.constants["z"] = flat.constants["x"]
    if top not in modules:
        raise ModelError(f"no module {top} in the netlists")
    module = modules[top]
    nets = {}
    for name in module.ports:
        for bit in bits_of(module, name):
            nets[bit] = flat.new_net(bit)
            flat.ports.append((bit, module.direction[name], nets[bit]))
    expand(flat, modules, libraries, module, "", nets)
    return flat


def expand(flat, modules, libraries, module, prefix, nets):
    def net_of(item):
        if isinstance(item, str):
            return flat.constants[item[1:]]
        name, bit = item
        key = name if bit is None else f"{name}[{bit}]"
        if bit is None and module.range.get(name) is not None:
            raise ModelError(f"{prefix or module.name}: bus {name} used as one bit")
        if key not in nets:
            nets[key] = flat.new_net(prefix + key)
        return nets[key]

    def connection_bits(items):
        result = []
        for item in items:
            if not isinstance(item, str) and item[1] is None and module.range.get(item[0]) is not None:
                result.extend(net_of((item[0], int(bit[bit.rindex("[") + 1:-1])))
                              for bit in bits_of(module, item[0]))
            else:
                result.append(net_of(item))
        return result

    for left, right in module.assigns:
        left_nets, right_nets = connection_bits(left), connection_bits(right)
        if len(left_nets) != len(right_nets):
            raise ModelError(f"{prefix or module.name}: assign of unequal widths")
        for first, second in zip(left_nets, right_nets):
            flat.union(first, second)

    for cell_type, instance, pins in module.instances:
        path = prefix + instance
        if PHYSICAL.match(cell_type):
            continue
        if cell_type in modules:
            child = modules[cell_type]
            child_nets = {}
            for name, items in pins.items():
                if name not in child.direction:
                    raise ModelError(f"{path}: {cell_type} has no port {name}")
                bits = bits_of(child, name)
                connected = connection_bits(items)
                if connected and len(connected) != len(bits):
                    raise ModelError(f"{path}.{name}: {len(connected)} bits for {len(bits)}")
                for bit, net in zip(bits, connected):
                    child_nets[bit] = net
            expand(flat, modules, libraries, child, path + "/", child_nets)
            continue
        cell = libraries.get(cell_type)
        if cell is None:
            raise ModelError(f"{path}: no Liberty for cell {cell_type}")
        pin_nets = {}
        for name, items in pins.items():
            connected = connection_bits(items)
            if name in cell.buses:
                bits = cell.buses[name]
                if connected and len(connected) != len(bits):
                    raise ModelError(f"{path}.{name}: {len(connected)} bits for {len(bits)}")
                for bit, net in zip(bits, connected):
                    pin_nets[bit] = net
            elif name in cell.outputs or name in cell.inputs:
                if len(connected) > 1:
                    raise ModelError(f"{path}.{name}: {len(connected)} bits on a one-bit pin")
                if connected:
                    pin_nets[name] = connected[0]
            elif name not in ("VDD", "VSS"):
                raise ModelError(f"{path}: {cell_type} has no pin {name}")
        flat.cells.append((cell_type, path, pin_nets))
        flat.owner.append(prefix.rstrip("/"))


# SCAN MULTIPLEXERS
def mux_form(tree):
    """(select, input at 0, input at 1, inverted) when a function of three pins is a multiplexer,
    as a scan flop's next state is, so that it is modelled as one and not as a sum of products."""
    names = sorted(variables(tree))
    if len(names) != 3:
        return None
    for select in names:
        first, second = [name for name in names if name != select]
        for low, high in ((first, second), (second, first)):
            for inverted in (0, 1):
                if all(evaluate_function(tree, {select: s, low: a, high: b}) == ((b if s else a) ^ inverted)
                       for s in (0, 1) for a in (0, 1) for b in (0, 1)):
                    return select, low, high, inverted
    return None


def build_next_state(circuit, tree, names, build):
    form = mux_form(tree)
    if form is None or any(name not in names for name in form[:3]):
        return build(tree, names)
    select, low, high, inverted = form
    node = circuit.node(MUX, [names[select], names[low], names[high]])
    return circuit.node(NOT, [node]) if inverted else node


# CIRCUIT
class Circuit:
    """The capture logic of a flat netlist as a graph of simple gates, with its scan cells,
    clock trees, unknown sources and fault sites."""

    def __init__(self, flat, libraries, clocks, scan_enable, test_mode, boundary, held=None):
        self.flat = flat
        self.libraries = libraries
        self.type = []
        self.fanin = []
        self.messages = []
        self.boundary = boundary

        roots = [flat.find(net) for net in range(len(flat.parent))]
        self.root = roots
        self.drivers = {}
        self.loads = {}
        for index, (cell_type, path, pins) in enumerate(flat.cells):
            cell = libraries[cell_type]
            for pin, net in pins.items():
                net = roots[net]
                if pin in cell.outputs:
                    if net in self.drivers:
                        raise ModelError(f"net {flat.net_name[net]} has two drivers")
                    self.drivers[net] = ("cell", index, pin)
                else:
                    self.loads.setdefault(net, []).append((index, pin))
        for bit, direction, net in flat.ports:
            net = roots[net]
            if direction == "input":
                if net in self.drivers:
                    raise ModelError(f"input {bit} drives a net with another driver")
                self.drivers[net] = ("port", bit)
            else:
                self.loads.setdefault(net, []).append((None, bit))
        for value, net in flat.constants.items():
            if roots[net] not in self.drivers:
                self.drivers[roots[net]] = ("constant", value)

        self.kind = []
        for cell_type, _, _ in flat.cells:
            cell = libraries[cell_type]
            if cell.flop:
                kind = "flop"
            elif cell.latch:
                kind = "latch"
            elif cell.gate is not None:
                kind = "gate"
            elif cell.macro:
                kind = "macro"
            else:
                kind = "logic"
            self.kind.append(kind)

        self.held = held or {}
        self.trace_clocks(clocks)
        self.build_nodes(clocks, scan_enable, test_mode)

    # CLOCK TREES
    def single_stage(self, index):
        """1 for a buffer, -1 for an inverter, 0 otherwise."""
        cell = self.libraries[self.flat.cells[index][0]]
        if self.kind[index] != "logic" or len(cell.inputs) != 1 or len(cell.outputs) != 1:
            return 0
        function = next(iter(cell.outputs.values()))
        tree = parse_function(function)
        if tree == ("var", cell.inputs[0]):
            return 1
        if tree == ("not", ("var", cell.inputs[0])):
            return -1
        return 0

    def trace_clocks(self, clocks):
        self.clock_cells = set()           # buffers, inverters and gates of the trees
        self.clock_buffers = set()
        self.tree_input = {}               # clock cell -> net it is clocked from
        self.tree_driver = {}              # tree net -> clock cell driving it
        self.clock_pins = set()            # (cell, pin) on a tree
        self.sink_clock = {}               # cell -> (domain, inverted, [gates])
        self.clock_to_logic = []
        self.sink_net = {}
        port_nets = {bit: self.root[net] for bit, direction, net in self.flat.ports if direction == "input"}
        for domain in clocks:
            if domain not in port_nets:
                continue
            queue = [(port_nets[domain], False, [])]
            seen = set()
            while queue:
                net, inverted, gates = queue.pop()
                if net in seen:
                    raise ModelError(f"clock {domain} reaches net {self.flat.net_name[net]} twice")
                seen.add(net)
                for index, pin in self.loads.get(net, []):
                    if index is None:
                        self.clock_to_logic.append((None, pin))
                        continue
                    cell = self.libraries[self.flat.cells[index][0]]
                    kind = self.kind[index]
                    stage = self.single_stage(index)
                    if stage:
                        self.clock_cells.add(index)
                        self.clock_buffers.add(index)
                        self.tree_input[index] = net
                        self.clock_pins.add((index, pin))
                        output = next(iter(cell.outputs))
                        self.clock_pins.add((index, output))
                        out_net = self.flat.cells[index][2].get(output)
                        if out_net is not None:
                            self.tree_driver[self.root[out_net]] = index
                            queue.append((self.root[out_net], inverted ^ (stage < 0), gates))
                    elif kind == "gate" and pin == cell.gate["clock"]:
                        self.clock_cells.add(index)
                        self.tree_input[index] = net
                        self.clock_pins.add((index, pin))
                        self.clock_pins.add((index, cell.gate["out"]))
                        out_net = self.flat.cells[index][2].get(cell.gate["out"])
                        if out_net is not None:
                            self.tree_driver[self.root[out_net]] = index
                            queue.append((self.root[out_net], inverted, gates + [index]))
                    elif kind in ("flop", "latch", "macro") and pin in cell.clock_pins:
                        self.clock_pins.add((index, pin))
                        if index in self.sink_clock and kind != "macro":
                            raise ModelError(f"{self.flat.cells[index][1]} has two clocks")
                        self.sink_clock[index] = (domain, inverted, gates)
                        self.sink_net[index] = net
                    else:
                        self.clock_to_logic.append((index, pin))
        for index, kind in enumerate(self.kind):
            if kind in ("flop", "latch") and index not in self.sink_clock:
                raise ModelError(f"{self.flat.cells[index][1]} is clocked by no clock port")

    # NODES
    def node(self, node_type, fanin=()):
        self.type.append(node_type)
        self.fanin.append(list(fanin))
        return len(self.type) - 1

    def build_nodes(self, clocks, scan_enable, test_mode):
        flat = self.flat
        self.zero = self.node(ZERO)
        self.one = self.node(ONE)
        self.net_node = {}
        self.input_fixed = {}              # node -> 0/1 in capture
        self.functional_inputs = []        # (bit, node), forced by a pattern
        self.scan_in = {}                  # bit -> node
        self.scan_enable = None
        self.unknown_inputs = []

        # output nodes first, so that any cell can read any net
        self.output_node = {}
        for net, driver in self.drivers.items():
            if driver[0] == "cell":
                index, pin = driver[1], driver[2]
                if (index, pin) in self.clock_pins:
                    continue
                self.output_node[(index, pin)] = self.node(BUF)
                self.net_node[net] = self.output_node[(index, pin)]
            elif driver[0] == "constant":
                self.net_node[net] = {"0": self.zero, "1": self.one}.get(driver[1])
                if self.net_node[net] is None:
                    self.net_node[net] = self.node(UNKNOWN)
            else:
                bit = driver[1]
                base = bit.split("[")[0]
                if bit in clocks:
                    self.net_node[net] = self.zero
                elif bit == test_mode:
                    self.net_node[net] = self.one
                elif bit == scan_enable:
                    self.scan_enable = self.net_node[net] = self.node(INPUT)
                    self.input_fixed[self.scan_enable] = 0
                elif bit in self.held:
                    self.net_node[net] = self.node(INPUT)
                    self.input_fixed[self.net_node[net]] = self.held[bit]
                elif base == "scan_in":
                    self.net_node[net] = self.scan_in[bit] = self.node(INPUT)
                    self.input_fixed[self.net_node[net]] = 0
                elif self.boundary == "x":
                    self.net_node[net] = self.node(UNKNOWN)
                    self.unknown_inputs.append((bit, self.net_node[net]))
                else:
                    self.net_node[net] = self.node(INPUT)
                    self.functional_inputs.append((bit, self.net_node[net]))
        if self.scan_enable is None:
            raise ModelError(f"no port {scan_enable}")

        undriven = 0

        def read(net):
            nonlocal undriven
            net = self.root[net]
            if net not in self.net_node:
                driver = self.drivers.get(net)
                if driver and driver[0] == "cell":
                    # a clock net read as data: clocks are held low in capture
                    self.net_node[net] = self.zero
                else:
                    undriven += 1
                    self.net_node[net] = self.node(UNKNOWN)
            return self.net_node[net]

        self.pin_node = {}                 # (cell, input pin) -> node
        self.state = {}                    # flop cell -> state node
        self.next_state = {}               # flop cell -> node
        self.macro_pins = {}               # macro cell -> [pin nodes]
        self.gate_enable = {}              # clock gate cell -> node
        self.macro_outputs = {}            # macro cell -> [nodes]

        def build(tree, pins):
            kind = tree[0]
            if kind == "var":
                if tree[1] not in pins:
                    raise ModelError(f"function reads {tree[1]}, which has no node")
                return pins[tree[1]]
            if kind == "const":
                return self.one if tree[1] else self.zero
            if kind == "not":
                return self.node(NOT, [build(tree[1], pins)])
            items = [build(item, pins) for item in tree[1]]
            return self.node({"and": AND, "or": OR, "xor": XOR}[kind], items)

        for index, (cell_type, path, pins) in enumerate(flat.cells):
            if index in self.clock_buffers:
                continue
            cell = self.libraries[cell_type]
            kind = self.kind[index]
            names = {}
            for pin in cell.inputs:
                if pin in cell.clock_pins and (index, pin) in self.clock_pins:
                    continue
                if pin in cell.clock_pins and kind in ("flop", "latch"):
                    continue
                if pin not in pins:
                    node = self.node(UNKNOWN)
                    self.messages.append(f"{path}/{pin} is unconnected")
                else:
                    node = self.node(BUF, [read(pins[pin])])
                self.pin_node[(index, pin)] = node
                names[pin] = node
            if kind == "logic":
                for pin, function in cell.outputs.items():
                    if (index, pin) in self.output_node:
                        root = build(parse_function(function), names)
                        self.fanin[self.output_node[(index, pin)]] = [root]
            elif kind == "flop":
                state = self.state[index] = self.node(INPUT)
                scope = dict(names)
                scope[cell.flop["state"]] = state
                if cell.flop["state_inverted"]:
                    scope[cell.flop["state_inverted"]] = self.node(NOT, [state])
                for pin, function in cell.outputs.items():
                    if (index, pin) in self.output_node:
                        self.fanin[self.output_node[(index, pin)]] = [build(parse_function(function), scope)]
                following = build_next_state(self, parse_function(cell.flop["next_state"]), names, build)
                preset = cell.flop["preset"] and build(parse_function(cell.flop["preset"]), names)
                clear = cell.flop["clear"] and build(parse_function(cell.flop["clear"]), names)
                if preset:
                    following = self.node(OR, [preset, following])
                if clear:
                    following = self.node(AND, [self.node(NOT, [clear]), following])
                self.next_state[index] = following
            elif kind == "latch":
                # Lockup latches are open while their clock is held low, and a capture pulse
                # closes them only after the flops have taken their data.
                data = build(parse_function(cell.latch["data_in"]), names)
                scope = dict(names)
                scope[cell.latch["state"]] = data
                for pin, function in cell.outputs.items():
                    if (index, pin) in self.output_node:
                        self.fanin[self.output_node[(index, pin)]] = [build(parse_function(function), scope)]
            elif kind == "gate":
                self.gate_enable[index] = self.node(OR, [names[cell.gate["enable"]], names[cell.gate["test"]]])
            elif kind == "macro":
                self.macro_pins[index] = list(names.values())
                outputs = []
                for pin in cell.outputs:
                    if (index, pin) in self.output_node:
                        node = self.output_node[(index, pin)]
                        self.type[node] = UNKNOWN
                        outputs.append(node)
                self.macro_outputs[index] = outputs
        if undriven:
            self.messages.append(f"{undriven} undriven nets read as unknown")

        # OUTPUT PORTS
        self.output_ports = []             # (bit, node)
        for bit, direction, net in flat.ports:
            if direction == "output":
                self.output_ports.append((bit, self.node(BUF, [read(net)])))

        # CAPTURE
        self.flops = sorted(self.state)
        self.domain = {}
        self.falling = set()
        self.capture = {}
        for index in self.flops:
            domain, inverted, gates = self.sink_clock[index]
            cell = self.libraries[flat.cells[index][0]]
            falling = cell.flop["clocked_on"].startswith("!") != inverted
            self.domain[index] = domain
            if falling:
                self.falling.add(index)
            enables = [self.gate_enable[gate] for gate in gates]
            if not enables:
                self.capture[index] = self.next_state[index]
            else:
                enable = enables[0] if len(enables) == 1 else self.node(AND, enables)
                self.capture[index] = self.node(MUX, [enable, self.state[index], self.next_state[index]])
        self.macro_domain = {index: self.sink_clock[index][0] for index in self.macro_pins
                             if index in self.sink_clock}

    def arrays(self):
        count = len(self.type)
        start = np.zeros(count + 1, dtype=np.int32)
        start[1:] = np.cumsum([len(items) for items in self.fanin])
        flat_fanin = np.fromiter((item for items in self.fanin for item in items), dtype=np.int32,
                                 count=int(start[-1]))
        return np.array(self.type, dtype=np.uint8), start, flat_fanin
