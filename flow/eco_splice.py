#!/usr/bin/env python3
# ====================================================================
# eco_splice.py
# Splices the ECO's routed nets into the patched DEF
# ====================================================================

import argparse
import re
import sys


def nets_section(lines, path):
    """Index of the NETS section's first and last lines"""
    start = next((i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        sys.exit(f"eco_splice.py: {path} has no NETS section")
    return start, end


def entries(lines, start, end, path):
    """Net name and its lines, in order"""
    nets = []
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.lstrip().startswith("- "):
            sys.exit(f"eco_splice.py: {path} line {index + 1} starts no net: {line[:60]}")
        name = line.split()[1]
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                sys.exit(f"eco_splice.py: {path}: net {name} has no end")
        nets.append((name, lines[first:index + 1]))
        index += 1
    return nets


def plain(name):
    """A name without the escapes that the DEF writer may add"""
    return name.replace("\\", "")


def read(path):
    with open(path) as source:
        lines = source.read().split("\n")
    start, end = nets_section(lines, path)
    return lines, start, end, [(plain(name), body) for name, body in entries(lines, start, end, path)]


parser = argparse.ArgumentParser(description="Replace the change list's nets of a DEF by their routed copies.")
parser.add_argument("patched", help="DEF with the ECO's netlist and the changed nets unrouted")
parser.add_argument("routed", help="DEF of the routing session")
parser.add_argument("changes", help="the ECO stage's list of changed nets")
parser.add_argument("-o", "--output", required=True)
arguments = parser.parse_args()

with open(arguments.changes) as source:
    rows = [line.split("\t") for line in source.read().splitlines()]
if not rows or rows[0][:2] != ["net", "state"]:
    sys.exit(f"eco_splice.py: {arguments.changes} has no header")
changed = {plain(row[0]) for row in rows[1:]}

lines, start, end, patched = read(arguments.patched)
_, _, _, routed = read(arguments.routed)
routed = dict(routed)

names = {name for name, _ in patched}
missing = sorted(name for name in changed if name not in names or name not in routed)
if missing:
    sys.exit(f"eco_splice.py: not in both DEFs: {', '.join(missing[:10])}")

spliced = []
for name, body in patched:
    if name in changed:
        copy = routed[name]
        if not any("ROUTED" in line for line in copy) and len(body) > 1:
            sys.exit(f"eco_splice.py: {name} is not routed in {arguments.routed}")
        spliced.extend(copy)
    else:
        if any("ROUTED" in line for line in body) is False and name in routed and \
                any("ROUTED" in line for line in routed[name]):
            sys.exit(f"eco_splice.py: {name} was routed but is not on the change list")
        spliced.extend(body)

# The reader makes the ports in the file's order, and the writer puts
# the supply pins first. They go last here, so that the ports keep the
# base database's order, which the abstract's pins follow.
lines = lines[:start + 1] + spliced + lines[end:]
pins = next((i for i, line in enumerate(lines) if re.match(r"^PINS \d+ ;", line)), None)
pins_end = next((i for i, line in enumerate(lines) if line.startswith("END PINS")), None)
if pins is None or pins_end is None:
    sys.exit(f"eco_splice.py: {arguments.patched} has no PINS section")
supply, signal = [], []
index = pins + 1
while index < pins_end:
    first = index
    while not lines[index].rstrip().endswith(";"):
        index += 1
    entry = lines[first:index + 1]
    (supply if "+ SPECIAL" in entry[0] else signal).append(entry)
    index += 1
lines[pins + 1:pins_end] = [line for entry in signal + supply for line in entry]

with open(arguments.output, "w") as output:
    output.write("\n".join(lines))
print(f"eco_splice.py: {len(changed)} nets spliced into {arguments.output}")
