import argparse
import json
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from generate import SetupError, build  # noqa: E402
from netlist import NetlistError  # noqa: E402
from patterns import FormatError, read_injection, read_patterns, write_patterns  # noqa: E402

HERE = Path(__file__).resolve().parent
PROCEDURE_CLOCKS = {"clk_core": 0, "clk_ring": 1, "tck": 2}
SHOWN = 40


class CheckError(Exception):
    pass


def say(message):
    print(f"atpg check: {message}", flush=True)


# SAMPLE AND JOBS
def sample_of(pattern_set, first, every):
    return [p for p in pattern_set.patterns if p.number < first or (every and p.number % every == 0)]


def split(sample, jobs):
    parts = [sample[index::jobs] for index in range(jobs)]
    return [part for part in parts if part]


# STIMULUS
# Rows are written with the highest bit first, as $readmemb reads them.
def write_stimulus(prefix, patterns, pattern_set, run_chains, shift):
    chains = len(run_chains)
    rows = []
    for pattern in patterns + [None]:
        for cycle in range(shift):
            row = ["0"] * chains
            for index, run_chain in enumerate(run_chains):
                if pattern is None or run_chain["chain"] is None:
                    continue
                length = run_chain["length"]
                character = cycle - (shift - length)
                if character >= 0:
                    row[chains - 1 - index] = pattern.loads[run_chain["chain"]][character]
            rows.append("".join(row))
    Path(f"{prefix}.shift").write_text("\n".join(rows) + "\n")

    forces = [pattern.force[::-1].replace("X", "x") or "0" for pattern in patterns]
    Path(f"{prefix}.forces").write_text("\n".join(forces) + "\n")

    codes = []
    for pattern in patterns:
        procedure = pattern_set.procedures[pattern.procedure]
        code = PROCEDURE_CLOCKS[procedure.clock] + (8 if procedure.kind == "transition" else 0)
        codes.append(format(code, "04b"))
    Path(f"{prefix}.procedures").write_text("\n".join(codes) + "\n")
    return (len(patterns) + 1) * shift + len(patterns)


# SIMULATION
class Task:
    def __init__(self, name, folder, group, prefix, patterns, cycles):
        self.name = name
        self.folder = folder
        self.group = group
        self.prefix = prefix
        self.patterns = patterns
        self.cycles = cycles
        self.trace = folder / f"{name}.trace"
        self.log = folder / f"{name}.log"
        self.process = None
        self.started = None
        self.seconds = None
        self.status = None


def run_tasks(tasks, simulation, jobs, timeout):
    waiting = list(tasks)
    running = []
    while waiting or running:
        while waiting and len(running) < jobs:
            task = waiting.pop(0)
            task.trace.unlink(missing_ok=True)
            command = ["vvp", "-n", str(simulation), f"+patterns={len(task.patterns)}", f"+group={task.group}",
                       f"+trace={task.trace}", f"+shift={task.prefix}.shift", f"+forces={task.prefix}.forces",
                       f"+procedures={task.prefix}.procedures"]
            task.log_file = open(task.log, "w")
            task.process = subprocess.Popen(command, stdout=task.log_file, stderr=subprocess.STDOUT)
            task.started = time.time()
            running.append(task)
        time.sleep(0.2)
        for task in list(running):
            elapsed = time.time() - task.started
            if task.process.poll() is None:
                if timeout and elapsed > timeout:
                    task.process.kill()
                    task.process.wait()
                    task.status = f"stopped after {timeout} s"
                else:
                    continue
            else:
                task.status = "ok" if task.process.returncode == 0 else f"exit {task.process.returncode}"
            task.seconds = elapsed
            task.log_file.close()
            running.remove(task)
            say(f"{task.name}: {len(task.patterns)} patterns, {task.cycles} cycles in {elapsed:.0f} s "
                f"({task.cycles / max(elapsed, 1e-3):.2f} cycles/s), {task.status}")


# COMPARISON
# The strobes of one load are the unload of the pattern before it.
def compare(task, pattern_set, run_chains, shift, patterns=None):
    if task.status != "ok":
        raise CheckError(f"{task.name}: simulation {task.status}, see {task.log}")
    log = task.log.read_text()
    for word in ("ERROR", "Unable to open", "error:"):
        if word in log:
            raise CheckError(f"{task.name}: '{word}' in {task.log}")
    if not task.trace.exists():
        raise CheckError(f"{task.name}: no trace")
    lines = task.trace.read_text().splitlines()
    patterns = patterns or task.patterns
    count = len(patterns)
    if len(lines) != (count + 1) * (shift + 1) or lines[-1] != "end":
        raise CheckError(f"{task.name}: the trace has {len(lines)} lines, not {(count + 1) * (shift + 1)}")
    chains = len(run_chains)
    miscompares = []
    for index, pattern in enumerate(patterns):
        base = index * (shift + 1)
        measure_line = lines[base + shift].split(" ")
        strobes = [line.split(" ") for line in lines[base + shift + 1:base + 2 * shift + 1]]
        if measure_line[0] != "m" or any(fields[0] != "s" or len(fields[1]) != chains for fields in strobes):
            raise CheckError(f"{task.name}: the trace is out of step at pattern {pattern.number}")
        procedure = pattern_set.procedures[pattern.procedure]
        if procedure.kind == "stuck":
            got_bits = measure_line[1]
            for output, expected in enumerate(pattern.measure):
                got = got_bits[len(got_bits) - 1 - output]
                if expected != "X" and got != expected:
                    miscompares.append({"pattern": pattern.number, "strobe": f"o:{pattern_set.outputs[output]}",
                                        "expected": expected, "got": got})
        for run_index, run_chain in enumerate(run_chains):
            if run_chain["chain"] is None:
                continue
            length = run_chain["length"]
            expected_bits = pattern.unloads[run_chain["chain"]]
            for character in range(length):
                expected = expected_bits[character]
                got = strobes[character][1][chains - 1 - run_index]
                if expected != "X" and got != expected:
                    miscompares.append({"pattern": pattern.number, "strobe": (run_chain["chain"], length - character),
                                        "run_chain": run_index, "expected": expected, "got": got})
    return miscompares


def order(miscompare):
    strobe = miscompare["strobe"]
    return (miscompare["pattern"], 0, strobe[0], strobe[1], "") if isinstance(strobe, tuple) else \
        (miscompare["pattern"], 1, 0, 0, strobe)


def describe(miscompare):
    strobe = miscompare["strobe"]
    if isinstance(strobe, tuple):
        place = f"chain {strobe[0]} position {strobe[1]}"
        if miscompare.get("run_chain", strobe[0]) != strobe[0]:
            place += f" (scan_out[{miscompare['run_chain']}])"
    else:
        place = f"output {strobe[2:]}"
    return f"pattern {miscompare['pattern']} {place} expected {miscompare['expected']} got {miscompare['got']}"


# FAULT GROUPS
# A miscompare belongs to every injected fault whose strobe list holds it.
def judge_group(group, faults, miscompares, sampled):
    problems = []
    owners = {}
    for fault in faults:
        for strobe in fault.observe:
            owners.setdefault(strobe, []).append(fault)
    seen = {id(fault): [] for fault in faults}
    for miscompare in miscompares:
        strobe = miscompare["strobe"]
        found = owners.get(strobe, [])
        if not found:
            problems.append(f"group {group}: {describe(miscompare)} is outside every injected fault's strobes")
        for fault in found:
            seen[id(fault)].append(miscompare)
    for fault in faults:
        hits = seen[id(fault)]
        name = f"group {group}: {fault.model} {fault.site} ({fault.fault_class}"
        if fault.fault_class == "DS":
            name += f", pattern {fault.pattern})"
            if fault.pattern not in sampled:
                problems.append(f"{name} has its pattern outside the sample")
            elif not any(hit["pattern"] == fault.pattern for hit in hits):
                problems.append(f"{name} does not miscompare on its pattern")
        elif hits:
            problems.append(f"{name}) miscompares {len(hits)} times, first {describe(hits[0])}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patterns", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the top's netlist first")
    parser.add_argument("--models", action="append", required=True, help="cell and macro models")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=12)
    parser.add_argument("--first", type=int, default=32, help="patterns sampled from the start")
    parser.add_argument("--every", type=int, default=50, help="then every so many; 1 samples all")
    parser.add_argument("--only", help="comma list of patterns to run instead of the sample")
    parser.add_argument("--copies", help="scan inputs of each copy's chain 0, for a partition set at the top")
    parser.add_argument("--chain-report", help="the top's chain report, for the lengths of its own chains")
    parser.add_argument("--inject", type=Path)
    parser.add_argument("--inject-least", type=int, default=0,
                        help="fewest injected faults, half of them detected and half not, that the list must hold")
    parser.add_argument("--negative", action="store_true", help="also compare a copy with one expected bit flipped")
    parser.add_argument("--flip", help="PATTERN:CHAIN:POSITION of the flipped bit")
    parser.add_argument("--injected-only", action="store_true",
                        help="simulate the injected faults alone, for a run split in two: the good machine "
                             "must then pass in a run of its own")
    parser.add_argument("--timeout", type=float, default=86400, help="seconds per simulation")
    arguments = parser.parse_args()
    started = time.time()
    try:
        failures = check(arguments)
    except (FormatError, NetlistError, SetupError, CheckError, OSError) as error:
        say(f"FAIL {error}")
        sys.exit(1)
    say(f"wall time {time.time() - started:.0f} s")
    if failures:
        say(f"FAIL {len(failures)} problems")
        sys.exit(1)
    say(f"PASS {arguments.patterns}")


def check(arguments):
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    pattern_set = read_patterns(arguments.patterns)
    faults = read_injection(arguments.inject) if arguments.inject else []
    if arguments.injected_only and (arguments.negative or not faults):
        raise CheckError("--injected-only needs a fault list and no negative case")
    if arguments.inject_least:
        detected = sum(1 for fault in faults if fault.fault_class == "DS")
        if len(faults) < arguments.inject_least or min(detected, len(faults) - detected) < arguments.inject_least // 2:
            raise CheckError(f"{arguments.inject} holds {len(faults)} faults, {detected} of them detected: "
                             f"at least {arguments.inject_least}, half detected and half not, are needed")
    sample = sample_of(pattern_set, arguments.first, arguments.every)
    if arguments.only:
        numbers = [int(number) for number in arguments.only.split(",")]
        if any(not 0 <= number < len(pattern_set.patterns) for number in numbers):
            raise CheckError(f"--only names patterns outside 0 to {len(pattern_set.patterns) - 1}")
        sample = [pattern_set.patterns[number] for number in sorted(set(numbers))]
    if not sample:
        raise CheckError("the sample is empty")
    parts = split(sample, arguments.jobs)
    copies = [int(offset) for offset in arguments.copies.split(",")] if arguments.copies else None
    say(f"{pattern_set.design}: {len(pattern_set.patterns)} patterns, {len(sample)} sampled, "
        f"{len(parts)} processes")

    # BUILD
    bench = out / "bench"
    setup = build(bench, pattern_set, arguments.top, arguments.netlist, arguments.models, copies,
                  arguments.chain_report, faults, max(len(part) for part in parts))
    run_chains = setup["chains"]
    shift = setup["shift"]
    simulation = bench / "atpg_check.vvp"
    compiled = time.time()
    result = subprocess.run(["iverilog", "-g2012", "-gno-specify", "-s", "atpg_check", "-I", str(bench),
                             "-o", str(simulation), *arguments.models, *setup["netlists"],
                             str(bench / "atpg_dut.v"), str(HERE / "atpg_check.sv")],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (bench / "compile.log").write_text(result.stdout)
    if result.returncode != 0:
        shown = [line for line in result.stdout.splitlines() if "sorry: ifnone" not in line]
        raise CheckError("compile failed:\n" + "\n".join(shown[-20:]))
    say(f"compiled in {time.time() - compiled:.0f} s, {setup['injection_points']} injection points, "
        f"shift {shift} cycles")

    stimulus = out / "stimulus"
    stimulus.mkdir(exist_ok=True)
    traces = out / "traces"
    traces.mkdir(exist_ok=True)
    tasks = []
    for index, part in enumerate(parts):
        prefix = stimulus / f"part{index}"
        cycles = write_stimulus(prefix, part, pattern_set, run_chains, shift)
        tasks.append(Task(f"good_part{index}", traces, -1, prefix, part, cycles))

    # NEGATIVE CASE
    # A copy of the pattern file with one expected bit flipped is read back and compared with the
    # same traces. Its stimulus must equal the original's, so that the traces stand for it.
    negative = None
    if arguments.negative:
        number, chain, position = choose_flip(arguments.flip, pattern_set, sample, parts[0], run_chains)
        copy = out / "negative" / "patterns.txt"
        copy.parent.mkdir(exist_ok=True)
        bits = pattern_set.patterns[number].unloads[chain]
        character = len(bits) - position
        original = bits[character]
        flipped = "1" if original == "0" else "0"
        pattern_set.patterns[number].unloads[chain] = bits[:character] + flipped + bits[character + 1:]
        write_patterns(copy, pattern_set)
        pattern_set.patterns[number].unloads[chain] = bits
        flipped_set = read_patterns(copy)
        index = next(index for index, part in enumerate(parts) if any(p.number == number for p in part))
        flipped_part = [flipped_set.patterns[pattern.number] for pattern in parts[index]]
        prefix = out / "negative" / f"part{index}"
        write_stimulus(prefix, flipped_part, flipped_set, run_chains, shift)
        for suffix in (".shift", ".forces", ".procedures"):
            if Path(f"{prefix}{suffix}").read_bytes() != Path(f"{stimulus / f'part{index}'}{suffix}").read_bytes():
                raise CheckError(f"the stimulus of {copy} differs from the original's")
        negative = (index, flipped_part, flipped_set, (number, chain, position), original)
        say(f"negative case: pattern {number} chain {chain} position {position} flipped from {original} "
            f"in {copy}")

    groups = sorted({fault.group for fault in faults})
    for group in groups:
        for index, part in enumerate(parts):
            tasks.append(Task(f"group{group}_part{index}", traces, group, stimulus / f"part{index}", part,
                              tasks[index].cycles))

    running = tasks[len(parts):] if arguments.injected_only else tasks
    say(f"{len(running)} simulations of at most {max(task.cycles for task in running)} cycles, "
        f"{arguments.jobs} at a time")
    run_tasks(running, simulation, arguments.jobs, arguments.timeout)

    # RESULTS
    failures = []
    report = []
    if arguments.injected_only:
        report.append(f"good machine: not simulated in this run, {len(sample)} patterns sampled")
    else:
        good = []
        for task in tasks[:len(parts)]:
            good += compare(task, pattern_set, run_chains, shift)
        good.sort(key=order)
        for miscompare in good:
            failures.append(f"good machine: {describe(miscompare)}")
        report.append(f"good machine: {len(sample)} patterns, {len(good)} miscompares")

    if negative:
        index, flipped_part, flipped_set, (number, chain, position), original = negative
        task = tasks[index]
        found = compare(task, flipped_set, run_chains, shift, flipped_part)
        places = sum(1 for run_chain in run_chains if run_chain["chain"] == chain)
        wanted = [m for m in found if m["pattern"] == number and m["strobe"] == (chain, position)
                  and m["got"] == original]
        if len(found) == places and len(wanted) == places:
            report.append(f"negative case: failed as it should, with {describe(found[0])}"
                          + (f" in all {places} copies" if places > 1 else ""))
        else:
            failures.append(f"negative case: {len(found)} miscompares, not the flipped bit alone")
            failures += [f"negative case: {describe(m)}" for m in found[:SHOWN]]

    sampled = {pattern.number for pattern in sample}
    for group in groups:
        members = [fault for fault in faults if fault.group == group]
        found = []
        for task in tasks:
            if task.group == group:
                found += compare(task, pattern_set, run_chains, shift)
        found.sort(key=order)
        problems = judge_group(group, members, found, sampled)
        failures += problems
        detected = sum(1 for fault in members if fault.fault_class == "DS")
        report.append(f"group {group}: {len(members)} faults, {detected} DS, {len(found)} miscompares, "
                      f"{len(problems)} problems")
        (out / f"group{group}.miscompares").write_text("".join(describe(m) + "\n" for m in found))

    speeds = [task.cycles / task.seconds for task in tasks if task.seconds]
    longest = max(task.seconds for task in tasks if task.seconds is not None)
    report.append(f"speed: {min(speeds):.2f} to {max(speeds):.2f} cycles/s per process, longest process {longest:.0f} s")
    for line in report:
        say(line)
    for line in failures[:SHOWN]:
        say(f"  {line}")
    if len(failures) > SHOWN:
        say(f"  and {len(failures) - SHOWN} more in {out / 'failures.txt'}")
    (out / "failures.txt").write_text("".join(line + "\n" for line in failures))
    (out / "summary.json").write_text(json.dumps({"patterns": len(pattern_set.patterns), "sampled": len(sample),
                                                  "processes": len(parts), "report": report,
                                                  "failures": len(failures)}, indent=1) + "\n")
    return failures


# The flipped bit is the first known unload bit of the last pattern of the first part, unless given.
def choose_flip(text, pattern_set, sample, part, run_chains):
    if text:
        number, chain, position = (int(field) for field in text.split(":"))
        if number not in {pattern.number for pattern in sample}:
            raise CheckError(f"pattern {number} is not sampled")
        pattern = pattern_set.patterns[number]
        bits = pattern.unloads.get(chain)
        if bits is None or not 1 <= position <= len(bits) or bits[len(bits) - position] == "X":
            raise CheckError(f"no known unload bit at pattern {number} chain {chain} position {position}")
        return number, chain, position
    compared = sorted({run_chain["chain"] for run_chain in run_chains if run_chain["chain"] is not None})
    for pattern in reversed(part):
        for chain in compared:
            bits = pattern.unloads[chain]
            for character, bit in enumerate(bits):
                if bit != "X":
                    return pattern.number, chain, len(bits) - character
    raise CheckError("no known unload bit to flip")


if __name__ == "__main__":
    main()
