#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py : scan chains traced through a netlist
# ----------------------------------------------------------------------------
"""Scan chains of a final netlist against their shift simulation.

Usage: scan_chains.py trace TOP NETLIST... > CHAINS
       scan_chains.py cycles CHAINS
       scan_chains.py compare CHAINS SIMULATION_LOG
       scan_chains.py against BASE_CHAINS CHAINS [CHAIN:+FLOPS...]

trace gives each chain's scan_in index, its flops, lock-up latches and
inverters, the cycles from a bit on scan_in to the same bit on scan_out and
whether it arrives inverted. Hardened partitions are traced through their own
netlists, which must be given too. cycles gives the shifts that the bench
needs, and compare prints PASS or FAIL for every chain and exits 1 on a miss.

Spare flops (instance prefix spare_) with scan input, scan enable and clock
tied are counted apart. A spare whose three pins are connected has been
taken into a chain by a change, and counts as a chained flop. against holds
the chains of a changed layout to those of its base, each chain as long as
before except for the flops that the change adds to it.
"""
import math
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
TIE_CELL = re.compile(r"TIE(LO|HI)x")
SPARE_PINS = ("SI", "SE", "CLK")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")

# Bench timing in scan clock periods: each bit is applied and scan_out
# sampled a quarter period after the rising edge.
SAMPLE_PHASE = 0.25
STEP = 1e-6


class TraceError(Exception):
    pass


def parse(path, modules):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
        name = body.split("(", 1)[0].split()[0]
        ports = {}
        ranges = {}
        instances = {}
        for statement in body.split(";")[1:]:
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output", "wire"):
                match = re.match(r"\s*(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                direction, _, high, low, names = match.groups()
                for port in names.replace(",", " ").split():
                    if high is not None:
                        ranges[port] = (int(high), int(low))
                    if direction == "wire":
                        continue
                    if high is None:
                        ports[port] = direction
                    else:
                        for bit in range(int(low), int(high) + 1):
                            ports[f"{port}[{bit}]"] = direction
                continue
            if words[0] == "assign":
                raise TraceError(f"{path}: assign statements are not traced")
            match = STATEMENT.match(statement)
            if not match:
                raise TraceError(f"{path}: unparsed statement: {statement.strip()[:80]}")
            cell, instance, pins = match.groups()
            connections = {pin: (net or "").strip() for pin, net in CONNECTION.findall(pins)}
            instances[instance] = (cell, connections)
        modules[name] = {"ports": ports, "ranges": ranges, "instances": instances}


def bits(expression, ranges):
    """Net bits of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit for part in split_concatenation(expression[1:-1]) for bit in bits(part, ranges)]
    match = re.match(r"^(\S+)\[(\d+):(\d+)\]$", expression)
    if match:
        base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
    if expression in ranges:
        high, low = ranges[expression]
        step = -1 if high >= low else 1
        return [f"{expression}[{bit}]" for bit in range(high, low + step, step)]
    return [expression]


def split_concatenation(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += character == "{"
        depth -= character == "}"
        current += character
    parts.append(current)
    return [part.strip() for part in parts if part.strip()]


def link(modules):
    """Connections of partition instances bit by bit, and every net's pins."""
    for module in modules.values():
        drivers = {}
        for instance, (cell, connections) in module["instances"].items():
            if cell in modules:
                child = modules[cell]["ranges"]
                expanded = {}
                for port, expression in connections.items():
                    if not expression:
                        continue
                    nets = bits(expression, module["ranges"])
                    if port in child:
                        high, low = child[port]
                        step = -1 if high >= low else 1
                        names = [f"{port}[{bit}]" for bit in range(high, low + step, step)]
                    else:
                        names = [port]
                    if len(names) != len(nets):
                        raise TraceError(f"{instance}.{port}: {len(nets)} nets on {len(names)} bits")
                    expanded.update(zip(names, nets))
                module["instances"][instance] = (cell, expanded)
                connections = expanded
            for pin, net in connections.items():
                if net:
                    drivers.setdefault(net, []).append((instance, pin))
        module["drivers"] = drivers


def instance_of(module, instance):
    return module["instances"][instance]


def driver(modules, module, net):
    """The cell pin or module input that drives a net."""
    if module["ports"].get(net) == "input":
        return None
    found = []
    for instance, pin in module["drivers"].get(net, []):
        cell, _ = instance_of(module, instance)
        if cell in modules:
            if modules[cell]["ports"].get(pin) == "output":
                found.append((instance, pin))
        elif pin in OUTPUT_PINS:
            found.append((instance, pin))
    if len(found) != 1:
        raise TraceError(f"net {net} has {len(found)} drivers")
    return found[0]


def trace(modules, name, net):
    """Elements from the chain's input to the net, and the input port."""
    module = modules[name]
    elements = []
    while True:
        found = driver(modules, module, net)
        if found is None:
            return list(reversed(elements)), net
        instance, pin = found
        cell, pins = instance_of(module, instance)
        if cell in modules:
            inner, port = trace(modules, cell, pin)
            elements.extend((kind, f"{instance}/{name}") for kind, name in reversed(inner))
            net = pins[port]
        elif re.match(r"(BUFx|HB\d)", cell):
            net = pins["A"]
        elif re.match(r"INVx", cell):
            elements.append(("invert", instance))
            net = pins["A"]
        elif re.match(r"DLLx", cell):
            elements.append(("latch", instance))
            net = pins["D"]
        elif re.match(r"SDF[HL]x", cell):
            elements.append(("rise" if cell.startswith("SDFH") else "fall", instance))
            net = pins["SI"]
        else:
            raise TraceError(f"{instance} ({cell}) on a chain through {net}")
        if len(elements) > 100000:
            raise TraceError("chain does not end at a scan input")


def latency(elements):
    """Cycles from a bit applied at the sample phase to its sample on scan_out.

    Rising flops capture at whole periods and falling flops half a period
    later. A lock-up latch is open while its clock is low and adds no stage.
    Every output changes just after its edge, so the next flop on the same
    edge still takes the old value."""
    time = SAMPLE_PHASE
    for kind, _ in elements:
        if kind == "rise":
            time = math.floor(time) + 1 + STEP
        elif kind == "fall":
            time = math.floor(time - 0.5) + 1.5 + STEP
        elif kind == "latch" and time - math.floor(time) < 0.5:
            time = math.floor(time) + 0.5 + STEP
    return math.floor(time - SAMPLE_PHASE) + 1


def spare_chained(modules, module, instance, pins):
    """Whether a spare flop is stitched into a chain, or tied as made."""
    tied = []
    for pin in SPARE_PINS:
        net = pins.get(pin, "")
        if not net or re.fullmatch(r"1'b[01]", net):
            tied.append(pin)
            continue
        found = driver(modules, module, net)
        if found is not None and TIE_CELL.match(instance_of(module, found[0])[0]):
            tied.append(pin)
    if tied and len(tied) < len(SPARE_PINS):
        raise TraceError(f"spare flop {instance} has {' '.join(tied)} tied and the other scan pins connected")
    return not tied


def scan_flops(modules, name, prefix=""):
    """Scan flops of a module, its partitions' included, and spare flops apart.

    Returns the chained flop count, the unused spare count and the names of
    the spares that are chained."""
    count = 0
    spares = 0
    chained = []
    module = modules[name]
    for instance, (cell, pins) in module["instances"].items():
        if cell in modules:
            inner, inner_spares, inner_chained = scan_flops(modules, cell, f"{prefix}{instance}/")
            count += inner
            spares += inner_spares
            chained += inner_chained
        elif re.match(r"SDF[HL]x", cell):
            if not instance.lstrip("\\").startswith("spare_"):
                count += 1
            elif spare_chained(modules, module, instance, pins):
                count += 1
                chained.append(prefix + instance)
            else:
                spares += 1
    return count, spares, chained


def is_spare(name):
    return name.rsplit("/", 1)[-1].lstrip("\\").startswith("spare_")


def trace_chains(top, paths):
    modules = {}
    for path in paths:
        parse(path, modules)
    link(modules)
    if top not in modules:
        raise TraceError(f"no module {top}")
    outputs = sorted((port for port, direction in modules[top]["ports"].items()
                      if direction == "output" and port.startswith("scan_out[")),
                     key=lambda port: int(port[9:-1]))
    if not outputs:
        raise TraceError(f"{top} has no scan_out port")
    for port in outputs:
        elements, start = trace(modules, top, port)
        if not start.startswith("scan_in["):
            raise TraceError(f"{port} traces back to {start}, not to a scan input")
        kinds = [kind for kind, _ in elements]
        flops = kinds.count("rise") + kinds.count("fall")
        inverted = (flops + kinds.count("invert")) % 2
        print(f"chain {port[9:-1]} from {start} flops {flops} rising {kinds.count('rise')} "
              f"falling {kinds.count('fall')} latches {kinds.count('latch')} "
              f"inverters {kinds.count('invert')} latency {latency(elements)} inverted {inverted}")
        for kind, name in elements:
            if kind in ("rise", "fall") and is_spare(name):
                print(f"spare on chain {port[9:-1]} {name}")
    count, spares, chained = scan_flops(modules, top)
    print(f"netlist scan flops {count}")
    print(f"netlist spare flops {spares}")
    for name in chained:
        print(f"spare connected {name}")


def read_chains(path):
    chains = {}
    for line in open(path):
        fields = line.split()
        if fields[0:1] == ["netlist"] and fields[2:3] == ["flops"] and fields[1] in ("scan", "spare") \
                and len(fields) == 4:
            continue
        if fields[0:3] == ["spare", "on", "chain"] and len(fields) == 5:
            continue
        if fields[0:2] == ["spare", "connected"] and len(fields) == 3:
            continue
        if len(fields) != 18 or fields[0] != "chain":
            raise TraceError(f"{path}: unparsed line: {line.strip()}")
        chains[fields[1]] = dict(zip(fields[2::2], fields[3::2]))
    if not chains:
        raise TraceError(f"{path}: no chains")
    return chains


def read_counts(path):
    """Chained and unused spare flop counts, and the chained spares by both views."""
    counts = {}
    on_chains = {}
    connected = set()
    for line in open(path):
        fields = line.split()
        if fields[0:1] == ["netlist"] and len(fields) == 4:
            counts[fields[1]] = int(fields[3])
        elif fields[0:3] == ["spare", "on", "chain"]:
            on_chains[fields[4]] = fields[3]
        elif fields[0:2] == ["spare", "connected"]:
            connected.add(fields[2])
    return counts, on_chains, connected


def compare(chains_path, log_path):
    chains = read_chains(chains_path)
    simulated = {}
    passed = False
    for line in open(log_path):
        match = re.match(r"chain (\d+) (latency (\d+) inverted (\d)|no pattern.*)$", line.strip())
        if match:
            simulated[match.group(1)] = (match.group(3), match.group(4))
        elif line.strip() == "BENCH PASS":
            passed = True
    failures = 0
    for chain, expected in chains.items():
        result = simulated.get(chain)
        ok = result == (expected["latency"], expected["inverted"])
        failures += not ok
        shown = "no result" if result is None else \
            "none" if result[0] is None else f"{result[0]} cycles, inverted {result[1]}"
        print(f"{'PASS' if ok else 'FAIL'} chain {chain:>2}: {expected['flops']} flops, "
              f"{expected['latches']} lock-up latches, expected {expected['latency']} cycles, "
              f"inverted {expected['inverted']}, simulated {shown}")
    extra = set(simulated) - set(chains)
    if extra or not passed:
        failures += 1
        print(f"FAIL bench: {'no BENCH PASS line' if not passed else 'chains not in the netlist: ' + ' '.join(sorted(extra))}")
    total = sum(int(chain["flops"]) for chain in chains.values())
    netlist = [line.split()[3] for line in open(chains_path) if line.startswith("netlist scan flops ")]
    if netlist != [str(total)]:
        failures += 1
        print(f"FAIL chains hold {total} flops, the netlist {' '.join(netlist) or 'an unknown count'}")
    spares = [line.split()[3] for line in open(chains_path) if line.startswith("netlist spare flops ")]
    if len(spares) != 1:
        failures += 1
        print("FAIL chains: no count of spare flops")
    _, on_chains, connected = read_counts(chains_path)
    for name in sorted(connected - set(on_chains)):
        failures += 1
        print(f"FAIL spare flop {name}: scan pins connected, but on no chain")
    for name in sorted(set(on_chains) - connected):
        failures += 1
        print(f"FAIL spare flop {name}: on chain {on_chains[name]} with tied scan pins")
    stitched = "".join(f", {name} on chain {on_chains[name]}" for name in sorted(on_chains))
    print(f"{'PASS' if failures == 0 else 'FAIL'} scan shift: {len(chains)} chains, {total} flops"
          f"{stitched}, {' '.join(spares) or 'unknown'} spare flops on no chain, {failures} misses")
    return failures == 0


def against(base_path, chains_path, changes):
    """Chains of a changed layout against its base's and the flops added."""
    base = read_chains(base_path)
    chains = read_chains(chains_path)
    added = {}
    for change in changes:
        match = re.fullmatch(r"(\d+):\+(\d+)", change)
        if not match or match.group(1) not in base:
            raise TraceError(f"change {change} is not CHAIN:+FLOPS for a chain of the base")
        added[match.group(1)] = added.get(match.group(1), 0) + int(match.group(2))
    failures = 0
    if set(base) != set(chains):
        failures += 1
        print(f"FAIL chains against the base: chains {' '.join(sorted(set(base) ^ set(chains), key=int))} "
              f"on one side only")
    unchanged = 0
    for chain in sorted(set(base) & set(chains), key=int):
        before, after = base[chain], chains[chain]
        extra = added.get(chain, 0)
        expected = dict(before, flops=str(int(before["flops"]) + extra),
                        inverted=str((int(before["inverted"]) + extra) % 2))
        keys = ("flops", "latches", "inverters", "inverted")
        if all(after[key] == expected[key] for key in keys):
            if extra == 0:
                unchanged += 1
                continue
            print(f"PASS chain {chain:>2} against the base: {after['flops']} flops, base {before['flops']} + {extra}, "
                  f"inverted {after['inverted']}, base {before['inverted']}")
            continue
        failures += 1
        shown = ", ".join(f"{key} {after[key]} (expected {expected[key]})" for key in keys
                          if after[key] != expected[key])
        print(f"FAIL chain {chain:>2} against the base: {shown}, {extra} flops added by the change")
    base_counts, _, _ = read_counts(base_path)
    counts, _, _ = read_counts(chains_path)
    flops = sum(added.values())
    for key in ("scan", "spare"):
        if key not in base_counts or key not in counts:
            raise TraceError(f"no {key} flop count in {base_path if key not in base_counts else chains_path}")
    if counts["scan"] != base_counts["scan"] + flops or counts["spare"] != base_counts["spare"] - flops:
        failures += 1
        print(f"FAIL flops against the base: {counts['scan']} chained and {counts['spare']} spare, "
              f"base {base_counts['scan']} and {base_counts['spare']}, {flops} spares taken into chains")
    print(f"{'PASS' if failures == 0 else 'FAIL'} chains against the base: {unchanged} chains unchanged, "
          f"{len(added)} with {flops} flops added, {counts['scan']} chained and {counts['spare']} spare flops "
          f"(base {base_counts['scan']} and {base_counts['spare']}), {failures} misses")
    return failures == 0


def main():
    command = sys.argv[1] if len(sys.argv) > 1 else ""
    try:
        if command == "trace" and len(sys.argv) >= 4:
            trace_chains(sys.argv[2], sys.argv[3:])
        elif command == "cycles" and len(sys.argv) == 3:
            longest = max(int(chain["latency"]) for chain in read_chains(sys.argv[2]).values())
            print(longest + 300)
        elif command == "compare" and len(sys.argv) == 4:
            if not compare(sys.argv[2], sys.argv[3]):
                sys.exit(1)
        elif command == "against" and len(sys.argv) >= 4:
            if not against(sys.argv[2], sys.argv[3], sys.argv[4:]):
                sys.exit(1)
        else:
            sys.exit(__doc__)
    except (TraceError, OSError, ValueError) as error:
        sys.exit(f"FAIL scan_chains.py: {error}")


if __name__ == "__main__":
    main()
