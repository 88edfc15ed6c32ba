#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# route_congestion.py : overflow of a metal-only change's route
# ----------------------------------------------------------------------------
"""Usage: route_congestion.py ROUTE_LOG CHANGED_NETS [CONGESTION_REPORT]

The changed nets are routed in a session where every other net is special
wiring. The router counts that wiring as used capacity, so the session's own
congestion table gives the overflow of the changed nets over what the held
nets leave. Every layer of the session must have none, the session must
have read exactly the changed nets as its nets, and a congestion report, if
the router wrote one, must list no gcell.
"""

import os
import re
import sys

ROW = re.compile(r"^(M\d+|Total)\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")


class CheckError(Exception):
    pass


def read_table(lines):
    """Rows of the last final congestion table, by layer."""
    starts = [index for index, line in enumerate(lines) if "Final congestion report" in line]
    if not starts:
        raise CheckError("no final congestion report in the route log")
    rows = {}
    for line in lines[starts[-1] + 1:]:
        text = line.strip()
        if text.startswith("Layer ") or set(text) == {"-"}:
            continue
        match = ROW.match(text)
        if not match:
            raise CheckError(f"unparsed line in the congestion table: {text!r}")
        layer = match.group(1)
        rows[layer] = {"resource": int(match.group(2)), "demand": int(match.group(3)),
                       "horizontal": int(match.group(5)), "vertical": int(match.group(6)),
                       "overflow": int(match.group(7))}
        if layer == "Total":
            return rows
    raise CheckError("the congestion table has no Total row")


def layer_range(lines):
    found = {}
    for line in lines:
        match = re.search(r"GRT-002[01]\] (Min|Max) routing layer: M(\d+)", line)
        if match:
            found[match.group(1)] = int(match.group(2))
    if set(found) != {"Min", "Max"}:
        raise CheckError("no routing layer range in the route log")
    return range(found["Min"], found["Max"] + 1)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__.strip())
    log_path, nets_path = sys.argv[1:3]
    report_path = sys.argv[3] if len(sys.argv) == 4 else None
    failures = []
    try:
        lines = open(log_path).read().splitlines()
        changed = [line.strip() for line in open(nets_path) if line.strip()]
        table = read_table(lines)
        levels = layer_range(lines)
    except (OSError, CheckError) as error:
        print(f"FAIL congestion of the changed nets: {error}")
        sys.exit(1)

    # The session's nets
    created = [int(match.group(1)) for line in lines
               for match in [re.search(r"Created (\d+) nets", line)] if match]
    held = [int(match.group(1)) for line in lines
            for match in [re.search(r"Created (\d+) special nets", line)] if match]
    if created != [len(changed)]:
        failures.append(f"the session read {created or 'no'} nets, the change lists {len(changed)}")
    if len(held) != 1 or held[0] == 0:
        failures.append("the session held no special wiring")

    # Overflow by layer
    print(f"{'layer':<6} {'resource':>9} {'demand':>7} {'overflow':>9}")
    for level in levels:
        layer = f"M{level}"
        row = table.get(layer)
        if row is None:
            failures.append(f"no row for {layer} in the congestion table")
            continue
        print(f"{layer:<6} {row['resource']:>9} {row['demand']:>7} {row['overflow']:>9}")
        if row["overflow"] or row["horizontal"] or row["vertical"]:
            failures.append(f"{layer} overflows by {row['overflow']} tracks")
    total = table["Total"]
    if total["overflow"]:
        failures.append(f"the total overflow is {total['overflow']} tracks")

    # The router's own report of congested gcells
    if report_path and os.path.exists(report_path):
        gcells = sum(1 for line in open(report_path) if line.startswith("violation type:"))
        report_note = f"{gcells} gcells in {report_path}"
        if gcells:
            failures.append(f"{report_path} lists {gcells} congested gcells")
    else:
        report_note = "no congestion report written"

    verdict = "FAIL" if failures else "PASS"
    detail = "".join(f"; {failure}" for failure in failures)
    print(f"{verdict} congestion of the changed nets: {len(changed)} nets among "
          f"{held[0] if len(held) == 1 else 'unknown'} special nets on M{levels[0]} to M{levels[-1]}, "
          f"demand {total['demand']} tracks, overflow {total['overflow']}, {report_note}{detail}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
