#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_violations.py : timing check violations of the timed netlist runs
# ----------------------------------------------------------------------------
"""Usage: netlist_violations.py CAUSES OUTPUT RUN=FOLDER...

Reads violations.tsv of each run's FOLDER, with the SDF files that the run
annotated there (top.sdf and lane0.sdf to lane3.sdf, at min values for the
FF runs and max values for the SS runs), and writes OUTPUT, a table of every
violation by instance, check and pin. The pin is the one whose SDF limit of
that check rounds to the limit reported. Each row takes the first rule of
CAUSES that matches it. A rule line holds a name, a field (site or before),
a match (a regular expression searched in INSTANCE:PIN, the instance below
ilv_tb.dut, or a time in ns that the violation comes before) and the cause.
Exits 1 when a report or rule line is not understood, or when a violation
matches no rule.
"""
import collections
import os
import re
import sys
import textwrap

SCOPE = "ilv_tb.dut."
LANE = re.compile(r"^u_lane([0-3])\.(.+)$")
CHECK = re.compile(r"^\s*\((SETUP|HOLD|RECOVERY|REMOVAL|WIDTH|PERIOD|SETUPHOLD|RECREM)\s+(.*)\)\s*$")
VALUE = re.compile(r"\(([-\d.]*):[-\d.]*:([-\d.]*)\)")
# The simulator reports recovery as $setup and removal as $hold
KINDS = {"$setup": ("SETUP", "RECOVERY"), "$hold": ("HOLD", "REMOVAL"), "$recovery": ("RECOVERY",),
         "$removal": ("REMOVAL",), "$width": ("WIDTH",), "$period": ("PERIOD",)}
COLUMNS = ("t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def first_element(text):
    """The first bare word or balanced group of an SDF check's arguments."""
    text = text.strip()
    if not text.startswith("("):
        return text.split()[0] if text else ""
    depth = 0
    for index, character in enumerate(text):
        depth += {"(": 1, ")": -1}.get(character, 0)
        if depth == 0:
            return text[:index + 1]
    return ""


def sdf_limits(path, column):
    """Limits of every check of every instance in an SDF file, by check name."""
    limits = collections.defaultdict(list)
    instance = None
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("(INSTANCE"):
            instance = unescape(stripped[len("(INSTANCE"):].rstrip(")").strip())
            continue
        match = CHECK.match(line)
        if not match or instance is None:
            continue
        kind, rest = match.groups()
        words = re.findall(r"[^\s()]+", first_element(rest))
        values = VALUE.findall(rest)
        if not words or not values:
            sys.exit(f"FAIL violation table: unparsed check in {path}: {stripped}")
        pin = unescape(words[-1])
        value = values[-1][column]
        if value:
            limits[(instance, kind)].append((pin, float(value)))
    return limits


def read_rules(path):
    rules = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 3)
        if len(fields) != 4 or fields[1] not in ("site", "before"):
            sys.exit(f"FAIL violation table: unparsed rule at {path}:{number}")
        name, field, match, cause = fields
        if field == "before":
            rules.append((name, field, float(match) * 1000.0, cause.strip()))
        else:
            rules.append((name, field, re.compile(match), cause.strip()))
    return rules


def rule_of(rules, instance, pin, time_ps):
    for name, field, match, _ in rules:
        if field == "site" and match.search(f"{instance}:{pin}"):
            return name
        if field == "before" and time_ps < match:
            return name
    return None


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    rules = read_rules(sys.argv[1])
    output = sys.argv[2]
    runs = [argument.split("=", 1) for argument in sys.argv[3:]]

    rows = collections.OrderedDict()
    totals = collections.OrderedDict()
    untraced = 0
    for run, folder in runs:
        column = 1 if run.endswith("ss") else 0
        limits = {"top": sdf_limits(os.path.join(folder, "top.sdf"), column)}
        for lane in range(4):
            limits[lane] = sdf_limits(os.path.join(folder, f"lane{lane}.sdf"), column)
        lines = open(os.path.join(folder, "violations.tsv")).read().splitlines()
        if not lines or tuple(lines[0].split("\t")) != COLUMNS:
            sys.exit(f"FAIL violation table: {folder}/violations.tsv has no header")
        totals[run] = collections.Counter()
        for line in lines[1:]:
            fields = line.split("\t")
            if len(fields) != len(COLUMNS) or not fields[1].startswith(SCOPE):
                sys.exit(f"FAIL violation table: unparsed line in {folder}/violations.tsv: {line}")
            time_ps, path, cell, check, _, _, limit, _ = fields
            instance = path[len(SCOPE):]
            lane = LANE.match(instance)
            table, name = (limits[int(lane.group(1))], lane.group(2)) if lane else (limits["top"], instance)
            if check not in KINDS:
                sys.exit(f"FAIL violation table: unknown check {check} in {folder}/violations.tsv")
            pins = sorted({pin for kind in KINDS[check] for pin, value in table.get((name, kind), [])
                           if round(value) == int(limit)})
            pin = "/".join(pins) if pins else "?"
            rule = rule_of(rules, instance, pin, float(time_ps))
            if rule is None:
                untraced += 1
                rule = "untraced"
            key = (instance, cell, check, pin)
            if key not in rows:
                rows[key] = {"runs": collections.Counter(), "first": float(time_ps), "rule": rule}
            rows[key]["runs"][run] += 1
            rows[key]["first"] = min(rows[key]["first"], float(time_ps))
            totals[run][rule] += 1

    # Table
    names = [name for name, _, _, _ in rules] + (["untraced"] if untraced else [])
    out = [
        ".. " + "-" * 76,
        ".. netlist_violations.rst : written by scripts/netlist_violations.py",
        ".. " + "-" * 76,
        "",
        "Netlist timing check violations",
        "===============================",
        "",
        "This file is generated by ``scripts/netlist_violations.py`` from the",
        "timing check reports of ``make check-netlist-sdf`` and the rules in",
        "``tests/netlist_violation_causes.txt``. It is not edited by hand.",
        "",
        "1. Violations by rule",
        "---------------------",
        "",
        "The table gives the number of violations of each run under each rule.",
        "",
    ]
    header = ["Rule"] + [run for run, _ in runs]
    body = [[name] + [str(totals[run][name]) for run, _ in runs] for name in names]
    body.append(["all"] + [str(sum(totals[run].values())) for run, _ in runs])
    out += rst_table(header, body)
    out += ["", "The rules and their causes are listed below.", ""]
    out += rst_table(["Rule", "Cause"], [[name, cause] for name, _, _, cause in rules], wrap=64)
    out += [
        "",
        "2. Violations by instance",
        "-------------------------",
        "",
        "The table lists every instance, check and pin that violated, with the",
        "number of violations in each run and the time of the first one. The",
        "instances stand below ilv_tb.dut.",
        "",
    ]
    header = ["Instance", "Cell", "Check", "Pin"] + [run for run, _ in runs] + ["First (ns)", "Rule"]
    body = []
    for (instance, cell, check, pin), row in rows.items():
        body.append([instance, cell, check, pin] + [str(row["runs"][run]) for run, _ in runs] +
                    [f"{row['first'] / 1000.0:.3f}", row["rule"]])
    body.sort(key=lambda fields: (names.index(fields[-1]), fields[0], fields[2], fields[3]))
    out += rst_table(header, body)
    open(output, "w").write("\n".join(out) + "\n")

    for run, _ in runs:
        print(f"violation table: {run}: " + ", ".join(f"{totals[run][name]} {name}" for name in names))
    if untraced:
        print(f"FAIL violation table: {untraced} violations match no rule, in {output}")
        sys.exit(1)
    print(f"PASS violation table: {sum(len(row['runs']) for row in rows.values())} run rows of "
          f"{len(rows)} instance checks, every one under a rule, in {output}")


def rst_table(header, body, wrap=0):
    """A simple table; with wrap, the last column is folded at that width."""
    if wrap:
        body = [row[:-1] + [textwrap.wrap(row[-1], wrap)] for row in body]
    else:
        body = [row[:-1] + [[row[-1]]] for row in body]
    header = header[:-1] + [[header[-1]]]
    widths = [max(len(text) for row in [header] + body for text in (row[index] if index == len(row) - 1
                                                                    else [row[index]]))
              for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for row in [header] + body:
        for number, last in enumerate(row[-1]):
            cells = [text if number == 0 else "" for text in row[:-1]] + [last]
            lines.append("  ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip())
        if row is header:
            lines.append(rule)
    lines.append(rule)
    return lines


if __name__ == "__main__":
    main()
