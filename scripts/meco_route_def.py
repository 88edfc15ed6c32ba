#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# meco_route_def.py : held-net DEF for a metal-only route, and splice
# ----------------------------------------------------------------------------

import argparse
import re
import sys

WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}
TOKEN = re.compile(r"\(|\)|[^\s()]+")


class DefError(Exception):
    pass


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        raise DefError(f"no {name} section")
    return match


def entries(body):
    """Net entries of a NETS or SPECIALNETS body, as (name, text)."""
    result = []
    for chunk in re.split(r"(?m)^\s*- ", body)[1:]:
        text = "- " + chunk.rstrip()
        if not text.endswith(";"):
            raise DefError(f"unterminated entry {text[:60]}")
        result.append((text.split()[1], text))
    return result


def held_shapes(text):
    """Special wiring for a regular net's routing, with the regular
    defaults written out: each segment ends half a width past its points."""
    tokens = TOKEN.findall(text)
    shapes = []
    index = 0
    layer = None
    last = None

    def point(position):
        if tokens[position] != "(":
            raise DefError(f"point expected at {tokens[position:position + 4]}")
        end = tokens.index(")", position)
        values = tokens[position + 1:end]
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        extension = int(values[2]) if len(values) > 2 else None
        return (x, y, extension), end + 1

    while index < len(tokens):
        word = tokens[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = tokens[index + 1]
            index += 2
            last = None
            while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                index += 1 if tokens[index] == "TAPER" else 2
            continue
        if word == "(":
            (x, y, extension), index = point(index)
            if last is not None and layer is not None:
                width = WIDTHS[layer]
                start_ext = width // 2 if last[2] is None else last[2]
                end_ext = width // 2 if extension is None else extension
                (x1, y1), (x2, y2) = (last[0], last[1]), (x, y)
                if (x1, y1) != (x2, y2):
                    if y1 == y2:
                        low, high = sorted((x1, x2))
                        shapes.append((layer, low - (start_ext if x1 <= x2 else end_ext),
                                       y1 - width // 2, high + (end_ext if x1 <= x2 else start_ext),
                                       y1 + width // 2))
                    elif x1 == x2:
                        low, high = sorted((y1, y2))
                        shapes.append((layer, x1 - width // 2, low - (start_ext if y1 <= y2 else end_ext),
                                       x1 + width // 2, high + (end_ext if y1 <= y2 else start_ext)))
                    else:
                        raise DefError("diagonal segment")
            last = (x, y, extension)
            continue
        if word == "RECT":
            if tokens[index + 1] != "(":
                raise DefError("RECT without offsets")
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
            shapes.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
            index += 7
            continue
        if word == "VIRTUAL":
            (x, y, _), index = point(index + 1)
            last = (x, y, None)
            continue
        if word in ("MASK",):
            index += 2
            continue
        if word in (";", "+", "-"):
            index += 1
            continue
        if last is not None and re.match(r"^[A-Za-z_][\w\[\]./$\\]*$", word):
            orient = None
            if index + 1 < len(tokens) and tokens[index + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                orient = tokens[index + 1]
            shapes.append(("VIA", word, last[0], last[1], orient))
            index += 2 if orient else 1
            continue
        index += 1
    return shapes


def routing_part(text):
    """The net's header (name and pins) and its routing statements."""
    match = re.search(r"\+ (ROUTED|FIXED|COVER)\b", text)
    if not match:
        return text.rstrip(" ;\n"), ""
    return text[:match.start()].rstrip(), text[match.start():].rstrip(" ;\n")


VIA_BOTTOM = {}


def via_bottom(via):
    """A via's lower metal, which a special path's via statement names."""
    if via in VIA_BOTTOM:
        return VIA_BOTTOM[via]
    match = re.match(r"^VIA(\d)\d", via)
    if not match:
        raise DefError(f"via {via} has no known layers")
    return f"M{match.group(1)}"


def read_vias(text):
    match = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS\n", text, re.S | re.M)
    if not match:
        return
    for entry in re.split(r"(?m)^\s*- ", match.group(1))[1:]:
        name = entry.split()[0]
        metals = sorted(int(layer) for layer in re.findall(r"\bM(\d)\b", entry))
        if metals:
            VIA_BOTTOM[name] = f"M{metals[0]}"


def special_text(name, header, shapes):
    pins = header[len("- ") + len(name):]
    pins = re.sub(r"\+ (NONDEFAULTRULE|USE|WEIGHT|SOURCE)\s+\S+", "", pins)
    lines = [f"- {name}{pins.rstrip()}"]
    first = True
    for shape in shapes:
        keyword = "+ ROUTED" if first else "  NEW"
        first = False
        if shape[0] == "VIA":
            _, via, x, y, orient = shape
            lines.append(f"    {keyword} {via_bottom(via)} 0 ( {x} {y} ) {via}{' ' + orient if orient else ''}")
        else:
            layer, x1, y1, x2, y2 = shape
            # A path's centre lies on the grid, so an odd span grows by one unit
            if x2 - x1 >= y2 - y1:
                y1 -= (y1 + y2) % 2
            else:
                x1 -= (x1 + x2) % 2
            if x2 - x1 >= y2 - y1:
                width = y2 - y1
                centre = (y1 + y2) // 2
                lines.append(f"    {keyword} {layer} {width} ( {x1} {centre} ) ( {x2} {centre} )")
            else:
                width = x2 - x1
                centre = (x1 + x2) // 2
                lines.append(f"    {keyword} {layer} {width} ( {centre} {y1} ) ( {centre} {y2} )")
    return "\n".join(lines) + " ;"


def hold(args):
    text = open(args.edited).read()
    read_vias(text)
    changed = set(open(args.changed).read().split())
    nets = section(text, "NETS")
    specials = section(text, "SPECIALNETS")
    kept, held = [], []
    for name, entry in entries(nets.group(2)):
        if name in changed:
            kept.append(entry)
            continue
        header, routing = routing_part(entry)
        if routing:
            held.append(special_text(name, header, held_shapes(routing)))
    if len(kept) != len(changed):
        raise DefError(f"{len(changed) - len(kept)} changed nets are missing from {args.edited}")
    special_entries = [entry for _, entry in entries(specials.group(2))] + held
    out = text[:specials.start()] + f"SPECIALNETS {len(special_entries)} ;\n" + \
        "\n".join(special_entries) + "\nEND SPECIALNETS\n" + text[specials.end():nets.start()]
    out += f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\nEND NETS\n" + text[nets.end():]
    if specials.start() > nets.start():
        raise DefError("SPECIALNETS expected before NETS")
    open(args.output, "w").write(out)
    print(f"held {len(held)} nets as special wiring, {len(kept)} nets left to route")


def splice(args):
    text = open(args.edited).read()
    routed_text = open(args.routed).read()
    changed = set(open(args.changed).read().split())
    routed = {name: entry for name, entry in entries(section(routed_text, "NETS").group(2))}
    missing = changed - routed.keys()
    if missing:
        raise DefError(f"{len(missing)} changed nets not in the routed DEF, e.g. {sorted(missing)[:3]}")
    nets = section(text, "NETS")
    out_entries = []
    replaced = 0
    for name, entry in entries(nets.group(2)):
        if name in changed:
            entry = routed[name]
            replaced += 1
        out_entries.append(entry)
    if replaced != len(changed):
        raise DefError(f"{len(changed) - replaced} changed nets are missing from {args.edited}")
    out = text[:nets.start()] + f"NETS {len(out_entries)} ;\n" + "\n".join(out_entries) + \
        "\nEND NETS\n" + text[nets.end():]
    open(args.output, "w").write(out)
    print(f"spliced {replaced} routed nets into {args.output}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold")
    hold_parser.add_argument("edited")
    hold_parser.add_argument("changed")
    hold_parser.add_argument("output")
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("edited")
    splice_parser.add_argument("routed")
    splice_parser.add_argument("changed")
    splice_parser.add_argument("output")
    args = parser.parse_args()
    try:
        hold(args) if args.command == "hold" else splice(args)
    except (DefError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL held-net DEF: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
