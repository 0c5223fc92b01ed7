import argparse
import csv
import json
import math
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

# A source feeds the grid nodes of its layer within half a strap width of its point, or the
# nearest node within NEAR_UM where none is that close, as the drop analysis places its feed.
HALF_UM = 0.144
NEAR_UM = 0.4
# The landings' currents must add up to the run's power at the supply within this share.
SUM_TOLERANCE = 0.02


class CannotRun(Exception):
    pass


def read_sources(config_path):
    try:
        with open(config_path, "rb") as stream:
            config = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CannotRun(f"cannot read {config_path}: {error}")
    sources = config.get("power", {}).get("sources", {})
    if not sources:
        raise CannotRun(f"{config_path} has no [power] sources")
    for net, points in sources.items():
        for point in points:
            if len(point) != 3 or not isinstance(point[0], str):
                raise CannotRun(f"{config_path}: source {point!r} of {net} is not [layer, x, y]")
    return sources


def read_power(report_path):
    try:
        report = json.loads(Path(report_path).read_text())
        value = float(report["figures"]["power_mw"])
    except (OSError, json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
        raise CannotRun(f"no power_mw in {report_path}: {error}")
    if not math.isfinite(value) or value <= 0:
        raise CannotRun(f"{report_path}: power_mw is {value}")
    return value


def read_segments(path):
    """Each segment of the net's grid as (node, node, amperes), a node being (layer, x, y)."""
    segments = []
    try:
        with open(path) as stream:
            rows = csv.reader(stream)
            header = next(rows)
            if len(header) != 7 or header[-1] != "Current":
                raise CannotRun(f"{path}: unexpected header {header}")
            for number, row in enumerate(rows, start=2):
                try:
                    first = (row[0], float(row[1]), float(row[2]))
                    second = (row[3], float(row[4]), float(row[5]))
                    amperes = abs(float(row[6]))
                except (IndexError, ValueError):
                    raise CannotRun(f"{path}:{number}: unparsed line {','.join(row)}")
                segments.append((first, second, amperes))
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    except StopIteration:
        raise CannotRun(f"{path} is empty")
    if not segments:
        raise CannotRun(f"{path} has no segments")
    return segments


def landing_currents(points, segments, net):
    """The current through each source point: all segments that leave the nodes it feeds."""
    by_place = defaultdict(set)
    for index, (first, second, _) in enumerate(segments):
        for node in (first, second):
            by_place[(node[0], round(node[1] / NEAR_UM), round(node[2] / NEAR_UM))].add(index)

    results = []
    for layer, x, y in points:
        near = set()
        for column in range(round(x / NEAR_UM) - 1, round(x / NEAR_UM) + 2):
            for row in range(round(y / NEAR_UM) - 1, round(y / NEAR_UM) + 2):
                near.update(by_place.get((layer, column, row), ()))
        nodes = {node for index in near for node in segments[index][:2]
                 if node[0] == layer and abs(node[1] - x) <= NEAR_UM and abs(node[2] - y) <= NEAR_UM}
        if not nodes:
            raise CannotRun(f"{net}: no grid node within {NEAR_UM} um of the source {layer} ({x}, {y})")
        fed = {node for node in nodes if abs(node[1] - x) <= HALF_UM and abs(node[2] - y) <= HALF_UM}
        if not fed:
            fed = {min(nodes, key=lambda node: (node[1] - x) ** 2 + (node[2] - y) ** 2)}
        amperes = sum(current for first, second, current in (segments[index] for index in near)
                      if (first in fed) != (second in fed))
        results.append((layer, x, y, amperes))
    return results


def main():
    parser = argparse.ArgumentParser(
        description="Current through each supply source of a sign-off run, from its drop analysis.")
    parser.add_argument("--config", required=True, help="sign-off configuration that holds [power] sources")
    parser.add_argument("--run", required=True, help="that configuration's sign-off run folder")
    parser.add_argument("--supply-volts", type=float, default=0.7)
    parser.add_argument("--out", required=True, help="CSV of net, layer, x, y, amperes")
    arguments = parser.parse_args()

    run = Path(arguments.run)
    try:
        sources = read_sources(arguments.config)
        expected = read_power(run / "report.json") / 1000 / arguments.supply_volts
        rows = []
        for net, points in sources.items():
            results = landing_currents(points, read_segments(run / "ir" / f"{net}.current.csv"), net)
            total = sum(result[3] for result in results)
            share = abs(total - expected) / expected
            print(f"{net}: {len(results)} sources carry {1000 * total:.2f} mA, the run's power gives "
                  f"{1000 * expected:.2f} mA ({100 * share:.2f}% apart)")
            if share > SUM_TOLERANCE:
                raise CannotRun(f"{net}: the sources' currents add up to {1000 * total:.2f} mA, not "
                                f"{1000 * expected:.2f} mA")
            largest = max(results, key=lambda result: result[3])
            print(f"{net}: largest {1000 * largest[3]:.3f} mA at ({largest[1]}, {largest[2]}), "
                  f"mean {1000 * total / len(results):.3f} mA")
            rows += [(net, *result) for result in results]
    except CannotRun as error:
        print(f"FAIL landing currents: {error}")
        return 1

    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.out, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["net", "layer", "x_um", "y_um", "amperes"])
        for net, layer, x, y, amperes in rows:
            writer.writerow([net, layer, f"{x:.4f}", f"{y:.4f}", f"{amperes:.6e}"])
    print(f"PASS landing currents: {len(rows)} sources written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
