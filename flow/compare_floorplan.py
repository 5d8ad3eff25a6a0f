#!/usr/bin/env python3
# ====================================================================
# compare_floorplan.py
# Floorplan of a layout against a released one
# ====================================================================

"""Compare the floorplan that a layout keeps from a released DEF.

The die, the rows, every macro, pin cell, pin diode and spare cell
(name, cell, place and orientation) and the supply nets' special wiring
must be the released DEF's. Prints one PASS or FAIL line per item and
exits 1 on any FAIL.
"""

import argparse
import re
import sys

KEPT_CELLS = re.compile(r"^(pin_cell_|pin_diode_|spare_\d+_)")
MACRO_CELLS = re.compile(r"^RM_IHPSG13_")
SUPPLY_NETS = ("VDD", "VSS")


def read_def(path):
    """Die, rows, kept components and supply wiring of one DEF."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")
    die = re.search(r"^DIEAREA .*;$", text, re.M)
    if not die:
        sys.exit(f"FAIL {path}: no DIEAREA")
    rows = re.findall(r"^ROW .*;$", text, re.M)

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"FAIL {path}: no COMPONENTS section")
    for entry in section.group(1).split(";"):
        fields = entry.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 3:
            sys.exit(f"FAIL {path}: unparsed component entry {entry.strip()[:80]}")
        name, cell = fields[1], fields[2]
        if not (KEPT_CELLS.match(name) or MACRO_CELLS.match(cell)):
            continue
        place = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place:
            sys.exit(f"FAIL {path}: {name} has no place")
        components[name] = (cell, place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))

    supplies = {}
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not special:
        sys.exit(f"FAIL {path}: no SPECIALNETS section")
    for entry in re.split(r"^\s*- ", special.group(1), flags=re.M):
        entry = entry.strip()
        if not entry:
            continue
        name = entry.split()[0]
        if name in SUPPLY_NETS:
            # Connections list instances; the wiring alone is compared
            wiring = entry[entry.find("+ ROUTED"):] if "+ ROUTED" in entry else ""
            supplies[name] = " ".join(wiring.split())
    for name in SUPPLY_NETS:
        if not supplies.get(name):
            sys.exit(f"FAIL {path}: no special wiring on {name}")
    return die.group(0), rows, components, supplies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released", help="released DEF")
    parser.add_argument("layout", help="DEF of the layout")
    options = parser.parse_args()

    released = read_def(options.released)
    layout = read_def(options.layout)
    failed = False

    def report(item, ok, detail):
        nonlocal failed
        failed |= not ok
        print(f"{'PASS' if ok else 'FAIL'} {item:<12} {detail}")

    report("die", released[0] == layout[0], layout[0])
    report("rows", released[1] == layout[1], f"{len(layout[1])} rows, {len(released[1])} released")

    groups = {"macros": lambda n, c: MACRO_CELLS.match(c[0]),
              "pin-cells": lambda n, c: n.startswith(("pin_cell_", "pin_diode_")),
              "spare-cells": lambda n, c: n.startswith("spare_")}
    for group, member in groups.items():
        names = {n for n, c in released[2].items() if member(n, c)}
        others = {n for n, c in layout[2].items() if member(n, c)}
        missing = sorted(names - others)
        added = sorted(others - names)
        moved = sorted(n for n in names & others if released[2][n] != layout[2][n])
        detail = f"{len(others)} cells, {len(names)} released"
        for label, items in (("missing", missing), ("added", added), ("moved", moved)):
            if items:
                detail += f"; {len(items)} {label}, first {items[0]}"
        report(group, not (missing or added or moved) and names, detail)

    for net in SUPPLY_NETS:
        same = released[3][net] == layout[3][net]
        report(f"grid-{net}", same, f"{len(layout[3][net].split('NEW'))} wiring segments")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
