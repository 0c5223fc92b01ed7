import re
from pathlib import Path

# Cells without logic, left out of the simulated netlist
PHYSICAL = re.compile(r"^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$")
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")
END_MODULE = re.compile(r"^\s*endmodule\b")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire|reg)\s+(?:(?:wire|reg)\s+)?(?:\[([^\]:]+):([^\]]+)\]\s*)?(.*?);")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1",
            "localparam", "parameter", "always", "initial", "specify", "primitive", "function", "task"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[().,{}\[\]:;]|\s+")
PREFIX = "atpg_fault_"


class NetlistError(Exception):
    pass


def plain_name(text):
    return text[1:] if text.startswith("\\") else text


def written_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def tokens_of(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"can't read {text[position:position + 40]!r}")
        if not match.group().isspace():
            result.append(match.group())
        position = match.end()
    return result


# An escaped name ends at whitespace, so one follows it.
def render(tokens):
    return "".join(token + " " if token.startswith("\\") else token for token in tokens)


# CELL AND MACRO PINS
# Directions come from the simulation models, whose ports are declared in the body.
def read_model_pins(paths):
    pins = {}
    for path in paths:
        module = None
        for line in open(path, errors="replace"):
            match = MODULE.match(line)
            if match:
                module = plain_name(match.group(1))
                pins[module] = {}
                continue
            if END_MODULE.match(line):
                module = None
                continue
            if module is None:
                continue
            match = DECLARATION.match(line)
            if match and match.group(1) in ("input", "output", "inout"):
                for name in match.group(4).split(","):
                    pins[module][plain_name(name.strip())] = match.group(1)
    return pins


class Module:
    def __init__(self, name, source, first, last):
        self.name = name
        self.source = source
        self.first = first
        self.last = last
        self.header_end = None
        self.ports = []
        self.widths = {}
        self.instances = None


class Netlist:
    def __init__(self, paths, model_pins):
        self.files = []
        self.modules = {}
        self.model_pins = model_pins
        self.left_out = []
        self.points = {}
        self.declarations = {}
        self.assigns = {}
        self.replaced = {}
        for index, path in enumerate(paths):
            lines = []
            left_out = 0
            for line in open(path):
                if PHYSICAL.match(line):
                    left_out += 1
                else:
                    lines.append(line)
            self.files.append(lines)
            self.left_out.append(left_out)
            self.index_modules(index)
        for source in self.files:
            if any(PREFIX in line for line in source):
                raise NetlistError(f"the netlist already uses names starting with {PREFIX}")

    def index_modules(self, source):
        lines = self.files[source]
        module = None
        for number, line in enumerate(lines):
            match = MODULE.match(line)
            if match:
                module = Module(plain_name(match.group(1)), source, number, None)
                if line.rstrip().endswith(");"):
                    module.header_end = number
                continue
            if module is None:
                continue
            if END_MODULE.match(line):
                module.last = number
                if module.name in self.modules:
                    raise NetlistError(f"module {module.name} is defined twice")
                self.modules[module.name] = module
                module = None
                continue
            if module.header_end is None:
                if line.rstrip().endswith(");"):
                    module.header_end = number
                continue
            match = DECLARATION.match(line)
            if match:
                kind, high, low, names = match.groups()
                width = None if high is None else (int(high), int(low))
                for name in names.split(","):
                    name = plain_name(name.strip())
                    module.widths[name] = width
                    if kind in ("input", "output", "inout"):
                        module.ports.append((kind, name, width))

    # INSTANCES
    def instances(self, module):
        if module.instances is None:
            lines = self.files[module.source]
            module.instances = {}
            number = module.header_end + 1
            while number < module.last:
                match = INSTANCE.match(lines[number])
                if match and match.group(1) not in KEYWORDS:
                    start = number
                    while not lines[number].rstrip().endswith(");"):
                        number += 1
                        if number >= module.last:
                            raise NetlistError(f"instance at line {start + 1} of {module.name} never ends")
                    module.instances[plain_name(match.group(2))] = (match.group(1), start, number)
                number += 1
        return module.instances

    def statement(self, module, instance):
        cell, start, end = self.instances(module)[instance]
        tokens = tokens_of("".join(self.files[module.source][start:end + 1]))
        if tokens[-2:] != [")", ";"] or tokens[2] != "(":
            raise NetlistError(f"can't read the instance {instance} in {module.name}")
        connections = []
        position = 3
        while tokens[position] == ".":
            pin = plain_name(tokens[position + 1])
            if tokens[position + 2] != "(":
                raise NetlistError(f"can't read pin {pin} of {instance}")
            depth = 1
            position += 3
            expression = []
            while depth:
                token = tokens[position]
                depth += {"(": 1, ")": -1}.get(token, 0)
                if depth:
                    expression.append(token)
                position += 1
            connections.append((pin, expression))
            if tokens[position] == ",":
                position += 1
        if position != len(tokens) - 2:
            raise NetlistError(f"can't read the connections of {instance} in {module.name}")
        return cell, connections

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            for direction, name, _ in self.modules[cell].ports:
                if name == pin:
                    return direction
        elif cell in self.model_pins and pin in self.model_pins[cell]:
            return self.model_pins[cell][pin]
        raise NetlistError(f"no direction for pin {pin} of {cell}")

    # Each bit of an expression, most significant first
    def expression_bits(self, module, tokens):
        bits = []
        inner = tokens[1:-1] if tokens and tokens[0] == "{" else tokens
        if tokens and tokens[0] == "{" and tokens[-1] != "}":
            raise NetlistError(f"can't read {' '.join(tokens)}")
        elements = []
        current = []
        for token in inner:
            if token == ",":
                elements.append(current)
                current = []
            else:
                current.append(token)
        if current:
            elements.append(current)
        for element in elements:
            constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", element[0]) if len(element) == 1 else None
            if constant:
                digits = constant.group(2).replace("_", "")
                width = int(constant.group(1))
                digits = digits.rjust(width, "0")[-width:]
                bits += [f"1'b{digit}" for digit in digits]
            elif len(element) == 1 and re.fullmatch(r"\d+'[hHdDoO].*", element[0]):
                raise NetlistError(f"constant {element[0]} is not binary")
            elif len(element) == 1:
                name = plain_name(element[0])
                width = module.widths.get(name)
                if width is None:
                    bits.append(written_name(name))
                else:
                    high, low = width
                    step = -1 if high >= low else 1
                    bits += [f"{written_name(name)}[{bit}]" for bit in range(high, low + step, step)]
            elif len(element) == 4 and element[1] == "[" and element[3] == "]":
                bits.append(f"{written_name(plain_name(element[0]))}[{element[2]}]")
            elif len(element) == 6 and element[1] == "[" and element[3] == ":" and element[5] == "]":
                high, low = int(element[2]), int(element[4])
                step = -1 if high >= low else 1
                bits += [f"{written_name(plain_name(element[0]))}[{bit}]" for bit in range(high, low + step, step)]
            else:
                raise NetlistError(f"can't read the element {' '.join(element)}")
        return bits

    # SITES
    # A site is the instance path, joined with '/', and the pin. Names may hold any character but
    # whitespace, so the path is matched against the instances of each level in turn.
    def resolve(self, top, site):
        path, _, pin = site.rpartition("/")
        module = self.modules[top]
        hierarchy = []
        while True:
            instances = self.instances(module)
            if path in instances:
                break
            for cut in [index for index, char in enumerate(path) if char == "/"]:
                head = path[:cut]
                if head in instances and instances[head][0] in self.modules:
                    hierarchy.append(head)
                    module = self.modules[instances[head][0]]
                    path = path[cut + 1:]
                    break
            else:
                raise NetlistError(f"site {site}: no instance {path} in {module.name}")
        match = re.fullmatch(r"(.+?)\[(\d+)\]", pin)
        cell = instances[path][0]
        if match and not self.has_pin(cell, pin):
            pin, bit = match.group(1), int(match.group(2))
        else:
            bit = None
        self.pin_direction(cell, pin)
        return hierarchy, module.name, path, pin, bit

    def has_pin(self, cell, pin):
        if cell in self.modules:
            return any(name == pin for _, name, _ in self.modules[cell].ports)
        return pin in self.model_pins.get(cell, {})

    # INJECTION POINTS
    # An output pin drives a new net, and the old net takes either it or the fault's value. An input
    # pin alone reads a new net, so the other loads of the old net are not affected.
    def injection_point(self, module_name, instance, pin, bit):
        key = (module_name, instance, pin, bit)
        if key in self.points:
            return self.points[key]
        module = self.modules[module_name]
        number = len(self.points)
        self.points[key] = number
        good = f"{PREFIX}good_{number}"
        faulty = f"{PREFIX}net_{number}"
        force = f"{PREFIX}force_{number}"
        value = f"{PREFIX}value_{number}"

        cell, connections = self.replaced.get((module_name, instance)) or self.statement(module, instance)
        direction = self.pin_direction(cell, pin)
        connected = [index for index, (name, _) in enumerate(connections) if name == pin]
        if connected:
            index = connected[0]
            bits = self.expression_bits(module, connections[index][1])
        else:
            connections.append((pin, []))
            index = len(connections) - 1
            bits = []
        if bit is None:
            if len(bits) > 1:
                raise NetlistError(f"pin {pin} of {instance} has {len(bits)} bits and the site names none")
            position = 0
            if not bits:
                bits = [None]
        else:
            if bit >= len(bits):
                raise NetlistError(f"pin {pin} of {instance} has {len(bits)} bits, not bit {bit}")
            position = len(bits) - 1 - bit
        original = bits[position]

        declarations = self.declarations.setdefault(module_name, [])
        assigns = self.assigns.setdefault(module_name, [])
        declarations += [f" wire {good};\n", f" wire {faulty};\n", f" reg {force} = 1'b0;\n",
                         f" reg {value} = 1'b0;\n"]
        assigns.append(f" assign {faulty} = {force} ? {value} : {good};\n")
        if direction == "output":
            bits[position] = good
            if original is not None:
                assigns.append(f" assign {original} = {faulty};\n")
        elif direction == "input":
            unconnected = "1'bz"
            bits[position] = faulty
            assigns.append(f" assign {good} = {original if original is not None else unconnected};\n")
        else:
            raise NetlistError(f"pin {pin} of {instance} is {direction}")
        expression = bits[0] if len(bits) == 1 else "{" + ", ".join(bits) + "}"
        connections[index] = (pin, [expression])
        self.replaced[(module_name, instance)] = (cell, connections)
        return number

    def write(self, folder):
        paths = []
        edits = {}
        for (module_name, instance), (cell, connections) in self.replaced.items():
            module = self.modules[module_name]
            _, start, end = self.instances(module)[instance]
            pins = ",\n    ".join(f".{written_name(pin)}({render(expression)})" for pin, expression in connections)
            edits.setdefault(module.source, {})[start] = (end, f" {cell} {written_name(instance)} ({pins});\n")
        for module_name in self.declarations:
            module = self.modules[module_name]
            inserts = edits.setdefault(module.source, {})
            inserts[(module.header_end, "after")] = self.declarations[module_name]
            inserts[(module.last, "before")] = self.assigns[module_name]
        for source, lines in enumerate(self.files):
            path = Path(folder) / f"netlist_{source}.v"
            changes = edits.get(source, {})
            with open(path, "w") as out:
                number = 0
                while number < len(lines):
                    if (number, "before") in changes:
                        out.writelines(changes[(number, "before")])
                    if number in changes:
                        end, text = changes[number]
                        out.write(text)
                        number = end + 1
                        continue
                    out.write(lines[number])
                    if (number, "after") in changes:
                        out.writelines(changes[(number, "after")])
                    number += 1
            paths.append(str(path))
        return paths
