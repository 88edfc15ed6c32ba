#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# boundary_compare.py : flat against view slack per lane pin class
# ----------------------------------------------------------------------------
"""Usage: boundary_compare.py LIMIT_PS TERMS FLAT_LOG... -- VIEW_LOG...

Each log holds the 'boundary' lines of one mode and corner. Prints one row
per mode, corner, class and check, and exits 1 when flat and view slack
differ by more than LIMIT_PS, when only one of them times a class, or when a
log has no boundary lines. TERMS lists the terms that the views cannot
express, each with the side and the largest size that it may take. A row
beyond LIMIT_PS is covered only by a term of its mode, class and check
whose side and size hold it, and only where its flat slack is positive.
"""
import re
import sys

LINE = re.compile(r"^boundary (\S+) (\S+) (\S+) (setup|hold) (?:(-?[\d.]+) (\S+) (\S+)|none)$")
PINS = re.compile(r"^boundary (\S+) (\S+) (\S+) none pins$")


def read(logs, failures):
    results = {}
    for log in logs:
        try:
            lines = open(log).read().splitlines()
        except OSError as error:
            print(f"FAIL boundary timing: {error}")
            failures.append(log)
            continue
        found = 0
        for line in lines:
            if not line.startswith("boundary "):
                continue
            match = LINE.match(line)
            if match:
                mode, corner, group, check, slack = match.groups()[:5]
                results[(mode, corner, group, check)] = None if slack is None else float(slack)
                found += 1
            elif PINS.match(line):
                print(f"FAIL boundary timing: {log}: {line}")
                failures.append(log)
            else:
                print(f"FAIL boundary timing: unparsed line in {log}: {line!r}")
                failures.append(log)
        if found == 0:
            print(f"FAIL boundary timing: {log} has no boundary lines")
            failures.append(log)
    return results


def read_terms(path, failures):
    terms = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"FAIL boundary timing: {error}")
        failures.append(path)
        return terms
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 5)
        if len(fields) != 6 or fields[3] not in ("optimistic", "pessimistic"):
            print(f"FAIL boundary timing: unparsed term at {path}:{number}: {line!r}")
            failures.append(path)
            continue
        mode, group, check, side, size, text = fields
        terms.append((mode, group, check, side, float(size), text))
    return terms


def covering(terms, key, difference, flat_slack):
    mode, corner, group, check = key
    side = "optimistic" if difference > 0 else "pessimistic"
    for term_mode, term_group, term_check, term_side, size, text in terms:
        if (term_mode in ("*", mode) and term_group == group and term_check == check
                and term_side == side and abs(difference) <= size and flat_slack > 0):
            return text
    return None


def main():
    if "--" not in sys.argv or len(sys.argv) < 6:
        sys.exit(__doc__)
    split = sys.argv.index("--")
    limit = float(sys.argv[1])
    failures = []
    terms = read_terms(sys.argv[2], failures)
    flat = read(sys.argv[3:split], failures)
    view = read(sys.argv[split + 1:], failures)
    covered = 0

    print(f"{'mode':<6}{'corner':<7}{'class':<10}{'check':<7}{'flat ps':>10}{'view ps':>10}{'view-flat':>11}")
    for key in sorted(set(flat) | set(view)):
        mode, corner, group, check = key
        flat_slack = flat.get(key, "missing")
        view_slack = view.get(key, "missing")
        if isinstance(flat_slack, float) and isinstance(view_slack, float):
            difference = view_slack - flat_slack
            verdict = ""
            if abs(difference) > limit:
                term = covering(terms, key, difference, flat_slack)
                if term:
                    verdict = f"  covered: {term}"
                    covered += 1
                else:
                    verdict = "  over the limit"
                    failures.append(key)
            print(f"{mode:<6}{corner:<7}{group:<10}{check:<7}{flat_slack:>10.2f}{view_slack:>10.2f}"
                  f"{difference:>+11.2f}{verdict}")
        else:
            shown = ["none" if value is None else value if isinstance(value, str) else f"{value:.2f}"
                     for value in (flat_slack, view_slack)]
            verdict = "" if flat_slack is None and view_slack is None else "  timed on one side only"
            if verdict:
                failures.append(key)
            print(f"{mode:<6}{corner:<7}{group:<10}{check:<7}{shown[0]:>10}{shown[1]:>10}{'':>11}{verdict}")

    if failures:
        print(f"FAIL boundary timing: {len(failures)} rows over {limit} ps, one-sided or unreadable")
        sys.exit(1)
    print(f"PASS boundary timing: flat and view slack within {limit} ps in every class, "
          f"{covered} rows beyond it covered by a listed term")


if __name__ == "__main__":
    main()
