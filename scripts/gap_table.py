#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gap_table.py : slack by mode, corner, clock and path class
# ----------------------------------------------------------------------------
"""Reads the timing folders of a sign-off run (timing/MODE/CORNER/sta.tsv)
and prints WNS, TNS and the number of failing ends of every group, with the
worst end of each. Exits 1 when a folder or its slack rows are missing."""

import argparse
import collections
import pathlib
import sys


def path_class(check, port_flag, endpoint, startpoint, macros):
    if check in ("recovery", "removal"):
        return "async"
    if check.startswith("output"):
        return "out"
    if check.startswith("latch"):
        return "latch"
    end_instance = endpoint.rsplit("/", 1)[0]
    start_instance = startpoint.rsplit("/", 1)[0]
    if "/" not in startpoint:
        return "in"
    for text, name in macros:
        if text in end_instance or text in start_instance:
            return name
    return "reg"


def read_corner(path, macros):
    sinks = {}
    groups = collections.defaultdict(list)
    slack_rows = 0
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "sink" and len(fields) >= 3:
            sinks[fields[2].rsplit("/", 1)[0]] = fields[1]
        elif fields[0] == "slack":
            slack_rows += 1
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            raise ValueError(f"{path}: unparsed slack row: {line}")
        delay, check, port_flag, value, endpoint, startpoint = fields[1:7]
        kind = path_class(check, port_flag, endpoint, startpoint, macros)
        clock = sinks.get(endpoint.rsplit("/", 1)[0], "-")
        groups[(delay, kind, clock)].append((float(value), endpoint, startpoint))
    if slack_rows == 0:
        raise ValueError(f"{path}: no slack rows")
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder")
    parser.add_argument("--macro", action="append", default=[],
                        help="TEXT=CLASS, paths at instances whose names hold TEXT")
    parser.add_argument("--worst", type=int, default=1, help="worst ends listed per group")
    arguments = parser.parse_args()
    macros = [tuple(entry.split("=", 1)) for entry in arguments.macro]

    timing = pathlib.Path(arguments.run) / "timing"
    corners = sorted(timing.glob("*/*/sta.tsv"))
    if not corners:
        print(f"FAIL gap table: no timing/MODE/CORNER/sta.tsv under {arguments.run}")
        return 1

    print(f"{'mode':6} {'corner':6} {'delay':5} {'class':6} {'clock':10} {'wns_ps':>9} {'tns_ps':>10} "
          f"{'failing':>7} {'ends':>6}  worst end")
    for path in corners:
        mode, corner = path.parent.parent.name, path.parent.name
        try:
            groups = read_corner(path, macros)
        except ValueError as error:
            print(f"FAIL gap table: {error}")
            return 1
        for (delay, kind, clock), ends in sorted(groups.items()):
            ends.sort()
            wns = ends[0][0] * 1000.0
            tns = sum(min(value, 0.0) for value, _, _ in ends) * 1000.0
            failing = sum(1 for value, _, _ in ends if value < 0.0)
            worst = "; ".join(f"{start} -> {end}" for _, end, start in ends[:arguments.worst])
            print(f"{mode:6} {corner:6} {delay:5} {kind:6} {clock:10} {wns:9.1f} {tns:10.1f} "
                  f"{failing:7d} {len(ends):6d}  {worst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
