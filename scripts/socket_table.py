#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# socket_table.py : socket slack by mode, corner and check
# ----------------------------------------------------------------------------
"""Usage: socket_table.py DIR CORNER...

Reads DIR/timing_MODE_CORNER.log of F1, F2 and shift at each CORNER and
prints the worst and total negative slack of setup and hold. Passes when
every figure is at or above 0, and fails on a missing log or result line.
"""
import re
import sys

MODES = ("F1", "F2", "shift")
CHECKS = ("setup", "hold")
RESULT = re.compile(r"^socket (\S+) (\S+) (setup|hold) (-?[0-9.]+) (-?[0-9.]+) (\d+) (\d+)$")


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    folder, corners = sys.argv[1], sys.argv[2:]
    failures = 0
    print(f"{'mode':<6} {'corner':<6} {'setup_wns_ps':>12} {'setup_tns_ps':>12} {'hold_wns_ps':>12} "
          f"{'hold_tns_ps':>12} {'endpoints':>9}  verdict")
    for mode in MODES:
        for corner in corners:
            path = f"{folder}/timing_{mode}_{corner}.log"
            results = {}
            try:
                for line in open(path):
                    match = RESULT.match(line.strip())
                    if match and match.group(1) == mode and match.group(2) == corner:
                        results[match.group(3)] = (float(match.group(4)), float(match.group(5)), int(match.group(7)))
            except OSError as error:
                print(f"FAIL socket {mode} {corner}: {error}")
                failures += 1
                continue
            missing = [check for check in CHECKS if check not in results]
            if missing:
                print(f"FAIL socket {mode} {corner}: no {' or '.join(missing)} result in {path}")
                failures += 1
                continue
            figures = [value for check in CHECKS for value in results[check][:2]]
            verdict = "pass" if min(figures) >= 0 else "FAIL"
            if verdict != "pass":
                failures += 1
            print(f"{mode:<6} {corner:<6} {figures[0]:12.1f} {figures[1]:12.1f} {figures[2]:12.1f} "
                  f"{figures[3]:12.1f} {results['setup'][2]:9d}  {verdict}")
    if failures:
        print(f"FAIL socket: {failures} modes and corners below 0 ps or without a result")
        sys.exit(1)
    print("PASS socket: setup and hold at or above 0 ps in every mode and corner")


if __name__ == "__main__":
    main()
