#!/usr/bin/env python3
"""Every port slack of the hand-off views against flat timing, and the bound
that they must keep."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_port_compare import flat_slacks, read_flat  # noqa: E402
from view_port_slacks import CATEGORIES, Failure, read_signoff, read_view_report, worst  # noqa: E402

BUDGET = "budget"


def beside(path, condition):
    """The report of a condition beside the budget's report."""
    if condition == BUDGET:
        return path
    root, extension = os.path.splitext(path)
    return f"{root}.{condition}{extension}"


def compare(session, conditions, tolerance):
    """Rows of every port side, and the breaches of the bound."""
    level, mode, corner, signoff_path, view_path, flat_path = session
    ports, clock_ports, _, signoff_rows = read_signoff(signoff_path)
    signoff = worst(signoff_rows, ports, clock_ports)
    rows = []
    breaches = []
    for condition in conditions:
        view_rows = [(side, slack, endpoint.removeprefix("u_block/"), startpoint)
                     for side, slack, endpoint, startpoint in read_view_report(beside(view_path, condition))]
        view = worst(view_rows, ports, clock_ports)
        flat_table = read_flat(beside(flat_path, condition), ports)
        flat = worst(flat_slacks(flat_table, ports), ports, clock_ports)
        for label, _, _ in CATEGORIES:
            for port in sorted(set(view[label]) | set(flat[label])):
                if port not in flat[label]:
                    breaches.append(f"{level} {mode} {corner} {condition}: the view times {label} of {port}, flat timing does not")
                    continue
                if port not in view[label]:
                    breaches.append(f"{level} {mode} {corner} {condition}: flat timing times {label} of {port}, the view does not")
                    continue
                view_slack = view[label][port] * 1000
                flat_slack = flat[label][port] * 1000
                signoff_slack = signoff[label].get(port) if condition == BUDGET else None
                gap = view_slack - flat_slack
                if gap > tolerance or (condition == BUDGET and gap < -tolerance):
                    breaches.append(f"{level} {mode} {corner} {condition}: {port} {label}, view {view_slack:.1f} ps, "
                                    f"flat {flat_slack:.1f} ps ({gap:+.1f})")
                rows.append((level, mode, corner, condition, label, port, view_slack, flat_slack,
                             None if signoff_slack is None else signoff_slack * 1000))
    return rows, breaches


def extremes(rows, index):
    """Largest difference each way, with its port."""
    figures = [(row[6] - row[index], f"{row[5]} ({row[4]})") for row in rows if row[index] is not None]
    if not figures:
        return None
    return max(figures), min(figures)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--session", action="append", required=True,
                        help="LEVEL:MODE:CORNER:SIGNOFF_TABLE:VIEW_REPORT:FLAT_TABLE, the budget's reports")
    parser.add_argument("--conditions", default="", help="names of the further conditions, reported beside the budget's")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    parser.add_argument("--ports", required=True, help="every port's figures, written here")
    parser.add_argument("--summary", required=True, help="the largest differences, written here")
    parser.add_argument("--groups", help="the largest differences of each port bus over modes and corners, written here")
    args = parser.parse_args()
    conditions = [BUDGET] + args.conditions.split()

    failures = []
    all_rows = []
    summary = ["# written by scripts/handoff_bounds.py (make handoff-bounds); slack differences in ps, per port and side",
               "level\tmode\tcorner\tcondition\tports\tview - flat, most optimistic (ps)\tport\t"
               "view - flat, most pessimistic (ps)\tport\tview - sign-off, most optimistic (ps)\tport\t"
               "view - sign-off, most pessimistic (ps)\tport"]
    print(f"{'level':12} {'mode':5} {'corner':6} {'condition':9} {'ports':>5} {'optimistic':>10} {'pessimistic':>11}"
          f" {'to sign-off':>18}  ports")
    for text in args.session:
        session = text.split(":")
        if len(session) != 6:
            failures.append(f"session {text} not understood")
            continue
        try:
            rows, breaches = compare(session, conditions, args.tolerance)
        except Failure as failure:
            failures.append(f"{' '.join(session[:3])}: {failure}")
            continue
        failures += breaches
        all_rows += rows
        for condition in conditions:
            chosen = [row for row in rows if row[3] == condition]
            flat = extremes(chosen, 7)
            if flat is None:
                failures.append(f"{' '.join(session[:3])} {condition}: no port compared")
                continue
            (high, high_port), (low, low_port) = flat
            cells = [*session[:3], condition, str(len(chosen)), f"{high:+.1f}", high_port, f"{low:+.1f}", low_port]
            to_signoff = extremes(chosen, 8)
            if to_signoff:
                (signoff_high, signoff_high_port), (signoff_low, signoff_low_port) = to_signoff
                cells += [f"{signoff_high:+.1f}", signoff_high_port, f"{signoff_low:+.1f}", signoff_low_port]
                against = f"{signoff_high:+.1f} / {signoff_low:+.1f}"
            else:
                cells += ["", "", "", ""]
                against = "-"
            summary.append("\t".join(cells))
            print(f"{session[0]:12} {session[1]:5} {session[2]:6} {condition:9} {len(chosen):5} {high:+10.1f} {low:+11.1f}"
                  f" {against:>18}  {high_port}, {low_port}")

    with open(args.ports, "w") as handle:
        handle.write("level\tmode\tcorner\tcondition\tcategory\tport\tview (ps)\tflat (ps)\tsign-off (ps)\n")
        for row in all_rows:
            handle.write("\t".join(row[:6]) + f"\t{row[6]:.2f}\t{row[7]:.2f}\t"
                         + ("" if row[8] is None else f"{row[8]:.2f}") + "\n")
    with open(args.summary, "w") as handle:
        handle.write("\n".join(summary) + "\n")

    if args.groups:
        groups = {}
        for row in all_rows:
            bus = re.sub(r"\[\d+\]$", "", row[5])
            kind = "setup" if "setup" in row[4] else "hold"
            key = (row[0], bus, kind, row[3])
            gap = row[6] - row[7]
            low, high = groups.get(key, (gap, gap))
            groups[key] = (min(low, gap), max(high, gap))
        with open(args.groups, "w") as handle:
            handle.write("# written by scripts/handoff_bounds.py (make handoff-bounds); view - flat in ps over both modes "
                         "and SS, TT, FF\nlevel\tports\tcheck\tcondition\tmost pessimistic\tmost optimistic\n")
            for (level, bus, kind, condition), (low, high) in sorted(groups.items()):
                handle.write(f"{level}\t{bus}\t{kind}\t{condition}\t{low:+.1f}\t{high:+.1f}\n")

    for failure in failures[:20]:
        print(f"  {failure}")
    if failures:
        print(f"HANDOFF BOUNDS FAIL: {len(failures)} port sides break the bound of {args.tolerance:.0f} ps "
              f"or have no figure")
        return 1
    print(f"handoff bounds: {len(all_rows)} port figures, every view within {args.tolerance:.0f} ps of flat timing "
          f"with the budget's drive and loads, and no more optimistic than that in the other conditions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
