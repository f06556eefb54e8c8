#!/usr/bin/env python3
"""Hold a placed slice and its flow settings to the slice's floorplan and scan targets."""

import argparse
import os
import re
import sys

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.03
SRAM = "fakeram_256x128"
SOUTH_PORTS = re.compile(r"^(rx_data\[\d+\]|rx_valid|rx_tag|fe_clk)$")
SUPPLY_PORTS = {"VDD", "VSS"}
CHAIN_CLOCKS = {0: "clk", 1: "fe_clk"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TOP_LAYER = "M6"
MIN_ROW_LENGTH = 14.0


def read_lef(paths):
    """Size and output pins of every cell and macro."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"size": (0.0, 0.0), "outputs": set()}
                elif name and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    cells[name]["outputs"].add(pin)
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return cells


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise SystemExit("DEF has no %s section" % name)
    return [record.strip() for record in match.group(1).split(";") if record.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    components = {}
    for record in section(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", record, re.S)
        if not match:
            raise SystemExit("unplaced component: %s" % record.split()[1])
        name, master, x, y, orient = match.groups()
        components[name] = {"master": master, "x": int(x) / units, "y": int(y) / units, "orient": orient}
    pins = {}
    for record in section(text, "PINS"):
        name = record.split()[1]
        layers = re.findall(r"\+ LAYER (\S+)", record)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
        pins[name] = {"layers": layers, "x": int(place.group(1)) / units if place else None,
                      "y": int(place.group(2)) / units if place else None}
    blockages = []
    match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for box in re.findall(r"PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(1) if match else ""):
        blockages.append(tuple(int(value) / units for value in box))
    nets = {}
    for record in section(text, "NETS"):
        name = record.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", record)
    return die, rows, components, pins, nets, blockages


def check(def_path, config_path, lef_paths, legalized):
    failures = []
    settings = {}
    with open(config_path) as config:
        for line in config:
            match = re.match(r"export (\w+) \s*=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    cells = read_lef(lef_paths)
    die, rows, components, pins, nets, blockages = read_def(def_path)
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))

    # UTILIZATION
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(cells[item["master"]]["size"][0] * cells[item["master"]]["size"][1]
               for item in components.values())
    utilization = used / core_area
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append("utilization %.1f%%, target %.0f%%" % (100 * utilization, 100 * UTILIZATION))

    # MACROS AND KEEP-OUTS
    macros = {name: item for name, item in components.items() if item["master"] == SRAM}
    if len(macros) != 4:
        failures.append("%d SRAMs, expected 4" % len(macros))
    boxes = {}
    for name, item in macros.items():
        width, height = cells[SRAM]["size"]
        boxes[name] = (item["x"], item["y"], item["x"] + width, item["y"] + height)
        if item["orient"] not in ("N", "FN"):
            failures.append("%s turned to %s; banks stand upright in R0 or MY" % (name, item["orient"]))
        if abs(item["y"] - core[1]) > 0.01 and abs(boxes[name][3] - core[3]) > 0.01:
            failures.append("%s is not flush with the core's south or north edge" % name)
    ordered = sorted(macros, key=lambda name: macros[name]["x"])
    for west, east in zip(ordered[0::2], ordered[1::2]):
        if (macros[west]["orient"], macros[east]["orient"]) != ("N", "FN"):
            failures.append("%s and %s are not a back-to-back pair (R0 west of MY)" % (west, east))
        elif boxes[east][0] - boxes[west][2] > 0.5:
            failures.append("%s and %s stand %.2f um apart" % (west, east, boxes[east][0] - boxes[west][2]))
    for name in ordered[0::2]:
        if boxes[name][0] - core[0] - halo_x < MIN_ROW_LENGTH and boxes[name][0] > core[0] + 0.01:
            failures.append("rows west of %s are shorter than %.0f um" % (name, MIN_ROW_LENGTH))
    for name in ordered[1::2]:
        if core[2] - boxes[name][2] - halo_x < MIN_ROW_LENGTH and boxes[name][2] < core[2] - 0.01:
            failures.append("rows east of %s are shorter than %.0f um" % (name, MIN_ROW_LENGTH))
    for name, box in boxes.items():
        if not any(keep[0] <= box[0] - halo_x + 1e-3 and keep[1] <= box[1] - halo_y + 1e-3 and
                   keep[2] >= box[2] + halo_x - 1e-3 and keep[3] >= box[3] + halo_y - 1e-3 for keep in blockages):
            failures.append("no placement blockage covers %s with its keep-out" % name)
    cut = sum(1 for row in rows for box in boxes.values()
              if row[0] < box[2] + halo_x - 1e-3 and row[2] > box[0] - halo_x + 1e-3 and
              row[1] < box[3] + halo_y - 1e-3 and row[1] + 0.27 > box[1] - halo_y + 1e-3)
    if cut:
        failures.append("%d rows reach into the keep-outs around the SRAMs" % cut)
    # Cells are judged once legalized: global placement may still overlap anything.
    intruders = 0
    for name, item in components.items():
        if name in macros or not legalized:
            continue
        width, height = cells[item["master"]]["size"]
        for box in boxes.values():
            if (item["x"] < box[2] + halo_x - 1e-3 and item["x"] + width > box[0] - halo_x + 1e-3 and
                    item["y"] < box[3] + halo_y - 1e-3 and item["y"] + height > box[1] - halo_y + 1e-3):
                intruders += 1
    if intruders:
        failures.append("%d cells inside the keep-outs around the SRAMs" % intruders)

    # PIN SIDES
    south = die[1] + 1.0
    north = die[3] - 1.0
    for name, pin in pins.items():
        if name in SUPPLY_PORTS:
            if set(pin["layers"]) != {TOP_LAYER}:
                failures.append("supply pin %s on %s, not on %s straps" % (name, pin["layers"], TOP_LAYER))
            continue
        plain = name.replace("\\", "")
        if pin["y"] is None:
            failures.append("pin %s is not placed" % plain)
        elif SOUTH_PORTS.match(plain):
            if pin["y"] > south:
                failures.append("pin %s is not on the south edge" % plain)
            elif any(box[0] - halo_x < pin["x"] < box[2] + halo_x for box in boxes.values()):
                failures.append("pin %s lies under an SRAM" % plain)
        elif pin["y"] < north:
            failures.append("pin %s is not on the north edge" % plain)

    # ROUTING LAYERS
    top = LAYERS.index(TOP_LAYER)
    if LAYERS.index(settings.get("MAX_ROUTING_LAYER", "M9")) > top:
        failures.append("MAX_ROUTING_LAYER %s is above %s" % (settings.get("MAX_ROUTING_LAYER"), TOP_LAYER))
    for name, pin in pins.items():
        if any(LAYERS.index(layer) > top for layer in pin["layers"]):
            failures.append("pin %s uses a layer above %s" % (name, TOP_LAYER))

    # SCAN CHAINS
    driver = {}
    readers = {}
    for net, terminals in nets.items():
        for component, terminal in terminals:
            if component == "PIN":
                continue
            if terminal in cells[components[component]["master"]]["outputs"]:
                driver[net] = (component, terminal)
            readers.setdefault(net, []).append((component, terminal))
    net_of = {(component, terminal): net for net, terminals in nets.items() for component, terminal in terminals}
    port_net = {terminal.replace("\\", ""): net for net, terminals in nets.items()
                for component, terminal in terminals if component == "PIN"}

    def clock_root(net):
        for _ in range(64):
            if net in port_net.values():
                return next(port for port, found in port_net.items() if found == net)
            if net not in driver:
                return None
            component, _ = driver[net]
            master = components[component]["master"]
            source = "CLK" if master.startswith("ICG") else "A"
            net = net_of.get((component, source))
        return None

    def next_link(net):
        """The flop whose SI the net reaches through buffers and inverters, or the chain's end."""
        frontier = [net]
        for _ in range(8):
            following = []
            for current in frontier:
                if current == end:
                    return None, True
                for component, terminal in readers.get(current, []):
                    master = components[component]["master"]
                    if terminal == "SI":
                        return component, False
                    if re.match(r"(BUF|INV|HB)", master):
                        following.append(net_of.get((component, "Y")))
            frontier = [item for item in following if item]
        return None, False

    def source_flop(net):
        """The flop that drives the net through buffers and inverters."""
        for _ in range(8):
            if net not in driver:
                return None
            component, _ = driver[net]
            master = components[component]["master"]
            if re.match(r"(SDF|DFF)", master):
                return component
            if not re.match(r"(BUF|INV|HB)", master):
                return None
            net = net_of.get((component, "A"))
        return None

    def clock_of(flop):
        return clock_root(net_of.get((flop, "CLK")))

    for chain, clock in CHAIN_CLOCKS.items():
        net = port_net.get("scan_in[%d]" % chain)
        end = port_net.get("scan_out[%d]" % chain)
        length = 0
        foreign = 0
        split = 0
        reached = False
        first_stage = None
        while net is not None and length <= len(components):
            flop, reached = next_link(net)
            if first_stage and source_flop(net_of.get((flop, "D"))) != first_stage:
                split += 1
            if flop is None:
                break
            length += 1
            if clock_of(flop) != clock:
                foreign += 1
            source = source_flop(net_of.get((flop, "D")))
            first_stage = flop if source and clock_of(source) != clock_of(flop) else None
            net = net_of.get((flop, "QN"))
        if not reached or length == 0:
            failures.append("chain %d does not run from scan_in[%d] to scan_out[%d]" % (chain, chain, chain))
        elif foreign:
            failures.append("chain %d holds %d flops not clocked by %s" % (chain, foreign, clock))
        elif split:
            failures.append("chain %d leaves %d synchronizer first stages for another flop" % (chain, split))
        else:
            print("chain %d on %s: %d flops" % (chain, clock, length))

    print("utilization %.1f%% (%.0f of %.0f um2), core %.2f x %.2f um" % (
        100 * utilization, used, core_area, core[2] - core[0], core[3] - core[1]))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF of the slice")
    parser.add_argument("--config", required=True, help="the slice's config.mk")
    parser.add_argument("--global-placement", action="store_true",
                        help="the DEF is from global placement, before legalization")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7"))
    arguments = parser.parse_args()
    lef = os.path.join(arguments.platform, "lef")
    lef_paths = [os.path.join(lef, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in ("R", "L", "SL")]
    lef_paths.append(os.path.join(lef, SRAM + ".lef"))
    failures = check(arguments.def_path, arguments.config, lef_paths, not arguments.global_placement)
    for failure in failures:
        print("FAIL " + failure)
    print("floorplan check: %s" % ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
