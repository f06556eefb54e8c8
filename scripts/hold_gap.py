#!/usr/bin/env python3
"""Compare hold slack by endpoint between the repair's estimate and sign-off's extraction."""
import argparse
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"HOLD GAP FAIL: {path}:{number} is not 'endpoint slack'")
            slacks[fields[0]] = float(fields[1])
    if not slacks:
        sys.exit(f"HOLD GAP FAIL: {path} is empty")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--near", type=float, default=20.0, help="estimate slack under which endpoints count (ps)")
    arguments = parser.parse_args()

    estimate = read_slacks(arguments.estimate)
    signoff = read_slacks(arguments.signoff)
    common = [name for name in estimate if name in signoff]
    near = sorted(estimate[name] - signoff[name] for name in common if estimate[name] < arguments.near)
    if not near:
        sys.exit(f"HOLD GAP FAIL: no common endpoint under {arguments.near} ps")

    def share(fraction):
        return near[min(len(near) - 1, int(fraction * (len(near) - 1)))]

    print(f"HOLD GAP: {len(common)} endpoints in both, {len(near)} under {arguments.near:.0f} ps in the estimate")
    print(f"HOLD GAP: loss from estimate to sign-off: median {share(0.5):.1f} ps, "
          f"99% {share(0.99):.1f} ps, largest {near[-1]:.1f} ps")
    print(f"HOLD GAP: worst sign-off slack {min(signoff.values()):.1f} ps, worst estimate {min(estimate.values()):.1f} ps")


if __name__ == "__main__":
    main()
