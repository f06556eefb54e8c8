#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import floorplan  # noqa: E402

# TARGETS
MAX_CHANNEL = 12.0
ASPECT = (3.2, 3.8)  # near 7:2
FENCE_FREE = 0.25  # share of the sequencer fence left for the hysteresis change
TOP_LAYER = "M7"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SIDES = [
    (re.compile(r"^rx_"), "west"),
    (re.compile(r"^rp_"), "east"),
    (re.compile(r"^sr_"), "north"),
    (re.compile(r"^(clk|fe_clk|rst_n|fe_rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$"), "south"),
]
CHAINS = {16: "clk", 17: "fe_clk"}


def cell_sizes():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    sizes = {}
    for path in glob.glob(str(platform / "asap7sc7p5t_28_*_1x_220121a.lef")):
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match[2])
            if size:
                sizes[match[1]] = float(size[1]) * float(size[2])
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+)\s*(?:\+ \w+ )*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", body):
        name, cell, status, x, y, orient = match.groups()
        components[name.replace("\\", "")] = (cell, status, int(x) / units, int(y) / units, orient)
    pins = {}
    body = text[text.index("\nPINS"):text.index("END PINS")]
    for record in body.split(";"):
        name = re.search(r"- (\S+) \+ NET", record)
        placed = re.search(r"\+ LAYER (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record, re.S)
        if name and placed:
            pins[name[1].replace("\\", "")] = (placed[1], int(placed[2]) / units, int(placed[3]) / units)
    regions = {}
    for match in re.finditer(r"- (\S+) \( (\d+) (\d+) \) \( (\d+) (\d+) \)(?: \+ TYPE (\w+))?", text[text.index("\nREGIONS"):text.index("END REGIONS")] if "\nREGIONS" in text else ""):
        regions[match[1]] = ([int(value) / units for value in match.groups()[1:5]], match[6] or "GUIDE")
    groups = {}
    if "\nGROUPS" in text:
        body = text[text.index("\nGROUPS"):text.index("END GROUPS")]
        for record in body.split(";"):
            words = record.split()
            if len(words) > 2 and words[0] == "-":
                groups[words[1]] = [word.replace("\\", "") for word in words[2:] if not word.startswith("+")]
    return die, components, pins, regions, groups


def side_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description="Hold the placed top to its floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="LEF of mpd_slice used for the layout")
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", default="", help="the scan stitch's 'Scan chain' lines")
    args = parser.parse_args()

    failures = []
    die, components, pins, regions, groups = read_def(args.def_file)
    layout = floorplan.plan(*floorplan.slice_size(Path(args.lef)))

    # SLICES
    for name, (x, y) in layout["slices"].items():
        if name not in components:
            failures.append(f"{name} is missing")
            continue
        cell, status, px, py, orient = components[name]
        if (round(px, 3), round(py, 3)) != (x, y) or orient != "N" or status not in ("FIXED", "FIRM"):
            failures.append(f"{name} is {status} at ({px}, {py}) {orient}, planned ({x}, {y}) N")
    width, height = floorplan.slice_size(Path(args.lef))
    origins = sorted({(components[name][2], components[name][3]) for name in layout["slices"] if name in components})
    columns = sorted({x for x, _ in origins})
    rows = sorted({y for _, y in origins})
    gaps = [b - a - width for a, b in zip(columns, columns[1:])] + [b - a - height for a, b in zip(rows, rows[1:])]
    if len(columns) != 4 or len(rows) != 2:
        failures.append(f"slices form {len(columns)} columns and {len(rows)} rows, not 4 and 2")
    if any(gap > MAX_CHANNEL + 1e-6 for gap in gaps):
        failures.append(f"channels of {max(gaps):.3f} um exceed {MAX_CHANNEL} um")
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    if not ASPECT[0] <= aspect <= ASPECT[1]:
        failures.append(f"die aspect {aspect:.2f} is outside {ASPECT}")

    # CELLS OUTSIDE THE SLICES
    intruders = []
    for name, (cell, status, x, y, orient) in components.items():
        if cell == "mpd_slice":
            continue
        for slice_name in layout["slices"]:
            sx, sy = components[slice_name][2:4]
            if sx <= x < sx + width and sy <= y < sy + height:
                intruders.append(name)
    if intruders:
        failures.append(f"{len(intruders)} cells lie over a slice, such as {intruders[0]}")

    # PIN SIDES AND LAYERS
    for name, (layer, x, y) in pins.items():
        if name in ("VDD", "VSS"):
            continue
        wanted = next((side for pattern, side in SIDES if pattern.match(name)), None)
        if wanted is None:
            failures.append(f"pin {name} has no planned side")
            continue
        side = side_of(x, y, die)
        if side != wanted:
            failures.append(f"pin {name} is on the {side} edge, planned {wanted}")
        if LAYERS.index(layer) > LAYERS.index(TOP_LAYER):
            failures.append(f"pin {name} is on {layer}, above {TOP_LAYER}")

    # ROUTING LAYERS
    config = Path(args.config).read_text()
    top = re.search(r"^export MAX_ROUTING_LAYER\s*=\s*(\S+)", config, re.M)
    if not top or top[1] != TOP_LAYER:
        failures.append(f"MAX_ROUTING_LAYER is {top[1] if top else 'unset'}, not {TOP_LAYER}")

    # SEQUENCER FENCE
    sizes = cell_sizes()
    if "sequencer" not in regions or regions["sequencer"][1] != "FENCE":
        failures.append("the sequencer has no fence")
    else:
        box = regions["sequencer"][0]
        planned = list(layout["sequencer"])
        if [round(value, 3) for value in box] != [round(value, 3) for value in planned]:
            failures.append(f"the sequencer fence is {box}, planned {planned}")
        area = (box[2] - box[0]) * (box[3] - box[1])
        used = sum(sizes.get(components[name][0], 0.0) for name in groups.get("sequencer", []) if name in components)
        if used > (1 - FENCE_FREE) * area:
            failures.append(f"the sequencer fence is {used / area:.0%} full, more than {1 - FENCE_FREE:.0%}")
        print(f"sequencer fence {box[2] - box[0]:.1f} x {box[3] - box[1]:.1f} um, {used / area:.0%} full")

    # SCAN CHAINS
    for chain, clock in CHAINS.items():
        match = re.search(rf"Scan chain {chain} on (\w+): (\d+) flops", args.chains)
        if not match or match[1] != clock or int(match[2]) == 0:
            failures.append(f"scan chain {chain} on {clock} was not stitched")

    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, aspect {aspect:.2f}, channels up to {max(gaps, default=0):.3f} um")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("Placed top meets its floorplan and scan targets")


if __name__ == "__main__":
    main()
