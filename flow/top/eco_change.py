#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

SIGNATURE_BITS = 256
MAX_CONE_LEAVES = 16


# LIBERTY FUNCTIONS
def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


OUTPUTS = defaultdict(set)


def read_liberty(paths):
    """Each combinational cell's output functions and input pins, and every cell's output pins."""
    cells = {}
    for path in paths:
        text = open_text(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            for pin in re.finditer(r"\n\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*(\w+)", body[pin.end():pin.end() + 2000])
                if direction and direction.group(1) == "output":
                    OUTPUTS[name].add(pin.group(1))
            if re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[\(:]", body):
                continue
            outputs = {}
            inputs = []
            for pin_match in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin = pin_match.group(1)
                chunk = body[pin_match.end():pin_match.end() + 4000]
                direction = re.search(r"direction\s*:\s*(\w+)", chunk)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin)
                elif direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk)
                    if function:
                        outputs[pin] = function.group(1)
            if outputs:
                cells[name] = {"inputs": inputs, "outputs": outputs}
    return cells


def compile_function(expression, inputs):
    text = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    for name in sorted(inputs, key=len, reverse=True):
        text = re.sub(r"\b%s\b" % re.escape(name), "v['%s']" % name, text)
    if re.search(r"[A-Za-z_]\w*(?!'\])", re.sub(r"v\['\w+'\]", "", text)):
        raise ValueError("unparsed Liberty function: %s" % expression)
    return eval("lambda v, mask: (%s) & mask" % text)


# NETLIST
def read_netlist(path):
    """Instances as (cell, {pin: net}) of the netlist's single module; constants as nets 1'b0 and 1'b1."""
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);", text, re.S)
    inputs = set()
    for declaration in re.finditer(r"\binput\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text):
        for name in declaration.group(3).split(","):
            name = name.strip()
            if declaration.group(1) is None:
                inputs.add(name)
            else:
                high, low = int(declaration.group(1)), int(declaration.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.add("%s[%d]" % (name, bit))
    if re.search(r"^\s*assign\b", text, re.M):
        raise ValueError("%s holds assign statements, which this script does not read" % path)
    instances = {}
    keywords = {"module", "input", "output", "wire", "inout", "endmodule"}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in keywords:
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\").strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
            else:
                pins[pin] = net.lstrip("\\").strip()
        instances[name] = (cell, pins)
    return module.group(1), inputs, instances


class Netlist:
    def __init__(self, path, library):
        self.top, self.inputs, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            outputs = self.output_pins(cell, pins)
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def output_pins(self, cell, pins):
        if cell not in OUTPUTS and not pins:
            return set()
        if cell not in OUTPUTS:
            raise ValueError("no Liberty view gives the pins of %s" % cell)
        return {pin for pin in pins if pin.split("[")[0] in OUTPUTS[cell]}

    def is_gate(self, name):
        return self.instances[name][0] in self.library

    def leaf_name(self, net):
        """The name under which a cone's input is matched between netlists: a port, or INSTANCE/PIN."""
        if net in ("1'b0", "1'b1"):
            return net
        if net in self.driver:
            instance, pin = self.driver[net]
            if not self.is_gate(instance):
                return "%s/%s" % (instance, pin)
            return None
        return net

    def cone(self, net):
        """The gates feeding a net back to leaves, in order from the leaves, and the leaves."""
        gates, leaves, order = set(), {}, []
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            leaf = self.leaf_name(current)
            if leaf is not None:
                leaves[leaf] = current
                continue
            instance = self.driver[current][0]
            if expanded:
                if instance not in gates:
                    gates.add(instance)
                    order.append(instance)
                continue
            if instance in gates:
                continue
            stack.append((current, True))
            cell, pins = self.instances[instance]
            for pin in self.library[cell]["inputs"]:
                stack.append((pins[pin], False))
        return order, leaves

    def evaluate(self, order, values, mask):
        for instance in order:
            cell, pins = self.instances[instance]
            entry = self.library[cell]
            inputs = {pin: values[pins[pin]] for pin in entry["inputs"]}
            for pin, function in entry["outputs"].items():
                if pins.get(pin):
                    values[pins[pin]] = function(inputs, mask)
        return values


HELD = {}


def leaf_value(leaf, bits):
    if leaf == "1'b0" or HELD.get(leaf) == 0:
        return 0
    if leaf == "1'b1" or HELD.get(leaf) == 1:
        return (1 << bits) - 1
    return random.Random(leaf).getrandbits(bits)


# CHANGED ENDPOINTS
def data_pins(netlist, instance):
    """The functional data inputs of a register or macro: scan inputs and clocks are left out."""
    cell, pins = netlist.instances[instance]
    skip = {"CLK", "SE", "SI", "SETN", "RESETN", "GCLK"}
    return {pin: net for pin, net in pins.items()
            if pin not in skip and pin not in netlist.output_pins(cell, pins) and net}


def changed_endpoints(routed, synth):
    """Register and macro data pins whose function of the leaves differs, by random signatures."""
    mask = (1 << SIGNATURE_BITS) - 1
    changed = []
    for instance in sorted(synth.instances):
        if synth.is_gate(instance) or instance not in routed.instances:
            continue
        new_pins = data_pins(synth, instance)
        old_pins = data_pins(routed, instance)
        for pin in sorted(new_pins):
            if pin not in old_pins:
                continue
            signatures = []
            for netlist, net in ((synth, new_pins[pin]), (routed, old_pins[pin])):
                order, leaves = netlist.cone(net)
                values = {source: leaf_value(leaf, SIGNATURE_BITS) for leaf, source in leaves.items()}
                signatures.append(netlist.evaluate(order, values, mask)[net])
            if signatures[0] != signatures[1]:
                changed.append((instance, pin))
    return changed


# TRUTH TABLES OVER A CONE'S LEAVES
def truth_values(leaves):
    count = 1 << len(leaves)
    values = {}
    for index, leaf in enumerate(leaves):
        if leaf in HELD or leaf in ("1'b0", "1'b1"):
            values[leaf] = (1 << count) - 1 if HELD.get(leaf) == 1 or leaf == "1'b1" else 0
            continue
        word = 0
        for row in range(count):
            if row >> index & 1:
                word |= 1 << row
        values[leaf] = word
    return values, (1 << count) - 1


def routed_candidates(routed, leaf_nets, leaf_words, mask):
    """Every routed net that is a function of the leaves alone, with its truth table."""
    values = {net: leaf_words[leaf] for leaf, net in leaf_nets.items()}
    values["1'b0"], values["1'b1"] = 0, mask
    frontier = list(leaf_nets.values())
    while frontier:
        net = frontier.pop()
        for instance, _ in routed.loads.get(net, []):
            if not routed.is_gate(instance):
                continue
            cell, pins = routed.instances[instance]
            entry = routed.library[cell]
            if any(pins.get(pin) not in values for pin in entry["inputs"]):
                continue
            outputs = [pins[pin] for pin in entry["outputs"] if pins.get(pin)]
            if all(output in values for output in outputs):
                continue
            routed.evaluate([instance], values, mask)
            frontier.extend(outputs)
    return values


def leaf_nets_of(routed, leaves):
    nets = {}
    for leaf in leaves:
        if leaf in ("1'b0", "1'b1"):
            continue
        if "/" in leaf:
            instance, pin = leaf.rsplit("/", 1)
            if instance not in routed.instances or not routed.instances[instance][1].get(pin):
                raise ValueError("leaf %s is missing from the routed netlist" % leaf)
            nets[leaf] = routed.instances[instance][1][pin]
        elif leaf in routed.inputs:
            nets[leaf] = leaf
        else:
            raise ValueError("leaf %s is missing from the routed netlist" % leaf)
    return nets


def output_net(netlist, gate):
    cell, pins = netlist.instances[gate]
    outputs = [pins[pin] for pin in netlist.library[cell]["outputs"] if pins.get(pin)]
    if len(outputs) != 1:
        raise ValueError("%s has %d connected outputs" % (gate, len(outputs)))
    return outputs[0]


def read_places(path):
    """Each component's placed origin in the DEF, in database units."""
    places = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return places


def distance(places, first, second):
    if first not in places or second not in places:
        return float("inf")
    return abs(places[first][0] - places[second][0]) + abs(places[first][1] - places[second][1])


def swappable(entry, first, second):
    inputs = entry["inputs"]
    words, mask = truth_values(inputs)
    swapped = dict(words)
    swapped[first], swapped[second] = words[second], words[first]
    return all(function(words, mask) == function(swapped, mask) for function in entry["outputs"].values())


def keep_wiring(routed, gate, wanted, old_values):
    """Pins of a reused cell keep their nets where a net of the wanted function is on a pin that
    can be swapped with the wanted one, so that only the pins that change are routed again."""
    cell, old_pins = routed.instances[gate]
    entry = routed.library[cell]
    wanted = dict(wanted)
    fixed = set()
    for pin in entry["inputs"]:
        net = old_pins.get(pin)
        word = old_values.get(net)
        if word is None:
            continue
        for other in [pin] + entry["inputs"]:
            if other not in fixed and wanted[other][0] == word and \
                    (other == pin or swappable(entry, pin, other)):
                displaced = wanted[pin]
                wanted[pin] = (word, net)
                if other != pin:
                    wanted[other] = displaced
                fixed.add(pin)
                break
    return wanted


def derive(routed, synth, places, instance, pin, prefix):
    """The steps that give a routed register input the function that the new netlist gives it."""
    new_root = data_pins(synth, instance)[pin]
    old_root = data_pins(routed, instance)[pin]
    new_order, new_leaves = synth.cone(new_root)
    old_order, old_leaves = routed.cone(old_root)
    leaves = sorted(set(new_leaves) | set(old_leaves))
    if len(leaves) > MAX_CONE_LEAVES:
        raise ValueError("the cone of %s/%s has %d leaves" % (instance, pin, len(leaves)))
    leaf_nets = leaf_nets_of(routed, leaves)
    words, mask = truth_values(leaves)
    new_values = synth.evaluate(new_order, {net: words[leaf] for leaf, net in new_leaves.items()}, mask)
    old_values = routed_candidates(routed, leaf_nets, words, mask)

    # FUNCTIONS FOUND IN THE ROUTED NETLIST
    # A node of the new cone takes a routed net of its function where there is one, the old cone's
    # nets first, so that the patch stays beside the register.
    old_cone_nets = {output_net(routed, gate) for gate in old_order}
    by_function = defaultdict(list)
    for net, word in old_values.items():
        if net != old_root:
            by_function[word].append(net)

    def preference(net):
        driver = routed.driver.get(net, (None,))[0]
        return (distance(places, driver, instance), net not in old_cone_nets, len(routed.loads.get(net, [])), net)

    found = {net: leaf_nets[leaf] for leaf, net in new_leaves.items() if leaf in leaf_nets}
    found.update({net: net for leaf, net in new_leaves.items() if leaf in ("1'b0", "1'b1")})
    needed = []

    def realise(net):
        if net in found:
            return
        if by_function.get(new_values[net]):
            found[net] = sorted(by_function[new_values[net]], key=preference)[0]
            return
        gate = synth.driver[net][0]
        cell, pins = synth.instances[gate]
        for input_pin in synth.library[cell]["inputs"]:
            realise(pins[input_pin])
        found[net] = None
        needed.append((gate, cell, net))

    realise(new_root)
    if any(net in ("1'b0", "1'b1") for net in found.values()):
        raise ValueError("the new cone of %s/%s needs a constant, and this script adds no tie cell" % (instance, pin))

    # CELLS THAT THE CHANGE FREES
    # The old cone's cells that no kept net depends on lose every load, and may take a needed cell
    # of their own kind in place.
    live = set()

    def keep(net):
        gate = routed.driver.get(net, (None,))[0]
        if gate is None or gate in live or gate not in old_order:
            return
        live.add(gate)
        cell, pins = routed.instances[gate]
        for input_pin in routed.library[cell]["inputs"]:
            keep(pins[input_pin])

    for net in found.values():
        if net:
            keep(net)
    free = []
    for gate in reversed(old_order):
        loads = routed.loads.get(output_net(routed, gate), [])
        if gate not in live and all(load in free or (load, load_pin) == (instance, pin)
                                    for load, load_pin in loads):
            free.append(gate)

    # STEPS
    # The root is placed first, on the cell that drove the register before if it is of its kind.
    names, steps = {}, []
    for index, (gate, cell, net) in enumerate(reversed(needed)):
        match = next((old for old in free if routed.instances[old][0] == cell), None)
        if match is not None:
            free.remove(match)
            names[net] = output_net(routed, match)
            steps.append(["reuse", match, cell, net])
        else:
            name = "%s_%s_%d" % (prefix, cell.split("_")[0].lower(), index)
            names[net] = name + "_y"
            steps.append(["add", name, cell, net])
    for net, routed_net in found.items():
        if routed_net:
            names[net] = routed_net

    lines = []
    for action, name, cell, net in steps:
        _, pins = synth.instances[synth.driver[net][0]]
        output_pin = next(iter(synth.library[cell]["outputs"]))
        wanted = {p: (new_values[pins[p]], names[pins[p]]) for p in synth.library[cell]["inputs"]}
        if action == "reuse":
            wanted = keep_wiring(routed, name, wanted, old_values)
        connections = ["%s=%s" % (p, wanted[p][1]) for p in synth.library[cell]["inputs"]]
        connections.append("%s=%s" % (output_pin, names[net]))
        lines.append("%s %s %s %s" % (action, name, cell, " ".join(connections)))
    for gate in free:
        lines.append("remove %s %s" % (gate, routed.instances[gate][0]))
    if names[new_root] != old_root:
        lines.append("connect %s %s=%s" % (instance, pin, names[new_root]))

    header = ["# endpoint %s/%s" % (instance, pin),
              "# leaves %s" % " ".join("%s=%s" % (leaf, leaf_nets.get(leaf, leaf)) for leaf in leaves),
              "# truth table over the leaves, first leaf lowest: before %x, after %x"
              % (old_values[old_root], new_values[new_root])]
    summary = {"added": sum(1 for step in steps if step[0] == "add"),
               "reused": sum(1 for step in steps if step[0] == "reuse"),
               "removed": len(free)}
    return header + lines, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database")
    parser.add_argument("--synth", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0 or PORT=1, as in functional mode")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for item in args.hold:
        port, value = item.split("=")
        HELD[port] = int(value)
    library = {}
    for name, entry in read_liberty(args.liberty).items():
        entry["outputs"] = {pin: compile_function(expression, entry["inputs"])
                            for pin, expression in entry["outputs"].items()}
        library[name] = entry
    routed = Netlist(args.routed, library)
    synth = Netlist(args.synth, library)

    places = read_places(args.def_file)
    changed = changed_endpoints(routed, synth)
    print("eco change: inputs that differ: %s" % " ".join("%s/%s" % item for item in changed))
    if not changed:
        print("eco change: FAIL no register or macro input differs between the netlists")
        return 1
    lines = ["# Written by flow/top/eco_change.py from %s and %s." % (args.routed, args.synth)]
    totals = defaultdict(int)
    for instance, pin in changed:
        change, summary = derive(routed, synth, places, instance, pin, args.prefix)
        lines.extend(change)
        for key, value in summary.items():
            totals[key] += value
        print("eco change: %s/%s, %d cells added, %d reused in place, %d removed"
              % (instance, pin, summary["added"], summary["reused"], summary["removed"]))
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("eco change: %d endpoints, %d cells added, %d reused, %d removed, written to %s"
          % (len(changed), totals["added"], totals["reused"], totals["removed"], args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
