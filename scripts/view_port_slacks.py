#!/usr/bin/env python3
"""Worst port slacks of a level's hand-off Liberty views against its sign-off run."""

import argparse
import os
import re
import subprocess
import sys

CATEGORIES = [
    ("inputs setup", "max", "input"),
    ("outputs setup", "max", "output"),
    ("inputs hold", "min", "input"),
    ("outputs hold", "min", "output"),
]

# Every kind of row that sign-off's timing table holds, and those read here.
SIGNOFF_KINDS = {"call", "cell", "cell_arc", "clock", "end", "loaded", "macro_pin", "nearest", "port",
                 "reference", "register", "sdc", "sink", "slack", "width", "worst", "warning",
                 "unannotated", "derived", "origin"}

# Commands of sign-off's written constraints that the wrapper takes as they are.
KEPT_COMMANDS = {"create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_max_delay",
                 "set_min_delay", "set_false_path", "set_multicycle_path", "set_case_analysis",
                 "set_load", "set_driving_cell", "set_timing_derate", "set_input_transition"}


class Failure(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: {text!r} is not a number") from None


def read_signoff(path):
    """Ports, clock sources, reference arrivals and slack rows of one timing step."""
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    ports = {}
    clock_ports = set()
    references = {}
    slacks = []
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            where = f"{path}:{line_number}"
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind not in SIGNOFF_KINDS:
                raise Failure(f"{where}: row kind {kind!r} not understood")
            if kind == "port":
                if len(fields) < 3 or fields[2] not in ("input", "output", "inout"):
                    raise Failure(f"{where}: port row not understood")
                ports[fields[1]] = fields[2]
            elif kind == "clock":
                if len(fields) < 4:
                    raise Failure(f"{where}: clock row not understood")
                clock_ports.update(fields[4:])
            elif kind == "reference":
                if len(fields) != 4:
                    raise Failure(f"{where}: reference row not understood")
                references[(fields[1], fields[2])] = number(fields[3], where)
            elif kind == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                    raise Failure(f"{where}: slack row not understood")
                slacks.append((fields[1], number(fields[4], where), fields[5], fields[6]))
    if not ports or not slacks or not references:
        raise Failure(f"{path} lacks port, slack or reference rows")
    return ports, clock_ports, references, slacks


def read_arrivals(path):
    """Late and early clock arrival (ns) at each reference pin, as the view's
    writer measured them on sign-off's netlist and parasitics."""
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    arrivals = {}
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{line_number}"
            if len(fields) != 3:
                raise Failure(f"{where}: line not understood")
            late, early = (number(field, where) / 1000 for field in fields[1:])
            if early > late:
                raise Failure(f"{where}: early arrival after the late one")
            arrivals[fields[0]] = (late, early)
    if not arrivals:
        raise Failure(f"{path} holds no reference pin")
    return arrivals


def commands(path):
    """The commands of a written SDC file, one a line, with continued lines joined."""
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line_number, line in enumerate(text.split("\n"), 1):
        line = " ".join(line.split())
        if line and not line.startswith("#"):
            yield f"{path}:{line_number}", line


def wrapper_sdc(path, arrivals, clock_ports, out, environment_out):
    """Sign-off's constraints with each budget counted from the clock port, setup
    budgets from the late clock arrival at their reference pin and hold budgets
    from the early one, as sign-off counts them. The driving cells of the data
    inputs and the output loads go to a file of their own."""
    lines = []
    environment = []
    moved = 0
    dropped = []
    for where, line in commands(path):
        command = line.split()[0]
        if command == "current_design":
            continue
        if command in ("set_input_delay", "set_output_delay"):
            match = re.fullmatch(r"(set_\w+_delay) (\S+) -clock \[get_clocks \{(\S+)\}\](.*?)"
                                 r"(?: -reference_pin \[get_pins \{(\S+)\}\])?( \[get_ports \{[^{}]+\}\])", line)
            if not match:
                raise Failure(f"{where}: budget not understood: {line}")
            command, value, clock, options, pin, ports = match.groups()
            value = number(value, where)
            if pin is not None:
                sides = [side for side in ("-max", "-min") if side in options.split()]
                if len(sides) != 1:
                    raise Failure(f"{where}: budget is neither for setup nor for hold alone: {line}")
                if pin not in arrivals:
                    raise Failure(f"{where}: no early and late clock arrival at reference pin {pin}")
                late, early = arrivals[pin]
                arrival = late if sides[0] == "-max" else early
                value += arrival if command == "set_input_delay" else -arrival
                moved += 1
            lines.append(f"{command} {value:.6f} -clock [get_clocks {{{clock}}}]{options}{ports}")
            continue
        if command not in KEPT_COMMANDS:
            raise Failure(f"{where}: command not understood: {line}")
        if command == "set_load" or (command == "set_driving_cell" and not any(
                line.endswith(f"[get_ports {{{port}}}]") for port in clock_ports)):
            environment.append(line)
            continue
        if "get_pins" in line or "get_cells" in line or "get_nets" in line:
            raise Failure(f"{where}: names an object inside the level: {line}")
        # A derate on one of the level's own library cells acts inside the
        # view, which holds no instance of it.
        if "get_lib_cells" in line:
            if command != "set_timing_derate":
                raise Failure(f"{where}: names a library cell: {line}")
            dropped.append(line)
            continue
        lines.append(line)
    if not moved:
        raise Failure(f"{path} has no budget with a reference pin")
    if not environment:
        raise Failure(f"{path} has no driving cell or load on a data port")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(environment_out, "w") as handle:
        handle.write("\n".join(environment) + "\n")
    return moved, dropped


def wrapper_netlist(design, ports, out):
    """One instance of the view, every port of the level wired to a port of the same name."""
    buses = {}
    order = []
    for name, direction in ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        if not re.fullmatch(r"\w+", base):
            raise Failure(f"port name {name} not understood")
        if base not in buses:
            buses[base] = (direction, [])
            order.append(base)
        if buses[base][0] != direction:
            raise Failure(f"bus {base} has ports of both directions")
        if index is not None:
            buses[base][1].append(index)
    declarations = []
    for base in order:
        direction, indices = buses[base]
        width = f"[{max(indices)}:{min(indices)}] " if indices else ""
        declarations.append(f"  {direction} {width}{base};")
    connections = ",\n".join(f"    .{base}({base})" for base in order)
    with open(out, "w") as handle:
        handle.write(f"module {design}_wrapper ({', '.join(order)});\n")
        handle.write("\n".join(declarations) + "\n")
        handle.write(f"  {design} u_block (\n{connections}\n  );\n")
        handle.write("endmodule\n")


def worst(slacks, ports, clock_ports, apart=()):
    """Worst slack of each category, and of each port within it, leaving out
    the ports set apart."""
    figures = {}
    for label, side, direction in CATEGORIES:
        by_port = {}
        for row_side, slack, endpoint, startpoint in slacks:
            if row_side != side:
                continue
            if direction == "input":
                port = startpoint if ports.get(startpoint) == "input" and startpoint not in clock_ports else None
            else:
                port = endpoint if ports.get(endpoint) == "output" else None
            if port is not None and port not in apart:
                by_port[port] = min(slack, by_port.get(port, slack))
        figures[label] = by_port
    return figures


def read_view_report(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    slacks = []
    ends = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            where = f"{path}:{line_number}"
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and len(fields) == 5 and fields[1] in ("max", "min"):
                slacks.append((fields[1], number(fields[2], where), fields[3], fields[4]))
            elif fields[0].startswith("ends ") and len(fields) == 1:
                ends = int(fields[0].split()[1])
            else:
                raise Failure(f"{where}: line not understood")
    if ends != len(slacks):
        raise Failure(f"{path} is cut short")
    return slacks


def time_view(args, mode, corner, work):
    """Sign-off's and the view's figures of one mode and corner."""
    step = os.path.join(args.signoff, "timing", mode, corner)
    ports, clock_ports, references, signoff_slacks = read_signoff(os.path.join(step, "sta.tsv"))
    view = args.view.replace("@CORNER@", corner).replace("@MODE@", mode)
    early_view = args.early_view.replace("@CORNER@", corner).replace("@MODE@", mode)
    for path in (view, early_view):
        if not os.path.isfile(path):
            raise Failure(f"{path} is missing")
    arrivals = read_arrivals(args.arrivals.replace("@CORNER@", corner).replace("@MODE@", mode))
    for (clock, pin), midway in references.items():
        if pin not in arrivals:
            raise Failure(f"no early and late arrival at sign-off's reference pin {pin}")
        late, early = arrivals[pin]
        if abs((late + early) / 2 - midway) > 0.0005:
            raise Failure(f"arrivals at {pin} lie midway at {(late + early) / 2:.4f} ns, sign-off's at {midway:.4f}")

    name = f"{mode}_{corner}"
    sdc = os.path.join(work, f"{name}.sdc")
    environment_sdc = os.path.join(work, f"{name}.environment.sdc")
    netlist = os.path.join(work, f"{name}.v")
    report = os.path.join(work, f"{name}.tsv")
    log = os.path.join(work, f"{name}.log")
    moved, dropped = wrapper_sdc(os.path.join(step, "effective.sdc"), arrivals, clock_ports, sdc, environment_sdc)
    wrapper_netlist(args.design, ports, netlist)

    libs = [os.path.join(args.platform, "lib/NLDM", f"asap7sc7p5t_INVBUF_{vt}VT_{corner}_nldm_220122.lib.gz")
            for vt in ("R", "L", "SL")] + [view]
    environment = dict(os.environ, VIEW_LIBS=" ".join(libs), VIEW_MIN_LIB=early_view, VIEW_NETLIST=netlist, VIEW_SDC=sdc,
                       VIEW_ENVIRONMENT_SDC=environment_sdc, VIEW_CLOCK_PORTS=" ".join(sorted(clock_ports)),
                       VIEW_CONDITIONS=args.conditions, VIEW_TOP=f"{args.design}_wrapper", VIEW_REPORT=report)
    with open(log, "w") as handle:
        status = subprocess.run([args.sta, "-no_splash", "-threads", "1", "-exit", args.script],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-5:]
        raise Failure(f"timing the view of {mode} {corner} failed ({log}): " + " | ".join(tail))
    with open(log) as handle:
        warnings = [line for line in handle if re.search(r"\b(Warning|WARNING|Error|ERROR)\b", line)
                    and "STA-1212" not in line]
    if warnings:
        raise Failure(f"{log}: {warnings[0].strip()}")

    view_slacks = []
    for side, slack, endpoint, startpoint in read_view_report(report):
        view_slacks.append((side, slack, endpoint.removeprefix("u_block/"), startpoint))
    apart = set(args.apart.split())
    unknown = apart - set(ports)
    if unknown:
        raise Failure(f"ports set apart are not ports of the level: {' '.join(sorted(unknown))}")
    kept = set(ports) - apart
    return (worst(signoff_slacks, ports, clock_ports, apart), worst(view_slacks, ports, clock_ports, apart),
            worst(signoff_slacks, ports, clock_ports, kept), worst(view_slacks, ports, clock_ports, kept),
            moved, dropped)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="name of the sign-off run, such as mpd_top_eco")
    parser.add_argument("--design", required=True, help="cell name of the view")
    parser.add_argument("--view", required=True, help="view file, with @CORNER@ and @MODE@ for corner and mode")
    parser.add_argument("--early-view", required=True, help="the view for the min analysis, with @CORNER@ and @MODE@")
    parser.add_argument("--arrivals", required=True,
                        help="the writer's clock arrivals at the reference pins, with @CORNER@ and @MODE@")
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder")
    parser.add_argument("--work", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--apart", default="",
                        help="ports reported on their own lines, outside the categories")
    parser.add_argument("--conditions", default="",
                        help="further conditions NAME:TRANSITION:LOAD (ps, fF), each reported beside the "
                             "report of the budget's drive and loads")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                         "view_port_slacks.tcl"))
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    print(f"{'level':12} {'mode':5} {'corner':6} " +
          " ".join(f"{label + ' (ps)':>24}" for label, _, _ in CATEGORIES) + f" {'largest':>8} {'by port':>8} {'optimistic':>10} port")
    failed = False
    for mode in args.modes.split():
        for corner in args.corners.split():
            try:
                signoff, view, signoff_apart, view_apart, moved, dropped = time_view(args, mode, corner, args.work)
                cells = []
                largest = 0.0
                largest_port = 0.0
                optimistic = 0.0
                optimistic_port = "-"
                for label, _, _ in CATEGORIES:
                    if not signoff[label] or not view[label]:
                        raise Failure(f"{mode} {corner}: no figure for {label} "
                                      f"(sign-off {len(signoff[label])} ports, view {len(view[label])})")
                    ours = min(view[label].values()) * 1000
                    theirs = min(signoff[label].values()) * 1000
                    cells.append(f"{ours:8.1f} {theirs:8.1f} {ours - theirs:+6.1f}")
                    largest = max(largest, abs(ours - theirs))
                    for port, slack in signoff[label].items():
                        if port in view[label]:
                            largest_port = max(largest_port, abs(view[label][port] - slack) * 1000)
                            if (view[label][port] - slack) * 1000 > optimistic:
                                optimistic = (view[label][port] - slack) * 1000
                                optimistic_port = f"{port} ({label})"
                print(f"{args.level:12} {mode:5} {corner:6} " + " ".join(f"{cell:>24}" for cell in cells) +
                      f" {largest:8.1f} {largest_port:8.1f} {optimistic:10.1f} {optimistic_port}")
                for label, _, _ in CATEGORIES:
                    for port, slack in sorted(signoff_apart[label].items()):
                        if port not in view_apart[label]:
                            raise Failure(f"{mode} {corner}: the view has no {label} path of {port}")
                        print(f"  set apart: {port}, {label}: {view_apart[label][port] * 1000:.1f} / "
                              f"{slack * 1000:.1f} ({(view_apart[label][port] - slack) * 1000:+.1f})")
                if dropped:
                    print(f"  {len(dropped)} derates on the level's own library cells left out, "
                          f"{moved} budgets counted from the clock port")
            except Failure as failure:
                print(f"VIEW PORT SLACKS FAIL: {args.level} {mode} {corner}: {failure}")
                failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
