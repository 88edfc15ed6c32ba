#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_slack.py : worst slack of each port group from a sign-off run
# ----------------------------------------------------------------------------
"""Usage: port_slack.py SIGNOFF_RUN

Reads the per-endpoint slack rows that the sign-off run wrote for each mode
and corner (timing/MODE/CORNER/sta.tsv) and prints the worst setup and hold
slack of every port group, with its corner. A path belongs to a group when
it starts or ends at one of the group's ports. Exits 1 when a mode or corner
is missing, a row cannot be read or a group has no path at all.
"""
import fnmatch
import os
import sys

GROUPS = [
    ("dmN_*, F1",                   ["F1"],       ["dm*"]),
    ("dmN_*, F2",                   ["F2"],       ["dm*"]),
    ("fec_*",                       ["F1", "F2"], ["fec_*"]),
    ("s_axi_* inputs",              ["F1", "F2"], ["s_axi_awaddr*", "s_axi_awvalid", "s_axi_wdata*",
                                                   "s_axi_wstrb*", "s_axi_wvalid", "s_axi_bready",
                                                   "s_axi_araddr*", "s_axi_arvalid", "s_axi_rready"]),
    ("s_axi_* outputs, cfg_irq",    ["F1", "F2"], ["s_axi_awready", "s_axi_wready", "s_axi_bresp*",
                                                   "s_axi_bvalid", "s_axi_arready", "s_axi_rdata*",
                                                   "s_axi_rresp*", "s_axi_rvalid", "cfg_irq"]),
    ("reset inputs",                ["F1", "F2"], ["core_rst_n", "cfg_rst_n", "lane_rst_n*"]),
    ("scan_in",                     ["shift"],    ["scan_in*"]),
    ("scan_out",                    ["shift"],    ["scan_out*"]),
]
CORNERS = ["SS", "TT", "FF"]


def port_of(name):
    return name if "/" not in name else None


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    run = sys.argv[1]
    worst = {}
    failures = 0
    for mode in ["F1", "F2", "shift"]:
        for corner in CORNERS:
            path = os.path.join(run, "timing", mode, corner, "sta.tsv")
            if not os.path.exists(path):
                print(f"FAIL port slack: no {path}")
                failures += 1
                continue
            for line in open(path):
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack":
                    continue
                if len(fields) < 7:
                    print(f"FAIL port slack: unparsed row in {path}: {line.strip()!r}")
                    failures += 1
                    continue
                check = "setup" if fields[1] == "max" else "hold"
                try:
                    slack = float(fields[4]) * 1000.0
                except ValueError:
                    print(f"FAIL port slack: unparsed slack in {path}: {line.strip()!r}")
                    failures += 1
                    continue
                ports = [port for port in (port_of(fields[5]), port_of(fields[6])) if port]
                for label, modes, patterns in GROUPS:
                    if mode not in modes:
                        continue
                    if any(fnmatch.fnmatchcase(port.split("[")[0] + ("[" if "[" in port else ""), pattern)
                           or fnmatch.fnmatchcase(port, pattern) for port in ports for pattern in patterns):
                        key = (label, check)
                        if key not in worst or slack < worst[key][0]:
                            worst[key] = (slack, corner, mode)

    print(f"{'Ports':<28}{'Setup (ps)':>20}{'Hold (ps)':>20}")
    for label, modes, _ in GROUPS:
        cells = []
        for check in ("setup", "hold"):
            if (label, check) in worst:
                slack, corner, mode = worst[(label, check)]
                cells.append(f"{slack:+.1f} ({corner}, {mode})")
            else:
                cells.append("none")
        if cells == ["none", "none"]:
            print(f"FAIL port slack: no path of {label}")
            failures += 1
        print(f"{label:<28}{cells[0]:>20}{cells[1]:>20}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
