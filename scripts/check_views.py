#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

OUTLINE_TOLERANCE_UM = 0.05            # shapes may reach this far past the die edge
SDC_SOURCE = re.compile(r"^source \[file join \[file dirname \[info script\]\] (\S+)\]\s*$", re.M)


class Failed(Exception):
    pass


# ROUTER SESSIONS
# Each session writes its findings as lines of words to a file of its own and ends it with "end".
# A session that stops early, or whose file is missing or unfinished, fails its views.
def tcl_list(paths):
    return " ".join("{" + str(path) + "}" for path in paths)


def kit_files(name):
    value = os.environ.get(name, "").split()
    if not value:
        raise Failed(f"{name} is not set")
    return value


def run_session(args, name, body):
    work = Path(args.work)
    script = work / f"{name}.tcl"
    facts = work / f"{name}.facts"
    log = work / f"{name}.log"
    facts.unlink(missing_ok=True)
    script.write_text(f"set facts [open {{{facts}}} w]\n{body}\nputs $facts end\nclose $facts\n")
    command = args.router.split() + ["-threads", str(args.threads), "-no_splash", "-exit",
                                     "-log", str(log), str(script)]
    try:
        subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failed(f"the router did not run ({error})")
    lines = facts.read_text().splitlines() if facts.exists() else []
    if not lines or lines[-1] != "end":
        errors = [line for line in log.read_text(errors="replace").splitlines()
                  if "ERROR" in line or "Error" in line] if log.exists() else []
        raise Failed(f"session {name} stopped early: {errors[-1] if errors else 'no error in ' + str(log)}")
    return [line.split(" ") for line in lines[:-1]], log


REFERENCE = """
read_db {{{database}}}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
puts $facts "design [$block getName]"
puts $facts "dbu [$block getDbUnitsPerMicron]"
puts $facts "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set top 0
foreach bterm [$block getBTerms] {{
  puts $facts "pin [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
  foreach bpin [$bterm getBPins] {{
    foreach box [$bpin getBoxes] {{
      set top [expr {{max($top, [[$box getTechLayer] getRoutingLevel])}}]
    }}
  }}
}}
set nets 0
set wired 0
foreach net [$block getNets] {{
  if {{[$net isSpecial]}} {{
    foreach swire [$net getSWires] {{
      foreach box [$swire getWires] {{
        if {{[$box getTechLayer] ne "NULL"}} {{
          set top [expr {{max($top, [[$box getTechLayer] getRoutingLevel])}}]
        }}
      }}
    }}
    continue
  }}
  incr nets
  if {{[$net getWire] ne "NULL"}} {{
    incr wired
  }}
}}
foreach layer [$tech getLayers] {{
  if {{[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == $top}} {{
    puts $facts "top_layer [$layer getName]"
  }}
}}
puts $facts "nets $nets"
puts $facts "wired $wired"
"""

LEF = """
read_lef {{{tech_lef}}}
read_lef {{{lef}}}
set master [[ord::get_db] findMaster {design}]
if {{$master eq "NULL"}} {{
  puts $facts "macro none"
}} else {{
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts $facts "macro [$master getName] [$master getType] [expr {{double([$master getWidth]) / $dbu}}] [expr {{double([$master getHeight]) / $dbu}}]"
  foreach mterm [$master getMTerms] {{
    set shapes 0
    foreach mpin [$mterm getMPins] {{
      incr shapes [llength [$mpin getGeometry]]
    }}
    puts $facts "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] $shapes"
  }}
  set layers {{}}
  foreach box [$master getObstructions] {{
    if {{[$box getTechLayer] ne "NULL"}} {{
      dict set layers [[$box getTechLayer] getName] 1
    }}
  }}
  puts $facts "obstructions [dict keys $layers]"
}}
"""

LIBERTY = """
read_liberty {{{lib}}}
foreach library [get_libs *] {{
  puts $facts "library [get_name $library]"
}}
foreach cell [get_lib_cells */*] {{
  puts $facts "cell [get_name $cell]"
  set ports [$cell liberty_port_iterator]
  while {{[$ports has_next]}} {{
    set port [$ports next]
    if {{[$port is_bus] || [$port is_bundle]}} {{
      set members [$port member_iterator]
      while {{[$members has_next]}} {{
        set bit [$members next]
        puts $facts "pin [get_name $bit] [get_property $bit direction] [$bit is_pwr_gnd]"
      }}
      $members finish
    }} else {{
      puts $facts "pin [get_name $port] [get_property $port direction] [$port is_pwr_gnd]"
    }}
  }}
  $ports finish
  puts $facts "arcs [llength [$cell timing_arc_sets]]"
}}
"""

NETLIST = """
read_lef {{{tech_lef}}}
foreach lef [list {lefs}] {{
  read_lef $lef
}}
foreach lib [list {libs}] {{
  read_liberty $lib
}}
read_verilog {{{netlist}}}
link_design {design}
set block [ord::get_db_block]
puts $facts "netlist [llength [$block getNets]] [llength [$block getBTerms]] [llength [$block getInsts]]"
puts "check views: spef begin"
read_spef {{{spef}}}
puts "check views: spef end"
with_output_to_variable annotation {{ report_parasitic_annotation -report_unannotated }}
set loaded {{}}
foreach line [split $annotation \\n] {{
  set name [string trim $line]
  if {{$name eq "" || [string match Found* $name]}} {{
    continue
  }}
  set pin [get_pins -quiet $name]
  if {{[llength $pin] == 0}} {{
    set pin [get_ports -quiet $name]
  }}
  set net [expr {{[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}}]
  if {{[llength $pin] == 0 || ([llength $net] > 0 && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1)}} {{
    lappend loaded $name
  }}
}}
puts $facts "unannotated [llength $loaded] [lrange $loaded 0 2]"
"""

SDC = """
foreach lib [list {libs}] {{
  read_liberty $lib
}}
read_verilog {{{netlist}}}
link_design {design}
foreach sdc [list {sdcs}] {{
  link_design
  puts "check views: mode begin $sdc"
  if {{[catch {{read_sdc $sdc}} error]}} {{
    puts $facts "mode $sdc error [string map {{\\n {{ }}}} $error]"
  }} else {{
    puts $facts "mode $sdc read [llength [all_clocks]]"
  }}
  puts "check views: mode end $sdc"
}}
"""


def read_facts(lines, key):
    return [line[1:] for line in lines if line[0] == key]


# REFERENCE
# The routed database, or for the bad cases a file of the same facts written by hand.
def reference(args, design, database):
    path = Path(database)
    if path.suffix == ".odb":
        if not path.is_file():
            raise Failed(f"{database} is missing")
        lines, _ = run_session(args, f"{design}.reference", REFERENCE.format(database=path))
    else:
        try:
            lines = [line.split(" ") for line in path.read_text().splitlines() if line.strip()]
        except OSError as error:
            raise Failed(f"cannot read {database} ({error.strerror})")
        if not lines or lines[-1] != ["end"]:
            raise Failed(f"{database} does not end in 'end'")
        lines = lines[:-1]
    facts = {
        "design": read_facts(lines, "design")[0][0],
        "dbu": int(read_facts(lines, "dbu")[0][0]),
        "die": [int(value) for value in read_facts(lines, "die")[0]],
        "top_layer": read_facts(lines, "top_layer")[0][0],
        "pins": {pin[0]: (pin[1], pin[2]) for pin in read_facts(lines, "pin")},
        "nets": int(read_facts(lines, "nets")[0][0]),
        "wired": int(read_facts(lines, "wired")[0][0]),
    }
    if facts["design"] != design:
        raise Failed(f"{database} holds {facts['design']}, not {design}")
    low_x, low_y, high_x, high_y = facts["die"]
    facts["die_um"] = [value / facts["dbu"] for value in facts["die"]]
    facts["size_um"] = ((high_x - low_x) / facts["dbu"], (high_y - low_y) / facts["dbu"])
    return facts


def view_file(path):
    if not path.is_file():
        raise Failed(f"{path} is missing")
    if path.stat().st_size == 0:
        raise Failed(f"{path} is empty")
    return path


def pin_difference(expected, found, what):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    if missing or extra:
        words = [f"{len(found)} pins against {len(expected)} in the database"]
        if missing:
            words.append(f"missing {', '.join(missing[:3])}")
        if extra:
            words.append(f"not in the database {', '.join(extra[:3])}")
        raise Failed(", ".join(words))
    wrong = sorted(name for name in expected if expected[name] != found[name])
    if wrong:
        raise Failed(f"{len(wrong)} pins differ in {what}, such as {wrong[0]} "
                     f"({found[wrong[0]]} against {expected[wrong[0]]} in the database)")


def same_size(found, expected):
    return all(abs(a - b) < 0.0005 for a, b in zip(found, expected))


# LEF
def check_lef(args, level, facts):
    path = view_file(level.folder / f"{level.design}.lef")
    tech_lef = kit_files("TECH_LEF")[0]
    lines, _ = run_session(args, f"{level.design}.lef",
                           LEF.format(tech_lef=tech_lef, lef=path, design=level.design))
    macro = read_facts(lines, "macro")[0]
    if macro[0] == "none":
        raise Failed(f"{path} has no macro {level.design}")
    size = (float(macro[2]), float(macro[3]))
    if not same_size(size, facts["size_um"]):
        raise Failed(f"size {size[0]:.3f} x {size[1]:.3f} um against the die's "
                     f"{facts['size_um'][0]:.3f} x {facts['size_um'][1]:.3f} um")
    pins = {pin[0]: (pin[1], pin[2]) for pin in read_facts(lines, "pin")}
    pin_difference(facts["pins"], pins, "direction or use")
    bare = [pin[0] for pin in read_facts(lines, "pin") if pin[3] == "0"]
    if bare:
        raise Failed(f"{len(bare)} pins without a shape, such as {bare[0]}")
    obstructions = read_facts(lines, "obstructions")[0]
    return (f"{size[0]:.3f} x {size[1]:.3f} um, class {macro[1]}, {len(pins)} pins, "
            f"obstructions on {len(obstructions)} layers")


# LIBERTY
def check_liberty(args, level, facts, corner):
    path = view_file(level.folder / f"{level.design}_{corner}.lib")
    lines, _ = run_session(args, f"{level.design}.lib_{corner}", LIBERTY.format(lib=path))
    libraries = [words[0] for words in read_facts(lines, "library")]
    cells = [words[0] for words in read_facts(lines, "cell")]
    if cells != [level.design]:
        raise Failed(f"cells {', '.join(cells) or 'none'}, wanted {level.design} alone")
    wanted_library = f"{level.design}_{corner}"
    if libraries != [wanted_library]:
        raise Failed(f"library {', '.join(libraries) or 'none'}, wanted {wanted_library}")
    directions = {"input": "INPUT", "output": "OUTPUT", "bidirectional": "INOUT", "power": "INOUT",
                  "ground": "INOUT"}
    pins = {pin[0]: directions.get(pin[1], pin[1]) for pin in read_facts(lines, "pin") if pin[2] == "0"}
    signals = {name: kind[0] for name, kind in facts["pins"].items() if kind[1] not in ("POWER", "GROUND")}
    pin_difference(signals, pins, "direction")
    arcs = int(read_facts(lines, "arcs")[0][0])
    if arcs == 0:
        raise Failed("no timing arc")
    return f"library {wanted_library}, cell {level.design}, {len(pins)} signal pins, {arcs} arc sets"


# GDS
def check_gds(level, facts):
    path = view_file(level.folder / f"{level.design}.gds")
    try:
        import klayout.db as kdb
    except ImportError:
        raise Failed("the klayout module is missing from this Python")
    technology = kit_files("LAYER_TECH")[0]
    # Each object on the way to the layer map is held, because KLayout frees the map with a
    # temporary owner.
    tech = kdb.Technology()
    tech.load(technology)
    options = tech.load_layout_options
    config = options.lefdef_config
    layer_map = config.layer_map
    names = {}
    for line in layer_map.to_string().splitlines():
        match = re.match(r"^\s*(\S+)\s*:\s*(\d+)/(\d+)\s*$", line)
        if match:
            names[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if "M1" not in names:
        raise Failed(f"no layer map in {technology}")
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Failed(f"cannot read ({str(error).splitlines()[0]})")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level.design]:
        raise Failed(f"top cells {', '.join(tops) or 'none'}, wanted {level.design} alone")
    top = layout.top_cell()
    box = top.dbbox()
    low_x, low_y, high_x, high_y = facts["die_um"]
    reach = max(low_x - box.left, low_y - box.bottom, box.right - high_x, box.top - high_y,
                box.left - low_x, box.bottom - low_y, high_x - box.right, high_y - box.top)
    if reach > OUTLINE_TOLERANCE_UM:
        raise Failed(f"bounding box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um "
                     f"against the die's ({low_x:.3f}, {low_y:.3f}) to ({high_x:.3f}, {high_y:.3f}) um")
    top_level = int(facts["top_layer"][1:])
    wanted = [f"M{index}" for index in range(1, top_level + 1)] + [f"V{index}" for index in range(1, top_level)]
    empty = []
    for name in wanted:
        index = layout.find_layer(*names[name])
        if index is None or top.bbox(index).empty():
            empty.append(name)
    if empty:
        raise Failed(f"no shapes on {', '.join(empty)}")
    return f"top cell {level.design}, {box.width():.3f} x {box.height():.3f} um, shapes on M1 to {facts['top_layer']}"


# NETLIST AND PARASITICS
# One session a corner reads the netlist with the LEF and Liberty, and that corner's SPEF.
def netlist_session(args, level, blocks, corner):
    netlist = view_file(level.folder / f"{level.design}.v")
    spef = view_file(level.folder / f"{level.design}_{corner}.spef")
    lefs = kit_files("CELL_LEFS") + kit_files("MACRO_LEFS") + [block.folder / f"{block.design}.lef" for block in blocks]
    libs = (kit_files(f"LIBS_{corner.upper()}") + kit_files("MACRO_LIBS")
            + [block.folder / f"{block.design}_{corner}.lib" for block in blocks])
    lines, log = run_session(args, f"{level.design}.netlist_{corner}", NETLIST.format(
        tech_lef=kit_files("TECH_LEF")[0], lefs=tcl_list(lefs), libs=tcl_list(libs), netlist=netlist,
        design=level.design, spef=spef))
    return lines, log, spef


def check_netlist(lines, facts):
    nets, bterms, instances = (int(value) for value in read_facts(lines, "netlist")[0])
    signals = sum(1 for kind in facts["pins"].values() if kind[1] not in ("POWER", "GROUND"))
    if nets != facts["nets"]:
        raise Failed(f"{nets} nets against {facts['nets']} in the database")
    if bterms != signals:
        raise Failed(f"{bterms} ports against {signals} signal pins in the database")
    return f"{nets} nets, {bterms} ports, {instances} instances"


def check_spef(lines, log, spef, facts, design):
    with open(spef, errors="replace") as file:
        header = file.read(4096)
        match = re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', header, re.M)
        if not match or match.group(1) != design:
            raise Failed(f"*DESIGN is {match.group(1) if match else 'missing'}, wanted {design}")
    count = 0
    with open(spef, errors="replace") as file:
        for line in file:
            if line.startswith("*D_NET"):
                count += 1
    if count < facts["wired"]:
        raise Failed(f"{count} nets against {facts['wired']} wired nets in the database")
    text = log.read_text(errors="replace")
    inside = text[text.find("check views: spef begin"):text.find("check views: spef end")]
    warnings = [line for line in inside.splitlines() if re.search(r"\[(WARNING|ERROR) (STA|PAR|ODB)", line)]
    if warnings:
        raise Failed(f"{len(warnings)} warnings on reading, first {warnings[0].strip()}")
    unannotated = read_facts(lines, "unannotated")[0]
    if unannotated[0] != "0":
        raise Failed(f"{unannotated[0]} loaded drivers without parasitics, such as {' '.join(unannotated[1:])}")
    return f"{count} nets, every loaded driver annotated"


# CONSTRAINTS
# A mode file is one that no other file of the folder sources.
def mode_files(folder):
    files = sorted(folder.glob("*.sdc")) if folder.is_dir() else []
    sourced = set()
    for path in files:
        sourced.update(SDC_SOURCE.findall(path.read_text()))
    return [path for path in files if path.name not in sourced]


def sdc_session(args, level, blocks, modes):
    netlist = view_file(level.folder / f"{level.design}.v")
    corner = args.corners[0]
    libs = (kit_files(f"LIBS_{corner.upper()}") + kit_files("MACRO_LIBS")
            + [block.folder / f"{block.design}_{corner}.lib" for block in blocks])
    lines, log = run_session(args, f"{level.design}.sdc", SDC.format(
        libs=tcl_list(libs), netlist=netlist, design=level.design, sdcs=tcl_list(modes)))
    text = log.read_text(errors="replace")
    results = {}
    for words in read_facts(lines, "mode"):
        path = words[0]
        block = text[text.find(f"check views: mode begin {path}"):text.find(f"check views: mode end {path}")]
        messages = [line.strip() for line in block.splitlines() if re.search(r"\[(WARNING|ERROR)|^Error", line)]
        results[path] = (words[1], " ".join(words[2:]), messages)
    return results


def check_sdc(results, path):
    if str(path) not in results:
        raise Failed("not read")
    status, detail, messages = results[str(path)]
    if status == "error":
        raise Failed(f"error: {detail}")
    # An object that is not found, or a command left with nothing to act on, fails the file.
    # Other warnings are only counted.
    faults = [line for line in messages if "ERROR" in line or line.startswith("Error")
              or re.search(r"not found|does nothing", line)]
    if faults:
        raise Failed(f"{len(faults)} faults on reading, first {faults[0]}")
    codes = sorted({match.group(1) for line in messages for match in [re.search(r"WARNING (\S+)\]", line)] if match})
    notes = f", warnings {', '.join(codes)}" if codes else ""
    return f"reads against the netlist, {detail} clocks{notes}"


def no_modes(folder):
    raise Failed(f"no mode files in {folder}")


# CHECK
class Level:
    def __init__(self, design, folder, database):
        self.design = design
        self.folder = Path(folder)
        self.database = database


def main():
    parser = argparse.ArgumentParser(description="Reads each hand-off view back against its routed database.")
    parser.add_argument("--router", required=True, help="command that runs the router's Tcl")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", required=True, help="folder for the sessions' scripts and logs")
    parser.add_argument("--corners", default="ss tt ff")
    parser.add_argument("--only", default="gds,lef,lib,netlist,spef,sdc", help="kinds of view to check")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("DESIGN", "FOLDER", "DATABASE"),
                        help="a level's views and its database (.odb) or facts file, blocks first")
    args = parser.parse_args()
    args.corners = args.corners.split()
    kinds = args.only.split(",")
    Path(args.work).mkdir(parents=True, exist_ok=True)

    levels = [Level(*words) for words in args.level]
    results = []

    def record(kind, design, work):
        try:
            results.append(("PASS", kind, design, work()))
        except Failed as error:
            results.append(("FAIL", kind, design, str(error)))
        except (OSError, ValueError, IndexError, KeyError) as error:
            results.append(("FAIL", kind, design, f"check could not run ({type(error).__name__}: {error})"))
        status, kind, design, message = results[-1]
        print(f"{status} {kind:<12} {design}: {message}", flush=True)

    # Sessions run two at a time, and the lines follow in a fixed order.
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        for position, level in enumerate(levels):
            blocks = levels[:position]
            try:
                facts = reference(args, level.design, level.database)
            except (Failed, OSError, ValueError, IndexError) as error:
                results.append(("FAIL", "database", level.design, str(error)))
                print(f"FAIL {'database':<12} {level.design}: {error}", flush=True)
                continue

            futures = {}
            if "lef" in kinds:
                futures["lef"] = pool.submit(check_lef, args, level, facts)
            for corner in args.corners if "lib" in kinds else []:
                futures[f"lib {corner}"] = pool.submit(check_liberty, args, level, facts, corner)
            for corner in args.corners if {"netlist", "spef"} & set(kinds) else []:
                futures[f"session {corner}"] = pool.submit(netlist_session, args, level, blocks, corner)
            modes = mode_files(level.folder / "sdc") if "sdc" in kinds else []
            if modes:
                futures["sdc"] = pool.submit(sdc_session, args, level, blocks, modes)

            def outcome(key):
                future = futures[key]
                return future.result()

            if "gds" in kinds:
                record("gds", level.design, lambda: check_gds(level, facts))
            if "lef" in kinds:
                record("lef", level.design, lambda: outcome("lef"))
            for corner in args.corners if "lib" in kinds else []:
                record(f"lib {corner}", level.design, lambda: outcome(f"lib {corner}"))
            if "netlist" in kinds:
                corner = args.corners[0]
                record("netlist", level.design, lambda: check_netlist(outcome(f"session {corner}")[0], facts))
            for corner in args.corners if "spef" in kinds else []:
                record(f"spef {corner}", level.design,
                       lambda: check_spef(*outcome(f"session {corner}"), facts, level.design))
            if "sdc" in kinds:
                if not modes:
                    record("sdc", level.design, lambda: no_modes(level.folder / "sdc"))
                for path in modes:
                    record(f"sdc {path.stem.removeprefix(level.design + '_')}", level.design,
                           lambda: check_sdc(outcome("sdc"), path))

    failed = sum(1 for result in results if result[0] == "FAIL")
    if failed:
        print(f"check views: FAIL, {failed} of {len(results)} views")
        return 1
    print(f"check views: PASS, {len(results)} views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
