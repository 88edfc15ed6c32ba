#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_fec_reference.py : clk_core arrival behind the fec budgets
# ----------------------------------------------------------------------------
"""Usage: netlist_fec_reference.py SIGNOFF_RUN MODE CORNER OUTPUT

Finds the clk_core arrival from which the sign-off run SIGNOFF_RUN timed the
fec_* output budgets in MODE (F1 or F2) at CORNER (SS, TT or FF). The register
is the reference pin of every fec_* output delay in the run's written
constraints (timing/MODE/CORNER/effective.sdc), and the arrival is the one
that the run's timing facts (sta.tsv) give that pin for clk_core. Writes the
arrival in ps to OUTPUT and prints it with the pin. Exits 1 when a file is
missing, when a fec port lacks its min or max delay, when the delays name no
reference pin or more than one, or when the facts give the pin no arrival.
"""
import os
import re
import sys

FEC_PORTS = ["fec_valid", "fec_first", "fec_last"] + [f"fec_data[{bit}]" for bit in range(512)]
DELAY = re.compile(r"^set_output_delay \S+ -clock \[get_clocks \{clk_core\}\] -(min|max) .*"
                   r"\[get_ports \{([^}]+)\}\]\s*$")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]+)\}\]")


def fail(message):
    print(f"FAIL fec reference: {message}")
    sys.exit(1)


def read_lines(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        fail(str(error))


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    run, mode, corner, output = sys.argv[1:]
    folder = os.path.join(run, "timing", mode, corner)

    # Reference pin of the fec delays
    delays = {}
    pins = set()
    for line in read_lines(os.path.join(folder, "effective.sdc")):
        match = DELAY.match(line)
        if match and match.group(2) in FEC_PORTS:
            delays.setdefault(match.group(2), set()).add(match.group(1))
            reference = REFERENCE.search(line)
            pins.add(reference.group(1) if reference else None)
    missing = [port for port in FEC_PORTS if delays.get(port) != {"min", "max"}]
    if missing:
        fail(f"{len(missing)} fec ports without a min and a max clk_core delay in {folder}, {missing[0]} first")
    if None in pins or len(pins) != 1:
        fail(f"the fec delays in {folder} name the reference pins {sorted(str(pin) for pin in pins)}")
    pin = pins.pop()

    # Its arrival
    arrivals = [line.split("\t") for line in read_lines(os.path.join(folder, "sta.tsv"))
                if line.startswith("reference\t")]
    found = [fields for fields in arrivals if fields[1:3] == ["clk_core", pin]]
    if len(found) != 1 or len(found[0]) != 4:
        fail(f"{folder}/sta.tsv gives {pin} {len(found)} clk_core arrivals")
    try:
        arrival_ps = float(found[0][3]) * 1000.0
    except ValueError:
        fail(f"unparsed arrival {found[0][3]} in {folder}/sta.tsv")

    open(output, "w").write(f"{arrival_ps:.3f}\n")
    print(f"fec reference: {mode} {corner} clk_core at {pin}, {arrival_ps:.3f} ps, from {folder}")


if __name__ == "__main__":
    main()
