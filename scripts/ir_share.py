import argparse
import csv
import json
import math
import sys
import tomllib
from pathlib import Path

# BUDGET
# A partition's drop adds to the top's drop where the partition sits. Static drop grows with the
# current, so at 1.25 times the workload's power each drop is 1.25 times as large. The shares
# (0.9% and 1.4%) and a reserve of 0.1% for the rounding of the partition's current map add up to
# the total, and 3% is 1.25 times 2.4%.
# The sign-off command's own analysis of the top ties every supply pin shape of a partition to one
# node, which spreads each partition's current wherever the top's grid is strongest. The top's
# share is therefore held against the landing-current analysis (scripts/ir_landings.py), in which
# each partition draws at each landing the current that its own run puts through it.
TOTAL_PCT = 2.4
RESERVE_PCT = 0.1
PEAK_PCT = 3.0
PEAK_POWER = 1.25
GROUND_NETS = {"VSS", "GND", "VSSA", "GNDA"}


class CannotRun(Exception):
    pass


def number(value, where):
    if isinstance(value, dict):
        value = value.get("value")
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise CannotRun(f"{where} is not a number: {value!r}")
    if value < 0:
        raise CannotRun(f"{where} is negative: {value}")
    return float(value)


def level_share(path):
    """The level's limit on static drop, from its limits file."""
    try:
        with open(path, "rb") as stream:
            limits = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CannotRun(f"cannot read {path}: {error}")
    try:
        return number(limits["limits"]["ir_drop_pct"], f"{path} [limits] ir_drop_pct")
    except KeyError:
        raise CannotRun(f"{path} has no [limits] ir_drop_pct")


def from_report(report_path):
    """The figure ir_drop_pct of a sign-off report, or None when the report has none."""
    try:
        report = json.loads(report_path.read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise CannotRun(f"cannot read {report_path}: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
        raise CannotRun(f"{report_path} is no sign-off report: it has no figures")
    figures = report["figures"]
    check = report.get("checks", {}).get("ir", {})
    if "ir_drop_pct" not in figures and isinstance(check, dict):
        figures = check.get("figures") or {}
    if "ir_drop_pct" in figures:
        return number(figures["ir_drop_pct"], f"{report_path} ir_drop_pct"), report, check
    return None, report, check


def from_voltages(folder, supply_volts):
    """The worst drop of the per-net voltage files, as a share of the supply."""
    worst = None
    for path in sorted(folder.glob("*.voltage.csv")):
        net = path.name.removesuffix(".voltage.csv")
        nominal = 0.0 if net.upper() in GROUND_NETS else supply_volts
        try:
            with open(path) as stream:
                values = [float(row["Voltage"]) for row in csv.DictReader(stream)]
        except (OSError, KeyError, ValueError) as error:
            raise CannotRun(f"cannot read {path}: {error}")
        if not values:
            raise CannotRun(f"{path} has no voltages")
        share = 100 * max(abs(value - nominal) for value in values) / supply_volts
        worst = share if worst is None else max(worst, share)
    return worst


def level_drop(name, place, supply_volts):
    """The static drop of one level's sign-off run, from its report or else its ir folder."""
    place = Path(place)
    report_path = place if place.suffix == ".json" else place / "report.json"
    if not report_path.exists():
        raise CannotRun(f"{name}: no sign-off report at {report_path}")
    value, report, check = from_report(report_path)
    if value is not None:
        return value, f"{report_path} figure ir_drop_pct"
    folder = report_path.parent / "ir"
    if folder.is_dir() and any(folder.glob("*.voltage.csv")):
        return from_voltages(folder, supply_volts), f"{folder} voltage files"
    # Say why the run gave no figure, as its report tells it.
    why = "the run has no ir check"
    if "ir" in report.get("not_run", []):
        why = "the run left the ir check out"
    elif isinstance(check, dict) and check.get("items"):
        item = check["items"][0]
        why = f"the ir check is {check.get('status', 'without status')}: {item.get('text', '')}"
    raise CannotRun(f"{name}: no IR figure in {report_path}, and no voltage files in {folder}; {why}")


def landing_drops(path):
    """Worst drop of the landing-current analysis: over everything, and over the partitions alone."""
    try:
        result = json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise CannotRun(f"cannot read {path}: {error}")
    overall = over_partitions = cells = None
    lines = []
    for net in ("VDD", "VSS"):
        regions = result.get(net) if isinstance(result, dict) else None
        if not isinstance(regions, dict) or "spine" not in regions:
            raise CannotRun(f"{path} has no drop of {net} in the spine")
        partitions = sorted(name for name in regions if name not in ("spine", "solver_pct", "combined"))
        if not partitions:
            raise CannotRun(f"{path} has no drop of {net} over a partition")
        for name in ["spine", *partitions]:
            entry = regions[name]
            value = number(entry.get("pct") if isinstance(entry, dict) else entry, f"{path} {net} {name}")
            lines.append(f"top {net} over {name}: {value:.3f}%")
            overall = value if overall is None else max(overall, value)
            if name != "spine":
                over_partitions = value if over_partitions is None else max(over_partitions, value)
        entry = regions.get("combined")
        if not isinstance(entry, dict):
            raise CannotRun(f"{path} has no drop of {net} at the partition cells")
        value = number(entry.get("pct"), f"{path} {net} combined")
        lines.append(f"partition cell plus the top around it, {net}: {value:.3f}% at {entry.get('at')}")
        cells = value if cells is None else max(cells, value)
    return overall, over_partitions, cells, lines


def main():
    parser = argparse.ArgumentParser(description="Holds both levels' static drop to the chip's IR budget.")
    parser.add_argument("--partition", required=True, help="the partition's sign-off run folder or report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off run folder or report.json")
    parser.add_argument("--landings", required=True, help="drop.json of the top's landing-current analysis")
    parser.add_argument("--partition-limits", default="signoff/cmu_partition.limits.toml")
    parser.add_argument("--top-limits", default="signoff/genil_cmu.limits.toml")
    parser.add_argument("--supply-volts", type=float, default=0.7,
                        help="nominal supply, for drops read from voltage files alone")
    arguments = parser.parse_args()

    try:
        shares = {"partition": level_share(arguments.partition_limits), "top": level_share(arguments.top_limits)}
        partition, source = level_drop("partition", arguments.partition, arguments.supply_volts)
        print(f"partition: {partition:.3f}% from {source}")
        command_top, source = level_drop("top", arguments.top, arguments.supply_volts)
        print(f"top, partitions tied to one node each: {command_top:.3f}% from {source}")
        top, top_over_partitions, cells, lines = landing_drops(arguments.landings)
        print("\n".join(lines))
        print(f"top, partitions drawn at their landings: {top:.3f}%, over the partitions {top_over_partitions:.3f}% "
              f"(from {arguments.landings})")
    except CannotRun as error:
        print(f"FAIL ir share: {error}")
        return 1

    # CHECKS
    failed = []
    for name, value in (("partition", partition), ("top", top)):
        verdict = "ok" if value <= shares[name] else "over"
        print(f"{name} share: {value:.3f}% against {shares[name]:.2f}%: {verdict}")
        if verdict == "over":
            failed.append(f"{name} {value:.3f}% over its {shares[name]:.2f}%")
    # The shares' sum adds the two worst places wherever they are. Each partition cell's own drop
    # plus the top's drop at the landings around it, in every copy, is the drop that the cell sees.
    sums = (("partition plus top over the partitions plus reserve", partition + top_over_partitions + RESERVE_PCT),
            ("worst partition cell with the top around it plus reserve", cells + RESERVE_PCT))
    for name, total in sums:
        for label, value, limit in (("workload", total, TOTAL_PCT),
                                    (f"{PEAK_POWER:g} times", PEAK_POWER * total, PEAK_PCT)):
            verdict = "ok" if value <= limit else "over"
            print(f"{name} at {label}: {value:.3f}% against {limit:.1f}%: {verdict}")
            if verdict == "over":
                failed.append(f"{name} {value:.3f}% at {label}, over {limit:.1f}%")
    if failed:
        print("FAIL ir share: " + "; ".join(failed))
        return 1
    print("PASS ir share")
    return 0


if __name__ == "__main__":
    sys.exit(main())
