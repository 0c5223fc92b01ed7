import re
from dataclasses import dataclass, field


class FormatError(Exception):
    pass


@dataclass
class Chain:
    index: int
    length: int
    scan_in: str
    scan_out: str


@dataclass
class Procedure:
    name: str
    kind: str
    clock: str
    pulses: int


@dataclass
class Pattern:
    number: int
    procedure: str
    loads: dict = field(default_factory=dict)
    unloads: dict = field(default_factory=dict)
    force: str = ""
    measure: str = ""


@dataclass
class PatternSet:
    design: str
    boundary: str
    chains: list
    inputs: list
    outputs: list
    procedures: dict
    patterns: list

    @property
    def longest(self):
        return max(chain.length for chain in self.chains)


@dataclass
class Fault:
    group: int
    model: str
    site: str
    fault_class: str
    pattern: int
    observe: list
    line: int


# PATTERN FILE
def read_patterns(path):
    lines = [line.rstrip("\n") for line in open(path)]
    position = 0

    def take(keyword, count):
        nonlocal position
        if position >= len(lines):
            raise FormatError(f"{path}: ends where '{keyword}' is due")
        fields = lines[position].split(" ")
        if fields[0] != keyword or len(fields) != count + 1:
            raise FormatError(f"{path}:{position + 1}: expected '{keyword}' with {count} fields: "
                              f"{lines[position]!r}")
        position += 1
        return fields[1:]

    def number(text, what):
        if not re.fullmatch(r"\d+", text):
            raise FormatError(f"{path}:{position}: {what} is not a number: {text!r}")
        return int(text)

    def bits(text, length, allowed, what):
        if len(text) != length or set(text) - set(allowed):
            raise FormatError(f"{path}:{position}: {what} needs {length} characters of {allowed}: "
                              f"{text[:40]!r}")
        return text

    # With no forced inputs or outputs the line may end after its keyword.
    def take_bits(keyword, length, allowed):
        nonlocal position
        if length == 0 and position < len(lines) and lines[position] in (keyword, keyword + " "):
            position += 1
            return ""
        return bits(take(keyword, 1)[0], length, allowed, keyword)

    design = take("design", 1)[0]
    boundary = take("boundary", 1)[0]
    if boundary not in ("forced", "x"):
        raise FormatError(f"{path}: boundary {boundary}")

    chains = []
    for index in range(number(take("chains", 1)[0], "chain count")):
        fields = take("chain", 4)
        chain = Chain(number(fields[0], "chain"), number(fields[1], "length"), fields[2], fields[3])
        if chain.index != index or chain.length == 0:
            raise FormatError(f"{path}:{position}: chain {fields[0]} out of order or empty")
        chains.append(chain)
    if not chains:
        raise FormatError(f"{path}: no chains")

    inputs = [take("input", 1)[0] for _ in range(number(take("inputs", 1)[0], "input count"))]
    outputs = [take("output", 1)[0] for _ in range(number(take("outputs", 1)[0], "output count"))]
    if boundary == "x" and (inputs or outputs):
        raise FormatError(f"{path}: boundary x with forced inputs or outputs")

    procedures = {}
    while position < len(lines) and lines[position].startswith("procedure "):
        name, kind, clock, pulses = take("procedure", 4)
        pulses = number(pulses, "pulse count")
        if (kind, pulses) not in (("stuck", 1), ("transition", 2)):
            raise FormatError(f"{path}:{position}: procedure {name} is {kind} with {pulses} pulses")
        procedures[name] = Procedure(name, kind, clock, pulses)
    if not procedures:
        raise FormatError(f"{path}: no procedures")

    patterns = []
    count = number(take("patterns", 1)[0], "pattern count")
    for expected_number in range(count):
        fields = take("pattern", 2)
        pattern = Pattern(number(fields[0], "pattern"), fields[1])
        if pattern.number != expected_number or pattern.procedure not in procedures:
            raise FormatError(f"{path}:{position}: pattern {fields[0]} out of order or with an "
                              f"unknown procedure {fields[1]}")
        for chain in chains:
            fields = take("load", 2)
            if number(fields[0], "chain") != chain.index:
                raise FormatError(f"{path}:{position}: load of chain {fields[0]} out of order")
            pattern.loads[chain.index] = bits(fields[1], chain.length, "01", "load")
        pattern.force = take_bits("force", len(inputs), "01X")
        pattern.measure = take_bits("measure", len(outputs), "01X")
        for chain in chains:
            fields = take("unload", 2)
            if number(fields[0], "chain") != chain.index:
                raise FormatError(f"{path}:{position}: unload of chain {fields[0]} out of order")
            pattern.unloads[chain.index] = bits(fields[1], chain.length, "01X", "unload")
        take("end", 0)
        patterns.append(pattern)
    if position != len(lines):
        raise FormatError(f"{path}:{position + 1}: text after the last pattern")
    return PatternSet(design, boundary, chains, inputs, outputs, procedures, patterns)


def write_patterns(path, pattern_set):
    lines = [f"design {pattern_set.design}", f"boundary {pattern_set.boundary}",
             f"chains {len(pattern_set.chains)}"]
    lines += [f"chain {c.index} {c.length} {c.scan_in} {c.scan_out}" for c in pattern_set.chains]
    lines.append(f"inputs {len(pattern_set.inputs)}")
    lines += [f"input {name}" for name in pattern_set.inputs]
    lines.append(f"outputs {len(pattern_set.outputs)}")
    lines += [f"output {name}" for name in pattern_set.outputs]
    lines += [f"procedure {p.name} {p.kind} {p.clock} {p.pulses}" for p in pattern_set.procedures.values()]
    lines.append(f"patterns {len(pattern_set.patterns)}")
    for pattern in pattern_set.patterns:
        lines.append(f"pattern {pattern.number} {pattern.procedure}")
        lines += [f"load {index} {bits}" for index, bits in pattern.loads.items()]
        lines.append(f"force {pattern.force}".rstrip())
        lines.append(f"measure {pattern.measure}".rstrip())
        lines += [f"unload {index} {bits}" for index, bits in pattern.unloads.items()]
        lines.append("end")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


# INJECTION FILE
def read_injection(path):
    faults = []
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        if len(fields) != 6:
            raise FormatError(f"{path}:{number}: expected 6 fields: {text!r}")
        group, model, site, fault_class, pattern, observe = fields
        if not group.isdigit() or model not in ("sa0", "sa1", "str", "stf") or "/" not in site:
            raise FormatError(f"{path}:{number}: bad group, model or site: {text!r}")
        if fault_class not in ("DS", "DI", "PT", "UU", "TI", "BL", "RE", "AX", "AP", "ND", "AB"):
            raise FormatError(f"{path}:{number}: unknown class {fault_class}")
        if pattern == "-":
            pattern = None
        elif pattern.isdigit():
            pattern = int(pattern)
        else:
            raise FormatError(f"{path}:{number}: bad pattern {pattern}")
        if fault_class == "DS" and pattern is None:
            raise FormatError(f"{path}:{number}: DS fault without a pattern")
        strobes = []
        for item in observe.split(","):
            chain_bit = re.fullmatch(r"(\d+):(\d+)", item)
            if chain_bit:
                strobes.append((int(chain_bit.group(1)), int(chain_bit.group(2))))
            elif item.startswith("o:") and len(item) > 2:
                strobes.append(item)
            elif item != "-":
                raise FormatError(f"{path}:{number}: bad strobe {item!r}")
        faults.append(Fault(int(group), model, site, fault_class, pattern, strobes, number))
    if not faults:
        raise FormatError(f"{path}: no faults")
    return faults
