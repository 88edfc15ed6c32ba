#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_mapping.py : dry mapping of an ECO onto the base's spares
# ----------------------------------------------------------------------------

import argparse
import itertools
import re
import sys


class MappingError(Exception):
    pass


# ============================================================================
# Cell functions
# ============================================================================
# ECO cell function by master family: input pins and the output value
CELL_FUNCTIONS = {
    "INV":   (("A",), lambda a: not a),
    "BUF":   (("A",), lambda a: a),
    "AND2":  (("A", "B"), lambda a, b: a and b),
    "AND3":  (("A", "B", "C"), lambda a, b, c: a and b and c),
    "AND4":  (("A", "B", "C", "D"), lambda a, b, c, d: a and b and c and d),
    "AND5":  (("A", "B", "C", "D", "E"), lambda a, b, c, d, e: a and b and c and d and e),
    "NAND2": (("A", "B"), lambda a, b: not (a and b)),
    "NOR2":  (("A", "B"), lambda a, b: not (a or b)),
    "NOR3":  (("A", "B", "C"), lambda a, b, c: not (a or b or c)),
    "AO21":  (("A1", "A2", "B"), lambda a1, a2, b: (a1 and a2) or b),
}

# Piece functions, in the order of a piece's inputs
PIECE_FUNCTIONS = {
    "inv":   (1, lambda a: not a),
    "buf":   (1, lambda a: a),
    "and2":  (2, lambda a, b: a and b),
    "nand2": (2, lambda a, b: not (a and b)),
    "nor2":  (2, lambda a, b: not (a or b)),
    "ao21":  (3, lambda a1, a2, b: (a1 and a2) or b),
    "xor2":  (2, lambda a, b: a != b),
}

# Spare kinds of the plan, by their pins
SPARE_FUNCTIONS = {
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

# ============================================================================
# Decompositions
# ============================================================================
# Each piece is (function, input, ...). An input is a cell pin, or the index
# of an earlier piece. The last piece drives the cell's output.
DECOMPOSITIONS = {
    # one spare each
    "INV":   [("inv", "A")],
    "BUF":   [("buf", "A")],
    "AND2":  [("and2", "A", "B")],
    "NAND2": [("nand2", "A", "B")],
    "NOR2":  [("nor2", "A", "B")],
    # two AND2 in a chain
    "AND3":  [("and2", "A", "B"), ("and2", 0, "C")],
    # NOR of two NANDs
    "AND4":  [("nand2", "A", "B"), ("nand2", "C", "D"), ("nor2", 0, 1)],
    # AND4 as above, then the fifth input
    "AND5":  [("nand2", "A", "B"), ("nand2", "C", "D"), ("nor2", 0, 1), ("and2", 2, "E")],
    # NOR of two inputs, gated by the inverse of the third
    "NOR3":  [("nor2", "A", "B"), ("inv", "C"), ("and2", 0, 1)],
    # a piece of its own, which only an AO22 builds
    "AO21":  [("ao21", "A1", "A2", "B")],
}

# Spare kinds that build each piece, preferred first. A binding gives each
# spare pin the piece input that it takes, or a tie level (0 or 1).
LOW = "tie 0"
HIGH = "tie 1"
SUBSTITUTES = {
    "inv":   [("inv", {"A": 0})],
    # AND2 with both inputs joined
    "buf":   [("buf", {"A": 0}), ("and2", {"A": 0, "B": 0})],
    # AO22 with its B pair left on tie-low
    "and2":  [("and2", {"A": 0, "B": 1}), ("ao22", {"A1": 0, "A2": 1, "B1": LOW, "B2": LOW})],
    "nand2": [("nand2", {"A": 0, "B": 1})],
    "nor2":  [("nor2", {"A": 0, "B": 1})],
    # AO22 with B2 on tie-high
    "ao21":  [("ao22", {"A1": 0, "A2": 1, "B1": 2, "B2": HIGH})],
    "xor2":  [("xor2", {"A": 0, "B": 1})],
}


def check_tables():
    """Truth tables of every decomposition and every substitute."""
    for family, pieces in DECOMPOSITIONS.items():
        pins, reference = CELL_FUNCTIONS[family]
        for values in itertools.product((False, True), repeat=len(pins)):
            inputs = dict(zip(pins, values))
            outputs = []
            for piece in pieces:
                arity, function = PIECE_FUNCTIONS[piece[0]]
                if len(piece) - 1 != arity:
                    raise MappingError(f"decomposition of {family}: {piece[0]} takes {arity} inputs")
                if any(source not in inputs and not (isinstance(source, int) and source < len(outputs))
                       for source in piece[1:]):
                    raise MappingError(f"decomposition of {family}: {piece} takes an input it cannot have")
                arguments = [outputs[source] if isinstance(source, int) else inputs[source]
                             for source in piece[1:]]
                outputs.append(function(*arguments))
            if outputs[-1] != reference(*values):
                raise MappingError(f"decomposition of {family} fails its truth table at "
                                   + " ".join(f"{pin}={int(v)}" for pin, v in inputs.items()))

    for piece_function, options in SUBSTITUTES.items():
        arity, function = PIECE_FUNCTIONS[piece_function]
        for kind, binding in options:
            pins, spare_function = SPARE_FUNCTIONS[kind]
            if sorted(binding) != sorted(pins):
                raise MappingError(f"{kind} for {piece_function}: binding does not name every pin")
            for values in itertools.product((False, True), repeat=arity):
                levels = {LOW: False, HIGH: True}
                arguments = [levels[binding[pin]] if binding[pin] in levels else values[binding[pin]]
                             for pin in pins]
                if spare_function(*arguments) != function(*values):
                    raise MappingError(f"{kind} for {piece_function} fails its truth table at "
                                       + " ".join(str(int(v)) for v in values))


# ============================================================================
# DEF reading
# ============================================================================
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
REGISTER_MASTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
# Register pins that say nothing of where its logic lies
REGISTER_SIDE_PINS = {"SI", "SE", "CLK"}
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def unescape(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.nets = {}
        self.net_use = {}
        self.pins = {}
        self.read()

    def read(self):
        try:
            handle = open(self.path)
        except OSError as error:
            raise MappingError(f"cannot read {self.path}: {error.strerror}")
        units = None
        section = None
        declared = {}
        statement = []
        options = []
        in_options = False
        with handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                if not text:
                    continue
                if section is None:
                    match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", text)
                    if match:
                        units = int(match.group(1))
                    match = re.match(r"^(COMPONENTS|NETS) (\d+) ;", text)
                    if match:
                        section = match.group(1)
                        declared[section] = int(match.group(2))
                    continue
                if not statement and not options:
                    if text == f"END {section}":
                        section = None
                        continue
                    if not text.startswith("- "):
                        raise MappingError(f"{self.path}:{number}: '{text[:60]}' starts no statement of {section}")

                # A net's connections come before its first option, and its
                # route after, which is not kept
                if section == "COMPONENTS":
                    statement.append(text)
                elif not in_options:
                    cut = text.find("+")
                    if cut < 0:
                        statement.append(text)
                    else:
                        statement.append(text[:cut])
                        options.append(text[cut:])
                        in_options = True
                elif len(options) < 4:
                    options.append(text)
                if text.endswith(";"):
                    if section == "COMPONENTS":
                        self.add_component(" ".join(statement), number)
                    else:
                        self.add_net(" ".join(statement).rstrip(";"), " ".join(options), number)
                    statement = []
                    options = []
                    in_options = False
        if units is None:
            raise MappingError(f"{self.path}: no UNITS DISTANCE MICRONS")
        if section is not None:
            raise MappingError(f"{self.path}: {section} section not closed")
        for name, count in (("COMPONENTS", len(self.cells)), ("NETS", len(self.nets))):
            if name not in declared:
                raise MappingError(f"{self.path}: no {name} section")
            if declared[name] != count:
                raise MappingError(f"{self.path}: {name} declares {declared[name]}, {count} read")
        for cell in self.cells.values():
            if cell["x"] is not None:
                cell["x"] /= units
                cell["y"] /= units
        for net, connections in self.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    continue
                if instance not in self.cells:
                    raise MappingError(f"{self.path}: net {net} names {instance}, which is no component")
                self.pins.setdefault(instance, {})[pin] = net

    def add_component(self, text, number):
        match = re.match(r"^-\s+(\S+)\s+(\S+)", text)
        if not match:
            raise MappingError(f"{self.path}:{number}: cannot read component '{text[:80]}'")
        name = unescape(match.group(1))
        placement = PLACEMENT.search(text)
        cell = {"master": match.group(2), "x": None, "y": None, "status": "UNPLACED"}
        if placement:
            cell.update(status=placement.group(1), x=int(placement.group(2)), y=int(placement.group(3)))
        elif "UNPLACED" not in text:
            raise MappingError(f"{self.path}:{number}: component {name} has no placement")
        self.cells[name] = cell

    def add_net(self, text, options, number):
        match = re.match(r"^-\s+(\S+)(.*)$", text)
        if not match:
            raise MappingError(f"{self.path}:{number}: cannot read net '{text[:80]}'")
        name = unescape(match.group(1))
        body = match.group(2)
        use = re.search(r"\+\s+USE\s+(\S+)", options)
        self.net_use[name] = use.group(1) if use else "SIGNAL"
        connections = [(unescape(instance), pin) for instance, pin in CONNECTION.findall(body)]
        leftover = CONNECTION.sub("", body).strip()
        if leftover:
            raise MappingError(f"{self.path}:{number}: net {name}: cannot read '{leftover[:60]}'")
        self.nets[name] = connections

    def is_register(self, name):
        return bool(REGISTER_MASTER.match(self.cells[name]["master"]))

    def location(self, name):
        cell = self.cells[name]
        if cell["x"] is None:
            raise MappingError(f"{self.path}: {name} is not placed")
        return cell["x"], cell["y"]


def register_key(name):
    """RTL name of a register, without the mapped type suffix."""
    return re.sub(r"\$_[A-Za-z0-9_]+$", "", name)


def kept_name(name):
    """Instance names that come from the RTL, so match across layouts."""
    return name.startswith("u_") or "." in name


# ============================================================================
# Registers served by each ECO cell
# ============================================================================
# Wider nets are not followed into the old logic, so that a common enable
# or select does not pull in a whole bank of registers.
FANOUT_LIMIT = 16


def registers_on(design, net, skip=()):
    found = set()
    for instance, pin in design.nets[net]:
        if instance in skip or instance == "PIN":
            continue
        if design.is_register(instance) and pin not in REGISTER_SIDE_PINS:
            found.add(("register", register_key(instance)))
    return found


def reach_forward(design, net, base, depth=0):
    """Registers whose D or other input a net reaches within two gates. A
    gate whose name came from the RTL and is in the base counts itself."""
    found = set()
    for instance, pin in design.nets[net]:
        if instance == "PIN" or pin in OUTPUT_PINS:
            continue
        if design.is_register(instance):
            if pin not in REGISTER_SIDE_PINS:
                found.add(("register", register_key(instance)))
        elif kept_name(instance) and instance in base.cells:
            found.add(("instance", instance))
        elif depth < 2:
            for out_pin, out_net in design.pins.get(instance, {}).items():
                if out_pin not in OUTPUT_PINS or design.net_use.get(out_net) != "SIGNAL":
                    continue
                if len(design.nets[out_net]) <= FANOUT_LIMIT:
                    found |= reach_forward(design, out_net, base, depth + 1)
    return found


def net_endpoints(design, net, eco_cells, base, cache):
    """Points that stand for the old logic on a net: its registers, or else
    those that it reaches. A net between ECO cells alone has none."""
    if net in cache:
        return cache[net]
    points = set()
    outside = [(instance, pin) for instance, pin in design.nets[net] if instance not in eco_cells]
    if outside:
        for instance, pin in outside:
            if instance == "PIN":
                raise MappingError(f"net {net} reaches port {pin}, which the mapping does not place")
        points = registers_on(design, net, eco_cells)
        if not points:
            points = reach_forward(design, net, base)
        if not points:
            raise MappingError(f"net {net} reaches no register within two gates")
    cache[net] = points
    return points


def served_points(design, eco_cells, base):
    direct = {}
    cache = {}
    for cell in eco_cells:
        points = set()
        for pin, net in design.pins.get(cell, {}).items():
            points |= net_endpoints(design, net, eco_cells, base, cache)
        direct[cell] = points

    # Cells on ECO nets alone serve what their nearest ECO neighbours serve
    neighbours = {cell: set() for cell in eco_cells}
    for cell in eco_cells:
        for net in design.pins.get(cell, {}).values():
            for other, _ in design.nets[net]:
                if other in eco_cells and other != cell:
                    neighbours[cell].add(other)
    served = {}
    for cell in eco_cells:
        if direct[cell]:
            served[cell] = direct[cell]
            continue
        seen = {cell}
        frontier = {cell}
        points = set()
        while frontier and not points:
            frontier = {other for member in frontier for other in neighbours[member]} - seen
            seen |= frontier
            for member in frontier:
                points |= direct[member]
        if not points:
            raise MappingError(f"{cell} serves no register")
        served[cell] = points
    return served, cache


# ============================================================================
# Spares
# ============================================================================
SPARE_NAME = re.compile(r"^spare_([A-Za-z0-9]+)_([a-z0-9]+)_(\d+)$")
LIST_COLUMNS = ["instance", "master", "x_um", "y_um", "orient", "status", "dont_touch"]


def read_spares(path, base, pool_pattern):
    try:
        handle = open(path)
    except OSError as error:
        raise MappingError(f"cannot read {path}: {error.strerror}")
    with handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != LIST_COLUMNS:
        raise MappingError(f"{path}: header is not " + " ".join(LIST_COLUMNS))
    spares = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(LIST_COLUMNS):
            raise MappingError(f"{path}:{number}: {len(fields)} fields, not {len(LIST_COLUMNS)}")
        name, master, x, y = fields[:4]
        match = SPARE_NAME.match(name)
        if not match:
            raise MappingError(f"{path}:{number}: {name} is not named spare_CLUSTER_KIND_N")
        try:
            x, y = float(x), float(y)
        except ValueError:
            raise MappingError(f"{path}:{number}: location '{fields[2]} {fields[3]}' is not a number")
        cell = base.cells.get(name)
        if cell is None:
            raise MappingError(f"{path}:{number}: {name} is not in {base.path}")
        if cell["master"] != master:
            raise MappingError(f"{name}: {master} in the list, {cell['master']} in {base.path}")
        if cell["x"] is None or abs(cell["x"] - x) > 0.0015 or abs(cell["y"] - y) > 0.0015:
            raise MappingError(f"{name}: at {x:.3f} {y:.3f} in the list, elsewhere in {base.path}")
        cluster = match.group(1)
        spares[name] = {"cluster": cluster, "kind": match.group(2), "master": master, "x": x, "y": y,
                        "region": "pool" if re.fullmatch(pool_pattern, cluster) else "grid"}
    missing = sorted(name for name in base.cells if name.startswith("spare_") and name not in spares)
    if missing:
        raise MappingError(f"{len(missing)} spare cells of {base.path} are not in {path}, {missing[0]} first")

    # A spare joined to anything but spare cells is in use already
    for name, spare in spares.items():
        spare["free"] = True
        for net in base.pins.get(name, {}).values():
            if any(not other.startswith("spare_") for other, _ in base.nets[net]):
                spare["free"] = False
    return spares


TIE_KINDS = ("tielo", "tiehi")
AND_CAPABLE = ("and2", "ao22")


def exclude_used(changed, spares):
    """Marks the spares that a changed layout uses as taken: an input off the
    tie nets, or an output that drives a net. Returns them by name."""
    tie_nets = set()
    for name, spare in spares.items():
        if spare["kind"] in TIE_KINDS:
            tie_nets |= {net for pin, net in changed.pins.get(name, {}).items() if pin in OUTPUT_PINS}
    used = {}
    for name, spare in spares.items():
        cell = changed.cells.get(name)
        if cell is None:
            raise MappingError(f"{name} of the spare list is not in {changed.path}")
        if (cell["master"] != spare["master"] or cell["x"] is None
                or abs(cell["x"] - spare["x"]) > 0.0015 or abs(cell["y"] - spare["y"]) > 0.0015):
            raise MappingError(f"{name} is sized or moved in {changed.path}")
        if spare["kind"] in TIE_KINDS:
            continue
        for pin, net in changed.pins.get(name, {}).items():
            if (len(changed.nets[net]) > 1) if pin in OUTPUT_PINS else net not in tie_nets:
                used[name] = spare
                spare["free"] = False
                spare["used"] = True
                break
    return used


# ============================================================================
# Pieces and their assignment
# ============================================================================
GROUPS = [
    ("clear decode",  re.compile(r"^eco1_clear_(address_low|address_high|strobe|data|decoded|n)$"), 2),
    ("clear buffers", re.compile(r"^eco1_clear_(root|leaf_\d+)$"), 1),
    ("counter gates", re.compile(r"^eco1_clear_gate_\d+$"), 1),
    ("ID",            re.compile(r"^eco1_id_\w+$"), 3),
]


def cell_family(master):
    match = re.match(r"^([A-Z]+\d*)x(p?\d+)_", master)
    if not match or match.group(1) not in DECOMPOSITIONS:
        raise MappingError(f"no decomposition for master {master}")
    return match.group(1)


def cell_group(name):
    for group, pattern, phase in GROUPS:
        if pattern.match(name):
            return group, phase
    raise MappingError(f"{name} belongs to no group of the change")


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def candidates(piece, spares, reach, substitutes=None):
    """Free spares within reach that can build a piece, as (rank, distance,
    name), rank 0 being the piece's own kind."""
    found = []
    for rank, (kind, _) in enumerate((substitutes or SUBSTITUTES)[piece["function"]]):
        for name, spare in spares.items():
            if spare["kind"] == kind and spare["free"]:
                distance = manhattan((spare["x"], spare["y"]), piece["centroid"])
                if distance <= reach:
                    found.append((rank, distance, name))
    return sorted(found)


def assign(pieces, spares, reach, substitutes=None):
    """Nearest free spare first, phase by phase, and in each phase a spare
    of the piece's own kind before another. A piece left over then takes a
    spare from a mapped piece that can move to another within reach, so
    that a piece stays unmapped only where no assignment exists."""
    options = [candidates(piece, spares, reach, substitutes) for piece in pieces]
    holder = {}
    for phase in sorted({piece["phase"] for piece in pieces}):
        ranked = sorted((rank, distance, index, name)
                        for index, piece in enumerate(pieces) if piece["phase"] == phase
                        for rank, distance, name in options[index])
        for rank, distance, index, name in ranked:
            if pieces[index]["spare"] is None and name not in holder:
                pieces[index]["spare"] = name
                holder[name] = index

    def augment(index, visited):
        for _, _, name in options[index]:
            if name in visited:
                continue
            visited.add(name)
            if name not in holder or augment(holder[name], visited):
                pieces[index]["spare"] = name
                holder[name] = index
                return True
        return False

    for index, piece in enumerate(pieces):
        if piece["spare"] is None:
            augment(index, set())
    for piece in pieces:
        if piece["spare"] is not None:
            spare = spares[piece["spare"]]
            piece["distance"] = manhattan((spare["x"], spare["y"]), piece["centroid"])
    return set(holder)


def nearest_free(piece, spares, taken, substitutes=None):
    best = None
    for kind, _ in (substitutes or SUBSTITUTES)[piece["function"]]:
        for name, spare in spares.items():
            if spare["kind"] == kind and spare["free"] and name not in taken:
                distance = manhattan((spare["x"], spare["y"]), piece["centroid"])
                if best is None or distance < best[0]:
                    best = (distance, name)
    return best


# ============================================================================
# Pieces, links and report
# ============================================================================
def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def make_pieces(eco, eco_cells, served, locate):
    pieces = []
    output_piece = {}
    for cell in sorted(eco_cells, key=natural):
        family = cell_family(eco.cells[cell]["master"])
        pins = set(CELL_FUNCTIONS[family][0]) | {"Y"}
        connected = set(eco.pins.get(cell, {}))
        if connected != pins:
            raise MappingError(f"{cell} ({family}) is connected at {' '.join(sorted(connected))}, "
                               f"not {' '.join(sorted(pins))}")
        group, phase = cell_group(cell)
        locations = [locate(point) for point in served[cell]]
        centroid = (sum(x for x, _ in locations) / len(locations), sum(y for _, y in locations) / len(locations))
        first = len(pieces)
        for index, piece in enumerate(DECOMPOSITIONS[family]):
            pieces.append({"cell": cell, "group": group, "phase": phase, "index": index,
                           "function": piece[0], "inputs": piece[1:], "centroid": centroid,
                           "first": first, "spare": None, "distance": None, "link": None})
        output_piece[cell] = len(pieces) - 1
    return pieces, output_piece


def measure_links(pieces, output_piece, spares, eco, eco_cells, endpoints, locate):
    """Longest new connection of every mapped piece: to the other pieces of
    its cell, to the pieces of other ECO cells on its cell's nets, and to
    the registers that stand for the old logic there."""
    def spare_at(index):
        name = pieces[index]["spare"]
        return None if name is None else (spares[name]["x"], spares[name]["y"])

    def net_ends(cell, pin):
        net = eco.pins[cell][pin]
        ends = []
        for other, other_pin in eco.nets[net]:
            if other == cell or other not in eco_cells:
                continue
            last = output_piece[other]
            if other_pin in OUTPUT_PINS:
                ends.append(spare_at(last))
            else:
                ends += [spare_at(index) for index in range(pieces[last]["first"], last + 1)
                         if other_pin in pieces[index]["inputs"]]
        return ends + [locate(point) for point in endpoints.get(net, ())]

    for position, piece in enumerate(pieces):
        here = spare_at(position)
        if here is None:
            continue
        last = output_piece[piece["cell"]]
        ends = []
        for source in piece["inputs"]:
            if isinstance(source, int):
                ends.append(spare_at(piece["first"] + source))
            else:
                ends += net_ends(piece["cell"], source)
        if position == last:
            ends += net_ends(piece["cell"], "Y")
        ends += [spare_at(index) for index in range(piece["first"], last + 1)
                 if position - piece["first"] in pieces[index]["inputs"]]
        piece["link"] = max((manhattan(here, end) for end in ends if end is not None), default=None)


def report(pieces, spares, taken, eco, base, eco_cells, arguments):
    gates = [spare for spare in spares.values() if spare["kind"] not in ("tielo", "tiehi")]
    print(f"spare mapping: {len(eco_cells)} {arguments.prefix}* cells of {eco.path} in {len(pieces)} pieces, "
          f"{len(gates)} spares in {base.path}, reach {arguments.reach:.1f} um")
    joined = sum(1 for spare in gates if not spare["free"] and not spare.get("used"))
    if joined:
        print(f"spare mapping: {joined} of the spares are joined to logic already and are left out")
    used = [name for name, spare in spares.items() if spare.get("used")]
    if used:
        print(f"spare mapping: {len(used)} spares used in {arguments.exclude_used} are left out")
    print()

    print(f"{'group':<14} {'cells':>5} {'pieces':>6} {'mapped':>6} {'largest_um':>10} {'link_um':>8}  spares used")
    for group, _, _ in GROUPS:
        members = [piece for piece in pieces if piece["group"] == group]
        mapped = [piece for piece in members if piece["spare"]]
        used = {}
        for piece in mapped:
            spare = spares[piece["spare"]]
            key = f"{spare['kind']} {spare['region']}"
            used[key] = used.get(key, 0) + 1
        largest = max((piece["distance"] for piece in mapped), default=0.0)
        link = max((piece["link"] for piece in mapped if piece["link"] is not None), default=0.0)
        print(f"{group:<14} {len({piece['cell'] for piece in members}):>5} {len(members):>6} {len(mapped):>6} "
              f"{largest:>10.1f} {link:>8.1f}  " + ", ".join(f"{key} {count}" for key, count in sorted(used.items())))
    print()

    print(f"{'spares left':<14} {'pool':>5} {'grid':>6}")
    for kind in sorted({spare["kind"] for spare in gates}):
        left = [name for name, spare in spares.items()
                if spare["kind"] == kind and spare["free"] and name not in taken]
        pool = sum(1 for name in left if spares[name]["region"] == "pool")
        print(f"{kind:<14} {pool:>5} {len(left) - pool:>6}")
    print()

    if arguments.table:
        with open(arguments.table, "w") as out:
            out.write("cell\tmaster\tgroup\tpiece\tfunction\tcentroid_x_um\tcentroid_y_um\tspare\tkind\t"
                      "region\tdistance_um\tlink_um\n")
            for piece in pieces:
                spare = spares.get(piece["spare"], {})
                fields = [piece["cell"], eco.cells[piece["cell"]]["master"], piece["group"], str(piece["index"]),
                          piece["function"], f"{piece['centroid'][0]:.3f}", f"{piece['centroid'][1]:.3f}",
                          piece["spare"] or "-", spare.get("kind", "-"), spare.get("region", "-"),
                          "-" if piece["distance"] is None else f"{piece['distance']:.3f}",
                          "-" if piece["link"] is None else f"{piece['link']:.3f}"]
                out.write("\t".join(fields) + "\n")


def left_over(spares, taken):
    left = {}
    for name, spare in spares.items():
        if spare["kind"] not in TIE_KINDS and spare["free"] and name not in taken:
            key = (spare["kind"], spare["region"])
            left[key] = left.get(key, 0) + 1
    return left


def report_reserve(spares, used, left_base, left_changed, arguments):
    """Spares left after the mapping on the base and on the changed layout,
    and what the change spent of them, by kind and as AND-capable and
    other spares."""
    regions = ("pool", "grid")
    total = {}
    for spare in spares.values():
        if spare["kind"] not in TIE_KINDS:
            total[(spare["kind"], spare["region"])] = total.get((spare["kind"], spare["region"]), 0) + 1
    taken = {}
    for spare in used.values():
        taken[(spare["kind"], spare["region"])] = taken.get((spare["kind"], spare["region"]), 0) + 1
    kinds = sorted({kind for kind, _ in total})
    groups = [(kind, [kind]) for kind in kinds]
    groups += [("and2 and ao22", [kind for kind in kinds if kind in AND_CAPABLE]),
               ("others", [kind for kind in kinds if kind not in AND_CAPABLE])]

    print(f"spares left after the repeat, on the base and without the {len(used)} spares used in "
          f"{arguments.exclude_used}")
    header = "".join(f" {column:>9}" for column in ("spares", "used", "base", "changed", "spent"))
    print(f"{'':<14}  {' pool ':-^49}  {' grid ':-^49}")
    print(f"{'kind':<14} {header} {header}")
    for label, members in groups:
        line = f"{label:<14}"
        for region in regions:
            figures = [sum(table.get((kind, region), 0) for kind in members)
                       for table in (total, taken, left_base, left_changed)]
            figures.append(figures[2] - figures[3])
            line += " " + "".join(f" {figure:>9}" for figure in figures)
        print(line)
    print()
    pool = {label: [sum(table.get((kind, "pool"), 0) for kind in members)
                    for table in (left_base, left_changed)]
            for label, members in groups[-2:]}
    print(f"spare mapping: the change uses {sum(1 for s in used.values() if s['region'] == 'pool')} pool and "
          f"{sum(1 for s in used.values() if s['region'] == 'grid')} grid spares. After the repeat the pool keeps "
          f"{pool['and2 and ao22'][1]} AND-capable and {pool['others'][1]} other spares, against "
          f"{pool['and2 and ao22'][0]} and {pool['others'][0]} on the base, so the change spent "
          f"{pool['and2 and ao22'][0] - pool['and2 and ao22'][1]} and {pool['others'][0] - pool['others'][1]} "
          f"of the pool's reserve")
    print()


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Dry mapping of an ECO's cells onto a base layout's spares.")
    parser.add_argument("eco_def", help="routed DEF with the ECO's cells")
    parser.add_argument("base_def", help="routed DEF of the base with its spares")
    parser.add_argument("spare_list", help="spare list of the base (TSV)")
    parser.add_argument("--reach", type=float, default=30.0,
                        help="largest Manhattan distance in um from a spare to its registers' centroid")
    parser.add_argument("--prefix", default="eco1_", help="instance prefix of the ECO's cells")
    parser.add_argument("--pool", default=r"p\d+", help="cluster names of the pool (regular expression)")
    parser.add_argument("--table", help="TSV of every piece and its spare")
    parser.add_argument("--exclude-used", metavar="CHANGED_DEF",
                        help="changed layout of the base whose used spares are not free")
    arguments = parser.parse_args()

    check_tables()

    eco = Design(arguments.eco_def)
    base = Design(arguments.base_def)
    eco_cells = {name for name in eco.cells if name.startswith(arguments.prefix)}
    if not eco_cells:
        raise MappingError(f"no {arguments.prefix}* cell in {eco.path}")
    spares = read_spares(arguments.spare_list, base, arguments.pool)

    base_registers = {}
    for name in base.cells:
        if base.is_register(name):
            base_registers.setdefault(register_key(name), []).append(name)

    def locate(point):
        kind, name = point
        if kind == "instance":
            return base.location(name)
        matches = base_registers.get(name, [])
        if len(matches) != 1:
            raise MappingError(f"register {name} is {len(matches)} instances in {base.path}, not one")
        return base.location(matches[0])

    served, endpoints = served_points(eco, eco_cells, base)

    # The base's own mapping first, to compare the reserve with
    used = {}
    if arguments.exclude_used:
        pieces, _ = make_pieces(eco, eco_cells, served, locate)
        left_base = left_over(spares, assign(pieces, spares, arguments.reach))
        used = exclude_used(Design(arguments.exclude_used), spares)

    pieces, output_piece = make_pieces(eco, eco_cells, served, locate)
    taken = assign(pieces, spares, arguments.reach)
    measure_links(pieces, output_piece, spares, eco, eco_cells, endpoints, locate)
    report(pieces, spares, taken, eco, base, eco_cells, arguments)
    if arguments.exclude_used:
        report_reserve(spares, used, left_base, left_over(spares, taken), arguments)

    unmapped = [piece for piece in pieces if piece["spare"] is None]
    for piece in unmapped:
        nearest = nearest_free(piece, spares, taken)
        print(f"unmapped {piece['cell']} piece {piece['index']} ({piece['function']}), "
              + ("no free spare of a usable kind" if nearest is None
                 else f"nearest free {nearest[1]} at {nearest[0]:.1f} um"))
    if unmapped:
        print(f"FAIL spare mapping: {len(unmapped)} of {len(pieces)} pieces unmapped within {arguments.reach:.1f} um")
        return 1
    largest = max(piece["distance"] for piece in pieces)
    print(f"PASS spare mapping: {len(pieces)} pieces of {len(eco_cells)} cells on distinct spares, "
          f"largest distance {largest:.1f} um of {arguments.reach:.1f}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except MappingError as error:
        print(f"FAIL spare mapping: {error}")
        sys.exit(2)
