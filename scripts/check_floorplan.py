#!/usr/bin/env python3
import argparse
import gzip
import math
import re
import statistics
import sys
from collections import defaultdict

# PLAN TARGETS
TOP_LAYER = {"partition": 6, "top": 7}
CHAINS = {"partition": 16, "top": 8}
FIRST_CHAIN = {"partition": 0, "top": 64}
SUPPLY_LAYER = {"partition": 6, "top": 9}
CHAIN_SPREAD_PCT = 2.0
BAND_SHARE = (0.30, 0.36)              # M6 reserved for the crossbar, about a third
HISTOGRAM = "fakeregfile_128x64"
MACRO_GRID = 2.16                      # rows and M4 tracks
LOG = "fakeram_256x64"
PARTITION = "cmu_partition"
TOP_MACROS = {"fakeram7_2048x39": 2, "fakeram_256x128": 1}
PLACEMENT = {"u_part0": ("west", "south", "N"), "u_part1": ("west", "north", "N"),
             "u_part2": ("east", "south", "FN"), "u_part3": ("east", "north", "FN")}
COLUMN_ORIENT = {"outer": "N", "inner": "FN"}   # R0 and MY in the flow's words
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
    library = {"sizes": {}, "classes": {}, "vias": {}, "widths": {}}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise Unreadable(f"{path}: macro {name} has no SIZE")
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            library["sizes"][name] = (float(size[1]), float(size[2]))
            library["classes"][name] = kind[1] if kind else "CORE"
        for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            shapes = defaultdict(list)
            for layer, rects in re.findall(r"^\s*LAYER\s+(\S+)\s*;\s*\n((?:\s*RECT[^;]*;\s*\n?)*)", body, re.M):
                for rect in re.findall(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", rects):
                    shapes[layer].append(tuple(float(value) for value in rect))
            library["vias"][name] = {"microns": True, "shapes": dict(shapes)}
        for layer, body in re.findall(r"^\s*LAYER\s+(M\d+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            if width:
                library["widths"][layer] = float(width[1])
    if not library["sizes"]:
        raise Unreadable("no LEF macro was read; give the cell and macro LEFs with --lef")
    return library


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


def metal(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match[1]) if match else None


def read_def_vias(entries):
    """{via: {"shapes": {layer: [rect in DBU]}}} of the DEF's own vias."""
    vias = {}
    for entry in entries:
        match = re.match(r"- (\S+)(.*)$", entry)
        if not match:
            raise Unreadable(f"unparsed via: {entry[:80]}")
        name, body = match.groups()
        shapes = defaultdict(list)
        for layer, *rect in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
            shapes[layer].append(tuple(int(value) for value in rect))
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+) \+ LAYERS (\S+) (\S+) (\S+) \+ CUTSPACING (\d+) (\d+) "
                         r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", body)
        if rule:
            cut_x, cut_y, bottom, _, top, space_x, space_y, bottom_x, bottom_y, top_x, top_y = rule.groups()
            grid = re.search(r"\+ ROWCOL (\d+) (\d+)", body)
            rows, columns = grid.groups() if grid else ("1", "1")
            origin = re.search(r"\+ ORIGIN (-?\d+) (-?\d+)", body)
            offset = re.search(r"\+ OFFSET (-?\d+) (-?\d+) (-?\d+) (-?\d+)", body)
            shift = [int(value) for value in offset.groups()] if offset else [0, 0, 0, 0]
            base_x, base_y = (int(origin[1]), int(origin[2])) if origin else (0, 0)
            half_x = (int(columns) * int(cut_x) + (int(columns) - 1) * int(space_x)) / 2
            half_y = (int(rows) * int(cut_y) + (int(rows) - 1) * int(space_y)) / 2
            for layer, enclose_x, enclose_y, dx, dy in ((bottom, bottom_x, bottom_y, shift[0], shift[1]),
                                                        (top, top_x, top_y, shift[2], shift[3])):
                x, y = base_x + dx, base_y + dy
                shapes[layer].append((x - half_x - int(enclose_x), y - half_y - int(enclose_y),
                                      x + half_x + int(enclose_x), y + half_y + int(enclose_y)))
        if not shapes:
            raise Unreadable(f"via {name} has neither rectangles nor a rule that the check reads")
        vias[name] = {"microns": False, "shapes": dict(shapes)}
    return vias


def read_pin(entry):
    match = re.match(r"- (\S+) \+ NET (\S+)(.*)$", entry)
    if not match:
        raise Unreadable(f"unparsed pin: {entry[:80]}")
    name, net, rest = match.groups()
    ports = []
    for chunk in rest.split("+ PORT")[1:] or [rest]:
        layers = re.findall(r"\+ (?:LAYER|POLYGON) (\S+)", chunk)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", chunk)
        ports.append((layers, place))
    use = re.search(r"\+ USE (\w+)", rest)
    return name.replace("\\", ""), net.replace("\\", ""), use[1] if use else "SIGNAL", "+ SPECIAL" in rest, ports


# WIRES
# Only signal wiring is kept: the layers of each net, and its M6 shapes in DBU for the bands.
BAND_LAYER = "M6"
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def via_layers(name, vias):
    via = vias.get(name)
    if via is None:
        raise Unreadable(f"via {name} is in neither the DEF nor a LEF")
    return via


def via_shapes(via, layer, x, y, scale):
    factor = scale if via["microns"] else 1
    return [(x + x_low * factor, y + y_low * factor, x + x_high * factor, y + y_high * factor)
            for x_low, y_low, x_high, y_high in via["shapes"].get(layer, [])]


def read_route(route, vias, half_widths, scale, layers, shapes):
    """Adds the layers and M6 shapes of one ROUTED path, given as its NEW statements."""
    for statement in route.split(" NEW "):
        try:
            read_statement(statement, vias, half_widths, scale, layers, shapes)
        except (ValueError, IndexError):
            raise Unreadable(f"unparsed wire: {statement[:80]}") from None


def read_statement(statement, vias, half_widths, scale, layers, shapes):
    tokens = statement.split()
    if not tokens or metal(tokens[0]) is None:
        raise Unreadable(f"unparsed wire: {statement[:80]}")
    layer = tokens[0]
    layers.add(metal(layer))
    half = half_widths.get(layer, 0)
    point, virtual, index = None, False, 1
    while index < len(tokens):
        token = tokens[index]
        if token == "TAPER":
            index += 1
        elif token == "VIRTUAL":
            virtual = True
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
            index += 2
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3) or point is None and "*" in values[:2]:
                raise Unreadable(f"unparsed point in wire: {statement[:80]}")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None and not virtual and layer == BAND_LAYER:
                extension = int(values[2]) if len(values) == 3 and values[2] != "*" else half
                if point[0] != x and point[1] != y:
                    raise Unreadable(f"diagonal wire: {statement[:80]}")
                along_x = extension if point[1] == y else half
                along_y = extension if point[0] == x else half
                shapes.append((min(point[0], x) - along_x, min(point[1], y) - along_y,
                               max(point[0], x) + along_x, max(point[1], y) + along_y))
            point, virtual = (x, y), False
            index = close + 1
        elif token == "RECT":
            if point is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise Unreadable(f"unparsed patch in wire: {statement[:80]}")
            x_low, y_low, x_high, y_high = (int(value) for value in tokens[index + 2:index + 6])
            if layer == BAND_LAYER:
                shapes.append((point[0] + x_low, point[1] + y_low, point[0] + x_high, point[1] + y_high))
            index += 7
        elif re.fullmatch(r"[A-Za-z_][\w\[\]./-]*", token):
            if point is None:
                raise Unreadable(f"via before any point in wire: {statement[:80]}")
            via = via_layers(token, vias)
            for via_layer in via["shapes"]:
                if metal(via_layer) is not None:
                    layers.add(metal(via_layer))
            shapes.extend(via_shapes(via, BAND_LAYER, point[0], point[1], scale))
            index += 2 if index + 1 < len(tokens) and tokens[index + 1] in ORIENTS else 1
        else:
            raise Unreadable(f"unparsed wire: {statement[:80]}")


def routes_of(body):
    """The ROUTED paths of a net, each as text from its first layer on."""
    routes = []
    for part in body.split(" + ")[1:]:
        word = part.split(" ", 1)[0]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            routes.append(part.split(" ", 1)[1] if " " in part else "")
        elif word == "SHAPE" and routes:
            routes[-1] += " SHAPE " + part.split(" ", 1)[1]
    return routes


def read_def(path, library):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise Unreadable("the DEF lacks UNITS or a rectangular DIEAREA")
    scale = float(units[1])
    design = {"scale": scale, "die": tuple(int(value) / scale for value in die.groups()), "rows": [],
              "components": {}, "pins": {}, "nets": [], "blockages": [], "wired": 0, "band_shapes": [],
              "band_tracks": None}

    for row in re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, across, up, step_x, step_y = row
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(across) * max(int(step_x), 1) / scale,
                               int(up) * max(int(step_y), 1) / scale if int(up) > 1 else None))
    if not design["rows"]:
        raise Unreadable("the DEF has no rows")
    tracks = re.search(rf"^\s*TRACKS\s+Y\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+{BAND_LAYER}\s*;", text, re.M)
    if tracks:
        design["band_tracks"] = tuple(int(value) for value in tracks.groups())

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

    supply_nets = set()
    special_layers = []
    for entry in section(text, "SPECIALNETS", required=False):
        match = re.match(r"- (\S+)(.*)$", entry)
        if not match:
            raise Unreadable(f"unparsed special net: {entry[:80]}")
        name, body = match[1].replace("\\", ""), match[2]
        use = re.search(r"\+ USE (\w+)", body)
        supply_nets.add(name)
        if not use or use[1] not in ("POWER", "GROUND"):
            used = {int(layer) for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+) M(\d+)", body)}
            special_layers.append((name, used))
    design["special_signals"] = special_layers

    for entry in section(text, "PINS"):
        name, net, use, special, ports = read_pin(entry)
        layers = [layer for port_layers, _ in ports for layer in port_layers]
        place = next((place for _, place in ports if place), None)
        design["pins"][name] = {
            "net": net, "supply": use in ("POWER", "GROUND") or special or net in supply_nets, "use": use,
            "layers": layers, "layer": layers[0] if layers else None,
            "x": int(place[2]) / scale if place else None, "y": int(place[3]) / scale if place else None}

    vias = dict(library["vias"])
    vias.update(read_def_vias(section(text, "VIAS", required=False)))
    half_widths = {layer: width * scale / 2 for layer, width in library["widths"].items()}
    for rule in section(text, "NONDEFAULTRULES", required=False):
        for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", rule):
            half_widths[layer] = max(half_widths.get(layer, 0), int(width) / 2)

    for entry in section(text, "NETS"):
        match = re.match(r"- (\S+)(.*)$", entry)
        if not match:
            raise Unreadable(f"unparsed net: {entry[:80]}")
        name, body = match[1].replace("\\", ""), match[2]
        connections = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body.split(" + ")[0])]
        use = re.search(r"\+ USE (\w+)", body)
        supply = bool(use) and use[1] in ("POWER", "GROUND")
        layers, shapes = set(), []
        routes = routes_of(body)
        for route in routes:
            read_route(route, vias, half_widths, scale, layers, shapes)
        design["wired"] += bool(routes)
        design["nets"].append((name, connections, set() if supply else layers))
        if not supply:
            design["band_shapes"].extend(shapes)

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
    heights = [sizes[component["master"]][1] for component in design["components"].values() if classes[component["master"]] == "CORE"]
    if not heights:
        report.item("utilization", False, "no standard cell is placed")
        return
    core_low_x = min(row[1] for row in rows)
    core_low_y = min(row[2] for row in rows)
    core_high_x = max(row[1] + row[3] for row in rows)
    row_height = statistics.median(heights)
    core_high_y = max(row[2] + (row[4] or row_height) for row in rows)
    core = (core_high_x - core_low_x) * (core_high_y - core_low_y)
    used = sum(sizes[component["master"]][0] * sizes[component["master"]][1] for component in design["components"].values()
               if classes[component["master"]] not in ("COVER",) and not component["master"].startswith(("FILLER", "DECAP")))
    share = 100.0 * used / core
    report.item("utilization", abs(share - target) <= tolerance,
                f"{share:.1f}% of a {core_high_x - core_low_x:.1f} x {core_high_y - core_low_y:.1f} um core (cells, taps and macros; "
                f"target {target:g} +- {tolerance:g})")


def check_placed(report, design, classes):
    loose = [name for name, component in design["components"].items() if not component["placed"]]
    report.item("placed", not loose, f"{len(loose)} of {len(design['components'])} components are not placed" +
                (f", such as {loose[0]}" if loose else ""))


def check_halos(report, design, sizes, classes, halo):
    macros = [(name, box(component, sizes)) for name, component in design["components"].items() if classes[component["master"]] == "BLOCK"]
    if not macros:
        report.item("halos", False, "the DEF holds no macro")
        return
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
    high_pins = []
    for name, pin in sorted(design["pins"].items()):
        numbers = [metal(layer) for layer in pin["layers"]]
        if None in numbers:
            raise Unreadable(f"pin {name} stands on a layer that is not a metal: {pin['layers']}")
        if not pin["supply"] and any(number > top_layer for number in numbers):
            high_pins.append(f"{name} on M{max(numbers)}")
    report.item("pin_layers", not high_pins, f"{len(high_pins)} signal pins above M{top_layer}" +
                (f", such as {high_pins[0]}" if high_pins else ""))
    wired = [(name, used) for name, _, used in design["nets"] if used] + design["special_signals"]
    high_nets = sorted(f"{name} on M{max(used)}" for name, used in wired if max(used, default=0) > top_layer)
    report.item("wire_layers", not high_nets, f"{len(high_nets)} of {design['wired']} wired signal nets reach above "
                f"M{top_layer} (wires and vias; above it only supply)" + (f", such as {high_nets[0]}" if high_nets else ""))


def check_supply_pins(report, design, supply_layer):
    supplies = {name: pin for name, pin in design["pins"].items() if pin["supply"]}
    uses = {pin["use"] for pin in supplies.values()}
    low = sorted(name for name, pin in supplies.items() if f"M{supply_layer}" not in pin["layers"])
    missing = [use for use in ("POWER", "GROUND") if use not in uses]
    report.item("supply_pins", not low and not missing,
                f"{len(supplies)} supply pins ({', '.join(sorted(supplies)) or 'none'}), wanted for power and ground on "
                f"M{supply_layer}" + (f"; no {missing[0].lower()} pin" if missing else "") +
                (f"; {low[0]} has shapes on {', '.join(sorted(set(supplies[low[0]]['layers']), key=metal)) or 'no layer'} only"
                 if low else ""))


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


def band_wires(design, x_low, y_low, x_high, y_high):
    """Free M6 tracks of a box in um and the signal shapes that enter its reserved bands."""
    scale = design["scale"]
    first, count, step = design["band_tracks"]
    box_x_low, box_y_low, box_x_high, box_y_high = (round(value * scale) for value in (x_low, y_low, x_high, y_high))
    low_index = max(0, math.ceil((box_y_low - first) / step))
    high_index = min(count - 1, (box_y_high - first) // step)
    if high_index < low_index:
        raise Unreadable("no M6 track runs through a box that the bands are judged in")
    taken = bytearray(high_index - low_index + 1)
    bands = [tuple(round(value * scale) for value in blockage[1:]) for blockage in design["blockages"] if blockage[0] == BAND_LAYER]
    intruders = 0
    for s_x_low, s_y_low, s_x_high, s_y_high in design["band_shapes"]:
        if s_x_high <= box_x_low or s_x_low >= box_x_high or s_y_high < box_y_low or s_y_low > box_y_high:
            continue
        start = max(low_index, math.ceil((s_y_low - first) / step))
        end = min(high_index, math.floor((s_y_high - first) / step))
        for index in range(start, end + 1):
            taken[index - low_index] = 1
        intruders += any(s_x_low < b_x_high and s_x_high > b_x_low and s_y_low < b_y_high and s_y_high > b_y_low
                         for b_x_low, b_y_low, b_x_high, b_y_high in bands)
    return 1.0 - sum(taken) / len(taken), intruders


def check_band_wires(report, design, boxes):
    if not design["wired"]:
        report.note("m6_wires", "the DEF has no signal wires yet, so the bands are judged by their blockages alone")
        return
    if design["band_tracks"] is None:
        raise Unreadable(f"the DEF is wired but gives no horizontal {BAND_LAYER} tracks")
    if not boxes:
        report.item("m6_wires", False, "no partition to judge the bands over")
        return
    results = {name: band_wires(design, *area) for name, area in boxes.items()}
    short = [name for name, (free, intruders) in results.items() if free < BAND_SHARE[0] or intruders]
    report.item("m6_wires", not short, ", ".join(f"{name} {100 * free:.1f}% of its M6 tracks free of signal wires, "
                                                 f"{intruders} signal shapes in its bands" for name, (free, intruders) in results.items()) +
                f" (at least {100 * BAND_SHARE[0]:.0f}% free, none in a band)")


def check_partition_pins(report, design):
    pins, die = {name: pin for name, pin in design["pins"].items() if not pin["supply"]}, design["die"]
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


def port_of_macro(name):
    match = re.search(r"g_port(?:\[|_)(\d+)", name)
    return int(match[1]) if match else None


# The die is two partitions high with the middle channel between them, under one grid of bumps
# centred on it. Returns the first bump row above a south copy's edge and the last one below a
# north copy's edge, in the partition's coordinates.
def bump_window(part_height, pitch, pad, middle_channel):
    die_height = 2 * part_height + middle_channel
    rows = math.floor((die_height - pad) / pitch) + 1
    first = (die_height - (rows - 1) * pitch) / 2
    return first, first + (rows - 1) * pitch - part_height - middle_channel


def check_histograms(report, design, sizes, bumps):
    components, die = design["components"], design["die"]
    histograms = sorted((name for name, component in components.items() if component["master"] == HISTOGRAM))
    logs = [name for name, component in components.items() if component["master"] == LOG]
    report.item("macro_count", len(histograms) == 8 and len(logs) == 2, f"{len(histograms)} histogram and {len(logs)} log macros (8 and 2)")
    if not histograms:
        return
    columns = defaultdict(list)
    for name in histograms:
        columns[round(components[name]["x"], 2)].append(name)
    sizes_by_column = sorted(len(names) for names in columns.values())
    report.item("macro_columns", sizes_by_column == [4, 4], f"histogram macros stand in {len(columns)} columns of {sizes_by_column} (two of four)")
    if len(columns) == 2:
        outer_x, inner_x = sorted(columns)
        turned = [f"{name} {components[name]['orient']} in the {column} column" for x, column in ((outer_x, "outer"), (inner_x, "inner"))
                  for name in columns[x] if components[name]["orient"] != COLUMN_ORIENT[column]]
        report.item("macro_orientation", not turned, f"{len(turned)} histogram macros off their column's orientation "
                    f"(outer N, that is R0, pins west; inner FN, that is MY, pins east)" + (f", such as {turned[0]}" if turned else ""))
    else:
        report.item("macro_orientation", False, "without two columns no macro has an outer or inner orientation to keep")
    if sizes_by_column == [4, 4]:
        by_height = sorted(histograms, key=lambda name: components[name]["y"])
        column_of = {name: x for x, names in columns.items() for name in names}
        alternate = all(column_of[first] != column_of[second] for first, second in zip(by_height, by_height[1:]))
        report.item("macro_stagger", alternate, "histogram macros alternate between the columns from south to north" if alternate
                    else "two neighbouring histogram macros stand in one column")
    # The columns stand between the first and last bump rows, which takes the end macros further
    # than a band from their ports. The bound is the larger of one band and the distance from an
    # end band's middle to the nearest centre within that window, plus one step of the macro grid.
    height = die[3] - die[1]
    band = height / 8
    macro_height = sizes[HISTOGRAM][1]
    window_low, window_high = bump_window(height, *bumps)
    reach = max(band, window_low + macro_height / 2 - band / 2, height - band / 2 - (window_high - macro_height / 2)) + MACRO_GRID
    far = []
    for name in histograms:
        port = port_of_macro(name)
        x_low, y_low, x_high, y_high = box(components[name], sizes)
        offset = (y_low + y_high) / 2 - (die[1] + (port + 0.5) * band) if port is not None else None
        if port is None or not 0 <= port < 8:
            far.append(f"{name} serves no port 0 to 7")
        elif abs(offset) > reach + 1e-3:
            far.append(f"{name} {offset:+.1f} um from the middle of port {port}'s band")
    report.item("macro_ports", not far, f"{len(far)} histogram macros more than {reach:.1f} um from the middle of their port's band "
                f"(one band of {band:.1f} um, or the way into the bump rows' window from {window_low:.2f} to {window_high:.2f} um, and a grid step)"
                + (f", such as {far[0]}" if far else ""))
    width = die[2] - die[0]
    inner = [name for name in logs if box(components[name], sizes)[0] >= die[0] + width / 2]
    report.item("log_macros", len(inner) == len(logs), f"{len(inner)} of {len(logs)} log macros in the inner (east) half")


def check_top_pins(report, design):
    pins, die = {name: pin for name, pin in design["pins"].items() if not pin["supply"]}, design["die"]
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
# A chain runs through buffers and inverters, scan flops from SI to QN, lockup latches from D to
# Q, and through the multiplexer in front of each flop with an asynchronous reset, from B1 to D
# of that flop. At the top a partition chain passes through its instance from scan_in to scan_out.
def scan_step(master, pin, after_mux):
    """(kind, output pin) of a step along a chain that enters this master at this pin, or None."""
    if master.startswith(("BUF", "HB")) and pin == "A":
        return "buffer", "Y"
    if master.startswith("INV") and pin == "A":
        return "inverter", "Y"
    if master.startswith(("SDFH", "SDFL")) and pin == "SI":
        return "flop", "QN"
    if master.startswith(("DLL", "DHL")) and pin == "D":
        return "latch", "Q"
    if master.startswith("AO22") and pin == "B1" and not after_mux:
        return "mux", "Y"
    if master.startswith("DFFASR") and pin == "D" and after_mux:
        return "flop", "QN"
    bit = re.fullmatch(r"scan_in\[(\d+)\]", pin)
    if master == PARTITION and bit:
        return "block", f"scan_out[{bit[1]}]"
    return None


def trace_chains(design):
    """{scan_in bit: chain} for every scan input port, each chain a dict of what it passes."""
    net_of, sinks = {}, defaultdict(list)
    for name, connections, _ in design["nets"]:
        for connection in connections:
            net_of[connection] = name
            sinks[name].append(connection)
    components = design["components"]

    def next_stops(net):
        """Stops after a net as (instance or "port", kind, output, inverters passed on the way)."""
        stops, queue, seen = [], [(net, 0, False)], set()
        while queue:
            current, inverted, after_mux = queue.pop()
            if (current, after_mux) in seen:
                continue
            seen.add((current, after_mux))
            for inst, pin in sinks[current]:
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        stops.append(("port", "port", pin, inverted))
                    continue
                step = scan_step(components.get(inst, {}).get("master", ""), pin, after_mux)
                if step is None:
                    continue
                kind, out = step
                onward = net_of.get((inst, out))
                if kind in ("buffer", "inverter", "mux"):
                    if onward:
                        queue.append((onward, inverted + (kind == "inverter"), after_mux or kind == "mux"))
                else:
                    stops.append((inst, kind, out, inverted))
        return stops

    chains = {}
    for name in sorted(design["pins"], key=lambda pin: bit_of(pin)[1] if bit_of(pin)[1] is not None else -1):
        base, index = bit_of(name)
        if base != "scan_in" or index is None:
            continue
        chain = {"flops": 0, "inversions": 0, "last": None, "blocks": [], "end": None}
        chains[index] = chain
        net, visited = net_of.get(("PIN", name)), set()
        if net is None:
            chain["end"] = "the port has no net"
            continue
        while chain["end"] is None:
            stops = next_stops(net)
            if len(stops) != 1:
                chain["end"] = f"fork or break after {chain['flops']} flops ({len(stops)} next stops)"
                break
            inst, kind, out, inverted = stops[0]
            chain["inversions"] += inverted
            if inst == "port":
                chain["end"] = out
                break
            if (inst, out) in visited:
                chain["end"] = f"loop at {inst}"
                break
            visited.add((inst, out))
            chain["last"] = kind
            if kind == "flop":
                chain["flops"] += 1
                chain["inversions"] += 1
            elif kind == "block":
                chain["blocks"].append((inst, bit_of(out)[1]))
            net = net_of.get((inst, out))
            if net is None:
                chain["end"] = f"{inst} {out} has no net"
    return chains


def check_chains(report, design, level):
    chains = trace_chains(design)
    if not any(chain["flops"] for chain in chains.values()):
        report.note("chains", "no scan input reaches a scan flop yet, so the chains are not judged")
        return
    own = {index: chain for index, chain in chains.items() if not chain["blocks"]}
    passing = {index: chain for index, chain in chains.items() if chain["blocks"]}
    wanted = set(range(FIRST_CHAIN[level], FIRST_CHAIN[level] + CHAINS[level]))
    problems = [f"scan_in[{index}]: {chain['end']}" for index, chain in sorted(chains.items())
                if chain["end"] != f"scan_out[{index}]"]
    problems += [f"scan_in[{index}] reaches no flop" for index, chain in sorted(own.items()) if not chain["flops"]]
    blocks = sorted(name for name, component in design["components"].items() if component["master"] == PARTITION)
    used = set()
    for index, chain in sorted(passing.items()):
        through = ", ".join(f"{inst} chain {bit}" for inst, bit in chain["blocks"])
        inst, bit = chain["blocks"][0]
        part = re.fullmatch(r"u_part(\d+)", inst)
        if len(chain["blocks"]) != 1 or chain["flops"] or not part or index != CHAINS["partition"] * int(part[1]) + bit:
            problems.append(f"scan_in[{index}] passes {through} with {chain['flops']} flops of the top, "
                            f"not one partition chain {CHAINS['partition']}p+i alone")
        elif (inst, bit) in used:
            problems.append(f"{inst} chain {bit} is entered twice")
        used.add((inst, bit))
    problems += [f"scan_in[{index}] is no chain of the plan" for index in sorted(set(own) - wanted)]
    problems += [f"scan_in[{index}] has no chain" for index in sorted(wanted - set(chains))]
    if len(passing) != CHAINS["partition"] * len(blocks):
        problems.append(f"{len(passing)} partition chains pass through {len(blocks)} partitions, "
                        f"not {CHAINS['partition'] * len(blocks)}")
    report.item("chain_count", not problems,
                f"{len(own)} chains of this level from scan_in to scan_out ({CHAINS[level]} planned, "
                f"{min(wanted)} to {max(wanted)}), {len(passing)} through partitions" +
                (f"; {problems[0]}" if problems else ""))
    lengths = [chain["flops"] for chain in own.values()]
    if lengths:
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 100.0
        report.item("chain_balance", spread <= CHAIN_SPREAD_PCT, f"chain lengths {min(lengths)} to {max(lengths)} flops, "
                    f"{spread:.1f}% apart (at most {CHAIN_SPREAD_PCT:g}%)")
    inverted = sorted(index for index, chain in chains.items() if chain["end"] == f"scan_out[{index}]" and chain["inversions"] % 2)
    report.item("chain_polarity", not inverted, f"{len(inverted)} chains reach scan_out inverted" +
                (f", such as scan_in[{inverted[0]}]" if inverted else ""))
    if level == "partition":
        bare = sorted(index for index, chain in own.items() if chain["last"] != "latch")
        report.item("lockup_latches", not bare, f"{len(bare)} chains end without a lockup latch" +
                    (f", such as scan_in[{bare[0]}]" if bare else ""))


def main():
    parser = argparse.ArgumentParser(description="Holds a placed or routed DEF and the flow's settings to the floorplan and scan targets of its level.")
    parser.add_argument("level", choices=["partition", "top"])
    parser.add_argument("def_file", metavar="DEF", help="placed or routed DEF of the level")
    parser.add_argument("--lef", action="append", default=[], help="LEF with layers, vias, cell or macro sizes (repeat); "
                        "the technology LEF for routed DEFs, the partition's abstract at the top")
    parser.add_argument("--routing-layers", required=True, help="the flow's signal layers, such as M2-M6")
    parser.add_argument("--halo", type=float, default=2.0, help="the flow's macro halo in um (default 2)")
    parser.add_argument("--utilization", type=float, default=62.0, help="planned partition utilization in percent (default 62)")
    parser.add_argument("--tolerance", type=float, default=5.0, help="allowed distance from it in points (default 5)")
    parser.add_argument("--bump-pitch", type=float, help="the top's bump pitch in um (partition level)")
    parser.add_argument("--bump-pad", type=float, help="the top's bump pad width in um (partition level)")
    parser.add_argument("--middle-channel", type=float, help="the channel between the top's partitions in um (partition level)")
    args = parser.parse_args()

    report = Report()
    try:
        library = read_lefs(args.lef)
        sizes, classes = library["sizes"], library["classes"]
        design = read_def(args.def_file, library)
        unknown = sorted({component["master"] for component in design["components"].values()} - sizes.keys())
        if unknown:
            raise Unreadable(f"no LEF gives the masters {', '.join(unknown[:5])}")
        check_placed(report, design, classes)
        check_layers(report, design, args.routing_layers, TOP_LAYER[args.level])
        check_supply_pins(report, design, SUPPLY_LAYER[args.level])
        check_halos(report, design, sizes, classes, args.halo)
        if args.level == "partition":
            check_utilization(report, design, sizes, classes, args.utilization, args.tolerance)
            check_partition_pins(report, design)
            bumps = (args.bump_pitch, args.bump_pad, args.middle_channel)
            if None in bumps:
                raise Unreadable("the partition's check needs --bump-pitch, --bump-pad and --middle-channel")
            check_histograms(report, design, sizes, bumps)
            die = design["die"]
            share = band_share(design["blockages"], *die)
            report.item("m6_bands", BAND_SHARE[0] <= share <= BAND_SHARE[1],
                        f"{100 * share:.1f}% of the height is M6 kept free across the whole width (about a third)")
            check_band_wires(report, design, {"the partition": die})
        else:
            check_top_pins(report, design)
            check_top_macros(report, design, sizes)
            check_band_wires(report, design, {name: box(component, sizes) for name, component in sorted(design["components"].items())
                                              if component["master"] == PARTITION})
        check_chains(report, design, args.level)
    except Unreadable as error:
        print(f"FAIL floorplan: {error}")
        return 1
    print(f"{'PASS' if not report.failed else 'FAIL'} floorplan {args.level}: {report.failed} items failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
