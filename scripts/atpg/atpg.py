import argparse
import ctypes
import hashlib
import json
import multiprocessing
import os
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import model  # noqa: E402
from model import AND, BUF, INPUT, MUX, NOT, ONE, OR, UNKNOWN, XOR, ZERO  # noqa: E402,F401

try:
    from pysat.solvers import Solver
except ImportError:
    Solver = None

ALL = np.uint64(0xFFFFFFFFFFFFFFFF)
WORD = 64

DETECTED = ("DS", "DI")
STRUCTURAL = ("UU", "TI", "BL", "RE")
GENERATOR = ("AX", "AP")
UNDETECTED = ("ND", "AB")
CLASSES = ("DS", "DI", "PT", "UU", "TI", "BL", "RE", "AX", "AP", "ND", "AB")


class Failure(Exception):
    pass


def log(message):
    print(f"atpg: {message}", flush=True)


# ENGINE
def load_engine(folder):
    source = Path(__file__).resolve().parent / "engine.cpp"
    digest = hashlib.sha256(source.read_bytes()).hexdigest()[:16]
    library = folder / f"engine_{digest}.so"
    if not library.exists():
        # Both levels may start at once: each compiles to a file of its own and renames it in one step.
        folder.mkdir(parents=True, exist_ok=True)
        partial = folder / f"engine_{digest}.so.part{os.getpid()}"
        result = subprocess.run(["g++", "-O2", "-std=c++17", "-shared", "-fPIC", "-pthread", "-o", str(partial),
                                 str(source)], capture_output=True, text=True)
        if result.returncode != 0:
            raise Failure(f"engine did not compile:\n{result.stderr}")
        os.replace(partial, library)
    engine = ctypes.CDLL(str(library))
    pointer = np.ctypeslib.ndpointer
    engine.graph_create.argtypes = [ctypes.c_int, pointer(np.uint8), pointer(np.int32), pointer(np.int32)]
    engine.graph_set_strobes.argtypes = [ctypes.c_int, ctypes.c_int, pointer(np.int32)]
    engine.graph_depth.argtypes = [ctypes.c_int]
    engine.simulate.argtypes = [ctypes.c_int, pointer(np.uint64), pointer(np.uint64)]
    engine.fault_simulate.argtypes = [ctypes.c_int, pointer(np.uint64), pointer(np.uint64), ctypes.c_uint64,
                                      ctypes.c_int, pointer(np.int32), pointer(np.int32), pointer(np.int32),
                                      pointer(np.int32), pointer(np.uint64), pointer(np.uint64), ctypes.c_int]
    engine.fault_strobes.argtypes = [ctypes.c_int, pointer(np.uint64), pointer(np.uint64), ctypes.c_int,
                                     ctypes.c_int, ctypes.c_int, ctypes.c_int, ctypes.c_int, pointer(np.int32),
                                     ctypes.c_int]
    engine.fanout_cone.argtypes = [ctypes.c_int, ctypes.c_int, pointer(np.int32), pointer(np.uint8)]
    engine.reaches.argtypes = [ctypes.c_int, pointer(np.uint8), pointer(np.uint8)]
    engine.observable_under_constants.argtypes = [ctypes.c_int, pointer(np.uint64), pointer(np.uint64),
                                                  pointer(np.uint8), pointer(np.uint8)]
    engine.fault_cnf.argtypes = [ctypes.c_int, ctypes.c_int, ctypes.c_int, ctypes.c_int, ctypes.c_int, ctypes.c_int,
                                 pointer(np.uint8), ctypes.c_void_p, pointer(np.int32), ctypes.c_int,
                                 pointer(np.int32), pointer(np.int32), ctypes.POINTER(ctypes.c_int),
                                 pointer(np.int32), ctypes.POINTER(ctypes.c_int), ctypes.POINTER(ctypes.c_int)]
    engine.reachable_values.argtypes = [ctypes.c_int, pointer(np.uint8), ctypes.c_int, pointer(np.uint8),
                                        pointer(np.uint8)]
    engine.reachable_strobes.argtypes = [ctypes.c_int, pointer(np.uint8), pointer(np.uint8), ctypes.c_void_p,
                                         pointer(np.uint8)]
    engine.nearest_source.argtypes = [ctypes.c_int, pointer(np.int32)]
    return engine


class View:
    """One capture procedure's graph in the engine, with its strobes."""

    def __init__(self, engine, name, kind, clock, pulses, types, start, fanin, strobes, identities):
        self.engine = engine
        self.name = name
        self.kind = kind
        self.clock = clock
        self.pulses = pulses
        self.nodes = len(types)
        self.types = types
        self.start = start
        self.fanin = fanin
        self.handle = engine.graph_create(self.nodes, types, start, fanin)
        if self.handle < 0:
            raise Failure(f"{name}: the capture logic has a combinational loop")
        self.strobes = np.array(strobes, dtype=np.int32)
        self.identities = identities
        engine.graph_set_strobes(self.handle, len(self.strobes), self.strobes)
        self.strobe_mask = np.zeros(self.nodes, dtype=np.uint8)
        self.strobe_mask[self.strobes] = 1
        self.reach = np.zeros(self.nodes, dtype=np.uint8)
        engine.reaches(self.handle, self.strobe_mask, self.reach)

    def simulate(self, one, zero):
        self.engine.simulate(self.handle, one, zero)


# CHAINS
def backward_path(circuit, node):
    """Nodes from node back through buffers and inverters, with the node where it stops."""
    path = []
    while circuit.type[node] in (BUF, NOT) and len(circuit.fanin[node]) == 1:
        path.append(node)
        node = circuit.fanin[node][0]
    return path, node


def trace_chains(circuit, engine, base_handle, seed):
    flat = circuit.flat
    cells = flat.cells
    state_of = {node: index for index, node in circuit.state.items()}
    scan_in_of = {node: bit for bit, node in circuit.scan_in.items()}
    predecessor = {}
    path_nodes = set()

    # SIMULATION IN SHIFT
    rng = np.random.default_rng(seed)
    count = len(circuit.type)
    one = np.zeros(count, dtype=np.uint64)
    zero = np.zeros(count, dtype=np.uint64)
    types = np.array(circuit.type, dtype=np.uint8)
    inputs = np.nonzero(types == INPUT)[0]
    random_words = rng.integers(0, 2 ** 63, size=len(inputs), dtype=np.uint64) * np.uint64(2) + \
        rng.integers(0, 2, size=len(inputs), dtype=np.uint64)
    one[inputs] = random_words
    zero[inputs] = ~random_words
    one[circuit.scan_enable] = ALL
    zero[circuit.scan_enable] = 0
    engine.simulate(base_handle, one, zero)

    def transfer(index, source):
        following = circuit.next_state[index]
        known = one[following] | zero[following]
        if known != ALL:
            return None
        if one[following] == one[source]:
            return 0
        if one[following] == zero[source]:
            return 1
        return None

    unresolved = []
    for index in circuit.flops:
        cell = circuit.libraries[cells[index][0]]
        si = circuit.pin_node.get((index, "SI")) if "SI" in cell.inputs else None
        if si is None:
            unresolved.append(index)
            continue
        path, end = backward_path(circuit, si)
        if end in state_of:
            predecessor[index] = ("flop", state_of[end])
        elif end in scan_in_of:
            predecessor[index] = ("port", scan_in_of[end])
        else:
            continue
        path_nodes.update(path)

    # Flops with a scan multiplexer in front of D: the source is found by flipping each candidate.
    for index in unresolved:
        following = circuit.next_state[index]
        candidates = set()
        stack = [(following, 0)]
        seen = set()
        while stack:
            node, depth = stack.pop()
            if node in seen or depth > 16:
                continue
            seen.add(node)
            if circuit.type[node] == INPUT and node != circuit.scan_enable:
                candidates.add(node)
                continue
            for source in circuit.fanin[node]:
                stack.append((source, depth + 1))
        found = []
        for node in sorted(candidates):
            saved_one, saved_zero = one.copy(), zero.copy()
            first = transfer(index, node)
            one[node], zero[node] = zero[node], one[node]
            engine.simulate(base_handle, one, zero)
            second = transfer(index, node)
            one[:], zero[:] = saved_one, saved_zero
            if first is not None and first == second:
                found.append(node)
        if len(found) != 1:
            continue
        node = found[0]
        predecessor[index] = ("flop", state_of[node]) if node in state_of else ("port", scan_in_of[node])
        data = circuit.pin_node.get((index, "D"))
        if data is not None:
            path, end = backward_path(circuit, data)
            path_nodes.update(path)
    engine.simulate(base_handle, one, zero)

    # ORDER
    successor = {}
    heads = {}
    for index, (kind, source) in predecessor.items():
        if kind == "port":
            if source in heads:
                raise Failure(f"{source} feeds two scan cells")
            heads[source] = index
        else:
            if source in successor:
                raise Failure(f"{cells[source][1]} feeds two scan cells")
            successor[source] = index
    tails = {}
    for bit, node in circuit.output_ports:
        if not bit.startswith("scan_out["):
            continue
        path, end = backward_path(circuit, node)
        if end in state_of:
            tails[state_of[end]] = bit
            path_nodes.update(path)
    chains = []
    for bit in sorted(heads, key=lambda name: int(name[name.index("[") + 1:-1])):
        chain = [heads[bit]]
        while chain[-1] in successor:
            chain.append(successor[chain[-1]])
            if len(chain) > len(circuit.flops):
                raise Failure(f"the chain from {bit} loops")
        last = chain[-1]
        if last not in tails:
            raise Failure(f"the chain from {bit} ends on {cells[last][1]}, which reaches no scan_out")
        parity = []
        for position, index in enumerate(chain):
            source = circuit.scan_in[bit] if position == 0 else circuit.state[chain[position - 1]]
            value = transfer(index, source)
            if value is None:
                raise Failure(f"{cells[index][1]} does not take the chain's data in shift")
            parity.append(value)
        out_node = dict(circuit.output_ports)[tails[last]]
        if one[out_node] == one[circuit.state[last]]:
            out_parity = 0
        elif one[out_node] == zero[circuit.state[last]]:
            out_parity = 1
        else:
            raise Failure(f"{tails[last]} does not show {cells[last][1]} in shift")
        chains.append({"scan_in": bit, "scan_out": tails[last], "cells": chain, "parity": parity,
                       "out_parity": out_parity})
    on_chain = {index for chain in chains for index in chain["cells"]}
    missing = [cells[index][1] for index in circuit.flops if index not in on_chain]
    return chains, missing, path_nodes


def read_chain_report(spec):
    path, _, offsets = spec.partition(":")
    offsets = [int(offset) for offset in offsets.split(",")] if offsets else [0]
    rows = defaultdict(dict)
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 6 or not fields[0].isdigit():
            raise Failure(f"{path}: line not understood: {line}")
        rows[int(fields[0])][int(fields[1])] = fields[2].replace("\\", "")
    return [(offset + chain, positions) for offset in offsets for chain, positions in rows.items()]


def check_chain_reports(chains, reports, cells):
    by_bit = {int(chain["scan_in"][8:-1]): chain for chain in chains}
    compared = 0
    for spec in reports:
        for index, positions in read_chain_report(spec):
            chain = by_bit.get(index)
            if chain is None:
                raise Failure(f"chain report {spec} has chain {index}, which the netlist lacks")
            if len(positions) != len(chain["cells"]) or sorted(positions) != list(range(1, len(positions) + 1)):
                raise Failure(f"chain {index}: the report has {len(positions)} cells, the netlist "
                              f"{len(chain['cells'])}")
            for position, name in positions.items():
                traced = cells[chain["cells"][position - 1]][1].rsplit("/", 1)[-1]
                if traced != name:
                    raise Failure(f"chain {index} position {position}: report {name}, netlist {traced}")
            compared += 1
    if compared != len(chains) and reports:
        raise Failure(f"the chain reports cover {compared} of {len(chains)} chains")
    return compared


# FAULTS
class Faults:
    def __init__(self):
        self.model = []       # 'sa0' 'sa1' 'str' 'stf'
        self.cell = []
        self.pin = []
        self.node = []        # base node or -1
        self.output = []      # the pin drives its net
        self.group = []       # representative
        self.cls = []
        self.cause = []
        self.pattern = []

    def add(self, model_name, cell, pin, node, output):
        self.model.append(model_name)
        self.cell.append(cell)
        self.pin.append(pin)
        self.node.append(node)
        self.output.append(output)
        self.group.append(len(self.group))
        self.cls.append(None)
        self.cause.append("-")
        self.pattern.append(-1)
        return len(self.model) - 1

    def find(self, fault):
        root = fault
        while self.group[root] != root:
            root = self.group[root]
        while self.group[fault] != root:
            self.group[fault], fault = root, self.group[fault]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if first > second:
            first, second = second, first
        self.group[second] = first


def cell_equivalences(cell, cache={}):
    """Groups of (pin, value) stuck-at faults of a combinational cell with equal faulty functions."""
    if cell.name in cache:
        return cache[cell.name]
    inputs = list(cell.inputs)
    trees = {pin: model.parse_function(function) for pin, function in cell.outputs.items()}
    if len(inputs) > 12:
        cache[cell.name] = []
        return []
    rows = []
    for code in range(2 ** len(inputs)):
        rows.append({pin: (code >> position) & 1 for position, pin in enumerate(inputs)})

    def table(stuck_pin=None, value=None):
        result = []
        for row in rows:
            values = dict(row)
            if stuck_pin in values:
                values[stuck_pin] = value
            for pin, tree in trees.items():
                out = model.evaluate_function(tree, values)
                if pin == stuck_pin:
                    out = value
                result.append(out)
        return tuple(result)

    tables = defaultdict(list)
    for pin in inputs + list(trees):
        for value in (0, 1):
            tables[table(pin, value)].append((pin, value))
    cache[cell.name] = [items for items in tables.values() if len(items) > 1]
    return cache[cell.name]


# PATTERNS
class Pattern:
    def __init__(self, view_index, values):
        self.view = view_index
        self.values = values   # uint8 over the free inputs


def pack(patterns_values):
    """Words of up to 64 patterns for every free input (bit k is pattern k)."""
    matrix = np.stack(patterns_values)      # patterns x inputs
    rows = matrix.shape[0]
    padded = np.zeros((WORD, matrix.shape[1]), dtype=np.uint8)
    padded[:rows] = matrix
    packed = np.packbits(padded, axis=0, bitorder="little")   # 8 x inputs
    return packed.T.copy().view(np.uint64).reshape(-1)


class Generator:
    def __init__(self, args):
        self.args = args
        self.rng = np.random.default_rng(args.seed)
        self.started = time.time()

    # MODEL
    def build(self):
        args = self.args
        t0 = time.time()
        modules = model.read_verilog(args.netlist)
        self.modules = modules
        wanted = {cell_type for module in modules.values() for cell_type, _, _ in module.instances}
        libraries = model.read_liberty(args.liberty, wanted)
        flat = model.flatten(modules, args.top, libraries)
        clocks = args.clocks.split(",")
        held = {}
        for item in args.hold.split(",") if args.hold else []:
            name, _, value = item.partition("=")
            if value not in ("0", "1"):
                raise Failure(f"--hold {item}: the value must be 0 or 1")
            held[name] = int(value)
        circuit = model.Circuit(flat, libraries, clocks, args.scan_enable, args.test_mode, args.boundary, held)
        missing = [name for name in held if name not in {bit for bit, _, _ in flat.ports}]
        if missing:
            raise Failure(f"--hold names no input of {args.top}: {', '.join(missing)}")
        self.circuit = circuit
        for message in circuit.messages:
            log(message)
        log(f"read {len(flat.cells)} cells, {len(circuit.type)} nodes, {len(circuit.flops)} flops in "
            f"{time.time() - t0:.1f} s")
        if circuit.clock_to_logic:
            names = [f"{flat.cells[index][1] if index is not None else 'port'}/{pin}"
                     for index, pin in circuit.clock_to_logic[:5]]
            log(f"{len(circuit.clock_to_logic)} clock loads are data pins, taken as held low: {names}")

        self.engine = load_engine(Path(args.out).resolve().parent / "engine")
        types, start, fanin = circuit.arrays()
        self.base_types, self.base_start, self.base_fanin = types, start, fanin
        self.base = self.engine.graph_create(len(types), types, start, fanin)
        if self.base < 0:
            raise Failure("the capture logic has a combinational loop")

        # CHAINS
        chains, missing, path_nodes = trace_chains(circuit, self.engine, self.base, args.seed)
        if missing:
            log(f"{len(missing)} flops on no chain are left unknown: {missing[:5]}")
        self.chains = chains
        self.scan_path = path_nodes
        self.chain_of = {}
        for number, chain in enumerate(chains):
            for position, index in enumerate(chain["cells"]):
                self.chain_of[index] = (number, position + 1)
        unchained = [index for index in circuit.flops if index not in self.chain_of]
        for index in unchained:
            types[circuit.state[index]] = UNKNOWN
        if unchained:
            self.base = self.engine.graph_create(len(types), types, start, fanin)
        compared = check_chain_reports(chains, args.chains, flat.cells)
        log(f"{len(chains)} chains, longest {max(len(c['cells']) for c in chains)}"
            + (f", equal to the flow's reports on {compared} chains" if compared else ""))

        # FREE INPUTS
        self.free = [node for _, node in circuit.functional_inputs] + \
            [circuit.state[index] for index in circuit.flops if index in self.chain_of]
        self.free_index = {node: position for position, node in enumerate(self.free)}
        self.fixed = dict(circuit.input_fixed)

        # VIEWS
        self.views = []
        stuck_clocks = [clock for clock in args.stuck_clocks.split(",") if clock]
        outputs = [(bit, node) for bit, node in circuit.output_ports if not bit.startswith("scan_out")]
        self.strobe_outputs = outputs if args.boundary == "forced" else []
        for clock in stuck_clocks:
            if clock not in clocks or not any(circuit.domain[index] == clock for index in self.chain_of):
                continue
            strobes, identities = [], []
            for index in circuit.flops:
                if index in self.chain_of and circuit.domain[index] == clock and index not in circuit.falling:
                    strobes.append(circuit.capture[index])
                    identities.append(("flop", index))
            for bit, node in self.strobe_outputs:
                strobes.append(node)
                identities.append(("port", bit))
            self.views.append(View(self.engine, f"capture_{clock}", "stuck", clock, 1, types, start, fanin,
                                   strobes, identities))
            self.views[-1].offset = 0
        self.loc = None
        if args.transition_clock:
            self.loc = self.build_loc(args.transition_clock, types, start, fanin)
            self.views.append(self.loc)
        log("procedures: " + ", ".join(f"{view.name} ({len(view.strobes)} strobes)" for view in self.views))

    def build_loc(self, clock, types, start, fanin):
        circuit = self.circuit
        count = len(types)
        replace = {}
        for index in circuit.flops:
            state = circuit.state[index]
            if index not in self.chain_of:
                continue
            if circuit.domain[index] == clock and index not in circuit.falling:
                replace[state] = circuit.capture[index]
            elif circuit.domain[index] == clock:
                replace[state] = None
            else:
                replace[state] = state
        for node in np.nonzero(types == INPUT)[0]:
            if int(node) not in replace:
                replace[int(node)] = int(node)
        types2 = np.concatenate([types, types])
        counts = np.diff(start)
        counts2 = np.concatenate([counts, counts])
        for node, target in replace.items():
            counts2[count + node] = 0 if target is None else 1
            types2[count + node] = UNKNOWN if target is None else BUF
        start2 = np.zeros(2 * count + 1, dtype=np.int32)
        start2[1:] = np.cumsum(counts2)
        fanin2 = np.empty(int(start2[-1]), dtype=np.int32)
        fanin2[:len(fanin)] = fanin
        keep = np.ones(count, dtype=bool)
        keep[list(replace)] = False
        # frame 2 copies the fanin of every node that is not replaced
        positions = np.nonzero(keep)[0]
        lengths = counts[positions]
        source_starts = start[positions]
        target_starts = start2[count + positions]
        total = int(lengths.sum())
        offsets = np.repeat(target_starts - np.cumsum(np.concatenate([[0], lengths[:-1]])), lengths)
        sources = np.repeat(source_starts - np.cumsum(np.concatenate([[0], lengths[:-1]])), lengths)
        ramp = np.arange(total)
        fanin2[offsets + ramp] = fanin[sources + ramp] + count
        for node, target in replace.items():
            if target is not None:
                fanin2[start2[count + node]] = target
        strobes, identities = [], []
        for index in circuit.flops:
            if index in self.chain_of and circuit.domain[index] == clock and index not in circuit.falling:
                strobes.append(circuit.capture[index] + count)
                identities.append(("flop", index))
        view = View(self.engine, f"launch_capture_{clock}", "transition", clock, 2, types2, start2, fanin2,
                    strobes, identities)
        view.offset = count
        return view

    # FAULT LIST
    def enumerate_faults(self):
        circuit = self.circuit
        flat = circuit.flat
        args = self.args
        excluded = set(args.target_exclude)
        faults = Faults()
        self.faults = faults
        self.target_cells = []
        excluded_prefixes = self.instances_of(excluded) if excluded else set()
        for index, (cell_type, path, pins) in enumerate(flat.cells):
            owner = flat.owner[index]
            if any(owner == prefix or owner.startswith(prefix + "/") for prefix in excluded_prefixes):
                continue
            self.target_cells.append(index)
        self.transition_domain = self.domain_nodes()
        for index in self.target_cells:
            cell_type, path, pins = flat.cells[index]
            cell = circuit.libraries[cell_type]
            for pin in cell.inputs + list(cell.outputs):
                output = pin in cell.outputs
                if output:
                    node = circuit.output_node.get((index, pin), -1)
                else:
                    node = circuit.pin_node.get((index, pin), -1)
                for value in (0, 1):
                    faults.add(f"sa{value}", index, pin, node, output)
                if self.loc is not None and self.in_transition_domain(index, pin, node):
                    faults.add("str", index, pin, node, output)
                    faults.add("stf", index, pin, node, output)
        log(f"{len(faults.model)} faults on {len(self.target_cells)} cells")

    def instances_of(self, module_names):
        prefixes = set()
        modules = self.modules

        def walk(module, prefix):
            for cell_type, instance, _ in module.instances:
                if cell_type in modules:
                    path = prefix + instance
                    if cell_type in module_names:
                        prefixes.add(path)
                    walk(modules[cell_type], path + "/")
        walk(modules[self.args.top], "")
        return prefixes

    def domain_nodes(self):
        """Nodes in the transition clock's logic: launched from or captured by its registers and
        macros, or tied to no other clock at all."""
        if self.loc is None:
            return None
        circuit = self.circuit
        clock = self.args.transition_clock
        count = len(self.base_types)

        def related(chosen):
            sink = np.zeros(count, dtype=np.uint8)
            for index in circuit.flops:
                if chosen(circuit.domain[index]):
                    sink[circuit.capture[index]] = 1
            for index, pins in circuit.macro_pins.items():
                if chosen(circuit.macro_domain.get(index)):
                    sink[pins] = 1
            captured = np.zeros(count, dtype=np.uint8)
            self.engine.reaches(self.base, sink, captured)
            launched = np.zeros(count, dtype=np.uint8)
            states = np.array([circuit.state[index] for index in circuit.flops if chosen(circuit.domain[index])],
                              dtype=np.int32)
            if len(states):
                self.engine.fanout_cone(self.base, len(states), states, launched)
            return captured | launched

        own = related(lambda domain: domain == clock)
        other = related(lambda domain: domain is not None and domain != clock)
        return own | (1 - other)

    def in_transition_domain(self, index, pin, node):
        circuit = self.circuit
        clock = self.args.transition_clock
        if (index, pin) in circuit.clock_pins:
            return self.clock_domain_of(index, pin) == clock
        if index in circuit.sink_clock and circuit.sink_clock[index][0] == clock:
            return True
        if node < 0:
            return False
        return bool(self.transition_domain[node])

    def clock_domain_of(self, index, pin):
        circuit = self.circuit
        if index in circuit.sink_clock:
            return circuit.sink_clock[index][0]
        # a tree cell: walk down to any sink
        net_of = circuit.flat.cells[index][2]
        for out_pin in circuit.libraries[circuit.flat.cells[index][0]].outputs:
            net = net_of.get(out_pin)
            if net is None:
                continue
            stack = [circuit.root[net]]
            while stack:
                current = stack.pop()
                for load, load_pin in circuit.loads.get(current, []):
                    if load is None:
                        continue
                    if load in circuit.sink_clock:
                        return circuit.sink_clock[load][0]
                    for other in circuit.libraries[circuit.flat.cells[load][0]].outputs:
                        other_net = circuit.flat.cells[load][2].get(other)
                        if other_net is not None and load in circuit.clock_cells:
                            stack.append(circuit.root[other_net])
        return None

    # COLLAPSING
    def collapse(self):
        circuit = self.circuit
        faults = self.faults
        flat = circuit.flat
        by_site = {}
        for fault, (model_name, index, pin) in enumerate(zip(faults.model, faults.cell, faults.pin)):
            by_site[(index, pin, model_name)] = fault
        for index in self.target_cells:
            cell = circuit.libraries[flat.cells[index][0]]
            if circuit.kind[index] != "logic" or index in circuit.clock_buffers:
                continue
            for group in cell_equivalences(cell):
                members = [by_site.get((index, pin, f"sa{value}")) for pin, value in group]
                members = [member for member in members if member is not None]
                for member in members[1:]:
                    faults.union(members[0], member)
            stage = circuit.single_stage(index)
            if stage and self.loc is not None:
                pin_in = cell.inputs[0]
                pin_out = next(iter(cell.outputs))
                for rise, fall in (("str", "stf"), ("stf", "str")):
                    first = by_site.get((index, pin_in, rise))
                    second = by_site.get((index, pin_out, rise if stage > 0 else fall))
                    if first is not None and second is not None:
                        faults.union(first, second)
        # fan-out-free nets
        for net, loads in circuit.loads.items():
            if len(loads) != 1 or loads[0][0] is None:
                continue
            driver = circuit.drivers.get(net)
            if not driver or driver[0] != "cell":
                continue
            load, load_pin = loads[0]
            for model_name in ("sa0", "sa1", "str", "stf"):
                first = by_site.get((driver[1], driver[2], model_name))
                second = by_site.get((load, load_pin, model_name))
                if first is not None and second is not None:
                    faults.union(first, second)
        representatives = sorted({faults.find(fault) for fault in range(len(faults.model))})
        self.representatives = representatives
        log(f"{len(representatives)} faults after collapsing")

    # STRUCTURAL CLASSES
    def structural(self):
        circuit = self.circuit
        faults = self.faults
        count = len(self.base_types)
        engine = self.engine

        # constants of the tie cells and test_mode, with scan_en free
        one = np.zeros(count, dtype=np.uint64)
        zero = np.zeros(count, dtype=np.uint64)
        engine.simulate(self.base, one, zero)
        self.const_one, self.const_zero = one & np.uint64(1), zero & np.uint64(1)

        # constants in shift
        shift_one = np.zeros(count, dtype=np.uint64)
        shift_zero = np.zeros(count, dtype=np.uint64)
        shift_one[circuit.scan_enable] = 1
        engine.simulate(self.base, shift_one, shift_zero)

        sink = np.zeros(count, dtype=np.uint8)
        for view in self.views:
            if view.kind == "stuck":
                sink[view.strobes] = 1
        for index in circuit.flops:
            if index in self.chain_of:
                sink[circuit.capture[index]] = 1
        self.macro_sink = np.zeros(count, dtype=np.uint8)
        for pins in circuit.macro_pins.values():
            self.macro_sink[pins] = 1
        self.output_sink = np.zeros(count, dtype=np.uint8)
        for bit, node in circuit.output_ports:
            if not bit.startswith("scan_out"):
                self.output_sink[node] = 1
        every_sink = sink | self.macro_sink | self.output_sink
        for bit, node in circuit.output_ports:
            every_sink[node] = 1
        reach_any = np.zeros(count, dtype=np.uint8)
        engine.reaches(self.base, every_sink, reach_any)
        observable = np.zeros(count, dtype=np.uint8)
        engine.observable_under_constants(self.base, self.const_one, self.const_zero, every_sink, observable)

        # shift-critical pins: scan enables of the cells and asynchronous set and reset
        critical = {}
        cells = circuit.flat.cells
        for index in circuit.flops:
            cell = circuit.libraries[cells[index][0]]
            names = set()
            for key in ("clear", "preset"):
                if cell.flop[key]:
                    names |= model.variables(model.parse_function(cell.flop[key]))
            for pin in names:
                node = circuit.pin_node.get((index, pin))
                if node is not None:
                    critical[node] = "reset"
            for pin in cell.inputs:
                node = circuit.pin_node.get((index, pin))
                if node is None or pin in names:
                    continue
                path, end = backward_path(circuit, node)
                if end == circuit.scan_enable:
                    critical[node] = "enable"
        # the scan multiplexers of flops without a scan input
        for index in circuit.flops:
            cell = circuit.libraries[cells[index][0]]
            if "SI" in cell.inputs or index not in self.chain_of:
                continue
            data = circuit.pin_node.get((index, "D"))
            if data is None:
                continue
            path, end = backward_path(circuit, data)
            driver = self.node_cell(path[-1]) if path else None
            if driver is None:
                continue
            for pin in circuit.libraries[cells[driver][0]].inputs:
                node = circuit.pin_node.get((driver, pin))
                if node is None:
                    continue
                path2, end2 = backward_path(circuit, node)
                if end2 == circuit.scan_enable:
                    critical[node] = "enable"
        self.critical = critical
        di_nodes = {}
        for node in critical:
            path, end = backward_path(circuit, node)
            for item in path + [end]:
                if shift_one[item] & np.uint64(1):
                    di_nodes[item] = 0      # stuck at 0 breaks shift
                elif shift_zero[item] & np.uint64(1):
                    di_nodes[item] = 1
        self.di_nodes = di_nodes

        # clock trees that reach scan cells
        scan_tree = set()
        for index in self.chain_of:
            net = circuit.sink_net.get(index)
            while net is not None and net in circuit.tree_driver:
                cell = circuit.tree_driver[net]
                if cell in scan_tree:
                    break
                scan_tree.add(cell)
                net = circuit.tree_input.get(cell)
        lockups = {index for index, kind in enumerate(circuit.kind) if kind == "latch"}

        counts = Counter()
        for fault in self.representatives:
            model_name = faults.model[fault]
            index, pin, node = faults.cell[fault], faults.pin[fault], faults.node[fault]
            stuck = model_name.startswith("sa")
            value = int(model_name[2]) if stuck else (0 if model_name == "str" else 1)
            cls, cause = None, "-"
            members = self.members.get(fault, [fault])
            if (index, pin) in circuit.clock_pins or any((faults.cell[m], faults.pin[m]) in circuit.clock_pins
                                                          for m in members):
                on_scan = (index in self.chain_of or index in lockups or index in scan_tree)
                if stuck and on_scan:
                    cls, cause = "DI", "clock"
                else:
                    cls, cause = "AP", "clock" if on_scan or not self.is_macro(index) else self.macro_cause(index)
            elif stuck and (any(faults.node[m] in self.scan_path for m in members)
                            or (circuit.kind[index] == "latch")):
                cls, cause = "DI", "scan path"
            elif stuck and any(di_nodes.get(faults.node[m]) == int(faults.model[m][2]) for m in members
                               if faults.node[m] >= 0):
                cls, cause = "DI", "shift control"
            elif node < 0 and faults.output[fault]:
                cls, cause = "UU", "unconnected"
            elif node < 0:
                cls, cause = "UU", "unconnected"
            elif not reach_any[node]:
                cls, cause = "UU", "-"
            elif stuck and any(faults.node[m] >= 0 and faults.model[m][2] == "1" and self.const_one[faults.node[m]]
                               or faults.node[m] >= 0 and faults.model[m][2] == "0" and self.const_zero[faults.node[m]]
                               for m in members):
                cls, cause = "TI", "-"
            elif not stuck and (self.const_one[node] or self.const_zero[node]):
                cls, cause = "TI", "-"
            elif not observable[node]:
                cls, cause = "BL", "-"
            if cls:
                faults.cls[fault] = cls
                faults.cause[fault] = cause
                counts[cls] += 1
        log("structural classes: " + ", ".join(f"{cls} {count}" for cls, count in sorted(counts.items())))

    def node_cell(self, node):
        if not hasattr(self, "_node_cell"):
            self._node_cell = {}
            for (index, pin), item in self.circuit.output_node.items():
                self._node_cell[item] = index
            for (index, pin), item in self.circuit.pin_node.items():
                self._node_cell[item] = index
        return self._node_cell.get(node)

    def is_macro(self, index):
        return self.circuit.kind[index] == "macro"

    def macro_cause(self, index):
        return "mem:" + self.circuit.flat.cells[index][1]

    # SIMULATION
    def values(self, view, block):
        """Good values of a block of up to 64 patterns of one view."""
        one = np.zeros(view.nodes, dtype=np.uint64)
        zero = np.zeros(view.nodes, dtype=np.uint64)
        words = pack([pattern.values for pattern in block])
        free = np.array(self.free, dtype=np.int64)
        one[free] = words
        zero[free] = ~words
        for node, value in self.fixed.items():
            if value:
                one[node] = ALL
            else:
                zero[node] = ALL
        view.simulate(one, zero)
        return one, zero

    def fault_arrays(self, view, fault_ids):
        faults = self.faults
        count = len(fault_ids)
        site0 = np.empty(count, dtype=np.int32)
        site1 = np.full(count, -1, dtype=np.int32)
        value = np.empty(count, dtype=np.int32)
        condition = np.full(count, -1, dtype=np.int32)
        offset = getattr(view, "offset", 0)
        for position, fault in enumerate(fault_ids):
            model_name = faults.model[fault]
            node = faults.node[fault]
            if model_name.startswith("sa"):
                value[position] = int(model_name[2])
                site0[position] = node
                if view.kind == "transition":
                    site1[position] = node + offset
            else:
                value[position] = 0 if model_name == "str" else 1
                site0[position] = node + offset
                condition[position] = node
        return site0, site1, value, condition

    def simulate_faults(self, view, block, fault_ids, good=None):
        if not fault_ids:
            return np.zeros(0, dtype=np.uint64), np.zeros(0, dtype=np.uint64)
        one, zero = good if good is not None else self.values(view, block)
        valid = ALL if len(block) == WORD else np.uint64((1 << len(block)) - 1)
        site0, site1, value, condition = self.fault_arrays(view, fault_ids)
        detected = np.zeros(len(fault_ids), dtype=np.uint64)
        possible = np.zeros(len(fault_ids), dtype=np.uint64)
        self.engine.fault_simulate(view.handle, one, zero, valid, len(fault_ids), site0, site1, value, condition,
                                   detected, possible, self.args.threads)
        return detected, possible

    def applies(self, view, fault):
        """Whether a fault can be detected by patterns of a view."""
        model_name = self.faults.model[fault]
        if view.kind == "stuck":
            return model_name.startswith("sa") and bool(view.reach[self.faults.node[fault]])
        offset = view.offset
        if model_name.startswith("sa"):
            return False
        return bool(view.reach[self.faults.node[fault] + offset])

    def random_values(self, view):
        values = self.rng.integers(0, 2, size=len(self.free), dtype=np.uint8)
        return values

    # RANDOM PATTERNS
    def random_phase(self):
        faults = self.faults
        for view_index, view in enumerate(self.views):
            targets = [fault for fault in self.representatives if faults.cls[fault] is None and self.applies(view, fault)]
            blocks = 0
            found = 0
            while targets and blocks < self.args.random_blocks:
                block = [Pattern(view_index, self.random_values(view)) for _ in range(WORD)]
                detected, possible = self.simulate_faults(view, block, targets)
                hit = np.nonzero(detected)[0]
                used = set()
                for position in hit:
                    word = int(detected[position])
                    used.add((word & -word).bit_length() - 1)
                    faults.cls[targets[position]] = "DS"
                # a pattern that possibly detects a fault no other one has yet is kept too
                for position in np.nonzero(possible)[0]:
                    fault = targets[position]
                    if detected[position] or fault in self.possible_seen:
                        continue
                    word = int(possible[position])
                    used.add((word & -word).bit_length() - 1)
                    self.possible_seen.add(fault)
                for first in sorted(used):
                    self.patterns.append(block[first])
                targets = [fault for position, fault in enumerate(targets) if not detected[position]]
                blocks += 1
                found += len(hit)
                if len(hit) < self.args.random_stop:
                    break
            log(f"{view.name}: random patterns detected {found} faults in {blocks} blocks, "
                f"{len(targets)} left, {len(self.patterns)} patterns kept so far")

    # DETERMINISTIC PATTERNS
    def solve(self, view, fault, options, extra_sink):
        faults = self.faults
        site0, site1, value, condition = self.fault_arrays(view, [fault])
        fixed = self.fixed_mask[view.name]
        capacity = self.cnf_capacity
        while True:
            buffer = np.empty(capacity, dtype=np.int32)
            input_nodes = np.empty(self.input_capacity, dtype=np.int32)
            input_variables = np.empty(self.input_capacity, dtype=np.int32)
            unknown_nodes = self.unknown_scratch[view.name]
            input_count = ctypes.c_int()
            unknown_count = ctypes.c_int()
            variables = ctypes.c_int()
            sink = extra_sink.ctypes.data if extra_sink is not None else None
            written = self.engine.fault_cnf(view.handle, int(site0[0]), int(site1[0]), int(value[0]),
                                            int(condition[0]), options, fixed, sink, buffer, capacity, input_nodes,
                                            input_variables, ctypes.byref(input_count), unknown_nodes,
                                            ctypes.byref(unknown_count), ctypes.byref(variables))
            if written < -1:
                capacity = -written - 2 + 1024
                self.cnf_capacity = max(self.cnf_capacity, capacity)
                continue
            break
        if written == -1:
            return "unobservable", None, None
        literals = buffer[:written].tolist()
        clauses = []
        current = []
        for literal in literals:
            if literal == 0:
                clauses.append(current)
                current = []
            else:
                current.append(literal)
        with Solver(name="minisat22", bootstrap_with=clauses) as solver:
            solver.conf_budget(self.budget)
            result = solver.solve_limited()
            if result is None:
                return "aborted", None, None
            if not result:
                return "unsat", None, unknown_nodes[:unknown_count.value].copy()
            solution = solver.get_model()
        cube = np.full(len(self.free), -1, dtype=np.int8)
        for node, variable in zip(input_nodes[:input_count.value], input_variables[:input_count.value]):
            position = self.free_index.get(int(node))
            if position is None:
                continue
            if solution[variable - 1] > 0:
                cube[position] = 1
            elif solution[variable] > 0:
                cube[position] = 0
        return "sat", cube, unknown_nodes[:unknown_count.value].copy()

    def prepare_solving(self):
        if Solver is None:
            raise Failure("python-sat is not installed (pip install python-sat)")
        self.cnf_capacity = 1 << 22
        self.input_capacity = len(self.free) + len(self.fixed) + 16
        self.fixed_mask = {}
        self.unknown_scratch = {}
        self.extra_sinks = {}
        for view in self.views:
            mask = np.zeros(view.nodes, dtype=np.uint8)
            for node, value in self.fixed.items():
                mask[node] = 1 if value else 2
            self.fixed_mask[view.name] = mask
            self.unknown_scratch[view.name] = np.empty(view.nodes, dtype=np.int32)
            extra = np.zeros(view.nodes, dtype=np.uint8)
            offset = getattr(view, "offset", 0)
            base_extra = self.macro_sink.copy()
            if view.kind == "transition" or self.args.boundary == "x":
                base_extra |= self.output_sink
            extra[offset:offset + len(base_extra)] = base_extra
            self.extra_sinks[view.name] = extra
        self.source_names = sorted(set(self.unknown_owner.values()))
        name_index = {name: position for position, name in enumerate(self.source_names)}
        self.source_label = {}
        for view in self.views:
            label = np.full(view.nodes, -1, dtype=np.int32)
            for node, owner in self.unknown_owner.items():
                label[node] = name_index[owner]
                if view.kind == "transition":
                    label[node + view.offset] = name_index[owner]
            self.engine.nearest_source(view.handle, label)
            self.source_label[view.name] = label
            self.fanout_of(view)
        self.screens = {}
        for view in self.views:
            levels = []
            for options, sink in ((0, None), (1, None), (3, self.extra_sinks[view.name])):
                can_zero = np.zeros(view.nodes, dtype=np.uint8)
                can_one = np.zeros(view.nodes, dtype=np.uint8)
                self.engine.reachable_values(view.handle, self.fixed_mask[view.name], options, can_zero, can_one)
                observable = np.zeros(view.nodes, dtype=np.uint8)
                self.engine.reachable_strobes(view.handle, can_zero, can_one,
                                              sink.ctypes.data if sink is not None else None, observable)
                levels.append((can_zero, can_one, observable))
            self.screens[view.name] = levels

    def passes(self, view, fault, level):
        """Necessary condition for a test in a view: the fault can be excited and its effect can
        reach a strobe, by the reachable values of one screening level (0: as the procedure runs,
        1: unknown sources free, 2: fixed inputs free and macro inputs and outputs observed too)."""
        can_zero, can_one, observable = self.screens[view.name][level]
        faults = self.faults
        node = faults.node[fault]
        model_name = faults.model[fault]
        if model_name.startswith("sa"):
            value = int(model_name[2])
            good = can_zero if value else can_one
            return bool(good[node] and observable[node])
        site = node + view.offset
        initial = 0 if model_name == "str" else 1
        launch = can_one if initial else can_zero
        final = can_zero if initial else can_one
        return bool(launch[node] and final[site] and observable[site])

    def target(self, fault):
        """Outcome for one fault: ('sat', view name, cube) or (class, cause)."""
        model_name = self.faults.model[fault]
        stuck_views = [view for view in self.views if view.kind == "stuck"]
        candidates = stuck_views if model_name.startswith("sa") else ([self.loc] if self.loc else [])
        candidates = [view for view in candidates if self.applies(view, fault)]
        aborted = False
        outcomes = Counter()
        screened = [view for view in candidates if self.passes(view, fault, 0)]
        if not screened:
            outcomes["screened"] += 1
            return self.screen_class(fault), outcomes
        for view in screened:
            outcome, cube, _ = self.solve(view, fault, 0, None)
            outcomes[outcome] += 1
            if outcome == "aborted":
                aborted = True
            if outcome == "sat":
                return ("sat", view.name, cube), outcomes
        if aborted:
            return ("AB", "conflict limit"), outcomes
        return self.classify_untestable(fault, False, outcomes), outcomes

    def deterministic_phase(self):
        faults = self.faults
        self.prepare_solving()
        open_cubes = {view.name: [] for view in self.views}
        view_index = {view.name: position for position, view in enumerate(self.views)}
        pending = [fault for fault in self.representatives if faults.cls[fault] is None]
        log(f"deterministic phase: {len(pending)} faults, {self.args.threads} processes")
        statistics = Counter()
        deadline = self.started + self.args.time_limit

        def flush():
            for view in self.views:
                cubes = open_cubes[view.name]
                if not cubes:
                    continue
                block = []
                for cube, _ in cubes:
                    values = self.random_values(view)
                    assigned = cube >= 0
                    values[assigned] = cube[assigned]
                    block.append(Pattern(view_index[view.name], values))
                targets = [fault for fault in self.representatives
                           if faults.cls[fault] in (None, "target") and self.applies(view, fault)]
                detected, _ = self.simulate_faults(view, block, targets)
                used = set()
                for position in np.nonzero(detected)[0]:
                    word = int(detected[position])
                    used.add((word & -word).bit_length() - 1)
                    faults.cls[targets[position]] = "DS"
                for first in sorted(used):
                    self.patterns.append(block[first])
                for _, targeted in cubes:
                    for fault in targeted:
                        if faults.cls[fault] == "target":
                            faults.cls[fault] = "ND"
                            faults.cause[fault] = "pattern missed its target"
                            statistics["missed"] += 1
                open_cubes[view.name] = []

        def place(view_name, cube, fault):
            cubes = open_cubes[view_name]
            for entry in cubes:
                other = entry[0]
                both = (other >= 0) & (cube >= 0)
                if not np.any(other[both] != cube[both]):
                    entry[0] = np.where(other >= 0, other, cube)
                    entry[1].append(fault)
                    return
            if len(cubes) >= WORD:
                flush()
                cubes = open_cubes[view_name]
            cubes.append([cube, [fault]])

        global _generator
        _generator = self
        context = multiprocessing.get_context("fork")
        chunk = self.args.chunk
        with context.Pool(self.args.threads) as pool:
            passes = [(self.args.conflicts, "deterministic phase")]
            if self.args.retry_conflicts > 0:
                passes.append((self.args.retry_conflicts, "retry of aborted faults"))
            for budget, label in passes:
                if label.startswith("retry"):
                    flush()
                    pending = [fault for fault in self.representatives
                               if faults.cls[fault] == "AB" and faults.cause[fault] == "conflict limit"]
                    for fault in pending:
                        faults.cls[fault] = None
                    log(f"{label}: {len(pending)} faults, conflict limit {budget}")
                position = 0
                while position < len(pending):
                    batch = [fault for fault in pending[position:position + chunk] if faults.cls[fault] is None]
                    position += chunk
                    if time.time() > deadline:
                        for fault in batch:
                            faults.cls[fault] = "ND"
                            faults.cause[fault] = "time limit"
                        statistics["time limit"] += len(batch)
                        continue
                    slices = [(budget, batch[k::self.args.threads]) for k in range(self.args.threads)]
                    answers = {}
                    for items in pool.map(_target_many, slices):
                        for fault, answer, outcomes in items:
                            answers[fault] = answer
                            statistics.update(outcomes)
                    for fault in batch:
                        answer = answers[fault]
                        if faults.cls[fault] is not None:
                            continue
                        if answer[0] == "sat":
                            faults.cls[fault] = "target"
                            place(answer[1], answer[2], fault)
                        else:
                            faults.cls[fault], faults.cause[fault] = answer
                    flush()
                    log(f"{label}: {min(position, len(pending))} of {len(pending)}, "
                        f"{len(self.patterns)} patterns, "
                        + ", ".join(f"{key} {value}" for key, value in sorted(statistics.items()))
                        + f", {time.time() - self.started:.0f} s")
        flush()

        # Launch on capture can't set up such a transition. The stuck-at fault of the same site
        # tells whether the site is redundant or the procedure is to blame.
        for fault in self.representatives:
            if faults.cls[fault] == "RE" and faults.cause[fault] == "twin":
                twin = self.stuck_twin(fault)
                if twin is not None and faults.cls[twin] not in STRUCTURAL:
                    faults.cls[fault], faults.cause[fault] = "AP", "procedure:launch"
                else:
                    faults.cause[fault] = "-"
        log("deterministic phase done: " + ", ".join(f"{key} {value}" for key, value in sorted(statistics.items())))

    def screen_class(self, fault):
        """Class of a fault that the reachable values alone show no view can test."""
        model_name = self.faults.model[fault]
        views = [view for view in self.views if (view.kind == "stuck") == model_name.startswith("sa")]
        for view in views:
            if self.passes(view, fault, 1):
                return "AX", self.nearest_unknown(view, fault)
        for view in views:
            if self.passes(view, fault, 2):
                return "AP", self.procedure_cause(view, fault)
        return "RE", "twin" if not model_name.startswith("sa") else "-"

    def nearest_unknown(self, view, fault):
        """Owner of the unknown source nearest to the site through its fan-in, or else nearest to
        the first gates of its fan-out."""
        faults = self.faults
        offset = view.offset if not faults.model[fault].startswith("sa") else 0
        site = faults.node[fault] + offset
        label = self.source_label[view.name]
        if label[site] >= 0:
            return self.source_names[label[site]]
        seen = {site}
        queue = [site]
        graph_fanout = self.fanout_of(view)
        for item in queue:
            if label[item] >= 0:
                return self.source_names[label[item]]
            for following in graph_fanout(item):
                if following not in seen and len(seen) < 400:
                    seen.add(following)
                    queue.append(following)
            for source in view.fanin[view.start[item]:view.start[item + 1]]:
                if label[source] >= 0:
                    return self.source_names[label[source]]
        return "unknown"

    def fanout_of(self, view):
        if not hasattr(view, "fanout_start"):
            order = np.argsort(view.fanin, kind="stable")
            targets = np.repeat(np.arange(view.nodes, dtype=np.int32), np.diff(view.start))
            view.fanout = targets[order]
            counts = np.bincount(view.fanin, minlength=view.nodes)
            view.fanout_start = np.concatenate([[0], np.cumsum(counts)])
        return lambda node: view.fanout[view.fanout_start[node]:view.fanout_start[node + 1]].tolist()

    def classify_untestable(self, fault, aborted, outcomes):
        faults = self.faults
        model_name = faults.model[fault]
        views = [view for view in self.views if (view.kind == "stuck") == model_name.startswith("sa")]
        for view in views:
            if not self.passes(view, fault, 1):
                continue
            outcome, _, _ = self.solve(view, fault, 1, None)
            outcomes["free unknowns " + outcome] += 1
            if outcome == "sat":
                return "AX", self.nearest_unknown(view, fault)
            if outcome == "aborted":
                aborted = True
        for view in views:
            if not self.passes(view, fault, 2):
                continue
            outcome, _, _ = self.solve(view, fault, 3, self.extra_sinks[view.name])
            outcomes["free procedure " + outcome] += 1
            if outcome == "sat":
                return "AP", self.procedure_cause(view, fault)
            if outcome == "aborted":
                aborted = True
        if aborted:
            # The procedure's own run proved that no test exists, but a freer run gave no answer.
            return self.screen_class(fault)
        if not model_name.startswith("sa"):
            return "RE", "twin"
        return "RE", "-"

    def stuck_twin(self, fault):
        faults = self.faults
        value = "0" if faults.model[fault] == "str" else "1"
        key = (faults.cell[fault], faults.pin[fault], f"sa{value}")
        twin = self.site_index.get(key)
        return faults.find(twin) if twin is not None else None

    def procedure_cause(self, view, fault):
        faults = self.faults
        offset = getattr(view, "offset", 0)
        node = faults.node[fault]
        mark = np.zeros(view.nodes, dtype=np.uint8)
        starts = np.array([node + (offset if not faults.model[fault].startswith("sa") else 0)], dtype=np.int32)
        self.engine.fanout_cone(view.handle, 1, starts, mark)
        if np.any(mark[view.strobes]):
            return "procedure:scan_en" if view.kind == "stuck" else "procedure:launch"
        reached = np.nonzero(mark[offset:offset + len(self.base_types)] & self.macro_sink)[0]
        if len(reached):
            return self.macro_pin_owner.get(int(reached[0]), "mem")
        return "output"

    # COMPACTION AND FINAL FAULT SIMULATION
    def blocks(self, order):
        """Runs of up to 64 consecutive patterns (indices into order) of one view."""
        runs = []
        current = []
        for position in order:
            if current and (self.patterns[position].view != self.patterns[current[0]].view or len(current) == WORD):
                runs.append(current)
                current = []
            current.append(position)
        if current:
            runs.append(current)
        return runs

    def simulate_all(self, order, fault_ids, reverse, use_possible=False):
        """First detecting pattern (or last, in reverse) and possible detection of each fault."""
        faults = self.faults
        first = {}
        possible = set()
        remaining = list(fault_ids)
        runs = self.blocks(order)
        if reverse:
            runs = runs[::-1]
        for run in runs:
            if not remaining:
                break
            view = self.views[self.patterns[run[0]].view]
            block = [self.patterns[position] for position in run]
            targets = [fault for fault in remaining if self.simulable(view, fault)]
            if not targets:
                continue
            detected, maybe = self.simulate_faults(view, block, targets)
            if use_possible:
                detected = detected | maybe
            hit = set()
            for position in np.nonzero(detected)[0]:
                word = int(detected[position])
                bit = word.bit_length() - 1 if reverse else (word & -word).bit_length() - 1
                first[targets[position]] = run[bit]
                hit.add(targets[position])
            for position in np.nonzero(maybe)[0]:
                possible.add(targets[position])
            remaining = [fault for fault in remaining if fault not in hit]
        return first, possible

    def simulable(self, view, fault):
        node = self.faults.node[fault]
        if node < 0:
            return False
        model_name = self.faults.model[fault]
        if view.kind == "stuck":
            return model_name.startswith("sa") and bool(view.reach[node])
        if model_name.startswith("sa"):
            return bool(view.reach[node]) or bool(view.reach[node + view.offset])
        return bool(view.reach[node + view.offset])

    def final(self):
        faults = self.faults
        detected = [fault for fault in self.representatives if faults.cls[fault] == "DS"]
        order = sorted(range(len(self.patterns)), key=lambda position: (self.patterns[position].view, position))
        first, _ = self.simulate_all(order, detected, reverse=True)
        maybe_only = [fault for fault in self.possible_seen if faults.cls[fault] != "DS"]
        possible_first, _ = self.simulate_all(order, maybe_only, reverse=True, use_possible=True)
        needed = sorted(set(first.values()) | set(possible_first.values()),
                        key=lambda position: (self.patterns[position].view, position))
        lost = [fault for fault in detected if fault not in first]
        log(f"compaction: {len(needed)} of {len(self.patterns)} patterns kept"
            + (f", {len(lost)} faults no longer detected" if lost else ""))
        self.patterns = [self.patterns[position] for position in needed]
        order = list(range(len(self.patterns)))
        candidates = [fault for fault in self.representatives
                      if faults.cls[fault] not in ("DI", "UU", "TI", "BL")]
        first, possible = self.simulate_all(order, candidates, reverse=False)
        contradictions = Counter()
        for fault in candidates:
            if fault in first:
                if faults.cls[fault] not in ("DS", None, "ND", "AB"):
                    contradictions[faults.cls[fault]] += 1
                faults.cls[fault] = "DS"
                faults.pattern[fault] = first[fault]
                faults.cause[fault] = "-"
            elif fault in possible:
                faults.cls[fault] = "PT"
            elif faults.cls[fault] in ("DS", None, "target"):
                faults.cls[fault] = "ND"
        self.contradictions = contradictions

        # A transition that no scan cell can launch comes from held inputs or constants alone.
        states = np.array([self.circuit.state[index] for index in self.chain_of], dtype=np.int32)
        launched = np.zeros(len(self.base_types), dtype=np.uint8)
        self.engine.fanout_cone(self.base, len(states), states, launched)
        for fault in self.representatives:
            node = faults.node[fault]
            if (not faults.model[fault].startswith("sa") and node >= 0 and not launched[node]
                    and faults.cls[fault] == "AP" and faults.cause[fault] != "clock"):
                faults.cls[fault], faults.cause[fault] = "AP", "procedure:inputs_held"
        if contradictions:
            log("faults classed untestable were detected: " + ", ".join(f"{key} {value}" for key, value in
                                                                       contradictions.items()))

    # EXPECTED VALUES
    def responses(self):
        """Per pattern: loaded state, captured state and output values (0, 1, or 2 for unknown)."""
        circuit = self.circuit
        results = []
        state_position = {circuit.state[index]: position for position, index in enumerate(self.chain_cells)}
        for run in self.blocks(list(range(len(self.patterns)))):
            view = self.views[self.patterns[run[0]].view]
            block = [self.patterns[position] for position in run]
            one, zero = self.values(view, block)
            for bit, position in enumerate(run):
                mask = np.uint64(1 << bit)
                loaded = np.array([(one[circuit.state[index]] & mask) != 0 for index in self.chain_cells], dtype=np.uint8)
                captured = loaded.copy()
                for index_position, index in enumerate(self.chain_cells):
                    if circuit.domain[index] != view.clock:
                        continue
                    if index in circuit.falling:
                        captured[index_position] = 2
                        continue
                    node = circuit.capture[index] + getattr(view, "offset", 0)
                    if one[node] & mask:
                        captured[index_position] = 1
                    elif zero[node] & mask:
                        captured[index_position] = 0
                    else:
                        captured[index_position] = 2
                forced = [int((one[node] & mask) != 0) for _, node in circuit.functional_inputs]
                measured = []
                if view.kind == "stuck":
                    for _, node in self.strobe_outputs:
                        measured.append(1 if one[node] & mask else 0 if zero[node] & mask else 2)
                else:
                    measured = [2] * len(self.strobe_outputs)
                results.append((loaded, captured, forced, measured))
        return results

    # OUTPUTS
    def write_patterns(self, path, results):
        circuit = self.circuit
        position_of = {index: position for position, index in enumerate(self.chain_cells)}
        symbols = "01X"
        with open(path, "w") as out:
            out.write(f"design {self.args.top}\n")
            out.write(f"boundary {self.args.boundary}\n")
            out.write(f"chains {len(self.chains)}\n")
            for number, chain in enumerate(self.chains):
                out.write(f"chain {chain['scan_in'][8:-1]} {len(chain['cells'])} {chain['scan_in']} "
                          f"{chain['scan_out']}\n")
            forced = [bit for bit, _ in circuit.functional_inputs]
            out.write(f"inputs {len(forced)}\n")
            for bit in forced:
                out.write(f"input {bit}\n")
            out.write(f"outputs {len(self.strobe_outputs)}\n")
            for bit, _ in self.strobe_outputs:
                out.write(f"output {bit}\n")
            for view in self.views:
                out.write(f"procedure {view.name} {view.kind} {view.clock} {view.pulses}\n")
            out.write(f"patterns {len(self.patterns)}\n")
            for number, (pattern, (loaded, captured, forced_values, measured)) in enumerate(zip(self.patterns, results)):
                view = self.views[pattern.view]
                out.write(f"pattern {number} {view.name}\n")
                for chain in self.chains:
                    length = len(chain["cells"])
                    inverted_in = np.cumsum(chain["parity"]) % 2
                    load = []
                    for character in range(length):
                        position = length - character   # 1-based from scan_in
                        index = chain["cells"][position - 1]
                        state = loaded[position_of[index]]
                        load.append(str(state ^ int(inverted_in[position - 1])))
                    out.write(f"load {chain['scan_in'][8:-1]} {''.join(load)}\n")
                out.write(f"force {''.join(str(value) for value in forced_values)}\n")
                out.write(f"measure {''.join(symbols[value] for value in measured)}\n")
                for chain in self.chains:
                    length = len(chain["cells"])
                    inverted_out = (np.cumsum(chain["parity"][::-1])[::-1] - np.array(chain["parity"])
                                    + chain["out_parity"]) % 2
                    unload = []
                    for character in range(length):
                        position = length - character
                        index = chain["cells"][position - 1]
                        value = captured[position_of[index]]
                        unload.append("X" if value == 2 else str(value ^ int(inverted_out[position - 1])))
                    out.write(f"unload {chain['scan_in'][8:-1]} {''.join(unload)}\n")
                out.write("end\n")

    def site_name(self, fault):
        return f"{self.circuit.flat.cells[self.faults.cell[fault]][1]}/{self.faults.pin[fault]}"

    def write_faults(self, folder):
        faults = self.faults
        with open(folder / "faults.txt", "w") as out:
            out.write("# id model site class pattern cause\n")
            for fault in self.representatives:
                pattern = faults.pattern[fault] if faults.pattern[fault] >= 0 else "-"
                cause = faults.cause[fault].replace(" ", "_")
                out.write(f"{fault} {faults.model[fault]} {self.site_name(fault)} {faults.cls[fault]} {pattern} "
                          f"{cause}\n")
        with open(folder / "faults_all.txt", "w") as out:
            out.write("# model site class representative\n")
            for fault in range(len(faults.model)):
                root = faults.find(fault)
                out.write(f"{faults.model[fault]} {self.site_name(fault)} {faults.cls[root]} {root}\n")

    # FIGURES
    def figures(self):
        faults = self.faults
        figures = {"design": self.args.top, "boundary": self.args.boundary, "models": {}}
        for family, models in (("stuck", ("sa0", "sa1")), ("transition", ("str", "stf"))):
            collapsed = Counter(faults.cls[fault] for fault in self.representatives if faults.model[fault] in models)
            total = sum(collapsed.values())
            if not total:
                continue
            every = Counter(faults.cls[faults.find(fault)] for fault in range(len(faults.model))
                            if faults.model[fault] in models)
            structural = sum(collapsed[cls] for cls in STRUCTURAL)
            detected = collapsed["DS"] + collapsed["DI"]
            testable = total - structural
            figures["models"][family] = {
                "faults": total,
                "faults_uncollapsed": sum(every.values()),
                "classes": {cls: collapsed.get(cls, 0) for cls in CLASSES},
                "classes_uncollapsed": {cls: every.get(cls, 0) for cls in CLASSES},
                "test_coverage_pct": round(100.0 * (detected + 0.5 * collapsed["PT"]) / testable, 3) if testable else None,
                "fault_coverage_pct": round(100.0 * detected / total, 3),
                "detected": detected, "possible": collapsed["PT"], "structural": structural,
            }
            causes = Counter()
            for fault in self.representatives:
                if faults.model[fault] in models and faults.cls[fault] in ("AX", "AP", "ND", "AB", "RE", "BL", "TI", "UU"):
                    cause = faults.cause[fault]
                    if cause.startswith("mem:"):
                        cause = "mem:" + self.macro_kind.get(cause[4:], "?") + ":" + cause[4:]
                    causes[(faults.cls[fault], cause)] += 1
            figures["models"][family]["lost"] = [{"class": cls, "cause": cause, "faults": count}
                                                 for (cls, cause), count in sorted(causes.items())]
        lengths = [len(chain["cells"]) for chain in self.chains]
        longest = max(lengths)
        per_procedure = Counter(self.views[pattern.view].name for pattern in self.patterns)
        scan_bits = sum(lengths)
        volume = len(self.patterns) * (2 * scan_bits + len(self.circuit.functional_inputs) + len(self.strobe_outputs))
        capture_ns = 30
        time_us = ((len(self.patterns) + 1) * longest * 10 + len(self.patterns) * capture_ns) / 1000.0
        figures.update({
            "patterns": len(self.patterns),
            "patterns_by_procedure": dict(per_procedure),
            "chains": len(self.chains), "longest_chain": longest, "scan_cells": scan_bits,
            "test_data_volume_bits": volume,
            "test_time_us_at_100mhz": round(time_us, 3),
            "unknown_sources": {"macros": len(self.circuit.macro_outputs),
                                "macro_outputs": sum(len(nodes) for nodes in self.circuit.macro_outputs.values()),
                                "macro_inputs": int(self.macro_sink.sum()),
                                "inputs_at_x": len(self.circuit.unknown_inputs)},
            "seconds": round(time.time() - self.started, 1),
            "seed": self.args.seed, "threads": self.args.threads, "conflicts": self.args.conflicts,
            "contradictions": dict(self.contradictions),
        })
        return figures

    def write_report(self, folder, figures):
        lines = [f"Scan test patterns of {figures['design']} (boundary {figures['boundary']})", ""]
        for family, data in figures["models"].items():
            lines.append(f"{family}: {data['faults']} faults collapsed ({data['faults_uncollapsed']} uncollapsed), "
                         f"test coverage {data['test_coverage_pct']}%, fault coverage {data['fault_coverage_pct']}%")
            lines.append("  class  collapsed  uncollapsed")
            for cls in CLASSES:
                lines.append(f"  {cls:5s}  {data['classes'][cls]:9d}  {data['classes_uncollapsed'][cls]:11d}")
            lines.append("  not detected or untestable, by class and cause:")
            for item in data["lost"]:
                lines.append(f"    {item['class']} {item['cause']} {item['faults']}")
            lines.append("")
        lines.append(f"patterns {figures['patterns']}: " + ", ".join(f"{name} {count}" for name, count in
                                                                    figures["patterns_by_procedure"].items()))
        lines.append(f"chains {figures['chains']}, longest {figures['longest_chain']}, scan cells {figures['scan_cells']}")
        lines.append(f"test data volume {figures['test_data_volume_bits']} bits, test time "
                     f"{figures['test_time_us_at_100mhz']} us at 100 MHz shift")
        lines.append("unknown sources: " + ", ".join(f"{key} {value}" for key, value in figures["unknown_sources"].items()))
        lines.append(f"run: {figures['seconds']} s, seed {figures['seed']}, {figures['threads']} threads, "
                     f"conflict limit {figures['conflicts']}")
        (folder / "report.txt").write_text("\n".join(lines) + "\n")
        (folder / "summary.json").write_text(json.dumps(figures, indent=1, sort_keys=True) + "\n")

    # INJECTION
    def injection(self, folder, results):
        """Faults drawn for gate-level injection, in groups whose fan-out cones are disjoint."""
        faults = self.faults
        circuit = self.circuit
        rng = np.random.default_rng(self.args.seed + 7)
        sample = [number for number in range(len(self.patterns)) if number < 32 or number % 50 == 0]
        # shift-affecting sites are left out: forcing them would break the chains themselves
        critical = np.zeros(len(self.base_types), dtype=np.uint8)
        for node in list(self.critical) + list(self.scan_path):
            critical[node] = 1
        for node in self.circuit.gate_enable.values():
            for source in self.circuit.fanin[node]:
                critical[source] = 1
        affects_shift = np.zeros(len(self.base_types), dtype=np.uint8)
        self.engine.reaches(self.base, critical, affects_shift)
        first, possible = self.simulate_all(sample, [fault for fault in self.representatives
                                                     if faults.node[fault] >= 0 and faults.cls[fault] != "DI"],
                                            reverse=False)
        detected_pool, quiet_pool = [], []
        for fault in self.representatives:
            node = faults.node[fault]
            if node < 0 or faults.cls[fault] in ("DI", "PT") or affects_shift[node]:
                continue
            if faults.cls[fault] == "DS" and fault in first:
                detected_pool.append(fault)
            elif faults.cls[fault] != "DS" and fault not in first and fault not in possible:
                quiet_pool.append(fault)
        # Faults are drawn at random, and one whose fan-out cone meets those of the faults already
        # drawn into every group is passed over, so that a few simulations force them all.
        wanted = self.args.inject // 2
        view = self.loc if self.loc is not None else self.views[0]
        offset = getattr(view, "offset", 0)
        groups = [set() for _ in range(self.args.inject_groups)]
        lines = []
        passed_over = 0
        for pool in (detected_pool, quiet_pool):
            taken = 0
            for position in rng.permutation(len(pool)):
                if taken == wanted:
                    break
                fault = pool[position]
                node = faults.node[fault]
                starts = [node] if faults.model[fault].startswith("sa") else [node + offset]
                if faults.model[fault].startswith("sa") and offset:
                    starts.append(node + offset)
                mark = np.zeros(view.nodes, dtype=np.uint8)
                self.engine.fanout_cone(view.handle, len(starts), np.array(starts, dtype=np.int32), mark)
                cone = set(np.nonzero(mark)[0].tolist())
                group = next((number for number, members in enumerate(groups) if not (members & cone)), None)
                if group is None:
                    passed_over += 1
                    continue
                groups[group] |= cone
                taken += 1
                observed = set()
                for view_item in self.views:
                    for strobe, identity in zip(view_item.strobes, view_item.identities):
                        if int(strobe) in cone:
                            observed.add(identity)
                names = []
                for kind, item in sorted(observed, key=str):
                    if kind == "flop":
                        chain, place = self.chain_of[item]
                        names.append(f"{self.chains[chain]['scan_in'][8:-1]}:{place}")
                    else:
                        names.append(f"o:{item}")
                pattern = first.get(fault, -1)
                lines.append(f"{group} {faults.model[fault]} {self.site_name(fault)} {faults.cls[fault]} "
                             f"{pattern if pattern >= 0 else '-'} {','.join(names) if names else '-'}")
        (folder / "injection.txt").write_text("# group model site class pattern observe\n" + "\n".join(lines) + "\n")
        log(f"injection: {len(lines)} faults in {len(groups)} groups, {passed_over} passed over "
            f"({len(detected_pool)} detected and {len(quiet_pool)} others to draw from)")

    # RUN
    def run(self):
        args = self.args
        folder = Path(args.out)
        folder.mkdir(parents=True, exist_ok=True)
        self.build()
        circuit = self.circuit
        self.chain_cells = [index for chain in self.chains for index in chain["cells"]]
        self.enumerate_faults()
        faults = self.faults
        self.site_index = {(faults.cell[fault], faults.pin[fault], faults.model[fault]): fault
                           for fault in range(len(faults.model))}
        self.collapse()
        self.members = defaultdict(list)
        for fault in range(len(faults.model)):
            self.members[faults.find(fault)].append(fault)
        self.unknown_owner = {}
        self.macro_kind = {}
        for index, nodes in circuit.macro_outputs.items():
            path = circuit.flat.cells[index][1]
            self.macro_kind[path] = circuit.flat.cells[index][0]
            for node in nodes:
                self.unknown_owner[node] = "mem:" + path
        for bit, node in circuit.unknown_inputs:
            self.unknown_owner[node] = "input"
        self.macro_pin_owner = {}
        for index, nodes in circuit.macro_pins.items():
            for node in nodes:
                self.macro_pin_owner[node] = "mem:" + circuit.flat.cells[index][1]
        self.structural()
        self.patterns = []
        self.possible_seen = set()
        self.random_phase()
        self.deterministic_phase()
        self.final()
        results = self.responses()
        self.write_patterns(folder / "patterns.txt", results)
        self.write_faults(folder)
        figures = self.figures()
        self.write_report(folder, figures)
        if args.inject:
            self.injection(folder, results)
        sys.stdout.write((folder / "report.txt").read_text())


_generator = None


def _target_many(task):
    budget, faults = task
    _generator.budget = budget
    return [(fault, *_generator.target(fault)) for fault in faults]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True, nargs="+")
    parser.add_argument("--chains", action="append", default=[])
    parser.add_argument("--boundary", choices=("forced", "x"), default="forced")
    parser.add_argument("--target-exclude", action="append", default=[])
    parser.add_argument("--clocks", default="clk_core,clk_ring,tck")
    parser.add_argument("--stuck-clocks", default="clk_core,clk_ring,tck")
    parser.add_argument("--transition-clock", default="clk_core")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--hold", default="", help="inputs held in every capture, as NAME=0|1,...")
    parser.add_argument("--random-blocks", type=int, default=256)
    parser.add_argument("--random-stop", type=int, default=16)
    parser.add_argument("--chunk", type=int, default=2048)
    parser.add_argument("--conflicts", type=int, default=2000)
    parser.add_argument("--retry-conflicts", type=int, default=0, help="retry aborted faults with this limit")
    parser.add_argument("--time-limit", type=float, default=7200)
    parser.add_argument("--inject", type=int, default=100)
    parser.add_argument("--inject-groups", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    args.liberty = [path for group in args.liberty for path in group]
    try:
        Generator(args).run()
    except (Failure, model.ModelError) as error:
        print(f"atpg: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
