#!/usr/bin/env python3
"""Write the design file of the patched copy with paths from the project's root."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tree", help="the patched copy, e.g. build/eco/tree")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(f"{args.tree}/design.json") as handle:
        design = json.load(handle)
    prefix = args.tree.rstrip("/") + "/"
    design["files"] = [prefix + path for path in design["files"]]
    design["inc"] = [prefix + path for path in design["inc"]]
    bench = design["bench"]
    if not bench or not bench["data"]:
        print(f"{args.tree}/design.json: the bench has no case folder", file=sys.stderr)
        return 1
    bench["files"] = [prefix + path for path in bench["files"]]
    bench["inc"] = [prefix + path for path in bench["inc"]]
    cases = prefix + bench["data"][0]
    bench["data"] = [prefix + path for path in bench["data"]]
    bench["plusargs"] = [f"{run} +cases={cases}" for run in bench["plusargs"]]

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
