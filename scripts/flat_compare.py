#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_compare.py : flat slack against the top's own sign-off slack
# ----------------------------------------------------------------------------
"""Usage: flat_compare.py [--hold-target PS] [--hold-endpoints OUT.tsv]
                       SIGNOFF_REPORT FINAL_DATABASE FLAT_LOG...

Every flat log must hold a setup and a hold line. Exits 1 when a slack is
negative, a log is incomplete or the sign-off figures are missing or older
than the final database.

With a hold target (--hold-target, or FLAT_HOLD_TARGET in the environment),
every log of a corner in FLAT_HOLD_CORNERS (FF by default) must also hold a
line for each hold path class, and each class must reach the target. The
paths under it are read from the table that the session wrote beside its
log (NAME_hold_classes.tsv for NAME.log), and --hold-endpoints lists their
pins in the top's netlist, worst first.
"""
import json
import os
import re
import sys

LINE = re.compile(r"^flat (\S+) (\S+) (setup|hold) (-?[\d.]+) (-?[\d.]+) (\d+) (\d+)$")
CLASS_LINE = re.compile(r"^hold_class (\S+) (\S+) (\S+) (?:none|(-?[\d.]+) (\d+) (\d+) (\S+) (\S+))$")

# ============================================================================
# Hold path classes
# ============================================================================
# Every class must be reported. Those that the design's structure must
# have also need a path, so that a pin set that matched nothing cannot pass.
HOLD_CLASSES = [
    ("top_top",   "top to top"),
    ("top_lane",  "top into a lane pin"),
    ("top_port",  "top to an output port"),
    ("lane_top",  "lane pin into the top"),
    ("lane_lane", "lane pin through the top to a lane pin"),
    ("lane_port", "lane pin to an output port"),
    ("port_top",  "input port to the top"),
    ("port_lane", "input port to a lane pin"),
    ("port_port", "input port to an output port"),
]
HOLD_CLASSES_WITH_PATHS = {"top_top", "top_lane", "top_port", "lane_top", "lane_lane", "port_top", "port_lane"}


def main():
    arguments = sys.argv[1:]
    hold_target = os.environ.get("FLAT_HOLD_TARGET", "")
    endpoints_path = None
    while arguments and arguments[0].startswith("--"):
        option = arguments.pop(0)
        if option not in ("--hold-target", "--hold-endpoints") or not arguments:
            sys.exit(__doc__)
        if option == "--hold-target":
            hold_target = arguments.pop(0)
        else:
            endpoints_path = arguments.pop(0)
    if len(arguments) < 3:
        sys.exit(__doc__)
    report_path, database, logs = arguments[0], arguments[1], arguments[2:]
    failures = 0

    results = []
    for log in logs:
        found = [LINE.match(line.strip()) for line in open(log)]
        found = [match.groups() for match in found if match]
        if sorted(entry[2] for entry in found) != ["hold", "setup"]:
            print(f"FAIL flat timing: {log} has no setup and hold result")
            failures += 1
        results.extend(found)

    # Sign-off figures of the top, if they belong to this layout
    figures = {}
    note = ""
    if not os.path.exists(report_path):
        note = f"no sign-off report {report_path}"
    elif os.path.getmtime(report_path) < os.path.getmtime(database):
        note = f"sign-off report {report_path} is older than {database}"
    else:
        figures = json.load(open(report_path)).get("figures", {})

    print(f"{'mode':<6} {'corner':<6} {'check':<5} {'wns_ps':>9} {'tns_ps':>11} {'failing':>8} "
          f"{'endpoints':>9} {'signoff_ps':>10} {'flat-signoff':>12}")
    for mode, corner, check, worst, total, failing, endpoints in results:
        key = f"{check}_slack_{mode}_{corner}_ns"
        if key in figures:
            signoff = 1000.0 * figures[key]
            compared = f"{signoff:10.1f} {float(worst) - signoff:12.1f}"
        else:
            compared = f"{'none':>10} {'none':>12}"
        print(f"{mode:<6} {corner:<6} {check:<5} {float(worst):9.1f} {float(total):11.1f} "
              f"{int(failing):8d} {int(endpoints):9d} {compared}")
        if float(worst) < 0:
            failures += 1
    if note or not results:
        print(f"FAIL flat timing: comparison not run, {note or 'no results'}")
        failures += 1
    elif any(f"{check}_slack_{mode}_{corner}_ns" not in figures
             for mode, corner, check, *_ in results):
        print("FAIL flat timing: the sign-off report lacks some of these modes and corners")
        failures += 1

    worst = min((float(entry[3]) for entry in results), default=None)
    print(f"{'PASS' if failures == 0 else 'FAIL'} flat timing: {len(results)} results, "
          f"worst slack {'none' if worst is None else f'{worst:.1f} ps'}, {failures} misses")
    if hold_target != "":
        failures += hold_classes(hold_target, logs, endpoints_path)
    sys.exit(0 if failures == 0 else 1)


def hold_classes(hold_target, logs, endpoints_path):
    """Judge every hold class of the logs of the chosen corners; returns the misses."""
    try:
        target = float(hold_target)
    except ValueError:
        print(f"FAIL flat hold by class: target {hold_target!r} is not a slack in ps")
        return 1
    corners = os.environ.get("FLAT_HOLD_CORNERS", "").split() or ["FF"]
    failures = 0
    rows = []
    paths = []
    for log in logs:
        lines = [line.strip() for line in open(log)]
        flat = [LINE.match(line) for line in lines]
        corner = next((match.group(2) for match in flat if match), None)
        if corner not in corners:
            continue
        mode = next(match.group(1) for match in flat if match)
        found = {}
        for line in lines:
            match = CLASS_LINE.match(line)
            if match and match.group(1) == mode and match.group(2) == corner:
                found[match.group(3)] = match.groups()[3:]
            elif line.startswith("hold_class ") and not line.startswith("hold_class_sets "):
                print(f"FAIL flat hold by class: unparsed line in {log}: {line!r}")
                failures += 1
        missing = [key for key, _ in HOLD_CLASSES if key not in found]
        if missing:
            print(f"FAIL flat hold by class: {log} has no result for {', '.join(missing)}")
            failures += 1
            continue

        # Paths under the target, as the session listed them
        table = log[:-len(".log")] + "_hold_classes.tsv" if log.endswith(".log") else log + "_hold_classes.tsv"
        try:
            listed = [line.rstrip("\n").split("\t") for line in open(table)][1:]
        except OSError as error:
            print(f"FAIL flat hold by class: no list of paths under the target: {error}")
            failures += 1
            continue
        if any(len(row) != 7 for row in listed):
            print(f"FAIL flat hold by class: {table} has rows without 7 columns")
            failures += 1
            continue
        for key, text in HOLD_CLASSES:
            result = found[key]
            count = sum(1 for row in listed if row[2] == key)
            if result[0] is None:
                rows.append((mode, corner, key, None, 0, 0, "", "", text))
                if key in HOLD_CLASSES_WITH_PATHS:
                    print(f"FAIL flat hold by class: {mode} {corner} {key} has no path, which the design must have")
                    failures += 1
                continue
            slack, under, pins, start, end = float(result[0]), int(result[1]), int(result[2]), result[3], result[4]
            if count != under:
                print(f"FAIL flat hold by class: {table} lists {count} {key} paths, the log {under}")
                failures += 1
            rows.append((mode, corner, key, slack, under, pins, start, end, text))
            if slack < target:
                failures += 1
        paths.extend(row for row in listed if float(row[3]) < target)

    if not rows:
        print(f"FAIL flat hold by class: no log of corner {' '.join(corners)} among the logs given")
        return failures + 1

    print(f"\nFlat hold by path class against {target:+.1f} ps (slack, paths under the target, their pins in the top)")
    print(f"{'mode':<6} {'corner':<6} {'class':<10} {'slack_ps':>9} {'under':>6} {'pins':>5}  worst path")
    for mode, corner, key, slack, under, pins, start, end, text in rows:
        if slack is None:
            print(f"{mode:<6} {corner:<6} {key:<10} {'none':>9} {'':>6} {'':>5}  no path ({text})")
            continue
        mark = "  under" if slack < target else ""
        print(f"{mode:<6} {corner:<6} {key:<10} {slack:9.2f} {under:6d} {pins:5d}  {start} -> {end}{mark}")

    # Top pins of the paths under the target, worst first
    if endpoints_path:
        by_pin = {}
        for mode, corner, key, slack, pin, start, end in paths:
            entry = by_pin.setdefault(pin, [float(slack), set(), set(), 0])
            entry[0] = min(entry[0], float(slack))
            entry[1].add(mode)
            entry[2].add(key)
            entry[3] += 1
        with open(endpoints_path, "w") as handle:
            handle.write("top_pin\tworst_slack_ps\tmodes\tclasses\tpaths\n")
            for pin, (slack, modes, keys, count) in sorted(by_pin.items(), key=lambda item: item[1][0]):
                handle.write(f"{pin}\t{slack:.2f}\t{','.join(sorted(modes))}\t{','.join(sorted(keys))}\t{count}\n")
        print(f"{len(by_pin)} top pins on {len(paths)} paths under the target in {endpoints_path}")

    judged = [row for row in rows if row[3] is not None]
    under_rows = [row for row in judged if row[3] < target]
    worst = min(judged, key=lambda row: row[3], default=None)
    summary = "no class with paths" if worst is None else \
        f"worst {worst[3]:+.2f} ps ({worst[0]} {worst[2]}), {sum(row[4] for row in judged)} paths under the target"
    if failures == 0:
        print(f"PASS flat hold by class: {len(judged)} mode and class results at or above {target:+.1f} ps, {summary}")
    else:
        print(f"FAIL flat hold by class: {len(under_rows)} of {len(judged)} mode and class results under "
              f"{target:+.1f} ps, {summary}")
    return failures


if __name__ == "__main__":
    main()
