import argparse
import re
import sys

# At the top, the sign-off DRC fills only the top's own memories with their LEF pins, and leaves
# the memories inside a partition's GDS empty. The partition's M4-M5 vias onto those memories'
# M4 supply rails then stand alone as short M4 pads, which break M4.W.3, while the partition's
# own DRC, which fills its memories, finds none. This check holds every top marker of the named
# rules to such a pad: it must lie on the M4 supply pin of a memory inside a partition.

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")


class CannotRun(Exception):
    pass


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")


def components(def_path):
    text = read_text(def_path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        raise CannotRun(f"{def_path} has no UNITS, DIEAREA or COMPONENTS")
    scale = int(units[1])
    found = []
    for line in section[1].splitlines():
        match = COMPONENT.match(line)
        if match:
            found.append((match[1], match[2], int(match[3]) / scale, int(match[4]) / scale, match[5]))
    size = ((int(die[3]) - int(die[1])) / scale, (int(die[4]) - int(die[2])) / scale)
    return found, size


def supply_rails(lef_paths):
    """M4 rectangles of each macro's supply pins, and the macro's size, by macro name."""
    rails = {}
    for path in lef_paths:
        text = read_text(path)
        for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro[2])
            rects = []
            for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", macro[2], re.M | re.S):
                if not re.search(r"USE (POWER|GROUND)", pin[2]):
                    continue
                for layer in re.finditer(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", pin[2], re.S):
                    if layer[1] == "M4":
                        rects += [tuple(map(float, rect)) for rect in
                                  re.findall(r"RECT ([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", layer[2])]
            if size and rects:
                rails[macro[1]] = ((float(size[1]), float(size[2])), rects)
    return rails


def place(rect, x, y, size, orientation):
    """A macro's rectangle in its parent's coordinates, for the orientations a floorplan uses."""
    x1, y1, x2, y2 = rect
    width, height = size
    if orientation in ("FN", "MY"):
        x1, x2 = width - x2, width - x1
    elif orientation in ("FS", "MX"):
        y1, y2 = height - y2, height - y1
    elif orientation in ("S", "R180"):
        x1, x2, y1, y2 = width - x2, width - x1, height - y2, height - y1
    elif orientation not in ("N", "R0"):
        raise CannotRun(f"orientation {orientation} is not handled")
    return (x + x1, y + y1, x + x2, y + y2)


def main():
    parser = argparse.ArgumentParser(description="Holds the top's DRC markers of given rules to the "
                                                 "supply pins of memories inside its partitions.")
    parser.add_argument("violations", help="the top's drc/violations.txt of a sign-off run")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition", default="cmu_partition")
    parser.add_argument("--lef", action="append", required=True, help="memory LEF files")
    parser.add_argument("--rule", action="append", required=True)
    parser.add_argument("--tolerance", type=float, default=0.002, help="um")
    arguments = parser.parse_args()

    try:
        top, _ = components(arguments.top_def)
        inner, partition_size = components(arguments.partition_def)
        rails = supply_rails(arguments.lef)
        if not rails:
            raise CannotRun("no M4 supply pins in the LEF files")
        pads = []
        for _, master, x, y, orientation in top:
            if master != arguments.partition:
                continue
            for _, memory, mx, my, memory_orientation in inner:
                if memory not in rails:
                    continue
                size, rects = rails[memory]
                for rect in rects:
                    local = place(rect, mx, my, size, memory_orientation)
                    pads.append(place(local, x, y, partition_size, orientation))
        if not pads:
            raise CannotRun(f"no memory with M4 supply pins inside {arguments.partition} in {arguments.top_def}")
        lines = read_text(arguments.violations).splitlines()
    except CannotRun as error:
        print(f"FAIL nested drc: {error}")
        return 1

    # MARKERS
    counted = 0
    stray = []
    tolerance = arguments.tolerance
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0] not in arguments.rule:
            continue
        try:
            x1, y1, x2, y2 = map(float, fields[1:5])
        except ValueError:
            print(f"FAIL nested drc: unparsed line {number}: {line}")
            return 1
        counted += 1
        on_rail = any(
            left - tolerance <= min(x1, x2) and max(x1, x2) <= right + tolerance
            and low - tolerance <= min(y1, y2) and max(y1, y2) <= high + tolerance
            for left, low, right, high in pads)
        if not on_rail:
            stray.append(line)
    print(f"nested drc: {counted} markers of {', '.join(arguments.rule)}, {len(pads)} memory supply pins "
          f"inside the partitions")
    if stray:
        for line in stray[:10]:
            print(f"off a memory supply pin: {line}")
        print(f"FAIL nested drc: {len(stray)} of {counted} markers lie off the memories' supply pins")
        return 1
    print(f"PASS nested drc: all {counted} markers lie on supply pins of memories inside the partitions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
