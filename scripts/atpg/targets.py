import argparse
import json
import sys
from pathlib import Path

# TARGETS
STUCK_TARGET = 99.0
TRANSITION_TARGET = 90.0


def load(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        print(f"atpg targets: FAIL, {path} can't be read ({error})")
        sys.exit(1)


def coverage(entries, family):
    """Test and fault coverage of several fault lists counted together, each with a weight."""
    detected = possible = structural = total = 0
    for summary, weight in entries:
        data = summary["models"].get(family)
        if data is None:
            return None
        detected += weight * data["detected"]
        possible += weight * data["possible"]
        structural += weight * data["structural"]
        total += weight * data["faults"]
    testable = total - structural
    return {"faults": total, "test": 100.0 * (detected + 0.5 * possible) / testable if testable else 0.0,
            "fault": 100.0 * detected / total if total else 0.0}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="summary.json of the partition's set")
    parser.add_argument("--top", required=True, help="summary.json of the top's set")
    parser.add_argument("--copies", type=int, default=4)
    args = parser.parse_args()
    partition = load(args.partition)
    top = load(args.top)

    rows = [("partition", [(partition, 1)]), ("top", [(top, 1)]),
            (f"block ({args.copies} partitions and the top)", [(partition, args.copies), (top, 1)])]
    misses = []
    print(f"{'level':36s} {'model':10s} {'faults':>9s} {'test cov':>9s} {'fault cov':>9s} target")
    for name, entries in rows:
        for family, target in (("stuck", STUCK_TARGET), ("transition", TRANSITION_TARGET)):
            figures = coverage(entries, family)
            if figures is None:
                print(f"atpg targets: FAIL, no {family} figures for {name}")
                sys.exit(1)
            met = figures["test"] >= target
            print(f"{name:36s} {family:10s} {figures['faults']:9d} {figures['test']:8.2f}% {figures['fault']:8.2f}% "
                  f"{target:.0f}% {'met' if met else 'MISSED'}")
            if not met:
                misses.append(f"{name} {family} {figures['test']:.2f}% against {target:.0f}%")

    # PATTERNS AND TEST TIME
    scan_cells = args.copies * partition["scan_cells"] + top["scan_cells"]
    longest = max(partition["longest_chain"], top["longest_chain"])
    print()
    print(f"{'set':10s} {'patterns':>9s} {'volume, Mbit':>13s} {'time at 100 MHz, ms':>20s}")
    total_time = 0.0
    total_volume = 0
    for name, summary in (("partition", partition), ("top", top)):
        # Every set is shifted at the top's pins, through all chains of the block.
        volume = summary["patterns"] * 2 * scan_cells + summary["test_data_volume_bits"] \
            - summary["patterns"] * 2 * summary["scan_cells"]
        time_ms = ((summary["patterns"] + 1) * longest * 10 + summary["patterns"] * 30) / 1e6
        total_time += time_ms
        total_volume += volume
        print(f"{name:10s} {summary['patterns']:9d} {volume / 1e6:13.2f} {time_ms:20.3f}")
    print(f"{'block':10s} {partition['patterns'] + top['patterns']:9d} {total_volume / 1e6:13.2f} {total_time:20.3f}")
    print()
    if misses:
        print("atpg targets: MISSED " + "; ".join(misses))
        sys.exit(1)
    print("atpg targets: PASS")


if __name__ == "__main__":
    main()
