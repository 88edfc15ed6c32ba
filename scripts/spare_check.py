#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_check.py : spare cells of a routed level against their list
# ----------------------------------------------------------------------------
"""Usage: spare_check.py LEVEL DEF SPARES CLUSTERS --lef LEF... [options]

LEVEL     lane or top
DEF       the level's final DEF
SPARES    the spare list written where the spares were made
CLUSTERS  the cluster table written with it
"""
import argparse
import fnmatch
import itertools
import math
import re
import sys

KINDS = ["inv", "buf", "nand2", "nor2", "and2", "aoi22", "oai22", "ao22", "xor2", "flop"]
TIES = {"tielo": "TIELO", "tiehi": "TIEHI"}
AND_CAPABLE = {"and2", "ao22"}
FLOP_LOW_PINS = ["CLK", "D", "SE", "SI"]
NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP")
ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
           "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
SPARE_NAME = re.compile(r"^spare_([A-Za-z0-9]+)_([a-z0-9]+)_([0-9]+)$")
TIE_LEVELS = {"tielo": 0, "tiehi": 1}
# Combinational spare kinds by input pins and output value
KIND_FUNCTIONS = {
    "inv":   (("A",), lambda a: not a),
    "buf":   (("A",), lambda a: a),
    "nand2": (("A", "B"), lambda a, b: not (a and b)),
    "nor2":  (("A", "B"), lambda a, b: not (a or b)),
    "and2":  (("A", "B"), lambda a, b: a and b),
    "aoi22": (("A1", "A2", "B1", "B2"), lambda a1, a2, b1, b2: not ((a1 and a2) or (b1 and b2))),
    "oai22": (("A1", "A2", "B1", "B2"), lambda a1, a2, b1, b2: not ((a1 or a2) and (b1 or b2))),
    "ao22":  (("A1", "A2", "B1", "B2"), lambda a1, a2, b1, b2: (a1 and a2) or (b1 and b2)),
    "xor2":  (("A", "B"), lambda a, b: a != b),
}
SPARE_HEADER = ["instance", "master", "x_um", "y_um", "orient", "status", "dont_touch"]
CLUSTER_HEADER = ["cluster", "region", "x_um", "y_um", "cells"]
DETAIL_LINES = 12
# Scripts that read through this one fail under their own name
FAIL_LABEL = "spares"


def unreadable(message):
    print(f"FAIL {FAIL_LABEL}: {message}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        unreadable(f"cannot read {path}: {error}")


# ============================================================================
# LEF masters
# ============================================================================
def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        skip = None
        found = 0
        for number, line in enumerate(read_lines(path), 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if skip:
                if words[0] == "END" and words[1:2] == [skip]:
                    skip = None
                continue
            if master is None:
                if words[0] == "PROPERTYDEFINITIONS":
                    skip = "PROPERTYDEFINITIONS"
                elif words[0] == "MACRO" and len(words) == 2:
                    master = {"name": words[1], "class": "", "size": None, "inputs": [], "outputs": []}
                continue
            if pin is not None:
                if words[0] == "DIRECTION" and len(words) > 1:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and len(words) > 1:
                    pin["use"] = words[1]
                elif words[0] == "END" and words[1:2] == [pin["name"]]:
                    if pin["use"] not in ("POWER", "GROUND"):
                        if pin["direction"] == "INPUT":
                            master["inputs"].append(pin["name"])
                        elif pin["direction"] in ("OUTPUT", "INOUT"):
                            master["outputs"].append(pin["name"])
                    pin = None
                continue
            if words[0] == "CLASS" and len(words) > 1:
                master["class"] = words[1]
            elif words[0] == "SIZE":
                try:
                    if len(words) < 4 or words[2] != "BY":
                        raise ValueError
                    master["size"] = (float(words[1]), float(words[3]))
                except ValueError:
                    unreadable(f"{path}:{number}: unparsed SIZE line: {line.strip()}")
            elif words[0] == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": "", "use": "SIGNAL"}
            elif words[0] == "END" and words[1:2] == [master["name"]]:
                if master["size"] is None:
                    unreadable(f"{path}:{number}: macro {master['name']} has no SIZE")
                masters[master["name"]] = master
                master = None
                found += 1
        if master is not None or skip:
            unreadable(f"{path}: ends inside {master['name'] if master else skip}")
        if found == 0:
            unreadable(f"{path}: no macro")
    return masters


# ============================================================================
# DEF components and nets
# ============================================================================
def parse_component(words, path, number):
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        unreadable(f"{path}:{number}: unparsed component: {' '.join(words)}")
    component = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
    for index in range(3, len(words) - 1):
        keyword = words[index]
        if words[index - 1] != "+":
            continue
        if keyword == "UNPLACED":
            component["status"] = keyword
        elif keyword in ("PLACED", "FIXED", "COVER"):
            try:
                if words[index + 1] != "(" or words[index + 4] != ")" or words[index + 5] not in ORIENTS.values():
                    raise ValueError
                component["x"] = int(words[index + 2])
                component["y"] = int(words[index + 3])
            except (ValueError, IndexError):
                unreadable(f"{path}:{number}: unparsed placement: {' '.join(words)}")
            component["status"] = keyword
            component["orient"] = words[index + 5]
    if component["status"] is None:
        unreadable(f"{path}:{number}: component without placement status: {' '.join(words)}")
    return unescape(words[1]), component


def read_def(path):
    lines = read_lines(path)
    units = None
    components = {}
    nets = {}
    declared = {}
    section = None
    pending = []
    pending_line = 0
    net = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue

        if section is None:
            if words[0] == "UNITS" and len(words) >= 4 and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                if len(words) != 3 or not words[1].isdigit():
                    unreadable(f"{path}:{number}: unparsed section header: {line.strip()}")
                section = words[0]
                declared[section] = int(words[1])
            continue

        if words[:2] == ["END", section]:
            if pending or net is not None:
                unreadable(f"{path}:{number}: {section} ends inside a record")
            section = None
            continue

        # Components
        if section == "COMPONENTS":
            if not pending:
                pending_line = number
            pending.extend(words)
            if pending[-1] == ";":
                name, component = parse_component(pending, path, pending_line)
                components[name] = component
                pending = []
            continue

        # Net connections, up to the first property
        if net is None:
            if words[0] != "-" or len(words) < 2:
                unreadable(f"{path}:{number}: unparsed net record: {line.strip()}")
            net = {"name": unescape(words[1]), "pins": [], "collecting": True, "group": None}
            words = words[2:]
            pending_line = number
        if net["collecting"]:
            for word in words:
                if word == ";":
                    net["collecting"] = False
                    break
                if net["group"] is not None:
                    if word == ")":
                        if len(net["group"]) < 2:
                            unreadable(f"{path}:{number}: unparsed connection in net {net['name']}")
                        net["pins"].append((unescape(net["group"][0]), unescape(net["group"][1])))
                        net["group"] = None
                    elif word == "(":
                        unreadable(f"{path}:{number}: unparsed connection in net {net['name']}")
                    else:
                        net["group"].append(word)
                elif word == "(":
                    net["group"] = []
                elif word.startswith("+"):
                    net["collecting"] = False
                    break
                else:
                    unreadable(f"{path}:{number}: unparsed token {word!r} in net {net['name']}")
        if words and words[-1] == ";":
            if net["group"] is not None:
                unreadable(f"{path}:{pending_line}: net {net['name']} ends inside a connection")
            nets[net["name"]] = net["pins"]
            net = None

    if section is not None:
        unreadable(f"{path}: ends inside {section}")
    if units is None:
        unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    for section, count in (("COMPONENTS", len(components)), ("NETS", len(nets))):
        if section not in declared:
            unreadable(f"{path}: no {section} section")
        if declared[section] != count:
            unreadable(f"{path}: {section} declares {declared[section]} records and holds {count}")
    return units, components, nets


# ============================================================================
# Spare list and cluster table
# ============================================================================
def read_table(path, header):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != header:
        unreadable(f"{path}: header is not {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(header):
            unreadable(f"{path}:{number}: unparsed line: {line}")
        rows.append((number, fields))
    return rows


def read_spares(path):
    spares = {}
    for number, fields in read_table(path, SPARE_HEADER):
        name, master, x, y, orient, status, dont_touch = fields
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in KINDS + list(TIES):
            unreadable(f"{path}:{number}: {name} is not a spare name of a known kind")
        if orient not in ORIENTS or dont_touch not in ("0", "1"):
            unreadable(f"{path}:{number}: unparsed line: {chr(9).join(fields)}")
        try:
            location = (float(x), float(y))
        except ValueError:
            unreadable(f"{path}:{number}: unparsed location: {chr(9).join(fields)}")
        if name in spares:
            unreadable(f"{path}:{number}: {name} is listed twice")
        spares[name] = {"master": master, "location": location, "orient": ORIENTS[orient],
                        "dont_touch": dont_touch == "1", "cluster": match.group(1), "kind": match.group(2)}
    if not spares:
        unreadable(f"{path}: no spares")
    return spares


def read_clusters(path):
    clusters = {}
    for number, fields in read_table(path, CLUSTER_HEADER):
        name, region, x, y, cells = fields
        try:
            clusters[name] = {"region": region, "planned": (float(x), float(y)), "cells": int(cells)}
        except ValueError:
            unreadable(f"{path}:{number}: unparsed line: {chr(9).join(fields)}")
    if not clusters:
        unreadable(f"{path}: no clusters")
    return clusters


# ============================================================================
# Results
# ============================================================================
class Results:
    def __init__(self):
        self.failures = 0

    def check(self, rule, problems, summary, failed=False):
        for problem in problems[:DETAIL_LINES]:
            print(f"FAIL {rule}: {problem}")
        if len(problems) > DETAIL_LINES:
            print(f"FAIL {rule}: and {len(problems) - DETAIL_LINES} more")
        failed = failed or bool(problems)
        print(f"{'FAIL' if failed else 'PASS'} {rule}: {summary}")
        self.failures += failed


def box(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x0 = component["x"] / units
    y0 = component["y"] / units
    return x0, y0, x0 + width, y0 + height


def centre(component, masters, units):
    x0, y0, x1, y1 = box(component, masters, units)
    return (x0 + x1) / 2.0, (y0 + y1) / 2.0


def nearest(point, centres):
    best = None
    for name, (x, y) in centres.items():
        distance = math.hypot(point[0] - x, point[1] - y)
        if best is None or distance < best[0]:
            best = (distance, name)
    return best


# Spares of the DEF by region and kind
def print_table(components, clusters, used):
    regions = []
    for cluster in clusters.values():
        if cluster["region"] not in regions:
            regions.append(cluster["region"])
    columns = KINDS + ["ties", "cells"]
    rows = regions + ["unknown", "all"] + ([] if used is None else ["used"])
    counts = {region: dict.fromkeys(columns, 0) for region in rows}
    for name in components:
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in KINDS + list(TIES):
            continue
        region = clusters[match.group(1)]["region"] if match.group(1) in clusters else "unknown"
        for row in (region, "all"):
            counts[row]["ties" if match.group(2) in TIES else match.group(2)] += 1
            counts[row]["cells"] += 1
    for name in used or {}:
        counts["used"][SPARE_NAME.match(name).group(2)] += 1
        counts["used"]["cells"] += 1
    print(f"{'region':<10}" + "".join(f"{column:>7}" for column in columns))
    for region, row in counts.items():
        if region != "unknown" or row["cells"]:
            print(f"{region:<10}" + "".join(f"{row[column]:>7}" for column in columns))


def pin_nets(nets):
    table = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            table[(instance, pin)] = net
    return table


def find_tie_nets(spares, components, masters, pin_net):
    tie_nets = {}
    problems = []
    for name, spare in spares.items():
        if spare["kind"] not in TIES or name not in components:
            continue
        master = masters[components[name]["master"]]
        if not master["name"].startswith(TIES[spare["kind"]]):
            problems.append(f"{name} is a {master['name']}, not a {TIES[spare['kind']]} cell")
        for pin in master["outputs"]:
            if (name, pin) in pin_net:
                tie_nets[pin_net[(name, pin)]] = (spare["cluster"], spare["kind"], name)
    return tie_nets, problems


# A spare is in use once an input leaves the tie nets or an output drives a
# net. A floating input alone does not make it used.
def find_used(spares, components, masters, pin_net, nets, tie_nets):
    used = {}
    for name, spare in sorted(spares.items()):
        if spare["kind"] in TIES or name not in components:
            continue
        master = masters[components[name]["master"]]
        connections = {pin: pin_net.get((name, pin)) for pin in master["inputs"] + master["outputs"]}
        if (any(connections[pin] is not None and connections[pin] not in tie_nets for pin in master["inputs"])
                or any(connections[pin] is not None and len(nets[connections[pin]]) > 1
                       for pin in master["outputs"])):
            used[name] = connections
    return used


def tie_faults(kind, connections, tie_nets):
    """Inputs still tied that hold the output constant or mask a connected
    input. An AO22 with a pair tied low still works as an AND2."""
    pins, function = KIND_FUNCTIONS[kind]
    tied = {pin: TIE_LEVELS[tie_nets[connections[pin]][1]] for pin in pins if connections[pin] in tie_nets}
    if not tied:
        return []
    free = [pin for pin in pins if pin not in tied and connections[pin] is not None]
    results = {}
    for values in itertools.product((0, 1), repeat=len(free)):
        levels = dict(tied, **dict(zip(free, values)))
        results[values] = bool(function(*(levels.get(pin, 0) for pin in pins)))
    tie_names = sorted({connections[pin] for pin in tied})
    on_tie = (f"input {', '.join(tied)} {'is' if len(tied) == 1 else 'are'} still on tie "
              f"net{'s' if len(tie_names) > 1 else ''} {', '.join(tie_names)}")
    if len(set(results.values())) == 1:
        return [f"{on_tie}, so its output is constant {int(next(iter(results.values())))}"]
    faults = []
    for index, pin in enumerate(free):
        if all(results[values] == results[values[:index] + (1 - values[index],) + values[index + 1:]]
               for values in results):
            faults.append(f"{on_tie}, so its output no longer depends on {pin}")
    return faults


# ============================================================================
# Reach of every kind from every logic cell
# ============================================================================
# Physical-only cells have no logic that a change could reach, and tie cells
# only hold a constant, so neither is judged
PHYSICAL_ONLY = {"tap": ("TAPCELL",), "fill": ("FILLER",), "decap": ("DECAP",), "tie": ("TIEHI", "TIELO")}


def check_reach_all(options, results, spares, components, masters, units, nets, pin_net, tie_nets, used):
    # A spare whose output drives a net or whose input left its tie net is
    # taken, in a base as in a changed layout
    taken = set(used) | set(find_used(spares, components, masters, pin_net, nets, tie_nets))
    free = {kind: [] for kind in KINDS}
    for name, spare in sorted(spares.items()):
        if spare["kind"] in KINDS and name in components and name not in taken:
            free[spare["kind"]].append(name)
    empty = [kind for kind in KINDS if not free[kind]]
    if empty:
        unreadable(f"no free spare of kind {', '.join(empty)}")

    left_out = dict.fromkeys(list(PHYSICAL_ONLY) + ["spare"], 0)
    cells = []
    unplaced = []
    for name, component in sorted(components.items()):
        master = masters[component["master"]]
        if master["class"] != "CORE":
            continue
        group = next((group for group, prefixes in PHYSICAL_ONLY.items()
                      if master["name"].startswith(prefixes)), None)
        if name.startswith("spare_"):
            group = "spare"
        if group is not None:
            left_out[group] += 1
        elif component["status"] == "UNPLACED":
            unplaced.append(name)
        else:
            cells.append(name)
    if not cells:
        unreadable(f"{options.def_file}: no placed logic cell")
    points = [centre(components[name], masters, units) for name in cells]
    print(f"INFO spare reach by kind: {len(cells)} placed logic cells judged, left out "
          + ", ".join(f"{count} {group}" for group, count in left_out.items())
          + f" cells; {len(taken)} spares taken, distance between cell centres")

    print(f"{'kind':<6} {'free':>5} {'largest_um':>10} {'manhattan_um':>12} {'beyond':>6} {'share_%':>7}  "
          f"farthest cell and its nearest free spare")
    problems = [f"{name} is not placed" for name in unplaced]
    largest = (0.0, None, None)
    beyond_any = set()
    columns = {}
    for kind in KINDS:
        targets = [(centre(components[name], masters, units), name) for name in free[kind]]
        distance = []
        manhattan = 0.0
        for x, y in points:
            squared, name = min(((x - sx) ** 2 + (y - sy) ** 2, name) for (sx, sy), name in targets)
            distance.append((math.sqrt(squared), name))
            manhattan = max(manhattan, min(abs(x - sx) + abs(y - sy) for (sx, sy), _ in targets))
        worst = max(range(len(cells)), key=lambda index: distance[index][0])
        beyond = [index for index, (value, _) in enumerate(distance) if value > options.reach_all]
        beyond_any.update(beyond)
        share = 100.0 * len(beyond) / len(cells)
        cell = cells[worst]
        print(f"{kind:<6} {len(free[kind]):>5} {distance[worst][0]:>10.2f} {manhattan:>12.2f} "
              f"{len(beyond):>6} {share:>7.2f}  {cell} at {points[worst][0]:.2f} {points[worst][1]:.2f} um "
              f"-> {distance[worst][1]}")
        if beyond:
            problems.append(f"{len(beyond)} cells ({share:.2f}%) lie more than {options.reach_all} um from "
                            f"every free {kind}, {cell} {distance[worst][0]:.2f} um")
        if distance[worst][0] > largest[0]:
            largest = (distance[worst][0], kind, cell)
        columns[kind] = distance
    if options.reach_table:
        with open(options.reach_table, "w") as table:
            table.write("cell\tx_um\ty_um\t" + "\t".join(f"{kind}_um" for kind in KINDS) + "\n")
            for index, name in enumerate(cells):
                table.write(f"{name}\t{points[index][0]:.3f}\t{points[index][1]:.3f}\t"
                            + "\t".join(f"{columns[kind][index][0]:.3f}" for kind in KINDS) + "\n")
    results.check("spare reach by kind", problems,
                  f"largest distance {largest[0]:.2f} um (Euclidean, {largest[1]} from {largest[2]}), "
                  f"{len(beyond_any)} of {len(cells)} placed logic cells beyond {options.reach_all} um "
                  f"of some kind, limit {options.reach_all} um")


# ============================================================================
# Clusters of the routing band
# ============================================================================
def check_band_clusters(options, results, spares, clusters, components, centres, used):
    # Spacing and row are judged on the plan's centres. The cells of a
    # cluster snap to sites and rows around that centre, so the centre of
    # its placed cells may stand a little off it, by at most band_offset_um.
    # Snapping can also take two neighbours farther apart than planned, so
    # with band_placed the spacing is judged again between placed centres.
    low, high = options.band_y
    band = sorted((name for name, cluster in clusters.items() if cluster["region"] == options.band_region),
                  key=lambda name: clusters[name]["planned"][0])
    problems = []
    placed_problems = []
    widest_placed = None
    if not band:
        problems.append(f"no cluster of region {options.band_region} in {options.cluster_table}")
    print(f"{'cluster':<8} {'planned_um':>15} {'placed_um':>15} {'offset_um':>9} {'inv':>4} {'free_inv':>8} "
          f"{'gap_um':>7} {'placed_gap_um':>13}")
    previous = None
    for name in band:
        if name not in centres:
            problems.append(f"cluster {name} has no spare placed")
            continue
        x, y = clusters[name]["planned"]
        placed_x, placed_y = centres[name]
        offset = math.hypot(placed_x - x, placed_y - y)
        inverters = [spare for spare, data in spares.items()
                     if data["cluster"] == name and data["kind"] == "inv" and spare in components]
        free = [spare for spare in inverters if spare not in used]
        gap = None
        placed_gap = None
        if previous is not None:
            gap = math.hypot(x - clusters[previous]["planned"][0], y - clusters[previous]["planned"][1])
            placed_gap = math.hypot(placed_x - centres[previous][0], placed_y - centres[previous][1])
        print(f"{name:<8} {x:>7.2f} {y:>7.2f} {placed_x:>7.2f} {placed_y:>7.2f} {offset:>9.2f} {len(inverters):>4} "
              f"{len(free):>8} {'-' if gap is None else f'{gap:.2f}':>7} "
              f"{'-' if placed_gap is None else f'{placed_gap:.2f}':>13}")
        if not low <= y <= high:
            problems.append(f"cluster {name} is centred at y {y:.2f} um, outside the band (y {low} to {high} um)")
        if offset > options.band_offset_um:
            problems.append(f"cluster {name} is placed {offset:.2f} um off its centre, more than "
                            f"{options.band_offset_um} um")
        if gap is not None and gap > options.band_spacing_um:
            problems.append(f"clusters {previous} and {name} are {gap:.2f} um apart, more than "
                            f"{options.band_spacing_um} um")
        if placed_gap is not None:
            if widest_placed is None or placed_gap > widest_placed[0]:
                widest_placed = (placed_gap, previous, name)
            if placed_gap > options.band_spacing_um:
                placed_problems.append(f"clusters {previous} and {name} have placed centres {placed_gap:.2f} um "
                                       f"apart, more than {options.band_spacing_um} um")
        if len(free) < options.band_inverters:
            problems.append(f"cluster {name} has {len(free)} free inverters, fewer than {options.band_inverters}")
        previous = name
    results.check("band clusters", problems,
                  f"{len(band)} clusters of region {options.band_region}, centres within y {low} to {high} um, "
                  f"at most {options.band_spacing_um} um apart and placed within {options.band_offset_um} um "
                  f"of them, at least {options.band_inverters} free inverters each")

    # Placed centres, from the DEF, which the spare list check holds to the list
    if options.band_placed:
        if widest_placed is None:
            placed_problems.append(f"fewer than two clusters of region {options.band_region} are placed")
            summary = "no pair of placed band clusters to judge"
        else:
            summary = (f"largest distance between neighbouring placed centres {widest_placed[0]:.2f} um "
                       f"({widest_placed[1]} to {widest_placed[2]}), limit {options.band_spacing_um} um")
        results.check("band placed spacing", placed_problems, summary)


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a routed level against their list.")
    parser.add_argument("level", choices=["lane", "top"])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("spare_list", metavar="SPARES")
    parser.add_argument("cluster_table", metavar="CLUSTERS")
    parser.add_argument("--lef", nargs="+", required=True, help="standard-cell and macro LEF files")
    parser.add_argument("--lane-reach-um", type=float, default=20.0)
    parser.add_argument("--grid-reach-um", type=float, default=21.2)
    parser.add_argument("--share-pct", type=float, default=1.5)
    parser.add_argument("--pool-reach-um", type=float, default=15.0)
    parser.add_argument("--pool-and", type=int, default=64)
    parser.add_argument("--pool-other", type=int, default=25)
    parser.add_argument("--pool-near", nargs="+", default=["u_event_counters.*", "u_regfile.*"])
    parser.add_argument("--sram-master", default="fakeram_*")
    parser.add_argument("--lane-master", default="ilv_lane")
    parser.add_argument("--changed", action="store_true",
                        help="a metal-only change of the level, in which spares may be used")
    parser.add_argument("--used-table", help="TSV of the used spares' pins and nets (with --changed)")
    parser.add_argument("--reach-all", type=float, metavar="UM",
                        help="largest distance from every placed logic cell to a free spare of each kind")
    parser.add_argument("--reach-table", help="TSV of every cell's distance by kind (with --reach-all)")
    parser.add_argument("--band-clusters", action="store_true",
                        help="the clusters of the routing band against their row, spacing and inverters")
    parser.add_argument("--band-region", default="band")
    parser.add_argument("--band-y", type=float, nargs=2, default=[92.0, 110.0], metavar=("LOW", "HIGH"))
    parser.add_argument("--band-spacing-um", type=float, default=30.0)
    parser.add_argument("--band-offset-um", type=float, default=2.0,
                        help="largest distance of a band cluster's placed cells' centre from its planned centre")
    parser.add_argument("--band-inverters", type=int, default=2)
    parser.add_argument("--band-placed", action="store_true",
                        help="judge the band clusters' spacing on their placed cells' centres too")
    options = parser.parse_args()

    masters = read_lef(options.lef)
    units, components, nets = read_def(options.def_file)
    spares = read_spares(options.spare_list)
    clusters = read_clusters(options.cluster_table)
    for name, component in components.items():
        if component["master"] not in masters:
            unreadable(f"{options.def_file}: master {component['master']} of {name} is in no LEF")

    pin_net = pin_nets(nets)
    tie_nets, tie_problems = find_tie_nets(spares, components, masters, pin_net)
    used = find_used(spares, components, masters, pin_net, nets, tie_nets) if options.changed else None

    print_table(components, clusters, used)
    results = Results()

    # ------------------------------------------------------------------------
    # Spares as listed
    # ------------------------------------------------------------------------
    problems = []
    in_def = {}
    for name, spare in sorted(spares.items()):
        component = components.get(name)
        if component is None:
            problems.append(f"{name} is listed but not in the DEF")
            continue
        x, y = spare["location"]
        if component["master"] != spare["master"]:
            problems.append(f"{name} is {component['master']} in the DEF, {spare['master']} in the list")
        if component["status"] != "FIXED":
            problems.append(f"{name} is {component['status']}, not FIXED")
        elif (abs(component["x"] / units - x) > 0.0005 or abs(component["y"] / units - y) > 0.0005
              or component["orient"] != spare["orient"]):
            problems.append(f"{name} is at {component['x'] / units:.3f} {component['y'] / units:.3f} "
                            f"{component['orient']}, listed at {x:.3f} {y:.3f} {spare['orient']}")
        if spare["dont_touch"] != (spare["kind"] != "flop"):
            problems.append(f"{name} is listed with dont_touch {int(spare['dont_touch'])}")
        in_def[spare["cluster"]] = in_def.get(spare["cluster"], 0) + 1
    for name in sorted(components):
        if name.startswith("spare_") and name not in spares:
            problems.append(f"{name} is in the DEF but not in the list")
    for cluster in sorted(set(in_def) | set(clusters)):
        count = in_def.get(cluster, 0)
        if cluster not in clusters:
            problems.append(f"cluster {cluster} has {count} spares in the DEF and is not in the cluster table")
        elif count != clusters[cluster]["cells"]:
            problems.append(f"cluster {cluster} has {count} spares in the DEF, {clusters[cluster]['cells']} "
                            f"in the cluster table")
    results.check("spare list", problems,
                  f"{sum(in_def.values())} of {len(spares)} listed spares in the DEF, in {len(clusters)} clusters")

    # ------------------------------------------------------------------------
    # Ties and open outputs
    # ------------------------------------------------------------------------
    problems = list(tie_problems)
    used = used or {}
    free_names = [name for name, spare in spares.items()
                  if spare["kind"] not in TIES and name in components and name not in used]
    logic_ties = []
    for net, (cluster, kind, driver) in sorted(tie_nets.items()):
        for instance, pin in nets[net]:
            if instance == "PIN":
                problems.append(f"tie net {net} of cluster {cluster} reaches port {pin}")
            elif options.changed and instance not in spares:
                # A change may rewire a logic input to a tie (a changed ID bit)
                logic_ties.append(f"tie net {net} of cluster {cluster} reaches {instance} {pin}")
            elif instance != driver and (instance not in spares or spares[instance]["cluster"] != cluster
                                         or spares[instance]["kind"] in TIES):
                problems.append(f"tie net {net} of cluster {cluster} reaches {instance} {pin}")
    tied = 0
    inputs = 0
    outputs = 0
    open_outputs = 0
    for name, spare in sorted(spares.items()):
        if spare["kind"] in TIES or name not in components or name in used:
            continue
        master = masters[components[name]["master"]]
        for pin in master["inputs"]:
            inputs += 1
            net = pin_net.get((name, pin))
            if net is None:
                problems.append(f"{name} input {pin} is floating")
            elif net not in tie_nets or tie_nets[net][0] != spare["cluster"]:
                problems.append(f"{name} input {pin} is on {net}, not a tie net of cluster {spare['cluster']}")
            elif spare["kind"] == "flop" and pin in FLOP_LOW_PINS and tie_nets[net][1] != "tielo":
                problems.append(f"{name} input {pin} is on {net}, not a tie-low net")
            else:
                tied += 1
        if spare["kind"] == "flop":
            for pin in FLOP_LOW_PINS:
                if pin not in master["inputs"]:
                    problems.append(f"{name} is a {master['name']}, which has no input {pin}")
        for pin in master["outputs"]:
            outputs += 1
            net = pin_net.get((name, pin))
            if net is not None and len(nets[net]) > 1:
                problems.append(f"{name} output {pin} drives {net}, a net of {len(nets[net])} pins")
            else:
                open_outputs += 1
    which = "spare inputs" if not options.changed else f"inputs of the {len(free_names)} free spares"
    results.check("spare ties", problems,
                  f"{tied} of {inputs} {which} on {len(tie_nets)} tie nets of their own clusters, "
                  f"{open_outputs} of {outputs} outputs open")

    # ------------------------------------------------------------------------
    # Spares used by a change
    # ------------------------------------------------------------------------
    if options.changed:
        problems = []
        rows = []
        for name, connections in used.items():
            spare = spares[name]
            master = masters[components[name]["master"]]
            shown = []
            for pin, net in connections.items():
                if net in tie_nets:
                    shown.append(f"{pin} -> {net} (tie {TIE_LEVELS[tie_nets[net][1]]})")
                else:
                    shown.append(f"{pin} -> {net or 'open'}")
                region = clusters[spare["cluster"]]["region"] if spare["cluster"] in clusters else "-"
                rows.append([name, spare["kind"], spare["cluster"], region, pin,
                             "input" if pin in master["inputs"] else "output", net or "-",
                             str(TIE_LEVELS[tie_nets[net][1]]) if net in tie_nets else "-"])
            print(f"INFO spare used: {name} {spare['kind']}: " + ", ".join(shown))
            for pin in master["inputs"]:
                if connections[pin] is None:
                    problems.append(f"{name} input {pin} is floating")
            for pin in master["outputs"]:
                if connections[pin] is None or len(nets[connections[pin]]) < 2:
                    problems.append(f"{name} is used, but its output {pin} is open")
            if spare["kind"] == "flop":
                for pin in FLOP_LOW_PINS:
                    if connections.get(pin) in tie_nets:
                        problems.append(f"{name} input {pin} is still on tie net {connections[pin]}")
            elif spare["kind"] in KIND_FUNCTIONS:
                problems += [f"{name} {fault}" for fault in tie_faults(spare["kind"], connections, tie_nets)]
        for line in logic_ties:
            print(f"INFO spare tie use: {line}")
        if options.used_table:
            with open(options.used_table, "w") as table:
                table.write("instance\tkind\tcluster\tregion\tpin\tdirection\tnet\ttie\n")
                for row in rows:
                    table.write("\t".join(row) + "\n")
        kinds = {}
        for name in used:
            kinds[spares[name]["kind"]] = kinds.get(spares[name]["kind"], 0) + 1
        mix = ", ".join(f"{kind} {kinds[kind]}" for kind in KINDS if kind in kinds) or "none"
        summary = (f"{len(used)} used spares ({mix}) and {len(free_names)} free, "
                   f"{len(logic_ties)} logic inputs on spare tie nets")
        if not used:
            summary = f"no spare is used in a changed layout, {len(free_names)} free"
        results.check("spare use", problems, summary, not used)

    # ------------------------------------------------------------------------
    # Reach of the clusters and share of the spares
    # ------------------------------------------------------------------------
    members = {}
    for name, spare in spares.items():
        if name in components and spare["cluster"] in clusters:
            members.setdefault(spare["cluster"], []).append(box(components[name], masters, units))
    centres = {}
    widest = None
    for cluster, boxes in members.items():
        x0, y0 = min(b[0] for b in boxes), min(b[1] for b in boxes)
        x1, y1 = max(b[2] for b in boxes), max(b[3] for b in boxes)
        centres[cluster] = ((x0 + x1) / 2.0, (y0 + y1) / 2.0)
        if widest is None or math.hypot(x1 - x0, y1 - y0) > math.hypot(*widest[1:3]):
            widest = (cluster, x1 - x0, y1 - y0)
    if widest:
        print(f"INFO spare clusters: largest bounding box {widest[1]:.2f} x {widest[2]:.2f} um (cluster {widest[0]}, "
              f"centre {centres[widest[0]][0]:.2f} {centres[widest[0]][1]:.2f} um)")
    grid = {cluster: point for cluster, point in centres.items() if clusters[cluster]["region"] != "pool"}
    if not grid:
        unreadable(f"{options.def_file}: no cluster of the grid has a spare placed")

    logic = {}
    unplaced = []
    for name, component in components.items():
        master = masters[component["master"]]
        if (master["class"] != "CORE" or name.startswith("spare_") or master["name"].startswith(NOT_LOGIC)):
            continue
        if component["status"] == "UNPLACED":
            unplaced.append(name)
            continue
        logic[name] = centre(component, masters, units)
    if not logic:
        unreadable(f"{options.def_file}: no placed standard cell")

    band = None
    if options.level == "top":
        srams = [box(c, masters, units) for c in components.values()
                 if fnmatch.fnmatchcase(c["master"], options.sram_master) and c["status"] != "UNPLACED"]
        lanes = [box(c, masters, units) for c in components.values()
                 if fnmatch.fnmatchcase(c["master"], options.lane_master) and c["status"] != "UNPLACED"]
        if not srams or not lanes:
            unreadable(f"{options.def_file}: no placed {options.sram_master if not srams else options.lane_master} "
                       f"macro for the routing band")
        band = (max(b[3] for b in srams), min(b[1] for b in lanes))
        if band[0] >= band[1]:
            unreadable(f"{options.def_file}: the SRAM tops ({band[0]:.3f} um) are not below the lane bottoms "
                       f"({band[1]:.3f} um)")

    limit = options.lane_reach_um if options.level == "lane" else options.grid_reach_um
    problems = [f"{name} is not placed" for name in sorted(unplaced)]
    worst = (0.0, None, None)
    judged = 0
    far = []
    for name, point in logic.items():
        if band and band[0] < point[1] < band[1]:
            continue
        judged += 1
        distance, cluster = nearest(point, grid)
        if distance > worst[0]:
            worst = (distance, name, cluster)
        if distance > limit:
            far.append((distance, name, cluster))
    if far:
        problems.append(f"{len(far)} cells lie more than {limit} um from every cluster")
    for distance, name, cluster in sorted(far, reverse=True):
        problems.append(f"{name} at {logic[name][0]:.2f} {logic[name][1]:.2f} um lies {distance:.2f} um "
                        f"from cluster {cluster}")
    where = f"cells outside the routing band (y {band[0]:.3f} to {band[1]:.3f} um)" if band else "placed cells"
    results.check("spare reach", problems,
                  f"largest distance {worst[0]:.2f} um ({worst[1]} to cluster {worst[2]}) over {judged} {where}, "
                  f"limit {limit} um")

    counted = [spare for name, spare in spares.items() if spare["kind"] not in TIES and name in components
               and spare["cluster"] in grid and name not in used]
    share = 100.0 * len(counted) / len(logic)
    which = "spares" if options.level == "lane" else "grid spares"
    if options.changed:
        which = "free " + which
    results.check("spare share", [],
                  f"{len(counted)} {which} without ties, {share:.3f}% of {len(logic)} placed standard cells, "
                  f"limit {options.share_pct}%", share < options.share_pct)

    # ------------------------------------------------------------------------
    # Pool of the top
    # ------------------------------------------------------------------------
    if options.level == "top":
        targets = []
        for pattern in options.pool_near:
            points = [centre(component, masters, units) for name, component in components.items()
                      if fnmatch.fnmatchcase(name, pattern) and component["status"] != "UNPLACED"]
            if not points:
                unreadable(f"{options.def_file}: no placed cell matches {pattern}")
            targets.append(points)
        reach = options.pool_reach_um
        and_capable = 0
        other = 0
        pool = 0
        for name, spare in spares.items():
            if (spare["kind"] in TIES or name not in components or spare["cluster"] not in clusters
                    or clusters[spare["cluster"]]["region"] != "pool" or name in used):
                continue
            pool += 1
            x, y = centre(components[name], masters, units)
            # The pool serves the counters and the register file, so a spare
            # counts within reach of either
            if any(any(math.hypot(x - px, y - py) <= reach for px, py in points) for points in targets):
                if spare["kind"] in AND_CAPABLE:
                    and_capable += 1
                else:
                    other += 1
        results.check("spare pool", [],
                      f"{and_capable} AND-capable and {other} other of {pool} {'free ' if options.changed else ''}"
                      f"pool spares within {reach} um of "
                      f"{' or '.join(options.pool_near)}, limits {options.pool_and} and {options.pool_other}",
                      and_capable < options.pool_and or other < options.pool_other)

    if options.reach_all is not None:
        check_reach_all(options, results, spares, components, masters, units, nets, pin_net, tie_nets, used)
    if options.band_clusters or options.band_placed:
        check_band_clusters(options, results, spares, clusters, components, centres, used)

    sys.exit(1 if results.failures else 0)


if __name__ == "__main__":
    main()
