#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_fix_mapping.py : dry mapping of the frame controller fix
# ----------------------------------------------------------------------------

import argparse
import re
import sys

from spare_mapping import (Design, MappingError, SUBSTITUTES, assign, exclude_used, manhattan, natural,
                           nearest_free, read_spares, register_key)

# ============================================================================
# Gates of the fix
# ============================================================================
# Change (b) holds a polarity fix and a decode fix. Each gate stands beside
# the registers on whose next state it acts, by RTL name.
FRAME_FIX = [
    ("polarity",          "inv",   [r"u_frame_ctrl\.state"]),
    ("polarity select",   "xor2",  [r"u_frame_ctrl\.set_state\[\d+\]\[\d+\]"]),
    ("compare input",     "inv",   [r"u_frame_ctrl\.window_count\[\d+\]"]),
    ("compare qualifier", "nand2", [r"u_frame_ctrl\.window_expired"]),
    ("decode qualifier",  "nor2",  [r"u_frame_ctrl\.state", r"u_frame_ctrl\.set_state\[\d+\]\[\d+\]"]),
]


def make_gates(base):
    registers = {}
    for name in base.cells:
        if base.is_register(name):
            registers.setdefault(register_key(name), []).append(name)
    gates = []
    for label, kind, patterns in FRAME_FIX:
        served = []
        for pattern in patterns:
            found = sorted((key for key in registers if re.fullmatch(pattern, key)), key=natural)
            if not found:
                raise MappingError(f"no register of {base.path} matches {pattern}")
            served += found
        points = [base.location(instance) for key in served for instance in registers[key]]
        centroid = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        gates.append({"cell": label, "function": kind, "registers": served, "points": points,
                      "centroid": centroid, "phase": 0, "spare": None, "distance": None})
    return gates


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Dry mapping of the frame controller fix onto a base's spares.")
    parser.add_argument("base_def", help="routed DEF of the base with its spares")
    parser.add_argument("spare_list", help="spare list of the base (TSV)")
    parser.add_argument("--reach", type=float, default=30.0,
                        help="largest Manhattan distance in um from a spare to its registers' centroid")
    parser.add_argument("--pool", default=r"p\d+", help="cluster names of the pool (regular expression)")
    parser.add_argument("--exclude-used", metavar="CHANGED_DEF",
                        help="changed layout of the base whose used spares are not free")
    parser.add_argument("--table", help="TSV of every gate and its spare")
    arguments = parser.parse_args()

    base = Design(arguments.base_def)
    spares = read_spares(arguments.spare_list, base, arguments.pool)
    used = exclude_used(Design(arguments.exclude_used), spares) if arguments.exclude_used else {}
    for gate in FRAME_FIX:
        if gate[1] not in SUBSTITUTES:
            raise MappingError(f"no spare kind builds a {gate[1]}")
    gates = make_gates(base)
    taken = assign(gates, spares, arguments.reach)

    free = sum(1 for spare in spares.values() if spare["free"] and spare["kind"] not in ("tielo", "tiehi"))
    print(f"frame controller fix: {len(gates)} gates on {free} free spares of {base.path}"
          + (f", without the {len(used)} used in {arguments.exclude_used}" if used else "")
          + f", reach {arguments.reach:.1f} um")
    print()
    print(f"{'gate':<18} {'kind':<6} {'centroid_um':>15} {'spare':<20} {'distance_um':>11} {'farthest_um':>11}"
          f"  registers")
    rows = []
    for gate in gates:
        if gate["spare"] is not None:
            name, distance = gate["spare"], gate["distance"]
        else:
            nearest = nearest_free(gate, spares, taken)
            name, distance = (None, None) if nearest is None else (nearest[1], nearest[0])
        gate["nearest"] = (name, distance)
        farthest = None
        if name is not None:
            spare = spares[name]
            farthest = max(manhattan((spare["x"], spare["y"]), point) for point in gate["points"])
        shown = "-" if name is None else (name if gate["spare"] else f"({name})")
        print(f"{gate['cell']:<18} {gate['function']:<6} {gate['centroid'][0]:>7.2f} {gate['centroid'][1]:>7.2f} "
              f"{shown:<20} {'-' if distance is None else f'{distance:.1f}':>11} "
              f"{'-' if farthest is None else f'{farthest:.1f}':>11}  {' '.join(gate['registers'])}")
        rows.append([gate["cell"], gate["function"], f"{gate['centroid'][0]:.3f}", f"{gate['centroid'][1]:.3f}",
                     gate["spare"] or "-", name or "-", "-" if distance is None else f"{distance:.3f}",
                     "-" if farthest is None else f"{farthest:.3f}", " ".join(gate["registers"])])
    print()
    if arguments.table:
        with open(arguments.table, "w") as out:
            out.write("gate\tkind\tcentroid_x_um\tcentroid_y_um\tspare\tnearest\tdistance_um\tfarthest_um\t"
                      "registers\n")
            for row in rows:
                out.write("\t".join(row) + "\n")

    unmapped = [gate for gate in gates if gate["spare"] is None]
    for gate in unmapped:
        name, distance = gate["nearest"]
        print(f"unmapped {gate['cell']} ({gate['function']}), "
              + ("no free spare of its kind" if name is None else f"nearest free {name} at {distance:.1f} um"))
    if unmapped:
        print(f"FAIL frame controller fix: {len(unmapped)} of {len(gates)} gates unmapped within "
              f"{arguments.reach:.1f} um")
        return 1
    largest = max(gate["distance"] for gate in gates)
    print(f"PASS frame controller fix: {len(gates)} gates on distinct spares, largest distance {largest:.1f} um "
          f"of {arguments.reach:.1f}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except MappingError as error:
        print(f"FAIL frame controller fix: {error}")
        sys.exit(2)
