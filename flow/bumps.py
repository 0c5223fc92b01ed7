import argparse
import re
import sys

NETS = ("VDD", "VSS")
STRIPE = re.compile(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


def read_straps(def_path):
    straps = {net: {"M8": [], "M9": []} for net in NETS}
    scale = 1000
    net = None
    in_special = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start[1] if start[1] in NETS else None
                if net is None:
                    continue
                for layer, _, x1, y1, x2, y2 in STRIPE.findall(line):
                    if layer in ("M8", "M9"):
                        straps[net][layer].append(tuple(int(value) for value in (x1, y1, x2, y2)))
    return straps, scale


# Each rail's bumps stand 50 um apart, over the crossings of its own M9 and M8 straps, and the
# two rails' grids are offset by half a pitch.
def bumps(straps):
    points = {}
    for net in NETS:
        found = set()
        for x1, y1, x2, y2 in straps[net]["M9"]:
            if x1 != x2:
                continue
            low, high = sorted((y1, y2))
            for u1, v1, u2, v2 in straps[net]["M8"]:
                left, right = sorted((u1, u2))
                if v1 == v2 and low <= v1 <= high and left <= x1 <= right:
                    found.add((x1, v1))
        points[net] = sorted(found, key=lambda point: (point[1], point[0]))
    return points


# A bump's pad covers 16 um of its M9 strap, so each bump feeds the strap at points 2 um apart
# along that length rather than at its centre alone.
PAD_UM = 16.0
PAD_STEP_UM = 2.0


def pad_points(x, y, scale):
    count = int(PAD_UM / PAD_STEP_UM) + 1
    return [(x, y + round((index * PAD_STEP_UM - PAD_UM / 2) * scale)) for index in range(count)]


def power_table(points, scale, def_path):
    lines = [
        "[power]",
        f"# Written by 'make power-sources' (flow/bumps.py) from {def_path}:",
        "# each bump sits where the rail's M9 and M8 straps cross, and feeds the M9 strap at points",
        f"# {PAD_STEP_UM:g} um apart under its {PAD_UM:g} um pad.",
    ]
    for net in NETS:
        entries = [f'["M9", {px / scale:g}, {py / scale:g}]'
                   for x, y in points[net] for px, py in pad_points(x, y, scale)]
        lines.append(f"sources.{net} = [")
        for index in range(0, len(entries), 4):
            lines.append("  " + ", ".join(entries[index:index + 4]) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


# The [power] table of the configuration is replaced, or added at its end. Keys written by hand
# stand ahead of the generated comment, and are kept.
def update(config_path, table):
    with open(config_path) as stream:
        text = stream.read()
    match = re.search(r"^\[power\]\n.*?(?=^\[|\Z)", text, flags=re.M | re.S)
    if match:
        kept = match.group(0)[len("[power]\n"):].split("# Written by", 1)[0]
        table = "[power]\n" + kept + table[len("[power]\n"):]
        text = text[:match.start()] + table + ("\n" if match.end() < len(text) else "") + text[match.end():]
    else:
        text = text.rstrip("\n") + "\n\n" + table
    with open(config_path, "w") as stream:
        stream.write(text)


def main():
    parser = argparse.ArgumentParser(description="Write the top's bumps as sign-off's power sources.")
    parser.add_argument("def_file")
    parser.add_argument("--out", help="file for the [power] table")
    parser.add_argument("--update", metavar="TOML", help="configuration whose [power] table is replaced")
    args = parser.parse_args()

    straps, scale = read_straps(args.def_file)
    points = bumps(straps)
    for net in NETS:
        if not points[net]:
            sys.exit(f"bumps: {net} has no crossing of M9 and M8 straps in {args.def_file}")
    table = power_table(points, scale, args.def_file)
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(table)
    if args.update:
        update(args.update, table)
    sys.stdout.write(table)


if __name__ == "__main__":
    main()
