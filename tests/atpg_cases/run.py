#!/usr/bin/env python3
import argparse
import os
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
BUILD = ROOT / "build" / "atpg_cases"
GENERATOR = ROOT / "scripts" / "atpg" / "atpg.py"
PLANTED = "atpg_planted"
LIBERTY = ["asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
           "asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz", "asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz",
           "asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib", "fakeram7_64x21.lib"]
MODELS = {"sa0", "sa1", "str", "stf"}
CLASSES = {"DS", "DI", "PT", "UU", "TI", "BL", "RE", "AX", "AP", "ND", "AB"}
TIMEOUT = 1800


class Broken(Exception):
    pass


def read_expect(path):
    if not path.is_file():
        raise Broken(f"no file {path}")
    netlist = None
    options = None
    faults = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path.name}:{number}"
        if words[0] == "netlist" and len(words) == 2 and netlist is None:
            netlist = CASES / words[1]
        elif words[0] == "options" and options is None:
            options = shlex.split(line)[1:]
        elif len(words) == 3 and words[0] in MODELS and words[2] in CLASSES:
            fault = (words[0], words[1])
            if fault in faults:
                raise Broken(f"{where}: {words[0]} {words[1]} is listed twice")
            faults[fault] = words[2]
        else:
            raise Broken(f"{where}: can't parse '{line.strip()}'")
    if netlist is None or options is None:
        raise Broken(f"{path.name} lacks its netlist or options line")
    if not faults:
        raise Broken(f"{path.name} lists no faults")
    return netlist, options, faults


def read_faults_all(path):
    if not path.is_file():
        raise Broken(f"the generator wrote no {path}")
    faults = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4 or words[0] not in MODELS or words[2] not in CLASSES:
            raise Broken(f"{path}:{number}: can't parse '{line.strip()}'")
        fault = (words[0], words[1])
        if fault in faults:
            raise Broken(f"{path}:{number}: {words[0]} {words[1]} is listed twice")
        faults[fault] = words[2]
    return faults


def liberty_files():
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    files = [folder / name for name in LIBERTY]
    for path in files:
        if not path.is_file():
            raise Broken(f"no Liberty file {path}")
    return files


def run_generator(case, netlist, options):
    if not GENERATOR.is_file():
        raise Broken(f"no generator {GENERATOR.relative_to(ROOT)}")
    if not netlist.is_file():
        raise Broken(f"no netlist {netlist}")
    out = BUILD / case
    log = BUILD / f"{case}.log"
    shutil.rmtree(out, ignore_errors=True)
    BUILD.mkdir(parents=True, exist_ok=True)
    command = [sys.executable, str(GENERATOR), "--netlist", str(netlist)]
    for path in liberty_files():
        command += ["--liberty", str(path)]
    command += options + ["--threads", "2", "--seed", "1", "--out", str(out)]
    with open(log, "w") as handle:
        handle.write(shlex.join(command) + "\n")
        handle.flush()
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            raise Broken(f"the generator ran longer than {TIMEOUT} s, log {log}") from None
    if status != 0:
        tail = log.read_text().splitlines()[1:][-15:]
        raise Broken("\n".join([f"the generator exited with {status}, log {log}:"] + ["    " + line for line in tail]))
    return read_faults_all(out / "faults_all.txt")


def differences(expected, got):
    found = []
    for fault in sorted(set(expected) | set(got), key=lambda item: (item[1], item[0])):
        model, site = fault
        if fault not in got:
            found.append((fault, f"{model} {site}: expected {expected[fault]}, missing from faults_all.txt"))
        elif fault not in expected:
            found.append((fault, f"{model} {site}: {got[fault]} in faults_all.txt, not expected"))
        elif expected[fault] != got[fault]:
            found.append((fault, f"{model} {site}: expected {expected[fault]}, got {got[fault]}"))
    return found


def check_case(case):
    netlist, options, expected = read_expect(CASES / f"{case}.expect")
    found = differences(expected, run_generator(case, netlist, options))
    for _, text in found:
        print(f"  {text}")
    if found:
        print(f"{case}: FAIL, {len(found)} differences in {len(expected)} faults")
        return False
    print(f"{case}: PASS, {len(expected)} faults")
    return True


# PLANTED CASE
# The planted file is a copy of the case of its netlist with one class changed. It passes only when
# that one fault differs and nothing else does.
def check_planted():
    netlist, options, planted = read_expect(CASES / f"{PLANTED}.expect")
    source = netlist.with_suffix(".expect")
    source_netlist, source_options, original = read_expect(source)
    changed = [fault for fault in planted if original.get(fault) != planted[fault]]
    if source_netlist != netlist or source_options != options or set(original) != set(planted) \
            or len(changed) != 1:
        raise Broken(f"{PLANTED}.expect is not {source.name} with exactly one class changed")
    fault = changed[0]
    found = differences(planted, run_generator(PLANTED, netlist, options))
    for _, text in found:
        print(f"  {text}")
    model, site = fault
    if [item for item, _ in found] == [fault]:
        print(f"{PLANTED}: failed as it should, on the planted {model} {site} {planted[fault]} alone")
        return True
    if not found:
        print(f"{PLANTED}: FAIL, the planted {model} {site} {planted[fault]} went unreported")
    else:
        print(f"{PLANTED}: FAIL, {len(found)} differences where only the planted {model} {site} was wanted")
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", help="case names, such as atpg_redundant (default: every case)")
    arguments = parser.parse_args()
    cases = arguments.cases or sorted(path.stem for path in CASES.glob("atpg_*.expect"))
    passed = 0
    for case in cases:
        try:
            good = check_planted() if case == PLANTED else check_case(case)
        except Broken as error:
            print(f"{case}: FAIL, {error}")
            good = False
        passed += good
    print(f"atpg cases: {passed} of {len(cases)} passed")
    return 0 if passed == len(cases) else 1


if __name__ == "__main__":
    sys.exit(main())
