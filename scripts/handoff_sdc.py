#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_sdc.py : stand-alone mode constraints for one corner
# ----------------------------------------------------------------------------
"""Usage: handoff_sdc.py MODE_SDC SIGNOFF_DIR MODE CORNER ARRIVALS OUTPUT

Writes MODE_SDC to OUTPUT with every [at_mean_arrival CLOCK] written out as
numbers. The sign-off run in SIGNOFF_DIR names, for MODE at CORNER, the
register whose clock arrival is nearest the mean (its reference pin), and
ARRIVALS holds that pin's early and late arrival in the hand-off views.
-max budgets count from the late arrival and -min budgets from the early
one, as the sign-off timed them. Exits 1, and writes nothing, when a
reference or arrival is missing or disagrees with the run's mean, or when a
source, sign-off procedure or environment variable would remain.
"""
import json
import os
import re
import sys

ARRIVAL = re.compile(r"^set (\w+) +\[at_mean_arrival (\w+)\]\s*$")
PORT_DELAY = re.compile(r"^(set_(input|output)_delay +\{\*\}\$(\w+) +(-min|-max) +)(-?[\d.]+)( .*)$")
WRITTEN_DELAY = re.compile(r"^set_(?:input|output)_delay .*-clock \[get_clocks \{(\w+)\}\](.*)$")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]+)\}\]")
MEASURED = re.compile(r"^arrival (\w+) (\S+) (-?[\d.]+) (-?[\d.]+)$")
BANNER = re.compile(r"^# (\S+\.sdc) : (.*)$")
FORBIDDEN = re.compile(r"^\s*source\b|at_mean_arrival|mean_clock_arrival|/opt/signoff|::env")

# The reference pin is the register nearest the mean, which can lie several
# picoseconds off it where the clock arrivals spread wide: the top's shift
# reference of run top_005_outline lay 10.1 ps off at SS. This guard only
# catches a wrong pin, and the slack comparison is the proof, so it takes the
# record's own tolerance.
MEAN_TOLERANCE_PS = 20.0


def fail(message):
    print(f"FAIL hand-off constraints: {message}")
    sys.exit(1)


def read_lines(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        fail(str(error))


def signoff_references(effective_sdc):
    """Reference pin by clock, None where the delays count from the port edge"""
    references = {}
    for line in read_lines(effective_sdc):
        match = WRITTEN_DELAY.match(line)
        if match:
            pin = REFERENCE.search(match.group(2))
            references.setdefault(match.group(1), set()).add(pin.group(1) if pin else None)
    for clock, pins in references.items():
        named = pins - {None}
        if len(named) > 1:
            fail(f"{effective_sdc} gives {clock} the reference pins {sorted(named)}")
        references[clock] = min(named) if named else None
    return references


def measured_arrivals(path):
    lines = read_lines(path)
    if "arrival end" not in lines:
        fail(f"{path} is incomplete")
    arrivals = {}
    for line in lines:
        match = MEASURED.match(line)
        if match:
            clock, pin, early, late = match.groups()
            arrivals[clock] = (pin, float(early), float(late))
        elif line.startswith("arrival ") and line != "arrival end":
            fail(f"{path} has a line that cannot be read: {line}")
    return arrivals


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    mode_sdc, signoff_dir, mode, corner, arrivals_path, output = sys.argv[1:]
    text = open(mode_sdc).read()
    references = signoff_references(os.path.join(signoff_dir, "timing", mode, corner, "effective.sdc"))
    arrivals = measured_arrivals(arrivals_path)
    report_path = os.path.join(signoff_dir, "report.json")
    try:
        figures = json.load(open(report_path))["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no figures in {report_path}: {error}")

    clocks = {}
    lines = []
    for line in text.splitlines():
        banner = BANNER.match(line)
        if banner and len(lines) == 1:
            title = banner.group(2).replace("sign-off mode", "mode")
            lines.append(f"# {os.path.basename(output)} : {title}, {corner} corner")
            continue

        if line.startswith("set_clock_uncertainty") and "set_propagated_clock [all_clocks]" not in lines:
            lines += ["# Routed clock trees", "set_propagated_clock [all_clocks]", ""]

        if line.strip() == "source /opt/signoff/sdc.tcl":
            continue

        # Reference of the port budgets, as numbers
        arrival = ARRIVAL.match(line)
        if arrival:
            variable, clock = arrival.groups()
            if clock not in references:
                fail(f"the sign-off run of {mode} at {corner} has no port delay on {clock}")
            pin = references[clock]
            key = f"clock_arrival_{clock}_{mode}_{corner}_ns"
            if pin is None:
                if key in figures:
                    fail(f"{report_path} has {key}, but {mode} at {corner} timed {clock} from its port edge")
                lines.append(f"# {clock} reaches no register of this level, so its budgets count from the port edge (ps)")
                early = late = 0.0
            else:
                if key not in figures:
                    fail(f"{report_path} has no {key} for the reference pin {pin}")
                if clock not in arrivals or arrivals[clock][0] != pin:
                    fail(f"{arrivals_path} has no arrival of {clock} at {pin}")
                early, late = arrivals[clock][1:]
                mean = 1000.0 * figures[key]
                if abs((early + late) / 2 - mean) > MEAN_TOLERANCE_PS:
                    fail(f"{clock} arrives at {pin} at {early:.3f} to {late:.3f} ps, "
                         f"more than {MEAN_TOLERANCE_PS} ps off the sign-off mean of {mean:.3f} ps")
                lines.append(f"# Late {clock} arrival at {pin}, the register nearest the mean at {corner} (ps)")
            lines.append(f"set {variable}_late  {late:.3f}")
            if pin is not None:
                lines.append(f"# Early {clock} arrival at the same register (ps)")
            lines.append(f"set {variable}_early {early:.3f}")
            lines.append(f"set {variable} [list -clock {clock}]")
            clocks[variable] = clock
            continue

        delay = PORT_DELAY.match(line)
        if delay and delay.group(3) in clocks:
            head, direction, variable, bound, value, rest = delay.groups()
            side = "early" if bound == "-min" else "late"
            sign = "+" if direction == "input" else "-"
            lines.append(f"{head}[expr {{{value.strip()} {sign} ${variable}_{side}}}]{rest}")
            continue
        if any(f"${variable}" in line for variable in clocks):
            fail(f"{mode_sdc} uses an arrival variable in a line that cannot be written out: {line.strip()}")
        lines.append(line)

    if not clocks:
        fail(f"{mode_sdc} uses no at_mean_arrival")
    if "set_propagated_clock [all_clocks]" not in lines:
        fail(f"{mode_sdc} has no set_clock_uncertainty to place set_propagated_clock before")
    for number, line in enumerate(lines, 1):
        if FORBIDDEN.search(line):
            fail(f"{output} line {number} still depends on something outside the hand-off: {line.strip()}")

    banner_end = next(number for number, line in enumerate(lines) if number > 0 and line.startswith("# ----"))
    lines[banner_end + 1:banner_end + 1] = [
        "",
        f"# Made by scripts/handoff_sdc.py from {mode_sdc} and the sign-off run of",
        f"# mode {mode} at {corner}. The port budgets are those of the source file.",
    ]
    open(output, "w").write("\n".join(lines) + "\n")
    for variable, clock in clocks.items():
        print(f"hand-off constraints {mode} {corner}: {clock} from {references[clock] or 'its port edge'}")


if __name__ == "__main__":
    main()
