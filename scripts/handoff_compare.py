#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_compare.py : hand-off slack against the recorded sign-off
# ----------------------------------------------------------------------------
"""Usage: handoff_compare.py SIGNOFF_ROOT TIMING_LOG...

Each TIMING_LOG holds the worst slack by check of one level, mode and corner
from its hand-off views. Every slack item of that mode and corner in
SIGNOFF_ROOT/LEVEL/report.json must be matched within the record's
tolerance, 2% of the level's period. Exits 1 on any miss, a missing or
incomplete log, an unreadable line or a missing record.
"""
import json
import os
import re
import sys

RESULT = re.compile(r"^slack (\S+) (\S+) (\S+) (\S+) (-?[\d.]+)$")
ITEM = re.compile(r"^([\d.e+-]+) ns ")
CHECKS = ("setup", "output_setup", "recovery", "hold", "output_hold", "removal")
TOLERANCE_SHARE = 0.02


def read_log(path):
    """The slack by item, or a reason why the log cannot be used"""
    if not os.path.exists(path):
        return None, f"no {path}"
    header = None
    results = {}
    for line in open(path, errors="replace"):
        line = line.strip()
        if not line.startswith("slack "):
            continue
        match = RESULT.match(line)
        if match:
            level, mode, corner, item, slack = match.groups()
            results[item] = float(slack)
            header = (level, mode, corner)
        elif line.endswith(" end"):
            return (header, results), None
        else:
            return None, f"{path} has a line that cannot be read: {line}"
    return None, f"{path} is incomplete, the session did not end (see its last lines)"


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    signoff_root, logs = sys.argv[1], sys.argv[2:]
    failures = 0
    records = {}

    print(f"{'level':<9} {'mode':<6} {'corner':<6} {'check':<13} {'handoff_ps':>10} {'signoff_ps':>10} "
          f"{'diff_ps':>8} {'limit_ps':>8}  result")
    summary = []
    for log in logs:
        parsed, problem = read_log(log)
        name = os.path.basename(log).removesuffix(".log")
        if problem:
            print(f"FAIL {name}: {problem}")
            failures += 1
            continue
        (level, mode, corner), results = parsed

        if level not in records:
            path = os.path.join(signoff_root, level, "report.json")
            try:
                report = json.load(open(path))
                records[level] = (report["checks"]["slack"]["items"], 1000.0 * report["figures"]["period_ns"])
            except (OSError, ValueError, KeyError) as error:
                records[level] = None
                print(f"FAIL {level}: no slack record in {path}: {error}")
        if records[level] is None:
            failures += 1
            continue
        items, period = records[level]
        limit = TOLERANCE_SHARE * period

        recorded = {}
        for item in items:
            check, _, rest = item["name"].partition("/")
            if check in CHECKS and rest == f"{mode}/{corner}":
                match = ITEM.match(item["text"])
                if not match:
                    print(f"FAIL {level} {mode} {corner}: the record's item {item['name']} cannot be read")
                    failures += 1
                    continue
                recorded[check] = 1000.0 * float(match.group(1))
        if not recorded:
            print(f"FAIL {level} {mode} {corner}: the record has no slack items for this mode and corner")
            failures += 1
            continue

        misses = 0
        largest = 0.0
        for check in sorted(set(recorded) | set(results), key=lambda name: (name not in CHECKS, name)):
            handoff = results.get(check)
            signoff = recorded.get(check)
            if handoff is None or signoff is None:
                shown = f"{handoff:10.1f} {'none':>10}" if signoff is None else f"{'none':>10} {signoff:10.1f}"
                print(f"{level:<9} {mode:<6} {corner:<6} {check:<13} {shown} {'':>8} {limit:8.1f}  FAIL")
                misses += 1
                continue
            difference = handoff - signoff
            largest = max(largest, abs(difference))
            result = "PASS" if abs(difference) <= limit else "FAIL"
            misses += result == "FAIL"
            print(f"{level:<9} {mode:<6} {corner:<6} {check:<13} {handoff:10.1f} {signoff:10.1f} "
                  f"{difference:8.1f} {limit:8.1f}  {result}")
        summary.append(f"{'PASS' if misses == 0 else 'FAIL'} {level} {mode} {corner}: {len(recorded)} checks, "
                       f"largest difference {largest:.1f} ps, limit {limit:.1f} ps")
        failures += misses > 0

    print()
    print("\n".join(summary))
    print(f"{'PASS' if failures == 0 else 'FAIL'} hand-off timing: {len(logs)} sessions, {failures} misses")
    sys.exit(0 if failures == 0 else 1)


if __name__ == "__main__":
    main()
