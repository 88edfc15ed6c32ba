#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# band_distance.py : routing band cells to their nearest spares
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import sys

import spare_check
from spare_check import (KINDS, NOT_LOGIC, TIES, box, centre, find_tie_nets, find_used, pin_nets, read_def,
                         read_lef, read_spares, unreadable)

spare_check.FAIL_LABEL = "band distance"


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Distance from every routing band cell to its nearest spares.")
    parser.add_argument("def_file", metavar="DEF", help="routed DEF of the top with its spares")
    parser.add_argument("spare_list", metavar="SPARES", help="spare list of the top (TSV)")
    parser.add_argument("--lef", nargs="+", required=True, help="standard-cell and macro LEF files")
    parser.add_argument("--reach", type=float, default=30.0, help="Manhattan distance in um that a spare may lie")
    parser.add_argument("--exclude-used", metavar="CHANGED_DEF",
                        help="changed layout of the top whose used spares are not counted")
    parser.add_argument("--group", default="u_frame_ctrl.*", help="instances counted apart as well (pattern)")
    parser.add_argument("--table", help="TSV of the figures by kind")
    parser.add_argument("--sram-master", default="fakeram_*")
    parser.add_argument("--lane-master", default="ilv_lane")
    options = parser.parse_args()

    masters = read_lef(options.lef)
    units, components, nets = read_def(options.def_file)
    spares = read_spares(options.spare_list)
    for name, component in components.items():
        if component["master"] not in masters:
            unreadable(f"{options.def_file}: master {component['master']} of {name} is in no LEF")
    missing = sorted(name for name in spares if name not in components)
    if missing:
        unreadable(f"{len(missing)} listed spares are not in {options.def_file}, {missing[0]} first")

    # Band between the SRAM tops and the lane bottoms
    srams = [box(c, masters, units) for c in components.values()
             if fnmatch.fnmatchcase(c["master"], options.sram_master) and c["status"] != "UNPLACED"]
    lanes = [box(c, masters, units) for c in components.values()
             if fnmatch.fnmatchcase(c["master"], options.lane_master) and c["status"] != "UNPLACED"]
    if not srams or not lanes:
        unreadable(f"{options.def_file}: no placed {options.sram_master if not srams else options.lane_master} "
                   f"macro for the routing band")
    low, high = max(b[3] for b in srams), min(b[1] for b in lanes)
    if low >= high:
        unreadable(f"{options.def_file}: the SRAM tops ({low:.3f} um) are not below the lane bottoms ({high:.3f} um)")

    # Free spares: not joined to logic in the base, nor used by a change
    def used_in(cells, cell_nets):
        table = pin_nets(cell_nets)
        return set(find_used(spares, cells, masters, table, cell_nets,
                             find_tie_nets(spares, cells, masters, table)[0]))

    taken = used_in(components, nets)
    used = set()
    if options.exclude_used:
        _, changed, changed_nets = read_def(options.exclude_used)
        for name in spares:
            if (name not in changed or changed[name]["master"] != components[name]["master"]
                    or (changed[name]["x"], changed[name]["y"]) != (components[name]["x"], components[name]["y"])):
                unreadable(f"{name} is removed, sized or moved in {options.exclude_used}")
        used = used_in(changed, changed_nets)
        taken |= used
    points = {kind: [] for kind in KINDS}
    for name, spare in spares.items():
        if spare["kind"] not in TIES and name not in taken:
            points[spare["kind"]].append(centre(components[name], masters, units))
    empty = [kind for kind in KINDS if not points[kind]]
    if empty:
        unreadable(f"no free spare of kind {', '.join(empty)}")

    # Standard cells of the band
    cells = {}
    for name, component in components.items():
        master = masters[component["master"]]
        if (master["class"] != "CORE" or name.startswith("spare_") or master["name"].startswith(NOT_LOGIC)
                or component["status"] == "UNPLACED"):
            continue
        point = centre(component, masters, units)
        if low < point[1] < high:
            cells[name] = point
    if not cells:
        unreadable(f"{options.def_file}: no standard cell in the routing band")
    group = [name for name in cells if fnmatch.fnmatchcase(name, options.group)]

    # Nearest spare of each kind
    rows = []
    for kind in KINDS:
        distance = {name: min(abs(x - sx) + abs(y - sy) for sx, sy in points[kind])
                    for name, (x, y) in cells.items()}
        farthest = max(distance, key=distance.get)
        beyond = sum(1 for value in distance.values() if value > options.reach)
        group_largest = max((distance[name] for name in group), default=None)
        group_beyond = sum(1 for name in group if distance[name] > options.reach)
        rows.append((kind, len(points[kind]), distance[farthest], farthest, cells[farthest], beyond,
                     100.0 * beyond / len(cells), group_largest, group_beyond))

    print(f"band distance: {len(cells)} standard cells with their centre in the routing band "
          f"(y {low:.3f} to {high:.3f} um) of {options.def_file}, {len(group)} of them {options.group}")
    print(f"band distance: {sum(len(p) for p in points.values())} free spares"
          + (f", without the {len(used)} used in {options.exclude_used}" if options.exclude_used else "")
          + f", Manhattan distance between cell centres, reach {options.reach:.1f} um")
    print()
    print(f"{'kind':<6} {'spares':>6} {'largest_um':>10} {'beyond':>6} {'share_%':>7} "
          f"{'group_um':>8} {'g_beyond':>8}  farthest cell")
    for kind, count, largest, farthest, point, beyond, share, group_largest, group_beyond in rows:
        shown = "-" if group_largest is None else f"{group_largest:.1f}"
        print(f"{kind:<6} {count:>6} {largest:>10.1f} {beyond:>6} {share:>7.1f} {shown:>8} {group_beyond:>8}  "
              f"{farthest} at {point[0]:.2f} {point[1]:.2f}")
    print()
    if options.table:
        with open(options.table, "w") as out:
            out.write("kind\tfree_spares\tband_cells\tlargest_um\tfarthest_cell\tbeyond_reach\tbeyond_pct\t"
                      "group_cells\tgroup_largest_um\tgroup_beyond_reach\n")
            for kind, count, largest, farthest, point, beyond, share, group_largest, group_beyond in rows:
                out.write("\t".join([kind, str(count), str(len(cells)), f"{largest:.3f}", farthest, str(beyond),
                                     f"{share:.2f}", str(len(group)),
                                     "-" if group_largest is None else f"{group_largest:.3f}",
                                     str(group_beyond)]) + "\n")
    worst = max(rows, key=lambda row: row[6])
    print(f"band distance: {len(cells)} band cells, largest share beyond {options.reach:.1f} um {worst[6]:.1f}% "
          f"({worst[0]}), largest distance {max(row[2] for row in rows):.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
