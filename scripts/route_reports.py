#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# route_reports.py : the router's own overflow and violation counts
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

from route_congestion import ROW

TABLE_START = "Final congestion report"
VIOLATIONS = re.compile(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)\.")
ROUTE_DONE = "[INFO DRT-0198] Complete detail routing."


class CheckError(Exception):
    pass


def read_log(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def sessions(lines, pattern):
    """Line ranges of a log, each from a line that matches the pattern up to
    the next, or the whole log without a pattern"""
    if pattern is None:
        return [(0, len(lines))]
    starts = [index for index, line in enumerate(lines) if re.search(pattern, line)]
    if not starts:
        raise CheckError(f"no line matches {pattern!r}")
    return list(zip(starts, starts[1:] + [len(lines)]))


# ============================================================================
# Global route overflow
# ============================================================================
def congestion_tables(lines, path):
    tables = []
    for start, line in enumerate(lines):
        if TABLE_START not in line:
            continue
        rows = {}
        for number, text in enumerate((entry.strip() for entry in lines[start + 1:]), start + 2):
            if text.startswith("Layer ") or (text and set(text) == {"-"}):
                continue
            match = ROW.match(text)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line in the congestion table: {text!r}")
            rows[match.group(1)] = {"demand": int(match.group(3)), "usage": float(match.group(4)),
                                    "horizontal": int(match.group(5)), "vertical": int(match.group(6)),
                                    "overflow": int(match.group(7))}
            if match.group(1) == "Total":
                break
        if "Total" not in rows:
            raise CheckError(f"{path}:{start + 1}: the congestion table has no Total row")
        tables.append((start + 1, rows))
    return tables


def check_overflow(arguments):
    lines = read_log(arguments.log)
    if arguments.newer_than and not os.path.exists(arguments.newer_than):
        raise CheckError(f"no {arguments.newer_than}")
    failures = []
    figures = []
    for first, last in sessions(lines, arguments.session):
        tables = congestion_tables(lines[first:last], arguments.log)
        if not tables:
            failures.append(f"no congestion report of the router after line {first + 1}")
            continue
        for number, rows in tables:
            total = rows["Total"]
            over = {layer: row for layer, row in rows.items()
                    if layer != "Total" and (row["overflow"] or row["horizontal"] or row["vertical"])}
            figures.append(total["overflow"])
            print(f"INFO {arguments.label}: table at line {first + number}, demand {total['demand']} tracks, "
                  f"usage {total['usage']:.2f}%, overflow {total['overflow']}"
                  + "".join(f", {layer} {row['overflow']} (H {row['horizontal']}, V {row['vertical']})"
                            for layer, row in over.items()))
            if total["overflow"] or over:
                failures.append(f"the table at line {first + number} gives {total['overflow']} tracks over"
                                + (f" on {', '.join(over)}" if over else ""))

    # The congestion reports that the route names are written only where
    # gcells stay over capacity, and an earlier route's report stays behind.
    # One older than the route's input database is that earlier route's.
    start = os.path.getmtime(arguments.newer_than) if arguments.newer_than else None
    for path in arguments.reports:
        if not os.path.exists(path):
            print(f"INFO {arguments.label}: {path} not written")
            continue
        if start is not None and os.path.getmtime(path) < start:
            print(f"INFO {arguments.label}: {path} is older than {arguments.newer_than}, from an earlier route")
            continue
        gcells = sum(1 for line in open(path) if line.startswith("violation type"))
        print(f"INFO {arguments.label}: {path} lists {gcells} congested gcells")
        if gcells or os.path.getsize(path):
            failures.append(f"{path} lists {gcells} congested gcells in {os.path.getsize(path)} bytes")

    summary = (f"router's overflow {' '.join(str(figure) for figure in figures) or 'missing'} "
               f"in {len(figures)} congestion tables of {arguments.log}")
    for failure in failures:
        print(f"FAIL {arguments.label}: {failure}")
    print(f"{'FAIL' if failures else 'PASS'} {arguments.label}: {summary}")
    return 1 if failures else 0


# ============================================================================
# Detailed route violations
# ============================================================================
def check_violations(arguments):
    lines = read_log(arguments.log)
    failures = []
    counts = []
    for first, last in sessions(lines, arguments.session):
        latest = None
        done = 0
        for line in lines[first:last]:
            match = VIOLATIONS.search(line)
            if match:
                latest = int(match.group(1))
            elif ROUTE_DONE in line:
                if latest is None:
                    failures.append(f"a detailed route after line {first + 1} ends without a violation count")
                else:
                    counts.append(latest)
                    if latest:
                        failures.append(f"a detailed route after line {first + 1} ends with {latest} violations")
                latest = None
                done += 1
        if done == 0:
            failures.append(f"no detailed route completes after line {first + 1}")

    if arguments.drc_report:
        if not os.path.exists(arguments.drc_report):
            failures.append(f"no {arguments.drc_report}")
        else:
            listed = sum(1 for line in open(arguments.drc_report) if line.startswith("violation type"))
            print(f"INFO {arguments.label}: {arguments.drc_report} lists {listed} violations")
            if listed or os.path.getsize(arguments.drc_report):
                failures.append(f"{arguments.drc_report} lists {listed} violations in "
                                f"{os.path.getsize(arguments.drc_report)} bytes")

    summary = (f"final violation counts {' '.join(str(count) for count in counts) or 'missing'} "
               f"in {len(counts)} detailed routes of {arguments.log}")
    for failure in failures:
        print(f"FAIL {arguments.label}: {failure}")
    print(f"{'FAIL' if failures else 'PASS'} {arguments.label}: {summary}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="The router's own overflow and violation counts from its logs.")
    commands = parser.add_subparsers(dest="command", required=True)
    overflow = commands.add_parser("overflow", help="every congestion table of the global router in a log")
    overflow.add_argument("label")
    overflow.add_argument("log")
    overflow.add_argument("--session", help="pattern of the line that starts each session, which needs a table")
    overflow.add_argument("--reports", nargs="*", default=[], help="congestion reports that the route names")
    overflow.add_argument("--newer-than", metavar="DB", help="the route's input database, which must exist")
    violations = commands.add_parser("violations", help="the final count of every detailed route in a log")
    violations.add_argument("label")
    violations.add_argument("log")
    violations.add_argument("--session", help="pattern of the line that starts each session, which needs a route")
    violations.add_argument("--drc-report", help="violation report of the last detailed route")
    arguments = parser.parse_args()
    try:
        return check_overflow(arguments) if arguments.command == "overflow" else check_violations(arguments)
    except CheckError as error:
        print(f"FAIL {arguments.label}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
