#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_sdf_lanes.py : top wires into lane pins moved into the lanes' SDF
# ----------------------------------------------------------------------------
"""Usage: netlist_sdf_lanes.py TOP_SDF LANE_SDF OUTPUT_DIR

The simulator annotates a wire only at a cell pin, so the top's wires that
end on a lane pin cannot act there. Writes OUTPUT_DIR/top.sdf, the top's SDF
without its lane cells and without those wires, and OUTPUT_DIR/laneN.sdf for
lanes 0 to 3, the lane's SDF in which every wire from an input port carries
the top's wire into that pin of lane N in addition to its own. Prints the
counts, and exits 1 when the top has not 4 lane cells, when a wire into a
lane pin finds no wire from that port in the lane, or on a wire line that is
not understood.
"""
import os
import re
import sys

LANES = 4
WIRE = re.compile(r"^(\s*)\(INTERCONNECT\s+(\S+)\s+(\S+)\s+((?:\([^()]*\)\s*)+)\)\s*$")
LANE_PIN = re.compile(r"^u_lane([0-3])\.(\S+)$")
PORT = re.compile(r"^[A-Za-z_]\w*(\[\d+\])?$")


def delays(text):
    """Delay values of a wire: a list of (min, typ, max) or None per edge."""
    values = []
    for group in re.findall(r"\(([^()]*)\)", text):
        if not group.strip():
            values.append(None)
            continue
        parts = group.split(":")
        if len(parts) == 1:
            parts = parts * 3
        try:
            values.append(tuple(float(part) if part.strip() else None for part in parts))
        except ValueError:
            sys.exit(f"FAIL lane wires: unparsed delay ({group})")
        if len(parts) != 3:
            sys.exit(f"FAIL lane wires: unparsed delay ({group})")
    return values


def add(first, second):
    """Sum of two wires edge by edge. A single value stands for every edge."""
    count = max(len(first), len(second))
    first = first * count if len(first) == 1 else first
    second = second * count if len(second) == 1 else second
    total = []
    for one, two in zip(first, second):
        if one is None or two is None:
            total.append(one or two)
        else:
            total.append(tuple(None if a is None and b is None else (a or 0.0) + (b or 0.0)
                               for a, b in zip(one, two)))
    return total


def write_delays(values):
    groups = []
    for value in values:
        if value is None:
            groups.append("()")
        else:
            groups.append("(" + ":".join("" if part is None else f"{part:.4f}" for part in value) + ")")
    return " ".join(groups)


def split_sdf(path):
    """Header, CELL blocks and closing lines of an SDF file."""
    lines = open(path).read().splitlines()
    first = next(number for number, line in enumerate(lines) if line.strip() == "(CELL")
    last = max(number for number, line in enumerate(lines) if line.rstrip() == " )")
    blocks, block = [], None
    for line in lines[first:last + 1]:
        if line.strip() == "(CELL":
            block = [line]
        else:
            block.append(line)
        if line.rstrip() == " )":
            blocks.append(block)
    return lines[:first], blocks, lines[last + 1:]


def cell_type(block):
    match = re.search(r'\(CELLTYPE "([^"]*)"\)', "\n".join(block[:3]))
    return match.group(1) if match else ""


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    top_path, lane_path, out = sys.argv[1:]
    os.makedirs(out, exist_ok=True)

    # Top: lane cells and wires into lane pins taken out
    header, blocks, footer = split_sdf(top_path)
    lane_cells = [block for block in blocks if cell_type(block) == "ilv_lane"]
    if len(lane_cells) != LANES:
        sys.exit(f"FAIL lane wires: {len(lane_cells)} lane cells in {top_path}, {LANES} expected")
    into_lanes = [dict() for _ in range(LANES)]
    kept = []
    for block in blocks:
        if cell_type(block) == "ilv_lane":
            continue
        lines = []
        for line in block:
            if "(INTERCONNECT" in line:
                match = WIRE.match(line)
                if not match:
                    sys.exit(f"FAIL lane wires: unparsed wire in {top_path}: {line.strip()}")
                pin = LANE_PIN.match(match.group(3))
                if pin:
                    lane, port = int(pin.group(1)), pin.group(2)
                    if port in into_lanes[lane]:
                        sys.exit(f"FAIL lane wires: two wires into u_lane{lane}.{port}")
                    into_lanes[lane][port] = delays(match.group(4))
                    continue
            lines.append(line)
        kept.append(lines)
    with open(os.path.join(out, "top.sdf"), "w") as handle:
        handle.write("\n".join(header + [line for block in kept for line in block] + footer) + "\n")

    # Lanes: the top's wire added to every wire from that input port
    header, blocks, footer = split_sdf(lane_path)
    missing = 0
    lane_wires = 0
    for lane in range(LANES):
        used = set()
        lines = []
        for block in blocks:
            for line in block:
                if "(INTERCONNECT" in line:
                    match = WIRE.match(line)
                    if not match:
                        sys.exit(f"FAIL lane wires: unparsed wire in {lane_path}: {line.strip()}")
                    indent, source, target, values = match.groups()
                    if PORT.match(source) and source in into_lanes[lane]:
                        total = add(into_lanes[lane][source], delays(values))
                        line = f"{indent}(INTERCONNECT {source} {target} {write_delays(total)})"
                        used.add(source)
                        lane_wires += 1
                lines.append(line)
        with open(os.path.join(out, f"lane{lane}.sdf"), "w") as handle:
            handle.write("\n".join(header + lines + footer) + "\n")
        for port in sorted(set(into_lanes[lane]) - used):
            print(f"lane wires: u_lane{lane}.{port} has no wire from its port inside the lane")
            missing += 1

    total = sum(len(wires) for wires in into_lanes)
    print(f"lane wires: {total} top wires into lane pins, {total - missing} added to {lane_wires} "
          f"lane wires, {missing} without a wire inside the lane")
    if missing:
        sys.exit(1)


if __name__ == "__main__":
    main()
