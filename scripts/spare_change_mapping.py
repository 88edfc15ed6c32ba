#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_change_mapping.py : dry mapping of a new control bit or ID
# ----------------------------------------------------------------------------

import argparse
import re
import sys

from spare_mapping import (AND_CAPABLE, SUBSTITUTES, TIE_KINDS, Design, MappingError, assign, exclude_used,
                           manhattan, natural, nearest_free, read_spares, register_key)

# The flop and the AO22 as a 2:1 multiplexer are whole spares of their own
# kind. AO21 is the AO22 with one input tied high.
KINDS_FOR = dict(SUBSTITUTES, flop=[("flop", {})], mux=[("ao22", {})])


# ============================================================================
# Gates of each change
# ============================================================================
# Each gate stands beside the registers that it serves, by RTL name
def new_control_bit(bit):
    strobe = rf"u_regfile\.write_strobe\[{bit // 8}\]"
    address = r"u_regfile\.write_address\[\d+\]"
    data = rf"u_regfile\.write_data\[{bit}\]"
    read = rf"u_regfile\.s_axi_rdata\[{bit}\]"
    return [
        ("write enable",   "and2", [address, strobe]),
        ("select inverse", "inv",  [address, strobe]),
        ("multiplexer",    "mux",  [data]),
        ("reset",          "and2", [data]),
        ("control flop",   "flop", [data, read]),
        ("output inverse", "inv",  [data, read]),
        ("read-back",      "ao21", [read, r"u_regfile\.read_address\[\d+\]"]),
    ]


def changed_id(old, new):
    """A bit that goes to 1 is ORed in at its read data register's D by an
    AO21, and a bit that goes to 0 is masked there by an AND2 with the
    inverse of the ID select."""
    gates = []
    for bit in range(32):
        if (old ^ new) >> bit & 1 == 0:
            continue
        read = rf"u_regfile\.s_axi_rdata\[{bit}\]"
        address = r"u_regfile\.read_address\[\d+\]"
        if new >> bit & 1:
            gates.append((f"ID bit {bit} set", "ao21", [read, address]))
        else:
            gates.append((f"ID bit {bit} select", "inv", [read, address]))
            gates.append((f"ID bit {bit} clear", "and2", [read]))
    if not gates:
        raise MappingError(f"ID 0x{old:08X} and 0x{new:08X} are equal")
    return gates


def make_gates(base, plan):
    registers = {}
    for name in base.cells:
        if base.is_register(name):
            registers.setdefault(register_key(name), []).append(name)
    gates = []
    for label, function, patterns in plan:
        served = []
        for pattern in patterns:
            found = sorted((key for key in registers if re.fullmatch(pattern, key)), key=natural)
            if not found:
                raise MappingError(f"no register of {base.path} matches {pattern}")
            served += found
        points = [base.location(instance) for key in served for instance in registers[key]]
        centroid = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        gates.append({"cell": label, "function": function, "registers": served, "points": points,
                      "centroid": centroid, "phase": 0, "spare": None, "distance": None})
    return gates


# ============================================================================
# Spares taken before
# ============================================================================
def take_mapped(tables, spares):
    """Spares that earlier mappings chose, from the spare column of their
    tables"""
    taken = {}
    for path in tables:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise MappingError(f"cannot read {path}: {error.strerror}")
        if not lines or "spare" not in lines[0].split("\t"):
            raise MappingError(f"{path}: no spare column")
        header = lines[0].split("\t")
        column = header.index("spare")
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            if len(fields) != len(header):
                raise MappingError(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
            name = fields[column]
            if name == "-":
                continue
            if name not in spares:
                raise MappingError(f"{path}:{number}: {name} is no spare of the base")
            if name in taken:
                raise MappingError(f"{path}:{number}: {name} is taken twice")
            taken[name] = path
            spares[name]["free"] = False
    return taken


def count_free(spares, skip=()):
    counts = {}
    for name, spare in spares.items():
        if spare["kind"] not in TIE_KINDS and spare["free"] and name not in skip:
            key = (spare["kind"], spare["region"])
            counts[key] = counts.get(key, 0) + 1
    return counts


def report_reserve(spares, before, after, label):
    kinds = sorted({spare["kind"] for spare in spares.values() if spare["kind"] not in TIE_KINDS})
    groups = [(kind, [kind]) for kind in kinds]
    groups += [("and2 and ao22", [kind for kind in kinds if kind in AND_CAPABLE]),
               ("others", [kind for kind in kinds if kind not in AND_CAPABLE])]
    header = "".join(f" {column:>7}" for column in ("before", "used", "left"))
    print(f"spares free before and after {label}")
    print(f"{'':<14}  {' pool ':-^23}  {' grid ':-^23}")
    print(f"{'kind':<14} {header} {header}")
    for name, members in groups:
        line = f"{name:<14}"
        for region in ("pool", "grid"):
            free_before = sum(before.get((kind, region), 0) for kind in members)
            free_after = sum(after.get((kind, region), 0) for kind in members)
            line += " " + "".join(f" {figure:>7}" for figure in (free_before, free_before - free_after, free_after))
        print(line)
    print()


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Dry mapping of a new control bit or a changed ID onto a base.")
    parser.add_argument("change", choices=["control-bit", "id"])
    parser.add_argument("base_def", help="routed DEF of the base with its spares")
    parser.add_argument("spare_list", help="spare list of the base (TSV)")
    parser.add_argument("--reach", type=float, default=30.0,
                        help="largest Manhattan distance in um from a spare to its registers' centroid")
    parser.add_argument("--pool", default=r"p\d+", help="cluster names of the pool (regular expression)")
    parser.add_argument("--bit", type=int, default=3, help="bit of CTRL that the new control bit takes")
    parser.add_argument("--id-from", type=lambda text: int(text, 0), default=0x494C5603)
    parser.add_argument("--id-to", type=lambda text: int(text, 0), default=0x494C5604)
    parser.add_argument("--taken", action="append", default=[], metavar="TABLE",
                        help="table of an earlier mapping whose spares are not free, once per table")
    parser.add_argument("--exclude-used", metavar="CHANGED_DEF",
                        help="changed layout of the base whose used spares are not free")
    parser.add_argument("--table", help="TSV of every gate and its spare")
    arguments = parser.parse_args()

    if arguments.change == "control-bit":
        if not 0 <= arguments.bit < 32:
            raise MappingError(f"CTRL has no bit {arguments.bit}")
        plan = new_control_bit(arguments.bit)
        title = f"new control bit (CTRL bit {arguments.bit})"
    else:
        plan = changed_id(arguments.id_from, arguments.id_to)
        title = f"changed ID (0x{arguments.id_from:08X} to 0x{arguments.id_to:08X})"
    for _, function, _ in plan:
        if function not in KINDS_FOR:
            raise MappingError(f"no spare kind builds a {function}")

    base = Design(arguments.base_def)
    spares = read_spares(arguments.spare_list, base, arguments.pool)
    used = exclude_used(Design(arguments.exclude_used), spares) if arguments.exclude_used else {}
    taken_before = take_mapped(arguments.taken, spares)
    before = count_free(spares)
    gates = make_gates(base, plan)
    taken = assign(gates, spares, arguments.reach, KINDS_FOR)

    print(f"{title}: {len(gates)} gates on {sum(before.values())} free spares of {base.path}"
          + (f", without the {len(used)} used in {arguments.exclude_used}" if used else "")
          + (f", without the {len(taken_before)} taken in {' '.join(arguments.taken)}" if taken_before else "")
          + f", reach {arguments.reach:.1f} um (Manhattan, spare to its registers' centroid)")
    print()
    print(f"{'gate':<16} {'kind':<5} {'centroid_um':>15} {'spare':<20} {'region':<6} {'distance_um':>11} "
          f"{'farthest_um':>11}  registers")
    rows = []
    for gate in gates:
        if gate["spare"] is not None:
            name, distance = gate["spare"], gate["distance"]
        else:
            nearest = nearest_free(gate, spares, taken, KINDS_FOR)
            name, distance = (None, None) if nearest is None else (nearest[1], nearest[0])
        gate["nearest"] = (name, distance)
        farthest = None
        region = "-"
        if name is not None:
            spare = spares[name]
            region = spare["region"]
            farthest = max(manhattan((spare["x"], spare["y"]), point) for point in gate["points"])
        shown = "-" if name is None else (name if gate["spare"] else f"({name})")
        served = gate["registers"] if len(gate["registers"]) <= 3 else \
            gate["registers"][:2] + [f"and {len(gate['registers']) - 2} more"]
        print(f"{gate['cell']:<16} {gate['function']:<5} {gate['centroid'][0]:>7.2f} {gate['centroid'][1]:>7.2f} "
              f"{shown:<20} {region:<6} {'-' if distance is None else f'{distance:.1f}':>11} "
              f"{'-' if farthest is None else f'{farthest:.1f}':>11}  {' '.join(served)}")
        rows.append([gate["cell"], gate["function"], f"{gate['centroid'][0]:.3f}", f"{gate['centroid'][1]:.3f}",
                     gate["spare"] or "-", spares[name]["kind"] if gate["spare"] else "-", region,
                     "-" if distance is None else f"{distance:.3f}",
                     "-" if farthest is None else f"{farthest:.3f}", " ".join(gate["registers"])])
    print()
    if arguments.table:
        with open(arguments.table, "w") as out:
            out.write("gate\tfunction\tcentroid_x_um\tcentroid_y_um\tspare\tkind\tregion\tdistance_um\t"
                      "farthest_um\tregisters\n")
            for row in rows:
                out.write("\t".join(row) + "\n")
    report_reserve(spares, before, count_free(spares, taken), f"the {title}")

    unmapped = [gate for gate in gates if gate["spare"] is None]
    for gate in unmapped:
        name, distance = gate["nearest"]
        print(f"unmapped {gate['cell']} ({gate['function']}), "
              + ("no free spare of its kind" if name is None else f"nearest free {name} at {distance:.1f} um"))
    if unmapped:
        print(f"FAIL {title}: {len(unmapped)} of {len(gates)} gates unmapped within {arguments.reach:.1f} um")
        return 1
    largest = max(gate["distance"] for gate in gates)
    print(f"PASS {title}: {len(gates)} gates on distinct spares, largest distance {largest:.1f} um "
          f"of {arguments.reach:.1f}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except MappingError as error:
        print(f"FAIL spare change mapping: {error}")
        sys.exit(2)
