#!/usr/bin/env python3
"""Share of SLVT cells at each level and over the whole design, against the cap."""

import argparse
import re
import sys

CAP_PCT = 35.0
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")


def count_cells(def_path):
    """Logic cells and SLVT cells among a DEF's components, taps and fill aside."""
    total = 0
    slvt = 0
    instances = {}
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if not match:
                continue
            master = match.group(2)
            flavour = STANDARD_CELL.search(master)
            if not flavour:
                instances[master] = instances.get(master, 0) + 1
                continue
            if PHYSICAL_CELL.match(master):
                continue
            total += 1
            if flavour.group(1) == "SL":
                slvt += 1
    if not in_components:
        raise ValueError(f"{def_path}: no COMPONENTS section")
    return total, slvt, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", required=True, help="DEF of the slice")
    parser.add_argument("--top", required=True, help="DEF of the top, with the slices as macros")
    parser.add_argument("--slice-master", default="mpd_slice")
    args = parser.parse_args()

    slice_total, slice_slvt, _ = count_cells(args.slice)
    top_total, top_slvt, macros = count_cells(args.top)
    copies = macros.get(args.slice_master, 0)
    if copies == 0:
        print(f"FAIL no instance of {args.slice_master} in {args.top}")
        return 1
    if slice_total == 0 or top_total == 0:
        print("FAIL a level has no logic cells")
        return 1

    rows = [
        ("mpd_slice", slice_total, slice_slvt),
        ("mpd_top (own cells)", top_total, top_slvt),
        (f"whole design ({copies} slices)", top_total + copies * slice_total, top_slvt + copies * slice_slvt),
    ]
    failed = False
    for name, total, slvt in rows:
        share = 100.0 * slvt / total
        verdict = "ok" if share <= CAP_PCT else "OVER"
        failed = failed or share > CAP_PCT
        print(f"{name:32s} {slvt:7d} of {total:7d} cells SLVT  {share:5.1f}%  {verdict}")
    print(("FAIL" if failed else "PASS") + f" SLVT share against the cap of {CAP_PCT:.0f}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
