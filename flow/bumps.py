import argparse
import re
import sys

NETS = ("VDD", "VSS")
STRIPE = re.compile(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


def read_straps(def_path):
    straps = {net: [] for net in NETS}
    scale = 1000
    die = None
    net = None
    in_special = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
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
                for layer, width, x1, y1, x2, y2 in STRIPE.findall(line):
                    if layer == "M9" and x1 == x2:
                        straps[net].append((int(x1), int(width), min(int(y1), int(y2)), max(int(y1), int(y2))))
    if die is None:
        sys.exit(f"bumps: no DIEAREA in {def_path}")
    return straps, die, scale


PAD_STEP_UM = 2.0


# BUMP SITES
# One 50 um grid over the whole block, centred on the die, with VDD and VSS bumps alternating
# as on a chessboard. Each row and column holds as many sites as leave every pad inside the die.
# The corner site at the south-west is VDD.
def sites(die, scale, pitch_um, pad_um):
    pitch = round(pitch_um * scale)
    pad = round(pad_um * scale)
    columns = (die[0] - pad) // pitch + 1
    rows = (die[1] - pad) // pitch + 1
    x0 = (die[0] - (columns - 1) * pitch) // 2
    y0 = (die[1] - (rows - 1) * pitch) // 2
    found = {net: [] for net in NETS}
    for row in range(rows):
        for column in range(columns):
            net = NETS[(row + column) % 2]
            found[net].append((x0 + column * pitch, y0 + row * pitch))
    return found


# A bump's pad joins every M9 strap of its rail that lies wholly under it, and each such strap
# is fed at points 2 um apart along the pad.
def pad_points(x, y, straps, scale, pad_um):
    half = round(pad_um / 2 * scale)
    count = int(pad_um / PAD_STEP_UM) + 1
    points = []
    for strap_x, width, low, high in straps:
        if abs(strap_x - x) + width / 2 > half:
            continue
        for index in range(count):
            point_y = y + round((index * PAD_STEP_UM - pad_um / 2) * scale)
            if low <= point_y <= high:
                points.append((strap_x, point_y))
    return points


def power_table(points, scale, def_path, pitch_um, pad_um):
    lines = [
        "[power]",
        f"# Written by 'make power-sources' (flow/bumps.py) from {def_path}:",
        f"# bumps on one {pitch_um:g} um grid centred on the die, VDD and VSS alternating, each",
        f"# feeding its rail's M9 straps under its {pad_um:g} um pad at points {PAD_STEP_UM:g} um apart.",
    ]
    for net in NETS:
        entries = [f'["M9", {px / scale:g}, {py / scale:g}]' for px, py in points[net]]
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
    parser.add_argument("--pitch", type=float, required=True, help="bump pitch in um")
    parser.add_argument("--pad", type=float, required=True, help="bump pad width in um")
    parser.add_argument("--out", help="file for the [power] table")
    parser.add_argument("--update", metavar="TOML", help="configuration whose [power] table is replaced")
    args = parser.parse_args()

    straps, die, scale = read_straps(args.def_file)
    points = {}
    for net, places in sites(die, scale, args.pitch, args.pad).items():
        points[net] = []
        for x, y in places:
            fed = pad_points(x, y, straps[net], scale, args.pad)
            if not fed:
                sys.exit(f"bumps: the {net} bump at ({x / scale:g}, {y / scale:g}) finds no M9 strap of its rail")
            points[net].extend(fed)
        print(f"bumps: {net} {len(places)} bumps, {len(points[net])} feed points", file=sys.stderr)
    table = power_table(points, scale, args.def_file, args.pitch, args.pad)
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(table)
    if args.update:
        update(args.update, table)
    sys.stdout.write(table)


if __name__ == "__main__":
    main()
