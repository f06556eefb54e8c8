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


def numbers(values):
    return ", ".join(f"{value:.4f}" for value in values)


def write_view(model, index, tables, side):
    """The model with every check and clock-to-output table replaced. The
    early view takes the early delays and slews and names its library apart."""
    used = {kind: set() for kind in tables}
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
        match = re.match(r"^\s*capacitance : ([-0-9.]+);", line)
        if match:
            capacitance = float(match.group(1))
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
    return lines, {group: len(keys) for group, keys in used.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--model", required=True, help="the view as the model writer left it")
    parser.add_argument("--tables", required=True, help="scripts/port_tables.tcl's tables of the same mode and corner")
    parser.add_argument("--out", required=True, help="the late view")
    parser.add_argument("--early-out", required=True, help="the early view, for the min analysis")
    args = parser.parse_args()
    try:
        index, tables = read_tables(args.tables)
        with open(args.model) as handle:
            model = handle.read().split("\n")
        for side, out in (("late", args.out), ("early", args.early_out)):
            lines, counts = write_view(model, index, tables, side)
            with open(out, "w") as handle:
                handle.write("\n".join(lines))
            print(f"view tables: {out}, {counts['check']} check, {counts['delay']} delay and {counts['slew']} slew tables "
                  f"over {len(index['transitions'])} transitions and {len(index['loads'])} loads")
    except Failure as failure:
        print(f"VIEW TABLES FAIL: {args.model}: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
