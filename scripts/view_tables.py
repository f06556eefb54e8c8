#!/usr/bin/env python3
"""Put the port tables of scripts/port_tables.tcl into a level's written
timing model, and write its late and early views."""

import argparse
import re
import sys

TABLE = re.compile(r"^(\s*)(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\) \{$")
CHECK_KINDS = {"setup_rising": "setup", "hold_rising": "hold"}


class Failure(Exception):
    pass


def read_tables(path):
    tables = {"check": {}, "delay": {}, "slew": {}}
    index = {}
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{line_number}"
            try:
                if fields[0] in ("transitions", "loads"):
                    index[fields[0]] = [float(value) for value in fields[1:]]
                elif fields[0] in ("check", "delay") and len(fields) > 5:
                    tables[fields[0]][tuple(fields[1:5])] = [float(value) for value in fields[5:]]
                elif fields[0] == "slew" and len(fields) > 4:
                    tables["slew"][tuple(fields[1:4])] = [float(value) for value in fields[4:]]
                else:
                    raise ValueError
            except ValueError:
                raise Failure(f"{where}: line not understood") from None
    for name in ("transitions", "loads"):
        if not index.get(name) or index[name] != sorted(set(index[name])):
            raise Failure(f"{path} has no rising index of {name}")
    for kind, rows in tables.items():
        size = len(index["loads" if kind != "check" else "transitions"])
        if not rows:
            raise Failure(f"{path} has no {kind} row")
        for key, values in rows.items():
            if len(values) != size:
                raise Failure(f"{path}: {kind} {' '.join(key)} has {len(values)} values, not {size}")
    return index, tables


# Columns of scripts/input_capacitance.tcl's figures: arrival and slew at the
# port's loads for each side and edge.
FIGURES = {("late", "rise"): 0, ("late", "fall"): 2, ("early", "rise"): 4, ("early", "fall"): 6}


def interpolate(xs, ys, x):
    """Linear in each interval and beyond the ends, as the timer reads a table."""
    if len(xs) == 1:
        return ys[0]
    i = 1
    while i < len(xs) - 1 and x > xs[i]:
        i += 1
    x0, x1, y0, y1 = xs[i - 1], xs[i], ys[i - 1], ys[i]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def crossing(xs, ys, target, what):
    """The x at which a rising curve reaches target."""
    for i in range(1, len(xs)):
        if ys[i - 1] <= target <= ys[i] and ys[i] > ys[i - 1]:
            return xs[i - 1] + (xs[i] - xs[i - 1]) * (target - ys[i - 1]) / (ys[i] - ys[i - 1])
    raise Failure(f"{what}: {target:.2f} lies outside {ys[0]:.2f} to {ys[-1]:.2f}")


def read_figures(path):
    """Ideal transitions, the budget's driver and the lumped sweep."""
    ideal, driver, lumped = {}, {}, []
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "ideal" and len(fields) == 11:
                    ideal.setdefault(fields[1], []).append([float(value) for value in fields[2:]])
                elif fields[0] == "driver" and len(fields) == 10:
                    driver[fields[1]] = [float(value) for value in fields[2:]]
                elif fields[0] == "lumped" and len(fields) == 10:
                    lumped.append([float(value) for value in fields[1:]])
                elif fields[0] not in ("corner", "net"):
                    raise ValueError
            except ValueError:
                raise Failure(f"{path}:{line_number}: line not understood") from None
    if not driver or len(lumped) < 2:
        raise Failure(f"{path} has no driver figures or lumped sweep")
    return ideal, driver, sorted(lumped)


def effective_capacitance(path, index, tables, fit):
    """Each data input's capacitance, by side and edge, at which the budget's
    driver into a lumped load gives what it gives through the real wire.

    The driver's delay through the wire is its arrival at the port's loads less
    the wire's own delay at the ideal transition that gives the same slew
    there. With fit 'delay' the lumped load repeats that delay. With fit
    'check' it repeats the delay plus the pin's check table at the lumped
    driver's slew, so that the view's slack is flat timing's. A pin without a
    check table takes the delay fit."""
    ideal, driver, lumped = read_figures(path)
    loads = [row[0] for row in lumped]
    capacitances = {}
    for port, flat in driver.items():
        rows = sorted(ideal.get(port, []))
        if len(rows) < 2:
            raise Failure(f"{path}: {port} has no ideal transitions")
        transitions = [row[0] for row in rows]
        for (side, edge), column in FIGURES.items():
            arrival, slew = flat[column], flat[column + 1]
            ideal_arrivals = [row[1 + column] for row in rows]
            ideal_slews = [row[2 + column] for row in rows]
            matched = interpolate(ideal_slews, transitions, slew)
            delay = arrival - interpolate(transitions, ideal_arrivals, matched)
            lumped_delays = [row[1 + column] for row in lumped]
            lumped_slews = [row[2 + column] for row in lumped]
            what = f"{port} {side} {edge}"
            capacitance = crossing(loads, lumped_delays, delay, what)
            check = "setup" if side == "late" else "hold"
            sign = 1 if side == "late" else -1
            keys = [key for key in tables["check"] if key[0] == port and key[2] == check and key[3] == edge]
            if fit == "check" and keys:
                # Every clock's table is fitted, and the load that reads the
                # least slack is kept.
                fitted = []
                for key in keys:
                    table = tables["check"][key]
                    target = delay + sign * interpolate(index["transitions"], table, matched)
                    reached = [d + sign * interpolate(index["transitions"], table, s)
                               for d, s in zip(lumped_delays, lumped_slews)]
                    fitted.append(crossing(loads, reached, target, f"{what} {key[1]}"))
                capacitance = max(fitted) if side == "late" else min(fitted)
            capacitances[(port, side, edge)] = capacitance
    return capacitances


def numbers(values):
    return ", ".join(f"{value:.4f}" for value in values)


def write_view(model, index, tables, side, capacitances):
    """The model with every check and clock-to-output table replaced. The
    early view takes the early delays and slews and names its library apart.
    Each input in capacitances gets its side's rise and fall capacitance."""
    used = {kind: set() for kind in tables}
    used["capacitance"] = set()
    lines = []
    pin = clock = kind = capacitance = None
    skipping = False
    templates_added = False
    for line in model:
        if skipping:
            if line.strip().startswith(("index_", "values(")):
                continue
            skipping = False
        match = re.match(r"^(\s*)library\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{$", line)
        if match and side == "early":
            line = f"{match.group(1)}library ({match.group(2)}_early) {{"
        if re.match(r"^\s*cell\s*\(", line) and not templates_added:
            lines += ["  lu_table_template(port_transition) {",
                      "    variable_1 : constrained_pin_transition;",
                      f"    index_1(\"{numbers(index['transitions'])}\");",
                      "  }",
                      "  lu_table_template(port_load) {",
                      "    variable_1 : total_output_net_capacitance;",
                      f"    index_1(\"{numbers(index['loads'])}\");",
                      "  }"]
            templates_added = True
        match = re.match(r'^\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
            capacitance = None
        match = re.match(r"^(\s*)capacitance : ([-0-9.]+);", line)
        if match:
            capacitance = float(match.group(2))
            if (pin, side, "rise") in capacitances:
                rise, fall = capacitances[(pin, side, "rise")], capacitances[(pin, side, "fall")]
                lines += [f"{match.group(1)}capacitance : {max(rise, fall):.4f};",
                          f"{match.group(1)}rise_capacitance : {rise:.4f};",
                          f"{match.group(1)}fall_capacitance : {fall:.4f};"]
                used["capacitance"].add(pin)
                continue
        match = re.search(r'related_pin : "([^"]+)"', line)
        if match:
            clock = match.group(1)
        match = re.search(r"timing_type : (\w+)", line)
        if match:
            kind = match.group(1)
        match = TABLE.match(line)
        if match and (kind in CHECK_KINDS or kind == "rising_edge"):
            indent, table, _ = match.groups()
            edge = "rise" if "rise" in table else "fall"
            if kind in CHECK_KINDS:
                key = (pin, clock, CHECK_KINDS[kind], edge)
                group, template = "check", "port_transition"
            elif table.startswith("cell_"):
                key = (pin, clock, side, edge)
                group, template = "delay", "port_load"
            else:
                key = (pin, side, edge)
                group, template = "slew", "port_load"
            if key not in tables[group]:
                raise Failure(f"no {group} table for {' '.join(key)}")
            used[group].add(key)
            lines.append(f"{indent}{table}({template}) {{")
            # The timer counts the output pin's own capacitance into the
            # load of its arcs, so the index is moved by it.
            if group != "check":
                if capacitance is None:
                    raise Failure(f"output {pin} has no capacitance")
                lines.append(f"{indent}  index_1(\"{numbers(load + capacitance for load in index['loads'])}\");")
            lines.append(f"{indent}  values(\"{numbers(tables[group][key])}\");")
            skipping = True
            continue
        lines.append(line)
    if not templates_added:
        raise Failure("the model has no cell")
    for group in ("check", "delay"):
        expected = {key for key in tables[group] if group == "check" or key[2] == side}
        missing = expected - used[group]
        if missing:
            raise Failure(f"the model lacks {len(missing)} {group} arcs of flat timing, such as {' '.join(sorted(missing)[0])}")
    missing = {key[0] for key in capacitances} - used["capacitance"]
    if missing:
        raise Failure(f"the model has no input {sorted(missing)[0]} of the capacitance figures")
    return lines, {group: len(keys) for group, keys in used.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--model", required=True, help="the view as the model writer left it")
    parser.add_argument("--tables", required=True, help="scripts/port_tables.tcl's tables of the same mode and corner")
    parser.add_argument("--out", required=True, help="the late view")
    parser.add_argument("--early-out", required=True, help="the early view, for the min analysis")
    parser.add_argument("--capacitance", help="scripts/input_capacitance.tcl's figures of the same corner")
    parser.add_argument("--fit", choices=("delay", "check"), default="check",
                        help="what the lumped load of each input must repeat")
    args = parser.parse_args()
    try:
        index, tables = read_tables(args.tables)
        with open(args.model) as handle:
            model = handle.read().split("\n")
        capacitances = {}
        if args.capacitance:
            capacitances = effective_capacitance(args.capacitance, index, tables, args.fit)
        for side, out in (("late", args.out), ("early", args.early_out)):
            lines, counts = write_view(model, index, tables, side, capacitances)
            with open(out, "w") as handle:
                handle.write("\n".join(lines))
            print(f"view tables: {out}, {counts['check']} check, {counts['delay']} delay and {counts['slew']} slew tables "
                  f"over {len(index['transitions'])} transitions and {len(index['loads'])} loads, "
                  f"{counts['capacitance']} inputs with the budget driver's capacitance ({args.fit if capacitances else 'none'})")
    except Failure as failure:
        print(f"VIEW TABLES FAIL: {args.model}: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
