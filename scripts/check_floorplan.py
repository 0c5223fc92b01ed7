#!/usr/bin/env python3
import argparse
import gzip
import re
import statistics
import sys
from collections import defaultdict

# PLAN TARGETS
TOP_LAYER = {"partition": 6, "top": 7}
CHAINS = {"partition": 16, "top": 8}
CHAIN_SPREAD_PCT = 2.0
BAND_SHARE = (0.30, 0.36)              # M6 reserved for the crossbar, about a third
HISTOGRAM = "fakeregfile_128x64"
LOG = "fakeram_256x64"
PARTITION = "cmu_partition"
TOP_MACROS = {"fakeram7_2048x39": 2, "fakeram_256x128": 1}
PLACEMENT = {"u_part0": ("west", "south", "N"), "u_part1": ("west", "north", "N"),
             "u_part2": ("east", "south", "FN"), "u_part3": ("east", "north", "FN")}
PINS_FACE_WEST = {"N", "FS"}           # orientations that keep the macro's left-edge pins on the west
EDGE_TOLERANCE = 1.0                   # um between a pin and its die edge


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failed += not passed

    def note(self, name, detail):
        print(f"NOTE {name}: {detail}")


# READERS
def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}") from None


def read_lefs(paths):
    sizes, classes = {}, {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise Unreadable(f"{path}: macro {name} has no SIZE")
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            sizes[name] = (float(size[1]), float(size[2]))
            classes[name] = kind[1] if kind else "CORE"
    if not sizes:
        raise Unreadable("no LEF macro was read; give the cell and macro LEFs with --lef")
    return sizes, classes


def section(text, name, required=True):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        if required:
            raise Unreadable(f"the DEF has no {name} section")
        return []
    entries = [" ".join(entry.split()) for entry in match[2].split(";") if entry.strip()]
    if len(entries) != int(match[1]):
        raise Unreadable(f"{name} states {match[1]} entries and holds {len(entries)}")
    return entries


def read_def(path):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise Unreadable("the DEF lacks UNITS or a rectangular DIEAREA")
    scale = float(units[1])
    design = {"die": tuple(int(value) / scale for value in die.groups()), "rows": [], "components": {},
              "pins": {}, "nets": [], "blockages": []}

    for row in re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, across, up, step_x, step_y = row
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(across) * max(int(step_x), 1) / scale,
                               int(up) * max(int(step_y), 1) / scale if int(up) > 1 else None))
    if not design["rows"]:
        raise Unreadable("the DEF has no rows")

    for entry in section(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)$", entry)
        if not match:
            raise Unreadable(f"unparsed component: {entry[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        design["components"][name.replace("\\", "")] = {"master": master, "placed": bool(place),
                                      "x": int(place[2]) / scale if place else None,
                                      "y": int(place[3]) / scale if place else None,
                                      "orient": place[4] if place else None}

    for entry in section(text, "PINS"):
        match = re.match(r"- (\S+) \+ NET (\S+)(.*)$", entry)
        if not match:
            raise Unreadable(f"unparsed pin: {entry[:80]}")
        name, _, rest = match.groups()
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", rest)
        design["pins"][name.replace("\\", "")] = {
            "layer": layer[1] if layer else None,
            "x": int(place[2]) / scale if place else None, "y": int(place[3]) / scale if place else None}

    for entry in section(text, "NETS"):
        match = re.match(r"- (\S+)(.*)$", entry)
        if not match:
            raise Unreadable(f"unparsed net: {entry[:80]}")
        body = match[2]
        connections = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body.split(" + ")[0])]
        layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", body))
        design["nets"].append((match[1], connections, layers))

    for entry in section(text, "BLOCKAGES", required=False):
        layer = re.match(r"- LAYER (\S+)", entry)
        if not layer:
            continue
        for x_low, y_low, x_high, y_high in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            design["blockages"].append((layer[1], int(x_low) / scale, int(y_low) / scale, int(x_high) / scale, int(y_high) / scale))
    return design


# GEOMETRY
def box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def edge_of(pin, die):
    x_low, y_low, x_high, y_high = die
    distances = {"west": pin["x"] - x_low, "east": x_high - pin["x"], "south": pin["y"] - y_low, "north": y_high - pin["y"]}
    side = min(distances, key=distances.get)
    return side if distances[side] <= EDGE_TOLERANCE else "inside"


def bit_of(name):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    return (match[1], int(match[2])) if match else (name, None)


def port_of(name):
    """The switch port that a port-side pin belongs to, or None."""
    base, bit = bit_of(name)
    if bit is None:
        return None
    widths = {"port_evt_valid": 1, "port_evt_data": 64, "port_credit": 16}
    return bit // widths[base] if base in widths else None


# CHECKS
def check_utilization(report, design, sizes, classes, target, tolerance):
    rows = design["rows"]
    core_low_x = min(row[1] for row in rows)
    core_low_y = min(row[2] for row in rows)
    core_high_x = max(row[1] + row[3] for row in rows)
    row_height = statistics.median(sizes_of_sites(design, sizes, classes))
    core_high_y = max(row[2] + (row[4] or row_height) for row in rows)
    core = (core_high_x - core_low_x) * (core_high_y - core_low_y)
    used = sum(sizes[component["master"]][0] * sizes[component["master"]][1] for component in design["components"].values()
               if classes[component["master"]] not in ("COVER",) and not component["master"].startswith(("FILLER", "DECAP")))
    share = 100.0 * used / core
    report.item("utilization", abs(share - target) <= tolerance,
                f"{share:.1f}% of a {core_high_x - core_low_x:.1f} x {core_high_y - core_low_y:.1f} um core (cells, taps and macros; "
                f"target {target:g} +- {tolerance:g})")


def sizes_of_sites(design, sizes, classes):
    heights = [sizes[component["master"]][1] for component in design["components"].values() if classes[component["master"]] == "CORE"]
    if not heights:
        raise Unreadable("no standard cell is placed")
    return heights


def check_placed(report, design, classes):
    loose = [name for name, component in design["components"].items() if not component["placed"]]
    report.item("placed", not loose, f"{len(loose)} of {len(design['components'])} components are not placed" +
                (f", such as {loose[0]}" if loose else ""))


def check_halos(report, design, sizes, classes, halo):
    macros = [(name, box(component, sizes)) for name, component in design["components"].items() if classes[component["master"]] == "BLOCK"]
    if not macros:
        raise Unreadable("the DEF holds no macro")
    cells = [(name, box(component, sizes)) for name, component in design["components"].items() if classes[component["master"]] != "BLOCK"]
    inside = []
    for name, (x_low, y_low, x_high, y_high) in cells:
        for macro, (m_x_low, m_y_low, m_x_high, m_y_high) in macros:
            if x_low < m_x_high + halo - 1e-3 and x_high > m_x_low - halo + 1e-3 and y_low < m_y_high + halo - 1e-3 and y_high > m_y_low - halo + 1e-3:
                inside.append(f"{name} by {macro}")
                break
    report.item("halos", not inside, f"{len(inside)} cells stand within the {halo:g} um halo of a macro" +
                (f", such as {inside[0]}" if inside else ""))


def check_layers(report, design, setting, top_layer):
    layers = re.fullmatch(r"M(\d+)-M(\d+)", setting)
    if not layers:
        raise Unreadable(f"--routing-layers takes the flow's form M2-M6, not {setting}")
    report.item("routing_layers", int(layers[2]) == top_layer, f"the flow routes signals on {setting}; the plan allows M1 to M{top_layer}")
    high_pins = sorted(name for name, pin in design["pins"].items() if pin["layer"] and int(pin["layer"][1:]) > top_layer)
    report.item("pin_layers", not high_pins, f"{len(high_pins)} pins above M{top_layer}" + (f", such as {high_pins[0]}" if high_pins else ""))
    high_nets = sorted(name for name, _, used in design["nets"] if any(int(layer[1:]) > top_layer for layer in used))
    report.item("wire_layers", not high_nets, f"{len(high_nets)} nets are wired above M{top_layer}" + (f", such as {high_nets[0]}" if high_nets else ""))


def band_share(blockages, x_low, y_low, x_high, y_high):
    """The share of the height of a box that M6 blockages cover across its whole width."""
    covered = []
    for layer, b_x_low, b_y_low, b_x_high, b_y_high in blockages:
        if layer == "M6" and b_x_low <= x_low + 0.5 and b_x_high >= x_high - 0.5:
            low, high = max(b_y_low, y_low), min(b_y_high, y_high)
            if high > low:
                covered.append((low, high))
    total, reach = 0.0, y_low
    for low, high in sorted(covered):
        if high > reach:
            total += high - max(low, reach)
            reach = high
    return total / (y_high - y_low)


def check_partition_pins(report, design):
    pins, die = design["pins"], design["die"]
    if not pins:
        raise Unreadable("the DEF has no pins")
    misplaced, bands = [], defaultdict(list)
    band = (die[3] - die[1]) / 8
    for name, pin in pins.items():
        if pin["x"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        port = port_of(name)
        wanted = "west" if port is not None else "east"
        side = edge_of(pin, die)
        if side != wanted:
            misplaced.append(f"{name} on {side}")
        elif port is not None and not (die[1] + port * band - EDGE_TOLERANCE <= pin["y"] <= die[1] + (port + 1) * band + EDGE_TOLERANCE):
            misplaced.append(f"{name} outside the band of port {port}")
    report.item("pin_sides", not misplaced, f"{len(misplaced)} pins off their edge or band (port buses west in port order from the south, "
                f"the rest east)" + (f", such as {misplaced[0]}" if misplaced else ""))
    clock = pins.get("clk_core")
    middle = (die[1] + die[3]) / 2
    report.item("clock_pin", bool(clock) and clock["y"] is not None and abs(clock["y"] - middle) <= 0.1 * (die[3] - die[1]),
                "clk_core at the middle of the inner edge" if clock and clock["y"] is not None else "clk_core has no placed pin")


def check_histograms(report, design, sizes):
    components = design["components"]
    histograms = sorted((name for name, component in components.items() if component["master"] == HISTOGRAM))
    logs = [name for name, component in components.items() if component["master"] == LOG]
    report.item("macro_count", len(histograms) == 8 and len(logs) == 2, f"{len(histograms)} histogram and {len(logs)} log macros (8 and 2)")
    if not histograms:
        return
    turned = [f"{name} {components[name]['orient']}" for name in histograms if components[name]["orient"] not in PINS_FACE_WEST]
    report.item("macro_orientation", not turned, f"{len(turned)} histogram macros turn their pins away from the west" +
                (f", such as {turned[0]}" if turned else ""))
    columns = defaultdict(list)
    for name in histograms:
        columns[round(components[name]["x"], 2)].append(name)
    sizes_by_column = sorted(len(names) for names in columns.values())
    report.item("macro_columns", sizes_by_column == [4, 4], f"histogram macros stand in {len(columns)} columns of {sizes_by_column} (two of four)")
    if sizes_by_column == [4, 4]:
        by_height = sorted(histograms, key=lambda name: components[name]["y"])
        column_of = {name: x for x, names in columns.items() for name in names}
        alternate = all(column_of[first] != column_of[second] for first, second in zip(by_height, by_height[1:]))
        report.item("macro_stagger", alternate, "histogram macros alternate between the columns from south to north" if alternate
                    else "two neighbouring histogram macros stand in one column")
    width = design["die"][2] - design["die"][0]
    inner = [name for name in logs if box(components[name], sizes)[0] >= design["die"][0] + width / 2]
    report.item("log_macros", len(inner) == len(logs), f"{len(inner)} of {len(logs)} log macros in the inner (east) half")


def check_top_pins(report, design):
    pins, die = design["pins"], design["die"]
    if not pins:
        raise Unreadable("the DEF has no pins")
    misplaced, heights = [], defaultdict(list)
    for name, pin in pins.items():
        if pin["x"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        port = port_of(name)
        base = bit_of(name)[0]
        if port is not None:
            wanted = "west" if port < 16 else "east"
        elif base.startswith(("thr_", "ring_")) or base in ("clk_core", "clk_ring", "rst_core_n", "rst_ring_n"):
            wanted = "north"
        elif base.startswith(("tap_", "scan_")) or base in ("tck", "trst_n", "test_mode"):
            wanted = "south"
        else:
            misplaced.append(f"{name} has no side in the plan")
            continue
        side = edge_of(pin, die)
        if side != wanted:
            misplaced.append(f"{name} on {side}, not {wanted}")
        elif port is not None:
            heights[port].append(pin["y"])
    report.item("pin_sides", not misplaced, f"{len(misplaced)} pins off their edge" + (f", such as {misplaced[0]}" if misplaced else ""))
    order = [port for edge in (range(16), range(16, 32)) for port in edge if port in heights]
    means = {port: statistics.mean(heights[port]) for port in order}
    reversed_pairs = [(first, second) for edge in (range(16), range(16, 32))
                      for first, second in zip([p for p in edge if p in means], [p for p in edge if p in means][1:])
                      if means[second] <= means[first]]
    report.item("port_order", not reversed_pairs, "ports run from south to north on each edge" if not reversed_pairs
                else f"port {reversed_pairs[0][1]} stands south of port {reversed_pairs[0][0]}")


def check_top_macros(report, design, sizes):
    components, die = design["components"], design["die"]
    middle_x, middle_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2
    blocks = {name: component for name, component in components.items() if component["master"] == PARTITION}
    wrong = []
    for name, (side, end, orient) in PLACEMENT.items():
        component = blocks.get(name)
        if not component:
            wrong.append(f"{name} missing")
            continue
        x_low, y_low, x_high, y_high = box(component, sizes)
        here = ("west" if (x_low + x_high) / 2 < middle_x else "east", "south" if (y_low + y_high) / 2 < middle_y else "north")
        if here != (side, end) or component["orient"] != orient:
            wrong.append(f"{name} {here[1]}-{here[0]} {component['orient']}, not {end}-{side} {orient}")
    report.item("partitions", not wrong and len(blocks) == 4, f"{len(blocks)} partitions" + (f"; {wrong[0]}" if wrong else
                ", u_part0 and u_part1 west in R0, u_part2 and u_part3 east in MY"))
    if len(blocks) == 4 and not wrong:
        west_edge = max(box(blocks[name], sizes)[2] for name in ("u_part0", "u_part1"))
        east_edge = min(box(blocks[name], sizes)[0] for name in ("u_part2", "u_part3"))
        outside = [name for name, component in components.items() if component["master"] in TOP_MACROS
                   and not (box(component, sizes)[0] >= west_edge and box(component, sizes)[2] <= east_edge)]
        counts = {master: sum(component["master"] == master for component in components.values()) for master in TOP_MACROS}
        report.item("spine_macros", not outside and counts == TOP_MACROS, f"{counts} in the spine" +
                    (f"; {outside[0]} outside it" if outside else ""))
        channels = [box(blocks["u_part1"], sizes)[1] - box(blocks["u_part0"], sizes)[3],
                    box(blocks["u_part3"], sizes)[1] - box(blocks["u_part2"], sizes)[3]]
        report.item("channels", all(0 <= gap <= 12.0 for gap in channels), f"channels between partitions {', '.join(f'{gap:.1f}' for gap in channels)} um (at most 12)")
        bands = {name: band_share(design["blockages"], *box(blocks[name], sizes)) for name in PLACEMENT}
        short = {name: share for name, share in bands.items() if not BAND_SHARE[0] <= share <= BAND_SHARE[1]}
        report.item("m6_bands", not short, "the top keeps " + ", ".join(f"{100 * share:.0f}%" for share in bands.values()) +
                    " of M6 free over the partitions (about a third)")


# SCAN CHAINS
def chain_roles(master):
    """{input pin: output pin} along a scan path through a cell of this master."""
    if master.startswith(("SDFH", "SDFL")):
        return {"SI": "QN"}
    if master.startswith(("DLL", "DHL")):
        return {"D": "Q"}
    if master.startswith(("BUF", "HB")):
        return {"A": "Y"}
    if master.startswith("INV"):
        return {"A": "Y"}
    return {}


def trace_chains(design):
    """{scan_in bit: (flops, ends in a lockup latch, end port or problem)} of every stitched chain."""
    net_of, sinks = {}, defaultdict(list)
    for name, connections, _ in design["nets"]:
        for connection in connections:
            net_of[connection] = name
            sinks[name].append(connection)
    components = design["components"]

    def next_stops(net):
        stops, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in sinks[current]:
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        stops.append(("port", pin))
                    continue
                master = components.get(inst, {}).get("master", "")
                roles = chain_roles(master)
                if pin not in roles:
                    continue
                if master.startswith(("BUF", "HB", "INV")):
                    if (inst, roles[pin]) in net_of:
                        queue.append(net_of[(inst, roles[pin])])
                else:
                    stops.append((inst, roles[pin]))
        return stops

    chains = {}
    for name in design["pins"]:
        if not name.startswith("scan_in"):
            continue
        net = net_of.get(("PIN", name))
        if net is None:
            continue
        flops, latch_last, visited, end = 0, False, set(), None
        stops = next_stops(net)
        if not any(inst != "port" and components[inst]["master"].startswith(("SDF", "DLL", "DHL")) for inst, _ in stops):
            continue
        while end is None:
            if len(stops) != 1:
                end = f"fork or break after {flops} flops ({len(stops)} next stops)"
                break
            inst, out = stops[0]
            if inst == "port":
                end = out
                break
            if inst in visited:
                end = f"loop at {inst}"
                break
            visited.add(inst)
            latch = components[inst]["master"].startswith(("DLL", "DHL"))
            flops += not latch
            latch_last = latch
            net = net_of.get((inst, out))
            stops = next_stops(net) if net else []
        chains[name] = (flops, latch_last, end)
    return chains


def check_chains(report, design, level):
    chains = trace_chains(design)
    if not chains:
        report.note("chains", "no scan input reaches a scan flop yet, so the chains are not judged")
        return
    broken = [f"{start}: {end}" for start, (_, _, end) in chains.items() if not end.startswith("scan_out")]
    report.item("chain_count", len(chains) == CHAINS[level] and not broken,
                f"{len(chains)} chains from scan inputs ({CHAINS[level]} planned)" + (f"; {broken[0]}" if broken else ""))
    lengths = [flops for flops, _, _ in chains.values()]
    spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 100.0
    report.item("chain_balance", spread <= CHAIN_SPREAD_PCT, f"chain lengths {min(lengths)} to {max(lengths)} flops, "
                f"{spread:.1f}% apart (at most {CHAIN_SPREAD_PCT:g}%)")
    if level == "partition":
        bare = sorted(start for start, (_, latch, _) in chains.items() if not latch)
        report.item("lockup_latches", not bare, f"{len(bare)} chains end without a lockup latch" + (f", such as {bare[0]}" if bare else ""))


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow's settings to the floorplan and scan targets of its level.")
    parser.add_argument("level", choices=["partition", "top"])
    parser.add_argument("def_file", metavar="DEF", help="placed DEF of the level")
    parser.add_argument("--lef", action="append", default=[], help="LEF with cell or macro sizes (repeat); the partition's abstract at the top")
    parser.add_argument("--routing-layers", required=True, help="the flow's signal layers, such as M2-M6")
    parser.add_argument("--halo", type=float, default=2.0, help="the flow's macro halo in um (default 2)")
    parser.add_argument("--utilization", type=float, default=62.0, help="planned partition utilization in percent (default 62)")
    parser.add_argument("--tolerance", type=float, default=5.0, help="allowed distance from it in points (default 5)")
    args = parser.parse_args()

    report = Report()
    try:
        sizes, classes = read_lefs(args.lef)
        design = read_def(args.def_file)
        unknown = sorted({component["master"] for component in design["components"].values()} - sizes.keys())
        if unknown:
            raise Unreadable(f"no LEF gives the masters {', '.join(unknown[:5])}")
        check_placed(report, design, classes)
        check_layers(report, design, args.routing_layers, TOP_LAYER[args.level])
        check_halos(report, design, sizes, classes, args.halo)
        if args.level == "partition":
            check_utilization(report, design, sizes, classes, args.utilization, args.tolerance)
            check_partition_pins(report, design)
            check_histograms(report, design, sizes)
            die = design["die"]
            share = band_share(design["blockages"], *die)
            report.item("m6_bands", BAND_SHARE[0] <= share <= BAND_SHARE[1],
                        f"{100 * share:.1f}% of the height is M6 kept free across the whole width (about a third)")
        else:
            check_top_pins(report, design)
            check_top_macros(report, design, sizes)
        check_chains(report, design, args.level)
    except Unreadable as error:
        print(f"FAIL floorplan: {error}")
        return 1
    print(f"{'PASS' if not report.failed else 'FAIL'} floorplan {args.level}: {report.failed} items failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
