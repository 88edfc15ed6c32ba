#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_sdc.py : top constraints with the sign-off's port references
# ----------------------------------------------------------------------------
"""Usage: flat_sdc.py MODE_SDC SIGNOFF_SDC OUTPUT

Writes MODE_SDC to OUTPUT with each [at_mean_arrival CLOCK] replaced by the
reference that the top's sign-off used for that clock, as its written SDC
(SIGNOFF_SDC) shows, or by the clock's port edge where it used none. Exits 1
when that SDC is missing, names two reference pins for one clock or has no
port delay on a clock that MODE_SDC uses.
"""
import re
import sys

ARRIVAL = re.compile(r"\[at_mean_arrival (\w+)\]")
DELAY = re.compile(r"^set_(?:input|output)_delay .*-clock \[get_clocks \{(\w+)\}\](.*)$")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]+)\}\]")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    mode_sdc, signoff_sdc, output = sys.argv[1:]
    try:
        written = open(signoff_sdc).read().splitlines()
    except OSError as error:
        print(f"FAIL flat constraints: {error}")
        sys.exit(1)

    # Reference pins of every clock that has port delays. Delays that the
    # constraints give against the bare clock carry none.
    references = {}
    for line in written:
        match = DELAY.match(line)
        if match:
            pin = REFERENCE.search(match.group(2))
            references.setdefault(match.group(1), set()).add(pin.group(1) if pin else None)
    failures = 0
    for clock, pins in references.items():
        pins.discard(None)
        if len(pins) > 1:
            print(f"FAIL flat constraints: {signoff_sdc} gives {clock} the reference pins {sorted(pins)}")
            failures += 1

    def replace(match):
        nonlocal failures
        clock = match.group(1)
        if clock not in references:
            print(f"FAIL flat constraints: {signoff_sdc} has no port delay on {clock}")
            failures += 1
            return match.group(0)
        pin = min(references[clock], default=None)
        print(f"flat constraints: {clock} from {pin or 'its port edge'}")
        if pin is None:
            return f"[list -clock {clock}]"
        return f"[list -clock {clock} -reference_pin [get_pins {{{pin}}}]]"

    text, count = ARRIVAL.subn(replace, open(mode_sdc).read())
    if count == 0:
        print(f"FAIL flat constraints: {mode_sdc} uses no at_mean_arrival")
        failures += 1
    open(output, "w").write(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
