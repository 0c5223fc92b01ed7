import argparse
import json
import sys
from pathlib import Path

# A measured delay needs this many known cycles behind it to count.
LEAST_WINDOW = 64
COMPLEMENT = str.maketrans("01", "10")


def fail(message):
    print(f"scan shift: FAIL {message}")
    sys.exit(1)


def read_trace(path, chains, cycles):
    if not path.exists():
        fail(f"no trace {path}")
    applied = [[] for _ in range(chains)]
    observed = [[] for _ in range(chains)]
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end" or len(lines) != cycles + 1:
        fail(f"{path} has {max(len(lines) - 1, 0)} of {cycles} cycles")
    for number, line in enumerate(lines[:-1]):
        cycle, scan_in, scan_out = line.split()
        if int(cycle) != number or len(scan_in) != chains or len(scan_out) != chains:
            fail(f"{path}: line {number + 1} is malformed")
        # Bit strings are written with the highest chain first.
        for chain in range(chains):
            applied[chain].append(scan_in[chains - 1 - chain])
            observed[chain].append(scan_out[chains - 1 - chain])
    return ["".join(bits) for bits in applied], ["".join(bits) for bits in observed]


# The smallest delay and polarity at which scan_out repeats scan_in for the rest of the run
def measure(applied, observed):
    cycles = len(applied)
    complement = applied.translate(COMPLEMENT)
    for delay in range(cycles - LEAST_WINDOW + 1):
        tail = observed[delay:]
        if tail == applied[:cycles - delay]:
            return delay, False
        if tail == complement[:cycles - delay]:
            return delay, True
    return None, None


def phase_of(cycle, phases):
    for name, (first, last) in phases.items():
        if first <= cycle < last:
            return name
    return "?"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", required=True, type=Path)
    parser.add_argument("--stimulus", required=True, type=Path)
    parser.add_argument("--trace", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    arguments = parser.parse_args()

    setup = json.loads(arguments.setup.read_text())
    chains = setup["chains"]
    cycles = setup["cycles"]
    phases = setup["phases"]
    applied, observed = read_trace(arguments.trace, chains, cycles)

    # The trace must show the stimulus as it was generated.
    stimulus = arguments.stimulus.read_text().split()
    for chain in range(chains):
        intended = "".join(row[chains - 1 - chain] for row in stimulus)
        if applied[chain] != intended:
            fail(f"chain {chain}: scan_in in the trace is not the stimulus")

    lines = [f"{'chain':>5} {'report':>6} {'measured':>8} {'polarity':>10} {'compared':>8} "
             f"{'unknown':>7} {'wrong':>5}  result"]
    failed = []
    for chain in range(chains):
        row = setup["expected"][str(chain)]
        length = row["length"]
        inverted = row["inverted"]
        delay, measured_inverted = measure(applied[chain], observed[chain])
        unknown = 0
        wrong = {}
        for cycle in range(length, cycles):
            value = observed[chain][cycle]
            want = applied[chain][cycle - length]
            if inverted:
                want = want.translate(COMPLEMENT)
            if value not in "01":
                unknown += 1
            elif value != want:
                phase = phase_of(cycle - length, phases)
                wrong[phase] = wrong.get(phase, 0) + 1
        faults = []
        if delay is None:
            faults.append("no delay repeats scan_in")
        elif delay != length:
            faults.append(f"measured {delay}, report {length}")
        if delay is not None and measured_inverted != inverted:
            faults.append("scan_out is the complement" if measured_inverted else "scan_out is not inverted")
        if unknown:
            faults.append(f"{unknown} unknown")
        for phase, count in wrong.items():
            faults.append(f"{count} wrong in {phase}")
        polarity = "-" if delay is None else ("inverted" if measured_inverted else "direct")
        lines.append(f"{chain:>5} {length:>6} {'-' if delay is None else delay:>8} {polarity:>10} "
                     f"{cycles - length:>8} {unknown:>7} {sum(wrong.values()):>5}  "
                     f"{'; '.join(faults) if faults else 'ok'}")
        if faults:
            failed.append(f"chain {chain}: {'; '.join(faults)}")

    lines.append("")
    lines.append(f"cycles {cycles}")
    for name, (first, last) in phases.items():
        lines.append(f"phase {name} {first} {last}")
    lines.append(f"failed {len(failed)}")
    lines.extend(f"    {fault}" for fault in failed)
    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        print(f"scan shift: FAIL {len(failed)} of {chains} chains")
        sys.exit(1)
    print(f"scan shift: PASS {chains} chains of {setup['top']}")


if __name__ == "__main__":
    main()
