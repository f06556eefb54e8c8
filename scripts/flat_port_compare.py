#!/usr/bin/env python3
"""Worst port slacks of a level in flat timing against its sign-off run and
its hand-off view, for one mode and corner.

Sign-off's figures come from its timing table (sta.tsv), the view's from the
report that scripts/view_port_slacks.py leaves in make handoff-slacks' work
folder, and flat timing's from scripts/flat_port_slacks.tcl, which keeps
sign-off's port budgets. The script prints the worst slack of each category
in all three, and over single ports the largest gap of the view and of
sign-off from flat timing, with the least flat slack among the ports where
either lies more than the tolerance from it. It fails on a missing file, a
row that it does not understand, and a port side that sign-off times and
flat timing does not.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from view_port_slacks import CATEGORIES, Failure, number, read_signoff, read_view_report, worst  # noqa: E402


def read_flat(path, ports):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    rows = []
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            where = f"{path}:{line_number}"
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in ("max", "min") or fields[1] not in ports:
                raise Failure(f"{where}: line not understood")
            if fields[2] == "none":
                rows.append((fields[0], None, fields[1]))
            else:
                # flat timing's slacks are in ps, the tables' in ns
                rows.append((fields[0], number(fields[2], where) / 1000.0, fields[1]))
    if not rows:
        raise Failure(f"{path} holds no port")
    return rows


def flat_slacks(rows, ports):
    """Rows in the (side, slack, endpoint, startpoint) form of the tables."""
    slacks = []
    for side, slack, port in rows:
        if slack is None:
            continue
        if ports[port] == "input":
            slacks.append((side, slack, "", port))
        else:
            slacks.append((side, slack, port, ""))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True, help="sign-off's sta.tsv of the mode and corner")
    parser.add_argument("--view", required=True, help="the view's report of the mode and corner")
    parser.add_argument("--flat", required=True, help="flat_port_slacks.tcl's table of the mode and corner")
    parser.add_argument("--label", required=True)
    parser.add_argument("--apart", default="", help="ports left out, such as the resets")
    parser.add_argument("--tolerance", type=float, default=10.0, help="ps")
    args = parser.parse_args()
    try:
        ports, clock_ports, _, signoff_rows = read_signoff(args.signoff)
        view_rows = [(side, slack, endpoint.removeprefix("u_block/"), startpoint)
                     for side, slack, endpoint, startpoint in read_view_report(args.view)]
        flat_rows = read_flat(args.flat, ports)
        apart = set(args.apart.split())
        signoff = worst(signoff_rows, ports, clock_ports, apart)
        view = worst(view_rows, ports, clock_ports, apart)
        flat = worst(flat_slacks(flat_rows, ports), ports, clock_ports, apart)
        untimed = {(side, port) for side, slack, port in flat_rows if slack is None}
        cells = []
        gaps = {"view": (0.0, "-"), "sign-off": (0.0, "-")}
        lows = {"view": (0.0, "-"), "sign-off": (0.0, "-")}
        least = None
        for label, side, _ in CATEGORIES:
            for port in signoff[label]:
                if port not in flat[label]:
                    why = "no path" if (side, port) in untimed else "no row"
                    raise Failure(f"flat timing has {why} for {label} of {port}, which sign-off times")
            if not signoff[label]:
                raise Failure(f"no figure for {label}")
            figures = [min(table[label].values()) * 1000 for table in (signoff, view, flat)]
            cells.append(" / ".join(f"{figure:.1f}" for figure in figures))
            for port, slack in flat[label].items():
                for name, table in (("view", view), ("sign-off", signoff)):
                    if port not in table[label]:
                        continue
                    gap = (table[label][port] - slack) * 1000
                    if gap > gaps[name][0]:
                        gaps[name] = (gap, f"{port} ({label})")
                    if gap < lows[name][0]:
                        lows[name] = (gap, f"{port} ({label})")
                    if abs(gap) > args.tolerance and (least is None or slack * 1000 < least[0]):
                        least = (slack * 1000, f"{port} ({label})")
        print(f"{args.label}: " + "; ".join(f"{label} {cell}" for (label, _, _), cell in zip(CATEGORIES, cells)))
        for name, (gap, port) in gaps.items():
            print(f"  {name} most optimistic against flat timing: {gap:+.1f} ps, {port}; "
                  f"most pessimistic: {lows[name][0]:+.1f} ps, {lows[name][1]}")
        if least:
            print(f"  least flat slack where view or sign-off lie over {args.tolerance:.0f} ps from it: "
                  f"{least[0]:.1f} ps, {least[1]}")
    except Failure as failure:
        print(f"FLAT PORTS FAIL: {args.label}: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
