#!/usr/bin/env python3
"""Count the windows that sign-off runs checked with the DRC deck, and how many distinct ones they cover together.

A window is known by its clipped shapes: two runs that checked the same
window wrote the same shapes, at the same places, into their window files.
"""

import argparse
import glob
import hashlib
import math
import sys

import klayout.db as db

WINDOW_UM = 10.0


def window_key(path):
    """A hash of every shape in a window file, by layer and place, and the die box."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    digest = hashlib.sha256()
    shapes = 0
    for layer in sorted(layout.layer_indexes(), key=lambda index: str(layout.get_info(index))):
        items = sorted(str(shape.polygon) for shape in top.shapes(layer).each() if shape.polygon is not None)
        shapes += len(items)
        digest.update(str(layout.get_info(layer)).encode())
        digest.update("\n".join(items).encode())
    if shapes == 0:
        raise ValueError(f"{path}: no shapes")
    return digest.hexdigest(), top.dbbox()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("drc_folders", nargs="+", help="the drc folders of sign-off runs")
    args = parser.parse_args()

    covered = set()
    die = None
    for folder in args.drc_folders:
        windows = sorted(glob.glob(f"{folder}/window*.gds"))
        if not windows:
            print(f"{folder}: no window was checked", file=sys.stderr)
            return 1
        keys = set()
        for path in windows:
            key, die = window_key(path)
            keys.add(key)
        if len(keys) != len(windows):
            print(f"{folder}: {len(windows)} window files hold only {len(keys)} distinct windows", file=sys.stderr)
            return 1
        new = len(keys - covered)
        covered |= keys
        print(f"{folder}: {len(keys)} windows, {new} not checked by the runs before it")
    total = math.ceil(die.width() / WINDOW_UM) * math.ceil(die.height() / WINDOW_UM)
    print(f"together: {len(covered)} of {total} windows ({100.0 * len(covered) / total:.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
