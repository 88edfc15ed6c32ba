#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_split.py : routed top power per mode, split by group
# ----------------------------------------------------------------------------
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

MODES = ("F1", "F2", "shift")
SCOPES = {"F1": "ilv_tb/dut", "F2": "ilv_tb/dut", "shift": "ilv_scan_tb/dut"}
TOP_GROUPS = ("sram", "clock", "register", "hold", "logic")
LANE_GROUPS = ("clock", "register", "hold", "logic")
ROWS = (("SRAMs", "sram"), ("lanes", "lanes"), ("clock network", "clock"),
        ("registers", "register"), ("hold buffers", "hold"),
        ("other logic", "logic"))
MIN_ANNOTATED = 0.99
SESSION_SECONDS = 1800

# Lines in the mode constraints that only the lane views can take
LANE_VIEW_LINES = re.compile(r"^(set_disable_timing .*\[get_cells u_lane\*\]"
                             r"|set_min_delay .*\[get_pins u_lane\*/cfg_\*\])")

GROUP_LINE = re.compile(r"^group (\S+) (top|u_lane\d+) (\w+) (\d+)"
                        r"((?: -?[0-9.eE+-]+){4})$")
DESIGN_LINE = re.compile(r"^design (\S+)((?: -?[0-9.eE+-]+){4})$")
ANNOTATION_LINE = re.compile(r"^annotation (\S+) (\d+) (\d+)$")


def fail(message):
    print(f"FAIL power split: {message}")
    sys.exit(1)


def need_file(path, what):
    if not path or not Path(path).is_file() or Path(path).stat().st_size == 0:
        fail(f"no {what} ({path or 'not given'})")
    return str(Path(path).resolve())


def arguments():
    parser = argparse.ArgumentParser(description="Routed top power per mode by group")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--lane-spef", required=True)
    parser.add_argument("--lanes", default="u_lane0 u_lane1 u_lane2 u_lane3")
    parser.add_argument("--libs", required=True,
                        help="Liberty files of the power corner, space separated")
    parser.add_argument("--constraints", default="constraints",
                        help="folder of ilv_top_{f1,f2,shift}.sdc")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="constraints of one mode, in place of the folder's")
    parser.add_argument("--vcd", action="append", default=[], metavar="MODE=FILE")
    parser.add_argument("--modes", default=" ".join(MODES))
    parser.add_argument("--work", required=True)
    parser.add_argument("--router", default=os.environ.get("PNR_EXE", ""))
    parser.add_argument("--threads", type=int, default=4)
    return parser.parse_args()


# The lines left out act on the lane views' timing only, not on power
def mode_constraints(source, target):
    lines = Path(source).read_text().splitlines(keepends=True)
    kept = [line for line in lines if not LANE_VIEW_LINES.match(line)]
    Path(target).write_text("".join(kept))
    return len(lines) - len(kept)


def run_mode(mode, options, dumps, constraints, work):
    folder = work / mode
    folder.mkdir(parents=True, exist_ok=True)
    sdc = folder / "mode.sdc"
    removed = mode_constraints(constraints[mode], sdc)
    print(f"mode {mode}: {constraints[mode]}, {removed} lane view lines left out", flush=True)

    lane_spef = need_file(options.lane_spef, "lane parasitics")
    partitions = " ".join(f"{lane} {lane_spef}" for lane in options.lanes.split())
    environment = dict(os.environ,
                       CORNER_LIB_FILES=" ".join(need_file(library, "Liberty file")
                                                 for library in options.libs.split()),
                       NETLISTS=" ".join([need_file(options.top_netlist, "top netlist"),
                                          need_file(options.lane_netlist, "lane netlist")]),
                       TOP="ilv_top",
                       TOP_SPEF=need_file(options.top_spef, "top parasitics"),
                       PARTITION_SPEF=partitions,
                       MODE_SDC=str(sdc),
                       MODE=mode,
                       VCD=dumps[mode],
                       VCD_SCOPE=SCOPES[mode],
                       INSTANCE_FILE=str(folder / "instances.tsv"))
    script = Path(__file__).resolve().parent / "power_split.tcl"
    log = folder / "power.log"
    command = options.router.split() + ["-exit", "-no_init", "-threads", str(options.threads),
                                        str(script)]
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, env=environment, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=SESSION_SECONDS).returncode
        except subprocess.TimeoutExpired:
            fail(f"{mode} session ran past {SESSION_SECONDS} s, log {log}")
        except OSError as error:
            fail(f"{mode} session did not start ({error})")
    if status != 0:
        fail(f"{mode} session status {status}, log {log}")
    return parse_log(mode, log, options.lanes.split())


def parse_log(mode, log, lanes):
    groups = {}
    design = None
    annotation = None
    finished = False
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("group "):
            match = GROUP_LINE.match(line)
            if not match or match.group(1) != mode:
                fail(f"{mode}: unparsed line '{line}' in {log}")
            values = [float(value) for value in match.group(5).split()]
            groups[(match.group(2), match.group(3))] = (int(match.group(4)), values)
        elif line.startswith("design "):
            match = DESIGN_LINE.match(line)
            if not match or match.group(1) != mode:
                fail(f"{mode}: unparsed line '{line}' in {log}")
            design = [float(value) for value in match.group(2).split()]
        elif line.startswith("annotation "):
            match = ANNOTATION_LINE.match(line)
            if not match or match.group(1) != mode:
                fail(f"{mode}: unparsed line '{line}' in {log}")
            annotation = (int(match.group(2)), int(match.group(3)))
        elif line == f"finished {mode}":
            finished = True
    if not finished or design is None or annotation is None:
        fail(f"{mode}: session ended without its results, log {log}")

    # Every group present, and the groups add up to the design total
    expected = [("top", group) for group in TOP_GROUPS]
    expected += [(lane, group) for lane in lanes for group in LANE_GROUPS]
    for key in expected:
        if key not in groups or groups[key][0] == 0 or groups[key][1][3] <= 0.0:
            fail(f"{mode}: group {' '.join(key)} is empty, log {log}")
    unexpected = set(groups) - set(expected)
    if unexpected:
        fail(f"{mode}: groups outside the split: {sorted(unexpected)}")
    total = sum(values[3] for _, values in groups.values())
    if abs(total - design[3]) > 1e-3 * design[3]:
        fail(f"{mode}: groups add to {total:.3f} mW, the design to {design[3]:.3f} mW")
    annotated, unannotated = annotation
    if annotated + unannotated == 0 or annotated / (annotated + unannotated) < MIN_ANNOTATED:
        fail(f"{mode}: {annotated} of {annotated + unannotated} pins annotated")
    return groups, design, annotation


def table(mode, groups, design, annotation, lanes):
    def row_sum(name):
        if name == "lanes":
            keys = [key for key in groups if key[0] != "top"]
        else:
            keys = [("top", name)]
        count = sum(groups[key][0] for key in keys)
        values = [sum(groups[key][1][index] for key in keys) for index in range(4)]
        return count, values

    annotated, unannotated = annotation
    lines = [f"mode {mode}: {annotated} of {annotated + unannotated} pins annotated",
             f"{'group':<16} {'cells':>7} {'internal':>10} {'switching':>10} "
             f"{'leakage':>10} {'total mW':>10} {'share':>7}"]
    for label, name in ROWS:
        count, values = row_sum(name)
        lines.append(f"{label:<16} {count:>7} " + " ".join(f"{value:>10.3f}" for value in values)
                     + f" {100.0 * values[3] / design[3]:>6.1f}%")
    lines.append(f"{'total':<16} {'':>7} " + " ".join(f"{value:>10.3f}" for value in design)
                 + f" {100.0:>6.1f}%")
    lines.append("lanes by group: " + ", ".join(
        f"{group} {sum(groups[(lane, group)][1][3] for lane in lanes):.3f}"
        for group in LANE_GROUPS))
    lines.append("lanes each: " + ", ".join(
        f"{lane} {sum(groups[(lane, group)][1][3] for group in LANE_GROUPS):.3f}"
        for lane in lanes))
    return "\n".join(lines)


def main():
    options = arguments()
    if not options.router:
        fail("no router command (--router or PNR_EXE)")
    modes = options.modes.split()
    for mode in modes:
        if mode not in MODES:
            fail(f"unknown mode {mode}")
    dumps = {}
    for item in options.vcd:
        mode, _, path = item.partition("=")
        dumps[mode] = path
    for mode in modes:
        dumps[mode] = need_file(dumps.get(mode), f"activity dump of {mode}")
    constraints = {mode: str(Path(options.constraints) / f"ilv_top_{mode.lower()}.sdc")
                   for mode in modes}
    for item in options.sdc:
        mode, _, path = item.partition("=")
        constraints[mode] = path
    for mode in modes:
        constraints[mode] = need_file(constraints.get(mode), f"constraints of {mode}")

    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    reports = []
    for mode in modes:
        groups, design, annotation = run_mode(mode, options, dumps, constraints, work)
        reports.append(table(mode, groups, design, annotation, options.lanes.split()))
        print(reports[-1] + "\n", flush=True)
    (work / "split.txt").write_text("\n\n".join(reports) + "\n")
    print(f"PASS power split: {', '.join(modes)}, tables in {work / 'split.txt'}")


if __name__ == "__main__":
    main()
