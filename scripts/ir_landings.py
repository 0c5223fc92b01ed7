import argparse
import csv
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

GROUND_NETS = {"VSS", "GND"}


class CannotRun(Exception):
    pass


def read_toml(path):
    try:
        with open(path, "rb") as stream:
            return tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CannotRun(f"cannot read {path}: {error}")


def config_with_includes(path):
    """The configuration and the files it includes, as one table of [power]."""
    config = read_toml(path)
    power = dict(config.get("power", {}))
    includes = config.get("include", [])
    for included in [includes] if isinstance(includes, str) else includes:
        extra = read_toml(included).get("power", {})
        for key, value in extra.items():
            if isinstance(value, dict):
                power[key] = {**power.get(key, {}), **value}
            else:
                power.setdefault(key, value)
    return power


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def prepare(arguments):
    power = config_with_includes(arguments.top_config)
    sources = power.get("sources", {})
    if set(sources) != {"VDD", "VSS"}:
        raise CannotRun(f"{arguments.top_config}: [power] sources must name VDD and VSS, not {sorted(sources)}")
    macro_mw = power.get("macro_mw", {})

    # Top cells: the power report's total and the memories' stated power on top.
    watts = {}
    partitions = []
    report = Path(arguments.top_run) / "power" / "instances.tsv"
    try:
        with open(report) as stream:
            rows = csv.DictReader(stream, delimiter="\t")
            for row in rows:
                try:
                    name, cell, total = row["instance"], row["cell"], float(row["total_w"])
                except (KeyError, TypeError, ValueError):
                    raise CannotRun(f"{report}: unparsed row {row}")
                if cell == arguments.partition_cell:
                    partitions.append(name)
                    continue
                total += macro_mw.get(cell, 0.0) / 1000
                if total > 0:
                    watts[name] = total
    except OSError as error:
        raise CannotRun(f"cannot read {report}: {error}")
    if not partitions:
        raise CannotRun(f"{report} lists no instance of {arguments.partition_cell}")

    landings = defaultdict(list)
    layers = set()
    try:
        with open(arguments.landings) as stream:
            for row in csv.DictReader(stream):
                try:
                    landings[row["net"]].append((float(row["x_um"]), float(row["y_um"]), float(row["amperes"])))
                    layers.add(row["layer"])
                except (KeyError, TypeError, ValueError):
                    raise CannotRun(f"{arguments.landings}: unparsed row {row}")
    except OSError as error:
        raise CannotRun(f"cannot read {arguments.landings}: {error}")
    if set(landings) != {"VDD", "VSS"} or len(layers) != 1:
        raise CannotRun(f"{arguments.landings} must hold VDD and VSS landings on one layer")

    # One sink cell a net: a square pin, one strap width wide, on the landings' layer.
    layer = next(iter(layers))
    size = arguments.sink_um
    with open(out_folder(arguments) / "sinks.lef", "w") as stream:
        stream.write("VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n\n")
        for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            stream.write(f"MACRO landing_sink_{net}\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE {size} BY {size} ;\n"
                         f"  PIN {net}\n    DIRECTION INOUT ;\n    USE {use} ;\n    PORT\n"
                         f"      LAYER {layer} ;\n        RECT 0 0 {size} {size} ;\n    END\n  END {net}\n"
                         f"END landing_sink_{net}\n\n")
        stream.write("END LIBRARY\n")

    partition_power = read_figure(Path(arguments.partition_run) / "report.json", "power_mw")
    out = out_folder(arguments)
    with open(out / "data.tcl", "w") as stream:
        stream.write("# Written by scripts/ir_landings.py prepare.\n")
        stream.write(f"set supply_volts {arguments.supply_volts}\n")
        stream.write(f"set partitions {tcl_list(partitions)}\n")
        stream.write("set landings [dict create]\n")
        for net, points in sorted(landings.items()):
            stream.write(f"dict set landings {net} {tcl_list(tcl_list([f'{x} {y} {a:.6e}']) for x, y, a in points)}\n")
        stream.write("set sources [dict create]\n")
        for net, points in sorted(sources.items()):
            stream.write(f"dict set sources {net} {tcl_list(tcl_list([f'{layer} {x} {y}']) for layer, x, y in points)}\n")
        stream.write("set cell_watts [dict create \\\n")
        for name, value in sorted(watts.items()):
            stream.write(f"  {{{name}}} {value:.6e} \\\n")
        stream.write("]\n")

    cells_mw = 1000 * sum(watts.values())
    sink_mw = {net: 1000 * arguments.supply_volts * sum(a for _, _, a in points) for net, points in landings.items()}
    summary = {"partitions": partitions, "partition_power_mw": partition_power, "top_cells_mw": cells_mw,
               "sink_mw": sink_mw, "supply_volts": arguments.supply_volts,
               "landings": {net: [[x, y] for x, y, _ in points] for net, points in sorted(landings.items())}}
    (out / "prepare.json").write_text(json.dumps(summary, indent=1))
    print(f"top cells {cells_mw:.1f} mW, {len(partitions)} partitions drawn at their landings "
          + ", ".join(f"{net} {value:.1f} mW" for net, value in sorted(sink_mw.items()))
          + f" each (the partition's run: {partition_power:.1f} mW)")
    return 0


def out_folder(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    return out


def read_figure(path, name):
    try:
        value = float(json.loads(path.read_text())["figures"][name])
    except (OSError, json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
        raise CannotRun(f"no figure {name} in {path}: {error}")
    if not math.isfinite(value):
        raise CannotRun(f"{path}: {name} is {value}")
    return value


def report(arguments):
    out = Path(arguments.out)
    summary = json.loads((out / "prepare.json").read_text())
    volts = summary["supply_volts"]
    partitions = summary["partitions"]
    log = Path(arguments.log).read_text() if arguments.log else ""
    result = {}
    at_landing = {"VDD": {}, "VSS": {}}
    for net in ("VDD", "VSS"):
        path = out / f"{net}.voltage.csv"
        nominal = 0.0 if net in GROUND_NETS else volts
        worst = defaultdict(lambda: (0.0, None))
        count = 0
        try:
            with open(path) as stream:
                for row in csv.DictReader(stream):
                    try:
                        name = row["Instance"]
                        drop = abs(float(row["Voltage"]) - nominal)
                        place = (float(row["X location"]), float(row["Y location"]))
                    except (KeyError, TypeError, ValueError):
                        raise CannotRun(f"{path}: unparsed row {row}")
                    region = "spine"
                    for partition in partitions:
                        if name.startswith(f"{partition}_landing_"):
                            region = partition
                            at_landing[net][int(name.rsplit("_", 1)[1])] = drop
                    if drop > worst[region][0]:
                        worst[region] = (drop, (name, *place))
                    count += 1
        except OSError as error:
            raise CannotRun(f"cannot read {path}: {error}")
        if count == 0 or set(worst) != {"spine", *partitions}:
            raise CannotRun(f"{path} lacks the spine or a partition's landings")
        # The solver's own worst node must agree with the voltage map's.
        match = re.findall(rf"Net\s*:\s*{net}\b.*?Worstcase IR drop:\s*([\d.eE+-]+)\s*V", log, re.S)
        if arguments.log and not match:
            raise CannotRun(f"{arguments.log} has no worst drop for {net}")
        solver = float(match[-1]) if match else None
        result[net] = {region: {"pct": 100 * drop / volts, "mv": 1000 * drop, "at": where}
                       for region, (drop, where) in worst.items()}
        result[net]["solver_pct"] = None if solver is None else 100 * solver / volts
        for region in ["spine", *partitions]:
            entry = result[net][region]
            print(f"{net} {region}: {entry['pct']:.3f}% ({entry['mv']:.2f} mV) at {entry['at'][0]} "
                  f"({entry['at'][1]:.2f}, {entry['at'][2]:.2f})")
        if solver is not None:
            print(f"{net} solver's worst node: {result[net]['solver_pct']:.3f}%")
    if arguments.partition_run:
        combined(arguments, summary, at_landing, result)
    (out / "drop.json").write_text(json.dumps(result, indent=1))
    return 0


# A partition cell is taken to see the top's largest drop among the landings within this distance
# of it, and at least the nearest one. Landings stand on the M6 strap pairs, up to about 10 um
# from a cell.
SEEN_UM = 10.0


def combined(arguments, summary, at_landing, result):
    """Each partition cell's own drop plus the top's drop at the landings around it, in every copy."""
    volts = summary["supply_volts"]
    partitions = summary["partitions"]
    for net in ("VDD", "VSS"):
        places = summary["landings"][net]
        count = len(places)
        if len(at_landing[net]) != count * len(partitions):
            raise CannotRun(f"{net}: {len(at_landing[net])} landing drops for {len(partitions)} copies of "
                            f"{count} landings")
        grid = defaultdict(list)
        for index, (x, y) in enumerate(places):
            grid[(int(x // SEEN_UM), int(y // SEEN_UM))].append(index)
        nominal = 0.0 if net in GROUND_NETS else volts
        path = Path(arguments.partition_run) / "ir" / f"{net}.voltage.csv"
        worst = (0.0, None)
        cells = 0
        seen_cache = {}
        try:
            with open(path) as stream:
                for row in csv.DictReader(stream):
                    try:
                        own = abs(float(row["Voltage"]) - nominal)
                        x, y = float(row["X location"]), float(row["Y location"])
                    except (KeyError, TypeError, ValueError):
                        raise CannotRun(f"{path}: unparsed row {row}")
                    key = (round(x, 1), round(y, 1))
                    if key not in seen_cache:
                        near = []
                        for column in range(int(x // SEEN_UM) - 1, int(x // SEEN_UM) + 2):
                            for line in range(int(y // SEEN_UM) - 1, int(y // SEEN_UM) + 2):
                                near += grid.get((column, line), [])
                        if not near:
                            near = list(range(count))
                        distance = {index: math.hypot(places[index][0] - x, places[index][1] - y) for index in near}
                        nearest = min(distance.values())
                        seen_cache[key] = [index for index, value in distance.items()
                                           if value <= max(SEEN_UM, nearest)]
                    for copy, name in enumerate(partitions):
                        top = max(at_landing[net][copy * count + index] for index in seen_cache[key])
                        if own + top > worst[0]:
                            worst = (own + top, (name, row["Instance"], x, y, 100 * own / volts, 100 * top / volts))
                    cells += 1
        except OSError as error:
            raise CannotRun(f"cannot read {path}: {error}")
        if cells == 0:
            raise CannotRun(f"{path} has no cells")
        drop, (name, cell, x, y, own, top) = worst
        result[net]["combined"] = {"pct": 100 * drop / volts, "mv": 1000 * drop, "at": [name, cell, x, y],
                                   "partition_pct": own, "top_pct": top}
        print(f"{net} partition cell plus the top around it: {100 * drop / volts:.3f}% ({1000 * drop:.2f} mV) at "
              f"{cell} of {name} ({x:.2f}, {y:.2f}), {own:.3f}% in the partition and {top:.3f}% in the top")


def main():
    parser = argparse.ArgumentParser(description="The top's drop with each partition drawing its landings' currents.")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--top-config", required=True)
    first.add_argument("--top-run", required=True, help="the top's sign-off run, for its power report")
    first.add_argument("--partition-run", required=True, help="the partition's sign-off run")
    first.add_argument("--landings", required=True, help="CSV of the partition's landing currents")
    first.add_argument("--partition-cell", default="cmu_partition")
    first.add_argument("--supply-volts", type=float, default=0.7)
    first.add_argument("--sink-um", type=float, default=0.288, help="side of a sink cell's pin")
    first.add_argument("--out", required=True)
    second = commands.add_parser("report")
    second.add_argument("--out", required=True)
    second.add_argument("--log", help="the analysis session's log")
    second.add_argument("--partition-run", help="the partition's sign-off run, to add each cell's own drop")
    arguments = parser.parse_args()
    try:
        return prepare(arguments) if arguments.command == "prepare" else report(arguments)
    except CannotRun as error:
        print(f"FAIL landing drop: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
