#!/usr/bin/env python3
"""Check that two Liberty views of one level hold the same arcs and values."""

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+\.\d+(?:[eE][-+]?\d+)?|-?\d+")


def tokens(path):
    with open(path) as handle:
        text = handle.read()
    return NUMBER.split(text), [float(value) for value in NUMBER.findall(text)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--tolerance", type=float, default=0.01, help="in the views' time unit (ps)")
    args = parser.parse_args()

    first_text, first_values = tokens(args.first)
    second_text, second_values = tokens(args.second)
    if first_text != second_text or len(first_values) != len(second_values):
        print(f"SAME VIEW FAIL: {args.first} and {args.second} differ in their arcs")
        return 1
    largest = max((abs(a - b) for a, b in zip(first_values, second_values)), default=0.0)
    if largest > args.tolerance:
        print(f"SAME VIEW FAIL: {args.first} and {args.second} differ by {largest:.5f}")
        return 1
    print(f"same view: {args.first} and {args.second}, {len(first_values)} values within {largest:.5f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
