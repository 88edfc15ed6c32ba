#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# congestion_guides.py : nets whose route guides cross one gcell
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Nets whose global route guides cross a point on a layer.")
    parser.add_argument("guides", help="route guides written by the global router")
    parser.add_argument("layer")
    parser.add_argument("x", type=float, help="um")
    parser.add_argument("y", type=float, help="um")
    parser.add_argument("--dbu", type=int, default=1000)
    arguments = parser.parse_args()

    x = arguments.x * arguments.dbu
    y = arguments.y * arguments.dbu
    nets = []
    name = None
    with open(arguments.guides) as guides:
        for line in guides:
            line = line.strip()
            if not line or line == "(":
                continue
            if line == ")":
                name = None
                continue
            fields = line.split()
            if name is None:
                name = fields[0]
                continue
            if len(fields) < 5:
                continue
            x0, y0, x1, y1 = (int(value) for value in fields[:4])
            if fields[4] == arguments.layer and x0 <= x <= x1 and y0 <= y <= y1:
                nets.append(name)
    if not nets:
        print(f"FAIL congestion guides: no net crosses {arguments.layer} at ({arguments.x}, {arguments.y}) um")
        return 1
    groups = collections.Counter(re.sub(r"\[\d+\]|\d+", "#", net).split(".")[0] for net in set(nets))
    print(f"{len(set(nets))} nets cross {arguments.layer} at ({arguments.x}, {arguments.y}) um")
    for group, count in groups.most_common():
        print(f"  {count:4d}  {group}")
    for net in sorted(set(nets)):
        print(f"net {net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
