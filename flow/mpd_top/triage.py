#!/usr/bin/env python3
import argparse
import collections
import re
from pathlib import Path

# Units are named by the first two levels of the flat names, so the slices,
# the combiner columns and the relays each count as units of their own.
COMBINER_COLUMN = re.compile(r"^(u_detect\.u_combiner\.g_column\[\d\])")


def unit_of(pin):
    name = pin.split("/")[0].replace("\\", "")
    if "." not in name:
        return name if "/" in pin else "ports"
    column = COMBINER_COLUMN.match(name)
    if column:
        return column[1]
    first, rest = name.split(".", 1)
    second = rest.split(".", 1)[0]
    if "." in rest and (second.startswith("u_") or second.startswith("g_")):
        return f"{first}.{second}"
    return first


def read(path):
    rows = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) < 3 or not re.fullmatch(r"-?\d+(\.\d+)?", fields[-1]):
            continue
        pins = [field for field in fields[:-1] if not field.startswith("(")]
        if len(pins) != 2:
            continue
        rows.append((pins[0], pins[1], float(fields[-1])))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Endpoints of a slack summary grouped by the units at both ends.")
    parser.add_argument("summary", help="report_checks -format summary of the endpoints to group")
    parser.add_argument("--rows", type=int, default=20)
    args = parser.parse_args()

    rows = read(args.summary)
    if not rows:
        raise SystemExit(f"no endpoint found in {args.summary}")
    groups = collections.defaultdict(list)
    for start, end, slack in rows:
        groups[(unit_of(start), unit_of(end))].append(slack)

    print(f"{len(rows)} endpoints, worst {min(slack for _, _, slack in rows):.1f} ps, "
          f"total {sum(slack for _, _, slack in rows):.1f} ps")
    print(f"{'from':42} {'to':42} {'ends':>5} {'worst':>8} {'total':>10}")
    ranked = sorted(groups.items(), key=lambda item: min(item[1]))
    for (start, end), slacks in ranked[:args.rows]:
        print(f"{start:42} {end:42} {len(slacks):5} {min(slacks):8.1f} {sum(slacks):10.1f}")


if __name__ == "__main__":
    main()
