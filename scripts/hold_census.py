#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_census.py : hold buffers by stage, mode and path class
# ----------------------------------------------------------------------------
"""Usage: hold_census.py STAGES MARGINS REPORT... [--table OUT.tsv]
                      [--base STAGE BASE_NETLIST NETLIST]

STAGES   stage=names_file,... in flow order; a buffer belongs to the first
         stage whose list holds it, and the last list is the routed database
MARGINS  stage=ps,... the hold margin that each stage's repair worked to
REPORT   mode=census_file, one per mode, from hold_census.tcl
--base   a change that may add no buffer: the routed hold buffers must be
         those of STAGE, the base's routed database, and every buffer cell
         of NETLIST must stand in BASE_NETLIST under the same name and kind
"""

import re
import statistics
import sys

BUFFER_CELL = re.compile(r"^\s*((?:BUFx|HB\d+x)\S*)\s+(\\\S+|\S+)\s*\(", re.M)

# ============================================================================
# Path classes
# ============================================================================
CLASSES = [
    ("scan_leaf",    "scan input, launch and capture on one clock leaf"),
    ("scan_tree",    "scan input, two leaves of one domain"),
    ("scan_domain",  "scan input, across domains or a lock-up latch"),
    ("d_crossing",   "functional D pin, between clk_cfg and clk_core"),
    ("d_domain",     "functional D pin, within one domain"),
    ("lane_scan",    "into a lane scan input"),
    ("lane_other",   "into or out of another lane pin"),
    ("sram",         "SRAM pins"),
    ("port",         "ports"),
]
DOMAINS = {"u_core_test_mux.u_mux": "clk_core", "u_cfg_test_mux.u_mux": "clk_cfg"}


def fail(message):
    print(f"FAIL hold census: {message}")
    sys.exit(1)


def read_names(path):
    try:
        with open(path) as handle:
            names = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return set(names)


# ============================================================================
# One mode's report
# ============================================================================
POINT = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)")
NUMBER_LINE = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(.+?)\s*$")


def parse_path(lines, name):
    path = {"points": []}
    side = "launch"
    if not any(line.startswith("Startpoint:") for line in lines):
        if any(line.strip() and not line.startswith("[") and "No paths found" not in line
               for line in lines):
            fail(f"unparsed path through {name}")
        return None
    for line in lines:
        if line.startswith("Startpoint:"):
            path["start"] = line.split()[1]
        elif line.startswith("Endpoint:"):
            path["end"] = line.split()[1]
        match = POINT.match(line)
        if match and side == "launch":
            path["points"].append((float(match.group(1)), match.group(3), match.group(4)))
            continue
        match = NUMBER_LINE.match(line)
        if not match:
            if "data arrival time" in line:
                side = "capture"
            continue
        value, text = float(match.group(1)), match.group(3)
        if text.startswith("clock network delay"):
            path["launch_clock" if side == "launch" else "capture_clock"] = value
        elif text == "data arrival time":
            side = "capture"
        elif text == "clock uncertainty":
            path["uncertainty"] = value
        elif text == "clock reconvergence pessimism":
            path["crpr"] = value
        elif text == "min_delay":
            path["launch_clock"] = path.get("launch_clock", 0.0)
            path["capture_clock"] = 0.0
            path["library_hold"] = path.get("library_hold", 0.0) + value
        elif text in ("library hold time", "output external delay"):
            path["library_hold"] = path.get("library_hold", 0.0) + value
        elif text.startswith("slack"):
            path["slack"] = value
    slack_line = [line for line in lines if "slack" in line]
    if not slack_line:
        fail(f"no slack in the path through {name}")
    if "slack" not in path:
        match = re.match(r"^\s*(-?[0-9.]+)\s+slack", slack_line[-1])
        if not match:
            fail(f"unparsed slack line for {name}: {slack_line[-1]!r}")
        path["slack"] = float(match.group(1))
    for key in ("start", "end", "launch_clock", "capture_clock", "library_hold"):
        if key not in path:
            fail(f"no {key} in the path through {name}")
    path.setdefault("uncertainty", 0.0)
    path.setdefault("crpr", 0.0)
    path["chain"] = sum(delay for delay, pin, _ in path["points"] if pin.startswith("hold"))
    path["end_pin"] = path["points"][-1][1]
    path["end_cell"] = path["points"][-1][2]
    path["start_pin"] = path["points"][0][1] if path["points"] else path["start"]
    return path


def worst_path(lines, name):
    """The report holds the worst path of each path group: keep the worst."""
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint:")]
    if not starts:
        return parse_path(lines, name)
    paths = [parse_path(lines[begin:end], name)
             for begin, end in zip(starts, starts[1:] + [len(lines)])]
    return min(paths, key=lambda path: path["slack"])


def read_report(path):
    registers = {}
    buffers = {}
    paths = {}
    count = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        block = None
        for line in handle:
            line = line.rstrip("\n")
            if block is not None:
                if line == f"end {block[0]}":
                    paths[block[0]] = worst_path(block[1], block[0])
                    block = None
                else:
                    block[1].append(line)
                continue
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "register" and len(fields) == 5:
                registers[fields[1].replace("\\", "")] = (fields[2], fields[3], fields[4])
            elif fields[0] == "buffer" and len(fields) == 3:
                buffers[fields[1]] = fields[2]
            elif fields[0] == "begin" and len(fields) == 2:
                block = (fields[1], [])
            elif fields[0] == "buffers" and len(fields) == 2:
                count = int(fields[1])
            elif not line.startswith("[") and not line.startswith("read "):
                fail(f"unparsed line in {path}: {line!r}")
    if block is not None or count is None or count != len(buffers) or len(paths) != count:
        fail(f"{path} is incomplete")
    return registers, buffers, paths


# ============================================================================
# Classification
# ============================================================================
def instance_of(pin):
    return pin.rsplit("/", 1)[0].replace("\\", "") if "/" in pin else pin


def classify(path, registers):
    end_pin = path["end_pin"]
    start_pin = path["start_pin"]
    end_inst, end_port = instance_of(end_pin), end_pin.rsplit("/", 1)[-1]
    start_inst = instance_of(start_pin)
    if end_inst.startswith("u_lane"):
        return "lane_scan" if end_port.startswith("scan_in") else "lane_other"
    if start_inst.startswith("u_lane"):
        return "lane_other"
    if "fakeram" in path["end_cell"] or start_inst.startswith("u_bank") and ".u_ram" in start_inst:
        return "sram"
    if "/" not in end_pin or "/" not in start_pin:
        return "port"
    launch = registers.get(start_inst)
    capture = registers.get(end_inst)
    if launch is None or capture is None:
        return "port" if launch is None and "/" not in start_pin else "d_domain"
    latch = launch[0].startswith("DLL") or capture[0].startswith("DLL")
    if end_port == "SI" or capture[0].startswith("DLL"):
        if latch or launch[2] != capture[2]:
            return "scan_domain"
        return "scan_leaf" if launch[1] == capture[1] else "scan_tree"
    if DOMAINS.get(launch[2]) != DOMAINS.get(capture[2]):
        return "d_crossing"
    return "d_domain"


# ============================================================================
# Against the base
# ============================================================================
def buffer_cells(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    cells = {name.strip(): cell for cell, name in BUFFER_CELL.findall(text)}
    if not cells:
        fail(f"no buffer cell in {path}")
    return cells


def against_base(stage_names, base_stage, base_netlist, netlist):
    """Hold buffers and every buffer cell of a change against its base."""
    stages = dict(stage_names)
    if base_stage not in stages:
        fail(f"no stage {base_stage} to compare with")
    final = stage_names[-1][1]
    base = stages[base_stage]
    added, removed = sorted(final - base), sorted(base - final)
    before, after = buffer_cells(base_netlist), buffer_cells(netlist)
    new = sorted(set(after) - set(before))
    gone = sorted(set(before) - set(after))
    sized = sorted(name for name in set(after) & set(before) if after[name] != before[name])
    misses = [f"{text} {len(names)} ({' '.join(names[:5])})" for text, names in (
        ("hold buffers added", added), ("hold buffers removed", removed), ("new buffer cells", new),
        ("buffer cells gone", gone), ("buffer cells of another kind", sized)) if names]
    print(f"\n{'FAIL' if misses else 'PASS'} hold buffers against the base: {len(final)} routed, "
          f"{len(base)} in the base, {len(after)} buffer cells, {len(before)} in the base"
          + "".join(f"; {miss}" for miss in misses))
    return not misses


# ============================================================================
# Census
# ============================================================================
def main():
    arguments = [argument for argument in sys.argv[1:] if not argument.startswith("--")]
    table = None
    if "--table" in sys.argv:
        table = sys.argv[sys.argv.index("--table") + 1]
        arguments.remove(table)
    base = None
    if "--base" in sys.argv:
        base = sys.argv[sys.argv.index("--base") + 1:sys.argv.index("--base") + 4]
        if len(base) != 3 or any(item.startswith("--") for item in base):
            fail("--base needs a stage, the base's netlist and the netlist")
        for item in base:
            arguments.remove(item)
    if len(arguments) < 3:
        fail(__doc__.strip())

    stages = [item.split("=", 1) for item in arguments[0].split(",")]
    margins = dict((key, float(value)) for key, value in
                   (item.split("=", 1) for item in arguments[1].split(",")))
    stage_names = [(stage, read_names(path)) for stage, path in stages]
    for stage, _ in stage_names:
        if stage not in margins:
            fail(f"no margin for stage {stage}")

    modes = {}
    registers = None
    final = stage_names[-1][1]
    for item in arguments[2:]:
        mode, path = item.split("=", 1)
        mode_registers, buffers, paths = read_report(path)
        if set(buffers) != final:
            fail(f"{path} has {len(buffers)} hold buffers, the routed list {len(final)}")
        registers = registers or mode_registers
        modes[mode] = paths

    rows = []
    for name in sorted(final):
        stage = next(stage for stage, names in stage_names if name in names)
        timed = {mode: paths[name] for mode, paths in modes.items() if paths[name] is not None}
        if not timed:
            rows.append((name, stage, "untimed", "untimed", None))
            continue
        binding_mode = min(timed, key=lambda mode: timed[mode]["slack"] - timed[mode]["chain"])
        path = timed[binding_mode]
        needed = sorted(mode for mode, mode_path in timed.items()
                        if mode_path["slack"] - mode_path["chain"] < margins[stage])
        rows.append((name, stage, classify(path, registers), "+".join(needed) or "none", path))

    # By stage and class
    stage_order = [stage for stage, _ in stage_names]
    class_order = [key for key, _ in CLASSES] + ["untimed"]
    print("Hold buffers by stage and class")
    print(f"{'class':<13}" + "".join(f"{stage:>10}" for stage in stage_order) + f"{'all':>8}")
    for key in class_order:
        counts = [sum(1 for row in rows if row[2] == key and row[1] == stage) for stage in stage_order]
        if sum(counts):
            print(f"{key:<13}" + "".join(f"{count:>10}" for count in counts) + f"{sum(counts):>8}")
    print(f"{'all':<13}" + "".join(f"{sum(1 for row in rows if row[1] == stage):>10}"
                                   for stage in stage_order) + f"{len(rows):>8}")

    print("\nHold buffers by the modes whose timing needs them (slack less chain delay under the stage margin)")
    for needed in sorted(set(row[3] for row in rows)):
        print(f"  {needed:<16} {sum(1 for row in rows if row[3] == needed):>6}")

    print("\nClasses at the binding mode: capture less launch clock, hold requirement, slack less chain (ps, median)")
    for key, text in CLASSES:
        members = [row[4] for row in rows if row[2] == key and row[4] is not None]
        if not members:
            continue
        skew = statistics.median(p["capture_clock"] - p["launch_clock"] for p in members)
        need = statistics.median(p["library_hold"] + p["uncertainty"] + p["crpr"] for p in members)
        bare = statistics.median(p["slack"] - p["chain"] for p in members)
        ends = len(set(p["end_pin"] for p in members))
        print(f"  {key:<12} {len(members):>5} buffers {ends:>5} ends  skew {skew:7.1f}  "
              f"requirement {need:6.1f}  bare slack {bare:7.1f}   {text}")

    if table:
        with open(table, "w") as handle:
            handle.write("buffer\tstage\tclass\tneeded_by\tstart\tend\tlaunch_ps\tcapture_ps\t"
                         "requirement_ps\tslack_ps\tchain_ps\n")
            for name, stage, key, needed, path in rows:
                if path is None:
                    handle.write(f"{name}\t{stage}\t{key}\t{needed}\t\t\t\t\t\t\t\n")
                    continue
                handle.write(f"{name}\t{stage}\t{key}\t{needed}\t{path['start_pin']}\t{path['end_pin']}\t"
                             f"{path['launch_clock']:.2f}\t{path['capture_clock']:.2f}\t"
                             f"{path['library_hold'] + path['uncertainty'] + path['crpr']:.2f}\t"
                             f"{path['slack']:.2f}\t{path['chain']:.2f}\n")

    if base and not against_base(stage_names, *base):
        sys.exit(1)


if __name__ == "__main__":
    main()
