import argparse
import json
import random
import re
import sys
from pathlib import Path

# Cells without logic, left out of the simulated netlist
PHYSICAL = re.compile(r"^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;")
REPORT_ROW = re.compile(r"^(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(yes|no)\s")


def fail(message):
    print(f"scan shift: {message}", file=sys.stderr)
    sys.exit(1)


# NETLISTS
def copy_netlist(source, target):
    left_out = 0
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            if PHYSICAL.match(line):
                left_out += 1
            else:
                out.write(line)
    return left_out


def module_ports(netlist, top):
    ports = []
    inside = False
    with open(netlist) as lines:
        for line in lines:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(top)}\b", line) is not None
                continue
            match = PORT.match(line)
            if match:
                direction, high, low, name = match.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 0
                ports.append((direction, name, width))
            elif ports and not line.strip().startswith(("wire", "input", "output", "inout")) and line.strip():
                break
    if not ports:
        fail(f"no ports of {top} in {netlist}")
    return ports


# The wrapper ties every input that is not a clock, reset or scan pin low, and leaves other
# outputs open.
def write_wrapper(path, top, ports, clocks, resets, chains):
    connections = []
    names = {name for _, name, _ in ports}
    for pin in ["scan_in", "scan_out", "scan_en", "test_mode", *clocks, *resets]:
        if pin not in names:
            fail(f"{top} has no port {pin}")
    for direction, name, width in ports:
        if name in clocks:
            signal = "clock"
        elif name in resets:
            signal = "1'b1"
        elif name in ("scan_en", "test_mode"):
            signal = "1'b1"
        elif name in ("scan_in", "scan_out"):
            if width != chains:
                fail(f"{name} of {top} has {width} bits for {chains} chains")
            signal = name
        elif direction == "input":
            signal = f"{max(width, 1)}'b0"
        else:
            signal = ""
        connections.append(f"    .{name}({signal})")
    text = [
        "module scan_dut (",
        "  input clock,",
        f"  input [{chains - 1}:0] scan_in,",
        f"  output [{chains - 1}:0] scan_out",
        ");",
        f"  {top} under_test (",
        ",\n".join(connections),
        "  );",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(text))


# CHAIN REPORTS
# A report's chain i stands for the design's chains offset+i, once for each offset.
def read_report(spec):
    path, _, offsets = spec.partition(":")
    offsets = [int(offset) for offset in offsets.split(",")] if offsets else [0]
    rows = []
    faults = None
    for line in Path(path).read_text().splitlines():
        match = REPORT_ROW.match(line)
        if match:
            rows.append((int(match.group(1)), int(match.group(2)), match.group(5) == "yes"))
        elif line.startswith("faults "):
            faults = int(line.split()[1])
    if not rows or faults is None:
        fail(f"{path} is no complete chain report")
    chains = {}
    for offset in offsets:
        for index, length, inverted in rows:
            chains[offset + index] = {"length": length, "inverted": inverted, "report": path,
                                      "report_chain": index}
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", default=[], help="top's netlist first")
    parser.add_argument("--chains", action="append", default=[], help="REPORT[:OFFSET,...]")
    parser.add_argument("--clocks", default="clk_core,clk_ring,tck")
    parser.add_argument("--resets", default="rst_core_n,rst_ring_n,trst_n")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-cycles", type=int, default=0, help="default: the longest chain and 64")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    netlists = []
    for index, source in enumerate(arguments.netlist):
        target = arguments.out / f"netlist_{index}.v"
        left_out = copy_netlist(source, target)
        netlists.append({"source": source, "copy": str(target), "left_out": left_out})
        print(f"scan shift: {source}: {left_out} fill and tap cells left out")

    expected = {}
    for spec in arguments.chains:
        for chain, row in read_report(spec).items():
            if chain in expected:
                fail(f"chain {chain} is in two reports")
            expected[chain] = row

    ports = module_ports(arguments.netlist[0], arguments.top)
    widths = {name: width for _, name, width in ports}
    chains = widths.get("scan_in", 0)
    missing = sorted(set(range(chains)) - set(expected))
    extra = sorted(set(expected) - set(range(chains)))
    if chains == 0 or missing or extra:
        fail(f"{chains} scan inputs; no report for chains {missing}; reported chains {extra} have no port")
    clocks = [name for name in arguments.clocks.split(",") if name in widths]
    resets = [name for name in arguments.resets.split(",") if name in widths]
    if not clocks:
        fail(f"{arguments.top} has none of the clocks {arguments.clocks}")
    write_wrapper(arguments.out / "scan_dut.v", arguments.top, ports, clocks, resets, chains)

    # PATTERN
    # Random bits, then a flush of zeros and one of ones, each longer than the longest chain, and
    # zeros again to bring the ones out.
    longest = max(row["length"] for row in expected.values())
    flush = longest + 8
    phases = [("random", arguments.random_cycles or longest + 64), ("zeros", flush), ("ones", flush),
              ("tail", flush)]
    generator = random.Random(arguments.seed)
    rows = []
    spans = {}
    for name, cycles in phases:
        spans[name] = [len(rows), len(rows) + cycles]
        for _ in range(cycles):
            if name == "random":
                rows.append(format(generator.getrandbits(chains), f"0{chains}b"))
            else:
                rows.append(("1" if name == "ones" else "0") * chains)
    (arguments.out / "stimulus.txt").write_text("\n".join(rows) + "\n")
    (arguments.out / "scan_setup.svh").write_text(
        f"`define SCAN_CHAINS {chains}\n`define SCAN_CYCLES {len(rows)}\n")
    setup = {"top": arguments.top, "chains": chains, "cycles": len(rows), "phases": spans,
             "clocks": clocks, "resets": resets, "netlists": netlists,
             "expected": {str(chain): expected[chain] for chain in sorted(expected)}}
    (arguments.out / "setup.json").write_text(json.dumps(setup, indent=1) + "\n")
    print(f"scan shift: {chains} chains of {arguments.top}, longest {longest}, {len(rows)} cycles")


if __name__ == "__main__":
    main()
