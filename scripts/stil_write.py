#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
import time
from pathlib import Path

CLOCKS = ("clk_core", "clk_ring", "tck")
RESETS = ("rst_core_n", "rst_ring_n", "trst_n")
SCAN_ENABLE = "scan_en"
TEST_MODE = "test_mode"
CAPTURE_PERIOD_PS = {"clk_core": 709, "clk_ring": 4000, "tck": 20000}

DRIVE = str.maketrans("01X", "01N")
STROBE = str.maketrans("01X", "LHX")
RUN = re.compile(r"(.)\1*")


class Failed(Exception):
    pass


# PORTS
# The top's port bits are read from its netlist, or from its RTL, whose header is ANSI.
def strip_comments(text):
    return re.sub(r"//[^\n]*", " ", re.sub(r"/\*.*?\*/", " ", text, flags=re.S))


def closing(text, start):
    depth = 1
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    return None


def port_list(text):
    position = 0
    while match := re.match(r"\s*import\b[^;]*;", text[position:]):
        position += match.end()
    if match := re.match(r"\s*#\s*\(", text[position:]):
        end = closing(text, position + match.end())
        if end is None:
            return None
        position = end + 1
    rest = text[position:]
    if re.match(r"\s*;", rest):
        return []
    match = re.match(r"\s*\(", rest)
    if not match:
        if rest.strip():
            raise Failed(f"cannot read the module header at '{rest.strip()[:40]}'")
        return None
    start = position + match.end()
    end = closing(text, start)
    if end is None:
        return None
    return [item.strip() for item in text[start:end].split(",") if item.strip()]


def bit_names(name, ranges):
    if not ranges:
        return [name]
    if len(ranges) > 1:
        raise Failed(f"port {name} has more than one range")
    match = re.fullmatch(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", ranges[0])
    if not match:
        raise Failed(f"port {name} has a range that is not a number, {ranges[0]}")
    low, high = sorted((int(match.group(1)), int(match.group(2))))
    return [f"{name}[{index}]" for index in range(low, high + 1)]


def declaration(words, direction=None, ranges=()):
    if words and words[0] in ("input", "output", "inout"):
        direction, ranges = words[0], ()
        words = words[1:]
    own = [word for word in words if word.startswith("[")]
    names = [word for word in words if not word.startswith("[")
             and word not in ("logic", "wire", "reg", "var", "signed", "unsigned", "tri")]
    return direction, own or list(ranges), names


def read_ports(path, top):
    module = re.compile(rf"\s*module\s+{re.escape(top)}\b(.*)", re.S)
    header = None
    buffer = ""
    body = {}
    pending = ""
    found = False
    try:
        with open(path) as file:
            for line in file:
                if not found:
                    match = module.match(line)
                    if match:
                        found = True
                        buffer = match.group(1)
                        header = port_list(strip_comments(buffer))
                    continue
                if header is None:
                    buffer += line
                    header = port_list(strip_comments(buffer))
                    continue
                text = line.split("//")[0]
                start = text.lstrip()[:9]
                if start.startswith("endmodule"):
                    break
                if pending or start.startswith(("input", "output", "inout")):
                    pending += text
                    if ";" in pending:
                        words = re.findall(r"\[[^\]]*\]|[A-Za-z_][\w$]*", pending.split(";")[0])
                        direction, ranges, names = declaration(words)
                        for name in names:
                            body[name] = (direction, ranges)
                        pending = ""
    except OSError as error:
        raise Failed(f"cannot read {path} ({error.strerror})")
    if not found:
        raise Failed(f"{path} has no module {top}")
    if header is None:
        raise Failed(f"{path}: the header of {top} does not end")

    ports = []
    items = [re.findall(r"\[[^\]]*\]|[A-Za-z_][\w$]*", item.split("=")[0]) for item in header]
    if any(words and words[0] in ("input", "output", "inout") for words in items):
        direction, ranges = None, []
        for words in items:
            direction, ranges, names = declaration(words, direction, ranges)
            if direction is None:
                raise Failed(f"{path}: port {names[-1] if names else '?'} of {top} has no direction")
            ports += [(bit, direction) for name in names for bit in bit_names(name, ranges)]
    else:
        for words in items:
            name = words[-1] if words else ""
            if name not in body:
                raise Failed(f"{path}: port {name} of {top} has no direction")
            direction, ranges = body[name]
            ports += [(bit, direction) for bit in bit_names(name, ranges)]
    if not ports:
        raise Failed(f"{path}: {top} has no ports")
    directions = {"input": "In", "output": "Out", "inout": "InOut"}
    return [(bit, directions[kind]) for bit, kind in ports]


# PATTERNS
class Pattern:
    def __init__(self, number, procedure, loads, force, measure, unloads):
        self.number = number
        self.procedure = procedure
        self.loads = loads
        self.force = force
        self.measure = measure
        self.unloads = unloads


class Patterns:
    def __init__(self, path):
        self.path = path
        try:
            self.file = open(path)
        except OSError as error:
            raise Failed(f"cannot read {path} ({error.strerror})")
        self.number = 0
        self.design = self.record("design", 1)[0]
        self.boundary = self.record("boundary", 1)[0]
        if self.boundary not in ("forced", "x"):
            self.fail(f"boundary {self.boundary}")
        self.chains = {}
        for _ in range(self.count("chains")):
            index, length, scan_in, scan_out = self.record("chain", 4)
            if not index.isdigit() or not length.isdigit() or int(length) == 0 or int(index) in self.chains:
                self.fail("a chain record with a bad index or length")
            self.chains[int(index)] = (int(length), scan_in, scan_out)
        self.inputs = [self.record("input", 1)[0] for _ in range(self.count("inputs"))]
        self.outputs = [self.record("output", 1)[0] for _ in range(self.count("outputs"))]
        self.procedures = {}
        words = self.words()
        while words[0] == "procedure":
            if len(words) != 5 or words[2] not in ("stuck", "transition") or not words[4].isdigit():
                self.fail("a procedure record that is not NAME stuck|transition CLOCK PULSES")
            self.procedures[words[1]] = (words[2], words[3], int(words[4]))
            words = self.words()
        if words[0] != "patterns" or len(words) != 2 or not words[1].isdigit():
            self.fail(f"'{' '.join(words)}' where the pattern count was expected")
        self.total = int(words[1])

    def fail(self, message):
        raise Failed(f"{self.path} line {self.number}: {message}")

    def words(self):
        line = self.file.readline()
        self.number += 1
        if not line:
            self.fail("the file ends early")
        return line.rstrip("\n").split(" ")

    def record(self, key, fields):
        words = self.words()
        if words[0] != key or len(words) != fields + 1:
            self.fail(f"'{' '.join(words)[:60]}' where a {key} record was expected")
        return words[1:]

    def count(self, key):
        value = self.record(key, 1)[0]
        if not value.isdigit():
            self.fail(f"{key} {value}")
        return int(value)

    def vector(self, key, width, allowed):
        words = self.words()
        bits = words[1] if len(words) > 1 else ""
        if words[0] != key or len(words) > 2 or len(bits) != width or not set(bits) <= allowed:
            self.fail(f"a {key} record of {width} characters from {''.join(sorted(allowed))} was expected")
        return bits

    def chain_bits(self, key, allowed):
        found = {}
        for _ in self.chains:
            words = self.words()
            if words[0] != key or len(words) != 3 or not words[1].isdigit():
                self.fail(f"a {key} record was expected")
            index = int(words[1])
            if index not in self.chains or index in found:
                self.fail(f"{key} of chain {index}, which is unknown or given twice")
            if len(words[2]) != self.chains[index][0] or not set(words[2]) <= allowed:
                self.fail(f"{key} of chain {index} is not {self.chains[index][0]} characters from {''.join(sorted(allowed))}")
            found[index] = words[2]
        return found

    def __iter__(self):
        for number in range(self.total):
            words = self.words()
            while words == ["end"]:
                words = self.words()
            if words[0] != "pattern" or len(words) != 3 or words[1] != str(number):
                self.fail(f"pattern {number} was expected")
            if words[2] not in self.procedures:
                self.fail(f"procedure {words[2]} is not declared")
            loads = self.chain_bits("load", {"0", "1"})
            force = self.vector("force", len(self.inputs), {"0", "1", "X"})
            measure = self.vector("measure", len(self.outputs), {"0", "1", "X"})
            unloads = self.chain_bits("unload", {"0", "1", "X"})
            yield Pattern(number, words[2], loads, force, measure, unloads)
        if self.words() != ["end"]:
            self.fail("'end' was expected after the last pattern")
        if self.file.read().strip():
            self.fail("lines follow the closing 'end'")
        self.file.close()


# CHAINS AT THE TOP
class Chain:
    def __init__(self, index, length, scan_in, scan_out, source):
        self.index = index
        self.length = length
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.source = source              # chain of patterns.txt, or None for a chain loaded with 0


def read_chain_report(text):
    path, _, offsets = text.partition(":")
    offsets = [int(value) for value in offsets.split(",")] if offsets else [0]
    lengths = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failed(f"cannot read {path} ({error.strerror})")
    rows = [line.split() for line in lines if re.match(r"\d+\s+\d+\s", line)]
    stated = [line.split() for line in lines if line.startswith("chains ")]
    if not rows or not stated or int(stated[0][1]) != len(rows):
        raise Failed(f"{path} is not a complete chain report")
    for offset in offsets:
        for row in rows:
            lengths[offset + int(row[0])] = int(row[1])
    return lengths


def renumbered(pin, offset):
    match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
    if not match:
        raise Failed(f"scan pin {pin} is not a bus bit")
    return f"{match.group(1)}[{offset + int(match.group(2))}]"


def bus_bits(ports, pin):
    bus = pin.split("[")[0]
    return [name for name, _ in ports if name.split("[")[0] == bus]


def top_chains(args, patterns, ports):
    directions = dict(ports)
    chains = []
    if args.set == "top":
        for index, (length, scan_in, scan_out) in sorted(patterns.chains.items()):
            chains.append(Chain(index, length, scan_in, scan_out, index))
    else:
        if not args.copies:
            raise Failed("the partition set needs --copies")
        for offset in (int(value) for value in args.copies.split(",")):
            for index, (length, scan_in, scan_out) in sorted(patterns.chains.items()):
                chains.append(Chain(offset + index, length, renumbered(scan_in, offset),
                                    renumbered(scan_out, offset), index))
        taken = {chain.scan_in for chain in chains}
        scan_out_bus = chains[0].scan_out.split("[")[0]
        own = {}
        for report in args.chains:
            own.update(read_chain_report(report))
        for pin in bus_bits(ports, chains[0].scan_in):
            if pin in taken:
                continue
            index = int(re.fullmatch(r".+\[(\d+)\]", pin).group(1))
            if index not in own:
                raise Failed(f"no chain report gives the length of chain {index} ({pin})")
            chains.append(Chain(index, own[index], pin, f"{scan_out_bus}[{index}]", None))
        chains.sort(key=lambda chain: chain.index)

    indices = [chain.index for chain in chains]
    if len(set(indices)) != len(indices):
        raise Failed("two chains share an index")
    for chain in chains:
        if directions.get(chain.scan_in) != "In" or directions.get(chain.scan_out) != "Out":
            raise Failed(f"chain {chain.index} runs from {chain.scan_in} to {chain.scan_out}, "
                         "which are not an input and an output of the top")
    for pins in ({chain.scan_in for chain in chains}, {chain.scan_out for chain in chains}):
        unused = sorted(set(bus_bits(ports, next(iter(pins)))) - pins)
        if unused:
            raise Failed(f"{len(unused)} scan pins carry no chain, such as {unused[0]}")
    return chains


# STIL TEXT
def packed(text):
    words = []
    literal = ""
    for match in RUN.finditer(text):
        run = match.group(0)
        if len(run) > 8:
            if literal:
                words.append(literal)
                literal = ""
            words.append(f"\\r{len(run)} {run[0]}")
        else:
            literal += run
    if literal:
        words.append(literal)
    return " ".join(words)


def signal_list(names):
    quoted = [f'"{name}"' for name in names]
    lines = [" + ".join(quoted[start:start + 6]) for start in range(0, len(quoted), 6)]
    return "'" + " +\n    ".join(lines) + "'"


def nanoseconds(picoseconds):
    return f"'{picoseconds / 1000:g}ns'"


def write_definitions(out, args, patterns, ports, chains, groups, clocks):
    outputs = groups["all_outputs"]
    procedures = patterns.procedures
    at_speed = sorted({clock for kind, clock, pulses in procedures.values() if kind == "transition"})

    out.write("STIL 1.0;\n\n")
    out.write("// Scan data is written in shift order. The first character of a load is applied at scan_in on the\n"
              "// first shift cycle and ends in the element next to scan_out, and the first character of an unload\n"
              "// is strobed at scan_out before the first rising edge and shows the element next to scan_out.\n"
              "// The shift runs for the longest chain, so a shorter chain's load fills the last cycles of the\n"
              "// shift and its unload the first ones. Inversions along a chain are already in the data.\n\n")
    out.write("Header {\n")
    out.write(f'  Title "{args.top} scan patterns, {args.set} set";\n')
    out.write(f'  Source "{args.patterns}";\n')
    out.write("}\n\n")

    # SIGNALS
    out.write("Signals {\n")
    for name, kind in ports:
        out.write(f'  "{name}" {kind};\n')
    out.write("}\n\n")

    out.write("SignalGroups {\n")
    for name, members in groups.items():
        out.write(f'  "{name}" = {signal_list(members)};\n')
    out.write("}\n\n")

    out.write("ScanStructures {\n")
    for chain in chains:
        out.write(f'  ScanChain "chain{chain.index}" {{ ScanLength {chain.length}; ScanIn "{chain.scan_in}"; '
                  f'ScanOut "{chain.scan_out}"; ScanInversion 0; }}\n')
    out.write("}\n\n")

    # TIMING
    # Every clock pulse ends at 0 ns of the next cycle, which keeps the shift clock high for the
    # second half of the period as the shift constraints time it. Inputs change 1 ns later, so
    # scan_en never moves on a falling edge, where the test port's falling-edge flop and the
    # lockup latches take their data.
    out.write("Timing {\n")
    out.write('  WaveformTable "shift" {\n')
    out.write("    Period '10ns';\n")
    out.write("    Waveforms {\n")
    out.write("      \"data_inputs\" { 01N { '1ns' D/U/N; } }\n")
    out.write("      \"clocks\" { 0 { '0ns' D; } P { '0ns' D; '5ns' U; } }\n")
    out.write("      \"all_outputs\" { LHX { '0ns' X; '4ns' L/H/X; } }\n")
    out.write("    }\n  }\n")
    # A stuck-at capture pulse is 10 ns wide, half the test port's capture period, so its
    # falling-edge flop has the same half cycle as in function. Outputs are strobed before it.
    out.write('  WaveformTable "capture" {\n')
    out.write("    Period '40ns';\n")
    out.write("    Waveforms {\n")
    out.write("      \"data_inputs\" { 01N { '1ns' D/U/N; } }\n")
    out.write("      \"clocks\" { 0 { '0ns' D; } P { '0ns' D; '25ns' U; '35ns' D; } }\n")
    out.write("      \"all_outputs\" { LHX { '0ns' X; '20ns' L/H/X; } }\n")
    out.write("    }\n  }\n")
    for pulsed in at_speed:
        if pulsed not in clocks:
            raise Failed(f"the top has no clock {pulsed} for an at-speed procedure")
        period = CAPTURE_PERIOD_PS[pulsed]
        edges = [20000, 20000 + period / 2, 20000 + period, 20000 + 1.5 * period]
        length = math.ceil((edges[-1] + 10000) / 10000) * 10000
        out.write(f'  WaveformTable "at_speed_{pulsed}" {{\n')
        out.write(f"    Period {nanoseconds(length)};\n")
        out.write("    Waveforms {\n")
        out.write("      \"data_inputs\" { 01N { '1ns' D/U/N; } }\n")
        for clock in clocks:
            if clock == pulsed:
                events = " ".join(f"{nanoseconds(edge)} {event};" for edge, event in zip(edges, "UDUD"))
                out.write(f"      \"{clock}\" {{ 0 {{ '0ns' D; }} P {{ '0ns' D; {events} }} }}\n")
            else:
                out.write(f"      \"{clock}\" {{ 0 {{ '0ns' D; }} }}\n")
        out.write("      \"all_outputs\" { X { '0ns' X; } }\n")
        out.write("    }\n  }\n")
    out.write("}\n\n")

    out.write('PatternBurst "scan_burst" {\n  PatList { "scan"; }\n}\n\n')
    out.write('PatternExec {\n  PatternBurst "scan_burst";\n}\n\n')

    # PROCEDURES
    held = groups.get("held_inputs", [])
    held_values = "".join("1" if name in RESETS else "0" for name in held)
    quiet = f'"all_outputs" = {packed("X" * len(outputs))};'
    idle = " ".join(f'"{clock}" = 0;' for clock in clocks)
    out.write("Procedures {\n")
    out.write('  "load_unload" {\n')
    out.write('    W "shift";\n')
    out.write(f'    C {{ "{SCAN_ENABLE}" = 1; "{TEST_MODE}" = 1; {quiet} }}\n')
    out.write("    Shift {\n      V {\n")
    for chain in chains:
        out.write(f'        "{chain.scan_in}" = #;\n')
    for chain in chains:
        out.write(f'        "{chain.scan_out}" = #;\n')
    out.write(f'        "clocks" = {"P" * len(clocks)};\n')
    out.write("      }\n    }\n  }\n")
    for name, (kind, pulsed, pulses) in procedures.items():
        if pulsed not in clocks:
            raise Failed(f"procedure {name} pulses {pulsed}, which the top lacks")
        if (kind, pulses) not in (("stuck", 1), ("transition", 2)):
            raise Failed(f"procedure {name} is {kind} with {pulses} pulses, which no waveform table gives")
        out.write(f'  "{name}" {{\n')
        out.write(f'    W "{"capture" if kind == "stuck" else "at_speed_" + pulsed}";\n')
        condition = f'"{SCAN_ENABLE}" = 0; "{TEST_MODE}" = 1; {idle} {quiet}'
        if held:
            condition += f' "held_inputs" = {packed(held_values)};'
        out.write(f"    C {{ {condition} }}\n")
        vector = []
        if patterns.inputs:
            vector.append(f'"forced_inputs" = {packed("#" * len(patterns.inputs))};')
        if patterns.outputs and kind == "stuck":
            vector.append(f'"strobed_outputs" = {packed("#" * len(patterns.outputs))};')
        vector.append(f'"{pulsed}" = P;')
        out.write(f"    V {{ {' '.join(vector)} }}\n")
        out.write("  }\n")
    out.write("}\n\n")

    # The resets are held inactive from the start, although test_mode blocks them as well.
    setup = "".join("1" if name in (TEST_MODE,) + RESETS else "0" for name in groups["data_inputs"])
    out.write("MacroDefs {\n")
    out.write('  "test_setup" {\n')
    out.write('    W "shift";\n')
    out.write(f"    C {{ {quiet} }}\n")
    out.write(f'    V {{ "data_inputs" = {packed(setup)}; "clocks" = {"0" * len(clocks)}; }}\n')
    out.write("  }\n")
    out.write("}\n\n")
    return quiet


def write_patterns(out, patterns, chains, quiet, clocks):
    unmeasured = {chain.index: "X" * chain.length for chain in chains}
    unloaded_x = {chain.index: packed(unmeasured[chain.index]) for chain in chains}
    zeros = {chain.index: packed("0" * chain.length) for chain in chains}

    def shift(label, loads, unloads):
        lines = [f'  "{label}": Call "load_unload" {{\n']
        for chain in chains:
            value = zeros[chain.index] if chain.source is None or loads is None else loads[chain.source]
            lines.append(f'    "{chain.scan_in}" = {value};\n')
        for chain in chains:
            if chain.source is None or unloads is None:
                value = unloaded_x[chain.index]
            else:
                value = unloads[chain.source].translate(STROBE)
            lines.append(f'    "{chain.scan_out}" = {value};\n')
        lines.append("  }\n")
        out.write("".join(lines))

    out.write('Pattern "scan" {\n')
    out.write('  W "shift";\n')
    out.write('  "setup": Macro "test_setup";\n')
    previous = None
    count = 0
    for pattern in patterns:
        shift(f"pattern {pattern.number}", pattern.loads, previous)
        kind = patterns.procedures[pattern.procedure][0]
        if kind == "transition" and set(pattern.measure) - {"X"}:
            raise Failed(f"pattern {pattern.number} measures outputs in a transition procedure")
        data = []
        if patterns.inputs:
            data.append(f'"forced_inputs" = {pattern.force.translate(DRIVE)};')
        if patterns.outputs and kind == "stuck":
            data.append(f'"strobed_outputs" = {pattern.measure.translate(STROBE)};')
        call = f'Call "{pattern.procedure}"'
        out.write(f"  {call} {{ {' '.join(data)} }}\n" if data else f"  {call};\n")
        previous = pattern.unloads
        count += 1
    if previous is not None:
        shift("end", None, previous)
    out.write(f'  V {{ "clocks" = {"0" * len(clocks)}; {quiet} }}\n')
    out.write("}\n")
    return count


def main():
    parser = argparse.ArgumentParser(description="Writes the scan patterns of a generator run as STIL at the top's pins.")
    parser.add_argument("--set", choices=("top", "partition"), required=True)
    parser.add_argument("--patterns", required=True, help="the generator's patterns.txt")
    parser.add_argument("--netlist", required=True, help="the top's final netlist or its RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--copies", help="first top chain of each partition copy (partition set)")
    parser.add_argument("--chains", action="append", default=[], metavar="REPORT[:OFFSET,...]",
                        help="chain report of the top's chains outside the copies (partition set)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    started = time.time()
    out_path = Path(args.out)
    partial = out_path.with_name(out_path.name + ".part")

    try:
        ports = read_ports(args.netlist, args.top)
        patterns = Patterns(args.patterns)
        if (patterns.boundary == "x") != (args.set == "partition"):
            raise Failed(f"{args.patterns} has boundary {patterns.boundary}, which the {args.set} set does not take")
        chains = top_chains(args, patterns, ports)
        names = dict(ports)
        clocks = [clock for clock in CLOCKS if names.get(clock) == "In"]
        for pin in patterns.inputs + patterns.outputs:
            if pin not in names:
                raise Failed(f"{pin} of {args.patterns} is not a port of {args.top}")
        for control in (SCAN_ENABLE, TEST_MODE):
            if names.get(control) != "In":
                raise Failed(f"{args.top} has no input {control}")
        scan_pins = {chain.scan_in for chain in chains}
        procedural = [pin for pin in patterns.inputs if pin in scan_pins or pin in clocks or pin in (SCAN_ENABLE, TEST_MODE)]
        if procedural:
            raise Failed(f"{args.patterns} forces {procedural[0]}, which the procedures drive")

        # GROUPS
        inputs = [name for name, kind in ports if kind == "In"]
        outputs = [name for name, kind in ports if kind == "Out"]
        scan_ins = [chain.scan_in for chain in chains]
        scan_outs = [chain.scan_out for chain in chains]
        groups = {"all_inputs": inputs, "all_outputs": outputs, "scan_ins": scan_ins, "scan_outs": scan_outs}
        if patterns.inputs:
            groups["forced_inputs"] = patterns.inputs
        if patterns.outputs:
            groups["strobed_outputs"] = patterns.outputs
        groups["clocks"] = clocks
        groups["data_inputs"] = [name for name in inputs if name not in clocks]
        fixed = set(clocks) | set(scan_ins) | set(patterns.inputs) | {SCAN_ENABLE, TEST_MODE}
        held = [name for name in inputs if name not in fixed]
        if held:
            groups["held_inputs"] = held

        out_path.parent.mkdir(parents=True, exist_ok=True)
        with open(partial, "w", buffering=1 << 20) as out:
            quiet = write_definitions(out, args, patterns, ports, chains, groups, clocks)
            count = write_patterns(out, patterns, chains, quiet, clocks)
        os.replace(partial, out_path)
    except Failed as error:
        partial.unlink(missing_ok=True)
        print(f"stil: FAIL {error}")
        return 1

    size = out_path.stat().st_size
    longest = max(chain.length for chain in chains)
    print(f"stil: {out_path}: {count} patterns, {len(chains)} chains up to {longest} bits, "
          f"{size / 1e6:.1f} MB in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
