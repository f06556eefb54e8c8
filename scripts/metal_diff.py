#!/usr/bin/env python3
"""Compare a metal-only revision's DEF with the base's: cells must match, wiring may change."""

import argparse
import re
import sys

ROUTING = re.compile(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s+(\S+)|\bNEW\s+(\S+)")
VIA = re.compile(r"\)\s+(\S+)(?=\s|$)")


def sections(path):
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            name = text.split()[1]
            if section == "COMPONENTS":
                components[name] = " ".join(text.split()[2:])
            else:
                nets[name] = text
    return components, nets


def layers(net_text):
    found = set()
    for match in ROUTING.finditer(net_text):
        found.add(match.group(1) or match.group(2))
    for match in VIA.finditer(net_text):
        word = match.group(1)
        if word not in ("NEW", ";", "RECT", "MASK") and not word.startswith(("(", "+")):
            found.add(word)
    return found


def wiring(net_text):
    position = net_text.find("+ ROUTED")
    return net_text[position:] if position >= 0 else ""


def pins(net_text):
    position = net_text.find("+")
    head = net_text if position < 0 else net_text[:position]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    arguments = parser.parse_args()

    base_components, base_nets = sections(arguments.base)
    components, nets = sections(arguments.revision)
    if not base_components or not components:
        print("METAL DIFF FAIL: no COMPONENTS section read")
        return 1

    faults = []
    for name in sorted(set(base_components) | set(components)):
        before = base_components.get(name)
        after = components.get(name)
        if before != after:
            faults.append(f"cell {name}: {before or 'absent'} -> {after or 'absent'}")

    added = sorted(set(nets) - set(base_nets))
    removed = sorted(set(base_nets) - set(nets))
    connected = []
    rewired = []
    old_layers = set()
    new_layers = set()
    for name in sorted(set(nets) | set(base_nets)):
        before = base_nets.get(name, "")
        after = nets.get(name, "")
        if pins(before) != pins(after):
            connected.append(name)
        if wiring(before) != wiring(after):
            rewired.append(name)
            old_layers |= layers(wiring(before))
            new_layers |= layers(wiring(after))

    print(f"cells: {len(components)} in the revision, {len(base_components)} in the base, {len(faults)} differ")
    for fault in faults[:20]:
        print(f"  {fault}")
    print(f"nets added: {len(added)} ({' '.join(added)})")
    print(f"nets removed: {len(removed)} ({' '.join(removed)})")
    print(f"nets with changed pins: {len(connected)}")
    for name in connected:
        print(f"  {name}")
    print(f"nets with changed wiring: {len(rewired)}, with the layers and vias of the new wiring")
    for name in rewired:
        print(f"  {name}: {' '.join(sorted(layers(wiring(nets.get(name, '')))))}")
    print(f"layers and vias of the removed wiring: {' '.join(sorted(old_layers))}")
    print(f"layers and vias of the new wiring: {' '.join(sorted(new_layers))}")
    if faults or removed:
        print("METAL DIFF FAIL")
        return 1
    print("METAL DIFF PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
