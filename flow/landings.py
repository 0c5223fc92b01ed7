import argparse
import re
import sys

from bumps import update

NETS = ("VDD", "VSS")
VIA_LAYERS = re.compile(r"^\s*- (\S+) .*\+ LAYERS (\S+) \S+ (\S+)")
VIA_PLACED = re.compile(r"\( (-?\d+) (-?\d+) \) (\S+)\s*$")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")


def read_top(def_path, master):
    scale = 1000
    vias = {}
    copies = {}
    landings = {net: [] for net in NETS}
    section = None
    net = None
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif re.match(r"^(VIAS|COMPONENTS|SPECIALNETS) ", line):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "VIAS":
                match = VIA_LAYERS.match(line)
                if match:
                    vias[match[1]] = (match[2], match[3])
            elif section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match and match[2] == master:
                    copies[match[1]] = (int(match[3]), int(match[4]), match[5])
            elif section == "SPECIALNETS":
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start[1] if start[1] in NETS else None
                if net is None:
                    continue
                match = VIA_PLACED.search(line)
                if match and vias.get(match[3]) == ("M6", "M7"):
                    landings[net].append((int(match[1]), int(match[2])))
    return scale, copies, landings


def read_size(lef_path, master):
    with open(lef_path) as stream:
        text = stream.read()
    match = re.search(rf"^MACRO {re.escape(master)}\b.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S)
    if not match:
        sys.exit(f"landings: no SIZE of {master} in {lef_path}")
    return float(match[1]), float(match[2])


# Each copy's landings are taken into its own coordinates. A mirrored copy (FN) is flipped about
# its vertical centre line.
def local_landings(scale, copies, landings, size):
    width = round(size[0] * scale)
    height = round(size[1] * scale)
    found = {}
    for name, (x0, y0, orientation) in copies.items():
        if orientation not in ("N", "FN"):
            sys.exit(f"landings: {name} stands {orientation}; only N and FN are handled")
        points = {}
        for net in NETS:
            inside = set()
            for x, y in landings[net]:
                if x0 <= x <= x0 + width and y0 <= y <= y0 + height:
                    local_x = x - x0 if orientation == "N" else x0 + width - x
                    inside.add((local_x, y - y0))
            points[net] = inside
        found[name] = points
    return found


def power_table(points, scale, def_path):
    lines = [
        "[power]",
        f"# Written by 'make partition-sources' (flow/landings.py) from {def_path}:",
        "# the partition is fed where the top's M7 straps land on its M6 supply pins, which is the",
        "# same set of places on every copy, mirrored or not.",
    ]
    for net in NETS:
        entries = [f'["M6", {x / scale:g}, {y / scale:g}]'
                   for x, y in sorted(points[net], key=lambda point: (point[1], point[0]))]
        lines.append(f"sources.{net} = [")
        for index in range(0, len(entries), 4):
            lines.append("  " + ", ".join(entries[index:index + 4]) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the partition's power sources from the top's grid.")
    parser.add_argument("def_file", help="the top's routed DEF")
    parser.add_argument("--lef", required=True, help="the partition's abstract")
    parser.add_argument("--master", default="cmu_partition")
    parser.add_argument("--out", help="file for the [power] table")
    parser.add_argument("--update", metavar="TOML", help="configuration whose [power] table is replaced")
    args = parser.parse_args()

    scale, copies, landings = read_top(args.def_file, args.master)
    if not copies:
        sys.exit(f"landings: no instance of {args.master} in {args.def_file}")
    found = local_landings(scale, copies, landings, read_size(args.lef, args.master))

    names = sorted(found)
    first = found[names[0]]
    for net in NETS:
        if not first[net]:
            sys.exit(f"landings: no M6-M7 via of {net} on {names[0]}")
    for name in names[1:]:
        for net in NETS:
            if found[name][net] != first[net]:
                extra = len(found[name][net] - first[net])
                missing = len(first[net] - found[name][net])
                sys.exit(f"landings: {name} differs from {names[0]} on {net} "
                         f"({extra} landings more, {missing} fewer)")
    for net in NETS:
        print(f"landings: {net} {len(first[net])} on each of {len(names)} copies", file=sys.stderr)

    table = power_table(first, scale, args.def_file)
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(table)
    if args.update:
        update(args.update, table)


if __name__ == "__main__":
    main()
