import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, NetlistError, read_model_pins, written_name  # noqa: E402
from patterns import FormatError, read_injection, read_patterns  # noqa: E402

CLOCKS = ["clk_core", "clk_ring", "tck"]
REPORT_ROW = re.compile(r"^(\d+)\s+(\d+)\s+\d+\s+\d+\s+(yes|no)\s")


class SetupError(Exception):
    pass


def port_bits(ports):
    bits = {}
    for direction, name, width in ports:
        if width is None:
            bits[name] = (direction, name, None)
        else:
            high, low = width
            step = -1 if high >= low else 1
            for index in range(high, low + step, step):
                bits[f"{name}[{index}]"] = (direction, name, index)
    return bits


def read_chain_report(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        match = REPORT_ROW.match(line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        raise SetupError(f"{path} lists no chains")
    return lengths


# CHAINS OF THE RUN
# Each run chain either carries a chain of the pattern set, or is loaded with zeros and never
# compared (the top's own chains when a partition set runs at the top).
def plan_chains(pattern_set, ports, copies, report):
    bits = port_bits(ports)
    if "scan_in" not in {name for _, name, _ in ports}:
        raise SetupError("the netlist has no port scan_in")
    width = sum(1 for key in bits if bits[key][1] == "scan_in")
    run = []
    if copies is None:
        if width != len(pattern_set.chains):
            raise SetupError(f"{width} scan inputs for {len(pattern_set.chains)} chains of the pattern set")
        for chain in pattern_set.chains:
            for pin in (chain.scan_in, chain.scan_out):
                if pin not in bits:
                    raise SetupError(f"no port {pin} for chain {chain.index}")
            run.append({"chain": chain.index, "length": chain.length, "scan_in": chain.scan_in,
                        "scan_out": chain.scan_out})
    else:
        if pattern_set.boundary != "x":
            raise SetupError("only a set with boundary x applies to copies at the top")
        lengths = read_chain_report(report) if report else {}
        for index in range(width):
            run.append({"chain": None, "length": lengths.get(index), "scan_in": f"scan_in[{index}]",
                        "scan_out": f"scan_out[{index}]"})
        for offset in copies:
            for chain in pattern_set.chains:
                if chain.scan_in != f"scan_in[{chain.index}]" or chain.scan_out != f"scan_out[{chain.index}]":
                    raise SetupError(f"chain {chain.index} uses {chain.scan_in}, which has no place at the top")
                if offset + chain.index >= width or run[offset + chain.index]["chain"] is not None:
                    raise SetupError(f"chain {chain.index} at offset {offset} has no free scan input")
                run[offset + chain.index].update(chain=chain.index, length=chain.length)
        unknown = [index for index, row in enumerate(run) if row["length"] is None]
        if unknown:
            raise SetupError(f"no length for the top's chains {unknown}; give their chain report")
    return run


# WRAPPER
def write_wrapper(path, top, ports, run_chains, pattern_set):
    bits = port_bits(ports)
    sources = {}
    sinks = []

    def drive(pin, expression):
        if pin not in bits or bits[pin][0] != "input":
            raise SetupError(f"{top} has no input {pin}")
        if pin in sources:
            raise SetupError(f"input {pin} is driven twice")
        sources[pin] = expression

    def read(pin, target):
        if pin not in bits or bits[pin][0] != "output":
            raise SetupError(f"{top} has no output {pin}")
        sinks.append((target, pin))

    for clock in CLOCKS:
        if clock in bits:
            drive(clock, clock)
    drive("scan_en", "scan_en")
    drive("test_mode", "test_mode")
    for index, row in enumerate(run_chains):
        drive(row["scan_in"], f"scan_in[{index}]")
        read(row["scan_out"], f"scan_out[{index}]")
    for index, name in enumerate(pattern_set.inputs):
        drive(name, f"pins_in[{index}]")
    for index, name in enumerate(pattern_set.outputs):
        read(name, f"pins_out[{index}]")

    def wire_bit(pin):
        _, name, index = bits[pin]
        return f"port_{name}" if index is None else f"port_{name}[{index}]"

    text = ["module atpg_dut (",
            "  input clk_core,", "  input clk_ring,", "  input tck,", "  input scan_en,", "  input test_mode,",
            f"  input [{len(run_chains) - 1}:0] scan_in,",
            f"  output [{len(run_chains) - 1}:0] scan_out,",
            f"  input [{max(len(pattern_set.inputs), 1) - 1}:0] pins_in,",
            f"  output [{max(len(pattern_set.outputs), 1) - 1}:0] pins_out",
            ");"]
    for direction, name, width in ports:
        text.append(f"  wire {'' if width is None else f'[{width[0]}:{width[1]}] '}port_{name};")
    text.append(f"  {written_name(top)} under_test (")
    text.append(",\n".join(f"    .{written_name(name)}(port_{name})" for _, name, _ in ports))
    text.append("  );")
    for pin, (direction, _, _) in bits.items():
        if direction == "input":
            source = sources.get(pin, "1'b0")
            text.append(f"  assign {wire_bit(pin)} = {source};")
    for target, pin in sinks:
        text.append(f"  assign {target} = {wire_bit(pin)};")
    if not pattern_set.outputs:
        text.append("  assign pins_out = 1'b0;")
    text += ["endmodule", ""]
    Path(path).write_text("\n".join(text))
    return [name for name in CLOCKS if name in bits]


# FAULT TASKS
# Stuck-at faults hold from time 0, shift included. A transition fault's site is sampled just ahead
# of the first capture edge and, when it sits at the fault's initial value, held there until the
# end of the capture cycle.
def write_fault_tasks(path, netlist, top, faults):
    stuck = {}
    transition = {}
    table = []
    for fault in faults:
        hierarchy, module, instance, pin, bit = netlist.resolve(top, fault.site)
        point = netlist.injection_point(module, instance, pin, bit)
        scope = ".".join(["dut.under_test"] + [written_name(name) for name in hierarchy])
        names = {key: f"{scope}.atpg_fault_{key}_{point}" for key in ("force", "value", "good")}
        if fault.model in ("sa0", "sa1"):
            value = fault.model[2]
            stuck.setdefault(fault.group, []).append(
                f"      {names['value']} = 1'b{value};\n      {names['force']} = 1'b1;")
        else:
            initial = "0" if fault.model == "str" else "1"
            transition.setdefault(fault.group, []).append((names, initial))
        table.append({"line": fault.line, "site": fault.site, "point": point})

    def task(name, cases):
        lines = [f"  task automatic {name}(input integer group);", "    case (group)"]
        for group in sorted(cases):
            lines.append(f"    {group}: begin")
            lines += cases[group]
            lines.append("    end")
        lines += ["    default: ;", "    endcase", "  endtask", ""]
        return lines

    sample = {group: [f"      if ({names['good']} === 1'b{initial}) begin\n"
                      f"        {names['value']} = 1'b{initial};\n        {names['force']} = 1'b1;\n      end"
                      for names, initial in items] for group, items in transition.items()}
    release = {group: [f"      {names['force']} = 1'b0;" for names, _ in items]
               for group, items in transition.items()}
    text = task("apply_stuck", stuck) + task("sample_transition", sample) + task("release_transition", release)
    Path(path).write_text("\n".join(text))
    return table


def build(folder, pattern_set, top, netlists, models, copies=None, report=None, faults=None,
          patterns_per_job=1):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    netlist = Netlist(netlists, read_model_pins(models))
    if top not in netlist.modules:
        raise SetupError(f"no module {top} in the netlists")
    ports = netlist.modules[top].ports
    run_chains = plan_chains(pattern_set, ports, copies, report)
    clocks = write_wrapper(folder / "atpg_dut.v", top, ports, run_chains, pattern_set)
    for procedure in pattern_set.procedures.values():
        if procedure.clock not in clocks:
            raise SetupError(f"procedure {procedure.name} pulses {procedure.clock}, which {top} lacks")
        if procedure.kind == "transition" and procedure.clock != "clk_core":
            raise SetupError(f"procedure {procedure.name}: launch and capture are on clk_core only")
    if faults and copies is not None:
        raise SetupError("faults are injected in a pattern set's own netlist only")
    fault_table = write_fault_tasks(folder / "atpg_faults.svh", netlist, top, faults or [])
    copies_written = netlist.write(folder)

    shift = max(row["length"] for row in run_chains)
    (folder / "atpg_setup.svh").write_text(
        f"`define ATPG_CHAINS {len(run_chains)}\n"
        f"`define ATPG_INPUTS {max(len(pattern_set.inputs), 1)}\n"
        f"`define ATPG_OUTPUTS {max(len(pattern_set.outputs), 1)}\n"
        f"`define ATPG_SHIFT {shift}\n"
        f"`define ATPG_PATTERNS {patterns_per_job}\n")
    setup = {"top": top, "design": pattern_set.design, "shift": shift, "chains": run_chains,
             "clocks": clocks, "netlists": copies_written,
             "left_out": netlist.left_out, "injection_points": len(netlist.points), "faults": fault_table}
    (folder / "setup.json").write_text(json.dumps(setup, indent=1) + "\n")
    return setup


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--copies", help="scan inputs where each copy's chain 0 lies, e.g. 0,16,32,48")
    parser.add_argument("--chain-report", help="chain report of the netlist given first")
    parser.add_argument("--inject")
    arguments = parser.parse_args()
    try:
        pattern_set = read_patterns(arguments.patterns)
        faults = read_injection(arguments.inject) if arguments.inject else None
        copies = [int(offset) for offset in arguments.copies.split(",")] if arguments.copies else None
        setup = build(arguments.out, pattern_set, arguments.top, arguments.netlist, arguments.models, copies,
                      arguments.chain_report, faults, len(pattern_set.patterns))
    except (FormatError, NetlistError, SetupError, OSError) as error:
        print(f"atpg check: {error}", file=sys.stderr)
        sys.exit(1)
    print(f"atpg check: testbench of {setup['top']} in {arguments.out}, {len(setup['chains'])} chains, "
          f"shift {setup['shift']} cycles, {setup['injection_points']} injection points")


if __name__ == "__main__":
    main()
