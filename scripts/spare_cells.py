#!/usr/bin/env python3
"""Spare cells of a routed level: clusters, area, reach and connections."""

import argparse
import collections
import math
import re
import sys

RECIPE = {"INVx2": 2, "NAND2x1": 2, "NOR2x1": 2, "AOI21x1": 1, "OAI21x1": 1, "AO22x1": 1,
          "XNOR2x1": 1, "AND2x2": 1, "SDFHx2": 1, "TIELOx1": 1, "TIEHIx1": 1}
OUTPUTS = {"Y", "QN", "L", "H"}
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^spare_(\d+)_")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000
    components = {}
    nets = collections.defaultdict(list)
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "COMPONENTS":
                    section = "components"
                elif words[0] == "NETS":
                    section = "nets"
                continue
            if words[0] == "END":
                section = None
                statement = []
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            text = " ".join(statement)
            statement = []
            if section == "components":
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if match:
                    name, master, x, y = match.groups()
                    components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
            elif section == "nets":
                name = text.split()[1].replace("\\", "")
                head = text.split(" + ")[0]
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                    nets[name].append((inst.replace("\\", ""), pin))
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--used", default="", help="spare instances that a revision connects")
    parser.add_argument("--max-reach", type=float, required=True, help="um from any logic cell to a cluster")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    components, nets = read_def(args.def_path)
    if not components or not nets:
        sys.exit(f"SPARES FAIL: {args.def_path} has no components or nets")

    pins = collections.defaultdict(dict)
    for net, members in nets.items():
        for inst, pin in members:
            pins[inst][pin] = net

    failures = []
    clusters = collections.defaultdict(list)
    for name, (master, x, y) in components.items():
        match = SPARE.match(name)
        if match:
            clusters[int(match.group(1))].append(name)
    if not clusters:
        sys.exit(f"SPARES FAIL: {args.level} has no spare cells")

    expected_used = set(args.used.split())
    used = set()
    centres = []
    area = collections.Counter()
    count = collections.Counter()
    for number, members in sorted(clusters.items()):
        lo_net = f"spare_{number}_lo"
        hi_net = f"spare_{number}_hi"
        kinds = collections.Counter()
        xs, ys = [], []
        for name in members:
            master, x, y = components[name]
            kind = master.split("_ASAP7")[0]
            kinds[kind] += 1
            width, height = sizes[master]
            area[kind] += width * height
            count[kind] += 1
            xs.append(x + width / 2)
            ys.append(y + height / 2)
            connected = pins.get(name, {})
            if kind in ("TIELOx1", "TIEHIx1"):
                continue
            tied = all(net in (lo_net, hi_net) for pin, net in connected.items()
                       if pin not in OUTPUTS and pin not in ("CLK", "SE", "SI"))
            flop = kind.startswith("SDFH")
            open_output = flop or all(pin not in connected for pin in OUTPUTS)
            if flop:
                clock = connected.get("CLK", "")
                if not clock.startswith("clknet"):
                    failures.append(f"{name}: clock pin on '{clock}', not on a leaf of the clk tree")
                if connected.get("SE", lo_net) in (lo_net, hi_net):
                    failures.append(f"{name}: scan enable pin not on the scan enable tree")
                if "SI" not in connected or "QN" not in connected:
                    failures.append(f"{name}: not in a scan chain")
            if tied and open_output:
                continue
            used.add(name)
            if name not in expected_used:
                failures.append(f"{name}: connected to logic ({', '.join(f'{pin}={net}' for pin, net in sorted(connected.items()))})")
        if kinds != collections.Counter(RECIPE):
            failures.append(f"cluster {number}: {dict(kinds)} differs from the plan")
        centres.append((sum(xs) / len(xs), sum(ys) / len(ys)))
    for name in sorted(expected_used - used):
        failures.append(f"{name}: listed as used but still tied and open")

    reach = 0.0
    farthest = ""
    logic = 0
    for name, (master, x, y) in components.items():
        if SPARE.match(name) or NOT_LOGIC.match(master) or master not in sizes or "ASAP7" not in master:
            continue
        logic += 1
        width, height = sizes[master]
        cx, cy = x + width / 2, y + height / 2
        nearest = min(math.hypot(cx - px, cy - py) for px, py in centres)
        if nearest > reach:
            reach, farthest = nearest, name
    if reach > args.max_reach:
        failures.append(f"{farthest} lies {reach:.1f} um from the nearest cluster, over {args.max_reach} um")

    total = sum(area.values())
    print(f"SPARES {args.level}: {len(clusters)} clusters, {sum(count.values())} cells, {total:.1f} um2, "
          f"{logic} logic cells, farthest {reach:.1f} um ({farthest}), {len(used)} used")
    for kind in RECIPE:
        print(f"SPARES {args.level} {kind}: {count[kind]} cells, {area[kind]:.2f} um2")
    for name in sorted(used):
        print(f"SPARES {args.level} used: {name}")
    for failure in failures:
        print(f"SPARES FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
