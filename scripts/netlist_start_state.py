#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_start_state.py : power-up value of flops that reset leaves unknown
# ----------------------------------------------------------------------------
"""Usage: netlist_start_state.py SEQ_MODELS TIME_NS VALUE PATTERN OUTPUT SCOPE=NETLIST...

Writes OUTPUT, a module bound to ilv_tb that, at TIME_NS, deposits VALUE (0,
1 or random:SEED) on the output of every flop and latch cell of the given
netlists whose instance name matches the regular expression PATTERN and
whose output is then unknown, and prints how many it set. The cells
are the modules of SEQ_MODELS with an output named Q or QN, in every
threshold flavour, spare cells with an open output included. Each SCOPE is
the hierarchical path at which NETLIST's module stands. Exits 1 on a
netlist where no such cell matches.
"""
import random
import re
import sys

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(", re.M)
OUTPUT = re.compile(r"^\s*output\s+(\w+)\s*;", re.M)
INSTANCE = re.compile(r"^\s*(\w+)_ASAP7_75t_(?:R|L|SL)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)


def sequential_cells(path):
    text = open(path).read()
    cells = {}
    starts = [(match.start(), match.group(1)) for match in MODULE.finditer(text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        outputs = OUTPUT.findall(text[start:end])
        if len(outputs) == 1 and outputs[0] in ("Q", "QN"):
            cells[name] = outputs[0]
    return cells


def main():
    if len(sys.argv) < 7:
        sys.exit(__doc__)
    models, time_ns, value, pattern, output = sys.argv[1:6]
    selected = re.compile(pattern)
    cells = sequential_cells(models)
    if not cells:
        sys.exit(f"FAIL start state: no flop or latch models in {models}")
    if value.startswith("random:"):
        draw = random.Random(int(value.split(":", 1)[1]))
        pick = lambda: str(draw.randint(0, 1))
    elif value in ("0", "1"):
        pick = lambda: value
    else:
        sys.exit(f"FAIL start state: value {value} is not 0, 1 or random:SEED")

    # Output pins of every flop and latch
    pins = []
    for pair in sys.argv[6:]:
        scope, netlist = pair.split("=", 1)
        found = 0
        for match in INSTANCE.finditer(open(netlist).read()):
            cell, name, _ = match.groups()
            if cell not in cells or not selected.search(name.strip()):
                continue
            pin = cells[cell]
            name = name if name.startswith("\\") else name + " "
            pins.append(f"{scope}.{name}.{pin}")
            found += 1
        if found == 0:
            sys.exit(f"FAIL start state: no flop or latch cell matches {pattern} in {netlist}")

    # Bound module
    lines = [
        "// ----------------------------------------------------------------------------",
        f"// {output.rsplit('/', 1)[-1]} : written by scripts/netlist_start_state.py",
        "// ----------------------------------------------------------------------------",
        "`timescale 1ns/1ps",
        "",
        "module ilv_netlist_start;",
        "",
        "  int unknown = 0;",
        "",
        "  initial begin",
        f"    #{float(time_ns):.3f};",
    ]
    for pin in pins:
        lines.append(f"    if ($isunknown({pin})) begin $deposit({pin}, 1'b{pick()}); unknown++; end")
    lines += [
        f'    $display("[%0.3f ns] start state: %0d of {len(pins)} flop and latch outputs unknown, '
        f'set to {value}", $realtime, unknown);',
        "  end",
        "",
        "endmodule",
        "",
        "bind ilv_tb ilv_netlist_start u_netlist_start ();",
    ]
    open(output, "w").write("\n".join(lines) + "\n")
    print(f"start state: {len(pins)} flop and latch outputs in {len(sys.argv) - 6} scopes, value {value}")


if __name__ == "__main__":
    main()
