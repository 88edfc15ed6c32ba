#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_compare.py : flat slack against the top's own sign-off slack
# ----------------------------------------------------------------------------
"""Usage: flat_compare.py SIGNOFF_REPORT FINAL_DATABASE FLAT_LOG...

Every flat log must hold a setup and a hold line. Exits 1 when a slack is
negative, a log is incomplete or the sign-off figures are missing or older
than the final database.
"""
import json
import os
import re
import sys

LINE = re.compile(r"^flat (\S+) (\S+) (setup|hold) (-?[\d.]+) (-?[\d.]+) (\d+) (\d+)$")


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    report_path, database, logs = sys.argv[1], sys.argv[2], sys.argv[3:]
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
    sys.exit(0 if failures == 0 else 1)


if __name__ == "__main__":
    main()
