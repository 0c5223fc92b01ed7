#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

CLOCKS = ("clk_core", "clk_ring", "tck")
SCAN_ENABLE = "scan_en"
TEST_MODE = "test_mode"
SHIFT_PERIOD_PS = 10000
AT_SPEED_PS = {"clk_core": 709, "clk_ring": 4000, "tck": 20000}
DRIVES = {"D": "0", "U": "1", "N": "X"}
COMPARES = {"L": "0", "H": "1", "X": "X"}


class Failed(Exception):
    pass


# TOKENS
# Quoted names, time expressions and comments may run over lines, so a line that leaves one open
# is joined to the next before it is read.
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | "(?P<string>[^"]*)"
  | '(?P<expr>[^']*)'
  | (?P<punct>[{};=:])
  | (?P<word>[^\s{};=:"'/]+(?:/[^\s{};=:"'/]+)*)
  | (?P<open>/\*|["'])
""", re.X | re.S)


# Most lines of a Pattern block assign one name, and are taken apart at once.
ASSIGNMENT = re.compile(r'\s*"([^"]*)"\s*=\s*([^\s{};=:"\'/\\]+);\s*')


def tokens(path):
    try:
        file = open(path)
    except OSError as error:
        raise Failed(f"cannot read {path} ({error.strerror})")
    buffer = ""
    first = 1
    with file:
        for text in file:
            if not buffer:
                match = ASSIGNMENT.fullmatch(text)
                if match:
                    yield "string", match.group(1), first
                    yield "punct", "=", first
                    yield "word", match.group(2), first
                    yield "punct", ";", first
                    first += 1
                    continue
            buffer += text
            position = 0
            while position < len(buffer):
                match = TOKEN.match(buffer, position)
                if match is None:
                    line = first + buffer.count("\n", 0, position)
                    raise Failed(f"line {line}: unreadable text '{buffer[position:position + 20].strip()}'")
                kind = match.lastgroup
                if kind == "open":
                    break
                if kind not in ("space", "comment"):
                    yield kind, match.group(kind), first + buffer.count("\n", 0, position)
                position = match.end()
            first += buffer.count("\n", 0, position)
            buffer = buffer[position:]
    if buffer.strip():
        raise Failed(f"line {first}: the file ends inside a quote or comment")


# STATEMENTS
# A statement is an optional label, its words and a block of statements or a semicolon. The
# Pattern block is handed out one statement at a time, so that no more than one Call is held.
class Statement:
    __slots__ = ("label", "words", "block", "line")

    def __init__(self, label, words, block, line):
        self.label = label
        self.words = words
        self.block = block
        self.line = line

    def keyword(self):
        return self.words[0][1] if self.words else ""

    def text(self):
        return " ".join(word[1] for word in self.words)[:60]


CLOSE = object()


class Parser:
    def __init__(self, stream):
        self.stream = stream
        self.ahead = []

    def next(self):
        return self.ahead.pop() if self.ahead else next(self.stream, None)

    def statement(self, lazy=()):
        token = self.next()
        if token is None:
            return None
        if token[:2] == ("punct", "}"):
            return CLOSE
        line = token[2]
        label = None
        following = self.next()
        if token[0] in ("string", "word") and following is not None and following[:2] == ("punct", ":"):
            label = token[1]
            token = self.next()
        elif following is not None:
            self.ahead.append(following)
        words = []
        while True:
            if token is None:
                raise Failed(f"line {line}: the file ends inside a statement")
            if token[0] == "punct" and token[1] == ";":
                return Statement(label, words, None, line)
            if token[0] == "punct" and token[1] == "{":
                if words and words[0][1] in lazy:
                    return Statement(label, words, self.items(), line)
                return Statement(label, words, list(self.items()), line)
            if token[0] == "punct" and token[1] in "}:":
                raise Failed(f"line {token[2]}: unexpected '{token[1]}'")
            words.append(token)
            token = self.next()

    def items(self):
        while True:
            statement = self.statement()
            if statement is None:
                raise Failed("the file ends inside a block")
            if statement is CLOSE:
                return
            yield statement


def unparsed(statement, where):
    return Failed(f"line {statement.line}: unparsed statement in {where}: {statement.text() or statement.label}")


def name_of(token, statement):
    if token[0] not in ("string", "word"):
        raise Failed(f"line {statement.line}: a name was expected, not '{token[1]}'")
    return token[1]


def simple(statement, where, count):
    if statement.block is not None or len(statement.words) != count + 1:
        raise unparsed(statement, where)
    return [name_of(token, statement) for token in statement.words[1:]]


def picoseconds(expression, line):
    total = 0.0
    for term in expression.split("+"):
        match = re.fullmatch(r"\s*(\d+(?:\.\d*)?|\.\d+)\s*(ps|ns|us)\s*", term)
        if not match:
            raise Failed(f"line {line}: time '{expression}' is not read by this check")
        total += float(match.group(1)) * {"ps": 1, "ns": 1e3, "us": 1e6}[match.group(2)]
    return total


def expand(words, statement):
    parts = []
    repeat = None
    for kind, value, _ in words:
        if kind != "word":
            raise Failed(f"line {statement.line}: '{value}' is not waveform data")
        if value.startswith("\\r"):
            if repeat is not None or not value[2:].isdigit():
                raise Failed(f"line {statement.line}: bad repeat {value}")
            repeat = int(value[2:])
            continue
        if "\\" in value:
            raise Failed(f"line {statement.line}: data escape in '{value[:12]}' is not read by this check")
        parts.append(value * repeat if repeat is not None else value)
        repeat = None
    if repeat is not None or not parts:
        raise Failed(f"line {statement.line}: an assignment without data")
    return "".join(parts)


def assignment(statement):
    words = statement.words
    if statement.block is not None or len(words) < 3 or words[1][:2] != ("punct", "=") or statement.label:
        raise unparsed(statement, "an assignment block")
    return name_of(words[0], statement), expand(words[2:], statement)


# DEFINITIONS
class Table:
    def __init__(self, name):
        self.name = name
        self.period = None
        self.waves = {}                  # signal -> WFC -> [(ps, event)]


class Stil:
    def __init__(self):
        self.signals = {}
        self.groups = {}
        self.chains = {}
        self.tables = {}
        self.procedures = {}
        self.macros = {}
        self.bursts = {}
        self.executed = []
        self.pattern = None

    def members(self, name, line):
        if name in self.signals:
            return [name]
        if name in self.groups:
            return self.groups[name]
        raise Failed(f"line {line}: {name} is neither a signal nor a group")

    def read(self, path):
        parser = Parser(tokens(path))
        first = parser.statement()
        if first in (None, CLOSE) or [word[1] for word in first.words] != ["STIL", "1.0"] or first.block is not None:
            raise Failed("the file does not begin with 'STIL 1.0;'")
        readers = {"Header": self.header, "Signals": self.read_signals, "SignalGroups": self.read_groups,
                   "ScanStructures": self.read_scan, "Timing": self.read_timing,
                   "PatternBurst": self.read_burst, "PatternExec": self.read_exec,
                   "Procedures": self.read_procedures, "MacroDefs": self.read_macros}
        while True:
            statement = parser.statement(lazy=("Pattern",))
            if statement is None:
                raise Failed("the file has no Pattern block")
            if statement is CLOSE:
                raise Failed("unexpected '}' at the top level")
            if statement.block is None or statement.label:
                raise unparsed(statement, "the top level")
            keyword = statement.keyword()
            if keyword == "Pattern" and len(statement.words) == 2:
                self.pattern = name_of(statement.words[1], statement)
                return parser, statement.block
            if keyword not in readers:
                raise unparsed(statement, "the top level")
            readers[keyword](statement)

    def header(self, statement):
        for item in statement.block:
            if item.keyword() not in ("Title", "Source", "Date") or item.block is not None:
                raise unparsed(item, "Header")

    def read_signals(self, statement):
        for item in statement.block:
            kind = simple(item, "Signals", 1)[0]
            name = name_of(item.words[0], item)
            if kind not in ("In", "Out", "InOut") or name in self.signals:
                raise unparsed(item, "Signals")
            self.signals[name] = kind

    def read_groups(self, statement):
        for item in statement.block:
            words = item.words
            if item.block is not None or len(words) != 3 or words[1][:2] != ("punct", "=") or words[2][0] != "expr":
                raise unparsed(item, "SignalGroups")
            names = []
            for part in re.split(r"\s*\+\s*", words[2][1].strip()):
                match = re.fullmatch(r'"([^"]+)"|([A-Za-z_][\w\[\]]*)', part)
                if not match:
                    raise Failed(f"line {item.line}: group {words[0][1]} has a term '{part[:30]}' not read by this check")
                names += self.members(match.group(1) or match.group(2), item.line)
            self.groups[name_of(words[0], item)] = names

    def read_scan(self, statement):
        for item in statement.block:
            if item.keyword() != "ScanChain" or len(item.words) != 2 or item.block is None:
                raise unparsed(item, "ScanStructures")
            chain = {}
            for entry in item.block:
                key = entry.keyword()
                if key not in ("ScanLength", "ScanIn", "ScanOut", "ScanInversion") or key in chain:
                    raise unparsed(entry, "ScanChain")
                chain[key] = simple(entry, "ScanChain", 1)[0]
            self.chains[name_of(item.words[1], item)] = chain

    def read_timing(self, statement):
        for item in statement.block:
            if item.keyword() != "WaveformTable" or len(item.words) != 2 or item.block is None:
                raise unparsed(item, "Timing")
            table = Table(name_of(item.words[1], item))
            for entry in item.block:
                if entry.keyword() == "Period" and entry.block is None and len(entry.words) == 2:
                    table.period = picoseconds(entry.words[1][1], entry.line)
                elif entry.keyword() == "Waveforms" and entry.block is not None and len(entry.words) == 1:
                    for wave in entry.block:
                        self.read_waves(table, wave)
                else:
                    raise unparsed(entry, "WaveformTable")
            if table.period is None:
                raise Failed(f"line {item.line}: table {table.name} has no Period")
            self.tables[table.name] = table

    def read_waves(self, table, wave):
        if wave.block is None or len(wave.words) != 1:
            raise unparsed(wave, "Waveforms")
        signals = self.members(name_of(wave.words[0], wave), wave.line)
        for shape in wave.block:
            if shape.block is None or len(shape.words) != 1 or shape.words[0][0] != "word":
                raise unparsed(shape, "Waveforms")
            codes = shape.words[0][1]
            events = {code: [] for code in codes}
            last = -1.0
            for event in shape.block:
                if event.block is not None or len(event.words) != 2 or event.words[0][0] != "expr":
                    raise unparsed(event, "a waveform")
                time = picoseconds(event.words[0][1], event.line)
                kinds = event.words[1][1].split("/")
                if len(kinds) == 1:
                    kinds *= len(codes)
                if len(kinds) != len(codes) or not set(kinds) <= set("DUNZLHXT") or time < last or time >= table.period:
                    raise Failed(f"line {event.line}: event '{event.text()}' for {codes} is not read by this check")
                last = time
                for code, kind in zip(codes, kinds):
                    events[code].append((time, kind))
            for signal in signals:
                defined = table.waves.setdefault(signal, {})
                if set(codes) & set(defined):
                    raise Failed(f"line {shape.line}: {signal} has WFC {codes} twice in table {table.name}")
                defined.update(events)

    def read_burst(self, statement):
        if len(statement.words) != 2:
            raise unparsed(statement, "the top level")
        lists = statement.block
        if len(lists) != 1 or lists[0].keyword() != "PatList" or lists[0].block is None:
            raise unparsed(statement, "PatternBurst")
        patterns = []
        for item in lists[0].block:
            simple(item, "PatList", 0)
            patterns.append(name_of(item.words[0], item))
        self.bursts[name_of(statement.words[1], statement)] = patterns

    def read_exec(self, statement):
        for item in statement.block:
            if item.keyword() != "PatternBurst":
                raise unparsed(item, "PatternExec")
            self.executed.append(simple(item, "PatternExec", 1)[0])

    def read_procedures(self, statement):
        for item in statement.block:
            if len(item.words) != 1 or item.block is None:
                raise unparsed(item, "Procedures")
            self.procedures[name_of(item.words[0], item)] = Procedure(self, item, "Procedures")

    def read_macros(self, statement):
        for item in statement.block:
            if len(item.words) != 1 or item.block is None:
                raise unparsed(item, "MacroDefs")
            self.macros[name_of(item.words[0], item)] = Procedure(self, item, "MacroDefs")


# PROCEDURES
# Each procedure is run once over its own statements: the state holds every signal's WFC, each V
# keeps a copy of it, and '#' marks data that a Call gives.
class Procedure:
    def __init__(self, stil, statement, where):
        self.name = name_of(statement.words[0], statement)
        self.vectors = []                # (table, state, in shift)
        self.parameters = {}             # name -> (table, signals, in shift)
        table = None
        state = {}
        for item in statement.block:
            keyword = item.keyword()
            if keyword == "W":
                table = stil.tables.get(simple(item, where, 1)[0])
                if table is None:
                    raise Failed(f"line {item.line}: table {item.words[1][1]} is not defined")
            elif keyword in ("C", "V") and item.block is not None and len(item.words) == 1:
                self.assign(stil, item, table, state, False)
                if keyword == "V":
                    self.vectors.append((table, dict(state), False))
            elif keyword == "Shift" and item.block is not None and len(item.words) == 1:
                for vector in item.block:
                    if vector.keyword() != "V" or vector.block is None or len(vector.words) != 1:
                        raise unparsed(vector, "Shift")
                    self.assign(stil, vector, table, state, True)
                    self.vectors.append((table, dict(state), True))
            else:
                raise unparsed(item, f"procedure {self.name}")

    def assign(self, stil, block, table, state, shifting):
        if table is None:
            raise Failed(f"line {block.line}: a vector of {self.name} comes before any W")
        for item in block.block:
            name, data = assignment(item)
            signals = stil.members(name, item.line)
            if len(data) != len(signals):
                raise Failed(f"line {item.line}: {len(data)} WFCs for the {len(signals)} signals of {name}")
            marked = [signal for signal, code in zip(signals, data) if code == "#"]
            if marked:
                if len(marked) != len(signals) or name in self.parameters:
                    raise Failed(f"line {item.line}: {name} mixes '#' with WFCs or is passed twice")
                self.parameters[name] = (table, signals, shifting)
            for signal, code in zip(signals, data):
                if code != "#" and code not in table.waves.get(signal, {}):
                    raise Failed(f"line {item.line}: WFC {code} of {signal} is not in table {table.name}")
                state[signal] = code


def rises(table, signal, code):
    return [time for time, kind in table.waves.get(signal, {}).get(code, []) if kind == "U"]


def decoder(table, signals, line):
    maps = {}
    for signal in signals:
        codes = table.waves.get(signal)
        if codes is None:
            raise Failed(f"line {line}: {signal} has no waveform in table {table.name}")
        values = {}
        for code, events in codes.items():
            driven = [DRIVES[kind] for _, kind in events if kind in DRIVES]
            compared = [COMPARES[kind] for _, kind in events if kind in "LH"]
            values[code] = driven[-1] if driven else compared[0] if compared else "X"
        maps[signal] = values
    return maps


# INPUTS FROM THE FLOW
def read_ports(path, top):
    ports = {}
    inside = False
    try:
        with open(path) as file:
            for line in file:
                if not inside:
                    inside = re.match(rf"\s*module\s+{re.escape(top)}\b", line) is not None
                    continue
                start = line.lstrip()[:9]
                if start.startswith("endmodule"):
                    break
                if not start.startswith(("input", "output", "inout")):
                    continue
                match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", line)
                if not match:
                    continue
                kind = {"input": "In", "output": "Out", "inout": "InOut"}[match.group(1)]
                for name in (word.strip() for word in match.group(4).split(",")):
                    if match.group(2) is None:
                        ports[name] = kind
                    else:
                        low, high = sorted((int(match.group(2)), int(match.group(3))))
                        ports.update({f"{name}[{index}]": kind for index in range(low, high + 1)})
    except OSError as error:
        raise Failed(f"cannot read {path} ({error.strerror})")
    if not ports:
        raise Failed(f"{path} declares no ports of {top}")
    return ports


def read_reports(reports):
    lengths = {}
    for text in reports:
        path, _, offsets = text.partition(":")
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise Failed(f"cannot read {path} ({error.strerror})")
        rows = [line.split() for line in lines if re.match(r"\d+\s+\d+\s", line)]
        stated = [line.split()[1] for line in lines if line.startswith("chains ")]
        if not rows or stated != [str(len(rows))]:
            raise Failed(f"{path} is not a complete chain report")
        for offset in (int(value) for value in offsets.split(",")) if offsets else [0]:
            for row in rows:
                index = offset + int(row[0])
                if index in lengths:
                    raise Failed(f"chain {index} is given by two reports")
                lengths[index] = (int(row[1]), path)
    return lengths


class Run:
    def __init__(self, path):
        self.path = path
        try:
            self.file = open(path)
        except OSError as error:
            raise Failed(f"cannot read {path} ({error.strerror})")
        self.number = 0
        self.design = self.take("design")[0]
        self.boundary = self.take("boundary")[0]
        self.chains = {}
        for _ in range(int(self.take("chains")[0])):
            index, length, scan_in, scan_out = self.take("chain")
            self.chains[int(index)] = (int(length), scan_in, scan_out)
        self.inputs = [self.take("input")[0] for _ in range(int(self.take("inputs")[0]))]
        self.outputs = [self.take("output")[0] for _ in range(int(self.take("outputs")[0]))]
        self.procedures = {}
        words = self.words()
        while words[0] == "procedure" and len(words) == 5:
            self.procedures[words[1]] = (words[2], words[3], int(words[4]))
            words = self.words()
        if words[0] != "patterns" or len(words) != 2:
            self.fail("no pattern count")
        self.total = int(words[1])

    def fail(self, message):
        raise Failed(f"{self.path} line {self.number}: {message}")

    def words(self):
        line = self.file.readline()
        self.number += 1
        if not line:
            self.fail("the file ends early")
        return line.rstrip("\n").split(" ")

    def take(self, key):
        words = self.words()
        if words[0] != key:
            self.fail(f"{key} was expected")
        return words[1:]

    def per_chain(self, key):
        found = {}
        for _ in self.chains:
            index, bits = self.take(key)
            found[int(index)] = bits
        if set(found) != set(self.chains):
            self.fail(f"the {key} records do not cover the chains")
        return found

    def __iter__(self):
        for number in range(self.total):
            words = self.words()
            while words == ["end"]:
                words = self.words()
            if words[:2] != ["pattern", str(number)] or len(words) != 3:
                self.fail(f"pattern {number} was expected")
            loads = self.per_chain("load")
            force = "".join(self.take("force"))
            measure = "".join(self.take("measure"))
            unloads = self.per_chain("unload")
            yield words[2], loads, force, measure, unloads
        if self.words() != ["end"]:
            self.fail("'end' was expected after the last pattern")
        self.file.close()


# CHECKS
class Check:
    def __init__(self, args):
        self.args = args
        self.ports = read_ports(args.netlist, args.top)
        self.lengths = read_reports(args.chains)
        self.run = Run(args.patterns)
        if (self.run.boundary == "x") != (args.set == "partition"):
            raise Failed(f"{args.patterns} has boundary {self.run.boundary}, which the {args.set} set does not take")
        self.stil = Stil()
        self.expected = {}               # chain index -> chain of the run, or None for a chain held at 0
        self.decoders = {}
        if args.set == "top":
            self.expected = {index: index for index in self.run.chains}
        else:
            for offset in (int(value) for value in args.copies.split(",")):
                self.expected.update({offset + index: index for index in self.run.chains})
            scan_ins = [name for name in self.ports if name.startswith("scan_in[")]
            for name in scan_ins:
                index = int(name[8:-1])
                self.expected.setdefault(index, None)

    def signals(self):
        stil = self.stil.signals
        missing = sorted(set(self.ports) - set(stil))
        extra = sorted(set(stil) - set(self.ports))
        if missing or extra:
            raise Failed(f"{len(stil)} signals against {len(self.ports)} ports of {self.args.top}"
                         + (f", missing {', '.join(missing[:3])}" if missing else "")
                         + (f", not a port {', '.join(extra[:3])}" if extra else ""))
        wrong = sorted(name for name in stil if stil[name] != self.ports[name])
        if wrong:
            raise Failed(f"{len(wrong)} signals differ in direction, such as {wrong[0]}")
        inputs = sum(1 for kind in stil.values() if kind == "In")
        return f"{len(stil)} signals, the ports of {self.args.netlist} ({inputs} inputs, {len(stil) - inputs} outputs)"

    def groups(self):
        groups = self.stil.groups
        wanted = {"all_inputs": sorted(name for name, kind in self.ports.items() if kind == "In"),
                  "all_outputs": sorted(name for name, kind in self.ports.items() if kind == "Out")}
        for name, members in wanted.items():
            if sorted(groups.get(name, [])) != members:
                raise Failed(f"group {name} is not every {name[4:-1]} of the top")
        indices = sorted(self.expected)
        wanted = {"scan_ins": [f"scan_in[{index}]" for index in indices],
                  "scan_outs": [f"scan_out[{index}]" for index in indices]}
        for name, members in wanted.items():
            if groups.get(name) != members:
                raise Failed(f"group {name} is not the scan pins in chain order")
        for name, members in (("forced_inputs", self.run.inputs), ("strobed_outputs", self.run.outputs)):
            if groups.get(name, []) != members:
                raise Failed(f"group {name} differs from the {len(members)} of {self.args.patterns} in order")
        return (f"all_inputs, all_outputs, scan_ins, scan_outs, {len(self.run.inputs)} forced inputs and "
                f"{len(self.run.outputs)} strobed outputs in the run's order")

    def chains(self):
        found = {}
        for name, chain in self.stil.chains.items():
            match = re.fullmatch(r"chain(\d+)", name)
            if not match or set(chain) != {"ScanLength", "ScanIn", "ScanOut", "ScanInversion"}:
                raise Failed(f"chain {name} lacks ScanLength, ScanIn, ScanOut or ScanInversion")
            found[int(match.group(1))] = chain
        scan_ins = {int(name[8:-1]) for name in self.ports if name.startswith("scan_in[")}
        if set(found) != set(self.expected) or set(found) != scan_ins:
            raise Failed(f"{len(found)} chains in the STIL and {len(self.expected)} in the run "
                         f"against {len(scan_ins)} scan inputs of the top")
        for index, chain in sorted(found.items()):
            if (chain["ScanIn"], chain["ScanOut"]) != (f"scan_in[{index}]", f"scan_out[{index}]"):
                raise Failed(f"chain {index} runs from {chain['ScanIn']} to {chain['ScanOut']}")
            if chain["ScanInversion"] != "0":
                raise Failed(f"chain {index} has ScanInversion {chain['ScanInversion']}")
            if index not in self.lengths:
                raise Failed(f"no chain report gives chain {index}")
            length, report = self.lengths[index]
            if chain["ScanLength"] != str(length):
                raise Failed(f"chain {index} has ScanLength {chain['ScanLength']}, {report} gives {length}")
            source = self.expected[index]
            if self.args.set == "top" and self.run.chains[index][1:] != (chain["ScanIn"], chain["ScanOut"]):
                raise Failed(f"chain {index} runs between other pins in {self.args.patterns}")
            if source is not None and self.run.chains[source][0] != length:
                raise Failed(f"chain {index} has {length} flops, {self.args.patterns} gives "
                             f"{self.run.chains[source][0]} for its chain {source}")
        self.scan_lengths = {index: int(chain["ScanLength"]) for index, chain in found.items()}
        lengths = sorted(self.scan_lengths.values())
        return f"{len(found)} chains of {lengths[0]} to {lengths[-1]} flops as the chain reports give"

    def procedures(self):
        stil = self.stil
        if "load_unload" not in stil.procedures or "test_setup" not in stil.macros:
            raise Failed("load_unload or test_setup is missing")
        clocks = [clock for clock in CLOCKS if clock in self.ports]
        shift = stil.procedures["load_unload"]
        vectors = [vector for vector in shift.vectors if vector[2]]
        if len(vectors) != 1:
            raise Failed("load_unload does not hold exactly one shift vector")
        table, state, _ = vectors[0]
        if table.period != SHIFT_PERIOD_PS or state.get(SCAN_ENABLE) != "1" or state.get(TEST_MODE) != "1":
            raise Failed(f"load_unload shifts with period {table.period} ps, scan_en {state.get(SCAN_ENABLE)}, "
                         f"test_mode {state.get(TEST_MODE)}")
        edges = {tuple(rises(table, clock, state.get(clock))) for clock in clocks}
        if len(edges) != 1 or len(next(iter(edges))) != 1:
            raise Failed("the shift vector does not give one rising edge on every clock at the same time")
        edge = next(iter(edges))[0]
        for index in self.expected:
            for pin in (f"scan_in[{index}]", f"scan_out[{index}]"):
                if shift.parameters.get(pin, (None, None, False))[2] is not True:
                    raise Failed(f"load_unload does not shift {pin}")
        strobes = [time for time, kind in table.waves[f"scan_out[{min(self.expected)}]"].get("L", []) if kind == "L"]
        if not strobes or strobes[0] >= edge:
            raise Failed("scan_out is not strobed before the rising edge of the shift")
        strobed = sorted(signal for signal, code in state.items()
                         if self.ports.get(signal) == "Out" and code != "#" and code != "X")
        if strobed:
            raise Failed(f"load_unload strobes {strobed[0]}, which is not a scan output")

        names = []
        for name, (kind, pulsed, pulses) in self.run.procedures.items():
            procedure = stil.procedures.get(name)
            if procedure is None or len(procedure.vectors) != 1:
                raise Failed(f"procedure {name} of the run is missing or has more than one vector")
            table, state, _ = procedure.vectors[0]
            if state.get(SCAN_ENABLE) != "0" or state.get(TEST_MODE) != "1":
                raise Failed(f"{name} captures with scan_en {state.get(SCAN_ENABLE)}, test_mode {state.get(TEST_MODE)}")
            times = rises(table, pulsed, state.get(pulsed))
            others = [clock for clock in clocks if clock != pulsed and rises(table, clock, state.get(clock))]
            if len(times) != pulses or others:
                raise Failed(f"{name} gives {len(times)} rising edges of {pulsed} and pulses {', '.join(others) or 'no other clock'}")
            if pulses == 2 and abs(times[1] - times[0] - AT_SPEED_PS[pulsed]) > 0.5:
                raise Failed(f"{name} pulses {pulsed} {times[1] - times[0]:g} ps apart, not {AT_SPEED_PS[pulsed]} ps")
            if self.run.inputs and "forced_inputs" not in procedure.parameters:
                raise Failed(f"{name} does not force the run's inputs")
            measured = kind == "stuck" and bool(self.run.outputs)
            if measured != ("strobed_outputs" in procedure.parameters):
                raise Failed(f"{name} {'does not strobe' if measured else 'strobes'} the outputs")
            if measured:
                strobes = [time for time, event in table.waves[self.run.outputs[0]].get("L", []) if event == "L"]
                if not strobes or strobes[0] >= times[0]:
                    raise Failed(f"{name} does not strobe the outputs before the pulse")
            names.append(name)

        setup = stil.macros["test_setup"]
        state = setup.vectors[-1][1] if setup.vectors else {}
        if state.get(TEST_MODE) != "1" or any(state.get(clock) != "0" for clock in clocks):
            raise Failed("test_setup does not end with test_mode at 1 and the clocks at 0")
        return f"load_unload with one rising edge at {edge / 1000:g} ns, {', '.join(names)}, test_setup"

    def burst(self):
        stil = self.stil
        if not stil.executed or any(stil.bursts.get(name) != [stil.pattern] for name in stil.executed):
            raise Failed(f"PatternExec does not run a burst of the Pattern block {stil.pattern}")
        return f"PatternExec runs {', '.join(stil.executed)} of {stil.pattern}"

    # PATTERN BLOCK
    def patterns(self, block):
        stil = self.stil
        shift = stil.procedures["load_unload"]
        pins_in = {index: f"scan_in[{index}]" for index in self.expected}
        pins_out = {index: f"scan_out[{index}]" for index in self.expected}
        shift_table = shift.parameters[pins_in[min(pins_in)]][0]
        decode_in = decoder(shift_table, pins_in.values(), 0)
        decode_out = decoder(shift_table, pins_out.values(), 0)
        to_value = {pin: str.maketrans(values) for pin, values in {**decode_in, **decode_out}.items()}
        known = {pin: set(values) for pin, values in {**decode_in, **decode_out}.items()}

        def decoded(pin, data, line):
            if not set(data) <= known[pin]:
                raise Failed(f"line {line}: {pin} has WFCs {''.join(sorted(set(data) - known[pin]))} "
                             f"that table {shift_table.name} lacks")
            return data.translate(to_value[pin])

        run = iter(self.run)
        previous = None
        pending = None                   # a load_unload whose load is known only from what follows
        loads = captures = 0
        setup = False
        for statement in block:
            keyword = statement.keyword()
            if keyword == "W":
                if simple(statement, "Pattern", 1)[0] not in stil.tables:
                    raise Failed(f"line {statement.line}: table {statement.words[1][1]} is not defined")
            elif keyword == "Macro":
                if simple(statement, "Pattern", 1)[0] != "test_setup" or loads or setup:
                    raise Failed(f"line {statement.line}: a Macro other than one test_setup ahead of the patterns")
                setup = True
            elif keyword == "V" and statement.block is not None and len(statement.words) == 1:
                for item in statement.block:
                    name, data = assignment(item)
                    if len(data) != len(stil.members(name, item.line)):
                        raise Failed(f"line {item.line}: {len(data)} WFCs for {name}")
            elif keyword == "Call" and len(statement.words) == 2:
                name = name_of(statement.words[1], statement)
                data = dict(assignment(item) for item in statement.block or [])
                if not setup:
                    raise Failed(f"line {statement.line}: a Call ahead of test_setup")
                if name == "load_unload":
                    if pending is not None:
                        raise Failed(f"line {statement.line}: the load of pattern {captures} has no capture")
                    self.scan_data(statement, data, captures, "unload", previous, decoded)
                    pending = (statement, data)
                    loads += 1
                elif name in self.run.procedures:
                    if pending is None:
                        raise Failed(f"line {statement.line}: a capture without a load")
                    pattern = next(run, None) if captures < self.run.total else None
                    if pattern is None:
                        raise Failed(f"line {statement.line}: pattern {captures} is past the "
                                     f"{self.run.total} of {self.args.patterns}")
                    self.scan_data(*pending, captures, "load", pattern[1], decoded)
                    self.capture(statement, name, data, pattern, captures)
                    previous = pattern[4]
                    pending = None
                    captures += 1
                else:
                    raise Failed(f"line {statement.line}: Call of {name}, which the run does not declare")
            else:
                raise unparsed(statement, "Pattern")
        if captures != self.run.total:
            raise Failed(f"{captures} patterns in the STIL against {self.run.total} in {self.args.patterns}")
        if captures and (pending is None or loads != captures + 1):
            raise Failed(f"the last pattern is not unloaded ({loads} load_unload calls for {captures} patterns)")
        if pending is not None:
            self.scan_data(*pending, captures, "load", None, decoded)
        if next(run, None) is not None:
            raise Failed(f"{self.args.patterns} holds more patterns than it states")
        summary = ""
        if self.args.summary:
            summary = f" and {self.args.summary}"
            try:
                facts = json.loads(Path(self.args.summary).read_text())
            except (OSError, ValueError) as error:
                raise Failed(f"cannot read {self.args.summary} ({error})")
            count = facts.get("patterns") if isinstance(facts, dict) else None
            if isinstance(count, dict):
                count = count.get("total", count.get("count"))
            if count != captures:
                raise Failed(f"{captures} patterns in the STIL against {count} in {self.args.summary}")
        return (f"{captures} patterns as {self.args.patterns}{summary} {'give' if summary else 'gives'}, "
                "every load, unload, force and measure as the run's")

    # The loads of a load_unload are checked once the next statement shows whether a capture
    # follows, and its unloads at once. Bits of no pattern are given as None.
    def scan_data(self, statement, data, number, part, bits, decoded):
        label = f"line {statement.line}, pattern {number if part == 'load' else number - 1}"
        wanted = set()
        for index, source in self.expected.items():
            length = self.scan_lengths[index]
            for pin, kind in ((f"scan_in[{index}]", "load"), (f"scan_out[{index}]", "unload")):
                wanted.add(pin)
                if kind != part:
                    continue
                if pin not in data:
                    raise Failed(f"{label}: no {kind} of chain {index}")
                if len(data[pin]) != length:
                    raise Failed(f"{label}: the {kind} of chain {index} has {len(data[pin])} bits, "
                                 f"its ScanLength is {length}")
                value = decoded(pin, data[pin], statement.line)
                if kind == "load" and source is not None and bits is None:
                    if not set(value) <= {"0", "1"}:
                        raise Failed(f"{label}: the closing load of chain {index} is not 0 and 1")
                    continue
                if kind == "load":
                    want = "0" * length if source is None else bits[source]
                else:
                    want = "X" * length if source is None or bits is None else bits[source]
                if value != want:
                    position = next((position for position, (a, b) in enumerate(zip(value, want)) if a != b), 0)
                    raise Failed(f"{label}: the {kind} of chain {index} differs from the run at bit {position}")
        extra = sorted(set(data) - wanted)
        if extra:
            raise Failed(f"{label}: load_unload is given {extra[0]}, which is no scan pin")

    def capture(self, statement, name, data, pattern, number):
        label = f"line {statement.line}"
        if name != pattern[0]:
            raise Failed(f"{label}: pattern {number} calls {name}, the run gives {pattern[0]}")
        procedure = self.stil.procedures[name]
        extra = sorted(set(data) - set(procedure.parameters))
        if extra:
            raise Failed(f"{label}: {name} is given {extra[0]}, which it does not take")
        kind = self.run.procedures[name][0]
        if kind == "transition" and set(pattern[3]) - {"X"}:
            raise Failed(f"{label}: pattern {number} measures outputs in a transition procedure")
        for group, want in (("forced_inputs", pattern[2]), ("strobed_outputs", pattern[3])):
            if group not in procedure.parameters:
                continue
            table, signals, _ = procedure.parameters[group]
            key = (name, group)
            if key not in self.decoders:
                self.decoders[key] = decoder(table, signals, statement.line)
            values = self.decoders[key]
            given = data.get(group, "")
            if len(given) != len(signals):
                raise Failed(f"{label}: {len(given)} WFCs for the {len(signals)} signals of {group}")
            try:
                value = "".join(values[signal][code] for signal, code in zip(signals, given))
            except KeyError:
                raise Failed(f"{label}: {group} has a WFC that table {table.name} lacks")
            if value != want:
                raise Failed(f"{label}: {group} of pattern {number} differs from the run")


def main():
    parser = argparse.ArgumentParser(description="Reads a scan pattern STIL file back against the netlist, "
                                                 "the chain reports and the generator's run.")
    parser.add_argument("--stil", required=True)
    parser.add_argument("--netlist", required=True, help="the top's final netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", action="append", required=True, metavar="REPORT[:OFFSET,...]",
                        help="chain report of a level, with the first top chain of each copy")
    parser.add_argument("--patterns", required=True, help="the generator's patterns.txt")
    parser.add_argument("--summary", help="the generator's summary.json")
    parser.add_argument("--set", choices=("top", "partition"), required=True)
    parser.add_argument("--copies", help="first top chain of each partition copy (partition set)")
    args = parser.parse_args()
    if args.set == "partition" and not args.copies:
        parser.error("the partition set needs --copies")

    results = []

    def record(name, work):
        try:
            results.append(("PASS", name, work()))
        except Failed as error:
            results.append(("FAIL", name, str(error)))
        except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
            results.append(("FAIL", name, f"check could not run ({type(error).__name__}: {error})"))
        status, name, message = results[-1]
        print(f"{status} {name:<11} {message}", flush=True)
        return status == "PASS"

    check = None
    block = None
    reader = None

    def pattern_block():
        summary = check.patterns(block)
        if reader.statement() is not None:
            raise Failed("statements follow the Pattern block")
        return summary

    def inputs():
        nonlocal check
        check = Check(args)
        return (f"{len(check.ports)} ports of {args.top}, {len(check.lengths)} chains in the reports, "
                f"{check.run.total} patterns in {args.patterns}")

    def definitions():
        nonlocal block, reader
        reader, block = check.stil.read(args.stil)
        stil = check.stil
        return (f"{len(stil.signals)} signals, {len(stil.groups)} groups, {len(stil.chains)} chains, "
                f"{len(stil.tables)} tables, {len(stil.procedures)} procedures, {len(stil.macros)} macros")

    if record("inputs", inputs) and record("syntax", definitions):
        for name in ("signals", "groups", "chains", "procedures", "burst"):
            record(name, getattr(check, name))
        if all(status == "PASS" for status, *_ in results):
            record("patterns", pattern_block)

    failed = [name for status, name, _ in results if status == "FAIL"]
    if failed or len(results) < 8:
        print(f"check stil: FAIL {args.stil}, {', '.join(failed) or 'checks not reached'}")
        return 1
    print(f"check stil: PASS {args.stil}, {len(results)} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
