#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "logic", "assign", "supply0", "supply1",
            "tri", "parameter", "localparam", "specify", "endspecify", "initial", "always", "timeunit", "timeprecision"}
CELL = re.compile(r"\w+_ASAP7_75t_(SL|SRAM|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}") from None


def netlist_masters(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    if not re.search(r"\bmodule\b", text):
        raise Unreadable("no module in the netlist")
    text = re.sub(r"\bendmodule\b", ";", text)
    masters = []
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in KEYWORDS or words[0].startswith("`"):
            continue
        match = re.match(r"\s*(\w+)(?:\s*#\s*\(.*?\))?\s+(\\\S+|[\w$]+)\s*(\[[^\]]*\]\s*)?\(", statement, re.S)
        if not match:
            raise Unreadable(f"unparsed statement: {' '.join(words)[:80]}")
        masters.append(match[1])
    return masters


def def_masters(text):
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.M | re.S)
    if not section:
        raise Unreadable("no COMPONENTS section")
    masters = []
    for entry in section[2].split(";"):
        if not entry.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not match:
            raise Unreadable(f"unparsed component: {' '.join(entry.split())[:80]}")
        masters.append(match[2])
    if len(masters) != int(section[1]):
        raise Unreadable(f"COMPONENTS states {section[1]} and lists {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a netlist or DEF, held to the specification's 35%.")
    parser.add_argument("design", help="a mapped Verilog netlist (.v) or a DEF (.def), either may be gzipped")
    parser.add_argument("--max-pct", type=float, default=35.0, help="highest SLVT share of the cells (default 35)")
    args = parser.parse_args()

    try:
        text = read_text(args.design)
        is_def = re.search(r"\.def(\.gz)?$", args.design)
        masters = def_masters(text) if is_def else netlist_masters(text)
        counts = {"SL": 0, "L": 0, "R": 0, "SRAM": 0}
        others = 0
        for master in masters:
            match = CELL.match(master)
            if match and not PHYSICAL.match(master):
                counts[match[1]] += 1
            elif not match:
                others += 1
        cells = sum(counts.values())
        if cells == 0:
            raise Unreadable("no ASAP7 logic cells found")
    except Unreadable as error:
        print(f"FAIL vt: {error}")
        return 1

    share = 100.0 * counts["SL"] / cells
    print(f"cells {cells} (LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}, SRAM {counts['SRAM']}); "
          f"{others} macros or blocks left out")
    verdict = "PASS" if share <= args.max_pct else "FAIL"
    print(f"{verdict} vt: SLVT share {share:.1f}% (at most {args.max_pct:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
